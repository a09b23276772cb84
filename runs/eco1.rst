ECO 1: counters that clear on a write
======================================

ECO 1 makes DROP_COUNT and SATURATION of every slice read/write. A write of
any value clears the count, and both counts hold at 0xFFFF instead of
wrapping (Okapi-MIR interface, Slice registers, Ordering and Resets). The
change was made on the routed slice of release 1.2, and the top takes the
edited slice's views and GDS with its own database unchanged.

Source
------

The frozen RTL, model and bench stay as they are. ``eco/eco1/`` holds three
patches, which ``make eco1-source`` applies to a copy of ``rtl``,
``macros``, ``model`` and ``tb`` in ``build/eco1/source``:

=================== ==========================================================
Patch               Change
=================== ==========================================================
``rtl.patch``       The clears are decoded from the port registers
                    (``cfg_req_c0``, ``cfg_write_c0``, ``cfg_addr_c0``).
                    Each also opens its counter's branch gate in the write's
                    cycle: ``deq_enable`` for SATURATION, ``trigger_enable``
                    for DROP_COUNT. The root's enable keeps its terms, since
                    a configuration request already opens it. No flop is
                    added. Two assertions fail a clear that meets its branch
                    closed (review row DR21).
``model.patch``     Each clear is a cut in the slice's trigger order, placed
                    anywhere between the write's ``reg_req`` and ``reg_ack``
                    rises. Every count read and every message's drop field
                    must agree with one cut. A core reset reopens a clear in
                    flight, and a register reset leaves it uncertain until
                    the next read.
``bench.patch``     Seven new runs and a probe of the clears at the slice
                    (``tb/watch/mir_clear_watch.sv``), written from the
                    interface by an author other than the RTL's.
=================== ==========================================================

``make eco1-sim`` runs all 21 runs on the patched copy, and each ends in
BENCH PASS:

===================== =======================================================
Run                   Case
===================== =======================================================
``clear_rate``        Clears while slices 0 and 1 drop two triggers a cycle
                      (the stream stopped) and slices 2 and 3 saturate every
                      cycle, then with the stream running
``clear_sweep``       A drop pair or a saturation moved one event time a pass
                      across a clear, from 2 before ``reg_req`` to 2 after
                      ``reg_ack``. Events up to 8 or 9 event times after the
                      ``reg_req`` rise were cleared, from 9 or 10 on counted,
                      with ``reg_ack`` at 25
``clear_gated``       SATURATION cleared in an enqueue-only slice, both counts
                      in a dequeue-only and in an idle slice, each read back
                      0; writes to 22 other offsets leave the counts
``clear_idle``        Clearing writes with no events; no SRAM enable
                      (``FIGURE clear_idle_macro_enables 0``)
``clear_reg_reset``   Register resets of 1 to 3 cycles at delays 0 to 4 into
                      a clear (24 performed, 6 not, both accepted), and four
                      register resets under traffic with no clear, counts
                      kept
``clear_saturate``    65,000 saturations and drops to 0xFFFE by traffic, then
                      two drops and a saturation in one cycle: both read
                      0xFFFF and hold; messages carry 0x3F, then 0 after a
                      clear
``clear_core_reset``  Core resets during a clear of each count, and clears in
                      the first cycle after five core resets
===================== =======================================================

``make eco1-sim-bad`` runs the patched bench on the frozen RTL, and each of
its five checks stops its run there: the probe's gate check and count check,
the model's count reads, its drop fields and the hold at 0xFFFF.

Sign-off takes at most twelve bench runs, and the design's list holds the
release's twelve. The seven new runs therefore stand in ``mir_slice_eco1``
as an extra bench, which counts for coverage and mutants outside a release
only. At ``--release``, sign-off's coverage and mutants rest on the twelve
runs, which reach none of the clear and hold branches. Those branches are
tested by the new runs on the RTL, and the final netlist is proved equal to
the patched RTL register by register by sign-off ``rtl``. The new runs are
not simulated on the netlists.

With the extra bench, sign-off's coverage of the patched RTL is 98.7% of its
lines and 98.9% of its branches; the twelve design runs alone reach 96.8% and
97.1%, and leave the changed branches of ``mir_depth_file.v`` and
``mir_trigger_queue.v`` unreached. The default draw of mutants caught 27 of 30
and 19 of 20 in control logic, with the same four survivors as release 1.2,
all in unchanged code. The default draw holds no mutant in the changed
logic, so draws with seeds 1 to 9 were run as well. Two of their mutants
survived at first: ``drop_clear`` with address bit 1 stuck at 0, and
``reset`` inverted in ``trigger_enable``. ``clear_gated`` then got writes to
other registers and ``clear_core_reset`` an idle core reset, and both are now
caught. The rest of the changed logic that no draw catches only opens clock
gates (``root_enable``, ``depth_request`` or ``trigger_request`` stuck at 1),
which no functional test sees. The draw of seed 3 caught only 24 of 30, below
the bar of 26, with every survivor in code that release 1.2 already had.

