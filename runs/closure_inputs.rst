.. ------------------------------------------------------------------
..  closure_inputs.rst   Layout runs 66 to 75, input margins and models
.. ------------------------------------------------------------------

===============================
Input margins and timing models
===============================

Release 1.2 (layout run 65) keeps +0.95 ps of setup at SS on ``rtx_valid``
in the flow's final timing and +3.64 ps in sign-off, and 12.8 to 14.5 ps on
``dma_ready``, ``pay_tvalid`` and ``seg_tready``. Its Liberty models give
the request and stream inputs up to 24.8 ps more setup slack than the block.
Release 1.3 aims at 10 ps of setup at SS on every core clock input, in the
flow and at sign-off, and at models within 2 ps above and 10 ps below the
block at every port group, with everything else held: SIGNOFF PASS, drop
within 2.0 %, heavy-window power within 146.0 mW, at most 101,000 placed
cells, core skew within 55.0 ps, +8 ps inside the block, hold at sign-off
of +2.7 ps and the inputs' hold at FF of release 1.2.

1 Causes
========

``make port-paths`` on release 1.2, read on sign-off's extraction, gives
the paths below (Design Specification, section 9.5, has the full table).
Four of the six inputs of least setup slack end at clock-gate enables. A
gate's clock comes 80 to 170 ps before the reference register of the port
budgets, and its setup at SS is 51 to 54 ps. Two causes lay in the layout.

- Hold repair put delay cells on the inputs' shared wires, ahead of the
  enables: 38 ps on ``pay_tvalid``, 42 ps on ``seg_tready`` and 64 ps on
  ``dma_ready``.
- Setup repair in the placement stage took out the buffers of
  ``desc_valid`` and ``rtx_valid``, since the port buffers were kept only
  after it, and the routed ECO put a BUFx12f back at each pin (16.6 ps).

The ECO also strengthened an inverter of a constant tree. Synthesis leaves
one tie cell on the 512 write-mask pins of the FIFO's register files and
one on the constant registers and outputs, and the placer's timing repair
built trees of 634 inverters and buffers on them.

2 Changes
=========

- RTL: the locator's lookup scheduling gate is enabled from registered
  state, and the ready register's gate is always enabled (commit
  "Locator", design review section 6).
- Setup repair after the tree, at global route and on the extracted
  routes takes the core clock inputs 15 ps later than their budgets
  (``input_setup_margin``).
- The placement stages keep every input's buffer at its pin through repair
  and leave it free to be sized (``optimization_options`` in
  ``tools/repair_options.tcl``). Each load of a tie cell gets its own tie
  before global placement.
- The hold ECO, the final timing and ``make port-paths`` read sign-off's
  extraction of the routes (``scripts/extract.tcl``, section 4), and the
  ECO's margin is 3.5 ps on it. Ends behind input ports keep 17.5 ps more in
  func only, and a delay cell is taken as 32 ps at SS, with BUFx2 cells
  where no delay cell fits.
- The routing stage judges its early registers on the same extraction, at
  16 ps before the mean, and leaves a leaf net alone where the paths from it
  keep less than 35 ps of setup. The delay cell before the port-enabled
  gates is a BUFx6f.
- The models carry the block's derated timing, and ``views-liberty`` holds
  every port group to the block (section 5).

3 Runs
======

Runs 66 to 69 ran at four threads and runs 70 to 75 at eight, each from
synthesis of the changed RTL; runs 66 and 67 have the first version of the
locator. Input setup is
the least of the core clock inputs at SS and input hold the least at FF of
each group (stream, request, AHB-Lite), both from ``make port-paths``; for
runs 68 and 69 they come from the router's own extraction, from run 70 on
from sign-off's. Setup and hold are the flow's final timing (func at SS,
worst of nine). Skew is the skew check's core skew at SS. Power is ``make
power-estimate`` with release 1.2's sign-off activity, 96.21 mW on release
1.2's DEF. Release 1.2's figures on sign-off's extraction are in the first
row.

