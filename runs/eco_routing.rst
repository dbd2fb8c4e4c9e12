.. ------------------------------------------------------------------
..  eco_routing.rst   Slew repair and routing in the routed ECO
.. ------------------------------------------------------------------

=========================================
Slew repair and routing in the routed ECO
=========================================

The routed ECO stage (``flow/eco.tcl``) now mends every pin over the
constraints' 150 ps slew limit along with the hold cells. Each driver of
such pins gets one BUFx4_ASAP7_75t_R before them, halfway between the
driver and the mean position of the pins. The stage then routes from M2
up, as the routing stage has done since layout run 21. On a copy of run 16
it left no router violation and no pin over 150 ps in any mode or corner,
and sign-off's electrical check found none either.

1 Cause
=======

Resizing the slew drivers on run 12's database and buffering their loads
in run 15 left 7,943 and 8,574 router violations. Both were reproduced on
a copy of run 16. Resizing 17 of the 20 drivers of pins over 150 ps (three
have no stronger cell) left 9,064 violations. The router found ten pins of
net ``scan_en_0_247`` walled in, the inputs of two scan-enable buffers and
the scan enables of eight CHUNK registers above the seam of
``u_chunk.g_chunk[3]`` and ``g_chunk[4]``. It stopped with the following
mix in its report.

=======================  =======  =====
Violation                Layer    Count
=======================  =======  =====
Metal Spacing            M1       6,133
Corner Spacing           M1       1,958
Lef58EolKeepOut          M2         456
Lef58SpacingEndOfLine    M2         323
other                    M2-V6      194
=======================  =======  =====

Near the walled-in pins the report holds lines such as::

    violation type: Metal Spacing
        srcs: net:VSS net:scan_en_0_247
        bbox = (84.3480, 88.1010) - (84.3720, 88.2020) on Layer M5

One long net is enough to trip it. Resizing ``_076938_`` alone walls in the
same pins. Its net ``_026791_`` runs 66 um across the CHUNK register band
to ``load_slew24275``, and removing the wire of that net without any edit
walls them in too. Run 15's buffer sat before ``load_slew24275`` on the
same net, and alone it walls in exactly the seven CHUNK pins that run 15
reported.

The candidates were tested one at a time on the copy of run 16, with the
results listed in the following table.

===========================  ==============================================  =======
Candidate                    Test                                            Cause
===========================  ==============================================  =======
Legalization moves           only edited cells moved, none over 2.2 um,      no
neighbours                   and one resize that moved nothing walls in too
Old wires on resized         no net of a resized cell kept a wire after the  no
cells' nets                  incremental session
Pin access of new masters    removing ``_026791_``'s wire, with no new       no
                             master, walls in the pins
Fillers                      same steps in the clean and the failing cases,  not seen
                             not varied
Incremental global route     ``_026791_`` walls in pins only when its wire   partly
                             is removed inside the session
Router on M1                 every walled-in case routes clean from M2       yes
===========================  ==============================================  =======

With M1 open to the router, whether a reroute walls in a neighbour depends
on where it runs. Inside the incremental session the global route plans
the net anew, and its own report counts only the 63 rerouted nets (650 of
its 3.9 million tracks of capacity), so the plan does not see the routed
wires. Removed after the session, a net keeps the guides of the routing
stage. Either case can fail. ``_026791_`` walls in the CHUNK pins only with
new guides, while ``net26270`` walls in 15 pins of ``net30911`` even with
its old guides, unless the input net of its driver ``rebuffer26269`` is
routed again as well. No rule on which nets to reroute held in every case.
Kept off M1, every one of them routed clean.

2 Fix
=====

The stage in ``flow/eco.tcl`` was changed as follows:

- the detailed route runs from M2 up, and ``check_m1_wires`` stops the
  stage if signal wire is left on M1
- drivers of pins over 150 ps in any of the nine extracted lists get one
  buffer before those pins (all their loads, where only the driver's own
  pin is over), if the driver's setup slack keeps 10 ps after a 25 ps cell
- a buffer point inside a macro is moved out past the macro's nearest edge
- a hold endpoint's room is its least setup slack over every mode and
  corner, from the setup lists of the extracted sessions
- a new cell that legalization moves over 10 um from its place is taken out
  again and its loads return to its input net
- every net whose wire is removed is written, with its reason, to
  ``11_eco_nets.txt`` in the layout folder (106 nets on run 16: 65 of hold
  cells, 40 of slew buffers, 1 with a router violation)

The hold cells and slew buffers go in inside one incremental session, as
the hold cells did before. Pins between 140 and 150 ps are left.

