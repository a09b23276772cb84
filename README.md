# Okapi-MIR

Okapi-MIR is the congestion mirror engine of one pipe of a 64-port
shared-buffer switch. It follows the buffer manager's enqueue and dequeue
events for 256 queues, raises a trigger when a queue crosses a threshold, and
sends the replication engine a copy of every queue depth for each trigger. It
is built in ASAP7 at 850 MHz as four hardened `mir_slice` partitions around a
`mir_top` spine that holds the trigger FIFO, the snapshot ring and the stream
logic.

![Routed top](runs/mir_top_route.png)

The picture is the routed top of the release run (M1 to M7, the M8 and M9
supply straps left out), with the four slices as placed macros.

**Release 1.0, commit `1ab0993`. Not signed off.** `make signoff` ran in one
piece from a fresh clone of commit `fc0ff6f`. `signoff run --release` and
`make handoff` then ran on that build at commit `1ab0993`, which changes only
`signoff/pending` and the slice's recorded wire length in `runs/signoff.csv`
(`runs/release_1.0.rst`). The slice gives SIGNOFF PASS in its release run.
The top gives SIGNOFF FAIL on `clocks` alone on 15 clock pins (64.9 ps
against 60 ps at TT). Partial power now meets its target (38.2% of full). Of
the own checks, flat hold misses by 1.72 ps at one endpoint, the top's share
of the IR drop misses by 0.002 points, and the plan's slice insertion delay
and utilization are not met. `signoff/pending` lists every open item with its
figure and cause.

## Targets and results

The figures come from the release run of commit `fc0ff6f` unless the last
column names another run. Timing is at SS (0.63 V, 100 C) and FF with 5% OCV
and the SDC's uncertainty. The SRAM views are typical only, so every figure
that rests on them is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells, slice | about 27,900 (plan) | 27,717 synthesized, 29,110 placed | slice sign-off |
| Cells, top | about 13,000 (plan) | 12,970 synthesized, 16,759 placed | top sign-off |
| Cells, engine | about 110,000 placed (specification) | 133,199 placed | `make cell-share` |
| Macros | 11 | 11 (2 per slice, 3 at the top) | sign-off `macros` |
| Outline | slice at most 9,300 um2, height 1.47 to 1.53 times the width; top at most 53,000 um2 | slice 77.760 x 117.180 um (9,112 um2, 1.507), top 210.600 x 246.780 um (51,972 um2) | sign-off `goals` |
| Setup and hold, slice | met in both modes | +24.4 ps SS, +8.4 ps FF | slice sign-off |
| Setup and hold, top | met in both modes | +70.4 ps SS, +8.7 ps FF | top sign-off |
| Flat timing across the hierarchy | met | setup +30.8 ps (SS); **hold -1.72 ps (SS) at one endpoint** (open) | `make flat-timing` |
| Slew and capacitance | Liberty limits | pass at both levels, slice worst 291.6 ps against 320 | sign-off `electrical` |
| Clock slew | 60 ps at TT | slice 45.4 ps; **top 64.9 ps on 15 pins** (open) | sign-off `clocks` |
| SLVT share | at most 25% of cells | engine 2.20% | `make cell-share` |
| Slice insertion delay | at most 250 ps at SS (plan) | **273 to 340 ps** (open) | `make clock-report` |
| Slice register mean against the top's | within 30 ps at SS and FF (plan) | pass | `make clock-report` |
| Slice utilization, final | 50% to 54% (plan) | **56.73%** (open) | `make utilization` |
| M6 over the slices | a third of the tracks for the top | pass, top wires only in the free bands | `make m6-reservation` |
| Trigger rate | one per 40 cycles | 40 cycles per copy | bench run `full` |
| Trigger latency | 9 cycles | 8 cycles | bench run `full` |
| Memory enables | none in an idle slice; none at idle but register reads and BIST | 0 in slices 1 to 3 (partial), 0 in all 11 macros (idle) | `make sim-partial sim-idle`, `make enables-bad` |
| Memory BIST on the final netlists | passes | passes on all 11 macros of the routed engine; a stuck bit fails it | `make bist-netlist bist-netlist-bad` |
| Static IR drop | slice 0.6%, top 1.8% at full load | passes at both levels (slice 0.37%, top 1.49%) | sign-off `ir` |
| IR drop at 1.25 x full load | 3% per rail, both levels | VDD 2.267% (slice 0.465 + **top 1.802** against its 1.8 share), VSS 1.142% | `make ir-maps` |
| Idle power | at most 15% of full | 8.3% (3.352 of 40.611 mW) | `make power-ratios` |
| Partial power | at most 40% of full | 38.2% (15.526 mW) | `make power-ratios` |
| Mutants and coverage | bars of both levels | pass at both levels | sign-off `mutants`, `coverage` |

## RTL freeze

The RTL was frozen at commit `a48092d`. After the freeze an RTL change needs a
reason from a report, a review or a failing test.

## Changes after the freeze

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
- **ECO stages.** The slice's stage extracts in a session of its own and
  retries a route that stops on a pin without access point. The top's stage
  routes only what the edits need (`runs/mir_top_eco.rst`).
- **Chain stitching (flow).** The slice's chains are stitched one gated clock
  at a time.
- **Top clock tree (flow).** BUFx4 is the root buffer and delay cell, and
  each slice's clock pin is delayed until the slices' register mean meets the
  top's.
- **Hand-off.** `make handoff` builds and reads back the views of both levels,
  and `make bist-netlist` runs the memory BIST on the routed engine.
- The lane gates at the south pins were tried and dropped
  (`runs/top_lane_gates.rst`).

## Open items

- The top's clock slew is 64.9 ps against 60 ps at TT on 15 pins of one leaf
  (`u_header.gen_entry[12]`). The top's ECO stage does not yet split clock
  leaves as the slice's does.
- Flat hold misses by 1.72 ps at SS at `u_trig_arb.gen_slice[0].slot0[14]_reg/D`,
  from slice 0's `trig_data[15]`. The top's run on the slice's views reads
  +21.2 ps at SS there, so the views are optimistic on this path. It needs a
  hold buffer by ECO on the routed top.
- The top's own VDD drop at 1.25 times full load is 1.802% against its 1.8%
  share. The engine's total passes.
- The slice's insertion delay (273 to 340 ps at SS against 250) and final
  utilization (56.73% against 54%).
- The slice's ECO route reroutes about 1,000 nets that it did not touch, and
  after it setup missed by 4.1 ps (`runs/mir_slice_eco.rst`). The top's way of
  taking the clock nets' non-default rules off during the route was not tried
  on the slice.
- The power check's bad input for its parasitics rule zeroes the count of
  floating drivers, which no longer fails on a build where every pin is
  annotated (`make power-ratios-bad` fails in the release run).
- The hand-off's timing views read 12 to 33 ps more slack than flat timing on
  boundary paths (`runs/handoff_timing.txt`), and the top's Liberty model
  gives the slice's clock pin arrival, not the register arrival.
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
| `make handoff` | The hand-off views of both levels under `build/handoff/`, with a manifest, read back once; `make handoff-timing` times the top on them against flat timing |
| `make bist-netlist` | The memory BIST on the routed netlists of the whole engine, and `make bist-netlist-bad` with one stuck bit |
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
