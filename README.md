# Okapi-MIR

Okapi-MIR is the congestion mirror engine of one pipe of a 64-port
shared-buffer switch. It follows the buffer manager's enqueue and dequeue
events for 256 queues, raises a trigger when a queue crosses a threshold, and
sends the replication engine a copy of every queue depth for each trigger. It
is built in ASAP7 at 850 MHz as four hardened `mir_slice` partitions around a
`mir_top` spine that holds the trigger FIFO, the snapshot ring and the stream
logic.

![Routed top](runs/mir_top_route.png)

The picture is the routed top of run `mir_top_lanes` (M1 to M7, the M8 and M9
supply straps left out), with the four slices as placed macros.

**Status: the clean-clone sign-off run of the current design is open and
its slice fails.** The last design that passed sign-off at both levels is the
RTL of commit `a48092d`, routed as runs `mir_slice_grid` and `mir_top_lanes`
(SIGNOFF PASS with 28 and 30 checks, `runs/mir_slice_signoff_final.txt` and
`runs/mir_top_lanes_signoff.txt`). Its partial-load power was 42.6% of full
against 40%. The RTL and the flow have changed since, for that figure and for
the plan's clock criteria (see [Changes after the freeze](#changes-after-the-freeze)).
`make signoff` from a clean clone of commit `9a8e7fa` routed the new slice and
gave SIGNOFF FAIL on it (`runs/mir_slice_signoff_clean.txt`): setup +6.4 ps
and hold +7.7 ps pass, but 37 to 63 data pins exceed the 320 ps slew limit,
8 clock pins exceed 60 ps, and the record moved. The top's part of that run
had not finished when this README was written. `signoff/pending` lists every
open item.

## Targets and results

The figures come from the runs named in the last column, recorded in `runs/`.
Rows marked *a48092d* are the signed-off design before the changes; the other
rows come from the working build of the current RTL and flow, at the stage
named. Timing is at SS (0.63 V, 100 C) and FF with 5% OCV and the SDC's
uncertainty. The SRAM views are typical only, so every figure that rests on
them is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells, slice | about 27,900 (plan) | 27,728 synthesized; 28,539 at global route | `make synth-slice`, clean clone of `829f7fb` |
| Cells, top | about 13,000 (plan) | 12,970 synthesized | `make synth-top` |
| Cells, engine | about 125,000 synthesized (plan) | 123,882 synthesized; 139,636 routed *a48092d* | `make cell-share` |
| Macros | 11 | 11 (2 per slice, 3 at the top) | `mir_top_lanes` |
| Setup and hold, slice | met in both modes | *a48092d* sign-off +18.6 ps SS, +5.8 ps FF; now -2.1 ps SS and +7.3 ps FF at global route | `mir_slice_grid`; `runs/runs.rst` |
| Setup and hold, top | met in both modes | *a48092d* sign-off +29.5 ps, +0.7 ps; top with slice pin delays +53.5 ps, +4.0 ps routed | `mir_top_lanes`; `runs/clock_tree_rework.rst` |
| Clock slew | 60 ps at TT | *a48092d* slice 58.7 ps, top 46.7 ps | sign-off |
| Flat timing across the hierarchy | met | *a48092d* setup +10.1 ps (SS), hold +0.5 ps (FF) | `make flat-timing`, `runs/flat_timing.txt` |
| SLVT share | at most 25% of cells | *a48092d* engine 2.11% | `make cell-share` |
| Slice insertion delay | at most 250 ps at SS (plan) | **328 to 391 ps** at the clock tree (open) | `runs/clock_tree_rework.rst` |
| Slice register mean against the top's | within 30 ps at SS and FF (plan) | -2.6 to +16.1 ps SS, -15.6 to -5.5 ps FF, routed top on the *a48092d* slice | `make clock-report`, `runs/clock_tree_rework.rst` |
| Slice utilization, final | 50% to 54% (plan) | **55.93%** at global route (open); *a48092d* 58.14% | `make utilization` |
| Slice hold buffers | (plan: listed) | 621 at the clock tree; *a48092d* 3,270 | `runs/clock_tree_rework.rst` |
| M6 over the slices | a third of the tracks for the top | *a48092d* 630 of 1,827 tracks free | `make m6-reservation`, `runs/m6_reservation.txt` |
| Trigger rate | one per 40 cycles | 40 cycles per copy | bench run `full` |
| Trigger latency | 9 cycles | 8 cycles | bench run `full` |
| Memory enables | none in an idle slice; none at idle but register reads and BIST | 0 in slices 1 to 3 (partial), 0 in all 11 macros (idle) | `make sim-partial sim-idle`, `make enables-bad` |
| Static IR drop | slice 0.6%, top 1.8% at full load | *a48092d* slice 0.304%/0.318%, top 1.259%/1.130% | sign-off |
| IR drop at 1.25 x full load | 3% per rail, both levels | *a48092d* VDD 1.933%, VSS 1.160% | `make ir-maps`, `runs/ir_maps.txt` |
| Idle power | at most 15% of full | *a48092d* 10.3% | `make power-ratios`, `runs/power_ratios.txt` |
| Partial power | at most 40% of full | *a48092d* **42.6%** (open) | `make power-ratios`, `runs/power_ratios.txt` |
| Mutants | 26 of 30, 14 of 20 | current RTL passes both levels' bars | `make ci` |
| Coverage | 90% lines and branches | current RTL passes both levels' bars | `make ci` |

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

- The clean-clone `make signoff` of the current flow. Its first start stopped
  after the slice's detailed route, at zero violations, because no stage had
  made the slice's report folder. Every stage now makes it.
- Partial-load power: 42.6% on `a48092d`, not yet measured on the current
  design.
- Slice insertion delay: 328 to 391 ps at SS against 250. About ten stages of
  30 to 40 ps lie between the clock pin and a flop, two of them in the small
  tree under each leaf gate.
- Slice utilization: 55.93% at global route against 54%.
- The top's hold ECO stage (`flow/mir_top/stage_eco.tcl`) swaps slew-limited
  drivers to their SLVT twins without rerouting. Its hold path, which adds
  buffers, ends in a detailed route that reroutes every net.
- The bench's enable watch runs only in `make sim`, because sign-off's bench
  check refuses a `bind` into the design, so sign-off's netlist runs do not
  count enables.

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
