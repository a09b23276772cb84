Event lane gates at the south pins (not adopted)
===============================================

The power groups of the routed engine (``runs/power_groups_mir_top_lanes.txt``)
give the top 312 wire repeaters that take 0.61 mW in every workload, idle
included. 232 of them are BUFx10 cells on the event data nets between the
south pins and the AND gates that zero an idle lane's fields. The placer puts
those gates beside the slices, so the long wires still carry the bench's raw
data while a lane's valid is low. In ``partial`` three of the four lanes are
idle, so moving the gates to the pins would take about 0.45 mW off the partial
run alone.

The trial moved each lane gate to its data pin after global placement, first
as AND2x2 and then as AND2x6, on the slice views of run ``mir_slice_grid`` and
the top flow of this commit. Both were taken to the clock tree stage.

=========================== =============== =============== ===============
Setup at SS, clock tree     gates at slices AND2x2 at pins  AND2x6 at pins
=========================== =============== =============== ===============
Before repair               +5.7 ps         -249.3 ps       -233.0 ps
After repair                +14.3 ps        -85.7 ps        -85.6 ps
=========================== =============== =============== ===============

The failing paths all run from an event port to a slice pin. The input delay
counts from the mean clock arrival at the top's registers (617 ps at SS), while
the slices' port registers are clocked from pins that the tree reaches at 186
to 253 ps, plus their own insertion delay. The top's registers run 26 to 72 ps
behind the slices' there, so an input path to a slice loses that much against
a path to a top register. With the gates beside the slices, the long wire is
driven by BUFx10 repeaters from the input buffer and the path passes. With the
gates at the pins, an AND gate drives up to 150 um of wire, under the 160 um
wire length at which repair inserts repeaters, and repair_timing stopped at
-85.6 ps.

The trial was dropped. It can pass once the top's register tree is balanced to
the slices' mean register arrival (the plan's 30 ps criterion, see
``signoff/pending``), which gives these paths back the skew they lose now.
The tree builder's ``-delay_buffer_derate 0.7`` left the delay chains
unchanged (90 BUFx4 cells in both runs), so that balance needs the chains cut
by script after the tree is built.
