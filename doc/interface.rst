Okapi-MIR interface
===================

Okapi-MIR watches the enqueue and dequeue events of the buffer manager for
the 256 queues of one pipe, raises a trigger when a queue crosses a
threshold, and sends the replication engine an annotated copy of every queue
depth for each trigger. This page gives what you see at the ports and the
registers, in enough detail for you to build a testbench from it. The pipeline
and the floorplan are described in the Okapi-MIR plan.

Top-level ports
---------------

======================== ===== ========= ============================================
Port                     Dir   Clock     Function
======================== ===== ========= ============================================
``clk``                  in              Core clock, 850 MHz (1176 ps)
``rst_n``                in    async     Core reset, active low
``evt_enq_valid[4]``     in    core      Enqueue event valid, one bit per slice
``evt_enq_data[256]``    in    core      Enqueue events, 64 bits per slice
``evt_deq_valid[4]``     in    core      Dequeue event valid, one bit per slice
``evt_deq_data[256]``    in    core      Dequeue events, 64 bits per slice
``mir_valid``            out   core      Mirror beat valid
``mir_first``            out   core      First beat of a copy (the header)
``mir_last``             out   core      Last beat of a copy
``mir_data[256]``        out   core      Mirror beat
``mir_ready``            in    core      Replication engine ready
``reg_clk``              in              Register port clock, 200 MHz, asynchronous
``reg_rst_n``            in    async     Register port reset, active low
``reg_req``              in    reg       Request
``reg_write``            in    reg       1 for a write, 0 for a read
``reg_addr[16]``         in    reg       Word address
``reg_wdata[32]``        in    reg       Write data
``reg_ack``              out   reg       Acknowledge
``reg_rdata[32]``        out   reg       Read data, valid while ``reg_ack`` is high
``test_mode``            in    static    Test mode, 0 in functional operation
``scan_en``              in    static    Scan shift enable, 0 in functional operation
``scan_in[36]``          in    scan      Scan chain inputs
``scan_out[36]``         out   scan      Scan chain outputs
======================== ===== ========= ============================================

Bus widths are written as ``name[N]`` for an N-bit bus ``name[N-1:0]``.
Each output changes only after a rising edge of its clock.
Slice s (0 to 3) owns bits ``64s+63`` to ``64s`` of each event bus and bit s
of each valid bus, and holds the global queues ``64s`` to ``64s+63``.

Events
------

Each event port takes at most one event per cycle. An event is taken in
every cycle in which its valid bit is high, and is never stalled.

======== ============================================================
Bits     Field
======== ============================================================
5:0      Local queue (port in 5:4, class in 3:0)
19:6     Length in bytes
39:20    Sojourn latency in ns (dequeue events only)
63:40    Ignored (enqueue events also ignore 39:20)
======== ============================================================

The global queue number is ``64s + queue``. A length of zero changes no byte
count and no depth. The trigger rules still apply.

The top forces a lane's fields to zero in every cycle in which its valid bit is
low, so the event fields at a slice's pins change only with an event.

Event time
~~~~~~~~~~

Every rising edge of ``clk`` has an event time. After ``rst_n`` rises, the
k-th rising edge of ``clk`` has event time ``k - 5``. An event is sampled by
the rising edge that ends the cycle in which it is on the pins, and takes
that edge's event time. Events sampled at event times below 0 are ignored.
The timebase, and so every capture timestamp, uses the same scale.

Queue state
-----------

Every queue has a byte depth, an enqueue record and a dequeue record. All are
zero after a core reset.

* On an enqueue of length L the enqueued count grows by L modulo 2\ :sup:`24`.
* On a dequeue of length L with latency T the dequeued count grows by L
  modulo 2\ :sup:`24`, and the last latency becomes T.
* The depth takes one update per queue per event time,
  ``depth + Le - Ld``, where Le and Ld are the lengths of that queue's
  enqueue and dequeue at that event time (0 where there is none). A result
  below zero is stored as zero, and the slice's saturation count grows by
  one, up to 0xFFFF. A result above 2\ :sup:`24` - 1 wraps.

Thresholds
~~~~~~~~~~

Each slice holds ``NUM_PROFILES`` threshold profiles (8 in this build) and a
profile select for each of its 64 queues. A profile has four levels.

