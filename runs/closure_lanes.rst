.. ------------------------------------------------------------------
..  closure_lanes.rst   Layout runs 22 to 31, the lane overlap
.. ------------------------------------------------------------------

==================================
Layouts of the lane overlap change
==================================

Runs 22 to 31 lay out the RTL with the lane overlap (record
``egress_lanes.rst``), 73,680 synthesized cells with the macros, on eight
threads at the frozen outline. Each later run starts from the database of
the stage that changed. Run 28 is the layout of record, and a clean
checkout's ``make signoff`` builds it again exactly (record
``signoff_run28.rst``).

1 Placement
===========

Run 22 stopped after placement to judge the change. Placed WNS at SS was
+21.4 ps (+33.6 ps for the frozen RTL in run 20) and the cells filled
63.9 % of the core (63.8 %). North-band overflow at the placement's trial
route was 7,090 horizontal tracks (9,559).

2 Output ports in the test modes
================================

Run 23 routed to the end with the flow of run 21. Func setup at SS read
-0.75 ps and hold passed, but 80 pins in the capture and shift modes were
over the 150 ps slew limit at SS. Each was an output port, or the hold cell
before it, that route-stage hold repair had put in front of a port::

    seg_tdata[219]                        150.00  238.71  -88.71 (VIOLATED)
    hold52409/Y                           150.00  238.68  -88.68 (VIOLATED)

Repair runs in func mode, whose stream outputs carry 4 fF, and the test
modes put 10 fF on every output. Run 24 added design repair after the hold
repair at global route and changed nothing (78 pins), since that repair
still saw 4 fF. From run 25 on, the repairing stages take 10 fF on every
output, while the timing sessions that stand for sign-off keep each mode's
own loads. Run 25 had 8 to 9 pins over at SS in each mode and func setup of
+0.58 ps.

3 Slew pins in the routed ECO
=============================

Run 26 took the routed ECO that buffers the drivers of pins over the limit
(record ``eco_routing.rst``). Four of its five buffers moved 17 to 19 um in
legalization and the 10 um limit took them out again. Run 28 lets slew
buffers move up to 25 um. Two pins stay over at SS, each a delay cell above
the FIFO macros in the north band whose loads lie below the macros::

    eco_slew_50295/A                      150.00  168.67  -18.67 (VIOLATED)
    eco_slew_50296/A                      150.00  158.28   -8.28 (VIOLATED)

A trial that moved the buffer to the macro edge nearest the driver found no
room there (moves of 31 to 34 um) and left four pins over, so it was not
kept.

4 Hold cells on input paths
===========================

Input paths carry more delay cells than their final hold needs. In run 26,
``desc_data[24]`` reaches ``u_intake.g_fifo[0].word[24]`` through five
delay cells (114 ps at FF, 224 ps at SS), added in four stages, and its
final hold slack is +61.6 ps at FF, where the path needs about 40 ps. The
register's clock arrives 39 ps after the reference register that the port
delays count from at FF and 57 ps after it at SS, within sign-off's band of
5 % of the period around the mean, so some delay is needed. Each stage's
estimate saw more hold to mend than the extracted layout has.

Run 27 left the input ports out of the hold repair before global route and
mended their hold on the global routes alone. Hold cells fell from 7,050 to
6,296, but the route stage then put up to four cells (216 ps at SS) on
``pay_tdata[508]``, and func setup at SS fell from +2.42 to -0.97 ps, so
the change was dropped. Moving the port registers' clocks to the mean was
not tried.

5 Sign-off subset of run 28
===========================

Sign-off's slack, electrical, DRC, clocks and goals checks on run 28 left
three items. Setup in func mode at SS missed by 0.6 ps on the input path of
section 4, where the flow read +2.4 ps::

    fail setup/func/SS: -0.000607 ns (at least 0), desc_data[24] to
    u_intake.g_fifo[0].word[24]$_DFF_P_/D; 1 of 47641 endpoints miss

Slew missed on the two nets of section 3 (three pins at SS in every mode,
worst 0.170 ns), and ``seg_tready`` met logic with no port buffer: setup
repair at placement had replaced its buffer, before the input buffers are
kept from repair. DRC passed, with no V0.M1.AUX.3 marker.

Runs 29 and 30 kept 5 ps of setup in setup and hold repair and kept the
input buffers from repair, run 29 from their insertion and run 30 from
after setup repair at placement, when 26 ports that had lost theirs got one
again. Both ended with ``desc_valid`` to a FIFO word's clock-gate enable
as the worst path, at -22.8 and -15.8 ps. Run 31 is run 28 with a buffer
put back at ``seg_tready``'s pin in the routed ECO, and its path to the
egress's output clock-gate enable fell to -20.2 ps. All three were dropped,
and run 28 stays the layout of record with the three items open.

6 Results
=========

The following table gives each run's flow figures: the final timing, one
session for each mode and corner, and the pins over 150 ps at SS in the
func session.

====  =====================================  ==========  ========  =========
Run   Change                                 Setup SS    Hold      Slew pins
                                                         (worst)   at SS
====  =====================================  ==========  ========  =========
22    lane overlap, placed only              +21.4       --        --
23    flow of run 21                         -0.75       +5.01     2 (80 in
                                                                   test modes)
24    design repair after hold repair        -3.14       +5.01     0 (78)
25    10 fF outputs while repairing          +0.58       +5.04     8
26    routed ECO with slew buffers           +2.42       +5.06     8
27    input hold on global routes only       -0.97       +5.22     0
28    slew buffers may move 25 um            +2.42       +5.06     4
29    5 ps setup kept, input buffers kept    -22.80      +4.87     0
      from insertion
30    5 ps setup kept, input buffers         -15.78      +5.06     0
      restored after setup repair
31    run 28, ECO buffer at seg_tready       -20.23      +5.06     4
====  =====================================  ==========  ========  =========

Setup of run 22 is the placed WNS with ideal clocks. The slew pins count
both ends of a net (the driver's pin and its load's), so run 28's four are
two nets. Runs 23 to 27 and 29 to 31 were not signed off.
