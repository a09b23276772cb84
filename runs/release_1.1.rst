Release 1.1
===========

Release 1.1 is commit ``e158159``, at which the release runs below gave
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
----------------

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
--------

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
----------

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
-------------------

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
------------------------------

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
----------------------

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
-----------------------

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