============== ====== ========= ==============================================
Level          Width  Reset     Use
============== ====== ========= ==============================================
depth on       24     all ones  Depth trigger level, in bytes
depth off      24     0         Depth re-arm level, in bytes
latency on     20     all ones  Latency trigger level, in ns
latency off    20     0         Latency re-arm level, in ns
============== ====== ========= ==============================================

Each queue has a depth state and a latency state, each armed or fired. Both
are armed after reset.

* On each enqueue, if the depth state is fired and the depth before the
  update is at or below depth off, the state becomes armed. Then, if the state
  is armed, depth on is not all ones, and the depth after the update is at or
  above depth on, a depth trigger is raised and the state becomes fired.
* On each dequeue, if the latency state is fired and the event's latency is
  at or below latency off, the state becomes armed. Then, if the state is
  armed, latency on is not all ones, and the latency is at or above latency
  on, a latency trigger is raised and the state becomes fired.

A trigger advances the queue's trigger count of its kind (16 bits, modulo).
An on level of all ones raises no trigger, and the re-arm step still applies,
so a profile that you load after traffic has started still sees the first
crossing. The same holds for a profile select at or above ``NUM_PROFILES``,
which acts as a profile with the reset levels. "Depth before" and "depth after"
are the values before and after the queue's update at that event time, so a
dequeue at the same event time is already included in "depth after".

Trigger queue
~~~~~~~~~~~~~

Each slice queues up to four triggers in the order they are raised. When the
enqueue and the dequeue pipeline raise a trigger at the same event time, the
depth trigger goes first. A trigger that finds the queue full is dropped. The
trigger count of its queue still advances, and the slice's drop count grows
by one, up to 0xFFFF. Both triggers of one event time can be dropped, so the
count can grow by two in one cycle, and two drops at 0xFFFE give 0xFFFF.

Trigger message
~~~~~~~~~~~~~~~

======== ==================================================================
Bits     Field
======== ==================================================================
5:0      Local queue
6        Kind: 0 depth, 1 latency
7        0
31:8     Depth after the event, in bytes
51:32    Latency of the dequeue (latency trigger), 0 (depth trigger)
55:52    Trigger count of the queue and kind after this trigger, bits 3:0
61:56    Drop count of the slice when this trigger was queued, bits 5:0
63:62    Slice number
======== ==================================================================

The drop field follows the count, so it starts again from 0 after a write to
DROP_COUNT, and it reads 0x3F while the count holds at 0xFFFF.

Mirror copies
-------------

Triggers from the four slices are arbitrated round robin and queued in a
128-entry FIFO. The engine takes one trigger at a time from the FIFO,
captures a snapshot of all 256 depths for it and sends the copy on the mirror
stream. Copies leave in the order the triggers were taken.

A beat is transferred in every cycle in which ``mir_valid`` and ``mir_ready``
are both high. While ``mir_valid`` is high and ``mir_ready`` is low, the beat
is held unchanged. A copy is 17 beats. Beat 0 is the header and carries
``mir_first``. Beats 1 to 16 carry the depths, and beat 16 carries
``mir_last``.

Header beat:

========== ================================================================
Bits       Field
========== ================================================================
63:0       Trigger message
111:64     Capture timestamp (event time at which the trigger was taken)
127:112    Sequence number, 0 for the first copy after reset, modulo 2\ :sup:`16`
133:128    Drop count of slice 0, from the newest trigger message of slice 0
           taken up to and including this copy's trigger (0 before any)
141:136    Drop count of slice 1, as above
149:144    Drop count of slice 2, as above
157:152    Drop count of slice 3, as above
255:158    0, as are the unlisted bits between the drop counts
========== ================================================================

Depth beat b (1 to 16) holds global queues ``16(b-1)`` to ``16(b-1)+15``.
Queue ``16(b-1)+i`` is in bits ``16i+15`` to ``16i``, as bits 23:8 of its depth
(256-byte units).

The depths in a copy are those after every event with an event time below the
capture timestamp, and before every event at or after it.

When nothing contends, a trigger raised by an event with event time t is
taken at event time t + 8 at the latest (the target is t + 9). The engine
sustains one copy every 40 cycles while triggers wait.

