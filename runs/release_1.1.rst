.. ------------------------------------------------------------------
..  release_1.1.rst   Release 1.1 of txe, layout run 48
.. ------------------------------------------------------------------

=============================
Release 1.1, layout run 48
=============================

Release 1.1 is layout run 48 at commit ``a556127``. It keeps release 1.0's
RTL, outline, pins and power grid, centres the payload FIFO row on the top
bump row (Design Specification, section 7.4), puts a delay cell before the
clock of the descriptor word gates and the egress skid gate (section 8),
and repairs setup and slew on the extracted routes (run record "FIFO row on
the bump row", section 6). A clean checkout of that commit, with an empty
home folder, ran the following commands on cores 0 to 7; the release run
started on cores 8 to 14 once the ordinary sign-off command had given its
verdict, while ``make signoff`` went on with the own checks:

.. code-block:: sh

   make signoff CPUS=0-7 THREADS=8 SIGNOFF_JOBS=8
   make views CPUS=0-7 THREADS=8
   taskset -c 8-14 signoff run signoff/txe.toml -D pnr=build/pnr -j 7 \
       --release --out build/signoff/release

Synthesis gave release 1.0's netlist again (same SHA-1), and the layout
came out identical to layout run 48 in the working build: the routed DEF
has the SHA-1 ``a577de54``. ``make signoff`` took 84 minutes and ended
with status 0, and ``make views`` found every view up to date. The ordinary
run ends in **SIGNOFF PASS**: 29 checks pass, and frozen, antenna, rebuilt,
levels and faults do not apply (the configuration freezes nothing, the kit
has no antenna rules, no view is listed for a rebuild, no macro is a
hardened block, and no fault is listed). The release run (72 minutes, beside the own
checks of ``make signoff``) also ends in **SIGNOFF PASS**. The release bars
added no failure: every item has the same result in both runs, and of the
161 figures only the RTL simulation's run time differs.

The record check of both runs compared them with the committed
``runs/signoff.csv``, which then held release 1.0's figures: all 33 are
within its tolerance (each figure within 2 %, a slack within 2 % of the
period). After the release run the same checkout ran the sign-off command
once more with ``--record`` (``signoff run signoff/txe.toml -D
pnr=build/pnr -j 6 --record --out build/signoff/record``, cores 0 to 6,
92 minutes, partly beside the release run). It ends in SIGNOFF PASS with 28
checks passing and the record not compared, its figures equal the ordinary
run's except the RTL simulation time, and the ``runs/signoff.csv`` that it
wrote is committed with this record: cell area 16,030.3 um2, hold
+8.7 ps, power 154.819 mW, setup +19.3 ps and wire length 1.3247e+06 um
changed, the other 26 figures not. A record run of layout run 42 had
written one before, but that run failed sign-off (run record "FIFO row on
the bump row", section 6.5) and its file was not kept.

1 Checks
========

The following table gives each check's result in the ordinary run and in
the release run.

============  ==============  ==============  ==========================================
Check         Ordinary        Release         Figure
============  ==============  ==============  ==========================================
lock          pass 3 of 3     pass 3 of 3
design        pass 14 of 14   pass 14 of 14
bench         pass 17 of 17   pass 17 of 17
coverage      pass 3 of 3     pass 3 of 3     lines 99.5 %, branches 97.8 %
mutants       pass 2 of 2     pass 2 of 2     26 of 30 and 18 of 20 caught
gatesim       pass 24 of 24   pass 24 of 24
size          pass 2 of 2     pass 2 of 2     73,091 logic cells
equiv         pass 6 of 6     pass 6 of 6
rtl           pass 6 of 6     pass 6 of 6
structure     pass 7 of 7     pass 7 of 7
crossings     pass 10 of 10   pass 10 of 10
frozen        n/a             n/a
placement     pass 4 of 4     pass 4 of 4     103,933 placed cells
macros        pass 15 of 15   pass 15 of 15
grid          pass 7 of 7     pass 7 of 7
routing       pass 6 of 6     pass 6 of 6     no router violation
antenna       n/a             n/a
power         pass 4 of 4     pass 4 of 4     154.8 mW, heavy window
ir            pass 2 of 2     pass 2 of 2     VDD 1.84 % (12.9 mV), VSS 1.59 % (11.2 mV)
drc           pass 3 of 3     pass 3 of 3
lvs           pass 7 of 7     pass 7 of 7
corners       pass 14 of 14   pass 14 of 14
parasitics    pass 3 of 3     pass 3 of 3
slack         pass 54 of 54   pass 54 of 54   setup +19.3 ps, hold +8.7 ps
clocks        pass 27 of 27   pass 27 of 27   clock-pin slew 43.0 ps at TT, port skew 23.5 ps
electrical    pass 28 of 28   pass 28 of 28   data slew 141.0 ps, every port buffered
sdc           pass 31 of 31   pass 31 of 31
constrained   pass 26 of 26   pass 26 of 26
exceptions    pass 3 of 3     pass 3 of 3
rebuilt       n/a             n/a
levels        n/a             n/a
goals         pass 4 of 4     pass 4 of 4
faults        n/a             n/a
record        pass 33 of 33   pass 33 of 33   33 figures within release 1.0's record
============  ==============  ==============  ==========================================

The following table sets the main figures beside release 1.0's.

===================================  ================  ================
Figure                               Release 1.0       Release 1.1
===================================  ================  ================
static drop, VDD                     2.33 % (16.3 mV)  1.84 % (12.9 mV)
static drop, VSS                     1.86 % (13.1 mV)  1.59 % (11.2 mV)
power, heavy window                  152.9 mW          154.8 mW
func setup at SS                     +13.8 ps          +19.3 ps
hold at FF                           +2.4 ps           +8.7 ps
data slew, worst                     142.2 ps          141.0 ps
clock-pin slew at TT                 54.2 ps           43.0 ps
placed cells                         100,891           103,933
cell area                            15,811.9 um2      16,030.3 um2
===================================  ================  ================

Release 1.1 meets the 2.0 % drop target on both rails, with 1.1 mV to
spare on VDD and 2.8 mV on VSS. It misses the power target: the heavy
window takes 1.9 mW (1.3 %) more than release 1.0's 152.9 mW, where the
target was no more. The cause and the trials are in the run record "FIFO
row on the bump row", section 6.4. Run 48 takes 1.0 mW more than run 42
by sign-off's instance powers: 0.73 mW more in setup and slew repair
buffers and 0.23 mW in the synthesized cells. The cause of that difference
was not traced.

2 Own checks
============

The following table gives the figures of the project's own checks, which
``make signoff`` ran after the sign-off command (``make checks`` and the
IR view). Every one passed.

=====================================  ============================  ==========
Check                                  Figure                        Limit
=====================================  ============================  ==========
scan shift, 16 chains                  0 of 44,904 bits wrong        none
scan reload after a capture pulse      0 of 44,904 bits wrong        none
chain lengths                          1,393 to 1,417 flops          --
four-state reset, control outputs      0 unknown (RTL, netlist,      none
                                       layout)
skew, core_clk at SS                   58.6 ps                       60 ps
skew, shift groups at SS               40.5 to 54.2 ps               60 ps
SRAM branch lead at SS                 4.9 ps (spread 49.2 ps)       reported
SLVT share of cells                    13.93 %                       32 %
hold cells                             2.93 % of cell area           7 %
shift groups balance                   1.66 %                        5 %
starting utilization                   63.00 %                       63 +- 1 %
static IR at 1.25x, full shift         0.40 % VDD, 0.43 % VSS        2.4 %
static IR at 1.25x, func,              0.71 % VDD, 0.73 % VSS        2.4 %
specification's macro figures
IR view, heavy window at 1.25x         2.30 % VDD, 1.99 % VSS        3 %
=====================================  ============================  ==========

The core tree's skew is 58.6 ps at SS against 60 ps, up from release
1.0's 46.7 ps: the tree spans the registers on both sides of the FIFO row,
and the delayed gates' registers stand late in it. The SRAM branch leads
the registers' mean by 4.9 ps at SS against the planned 20 ps (design
review FR-4, open since release 1.0).

3 Views
=======

``make signoff`` wrote the views and read each back (``views-lef``,
``views-liberty``, ``views-sdc`` and ``views-scan`` passed). The following
table lists them with their sizes.

=========================  ============  ==========================================
View                       Bytes         Contents
=========================  ============  ==========================================
txe.gds                    186,761,594   merged layout, SRAMs as LEF outlines
txe.v                      28,285,576    netlist
txe_pg.v                   40,459,072    netlist with supply connections
txe_func.sdc               766,572       stand-alone func constraints
txe_shift.sdc              883,155       stand-alone shift constraints
txe_capture.sdc            801,570       stand-alone capture constraints
txe.lef                    297,066       abstract
txe_ss.lib                 4,366,637     timing model at SS (estimate)
txe_tt.lib                 4,353,986     timing model at TT (estimate)
txe_ff.lib                 4,344,275     timing model at FF (estimate)
txe_ss.spef                197,342,022   parasitics at SS
txe_tt.spef                197,342,066   parasitics at TT
txe_ff.spef                197,342,217   parasitics at FF
txe_scan_chains.txt        1,632,557     16 chain definitions and test rules
txe_model_timing.txt       7,051         the models' readback against the block
ir/                        52 kB         IR maps and report lines
=========================  ============  ==========================================

The views are build outputs and are not committed. ``make signoff`` or
``make views`` on the commit above writes them again. The bad cases of the
view checks (``make views-bad``) were not run on these views.

.. figure:: ../doc/txe_layout.png
   :width: 700

   Layout run 48, drawn by ``scripts/layout_picture.py`` from the routed
   DEF of the working build (SHA-1 ``a577de54``, the same as the clean
   checkout's).
