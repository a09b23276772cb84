Okapi-MIR design review
=======================

Before design work started, the Okapi-MIR plan was worked through concrete
cases to break it: area and pin counts against the floorplan, budgets across
the boundaries and corners, the clock and power plans, and the design's own
hazards. Each fault below was shown with its failing case, and the plan was
then fixed. Rows DR1 to DR13 come from that reading. Rows DR14 to DR17 came
from a second reading once the Okapi-MIR interface was written, and each is
fixed there. Rows DR18 and DR19 came from working the slice's new gate tree
(the trigger queue and record read moved off the root clock after the power
measurement of run ``mir_top_lanes``) through the same cases. Row DR20 came
from working the stream gate, which took the snapshot off the root clock after
the power measurement of run ``clean_signoff``, through the same cases. Rows
DR21 to DR23 came from working the plan of ECO 1 (release 1.3, counters that
clear on a write and hold at 0xFFFF) through the same cases. Their runs are
those of ``make eco1-sim`` on the patched copy of the source tree.

A serious fault gives wrong results or a hang in ordinary operation. A
moderate one does so only after a reset, under back-pressure or contention, or
stops the floorplan from closing. A minor one is a gap in the contract or the
plan that a later step would have hit.

The testbench runs named below are the fourteen of ``make sim``. The twelve
other than ``core_reset_copy`` and ``reg_reset_access`` (row DR15) each pass on
the RTL of commit ``b9b75a7`` and, in the bench and gatesim checks of the
clean-clone sign-off run of commit ``9a8e7fa``, on the synthesized and final
netlists of both levels (``runs/mir_slice_signoff_clean.txt`` and
``runs/mir_top_signoff_clean.txt``). You can repeat them on the RTL at both
levels with ``make ci``. The two Murphi models pass with ``make model``, and
every fault variant named below is stopped by its check (Okapi-MIR model
checking, section Results). The models check the design's rules and not the
RTL. Where a row's case is not reached or its check fails, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Enqueues to one queue in three consecutive cycles, with the queue armed
       500 B under its on level. The bank read is taken at the end of C1 and
       the record written at the end of C4, so the second and third events
       read a stale record that still shows the queue armed, and one crossing
       raises three triggers. An event three cycles behind loses the first
       one's bytes, because its read shares an edge with that write and
       returns the old word.
     - Serious
     - Each pipeline forwards the whole record (count, hysteresis state and
       trigger count) from its last three writes, newest first.
     - ``model/depth_pipeline.m``, whose ``NO_FORWARDING``,
       ``TWO_DEEP_FORWARDING`` and ``COUNT_ONLY_FORWARDING`` variants are
       stopped, and the ``coherence`` run with same-queue events at distances
       1 to 4 in each pipeline and four enqueues in a row, expecting one
       trigger and exact counts
   * - DR2
     - An enqueue and a dequeue of 1,500 B on one queue in neighbouring
       cycles. If each pipeline bypasses its depth read from its own C3
       result, each misses the other's update, the two write 23,000 and
       17,000 B where 20,000 B is right, and the depth file drifts on every
       busy queue.
     - Serious
     - One merged depth write per queue per cycle (``depth + Le - Ld``), and
       both pipelines bypass from that write data.
     - ``model/depth_pipeline.m``, whose ``OWN_PIPELINE_BYPASS`` variant is
       stopped, and the ``coherence`` run with an enqueue and a dequeue of one
       queue at distances 0 to 4, checked through ``DEPTH`` reads and the
       copies
   * - DR3
     - Ring words built from word k of all four slices hold two queues of each
       slice, so a beat of 16 consecutive queues needs eight reads. A copy then
       takes 128 reads and the stream 129 cycles per trigger, against a target
       of 40.
     - Serious
     - ``capture`` builds each ring word from four consecutive words of one
       slice, with the slices' streams one cycle apart, so a beat is two
       consecutive ring words.
     - ``full`` run, 40 cycles per copy, which the top's sign-off holds to
       its goal ``bench_mirror_cycles_per_trigger`` of at most 40, with the
       beat order of every copy checked against the model
   * - DR4
     - In ``partial``, slices 1 to 3 have their root gates closed. Their
       ``snap_req`` and ``cfg_*`` registers sat behind the root gate, so the
       request is never seen, the shadow is not copied, stale ``snap_data`` is
       captured, and a register access to an idle slice hangs.
     - Serious
     - Every slice input port register is clocked from the ungated root, and
       the root enable is built from them.
     - ``partial``, ``idle`` and ``wake`` runs, checking every snapshot and a
       register access to each idle slice. ``make power-ratios`` runs
       ``partial`` and ``idle`` again on the routed netlists
       (``runs/power_ratios.txt``). Idle power passes at 7.8% of full, but
       partial power fails at 40.5% against 40% and is open in
       ``signoff/pending``. The bench counts every macro enable in
       ``partial`` and ``idle`` (0 in both).
   * - DR5
     - Slice 1's events stop, so its root gate closes, and ``rst_n`` is then
       held low for 20 cycles. No gated flop gets an edge, so valid bits and
       pointers survive the reset, and the first enqueue afterwards reads an
       old record.
     - Serious
     - The registered reset is ORed into every root and branch enable, and
       the synchronized reset lasts at least four cycles.
     - ``core_reset`` run, with slice 1 idle so that its root gate is closed
       when the reset comes, and the four-state Icarus run (``make fourstate``
       and its bad input ``make fourstate-bad``, both in ``make ci``). No
       report of the four-state run is kept in ``runs/``.
   * - DR6
     - Under full load, a register read of a bank record waits for a free read
       cycle that never comes. The one outstanding access then blocks every
       other register until ``reg_rst_n``.
     - Serious
     - Record reads are posted through RECORD_SELECT and served by the first
       free read cycle or the next record write of that queue, with the
       pending read shown in STATUS. No register access waits on a bank.
     - ``records`` run, reading records under full load, at idle, of a
       queue with no events under load, and with one free enqueue cycle in 32
   * - DR7
     - A queue holds 3,000 B when only the engine's core reset pulses. A
       1,500 B dequeue afterwards wraps its depth to 16,775,716 B, and the
       queue then reads about 16 MB whenever it holds under 3,000 B.
     - Serious
     - The depth saturates at zero on a dequeue, and each saturation is
       counted in the slice's SATURATION register.
     - ``core_reset`` run, with dequeues of bytes enqueued before the reset
       and the saturation count read back, and the ``records`` run, with more
       than 2,048 saturating dequeues in every slice
   * - DR8
     - ``trig_ready`` is registered at the slice pin, and the spine held one
       entry per slice. With two triggers queued, the slice pops the second on
       the previous cycle's ready while the arbiter grants another slice, so a
       trigger is lost without a count, or sent twice.
     - Moderate
     - Two spine entries per slice, and ``trig_ready`` high only while both
       are free.
     - ``overflow`` run, with all four slices triggering in the same cycles
       while the ring and the FIFO fill, and the ``coherence`` run, with both
       pipelines of every slice triggering in one cycle and the copies checked
       in round-robin order
   * - DR9
     - A core reset cleared the core side's acknowledge about 4.7 ns after it
       rose, less than one ``reg_clk`` period. The register side may or may
       not see it, and a write with a side effect may be performed twice.
     - Moderate
     - The core side clears its acknowledge and read data only while its
       synchronized request is low. A request that arrives during a core
       reset waits.
     - ``model/reg_handshake.m``, whose ``CORE_RESET_CLEARS_ACK`` and
       ``REQUEST_SYNC_RESET`` variants are stopped, and the ``core_reset`` run
       with the reset during a read in flight, while ``reg_ack`` is high, and
       after ``reg_req`` has fallen. The bench does not move the reset through
       every core cycle of the handshake, as the directed test in
       Okapi-MIR model checking (section Directed tests) asks.
   * - DR10
     - With ``mir_ready`` low for more than 16 cycles while copy k is sent,
       the capture of copy k+2 starts in the same single-port bank, and
       ``snap_data`` cannot pause.
     - Moderate
     - A capture has priority on its bank's port and stalls emission there.
     - ``backpressure`` run, with ``mir_ready`` low for 17 to 66 cycles ten
       times and random stalls, in which a capture meets an emission in one
       bank, every copy checked
   * - DR11
     - A spine 45 um wide cannot hold both 16.72 x 84 um ring banks side by
       side with ``capture``, ``emit`` and a header store of 16 slots (about
       1,800 flops) beside them.
     - Moderate
     - The spine is about 55 um wide, the banks stand against its edges with
       their pins inward, and the header store is counted in the top's cells.
     - Top floorplan and placement of run ``mir_top_place`` (spine 55.08 um,
       ring banks at its north end with ``emit`` between them), routed and
       signed off in run ``mir_top_lanes``. The floorplan check in CI
       (``make check-floorplan``) holds only the slice, so no own check holds
       the spine. The top's die-area goal of at most 53,000 um2 was added to
       the locked limits after that sign-off run and has not been judged.
   * - DR12
     - ``trig_data[63:0]`` with a two-bit slice number added is 66 bits,
       against the FIFO's 64.
     - Minor
     - Bits 63:62 of ``trig_data`` are reserved for the slice number that the
       top adds.
     - Okapi-MIR interface (section Trigger message), the 64-bit FIFO in the
       RTL, the slice number in every header checked against the model in
       every run, and the structure check of the slice's sign-off, whose
       configuration allows ``trig_data[63:62]`` as constant outputs for that
       reason
   * - DR13
     - North-bound event wires were planned on M6, which is horizontal in the
       kit. The hand-off also needs IR maps at 1.25 times full load, which
       the sign-off run at 1.0 times does not draw.
     - Minor
     - North-bound runs use M5 and M7, and the M6 bands carry east-west
       wiring. The project's own IR run draws the maps at 1.25 times the
       currents.
     - Routed top of run ``mir_top_lanes``. ``make m6-reservation``
       (``runs/m6_reservation.txt``) finds 630 of the 1,827 M6 tracks of the
       slice free in its bands and the top's M6 wires over the slices only in
       them. ``make ir-maps`` (``runs/ir_maps.txt``, maps ``runs/ir_*.png``)
       gives VDD 1.933% and VSS 1.160% at 1.25 times full load, against 3%.
       Both checks fail on their bad inputs (``runs/own_checks_bad.txt``). No
       check reads which layers the event wires take.
   * - DR14
     - The four slices are one netlist with identical ports, so no slice can
       know its number. All four streams would then start on the same
       cycle, and ``capture`` would get four finished ring words in one cycle
       and none in the next three.
     - Serious
     - A ``slice_id[1:0]`` input, tied to a constant at the top, sets each
       slice's stagger.
     - ``full`` and ``partial`` runs, with the beat order of every copy
       checked against the model
   * - DR15
     - A core reset during a copy cuts it off partway. The receiver cannot
       tell where the next copy starts and takes its header as a depth beat.
     - Moderate
     - ``mir_first`` marks the header beat, and the receiver drops an
       unfinished copy when it takes a beat with ``mir_first``.
     - The runs ``core_reset_copy`` and ``reg_reset_access``.
       ``core_reset_copy`` resets the core twice in the middle of a copy, once
       while it streams and once with a beat stalled, each time with at least
       four triggers in the FIFO and events on every slice. The bench's
       receiver keeps the unfinished copy across the reset and drops it at the
       next beat with ``mir_first``. The run fails when the first beat after
       the reset has no ``mir_first``, when ``mir_first`` comes in the middle
       of a copy without a reset, or when the number of dropped copies is not
       the number of cut ones, and it checks every later copy against the
       model from sequence number 0. After these resets, and after five more
       that end at different points of the ``reg_clk`` period, events at event
       time 0 must be taken and those at -1 ignored, and a register write
       raised on the first ``reg_clk`` edge must be performed. STATUS must
       show the FIFO and the ring empty, and dequeues of bytes enqueued before
       the reset must saturate and be counted (DR7). ``reg_reset_access``
       resets the register port alone for one to four ``reg_clk`` cycles
       during writes, reads and a raised ``reg_ack``, with copies on the
       stream, and makes an access in the first ``reg_clk`` cycle after each
       reset. It then resets the port for one to three cycles, with no access
       open and during a write, and raises the next write's request together
       with ``reg_rst_n``. An abandoned write must be seen at most once and
       never after that access (DR9), and a read must return its own data.
       In ``make sim`` the bench also counts the core side's starts of each
       open access and fails at a second one. On the RTL of commit
       ``b57f5eb``, ``core_reset_copy`` passes, with 2 copies cut and dropped
       and 28 copies checked after the resets. Run ``reg_reset_access``
       failed there: after a register reset of one ``reg_clk`` cycle,
       ``reg_ack`` was high in the first cycle after it, because the register
       side takes its reset through a two-flop synchronizer. The RTL now
       forces ``reg_ack`` low while the synchronized reset is low, and takes a
       request only at the second edge that samples ``reg_req`` high, so that
       a request raised as a reset of one edge ends waits for the
       synchronized reset instead of reaching the core side before it. A copy
       of the RTL with the ack gate alone passed the run as it then stood;
       the start count and the requests raised with ``reg_rst_n`` were added
       for that reason, and ``make reg-reset-bad`` shows the run failing on
       that copy (the write started twice). Each other new check was seen to
       fail once on a bad input that is not kept in the repository (a copy of
       the RTL whose emitter or FIFO ignores the core reset, or whose register
       side takes a request before the core has dropped the last acknowledge,
       or a bench edit that mis-scores). Sign-off's bench takes at most twelve
       runs, so neither run is in its list. ``make ci`` and ``make signoff``
       run both, and ``reg-reset-bad``.
   * - DR16
     - Threshold levels reset to zero. Every event after a reset then meets
       its on level, which raises false triggers and leaves the queues fired,
       so the first real crossing after software loads a profile is missed.
     - Serious
     - On levels reset to all ones, which disables them, and a disabled level
       leaves the state as it is.
     - ``core_reset`` run, expecting no trigger before a profile is loaded,
       and ``profiles`` run, with a depth above a level that is still disabled
       and a profile loaded after traffic has started
   * - DR17
     - With ``trig_ready`` registered at the slice pin, the plan left open in
       which cycle a word moves, so the slice and the spine could count the
       same word differently and lose or repeat a trigger.
     - Moderate
     - A word moves in each cycle in which ``trig_valid`` is high and
       ``trig_ready`` was high in the cycle before.
     - ``overflow`` run, in which ``trig_ready`` changes while the FIFO is
       full, and the ``coherence`` run, with four and six triggers of one
       slice in consecutive cycles, every trigger sent or counted as dropped
   * - DR18
     - The trigger queue gets a gate of its own. A trigger that leaves C4 in
       a cycle in which that gate is closed is never written, and one that is
       waiting when the gate closes is never sent.
     - Serious
     - The gate opens while either pipeline is busy, which covers C1 to C5
       of every event, and while a trigger waits at the head of the queue.
       An assertion in the slice fails when a trigger arrives with the gate
       closed.
     - ``full``, ``partial``, ``overflow`` and ``coherence`` runs, every
       trigger sent or counted as dropped, with the assertion compiled in
       (``make sim``)
   * - DR19
     - The record read moves from the root clock to the configuration
       branch. A record write that comes long after the select write, with
       no register access in between, finds that branch closed and is never
       captured, so the read stays pending.
     - Moderate
     - The configuration branch also opens while a record read is pending.
     - ``records`` run, in which a pending read is served when the enqueue
       side goes idle, 20 cycles after the last register access. A read
       served by a record write long after the select is not run.
   * - DR20
     - The snapshot moves from the root clock to a stream gate beside the
       root. If that gate closes while a copy waits for its turn or streams,
       the slice sends fewer than 32 words, and the spine captures stale
       ``snap_data``. If it is shut on the copy edge, the shadow keeps the
       last copy's depths.
     - Serious
     - The stream gate opens on the registered ``snap_req`` and stays open
       while the snapshot waits or streams. Assertions in the slice fail
       when a shadow copy or a busy snapshot meets a closed stream gate.
     - ``full``, ``partial`` and ``idle`` runs, every copy checked against
       the model, with the assertions compiled in (``make sim``)
   * - DR21
     - ``saturation_count`` is clocked by the dequeue branch and
       ``drop_count`` by the trigger queue branch, while the register decode
       sits on the configuration branch. A clear of SATURATION in a slice
       with only enqueues, or of either count in an idle slice, finds its
       counter's gate shut and is lost, and the read after the acknowledge
       returns the old count.
     - Serious
     - The clear, decoded from the port registers, also opens its counter's
       branch gate in the cycle of the write. The root's enable keeps its
       terms, since every configuration request already opens it. No flop
       is added.
     - ``clear_gated`` run (SATURATION cleared under enqueue-only traffic)
       and ``clear_idle`` run (both counts cleared in an idle slice), each
       read back 0; assertions in the slice that a clear never meets its
       branch closed; the root and branch enable paths in the ECO stage's
       timing reports (``runs/eco1.rst``)
   * - DR22
     - A register reset just after the register side takes a clear abandons
       the access, yet the count is already 0.
     - Moderate
     - The interface states that a register reset keeps both counts and
       that a clear in an abandoned access is performed at most once, so a
       read after it finds either outcome.
     - ``clear_reg_reset`` run: a register reset during a clear, with either
       outcome accepted at the read back, and a register reset alone under
       traffic, with both counts kept
   * - DR23
     - The ECO removes the cells of the old modulo adders, which the frozen
       placement check counts, as the clock tree check counts an added flop.
     - Moderate
     - Every removed cell is listed under the frozen table's ``except`` with
       its reason. No flop is added.
     - Sign-off ``frozen`` of ``mir_slice_eco1``
