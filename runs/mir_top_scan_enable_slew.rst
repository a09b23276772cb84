Top scan enable slew at FF
==========================

Failure
-------

The second part of the release 1.2 run (``make signoff`` of ``84bdc44``,
``runs/release_1.2.rst``) failed the top's sign-off ``electrical`` at FF, in both modes, on one net:

.. code-block:: text

   fail slew/func/FF: 28 pins over; worst u_header.gen_entry[5].value[52]_reg/SE 0.3365 ns (at most 0.32)
   fail slew/shift/FF: 28 pins over; worst u_header.gen_entry[5].value[52]_reg/SE 0.3365 ns (at most 0.32)

Cause
-----

Read with sign-off's FF parasitics and constraints in OpenSTA: the net
``net329`` is a branch of the top's scan enable tree. Its driver ``wire330``
(BUFx24) sits at the east edge of a cluster of 107 scan enable pins (header
entries, capture words and trigger slots) 13 by 15 um across, with 101 to
126 fF of pins and 14.5 fF of wire. The driver's output slew is 22 ps and the
far pins read up to 336.5 ps, so the cause is the resistance of the net's
tree of thin M2 and M3 wire over so many pins, not the driver. Sign-off holds
the scan enable at 0 in ``func`` and at 1 in ``shift``, so no timed path runs
over it, but Liberty's 320 ps transition limit binds all the same.

The top's global route stage repairs slew with 10% margin on estimated wires.
The top's ECO stage, on extracted wires, saw the same 28 pins at up to 337.8
ps, swapped the driver to its SLVT twin as its rule for slew misses says,
which left 336.5 ps, and went on without stopping. The slice's global route
stage repairs with 20% margin, because extraction raised long nets' slew by
10 to 25% over the estimate there.

Attempt 1: split the net in the ECO (commit ``cb1426b``, reverted in ``624c2b6``)
---------------------------------------------------------------------------------

The ECO's find step split any net that stays over the limit with its faster
driver: a copy of the driver, fed from the driver's input, took the half of
the loads farthest from it (53) and stood at their centre. On the release
run's routed top (``5_route.odb``, in a scratch folder) the copy was placed,
and the slew estimate after the edit read no violation. The detailed route
of the edit then took 15 passes and 65 min (one repair pass took 45 min),
changed 38 nets and ended with 25 violations (shorts, spacing and end of line
on M2 and M3) between ``net329``, the copy's net and their neighbours in the
cluster, so the stage stopped (FLW-0092). A split inside a cluster this
dense does not route as an ECO.

Attempt 2: 20% slew margin at the top's global route (commit ``ffd1546``)
-------------------------------------------------------------------------

The second attempt takes the slice's margin: ``repair_design -slew_margin
20`` in both repairs of the top's global route stage. ``make signoff`` at
``ffd1546``, run again in the release run's build, redid the top from global
route (``runs/release_1.2.rst``). The first repair found 9 slew violations
on the estimated wires, where the release run's margin had found 3, and
inserted 10 buffers in 8 nets. One of them, ``wire3959`` (BUFx24), now takes
75 of the cluster's pins off ``wire330``, which keeps 33. The ECO's check on
extracted wires found no pin over the limit, and sign-off's ``electrical``
passed at every corner: the worst pin at FF reads 279.8 ps against 320 ps.
The top's setup and hold at sign-off stayed at +91.8 and +9.0 ps.
