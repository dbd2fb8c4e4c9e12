.. ------------------------------------------------------------------
..  closure_grid.rst   Layout runs 32 to 38, grid, phase counter, ECO
.. ------------------------------------------------------------------

============================
Layouts of the grid change
============================

The sign-off run of layout run 28 (record ``signoff_run28.rst``) left the
static drop of VDD at 2.53 % against the 2.4 % limit, 64.5 ps of clock slew
at TT on the shift-phase counter's clock against 60 ps, 0.6 ps of func setup
at SS on an input path through stacked hold cells, and three slew pins.
Runs 32 to 38 change the power grid, place the phase counter beside the
clock muxes, and give the routed ECO two new edits. All ran on eight
threads (runs 33 and 38 on seven), from the database of the first stage
that changed, with the RTL and outline of run 28.

1 Where the drop comes from
===========================

The worst point of run 28 lies at the north edge over the payload FIFO
macros, whose fake Liberty charges 7.8 to 7.9 mW each in the workload's
heavy window (63 mW for the eight), and over the strip of payload input
registers above them. That row stands halfway between the VDD bumps at
x = 24.4 and 124.4 um of the top bump row, and its VSS worst point as far
between two VSS bumps, so the current crosses 45 to 60 um of grid
sideways.

A study on the placed design of run 28 (its ``7_cts`` database) estimated
the drop of grid variants with the flow's own estimate: every net at half
the clock rate, the bump points of the grid stage as sources, and the M7
to M9 sheet resistance of 0.401 ohm a square that the sign-off run used.
It read 17.74 mV for VDD on run 28's grid, against the sign-off run's
17.7 mV. The study's scripts were kept outside the repository and are not
committed; its figures stand here as a record of how the grid was chosen,
and the figures of the layouts below come from the flow.

Each layer's resistance halved in turn:

======  ======================
Layer   VDD worst drop (mV)
======  ======================
none    17.74
M8      14.0
M9      14.9
M7      16.8
M6      16.9
M5      17.1
M1      17.7
V8      17.5
======  ======================

M8 and M9 are already as full as their spacing rule allows (0.48 um
straps 0.08 um apart). Feed points every 1 um along the straps under each
bump, in place of every 5 um, changed the drop by 0.1 mV, so the source
model is not the cause. Grid variants (VDD, then VSS, in mV):

===========================================================  =====  =====
Variant                                                      VDD    VSS
===========================================================  =====  =====
run 28's grid                                                17.74  15.53
M7 every 1.28 um over the FIFO row's columns                 16.82  14.56
M6 in the band every 3.2 um                                  16.41  14.76
M6 every 2.688 um (0.544 um) over the FIFO row's height       16.13  14.45
M6 in the band every 3.2 um, M7 every 2.56 um                15.59  13.76
M5 every 2.688 um alone                                      17.39  14.42
M5 every 2.688 um, M7 every 2.56 um                          16.61  13.58
M5 every 2.688 um, M7 every 2.56 um, band M6 every 3.2 um    13.75  12.18
second M5 set over the FIFO columns, M7 2.56 um, band M6     13.79  12.51
3.2 um
second M5 set over the FIFO columns, M7 2.56 um, band M6     15.35  12.83
4.8 um (runs 36 and 37)
===========================================================  =====  =====

The drop needs horizontal metal in the band (M6) together with vertical
(M5, M7); doubling M5 helps only over the FIFO row's columns, where it feeds
the rails of the register strip above the macros.

2 Runs
======

Run 32 took the grid with M5 every 2.688 um over the whole die, M6 in the
band every 3.2 um and M7 every 2.56 um, placed the two registers of the
shift-phase counter beside the clock muxes at the die centre (their clock
net fell from 130 um to 7.5 um), and ran the stages from the grid on. The
placement's trial route overflowed by 19,546 horizontal tracks in the north
band (6,909 in run 28), and global routing exceeded the adjusted capacity
by 40,087 tracks (15,592). It routed with no violation and the flow's drop
estimate after the tree read 13.1 mV (1.88 %). The routed ECO then put a
slew buffer on a branch of the clock tree, ``clknet_0__024911_``, a 266 um
net with 155.8 ps of slew at SS at its far end: 104 ps on one branch, and
hold missed by 18.3 ps in every mode. Func setup at SS read -10.26 ps. A
sign-off run of the electrical group on run 32 found ``seg_tready``
buffered (one inverter at its pin) and 10 pins over the slew limit at SS
(worst 0.191 ns).

