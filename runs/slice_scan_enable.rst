Slice scan enable buffering
===========================

Cause
-----

The release 1.2 development run (``make signoff`` of ``ea02d9e``) ended with
the slice at 54.16% utilization against the plan's 50% to 54%: 4,709.8 um2
of cells, taps and macros in a core of 8,695.5 um2, so 14.2 um2 too many.
``make cell-classes`` put 1,261 cells and 175.9 um2 under slew and
capacitance repair. Each of those buffers was traced back on the routed
slice (``6_final.odb``) through the repair buffers ahead of it to the first
cell that no repair step added. One tree held 167 of them, 70.6 um2, and
most of those were BUFx24: the tree of the scan enable, from its port buffer
to the 5,220 scan flops. Every other tree was under 4 um2.

The buffers came from global placement. Its timing-driven mode runs the
resizer's design repair and keeps the result, and that repair sizes each new
buffer to the library's target slew, however little timing the net carries.
Sign-off holds the scan enable constant in both modes (0 in ``func``, 1 in
``shift``), so no timed path starts there; the flow leaves it free for hold
repair only, with its setup paths false.

Change
------

Commit ``84bdc44``. The global placement stage marks the scan enable's net
``dont_touch`` while it places, so that the placer's repair leaves it
alone, and clears the mark afterwards. The placement stage's design repair
then buffers it, with BUFx8 and larger set as ``dont_use`` for that repair
only (``large_enable_buffers`` in ``flow/mir_slice/setup.tcl``). In the
trial below that repair inserted 123 buffers in that one net and resized its
port buffer to BUFx6f; it found no other net to repair.

Result at global route
----------------------

Run from the development run's floorplan database in a scratch build, with
the flow's thread count set to 3 for the trial (the flow pins 12, so the
placement is not the one a ``make signoff`` run gives):

=================================== ==================== ======================
Figure                              Development run      Trial
=================================== ==================== ======================
Scan enable tree, buffers (area)    167 (70.6 um2)       123 (17.9 um2)
Utilization at placement            52.10%               51.53%
Utilization after the tree stage    53.88%               53.30%
Utilization at global route         54.12%               53.53%
Setup at SS at global route         +29.0 ps             +16.9 ps
Hold at FF at global route          +12.0 ps             +10.2 ps
Hold buffers after global route     486                  469
=================================== ==================== ======================

Setup at global route fell by 12 ps. The worst path in the trial runs from
``u_depth_file.enq_c2_from_deq_reg`` to a depth word through two load
buffers that the placer's repair added on other nets. It does not touch the
scan enable, whose setup paths are false, and its buffers differ because the
placement differs.

The release 1.2 run (``runs/release_1.2.rst``) took the change through to
sign-off, at 12 threads, and gave the same figures at global route as the
trial. The routed slice ends at 53.60% utilization against 54.16% in the
development run, with 1,252 slew and capacitance repair cells of 126.7 um2
(175.9 um2 before), and sign-off's ``electrical`` passed on the new tree's
slews. Setup at SS is +22.7 ps and hold at FF +6.6 ps at sign-off.
