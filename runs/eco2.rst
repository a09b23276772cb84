ECO 2: a top BIST start that waits for the trigger path
========================================================

In release 1.3 a write to the top's BIST_CONTROL started the march at once.
A trigger taken between your STATUS read and the write's arrival in the core
was captured, queued or held in the ring while the march wrote every word of
the FIFO and both ring banks. The copy then left with 256 depth fields of 0,
or a FIFO word that no slice raised was sent and the real trigger was never
sent nor counted. In release 1.4 the start stops trigger grants and the march
waits until the FIFO, the capture and the ring are empty (Okapi-MIR
interface, Memory BIST). The slices are ECO 1's, and the top was laid out
again from the patched netlist by its own flow.

Source
------

``eco/eco2/`` holds two patches, which ``make eco2-source`` applies after ECO
1's to a copy of ``rtl``, ``macros``, ``model`` and ``tb`` in
``build/eco2/source``:

=================== ==========================================================
Patch               Change
=================== ==========================================================
``rtl.patch``       ``mir_top_bist`` takes a start into a waiting state,
                    ``draining`` set with ``running`` low, so no flop is
                    added. ``hold`` (waiting or running) stops the arbiter's
                    grants and reads as BIST_STATUS bit 0. The march starts
                    in the cycle after ``quiet``, which ``mir_top`` forms from
                    an empty FIFO, no copy taken and not yet sent, and no
                    granted word (``arb_valid``). The capture keeps taking
                    FIFO words while the start waits.
``bench.patch``     Five runs, a probe bound into the top
                    (``tb/watch/mir_bist_watch.sv``) and a fault injector
                    bound into the top's macro models, written from the
                    interface by authors other than the RTL's. The model
                    is unchanged, and the bench tells it that the stream
                    stalled while a start is open, so that the triggers it
                    holds back leave the latency check.
=================== ==========================================================

``make eco2-sim`` runs all 26 runs on the patched copy, and each ends in
BENCH PASS. The four runs of the start:

===================== =======================================================
Run                   Case
===================== =======================================================
``bist_trigger``      STATUS read at 0x00000005, one enqueue of slice 0 queue
                      63 that raises a depth trigger, then the start. The
                      enqueue is moved from 4 event times after the start's
                      ``reg_req`` rise to 12 before it, at ``reg_clk`` of
                      12.467 and 25 ns (35 starts)
``bist_two_triggers`` The same with enqueues in slices 0 and 1 in one cycle,
                      at 12.467 and 5 ns (40 starts), then 8 triggers during a
                      march, 2 of them dropped and read in DROP_COUNT
``bist_held_copy``    A copy held in the ring with ``mir_ready`` low for 4,000
                      cycles after the start: BIST_STATUS reads 0x1 and STATUS
                      stays, a second start is ignored, the copy leaves intact
                      before the march, and a start during the march changes
                      nothing
``bist_fifo``         A full ring and 8 FIFO words behind ``mir_ready``, then
                      12 triggers in 3 cycles with a start while the FIFO
                      holds 8 of them
===================== =======================================================

Every run checks each copy against the model, every trigger sent or counted,
and BIST passed. The probe fails a run on a grant while BIST_STATUS bit 0 is
set, on a march that starts or goes on with a FIFO word, a copy or a granted
word, on a wrong status in the cycle after a start, and on marches of
different lengths. It reads the design's internal nets, so it runs only in
make's RTL build. Elsewhere the copies alone judge the runs.

``make eco2-sim-bad`` runs the patched bench on release 1.3's RTL (the copy
with ``rtl.patch`` taken back), and each of six checks stops its run there:

.. code-block:: text

   BENCH FAIL: ... u_bist_watch: top BIST march started with 0 FIFO entries, 1 copies captured or held, granted word 0
   BENCH FAIL: ... u_bist_watch: top BIST march started with 8 FIFO entries, 16 copies captured or held, granted word 0
   BENCH FAIL: ... copy 0 beat 1: queue 0 (slice 0 local 0) holds 0 x 256 B, expected 5 x 256 B at capture 803
   BENCH FAIL: ... copy of a trigger that was never raised: slice 0 queue 0   depth, depth 0, latency 0, count[3:0] 0, drops[5:0] 0
   BENCH FAIL: ... two triggers: slice 1 trigger raised at event time 795 has no copy after the BIST, DROP_COUNT reads 0
   BENCH FAIL: ... top BIST_STATUS 00000002 with a copy held in the ring, expected 00000001
   BENCH FAIL: ... top BIST_STATUS 00000002 with triggers in the FIFO, expected 00000001

On release 1.3's RTL every one of the 35 starts of ``bist_trigger`` met live
data: at 12.467 ns the march began 21 to 37 event times after the enqueue,
during the capture, and at 25 ns 42 to 58 after it, while the copy was in the
ring or being sent. Reading the old RTL showed one more way, which the new
``quiet`` covers: a word granted in the start's cycle was pushed into the
FIFO during the march, and was lost while the FIFO's count grew.

