Okapi-MIR model checking
========================

Two Murphi models cover the places in Okapi-MIR where requests meet on one
piece of state. ``model/reg_handshake.m`` holds the register port handshake
across the ``reg_clk`` and ``core_clk`` domains, with both resets.
``model/depth_pipeline.m`` holds the slice's enqueue and dequeue pipelines,
cycle by cycle, with their bank records and the common depth file. Each model
is built at the smallest size at which requests collide and is checked against
a reference that takes one request at a time. Every state that the model can
reach is explored.

Each model also has broken variants that reproduce the faults of the
Okapi-MIR design review (DR1, DR2 and DR9), and two more that the handshake
model showed. Every
variant must produce a counterexample, which shows that the checks can fail.
The counterexamples are written out below as directed tests for the testbench.

Register port handshake
-----------------------

The model contains the requester, the register side of ``reg_port`` and the
core side of ``cfg_hub``.

================ =============================================================
Part             Model
================ =============================================================
Requester        Four-phase master on ``reg_clk``. It raises ``reg_req`` with a
                 fresh tag, holds it until ``reg_ack`` rises, drops it and waits
                 for ``reg_ack`` to fall. It shares ``reg_rst_n``.
Register side    States recover, idle, wait, acknowledge and drop. It holds the
                 access, drives the request into the core domain and returns
                 ``reg_ack`` and ``reg_rdata``.
Synchronizers    Two flops in each direction. Each ``core_clk`` or ``reg_clk``
                 edge is a separate step, so a synchronizer is a delay of any
                 length in edges of its own clock.
Core side        Takes the synchronized request, performs the access in one step
                 and raises its acknowledge with the read data. It drops them
                 once the synchronized request is low.
Resets           ``rst_n`` at any time, held for at least two core edges,
                 which is enough to flush a two-flop synchronizer.
                 ``reg_rst_n`` as one or more ``reg_clk`` edges at any time.
================ =============================================================

Reads and writes are alike to the handshake, so every access is checked as
both. The read data is the tag of the access that the core side performed. The
model checks the following:

* An access is performed at most once, and an acknowledged access exactly once.
* ``reg_ack`` rises only for the access that the requester raised, and
  ``reg_rdata`` belongs to that access.
* ``reg_ack`` is never high while the requester is idle.
* A message that a state does not expect stops the run. Examples are an
  acknowledge seen by an idle register side and an acknowledge that falls while
  the request is high.
* From every state, and with no further resets, the whole handshake can return
  to idle (a liveness property).

The covers show that both resets hit every phase, including DR9's case of a
core reset while the core acknowledge is high and before ``reg_ack`` rises.

The model bounds one timing relation only. The core side's request synchronizer
settles within three core cycles (3.5 ns), which is less than one ``reg_clk``
period, so the register side takes an edge only once that synchronizer shows
its request. The acknowledge direction is not bounded. The model leaves out
address decoding, the slice configuration port (the access is one step), the
data values and the internal state of the registers, and metastability other
than delay.

Slice pipelines
---------------

The model follows the Okapi-MIR plan, section Slice pipeline. It contains both
pipelines from C1 to C4, the enqueue and dequeue banks, the depth file, the
saturation count and the depth hysteresis. In each cycle any enqueue and any
dequeue may arrive, on either queue.

===== ===================================================================
Stage Model
===== ===================================================================
C1    Bank word and depth file read. The bank read shares its edge with
      the write from C4, and returns the old word.
C2    Read data held, with forwarding and bypass applied.
C3    Count added from the newest source. One merged depth update per
      queue, saturated at zero and counted. Depth file written.
C4    Depth hysteresis and trigger decision. Record written to the bank.
===== ===================================================================

The record forwarding and the depth bypass are written as updates of the held
read data in the cycles when a matching write lands. That gives the same result
as a newest-first selection among the last three record writes, or the last two
depth writes, in the stage that uses them.

In every cycle a reference steps through the event time that is in C4 and
processes both of its events as Okapi-MIR interface, section Queue state,
defines them. The model checks, for every event, the depth before and after its
update, its record count, its hysteresis state and its trigger decision against
the reference. In every cycle it checks the depth file, the bank and the
saturation count, and that the two pipelines see the same depth when their C3
events are on one queue.

The fields are narrow so that the run ends in about a minute.

======================== ================== ===================
Item                     Model              Design
======================== ================== ===================
Queues                   2, symmetric       64 per slice
Event length             1 byte             up to 16,383 bytes
Depth                    0 to 2, wraps at 3 24 bits
Enqueued, dequeued count 1 bit              24 bits
Saturation count         1 bit              16 bits
Depth on and off levels  1 and 0            per profile
Trigger count            left out           16 bits
======================== ================== ===================

