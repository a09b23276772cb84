Slice ECO on a routed database
==============================

The ECO stage ``5_4_eco`` extracts the routed slice in a session of its own,
applies the slice's edits (``flow/mir_slice/eco.tcl``) in a second session
and routes only the nets of new or resized cells. This record covers
its runs: the last release's run on a real violation, a run of the new
route on the slice of a clean build of commit ``b57f5eb``, its runs in the
release 1.1 builds, two runs of the new route on a real violation, and the
router's check on the stages before it.

Earlier run, old route
----------------------

On the routed slice of commit ``67d1b57``, which missed hold by 2.3 ps at FF
and slew by 6 ps, the stage added 12 cells and destroyed the wires of 18 nets.
The router's first pass then reported 1,032 markers, 723 of them metal
spacing on M1 and M2, on wires that the stage had kept. Its repair passes
rerouted 1,001 kept nets in 78 minutes, and setup then missed by 4.1 ps at
``cfg_addr[4]`` into ``cfg_addr_c0[4]_reg/D``. The marker list of that first
pass was not written, so the cause was not shown.

New route
---------

The stage now runs the router's own check (``drt::check_drc``) on the routed
slice as read back, before any edit, and writes the marker list of every
route pass. For the route it takes the non-default rules off the routed
clock nets and puts them back after, as the top's ECO does. It then routes
step by step: one pass over the die in the router's incremental mode, two
more incremental passes (rows 1 and 2 of the router's schedule), and only
then the repair passes, which visit the tiles with a violation but rip up
every net at a marker.

The clean build of ``b57f5eb`` had no real violation. Its stage found a worst
slew of 302.2 ps against 320 ps, over the stage's 92% margin, and added five
BUFx12f slew buffers on two nets (7 nets with new wires). The run used a copy
of that database::

   Markers, check before the ECO: 511
   Markers, check before the ECO: 0 on a net with a non-default rule, 0 on a net of the edit, 511 on kept nets only
   ECO: non-default rules taken off 435 routed nets for the route
   ECO: detailed route changed the shapes of 7 of 29161 nets in 3 passes and 503 s
   ECO: 0 of them are nets whose wires the stage kept
   Markers, first pass: 135
   Markers, first pass: 0 on a net with a non-default rule, 135 on a net of the edit, 0 on kept nets only
   Markers, first pass: 0 where the check before the ECO has a marker of the same type, layer and box

The router's check of the read-back slice reports 511 markers (217
``Lef58EolKeepOut`` on M2, 51 metal spacing on M2, none on a net with a
non-default rule) on wires that its own route had left with no violation.
The first ECO pass repeats none of them, and its 135 markers lie on the
edited nets alone. With the top's schedule alone (one incremental pass, then
the repair passes) the same edit rerouted 110 kept nets. With the two further
incremental passes the markers went from 135 to 1 to 0 before any repair
pass, and no kept net was rerouted. Sign-off's ``electrical``, ``slack`` and
``clocks`` checks passed on the final database of that run.

=============================== ================== =====================
Figure                          Old route          New route
                                (``67d1b57``)      (``b57f5eb``)
=============================== ================== =====================
Cells added                     12                 5
Nets with new wires             18                 7
First-pass markers              1,032              135, all on the edit
Kept nets rerouted              1,001              0
Route time                      77:50              8:23
Setup after the ECO, SS         -4.1 ps            pass (+28.7 ps before)
=============================== ================== =====================

The reroute of kept nets came from the repair passes, which rip up every net
at a marker, so the pending row no longer gives a fault of the router as its
reason. The 511 markers that the router's check finds on its own routed
wires are not explained.

In the release 1.1 run of commit ``fe5b436`` the same stage made the same
five edits on the same slice and again changed only the 7 edited nets, in
309 s (``runs/release_1.1.rst``). The router's check before the edit runs in
the extraction session, because a check earlier in the routing session made
the route that followed report false markers on a small test design. That
check holds about 23 GB on this slice.

In the release 1.1 run of commit ``ed4a22f`` the stage made the same five
edits again (five BUFx12f slew buffers on ``net1669`` and ``_25360_`` at the
92% margin), changed only the 7 edited nets in 3 passes and 335 s, and read
no marker of its first pass on a kept net or where the check before the edit
had one::

   ECO: 5 cells new or resized, 7 nets rerouted
   ECO: non-default rules taken off 435 routed nets for the route
   ECO: detailed route changed the shapes of 7 of 29161 nets in 3 passes and 335 s
   ECO: 0 of them are nets whose wires the stage kept
   Markers, first pass: 0 on a net with a non-default rule, 135 on a net of the edit, 0 on kept nets only
   Markers, first pass: 0 where the check before the ECO has a marker of the same type, layer and box