When the ring holds 16 copies not yet sent, triggers wait in the FIFO. When
the FIFO is full, the arbiter grants nothing, the slices' triggers wait, and a
slice whose trigger queue is full drops new triggers as above.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. You raise
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and hold them
until ``reg_ack`` rises. The engine performs the access and then raises
``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high. You
then lower ``reg_req``, and the engine lowers ``reg_ack``. You can start the
next request once ``reg_ack`` is low. A write is performed exactly once.
Addresses are word addresses. Keep ``reg_clk`` below 283 MHz, because the
crossing assumes that three core cycles fit in one ``reg_clk`` period.
``reg_clk`` may stop while ``reg_req`` and ``reg_ack`` are low and
``reg_rst_n`` is high.

============== ==============================================================
Address        Space
============== ==============================================================
0x0000-0x0FFF  Top registers
0x4000-0x7FFF  Slice s registers at ``0x4000 + 0x1000 s + offset``
other          Reads return 0 and writes are ignored. Both are acknowledged.
============== ==============================================================

Top registers
~~~~~~~~~~~~~

======= ============= ==== ===================================================
Offset  Name          Type Function
======= ============= ==== ===================================================
0x000   ID            RO   0x4D495201
0x001   STATUS        RO   0 FIFO empty, 1 FIFO full, 2 ring empty, 3 ring
                           full, 15:8 FIFO entries, 20:16 ring copies held
0x002   SEQUENCE      RO   15:0 copies whose last beat has been
                           transferred since reset
0x003   TIME_LO       RO   Timebase bits 31:0. The read also latches 47:32
0x004   TIME_HI       RO   15:0 timebase bits 47:32 latched by TIME_LO
0x008   BIST_CONTROL  WO   Writing 1 to bit 0 starts the top's memory BIST
0x009   BIST_STATUS   RO   0 started and not yet done, 1 done, 2 FIFO
                           failed, 3 ring 0 failed, 4 ring 1 failed
======= ============= ==== ===================================================

Unlisted offsets, WO registers and unused bits read 0.

Slice registers
~~~~~~~~~~~~~~~

============== =============== ==== ==========================================
Offset         Name            Type Function
============== =============== ==== ==========================================
0x000          STATUS          RO   0 record read pending, 1 BIST running,
                                    2 BIST done, 3 enqueue bank failed,
                                    4 dequeue bank failed, 9:8 slice number
0x001          DROP_COUNT      RW   15:0 triggers dropped, held at 0xFFFF.
                                    A write of any value clears it.
0x002          SATURATION      RW   15:0 depth saturations at zero, held at
                                    0xFFFF. A write of any value clears it.
0x003          RECORD_SELECT   RW   5:0 queue, 8 side (0 enqueue, 1 dequeue).
                                    A write posts a record read.
0x004          RECORD_LO       RO   Captured record bits 31:0
0x005          RECORD_HI       RO   Captured record bits 63:32
0x006          BIST_CONTROL    WO   Writing 1 to bit 0 starts the slice's
                                    memory BIST
0x040 + q      PROFILE_SELECT  RW   4:0 profile of local queue q, reset 0
0x080 + 4p     DEPTH_ON        RW   23:0 of profile p, reset 0xFFFFFF
0x081 + 4p     DEPTH_OFF       RW   23:0 of profile p, reset 0
0x082 + 4p     LATENCY_ON      RW   19:0 of profile p, reset 0xFFFFF
0x083 + 4p     LATENCY_OFF     RW   19:0 of profile p, reset 0
0x100 + q      DEPTH           RO   23:0 depth of local queue q
============== =============== ==== ==========================================

Unlisted offsets, and profiles at or above ``NUM_PROFILES``, read 0 and ignore
writes. WO registers and unused bits read 0.

DROP_COUNT and SATURATION became writable, and hold at 0xFFFF, in release 1.3
(ECO 1). In release 1.2 both are read-only and count modulo 2\ :sup:`16`.

Records
~~~~~~~

================ ============================================================
Side             Layout
================ ============================================================
enqueue          23:0 enqueued count, 24 depth state (1 fired),
                 40:25 depth trigger count, 63:41 zero
dequeue          23:0 dequeued count, 43:24 last latency, 44 latency state
                 (1 fired), 60:45 latency trigger count, 63:61 zero
================ ============================================================

You post a record read by writing RECORD_SELECT. STATUS bit 0 is set by the
write and cleared when the record is captured into RECORD_LO and RECORD_HI.
The record is captured at the first event time after the write with no event
on that side, or with the record write of the first event of that queue on
that side sampled after the write, whichever comes first. The captured record
includes every event of that queue on that side sampled before the capture,
and in the second case the capturing event too, and no later one. A register
access never waits for a record read, so under full load on that side a
record of a queue with no events stays pending. A new write to RECORD_SELECT
replaces a pending read. RECORD_LO and RECORD_HI both read 0 after a core
reset until the first capture.