One byte per event means that a lost update changes a count by one, which a
1-bit count still shows. A first version with 2-bit counts and the trigger
count explored 10.5 million states in 433 s, which is over the five-minute
limit, so the trigger count was taken out. It is written together with the
hysteresis state, and the per-event trigger check still catches a second
trigger.

The model leaves out C0 and C5, which are plain register stages, the trigger
queue, zero-length events, the latency hysteresis (the dequeue record keeps
only its count), profile changes, record reads through ``RECORD_SELECT``,
snapshots, resets and BIST.

Rules for the specification
---------------------------

Each of these had to be decided to write the models, and the specification
must state them. The fault runs show what fails without rules 2, 3, 4 and 8 to
11.

#. The register side keeps ``reg_ack`` high until its synchronized core
   acknowledge has fallen. A new access may then start as soon as ``reg_ack``
   is low.
#. The core side keeps its acknowledge and read data until its synchronized
   request is low, also during a core reset (DR9).
#. The synchronizer that carries the request into the core domain is not
   cleared by ``rst_n``. When it is, the core reset makes the request look low
   and clears the acknowledge and read data despite rule 2
   (``REQUEST_SYNC_RESET``).
#. ``reg_rst_n`` sets both flops of the acknowledge synchronizer to 1. After a
   register reset, the register side forwards no request until the synchronized
   acknowledge has been low, so the first access after the reset is forwarded at
   least three ``reg_clk`` cycles later. When the synchronizer is cleared instead,
   the acknowledge of an abandoned access can reach the idle register side and
   complete the next access (``ACK_SYNC_RESET_LOW``). Avoiding this without the
   preset would depend on the core side dropping its acknowledge within 4.7 ns of
   the reset edge, against a 5 ns ``reg_clk`` period.
#. ``reg_rst_n`` does not clear the held address, data and write flag. The core
   side may still take an access that was raised before the reset, and then it
   performs that access as it was raised.
#. An access abandoned by a register reset is performed at most once. If its
   request had reached the core side, it may be performed up to three core
   cycles after the reset took effect on the register side. If you must know
   whether a write took effect, read the register back.
#. Three ``core_clk`` periods must be shorter than one ``reg_clk`` period,
   which sets the ``reg_clk`` limit given in the Okapi-MIR interface (section
   Register port), and a core-side access must finish within two ``reg_clk``
   periods. The model relies on both. A slice access takes about
   five core cycles.
#. The record count is added in C3 from the newest of the record in C4, the
   writes of the two cycles before and the bank read data. The hysteresis in C4
   takes its state from the newest of the last three writes and the bank read
   data. The write three cycles ahead must be included, because it lands on the
   edge of the read, which returns the old word (``TWO_DEEP_FORWARDING``).
#. The whole record is forwarded, including the hysteresis state and the
   trigger count (``COUNT_ONLY_FORWARDING``).
#. The depth read in C1 misses the merged writes of the next two cycles. Both
   pipelines take these from the merged write data of either pipeline, newest
   first (``OWN_PIPELINE_BYPASS``).
#. The saturation is decided on the merged sum ``depth + Le - Ld``. An enqueue
   and a dequeue of equal length on one queue at one event time never
   saturate, and at most one saturation is counted per cycle.

Running the models
------------------

You run the models with ``make model``. The target is not part of CI and takes
about two minutes. It installs Debian's ``rumur`` package when ``rumur`` is
missing, which needs root. For each model and each variant it then does the
following:

1. Writes the variant to ``build/model/NAME-FAULT.m``. The variant only
   differs from the source in its ``FAULT`` constant.
2. Generates the verifier with ``rumur`` and compiles it with
   ``cc -std=c11 -O2 -mcx16``.
3. Runs it with a limit of 300 s and writes its output, including any
   counterexample trace, to ``build/model/NAME-FAULT.log``.

The full models run on 4 threads. The fault variants run on one thread, so that
the breadth-first search reports a shortest counterexample. A full model
passes only when the verifier finds no error and every ``cover`` property is
hit. A fault variant passes only when it is stopped by the check named for it
in ``model/model.mk``. A time-out, a crash or a stop by another check fails the
target.

Results
-------

These figures come from one run of ``make model`` on a 15-core machine that
other jobs were also using. The wall time depends on the load of the machine.

=============== ========== ============ ========== ===============================
Model           States     Rules fired  Wall time  Result
=============== ========== ============ ========== ===============================
reg_handshake   488        1,495        < 0.1 s    No error, 11 covers hit
depth_pipeline  1,679,632  16,796,320   63.5 s     No error, 18 covers hit
=============== ========== ============ ========== ===============================

