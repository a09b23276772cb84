Okapi-MIR plan
==============

Okapi-MIR is the congestion mirror engine of one pipe of a 64-port switch whose
ports share one buffer. It follows the buffer manager's enqueue and dequeue
events for the 256 queues of the pipe's 16 ports, raises a trigger when a queue
crosses a threshold, and sends the replication engine a copy of all 256 queue
depths for each trigger. It runs at 850 MHz in ASAP7 and is built as four
hardened slices around a central spine that holds the top logic and three
SRAMs.

What you see at the ports and the registers is specified in the Okapi-MIR
interface, and this page does not repeat it. This page describes how the
engine is built and derives its main sizes and margins. The targets are those
of the customer's requirements (Okapi-MIR: block implementation
specification) and are never relaxed. The names, the pipeline and the first
floorplan follow the Okapi-MIR architecture. Where a figure is recomputed here
with a different result, the text says so.

The area, delay and power figures on this page are the plan's estimates,
unless a run is named. The measured figures of the routed levels are recorded
under ``runs/``, and where they differ the run record says so.


The engine and its levels
-------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (planned)
     - Macros
     - Sign-off configuration
   * - Slice
     - ``mir_slice``
     - ``u_slice0`` to ``u_slice3``
     - about 27,900 each (27,873 synthesized at 8 profiles, first
       estimated at 24,000 for 16)
     - 2 x ``fakeregfile_64x64``
     - ``signoff/mir_slice.toml``
   * - Top
     - ``mir_top``
     - one, the engine
     - about 13,000 outside the slices (12,970 synthesized, first estimated
       at 14,000)
     - ``fakeregfile_128x64``, 2 x ``fakeram_256x128``
     - ``signoff/mir_top.toml``

The engine holds about 125,000 cells as synthesized (4 x 27,873 + 12,970 =
124,462) and 11 macros. The block implementation specification estimated about
110,000 cells as placed. Layout adds the clock trees and the hold buffers, and
the routed engine has 139,636 cells (``make cell-share`` on runs
``mir_slice_grid`` and ``mir_top_lanes``). Slice s tracks global queues 64s to
64s+63, which are the 16 classes of ports 4s to 4s+3. The four slices share one
netlist and one layout. A slice learns its number from its ``slice_id`` input,
which the top ties to a constant. The number sets the stagger of the snapshot
stream of the slice and appears in its STATUS register.

The number of threshold profiles per slice is the parameter ``NUM_PROFILES``.
The plan set it at 16, and the accepted range is 8 to 20. It moves the slice
size more than anything else (about 280 to 450 cells a profile, see `Cell
budget`_), so it was set once from the first synthesis count and is now held
at 8. The first synthesis gave 30,268 cells at 16 profiles and 27,873 at 8, so
8 comes nearest the first estimate of 24,000. The planned sizes now follow the
synthesized counts. Most of the excess is in the depth file, which takes 16,816
cells against 7,400 estimated, most of them in its three 64-entry read ports.

Each configuration includes its locked limits file,
``signoff/mir_slice.limits.toml`` or ``signoff/mir_top.limits.toml``. The slice
has a separate design description, ``designs/mir_slice.json``, and is tested
where it stands by the top's testbench (instance ``dut.u_slice0``).


Slice pipeline
--------------

A slice has two pipelines, one for enqueues and one for dequeues, and each owns
one 1R1W 64 x 64 bank for its side of the queue records. The record layouts are
in the Okapi-MIR interface (section Records). A flop copy of the 64 byte depths
(64 x 24 bits, the depth file) is the coherent depth that both pipelines read
and write, and it feeds the snapshots.

Edge t is the rising edge at which the event is sampled at the slice pin,
so its event time is t.

.. list-table::
   :header-rows: 1
   :widths: 8 8 42 42

   * - Stage
     - Ends at edge
     - Enqueue pipeline
     - Dequeue pipeline
   * - C0
     - t
     - Event registered at the pin on the free-running clock
     - Same
   * - C1
     - t+1
     - Root and branch gates open. Bank read address, depth and profile
       select registered.
     - Same
   * - C2
     - t+2
     - Bank word registered. Queue id compared with the events in C3 and C4
       and with the write history, and the match bits registered. Profile
       levels registered.
     - Same
   * - C3
     - t+3
     - Byte count forwarded and the length added. Merged depth written to the
       depth file.
     - Same, with the length subtracted from the depth
   * - C4
     - t+4
     - Depth hysteresis and threshold compare. Record written to the bank.
     - Latency hysteresis and threshold compare. Record written to the bank.
   * - C5
     - t+5
     - Trigger written into the trigger queue of the slice and driven on
       ``trig_valid``
     - Same queue

Record forwarding
~~~~~~~~~~~~~~~~~

The bank read is taken at the end of C1 and the record written at the end of
C4, and a read on the same edge as a write to that word returns the old word.
A read therefore misses the writes of up to three older events of the same
pipeline. Each pipeline keeps the records of its last two writes with their
queue ids, beside the record being written in C4, and selects the newest match
in place of the bank word. The queue ids are compared in C2 and only the match
bits reach C3, which keeps the compare out of the critical C3 step. The byte
count is forwarded in C3. The hysteresis state and the trigger count are
forwarded in C4, because the newest of them is decided in the C4 of the event
just ahead.

Merged depth update
~~~~~~~~~~~~~~~~~~~

The depth file takes one update per queue per cycle. When the enqueue and the
dequeue in C3 name the same queue, both pipelines compute the same three-input
sum ``depth + Le - Ld``, saturated at zero, and one write is made. Otherwise
each pipeline writes the queue of its event. The depth read is taken in C1, so
it misses the writes of the two edges before C3. The write of the older edge is
taken from the depth file in C2, and the write of the newer edge is bypassed in
C3 from the registered write data. Both pipelines bypass from the merged write
data and not from their separate partial results, so a queue that takes an
enqueue and a dequeue in neighbouring cycles ends with the right depth.

Hysteresis and triggers
~~~~~~~~~~~~~~~~~~~~~~~

