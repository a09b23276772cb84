Slice gate tree, chain stitching and top balance
================================================

The routed engine of runs ``mir_slice_grid`` and ``mir_top_lanes`` missed
three of the plan's clock and size criteria: the slice's insertion delay
(336 to 394 ps at SS against 250), each slice's register mean against the
top's (+57 to +77 ps at SS against 30, from ``make clock-report`` with the
slice's own register mean) and the final slice utilization (58.14% against
50% to 54%, with 3,270 hold buffers, 10.6% of the slice's cells).

Causes
------

The hold buffers were read off the routed slice, by the cell that each one
feeds. About 2,300 sat on the scan inputs of the depth words, the shadow and
the profile registers, and about 1,100 on logic inputs between the depth words
and the shadow. The chains were stitched by location alone, so they changed
gated branch at every other flop, and a shift path has no logic to cover the
skew between two branches. The depth words hung one gate level deeper than the
shadow that copies them, so the tree builder could not balance the pair.

The top's tree builder holds the top's registers back to the largest
insertion delay that the slice's view gives. The slice's registers average
well below that largest value, so the top's registers ran late.

Changes
-------

* The slice's leaf gates (64 depth words, 96 profile registers and 32 new
  shadow word gates) hang on the root clock, so every flop is at most two
  gates from the clock pin (commit ``b9b75a7``).
* Each chain's stripe is stitched one gated clock at a time.
* Only gates with more than 40 sinks are upsized to ICGx4.
* The top's clock tree stage delays each slice's clock pin with BUFx4 cells
  until the pin's arrival plus the middle of the view's insertion range meets
  the top registers' mean at SS.

Results at the clock tree stage
-------------------------------

Slice, at the clock tree stage after hold repair, estimated parasitics.

============================== ============ ============ ============ ============
Slice run                      before       leaf gates   + stitching  + BUFx4 root
============================== ============ ============ ============ ============
Hold buffers                   3,270 (1)    2,991        621          545
Utilization                    58.1% (1)    58.42%       55.63%       54.59%
Setup at SS                    +18.6 ps (1) +15.2 ps     +18.6 ps     -2.4 ps
Insertion at SS, min to max    336-394 (1)  328-391 ps   328-391 ps   417-521 ps
Tree buffers (clkbuf)          222 (1)      817          817          817
============================== ============ ============ ============ ============

(1) The routed and signed-off slice of run ``mir_slice_grid``.

The leaf gates alone removed the hold buffers between the depth words and the
shadow (192 left on logic inputs against about 1,100), and stitching by gated
clock removed most of those on scan inputs. The insertion delay did not move.
The tree builder now puts a small tree of two buffer levels (817 buffers in
all) under each of the 193 leaf gates, so a path from the clock pin runs
through about ten stages (two buffers ahead of the root gate, the root gate,
three levels of the root clock's tree, the leaf gate and two more levels), at
30 to 40 ps each at SS. A BUFx4 root buffer, which the tree builder also takes
for the root of every small tree, cut the utilization to 54.59% but put the
insertion up to 521 ps and setup at -2.4 ps, and was not kept. The third
column is what the sign-off run builds.

Top, at the clock tree stage on the views of ``mir_slice_grid``, with BUFx4 as
the top's root buffer (90 BUFx4 delay cells in place of 138 BUFx12f).

============================== ====================== ======================
Top                            without pin delays     with pin delays
============================== ====================== ======================
Delay cells at the slice pins  0                      1 to 3 a slice
Top less slice, SS (estimate)  +26 to +71 ps          -10 to +9 ps
Top less slice, FF (estimate)  -6 to +23 ps           -12 to -23 ps
Setup at SS before repair      +5.7 ps                +56.3 ps
Setup at SS after repair       +14.3 ps               +31.1 ps
Hold buffers                   2,329                  2,244
============================== ====================== ======================

The estimate takes the middle of the view's range for a slice. The routed
figures that the criteria are judged on come from ``make clock-report`` on the
sign-off build and are listed in the README.

What was not done
-----------------

The insertion delay of 250 ps needs the small trees under the leaf gates
gone, which means driving 24 to 32 flops straight from a stronger gate and
building the tree only to the gates. That was not tried in this round.

Routed top with the pin delays
------------------------------

The top flow of commit ``829f7fb`` was taken to GDS on the views of
``mir_slice_grid`` in the working build (not the sign-off build) and measured
with ``make clock-report`` against that slice's routed database.

=============================== ====================== ======================
Routed top                      ``mir_top_lanes``      pin delays
=============================== ====================== ======================
Top less slice, SS              +56.8 to +76.6 ps      -2.6 to +16.1 ps
Top less slice, FF              +30.1 to +44.8 ps      -15.6 to -5.5 ps
Setup at SS before the ECO      +29.5 ps (sign-off)    +53.5 ps
Hold at FF before the ECO       +0.7 ps (sign-off)     +4.0 ps
=============================== ====================== ======================

Both corners now pass the plan's 30 ps. The slice's insertion delay still
fails (393.8 ps at SS against 250).

Gate tree (release 1.2)
-----------------------

The slice's tree is now built to the clock gates alone (``flow/gate_tree.tcl``,
settings in ``flow/mir_slice/clock.tcl``). The root gate, the stream gate, a
copy of the stream gate for its own 41 registers and a buffer for the 106
port registers sit beside the clock pin. Each leaf gate drives its registers
with no tree below it. A gate whose registers are too many or too far apart
is copied, one copy for each cluster, with the same clock, enable and test
enable, and each copy is placed at its cluster's centre. Each bank clock pin
gets a copy of its gate beside the pin. The tree builder then builds only the
four nets above the leaf gates, and the branches are balanced at the pin by
BUFx4 cells ahead of each branch's root. A path from the clock pin now runs
through the root gate, three buffer levels and the leaf gate.