Edit
----

``make eco1-layout`` runs the stage ``flow/eco1/stage_edit.tcl`` on
``build/mir_slice/6_final.odb`` of release 1.2:

1. ``flow/eco1/cones.py`` takes the fan-in cones of the 32 count flops' D
   pins and of the two branch gates' enables from the resynthesized patched
   netlist, down to flops, ports and macros, without buffers.
2. The stage adds those 127 cells (``eco1_*``) and connects each cone input
   to the nearest buffered copy of its register's output in the database.
   The new enables take over every copy of their gate (30 of ``u_deq_gate``,
   11 of ``u_trigger_gate``). ``u_root_gate`` keeps its net.
3. The 90 cells that fed only the old D pins are removed: 47 of the drop
   count's adder and 43 of the saturation count's.
4. Each new cell goes on free sites near its pins, preferring the holes of
   removed cells. Every start cell stays where it was. Fill is removed only
   under the new cells, and the gaps left over are filled again.
5. Global route is incremental, and detailed route reroutes the 203 nets of
   the edit with every other wire kept.

.. code-block:: text

   ECO: Placed 127 cells, 60 of them in holes without fill, 1.7 um from their targets on average
   ECO: Detailed route changed the shapes of 269 nets in 6 passes and 713 s
   ECO: Markers after the first pass: 736, 26 of them on kept nets only
   ECO: Cells: 127 added, 90 removed, 0 resized, 0 moved; fill: 124 added, 238 removed, 17 replaced under the same name
   ECO: Nets: 203 routed by the stage, 269 with new shapes, of 27680 at the start

The route's passes left 736, 116, 98, 1, 1 and 0 violations. 66 of the
rerouted nets are nets that the stage kept, among them 7 clock trunk nets
(``root_clk``, ``stream_clk`` and their first buffers), which the router moved
within their non-default rules. No report called for timing repair, so none
ran. Two runs of the stage wrote the same database byte for byte.

The first version of the stage took the non-default rules off the clock nets
for the route, as the release's own ECO stage does. A rerouted data net then
ran beside ``root_clk``, added 2.5 fF to it and moved the whole root tree by
4 to 5 ps (register mean 187.6 ps against 183.7 ps). The rules now stay on,
and the register mean is 183.5 ps.

Timing
------

Timing of ``flow/stages/report.tcl`` on the routed slice with its extracted
parasitics, before and after the edit:

======================== ============ ============
Check                    Release 1.2  ECO 1
======================== ============ ============
func setup, SS           +22.7 ps     +21.8 ps
func hold, FF            +6.6 ps      +6.9 ps
func hold, SS            +29.5 ps     +29.3 ps
func setup, FF           +189.2 ps    +188.0 ps
shift setup, SS          +2711.7 ps   +2710.7 ps
Register mean, SS        183.7 ps     183.5 ps
Utilization              53.60%       53.64%
======================== ============ ============

