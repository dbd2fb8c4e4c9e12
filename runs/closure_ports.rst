.. ------------------------------------------------------------------
..  closure_ports.rst   Layout runs 17 to 21, flow timing to pin order
.. ------------------------------------------------------------------

=================================================
Flow timing, port buffers, chain ends and routing
=================================================

Sign-off of layout run 16 left three layout items open: slew on 21 pins at
SS, one V0.M1.AUX.3 marker, and the flow's own final setup of -5.12 ps
where sign-off read +5.89 ps. Runs 17 to 21 took them on the frozen RTL,
each with ``make layout final-timing PNR_DIR=build/pnrN`` on eight threads.

1 Flow against sign-off
=======================

The flow's final report timed both corners in one session and read the
constraints before extraction. Sign-off reads the SPEF and then the SDC,
one corner a session. The order matters because the port delays take the
register nearest the mean clock arrival as their reference pin, chosen when
the SDC is read. On run 16's final database the flow chose
``lane[1].u_lane.entry[2].data[0]`` (374.7 ps at SS) on wire-free arrivals,
where sign-off chose ``lane[0].u_lane.entry[2].data[296]`` (368.3 ps).

The final timing now runs in nine sessions, one for each mode and corner
(``flow/final_timing.tcl``), and reads the constraints after extraction.
Every stage after the tree reads them again after each wire estimate
(``estimate_timing`` in ``flow/setup.tcl``). The following table gives the
worst func setup at SS on run 16's database.

=====================================  ===============
Timing of run 16's final database      Setup at SS
=====================================  ===============
Flow, both corners, SDC before wires   -5.12 ps
Flow, one corner, SDC after wires      +2.86 ps
Sign-off                               +5.89 ps
=====================================  ===============

The remaining 3 ps lie in the cell delays of the path, up to 1.9 ps a
cell. Setting the kit's via resistances on the cut layers before
extraction changed nothing, nor did extraction through a written SPEF.
Sign-off reads its own copy of the sequential Liberty, in which the clock
gates' arcs have no condition, and that copy was not used here.

2 Port buffers and chain ends
=============================

Hold repair had turned 303 input port buffers into delay cells in run 16,
among them ``port_buffer_scan_in_4``, which then drove its chain's first
register across the die at 233 ps. The input port buffers are now set
``dont_touch`` at the end of placement, so the delay cells go in at the
loads. Run 18 also held the output buffers and 16 of them missed the slew
limit at their placed size, so from run 19 on the output buffers are free.

The chains now start at the clock gate nearest their scan ports and come
back beside them (``port_tour`` in ``flow/scan.tcl``): gates are visited
every other one outward and back, and the last gate's registers end toward
``scan_out``. The distance from ``scan_in`` to a chain's first register
fell from 123 to 350 um (run 15) to 103 to 244 um (run 18), and from the
last register to ``scan_out`` from 107 to 372 um to 98 to 372 um. The total
length of the scan links stayed at about 107 mm.

3 Pin order
===========

The abstract's check of the hand-off views found the north pins in
netlist order, bus by bus alphabetically, so all 1,465 stood away from the
transport engine's frozen order in Design Specification, section 6.3.
Run 20 places them in that order. Its flow timing came out as run 19's.

4 Routing off M1
================

The V0.M1.AUX.3 marker of run 16 came from the router's M1 jogs at a
NOR2x1 pin (record ``drc_v0_m1.rst``). Sign-off's DRC of run 19 found a
second one at (183.49, 97.88). Run 21 routes from M2 up, reaching the
pins by VIA12, and ``check_m1_wires`` stops the route stage if any signal
wire remains on M1. Run 21's route stage ended with no violation and no M1 wire.

Run 21's ECO ran a draft of the slew repair that still routed on M1 and
left 4,923 router violations (record ``eco_routing.rst``). It also put a
delay cell before
``u_payq.in_data[298]`` that legalization moved 52 um. Its setup room had
come from the capture mode only, where the endpoint needed hold, and func
setup at SS fell to -73.2 ps. The extracted sessions before the ECO now
list every endpoint's setup slack under 300 ps in every mode.

5 Results
=========

The following table gives each run's flow figures (final timing, one
session a mode and corner) and sign-off's where it was run.

====  ========================  ===========  ========  ===========  ==============
Run   Change                    Setup SS     Hold      Slew pins    Sign-off
                                (func)       (worst)   > 150 ps SS
====  ========================  ===========  ========  ===========  ==============
16    (record)                  +2.86        +5.31     25           slack pass,
                                                                    21 slew pins,
                                                                    1 DRC marker
17    flow timing, port         --           --        --           --
      buffers, chain starts
18    chain ends                -6.28        +6.20     148          --
19    output buffers free       +6.89        +5.47     30           slack 54/54
                                                                    (+10.7 / +5.0),
                                                                    27 slew pins,
                                                                    1 DRC marker
20    north pin order           +7.22        +5.19     4            --
21    router off M1             -73.16       +4.75     4            --
                                                                    (ECO: 4,923
                                                                    violations)
====  ========================  ===========  ========  ===========  ==============

Run 17 was restarted by an edit of the scan script during its run and its
final figures were not kept. The slew counts are those of the flow's func
session at SS (shift reads up to 10 more). Hold cells were 2.71 % of the
cell area in run 19 and 2.93 % in runs 20 and 21. Sign-off was not run on
runs 20 and 21.
