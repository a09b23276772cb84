Release 1.1
===========

Release 1.1 is commit ``f0125ea``. Its design, constraints and flow are those
of commit ``1cf399d``, from which ``make signoff`` ran in one piece on a fresh
clone with ``build/`` on an empty folder: the third run of this release.
``signoff run --release`` at ``f0125ea``, with the lock compared, gave
SIGNOFF PASS on the slice (29 checks) and on the top (30 checks). The one
commit between changes only ``signoff/pending``; the commits after it change
only the run records, the pictures and the documents.

Every own check passes in this run but the two plan criteria that this
release leaves for the next (the slice's insertion delay and utilization).
Flat timing, which missed shift-mode hold at two scan inputs in the second
run, passes at every corner in both modes with no hold exception. The
second run (commit ``a23d2a3``) and the first (commit ``ed4a22f``) are
recorded below the third.

Third run (commit ``1cf399d``)
------------------------------

How it was built
~~~~~~~~~~~~~~~~

``make signoff`` ran once in one piece on a fresh clone of commit ``1cf399d``,
with ``build/`` linked to an empty folder on a machine that had just been
replaced (``/var/cache`` empty). It started at 2026-12-24 22:08:29 UTC and
ended at 2026-12-25 01:47:21 UTC (3 h 39 min) with exit status 2. A run of
the test command on a clean clone of the same commit shared the machine from
22:10 to 22:29 and passed (13 steps, exit 0). The slice's detailed route
took 4,610 s, against about 4,350 s in the run before it on the old machine.
The only targets that failed were ``utilization`` and ``clock-report``, on
the plan criteria left for the next release (the clock report's only failed
item is the slice's insertion). ``record`` passed at both levels: the top's
setup slack, +77.1 ps, lies within 2% of the period of the recorded +77.0 ps.

Against the second run, the design, constraints and the slice's flow are
unchanged. The top's ECO stage takes the core scan inputs 25 ps earlier for
hold than the register that their budgets count from, and allows up to 8
hold buffers an endpoint (commit ``fb992d6``, ``runs/flat_shift_hold.rst``).
Commit ``1cf399d`` adds a probe script that no stage runs.

A run of this release before it, a fresh clone of ``fb992d6`` started at
2026-12-24 19:50:43 UTC, gave the slice SIGNOFF PASS (29 checks) in its
``make signoff`` and had finished the top's detailed route with 0 violations
when the machine was shut down at about 22:00; its build and log were lost
with the machine, and it is not counted as a result.

``signoff run --release`` then ran on both levels at ``f0125ea`` in the same
clone, beside the lock, the slice first.

Sign-off
~~~~~~~~

``make signoff`` at ``1cf399d``:

.. code-block:: text

   SIGNOFF PASS mir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mir_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff run --release`` at ``f0125ea``, with the lock compared (slice
01:49:51 to 01:57:54 UTC, top 01:57:54 to 02:09:47 UTC):

.. code-block:: text

   SIGNOFF PASS mir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mir_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
~~~~~~~~~~

The lines of ``make signoff`` at ``1cf399d``, in the order they ran:

.. code-block:: text

   FOURSTATE PASS: 699 core and 161 reg_clk cycles checked, 1 copy of 17 beats, no unknown output
   BENCH PASS                                                            (sim-core_reset_copy, sim-reg_reset_access)
   FIGURE partial_idle_slice_enables 0                                   (sim-partial, RTL)
   FIGURE idle_macro_enables 0                                           (sim-idle, RTL)
   UTILIZATION FAIL: 56.73% outside 50% to 54%
   SCAN SHIFT PASS: 8 chains, 128 bits each after exactly the chain's length
   SCAN SHIFT PASS: 36 chains, 128 bits each after exactly the chain's length
   CELL SHARE PASS: SLVT at most 25% of cells at every level and in total
   FLAT TIMING PASS
   M6 RESERVATION PASS
   CLOCK REPORT FAIL: 1 of the checked items failed
   BIST NETLIST PASS: 11 macros, both banks of slices 0 to 3 and the top's FIFO and ring banks
   POWER RATIO idle/full 8.2% limit 15% PASS
   POWER RATIO partial/full 38.1% limit 40% PASS
   POWER PASS: idle and partial cell power within their limits
   IR MAPS PASS
   READ BACK PASS
   VIEW CHECK PASS: mir_slice model at most 5 ps optimistic on every port, modes func shift, corners SS TT FF
   VIEW CHECK PASS: mir_top model at most 5 ps optimistic on every port, modes func shift, corners SS TT FF
   FLAT TIMING PASS                                                      (inside handoff-timing)
   HANDOFF TIMING PASS: the views are at most 5 ps optimistic on every boundary path
   ENABLES NETLIST PASS: idle, 0 macro enables in the counted window (idle_macro_enables)
   ENABLES NETLIST PASS: partial, 0 macro enables in the counted window (partial_idle_slice_enables)

The flat timing script prints ``FLAT TIMING PASS`` twice, before and after
it writes its report; ``handoff-timing`` runs it once more. The
clock report's failed item is the slice's insertion, 279.7 to 345.9 ps at SS
(mean 315.1) against 250 ps; every balance item passes (+9.1, +0.2, +7.6 and
-24.0 ps at SS, -8.0, -13.7, -9.3 and -28.9 ps at FF, against 30 ps). All 26
bad-input runs in the log rejected their input (``runs/own_checks_bad.txt``,
written from this run's log by ``scripts/excerpts/own_checks_bad.py``). The
reports are copied in ``runs/flat_timing.txt``, ``runs/handoff_timing.txt``,
``runs/view_check_slice.txt``, ``runs/view_check_top.txt``,
``runs/clock_report.txt``, ``runs/power_ratios.txt`` and ``runs/ir_maps.txt``;
the pictures ``runs/mir_top_units.png`` and ``runs/mir_slice_units.png`` are
drawn from this run's ``6_final.odb`` of each level.

The ECO stages
~~~~~~~~~~~~~~

The top's ECO stage read, before its edits, with the scan-input margin:

.. code-block:: text

   Before the ECO, corner SS: setup worst 77.0 total 0.0, hold worst -15.0 total -18.8
   Before the ECO, corner FF: setup worst 278.7 total 0.0, hold worst -15.2 total -34.7
   ECO: 3 hold endpoints under 0.0 ps
   ECO: u_cfg_hub.cfg_wdata[31]_reg/SI, 2 buffers, hold slack 4.6 ps
   ECO: u_header.gen_entry[4].value[35]_reg/SI, 3 buffers, hold slack 7.5 ps
   ECO: u_trig_arb.gen_slice[0].slot0[42]_reg/SI, 5 buffers, hold slack 2.6 ps
   ECO: non-default rules taken off 88 routed nets for the route
   ECO: detailed route changed the shapes of 28 of 17643 nets in 2 passes and 454 s
   ECO: 10 hold buffers, routed with 0 violations

These are the edits and figures of attempt 1 on the copy of the second run's
top (``runs/flat_shift_hold.rst``), and flat timing reads the same figures
to the hundredth of a picosecond. The slice's ECO stage made the same five
slew edits as in the runs before it; its lines are in
``runs/mir_slice_eco.rst``.

Flat timing
~~~~~~~~~~~

``make flat-timing`` (ps):

====== ====== ========= ========= ======================
Mode   Corner Setup WNS Hold WNS  Failing setup / hold
====== ====== ========= ========= ======================
func   SS     31.15     26.07     0 / 0
func   TT     208.25    16.54     0 / 0
func   FF     279.59    2.93      0 / 0
shift  SS     6490.24   26.07     0 / 0
shift  TT     6603.21   15.39     0 / 0
shift  FF     6665.52   2.93      0 / 0
====== ====== ========= ========= ======================

On every boundary path that flat timing lists, the views are at most 2.33 ps
optimistic (``runs/handoff_timing.txt``). Each model against its own routed
netlist: the slice at most 0.13 ps optimistic, the top at most 0.34 ps on
setup and 0.02 ps on hold.

Against the second run and release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================== ======================= ======================= ========================
Figure                             Release 1.0 (fc0ff6f)   Second run (a23d2a3)    Third run (1cf399d)
================================== ======================= ======================= ========================
Slice sign-off                     PASS, 28 checks         PASS, 29 checks         PASS, 29 checks
Top sign-off                       FAIL on ``clocks``      PASS, 30 checks         PASS, 30 checks
Top clock slew, TT                 64.9 ps (15 pins)       38.1 ps                 38.1 ps
Slice clock slew, TT               45.4 ps                 45.4 ps                 45.4 ps
Slice setup and hold               +24.4 ps SS, +8.4 ps FF +24.1 ps SS, +8.6 ps FF +24.1 ps SS, +8.6 ps FF
Top setup and hold                 +70.4 ps SS, +8.7 ps FF +77.0 ps SS, +2.9 ps FF +77.1 ps SS, +2.9 ps FF
Flat timing, func                  hold -1.72 ps at SS     pass, hold +2.9 ps FF   pass, hold +2.93 ps FF
Flat timing, shift                 pass                    hold -14.28 ps at SS    pass, hold +26.07 ps SS
Views against flat timing          up to 39.7 ps more      at most 2.30 ps more    at most 2.33 ps more
Slice model against its netlist    not measured            at most 0.13 ps         at most 0.13 ps
Top model against its netlist      not measured            at most 0.34 ps         at most 0.34 ps
Top VDD share at 1.25 x full load  1.802%                  0.710%                  0.710%
Slice VDD drop at 1.25 x full load 0.465%                  0.464%                  0.464%
Idle and partial power             8.3%, 38.2%             8.2%, 38.1%             8.2%, 38.1%
Placed cells, engine               133,199                 132,796 (top 16,356)    132,806 (top 16,366)
Slice wire length                  229,607 um              229,531 um              229,531 um
Slice insertion at SS              273.3 to 339.6 ps       279.7 to 345.9 ps       279.7 to 345.9 ps
Slice utilization                  56.73%                  56.73%                  56.73%
Slice against top register mean    within 30 ps            within 28.9 ps          within 28.9 ps
Own checks failing                 see its record          3 (flat timing, plans)  2 (the plan criteria)
================================== ======================= ======================= ========================

The slice's figures are the same as in the second run: its RTL,
constraints and flow did not change. The top differs by the ten hold
buffers of its ECO stage.

Open after the third run
~~~~~~~~~~~~~~~~~~~~~~~~

Every item stands in ``signoff/pending`` with its figure and cause.

* Plan criteria left for the next release: the slice's insertion delay
  (279.7 to 345.9 ps at SS against 250 ps) and final utilization (56.73%
  against 50% to 54%).
* The slice ECO stage's router reports markers on wires that it wrote itself
  and passed: in this run its check of the routed slice read back before the
  edit reports 511 markers, all on kept nets, the same 511 that it reports on
  the route stage's own database, while the route ended with 0 violations.
  The stage passes sign-off on a real violation (``runs/mir_slice_eco.rst``,
  pending row ``slice_eco``, which starts with 'tool:').
* Why the flat check's session and sign-off's pick different registers for
  the scan inputs' budgets was not traced; the top's ECO now leaves 25 ps of
  margin against that choice (``runs/flat_shift_hold.rst``).

Second run (commit ``a23d2a3``)
-------------------------------

How it was built
~~~~~~~~~~~~~~~~

``make signoff`` ran once in one piece on a fresh clone of commit ``a23d2a3``,
with ``build/`` linked to an empty folder. It started at 2026-12-24 14:53:30
UTC and ended at 18:00:18 UTC (3 h 7 min) with exit status 2. A run of the
test command shared the machine for 17 minutes during the slice's detailed
route. The targets that failed were:

* ``utilization`` and ``clock-report``, on the plan criteria left for the next
  release (the clock report's only failed item is the slice's insertion);
* ``flat-timing`` (and ``flat-timing`` inside ``handoff-timing``), on shift
  hold at two scan inputs, see `Open after the second run`_;
* ``signoff-top``, on ``record`` alone: the top's setup slack, +77.0 ps,
  lay outside 2% of the period of the recorded +49.6 ps. ``signoff run
  signoff/mir_top.toml --only slack --record`` renewed the top's slack
  figures in ``runs/signoff.csv`` on the same build (commit ``1de23d4``);
* ``sim-partial-netlist``, ``sim-idle-netlist`` and ``enables-netlist-bad``:
  the bench did not build on the routed netlists, because the core-side start
  count that commit ``d0bfde4`` added to the bench looked into
  ``dut.u_reg_port``, which a netlist does not have, under a define that the
  netlist benches set too. Commit ``5186a5d`` puts the count under a define of
  the RTL build alone; ``make sim-partial-netlist sim-idle-netlist
  enables-netlist-bad`` then ran on the same build and passed. No stage reads
  the bench, so nothing was rebuilt.

``signoff run --release`` then ran on both levels at ``a3bf9c6`` in the same
clone, beside the lock, the slice first.

Two runs of this release stopped partway before it:

* A fresh clone of ``8240756`` (started 2026-12-24 09:40:28 UTC) gave the slice
  SIGNOFF PASS (29 checks) and stopped at 11:32 in the top's global route:
  ``repair_timing`` ended the stage with EST-0104, "inconsistent parasitics
  state", after the clock-slew repair had upsized a leaf driver inside the
  open incremental route. ``make signoff`` ended at 11:41:41 with exit
  status 2. Commit ``a23d2a3`` closes and reopens the incremental route around
  each round of that repair, with a placement estimate before the global-route
  one; the stage then passed on the same placed database.
* The development runs of the first run's session, listed in its section
  below.

Sign-off
~~~~~~~~

``make signoff`` at ``a23d2a3``:

.. code-block:: text

   SIGNOFF PASS mir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL mir_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

``signoff run --release`` at ``a3bf9c6``, with the lock compared (slice
18:14:20 to 18:21:18 UTC, top 18:21:18 to 18:32:10 UTC):

.. code-block:: text

   SIGNOFF PASS mir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mir_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
~~~~~~~~~~

The lines of ``make signoff`` at ``a23d2a3``, in the order they ran, and of
the enable counts run again at ``5186a5d``:

.. code-block:: text

   FOURSTATE PASS: 699 core and 161 reg_clk cycles checked, 1 copy of 17 beats, no unknown output
   FIGURE partial_idle_slice_enables 0                                   (sim-partial, RTL)
   FIGURE idle_macro_enables 0                                           (sim-idle, RTL)
   BENCH PASS                                                            (sim-core_reset_copy, sim-reg_reset_access)
   UTILIZATION FAIL: 56.73% outside 50% to 54%
   SCAN SHIFT PASS: 8 chains, 128 bits each after exactly the chain's length
   SCAN SHIFT PASS: 36 chains, 128 bits each after exactly the chain's length
   CELL SHARE PASS: SLVT at most 25% of cells at every level and in total
   FLAT TIMING FAIL: 3 faults, see above
   M6 RESERVATION PASS
   CLOCK REPORT FAIL: 1 of the checked items failed
   BIST NETLIST PASS: 11 macros, both banks of slices 0 to 3 and the top's FIFO and ring banks
   POWER RATIO idle/full 8.2% limit 15% PASS
   POWER RATIO partial/full 38.1% limit 40% PASS
   POWER PASS: idle and partial cell power within their limits
   IR MAPS PASS
   READ BACK PASS
   VIEW CHECK PASS: mir_slice model at most 5 ps optimistic on every port, modes func shift, corners SS TT FF
   VIEW CHECK PASS: mir_top model at most 5 ps optimistic on every port, modes func shift, corners SS TT FF
   HANDOFF TIMING PASS: the views are at most 5 ps optimistic on every boundary path
   ENABLES NETLIST PASS: partial, 0 macro enables in the counted window (partial_idle_slice_enables)   (at 5186a5d)
   ENABLES NETLIST PASS: idle, 0 macro enables in the counted window (idle_macro_enables)             (at 5186a5d)

The flat timing faults are shift-mode hold at SS (-14.28 ps), TT (-7.08 ps)
and FF (-6.86 ps), each at two endpoints. The clock report's failed item is
the slice's insertion, 279.7 to 345.9 ps at SS against 250 ps; every balance
item passes (+9.1, +0.2, +7.6 and -23.9 ps at SS, -8.0, -13.7, -9.3 and
-28.9 ps at FF, against 30 ps). ``reg_reset_access`` passes on the RTL, and
``reg-reset-bad`` fails its copy on the start count as expected. Every own
check rejected its bad input (``runs/own_checks_bad.txt``) but
``enables-netlist-bad`` in the run itself, which had no bench, and passed on
the rerun at ``5186a5d``. The reports are copied in ``runs/flat_timing.txt``,
``runs/handoff_timing.txt``, ``runs/view_check_slice.txt``,
``runs/view_check_top.txt``, ``runs/clock_report.txt``,
``runs/power_ratios.txt`` and ``runs/ir_maps.txt``.

Against the first run and release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================== ======================= ======================= ========================
Figure                             Release 1.0 (fc0ff6f)   First run (ed4a22f)     Second run (a23d2a3)
================================== ======================= ======================= ========================
Slice sign-off                     PASS, 28 checks         PASS, 29 checks         PASS, 29 checks
Top sign-off                       FAIL on ``clocks``      PASS, 30 checks         PASS, 30 checks
Top clock slew, TT                 64.9 ps (15 pins)       44.4 ps                 38.1 ps
Slice clock slew, TT               45.4 ps                 45.4 ps                 45.4 ps
Slice setup and hold               +24.4 ps SS, +8.4 ps FF +24.1 ps SS, +8.6 ps FF +24.1 ps SS, +8.6 ps FF
Top setup and hold                 +70.4 ps SS, +8.7 ps FF +57.9 ps SS, +7.0 ps FF +77.0 ps SS, +2.9 ps FF
Flat timing, func                  hold -1.72 ps at SS     pass, hold +7.0 ps FF   pass, hold +2.9 ps FF
Flat timing, shift                 pass                    pass                    hold -14.28 ps at SS
Views against flat timing          up to 39.7 ps more      at most 2.33 ps more    at most 2.30 ps more
Slice model against its netlist    not measured            at most 0.13 ps         at most 0.13 ps
Top model against its netlist      not measured            0.35 ps after a64bf7a   at most 0.34 ps
Top VDD share at 1.25 x full load  1.802%                  0.710%                  0.710%
Slice VDD drop at 1.25 x full load 0.465%                  0.464%                  0.464%
Idle and partial power             8.3%, 38.2%             8.2%, 38.2%             8.2%, 38.1%
Placed cells, engine               133,199                 132,648 (top 16,208)    132,796 (top 16,356)
Slice wire length                  229,607 um              229,531 um              229,531 um
Slice insertion at SS              273.3 to 339.6 ps       272.8 to 339.0 ps       279.7 to 345.9 ps [#]_
Slice utilization                  56.73%                  56.73%                  56.73%
Slice against top register mean    within 30 ps            +36.9 and +35.8 ps      within 28.9 ps
================================== ======================= ======================= ========================

.. [#] With the slice's clock pin at the views' slew since commit ``8240756``;
   the first run's figures take an ideal edge.

The slice's sign-off figures are the same in both runs of this release. Its
RTL and constraints did not change, its flow changed only in the ECO stage's
order of reading, and its ECO made the same five slew edits and rerouted no
kept net.

What changed since the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Register port (``d0bfde4``): ``reg_ack`` is gated by the synchronized reset
  and a request is taken at its second edge, so ``reg_reset_access`` passes.
* Clock balance (``8dd3533``, ``8240756``): the top's tree stage balances the
  slices on the clock report's terms, the top registers' mean late arrival
  against the slice pin's late arrival plus the slice's own register mean,
  which the slice's views session writes (``runs/clock_balance.rst``).
* Top global route (``a23d2a3``): the clock-slew repair routes and
  re-estimates outside the open incremental route.
* Slice ECO and reports (``a23d2a3``): the extracted wires are read before the
  constraints, so the port budgets count from the register that sign-off
  picks (``runs/mir_slice_eco.rst``).

Open after the second run
~~~~~~~~~~~~~~~~~~~~~~~~~

Every item stands in ``signoff/pending`` with its figure and cause.

* Plan criteria left for the next release: the slice's insertion delay
  (279.7 to 345.9 ps at SS against 250 ps) and final utilization (56.73%
  against 50% to 54%).
* Flat timing in shift mode: hold misses at ``scan_in[32]`` into
  ``u_trig_arb.gen_slice[0].slot0[42]_reg/SI`` (-14.28 ps at SS) and
  ``scan_in[33]`` into ``u_cfg_hub.cfg_wdata[31]_reg/SI`` (-3.09 ps), with the
  slice views as well as flat. Sign-off's top run reads the same two paths at
  +9.99 and +21.18 ps. The scan inputs' budgets count from the register that
  ``at_mean_arrival`` picks: ``u_trig_arb.arb_data[58]_reg`` in the flat
  check's session (clock at 466.0 ps early, 530.0 ps late at SS), and
  ``u_header.gen_entry[6].value[84]_reg`` in sign-off's. The top's hold repair
  works to its own session's register only, and the path has 73 ps from the
  port to the flop with no hold buffer. Func mode and every boundary path
  pass. The check passed in the first run; the top's tree differs between the
  runs in the slice pins' delay cells, and the change was not traced to these
  two paths. After the release, a 25 ps hold margin on the core scan
  inputs in the top's ECO stage, run on a copy of this build's top, gave
  FLAT TIMING PASS (``runs/flat_shift_hold.rst``); it is not in a release run.
* The slice ECO stage's router reports markers on wires that it wrote itself
  and passed; the stage passes sign-off on a real violation
  (``runs/mir_slice_eco.rst``, pending row ``slice_eco``).

First run (commit ``ed4a22f``)
------------------------------

The first run's release commit was ``e158159``, at which the release runs below gave
SIGNOFF PASS. Its design, constraints and flow are those of commit
``ed4a22f``. The two commits between change one own check's expected text
(``0c96b22``), ``signoff/pending`` and the pictures; the commits after it
change only the run records, the documents and the wording of pending rows. Both levels give SIGNOFF PASS in
``make signoff`` and in ``signoff run --release``. Beyond the two plan criteria that this release
leaves for the next, the clock report's balance of two slices misses, and
the top's model missed its check in the run and passes it since its
hand-off was rewritten on the same build (see `After the release runs`_ and
`Open after this release`_).

How it was built
~~~~~~~~~~~~~~~~

``make signoff`` ran once in one piece on a fresh clone of commit ``ed4a22f``,
with ``build/`` linked to an empty folder, on an otherwise idle machine but
for one run of the test command beside it. It started at 2026-12-24 03:52:46
UTC and ended at 07:02:20 UTC (3 h 10 min), with exit status 2 because own
checks failed. Since commit ``96081a2`` it ends with ``make handoff`` and the
checks of the hand-off.

``handoff-bad`` failed in that run on its expected text: the read-back
rejected the cut top model with STA-1866, "unterminated string constant",
where the expectation asked for "syntax error". Commit ``0c96b22`` widened the
expectation to any STA error that names the cut file and a line. The fix and
the new pending list were pulled into the same clone, and ``make handoff-bad``
ran again on the same build and passed. No stage reads either file, so
nothing was rebuilt.

``signoff run --release`` ran on both levels twice. The first pair ran in the
clone at ``ed4a22f`` while the own checks ran, beside no shared lock, so
``lock`` was not applicable. The second pair ran at the pending list's commit
in a checkout beside the lock, on the same build, the slice first, since the
top's ``levels`` check reads the slice's run.

Two runs before it stopped partway. A clean clone of ``fe5b436`` (started
2026-12-24 00:19:29 UTC) gave the slice SIGNOFF PASS and was ended by the
end of the session during the top's detailed route. A clean clone of
``070410e`` (started 03:11:56 UTC) was stopped at 03:52 in the slice's
detailed route, since the views fix of ``ed4a22f`` changes the slice's views
and so the top's layout.

Sign-off
~~~~~~~~

``make signoff`` at ``ed4a22f``:

.. code-block:: text

   SIGNOFF PASS mir_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mir_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``signoff run --release`` at ``ed4a22f`` (05:27 to 05:35 and 06:50 to 07:00
UTC):

.. code-block:: text

   SIGNOFF PASS mir_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mir_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``signoff run --release`` at ``e158159``, with the lock compared (07:07:09
to 07:13:44 and 07:13:44 to 07:24:08 UTC):

.. code-block:: text

   SIGNOFF PASS mir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mir_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
~~~~~~~~~~

The lines of ``make signoff`` at ``ed4a22f``, in the order they ran:

.. code-block:: text

   FOURSTATE PASS: 700 core and 161 reg_clk cycles checked, 1 copy of 17 beats, no unknown output
   FIGURE partial_idle_slice_enables 0                                   (sim-partial, RTL)
   FIGURE idle_macro_enables 0                                           (sim-idle, RTL)
   UTILIZATION FAIL: 56.73% outside 50% to 54%
   SCAN SHIFT PASS: 8 chains, 128 bits each after exactly the chain's length
   SCAN SHIFT PASS: 36 chains, 128 bits each after exactly the chain's length
   CELL SHARE PASS: SLVT at most 25% of cells at every level and in total
   FLAT TIMING PASS
   M6 RESERVATION PASS
   CLOCK REPORT FAIL: 3 of the checked items failed
   BIST NETLIST PASS: 11 macros, both banks of slices 0 to 3 and the top's FIFO and ring banks
   POWER RATIO idle/full 8.2% limit 15% PASS
   POWER RATIO partial/full 38.2% limit 40% PASS
   POWER PASS: idle and partial cell power within their limits
   IR MAPS PASS
   READ BACK PASS
   VIEW CHECK PASS: mir_slice model at most 5 ps optimistic on every port, modes func shift, corners SS TT FF
   VIEW CHECK FAIL: mir_top func SS hold: model 6.65 ps optimistic on evt_deq_data[85] rise, 3 of 1326 port transitions over 5 ps
   VIEW CHECK FAIL: mir_top func TT hold: model 6.29 ps optimistic on evt_deq_data[85] rise, 3 of 1326 port transitions over 5 ps
   VIEW CHECK FAIL: mir_top func FF hold: model 5.23 ps optimistic on evt_deq_data[85] rise, 1 of 1326 port transitions over 5 ps
   HANDOFF TIMING PASS: the views are at most 5 ps optimistic on every boundary path
   ENABLES NETLIST PASS: idle, 0 macro enables in the counted window (idle_macro_enables)
   ENABLES NETLIST PASS: partial, 0 macro enables in the counted window (partial_idle_slice_enables)

``view-check-top`` gives the same three lines for the shift mode. The clock
report's three failed items are the slice's insertion delay (272.8 to
339.0 ps at SS against 250) and the balance of ``u_slice0`` (+36.9 ps) and
``u_slice2`` (+35.8 ps) against 30 ps at SS. Every own check rejected its
bad input (``runs/own_checks_bad.txt``), ``handoff-bad`` in its run at
``0c96b22``. The reports are copied in ``runs/flat_timing.txt``,
``runs/handoff_timing.txt``, ``runs/view_check_slice.txt``,
``runs/view_check_top.txt`` (from its run at ``a64bf7a``, see below), ``runs/clock_report.txt``,
``runs/power_ratios.txt`` and ``runs/ir_maps.txt``.

The bench's listed miss ``reg_reset_access`` is not part of ``make
signoff``; it runs in the test command (``make ci``), where it fails as
listed.

Against release 1.0
~~~~~~~~~~~~~~~~~~~

================================== ======================= ========================================
Figure                             Release 1.0 (fc0ff6f)   Release 1.1 (ed4a22f)
================================== ======================= ========================================
Slice sign-off                     PASS, 28 checks         PASS, 28 checks
Top sign-off                       FAIL on ``clocks``      PASS, 29 checks
Top clock slew, TT                 64.9 ps (15 pins)       44.4 ps
Slice clock slew, TT               45.4 ps                 45.4 ps
Slice setup and hold               +24.4 ps SS, +8.4 ps FF +24.1 ps SS, +8.6 ps FF
Top setup and hold                 +70.4 ps SS, +8.7 ps FF +57.9 ps SS, +7.0 ps FF
Flat timing, worst                 hold -1.72 ps at SS     setup +31.2 ps SS, hold +7.0 ps FF
Views against flat timing          up to 39.7 ps more      at most 2.33 ps more
Slice model against its netlist    not measured            at most 0.13 ps optimistic
Top model against its netlist      not measured            6.65 ps on hold; after ``a64bf7a`` 0.35
Top VDD share at 1.25 x full load  1.802%                  0.710%
Slice VDD drop at 1.25 x full load 0.465%                  0.464%
Idle and partial power             8.3%, 38.2%             8.2%, 38.2%
``power-ratios-bad``, wires case   passed the bad input    rejected (11,488 drivers)
Placed cells, engine               133,199                 132,648 (top 16,208)
Slice wire length                  229,607 um              229,531 um
Slice insertion at SS              273.3 to 339.6 ps       272.8 to 339.0 ps
Slice utilization                  56.73%                  56.73%
Slice against top register mean    within 30 ps            +36.9 and +35.8 ps (slices 0, 2)
================================== ======================= ========================================

What changed since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Top clock tree (``7722192``): slow leaf drivers are upsized to a slew
  target in the tree and global-route stages (``runs/mir_top_clock_slew.rst``).
* Views (``e5dcb55``, ``10f7e09``, ``2777832``, ``ed4a22f``): the models carry
  the derates in their checks and an early clock-to-output copy, are written
  at zero load and at a fixed clock slew, without driving cells, and with
  hold arcs from an ideal input edge and setup arcs from an 80 ps edge. The
  top's own hold repair, on these views, closed flat hold.
* Top grid (``cd6b00c``): the row rail under each ring bank gets vias
  (``runs/ir_top_share.rst``).
* The power check's bad input takes the parasitics off every tenth slice net
  (``ccbeb0d``).
* The slice ECO stage routes as the top's does, and checks the routed slice
  before its edit (``aa34da2``, ``runs/mir_slice_eco.rst``). In this run it
  added five slew buffers at the 92% margin, rerouted 7 nets, none of them a
  kept net, and had no marker on a kept net.
* Hand-off read-back of every GDS, SPEF and SDC (``afcbb4c``), the enable
  counts on the routed netlists (``0028c42``), and the view checks
  (``d158aaf``, ``2777832``), all run by ``make signoff`` since ``96081a2``.

After the release runs
~~~~~~~~~~~~~~~~~~~~~~

The top's model read up to 6.65 ps more hold slack than its netlist on
three port transitions of the event inputs, whose port nets run long before
their first buffer (about 40 ps of wire at SS on the worst one read). The
integrator's driver saw the whole net as one lumped load and was timed late.
Three ways were tried on the release build's top:

* written without driving cells and with hold arcs from an ideal input edge
  (commit ``2777832``, in the run): from 39 ps on a model with driving cells
  to 6.65 ps;
* the loads' pin capacitance alone, about 1 fF, as the early capacitance:
  never optimistic, but up to 30.6 ps pessimistic on hold at SS;
* the near-end capacitance of the net's pi model, a sixth of the total, as
  the early capacitance (commit ``a64bf7a``): never optimistic, up to
  26.4 ps pessimistic on hold at SS, 14.9 at TT and 9.7 at FF.

The third was kept. ``make handoff``, ``make view-check-top`` and ``make
handoff-bad`` ran again at ``a64bf7a`` on the same build; nothing was
rebuilt, since no stage reads the hand-off scripts:

.. code-block:: text

   READ BACK PASS
   VIEW CHECK PASS: mir_top model at most 5 ps optimistic on every port, modes func shift, corners SS TT FF
   handoff read-back rejected the bad input as expected

Open after this release
~~~~~~~~~~~~~~~~~~~~~~~

Every item stands in ``signoff/pending`` with its figure and cause.

* Plan criteria left for the next release: the slice's insertion delay
  (272.8 to 339.0 ps at SS against 250 ps) and final utilization (56.73%
  against 50% to 54%).
* The balance of slices 0 and 2 against the top's registers at SS (+36.9 and
  +35.8 ps against 30 ps). The top's tree stage balanced the pins on its
  placement estimate and on the midpoint of the slice model's clock tree
  paths (291 ps, where the slices' registers average 308 ps), and read +5.8
  and +2.6 ps there; its final stage read +18.1 and +17.0 ps on the routed
  top. Read on the routed top, the flow takes the top registers' mean midway
  between early and late arrival (541.3 ps) but the slice pins' late
  arrival, and the slice's insertion as its model's midpoint (291.2 ps);
  on the clock report's terms, late arrival on both sides and the slice's
  register mean (308.1 ps), the same top reads +37.1 ps
  (``signoff/pending``, row ``clock_balance``). Release
  1.0 passed at +21.6 ps on the same estimate. It belongs to the next
  release's clock-tree work.
* ``rst_n`` and ``reg_rst_n`` are listed by the top's model check as not
  compared for setup, with the reason, since their bounds ignore clock
  latency.
* The slice ECO stage has not yet run on a database with a real violation.
* ``reg_reset_access`` fails as listed.