The clock gate enables (``build/mir_slice_eco1/reports/eco1_gates_*.rpt``,
the release's from the same script on its database):

=========== =============================== ==============================
Gate        Setup at SS, release to ECO     Hold at FF, release to ECO
=========== =============================== ==============================
root        362 to 404 ps                   182 to 181 ps
dequeue     477 to 358 ps                   95 to 108 ps
trigger     601 to 472 ps                   92 to 129 ps
=========== =============================== ==============================

The root gains setup slack because its cone is unchanged but the old trigger
enable net now drives one load instead of twelve.

Sign-off
--------

``signoff/mir_slice_eco1.toml`` and ``signoff/mir_top_eco1.toml`` include the
locked ECO 1 limits, which equal the released levels'. The slice's
``[frozen]`` table starts from release 1.2's routed slice and keeps
placement, pins, pin order, outline, clock tree and ports, with the 90
removed cells under ``except`` (review row DR23, ``flow/eco1/frozen_except.txt``).
The top's starts from release 1.2's DEF and keeps every item and every
layer. Sign-off refuses a start that is the final database itself.

The first full run of the top failed ``macros``: the abstract of the edited
slice differs from the one in the top's database in its obstructions on M2
to M5 and the threshold layers (``8 differences from the LEF that the layout
was made with``), while its outline, pins, M1 and M6 are unchanged. The top
has no shapes over a slice below M6, so ``flow/eco1/top_database.tcl`` reads
the top's release 1.2 DEF again on the edited abstract and writes
``build/mir_top_eco1/6_final.odb``. The top's frozen check then passed all 27
items, with every figure 0, and ``macros`` passed 15 of 15.

The record runs (``signoff run --record``) wrote the rows of both ECO levels
into ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS mir_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mir_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Then ``signoff run --release`` on each, beside the lock, in folders of their
own (``build/signoff/mir_slice_eco1_release`` and
``build/signoff/mir_top_eco1_release``; the top's run reads the slice's record
run):

.. code-block:: text

   SIGNOFF PASS mir_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mir_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The goals of the slice's run:

.. code-block:: text

   eco_changed_cells  217 (at most 547)
   cells_moved        0 (at most 0)
   nets_rerouted      360 (at most 830)
   setup_slack_ns     0.021781 (at least 0.017666)
   hold_slack_ns      0.006933 (at least 0.001643)

Own checks
----------

Every own check of release 1.2 ran on the edited levels through
``scripts/eco1_checks.mk``, with the slice's database, parasitics, views and
netlist of the ECO and the top of release 1.2, and each failed on its bad
input (``runs/own_checks_eco1.txt``). The excerpts are
``runs/flat_timing_eco1.txt``, ``runs/clock_report_eco1.txt``,
``runs/power_ratios_eco1.txt`` and ``runs/ir_maps_eco1.txt``.

======================== ======================= ==========================
Check                    Release 1.2             ECO 1
======================== ======================= ==========================
Flat func setup, SS      +22.67 ps               +21.78 ps
Flat func hold, FF       +6.64 ps                +6.93 ps
Flat shift hold, SS      +8.75 ps                +8.75 ps
Slice insertion, SS      129.3 to 202.7 ps       129.2 to 203.0 ps
Top less slice, worst    28.2 ps                 27.7 ps
Full power               40.094 mW               40.109 mW
Idle, partial            7.2%, 37.4%             7.2%, 37.4%
IR at 1.25 x, VDD, VSS   1.115%, 1.180%          1.116%, 1.180%
SLVT share, engine       3.72%                   3.76%
Hand-off timing          at most 2.58 ps         at most 2.65 ps
======================== ======================= ==========================

What failed or was not run
--------------------------

- The own checks ran as one parallel make of separate targets, and two of
  them failed there for the order alone: ``scan-shift`` read a simulation
  file that its bad-input target was writing at the same time, and
  ``handoff-timing-bad`` started before ``handoff-timing`` had written its
  tables. Both passed when run again in order, as ``make eco1-signoff``
  orders them.
- ``make eco1-signoff SIGNOFF_JOBS=3`` then ran end to end on a fresh clone
  of ``978e578`` (with the record rows of ``runs/signoff.csv`` copied in), on
  another copy of the release 1.2 build with every ECO product deleted. It
  exited 0 after 5,158 s. The ECO stage wrote the same ``5_eco1.odb`` and
  ``6_final.def`` byte for byte, both sign-off runs gave SIGNOFF PASS
  (``mir_slice_eco1`` 30 checks, ``mir_top_eco1`` 31), every own check
  passed, and every bad input was rejected.
- ``make signoff`` in one piece on a fresh clone, the release run of release
  1.3, ran later at commit ``654b600``, exit 0, and its ECO stage wrote the
  same database and DEF byte for byte (``runs/release_1.3.rst``).
- The seven new runs are not simulated on the netlists (see Source). A probe
  ran them on the routed netlists in the bench binary of
  ``make eco1-enables-netlist`` (``scripts/enables_netlist``, flops from
  random values, seed 1), and every one failed with a trigger message of
  random fields. The release's ``full`` run fails the same way in that
  binary, and in the one built on release 1.2's netlists with the frozen
  bench (``trigger message slice 1 queue 10 latency, depth 7204637, latency
  484194, ...`` at event time 3482; slice 3 with seed 7), while the patched
  RTL passes ``full`` from random starts and sign-off's ``gatesim`` passes
  every design run on both netlists. The cause was found later in the
  harness, whose kit flop models Verilator updated at once, so that the
  trigger FIFO read one slot early. With the harness's own flop and clock
  gate models all 21 runs pass on the ECO's netlists (``make
  eco1-sim-netlist``, ``runs/netlist_bench.rst``).
- The router's own check of the edited slice was not run. The stage's route
  ended with 0 violations, and sign-off ``drc`` and ``routing`` passed.
- The model flags one legal outcome: with both triggers of one event time
  dropped beside a clear, the latency trigger's drop cleared and the depth
  trigger's counted.
