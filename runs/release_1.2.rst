Release 1.2: clock tree and area
================================

Release 1.2 shortens the clock trees at both levels and takes back the area
and the hold buffers that they cost. Its changes are the slice's tree built
to the clock gates (``runs/clock_tree_rework.rst``, section "Gate tree"),
scan chains grouped by leaf gate, flat timing's shift references taken from
the functional session (``runs/flat_shift_hold.rst``), a second ECO round on
the slice, the top's SRAM gates and slice pins balanced at both corners
(``runs/mir_top_hold.rst``), the slice's scan enable buffered with small
buffers (``runs/slice_scan_enable.rst``), and the top's global route
repairing slew a fifth under the limit (``runs/mir_top_scan_enable_slew.rst``).

Release run
-----------

``make signoff SIGNOFF_JOBS=5`` ran in one piece on a fresh clone of commit
``7641737``, with ``build/`` on an empty folder, from 2026-12-25 14:31:33 to
16:43:34 UTC (2 h 12 min), exit 0, with no other run on the machine. Its
design, constraints and flow are those of commit ``ffd1546``. The verdict
lines and own checks:

.. code-block:: text

   SIGNOFF PASS mir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mir_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   UTILIZATION PASS: 53.60% within 50% to 54%
   CELL SHARE PASS: SLVT at most 25% of cells at every level and in total
   CLOCK REPORT PASS
   FLAT TIMING PASS
   SCAN SHIFT PASS: 8 chains, 128 bits each after exactly the chain's length
   SCAN SHIFT PASS: 36 chains, 128 bits each after exactly the chain's length
   FOURSTATE PASS: 699 core and 161 reg_clk cycles checked, 1 copy of 17 beats, no unknown output
   BIST NETLIST PASS: 11 macros, both banks of slices 0 to 3 and the top's FIFO and ring banks
   POWER RATIO idle/full 7.2% limit 15% PASS
   POWER RATIO partial/full 37.4% limit 40% PASS
   M6 RESERVATION PASS
   IR MAPS PASS
   READ BACK PASS
   VIEW CHECK PASS: mir_slice model at most 5 ps optimistic on every port, modes func shift, corners SS TT FF
   VIEW CHECK PASS: mir_top model at most 5 ps optimistic on every port, modes func shift, corners SS TT FF
   HANDOFF TIMING PASS: the views are at most 5 ps optimistic on every boundary path
   ENABLES NETLIST PASS: idle, 0 macro enables in the counted window (idle_macro_enables)
   ENABLES NETLIST PASS: partial, 0 macro enables in the counted window (partial_idle_slice_enables)

The enable counts on the RTL and the resets' bench runs passed, and every
own check rejected its bad input (``runs/own_checks_bad.txt``).

``signoff run --release`` on both levels, beside the lock, on this build at
the same commit (16:43 to 16:56 and 16:59 UTC, side by side), gave:

.. code-block:: text

   SIGNOFF PASS mir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mir_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The run repeats the first release run below. Its final DEF files of the
slice and the top are the same byte for byte, and its GDS and SPEF files
differ only in their date records. The hand-off's views, netlists and LEF
files have the same checksums in its manifest, and the reports of ``make
clock-report``, ``make flat-timing``, ``make view-check``, ``make
ir-maps``, ``make power-ratios``, ``make cell-classes`` and ``make
handoff-timing`` are the same once the build path and dates are set aside.
Every flow stage runs at a fixed count of 12 threads. The slice's ECO stage
made the same 29 edits in its first round and 2 in its second, and found the
same 394 router markers before them. The figures in the table below and the
report copies in ``runs/`` therefore stand for this run too, and the
pictures are redrawn from its databases.

First release run, in three parts
---------------------------------

``make signoff`` first ran in one build, ``build/`` on an empty folder under a
fresh clone, in three parts:

1. Commit ``84bdc44`` from 2026-12-25 08:52:48 UTC. A ``make signoff`` of
   ``2fe0b49`` shared the machine. At 09:41:46 the kernel's out-of-memory
   killer stopped this run in the extraction session of the slice's second
   ECO round (that session reached 30 GB while the other run's ECO held about
   14 GB). The other run was stopped for good and left no result.
2. The same commit again from 09:48:14, going on from that stage, to 11:55:09,
   exit 2. The slice failed ``record`` alone, on the figures that the release
   moves. The top failed ``electrical`` at FF on one scan enable net (28 pins
   at up to 336.5 ps against 320 ps, ``runs/mir_top_scan_enable_slew.rst``)
   and ``levels`` because the slice had failed. Every own check passed.
