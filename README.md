# Okapi-MIR

Okapi-MIR is the congestion mirror engine of one pipe of a 64-port
shared-buffer switch. It follows the buffer manager's enqueue and dequeue
events for 256 queues, raises a trigger when a queue crosses a threshold, and
sends the replication engine a copy of every queue depth for each trigger. It
is built in ASAP7 at 850 MHz as four hardened `mir_slice` partitions around a
`mir_top` spine that holds the trigger FIFO, the snapshot ring and the stream
logic.

![Routed top](runs/mir_top_units.png)

The picture is the routed top of a development build of commit `7722192`
(`build/mir_top/6_final.odb`, see `runs/release_1.1.rst`), drawn by
`make top-route-picture`. The spine's standard cells are shaded by unit, the
slices and SRAMs are outlined macros, and the pin groups are ticks at the die
edge. `runs/mir_slice_units.png` shows the routed slice of the same build.

**Release 1.0, commit `1ab0993`. Not signed off.** `make signoff` ran in one
piece from a fresh clone of commit `fc0ff6f`, and `signoff run --release` and
`make handoff` then ran on that build (`runs/release_1.0.rst`). The slice gave
SIGNOFF PASS and the top SIGNOFF FAIL on `clocks` alone (64.9 ps against 60 ps
at TT on 15 pins).

**Release 1.1 is not finished.** Its `make signoff` started from a fresh clone
of commit `fe5b436` and had not finished when this work was handed in. Its
slice gave SIGNOFF PASS (28 checks), with the new ECO route rerouting no kept
net. Later commits fixed the IR share and the timing views further
(`runs/release_1.1.rst`). The fixes since release 1.0 were measured on a
development build and are listed below. `signoff/pending` lists every open
item with its figure and cause.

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
| Flat timing across the hierarchy | met at SS, TT and FF in both modes | setup +31.3 ps (SS), hold +6.0 ps (FF), no hold exception; release 1.0 missed hold by 1.72 ps | `make flat-timing`, development build (`runs/flat_timing_development.txt`) |
| Slew and capacitance | Liberty limits | pass at both levels, slice worst 291.6 ps against 320 | sign-off `electrical` |
| Clock slew | 60 ps at TT | slice 45.4 ps; top 45.3 ps (release 1.0: 64.9 ps on 15 pins) | sign-off `clocks`; top on the development build |
| SLVT share | at most 25% of cells | engine 2.20% | `make cell-share` |
| Slice insertion delay | at most 250 ps at SS (plan) | **273 to 340 ps** (open) | `make clock-report` |
| Slice register mean against the top's | within 30 ps at SS and FF (plan) | pass | `make clock-report` |
| Slice utilization, final | 50% to 54% (plan) | **56.73%** (open) | `make utilization` |
| M6 over the slices | a third of the tracks for the top | pass, top wires only in the free bands | `make m6-reservation` |
| Trigger rate | one per 40 cycles | 40 cycles per copy | bench run `full` |
| Trigger latency | 9 cycles | 8 cycles | bench run `full` |
| Memory enables | none in an idle slice; none at idle but register reads and BIST | 0 in slices 1 to 3 (partial), 0 in all 11 macros (idle), on the RTL and on the routed netlists | `make sim-partial sim-idle`, `make sim-partial-netlist sim-idle-netlist` (development build) |
| Memory BIST on the final netlists | passes | passes on all 11 macros of the routed engine; a stuck bit fails it | `make bist-netlist bist-netlist-bad` |
| Static IR drop | slice 0.6%, top 1.8% at full load | passes at both levels (slice 0.37%, top 1.49%) | sign-off `ir` |
| IR drop at 1.25 x full load | 3% per rail, both levels; top share 1.8% | VDD 1.174% (slice 0.464 + top 0.710), VSS 1.142%; release 1.0 read a top share of 1.802% | `make ir-maps`, development build (`runs/ir_top_share.rst`) |
| Idle power | at most 15% of full | 8.3% (3.352 of 40.611 mW) | `make power-ratios` |
| Partial power | at most 40% of full | 38.2% (15.526 mW) | `make power-ratios` |
| Timing models against their netlists | at most 5 ps optimistic on any port (hand-off rule) | slice at most 3.1 ps (hold, SS); top not yet measured | `make view-check-slice`, development build |
| Mutants and coverage | bars of both levels | pass at both levels | sign-off `mutants`, `coverage` |

