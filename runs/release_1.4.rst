Release 1.4: ECO 2 with a balanced top
======================================

Release 1.4 is ECO 1's slice (release 1.3's) with ECO 2's top, a new run of
the top's flow on the patched netlist, whose memory BIST start waits for the
trigger path to empty (``runs/eco2.rst``). The top's flow has a clock balance
stage between the route and the hold ECO (``runs/clock_balance.rst``).
``make signoff`` rebuilds release 1.2's slice, applies ECO 1 to it, builds
release 1.2's top as the reference of the new top's frozen outline, pins and
ports, lays out the new top, and signs off and checks ``mir_slice_eco1`` and
``mir_top_eco2`` with ``signoff run --release``.

Run in one piece at ``8fb2862``
-------------------------------

``make signoff SIGNOFF_JOBS=5`` started on a fresh clone of commit
``8fb2862``, beside the lock, with ``build/`` on an empty folder, at
2026-12-27 00:43:05 UTC. It was stopped at 03:00, during the detailed route of
both tops, because one own check had already failed and the run could no
longer end in a pass. ``utilization-bad`` reads release 1.2's routed top as
its bad input, and ``make signoff`` ran it beside that top's layout, before
the database existed:

.. code-block:: text

   UTILIZATION PASS: 53.64% within 50% to 54%
   expecting utilization to fail, log in build/checks/eco2/utilization_bad/run.log
   utilization did not report: UTILIZATION FAIL: [0-9.]+% outside 50% to 54%
   make[3]: *** [scripts/checks.mk:108: utilization-bad] Error 1

Commit ``ed46560`` runs it with the top's checks, once both tops stand, and
gives the slice's sign-off four cores, since it runs beside two top layouts
and the machine's load had reached 29.

Up to the stop, everything else that ran passed:

- The RTL checks of release 1.4: all 26 bench runs on the patched copy, the
  four-state run, and each bad input of ECO 2's bench, of its fault run, of
  ECO 1's bench, of the enable counts and of the register reset's start
  count rejected as expected.
- Release 1.2's slice, whose final DEF, and the router check's 394 markers
  before its ECO rounds, are the same byte for byte as on the development
  build.
- ECO 1 on that slice, whose final DEF is the same byte for byte.
- ``signoff run --release`` of ``mir_slice_eco1``, beside the lock:
  ``SIGNOFF PASS mir_slice_eco1: 30 passed; not applicable: antenna,
  rebuilt, levels, faults``. Utilization (53.64%) and scan shift of the
  slice passed, and scan shift rejected its bad input.
- The patched top's synthesis, and the new top's ``4_cts.odb`` and
  ``5_1_global_route.odb``, the same byte for byte as the development
  build's.

Sign-off and checks on the development build
--------------------------------------------

The development build holds releases 1.2 and 1.3 rebuilt by make on an empty
folder, ECO 2's patched netlist, and the new top of ``make eco2-new-top``
with the balance stage of ``8fb2862`` on that run's routed database
(``runs/clock_balance.rst``). Its stages up to global route are the same byte
for byte as those of the one-piece run above. On it, at ``ed46560`` and beside
the lock, ran ``signoff run --release`` of ``mir_slice_eco1`` with the RTL
checks of ``make signoff`` (``release-rtl-checks``) and the slice's own
checks beside it, and then ``make release-checks`` with ``--release``, four
jobs at a time and nothing else on the machine:

.. code-block:: text

   SIGNOFF PASS mir_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   UTILIZATION PASS: 53.64% within 50% to 54%
   SCAN SHIFT PASS: 8 chains, 128 bits each after exactly the chain's length
   SIGNOFF PASS mir_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   CELL SHARE PASS: SLVT at most 25% of cells at every level and in total
   FLAT TIMING PASS
   CLOCK REPORT PASS
   M6 RESERVATION PASS
   SCAN SHIFT PASS: 36 chains, 128 bits each after exactly the chain's length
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
   NETLIST RUN PASS: ... 24 lines, one for every other run of the patched bench

``make release-checks`` exited 0 after 77 minutes. All 26 bench runs passed
on the routed netlists of the new top with ECO 1's slice, and the patched
BIST run failed on release 1.3's netlists, as it should.

``mir_top_eco2`` at ``--release`` compared its figures with the rows that
``--record`` wrote on this build at ``8fb2862`` (``runs/signoff.csv``), and
``record`` passed, which the ``--record`` run could not judge (31 checks
against 30).

Each bad input of these checks was rejected (``expecting ... to fail``
followed by ``rejected the bad input as expected``), among them the
utilization check on release 1.2's routed top (81.40%).

=================================== ========================= =========================
Figure                              First release 1.4 top     Release 1.4 top
                                    (``b5ced4c``)             (``8fb2862``)
=================================== ========================= =========================
Sign-off of ``mir_top_eco2``        30 checks (``--record``)  31 checks (``--release``)
Top setup at SS, hold at FF         +40.2 ps, +11.7 ps        +40.5 ps, +11.7 ps
Flat, func setup SS / hold FF       +21.78 / +6.93 ps         +21.78 / +6.93 ps
Flat, shift hold SS                 +24.67 ps                 +25.03 ps
Top less slice register mean        -35.5 ps at slice 3, FF   within 20.5 ps
SLVT share of the engine            3.78%                     3.79%
Full power, idle and partial        40.112 mW, 7.2%, 37.4%    40.117 mW, 7.2%, 37.4%
IR drop at 1.25 x full, VDD / VSS   1.116% / 1.180%           1.116% / 1.180%
Views against flat timing           at most 2.77 ps           at most 2.41 ps
=================================== ========================= =========================

Not run or open
---------------

* ``make signoff`` in one piece has not passed on release 1.4. A run of
  ``ed46560`` on a fresh clone with an empty build is the next step.
* ``signoff run --release`` ran on release 1.4's two levels. Release 1.2's
  levels and ``mir_top_eco1`` were not signed off again; their last
  ``--release`` runs were at ``654b600``.