The slices' BIST was read and probed for the same fault. An event sampled at
the edge where a slice's BIST starts is still taken, its bank read falls in
the first BIST cycle, and up to four record writes in flight are dropped.
The interface allows no event at a slice's BIST start, and the records read
as zero after the run in any case, so no kept data is lost.

A fifth run, ``bist_fault``, binds a fault injector into the models of the
FIFO and the ring banks (``tb/watch/mir_macro_fault.sv``), flips bit 0 of word
37 of each just after the march's first element writes it, and expects
BIST_STATUS 0x1E, then a clean march that passes. ``make eco2-sim-fault-bad``
runs it on a copy of the patched RTL whose march makes no macro access, and
it stops there with ``top BIST_STATUS 00000002 after BIST ended, expected
0000001e``. Sign-off's bench takes no bind into the design
(``bench/inside``), so there the run makes the clean march alone and says
so.

Sign-off's bench, with the seven runs of ECO 1 and these five as an extra
bench, passes 16 of 16 items, and coverage and mutants pass. The twelve
design runs alone reach 97.4% of the lines and 96.8% of the branches. The
default draw of mutants leaves three survivors in all logic and two in
control logic. One of them is ``u_bist.access`` stuck at 0 in
``mir_top_bist.v``, a line that release 1.3 already had: with fault-free
macro models a march that touches no macro still reports a pass, and only
the fault run, which sign-off's bench cannot carry, tells the two apart.

Layout
------

The change was first made as a script stage on release 1.3's routed top
(``build/mir_top_eco1/6_final.odb``). It rewired the BIST controller's next
state, its clock gate enable, the arbiter's grant enable and bit 0 of the
read data, with 30 cells added and 5 removed, and rerouted the 56 nets of the
edit with every other wire kept. The router's first pass left 199 markers, all
around the edit in the spine's centre, where the arbiter, the BIST controller
and the register hub meet (shorts and spacing on M2 to M5). The next pass
visited the die for 65 minutes, and the route needed 15 passes and 5,334 s
to come down to one marker:

.. code-block:: text

   ECO: Detailed route changed the shapes of 56 nets in 15 passes and 5334 s
   ECO: Markers after the first pass: 199, 0 of them on kept nets only
   ECO: Markers after the last pass: 1
   [ERROR FLW-0010] 118 supply pins are not connected

The stage then stopped on the supply pins of the fill it put back, and a
second attempt was stopped for time. Its scripts are not in the tree.

The top was therefore laid out again. ``make eco2-new-top`` runs the top's
own stages, unchanged but for the build folder, which ``flow/mir_top/setup.tcl``
now takes from ``TOP_BUILD``, on the patched netlist and ECO 1's slice views
into ``build/mir_top_1.4``. The floorplan script places the slices, the
SRAMs and the pins from the same data, so the outline, pins and ports are
release 1.3's, which sign-off's ``frozen`` check holds against release 1.3's
DEF. Every OpenROAD session ran on the flow's 12 threads, on a machine shared
with other runs. The stages reran from the floorplan in 21 minutes, the
route taking most of them, and the same stages in a scratch checkout gave the
same figures at the tree and at global route.

Timing of the flow's report stage on each database (setup at SS, hold at SS
and FF):

======================== ========================= =========================
Stage                    Release 1.3 top           Release 1.4 top
======================== ========================= =========================
Tree, func               +68.7 ps, +14.1 / +14.6   +57.1 ps, +20.8 / +14.1 ps
Global route, repaired   +60.3 ps, +20.2 / +15.0   +45.0 ps, +24.7 / +15.0 ps
Final, func              +99.7 ps, -1.2 / +3.3 ps  +67.0 ps, +2.7 / +7.7 ps
Final, shift hold        -11.6 / -5.6 ps           -6.5 / -3.6 ps
Hold buffers             1,529 + 128               1,704 + 75
======================== ========================= =========================

The report stage times the core scan inputs' hold budget from another
register than sign-off does, so its shift hold is below sign-off's on both
tops. Its worst path is ``scan_in[34]`` to the first flop of chain 34,
``u_capture.gen_stream[0].word[18]_reg/SI``, which sign-off times at
+24.7 ps at SS. The route ended with 0 violations, and the ECO stage
``5_2_eco`` found no hold endpoint under 0 ps.

The first reports of the new top came from release 1.3's database, because
the top's report recipe passes no settings to its sessions, so the report
stage read the default build folder. ``flow/top_eco2.mk`` now also puts
``TOP_BUILD`` into the environment, and the reports above are from the second
pass, which reran only the report stage.

Sign-off
--------

``signoff/mir_top_eco2.toml`` includes the locked ECO 2 limits, which equal
the top's. It reads the patched top's synthesized netlist, the new run's
database and GDS, and ECO 1's slice with its sign-off run, and lists the
bench runs of both ECOs as an extra bench. Its ``[frozen]`` table starts from
release 1.3's DEF and keeps ports, pins, pin order and outline. Placement,
netlist and clock tree are new, so the ECO 1 targets of cells changed and
nets rerouted have no counterpart, and timing is held to the specification's
limits.

ECO 1's slice was signed off again on this build, with the same figures as in
release 1.3:

.. code-block:: text

   SIGNOFF PASS mir_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The top's run (``signoff run signoff/mir_top_eco2.toml --record``, six jobs,
on a machine shared with the own checks and a CI run):

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  rtl          6 of 6 items passed
   PASS  clocks, drc, lvs, routing, ir, power, gatesim, bench, coverage, mutants, goals
   figures: ... setup_slack_ns=0.040237 hold_slack_ns=0.011714 power_mw=94.877 wire_length_um=2.4248e+05 ...
   SIGNOFF PASS mir_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

The run took 44 minutes, mutants and DRC the longest. ``rtl`` proves the
routed netlist equal to the patched RTL. The record check had no rows to
compare, so this run wrote the top's 15 figures into ``runs/signoff.csv``.
``signoff run --release`` was not run on release 1.4. Setup slack fell from
+91.8 to +40.2 ps, still met, and hold rose from +9.0 to +11.7 ps. The
draw of mutants left three survivors in all logic and two in control logic,
with ``u_bist.access`` stuck at 0 among them (see Source).

Own checks
----------

The own checks that read the top ran through ``scripts/eco2_checks.mk`` on
the new top with ECO 1's slice, in the order of ``make eco2-signoff`` but
without its sign-off run, three at a time on the shared machine. Each bad
input that ran was rejected. ``runs/flat_timing_eco2.txt`` and
``runs/clock_report_eco2.txt``, ``runs/power_ratios_eco2.txt`` and
``runs/ir_maps_eco2.txt`` are excerpts.

======================== ======================= ==========================
Check                    Release 1.3             Release 1.4
======================== ======================= ==========================
Flat func setup, SS      +21.78 ps               +21.78 ps
Flat func hold, FF       +6.93 ps                +6.93 ps
Flat shift hold, SS      +8.75 ps                +24.67 ps
Top less slice, SS       within 17.9 ps          -14.2 to +25.6 ps
Top less slice, FF       within 27.7 ps          -35.5 ps at slice 3 (fails)
M6 over the slices       pass                    pass
Four-state run           pass                    pass
SLVT share, engine       3.76%                   3.78% (125,847 cells)
BIST on the netlists     pass                    pass, 11 macros
Scan shift, top          pass                    pass, 36 chains
Idle, partial power      7.2%, 37.4% of 40.109   7.2%, 37.4% of 40.112 mW
Views against flat       at most 2.65 ps         at most 2.77 ps
IR at 1.25 x, VDD, VSS   1.116%, 1.180%          1.116%, 1.180%
======================== ======================= ==========================

The clock report fails at slice 3 at FF. The new run's tree delays slice
3's pin to 152.3 ps at FF and 238.4 ps at SS, the latest of the four, and the
tree stage chooses each slice pin's delay buffers for the worse of SS and FF,
where slice 3 stands at -14.2 ps at SS. The row stands in ``signoff/pending``
as ``clock_report_eco2``. Sign-off's ``clocks`` and ``slack`` pass, and flat
timing, which times the slices' own netlists under the top's tree, passes
at every corner.

What failed or was not run
--------------------------

- The ECO stage on the routed top did not finish (section Layout), and its
  scripts are not in the tree.
- The clock balance of slice 3 at FF misses the plan's 30 ps (``signoff/pending``).
- The top's scan shift simulation timed out at its 300 s limit in the first
  pass of the own checks, with the machine loaded by a CI run and the
  sign-off run. Run again alone, it passed on
  all 36 chains, 128 bits each after exactly the chain's length.
- The hand-off of release 1.4 was written and its 18 files read back
  without an error, both levels' models passed the view check, the views
  were at most 2.77 ps optimistic against flat timing on every boundary
  path, and the bad inputs of the read-back and the view check were
  rejected. The macro enable counts and the 26 bench runs on the routed
  netlists were still running when this record was written. On release 1.3's netlists the patched ``bist_two_triggers``
  run fails as it should (``make eco2-sim-netlist-bad``), with the first
  copy's depth fields at 0.
- ``make signoff`` in one piece, which now ends with ``make eco2-signoff``,
  has not run on release 1.4, and ``signoff run --release`` of
  ``mir_top_eco2`` has not run. Releases 1.2 and 1.3 were rebuilt on this
  build by make from an empty folder, and the ECO 1 slice's stage gave the
  same counts as in release 1.3 (127 cells added, 90 removed, 203 nets
  routed, setup +21.8 ps).
- CI (``.ci/run``) passed on a clean clone of ``b5ced4c`` with an empty
  ``HOME``: 20 steps in 73 min 44 s, on a machine shared with the layout and
  sign-off runs.

After this record
-----------------

The netlist benches of that build finished after the landing: all 26 runs
passed on the first release 1.4 top's netlists with ECO 1's slice (24 with
``NETLIST RUN PASS`` and the ``partial`` and ``idle`` runs with ``ENABLES
NETLIST PASS``, 0 macro enables in each counted window), and the bad input of
the enable counts was rejected.

The clock balance miss was mended by a balance stage on the routed top
(``runs/clock_balance.rst``), and release 1.4 was rebuilt and signed off in
one ``make signoff`` (``runs/release_1.4.rst``).
