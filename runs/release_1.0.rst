.. ------------------------------------------------------------------
..  release_1.0.rst   Release 1.0 of txe, layout run 37
.. ------------------------------------------------------------------

=============================
Release 1.0, layout run 37
=============================

Release 1.0 is layout run 37 at commit ``54c989e``. A clean checkout of
that commit, with an empty home folder, ran the following commands one
after the other on cores 0 to 7:

.. code-block:: sh

   make signoff CPUS=0-7 THREADS=8 SIGNOFF_JOBS=8
   make views CPUS=0-7 THREADS=8
   signoff run signoff/txe.toml -D pnr=build/pnr -j 8 --release \
       --out build/signoff/release

Synthesis gave the same netlist as before, and the layout came out
identical to layout run 37: the routed DEF has the SHA-1 ``5fe64977``, as
in the clean-checkout sign-off of commit ``96891ae`` (run record
"Clean-checkout sign-off of layout run 37"). ``make signoff`` took 91 minutes, of which the
sign-off command took 67, and ``make views`` found every view up to date.
Both sign-off runs end in **SIGNOFF PASS**: 29 checks pass, and frozen,
antenna, rebuilt, levels and faults do not apply (the configuration
freezes nothing, the kit has no antenna rules, no view is listed for a
rebuild, no macro is a hardened block, and no fault is listed). The
release bars added no failure: every item has the same result in both
runs, and of the 161 figures only the RTL simulation's run time differs.
The first candidate of release 1.0 (layout run 28) is kept in the run
record "Release 1.0, first candidate".

1 Checks
========

The following table gives each check's result in the ordinary run and in
the release run.

============  ==============  ==============  ========================================
Check         Ordinary        Release         Figure
============  ==============  ==============  ========================================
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
placement     pass 4 of 4     pass 4 of 4     100,891 placed cells
macros        pass 15 of 15   pass 15 of 15
grid          pass 7 of 7     pass 7 of 7
routing       pass 6 of 6     pass 6 of 6     no router violation
antenna       n/a             n/a
power         pass 4 of 4     pass 4 of 4     152.9 mW, heavy window
ir            pass 2 of 2     pass 2 of 2     VDD 2.33 % (16.3 mV), VSS 1.86 %
drc           pass 3 of 3     pass 3 of 3
lvs           pass 7 of 7     pass 7 of 7
corners       pass 14 of 14   pass 14 of 14
parasitics    pass 3 of 3     pass 3 of 3
slack         pass 54 of 54   pass 54 of 54   setup +13.8 ps, hold +2.4 ps
clocks        pass 27 of 27   pass 27 of 27   clock-pin slew 54.2 ps at TT
electrical    pass 28 of 28   pass 28 of 28   data slew 142.2 ps, every port buffered
sdc           pass 31 of 31   pass 31 of 31
constrained   pass 26 of 26   pass 26 of 26
exceptions    pass 3 of 3     pass 3 of 3
rebuilt       n/a             n/a
levels        n/a             n/a
goals         pass 4 of 4     pass 4 of 4
faults        n/a             n/a
record        pass 33 of 33   pass 33 of 33   33 figures as recorded
============  ==============  ==============  ========================================

The record check now compares the run with the committed
``runs/signoff.csv`` (33 figures, each within 2 %, a slack within 2 % of
the period), since ``make signoff`` no longer passes ``--record``. All 33
figures equal the recorded ones.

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
skew, core_clk at SS                   46.7 ps                       60 ps
skew, shift groups at SS               31.8 to 45.8 ps               60 ps
SRAM branch lead at SS                 4.5 ps (spread 42.6 ps)       reported
SLVT share of cells                    13.40 %                       32 %
hold cells                             2.25 % of cell area           7 %
shift groups balance                   1.66 %                        5 %
starting utilization                   63.00 %                       63 +- 1 %
static IR at 1.25x, full shift         0.37 % VDD, 0.43 % VSS        2.4 %
static IR at 1.25x, func,              0.70 % VDD, 0.75 % VSS        2.4 %
specification's macro figures
IR view, heavy window at 1.25x         2.91 % VDD                    3 %
=====================================  ============================  ==========

3 Views
=======

``make signoff`` wrote the views and read each back (``views-lef``,
``views-liberty``, ``views-sdc`` and ``views-scan`` passed). The following
table lists them with their sizes.

=========================  ============  ==========================================
View                       Bytes         Contents
=========================  ============  ==========================================
txe.gds                    187,040,054   merged layout, SRAMs as LEF outlines
txe.v                      28,321,567    netlist
txe_pg.v                   40,575,139    netlist with supply connections
txe_func.sdc               790,048       stand-alone func constraints
txe_shift.sdc              888,705       stand-alone shift constraints
txe_capture.sdc            801,570       stand-alone capture constraints
txe.lef                    297,066       abstract
txe_ss.lib                 4,400,422     timing model at SS (estimate)
txe_tt.lib                 4,349,614     timing model at TT (estimate)
txe_ff.lib                 4,308,212     timing model at FF (estimate)
txe_ss.spef                196,041,110   parasitics at SS
txe_tt.spef                196,041,205   parasitics at TT
txe_ff.spef                196,041,300   parasitics at FF
txe_scan_chains.txt        1,632,557     16 chain definitions and test rules
txe_model_timing.txt       7,046         the models' readback against the block
ir/                        52 kB         IR maps and report lines
=========================  ============  ==========================================

The views are build outputs and are not committed. ``make signoff`` or
``make views`` on the commit above writes them again. The bad cases of the
view checks (``make views-bad``) were not run on these views.
