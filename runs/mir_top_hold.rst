Top hold buffers
================

The routed top of the third release 1.1 run (``make signoff`` of commit
``1cf399d``, database ``build/mir_top/6_final.odb``) holds 1,918 hold
buffers, 10.1% of its 19,020 placed cells and 5.2% of their area. All are
``BUFx2_ASAP7_75t_L`` but one ``BUFx8_ASAP7_75t_L``. This record says which
paths they serve and why, and what would remove them. Every figure below
comes from the build of that run.

Counts by stage
---------------

The stage logs of the run and ``scripts/cell_classes/cell_classes.tcl`` on
each database give the same counts.

======================= ================================== ============= ================
Stage                   Database                           Added         In the database
======================= ================================== ============= ================
Clock tree              ``4_cts_tree.odb`` (before repair) 0             0
Clock tree              ``4_cts.odb``                      1,800         1,800
Global route            ``5_1_global_route.odb``           108           1,908
Detailed route          ``5_route.odb``                    0             1,908
ECO                     ``5_2_eco.odb``, ``6_final.odb``   10            1,918
======================= ================================== ============= ================

The tool's lines:

.. code-block:: text

   4_cts.log:
   Before repair, corner SS: setup worst 55.3 total 0.0, hold worst -30.4 total -2058.9
   Before repair, corner FF: setup worst 263.1 total 0.0, hold worst -57.5 total -3754.4
   [INFO RSZ-0046] Found 1645 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1800 hold buffers.
   5_1_global_route.log:
   [INFO RSZ-0046] Found 154 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |   4.818 |   0.000 | u_header.gen_entry[5].value[64]_reg/SI
   [INFO RSZ-0032] Inserted 108 hold buffers.
   5_2_eco_apply.log:
   ECO: 10 hold buffers, routed with 0 violations

