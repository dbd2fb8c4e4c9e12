.. ------------------------------------------------------------------
..  closure.rst   Layout runs 10 to 15, hold cells to the routed ECO
.. ------------------------------------------------------------------

=====================================================
Hold cells, test nets, port buffers and the routed ECO
=====================================================

Sign-off of layout run 9 left six kinds of miss: setup at SS from
``dma_ready`` to the payload FIFO's control gate enable (-7.6 ps), hold at
FF into the CHUNK macros (-1.1 ps), hold in capture mode from ``scan_in``
to a chain's first flop (-32.2 ps), slew on the clock gates' test-enable
nets (427 pins in func at SS, worst 1.12 ns), inputs with no port buffer,
and hold cells at 7.43 % of the cell area. Runs 10 to 15 took them in
turn. Every run used eight threads, ``make layout PNR_DIR=build/pnrN``.

1 Hold cells
============

The scan links of run 9 were counted by the clock gate of their two
registers. Links within one gate numbered 11,103 and carried 235 hold
cells; links between registers of different gates numbered 10,335 and
carried 12,880, since they see the functional skew between the gates'
branches. The chains now take the registers of one gate after another
(``flow/scan.tcl``), with the gates in serpentine order of their centres.
Hold cells after the tree fell from 11,630 to 2,873 (4.87 % to 1.43 % of
the cell area) in run 10, and to 2.61 % in its final netlist.

2 Port handshakes
=================

The DMA request handshake now enters the payload FIFO through a register
under a gate enabled by ``dma_valid`` alone, and the intake's ready and
port gates open on the registered ready. In run 10 the intake's ready
gate was the worst path (-5.2 ps from ``desc_valid``); in run 11 no port
reached a gate enable among the worst paths.

3 Test nets and port buffers
============================

The clock gates' test enables are constant under every mode's case
analysis, and the estimate leaves a constant net's wire out. Design repair
with the case analysis lifted (run 11) still saw 96.7 ps on a net that
sign-off measured at 831 ps, so the step now estimates the wires again
after lifting it (``test_net_repair`` in ``flow/clocks.tcl``), once after
the tree and once at global route. Sign-off's slew misses fell from 535
pins in run 11 to 21 in run 12. ``buffer_ports`` and one buffer on each
input that case analysis holds (``scan_in``, ``scan_en``, ``test_mode``)
cleared the port-buffer item.

Run 13 moved the design repair at global route behind the setup repair.
Setup at global route fell from -0.3 to -73.8 ps and the final from -5.1
to -92.6 ps, so the order was restored. Run 14 also lifted ``scan_in``;
the setup repair at global route then ended at -40.6 ps against -6.8 ps,
and the run was stopped.

4 Routed ECO
============

The stage ``11_eco`` extracts the routed layout in nine sessions, one for
each mode and corner (``flow/eco_hold.tcl``), and lists endpoints with less
than 6 ps of hold and pins over 140 ps of slew. It then puts delay cells
before each hold endpoint on the routed database (``flow/eco.tcl``), as
many as the endpoint's setup slack allows. Only the new cells are placed,
their nets are routed again, and fill follows. On run 11 the stage added 7
cells and routed clean. Sign-off of run 12, whose stage had a 3 ps margin,
found one test-enable pin 1.4 ps short in shift at FF, where the flow read
+3.7 ps. At 6 ps, run 16's ECO left one cut spacing on V3, and routing its
two nets again alone left two opens. Margins of 4 and 5 ps then routed
clean on run 16's database (49 and 52 cells), and the stage keeps 5 ps.

The slew pins are listed and left. Resizing their drivers in place, tried
on run 12's database, and a buffer before their loads, tried in run 15,
each left the router with about 8,000 violations (7,943 and 8,574, mostly
M1 spacing, with seven scan-enable pins of CHUNK registers walled in),
where the hold cells alone route clean. The cause was not found.

Run 16 is run 15 up to global route, unchanged: its database after routing
was taken over, since a change to the settings file restarts every stage,
and stages 1 to 10 of runs 12 and 15 gave the same figures at eight
threads. Its ECO stage is the hold-cell stage above at 5 ps, and it is the
layout of record.

5 Figures
=========

The following table gives the flow's own final figures (extracted, func
mode) and sign-off's timing and slew items for each run. Hold cells are
the cells that hold repair and the ECO added, as a share of the cell area.

=====  ============  ==========  ===========  ================  ===================
Run    Setup (ps)    Hold (ps)   Hold cells   Sign-off slack    Sign-off slew pins
=====  ============  ==========  ===========  ================  ===================
9      -8.16         -0.01       7.43 %       3 items fail      427 func, 1,337 test
10     -5.24         +6.64       2.61 %       not run           not run
11     +7.26         +0.11       2.78 %       capture hold      535 func, 551 test
12     -5.12         +3.10       3.04 %       shift hold -1.4   21 func, 21 test
13     -92.56        +7.12       2.97 %       not run           not run
16     -5.12         +5.31       3.04 %       every item pass   21 func, 21 test
=====  ============  ==========  ===========  ================  ===================

Sign-off passed setup in every mode on runs 11, 12 and 16, where the
flow's own final report still showed -5.1 ps on the intake's descriptor
inputs. On run 16 it passed hold as well, in every mode at every corner
(+5.89 ps setup and +1.6 ps hold at worst); its full run is recorded in
``signoff_run16.rst``.