3 Results
=========

The stage ran on copies of run 16 and run 21 with two threads, after the
nine extracted sessions were run again on each copy's routed database.
Run 16's own routing left M1 wire, so the production stage stops there at
``check_m1_wires`` (29,789 shapes) after routing with no violation. Its
figures below come from the same script with that one line left out. The
following table compares run 16's recorded ECO with the new one, in the
flow's extracted sessions and in sign-off's electrical check
(``build/signoff/eco_run16``).

==========================================  ==================  ==================
Run 16                                      Recorded ECO        New ECO
==========================================  ==================  ==================
Edits                                       52 hold cells       51 hold cells,
                                                                20 slew buffers
Router violations                           0                   0
Pins over 150 ps at SS, func/capture/shift  25 / 29 / 34        0 / 0 / 0
Pins over 140 ps at SS, func/capture/shift  48 / 52 / 61        23 / 23 / 25
Worst slew at SS                            243.3 ps            149.5 ps
Worst hold, any mode and corner             +5.31 ps            +5.31 ps
Func setup at SS                            +2.86 ps            +2.00 ps
Sign-off slew                               21 pins over at SS  0 pins over,
                                            (full run)          worst 146.4 ps
==========================================  ==================  ==================

The recorded figures were measured on run 16's layout of record with the
present extraction script. Its hold lists differ slightly from the lists
that made the record, and with them the ECO now places 51 hold cells
where the record placed 52.

The cases of section 1 ran with the hold cells of run 16 and one edit
each. The following table gives their results.

===============================================  ======  ==========  ==========
Edit on the copy of run 16                       Router  Walled-in   Violations
                                                 from    pins
===============================================  ======  ==========  ==========
hold cells only                                  M1      0           0
resize 17 drivers in the session                 M1      10          9,064
resize ``_076938_`` in the session               M1      10          5,335
remove ``_026791_``'s wire in the session        M1      10          5,305
remove ``_026791_``'s wire after the session     M1      0           3
buffer before ``load_slew24275`` in the session  M1      7           5,320
the same buffer after the session                M1      0           0
remove ``net26270``'s wire after the session     M1      15          5,982
remove it with ``net2442``'s wire                M1      0           0
resize 17 drivers before the session             M1      0           0
resize 17 drivers in the session                 M2      0           0
remove ``_026791_``'s wire in the session        M2      0           0
buffer before ``load_slew24275`` in the session  M2      0           0
remove ``net26270``'s wire after the session     M2      0           0
===============================================  ======  ==========  ==========

The three violations left with old guides lie at the pins of
``u_payq.slice[6].u_rf.u_mem``, where the routing stage of run 16 had left
three of its own.

Layout run 21 checks the stage on a layout routed from M2. Its own
ECO, which ran a draft of this stage with the router still on M1, ended
with 4,923 violations. The following table gives run 21 before the ECO and
after the new one.

==============================  ===================  ===================
Run 21                          Before the ECO       New ECO
==============================  ===================  ===================
Edits                           none                 8 hold cells,
                                                     2 slew buffers
Router violations               0                    0
Pins over 150 ps, SS (shift)    3                    0
Worst hold, any mode            -15.76 ps            +3.52 ps
Func setup, SS                  +5.50 ps             +5.50 ps
==============================  ===================  ===================

Two hold cells of run 21 were taken out, moved 52.1 and 18.5 um by
legalization. Their endpoints ``u_payq.in_data[298]`` and
``u_payq.in_data[182]`` keep +3.52 and +4.86 ps of hold at FF in capture
mode, under the 5 ps margin.

4 Not checked
=============

- Full sign-off was not run on either result. Sign-off's electrical check
  ran on run 16's result only. Its one failed item is the pending row for
  slew, which no longer has a failure under it.
- Which wire walled in the pins was not traced, and the M1 cause rests on
  the four M2 cases and the two full runs of the stage.
- Equivalence, gate-level simulation, DRC and LVS were not run on the new
  netlist or layout.
- The incremental global route still plans the nets of new cells without
  the routed wires. From M2 this did no harm in the cases above, and it was
  not tried on other long nets.
- The 10 um limit on a new cell's move rests on runs 16 and 21 alone.
- The buffer's setup cost is taken as the ECO's fixed 25 ps, and no path
  was timed with it before the edit. Func setup at SS fell 0.86 ps on
  run 16.
- The stages were run by their command line, not by make. A copy of a
  layout folder cannot be taken on from ``11_eco`` by make, since each
  stage's stamp depends on the databases of the stages before it.