In the second release 1.1 run (commit ``a23d2a3``) the stage read +25.3 ps
of setup and +8.6 ps of hold before the edit, made the same five slew edits,
and changed only the 7 edited nets in 3 passes and 388 s; its first pass had
135 markers, all on the edit, and its check before the edit 511, all on kept
nets.

In the third release 1.1 run (commit ``1cf399d``) the stage made the same
five slew edits again and changed only the 7 edited nets::

   Markers, check before the ECO: 511
   Markers, check before the ECO: 0 on a net with a non-default rule, 0 on a net of the edit, 511 on kept nets only
   ECO: 5 cells new or resized, 7 nets rerouted
   ECO: non-default rules taken off 435 routed nets for the route
   ECO: detailed route changed the shapes of 7 of 29161 nets in 3 passes and 386 s
   ECO: 0 of them are nets whose wires the stage kept
   Markers, first pass: 135
   Markers, first pass: 0 on a net with a non-default rule, 135 on a net of the edit, 0 on kept nets only
   Markers, first pass: 0 where the check before the ECO has a marker of the same type, layer and box

On a real violation
-------------------

The routed slice of commit ``67d1b57`` was rebuilt to its fill stage on a
scratch build (detailed route ended with 0 violations) and the stage ran on
it twice: first the stage of commit ``5ac4392``, then the stage of commit
``a23d2a3``, which reads the extracted wires before the constraints. Both
used the same extraction session and so the same check before the edit::

   Markers, check before the ECO: 518
   Markers, check before the ECO: 1 on a net with a non-default rule, 0 on a net of the edit, 518 on kept nets only

Before the edit, at SS and FF on the extracted wires, hold missed at FF and
two data nets were over the stage's 92% slew margin:

========================== ========================= =========================
Figure                     Stage of ``5ac4392``      Stage of ``a23d2a3``
========================== ========================= =========================
Setup, SS, stage's reading +7.9 ps                   +6.7 ps
Hold, FF, stage's reading  -2.3 ps (2 endpoints)     -2.3 ps (1 endpoint)
Edits                      4 clock leaf splits,      4 clock leaf splits,
                           6 slew buffers,           6 slew buffers,
                           2 hold buffers            1 hold buffer
Hold, FF, after the edits  +7.1 ps                   +7.8 ps
Nets with new wires        18, and 5 more after      16, and 5 more after
                           DRT-1231                  DRT-1231
First-pass markers         295: 14 on a rule net,    299: 14 on a rule net,
                           262 on the edit,          266 on the edit,
                           33 on kept nets only      33 on kept nets only
First-pass markers where   0                         0
the check had one
Markers after each pass    295, 62, 48, 1, 1, 0      299, 62, 48, 0
Nets changed by the route  76, 53 of them kept       75, 54 of them kept
Route time                 944 s in 6 passes         705 s in 4 passes
Sign-off ``electrical``    PASS                      PASS
Sign-off ``clocks``        PASS                      PASS
Sign-off ``slack``         FAIL, setup -4.129 ps     PASS, setup +6.494 ps,
                           (``cfg_addr[4]``)         hold +7.616 ps
========================== ========================= =========================

Both routes stopped once on DRT-1231 (no access point at
``u_snapshot.shadow[899]_reg/SE``), and the retry routed the five nets of that
flop again. The sign-off runs were ``signoff run --only
electrical,clocks,slack`` on each run's final database.

Why the first run missed setup. The input budgets of the slice's constraints
count from the register that ``at_mean_arrival`` in the sign-off library
picks, and it picks it when the constraints are read. The stage of
``5ac4392`` read the constraints before the extracted wires, so its reference
register was ``u_snapshot.shadow[736]_reg``, where sign-off, which reads the
SPEF first, takes
``u_profiles.g_profile[1].g_present.latency_off_value[3]_reg``. A probe
session on the first run's final database read the ``cfg_addr[4]`` path at
-2.8 ps with the constraints first and at -4.13 ps with the SPEF first at SS,
as sign-off reads it (-3.99 ps with SS and FF loaded). The stage's hold
repair had put three hold buffers on ``cfg_addr[4]`` against a budget that
sign-off does not use. Commit ``a23d2a3`` reads the SPEF first in the stage's
edit session and in the slice's report sessions; on the same database the
stage then saw one hold endpoint, not two, and sign-off passed.

