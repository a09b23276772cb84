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

Run in one piece at ``419ebd5``
-------------------------------

``make signoff SIGNOFF_JOBS=5`` started on a fresh clone of commit
``419ebd5``, beside the lock, with ``build/`` on an empty folder, at
2026-12-27 05:46:45 UTC, and ended at 10:23:02 (4 h 36 min) with exit
status 2. ``signoff run --release`` passed at both levels,
and every own check passed but one, the top's scan shift:

.. code-block:: text

   SIGNOFF PASS mir_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mir_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   scan shift: 36 chains, longest 1284 flops, 1414 shift cycles at 10.0 ns
   ...
   scan shift: cycle 1300 of 1414
   SCAN SHIFT FAIL: no verdict within 300 s
   make[2]: *** [scripts/checks.mk:55: scan-shift-top] Error 1
   make[1]: *** [scripts/eco2_checks.mk:105: release-checks] Error 1
   make: *** [Makefile:36: signoff] Error 1

The other verdicts of the run, in the order of the log: the 26 bench runs
and the four-state run on the patched RTL, ``UTILIZATION PASS: 53.64%``,
the slice's ``SCAN SHIFT PASS: 8 chains``, ``CELL SHARE PASS``, ``CLOCK
REPORT PASS``, ``M6 RESERVATION PASS``, ``FLAT TIMING PASS``, ``BIST
NETLIST PASS: 11 macros``, ``POWER RATIO idle/full 7.2%`` and
``partial/full 37.4%``, ``IR MAPS PASS``, ``READ BACK PASS``, ``VIEW CHECK
PASS`` at both levels, ``HANDOFF TIMING PASS``, ``ENABLES NETLIST PASS``
idle and partial (0 macro enables each), and 24 ``NETLIST RUN PASS`` lines,
one for every other run of the patched bench. The log holds 39 lines
``expecting ... to fail``, one for each bad input of an own check, and 39
lines ``rejected the bad input as expected`` or ``rejected the missing input
as expected``; the flow's abstract check rejected its bloated abstract in
both slice layouts. No make target failed but the one above.

The cause of the failure is the check's own time limit, not the chains. The
simulation of the top's 1,414 shift cycles started at 09:09:43, beside the
other checks of ``make release-checks``, and ``timeout`` ended it at 09:14:43, 114 cycles before its end. Run alone
afterwards on the same databases with a limit of 1,200 s, the script took
301 s, 268 s of it in the simulation, and passed
(``SCAN SHIFT PASS: 36 chains, 128 bits each after exactly the chain's
length``). The default of 300 s had left 11% of margin on an idle machine.

The mend gives the top's scan shift a limit of its own,
``SCAN_SHIFT_TOP_TIME_LIMIT`` of 1,200 s (``scripts/checks.mk``), which
still stops a simulation that hangs. On the development build, whose top and
slice databases are the same byte for byte as this run's, ``make
eco2-scan-shift-top`` with the mend passed in 293 s, and with
``SCAN_SHIFT_TOP_TIME_LIMIT=30`` it failed with ``SCAN SHIFT FAIL: no
verdict within 30 s``. ``make signoff`` has not run in one piece with the
mend.

The run's databases against the development build's (``cmp``):

- The same byte for byte: the slice's final DEF, the router check's report
  of 394 markers before the slice's ECO, ECO 1's final DEF, the new top's
  ``5_route.odb``, ``5_2_balance.odb``, ``5_2_eco.odb``, ``6_final.odb``,
  ``6_final.def`` and ``6_final.v``, and the reports of the IR maps, power
  and M6 checks.
- The same but for the date line: both levels' final SPEF. The GDS files
  differ, and were not compared beyond that.
- The same but for the build paths in the header: the clock report and the
  flat timing report.
- The same: every figure of both levels' ``report.json`` but the bench's
  run time.

So the figures of the development build below are this run's too. The
layout picture ``runs/mir_top_units_1.4.png`` is drawn from this run's
``6_final.odb``.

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

* ``make signoff`` in one piece has not passed on release 1.4. The run of
  ``419ebd5`` failed only the top's scan shift, on the check's time limit,
  which is now 1,200 s for the top; no run in one piece has been made with
  it.
* ``signoff run --release`` ran on release 1.4's two levels. Release 1.2's
  levels and ``mir_top_eco1`` were not signed off again; their last
  ``--release`` runs were at ``654b600``.
