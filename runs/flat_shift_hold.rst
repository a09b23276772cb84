Flat timing in shift: hold at the scan inputs
=============================================

The miss
--------

In the second release 1.1 run (``make signoff`` of commit ``a23d2a3``), flat
timing failed in shift mode on hold at two endpoints at each corner:

====================================================================== ========= ============
Path                                                                   Flat, SS  Sign-off, SS
====================================================================== ========= ============
``scan_in[32]`` into ``u_trig_arb.gen_slice[0].slot0[42]_reg/SI``      -14.28 ps +9.99 ps
``scan_in[33]`` into ``u_cfg_hub.cfg_wdata[31]_reg/SI``                -3.09 ps  +21.18 ps
====================================================================== ========= ============

The top alone with the slice views read the same -14.28 ps, so the slices
play no part. Func mode and every boundary path passed.

Cause, as read
--------------

The constraints give the core scan inputs a minimum input delay of 0 from
the register that ``at_mean_arrival`` picks when they are read. The flat
check's session at SS picked ``u_trig_arb.arb_data[58]_reg``, whose clock
arrives at 466.0 ps early at SS; sign-off's top session at SS picked
``u_header.gen_entry[6].value[84]_reg``. On the same netlist and SPEF the
two budgets put the ``scan_in[32]`` path 24.3 ps apart. The path has 73 ps
from the port to the flop and no hold buffer, because the top's hold repair
works to its own session's register, under which it read +5.5 ps of worst
hold at SS before the ECO. Why the two sessions pick different registers was
not traced; their mean arrivals differ by 1.2 ps (525.5 flat, 526.7 with the
views). The check passed in the first run of the release, whose top tree had
fewer delay cells on the slice pins.

Attempt 1: a hold margin for the core scan inputs in the top's ECO
-------------------------------------------------------------------

The top's ECO stage now takes the core scan inputs (chains 0 to 34) 25 ps
earlier for hold than the picked register, and allows up to 8 hold buffers
an endpoint (``flow/mir_top/stage_eco.tcl``, committed with this record). It
ran on a copy of the release build's top, from its routed database
(``5_route.odb``) through the ECO and final stages, and ``make flat-timing``'s
script ran on the result with the release slice:

* before the ECO, on the stage's terms with the margin: hold -15.0 ps at SS
  and -15.2 ps at FF, 3 endpoints;
* edits: 10 hold buffers, 2, 3 and 5 on the SI pins of
  ``u_cfg_hub.cfg_wdata[31]_reg``, ``u_header.gen_entry[4].value[35]_reg``
  and ``u_trig_arb.gen_slice[0].slot0[42]_reg``; the route changed the wires
  of 28 of 17,643 nets in 2 passes and 446 s, with 0 violations;
* with 4 buffers an endpoint, the stage stopped on ``slot0[42]`` (FLW-0091),
  and a first try that took ``scan_en`` and ``test_mode`` 30 ps earlier as
  well put 46 endpoints under the ECO's limit of 40 (FLW-0090); neither
  wrote a database.

Flat timing after the attempt (ps):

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

``FLAT TIMING PASS``. The final stage read +77.0 ps setup and +27.6 ps hold at
SS, and +2.9 ps hold at FF, as before.
``signoff run signoff/mir_top.toml --only slack,electrical,clocks,routing``
on that database passed all four checks (``SIGNOFF PARTIAL``, the other
checks not run).

This run was not a release. The change went into the flow for the next
``make signoff``, and release 1.1 as marked at commit ``a3bf9c6`` kept the
miss, listed in ``signoff/pending`` as ``flat_timing``.

In the release run
------------------

The third release 1.1 run, ``make signoff`` from a clean clone of commit
``1cf399d`` (``runs/release_1.1.rst``), built both levels anew with this
stage. The top's ECO made the same 10 hold buffers on the same three SI
pins, changed the wires of the same 28 nets in 2 passes (454 s) with 0
violations, and ``make flat-timing`` read the same table as above to the
hundredth of a picosecond: ``FLAT TIMING PASS``. The ``flat_timing`` row has
left ``signoff/pending``.

Why the two sessions count from different registers
---------------------------------------------------

``at_mean_arrival`` averages the clock's arrival over the register clock pins
that have a rising arrival of that clock when it is called, leaving out the
masters that the OpenROAD database marks as blocks. It returns the register
whose arrival, midway between early and late, lies nearest that mean at every
loaded corner. The shift constraints call it after ``test_mode`` and
``scan_en`` are held at 1, so the set of registers depends on what the timer
does with a clock gate whose test enable is held at 1.

