.. ------------------------------------------------------------------
..  signoff_run37.rst   Clean-checkout sign-off of layout run 37
.. ------------------------------------------------------------------

=========================================
Clean-checkout sign-off of layout run 37
=========================================

A clean checkout of commit ``96891ae`` ran ``make signoff CPUS=0-7
THREADS=8 SIGNOFF_JOBS=8``. Synthesis gave the same netlist as before, and
the layout came out identical to layout run 37 (the routed DEF has the same
SHA-1, ``5fe64977``). The views were written and read back (``views-lef``,
``views-liberty``, ``views-sdc`` and ``views-scan`` passed), the sign-off
command ran every check on the layout with ``--record`` in about 75
minutes, and the own checks and the IR view followed. The verdict is
**SIGNOFF PASS**: 28 checks pass, and frozen, antenna, rebuilt, levels,
faults and record do not apply (record, since this run wrote
``runs/signoff.csv``, which is committed from it). Every own check passed,
and so did the IR view.

An earlier clean checkout of the same RTL and flow, at commit ``c8275fe``,
was stopped during its sign-off run: it had been started while
``signoff/pending`` still listed the items of run 28, and its slack and
electrical checks failed only on rows with nothing under them (for
example ``nothing fails under the pending row txe:slack:setup/func/SS:
remove the row``).

1 Checks
========

============  ======  =========================================================
Check         Result  Items
============  ======  =========================================================
lock          pass    2 of 2
design        pass    14 of 14
bench         pass    17 of 17
coverage      pass    3 of 3 (lines 99.5 %, branches 97.8 %)
mutants       pass    2 of 2 (26 of 30 and 18 of 20 caught)
gatesim       pass    24 of 24
size          pass    2 of 2, 73,091 logic cells
equiv         pass    6 of 6
rtl           pass    6 of 6
structure     pass    7 of 7
crossings     pass    10 of 10
placement     pass    4 of 4, 100,891 placed cells
macros        pass    15 of 15
grid          pass    7 of 7
routing       pass    6 of 6, no router violation
power         pass    4 of 4, 152.9 mW over the workload's heavy window
ir            pass    2 of 2, VDD drop 2.33 % (16.3 mV) against 2.4 %
drc           pass    3 of 3
lvs           pass    7 of 7
corners       pass    14 of 14
parasitics    pass    3 of 3
slack         pass    54 of 54, func setup at SS +13.8 ps, hold +2.4 ps
clocks        pass    27 of 27, clock-pin slew 54.2 ps at TT
electrical    pass    28 of 28, worst data slew 142.2 ps at SS, every port
                      buffered
sdc           pass    31 of 31
constrained   pass    26 of 26
exceptions    pass    3 of 3
goals         pass    4 of 4, egress 1,000 beats per 1,000 cycles
============  ======  =========================================================

The items of run 28's sign-off run close as follows:

- IR: 2.33 % against 2.53 %, at the same payload FIFO macro
  (``u_payq.slice[2].u_rf.u_mem``), with the heavy window at 152.9 mW. The
  margin is 0.5 mV of the 16.8 mV limit. The flow's estimate after the tree
  read 14.7 mV, 1.6 mV under this figure.
- Clock-pin slew: 54.2 ps at TT, on a payload register; the shift-phase
  counter stands beside the clock muxes.
- Setup: +13.8 ps at SS. The ECO took out three hold cells on late paths.
- Slew: no pin over 150 ps at SS (worst 142.2 ps).
- Port buffers: every port, ``seg_tready`` included, meets a buffer or an
  inverter first. The flow does not force this for ``seg_tready``: setup
  repair at placement left an inverter at its pin in this layout and in
  run 32, and a buffer and a gate in run 28.
- Record: written by this run.

2 Own checks
============

===================================  ===============  ==========
Figure                               Run 37           Limit
===================================  ===============  ==========
scan shift, mismatches               0 of 44,904      0
reload after a capture pulse         0 of 44,904      0
unknown control outputs after reset  0 (RTL, netlist  0
                                     and layout)
skew, core_clk at SS                 46.7 ps          60 ps
skew, shift groups at SS             31.8 to 45.8 ps  60 ps
SLVT share                           13.40 %          32 %
hold cells                           2.25 % of area   7 %
group spread                         1.66 %           5 %
starting utilization                 63.00 %          63 +- 1 %
IR at 1.25x, func, macros at the     0.70 % VDD,      2.4 %
specification's figures              0.75 % VSS
IR at 1.25x, full scan shift         0.37 % VDD,      2.4 %
                                     0.43 % VSS
===================================  ===============  ==========

The IR view, which holds the heavy window's drop at 1.25 times the load to
3 %, read 2.91 % on VDD and 2.33 % on VSS.
