Testbench mutants and coverage
==============================

These runs were made with ``signoff run CONFIG --only
design,bench,coverage,mutants`` at both levels, with the default mutant draw,
on the twelve testbench runs. Both levels pass the bars.

=========================== ============ ============ ============ ============
Figure                      Top, first   Top, now     Slice, first Slice, now
=========================== ============ ============ ============ ============
Mutants caught, all         26 of 30     28 of 30     27 of 30     27 of 30
Mutants caught, control     17 of 20     18 of 20     17 of 20     19 of 20
Lines covered               98.33%       98.33%       not run      98.69%
Branches covered            97.90%       97.90%       not run      98.84%
=========================== ============ ============ ============ ============

The first top figures already include all twelve runs. With only the ``full``
run configured, the top caught 22 of 30 and 8 of 20.

Survivors that got a better test
--------------------------------

The bench was changed so that these fail a run: an idle cycle taken as an
event (top 27, caught by random data on idle event lanes), a record read
turned into a record write (top 23), a record read that misses its free cycle
(top 102), a select clocked on every write (slice 90), and a profile address
bit stuck (slice 96). Two mutants of a second draw (``--seed 2``) were caught
the same way, by a saturation count past 2,048 and by depths above 2\ :sup:`16`
in latency triggers. The second draw was not rerun in full after those two
additions.

Survivors that the ports cannot show
------------------------------------

Each of these was worked through by hand. None changes a value at the top's
ports within the 40 s budget, so each stays a known weakness of the bench.

============== ===============================================================
Mutant         Reason
============== ===============================================================
top 6          The top's BIST never accesses memory. The models never fail,
               and BIST's run time and status are unchanged.
top 11         A header timestamp bit 21 stuck at 0 needs a copy at event time
               2\ :sup:`21` or later, about 2.5 ms of simulated time.
top 108        A take in the last cycle before a core reset. The reset clears
               the FIFO, arbiter and capture, and the header slot is rewritten
               before it is sent.
top 109        A slice access sent again within its own handshake. Repeats of
               reads and of same-value writes leave no trace, and the
               interface lets a RECORD_SELECT write land anywhere between
               ``reg_req`` and ``reg_ack``.
slice 0        Extra bank reads while idle. They break the rule that no SRAM
               enable is asserted in an idle slice, which the RTL's
               assertions, the power figures and the enable count of
               ``make sim`` can show. Sign-off's bench does not compile the
               enable watch, and this mutant was not run against it.
slice 3        A March element of the slice BIST skips its reads. As for top 6.
slice 9        The snapshot stream keeps cycling after word 31. The top ignores
               it, and only the root gate stays open.
slice 108      The depth file's clock runs every cycle. No value changes.
============== ===============================================================
