Top ECO on a routed database
============================

This run took the routed top of ``mir_top_route`` (final slice views, before
the lane gating) through the ECO stage ``5_2_eco`` in a build of its own. That
database missed hold by 0.8 ps at FF on one scan input and broke the Liberty
slew limit at one clock gate. Its sign-off record is
``runs/mir_top_route_signoff.txt``, where drc passed. After the change below,
the ECO's detailed route changed the shapes of 6 nets and took 13 minutes. With
the router's own schedule it had changed 188 nets and taken 50 minutes. Every
OpenROAD session ran on four threads on a machine shared with other layout runs.

What was run
------------

The routed database, the slice views that it was routed against, and the SPEF
that the run's final stage had extracted from the same database (as
``5_route.spef``) were copied into the build. The commands are those of
``flow/top.mk``::

   MODE=func STAGE=5_route openroad -no_splash -exit flow/mir_top/report.tcl
   MODE=shift STAGE=5_route openroad -no_splash -exit flow/mir_top/report.tcl
   ECO_STEP=find openroad -no_splash -exit flow/mir_top/stage_eco.tcl
   ECO_STEP=apply openroad -no_splash -exit flow/mir_top/stage_eco.tcl
   openroad -no_splash -exit flow/mir_top/stage_final.tcl
   MODE=func STAGE=6_final openroad -no_splash -exit flow/mir_top/report.tcl
   MODE=shift STAGE=6_final openroad -no_splash -exit flow/mir_top/report.tcl

The find session listed one swap and one hold endpoint::

   ECO: u_ring1.u_clock_gate.u_icg to be swapped from ICGx1_ASAP7_75t_L to ICGx1_ASAP7_75t_SL for the slew at u_ring1.u_clock_gate.u_icg/GCLK
   ECO: 1 hold endpoints under 0.0 ps

The apply session swapped the gate, put one BUFx2 in front of
``u_timebase.event_time[8]_reg/SI`` and routed.

Why the route took as long as the first
---------------------------------------

The apply session was first run with the router's own schedule, a plain
``detailed_route`` as the stage called it. Its route took 2,987 s and left no
violation. The router's log shows three things.

The router keeps the wires of the nets that have them. A database with routed
nets puts the first three passes in the router's incremental mode, which routes
only the nets without wires. The session changed the shapes of 188 of 17,349
nets, not of every net, and wrote 20 more out again unchanged.

Each of those three passes still visits every tile of the die, however small the
change. A first pass alone (``detailed_route -droute_end_iter 0``) on the
unchanged database took 18:21.

============== ======= ======= ======= ======= =======
Pass           0       1       2       3       4
============== ======= ======= ======= ======= =======
Time           19:09   18:55   5:05    3:53    0:19
Violations     222     208     208     1       0
============== ======= ======= ======= ======= =======

Read back from the database, the router's own routing breaks the spacing of
the clock tree's non-default rules (twice the layer's spacing) at 208 places.
The first route had ended with none, and sign-off's drc passed on the layout.
The same 208 markers came from the first pass on the unchanged database, and
every one of them involves one of the 105 clock nets that carry such a rule::

   [INFO DRT-0199]   Number of violations = 208.
   Viol/Layer          M1     M2
   Metal Spacing       27    181

   violation type: Metal Spacing
           srcs: net:VDD net:delaynet_0_reg_clk
           bbox = (2.5920, 120.3930) - (2.6280, 120.4110) on Layer M1

To clear them the router rerouted 85 of those clock nets, 32 tree roots among
them, and 103 other nets, clock leaves included. Neither the fillers nor the
guides caused the long route. The markers appear on the unchanged database with
its own fillers, and the router read 170,623 guides against 170,622 in the
first route. Both router behaviours are limits of OpenROAD 26Q2.

Change to the stage
-------------------

The apply session now takes the non-default rules off the routed nets for the
route and puts them back after it. The router writes those nets out again
without their rule even where it left their shapes alone, so each gets its wire
from before the route back where its shapes are unchanged. A first run of the
changed stage without that step left 104 of them written again with the same
shapes, and the DEF then gave their paths ``TAPER``. The session routes
step by step: one pass in the incremental mode over the whole die, then the
repair passes of rows 3 to 16 of the router's schedule, which visit only the
tiles with a violation, until none is left. It lists the nets whose shapes
changed. It also puts back only the cells that it locked, where it used to set
the 2,646 tap cells, which are locked in the database, to placed.

The log of the apply session::

   ECO: non-default rules taken off 105 routed nets for the route
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   ECO: detailed route changed the shapes of 6 of 17349 nets in 3 passes and 786 s: _02492_ _03125_ _04299_ net578 delaynet_117_core_clk eco_hold_0_net4631

The six are the scan net that now ends at the buffer (``_02492_``), the
buffer's output net, and four nets that the repair passes changed. The first
pass left 13 violations (7 shorts and 3 end-of-line markers on M4, 2 cut spacing
markers on V3, 1 recheck on M2), and two repair passes cleared them. No clock
net with a rule was rerouted, so each got its old wire back.

================================ ================== ==================
Route                            Router's schedule  Stage as changed
================================ ================== ==================
Passes                           5                  3
First pass                       19:09, 222 marks   10:45, 13 marks
Detailed route                   2,987 s            786 s
Apply session                    3,044 s            840 s
Nets with other shapes           188                6
Clock nets with a rule rerouted  85                 0
Violations left                  0                  0
================================ ================== ==================

The first route of this database took 2,260 s on eight threads.

Results
-------

Timing is from ``flow/mir_top/report.tcl`` on the SPEF of each database, in ps.

============ ============ =========== ============ ===========
Mode, corner Setup before Hold before Setup after  Hold after
============ ============ =========== ============ ===========
func, SS     109.2        10.8        109.2        20.2
func, FF     294.6        -0.8        294.6        6.3
shift, SS    6,478.7      10.8        6,478.7      21.8
shift, FF    6,697.5      -0.8        6,697.5      6.3
============ ============ =========== ============ ===========

The buffered endpoint went from -0.83 to +16.80 ps at FF. Before the ECO one pin
broke the slew limit of 320 ps (``u_ring1.u_clock_gate.u_icg/GCLK``, 323.7 ps).
After it none does. That pin has 278.9 ps, and the worst is the twin gate
``u_ring0.u_clock_gate.u_icg/GCLK`` at 319.0 ps. No capacitance or fanout limit
is broken. The top holds 16,006 standard cells, 2.4% of them SLVT.

What failed or was not checked
------------------------------

- Sign-off was not run on the new database, and no GDS was written.
- While the rules are off, the new wires are routed at the layer's own spacing
  next to the clock nets. Whether any new wire runs beside a clock net at less
  than the rule's spacing was not checked.
- The stage's recovery from ``DRT-1231`` (a pin without access point) did not
  occur in this run, so it has not been exercised.
- The full-schedule run was not taken through the final stage, so its timing
  is not known.
