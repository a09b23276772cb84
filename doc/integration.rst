Okapi-MIR integration notes
===========================

You receive Okapi-MIR as one hardened block, ``mir_top``, of 210.600 x
246.780 um. It holds the four hardened ``mir_slice`` partitions (77.760 x
117.180 um each) as placed macros on either side of a 55.08 um spine. You place
one engine per pipe, connect its events to the buffer manager on the south
edge, its mirror stream to the replication engine on the north edge, its
register port on the west edge and its test ports on the east edge, land the
supply bumps over it, and drive its two clocks and two resets. The ports,
registers and transfer rules are in the Okapi-MIR interface, and the floorplan
and budgets are derived in the Okapi-MIR plan.

**Release 1.4 passes sign-off at both levels** (SIGNOFF PASS of
``mir_slice_eco1`` and ``mir_top_eco2`` with ``--release``) in ``make
signoff`` of commit ``419ebd5``, run in one piece from a clean checkout
(``runs/release_1.4.rst``). Every own check passed there but the top's scan
shift, which ran out of its time limit, and passes with the longer limit now
set. A ``make signoff`` in one piece with that limit has not been made, so
release 1.4 is not yet signed off (see `Open items`_). Its slice is ECO 1 on
release 1.2's slice, and its top a new run of the top's flow on the RTL of
ECO 2. No item of the plan is open.

The clock arrivals and the slice balance in `Port budgets`_ come from
that run. The other measured figures on this page come from the
release 1.1 run of commit ``ed4a22f`` (``runs/release_1.1.rst``), from the
build report named beside each, and were not measured again here. The README
gives release 1.4's figures. Timing is at SS (0.63 V, 100 C) and FF with 5%
on-chip variation and the SDC's uncertainty. The kit's views of the three
SRAM macro types are typical only, so every timing, power and IR figure that
rests on them is an estimate.


Hand-off views
--------------

``make handoff`` collects the views of the current release, release 1.4 with
the slice of ECO 1 and the top of ECO 2, into
``build/handoff/release_1.4/mir_slice/`` and
``build/handoff/release_1.4/mir_top/``, with the power reports under
``power/``, the IR maps under ``ir_maps/`` and the patched RTL under
``rtl/``, and writes the top's abstract and Liberty views itself. ``make
handoff-1.3`` and ``make handoff-1.2`` collect the earlier releases into
``build/handoff/release_1.3/`` and ``build/handoff/release_1.2/`` in the same
way. Each hand-off lists every file
with its size and sha256 in its ``manifest.tsv``, then reads every view back.
The RTL is listed but not read back. Each
LEF, Liberty and netlist is read and linked with OpenROAD and OpenSTA. Each
GDS must have one top cell named after its level, only the kit's layers, and
a box equal to the LEF outline. Each SPEF must annotate every net of its
netlist that has a driver and a load, and each SDC must read on its netlist
without a warning. A missing file, a read error, a crash or a time-out fails
the target.

============ ============================== ============================
View         Slice                          Top
============ ============================== ============================
GDS          ``mir_slice.gds``              ``mir_top.gds``
LEF          ``mir_slice.lef``              ``mir_top.lef``
Liberty      ``mir_slice_{SS,TT,FF}.lib``   ``mir_top_{SS,TT,FF}.lib``
Netlist      ``mir_slice.v``                ``mir_top.v``
SPEF         ``mir_slice.spef``             ``mir_top.spef``
SDC          ``mir_slice_{func,shift}.sdc`` ``mir_top_{func,shift}.sdc``
Power        see the top                    ``power/``
IR maps      ``ir_maps/mir_slice/``         ``ir_maps/mir_top/``
============ ============================== ============================

* The slice's abstract leaves its 14 M6 bands free for the top's wires. The
  top's is a block for the pipe and obstructs its whole outline on M1 to M9
  apart from its pins.