From run 34 on, the ECO leaves drivers on clock nets alone and lists them.
Run 34 (run 32's routes with that ECO) held hold at +5.02 ps, but func
setup at SS read -12.35 ps on ``desc_valid`` to ``u_intake.fifo_count[1]``,
and -9.89 ps on ``pay_tdata[170]``, whose two hold cells put 270 ps at SS
on a path that kept 84 ps of hold at FF. Its change of the tree's wire
estimate to M6 across and M5 along left the tree as it was (the stage's
database came out identical) and was taken back.

Runs 33 (two variants side by side: M5 as in run 28 with M7 every 1.92 um
and band M6 every 3.2 um or 2.688 um) and 35 (run 32's grid with the tree
buffered at most every 100 um) stopped in global routing (GRT-0116, up to
39,539 tracks over). Band M6 at twice the density leaves the band short of
horizontal tracks, and run 32 had routed by a narrow margin.

Run 36 took the grid of the last row of the study: M5 doubled over the FIFO
row's columns only, M7 every 2.56 um and band M6 every 4.8 um. The trial
route's north overflow fell to 14,082 tracks and the estimate read 14.7 mV
(2.10 %), but with the tree buffered every 100 um setup after the tree read
-21.7 ps, and -61.6 ps after routing on the payload FIFO's write-gate
enables. Run 37 is run 36 with the tree built as in run 28: +4.8 ps after
the tree, -8.9 ps on the global routes, routed with no violation.

The ECO of run 36 on takes out hold cells on late paths (section 3). Run 38
lays out run 28's grid with the phase counter and the ECO of run 37, to
see the ECO apart from the grid. Its first ECO took four of five hold cells
before ``u_intake.g_fifo[0].word[105]`` and hold missed by 11.15 ps in
shift at FF. With the charge counted over cells joined through buffers, it
took two and hold passed at +3.70 ps.

3 ECO edits
===========

The routed ECO now reads, for each hold cell in each of the nine sessions,
its hold and setup slack and its own delay. A hold cell on a path with
less setup slack than the ECO keeps (10 ps) comes out when every session
keeps the 5 ps hold margin without its delay; hold cells joined through
buffers, inverters and other hold cells are charged together, since they
lie on one path. A cell taken out hands its loads back to its input net,
which is routed again; a kept port buffer among those loads stays kept.
Run 37 took out 3 of 3 such cells, run 38 2 of 10.

4 Results
=========

====  ==============================================  ========  ========  ===========
Run   Change                                          Setup SS  Hold      Drop estimate
====  ==============================================  ========  ========  ===========
32    grid (M5, M6, M7 doubled), phase counter        -10.26    -18.28    13.1 mV
33    M7 1.92 um, band M6 3.2 or 2.688 um             global route stopped
34    run 32, ECO off clock nets                      -12.35    +5.02     13.1 mV
35    run 32's grid, tree buffered every 100 um       global route stopped
36    second M5 set over FIFO columns, M7 2.56 um,    -61.64    -4.25     14.7 mV
      band M6 4.8 um, tree buffered every 100 um
37    run 36's grid, tree as in run 28                +12.40    +5.59     14.7 mV
38    run 28's grid, phase counter, ECO of run 37     +7.31     +3.70     17.7 mV
====  ==============================================  ========  ========  ===========

Setup is func at SS and hold the worst of the nine sessions, both from the
flow's final timing; the drop estimate is the flow's after the tree (VDD).
Run 37 is the layout taken to sign-off. Its cell area is 15,891 um2
without the macros, hold cells 2.25 % of it, and the ECO buffered five
slew drivers and edited five hold endpoints.