What stays open. The reroute of kept nets fell from 1,001 (old route) to 53
and 54, but did not stop: the repair pass after the three incremental passes
rips up every net at a marker. The router reports markers on wires that it
wrote itself and passed: its route of the slice ended with 0 violations, its
check of that slice read back before any edit reports 518 markers, all on
kept nets, and its first ECO pass reports 33 on kept nets, none of them where
the check before the edit had one.
The pending row ``slice_eco`` keeps this as a fault of the router, with this
evidence.

Where the markers of the read-back slice first appear
-----------------------------------------------------

To find whether a stage after the route adds the markers that the router's
check reports on the read-back slice, ``scripts/route_probe/check_route.tcl``
runs that check (``drt::check_drc``, 3 threads) on one database in a session
of its own. It ran on the release build of ``a23d2a3`` (the second run of
release 1.1), on the detailed route stage's own output and on the fill
stage's output:

========================== ========== ======== ============== ================
Database                   Markers    Time     Peak memory    Same as the ECO
                                                              stage's check
========================== ========== ======== ============== ================
``5_2_route.odb``          511        193 s    30.5 GB        511 of 511
``5_3_fill.odb``           511        185 s    30.6 GB        511 of 511
========================== ========== ======== ============== ================

The two lists hold the same 511 markers by type, layer and box, and the list
of the ECO stage's extraction session, which reads ``5_3_fill.odb``, is the
same file byte for byte as the probe's on that database. The detailed route
stage ended that route with 0 violations and wrote ``5_2_route.odb`` without
any edit between. So the markers are on the route as the router wrote it, and
no stage of the flow adds them. By type and layer: 217 ``Lef58EolKeepOut``
on M2, 75 on M3 and 47 on M4, 51 metal spacing on M2, 22 corner spacing on
M3; 455 of the 511 name one net only. Sign-off's DRC check passed on the GDS
of the same slice in that release run. A check in the routing session right
after ``detailed_route`` was not run, since it costs a full route of the
slice (72 minutes). The row ``slice_eco`` keeps 'tool:' with this evidence.

Check in the routing session
----------------------------

``scripts/route_probe/route_probe.sh`` routes one global-route database with
``detailed_route``, runs ``drt::check_drc`` in the same session right after
it, writes the database and runs the check again on it read back. It then
compares the three lists: the router's own final list, and the two checks'.

On the slice's global-route database of the release 1.2 run in one piece
(commit ``7641737``), at the flow's 12 threads, the route went through the
same violation counts after each pass as the flow's route stage and ended
with 0. The check in the routing session then reported 394 markers, the
same list by type, nets, box and layer as the ECO stage's check before the
edit in that run, and the check read back the same 394
(``runs/route_probe_slice.txt``)::

   PROBE route: 0 violations in 1106 s
   PROBE check in the routing session: 394 markers in 56 s
   PROBE check read back: 394 markers in 56 s
   Markers: router final list 0, check in session 394, check read back 394

The same happens on the flow's own small example, ``gcd`` in ASAP7,
global-routed by the flow's make in a scratch folder: the route ends with 0
violations, and the check in the session and read back both report the same
5 markers, 3 ``Lef58EolKeepOut`` and 1 metal spacing on one M3 net and 1
corner spacing on M2 (``runs/route_probe_gcd.txt``). The kit's KLayout deck
(``make drc`` of that example) reports no M2 or M3 spacing error there; its
41 markers are of other rules (``GATE.S.1``, ``LIG.S.4-5``, ``V1.S.4`` and
via enclosures inside the cells' and vias' own layouts).

So the markers come from the router's checker on the route exactly as the
router finished it. Nothing in the flow's stages, in writing the database or
in reading it back adds them. The router's final count and its checker
disagree on the same wires, and the ECO's repair passes act on the
checker's view. Sign-off's DRC check passed on the slice's GDS in both
release 1.2 runs. The row ``slice_eco`` keeps 'tool:' with this evidence.
The probe was seen to fail on a placed database without global routes and
on a file that is no database (exit 1).