3. After commit ``dcfcb43`` (the slice's figures, renewed by ``signoff run
   signoff/mir_slice.toml --record`` on this build, SIGNOFF PASS) and commit
   ``ffd1546`` (the top's global route repairs slew a fifth under the limit),
   ``make signoff SIGNOFF_JOBS=5`` from 12:38:47 to 13:59:16, exit 0. It
   redid the top from its global route stage on, both sign-off runs and every
   own check; the slice's databases were those of parts 1 and 2, since none of
   their inputs had changed.

The verdict lines and own checks of part 3:

.. code-block:: text

   SIGNOFF PASS mir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mir_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   UTILIZATION PASS: 53.60% within 50% to 54%
   CELL SHARE PASS: SLVT at most 25% of cells at every level and in total
   CLOCK REPORT PASS
   FLAT TIMING PASS
   SCAN SHIFT PASS: 8 chains, 128 bits each after exactly the chain's length
   SCAN SHIFT PASS: 36 chains, 128 bits each after exactly the chain's length
   FOURSTATE PASS: 699 core and 161 reg_clk cycles checked, 1 copy of 17 beats, no unknown output
   BIST NETLIST PASS: 11 macros, both banks of slices 0 to 3 and the top's FIFO and ring banks
   POWER RATIO idle/full 7.2% limit 15% PASS
   POWER RATIO partial/full 37.4% limit 40% PASS
   M6 RESERVATION PASS
   IR MAPS PASS
   READ BACK PASS
   VIEW CHECK PASS: mir_slice model at most 5 ps optimistic on every port, modes func shift, corners SS TT FF
   VIEW CHECK PASS: mir_top model at most 5 ps optimistic on every port, modes func shift, corners SS TT FF
   HANDOFF TIMING PASS: the views are at most 5 ps optimistic on every boundary path
   ENABLES NETLIST PASS: idle, 0 macro enables in the counted window (idle_macro_enables)
   ENABLES NETLIST PASS: partial, 0 macro enables in the counted window (partial_idle_slice_enables)

The enable counts on the RTL (``make sim-partial sim-idle``) and the resets'
bench runs passed too, and every own check rejected its bad input
(``runs/own_checks_bad.txt``).

``signoff run --release`` beside the lock, on this build at commit
``9d87631`` (the pending rows of this run; no design, constraint or flow
change after ``ffd1546``), gave:

.. code-block:: text

   SIGNOFF PASS mir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mir_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=================================== ==================== ====================== ======================
Figure                              Release 1.1          Development run        Release run
                                    (``1cf399d``)        (``ea02d9e``)          (``7641737``)
=================================== ==================== ====================== ======================
Slice insertion at SS, min to max   279.7 to 345.9 ps    129.4 to 198.8 ps      129.3 to 202.7 ps
Slice insertion at FF               166.5 to 209.7 ps    84.2 to 133.3 ps       83.0 to 136.7 ps
Slice skew at SS and FF             66.2 and 43.2 ps     69.4 and 49.1 ps       73.4 and 53.7 ps
Slice tree cells (area)             1,101 (243.2 um2)    336 (105.4 um2)        336 (105.6 um2)
Slice hold buffers (area)           1,496 (152.7 um2)    498 (50.8 um2)         486 (49.6 um2)
Slice slew and capacitance repair   1,236 (172.1 um2)    1,261 (175.9 um2)      1,252 (126.7 um2)
Slice placed cells                  29,110               27,376                 27,358
Slice utilization                   56.73%               54.16%                 53.60%
Slice setup at SS, hold at FF       +24.1 ps, +8.6 ps    +33.8 ps, -3.79 ps     +22.7 ps, +6.6 ps
Top insertion at SS, min to max     484.3 to 562.8 ps    350.3 to 441.3 ps      336.2 to 440.9 ps
Top insertion at FF                 277.2 to 328.5 ps    200.0 to 260.5 ps      198.2 to 260.5 ps
Top skew at SS and FF               78.5 and 51.3 ps     91.0 and 60.5 ps       104.7 and 62.2 ps
Top less slice register mean        -24.0 to +9.1 ps at  -38.2 ps at FF for     -10.1 to +17.9 ps at SS,
                                    SS, -28.9 to -8.0    slice 3 (8.2 over the  -28.2 to -12.4 ps at FF
                                    at FF                plan's 30 ps)
Top hold buffers (area)             1,918 (139.9 um2)    1,783 (130.0 um2)      1,657 (120.8 um2)
Top slew and capacitance repair     920 (121.4 um2)      935 (121.4 um2)        934 (122.9 um2)
Top placed cells                    16,366               16,209                 16,079
Top setup at SS, hold               +77.1 ps, +2.9 ps    +99.7 ps, +5.3 ps      +91.8 ps, +9.0 ps
Flat, func setup SS / hold FF       +31.15 / +2.93 ps    (failed on the slice)  +22.67 / +6.64 ps
Engine placed cells (SLVT share)    132,806 (2.17%)      125,713 (3.70%)        125,511 (3.72%)
Full power, idle and partial        40.497 mW, 8.2%,     40.073 mW, 7.3%,       40.094 mW, 7.2%,
                                    38.1%                37.5%                  37.4%
IR drop at 1.25 x full, VDD / VSS   1.174% / 1.139%      1.112% / 1.179%        1.115% / 1.180%
=================================== ==================== ====================== ======================

Timing is sign-off's, at SS, TT and FF with 5% OCV; the top's worst hold is
at SS in the release run (+9.7 ps at FF), at FF in the others. Flat timing is
``make flat-timing``'s. Insertion, skew and the register means are ``make
clock-report``'s, with the slice's clock pin at the views' slew
(``runs/clock_report_1.2.txt``). Cells are from ``make cell-classes``
(``runs/cell_classes.txt``) and ``make cell-share``; placed cells leave out
taps, end caps and fill. Power is from ``make power-ratios``, IR drop from
``make ir-maps``.

The slice's slew and capacitance repair lost 49 um2 to the scan enable
change, which made room for the utilization target; the slice's setup slack
fell from +33.8 to +22.7 ps with the new placement, and hold at FF is +6.6
ps. The worst hold-skew register pairs of the slice (capture less launch,
among the worst 1,000 hold paths) are +18.0 ps at SS, from
``u_enq_pipe.present[11]`` to ``u_enq_pipe.history_record[20]`` with 34.2 ps
of slack, and +31.8 ps at FF, from ``u_snapshot.shadow[574]`` to
``u_depth_file.g_queue[34].value[17]`` with 16.6 ps of slack. The top's 20%
slew margin at global route added 10 buffers in 8 nets; the top's hold
buffers fell from 1,918 in release 1.1 to 1,657.

The reports are copied in ``runs/clock_report_1.2.txt``,
``runs/flat_timing_1.2.txt`` and ``runs/cell_classes.txt``. The pictures
below are the routed slice and top of the run in one piece, drawn by the picture stage
(``flow/stages/image.tcl``, ``flow/image.py``); the top's failing scan enable
cluster lies in the stream logic just above the trigger FIFO.

.. image:: mir_slice_units_1.2.png

.. image:: mir_top_units_1.2.png

Development run
---------------

``make signoff`` ran once in one piece on a fresh clone of commit
``ea02d9e``, with ``build/`` on an empty folder, from 2026-12-25 04:32:40 to
06:58:34 UTC (2 h 26 min, against 3 h 39 min for release 1.1). The slice's
detailed route took 19 min against 77 min. It ended with exit 2:

.. code-block:: text

   SIGNOFF FAIL mir_slice (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL mir_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults
   UTILIZATION FAIL: 54.16% outside 50% to 54%
   FAIL balance mir_top FF core_clk u_slice3/clk: top registers' mean 228.2 ps, slice registers' mean 266.5 ps (pin 153.5 + 113.0), top less slice -38.2 ps, the plan allows 30 ps

The slice missed hold at FF by 3.79 ps on one shift path
(``u_deq_pipe.c2_record[26]_reg`` to ``u_deq_pipe.c3_record[26]_reg/SI``).
Flat timing and the flat part of ``make handoff-timing`` failed on the same
path in each slice copy. The top failed ``levels`` alone, because the slice
failed, and its own slack, clocks, electrical, IR, DRC and LVS passed. The
slice's ``record`` failed on figures that the design change moved (cell area,
setup slack, timed endpoints and wire length), and is renewed once the slice
passes.

=================================== ==================== ======================
Figure                              Release 1.1          Development run
                                    (``1cf399d``)        (``ea02d9e``)
=================================== ==================== ======================
Slice insertion at SS, min to max   279.7 to 345.9 ps    129.4 to 198.8 ps
Slice insertion at FF               166.5 to 209.7 ps    84.2 to 133.3 ps
Slice skew at SS and FF             66.2 and 43.2 ps     69.4 and 49.1 ps
Slice tree cells (area)             1,101 (243.2 um2)    336 (105.4 um2)
Slice hold buffers (area)           1,496 (152.7 um2)    498 (50.8 um2)
Slice placed cells                  29,110               27,376
Slice utilization                   56.73%               54.16%
Slice setup at SS, hold at FF       +24.1 ps, +8.6 ps    +33.8 ps, -3.79 ps
Top insertion at SS, min to max     484.3 to 562.8 ps    350.3 to 441.3 ps
Top insertion at FF                 277.2 to 328.5 ps    200.0 to 260.5 ps
Top hold buffers                    1,918                1,783
Top placed cells                    16,366               16,209
Top setup at SS, hold at FF         +77.1 ps, +2.9 ps    +99.7 ps, +5.3 ps
Engine placed cells (SLVT share)    132,806 (2.17%)      125,713 (3.70%)
Full power, idle and partial        40.497 mW, 8.2%,     40.073 mW, 7.3%,
                                    38.1%                37.5%
IR drop at 1.25 x full, VDD / VSS   1.174% / 1.139%      1.112% / 1.179%
=================================== ==================== ======================

Timing is sign-off's, at SS and FF with 5% OCV. Insertion is ``make
clock-report``'s, with the slice's clock pin at the views' slew
(``runs/clock_report_1.2.txt``). Cell counts are from ``make cell-share`` and
``make cell-classes`` (``runs/cell_classes.txt``), power from ``make
power-ratios`` and IR drop from ``make ir-maps``.

The clock report lists the register pairs with the worst hold skew (capture
less launch) among the worst hold paths. In release 1.1 they were the depth
words and the shadow words that copy them, up to +21.5 ps at SS and +24.4 ps
at FF. In the development run the shadow runs 30 ps ahead of the depth words,
and the worst pairs are scattered: +24.2 ps at SS from a depth word to a
dequeue port register, and +33.4 ps at FF from a shadow word
to a depth word, with 15.8 ps of slack. The failing shift path has +13.6 ps
of skew at FF.

Fixes after the run
-------------------

Each fix below was tried on the databases of the development run, in a
scratch build, and not yet in a ``make signoff`` run.

* **Slice ECO in two rounds (commit ``47f15c6``).** The first round split four
  clock leaves whose extracted edge was over the target, and timed the new
  leaves by estimate: its hold repair left the shift path at +8.56 ps, which
  read -3.79 ps once routed. The second round extracts the first round's
  wires, read -3.8 ps on that path, added one hold buffer and routed two nets
  with 0 violations. ``signoff run --only slack,electrical,clocks`` on its
  final database passed, with hold at +8.48 ps. The flow of commit
  ``d93c561``, run by make from that run's fill database (``5_4_eco``
  again, then ``5_5_eco`` and the final stage), gave the same: one hold
  buffer in the second round, two nets routed in 359 s, and the same three
  checks passed with setup +33.8 ps and hold +8.48 ps. The rest of sign-off
  was not run on it.
* **Top SRAM gates (commit ``a93c9d6``).** Each ring bank's gate is moved up the
  tree until the bank clocks 40 ps ahead of the registers' mean. On the
  placed release 1.1 top the tree stage's hold buffers fell from 1,730 to
  1,570.
* **Top slice pins at both corners (commit ``317ff9f``).** The delay buffers at
  each slice's clock pin are chosen for the worse of SS and FF. The top rebuilt
  from the development run's placement with both top changes, routed and
  taken to its final database, passes ``make clock-report`` on the
  development run's slice (every slice within 24.4 ps at SS and FF), with
  setup +92.5 ps at SS, hold +9.8 ps at FF by the flow's extraction, no ECO
  edit and 1,739 hold buffers.

Open
----

* The top's hold buffers fell by 14% (1,918 to 1,657). Most of them meet the
  flow's 15 ps hold margin on paths that pass without it
  (``runs/mir_top_hold.rst``), and the margin was left as it is.
* The top's trunk to the slice pins was not shortened (197 to 226 ps at SS).
* The slice ECO's router markers on kept nets (``signoff/pending``, a
  'tool:' row): 394 before the edit in the release run, on a route that
  ended with 0 violations. The router's checker reports the same 394 in the
  routing session right after the route (``runs/mir_slice_eco.rst``).
* Two ``make signoff`` runs can't share this machine: the slice's ECO
  extraction holds about 30 GB.
