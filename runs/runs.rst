Runs
====

Each row is a run that decided something, with its record in the first
column. Timing is at SS with 5% OCV, and before the clock tree it uses ideal
clocks and wires estimated from placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS func / shift
     - TNS func / shift
     - Hold
     - Overflow
     - DRC
     - Die, utilization
   * - ``mir_slice_place``, 16 profiles
     - detailed placement
     - 0 / 0 ps
     - 0 / 0 ps
     - not run
     - 0
     - not run
     - 81.648 x 122.040 um, 52.14%
   * - ``mir_slice_place``, 8 profiles
     - detailed placement
     - 0 / 0 ps
     - 0 / 0 ps
     - not run
     - 0
     - not run
     - 78.192 x 116.910 um, 51.95%
   * - ``mir_slice_place``, 8 profiles, clock tree
     - clock tree
     - 0 / 0 ps
     - 0 / 0 ps
     - not run
     - not run
     - not run
     - 78.192 x 116.910 um
   * - ``mir_slice_route``, stock clock gates
     - clock tree, hold repair stopped (``RSZ-0060``)
     - 0 / not run
     - 0 / not run
     - -107.1 ps SS, -91.7 ps FF before repair
     - not run
     - not run
     - 78.192 x 116.910 um
   * - ``mir_slice_route``, ``ICGx4`` gates, banks on the register tree
     - clock tree
     - 0 / not run
     - 0 / not run
     - +9.8 ps FF
     - not run
     - not run
     - 78.192 x 116.910 um, 57.48%
   * - ``mir_slice_route``, routed
     - final database, GDS and views
     - 0 / 0 ps (extracted)
     - 0 / 0 ps
     - +0.8 ps FF
     - 0
     - 0 (router's checker)
     - 78.192 x 116.910 um, 57.50%
   * - ``mir_top_place``, first run on the 16-profile slice
     - detailed placement
     - 0 / not run
     - 0 / not run
     - not run
     - not run
     - not run
     - 219.240 x 259.740 um
   * - ``mir_top_cts``, early 8-profile slice views
     - clock tree
     - 0 / not run
     - 0 / not run
     - +5.1 ps SS, +5.2 ps FF
     - not run
     - not run
     - 211.464 x 246.240 um, 81.41%
   * - ``mir_top_route``, early 8-profile slice views
     - detailed route, GDS
     - 0 / 0 ps (extracted)
     - 0 / 0 ps
     - -8.9 ps SS, -1.2 ps FF (one endpoint)
     - 0
     - 0 (router's checker)
     - 211.464 x 246.240 um, 95.35% with fillers
   * - ``mir_top_route``, slice's own views
     - global route
     - 0 / not run
     - 0 / not run
     - +5.6 ps SS, +4.9 ps FF
     - 0
     - not run
     - 211.464 x 246.240 um, 81.45%
   * - ``mir_slice_signoff``, sign-off of the routed slice
     - sign-off, FAIL (clocks, ir, record in the second run)
     - +9.1 ps / +2,656.3 ps (worst slack)
     - 0 / 0 ps
     - +1.9 ps FF, both modes
     - 0
     - 0 (router's checker), deck passed
     - 78.192 x 116.910 um
   * - ``mir_slice_grid``, bank straps, half M5 pitch, own bank clock buffers
     - sign-off, PASS
     - +15.1 ps / +2,638.9 ps (extracted); sign-off +18.6 ps
     - 0 / 0 ps
     - +5.8 ps FF, both modes
     - 0
     - 0 (router's checker), deck passed
     - 78.192 x 116.910 um, 58.1% after hold repair
   * - ``mir_top_route``, final slice views before the lane gating
     - detailed route, GDS
     - +109.2 ps / +6,478.7 ps (extracted)
     - 0 / 0 ps
     - +10.8 ps SS, -0.8 ps FF (one shift endpoint)
     - 0
     - 0 (router's checker)
     - 211.464 x 246.240 um
   * - ``mir_top_lanes``, idle lanes zeroed, own SRAM clock buffers, slew ECO
     - sign-off, PASS
     - +27.9 ps / +6,369.4 ps (extracted); sign-off +29.5 ps
     - 0 / 0 ps
     - +0.7 ps FF, both modes
     - 0
     - 0 (router's checker), deck passed
     - 211.464 x 246.240 um, 81.6%
   * - slice event fields loaded with their valid (not kept)
     - global route, stopped
     - +4.8 ps / not run
     - 0 / not run
     - -21.3 ps FF, 665 endpoints left by hold repair (``RSZ-0064``)
     - 0
     - not run
     - core 8,765.7 um2 (28,291 synthesized cells), 58.2%
   * - slice leaf gates on the root clock, trigger and record branches (``runs/clock_tree_rework.rst``)
     - clock tree
     - +15.2 ps / not run
     - 0 / not run
     - +9.6 ps FF after 2,991 hold buffers
     - not run
     - not run
     - 77.760 x 117.180 um, 58.42%
   * - the same, chains stitched one gated clock at a time (``runs/clock_tree_rework.rst``)
     - global route; detailed route reached 0 violations in a clean clone that then stopped on a missing report folder
     - -2.1 ps at global route / not run
     - not run
     - +7.3 ps FF at global route, 621 hold buffers at the tree
     - 0
     - 0 (router's checker, iteration 11)
     - 77.760 x 117.180 um, 55.93% at global route
   * - the same with a BUFx4 root buffer (not kept)
     - clock tree
     - -2.4 ps / not run
     - not run
     - +10.0 ps FF, 545 hold buffers
     - not run
     - not run
     - 77.760 x 117.180 um, 54.59%
   * - top with slice pin delays, on the ``mir_slice_grid`` views (working build)
     - detailed route, GDS
     - +53.5 ps before the ECO (extracted)
     - 0 / 0 ps
     - +4.0 ps FF before the ECO
     - 0
     - 0 (router's checker)
     - 211.464 x 246.240 um
   * - top lane gates at the south pins (``runs/top_lane_gates.rst``, not kept)
     - clock tree
     - -85.6 ps after repair
     - -1,359.6 ps after repair
     - +9.5 ps SS
     - not run
     - not run
     - 211.464 x 246.240 um
   * - ``make signoff`` from a clean clone of ``9a8e7fa`` (``runs/clean_signoff.rst``)
     - sign-off, slice FAIL (clocks, electrical), top FAIL (levels)
     - slice +6.4 ps, top +49.6 ps; flat +16.2 ps
     - 0 / 0 ps
     - slice +7.7 ps FF, top +3.4 ps FF, flat +3.4 ps FF
     - 0
     - 0 (router's checker), deck passed at both levels
     - slice 77.760 x 117.180 um, 55.93%; top 51,972 um2

   * - top ECO on the routed top of ``mir_top_route`` (``runs/mir_top_eco.rst``)
     - ECO route, final
     - not run
     - not run
     - -0.8 to +6.3 ps FF
     - 0
     - 0 (router's checker), 6 nets changed
     - 211.464 x 246.240 um
   * - slice ECO on the clean-clone build of ``67d1b57`` (``runs/mir_slice_eco.rst``)
     - ECO route, final
     - -4.1 ps after the ECO (+7.9 before)
     - 0 / 0 ps
     - -2.3 to +9.5 ps FF
     - 0
     - 0 (router's checker), 1,001 untouched nets rerouted
     - 77.760 x 117.180 um
   * - Release 1.0, ``make signoff`` from a clean clone of ``fc0ff6f`` (``runs/release_1.0.rst``)
     - release sign-off, slice PASS, top FAIL (clocks)
     - slice +24.4 ps, top +70.4 ps; flat +30.8 ps
     - 0 / 0 ps
     - slice +8.4 ps FF, top +8.7 ps FF, flat -1.72 ps SS
     - 0
     - 0 (router's checker), deck passed at both levels
     - slice 77.760 x 117.180 um, 56.73%; top 51,972 um2
   * - slice ECO, new route, on the clean build of ``b57f5eb`` (``runs/mir_slice_eco.rst``)
     - ECO route, final, sign-off electrical, slack, clocks
     - pass
     - 0 / 0 ps
     - pass (+8.6 ps FF before)
     - 0
     - 0 (router's checker), 0 kept nets rerouted
     - 77.760 x 117.180 um
   * - development build of release 1.1 (``runs/release_1.1.rst``)
     - top layout twice, top sign-off, flat timing, power, IR maps, view check
     - top +75.3 ps; flat +31.3 ps
     - 0 / 0 ps
     - flat +6.0 ps FF
     - 0
     - not read
     - top 51,972 um2
   * - Release 1.1, ``make signoff`` from clean clones of ``fe5b436`` and ``070410e`` (``runs/release_1.1.rst``)
     - stopped before their end
     - see the record
     - see the record
     - see the record
     - see the record
     - see the record
     - see the record
   * - Release 1.1, ``make signoff`` from a clean clone of ``ed4a22f``, then ``signoff run --release`` at both levels (``runs/release_1.1.rst``)
     - both levels to GDS, both sign-off runs (SIGNOFF PASS), own checks, hand-off and its checks
     - slice +24.1 ps, top +57.9 ps; flat +31.2 ps
     - 0 / 0 ps
     - slice +8.6 ps FF, top +7.0 ps FF, flat +7.0 ps FF
     - 0
     - 0 (router's checker), deck passed at both levels
     - slice 77.760 x 117.180 um, 56.73%; top 51,972 um2
   * - slice ECO, stages of ``5ac4392`` and ``a23d2a3``, on the real violation of the ``67d1b57`` slice (``runs/mir_slice_eco.rst``)
     - ECO route, final, sign-off electrical, slack, clocks
     - ``5ac4392``: -4.129 ps; ``a23d2a3``: +6.494 ps
     - 0 / 0 ps
     - -2.3 ps FF before; +7.616 ps after ``a23d2a3``
     - 0
     - 0 (router's checker), 53 and 54 kept nets rerouted
     - 77.760 x 117.180 um
   * - Release 1.1, ``make signoff`` from a clean clone of ``8240756`` (``runs/release_1.1.rst``)
     - stopped in the top's global route (EST-0104); slice SIGNOFF PASS
     - see the record
     - see the record
     - see the record
     - see the record
     - see the record
     - see the record
   * - Release 1.1 second run, ``make signoff`` from a clean clone of ``a23d2a3``, then ``signoff run --release`` at ``a3bf9c6`` (``runs/release_1.1.rst``)
     - both levels to GDS, both sign-off runs (SIGNOFF PASS at ``a3bf9c6``), own checks, hand-off and its checks
     - slice +24.1 ps, top +77.0 ps; flat +31.2 ps
     - 0 / 0 ps
     - slice +8.6 ps FF, top +2.9 ps FF; flat func +2.9 ps FF, shift -14.28 ps SS
     - 0
     - 0 (router's checker), deck passed at both levels
     - slice 77.760 x 117.180 um, 56.73%; top 51,972 um2
   * - top ECO with a 25 ps hold margin on the core scan inputs, on a copy of the release 1.1 second run's top (``runs/flat_shift_hold.rst``)
     - ECO route, final, flat timing, sign-off slack, electrical, clocks, routing
     - top +77.0 ps; flat +31.2 ps
     - 0 / 0 ps
     - top +2.9 ps FF; flat shift +26.07 ps SS, +2.93 ps FF
     - 0
     - 0 (router's checker)
     - top 51,972 um2
   * - Release 1.1 third run, ``make signoff`` from a clean clone of ``1cf399d``, then ``signoff run --release`` at ``f0125ea`` (``runs/release_1.1.rst``)
     - both levels to GDS, both sign-off runs (SIGNOFF PASS), own checks, hand-off and its checks
     - slice +24.1 ps, top +77.1 ps; flat +31.15 ps
     - 0 / 0 ps
     - slice +8.6 ps FF, top +2.9 ps FF; flat func +2.93 ps FF, shift +26.07 ps SS and +2.93 ps FF
     - 0
     - 0 (router's checker), deck passed at both levels
     - slice 77.760 x 117.180 um, 56.73%; top 51,972 um2
   * - Release 1.2 development run, ``make signoff`` from a clean clone of ``ea02d9e`` (``runs/release_1.2.rst``)
     - both levels to GDS, both sign-off runs (slice failed slack and record, top failed levels), own checks, hand-off and its checks
     - slice +33.8 ps, top +99.7 ps
     - 0 / 0 ps
     - slice -3.79 ps FF, top +5.3 ps FF
     - 0
     - 0 (router's checker), deck passed at both levels
     - slice 77.760 x 117.180 um, 54.16%; top 51,972 um2
   * - Slice scan enable trial from the development run's floorplan, 3 threads (``runs/slice_scan_enable.rst``)
     - global route
     - slice +16.9 ps
     - 0 / 0 ps
     - slice +10.2 ps FF (estimate)
     - 0
     - not run
     - slice 53.53% at global route
   * - Top ECO split of a slow scan enable net, on the routed top of the release 1.2 run's second part (``runs/mir_top_scan_enable_slew.rst``)
     - ECO route, stopped with 25 violations after 65 min
     - not run
     - not run
     - not run
     - 0
     - 25 (router's checker)
     - top 51,972 um2
   * - Release 1.2 run, ``make signoff`` of ``84bdc44`` on a fresh clone in two parts, then of ``ffd1546`` in the same build, then ``signoff run --release`` at ``9d87631`` (``runs/release_1.2.rst``)
     - both levels to GDS, both sign-off runs (SIGNOFF PASS), own checks, hand-off and its checks
     - slice +22.7 ps, top +91.8 ps; flat +22.67 ps
     - 0 / 0 ps
     - slice +6.6 ps FF, top +9.0 ps SS; flat func +6.64 ps FF, shift +8.75 ps SS and +6.64 ps FF
     - 0
     - 0 (router's checker), deck passed at both levels
     - slice 77.760 x 117.180 um, 53.60%; top 51,972 um2
   * - Release 1.2 run in one piece, ``make signoff`` of ``7641737`` on a fresh clone with an empty build (2 h 12 min, exit 0), then ``signoff run --release`` on both levels (``runs/release_1.2.rst``)
     - both levels to GDS, both sign-off runs (SIGNOFF PASS), own checks, hand-off and its checks; the same DEF files as the three-part run
     - slice +22.7 ps, top +91.8 ps; flat +22.67 ps
     - 0 / 0 ps
     - slice +6.6 ps FF, top +9.0 ps SS; flat func +6.64 ps FF, shift +8.75 ps SS and +6.64 ps FF
     - 0
     - 0 (router's checker), deck passed at both levels
     - slice 77.760 x 117.180 um, 53.60%; top 51,972 um2
   * - Router check probe on the slice's global-route database of the one-piece release 1.2 run, ``scripts/route_probe/route_probe.sh`` at 12 threads (``runs/mir_slice_eco.rst``)
     - detailed route, the router's check in the session and read back
     - not timed
     - not timed
     - not timed
     - 0
     - 0 (router's final list); 394 (router's checker, in the session and read back, the same list)
     - slice 77.760 x 117.180 um
   * - ECO 1 development run, ``make eco1-layout`` and the ECO's own checks on a copy of the one-piece release 1.2 run's build, at ``978e578``, then ``signoff run --record`` and ``--release`` on both ECO levels (``runs/eco1.rst``)
     - ECO stage on the routed slice to GDS and views, top database and GDS, both ECO sign-off runs, own checks
     - slice +21.8 ps, top +91.8 ps; flat +21.78 ps
     - 0 / 0 ps
     - slice +6.9 ps FF, top +9.0 ps SS; flat func +6.93 ps FF, shift +8.75 ps SS
     - 0
     - 0 (router's final list), deck passed at both levels
     - slice 77.760 x 117.180 um, 53.64%; top 51,972 um2
   * - Release 1.3 run in one piece, ``make signoff`` of ``654b600`` on a fresh clone with an empty build (3 h 02 min, exit 0), then ``signoff run --release`` on all four levels (``runs/release_1.3.rst``)
     - release 1.2 to GDS and ECO 1 on its routed slice, four sign-off runs (SIGNOFF PASS), own checks of both releases, both hand-offs; the same DEF files as release 1.2's run and the ECO's development run
     - slice +21.8 ps, top +91.8 ps; flat +21.78 ps
     - 0 / 0 ps
     - slice +6.9 ps FF, top +9.0 ps SS; flat func +6.93 ps FF, shift +8.75 ps SS
     - 0
     - 0 (router's final list), deck passed at all four levels
     - slice 77.760 x 117.180 um, 53.64%; top 51,972 um2
   * - ECO 2 stage on release 1.3's routed top, on this session's rebuild of releases 1.2 and 1.3 (``runs/eco2.rst``)
     - detailed route of the 56 edited nets, 15 passes in 5,334 s, then stopped on the fill's supply pins
     - not timed
     - not timed
     - not timed
     - 0
     - 1 marker after the last pass
     - top 51,972 um2
   * - Release 1.4 top, ``make eco2-new-top`` at ``b5ced4c``, then ``signoff run --record`` of ``mir_top_eco2`` and the own checks of the top (``runs/eco2.rst``)
     - new run of the top's flow to GDS on the patched netlist and ECO 1's slice, SIGNOFF PASS (30 checks)
     - top +40.2 ps; flat +21.78 ps
     - 0 / 0 ps
     - top +11.7 ps; flat func +6.93 ps FF, shift +24.67 ps SS
     - 0
     - 0 (router's final list), deck passed
     - top 51,972 um2, outline, pins and ports of release 1.3
   * - Release 1.4 top with the balance stage, ``make eco2-new-top`` at ``8fb2862`` from the first top's ``5_route.odb``, ``signoff run --record`` then ``--release`` of ``mir_top_eco2`` at ``ed46560`` (``runs/clock_balance.rst``, ``runs/release_1.4.rst``)
     - four slice delay chains chosen again on the extracted routed top, 20 nets rerouted; clock report from FAIL (-35.5 ps) to PASS (within 20.5 ps); SIGNOFF PASS (31 checks at ``--release``)
     - top +40.5 ps; flat +21.78 ps
     - 0 / 0 ps
     - top +11.7 ps; flat func +6.93 ps FF, shift +25.03 ps SS
     - 0
     - 0 (router's final list), deck passed
     - top 51,972 um2, outline, pins and ports of release 1.3
   * - ``make signoff SIGNOFF_JOBS=5`` of ``8fb2862`` on a fresh clone with an empty build (``runs/release_1.4.rst``)
     - stopped after 2 h 17 min on ``utilization-bad``, which ran before its input existed; all else that ran passed, the new top the same byte for byte through global route
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - slice 53.64%
   * - ``make signoff SIGNOFF_JOBS=5`` of ``419ebd5`` on a fresh clone with an empty build, 4 h 36 min (``runs/release_1.4.rst``)
     - release 1.4 to GDS at both levels, SIGNOFF PASS at ``--release`` on ``mir_slice_eco1`` (30 checks) and ``mir_top_eco2`` (31); every own check passed but the top's scan shift, stopped by its 300 s limit at cycle 1,300 of 1,414; databases the same byte for byte as the development build's
     - top +40.5 ps; flat +21.78 ps
     - 0 / 0 ps
     - top +11.7 ps; flat func +6.93 ps FF, shift +25.03 ps SS
     - 0
     - 0 (router's final list), deck passed; 394 (router's checker on the slice before its ECO, the same report)
     - slice 53.64%; top 51,972 um2, outline, pins and ports of release 1.3