The trials below ran the tree stage on the placed slice of the third release
1.1 run (the placement is the same at ``HEAD``), with hold repair at the
stage's 10 ps margin. Arrivals are the tree stage's estimate at SS after the
branches are balanced.

============================== ======= ========== ========== ========== ============
Tree stage                     leaves  arrival    hold       utiliz.    note
                                       (ps)       buffers
============================== ======= ========== ========== ========== ============
Release 1.1, stock tree        193     300-354    1,198      56.31%
32 registers in 30 um,         611     178-224    1,446      55.87%     shadow and
shadow balanced to the mean                                             depth level
32 in 30 um, shadow 30 ps      611     155-221    653        54.94%
ahead
32 in 40 um                    459     151-219    528        54.23%
32 in 40 um, chains grouped    459     146-217    372        53.88%     kept
by leaf, no dummy loads,
BUFx12f cluster buffers
40 in 40 um                    452     173-225    576        54.25%
48 in 50 um                    390     155-233    473        53.86%
40 in 50 um                    396     155-225    487        53.92%
40 in 50 um, no dummy loads,   396     150-221    461        53.74%
BUFx12f cluster buffers
Runs of one scan chain,        674     157-230    330        54.89%
32 in 40 um
============================== ======= ========== ========== ========== ============

With the shadow's word gates balanced to the same mean as the depth words,
893 paths from a depth word to the shadow word that copies it over a bare
wire missed hold. The shadow's branch now runs about 30 ps ahead
(``gate_tree_offsets``). Most of the hold buffers left at the tree stage sit
on scan inputs where a chain passes from one copy of a gate to another.
Clustering each gate's flops along its scan chains halved them but needed
215 more leaf gates, which cost more area than the buffers saved.

The flow keeps 32 registers within 40 um, without dummy loads and with
BUFx12f cluster buffers, and reorders each scan chain at the tree stage so
that the flops behind one leaf gate follow each other (``scan_group_chains``
in ``flow/scan.tcl``). The chains were stitched one gate at a time after
global placement, before the gates were copied, so a chain passed between two
copies of a gate at about 500 more places. Grouping moved 524 scan inputs and
took the tree stage's hold buffers from 528 to 372. At global route, 59 leaves of the 40-in-50-um tree
read over the 70 ps clock slew target, and the copies of their gates made
there left hold at FF 7 to 10 ps short after the routes were updated. The kept
tree had no leaf over the target, and global route ended at 54.12%
utilization with setup +29.0 ps at SS and hold +12.0 ps at FF, against 56.71%,
+13.6 ps and +10.9 ps in release 1.1.

Every leaf gate is an ICGx5 in SLVT. With ICGx1 to ICGx5 chosen by the
register count, a leaf of six registers behind an ICGx1 had a 77 ps edge at
SS against 20 ps behind an ICGx5, and the latest register came at 290 ps.
SLVT gates and buffers took 7 to 8 ps off each stage at SS.
