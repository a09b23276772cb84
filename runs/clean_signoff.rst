make signoff from a clean clone
===============================

``make signoff`` ran once in one piece on a fresh clone of commit ``9a8e7fa``,
with ``build/`` linked to an empty folder. It synthesized both levels, took
the slice and then the top from floorplan to GDS (the top's ECO stage
included), ran ``signoff run`` on both levels and every own check with its bad
input. It started at 2026-12-23 04:11:51 UTC and ended at 06:55:03 UTC, with
exit status 2 because checks failed.

Two earlier starts did not finish. The first, of commit ``6ef2dfb``, was
stopped by hand to take the top balance and the new clock and utilization
checks in. The second, of commit ``829f7fb``, routed the slice to zero
violations and then stopped, because no stage before detailed routing had made
the slice's report folder for the DRC markers. Every stage now makes it.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL mir_slice (not signed off): 25 passed; failed: clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL mir_top (not signed off): 27 passed; failed: levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

The console lines of each run are in ``runs/mir_slice_signoff_clean.txt`` and
``runs/mir_top_signoff_clean.txt``. The lock check is N/A inside the clone and
is run by CI.

* Slice ``electrical``: 37 to 63 pins over the 320 ps slew limit, worst
  352 ps at FF on shadow scan-enable pins behind a BUFx24 wire buffer with 35
  loads, and 340 ps on inputs behind a BUFx10 with 66 loads.
* Slice ``clocks``: 76.4 ps of clock slew at TT against 60 on 8 pins, all on
  one leaf net (one BUFx8 driving 13 valid-bit flops).
* Top ``levels``: fails because the slice's report says FAIL. Every other top
  check passes, setup +49.6 ps and hold +3.4 ps.
* ``record`` at both levels: the figures moved with the design (slice cell
  area 4,550 to 4,341 um2, wire length 209,075 to 244,530 um, power 20.5 to
  21.2 mW; top power 93.9 to 96.2 mW), and the slice has a new figure
  (``slice_aspect``). ``runs/signoff.csv`` was renewed from this build with
  ``signoff run --record`` at both levels, whose verdicts were then SIGNOFF
  FAIL with clocks and electrical (slice) and levels (top) alone failing.

Own checks
----------

.. code-block:: text

   FIGURE partial_idle_slice_enables 0        (sim-partial, BENCH PASS)
   FIGURE idle_macro_enables 0                (sim-idle, BENCH PASS)
   FOURSTATE PASS: 700 core and 161 reg_clk cycles checked, 1 copy of 17 beats, no unknown output
   UTILIZATION FAIL: 55.93% outside 50% to 54%
   SCAN SHIFT PASS: 8 chains, 128 bits each after exactly the chain's length
   SCAN SHIFT PASS: 36 chains, 128 bits each after exactly the chain's length
   CELL SHARE PASS: SLVT at most 25% of cells at every level and in total
   FLAT TIMING PASS                           (setup +16.2 ps SS, hold +3.4 ps FF)
   CLOCK REPORT FAIL: 1 of the checked items failed      (slice insertion 380.1 ps at SS)
   M6 RESERVATION PASS
   POWER RATIO idle/full 7.8% limit 15% PASS
   POWER RATIO partial/full 40.5% limit 40% FAIL
   POWER FAIL: full: 1349 drivers without parasitics, more than 1% of the cells
   IR MAPS PASS                               (VDD 1.827%, VSS 1.194% at 1.25 x)

Every own check rejected its bad input (``runs/own_checks_bad.txt``). The
balance between the slices' and the top's register means passes at SS (+6.0
to +29.2 ps) and FF (-10.4 to +3.6 ps), ``runs/clock_report.txt``.

The power check also fails on its parasitics rule. 1,132 of the 1,349
unannotated drivers are the clock tree's dummy load cells (283 in each
slice), which drive no net and so have nothing to annotate. The rule counts
them like a driver whose net lost its parasitics. That was not changed in this
run.

Power before and after
----------------------

Standard-cell power at TT, mW, from ``make power-ratios``. Before is the
signed-off design of ``a48092d`` (runs ``mir_slice_grid`` and
``mir_top_lanes``), after is this run.

======== ========= ======== ======== ======== ======== ========
Run      Level     Top      Slice 0  Slice 1  Slice 2  Slice 3
======== ========= ======== ======== ======== ======== ========
full     before    4.392    8.795    8.883    8.817    8.819
full     after     3.599    9.539    9.611    9.558    9.555
partial  before    4.123    8.812    1.297    1.335    1.337
partial  after     3.314    9.555    1.338    1.373    1.375
idle     before    2.411    0.424    0.424    0.424    0.424
idle     after     1.643    0.410    0.410    0.410    0.410
======== ========= ======== ======== ======== ======== ========

======== ============== ============== =========
Ratio    before         after          limit
======== ============== ============== =========
idle     10.3%          7.8%           15%
partial  42.6%          40.5%          40%
======== ============== ============== =========

The top's BUFx4 delay chain took 0.8 mW off the top in every workload. The
idle slices did not move: the trigger queue and record registers left the
root clock (0.21 mW), but the root clock now reaches 193 leaf gates through 50
leaf buffers (0.24 mW in ``partial``) and 51 delay cells (0.25 mW), and it is
open for the 33 cycles of every snapshot stream (``runs/power_groups_clean.txt``
against ``runs/power_groups_mir_top_lanes.txt``). The busy slice grew by
0.74 mW, which was not broken down. Partial power needs 0.21 mW less to meet 40%.

The three attempts on the partial ratio were the slice's gate tree, the top's
delay chain and the lane gates at the south pins (``runs/top_lane_gates.rst``,
not adopted). The best figure is this run's 40.5%. What limits it is the
snapshot stream, which runs on the root clock in every slice, idle or not.
Moving the stream to a gate of its own beside the root gate, so that an idle
slice's root stays shut while it streams, changes the plan's gate tree and
needs a review before it is built.
