Release 1.3: functional ECO 1
=============================

Release 1.3 is release 1.2 with ECO 1, which makes DROP_COUNT and SATURATION
of each slice clear on a write and hold at 0xFFFF (Okapi-MIR interface, Slice
registers). Release 1.2 (commit ``7641737``) is the frozen base. ``make
signoff`` rebuilds it to GDS, signs it off and runs its own checks, then
applies the ECO's patches to a copy of the source, resynthesizes the patched
slice, edits release 1.2's routed slice by the stage ``flow/eco1/stage_edit.tcl``,
reads the top's database again on the edited slice, and signs off and checks
``mir_slice_eco1`` and ``mir_top_eco1`` (``runs/eco1.rst``).

Release run
-----------

``make signoff SIGNOFF_JOBS=5`` ran in one piece on a fresh clone of commit
``654b600``, with ``build/`` on an empty folder, from 2026-12-26 00:10:53 to
03:12:26 UTC (3 h 02 min), exit 0, with no other layout run on the machine.
Release 1.2's part took 1 h 56 min and ECO 1's part 65 min. Its verdict lines
and own checks, in the order of the log:

.. code-block:: text

   FOURSTATE PASS: 699 core and 161 reg_clk cycles checked, 1 copy of 17 beats, no unknown output
   SIGNOFF PASS mir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   UTILIZATION PASS: 53.60% within 50% to 54%
   CELL SHARE PASS: SLVT at most 25% of cells at every level and in total
   SCAN SHIFT PASS: 8 chains, 128 bits each after exactly the chain's length
   CLOCK REPORT PASS
   M6 RESERVATION PASS
   SCAN SHIFT PASS: 36 chains, 128 bits each after exactly the chain's length
   FLAT TIMING PASS
   SIGNOFF PASS mir_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   BIST NETLIST PASS: 11 macros, both banks of slices 0 to 3 and the top's FIFO and ring banks
   POWER RATIO idle/full 7.2% limit 15% PASS
   POWER RATIO partial/full 37.4% limit 40% PASS
   IR MAPS PASS
   READ BACK PASS
   VIEW CHECK PASS: mir_slice model at most 5 ps optimistic on every port, modes func shift, corners SS TT FF
   VIEW CHECK PASS: mir_top model at most 5 ps optimistic on every port, modes func shift, corners SS TT FF
   HANDOFF TIMING PASS: the views are at most 5 ps optimistic on every boundary path
   ENABLES NETLIST PASS: idle, 0 macro enables in the counted window (idle_macro_enables)
   ENABLES NETLIST PASS: partial, 0 macro enables in the counted window (partial_idle_slice_enables)

   FOURSTATE PASS: 699 core and 161 reg_clk cycles checked, 1 copy of 17 beats, no unknown output
   SIGNOFF PASS mir_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   UTILIZATION PASS: 53.64% within 50% to 54%
   CELL SHARE PASS: SLVT at most 25% of cells at every level and in total
   SCAN SHIFT PASS: 8 chains, 128 bits each after exactly the chain's length
   M6 RESERVATION PASS
   CLOCK REPORT PASS
   SCAN SHIFT PASS: 36 chains, 128 bits each after exactly the chain's length
   FLAT TIMING PASS
   SIGNOFF PASS mir_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   BIST NETLIST PASS: 11 macros, both banks of slices 0 to 3 and the top's FIFO and ring banks
   POWER RATIO idle/full 7.2% limit 15% PASS
   POWER RATIO partial/full 37.4% limit 40% PASS
   IR MAPS PASS
   READ BACK PASS
   VIEW CHECK PASS: mir_slice model at most 5 ps optimistic on every port, modes func shift, corners SS TT FF
   VIEW CHECK PASS: mir_top model at most 5 ps optimistic on every port, modes func shift, corners SS TT FF
   HANDOFF TIMING PASS: the views are at most 5 ps optimistic on every boundary path
   ENABLES NETLIST PASS: idle, 0 macro enables in the counted window (idle_macro_enables)
   ENABLES NETLIST PASS: partial, 0 macro enables in the counted window (partial_idle_slice_enables)

