Top IR share
============

At 1.25 times full-load power the top's own VDD drop must stay under its
1.8% share of the 3% budget. Release 1.0 read 1.802% at
``u_slice1_clock_delay_1`` (80.11, 160.38), one of the BUFx4 cells that delay
slice 1's clock pin (``runs/ir_maps.txt``). ``make ir-maps`` made every figure
below on a development build of the commit named in each row.

Attempts
--------

======================================== ================ ============================
Layout                                   Top VDD drop     Worst instance
======================================== ================ ============================
Release 1.0, delay buffers at the pin    12.61 mV, 1.802% ``u_slice1_clock_delay_1``
Buffers spread along the clock's path    15.30 mV, 2.186% ``u_slice1_clock_delay_2``
Straps 0.6 um into the macro halo        4.97 mV, 0.710%  ``u_slice2`` pins
======================================== ================ ============================

The second attempt put the delay buffers evenly between the tree's driver
and the slice's pin, on the assumption that the buffers, which switch every
cycle, drew too much current in one place. The drop rose. The drop along
the row showed the real cause::

   y=159.84  x=80: 1.3 mV   x=100: 1.9 mV   x=127: 2.1 mV
   y=160.38  x=80: 15.3 mV  x=100: 7.1 mV   x=109: 2.6 mV   x=127: 7.3 mV

Every cell on the rail at y = 160.38 um, fillers included, sat at 13 to 15 mV
between x = 80 and 93 um, while the row below read under 2 mV. That rail runs
under both ring banks, whose halo starts 0.05 um above it. The core's M5
straps stopped at y = 159.863 um, one rail short, so the rail had M2 to M5
vias only at the two straps in the 12 um gap between the banks (x = 103 and
109 um) and fed its cells along up to 30 um of M1 and M2.

The third attempt gives the macro grids a halo 0.6 um shorter above and
below each macro, so that the core straps run over that rail. The floorplan's
grid then has vias on it at all nine straps::

   via VIA23_1_3_36_36 y=160.38  at x = 82 87 92 98 103 109 114 119 125

The top's VDD drop then fell to 0.710%, and the engine's VDD total to 1.174%
of the 3% budget (``runs/ir_maps_development.txt``). The worst point moved
to slice 2's supply pins, and the ring banks' rail no longer stands out
(``runs/ir_mir_top_VDD_development.png``). That build still had the delay
buffers spread from the second attempt. The slices' delay buffers now stand
at the pin again, as in release 1.0, which was not measured with the new
grid. No release build has this grid yet.
