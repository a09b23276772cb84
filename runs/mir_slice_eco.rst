Slice ECO on a routed database
==============================

This run took the routed slice of a clean-clone ``make signoff`` build through
the ECO stage ``5_4_eco`` and the final stage. The build was cloned at commit
``67d1b57``, and commit ``a4094c4`` was pulled into it before the ECO stage
ran again, so every stage before ``5_4_eco`` comes from ``67d1b57`` and the two
commits differ only in ``flow/stages/eco.tcl`` and documents. The routed
database ``5_3_fill.odb`` missed hold at FF and broke the Liberty slew limit
at one pin. The run was stopped after the slice's final stage, because the
release moved to commit ``fc0ff6f`` (``runs/release_1.0.rst``), and the
figures after the ECO come from ``signoff run signoff/mir_slice.toml --only
electrical,clocks,slack`` on that final database.

What the stage did
------------------

The stage extracts the routed wires in a session of its own, then reads the
SPEF at every corner in a second session, applies the slice's edits
(``flow/mir_slice/eco.tcl``) and routes only the nets of new or resized cells.
Its report before the edits::

   Slack setup SS      7.9 ps
   Slack hold  FF     -2.3 ps
   _46327_/A1                            320.00  326.23   -6.23 (VIOLATED)

The edits were four copies of the drivers of two depth-word clock leaves
(``eco_clock_0`` to ``eco_clock_3``), six BUFx12f wire buffers on two
scan-enable nets (``eco_slew_0`` to ``eco_slew_5``) and two hold buffers,
12 cells in all. The stage then destroyed the wires of the 18 nets of those
cells. Its estimate after the edits was hold +7.1 ps at FF, setup +7.9 ps at
SS and a worst slew of 293 ps.

The first detailed route stopped after 90 s with DRT-1231 (``Pin
u_snapshot.shadow\[899\]_reg/SE does not have access point``). That flop was
not edited, but the new buffers stand next to it. This was also the cause of
the earlier crash of this stage. The stage now catches the error, destroys
the wires of every net of the named cell (5 nets) and routes again, up to
three times. The second route ran to zero violations.

================================ ========== ===========
Router pass                      Markers    Time
================================ ========== ===========
0                                1,032      14:10
1                                784        12:58
2                                761        7:31
3                                70         10:21
4, 5 (guide tiles)               18, 18     11:14
6 (stubborn tiles)               0          21:34
Route in all                                77:50
================================ ========== ===========

The session shared the machine with a second full build, so the times are
longer than on an idle machine.

The first pass left 121 metal spacing markers on M1 and 602 on M2. These are
on wires the ECO did not touch. The top's ECO record (``runs/mir_top_eco.rst``)
found the same pattern, where the router reads the clock nets' non-default
spacing as broken on its own earlier routing. That was not confirmed for this
slice, because the pass's marker list was not written. To clear the markers
the router rerouted nets that the stage had kept. ``make slice-eco-wires``
compared the two databases net by net::

   eco wires: 28614 nets before, 28626 after, 12 new, 0 removed
   eco wires: of 28614 nets in both, 8 changed pins, 27605 kept their wiring, 1001 were rerouted with the same pins

Before and after
----------------

=============================== ================= ======================
Figure                          Before the ECO    After, sign-off
=============================== ================= ======================
Hold, FF                        -2.3 ps           +9.5 ps
Setup, SS                       +7.9 ps           **-4.1 ps**
Worst slew against 320 ps       326.2 ps          293.2 ps (SS)
Clock slew against 60 ps, TT    not measured      44.8 ps
Nets rerouted                                     12 new, 8 with new
                                                  pins, 1,001 others
=============================== ================= ======================

The "before" figures are the stage's own estimates from the extracted SPEF,
and the "after" figures are sign-off's. The ECO fixed the hold miss and the
slew, and setup then missed by 4.1 ps on one input path (``cfg_addr[4]`` to
``cfg_addr_c0[4]_reg/D``), which the reroute of the untouched nets moved.

Open
----

* The route visits the whole die and reroutes about 1,000 nets that the stage
  kept, so this stage is incremental in what it destroys but not in what the
  router changes. The top's stage takes the clock nets' non-default rules off
  during the route and runs one pass with repair passes, which cut its
  rerouted nets from 188 to 6. That was not yet tried on the slice.
* The setup miss after the ECO was not repaired, because this database was
  not the release.