Ordering
--------

Where two requests meet on one queue, register or memory, the outcome is as
follows.

================================== ===========================================
Requests                           Outcome
================================== ===========================================
Enqueue and dequeue of one queue   One merged depth update, as above. The
at one event time                  depth trigger sees the dequeue.
Events of one queue at successive  Each sees every earlier event in full,
event times, either side           at any distance.
Profile or select write and events An event sampled before the ``reg_req``
                                   rise of the write uses the old value, one
                                   sampled after its ``reg_ack`` rise the new
                                   one. In between, the order is free.
Record read and record writes      As under Records.
Snapshot and depth updates         Exact at the capture timestamp, as
                                   under Mirror copies.
DEPTH read and depth updates       The order is free for events sampled
                                   between the ``reg_req`` and ``reg_ack``
                                   rises.
DROP_COUNT or SATURATION read and  The order is free for events sampled
events                             between the ``reg_req`` and ``reg_ack``
                                   rises.
Write to DROP_COUNT or SATURATION  The drops and saturations of events
and events                         sampled before the ``reg_req`` rise of the
                                   write are cleared, and those of events
                                   sampled after its ``reg_ack`` rise are
                                   counted. In between, the order is free.
                                   No other drop or saturation is lost or
                                   counted twice.
Two triggers in one slice cycle    Depth trigger first.
Triggers of several slices         Round robin, in slice order from the one
                                   after the last granted. After a core
                                   reset, slice 0 comes first.
================================== ===========================================

A register access that meets a core or register reset is given under Resets.

Slice ports
-----------

These are the ports of ``mir_slice``. Every input is registered at the pin on
the ungated clock, and every output comes from a register.

======================== ===== ====================================================
Port                     Dir   Function
======================== ===== ====================================================
``clk``                  in    Core clock
``rst_n``                in    Synchronous core reset, active low, from a register
``slice_id[2]``          in    Slice number, tied at the top
``evt_enq_valid``        in    Enqueue event valid
``evt_enq_data[64]``     in    Enqueue event
``evt_deq_valid``        in    Dequeue event valid
``evt_deq_data[64]``     in    Dequeue event
``trig_valid``           out   Trigger valid
``trig_data[64]``        out   Trigger message, bits 63:62 zero
``trig_ready``           in    Trigger ready
``snap_req``             in    Snapshot request, one cycle
``snap_data[32]``        out   Snapshot stream
``cfg_req``              in    Configuration request, one cycle
``cfg_write``            in    1 for a write
``cfg_addr[12]``         in    Register offset
``cfg_wdata[32]``        in    Write data
``cfg_ack``              out   Acknowledge, one cycle
``cfg_rdata[32]``        out   Read data, valid with ``cfg_ack``
``test_mode``            in    Test mode
``scan_en``              in    Scan shift enable
``scan_in[8]``           in    Scan chain inputs
``scan_out[8]``          out   Scan chain outputs
======================== ===== ====================================================

The event ports behave as at the top. The slice's event time is that of the
top, because the events reach the slice pins without a register.

Trigger transfer
~~~~~~~~~~~~~~~~

A word is transferred in each cycle in which ``trig_valid`` is high at the
slice pin and ``trig_ready`` was high at the slice pin in the cycle before.
The slice holds ``trig_valid`` and ``trig_data`` until the transfer. The top
holds room for two words and drives ``trig_ready`` high only while both places
are free.

Snapshot
~~~~~~~~

``snap_req`` is high for one cycle. The slice samples it at the edge that ends
that cycle (edge E). At edge E+1 it copies bits 23:8 of its 64 depths into its
shadow, with every depth update of earlier edges included. Word k (0 to 31) of
the shadow, holding local queue 2k in bits 15:0 and 2k+1 in bits 31:16, is on
``snap_data`` in the cycle after edge ``E+2+s+k``, where s is ``slice_id``.
The top sends ``snap_req`` again only after word 31 of the previous stream has
left every slice.

Configuration
~~~~~~~~~~~~~

``cfg_req`` is high for one cycle with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata``. ``cfg_ack`` is high for one cycle, exactly two cycles later,
with ``cfg_rdata`` for a read and 0 for a write. The top sends one request at
a time.

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous, active low and independent.
Both resets together act as each does alone, and the order in which they end
is free. When you apply both resets together, as at power-up or after scan
shift, keep ``rst_n`` low until ``reg_clk`` has had four rising edges since
``reg_rst_n`` fell.