## RTL freeze

The RTL was frozen at commit `a48092d`. After the freeze an RTL change needs a
reason from a report, a review or a failing test.

## Changes after the freeze

- **Timing views (flow, commits `e5dcb55` and `10f7e09`).** OpenSTA's
  `write_timing_model` leaves the 5% derates out of the setup and hold arcs
  and writes only the late clock-to-output arc, which the parent also used
  for hold. `flow/view_arcs.py` now corrects each model, and the models are
  written at zero load with a fixed clock slew. The top's own hold repair
  then fixed the flat hold miss, and the slice's model reads at most 3.1 ps
  optimistic against its netlist (`make view-check-slice`).
- **Top clock leaves (flow, commit `7722192`).** BUFx4 leaves drove up to 21
  header flops. The tree and global route stages now upsize slow leaf
  drivers to a slew target, and the top's clock slew fell from 64.9 to
  45.3 ps at TT (`runs/mir_top_clock_slew.rst`).
- **Top grid (flow, commit `cd6b00c`).** The core straps run 0.6 um further
  into the rows' halo around the macros, so the last row rail under each ring
  bank gets vias (`runs/ir_top_share.rst`).
- **Hand-off read-back.** Each GDS, SPEF and SDC is read back, and the slice's
  GDS no longer carries the DEF's placement blockages on layer 31/0.
- **Resets in mid-traffic (bench).** `core_reset_copy` resets the core during
  a copy and checks that the receiver drops the cut copy at the next
  `mir_first` (review row DR15). `reg_reset_access` is a listed miss.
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

- Release 1.1 has not run to its end. The next release run must be a fresh
  clone of the current commit, since the IR share, the views' load and clock
  slew and the slice's GDS layers changed after `fe5b436`.
- The top's own VDD drop at 1.25 times full load was 1.802% against its 1.8%
  share in release 1.0, on one row rail under the ring banks that had vias
  only in the gap between them. With the grid of commit `cd6b00c` the
  development build read 0.710% (`runs/ir_top_share.rst`). No release build
  has that grid yet.
- The slice's insertion delay (273 to 340 ps at SS against 250) and final
  utilization (56.73% against 54%) are left for the next release.
- The slice's ECO route now reroutes no kept net on the database where it
  was tried, which had no real violation (`runs/mir_slice_eco.rst`). The run
  on a real violation is still to come.
- The top's timing model has not passed the port-by-port check. Its
  `rst_n` and `reg_rst_n` bounds (`set_max_delay -ignore_clock_latency`)
  cannot be carried by a model, and its input hold read up to 29 ps
  optimistic at SS on a model written before the zero-load change.
- `make handoff-timing` has not run on views written with the zero-load and
  clock-slew changes. On the development build, flat timing and the top on
  the earlier views differed by up to 6.6 ps on hold into slice 2 at SS.
- `reg_reset_access` fails on register resets of one `reg_clk` edge, where
  `reg_ack` is still high in the first cycle after the reset. The interface
  now asks for two edges. Whether the RTL should accept one is open.
- The bench's enable watch runs only in `make sim` and on the routed
  netlists, because sign-off's bench check refuses a `bind` into the design.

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
| `make handoff` | The hand-off views of both levels under `build/handoff/`, with a manifest, each file read back; `make handoff-timing` times the top on them against flat timing and fails beyond 5 ps of optimism |
| `make view-check` | Each level's timing model against its own routed netlist, port by port in a harness (the top's reads `build/handoff/`) |
| `make bist-netlist` | The memory BIST on the routed netlists of the whole engine, and `make bist-netlist-bad` with one stuck bit |
| `make sim-partial-netlist sim-idle-netlist` | The macro enable counts on the routed netlists, and `make enables-netlist-bad` |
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
