# Okapi-MIR

Okapi-MIR is the congestion mirror engine of one pipe of a 64-port
shared-buffer switch. It follows the buffer manager's enqueue and dequeue
events for 256 queues, raises a trigger when a queue crosses a threshold, and
sends the replication engine a copy of every queue depth for each trigger. It
is built in ASAP7 at 850 MHz as four hardened `mir_slice` partitions around a
`mir_top` spine that holds the trigger FIFO, the snapshot ring and the stream
logic.

![Routed top](runs/mir_top_units_1.4.png)

The picture is the routed top of release 1.4 (`build/mir_top_1.4/6_final.odb`
of `make signoff` at commit `419ebd5`), drawn with the picture stage
(`flow/stages/image.tcl`, `flow/image.py`). The spine's standard cells are
shaded by unit, the slices and SRAMs are outlined macros, and the pin groups
are ticks at the die edge. `runs/mir_top_units_1.2.png` and
`runs/mir_slice_units_1.2.png` show release 1.2's top and slice.

**Release 1.4 is not yet signed off.** In `make signoff` of commit
`419ebd5`, run in one piece on a fresh clone with an empty build folder,
`signoff run --release` gave SIGNOFF PASS on `mir_slice_eco1` (30 checks)
and `mir_top_eco2` (31 checks), every bad input of an own check was
rejected, and every own check of the release passed except the top's scan
shift: its simulation reached cycle 1,300 of 1,414 within the check's time
limit of 300 s and gave no verdict (`runs/release_1.4.rst`). The top's limit is now 1,200 s
(`scripts/checks.mk`), and the check passes with it on the same databases,
but `make signoff` has not run in one piece with it.

