.. ------------------------------------------------------------------
..  closure_ir.rst   Layout runs 39 to 48, FIFO row on the bump row
.. ------------------------------------------------------------------

==================================
FIFO row on the bump row
==================================

Release 1.0 (layout run 37) meets the static drop limit by 0.5 mV: its
sign-off run reads VDD 2.33 % (16.3 mV) and VSS 1.86 % (13.1 mV) in the
workload's heavy window of 152.9 mW. Release 1.1 aims at 2.0 % (14.0 mV)
on both nets without more power. These runs move the payload FIFO row and
leave the grid of release 1.0 as it is. All of them start from the
synthesized netlist of release 1.0.

1 Cause
=======

In the sign-off run of run 37 the average drop is 1.84 mV on VDD and
2.21 mV on VSS, and every point above 13 mV lies over the eight FIFO
register files and the payload registers above them (x 50 to 125 um,
y above 150 um). Sign-off charges each register file 7.8 to 7.9 mW of
Liberty clock energy and the specification's 0.8 mW, so the row carries
69 mW in 112 um of the north edge, 37 W/mm2 over its macros. The top row
of bumps lies at y = 137.2 um, with VDD at x = 24.4 and 124.4 um and VSS
at 74.4 and 174.4 um, and no bump row lies above it. Six macros stood
between the two VDD bumps and all eight above the bump row. The grid study
of release 1.0 had found that denser band M6 stops global routing, so the
row itself was moved.

2 Estimate
==========

``make ir-study`` (``scripts/ir_study.tcl`` and ``scripts/ir_study.py``)
solves the drop of a layout stage with the powers of a sign-off run: a
cell that synthesis named takes its own power from that run's
``power/instances.tsv``, and repair, tree and port cells, which each layout
numbers in its own order, take the mean power of their cell there, with
the specification's per-macro figures added to the SRAMs. M8 and M9 take
the sheet resistance of the sign-off IR run. Every layout below receives
151 to 154 mW. On run 37's routed design the study reads 15.3 mV (VDD) and
12.5 mV (VSS) against sign-off's 16.3 mV and 13.1 mV. A first form that
kept only cells of the same name and master set 134 to 147 mW on the trial
layouts and was replaced before the figures below were taken.

