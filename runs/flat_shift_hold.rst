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
