Release 1.1
===========

Release 1.1 has not run to its end. Its ``make signoff`` started on a fresh
clone of commit ``fe5b436`` with ``build/`` linked to an empty folder, at
2026-12-24 00:19:29 UTC, and was still running when this work was handed in.
The state it reached is given below. Commits after ``fe5b436`` changed the
top's grid, the views' output load and clock slew, and the slice's GDS
streaming, so the next release run must start from a fresh clone of the
newest commit.

Release run of ``fe5b436``
--------------------------

The slice ran to its end. Its ECO stage, in its new form, added the five
slew buffers of the 92% margin and routed them without touching a kept net::

   ECO: detailed route changed the shapes of 7 of 29161 nets in 3 passes and 309 s
   ECO: 0 of them are nets whose wires the stage kept
   Markers, first pass: 0 on a net with a non-default rule, 135 on a net of the edit, 0 on kept nets only

The slice's sign-off run in ``make signoff``, which compares with the
record:

.. code-block:: text

   SIGNOFF PASS mir_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

======================== ================== ==================
Slice figure             Release 1.0        Release 1.1 run
======================== ================== ==================
Setup, worst             +24.4 ps           +24.1 ps
Hold, worst              +8.4 ps            +8.6 ps
Clock slew, TT           45.4 ps            45.4 ps
Wire length              229,607 um         229,531 um
Placed cells             29,110             29,110
ECO kept nets rerouted   not counted        0
======================== ================== ==================

The top was in its detailed route, in the second pass, at 03:00 UTC, when
this record was written. Its clock tree stage upsized 79 leaf drivers and
added one copy, with the two ring gates left at 57 to 58 ps at SS on the
routed estimate, and its own timing after repair read::

   After repair, corner SS: setup worst 33.6 total 0.0, hold worst 15.0 total 0.0
   After repair, corner FF: setup worst 271.1 total 0.0, hold worst 15.0 total 0.0

The top's sign-off, the own checks, ``signoff run --release`` at both levels
and ``make handoff`` had not run. This build has the views of ``fe5b436``
(clock slews of 33, 25 and 21 ps, and the SDC's 5 fF load) and the old grid,
so its IR share and its views' hold at the outputs are expected to miss as
they did on the development build's first top.

Development build
-----------------

The fixes were measured on a development build in the working tree, one
level at a time, while the release ran:

* The slice of a clean ``make signoff`` of commit ``b57f5eb``, taken from its
  routed and filled database without its ECO stage. Its ECO stage, which
  added five slew buffers at the 92% margin, was stopped. The ECO's new route
  was tried separately (``runs/mir_slice_eco.rst``).
* The slice's views written by the flow of each commit as it landed.
* The top laid out twice on those views: first with the clock tree of
  commit ``7722192``, then with the grid of commit ``cd6b00c`` as well.

=================================== ============== =========================
Figure                              Release 1.0    Development build
=================================== ============== =========================
Top clock slew, TT                  64.9 ps        45.3 ps
Flat hold, worst                    -1.72 ps (SS)  +6.0 ps (FF), +15.9 ps (SS)
Flat setup, SS                      +30.8 ps       +31.3 ps
Slice model against its netlist     not measured   at most 3.1 ps optimistic
Partial and idle power              38.2%, 8.3%    38.2%, 8.2%
Top VDD share at 1.25 x full load   1.802%         see runs/ir_top_share.rst
``power-ratios-bad``, wires case    passed         rejected (11,488 drivers)
=================================== ============== =========================

Top sign-off on the first development top passed every check that did not
need the slice's GDS (none was streamed), apart from ``design``, which
refused a thirteenth bench run (``core_reset_copy`` now runs from CI
instead), ``clocks``, which failed only because the pending row
``mir_top:clocks`` had nothing left under it (the row is gone), and
``record``, whose setup slack rose from 49.6 to 75.3 ps::

   SIGNOFF FAIL mir_top (not signed off): 22 passed; failed: design, power, ir, drc, lvs, clocks, levels, record

Not run
-------

``signoff run --release`` at either level, ``make handoff``,
``make handoff-timing`` and ``make view-check-top`` on release views, and the
redrawn pictures from a release database. The pictures in ``runs/`` come
from the development build.