With the kit's SEQ Liberty the gate passes no rising edge. Each ICG has three
arcs from CLK to GCLK: an unconditional one, which holds the only rising
output arc, and two falling ones with ``when`` conditions. With SE at 1 the
condition ``(ENA) + (!ENA * SE)`` evaluates to 1, and OpenSTA then disables
the unconditional arc as well as the one under ``!ENA * !SE``.
``report_disabled_edges`` on the routed top lists both arcs for each of the 35
top clock gates:

.. code-block:: text

   u_emit.u_clock_gate.u_icg CLK GCLK constant SE=1
   u_emit.u_clock_gate.u_icg CLK GCLK when: !ENA*!SE constant SE=1

Sign-off reads its own copies of the SEQ Liberty, which leave the condition
``(ENA) + (!ENA * SE)`` out, so the unconditional arc stays and every clock
gate passes both edges in its shift session. It counts the same 3,851
registers in both modes and picks the same register in both modes at every
corner. ``make flat-timing`` reads the kit's Liberty. Its session of the top
with the slice views reads the shift constraints, and when they call
``at_mean_arrival`` only the 180 top registers that no clock gate feeds have a
rising clock. They are in the trigger arbiter, the timebase, the core side of
the register port and the core reset logic. That session runs in OpenSTA
without a database, so the list of blocks is empty and the four slice clock
pins count as registers too. Their arrival is that of the slice pin (225 to
256 ps midway at SS), not of the slices' registers, and it pulls the mean down
by another 5.9 ps at SS. The session then frees the test inputs and holds the
scan flops' SE pins instead, so that every register is timed, but the budgets'
register is chosen by then. The mean that the check prints (526.7 ps with the
views) is taken after this step, over 3,858 pins, which is why the two means
read above differ by only 1.2 ps.

The sign-off record of the shift session at SS and the flat check's log show
the two choices:

.. code-block:: text

   nearest  core_clk,u_header.gen_entry[6].value[96]_reg/CLK
   Port budgets of core_clk count from u_trig_arb.arb_data[58]_reg/CLK

Registers behind the core clock's port budgets on the routed top (flat
timing's count is the one at the call, before the test inputs are freed):

================== ====== ============ ========= ======================================= ================== =====================
Session            Corner Pins counted Mean (ps) Register                                Early arrival (ps) Scan inputs from (ps)
================== ====== ============ ========= ======================================= ================== =====================
Sign-off, shift    SS     3,851        527.02    ``u_header.gen_entry[6].value[96]_reg`` 490.32             490.32
Sign-off, shift    FF     3,851        300.54    ``u_capture.take_count[2]_reg``         280.97             280.97
Flat timing, shift SS     184          498.38    ``u_trig_arb.arb_data[58]_reg``         465.98             465.98
Flat timing, shift FF     184          281.23    ``u_trig_arb.arb_data[54]_reg``         264.09             264.09
Flat timing, func  SS     3,858        526.72    ``u_emit.skid_data[99]_reg``            492.49             492.49
Flat timing, func  FF     3,858        300.37    ``u_header.gen_entry[0].value[96]_reg`` 281.21             281.21
Top ECO, func      SS     3,851        527.02    ``u_header.gen_entry[6].value[84]_reg`` 490.26             465.26
Top ECO, func      FF     3,851        300.54    ``u_header.gen_entry[6].value[84]_reg`` 280.72             255.72
================== ====== ============ ========= ======================================= ================== =====================

The core scan inputs have a minimum input delay of 0 from the register, so
their earliest arrival is the register's early clock arrival, less 25 ps in
the ECO. In shift, flat timing starts their hold paths 24.3 ps earlier than
sign-off at SS and 16.9 ps earlier at FF. On the same routed top, the path
from ``scan_in[32]`` to ``u_trig_arb.gen_slice[0].slot0[42]_reg/SI`` reads
+106.98 ps in flat timing against +131.32 ps in sign-off at SS, and +67.25 ps
against +84.14 ps at FF. The ECO's own session reads the functional
constraints with both corners loaded and counts the same registers as
sign-off, so its margin of 25 ps covers flat timing's register by 0.72 ps at
SS and by 8.37 ps at FF. The register clock's budgets move in the same way.
Flat timing counts them from ``u_reg_port.u_ack_sync.stage1_reg``, whose early
arrival in sign-off's session is 8.78 ps before that of sign-off's register at
SS (``u_reg_port.reg_rdata[3]_reg``) and 4.45 ps before it at FF
(``u_reg_port.request_wdata[10]_reg``). In func the case values are 0, no arc
is disabled, and the picks differ only through the three SRAM and four slice
clock pins that the OpenSTA session counts, by 2.17 ps at SS and 0.24 ps at
FF.