A start of the top's memory BIST stops trigger grants and waits until the
FIFO, the capture and the ring are empty, so the march never overwrites a
trigger or a copy (Okapi-MIR interface, Memory BIST). The RTL and bench
changes are patches in `eco/eco2/` on release 1.3's. The top is a new run of
its own flow on the patched netlist and ECO 1's slice views (`make
eco2-new-top`), keeping release 1.3's outline, pins and ports, with a clock
balance stage on the routed top that chooses each slice pin's delay chain
again (`runs/clock_balance.rst`).

Release 1.3 (commit `654b600`, `runs/release_1.3.rst`) is ECO 1 on release
1.2: DROP_COUNT and SATURATION of each slice clear on a write and hold at
0xFFFF. Its `make signoff` ran in one piece in 3 h 02 min, and `signoff run
--release` gave SIGNOFF PASS on `mir_slice_eco1` (30 checks), `mir_top_eco1`
(31), `mir_slice` (29) and `mir_top` (30). Its own targets are met: 217
cells changed against 547 allowed, no start cell moved, 360 nets rerouted
against 830, and slack within 5 ps of release 1.2's at both levels.

Both ECOs follow the ECO procedure. Release 1.2 (commit `7641737`) is the
frozen base, whose RTL stays unchanged and whose flow still rebuilds its
databases. Its flow scripts changed only where a later run selects another
build folder (`TOP_BUILD`) or puts a stage before the top's hold ECO
(`TOP_ECO_INPUT`), with release 1.2's own settings as the default. ECO 1 is
a script stage on its routed slice (`make eco1-layout`), ECO 2 a new run of
the top, and the RTL, model and bench
changes of both are patches in `eco/` that make applies to a copy. `make
handoff` delivers release 1.4, and `make handoff-1.3` and `make
handoff-1.2` the earlier releases.

Release 1.2 (commit `7641737`, `runs/release_1.2.rst`) is signed off at both
levels, with every own check passing. Its `make signoff` ran in one piece in
2 h 12 min, and its figures are in the next section.

Release 1.1 (commit `f0125ea`, `runs/release_1.1.rst`) is the release
before it, signed off at both levels, with the slice's insertion delay
(279.7 to 345.9 ps) and utilization (56.73%) left open.

Release 1.0 (commit `1ab0993`, `runs/release_1.0.rst`) was not signed off:
its top failed `clocks`.

## Targets and results

The figures come from the release 1.2 run, `make signoff` of commit
`7641737` in one piece (`runs/release_1.2.rst`). The report copies in `runs/`
were taken from the earlier three-part run, whose reports are the same once
build paths and dates are set aside. Timing is at SS (0.63 V, 100 C), TT and FF
with 5% OCV and the SDC's uncertainty. The SRAM views are typical only, so
every figure that rests on them is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells, slice | about 27,900 (plan) | 27,717 synthesized, 27,358 placed | slice sign-off |
| Cells, top | about 13,000 (plan) | 12,950 synthesized, 16,079 placed | top sign-off |
| Cells, engine | about 110,000 placed (specification) | 125,511 placed | `make cell-share` |
| Macros | 11 | 11 (2 per slice, 3 at the top) | sign-off `macros` |
| Outline | slice at most 9,300 um2, height 1.47 to 1.53 times the width; top at most 53,000 um2 | slice 77.760 x 117.180 um (9,112 um2, 1.507), top 210.600 x 246.780 um (51,972 um2) | sign-off `goals` |
| Setup and hold, slice | met in both modes | +22.7 ps SS, +6.6 ps FF | slice sign-off |
| Setup and hold, top | met in both modes | +91.8 ps SS, +9.0 ps SS (+9.7 ps FF) | top sign-off |
| Flat timing across the hierarchy | met at SS, TT and FF in both modes | func: setup +22.67 ps (SS), hold +6.64 ps (FF); shift: hold +8.75 ps (SS), +6.64 ps (FF); no hold exception | `make flat-timing` (`runs/flat_timing_1.2.txt`) |
| Views against flat timing | at most 5 ps optimistic on every boundary path (hand-off rule) | at most 2.58 ps | `make handoff-timing` (`runs/handoff_timing_1.2.txt`) |
| Timing models against their netlists | at most 5 ps optimistic on any port (hand-off rule) | slice at most 0.12 ps (setup) and 0.03 ps (hold), top at most 0.39 ps (setup) and 0.03 ps (hold) | `make view-check` (`runs/view_check_1.2.txt`) |
| Slew and capacitance | Liberty limits | pass at both levels (the top's worst pin at FF 279.8 ps against 320 ps) | sign-off `electrical` |
| Clock slew | 60 ps at TT | slice 47.2 ps, top 43.9 ps | sign-off `clocks` |
| SLVT share | at most 25% of cells | engine 3.72% | `make cell-share` |
| Slice insertion delay | at most 250 ps at SS (plan) | 129.3 to 202.7 ps with the clock pin at the views' slew (279.7 to 345.9 ps in release 1.1) | `make clock-report` (`runs/clock_report_1.2.txt`) |
| Slice register mean against the top's | within 30 ps at SS and FF (plan) | top less slice +17.9, -10.1, +16.4 and +2.2 ps at SS; -12.4, -28.2, -13.8 and -25.9 ps at FF | `make clock-report` (`runs/clock_report_1.2.txt`) |
| Slice utilization, final | 50% to 54% (plan) | 53.60% (56.73% in release 1.1) | `make utilization` |
| M6 over the slices | a third of the tracks for the top | pass, top wires only in the free bands (69 of 2,520 band tracks used) | `make m6-reservation` |
| Trigger rate | one per 40 cycles | 40 cycles per copy | bench run `full` |
| Trigger latency | 9 cycles | 8 cycles | bench run `full` |
| Memory enables | none in an idle slice; none at idle but register reads and BIST | 0 in slices 1 to 3 (partial), 0 in all 11 macros (idle), on the RTL and on the routed netlists | `make sim-partial sim-idle sim-partial-netlist sim-idle-netlist` |
| Bench on the routed netlists | every run passes | 14 of 14 runs on release 1.2's netlists, 21 of 21 on the ECO's (`runs/netlist_bench.rst`) | `make sim-netlist eco1-sim-netlist` |
| Memory BIST on the final netlists | passes | passes on all 11 macros of the routed engine; a stuck bit fails it | `make bist-netlist bist-netlist-bad` |
| Static IR drop | slice 0.6%, top 1.8% at full load | passes at both levels (slice 0.32%, top 1.15%) | sign-off `ir` |
| IR drop at 1.25 x full load | 3% per rail, both levels; top share 1.8% | VDD 1.115% (slice 0.400 + top 0.715), VSS 1.180% (0.393 + 0.787) | `make ir-maps` (`runs/ir_maps_1.2.txt`) |
| Idle power | at most 15% of full | 7.2% (2.903 of 40.094 mW) | `make power-ratios` (`runs/power_ratios_1.2.txt`) |
| Partial power | at most 40% of full | 37.4% (15.012 mW) | `make power-ratios` |
| Hand-off read-back | every GDS, SPEF and SDC reads back | pass | `make handoff` |
| Mutants and coverage | bars of both levels | pass at both levels | sign-off `mutants`, `coverage` |

## ECO 1 (release 1.3)

The figures come from the release 1.3 run, `make signoff` of commit
`654b600` in one piece, and `signoff run --release` on its build
(`runs/release_1.3.rst`). Its ECO stage wrote the same database and DEF byte
for byte as the ECO 1 development run at commit `978e578`, whose report
copies are in `runs/` (`runs/eco1.rst`). The top keeps release 1.2's layout,
read again on the edited slice's abstract, and its GDS is merged anew with
the edited slice.

| Target | Specification | Release 1.2 | ECO 1 |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | slice 29, top 30 checks | `mir_slice_eco1` 30, `mir_top_eco1` 31 checks (`--release`, with `frozen`) |
| Setup and hold, slice | met in both modes | +22.7 ps SS, +6.6 ps FF | +21.8 ps SS, +6.9 ps FF |
| Setup and hold, top | met in both modes | +91.8 ps SS, +9.0 ps SS | +91.8 ps SS, +9.0 ps SS (+9.7 ps FF) |
| Flat timing | met at SS, TT and FF in both modes | func setup +22.67 ps, hold +6.64 ps; shift hold +8.75 ps SS | func setup +21.78 ps, hold +6.93 ps; shift hold +8.75 ps SS (`runs/flat_timing_eco1.txt`) |
| Slice insertion delay | at most 250 ps at SS | 129.3 to 202.7 ps | 129.2 to 203.0 ps (`runs/clock_report_eco1.txt`) |
| Slice register mean against the top's | within 30 ps | at most 28.2 ps | at most 27.7 ps |
| Slice utilization | 50% to 54% | 53.60% | 53.64% |
| Idle and partial power | at most 15% and 40% of full | 7.2%, 37.4% of 40.094 mW | 7.2%, 37.4% of 40.109 mW (`runs/power_ratios_eco1.txt`) |
| IR drop at 1.25 x full load | 3% per rail, top share 1.8% | VDD 1.115%, VSS 1.180% | VDD 1.116%, VSS 1.180% (`runs/ir_maps_eco1.txt`) |
| SLVT share | at most 25% | 3.72% | 3.76% |
| Views against flat timing | at most 5 ps optimistic | at most 2.58 ps | at most 2.65 ps |
| Memory enables, BIST, scan shift, four-state, M6, read-back, view check | pass | pass | pass on the patched RTL and the edited netlists (`runs/own_checks_eco1.txt`) |

The ECO's own targets, held by goals in `signoff/mir_slice_eco1.toml` and
`signoff/mir_top_eco1.toml`. The frozen figures leave fill and tap cells
out.

| ECO target | Bound | Slice | Top |
|---|---|---|---|
| Cells added, removed and resized | at most 2% of 27,358 (547) | 127 + 90 + 0 = 217 | 0 |
| Start cells moved | 0 | 0 | 0 |
| Nets rerouted | at most 3% of the slice's nets (830) | 360 | 0 |
| Setup slack | at most 5 ps below release 1.2 | +21.8 ps (at least +17.7) | +91.8 ps (at least +86.8) |
| Hold slack | at most 5 ps below release 1.2 | +6.9 ps (at least +1.6) | +9.0 ps (at least +4.0) |
| Flat setup and hold | at most 5 ps below release 1.2 | +21.78 and +6.93 ps (at least +17.67 and +1.64) | |

Sign-off takes at most twelve bench runs, and the design's list holds
release 1.2's twelve. The seven runs of ECO 1 therefore stand in the ECO
configurations as an extra bench, which counts for coverage and mutants
outside a release. `make eco1-sim` runs all 21 runs on the patched copy, and
the final netlist is proved equal to the patched RTL by sign-off `rtl`.
`make eco1-sim-netlist` runs all 21 on the ECO's netlists too.

## ECO 2 (release 1.4)

The figures come from the release 1.4 run, `make signoff` of commit
`419ebd5` in one piece (`runs/release_1.4.rst`), where all passed but the
top's scan shift, which ran out of time, and from that check run again with
the top's new time limit on the same databases. The slice is ECO 1's,
signed off again as `mir_slice_eco1` with the same figures as in release
1.3, so the rows below are the top's and the engine's.

| Target | Specification | Release 1.3 | Release 1.4 |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | `mir_top_eco1` 31 checks | SIGNOFF PASS on `mir_top_eco2`, 31 checks, and `mir_slice_eco1`, 30 checks, both `--release` |
| Setup and hold, top | met in both modes | +91.8 ps SS, +9.0 ps SS | +40.5 ps setup (SS), +11.7 ps hold (FF) |
| Flat timing | met at SS, TT and FF in both modes | func setup +21.78 ps, hold +6.93 ps; shift hold +8.75 ps SS | func setup +21.78 ps, hold +6.93 ps (FF); shift hold +25.03 ps SS |
| Slice register mean against the top's | within 30 ps at SS and FF (plan) | at most 27.7 ps | within 20.5 ps (slice 3 at FF, `runs/clock_report_eco2.txt`) |
| Outline, pins and ports | release 1.3's | | kept (sign-off `frozen`) |
| Hold buffers of the top | | 1,657 | 1,779 |
| SLVT share, engine | at most 25% | 3.76% | 3.79% of 125,848 placed cells |
| Idle and partial power | at most 15% and 40% of full | 7.2%, 37.4% of 40.109 mW | 7.2%, 37.4% of 40.117 mW (`runs/power_ratios_eco2.txt`) |
| IR drop at 1.25 x full load | 3% per rail, top share 1.8% | VDD 1.116%, VSS 1.180% | VDD 1.116% (slice 0.400 + top 0.716), VSS 1.180% (`runs/ir_maps_eco2.txt`) |
| Memory BIST on the final netlists | passes | passes | passes on all 11 macros; a stuck FIFO bit fails it |
| Bench on the routed netlists | every run passes | 21 of 21 | 26 of 26 (`make eco2-sim-netlist`); release 1.3's netlists fail the patched BIST run |
| Memory enables on the routed netlists | none in an idle slice; none at idle | 0 and 0 | 0 in slices 1 to 3 (partial), 0 in all 11 macros (idle) |
| Views against flat timing | at most 5 ps optimistic | at most 2.65 ps | at most 2.41 ps (`make handoff-timing`); both levels' models within 5 ps of their netlists, and the hand-off's files read back |

## RTL freeze

The RTL was frozen at commit `a48092d`. After the freeze an RTL change needs a
reason from a report, a review or a failing test.

## Changes after the freeze

- **Timing views (flow, commits `e5dcb55`, `10f7e09`, `2777832` and
  `ed4a22f`).** OpenSTA's `write_timing_model` leaves the 5% derates out of
  the setup and hold arcs, writes only the late clock-to-output arc, and
  counts a driving cell's delay into its input's arcs, whose single figures
  hold for one input edge. `flow/view_arcs.py` corrects each model, and each
  corner is written at zero load, at a fixed clock slew and without driving
  cells, in two sessions: hold arcs from an ideal input edge, setup arcs from
  an 80 ps edge (`flow/merge_models.py`). The views now read at most 2.33 ps
  more slack than flat timing on every boundary path, against 39.7 ps in
  release 1.0, and the top's own hold repair closed flat hold.
- **Top clock leaves (flow, commit `7722192`).** BUFx4 leaves drove up to 21
  header flops. The tree and global route stages now upsize slow leaf
  drivers to a slew target, and the top's clock slew fell from 64.9 to
  45.3 ps at TT on the development build and 44.4 ps in release 1.1
  (`runs/mir_top_clock_slew.rst`).
- **Top grid (flow, commit `cd6b00c`).** The core straps run 0.6 um further
  into the rows' halo around the macros, so the last row rail under each ring
  bank gets vias (`runs/ir_top_share.rst`).
- **Hand-off read-back and view checks.** Each GDS, SPEF and SDC is read
  back, and the slice's GDS no longer carries the DEF's placement blockages
  on layer 31/0. `make view-check` times each level's model against its
  routed netlist in a harness whose clock pins get the views' slew. `make
  signoff` runs the hand-off and these checks at its end. The top's data
  inputs get a capacitance range, the near-end sixth of the port net for
  early timing (commit `a64bf7a`), because a lumped load timed the
  integrator's driver late on the long event-input nets.
- **Resets in mid-traffic (bench).** `core_reset_copy` resets the core during
  a copy and checks that the receiver drops the cut copy at the next
  `mir_first` (review row DR15). `reg_reset_access` failed in the first
  release 1.1 run on a register reset of one `reg_clk` edge; the RTL now
  gates `reg_ack` with the synchronized reset and takes a request at its
  second edge (commit `d0bfde4`), and the run passes on the RTL in the
  second release run, with `make reg-reset-bad` showing its start count
  failing on a copy without the second change. The start count looks into
  the design in make's RTL build only (commit `5186a5d`).
- **Stream gate (RTL, commit `fc0ff6f`).** Every slice streams its snapshot
  for 33 cycles of each trigger. With the stream on the root clock, an idle
  slice's root reached 193 gates and stayed open 33 cycles in 40, and partial
  power was 40.5% of full (`runs/clean_signoff.rst`). The snapshot now has a
  gate of its own beside the root gate, and partial power fell to 38.2%, with
  each idle slice at 0.97 to 0.99 mW in `partial` against 1.34 to 1.38 mW.
  Review row DR20.
- **Slice gate tree (RTL, commit `b9b75a7`).** The trigger queue and the
  record read got branches of their own, and every flop is at most two gates
  deep. Review rows DR18 and DR19.
- **Slice slew (flow).** Repair at global route aims 20% under the slew and
  capacitance limits, slow clock leaves get a copy of their driver for each
  cluster of slow flops, and the ECO stage `5_4_eco` repairs the rest on the
  routed slice (`runs/mir_slice_eco.rst`). The slice's slew and clock slew now
  pass sign-off.
- **ECO stages.** The slice's stage extracts in a session of its own,
  retries a route that stops on a pin without access point, and reads the
  extracted wires before the constraints, so that its port budgets count
  from the register that sign-off picks (commit `a23d2a3`). On a real
  violation it then passed sign-off, where it had left -4.1 ps of setup
  (`runs/mir_slice_eco.rst`). The top's stage routes only what the edits
  need (`runs/mir_top_eco.rst`), and takes the core scan inputs 5 ps earlier
  for hold than the register that their budgets count from, with up to 8
  hold buffers an endpoint (`runs/flat_shift_hold.rst`). The margin was 25 ps
  in release 1.1 (commit `fb992d6`), while flat timing's shift sessions
  counted their budgets from other registers than sign-off's.
- **Slice scan enable (flow, commit `84bdc44`).** Global placement leaves
  the scan enable alone, and the placement stage buffers it with buffers up
  to BUFx6f: the placer's repair had given it 167 buffers of 70.6 um2, mostly
  BUFx24, and the slice's utilization fell from 54.16% to 53.60%
  (`runs/slice_scan_enable.rst`).
- **Top slew margin (flow, commit `ffd1546`).** The top's global route
  repairs slew a fifth under the limit, as the slice does, since one scan
  enable net missed the limit at FF once extracted with a tenth
  (`runs/mir_top_scan_enable_slew.rst`).
- **Slice ECO rounds (flow, commit `47f15c6`).** A second round extracts the
  first round's wires and repairs what is left, and routes only when it
  edits. The first round times its new clock leaves by estimate.
- **Top SRAM gates and slice pins (flow, commits `a93c9d6` and `317ff9f`).**
  Each ring bank's gate is moved up the tree until the bank clocks 40 ps
  ahead of the registers' mean, and each slice pin's delay buffers are chosen
  for the worse of SS and FF (`runs/mir_top_hold.rst`,
  `runs/release_1.2.rst`).
- **Chain stitching (flow).** The slice's chains are stitched one gated clock
  at a time, and regrouped at the tree stage so that the flops behind one
  leaf gate follow each other (commit `ea02d9e`).
- **Slice gate tree (flow, commits `1c8a51d` and `ea02d9e`).** The slice's tree
  is built to the clock gates alone (`flow/gate_tree.tcl`). Each leaf gate
  drives its registers with no tree below it, copied for each cluster of at
  most 32 registers within 40 um and placed at the cluster's centre. The
  root and stream gates sit beside the clock pin, the tree builder builds only
  the nets above the leaf gates, and the branches are balanced at the pin
  (`runs/clock_tree_rework.rst`, section "Gate tree").
- **Flat timing in shift (own check, commit `1c8a51d`).** The shift sessions
  take their port budgets' registers from the functional session, as
  sign-off does. OpenSTA passes no rising edge through the kit's clock gates
  with the test enable held at 1, so the shift sessions had counted only the
  184 ungated clock pins. The top ECO's scan input margin fell from 25 to 5 ps
  (`runs/flat_shift_hold.rst`).
- **Top clock tree (flow).** BUFx4 is the root buffer and delay cell, and
  each slice's clock pin is delayed until the slice pin's late arrival plus
  the slice's register mean meets the top registers' mean late arrival at
  SS, the clock report's terms (commits `8dd3533`, `8240756`). Slices 0 and
  2 missed the plan's 30 ps in the first release 1.1 run; in the second
  every slice is within 28.9 ps at SS and FF (`runs/clock_balance.rst`). The
  clock-slew repair at global route closes the incremental route around
  each round (commit `a23d2a3`), since an estimate inside it stopped the
  stage with EST-0104.
- **Hand-off.** `make handoff` builds and reads back the views of both levels,
  and `make bist-netlist` runs the memory BIST on the routed engine.
- The lane gates at the south pins were tried and dropped
  (`runs/top_lane_gates.rst`).

## Open items

The router's markers stand in `signoff/pending` with their figures and
cause. The first item is the release's, and the others are weaknesses that
no check fails on.

- `make signoff` in one piece has not passed on release 1.4. The run of
  `419ebd5` failed only the top's scan shift, on its time limit, which is
  now 1,200 s for the top; a run in one piece with that limit takes about
  4.5 hours and has not been made.
- The slice ECO stage passed sign-off on a real violation, but the router's
  checker reports markers on wires that the router wrote and passed: 394 on
  the routed slice of the release 1.2 run, all on kept nets, on a route that
  ended with 0 violations, and the same 394 in the release 1.3 and 1.4 runs.
  The same 394 appear when the check runs in the routing session right after
  the route, so no stage, write or read-back adds them
  (`runs/mir_slice_eco.rst`, `scripts/route_probe/`; the pending row starts
  with 'tool:').
- `make signoff` signs off release 1.4's two levels. Release 1.2's top is
  built in it only as the reference of the new top's frozen check, and
  neither it nor release 1.2's slice is signed off there. ECO 1's top stage
  (`make eco1-top-gds`, `flow/eco1/top_database.tcl`,
  `flow/eco1/stage_final.tcl`), its configuration `signoff/mir_top_eco1.toml`
  and its checks belong to release 1.3, whose top the new layout does not
  use. They stay in the tree, outside `make signoff` and CI. They ran in
  release 1.3's `make signoff` at `654b600`, where `signoff run --release`
  passed on `mir_slice`, `mir_top`, `mir_slice_eco1` and `mir_top_eco1`, and
  `make signoff-1.3` runs them.
- The bench's enable watch runs only in `make sim` and on the routed
  netlists, because sign-off's bench check refuses a `bind` into the design.
- The top's hold buffers fell from 1,918 to 1,657 in release 1.2 and are
  1,779 in release 1.4. Most of them meet the flow's 15 ps hold margin on
  paths that pass without it (`runs/mir_top_hold.rst`), and the trunk to the
  slice pins (211.0 to 215.0 ps at SS in release 1.4) was not shortened.
- The flow's own report stage times the core scan inputs' hold budget from
  another register than sign-off, and reads -6.5 ps of shift hold at SS at
  `scan_in[34]` and -4.4 ps at FF into slice 2's event inputs on the release
  1.4 top, where sign-off reads +25.2 ps and +11.7 ps. The top's ECO stage
  times the functional mode only.
- The balance stage (`runs/clock_balance.rst`) chooses chains on the
  extracted wires, but a new buffer's nets have no extracted wires until the
  final stage. On the release 1.4 top the routed balance came within 1.5 ps
  of the stage's figures. The stage stops the flow if no chain brings a slice
  within 25 ps, and its first buffer keeps its footprint, so a chain can
  grow at the pin but never lose its first buffer.
- The five bench runs of ECO 2 are an extra bench too, so at `--release`
  the BIST start's waiting branch rests on the model and these runs outside
  sign-off's coverage. The fault run `bist_fault` kills the mutant of a march
  without macro access only in make's build and the netlist benches, since
  sign-off's bench takes no bind into the macro models, and that mutant
  survives sign-off's draw.
- An event sampled at the edge where a slice's BIST starts is still taken,
  its record read falls in the first BIST cycle, and up to four record writes
  are dropped. The interface forbids events at a slice's BIST start, and the
  records read as zero after the run.
- The seven bench runs of ECO 1 are an extra bench of the ECO configurations,
  because sign-off takes twelve runs, so at `--release` its coverage and
  mutants rest on release 1.2's twelve runs, which reach none of the clear
  and hold branches. All 21 runs pass on the ECO's netlists
  (`make eco1-sim-netlist`), judged there by the model alone, since the
  clear watch reads the RTL's internal signals.
- The netlist bench was added after the release 1.3 run, so that run did not
  include it. Its runs on that run's build are in `runs/netlist_bench.rst`.
  Up to then the harness used the kit's flop models, which Verilator updates
  at once, so the bench's `full` run failed on the routed netlists with a
  trigger FIFO word read one slot early. The design was not at fault.
- The patched model takes a clear as one cut in the order of a slice's
  triggers, depth trigger first. Where both triggers of one event time are
  dropped beside a clear, it accepts the depth trigger's drop cleared and the
  latency trigger's counted, but flags the reverse split, which the
  interface's ordering rule also allows.
- Sign-off's default draw of mutants on the patched RTL passes, but the draw
  of seed 3 caught 24 of 30, below the bar of 26, with every survivor in code
  that release 1.2 already had (`runs/eco1.rst`).

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command (only its SIGNOFF PASS is signed off)
- OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
  KLayout
- the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, read at run time
- Debian's `rumur` for `make model` (installed by the target when missing)

## Building

Make `build/` a link to a folder with room, or let it be created. Each flow
stage saves a database and reruns only when the checksum of its inputs
changes.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench at both levels with coverage and mutants, for release 1.2 and for both ECOs on their patched copies, every bench run of both ECOs with the bad inputs of ECO 2, macro enable counts, slice through global placement, early sign-off of both levels, floorplan check |
| `make signoff` | Release 1.4 from a clean checkout to GDS and its sign-off: release 1.2's slice, ECO 1 on it, release 1.2's top (the reference of the new top's frozen outline, pins and ports), the new run of the top (`make eco2-new-top`), `signoff run --release` of `mir_slice_eco1` and `mir_top_eco2`, every own check of the release with its bad input, the hand-off (`make handoff`) and the bench on the routed netlists |
| `make signoff-1.3` | Releases 1.2 and 1.3 as they were signed off: both levels of release 1.2, their sign-off runs and own checks, the hand-off of release 1.2, then `make eco1-signoff` (ECO 1 on both levels, the hand-off of release 1.3). Outside `make signoff` and CI; it last ran in one piece at `654b600`, as `make signoff` |
| `make eco2-new-top` | The new run of the top on the patched netlist and ECO 1's slice views, into `build/mir_top_1.4`, with the clock balance stage between the route and the hold ECO |
| `make release-checks` | The top's sign-off run of release 1.4 and the own checks that read the new top, once its layout stands |
| `make eco2-sim` | All 26 bench runs on ECO 2's copy; `make eco2-sim-bad` runs its bench on release 1.3's RTL and expects six checks to fail, `make eco2-sim-fault-bad` the fault run on a march without macro access |
| `make eco1-source eco1-synth` | The patched copy of `rtl`, `macros`, `model` and `tb` in `build/eco1/source`, and its slice synthesis |
| `make eco1-layout` | The ECO stage on release 1.2's routed slice, its views and GDS, and the top's database and GDS on the edited slice |
| `make eco1-sim` | All 21 bench runs on the patched copy; `make eco1-sim-bad` runs the patched bench on the frozen RTL and expects five checks to fail |
| `make sim` | The testbench runs on the RTL with Verilator |
| `make model` | The Murphi models of the handshake and the depth pipelines |
| `make synth-slice synth-top` | Synthesis of both levels |
| `make slice-final slice-views` | Slice floorplan to GDS, and its views for the top (LEF, Liberty per corner, netlist, SPEF) |
| `make top-final` | Top floorplan to GDS on the slice's views |
| `make flat-timing power-ratios ir-maps clock-report m6-reservation utilization` | The own checks of the routed levels |
| `make handoff` | The hand-off views of release 1.4 (ECO 1's slice, ECO 2's top and the patched RTL) under `build/handoff/release_1.4/`, with a manifest, each file read back; `make handoff-1.3` and `make handoff-1.2` write the earlier releases'; `make handoff-timing` times the top on them against flat timing and fails beyond 5 ps of optimism |
| `make view-check` | Each level's timing model against its own routed netlist, port by port in a harness (the top's reads `build/handoff/`) |
| `make bist-netlist` | The memory BIST on the routed netlists of the whole engine, and `make bist-netlist-bad` with one stuck bit |
| `make sim-netlist` | Every bench run on the routed netlists of the whole engine, with the macro enable counts in the partial and idle runs (`make sim-partial-netlist sim-idle-netlist`); `make sim-netlist-bad` and `make enables-netlist-bad` |
| `make eco1-sim-netlist` | Every run of the patched bench on the ECO's netlists; `make eco1-sim-netlist-bad` runs it on release 1.2's and expects a clear run to fail |
| `make checks` | Four-state run, scan shift at both levels, SLVT share |
| `make cell-classes` | Each routed level's cells and area by the step that added them (tree, hold, repair, ports, taps) |

Each own check was run once on a bad input and failed as it should
(`runs/own_checks_bad.txt` for the checks of the routed levels).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the slice, the top and the shared wrappers |
| `macros/` | Behavioural models of the three SRAM macros |
| `tb/`, `model/` | Testbench, reference model and Murphi models |
| `constraints/` | SDC per level and mode |
| `flow/` | Synthesis and the OpenROAD flow of both levels, the ECO 1 stage (`flow/eco1/`) and the new run of the top for ECO 2 (`flow/top_eco2.mk`) |
| `eco/` | The patches of both ECOs on the frozen RTL, model and bench, and the make rules that apply them to a copy |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `scripts/` | The project's own checks |
| `doc/` | Plan, interface, design review, model checking, integration notes |
| `runs/` | Run table, run records, check reports and layout pictures |
| `tests/cases/` | Inputs that the project's own checks must reject |