Each floorplan was placed on two or three threads (trials A to R). The
following table lists them with the study's drop on the placed design, the
north band's horizontal overflow of the placer's trial route, the setup
slack of the placement, and a global route of the design after the tree
(the routing stage's layer adjustments).

=====  ==============================================  =====  =====  ========  =====  ===============
Trial  FIFO row                                        VDD    VSS    Overflow  Setup  Global route
=====  ==============================================  =====  =====  ========  =====  ===============
run37  under its pins, north edge                      14.95  12.22  14,082    +16.3  routed
B      20 um apart from slice 0, north edge            12.28  10.36  15,032    +19.4  short at 137.9
C      25 um apart from slice 0, north edge            11.15  9.28   46,063    +27.1  not tried
D      pairs between bumps, north edge                 11.08  9.13   38,509    +5.8   not tried
J      under its pins, 8 um lower                      12.31  10.40  19,475    +17.3  passes
I      under its pins, on the bump row                 10.95  9.75   26,513    +22.0  short at 142.5
L      20 um apart from slice 0, 8 um lower            10.09  8.87   6,619     +17.6  short at 137.9
K      20 um apart from slice 0, on the bump row       9.06   8.40   18,992    +22.5  short at 137.9
P      16 um apart to slice 7, on the bump row         10.18  9.30   23,004    +23.3  short at 141.9
H      25 um apart from slice 0, 8 um lower            9.27   8.02   46,388    +5.3   not tried
E      25 um apart from slice 0, on the bump row       8.36   7.70   45,615    +13.4  not tried
F      pairs between bumps, on the bump row            8.09   7.40   29,680    +18.0  not tried
R      one slice west of its pins, 8 um lower          12.35  10.91  14,518    +33.7  passes
Q      one slice west of its pins, on the bump row     10.98  10.22  19,000    +35.3  passes
=====  ==============================================  =====  =====  ========  =====  ===============

Drops are in mV, overflow in tracks and setup in ps. Trial A (25 um apart,
centred on the payload pins, north edge) was overwritten by run 39 before
the final study; its first-form estimate read 11.6 mV and 12.9 mV, the VSS
worst at slice 0 by the west edge, and its overflow 22,781 tracks.

Centring the row on the bump row gives the larger gain. Every row that
reached past x = 137 um failed global routing, which names the same cut in
each case: ``2972 nets must cross the edge of the area from (0.0, 0.0) to
(137.9, 174.4) um, but at these settings the router counts 2660 tracks
across it`` (trial K after the tree). There the lanes hand over to the
egress over CHUNK 6 of the south row, which already blocks M1 to M4, and
run 37's row had a gap between slices 6 and 7 at that x. Trial Q keeps the
row's spacing, one slice west of its pins, and ends at 134.9 um.

3 Runs
======

Runs 39 to 41 ran on eight threads, as ``make layout`` does.

Run 39 laid out trial K. Global routing stopped at the first call
(``GRT-0116``) with the same cut: ``2828 nets must cross the edge of the
area from (0.0, 0.0) to (137.9, 174.4) um, but at these settings the router
counts 2615 tracks across it``.

Run 40 laid out trial Q (``PAYQ_ROW = bump_row``) and routed with no
violation. It was taken through three sign-off checks on its own
(``signoff run --only ir``, then ``--only slack,electrical``):

- ir: VDD 1.843 % (12.9 mV) at ``u_payq.slice[3].u_rf.u_mem`` (71.5,
  137.2) and VSS 1.594 % (11.2 mV) at ``u_payq.slice[0].u_rf.u_mem``
  (27.1, 137.2). The study had expected 12.2 mV and 11.2 mV.
- power of the heavy window: 154.9 mW (118.1 mW of cells and macro Liberty
  power and 36.8 mW of the specification's macro figures), 2.0 mW over
  run 37. Setup repair buffers take 1.18 mW more, 0.94 mW of it in the
  FIFO row's columns (x 60 to 140 um), where the payload's write and read
  data, which switch on nearly every cycle of the heavy window, now run
  about 25 um farther. The clock tree takes 0.60 mW more and hold cells
  0.21 mW.
- slack: func setup at SS -2.9 ps on ``desc_valid`` to
  ``u_intake.g_fifo[0].u_word_gate.group3.u_icg/ENA`` (two endpoints miss,
  by 4.8 ps in all). Hold passes, +7.0 ps at FF at worst.
- electrical: two pins over the 150 ps slew limit (``rebuffer7956/A``
  165 ps at SS, 174 ps at FF, and ``rebuffer31280/A`` 155 ps at FF). The
  routed ECO found the driver of the first short of setup room (32.4 ps).

A clean clone of the commit that adds ``PAYQ_ROW`` rebuilt run 40 exactly
with ``make layout PAYQ_ROW=bump_row`` (routed DEF SHA-1 ``7a4cdc53``), and
the default row rebuilt run 37 exactly (``5fe64977``).

The intake's descriptor FIFO words and their clock gates followed the rest
of the intake east to x = 190 um, where run 37 had them at x = 93 to 107 um,
about 150 um from ``desc_valid`` at the north-west corner. Run 41 held them
in a region between their pins and the FIFO row. Their gates then stood at
x = 58 um and the placement's overflow fell to 5,792 tracks, but global
routing left setup at -61.8 ps and the final timing read -48.5 ps at SS on
the locator's compare stage (``u_locate.lk3_dist`` to ``u_locate.lk4_less``),
and the routed ECO took out 122 hold cells. The region was dropped.
A routing stage with ``repair_timing -recover_power`` after the setup
repair was tried on run 40's database to win back the power. Setup at the
global routes was still -33.7 ps after repair, so no slack was left to
give, and the trial was stopped and not recorded as a run.

The following table compares the runs with run 37. Setup is func at SS
and hold the worst of the nine sessions, both from the flow's final
timing; the drop is sign-off's where it was run and the flow's own estimate
after the tree otherwise.

====  ==============================  ========  ======  ===================  ========
Run   Change                          Setup     Hold    Drop, VDD / VSS      Power
====  ==============================  ========  ======  ===================  ========
37    release 1.0                     +12.40    +5.59   16.3 / 13.1 mV       152.9 mW
39    trial K, stopped in routing     --        --      --                   --
40    trial Q, ``bump_row``           -1.85     +6.03   12.9 / 11.2 mV       154.9 mW
41    run 40, descriptor words        -48.45    +1.51   11.2 / 12.3 mV       not run
      region                                            (flow estimate)
====  ==============================  ========  ======  ===================  ========

The floorplan check (``make check-floorplan``) takes the row with
``--payq-row``. Its rule for the bump row passed run 40's placement and,
run on run 37's placement, failed it on each macro (``PAYQ macro at x 37.7
is not centred on the bump row at y 137.21``). Its rule for the north edge
passed run 37 and failed run 40 (``PAYQ row is not against the north
edge``). On run 40 it first failed chain 13 for ending on
``u_intake.stage1[62]``, the intake's own pipeline register, which its name
rule took for a synchronizer's first stage. The scan stitch, which finds
synchronizers by their connections, had judged it right. The rule now names
the synchronizer instances (``u_sync_*``), and the broken floorplan of
``make check-floorplan-bad`` gained a chain that ends on one and still
fails.

.. figure:: run40_layout.png
   :width: 700

   Layout run 40, drawn by ``make floorplan-picture PAYQ_ROW=bump_row``
   (``scripts/layout_picture.py``) and copied here. The FIFO row stands in
   the middle of the north band, the intake (blue) east of the die centre.

4 Sign-off of run 40
====================

A clean clone of the commit that adds the floorplan check's synchronizer
rule ran ``make signoff PAYQ_ROW=bump_row CPUS=0-14 SIGNOFF_JOBS=12``. It
rebuilt run 40 exactly and ran the views, the whole sign-off command and
the own checks. The verdict is SIGNOFF FAIL: 25 checks pass, and slack,
electrical and record fail. Lock does not apply in that clone, which has
no locked copy beside it, and frozen, antenna, rebuilt, levels and faults
do not apply as in release 1.0. The following table compares the main
figures with release 1.0's.

===================================  ================  ================
Figure                               Release 1.0       Run 40
===================================  ================  ================
static drop, VDD                     2.33 % (16.3 mV)  1.84 % (12.9 mV)
static drop, VSS                     1.86 % (13.1 mV)  1.59 % (11.2 mV)
power, heavy window                  152.9 mW          154.9 mW
func setup at SS                     +13.8 ps          -2.9 ps
hold at FF                           +2.4 ps           +7.0 ps
data slew, worst at SS               142.2 ps          165.1 ps (1 pin)
clock-pin slew at TT                 54.2 ps           42.8 ps
placed cells                         100,891           103,737
skew, core_clk at SS                 46.7 ps           52.8 ps
skew, shift groups at SS             31.8 to 45.8 ps   38.3 to 52.5 ps
SRAM branch lead at SS (spread)      4.5 ps (42.6)     5.6 ps (54.5)
SLVT share of cells                  13.40 %           12.79 %
hold cells                           2.25 %            3.02 %
IR view, heavy window at 1.25x       2.91 % VDD        2.30 % VDD
static IR at 1.25x, full shift       0.37 / 0.43 %     0.39 / 0.42 %
scan shift and reload                0 of 44,904       0 of 44,904
===================================  ================  ================

The record check fails only on setup slack (-2.9 ps against the recorded
+13.8 ps, which allows 13.6 ps). The 2.0 mW of extra power is within its
2 % and passes there, but not the release 1.1 target. Every own check and
view check passed.

5 State after run 40
====================

Run 40 meets the drop target with 1.1 mV to spare on VDD and 2.8 mV on
VSS, and the FIFO row's floorplan is the release 1.1 candidate. It is not
yet the layout of record: sign-off setup misses by 2.9 ps on the
``desc_valid`` input, two pins break the slew limit, and the heavy window
takes 2.0 mW (1.3 %) more power than release 1.0, against the target of no
more. ``PAYQ_ROW`` therefore defaults to ``north_edge``, which builds
release 1.0's layout. The core tree's skew rose from 46.7 to 52.8 ps at SS,
still within 60 ps. Release 1.1 is not cut, and neither its record run
(``make signoff-record``) nor a release run was made.

6 Setup, slew and power on the bump row
=======================================

Runs 42 to 48 keep run 40's floorplan and placement (every one of them
placed the design exactly as run 40 did, DEF of the placement SHA-1
``d81edbef``) and change the clock tree and the routing stage. All ran on
eight threads.