A depth trigger is decided on an enqueue and a latency trigger on a dequeue,
with the rules of the Okapi-MIR interface (section Thresholds). The depth
state re-arms when the depth before an enqueue is at or below the off level.
Between two enqueues of a queue only dequeues change its depth, so the depth
before the later enqueue is the lowest value reached, and no re-arm is missed.
A threshold profile holds on and off levels for depth (24 bits) and latency
(20 bits). The profiles and the per-queue profile selects (64 x 5 bits) are
flops written through the configuration port.

The trigger queue holds four messages. Its order and its drops follow the
Okapi-MIR interface (section Trigger queue).

Snapshot stream
~~~~~~~~~~~~~~~

On ``snap_req`` the slice copies bits 23:8 of its 64 depths into a 1,024-bit
shadow and then sends it on ``snap_data``, 32 bits per cycle for 32 cycles in
queue order. A word counter selects the word, so the shadow flops switch only
on the copy edge. The stream starts ``slice_id`` cycles later in slice s than
in slice 0. The exact cycles are in the Okapi-MIR interface (section Slice
ports).

Record reads
~~~~~~~~~~~~

A bank record is read indirectly through RECORD_SELECT, so that a busy bank
cannot hold the register port. When the read is served is given in the
Okapi-MIR interface (section Records). Inside the slice the read travels down
the pipeline like an event of length zero that raises no trigger. The other
slice registers answer on the configuration port with the timing given in the
Okapi-MIR interface (section Slice ports).


Top
---

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Unit
     - Function
   * - ``reg_port``
     - Register-clock side of the handshake, the synchronizers in both
       directions, and the return of read data
   * - ``cfg_hub``
     - Core-side decode of the top registers, and one outstanding access to a
       slice's configuration port
   * - ``trig_arb``
     - Two-entry buffer per slice for the trigger inputs, round-robin grant,
       slice number in bits 63:62, and a bypass of the FIFO when it is empty
       and capture is idle
   * - ``trig_fifo``
     - 128 x 64 trigger FIFO on ``fakeregfile_128x64``
   * - ``capture``
     - Takes the next trigger when a ring slot is free, sends ``snap_req``,
       and writes one 128-bit ring word per cycle for 32 cycles
   * - ``ring``
     - Two ``fakeram_256x128`` banks of eight copies each, used in turn. A
       capture has priority on its bank, because ``snap_data`` cannot pause.
   * - ``header``
     - 16 entries of 112 bits (trigger message and 48-bit capture timestamp),
       one per ring slot, each behind a separate clock gate
   * - ``emit``
     - Header beat, then 16 depth beats of two ring words each, with a skid
       buffer at the stream port
   * - ``timebase``
     - 48-bit event-time counter
   * - ``mbist``
     - March C- on the FIFO and the two ring banks, run and read through
       registers

Trigger latency
~~~~~~~~~~~~~~~

A trigger must reach ``capture`` within nine cycles of the slice port when
nothing contends. The design takes eight. The count starts at edge t, where
the event is sampled at the slice pin.

========= ==================================================================
Edge      Step
========= ==================================================================
t to t+4  C0 to C4 in the slice, as above. The trigger is decided in C4.
t+5       The trigger enters the trigger queue, whose head drives
          ``trig_valid`` in the next cycle
t+6       The word is transferred into the spine's two-entry buffer, because
          ``trig_ready`` was high in the cycle before
t+7       ``trig_arb`` grants it and registers it in the bypass register
t+8       ``capture`` takes it, and the capture timestamp is t+8
========= ==================================================================

The gated slice adds no cycle. The root and branch gates open in C1 from the
valid registered in C0, so the first event after a long idle gap reaches
``capture`` at t+8 as well.

Capture and ring schedule
~~~~~~~~~~~~~~~~~~~~~~~~~

A copy occupies ``capture`` for 40 phases. Phase p is the cycle after edge
T+p, where T is the edge at which the trigger is taken and also its capture
timestamp. In the table s is the slice number and k a shadow word.

============= ===============================================================
Phase         Step
============= ===============================================================
(edge T)      Trigger taken, header entry written with timestamp T
0             ``snap_req`` registered at the end of the phase
1             ``snap_req`` high at the slice pins, sampled at edge T+2 (E)
2             Shadow copied at edge T+3 (E+1)
4+s+k         Slice s drives word k (k = 0 to 31)
5+s+k         The spine holds word k in the stream register of slice s
8+s+4g        Words 4g to 4g+3 of slice s are complete (g = 0 to 7) and
              form one ring word, written at the end of the phase
39            Last ring write, and the next trigger may be taken at its end
============= ===============================================================

The shadow copy at edge T+3 contains the depth writes of edges up to T+2. A
depth is written in C3, at edge e+3 for an event at event time e, so the copy
holds all events before T and none at or after it, as the interface
requires.

Because s + 4g takes each value from 0 to 31 once, one ring word
completes in each of phases 8 to 39 and the bank takes 32 writes in 32
consecutive cycles. A ring word holds eight consecutive queues of one slice, so
a depth beat of 16 queues is two consecutive ring words and emission reads
each word once.

The rate follows from the phase table. A new copy starts at the end of phase
39, so one trigger is taken every 40 cycles while triggers wait, which meets
the target of 40 with no spare cycle. The slices themselves would allow 38.
Slice 3 drives its last word in phase 38, the interface lets the next
``snap_req`` arrive once that stream has ended, and so the next request could
be sampled at the end of phase 39 instead of phase 41. If a later change costs
a cycle in this loop, take the next trigger in phase 37 rather than let the
rate exceed 40.