====  =================================================  =======  ================  ======  =====  =======  =====  =====
Run   Change against the run before                      Input    Input hold        Setup   Hold   Placed   Skew   Power
====  =================================================  =======  ================  ======  =====  =======  =====  =====
65    release 1.2                                        +4.37    18.5 18.1 14.4    +8.10   +2.72  100,490  53.0   96.21
66    locator, margin 10 ps, buffers kept from before    --       --                --      --     --       --     --
      placement repair
67    as 66, a tie cell for each load                    --       --                --      --     --       --     --
68    ready register's gate always enabled               +1.85    --                +1.85   +4.72  --       --     --
69    input buffers kept and sized                       +17.65   --                -12.60  +5.04  101,020  --     96.87
70    early registers guarded by setup, sign-off's       +20.71   18.5 18.6 13.5    +10.41  +3.48  100,802  58.5   96.85
      extraction in the ECO and final timing
71    early registers on sign-off's extraction, inputs   +20.68   25.1 22.3 20.8    +10.41  +3.43  101,067  58.1   --
      keep 15.5 ps more hold in every mode
72    that allowance in func only, early at 16 ps        +22.44   19.0 18.6 20.8    +10.41  +3.48  100,797  55.7   96.87
73    BUFx6f before the port-enabled gates               +7.82    18.0 16.8 19.4    +7.82   +3.78  100,710  50.9   96.73
74    input margin 15 ps, inputs keep 17.5 ps more       +7.06    20.1 18.7 22.1    +7.06   +3.52  100,500  44.3   97.28
75    ECO cell 32 ps at SS, buffers where it misses      +16.25   20.1 18.7 22.1    +10.49  +3.52  100,500  44.3   97.28
76    as 75, input margin 12 ps (not kept)               +9.47    22.1 21.3 21.5    +8.51   +4.28  100,936  44.7   --
====  =================================================  =======  ================  ======  =====  =======  =====  =====

Run 65's setup of +8.10 ps and hold of +2.72 ps are the flow's worst path
inside the block and sign-off's hold; its input setup is ``rtx_valid``.

- Run 66 stopped in global routing: 2,767 nets had to cross x = 98.6 um,
  the FIFO cut, against 2,638 tracks. Its first global route already
  overflowed by 31,937 tracks against 24,220 in run 65.
- Run 67 routed, and its ECO stopped on a slew buffer before a kept input
  buffer (``scan_in[12]``): design repair's buffer on the port's wire
  reached it at over 150 ps in shift. The ECO now lifts ``dont_touch`` of
  such a load for the insertion. Its first locator kept ``rtx_ready`` out
  of the scan chains (design review, LK-1).
- In run 68 the input buffers, under ``dont_touch`` from before the
  placement stage's setup repair, stayed at the placed BUFx4 and took 42 to
  58 ps at SS. ``pay_tvalid`` kept +1.85 ps.
- In run 69 the routing stage's early-register buffer took the paths from
  the configuration's context state to a context memory's clock gate from
  +9.9 to -12.6 ps.
- Run 70's final timing read hold on sign-off's extraction for the first
  time. The lanes' shape registers came 24.7 ps before the mean in the skew
  check, where the routing stage had read them 20.4 ps early on its own
  extraction.
- Run 71 took 490 ECO cells, 250 of them for input ends in the test modes.
- In run 72 the descriptor word registers, 33.5 ps after the mean, set the
  skew's late end.
- In run 73 hold repair at global route had put a delay cell on
  ``desc_valid``'s wire, and ``desc_valid`` kept 7.82 ps at the
  descriptor ready register.
- In run 74 an ECO delay cell took 30.8 ps at SS, where the ECO counted 25,
  on ``desc_data[4]``'s path to ``u_intake.port_left[3]``.

.. figure:: run75_layout.png
   :width: 700

   Layout run 75, drawn by ``scripts/layout_picture.py`` (``make
   floorplan-picture``) from the final DEF of its record run's clean
   checkout, and copied here.