6.1 Causes
----------

``desc_valid`` missed at the clock-gating check of the two descriptor word
gates, ``u_intake.g_fifo[0..1].u_word_gate.group3.u_icg``. In run 40 the
gates stood at x = 190 um, 240 um by wire from the pin, and the path took
50 ps of logic, 50 ps of buffers and 48 ps of wire after the 305 ps port
delay. The router's failing-path report put the best buffered wire over
that distance at 79.5 ps against the path's 98.7 ps of buffers and wire,
but the router's repair on run 40's extracted routes ended at -1.06 ps on
the same gate, with one cell resized. The gates
themselves took their clock at 255 ps at SS, about 100 ps before the
registers' mean of 355 ps, since a gate stands high in its tree, while the
port delay counts from a register near the mean. Their 256 word registers
stood at the mean (351.5 to 356.2 ps) with at least 177 ps of setup slack
onward. The egress gates on ``seg_tready`` took their clock at 190 and
196 ps and met by 1.4 and 1.7 ps in the flow.

The two slew pins (``rebuffer7956/A``, ``rebuffer31280/A``) were left by the
routed ECO, whose slew buffer goes in only where the driver has 25 ps of
setup room: the driver of the first had 32.4 ps, under the 35 ps needed.

6.2 Changes
-----------