Emission of copy n starts when its last ring word is written. It sends the
header beat from the header store and then reads 32 ring words, one per cycle,
sending a beat after each odd word, so a copy is on the stream for 33 of each
40 cycles. Copy n+1 captures into the other bank meanwhile, and copy n+2 comes
back to the first bank 48 cycles after emission of copy n started. Each bank is
therefore busy 64 of each 80 cycles (32 writes and 32 reads), and a stall of
``mir_ready`` of more than 16 cycles lets a capture meet an emission in
one bank. The capture then wins and the emission waits. What happens when the
ring and the FIFO are full is given in the Okapi-MIR interface (section Mirror
copies).


Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Words x bits
     - Size (um)
     - Area (um2)
     - Power at full rate
     - Use
   * - ``u_slice*/u_enq_bank``
     - ``fakeregfile_64x64``
     - 64 x 64, 1R1W
     - 8.36 x 28.0
     - 234.1
     - 1.2 mW
     - Enqueue-side records
   * - ``u_slice*/u_deq_bank``
     - ``fakeregfile_64x64``
     - 64 x 64, 1R1W
     - 8.36 x 28.0
     - 234.1
     - 1.2 mW
     - Dequeue-side records
   * - ``u_trig_fifo``
     - ``fakeregfile_128x64``
     - 128 x 64, 1R1W
     - 8.36 x 33.6
     - 280.9
     - 1.2 mW
     - Trigger FIFO
   * - ``u_ring0``, ``u_ring1``
     - ``fakeram_256x128``
     - 256 x 128, single port
     - 16.72 x 84.0
     - 1,404.5
     - 2.5 mW
     - Snapshot ring

That is eight macros in the slices and three in the spine, 11 in all, with 15.8
mW at full rate. The macros block M1 to M4, and all their pins are on one long
edge on M4. Each sits behind a wrapper that holds its BIST multiplexer. The
register files run on the branch clock of their pipeline, and the ring wrappers
gate the RAM's clock with its enable. Each enable is gated by a valid, so that
no enable is asserted in an idle slice, and none at all at idle except for
register reads and BIST.

The kit ships LEF and Liberty for these macros, but its behavioural models of
the register files have the wrong ports, so the project's models are in
``macros/``. The Liberty views are typical only. Their timing is therefore
derated by 10% (early and late) at all corners, and any timing, power or IR
figure that rests on them is marked as an estimate. At the typical
corner the register files and the RAM give 218 ps from clock to output and ask
50 ps of setup, so 240 ps and 55 ps after the derate.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Port
     - Mode ``func``
     - Mode ``shift``
   * - ``core_clk``
     - ``clk``
     - 1176 ps (850.3 MHz)
     - 10 ns
   * - ``reg_clk``
     - ``reg_clk``
     - 5.0 ns, asynchronous to ``core_clk``
     - 10 ns

Setup uncertainty is 35 ps and hold uncertainty 8 ps on both clocks in both
modes. Timing is closed at SS (0.63 V, 100 C) with 5% on-chip variation on
cells and nets, and hold is also closed at FF. Each level has one SDC per mode
under ``constraints/``. In ``func``, ``test_mode`` and ``scan_en`` are held at
0 by case analysis, and in ``shift`` both are held at 1. Capture with
``scan_en`` low in test mode is not a timed mode. The slice has only
``core_clk``. The register clock ends in the ``reg_port`` unit of the top, and
the two clocks meet only through the handshake described below.

Reset path and event time
~~~~~~~~~~~~~~~~~~~~~~~~~

ASAP7 has no scan flop with an asynchronous reset, so all resets in the RTL are
synchronous and the clocks must run during a reset. ``rst_n`` and ``reg_rst_n``
are asynchronous active-low inputs, each sampled by a two-stage synchronizer on
the clock of its domain. The core reset then passes a register that stretches
it to at least four cycles, because the gated flops need the reset to reach
them through their clock gates (see `Clock gating`_). That register drives the
``rst_n`` port of each slice, where it is registered again at the pin.

The event time of the Okapi-MIR interface (section Event time) follows from this
path. Count the rising edges of ``clk`` after ``rst_n`` rises.

======== ================================================================
Edge     What happens
======== ================================================================
1        The first synchronizer stage samples ``rst_n`` high
2        The second stage goes high
3        The top's reset register goes high, and the top leaves reset
4        Each slice's port register samples its ``rst_n`` high
5        The first events are sampled by the slices (event time 0)
======== ================================================================

Edge k therefore has event time k - 5. The timebase counts on the same scale,
so you can compare a capture timestamp with the event times that your
testbench drives.

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

What each reset clears, and what you see at the ports during and after it,
is given in the Okapi-MIR interface (section Resets). This section describes
how the design meets it.

A core reset clears the record valid bits, and the bank contents are not
swept. A record whose valid bit is clear reads as all zero, so the slices take
events from the first cycle after the reset. The core side of the register
port clears its acknowledge and read data only while its synchronized request
is low, so a core reset does not cut the handshake. The threshold on-levels
reset to all ones, which disables them, so a core reset raises no false
trigger and leaves no queue fired.

A register reset clears only the register-clock side of the handshake. An
access in flight is abandoned, and a write that the core side had already
performed stays. After a register reset the register side treats the
acknowledge as high until its synchronizer has seen the core side's
acknowledge low. This keeps an abandoned access that the core side completes
late from being taken for the next one.


Clock gating
------------

Each slice has a root clock gate and a stream gate at its clock entry, and
branch gates below the root. The input port registers sit on the free-running
clock beside the root gate.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Gate
     - Clocks
     - Enable (each ORed with the registered reset)
   * - Root
     - All branch gates, and the gates of single depth words and profile
       registers
     - OR of the branch enables
   * - Stream
     - The gates of the shadow words, and the snapshot counter and output
       register
     - Registered ``snap_req``, or the snapshot waiting or streaming
   * - Enqueue
     - Enqueue pipeline and its bank
     - Registered enqueue valid, pipeline busy, a posted enqueue record read,
       or BIST running
   * - Dequeue
     - Dequeue pipeline and its bank
     - Registered dequeue valid, pipeline busy, a posted dequeue record read,
       or BIST running
   * - Depth file
     - Bypass registers of the depth file
     - An event in C2 of either pipeline, which means a write on the next
       edge
   * - Depth word (64)
     - One 24-bit depth word
     - An event in C2 of either pipeline on that queue
   * - Shadow word (32)
     - 32 bits of the snapshot shadow
     - Registered ``snap_req``, so the shadow is clocked only on the copy edge
   * - Profile register (96)
     - One profile select or one profile level
     - A configuration write to that register
   * - Trigger queue
     - Trigger queue and its drop counter
     - Either pipeline busy, or a trigger waiting in the queue
   * - Configuration
     - Slice registers and the record read
     - Registered ``cfg_req``, the acknowledge cycle that follows, or a
       record read pending
   * - BIST
     - BIST controller
     - BIST started or running

