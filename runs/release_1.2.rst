Release 1.2: clock tree and area
================================

Release 1.2 shortens the clock trees at both levels and takes back the area
and the hold buffers that they cost. Its changes so far are the slice's tree
built to the clock gates (``runs/clock_tree_rework.rst``, section "Gate
tree"), scan chains grouped by leaf gate, flat timing's shift references
taken from the functional session (``runs/flat_shift_hold.rst``), a second
ECO round on the slice, and the top's SRAM gates and slice pins balanced at
both corners (``runs/mir_top_hold.rst``). No run of this release has been
signed off yet.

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

.. image:: mir_slice_units_1.2.png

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

* The slice's utilization, 54.16% against 54%. The last 14 um2 were not found
  without breaking the clock slew target (``runs/clock_tree_rework.rst``).
* The top's hold buffers fell by 7% only. Most of them meet the flow's 15 ps
  hold margin on paths that pass without it (``runs/mir_top_hold.rst``), and
  the margin was left as it is.
* The top's trunk to the slice pins was not shortened (200 to 240 ps at SS).
* A ``make signoff`` run of the fixed flow, and ``signoff run --release``
  beside the lock, remain to be done.
