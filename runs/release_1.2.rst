.. ------------------------------------------------------------------
..  release_1.2.rst   Release 1.2 of txe, layout run 65
.. ------------------------------------------------------------------

=============================
Release 1.2, layout run 65
=============================

Release 1.2 is layout run 65 at commit ``f8ecde8``. It changes release
1.1's RTL in one place, the lanes' beat queue, and keeps its outline, pins
and power grid. The layout's repairs change only failing paths' cells and
pad no end that meets its hold margin, registers clocked far early get a
buffer on the extracted routes, and the routed ECO keeps more hold behind
input ports, buffers inputs that lost their buffer and strengthens
constant trees (run record "Power and area recovery"). A clean checkout of
commit ``9270b80``, which adds ``runs/signoff.csv`` to ``f8ecde8``, ran the
following commands with an empty home folder, the sign-off run on cores 0
to 7 and the release run on cores 8 to 14:

.. code-block:: sh

   make layout views CPUS=8-14 THREADS=8
   make signoff CPUS=0-7 THREADS=8 SIGNOFF_JOBS=8
   taskset -c 8-14 signoff run signoff/txe.toml -D pnr=build/pnr -j 7 \
       --release --out build/signoff/release

The layout and views were built at ``f8ecde8`` and found up to date by
``make signoff`` after the record file came in. The routed DEF has the
SHA-1 ``505700d6``, the same as layout run 65 in the working build. The
sign-off run took 67 minutes and ends in **SIGNOFF PASS**: 29 checks pass,
and frozen, antenna, rebuilt, levels and faults do not apply (the
configuration freezes nothing, the kit has no antenna rules, no view is
listed for a rebuild, no macro is a hardened block, and no fault is
listed).

The release run (``--release``), started again at 23:49 after a first one had been stopped at 23:32 by a memory watchdog while both runs were timing at once, took 67 minutes and also ends in **SIGNOFF PASS**. The release bars added no failure: every check has the same result in both runs, and of 161 figures only the RTL simulation time differs.

The record check compared the figures with ``runs/signoff.csv``, which
holds the figures of run 64's record run (run record "Power and area
recovery", section 7): all 33 are within its tolerance. Run 65 differs
from run 64 by two input buffers and one stronger inverter. A record run
of run 65 itself was not made.

1 Checks
========

The following table gives each check's result in the sign-off run.

============  ==============  ==========================================
Check         Ordinary        Figure
============  ==============  ==========================================
lock          pass 3 of 3
design        pass 14 of 14
bench         pass 17 of 17
coverage      pass 3 of 3     lines 99.5 %, branches 97.8 %
mutants       pass 2 of 2     26 of 30 and 18 of 20 caught
gatesim       pass 24 of 24
size          pass 2 of 2     73,108 logic cells
equiv         pass 6 of 6
rtl           pass 6 of 6
structure     pass 7 of 7
crossings     pass 10 of 10
frozen        n/a
placement     pass 4 of 4     100,490 placed cells
macros        pass 15 of 15
grid          pass 7 of 7
routing       pass 6 of 6     no router violation
antenna       n/a
power         pass 4 of 4     144.4 mW, heavy window
ir            pass 2 of 2     VDD 1.77 % (12.4 mV), VSS 1.38 % (9.6 mV)
drc           pass 3 of 3
lvs           pass 7 of 7
corners       pass 14 of 14
parasitics    pass 3 of 3
slack         pass 54 of 54   setup +3.6 ps, hold +2.7 ps
clocks        pass 27 of 27   clock-pin slew 46.3 ps at TT, port skew 30.5 ps
electrical    pass 28 of 28   data slew 144.2 ps, every port buffered
sdc           pass 31 of 31
constrained   pass 26 of 26
exceptions    pass 3 of 3
rebuilt       n/a
levels        n/a
goals         pass 4 of 4
faults        n/a
record        pass 33 of 33   33 figures within run 64's record
============  ==============  ==========================================

The following table sets the main figures beside release 1.1's.

===================================  ================  ================
Figure                               Release 1.1       Release 1.2
===================================  ================  ================
power, heavy window                  154.8 mW          144.4 mW
static drop, VDD                     1.84 % (12.9 mV)  1.77 % (12.4 mV)
static drop, VSS                     1.59 % (11.2 mV)  1.38 % (9.6 mV)
func setup at SS                     +19.3 ps          +3.6 ps
hold at FF                           +8.7 ps           +2.7 ps
data slew, worst                     141.0 ps          144.2 ps
clock-pin slew at TT                 43.0 ps           46.3 ps
port skew, core_clk at SS            23.5 ps           30.5 ps
placed cells                         103,933           100,490
cell area                            16,030.3 um2      15,722.1 um2
===================================  ================  ================

Release 1.2 meets the power target (150.0 mW) with 5.6 mW to spare and the
2.0 % drop target on both rails. It misses the placed-cell target of
95,000 by 5,490 cells. Setup and hold margins are thinner than release
1.1's: the worst setup path starts at ``rtx_valid``, whose input buffer the
routed ECO put back without a setup repair after it.

2 Own checks
============

The following table gives the figures of the project's own checks, which
``make signoff`` ran after the sign-off command. Every one passed, and
``make signoff`` ended with status 0 after 83 minutes.

=====================================  ============================  ==========
Check                                  Figure                        Limit
=====================================  ============================  ==========
scan shift, 16 chains                  0 of 44,904 bits wrong        none
scan reload after a capture pulse      0 of 44,904 bits wrong        none
chain lengths                          1,393 to 1,417 flops          --
four-state reset, control outputs      0 unknown (RTL, netlist,      none
                                       layout)
skew, core_clk at SS                   53.0 ps                       60 ps
skew, shift groups at SS               40.7 to 50.0 ps               60 ps
SRAM branch lead at SS                 9.1 ps                        reported
SLVT share of cells                    9.39 %                        32 %
hold cells                             1.90 % of cell area           7 %
shift groups balance                   1.66 %                        5 %
starting utilization                   63.00 %                       63 +- 1 %
static IR at 1.25x, full shift         0.37 % VDD, 0.44 % VSS        2.4 %
static IR at 1.25x, func,              0.70 % VDD, 0.75 % VSS        2.4 %
specification's macro figures
IR view, heavy window at 1.25x         2.21 % VDD, 1.72 % VSS        3 %
=====================================  ============================  ==========

3 Views
=======

``make views`` wrote the views and read each back (``views-lef``,
``views-liberty``, ``views-sdc`` and ``views-scan`` passed). The
integration notes give their figures. The bad cases of the view checks
(``make views-bad``) then ran once on these views in the same checkout,
and ``views-lef``, ``views-liberty``, ``views-sdc`` and ``views-scan`` each
failed its bad case, as they should. ``views-ir``'s bad case, which that
target leaves out, ran on its own (``make views-ir-bad VIEWS_SIGNOFF=build/signoff/txe``)
and failed by its findings as well.

.. figure:: ../doc/txe_layout.png
   :width: 700

   Layout run 65, drawn by ``scripts/layout_picture.py`` from the routed
   DEF of the working build (SHA-1 ``505700d6``, the same as the clean
   checkout's).