=================================== ====== ===== ===============================================
Fault variant                       Review Steps Stopped by
=================================== ====== ===== ===============================================
``CORE_RESET_CLEARS_ACK``           DR9    10    read data taken after the core side cleared it
``REQUEST_SYNC_RESET``                     11    read data taken after the core side cleared it
``ACK_SYNC_RESET_LOW``                     10    acknowledge seen while the register side is idle
``NO_FORWARDING``                   DR1    6     record count differs from the reference
``TWO_DEEP_FORWARDING``             DR1    8     record count differs from the reference
``COUNT_ONLY_FORWARDING``           DR1    6     trigger differs from the reference
``OWN_PIPELINE_BYPASS``             DR2    5     depth after the event differs from the reference
=================================== ====== ===== ===============================================

The models check design rules, not the RTL. Nothing in this run compares the
RTL with either model.

Directed tests
--------------

Each counterexample below is given as a test on the full design. Unless stated
otherwise, the tests use slice 0, local queue 5 with profile 0, and no other
traffic. Event times are those of the interface.

**Dequeues at distance 1** (``NO_FORWARDING``, DR1). The counterexample is two
dequeues of one queue in consecutive cycles, where the second sees the
dequeued count from before the first.

=========== ==========================================================
Events      Enqueue 3,000 B at event time 0. Dequeue 1,000 B at 10 and
            500 B at 11.
Expected    The dequeue record (``RECORD_SELECT`` = 0x105) holds a
            dequeued count of 1,500, and ``DEPTH`` of queue 5 reads 1,500.
Fault shows A dequeued count of 500.
=========== ==========================================================

**Dequeues at distance 3** (``TWO_DEEP_FORWARDING``, DR1). The second read
shares its edge with the first write and returns the old word.

=========== ==========================================================
Events      As above, with the dequeues at event times 10 and 13.
Expected    Dequeued count 1,500.
Fault shows A dequeued count of 500.
=========== ==========================================================

**Enqueues across the on level at distance 1** (``COUNT_ONLY_FORWARDING``,
DR1). The second enqueue sees the hysteresis state from before the first and
triggers again.

=========== ==========================================================
Events      Set ``DEPTH_ON`` of profile 0 to 2,000 and ``DEPTH_OFF`` to 0.
            Enqueue 2,000 B at event time 10 and 100 B at 11. Repeat on
            other queues with the second enqueue at distances 2, 3 and 4.
Expected    Exactly one depth trigger per crossing, so one copy whose
            header carries queue 5, kind 0, depth 2,000 and trigger count
            1. The enqueue record shows the state fired and a trigger
            count of 1.
Fault shows A second trigger with depth 2,100. Its trigger count is 1
            again, because the trigger count is not forwarded either.
=========== ==========================================================

**Enqueue and dequeue at one event time** (``OWN_PIPELINE_BYPASS``, DR2). Each
pipeline computes its own depth, so the enqueue sees the depth without the
dequeue and the dequeue saturates.

=========== ==========================================================
Events      Set ``DEPTH_ON`` of profile 0 to 1,500. With queue 5 empty,
            enqueue 1,500 B and dequeue 1,500 B at event time 10. For the
            review's case, enqueue 20,000 B to queue 6 at event time 20,
            then enqueue 1,500 B at 30 and dequeue 1,500 B at 31.
Expected    ``DEPTH`` of queue 5 reads 0, ``SATURATION`` is unchanged and
            queue 5 raises no trigger. ``DEPTH`` of queue 6 reads 20,000.
Fault shows A trigger of queue 5 at depth 1,500 and ``SATURATION`` one
            higher. Queue 6 reads 18,500.
=========== ==========================================================

**Core reset while the acknowledge is high** (``CORE_RESET_CLEARS_ACK``, DR9,
and ``REQUEST_SYNC_RESET``). The core acknowledge reaches the register side,
and a core reset clears the read data before the register side takes it.

=========== ==========================================================
Events      Read ``ID`` (0x0000). Assert ``rst_n`` for four core cycles,
            starting in turn at every core cycle from the rise of
            ``reg_req`` to the rise of ``reg_ack``.
Expected    ``reg_ack`` rises once and stays high until ``reg_req`` falls,
            and ``reg_rdata`` is 0x4D495201 while it is high.
Fault shows ``reg_rdata`` of 0 for some reset starts.
=========== ==========================================================

**Access in the first cycle after a register reset**
(``ACK_SYNC_RESET_LOW``). The core side performs the abandoned read, and its
acknowledge reaches the register side after the reset.

=========== ==========================================================
Events      Read ``ID``. Assert ``reg_rst_n`` for one ``reg_clk`` cycle,
            starting in turn at every ``reg_clk`` cycle from the rise of
            ``reg_req`` to the rise of ``reg_ack``. In the first
            ``reg_clk`` cycle after the reset, read slice 1 ``STATUS``
            (0x5000). Repeat with the phase of ``reg_clk`` moved in
            100 ps steps over one ``core_clk`` period.
Expected    No ``reg_ack`` for the abandoned read. The second read returns
            0x00000100 (slice number 1).
Fault shows The second read completes with 0x4D495201.
=========== ==========================================================