Core reset
~~~~~~~~~~

A core reset clears the depths, the records (by their valid bits), the
thresholds and selects (to their reset values), the trigger queues, the drop
and saturation counts, the FIFO, the ring, the sequence number and the
timebase. A core reset also stops a BIST run and clears the BIST status bits.
While the core domain is in reset, no event is taken, ``mir_valid`` is low and
no register request is acknowledged, except one performed before the reset
(see Register access across a reset). The first events taken after it are those at event time 0. The
buffer manager is not reset, so a queue may hold bytes that the engine never
saw. Its depth then saturates at zero on dequeues and is exact again once the
queue has drained.

Hold ``rst_n`` low for at least four rising edges. A shorter pulse of two or
three edges still resets the engine, because the synchronized reset is
stretched to four cycles, but event time 0 then comes later by the
difference.

A core reset can withdraw a beat. Your receiver must drop an unfinished copy
when it takes a beat with ``mir_first``.

At the slice ports, a slice leaves reset for the cycle after the edge that
samples its ``rst_n`` high. ``rst_n`` reaches the slice one edge after the
top's own synchronized reset, so the first event taken is that at event time
0.

Register reset
~~~~~~~~~~~~~~

A register reset clears only the register clock side of the handshake.
Traffic, triggers and copies go on, and the drop and saturation counts are
kept. A write to DROP_COUNT or SATURATION that the reset abandons clears the
count at most once, as any abandoned write. A read after it finds the count
either cleared and counted on from zero, or never cleared.

Register access across a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================== ===========================================
Requests                           Outcome
================================== ===========================================
Register access and core reset     A request made during a core reset waits
                                   until the reset ends and is then
                                   performed. An access that a core reset
                                   interrupts before its ``reg_ack`` is
                                   performed again after the reset, on the
                                   reset registers. A core reset never cuts a
                                   handshake. A raised ``reg_ack`` stays until
                                   ``reg_req`` falls. An access whose
                                   ``reg_ack`` rises within three ``clk``
                                   cycles plus three ``reg_clk`` cycles after
                                   ``rst_n`` falls may have been performed
                                   before the reset instead, and a write in it
                                   is then undone by the reset.
Register access and register reset Hold ``reg_rst_n`` low for at least two
                                   rising edges of ``reg_clk``. ``reg_ack`` is
                                   low from the edge after the first edge
                                   that samples ``reg_rst_n`` low, and stays
                                   low until the reset ends. An access in
                                   flight is abandoned and a write in it is
                                   performed at most once. Read the register
                                   back if you must know whether the write
                                   took effect. After the reset, start with
                                   ``reg_req`` low, or raise it together with
                                   ``reg_rst_n``. The access is then performed
                                   once, after the register side has left
                                   its reset and the core side has settled.
                                   The register side takes a request at the
                                   second edge that samples ``reg_req`` high.
================================== ===========================================

Memory BIST
-----------

BIST runs March C- on every word of each macro of its level and reports
through the BIST status bits. Start the slice's BIST only while the slice has
no events. The start's ``reg_req`` may rise in any cycle after the edge that
samples the slice's last event. A slice takes no events while its BIST runs,
and when it ends every record reads as zero. It keeps the depths, the profiles
and selects, and the drop and saturation counts.

A start of the top's BIST never overwrites a trigger or a copy. The write
clears BIST_STATUS bits 1 to 4, sets bit 0 and stops trigger grants in the
same cycle. The run then waits until the FIFO is empty, no copy is captured or
held in the ring, and no granted trigger is on its way to the FIFO. Triggers
taken before the start are captured and sent as usual, so the wait lasts as
long as ``mir_ready`` holds them back. No trigger is granted from the start
until the run ends, when bit 0 falls and bit 1 rises in the same cycle.
Triggers raised meanwhile wait in the slices and in the top's two places per
slice, or are counted in DROP_COUNT.

A start while the level's BIST runs or waits is ignored.

Scan chains
-----------

Chains 0 to 31 belong to the slices (chains 8s to 8s+7 to slice s), chains 32
to 34 to the top's core clock and chain 35 to the top's register clock.
In functional operation you hold ``test_mode`` and ``scan_en`` at 0.
