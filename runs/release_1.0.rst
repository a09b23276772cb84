Release 1.0
===========

Release 1.0 is commit ``1ab0993``. Its design, constraints and flow are those
of commit ``fc0ff6f``. The two commits after it, ``c52d72e`` and ``1ab0993``,
change only ``signoff/pending`` and the slice's line of ``runs/signoff.csv``. The
design is not signed off. In the release runs the slice gives SIGNOFF PASS, and
the top gives SIGNOFF FAIL on ``clocks`` alone.

How it was built
----------------

``make signoff`` ran once in one piece on a fresh clone of commit
``fc0ff6f``, with ``build/`` linked to an empty folder. It started at
2026-12-23 13:03:57 UTC and ended at 16:22:59 UTC, with exit status 2 because
own checks failed. A second clean-clone build, of commit ``67d1b57``, ran
beside it on the same machine for most of that time (see below), so the
times are longer than on an idle machine.

The pending list was then brought up to date as commit ``c52d72e`` and pulled
into the same clone. No stage reads that file, so nothing was rebuilt. The
slice's changed wire length was recorded with ``signoff run
signoff/mir_slice.toml --only routing --record``, and that file was committed
as ``1ab0993``, since a release run compares with the record and cannot write
it.
``signoff run --release`` then ran on the slice and on the top, the top's
``levels`` check reading the slice's release report. ``make handoff
handoff-bad handoff-timing`` ran on the same build.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL mir_slice (not signed off): 25 passed; failed: clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL mir_top (not signed off): 27 passed; failed: clocks; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults

These are the verdicts of ``make signoff`` at ``fc0ff6f``. The slice's
``clocks`` and ``electrical`` failed only on the pending rows of the earlier
run, under which nothing failed any more (0 pins over the slew limit, worst
291.6 ps, and a clock slew of 45.4 ps against 60), and ``record`` on the wire
length, which fell from 244,530 to 229,607 um. The release runs at
``1ab0993``:

.. code-block:: text

   SIGNOFF PASS mir_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL mir_top (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults

* Top ``clocks``: 64.857 ps of clock slew at TT on 15 of 3,942 clock pins,
  all on the leaf of ``u_header.gen_entry[12]``. It passed in the clean run of
  ``9a8e7fa``. The top's placement moved with the slice's new views, and the
  top's ECO stage does not split clock leaves.

Own checks
----------

.. code-block:: text

   FIGURE partial_idle_slice_enables 0
   FIGURE idle_macro_enables 0
   FOURSTATE PASS: 700 core and 161 reg_clk cycles checked, 1 copy of 17 beats, no unknown output
   UTILIZATION FAIL: 56.73% outside 50% to 54%
   SCAN SHIFT PASS: 8 chains, 128 bits each after exactly the chain's length
   SCAN SHIFT PASS: 36 chains, 128 bits each after exactly the chain's length
   CELL SHARE PASS: SLVT at most 25% of cells at every level and in total
   FLAT TIMING FAIL: 2 faults (hold -1.72 ps at SS, func and shift)
   M6 RESERVATION PASS
   CLOCK REPORT FAIL: 1 of the checked items failed   (slice insertion 273.3 to 339.6 ps at SS)
   BIST NETLIST PASS: 11 macros, both banks of slices 0 to 3 and the top's FIFO and ring banks
   POWER RATIO idle/full 8.3% limit 15% PASS
   POWER RATIO partial/full 38.2% limit 40% PASS
   POWER PASS: idle and partial cell power within their limits
   IR MAPS FAIL: 1 of the limits missed or unchecked   (top VDD 1.802% against 1.8%)

Every own check rejected its bad input except ``power-ratios-bad``, whose
parasitics case zeroes the count of floating drivers. This build annotates
every pin (502,983 of 502,983), so that input no longer breaks the rule::

   the power check's parasitics rule did not report: ^POWER FAIL: full: [0-9]+ drivers without parasitics, more than 1% of the cells$

Power against the clean run of 9a8e7fa
--------------------------------------

Standard-cell power at TT, mW, from ``make power-ratios``.

======== ========= ======== ======== ======== ======== ========
Run      Build     Top      Slice 0  Slice 1  Slice 2  Slice 3
======== ========= ======== ======== ======== ======== ========
full     9a8e7fa   3.599    9.539    9.611    9.558    9.555
full     fc0ff6f   3.607    9.212    9.304    9.242    9.249
partial  9a8e7fa   3.314    9.555    1.338    1.373    1.375
partial  fc0ff6f   3.355    9.227    0.968    0.991    0.985
idle     9a8e7fa   1.643    0.410    0.410    0.410    0.410
idle     fc0ff6f   1.663    0.422    0.422    0.422    0.422
======== ========= ======== ======== ======== ======== ========

Partial power is 15.526 of 40.611 mW, 38.2% of full against 40%. Each idle
slice spends 0.36 to 0.39 mW less in ``partial``, because its root gate now
stays shut while it streams.

Hand-off
--------

``make handoff`` wrote 44 files (314.9 MB) with their manifest under
``build/handoff/`` and read every LEF, Liberty and netlist back::

   READ BACK OK netlist  .../build/handoff/mir_top/mir_top.v: module mir_top, 56703 instances, 941 ports, 4 instances of the block mir_slice
   read back: 10 files read without an error, 0 failures, done in 6 s
   READ BACK PASS
   handoff read-back rejected the bad input as expected

The manifest names the checkout as ``c52d72e`` with changes, because the
record file was not yet committed and the layout pictures in ``runs/`` had
been redrawn in that clone before it ran.
``make handoff-timing`` timed the top on the hand-off views against flat
timing (``runs/handoff_timing.txt``). The views read up to 39.7 ps more setup
slack and 22.9 ps more hold slack than flat timing at SS. The target ends in
an error, because flat hold misses by 1.72 ps at SS.

Other build of the same session
-------------------------------

A clean clone of commit ``67d1b57`` (the design before the stream gate) ran
from 11:53 UTC. Its slice ECO route stopped with DRT-1231, which commit
``a4094c4`` answers with a retry, and that build then ran its ECO and final
stages. It was stopped before its top, and its slice ECO is recorded in
``runs/mir_slice_eco.rst``.

Open
----

Every open item stands in ``signoff/pending`` and in the README's list: the
top's clock slew, flat hold, the top's share of the IR drop, the slice's
insertion delay and utilization, and the power check's stale bad input.
