Bench runs on the routed netlists
=================================

``make sim-netlist`` runs every bench run on the routed netlists of the whole
engine (the top's ``6_final.v`` and four copies of the slice's view netlist),
built with Verilator from random flop values, and ``make eco1-sim-netlist``
runs the patched bench's 21 runs on the ECO's netlists. The partial and idle
runs count the macro enables as before (``make sim-partial-netlist
sim-idle-netlist``). The harness is ``scripts/enables_netlist/run.sh``, and
``scripts/bist_netlist/run.sh`` shares its cell models.

Cause of the failing ``full`` run
---------------------------------

Up to release 1.3 the harness built the kit's Verilog models of every cell.
The flops (``SDFHx1``) and clock gates (``ICGx1``, ``ICGx5``, ``ICGx8DC``)
there are table primitives, and Verilator 5.046 updates a sequential
table's output by a blocking assignment. A flop's new value is then visible
to logic that the simulator evaluates later in the same clock edge. The
trigger FIFO's macro model, which samples its read address on the edge, read
``mem[read_pointer + 1]``: at the FIFO's first read the RTL returned
``40400000002f183e`` and the netlist ``516763626def1d4a``, the word of the
next slot, not yet written, which decodes to the failing message (``slice 1
queue 10 latency, depth 7204637, ...``). The pointers, the count and the
slices' handshakes matched the RTL in every cycle before it. With the kit's
models, release 1.2's netlists failed 6 of the 14 runs at seed 1 (``full``,
``core_reset_copy``, ``backpressure``, ``overflow``, ``profiles``,
``coherence``), every one on a FIFO word; ``full`` failed at seeds 2 to 6
too, and from all zeros and all ones. A chain of three kit flops showed the
same: the second flop took the first one's new value in the same cycle.
Sign-off's ``gatesim`` builds its cells from Liberty, so it did not see this.
The design is not at fault.

``scripts/netlist_cells.v`` now models the four sequential cells that the
netlists use, a flop by a non-blocking assignment and a clock gate by a latch
that is open while the clock is low. The kit's combinational models stay. A
netlist with any other sequential cell stops the build, since its module is
then missing.

Runs on the release 1.3 build
-----------------------------

On the build of the release 1.3 run (``make signoff`` of ``654b600``), with
the harness of the commit that adds this record, seed 1 and builds of 2 jobs
(4 for ``make enables-netlist-bad``):

=========================== ======================= =======================
Runs                        Release 1.2's netlists  ECO 1's netlists
                            (``make sim-netlist``)  (``make eco1-sim-netlist``)
=========================== ======================= =======================
The 14 runs of release 1.2  14 pass                 14 pass
The 7 clear runs of ECO 1   not in its bench        7 pass
Memory BIST                 pass                    pass
Macro enables, partial      0                       0
Macro enables, idle         0                       0
=========================== ======================= =======================

A run took 5 to 154 s and each bench build 5 to 7 min. ``make -j4`` of all
these targets and their bad inputs took 22 min beside two sign-off runs.

The bad inputs failed as expected:

* ``make sim-netlist-bad`` holds bit 0 of the trigger FIFO's read address low
  in a copy of the top's netlist (``tests/cases/sim_netlist_bad.sed``), and
  ``full`` fails: ``BENCH FAIL: event time 3522 (4163157): trigger message
  slice 1 queue 62 depth, ... expected slice 1 queue 62 latency at event time
  3394``.
* ``make eco1-sim-netlist-bad`` runs the patched bench's ``clear_idle`` on
  release 1.2's netlists, whose counts do not clear: ``BENCH FAIL: event time
  8927 (10518970): slice 0 DROP_COUNT reads 560, expected 0``.
* ``make bist-netlist-bad`` on both: ``top BIST_STATUS 00000005 shows a
  failure or unused bits``.
* ``make enables-netlist-bad`` on release 1.2's netlists: ``ENABLES NETLIST
  FAIL: partial: the bench printed ENABLES FAIL``, and the same for idle.

Open
----

* The clear watch of the patched bench reads the RTL's internal signals and
  runs only on the RTL. On the netlists the clear runs are judged by the
  model's register reads and trigger messages alone.
* The Verilator release in which the table primitives changed was not
  looked for, and no other Verilator was tried.
* Each netlist run uses one seed. While the cause was looked for, release
  1.2's netlists passed all 14 runs at seeds 1 and 7 and from all ones, and
  ``full`` at seeds 2 to 6, and the ECO's netlists all 21 runs at seeds 1 and
  7, with the new models. No make target runs those seeds.