Changing one input at a time confirms the cause. Sign-off's session with the
kit's Liberty counts the same 180 registers as flat timing, without the slice
pins. Flat timing's session with sign-off's Liberty counts every register but
keeps the SRAM and slice pins, and picks its func registers. An OpenROAD
session on the flow's own routed top (``6_final.odb`` with the slice abstract
and views, and ``6_final.spef``) that reads the functional constraints with
the kit's Liberty picks exactly sign-off's registers:

============================ ========== ====== ============ ========= ======================================= ==================
Session                      Liberty    Corner Pins counted Mean (ps) Register                                Early arrival (ps)
============================ ========== ====== ============ ========= ======================================= ==================
Sign-off's session, shift    kit's      SS     180          504.24    ``u_reg_port.core_rdata[10]_reg``       471.56
Sign-off's session, shift    kit's      FF     180          284.39    ``u_reg_port.core_rdata[28]_reg``       266.89
Flat timing's session, shift sign-off's SS     3,858        526.72    ``u_emit.skid_data[99]_reg``            492.49
Flat timing's session, shift sign-off's FF     3,858        300.37    ``u_header.gen_entry[0].value[96]_reg`` 281.21
Flow's top in OpenROAD, func kit's      SS     3,851        527.02    ``u_header.gen_entry[6].value[96]_reg`` 490.32
Flow's top in OpenROAD, func kit's      FF     3,851        300.54    ``u_capture.take_count[2]_reg``         280.97
============================ ========== ====== ============ ========= ======================================= ==================

The spread follows the gap between the two sets' means, 28.6 ps at SS and
19.3 ps at FF midway between early and late. It depends on where the clock
tree places those 180 registers and the slice pins against the rest, so a new
tree can move it, and a margin derived from this build's 24.3 ps holds only
for this tree. The 25 ps now in the ECO has 0.72 ps to spare at SS.

The cause can be removed in the flat check without touching the shift
constraints, which must set their budgets after the case analysis. The
proposed change is to write the flat check's reference registers, for both
modes, from an OpenROAD session like the last one above, in place of the
OpenSTA session of the top with the views. The flat sessions then count from
sign-off's registers, and the ECO's scan input margin has to cover only a near
tie between the ECO's session and sign-off's. On this build their registers
are 0.06 ps apart at SS and 0.25 ps at FF, and within 1 ps of the mean the
registers' early arrivals span 4.4 ps at SS and 2.9 ps at FF, so a margin of
about 5 ps would cover it.

Every figure in this section comes from the third release 1.1 run
(``make signoff`` of commit ``1cf399d``). Sign-off's session was rebuilt in
OpenROAD on sign-off's own export and extraction of the routed top, as
``signoff run --release`` at ``f0125ea`` left them in that build, with the
Liberty list from sign-off's script of the same mode and corner. It gave
sign-off's recorded registers and its shift hold WNS (+27.61 ps at SS,
+2.93 ps at FF). The flat check's sessions were rebuilt in OpenSTA on the
flow's netlist and SPEF of the routed top, with the slice views and with the
slice netlist and SPEF. They gave the check's registers, its printed means and
its shift hold WNS (+26.07 ps at SS, +2.93 ps at FF). The ECO's session was
rebuilt on the top's ``5_route.odb`` with the SPEF that the ECO extracted.
Every session ran on one thread. TT was not traced, and the register port's
paths were compared by their registers' arrivals only. Why the first run of
the release passed was not traced.

Change for release 1.2
----------------------

The flat check now takes the shift sessions' reference registers from its
functional session of the same corner (``scripts/flat_timing``), in the
session of the top with the slice views and in the flat session alike, since
sign-off picks the same register in both modes. The change is smaller than
the OpenROAD session proposed above and keeps the three SRAM and four slice
clock pins in the count, so its registers lie 2.17 ps (SS) and 0.24 ps (FF)
from sign-off's in early arrival. The ECO's scan input margin is now 5 ps,
which covers that gap and the 4.4 ps spread near the mean.

``make flat-timing``'s script with this change, run on the routed databases
of the third release 1.1 run (which carry the 25 ps ECO), read the same
register in shift as in func at SS and FF (``u_emit.skid_data[99]_reg`` and
``u_header.gen_entry[0].value[96]_reg``), a shift mean of 526.7 ps at SS like
func's, and shift hold of +26.07 ps at SS and +2.93 ps at FF, now set by
functional paths and no longer by the scan inputs. The release 1.2 run
records the result with the 5 ps margin.
