Top clock slew
==============

Release 1.0 failed the top's ``clocks`` check with 64.9 ps of clock slew at
TT against 60 ps, on the 15 flops of one leaf under ``u_header.gen_entry[12]``.
The same leaf had passed in an earlier clean run, so the tree had no margin
at all on these nets.

Cause
-----

Each of the sixteen header entries has a clock gate with 112 flops behind it
(``CTS-0010``), and the tree builder gives each gate a small H-tree whose
leaves are clusters of up to 20 flops within 40 um (``CTS-0029``). It drives
every leaf with the first buffer of the list, BUFx4. The stage's new report
gives each slow leaf's sinks and driver, on the placement estimate at SS of a
development build of this change::

   Clock slew: clknet_3_7__leaf_u_header.gen_entry\[12\].entry_clk (BUFx4_ASAP7_75t_L) 71.3 ps at 21 pins over 13 x 18 um, driver 2 um from their centre
   Clock slew: clknet_3_7__leaf_u_header.gen_entry\[13\].entry_clk (BUFx4_ASAP7_75t_L) 71.1 ps at 21 pins over 12 x 18 um, driver 1 um from their centre
   Clock slew: clknet_3_6__leaf_u_header.gen_entry\[13\].entry_clk (BUFx4_ASAP7_75t_L) 70.2 ps at 15 pins over 11 x 20 um, driver 2 um from their centre

The clusters are compact and each driver stands at their centre, so the wire
is short. The edge is slow because a BUFx4 drives up to 21 clock pins. 68
leaves of the header and four others were over 50 ps at SS.

Fix
---

The top's tree stage now upsizes the driver of every clock net with a sink
edge over 50 ps at SS, one size a round (BUFx4 to BUFx8 to BUFx12f, ICGx1 to
ICGx5), and copies a buffer that is already at the largest size
(``repair_clock_slew`` in ``flow/mir_top/timing.tcl``). The global route stage
repeats it at 55 ps on the routed estimate. The two targets sit under the
limit, because routing slowed the worst leaf by about 10% after the tree and
TT gives 90 to 95% of the SS edge. A clock gate already at ICGx5 is only
reported, because a buffer after it would delay its SRAM.

In the development build the tree stage upsized 72 drivers (68 header
leaves, two emit leaves, a register leaf and both ring gates to ICGx5), and
after global routing only the two ring gates were over 55 ps (57.5 and
58.1 ps at SS, each driving one SRAM clock pin). Top sign-off then read
45.3 ps of clock slew at TT, and its ``clocks`` check passed apart from the
pending row that it no longer needed.

=========================== ============== ====================
Figure                      Release 1.0    Development build
=========================== ============== ====================
Worst clock slew, TT        64.9 ps        45.3 ps
Pins over 60 ps at TT       15             0
Leaf drivers upsized                       72
=========================== ============== ====================

The development build ran the top from the slice views of a routed slice
without its ECO stage, in the working tree of commit ``7722192`` with the
views' clock slews still at 20, 15 and 12 ps. Release 1.1 repeats the stage
from a clean clone (``runs/release_1.1.rst``). The top's ECO stage still has
no leaf split, since nothing was left for it.