Run 75 is the layout of record. It has 4,029 hold cells against 4,148 in
run 65, 11.82 % SLVT cells against 9.39 %, and a core skew of 44.3 ps,
whose earliest register is 19.3 ps before the mean and latest 25.0 ps after
it. Why the skew fell by 6.6 ps from run 73 to run 74 was not traced.

4 Sign-off's extraction
=======================

Sign-off's worst hold on release 1.2 (+2.72 ps, shift at FF, from
``u_test.phase_count[0]`` to the test enable of
``u_egress.u_header_gate``) lay 2.2 ps below the flow's (+4.92 ps, from
``phase_count[1]``). The flow read the same path at +5.38 ps. Of the
2.66 ps on that path, 2.44 ps came from the extraction: the router's own
engine gave its short nets 2 to 7 % more wire capacitance and about 1 %
less resistance, so the data reached the enable 1.65 ps later and the
capture clock 0.76 ps earlier. The other 0.22 ps came from the timers:
with the same SPEF, the router's timer carries a cell's output slew from
the arc that the path uses, where sign-off's takes the worst over the
inputs. Constraints, derates, uncertainty, clock reconvergence (7.84 ps)
and the clock-gating check of the SE pin were the same in both.

The skew and IR checks' extraction (``scripts/extract.tcl``) gave the same
SPEF as sign-off once it takes the platform's cut resistances, line for
line apart from the header. The flow now writes it for the routed stage
and the final layout, and the hold ECO, the final timing and ``make
port-paths`` read it. On release 1.2 the flow's sessions then read
+2.91 ps of hold against sign-off's +2.72 ps, and every clock-gate test
enable within 0.21 ps of sign-off. So the flow's final timing can read as
sign-off does within about 0.2 ps on hold; the router's timer keeps the
rest. On func setup at SS the same change left ``rtx_valid`` 0.73 ps above
sign-off. None of the router's ``set_extraction_version`` engines matched.
Timing the final layout in OpenROAD itself would close the last 0.2 ps, at
about two to three minutes and 2.3 GB a session against 10 to 20 seconds;
this was not done.

5 Timing models
===============

The router's model writer computes the setup, hold, period and pulse-width
checks with the constraints' derates, and the clock-to-output and clock
tree delays without them: written twice in one session, with the derates
and after ``unset_timing_derate``, every delay table came out the same and
the check tables moved by 16 to 34 ps. The readback of release 1.2 counted
the port budgets from the mean arrival (338.5 ps at SS), where the block
counts them from its reference register at its derated arrival (363.3 ps
late on the ``rtx_valid`` path). Those 24.8 ps were the whole input gap at
SS, about 17 ps of derate and 7.5 ps of the libraries' early and late pin
capacitance. The outputs also took a clock reconvergence credit in the
block (13.5 ps on ``seg_tuser[116]``) that the readback did not.