* Each Liberty corner is written in an OpenROAD session with only that
  corner loaded, from the functional SDC read without a driving cell on the
  clocks. With several corners loaded, the fast view would get the slow
  clock-to-output times and hide hold misses. The clock pins get an input
  slew instead, 24, 17 and 14 ps at SS, TT and FF at both levels, which a
  BUFx4 beside the pin gives, as the top's last delay buffer stands. The
  outputs are timed at zero load, so that the model's load tables start
  from the block's own pin. Deliver
  ``clk`` and ``reg_clk`` to the engine with edges no slower than these, or
  allow for the difference.
* ``write_timing_model`` leaves out the SDC's on-chip variation derates and
  writes one clock-to-output arc per pin, the late one. ``flow/view_arcs.py``
  corrects each model from a table that ``flow/view_arcs.tcl`` writes in the
  same session. It adds the derates' share to every setup and hold arc, from
  the slack of each input with and without the derates. It also gives every
  clock-to-output arc an early copy from the earliest arrival at the pin. The
  late arc carries the condition ``when : "clk"`` and the early one ``when :
  "!clk"`` (``reg_clk`` for the top's register port), so that a timer keeps
  both, takes the later for setup and the earlier for hold.
* Both levels' models are written without a driving cell on any input,
  since ``write_timing_model`` counts a driving cell's delay into the arcs
  of its input and your own driver would add it again. An input's setup and
  hold arcs are single figures, not tables of the input's slew, and a slower
  edge at a pin makes the path to the first register slower; the top's port
  nets are long (about 40 ps of wire at SS from the pin to the first buffer
  on the worst event input read).
  Each corner is therefore written in two sessions (``flow/stages/views.tcl``
  for the slice, ``scripts/handoff/top_views.tcl`` for the top): the hold
  arcs with an ideal edge at every data input and the setup arcs with an
  80 ps edge, joined by ``flow/merge_models.py``. The setup arcs hold for
  edges up to 80 ps at the pins; allow for a slower one. A pin's capacitance
  is its port net's total, which your driver sees lumped, without the net's
  resistance. The top's data inputs therefore carry a capacitance range
  (``scripts/handoff/near_capacitance.py``): the total for late timing and
  the near-end capacitance of the net's pi model, a sixth of the total, for
  early timing, so that your driver is not timed late for hold.
* ``rst_n`` and ``reg_rst_n`` are bounded inside the top by ``set_max_delay
  -ignore_clock_latency`` (the SDC's section on asynchronous resets). A
  Liberty model has no check of that kind: its setup arc on these pins
  folds in the clock's insertion delay to the synchronizer, so do not time
  the resets with the model's arcs. Take the bound from the SDC.
* The models' arcs contain the level's own clock tree. The
  ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs give the insertion
  delay from the clock pin to the registers without derates, and serve your
  tree builder only. Apply your own derates to the models' delay arcs as to
  any cell, since the clock-to-output arcs are written without them. The
  setup and hold arcs already contain the level's 5% derates, so do not
  derate them again with ``-cell_check``.
* The top's netlist names ``mir_slice`` as a module and instantiates it four
  times (``u_slice0`` to ``u_slice3``).
* The flow has one extraction model (the kit's rules), so each level has one
  SPEF, which serves every corner.
* The power reports hold the ``full``, ``partial`` and ``idle`` runs by
  level, and the IR maps the static drop of VDD and VSS at 1.25 times
  full-load power, as CSV and PNG.
* The fill, decap and tap cells have no Liberty view in the kit, so a linker
  leaves them empty and warns about each master.

Both SDC files source the sign-off tool's ``sdc.tcl`` for
``at_mean_arrival``, which sets every port budget against the register whose
clock arrival lies nearest the mean of the level. Set ``::clock_tree_built``
to 1 before ``read_sdc``, so that the budgets count from the propagated clock.
Without the sign-off tool, replace the two calls by ``-clock CLOCK
-reference_pin PIN``. The pins differ by corner, and the flat timing run lists
them in ``build/checks/flat_timing/*_references.txt`` (at SS in the third
release 1.1 run, ``u_emit.skid_data[99]_reg/CLK`` and
``u_reg_port.reg_rdata[3]_reg/CLK``).

To time the top with the slice as a Liberty view, read the kit's L and SL
cell libraries of one corner and then the following (``$kit`` is the ASAP7
platform folder of OpenROAD-flow-scripts):

.. code-block:: tcl

   read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib
   read_liberty $kit/lib/NLDM/fakeram_256x128.lib
   read_liberty mir_slice/mir_slice_SS.lib
   read_verilog mir_top/mir_top.v
   link_design mir_top
   read_spef mir_top/mir_top.spef
   set ::clock_tree_built 1
   read_sdc mir_top/mir_top_func.sdc
   set_propagated_clock [all_clocks]

To time it flat, read the same libraries without the slice's view, add the
slice's banks and netlist, and read the slice's SPEF once for each copy. The
banks take the 10% derate of the slice's own SDC:

.. code-block:: tcl

   read_liberty $kit/lib/NLDM/fakeregfile_64x64.lib
   read_verilog mir_slice/mir_slice.v
   read_verilog mir_top/mir_top.v
   link_design mir_top
   read_spef mir_top/mir_top.spef
   foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
       read_spef -path $slice mir_slice/mir_slice.spef
   }
   read_sdc mir_top_func_flat.sdc
   set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
   set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
   set_propagated_clock [all_clocks]

``mir_top_func_flat.sdc`` is the top's SDC with the reference pins written in,
because a mean taken flat would count the slices' registers too.
``make flat-timing`` runs both sessions at SS, TT and FF in both modes. In
the third release 1.1 run, ``make signoff`` of commit ``1cf399d``, they read:

============================ ============ ============ =======================================
Session, ``func``            Setup, SS    Hold, FF     Report
============================ ============ ============ =======================================
Flat, both netlists          +31.15 ps    +2.93 ps     ``build/checks/flat_timing/report.txt``
Top with the slice's views   +79.86 ps    +2.93 ps     ``build/checks/flat_timing/report.txt``
============================ ============ ============ =======================================

Flat timing passes at SS, TT and FF in both modes with no hold exception
(``runs/flat_timing.txt``). The top with the views reads more setup slack
than flat timing because the views leave out paths inside a slice; the worst
flat setup path, +31.15 ps at SS, lies inside ``u_slice2``.

``make handoff-timing`` repeats the comparison on the hand-off at SS, TT and
FF. On every boundary path that flat timing lists, the views read at most
2.33 ps more slack than flat timing, against the hand-off rule of 5 ps, and
their setup arcs read up to 21 ps less on the tightest path, from the 80 ps
edge that they assume (``runs/handoff_timing.txt``).


Pins
----

The signal pins of the top lie on the edges of the spine and at the mouths of
its two channels (routed top, ``build/mir_top/6_final.def``). Coordinates are
in um from the lower-left corner.

====== ================================================ ===== ====== ====================
Edge   Ports                                            Pins  Layers Position (um)
====== ================================================ ===== ====== ====================
South  ``evt_*`` (520), ``clk``, ``rst_n``              522   M5, M7 x 82.908 to 127.452
North  ``mir_*``                                        260   M5, M7 x 91.788 to 118.928
West   ``reg_*``                                        85    M4, M6 y 120.300 to 126.928
East   ``test_mode``, ``scan_en``, ``scan_in``,         74    M4, M6 y 120.636 to 126.288
       ``scan_out``
====== ================================================ ===== ====== ====================

The event lanes run from west to east as slices 0 and 1, then ``clk`` and
``rst_n``, then slices 3 and 2. Note that the test pins are on the east edge,
not beside the register port as in the plan's pin table.

Place the buffer manager south of the engine, because the event inputs leave
only 530 ps for the wiring outside it. The replication engine can sit farther
away (590 ps).

The slices stand with their lower-left corners at (0.000, 0.384) for
``u_slice0``, (0.000, 129.216) for ``u_slice1``, (132.840, 0.384) for
``u_slice2`` and (132.840, 129.216) for ``u_slice3``. The west pair is placed
R0 and the east pair mirrored (MY).

Each slice has 330 signal pins on M4 along its pin edge, which faces the spine
(``mir_slice.lef``). In the slice's own coordinates they run from south to
north as the enqueue events (y 3.084 to 15.372), the dequeue events (17.580 to
29.868), ``clk``, ``rst_n``, ``slice_id``, ``test_mode`` and ``scan_en``
(32.028 to 32.988), the trigger port (35.196 to 47.676), the snapshot port
(49.884 to 56.028), the configuration port (58.188 to 73.164) and the scan
chains (75.372 to 78.252). Its supply pins are 26 M6 straps per rail, 0.288
um wide, between the bands.


Port budgets
------------

Every port delay in the top's SDC counts from the mean clock arrival at the
top's registers, and every minimum delay is 0. Inputs are driven by a
``BUFx4_ASAP7_75t_L``, outputs carry 5 fF and the mirror outputs 10 fF.

=================================================== ======== ====== ============
Ports in ``func``                                   Outside  Share  Clock
=================================================== ======== ====== ============
``evt_*`` (inputs)                                  530 ps   45.1%  ``core_clk``
``mir_*`` (``mir_ready`` in, the rest out)          590 ps   50.2%  ``core_clk``
``reg_*`` in and out, but not the clock and reset   2,000 ps 40%    ``reg_clk``
``scan_in``, ``scan_out`` 0 to 34                   352.8 ps 30%    ``core_clk``
``scan_in[35]``, ``scan_out[35]``                   1,500 ps 30%    ``reg_clk``
=================================================== ======== ====== ============

``rst_n`` and ``reg_rst_n`` have a maximum delay of one period of their own
clock (1176 ps and 5,000 ps) with hold cut. In ``shift`` both clocks have a 10
ns period, every clocked port has 3,000 ps (30%) outside, and the resets have
10 ns. The slice's SDC gives every slice port 823.2 ps (70%) outside, which is
the spine's share.

The budgets count from the arrivals below (``clock_arrival`` in
``build/signoff/mir_top_eco2/report.json`` and ``mir_slice_eco1/report.json``
for release 1.4). Balance your clock to the engine so that your registers
next to it see ``clk`` at the top's mean, as you would for a register at the
pin. The port registers of the top lie within 40.5 ps of that mean and those
of the slice within 23.4 ps (``port_skew``).

================================== ========= ========= =========
Mean register arrival              SS        TT        FF
================================== ========= ========= =========
Top, ``core_clk``                  395.5 ps  287.3 ps  225.1 ps
Top, ``reg_clk``                   152.1 ps  110.2 ps  85.6 ps
Slice alone, from its clock pin    167.8 ps  129.6 ps  109.6 ps
================================== ========= ========= =========

The top delays each slice's clock pin with a short chain of buffers, so that
the slice's register mean meets the top's. The tree stage chooses each chain
on placement estimates, and a balance stage chooses it again on the routed
top. The chains below are from that stage
(``build/mir_top_1.4/logs/5_2_balance_apply.log``), and the arrivals and
balance from ``build/checks/eco2/clock_report/report.txt``, which takes late
arrivals at register and macro pins and so puts the top's mean at 397.2 ps
(SS) and 230.6 ps (FF). The plan allows 30 ps of balance.

============== ================ ========= ============= ========= =============
Slice pin      Delay chain      Pin, SS   Top less      Pin, FF   Top less
                                          slice, SS               slice, FF
============== ================ ========= ============= ========= =============
``u_slice0``   BUFx4 (SLVT),    211.0 ps  +13.3 ps      132.9 ps  -16.1 ps
               BUFx4f
``u_slice1``   BUFx4, BUFx4f    215.0 ps  +9.3 ps       133.6 ps  -16.8 ps
``u_slice2``   BUFx4 (SLVT),    212.6 ps  +11.7 ps      134.4 ps  -17.5 ps
               BUFx4f
``u_slice3``   BUFx4            212.5 ps  +11.8 ps      137.3 ps  -20.5 ps
============== ================ ========= ============= ========= =============

The flow's final report (``build/mir_top_1.4/logs/6_final.log``) reads every
pin about 26 ps later at SS (237.5 to 241.5 ps). The cause has not been
traced.


M6 bands over the slices
------------------------

Each slice leaves the top 14 horizontal M6 bands, each 2.88 um (45 tracks)
high on an 8.64 um pitch, at y = 8.64k to 8.64k + 2.88 um (k = 0 to 13) in the
slice's coordinates. Add 0.384 um for the south slices and 129.216 um for the
north ones. The bands hold 630 of the slice's 1,831 M6 tracks (34.4%), and
the slice's abstract obstructs M6 between them.

The bands carry the top's own east-west wires. In the release run the top used
65 of the 2,520 band tracks over the four slices (2.6%), with no top shape
outside a band (``build/checks/m6_reservation/report.txt``). You cannot route
over the engine on any layer, because its abstract obstructs M1 to M9.


Bumps and supply straps
-----------------------

Your supply pins are the top's M9 straps. They run north over the full height,
1.6 um wide, with VDD at x = 5 + 8k um (26 straps) and VSS at x = 1 + 8k um
(27 straps). M8 straps of the same width and pitch run east-west below them.
M7 straps (0.544 um on a 10.8 um pitch) over the whole die join M8 to the
slices' M6 pins and to the spine's M5 and M6 straps.

The IR runs take 20 bumps, each a 20 um pad on a 50 um grid centred on the
die, 4 columns by 5 rows, with VDD and VSS alternating in a checkerboard (10
per rail). Each bump feeds its rail's M9 straps under its pad at one point per
um (``flow/mir_top/bumps.toml``, written by ``flow/mir_top/bumps.tcl``). The
columns stand at x = 30.732 + 50k um and the rows at y = 23.120 + 50k um, and
the south-west bump is VDD. The bumps are fixed 0.7 V sources there, so your
drop above them is not in the figures below.


Power and IR drop
-----------------

Standard-cell power at TT from the gate-level bench runs, in mW
(``build/checks/power/report.txt``). Fill, decap and tap cells are not counted,
nor are glitches, because the simulation has no delays.

======== ======= ======== ======== ======== ======== ======= ======= =====
Run      Top     Slice 0  Slice 1  Slice 2  Slice 3  Cells   Ratio   Limit
======== ======= ======== ======== ======== ======== ======= ======= =====
full     3.607   9.212    9.304    9.242    9.249    40.611  100.0%
partial  3.355   9.227    0.968    0.991    0.985    15.526  38.2%   40%
idle     1.663   0.422    0.422    0.422    0.422    3.352   8.3%    15%
======== ======= ======== ======== ======== ======== ======= ======= =====

The macros add an estimated 40.726 mW in ``full``, 13.277 mW in ``partial``
and 1.418 mW in ``idle``.

Static drop at 1.25 times full-load power, TT, 0.7 V
(``build/checks/ir_maps/report.txt``, maps ``build/checks/ir_maps/*.png``):

====== ========== ========== ========= ==========
Rail   Slice      Top        Sum       Limit
====== ========== ========== ========= ==========
VDD    0.465%     1.802%     2.267%    3%
VSS    0.357%     0.785%     1.142%    3%
====== ========== ========== ========= ==========

The worst top drop on VDD (12.6 mV) is at ``u_slice1_clock_delay_1`` (80.11,
160.38). It is 1.802% against the top's own share of 1.8%, so the IR run
fails, although each sum stays under 3%. The run loads each slice copy with
14.5 to 14.6 mW (11.5 to 11.6 mW of cells, 3.0 mW of banks) and the top with
70.4 mW, slices included. At 1.0 times full load, sign-off's ``ir`` check
gives 1.492% (10.441 mV) for the top and 0.371% (2.600 mV) for the slice
(``report.json`` of each level).


Resets and clock gating
-----------------------

Both resets are asynchronous and active low. Each passes a two-flop
synchronizer on its own clock, and every reset inside the engine is
synchronous, because the kit has no scan flop with an asynchronous reset.

============== =============================================== =======================
Reset          Clears                                          Leaves running
============== =============================================== =======================
``rst_n``      Depths, record valid bits, thresholds and       Register handshake
               selects, trigger queues, FIFO, ring, sequence
               number, timebase, BIST runs and status bits
``reg_rst_n``  ``reg_clk`` side of the register handshake      Traffic, triggers,
                                                               copies
============== =============================================== =======================

A core reset leaves the bank contents, and a raised ``reg_ack`` stays until
``reg_req`` falls. A request made during it is performed after it. While
``reg_rst_n`` is low, ``reg_ack`` is low from the second rising edge of
``reg_clk`` on, and an access in flight is abandoned. The register side takes a
request at the second edge that samples ``reg_req`` high.
During a reset you must do the following:

#. Keep ``clk`` and ``reg_clk`` running, because every reset is synchronous.
#. Hold ``test_mode`` and ``scan_en`` low.
#. Hold ``rst_n`` low for at least four rising edges of ``clk``. A shorter
   pulse still resets the engine, but event time 0 then comes later.
#. Hold ``reg_rst_n`` low for at least two rising edges of ``reg_clk``, and
   release it with ``reg_req`` low, or raise ``reg_req`` together with it.
   The access is then performed once, after the register side leaves its
   reset (bench run ``reg_reset_access``). When you apply both resets
   together, as at power-up or after scan shift, keep ``rst_n`` low until
   ``reg_clk`` has had four rising edges since ``reg_rst_n`` fell.

The fifth rising edge of ``clk`` after ``rst_n`` rises has event time 0, and
events sampled earlier are ignored. A threshold stays disabled until you load
its on level.

No gated clock leaves the engine. Every gate is an ``ICGx1_ASAP7_75t_L`` or
``ICGx4_ASAP7_75t_L`` cell inside a level, and the ports reach the gates as
follows.

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - Gated clock
     - Opened by
     - Test enable
   * - Slice root and branches
     - The slice's ``evt_enq_valid`` and ``evt_deq_valid`` (registered), a
       register access to the slice, its BIST, reset
     - ``test_mode`` or ``scan_en``
   * - Slice stream, beside the root
     - The slice's ``snap_req`` (registered) and the snapshot stream that
       follows it, reset
     - ``test_mode`` or ``scan_en``
   * - Top units and the ring banks
     - A copy in progress, an arriving trigger, a register access, BIST.
       Reset opens ``capture``, ``emit``, ``cfg_hub``, ``trig_fifo`` and BIST.
     - ``scan_en``
   * - ``reg_port`` (``reg_clk``)
     - A request being loaded, or read data returning
     - ``scan_en``

The timebase, the reset registers, the synchronizers and the slices' port
registers run on the free clock. The top forces an event lane's fields to zero
while its valid bit is low, so the fields of an idle lane may toggle. Capture
with ``scan_en`` low in test mode is not a timed mode.


Scan chains
-----------

The engine has 36 chains, each on one clock. For shift, hold ``test_mode`` and
``scan_en`` high and run both clocks at 10 ns. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``. The scan flops (``SDFHx1``) have only an
inverted output, so a chain of odd length returns its pattern inverted.

====================== ======= =========== ====== ==========
Chains                 Level   Clock       Flops  Output
====================== ======= =========== ====== ==========
8s, 8s+2, 8s+4, 8s+6   slice s ``clk``     652    true
8s+1, 8s+3, 8s+5, 8s+7 slice s ``clk``     653    inverted
32                     top     ``clk``     1,283  inverted
33, 34                 top     ``clk``     1,284  true
35                     top     ``reg_clk`` 91     inverted
====================== ======= =========== ====== ==========

The lengths and parities are from the scan shift run on the routed netlists
(``build/checks/scan_shift/mir_top/chains.txt``). It shifted 128 bits through
every chain in 1,414 cycles of one 10 ns clock on ``clk`` and ``reg_clk``,
with ``test_mode`` and ``scan_en`` at 1, both resets low and every other input
at 0, and ended with ``SCAN SHIFT PASS: 36 chains``. Shift timing comes from
sign-off's ``shift`` mode, with worst hold +7.0 ps (top) and +8.6 ps (slice)
at FF. No capture patterns were run.


Release 1.3 register changes
----------------------------

Release 1.3 changes the slice by ECO 1 and nothing else. Every port, every
other register and every timing budget stay as in release 1.2, and the top's
layout is release 1.2's with the new slice merged into its GDS. Software sees
the following changes in each of the four slices (Okapi-MIR interface, section
Slice registers).

=================================== ================== ===================
Item                                Release 1.2        Release 1.3
=================================== ================== ===================
DROP_COUNT (``0x4001 + 0x1000 s``)  RO                 RW
SATURATION (``0x4002 + 0x1000 s``)  RO                 RW
A write to either register          Ignored            Clears that count
Count at 0xFFFF                     Wraps to 0         Holds at 0xFFFF
Drop field (trigger bits 61:56)     Wraps with count   0x3F at 0xFFFF
=================================== ================== ===================

A write of any value clears the count. Reads return the count as before. The
drop count can grow by two in one cycle, and two drops at 0xFFFE give 0xFFFF.
The drop field of a trigger message, and the drop counts in a copy's header,
carry bits 5:0 of the count when the trigger was queued, so they start again
from 0 after a clear and read 0x3F while the count holds. Drops and
saturations of events sampled before the clearing write's ``reg_req`` rise
are cleared, and those of events sampled after its ``reg_ack`` rise are
counted. In between, the order is free. A core reset clears both counts. A
register reset keeps them, and a clear that it abandons is performed at most
once.

A read followed by a clearing write loses the drops and saturations counted
between the two accesses, since the write clears them too. Software written
for release 1.2, which never writes these registers, sees no change until a
count reaches 0xFFFF.


Memory BIST
-----------

Each slice and the top have a March C- controller, started and read through
the register port (Okapi-MIR interface, section Memory BIST).

======================= ================== ===================================
Action                  Address            Bits
======================= ================== ===================================
Start the top's BIST    0x0008             Write 1 to bit 0
Read the top's result   0x0009             0 started, 1 done, 2 FIFO failed,
                                           3 ring 0 failed, 4 ring 1 failed
Start slice s's BIST    0x4006 + 0x1000 s  Write 1 to bit 0
Read slice s's result   0x4000 + 0x1000 s  1 running, 2 done, 3 enqueue bank
                                           failed, 4 dequeue bank failed
======================= ================== ===================================

Start a slice's BIST only while the slice has no events, because the slice
drops every event that arrives during the run, and afterwards its records read
as zero. You can start the top's BIST at any time. It stops trigger grants
at once, lets every trigger already taken be captured and sent, and starts
the march only when the FIFO and the ring are empty, so keep ``mir_ready``
high until it ends. A start while bit 0 of the result is set is ignored. Poll
the done bit, because the run time was not measured.

``make bist-netlist`` runs the BIST of every macro on the routed netlists of
the whole engine (the top and four copies of the slice, without delays). On
the release run all four slices and the top reported BIST passed
(``build/checks/bist_netlist/bist.log``), and a copy of the FIFO model with one
read data bit held at 1 made the top's BIST report the FIFO failure
(``build/checks/bist_netlist_bad/run.log``). March C- writes each word with all
its bits equal, so it does not detect a fault between bits of one word.


Open items
----------

No item of the plan or of the hand-off rules is open in release 1.4, but no
``make signoff`` in one piece has passed on it yet: the run of ``419ebd5``
failed only the top's scan shift, on the check's own time limit.
``signoff/pending`` holds one row, on the router's own check, which reports
markers on wires that the router wrote and passed in the slice's ECO stage.
Its reason starts with 'tool:', and sign-off's drawn checks pass on that
slice. The README lists the weaknesses that no check fails on.