- The clock tree stage puts delay cells (BUFx2, LVT) before the clock pin of
  each clock gate whose enable comes from an input port, until the gate's
  clock comes at least 15 ps later (``port_gates``, ``port_gate_lag``). One
  cell gave 24.7 to 28.0 ps at SS on each of the four gates. The gate and
  its registers move together, and the registers stay inside the tree's
  spread. In run 42 the word registers keep 141 ps of setup slack onward,
  the egress skid registers 258 ps and the egress output registers, which
  drive the segment outputs, 12.9 ps.
- The routing stage repairs setup and slew on the extracted detailed routes
  (func at SS, a 5 ps setup margin and slew 7 % inside the 150 ps limit)
  with the router's own repair, which routes and extracts again only the
  nets that it changed and takes back a round that loses
  (``tools/routed_repair.tcl``). Hold stays with the ECO.

6.3 Runs
--------

Setup is func at SS and hold the worst of the nine sessions, both from the
flow's final timing; hold cells are a share of the cell area. Power is the
heavy window's, from the instance powers of sign-off's ``ir`` check and the
specification's 36.8 mW of macro figures where that check was run
(``signoff run --only ir``); otherwise from ``make power-estimate``
(``scripts/power_estimate.tcl``), which prices the layout's cells with the
pin activity of run 40's sign-off run and is used only for differences
(it read run 40 at 104.3 mW of cells and run 42 at 103.7 mW).

====  ==========================================  ======  =====  =====  ==============  ===========================
Run   Change from run 40                          Setup   Hold   Hold   Drop, VDD /     Power
                                                                 cells  VSS
====  ==========================================  ======  =====  =====  ==============  ===========================
40    --                                          -1.85   +6.03  3.02   12.9 / 11.2 mV  154.9 mW
42    delay cells on the four port-enabled        +6.56   +6.69  2.82   12.8 / 11.1 mV  153.8 mW
      gates, repair on the extracted routes
43    as 42, the two word gates alone             +6.16   +5.70  3.21   --              --
44    as 42, placement and repairs priced for     --      --     --     --              --
      the power of random inputs
45    as 42, repairs give spare slack for area    +5.67   +5.37  3.01   --              estimate +0.9 mW on run 42
      and power
46    as 42, non-default rule on the tree's       +9.41   +5.16  2.75   12.9 / 11.1 mV  154.6 mW
      root nets alone
47    as 42, hold margin 7 ps in place of 10      +8.21   +6.10  3.06   --              --
48    as 42, no delay cell on the egress output   +12.11  +5.68  2.93   see section 7   see section 7
      gate (release 1.1)
====  ==========================================  ======  =====  =====  ==============  ===========================