Each ``FLAT TIMING PASS`` stands twice in the log, once for each mode. The
bench's runs on the RTL passed: release 1.2's enable counts and reset runs,
and all 21 runs of the patched bench (``make eco1-sim``). Every own check
rejected its bad input, 20 in release 1.2's part and 26 in ECO 1's
(``expecting ... to fail`` followed by ``rejected the bad input as
expected``), among them the patched bench on the frozen RTL (``make
eco1-sim-bad``, five checks) and the flat timing floors of the ECO.

``signoff run --release`` beside the lock, on this build at the same commit,
gave:

.. code-block:: text

   SIGNOFF PASS mir_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mir_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mir_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ECO levels ran side by side from 03:12 to 03:25 and 03:33 UTC, and
release 1.2's levels after them, from 03:33 to 03:47 and 03:53.

The run repeats the earlier ones. Release 1.2's final DEF files of the slice
and the top, and the slice's final database, are the same byte for byte as
in release 1.2's run in one piece (``7641737``). The ECO stage's database
``5_eco1.odb``, the edited slice's DEF, its netlist and LEF, and the patched
slice's synthesized netlist are the same byte for byte as in the ECO's
development run (``978e578``). The ECO's reports of ``make clock-report`` and
``make ir-maps`` are the same, and those of ``make flat-timing`` differ only
in the build path and dates. The ECO's figures in ``runs/eco1.rst`` and the
report copies ``runs/*_eco1.txt`` therefore stand for this run.

=================================== ========================= =========================
Figure                              Release 1.2 (``7641737``) Release 1.3 (``654b600``)
=================================== ========================= =========================
Sign-off                            slice 29, top 30 checks   ``mir_slice_eco1`` 30,
                                                              ``mir_top_eco1`` 31 checks
Slice setup at SS, hold at FF       +22.7 ps, +6.6 ps         +21.8 ps, +6.9 ps
Top setup at SS, hold               +91.8 ps, +9.0 ps SS      +91.8 ps, +9.0 ps SS
Flat, func setup SS / hold FF       +22.67 / +6.64 ps         +21.78 / +6.93 ps
Flat, shift hold SS                 +8.75 ps                  +8.75 ps
Slice insertion at SS               129.3 to 202.7 ps         129.2 to 203.0 ps
Top less slice register mean        at most 28.2 ps           at most 27.7 ps
Slice placed cells                  27,358                    27,395 (127 added,
                                                              90 removed)
Slice utilization                   53.60%                    53.64%
SLVT share of the engine            3.72%                     3.76%
Full power, idle and partial        40.094 mW, 7.2%, 37.4%    40.109 mW, 7.2%, 37.4%
IR drop at 1.25 x full, VDD / VSS   1.115% / 1.180%           1.116% / 1.180%
Views against flat timing           at most 2.58 ps           at most 2.65 ps
Bench runs on the RTL               14                        21
=================================== ========================= =========================

Timing is sign-off's, at SS, TT and FF with 5% OCV, and flat timing is
``make flat-timing``'s. Insertion and register means are ``make
clock-report``'s, power ``make power-ratios``' and IR drop ``make ir-maps``'.
The ECO's own targets (cells changed, start cells moved, nets rerouted, slack
against release 1.2) are met as in ``runs/eco1.rst``: 217 cells changed
against 547 allowed, no start cell moved, 360 nets rerouted against 830.

Release 1.2's part also ran the slice's own ECO rounds of release 1.2. Their
router check before the first edit found the same 394 markers on kept nets,
in a report the same byte for byte as in release 1.2's run (``signoff/pending``,
row ``slice_eco``).

Not checked or open
-------------------

* The seven new bench runs stand in the ECO configurations as an extra
  bench, so at ``--release`` sign-off's coverage and mutants rest on release
  1.2's twelve runs.
* At this commit the routed-netlist harness of the enable counts and of the
  BIST ran the kit's Verilog flop models, under which a macro can read its
  address flops' new value in the same clock edge, and the bench's ``full``
  run failed there. The harness got its own flop models after this run, and
  ``make sim-netlist`` and ``make eco1-sim-netlist`` joined ``make signoff``.
  On this run's build every bench run then passed on both releases'
  netlists, and the BIST and enable counts passed again
  (``runs/netlist_bench.rst``). This run did not include them.
* The model flags one legal outcome of a clear beside two dropped triggers,
  and the mutant draw of seed 3 caught 24 of 30 (``runs/eco1.rst``).
* The weaknesses of release 1.2 stay listed in the README.