Every flop is at most two gates from the slice's clock pin. The depth words
and the shadow words that copy them therefore hang at the same depth on the
root clock, and the tree builder balances them like any two branches. With the
depth words one gate deeper than the shadow, the copy paths needed about 1,100
hold buffers (run ``mir_slice_grid``).

Every slice streams for 33 cycles of each trigger, idle or not, so the
snapshot has a gate of its own beside the root. An idle slice's root then
stays shut in ``partial``, as the review's row DR4 assumes. With the stream on
the root clock, the root reached 193 gates through 50 leaf buffers and was
open 33 cycles in 40, and partial power came to 40.5% of full (run record
``clean_signoff``). The trigger queue and the record read have their own
branches for the same reason. Their first measurement (run record
``mir_top_power``, before these gates) gave each idle slice 0.21 mW of its
1.30 mW in ``partial`` on those 305 flops.

The shadow words hang two gates deep under the stream gate, as the depth words
do under the root, so the copy paths stay balanced.

The tree keeps the rules that the reference document *Power Domains at Scale:
The Domain Tree, Gating and Sequencing* (section The Rules) gives for a tree of
power domains, with clock gates in place of power switches. A child domain can
be on only while its parent is on, and a parent may stop only when no child
still needs it. Here the root is the parent and the branches are its children.
A branch gate is clocked by the root's output, so it cannot pass an edge that
the root stops. The root's enable is the OR of the branch requests, so the root
cannot stop while a branch needs it. An assertion in the RTL checks that no
branch enable is high while the root's is low. The same section counts a wake
as the steps of each level that was off. Here the root and the branch open in
the same cycle, from enables set up before the same edge, so a wake costs
nothing beyond C1.

The root enable is built from registered signals in at most two gate levels,
and the registered reset is ORed into the root and branch enables so that a
reset reaches gated flops. The top gates ``capture``, ``emit``, ``cfg_hub``,
``trig_fifo``, each ring bank, ``mbist`` and ``reg_port`` the same way, and
each of the 16 header entries has a separate gate. ``trig_arb`` gates its
two-entry buffers on an arriving word. The timebase, the reset registers and
the synchronizers run on the free clock. All gates are ``ICGx1_ASAP7_75t_L``
cells behind the ``mir_clock_gate`` wrapper. In the slices their test enable is
tied to ``test_mode`` or ``scan_en``, so that capture edges reach all flops. In
the top it is tied to ``scan_en``, so that shift reaches all flops while
capture still exercises the functional enable.


Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice outline is a 2:3 rectangle, long edge vertical, at 52% utilization
of the core, where utilization counts standard cells, taps and macros. The core
is inset 1.08 um (four rows) from the die on all four sides. The cell area is
estimated from the register count in `Cell budget`_ and from the kit's cells.
A scan flop (``SDFHx1``) is 1.35 x 0.27 um. The other cells average 0.100 um2,
which is what a trial mapping of the C3 datapath gave with the flow's cell
restrictions.

======================================= ==============
Item                                    Area (um2)
======================================= ==============
6,450 scan flops x 0.3645               2,351
17,550 other cells x 0.100              1,755
2 banks x 8.36 x 28.0                   468
Taps, at 25 um in about 430 rows        44
Total                                   4,618
Core at 52%                             8,881
======================================= ==============

A 2:3 die of width w with that core satisfies (w - 2.16)(1.5w - 2.16) = 8,881,
which gives w = 78.8 um. The Okapi-MIR architecture gave about 74 x 110 um.
That figure matches the core alone at an average cell area of about 0.155 um2,
and this page differs from it on both counts. The 52% is a figure of the
floorplan, so the flow sizes the die from the synthesized netlist. It takes the
cell, tap and macro area at 52% and a height of 1.5 times the width, and it
rounds the width to the 0.432 um grid and the height to whole rows. The RTL of
commit ``a48092d`` gave 78.192 x 116.910 um, and the RTL with the slice's own
trigger and record branches (commit ``b9b75a7``) gives 77.760 x 117.180 um, or
9,112 um2 at a height of 1.507 times the width. The locked outline goals are at
most 9,300 um2 and 1.47 to 1.53. Layout then adds the clock tree, hold and
repair buffers, which the final window of 50% to 54% allows for. One profile
moves the utilization by about 0.6 point.

Inside the slice
~~~~~~~~~~~~~~~~

All signal pins are on the east edge (330 pins, listed in the Okapi-MIR
interface, section Slice ports). They sit on M4, at every fourth track (0.192
um), in groups from south to north: enqueue events, dequeue events, clock,
reset and test, trigger, snapshot, configuration and scan. With a 2 um gap
between groups they take about 75 um of the 118 um edge, and 13% of the 2,458
M4 tracks along the edge.

The event port registers and the root gate sit along the pin edge beside the
clock pin. The two banks stand against the pin edge at mid-height, enqueue
bank to the south, with their pins facing the logic and 6 um left between the
banks and the edge for the port registers and the pin wiring. The depth file
and the shadow sit in the middle of the slice, and the profiles, which change
rarely, at the far (west) edge.

The slice routes on M1 to M6. It leaves a third of its M6 tracks to the top in
horizontal bands, each 2.88 um (45 tracks) high on an 8.64 um (135-track)
pitch, set as routing blockages. Over 118 um that is 14 bands, or 34% of the M6
tracks. The supply pins of the slice are its M6 straps, which run between the
bands and are fed from M5 straps and the M1 and M2 rails.

Top outline
~~~~~~~~~~~

The slices stand in two pairs on either side of the spine. Each pair is stacked
with a 12 um channel between its slices, the widest the specification allows,
because the west channel carries the register port to the spine. Slices 0 and 1
are the west pair and slices 2 and 3 the east pair, with 0 and 2 to the south.
The west pair is placed R0 and the east pair mirrored (MY), so that the pin
edges of all four slices face the spine.

