# Okapi-MIR

Okapi-MIR is the congestion mirror engine of one pipe of a 64-port
shared-buffer switch. It follows the buffer manager's enqueue and dequeue
events for 256 queues, raises a trigger when a queue crosses a threshold, and
sends the replication engine a copy of every queue depth for each trigger. It
is built in ASAP7 at 850 MHz as four hardened `mir_slice` partitions around a
`mir_top` spine that holds the trigger FIFO, the snapshot ring and the stream
logic.

![Routed top](runs/mir_top_route.png)

The picture is the routed top of the clean-clone sign-off run of commit
`9a8e7fa` (M1 to M7, the M8 and M9 supply straps left out), with the four
slices as placed macros.

**Status: not signed off.** `make signoff` ran once in one piece from a
clean clone of commit `9a8e7fa` (`runs/clean_signoff.rst`). The top passes
every sign-off check but `levels`, which follows the slice. The slice gives
SIGNOFF FAIL on routed slew: 37 to 63 data pins over 320 ps and 8 clock pins
over 60 ps. Setup and hold pass at both levels and flat. Of the own checks,
partial power (40.5% of full against 40%), the slice's insertion delay and its
final utilization fail. The last design that passed sign-off at both levels is
the RTL of commit `a48092d` (runs `mir_slice_grid` and `mir_top_lanes`), with
partial power at 42.6%. `signoff/pending` lists every open item with its
figure and cause.

## Targets and results

The figures come from the clean-clone run of commit `9a8e7fa` unless the last
column names another run. Timing is at SS (0.63 V, 100 C) and FF with 5% OCV
and the SDC's uncertainty. The SRAM views are typical only, so every figure
that rests on them is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells, slice | about 27,900 (plan) | 27,728 synthesized, 28,541 routed (852 of them hold buffers) | `make cell-share` |
| Cells, top | about 13,000 (plan) | 12,970 synthesized, 16,715 routed | `make cell-share` |
| Cells, engine | about 125,000 synthesized (plan) | 123,882 synthesized, 130,879 routed | `make cell-share` |
| Macros | 11 | 11 (2 per slice, 3 at the top) | sign-off `macros` |
| Outline | slice at most 9,300 um2, height 1.47 to 1.53 times the width; top at most 53,000 um2 | slice 77.760 x 117.180 um (9,112 um2, 1.507), top 51,972 um2 | sign-off `goals` |
| Setup and hold, slice | met in both modes | +6.4 ps SS, +7.7 ps FF | slice sign-off |
| Setup and hold, top | met in both modes | +49.6 ps SS, +3.4 ps FF | top sign-off |
| Flat timing across the hierarchy | met | setup +16.2 ps (SS), hold +3.4 ps (FF), both modes | `make flat-timing`, `runs/flat_timing.txt` |
| Slew and capacitance, slice | Liberty limits | **37 to 63 pins over 320 ps**, worst 352 ps (open) | slice sign-off `electrical` |
| Clock slew | 60 ps at TT | top passes; **slice 76.4 ps on 8 pins** (open) | sign-off `clocks` |
| SLVT share | at most 25% of cells | engine 2.28% | `make cell-share` |
| Slice insertion delay | at most 250 ps at SS (plan) | **301 to 380 ps** (open) | `make clock-report`, `runs/clock_report.txt` |
| Slice register mean against the top's | within 30 ps at SS and FF (plan) | +6.0 to +29.2 ps SS, -10.4 to +3.6 ps FF | `make clock-report` |
| Slice utilization, final | 50% to 54% (plan) | **55.93%** (open); hold buffers 852, against 3,270 in `a48092d` | `make utilization`, `runs/clock_tree_rework.rst` |
| M6 over the slices | a third of the tracks for the top | 630 of 1,831 tracks free, top wires only in them | `make m6-reservation`, `runs/m6_reservation.txt` |
| Trigger rate | one per 40 cycles | 40 cycles per copy | bench run `full` |
| Trigger latency | 9 cycles | 8 cycles | bench run `full` |
| Memory enables | none in an idle slice; none at idle but register reads and BIST | 0 in slices 1 to 3 (partial), 0 in all 11 macros (idle) | `make sim-partial sim-idle`, `make enables-bad` |
| Static IR drop | slice 0.6%, top 1.8% at full load | passes at both levels | sign-off `ir` |
| IR drop at 1.25 x full load | 3% per rail, both levels | VDD 1.827% (slice 0.395 + top 1.432), VSS 1.194%; maps `runs/ir_*.png` | `make ir-maps`, `runs/ir_maps.txt` |
| Idle power | at most 15% of full | 7.8% (3.283 of 41.861 mW) | `make power-ratios`, `runs/power_ratios.txt` |
| Partial power | at most 40% of full | **40.5%** (16.956 mW, open) | `make power-ratios`, `runs/power_ratios.txt` |
| Mutants and coverage | bars of both levels | pass at both levels | sign-off `mutants`, `coverage` |