Each model now scales its delay tables by the ratio of derated to plain
arrival at each pin (1.05 late and 0.95 early on release 1.2's layout), so
that every arc carries the block's derated timing, and its header names
the reference registers with their derated arrivals. The readback counts
the budgets from them as the block's constraints do, applies the block's
reconvergence figure of each group and no derate. ``views-liberty`` fails
where a group's model slack lies more than 2 ps above or 10 ps below the
block's, setup or hold, at any corner. On release 1.2's layout the new
models lie within 0.71 ps of the block everywhere, and the check gave 30
misses on release 1.2's own models, for example::

    MISS view-timing: ss setup at the requests_in ports: the model has 36.39 ps, 24.81 ps over the block's 11.57 ps (at most 2.0 over)
    MISS view-timing: ff hold at the bus_in ports: the model has 16.39 ps, 9.08 ps over the block's 7.31 ps (at most 2.0 over)

The mode sessions read 8.0 ps later ``core_clk`` arrivals and 30.3 ps later
``fabric_clk`` arrivals than the model sessions because they time the clock
ports with the constraints' BUFx4 driver, and the model sessions do not.
With the driver every register moved by 7.971 ps (``core_clk``) and
30.277 ps (``fabric_clk``), and one corner against three moved none. The
driver adds 4.2 and 20.5 ps and a slower edge at the root buffer, which on
``fabric_clk`` drives a 16.3 fF pin net.

6 Record run of run 75
======================

A clean checkout of commit 683411c ran ``make signoff-record`` with an
empty home, on 14 cores at eight threads. It rebuilt run 75 exactly (routed
DEF SHA-1 ``177a6034``) and ended in SIGNOFF PASS: 28 checks passed, and
frozen, antenna, rebuilt, levels, faults and record were not applicable
(31 figures written to ``runs/signoff.csv``). Its main figures against
release 1.2's sign-off run are in the table below.

=============================  ===========  ===========
Figure                         Release 1.2  Run 75
=============================  ===========  ===========
Power, heavy window (mW)       144.36       146.22
Setup, func SS (ps)            +3.64        +10.84
Hold, worst (ps)               +2.72        +3.81
Static drop VDD / VSS (%)      1.77 / 1.38  1.80 / 1.46
Port skew, core at SS (ps)     30.5         23.7
Clock-pin slew at TT (ps)      46.3         45.7
Placed cells                   100,490      100,500
Cell area (um2)                15,722.1     15,806.1
=============================  ===========  ===========

Every target of the release is met except power: 146.22 mW against
146.0 mW. Against release 1.2 the combinational power rose by 1.13 mW, the
clock tree's by 0.29 mW and the registers' by 0.12 mW, and the SLVT share
of the cells from 9.39 % to 11.82 %. The input margin of 15 ps at runs 74
and 75 raised ``make power-estimate`` by 0.55 mW over run 73 (margin 10
ps), and the locator's gate, open in most idle cycles, lets
``lookup_conn`` follow the bench's idle request words (design review,
LK-4), which the estimate does not price. Every own check that ``make
signoff-record`` runs passed: scan and unknown-state simulation, skew
(44.3 ps at SS), cells (11.82 % SLVT, hold cells 1.79 % of the area,
starting utilization 63.00 %), the own IR check (0.40 % in shift at
1.25 times) and the IR view (2.25 % VDD and 1.83 % VSS at 1.25 times in
the heavy window).

Before it, ``signoff run --only slack,electrical,clocks`` on the working
build of run 75 passed slack (54 items) and electrical (28 items); its
clocks check was stopped unfinished once the record run had started. On the
same build ``make views`` and the four view checks passed (the models lie
0.0 to 8.8 ps under the block, the most at the AHB-Lite outputs' hold at
TT), and ``views-lef-bad``, ``views-liberty-bad``, ``views-sdc-bad`` and
``views-scan-bad`` each failed their bad case as they should. The flow gate,
its bad case, the floorplan check and its bad case, the SLVT bad case, lint
and the equivalence of the routed netlist passed there too.

A clean clone of commit ``edc1519`` (the record commits after it change
only runs/) ran ``make ci`` under an empty home on seven cores at eight
threads: 13 of 13 steps passed in 36.5 minutes, and its layout was run 75
again (DEF SHA-1 ``177a6034``).

Run 76 tried the input margin at 12 ps after the record run, since the
margin had moved power most. ``make power-estimate`` with run 75's own
sign-off activity read 96.60 mW against 97.14 mW on run 75, which would
put the heavy window near 145.7 mW, and the SLVT share fell to 8.56 %. But
``seg_tready`` kept only +9.47 ps at the egress output gate, whose
registers drive the segment outputs, so that gate cannot be moved later in
the tree. The margin stays at 15 ps, and the power target stays open.

7 Not done
==========

- Runs 66 and 67 were not carried to final timing, and their cells, skew
  and power were not measured. Power, skew and input hold were not
  measured on runs 68 and 69 either, and run 71's power was not estimated.
- The release runs (``make signoff`` and ``--release``) of release 1.3
  were not made: the power target is missed, and the release waits for it.
- The power estimate prices cells by name with release 1.2's activity, so
  the locator's gate, now open in most idle cycles (design review, LK-4),
  is not in it.