In run 42 the routing stage found the detailed routes at -61.4 ps (the
repairing stages load every output with 10 fF, which the func constraints
do not), and three rounds of the routed repair brought them to +3.1 ps with
no pin over the limit; the ECO then buffered five slew drivers and edited
six hold endpoints. The final func setup at SS is +6.56 ps and no pin is
over 150 ps in any session.

Run 43 kept the egress gates as the tree built them. It met setup too, but
took 1,137 more hold cells and kept 1 ps less hold, so run 42's list stands.

Run 44 priced the placement and every repair for the power of random
inputs, to shorten the most active nets. Global routing stopped at its
first call: 2,741 nets had to cross the cut at x = 97.5 um, over the CHUNK
macros, where the router counted 2,639 tracks (log excerpt in
``tools/logs/run44_global_route.txt``).

Run 45 let the repairs give slack beyond their target for area and power.
It placed more hold cells and the estimate read 0.9 mW more than run 42.

Run 46 kept the tree's non-default routing rule on its root nets alone,
where the flow gives it to half of the tree's levels. The tree's buffers
took 0.06 mW less, but setup and slew repair buffers took 0.62 mW more,
and sign-off's ``ir`` check read 154.6 mW (0.7 mW over run 42) with the
same drop.

Run 47 lowered the hold margin of the tree and test-mode stages to 7 ps,
to spare hold cells; the changed repairs placed 715 more hold cells than
run 42, not fewer.

A power recovery on run 42's extracted routes (every cell with more than
30 ps of setup slack given to power, then routed again) was tried on the
routed database: it resized 7,962 cells, the estimate fell by 0.15 mW, and
setup went back to -1.88 ps with two pins over the slew limit. It was not
kept and is not counted as a run.

.. figure:: run42_layout.png
   :width: 700

   Layout run 42, drawn by ``scripts/layout_picture.py`` from its final DEF
   and copied here. The placement is run 40's.

6.4 Power
---------

Against release 1.0, run 42's heavy window takes 0.9 mW more (153.8 mW
against 152.9 mW). By sign-off's instance powers, the setup repair
buffers take 0.76 mW more (7.08 against 6.32 mW) and the clock tree
buffers 0.59 mW more (8.84 against 8.25 mW, 1,545 buffers against 1,449),
while the slew buffers take 0.55 mW less and the hold cells the same. The
register tree now spans the registers on both sides of the FIFO row, which
stands in the middle of the north band, and the write and read data of the
row run farther than at the north edge (section 2). Runs 44 to 47 and the
routed recovery found no change that wins this back without a cost in
routing or timing. Run 48, the release, takes 154.8 mW (section 6.5), so
the release 1.1 target of no more power than release 1.0 is missed by
1.9 mW (1.3 %).

6.5 Sign-off of run 42 and run 48
---------------------------------

A clean clone of the commit that made run 42 ran ``make signoff-record
CPUS=0-7 THREADS=8 SIGNOFF_JOBS=8`` with an empty home folder. It rebuilt
run 42 exactly (routed DEF SHA-1 ``5289e586``, as in the working build and
in a clean-clone ``make ci``, which passed 13 of 13 steps). The sign-off
command ended in SIGNOFF FAIL on one item of the clocks check: port skew in
func at SS, ``0.034495 ns (at most 0.033895), u_egress.out_meta[103]$_DFFE_PP_/CLK
at 0.3902, mean 0.3557; 9 of 1850 port registers over``. The nine are
egress output registers behind the output gate, which the delay cell had
moved 25 ps later. Slack (func setup at SS +10.3 ps), electrical, ir and
the other 24 checks passed. The own checks were stopped unfinished, and
the figures it wrote to ``runs/signoff.csv`` were not kept.

Run 48 therefore leaves the output gate out of ``port_gates``; the word
gates and the skid gate keep their delay cell. The routed repair brought
setup from -1.07 to +12.10 ps in one round, and the ECO buffered no slew
driver. The flow's final func setup at SS is +12.11 ps, hold +5.68 ps at
worst (capture at FF), and hold cells take 2.93 % of the cell area. Its
sign-off is the release record (run record "Release 1.1, layout run 48"):
SIGNOFF PASS, drop 1.84 % (12.9 mV) on VDD and 1.59 % (11.2 mV) on VSS,
and 154.8 mW in the heavy window, 1.0 mW more than run 42 and 1.9 mW
more than release 1.0.