## RTL freeze

The RTL was frozen at commit `a48092d`. After the freeze an RTL change needs a
reason from a report, a review or a failing test.

## Changes after the freeze

- **Slice gate tree (RTL, commit `b9b75a7`).** The per-level power groups of
  the `a48092d` power run (`runs/power_groups_mir_top_lanes.txt`) showed each
  idle slice spending 1.30 mW in `partial` against 0.42 mW at idle, much of it
  on the root clock, which stays open for every snapshot stream. The trigger
  queue and the record read got branches of their own, and the leaf gates
  (depth words, shadow words, profile registers) hang on the root clock, so
  every flop is at most two gates deep. Review rows DR18 and DR19.
- **Chain stitching (flow).** The slice's chains are stitched one gated clock
  at a time, which cut the slice's hold buffers from 2,991 to 621 at the
  clock tree.
- **Top clock tree (flow).** BUFx4 is the root buffer and delay cell (90 in
  place of 138 BUFx12f), and each slice's clock pin is delayed until the
  slices' register mean meets the top's.
- **Own checks.** `make clock-report` judges the plan's insertion and balance
  criteria, `make utilization` the final slice utilization, and the bench
  counts every macro enable in `partial` and `idle`.
- The lane gates at the south pins were tried and dropped
  (`runs/top_lane_gates.rst`).

## Open items

- Partial-load power is 40.5% of full against 40%, 0.21 mW short. The idle
  slices' root clock stays open for every snapshot stream and now reaches 193
  leaf gates. A stream gate of its own beside the root gate would keep an idle
  slice's root shut, which changes the plan's gate tree and needs a review.
- The slice's routed slew: data pins behind long wires of strong buffers and
  one clock leaf over the limits. They need a repeater ECO on the routed slice,
  after which the top's `levels` check follows.
- The slice's insertion delay (301 to 380 ps at SS against 250) and final
  utilization (55.93% against 54%). Both come from the small trees that the
  tree builder puts under each of the 193 leaf gates.
- The power check's parasitics rule counts the clock tree's dummy loads, which
  drive no net, as drivers without parasitics.
- The top's hold ECO stage (`flow/mir_top/stage_eco.tcl`) swaps slew-limited
  drivers to their SLVT twins without rerouting. Its hold path, which adds
  buffers, ends in a detailed route that reroutes every net.
- The bench's enable watch runs only in `make sim`, because sign-off's bench
  check refuses a `bind` into the design, so sign-off's netlist runs do not
  count enables.
- Review row DR15 (a core reset during a copy) has no run.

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
| `make ci` | The test command: bench at both levels with coverage and mutants, macro enable counts, slice through global placement, early sign-off of both levels, floorplan check |
| `make signoff` | Both levels from synthesis to GDS, both sign-off runs and the own checks with their bad inputs |
| `make sim` | The testbench runs on the RTL with Verilator |
| `make model` | The Murphi models of the handshake and the depth pipelines |
| `make synth-slice synth-top` | Synthesis of both levels |
| `make slice-final slice-views` | Slice floorplan to GDS, and its views for the top (LEF, Liberty per corner, netlist, SPEF) |
| `make top-final` | Top floorplan to GDS on the slice's views |
| `make flat-timing power-ratios ir-maps clock-report m6-reservation utilization` | The own checks of the routed levels |
| `make checks` | Four-state run, scan shift at both levels, SLVT share |

Each own check was run once on a bad input and failed as it should
(`runs/own_checks_bad.txt` for the checks of the routed levels).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the slice, the top and the shared wrappers |
| `macros/` | Behavioural models of the three SRAM macros |
| `tb/`, `model/` | Testbench, reference model and Murphi models |
| `constraints/` | SDC per level and mode |
| `flow/` | Synthesis and the OpenROAD flow of both levels |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `scripts/` | The project's own checks |
| `doc/` | Plan, interface, design review, model checking, integration notes |
| `runs/` | Run table, run records, check reports and layout pictures |
| `tests/cases/` | Inputs that the project's own checks must reject |