The spine is 55 um wide, and the north end sets that width. The two ring
banks stand there side by side, each 16.72 um wide. The north slices' pins
beside them need a 4 um lane on each side to leave the slice edge on M4 before
they rise to M5 and M7 over the banks. ``emit``, about 440 um2 of cells with
its beat register and skid buffer, sits between the banks in the remaining
13.6 um, at about 38% density over the banks' 84 um height
(2 x 16.72 + 2 x 4 + 13.6 = 55.0 um). A spine of 45 um leaves no room for
``emit``. Farther south the spine holds the rest of the top at a low density,
because the top's cells take about 2,500 um2 against about 10,700 um2 of spine
left free by the macros.

================================== ===================================
Dimension                          Value
================================== ===================================
Width                              2 x slice width + 55 um
Height                             2 x slice height + channel + 2 rows
================================== ===================================

The Okapi-MIR architecture gave about 205 x 235 um, which follows from its
smaller slice. The top outline is derived from the slice die by the rule in
the table, once the slice outline is fixed.

The ring banks are placed at the spine's north end, the west bank mirrored
(MY) and the east bank R0, so that their pins face inward. ``capture`` and
``header`` sit just south of them, near the stream's exit. ``trig_arb`` and
``trig_fifo`` sit on the spine's centre line, midway between the trigger pins
of the south and the north slices, which is about 17 um south of the spine's
mid-height with the pin order above. ``reg_port`` sits at the mouth of the
west channel, where the register port enters, and ``cfg_hub`` at the channel's
east end.

Pins and wires at the top
~~~~~~~~~~~~~~~~~~~~~~~~~

On the south and north edges the pins use the vertical layers M5 (0.048 um
pitch) and M7 (0.064 um pitch), which give 2,005 tracks across the 55 um
spine. On the west edge they use the horizontal layers M4 (0.048 um) and M6
(0.064 um), which give 437 tracks across the 12 um channel mouth.

====== ====================================================== ===== ======
Edge   Pins                                                   Count Tracks
====== ====================================================== ===== ======
South  ``evt_*`` (520), ``clk``, ``rst_n``                    522   26%
North  ``mir_*``                                              260   13%
West   ``reg_*`` (85), ``test_mode``, ``scan_en``, scan (72)  159   36%
East   none                                                   0     0
====== ====================================================== ===== ======

The 512 event data wires and their 8 valid wires leave the south edge under the
spine, grouped by slice, with the west slices' groups to the west. They run
north on M5 and M7 in the spine and turn west or east on M4 into the slice
pins. The events of slices 0 and 2 travel about 30 um north, and those of
slices 1 and 3 about 160 um. The spine alone has room for all 520 wires (26% of
its vertical tracks), so the router of the top is also free to take the events
of slices 1 and 3 north on M7 over the spine-side edge of slices 0 and 2, and
back into the spine through the channel or the M6 bands. No north-bound wire
uses M6, which is horizontal in the kit. The M6 bands over the slices carry
east-west wiring that the channel cannot take, and they stay free of the
slices' wiring.

Signals use M1 to M7. M8 and M9 carry power, and M7 straps join them to the
slices' M6 straps.


Timing budgets
--------------

The core period is 1176 ps. A path has the period less 35 ps of setup
uncertainty, with 5% derate on cells and nets and 10% on the macros. Port
delays count from the mean clock arrival at the registers.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Interface
     - Outside the engine
     - Inside the engine
   * - Events, ``evt_*``
     - 530 ps input delay
     - 611 ps, of which 293.2 ps are the top's wiring from the pin to the
       slice pin and 317.8 ps are inside the slice
   * - Mirror stream, ``mir_*``
     - 590 ps output and input delay
     - 551 ps from the skid register to the north pins, and from
       ``mir_ready`` to the skid register
   * - Register port, ``reg_*``
     - 2.0 ns both ways of 5.0 ns
     - 2.965 ns
   * - Test ports
     - 30% of the period (3.0 ns in ``shift``)
     - 6.965 ns in ``shift``

Each slice port is registered next to its pin, and the slice keeps 30% of the
period on its side. The slice SDC sets 823.2 ps (70%) of input and output delay
on all ports, which leaves 317.8 ps inside the slice after the uncertainty. On
the top's side of a slice port, the top's register, buffers and wire get 823.2
ps. The events are not registered at the top, so their 293.2 ps of top wiring
is what remains of the 823.2 ps after the 530 ps outside. A 160 um run on M5
with one input buffer takes about 100 ps at SS, so that budget holds with room
for hold buffers.

C3 depth-coherence path
~~~~~~~~~~~~~~~~~~~~~~~

C3 holds the bypass select, the three-input 24-bit add and the saturation at
zero, behind registered bank data and registered match bits. The estimate
below starts from an unplaced trial mapping of that logic alone with Yosys and
ABC onto the kit's LVT cells at SS, with the flow's cell restrictions, timed in
OpenSTA with 5% derate and no wires.

=================================================================== =========
Item                                                                ps
=================================================================== =========
Trial mapping, register to register including setup                 930
Fanout of the write data to 64 depth words and the bypass registers 70
Wiring in the depth file region                                     20
Scan flop in place of the plain flop                                18
Clock skew allowance within the slice                               30
Setup uncertainty                                                   35
Total                                                               1,103
Margin against 1176 ps                                              73
=================================================================== =========

That margin is thin. The adder cones of C3 are the first place for SLVT
cells, which took about 70 ps off the same trial mapping. Those cones in both
pipelines are about 1,500 cells, under 7% of the slice, so C3 alone puts the
25% SLVT cap at no risk.

Root-enable path
~~~~~~~~~~~~~~~~

The enable of the root gate is launched by a port register on the free clock,
at the leaf insertion delay, and must be set up at the gate, whose clock
arrives near the slice's clock pin. With the insertion delay budget of 250 ps
below and about 50 ps of gate setup at SS, the path has 1176 - 250 - 50 - 35 =
841 ps. Clock to output and two gate levels take about 150 ps, which leaves
about 690 ps. The branch gates are clocked later than the root, so their
enables have more time. These paths are timed as ordinary clock-gating checks.

Bank paths
~~~~~~~~~~

The bank read address comes from the C0 port register, and the bank word is
registered in C2. The read data path takes the macro's 240 ps, the wire and
55 ps of setup, well inside the period. The macro inputs need about 50 ps of
hold at all corners, so room is left beside each bank for a few hold
buffers per input.

