Clock balance of the slices against the top
============================================

The plan asks that the mean clock arrival at each slice's registers lie
within 30 ps of the mean at the top's registers at SS. ``make clock-report``
measures it with late rising arrivals on both sides: the top's own registers
(not the SRAMs or the slices) in the routed top with its SPEF, and for each
slice the late arrival at its clock pin plus the slice's own register mean,
read in the routed slice with its SPEF.

Release 1.1 (commit ``ed4a22f``)
--------------------------------

The top's tree stage delayed each slice's clock pin with BUFx4 cells, 30 ps
each at SS, until the middle of the slice view's clock tree paths (252.9 to
329.4 ps) lay level with the top registers' mean from the sign-off library's
``mean_clock_arrival``, which is midway between each register's early and
late arrival. The clock report read +36.9, +11.4, +35.8 and +1.9 ps at slices
0 to 3 (``runs/clock_report.txt``). Read on the routed top, the two measures
differ in two terms: the top's mean, late against midway (577.2 against
541.3 ps, 35.9 ps), and the slice's insertion, register mean against the
view's middle (308.1 against 291.2 ps, 16.9 ps).

Change (commit ``8dd3533``)
---------------------------

- The slice's views session writes, beside each corner's model, the mean late
  rising arrival at the slice's registers from its clock pin
  (``mir_slice_CORNER.clock``, flow/stages/views.tcl), with the clock pin at
  the views' slew.
- The top's tree stage takes the top registers' mean late arrival at SS and
  delays each slice pin until the pin's late arrival plus that register mean
  reaches it, to within half a delay buffer. ``report_clock_balance`` prints
  both measures.
- The clock report gives the slice's clock pin the views' slew (commit
  ``8240756``). With an ideal edge, the slice's register mean at SS read
  7.0 ps earlier on the release 1.1 slice (308.1 against 315.1 ps).

First reading, on the release 1.1 top's placement
-------------------------------------------------

The tree stage of ``8dd3533`` ran on the release 1.1 top's placed database
(``3_place.odb`` of the release build) with clock views that the views
session of ``8240756`` wrote from the release 1.1 slice. Figures at SS from
the stage's log, on the placement's wire estimate:

========= ============== ============== ===================== =================
Slice     Delay buffers  Delay buffers  Top less slice, this  Midway measure,
          release 1.1    this run       stage's terms (ps)    this run (ps)
========= ============== ============== ===================== =================
u_slice0  1              2              -6.2                  -20.0
u_slice1  3              3              +10.7                 -3.0
u_slice2  1              2              -9.5                  -23.3
u_slice3  3              3              +3.7                  -10.0
========= ============== ============== ===================== =================

The top registers' mean late arrival was 616.2 ps there, and the midway mean
578.6 ps. From the tree to the routed top, release 1.1's own measure moved
by +12.3, -4.4, +14.5 and -6.9 ps at slices 0 to 3. If the routed top moves
the same way, the report would read about +6, +6, +5 and -3 ps. This database
was not routed.

Routed reading, release 1.1 second run (commit ``a23d2a3``)
-----------------------------------------------------------

The release run built the top from an empty build with the stage of
``8dd3533`` and the clock report of ``8240756``. Its tree stage put 2, 3, 2
and 3 delay buffers on slices 0 to 3, as in the first reading, and read
+0.6, +9.7, -0.9 and -13.7 ps at SS on its placement. The final stage read
+9.3, +0.4, +7.8 and -23.8 ps at SS on the routed top. The clock report, on
the routed databases with their SPEF:

========= ========================= ======================
Slice     Top less slice, SS (ps)   Top less slice, FF (ps)
========= ========================= ======================
u_slice0  +9.1                      -8.0
u_slice1  +0.2                      -13.7
u_slice2  +7.6                      -9.3
u_slice3  -23.9                     -28.9
========= ========================= ======================

Every balance item passes against the plan's 30 ps (the top registers' mean
534.7 ps at SS and 309.5 ps at FF; the slice register mean 315.1 and
187.4 ps). The item that sits closest to its bound is ``u_slice3`` at FF,
1.1 ps inside it; the tree stage balances at SS alone. The pending row ``clock_balance`` is closed by this run
(``runs/release_1.1.rst``).

Release 1.4: balance on the routed top
--------------------------------------

The first release 1.4 top (``make eco2-new-top`` at ``b5ced4c``) failed the
clock report at slice 3 at FF. Its tree stage had put slice 3 at -0.0 ps (SS)
and -25.4 ps (FF) on placement estimates, and the routed top read -14.2 and
-35.5 ps. The other slices moved by 3 to 5 ps from the tree stage's figures.
Estimates at global route were no better: on that top's
``5_1_global_route.odb`` they read slice 3 at +4.6 and -23.3 ps, 18.6 and
12.1 ps away from the routed figures, and slices 0 and 2 within 2 ps.

The fix is a balance stage between the route and the hold ECO
(``flow/mir_top/stage_balance.tcl``, run by ``make eco2-new-top``). Its
find session extracts the routed top and, for each slice more than 20 ps
from the top's registers at SS or FF, tries every chain within two buffers
of the present length. The last two buffers range over buffer sizes and both
threshold voltages, and the first buffer keeps its footprint. It takes the
chain with the fewest edits within 1 ps of the best. The apply session edits
the chains, legalizes the new and resized buffers and routes their nets
again.

The first version also let the first buffer change size. It gave slice 1's
first buffer a BUFx6f, which took the tree leaf ``clknet_leaf_0_clk`` into
the route, and 7 shorts on that leaf were left after all 15 passes (FLW-0143).
The first buffer now changes only to its twin of the other threshold voltage.
The second version ran on the same routed database (``5_route.odb`` of the
first release 1.4 top, so the stages before it are that run's):

========= ================= ================= ======================
Slice     Chain before      Chain after       Find session, SS / FF
========= ================= ================= ======================
u_slice0  BUFx4             BUFx4 (SLVT),     +14.3 / -15.4 ps
                            BUFx4f
u_slice1  BUFx4, BUFx4      BUFx4, BUFx4f     +10.9 / -15.6 ps
u_slice2  BUFx4             BUFx4 (SLVT),     +12.7 / -16.8 ps
                            BUFx4f
u_slice3  BUFx4, BUFx4      BUFx4             +13.3 / -19.3 ps
========= ================= ================= ======================

The route changed 20 nets in 3 passes and 1,026 s, with 0 violations, after
one retry for a pin without access point on an untouched net. The hold ECO
found no endpoint under 0 ps. ``make eco2-clock-report``, top registers'
mean less each slice's register mean:

========= ============= ============= ============= =============
Slice     Before, SS    Before, FF    After, SS     After, FF
========= ============= ============= ============= =============
u_slice0  +25.6 ps      -8.1 ps       +13.3 ps      -16.1 ps
u_slice1  +1.2 ps       -21.9 ps      +9.3 ps       -16.8 ps
u_slice2  +24.1 ps      -9.4 ps       +11.7 ps      -17.5 ps
u_slice3  -14.2 ps      -35.5 ps      +11.8 ps      -20.5 ps
========= ============= ============= ============= =============

Before, the report ended with ``CLOCK REPORT FAIL: 1 of the checked items
failed``, and after, with ``CLOCK REPORT PASS``
(``runs/clock_report_eco2_before.txt`` and ``runs/clock_report_eco2.txt``).
The routed figures lie within 1.5 ps of the find session's. Each slice's
SS and FF figures are 26 to 32 ps apart, because the slice's own tree runs
1.52 times faster at FF than at SS and the top's 1.72 times, so 13 to 16 ps
from the top at both corners is the best that any chain can give.