Both repair stages use ``hold_margin`` of 15 ps from ``flow/mir_top/setup.tcl``,
so an endpoint counts as a violation below +15 ps. The global route stage
repaired no real violation, since its worst endpoint read +4.8 ps before
repair. The ECO's 10 buffers sit on the SI pins of the first flops of
``scan_in[32]``, ``scan_in[33]`` and ``scan_in[34]``, under the stage's own
25 ps scan-input margin (see the run record "Flat timing in shift: hold at
the scan inputs", section "Attempt 1").

What was run
------------

Every session ran in OpenROAD on 4 threads in a scratch copy of commit
``1cf399d``, read the build's databases and views without writing to them,
and used functional constraints with the test inputs freed, as the repair
sessions do.

* The tree before repair: ``4_cts_tree.odb`` at SS and FF with
  ``read_corner_views``, placement parasitics and the constraints read after
  the tree, as ``flow/mir_top/stage_cts.tcl`` reads them. The clock-slew
  upsizes were undone while the constraints picked their reference register
  and then restored, because the stage reads its constraints before that
  repair. The worst hold slack matches the log at both corners. Total hold
  slack reads -2,164.3 ps at SS and -3,775.1 ps at FF, against -2,058.9 and
  -3,754.4 ps in the log. The likely reason is the register that the
  constraints pick for the port budgets
  (``u_header.gen_entry[6].value[49]_reg`` here), which the stage's log does
  not name. The session finds 1,646 endpoints under 15 ps, one more than the
  stage, and ``repair_timing -hold -hold_margin 15`` on it inserts exactly
  1,800 buffers. Each endpoint's worst hold path at both corners was written
  with ``report_checks -format json``, once with the constraints' derates and
  once with the standard cells and wires at nominal delay.
* The routed top: ``6_final.odb`` with ``6_final.spef`` at both corners and
  the constraints of the ECO stage without its scan-input margin. Every chain
  of hold buffers was followed from its first buffer through further hold
  buffers to its first other loads. The worst hold path through each chain's
  first buffer names the endpoint that it serves.
* Trials of hold repair on the tree at other margins and with the clock edits
  listed under `Cuts`_.

A path is classed by its endpoint's worst path at the corner where the
slack is lower. Its cause is the 15 ps margin when its slack lies between 0
and 15 ps, on-chip variation when it is negative with the derates but not
at nominal delay, and clock skew when it is negative even at nominal delay.

Paths before repair
-------------------

Endpoints under 15 ps on the tree of the run (``4_cts_tree.odb``), 1,557
binding at FF and 89 at SS:

=========================================== ========= ======= ===== =====
Class                                       Endpoints Margin  OCV   Skew
=========================================== ========= ======= ===== =====
Top register to top register, SI (shift)    707       692     15    0
Top register to top register, D             570       540     30    0
Top register to SRAM input (estimate)       233       104     65    64
``scan_en`` to SE pins                      84        8       76    0
Register port inputs to ``u_reg_port``      50        50      0     0
``scan_in`` to SI                           1         0       1     0
``mir_ready`` to D                          1         1       0     0
Slice output to top                         0
Top to slice input                          0
Top to output port                          0
Total                                       1,646     1,395   187   64
=========================================== ========= ======= ===== =====

No boundary path of a slice comes near the margin. The worst hold slack into
a slice pin is +21.1 ps at FF (``u_slice0/evt_enq_data[2]``) and out of a
slice +31.1 ps at FF (``u_slice3/trig_data[45]``), both estimates on the
slice views. Out of a slice, the clock-to-output arc carries the slice's
insertion (222.7 ps at FF on that path), so the late slice clock helps. Into
a slice, the view's hold time carries the same insertion (132.1 ps at FF),
and the paths from the top still meet it with room.

Of the shift paths, 675 stay under one clock gate and 32 cross to another.
The functional paths run from ``u_timebase`` to ``u_header`` (240), from
``u_trig_arb`` to ``u_header`` (137), within ``u_emit`` (171) and from
``u_timebase`` to ``u_cfg_hub`` (16). The SRAM
endpoints are the write data of the trigger FIFO from ``u_trig_arb`` (63,
61 of them skew), the write data of ``u_ring0`` (78) and ``u_ring1`` (77)
from ``u_capture``, the FIFO's addresses (14) and its write enable (1).

Clock arrival
-------------

Medians of the worst hold path of each endpoint on the same tree, in ps.
Launch and capture are the early and late clock arrivals at the two
registers (for an input port, the early arrival at the reference register).
Skew is capture less launch with the derates, before the CRPR credit.

====================== ====== ====== ======= ===== ===== ======== ===== ===== ======
Class                  Corner Launch Capture Skew  CRPR  Nominal  Data  Hold  Slack
                                                         skew
====================== ====== ====== ======= ===== ===== ======== ===== ===== ======
Shift, SI              FF     299.9  341.2   40.9  35.8  8.6      31.3  6.2   13.2
Functional, D          FF     286.3  342.8   57.1  0.0   25.7     76.0  3.1   10.3
SRAM input             FF     285.6  339.2   53.4  10.3  22.1     90.9  50.0  -1.1
``scan_en`` to SE      FF     300.0  351.5   51.5  0.0   18.9     68.4  3.2   4.9
Register port          FF     86.3   100.6   14.2  0.0   4.9      35.0  6.7   6.8
Shift, SI              SS     526.0  601.7   75.0  65.6  18.3     61.4  9.2   36.5
Functional, D          SS     513.7  604.5   92.7  0.0   37.0     140.5 4.0   37.5
SRAM input             SS     499.7  591.0   81.2  18.2  27.3     172.7 50.0  51.5
``scan_en`` to SE      SS     525.8  617.9   92.1  0.0   35.0     95.7  9.0   -13.7
Register port          SS     154.3  181.5   27.2  0.0   10.5     64.7  8.3   22.7
====================== ====== ====== ======= ===== ===== ======== ===== ===== ======

The top's registers are held back to the slices' insertion by delay buffers
(``delaybuf_*``, 70 in all) that the tree builder puts on each branch. The
free-running register tree takes 12 of them straight from the clock port,
and each gated branch takes 7 to 11 of its own below ``clkbuf_0_clk``. A path
from a free-running register to a gated one therefore shares no clock path
but the port, so CRPR gives nothing back on the 340 ps of clock at FF. A shift
path under one gate shares about 309 ps at FF and gets 35.8 ps back. The
slice pins arrive at 161 to 176 ps at FF (283 to 297 ps at SS) after their
delay cells, which puts the slices' registers 9 to 24 ps after the top's at FF.

Where the buffers go
--------------------

The routed top (``6_final.odb``) holds 1,466 chains of hold buffers. Most
(1,252) are one buffer long and the longest is 7. A chain's first loads are
the endpoint itself in 896 chains and a logic input in 570 (920 buffers). One
buffer can drive the D pins of up to 16 header entries, and one
(``hold2604``) drives 44 SE pins. By the class of the worst path through each
chain:

=========================================== ====== ========= ===== ====== ==== =====
Class                                       Chains Endpoints Tree  Global ECO  Total
                                                                   route
=========================================== ====== ========= ===== ====== ==== =====
Top register to top register, SI            723    723       733   56     0    789
Top register to SRAM input (estimate)       399    166       717   6      0    723
Top register to top register, D             270    242       276   46     0    322
Register port inputs                        66     50        66    0      0    66
``scan_in`` to SI                           4      3         3     0      10   13
``scan_en`` to SE                           2      2         3     0      0    3
``mir_ready`` to D                          2      2         2     0      0    2
Slice boundary or output port               0      0         0     0      0    0
Total                                       1,466  1,187     1,800 108    10   1,918
=========================================== ====== ========= ===== ====== ==== =====

By the cause of their endpoint before repair, the tree's 1,800 buffers split
into 1,041 for the margin alone, 201 for on-chip variation and 505 for skew
(all at SRAM inputs, mostly the FIFO's write data at about 8 buffers a bit).
The other 53 serve chains whose worst routed path ends at an endpoint that
was not under the margin on the tree. On the routed wires the chains of the
four largest classes keep 21 to 24 ps of hold slack at FF (median by class),
above the 15 ps that they were built for. To first order, 688 of the 723
shift chains would still meet hold at 0 ps without their buffers.

Causes
------

**The 15 ps margin** accounts for 85% of the endpoints and about 1,300 of the
tree's buffers. A shift path from a flop's QN to the next SI pin is a bare
wire of about 31 ps at FF, which leaves 8 to 15 ps of slack under one clock
gate, and repair then buffers nearly every one. The margin was raised from
10 to 15 ps for two reasons. One was a scan input path on extracted wires,
which the ECO's 25 ps scan-input margin now covers. The other was flat timing
reading hold from a slice 9 to 11 ps worse than the slice views, and the views
of release 1.1 are at most 2.33 ps optimistic against flat timing. Neither
reason concerns the shift or functional paths that get the buffers, and the
slice boundary paths carry more than 21 ps before repair.

**On-chip variation on unshared clock paths** turns the functional paths
from the free-running registers (``u_timebase``, ``u_trig_arb``) into the
gated header entries, and the ``scan_en`` paths at SS, into misses. Their
nominal skew is 26 ps at FF, and the 5% derates on 340 ps of clock that has no
common part add about 31 ps. The delay chains that hold the top's registers
back to the slices make the clock paths this long.

**SRAM hold time and skew** make the only misses that remain at nominal
delay. The kit's
typical-only SRAM views require 50 ps of hold at every corner, against at
most 11 ps for a flop, and the SRAM clocks arrive later than their launching
registers. The FIFO's write clock passes its gate and a twin of the leaf
buffer and arrives at 339.2 ps at FF, 58 ps after ``u_trig_arb``. The ring
banks' clocks arrive at 347.3 and 331.6 ps at FF, 45 to 60 ps after
``u_capture``, which writes them. The stage's delay chain for gated SRAMs
only delays early clocks, and these were late (``u_ring0.u_ram/clk`` at
619.7 ps against 563.6 ps at the registers, at SS in the stage's log).

**Clock branch changes along a scan chain** are minor. Only 32 shift
endpoints cross from one gate to another, with 74 buffers.

Cuts
----

Each trial ran hold repair on the tree of the run (``4_cts_tree.odb``) in the
session above, with placement parasitics. The counts are estimates for the
tree stage alone and exclude the global route and ECO stages.

=================================================================== ========= =======
Trial on ``4_cts_tree.odb``                                         Endpoints Buffers
=================================================================== ========= =======
As built, 15 ps margin                                              1,646     1,800
10 ps margin                                                        684       932
5 ps margin                                                         382       671
0 ps margin                                                         251       504
5 ps, scan inputs 25 ps earlier, slice arcs 5% early                384       676
SRAM clocks earlier, 15 ps margin                                   1,442     1,151
SRAM clocks earlier, 5 ps margin                                    221       146
Root delay buffers without derate, 15 ps margin                     1,036     1,367
=================================================================== ========= =======

* **Margin.** A 5 ps margin with the extra margin kept where its reasons lie
  (the scan inputs 25 ps earlier, as in the ECO, and the slices' arcs 5% early
  for the view pessimism) cuts the tree's buffers from 1,800 to 676. It
  removes most of the shift and functional buffers, whose slack is positive
  before repair.
* **SRAM clocks ahead of their registers.** The trial fed each ring bank's
  gate three delay buffers earlier and gave the FIFO's SRAM pins a copy of
  the FIFO gate fed three delay buffers ahead of it. The SRAM clocks moved 43
  to 65 ps earlier at FF (FIFO 274.1 ps, ring banks 304.2 and 288.0 ps).
  Setup into the SRAMs had 346 to 404 ps at SS before the edit, and the top's
  worst setup stayed at +51.7 ps at SS. In the flow this is a target for the
  SRAM gates of about 50 ps ahead of the registers at FF, in place of the
  present one that only delays early gates. It removes most of the SRAM class.
* **A shared delay chain.** Taking the derate off the 70 root delay buffers
  stands for a tree in which every branch shares them, so that CRPR credits
  them. That removes 610 endpoints and 433 buffers. In the flow this means
  one delay chain at the root ahead of the register tree and the gates, or a
  shorter chain.
* **Release 1.2 slice.** The slice's insertion falls from 280 to 346 ps at SS
  to about 150 to 230 ps, so the top's delay chains shorten by about 116 ps at
  SS, and by about 65 ps at FF if they scale with the slice's FF insertion.
  With the derate cost of the paths that share no clock taken down by a tenth
  of that, about 1,360 endpoints stay under 15 ps against 1,646. This is an
  estimate, and the top was not rebuilt on the new slice.
* **Scan stitching.** Stitching each chain so that it changes gate only where
  it must would save no more than the 74 buffers of the 32 crossing
  endpoints.
* **Scan inputs.** The ECO's 10 buffers come from its 25 ps scan-input
  margin, which covered the different registers that flat timing and
  sign-off counted the scan inputs' budgets from (run record "Flat timing in
  shift: hold at the scan inputs", section "Why the two sessions count from
  different registers"). Commit ``1c8a51d`` makes flat timing count from the
  same register as sign-off and lowers that margin to 5 ps. It was not built
  here.

The two largest cuts together (SRAM clocks earlier and a 5 ps margin) leave
146 buffers on the tree.

Not checked
-----------

* None of the trials was routed, extracted or timed in shift mode, and none
  ran sign-off or flat timing. The SRAM clock edits bypassed delay buffers in
  memory only and are not a flow change.
* The global route stage's 154 endpoints were classed only through the
  routed chains. The global route was not run again.
* The session's reference register differs from the stage's, so the port
  classes (``scan_en``, register port, ``scan_in``, ``mir_ready``) may differ
  by a few endpoints from the stage's list.
* The release 1.2 figure is derived, not measured. The shared-chain trial
  removes the derate from the delay buffers' cells only, not from their
  wires.
* Every SRAM figure rests on the kit's typical-only SRAM views and every slice
  boundary figure on the slice views, so both are estimates.
* Shift-mode hold of the routed top was not read here. Sign-off holds
  ``scan_en`` and ``test_mode`` by case analysis, so the SE paths above are
  timed only in the flow's repair sessions.

Change for release 1.2
----------------------

The top's tree stage now moves the clock gate of each gated SRAM (the two
ring banks) up the tree, one buffer level at a time, or delays it, until the
SRAM's clock lies 40 ps ahead of the registers' mean late arrival at SS
(``sram_clock_early`` in ``flow/mir_top/setup.tcl``). Before, the gate sat
level with the register sinks, and its own delay into the bank's clock pin put
ring 0 at 619.7 ps and ring 1 at 587.5 ps against the registers' 533.7 ps.

The tree stage was run on the placed top of the third release 1.1 run
(``3_place.odb`` with that run's slice views) on 4 threads, and the hold
buffers that its repair inserted were counted. These are tree-stage figures
only. None of the trials was routed or signed off.

===================================== ============= ============= ============
Tree stage                            ring 0 clock  ring 1 clock  hold buffers
===================================== ============= ============= ============
As committed before the change        619.7 ps      587.5 ps      1,730
Gates lifted to the registers' mean   570.0 ps      563.4 ps      1,680
Gates lifted to 40 ps ahead           539.8 ps      538.0 ps      1,570
===================================== ============= ============= ============

The as-committed stage inserted 1,730 hold buffers here, against the 1,800
of the release run's own log. The trigger FIFO's bank, which shares its leaf
with registers, was left as it was, and so was the 15 ps hold margin.