Clock tree
~~~~~~~~~~

The insertion delay of a slice, from its clock pin to its registers, is
budgeted at 250 ps at SS. The mean clock arrival at the registers of each
slice must lie within 30 ps of the mean arrival at the registers of the top, at
SS and at FF. Hold inside a slice is closed with 10 ps of margin, because flat
timing reads a few picoseconds worse hold inside a block than a run of the
block alone.

The top's tree builder reads each slice's insertion delay from its Liberty
view and holds the top's registers back to the largest of it. Left at that,
the top's registers ran 80 to 100 ps behind the slices' mean once routed (run
``mir_top_lanes``). The clock tree stage therefore delays each slice's clock
pin instead, with BUFx4 cells beside the pin, until the pin's arrival plus the
slice's register mean lies nearest the top registers' mean at the worse of SS
and FF. That choice rests on placement estimates. On the first release 1.4 top
the routed balance lay up to 14 ps from the tree stage's figure at one slice
and 3 to 5 ps at the others, and the global route's estimate was up to 19 ps
off. The release 1.4 flow therefore adds a balance stage between the route and
the hold ECO. It extracts the routed top and chooses each slice's delay chain
again, by length and by the size and threshold voltage of its last two
buffers, wherever a slice lies more than 20 ps from the top at either corner.
The ten picoseconds left are for the route of the changed nets.

``make clock-report`` judges both criteria on the routed levels, from the
slice's own timing session for its register mean. Port-register skew is judged
by sign-off and only reported there.


Power and IR drop
-----------------

Static IR drop
~~~~~~~~~~~~~~

Static drop must be at most 3% per rail at 1.25 times full-load power. Static
drop is linear in the load current, so the limit is 3% / 1.25 = 2.4% at the
full-load workload that sign-off simulates. The drops of the two levels add,
so the top is given 1.8% (from the bumps to the slice pins and to the spine's
cells) and the slice 0.6% (from its M6 pins to its cells). At the typical
supply of 0.7 V these are 12.6 mV and 4.2 mV. The specification's limits hold
the same figures.

Macros are taken at their specified full-rate power (1.2 mW for each
``fakeregfile``, 2.5 mW for each ``fakeram``), which is 1.71 mA and 3.57 mA at
0.7 V. Bumps stand on a 50 um grid over the whole top, with VDD and VSS
alternating in a checkerboard, so the nearest bump of the same rail is 70.7 um
away diagonally. Over 214.4 x 250.1 um that is 4 columns by 5 rows, 10 bumps a
rail, and each VDD bump feeds about 5,360 um2. Each bump is a 20 um pad whose
footprint on the M9 straps is its feed area. The full-load power is known only
once the ``full`` run has been simulated on a netlist, so the M7 to M9 strap
widths are set from the first IR run.

The hand-off needs IR maps at 1.25 times full load, which the sign-off run at
1.0 times does not draw. The project's IR run scales the full-load
currents by 1.25 and requires the top's drop plus the slice's to stay within
3% of the supply (2.25% and 0.75% when each level meets its share).

Idle and partial power
~~~~~~~~~~~~~~~~~~~~~~

Standard-cell power is compared at TT with testbench activity, without the
macros. The ``idle`` run must stay at or below 15% of ``full``, and the
``partial`` run at or below 40%. Write S for one slice at full rate, I for an
idle slice, and T for the top. In ``partial`` the top does the same capture and
emission work as in ``full``, because the trigger rate is the same. The partial
rule is then

   S + 3I + T <= 0.4 (4S + T),

which reduces to T <= S - 5I. Each idle slice counts five times against the
top, and the top must burn less than one busy slice.

As a rough proxy for clock power, count the flops clocked in a cycle. A slice
at full rate clocks its port registers, pipelines, depth file and valid bits,
about 3,200 flops, and an idle slice only its 113 port registers, so I is about
3.5% of S. Ungated, the top's 4,010 flops would be 1.25 S, far over the
0.82 S that the rule allows. Gated, the header store is clocked once per copy,
``trig_arb`` only while a trigger is in flight and ``capture`` and ``emit``
only during a copy, which gives about 1,200 flops a cycle, or 0.38 S. The
partial ratio is then about 34% and the idle ratio about 4%. The partial ratio
binds, and it tightens as the slices are gated more finely, because the top's
share grows. Every top unit is therefore gated, down to each header entry.

Clock power is not all of it. The bench drives random fields on every lane
whose valid is low, as the interface allows, and the first gate-level
measurement on the routed design gave idle at 34.6% and partial at 60.8% of
full (run record ``mir_top_power``). Two thirds of the idle power was in
combinational cells, because the slices' event port registers load every cycle
and the depth file's read multiplexers and the top's long event wires switched
with the idle lanes. The top therefore forces the fields of each lane to zero
while its valid is low, at the south edge, and a slice sees its event fields
change only with an event. Loading the slice's port registers with the valid
instead was tried first and broke hold repair, because the late valid then
selects every field register and leaves no setup room for hold buffers.


Test
----

Full scan covers every flop, with separate chains for each clock. The chains
are brought out on ``scan_in`` and ``scan_out`` as the Okapi-MIR interface
(section Scan chains) assigns them.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Flops (estimate)
     - Flops per chain
   * - 8s to 8s+7
     - Slice s
     - ``core_clk``
     - 6,450
     - about 810
   * - 32 to 34
     - Top
     - ``core_clk``
     - 3,970
     - about 1,320
   * - 35
     - Top
     - ``reg_clk``
     - 40
     - about 40

At 100 MHz the longest chain shifts in about 13.2 us. Each chain holds flops
of one clock only, so no lockup latch is needed between clocks. Within a
chain's stripe the flops are stitched one gated clock at a time. A shift path
has no logic, so every change of gated branch along a chain puts the skew
between two branches straight against hold. Stitched by location alone, the
slice's chains changed branch at every other flop and needed about 2,300 hold
buffers on their scan inputs. The stages of a
synchronizer are stitched in order, first stage straight into the second, and
no chain ends on a first stage. ASAP7's ``SDFHx1`` has only an inverted output,
so each chain inverts once per flop, and the shift simulation accounts for the
parity of each chain's length.

Memory BIST runs March C- on all words of each macro: a write of zeros, then
read-zero and write-one upward, read-one and write-zero upward, the same two
downward, and a final read of zeros. That is ten operations a word. There is
one controller per level. The slice controller tests both banks together in
about 640 cycles, and the top controller tests the FIFO and both ring banks
together in about 2,560 cycles, limited by the 256-word banks. A start of the
top's controller first stops the trigger grants and waits until the FIFO, the
capture and the ring are empty, because the march overwrites every word that
a trigger or a copy could hold. Status and start are in the registers of the
Okapi-MIR interface (section Memory BIST).


Verification
------------

The installed ``signoff`` command judges function, logic, timing, layout,
DRC and LVS at each level. The rest is covered by the testbench, the Murphi
models and the project's scripts below. The runs, their figures and the
commits they come from are listed in the run table under ``runs/``.

Testbench runs
~~~~~~~~~~~~~~

The self-checking testbench drives the top's ports, compares each copy,
register read and drop count with the reference model (``model/mir_model.sv``),
and ends with ``BENCH PASS``. It is written from this page and the Okapi-MIR
interface, apart from the RTL. You select each run with
``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it does
   * - ``full``
     - All four slices take an enqueue and a dequeue in each cycle, with one
       trigger every 40 cycles on average and a burst that queues triggers in
       the FIFO. It prints ``FIGURE mirror_cycles_per_trigger`` (expected 40,
       at most 40) and ``FIGURE trigger_latency_cycles`` (expected 8, at most
       9), and it is the sign-off power workload.
   * - ``partial``
     - Slice 0 at the full rate, slices 1 to 3 with no events. All snapshots
       are checked, including the depths of the idle slices, and each idle
       slice answers a register access.
   * - ``idle``
     - No events and no register traffic in the power window, then a register
       read of each slice
   * - ``wake``
     - Events at a slice whose root gate has been closed for a long gap. The
       first trigger is taken at t+8.
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic, while the stream is idle, and at each
       phase of a register access, with idle slices gated. Events and a
       register access follow in the first cycle after the reset ends.
       Dequeues of bytes enqueued before the reset saturate and are counted.
       No trigger is raised until a profile is loaded.
   * - ``core_reset_copy``
     - ``rst_n`` alone in the middle of a copy, once while it streams and once
       with a beat stalled, while triggers wait in the FIFO and events flow.
       The receiver drops the cut copy at the next ``mir_first``, and every
       later copy is checked. Events at event time 0 and a register write on
       the first ``reg_clk`` edge follow each reset, also for resets that end
       across the ``reg_clk`` period.
   * - ``reg_reset``
     - ``reg_rst_n`` alone in mid-traffic and in each phase of an access, then
       an access three ``reg_clk`` cycles after it ends
   * - ``reg_reset_access``
     - ``reg_rst_n`` alone for one to four ``reg_clk`` cycles during writes,
       reads and a raised ``reg_ack``, with copies on the stream, then an
       access in the first ``reg_clk`` cycle after it ends, and resets of one
       to three cycles released together with the next request. An abandoned
       write is seen at most once and never after that access, and the core
       side starts an open access at most once.
   * - ``backpressure``
     - ``mir_ready`` low for long gaps, past 16 cycles, while captures go on.
       All copies are checked.
   * - ``overflow``
     - The ring and the FIFO fill, and trigger queues drop. Both pipelines of
       several slices trigger in one cycle under arbitration contention.
       Each trigger is accounted for, sent or counted as dropped.
   * - ``profiles``
     - Profile and select writes during traffic, disabled levels, a select at
       or above ``NUM_PROFILES``, and a profile loaded after traffic has
       started
   * - ``records``
     - Record reads during full load, at idle, and of a queue with no events
       under load, and a new select that replaces a pending read
   * - ``bist``
     - BIST of all slices and of the top, with status read back and records
       zero afterwards
   * - ``coherence``
     - Same-queue events at distances 0 to 4 within each pipeline and across
       the two, with exact counts and depths and one trigger per crossing, plus
       the traces of the Murphi counterexamples

Sign-off repeats all runs on the synthesized and the final netlists, so the
``bist`` run there is the BIST pass on the final netlist.

Murphi models
~~~~~~~~~~~~~

Two models are checked with ``make model``, outside CI. ``model/reg_handshake.m`` holds the register port handshake
under independent core and register resets, and ``model/depth_pipeline.m``
holds both slice pipelines from C1 to C4, cycle by cycle. Each counterexample
becomes a case of the ``coherence`` or ``core_reset`` run. A model that runs
past five minutes is cut down. What each model contains and leaves out, its
fault variants and its results are given in Okapi-MIR model checking
(sections Register port handshake, Slice pipelines and Results).

Project scripts
~~~~~~~~~~~~~~~

Each script fails when it cannot run, when a report or section it reads is
missing, or when a line does not parse, and each is shown to fail once on a bad
input.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Script
     - Passes when
   * - Scan shift simulation
     - A pattern longer than twice each chain shifts through each of the 36
       chains on the final netlists in ``shift``, with the length and inversion
       parity that the netlist gives that chain
   * - Four-state run (Icarus)
     - On the RTL, with the kit's clock-gate cell model, after both resets
       ``mir_valid``, ``mir_first``, ``mir_last`` and
       ``reg_ack`` are never unknown, and ``mir_data`` and ``reg_rdata`` are
       known whenever their valid is high
   * - Flat timing
     - Both levels' final netlists with their parasitics, timed flat at SS and
       FF in both modes, show no negative setup or hold slack
   * - SLVT share
     - SLVT cells are at most 25% of the placed cells of each level
   * - Utilization
     - The final utilization of the slice (cells, taps and macros over the core)
       lies between 50% and 54%
   * - M6 reservation
     - The M6 blockages of the slice cover at least a third of its M6 tracks in
       horizontal bands, and no slice wire lies in them
   * - Clock insertion and skew
     - The insertion delay of the slice is at most 250 ps at SS, and the mean
       clock arrival at each slice's registers lies within 30 ps of the mean
       arrival at the top's registers, at SS and at FF
   * - Power ratios
     - At TT, standard-cell power of ``idle`` is at most 15% and of
       ``partial`` at most 40% of ``full``. Within the power windows no macro
       enable is asserted in an idle slice, and in ``idle`` none anywhere.
   * - IR maps at 1.25 x
     - The maps are drawn for both rails, and the top's drop plus the slice's
       is at most 3% of the supply at 1.25 times the full-load currents

A further script in CI holds the placed slice and the flow's settings to this
floorplan: outline and utilization, macro places and orientations, keep-outs,
pin sides and layers, routing layers and the eight chains.


Cell budget
-----------

The estimates count the registers of each unit and the logic around them, for
the 16 profiles first planned. The estimated flops also gave the chain lengths
in `Test`_. Beside each estimate stands the unit's synthesized count at
``NUM_PROFILES`` = 8, from the RTL instances named in the first column.

.. list-table::
   :header-rows: 1

   * - Slice unit
     - Flops, estimate
     - Flops, synthesized
     - Cells, estimate
     - Cells, synthesized
   * - Port registers and root gate (``mir_slice`` itself, ``u_root_gate``)
     - 113
     - 113
     - 200
     - 258
   * - Enqueue pipeline, forwarding and trigger message (``u_enq_pipe``)
     - 640
     - 427
     - 2,300
     - 1,790
   * - Dequeue pipeline, forwarding and trigger message (``u_deq_pipe``)
     - 680
     - 487
     - 2,500
     - 2,085
   * - Depth file (64 x 24), bypass and three read ports (``u_depth_file``,
       with its 64 entry gates)
     - 1,600
     - 1,841
     - 7,400
     - 16,816
   * - Record valid bits
     - 128
     - 128, counted in the pipelines
     - 300
     - counted in the pipelines
   * - Profiles (88 bits each, 16 estimated and 8 synthesized) and profile
       selects (``u_profiles``, with its 96 gates)
     - 1,730
     - 1,024
     - 5,500
     - 4,948
   * - Snapshot shadow, counter and output register (``u_snapshot``)
     - 1,060
     - 1,065
     - 1,700
     - 2,796
   * - Trigger queue (``u_trigger_queue``)
     - 320
     - 264
     - 700
     - 1,638
   * - Configuration, record read and counters (``u_regs``)
     - 150
     - 108
     - 800
     - 771
   * - BIST and bank wrappers (``u_bist``, ``u_enq_bank``, ``u_deq_bank``)
     - 30
     - 15
     - 400
     - 410
   * - Clock gates, clock tree, hold and repair buffers
     -
     -
     - 2,000
     - 6 (branch gates only)
   * - Total
     - 6,450
     - 5,344 (5,220 flat)
     - 23,800
     - 31,518 (27,873 flat)

.. list-table::
   :header-rows: 1

   * - Top unit
     - Flops, estimate
     - Flops, synthesized
     - Cells, estimate
     - Cells, synthesized
   * - ``header`` (16 x 112 bits)
     - 1,790
     - 1,792
     - 2,900
     - 4,763
   * - ``emit`` and skid buffer
     - 820
     - 712
     - 2,200
     - 2,598
   * - ``trig_arb`` (two entries per slice)
     - 530
     - 578
     - 1,100
     - 1,654
   * - ``capture``
     - 400
     - 534
     - 900
     - 1,609
   * - ``cfg_hub``, ``reg_port``, ``timebase``, reset synchronizer
     - 330
     - 278
     - 900
     - 1,456
   * - Reset register and idle-lane zeroing (``mir_top`` itself)
     -
     - 4
     -
     - 606
   * - ``trig_fifo`` and ring wrappers
     - 100
     - 23
     - 700
     - 590
   * - ``mbist`` (``u_bist``)
     - 40
     - 21
     - 300
     - 467
   * - Repeaters on the spine's long wires
     -
     -
     - 1,500
     - added in layout
   * - Clock tree, hold and repair buffers
     -
     -
     - 1,500
     - added in layout
   * - Total
     - 4,010
     - 3,942 (3,942 flat)
     - 12,000
     - 13,743 (12,970 flat)

The synthesized columns were made at commit ``eb30d79``, whose RTL and
synthesis script are those of the RTL freeze (``a48092d``). The flow's script
flattens each level. To get the per-unit counts, you run a copy of it that
keeps the hierarchy:

.. code-block:: shell

   mkdir -p /tmp/units
   sed -e 's/ -flatten//' -e 's/--ignore-assertions/& --keep-hierarchy/' \
       flow/synth/synth.tcl > /tmp/units/synth.tcl
   make synth-slice synth-top BUILD=/tmp/units SYNTH_SCRIPTS=/tmp/units

With ``--keep-hierarchy``, which its help calls experimental, ``read_slang``
gives every instance a module of its own, and ``stat.txt`` lists it under a
name such as ``mir_depth_file$mir_slice.u_depth_file``. A unit's figure adds
the kit cells of its instances and of the clock gates below them. The units do
not add up to the flat counts of ``make synth-slice synth-top``
(``cells.txt``), because a kept boundary stops synthesis from removing logic
across it, and the hierarchical netlist holds more buffers (4,182 against 2,901
in the slice). For example, the enqueue pipeline keeps 80 latency flops whose
input the slice ties to zero. The slice's units add up to 31,518 cells and
5,344 flops against 27,873 cells and 5,220 flops flat, and the top's to 13,743
cells against 12,970, with 3,942 flops both ways.

The planned sizes are now the flat synthesized counts, about 27,900 cells for
each slice and about 13,000 for the top, so the engine holds 4 x 27,900 +
13,000, or about 125,000 cells, before layout. The design was neither padded
nor trimmed to meet the first estimates, which came to 23,800 for the slice
against the specification's 24,000 and to 12,000 for the top against 14,000.
The slice is larger mainly in the depth file, and also in the snapshot and the
trigger queue, while 8 profiles take less than the 16 estimated. The clock
trees, the hold and repair buffers and the spine's repeaters are added in
layout and are not in the synthesized columns. The routed counts are in the
README's table of targets.

The specification's limits name 48,000 cells for the slice and 28,000 for the
top as the planned sizes of the sign-off size check, which lets the
synthesized netlist reach 1.5 times those figures. That check is a ceiling and
not this budget.
