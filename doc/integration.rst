.. ------------------------------------------------------------------
..  integration.rst   Datasheet of the block for chip integration
.. ------------------------------------------------------------------

================================
Rosefish-TXE Integration Notes
================================

Rosefish-TXE (block ``txe``) is the NFS RPC-over-TCP and RPC-over-RDMA
transmit engine of the storage NIC, one per 400G port. It is delivered as
one hardened ASAP7 block, flat, with 24 SRAM macros, a core clock of
1.475 GHz (677.9 ps) at SS and full scan in 16 chains. Its long north edge
abuts the transport engine. The ports and registers are specified in the
Interface Specification, and the design, floorplan and clocking in the
Rosefish-TXE Design Specification.

Every figure below comes from layout run 16 and its views, unless another
run is named. Figures that rest on the typical-only SRAM models (macro
timing, the minimum period, power and IR drop) are estimates. The design is
not signed off (section 8).

1 Outline and layers
====================

The die is 348.84 x 174.42 um (60,845 um2) around a core of 344.52 x
172.26 um, fixed from the first placement (Design Specification, section
6.1). Signals are routed on M1 to M7 and the supply straps fill M8 and M9
over the whole die, so the abstract blocks M1 to M9 over the die and the
parent routes nothing across the block. There is no supply ring.

2 Pins
======

2.1 Signal pins
---------------

The signal pins stand on three edges, as the following table gives them
for layout run 16. Positions are in um along the edge, from the west end of
the north and south edges and from the south end of the east edge. Every
minimum delay outside the block is 0 (section 4).

.. list-table::
   :header-rows: 1
   :widths: 9 49 8 9 14 11

   * - Edge
     - Pins, in order
     - Layer
     - Pitch (um)
     - Span (um)
     - Count
   * - North
     - ``desc_*``, ``pay_*``, ``seg_*``, each bus in ascending bit order,
       ``core_clk`` at the centre (174.42 um) between ``seg_tdata[22]`` and
       ``seg_tdata[23]``
     - M5
     - 0.233
     - 3.984 to 344.832
     - 1,466
   * - East
     - ``rtx_*``, then ``dma_*`` north of them
     - M4
     - 0.496
     - 89.091 to 170.403
     - 165
   * - South
     - ``ahb_*``, ``scan_in``, ``scan_out``, ``test_mode``, ``scan_en``,
       ``fabric_clk``, ``scan_clk``, ``core_rst_n``, ``fabric_rst_n``
     - M3
     - 0.192
     - 212.796 to 235.656
     - 120
   * - West
     - none
     -
     -
     -
     - 0

The Design Specification, section 6.3 freezes the north order for the
transport engine as ``desc_valid``, ``desc_ready``, ``desc_data[0]`` to
``desc_data[127]``, ``pay_tvalid``, ``pay_tready``, ``pay_tdata``,
``pay_tkeep``, ``pay_tlast``, ``seg_tvalid``, ``seg_tready``,
``seg_tdata``, ``seg_tkeep``, ``seg_tlast``, ``seg_tid`` and
``seg_tuser``. Layout run 16 does not keep it. Within each interface its
buses stand in alphabetical order (``desc_data``, ``desc_ready``,
``desc_valid``, then ``pay_tdata``, ``pay_tkeep``, ``pay_tlast``,
``pay_tready``, ``pay_tvalid``, and so on), so every north pin is out of its
specified place and the transport engine must not be laid out against run
16. The south pins are on M3 at 0.192 um, where the specification gives
M5 at 0.864 um. Both are open (section 8). The payload data pins span
34.08 to 152.35 um from the west edge of the die.

2.2 Supply pins
---------------

VDD and VSS enter from bumps on a 50 um grid centred on the die, seven
columns by three rows, with VDD and VSS in a checkerboard and VDD at the
centre (Design Specification, section 7.1). Each bump feeds the M9 straps
of its net under a 20 um square pad, and the abstract gives each bump as
one port made of those strap pieces (17 or 18 straps of 0.48 um). The
following table gives the net of each bump by its centre in um. The
parent's bump array must match these positions.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - y \\ x
     - 24.42
     - 74.42
     - 124.42
     - 174.42
     - 224.42
     - 274.42
     - 324.42
   * - 137.21
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 87.21
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 37.21
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

3 Clocks and resets
===================

3.1 Clocks
----------

The parent supplies the clocks in the following table. The three are
asynchronous to each other. In both test modes ``core_clk`` and
``fabric_clk`` are held at 0 and every domain runs on ``scan_clk``. The
mean arrival is that of the rising edge at the block's registers, measured
with the mode constraints on the extracted layout, and the port budgets of
section 4 count from it.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Clock
     - Period
     - Modes
     - Mean arrival SS (ps)
     - Mean arrival TT (ps)
     - Mean arrival FF (ps)
   * - ``core_clk``
     - 677.9 ps
     - func
     - 339.5
     - 252.7
     - 204.4
   * - ``fabric_clk``
     - 2.0 ns
     - func
     - 247.8
     - 179.6
     - 141.9
   * - ``scan_clk``
     - 2.5 ns
     - capture
     - 395.0
     - 294.0
     - 237.7
   * - ``shift_clk0`` to ``3``
     - 10 ns
     - shift
     - 393.5 to 397.0
     - 292.7 to 295.8
     - 236.6 to 239.4

The parent balances its own clock to the neighbouring blocks against these
arrivals. The Liberty models give the spread of the insertion at the
register clock pins (section 4.2).

3.2 Resets
----------

The parent supplies two active-low resets, ``core_rst_n`` and
``fabric_rst_n``. Each is synchronized inside the block for assertion and
release alike, so either edge may come at any time and the two need no
order. The parent must keep these rules:

- Each reset is held low for at least 20 ns (Interface Specification,
  section 10.1).
- ``fabric_rst_n`` is asserted only together with the AHB-Lite bus reset
  (Interface Specification, section 10.3).
- ``core_rst_n`` is also the reset of the transport and DMA engines, so a
  core reset discards the cut segment and every outstanding DMA read on
  both sides (Interface Specification, section 10.2).

After either reset the configuration is copied into the core domain again,
and ``desc_ready`` and ``rtx_ready`` stay low until it has landed. In both
test modes the synchronizers are bypassed and the tester drives the resets
in step with ``scan_clk``.

4 Port timing
=============

4.1 Budgets
-----------

The following table gives the time that the parent may take outside the
block on each path, inputs and outputs alike, as the Design Specification,
section 9.3 budgets it. Every minimum delay is 0, so the parent may deliver
inputs right at the clock edge. The block is timed with a
``BUFx4_ASAP7_75t_L`` driver on every input and a load of 4 fF on the
stream and request outputs and 10 fF on the others.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Ports
     - Clock
     - Outside the block
   * - ``pay_*``, ``seg_*``
     - ``core_clk``
     - 270 ps
   * - ``desc_*``, ``rtx_*``, ``dma_*``
     - ``core_clk``
     - 305 ps
   * - ``ahb_*``
     - ``fabric_clk``
     - 1.0 ns
   * - every port in shift
     - the shift clock of its group
     - 5 ns
   * - every port in capture
     - ``scan_clk``
     - 1.0 ns

4.2 Timing models
-----------------

Each Liberty model is written in a session that loads one corner, with the
SRAMs' typical view at every corner, from the func constraints without
``set_driving_cell``. The following table gives the model's figures at a
sharp clock edge. The clock-to-output column is the slowest ``core_clk``
output, ``seg_tuser[124]`` at SS and ``seg_tuser[116]`` at TT and FF.

.. list-table::
   :header-rows: 1
   :widths: 10 20 18 18 17 17

   * - Corner
     - ``core_clk`` insertion (ps)
     - ``core_clk`` minimum period (ps)
     - ``fabric_clk`` minimum period (ps)
     - Clock to output (ps)
     - Model over block (ps)
   * - SS
     - 294.5 to 366.6
     - 671.0
     - 767.8
     - 619.4
     - 26.1
   * - TT
     - 215.1 to 274.3
     - 477.8
     - 515.8
     - 456.9
     - 19.0
   * - FF
     - 167.1 to 222.3
     - 462.8
     - 382.3
     - 366.4
     - 15.5

``make views`` reads each model back alone, applies the budgets of section
4.1 from the mean arrival and the constraints' derates at the top, and
holds it against the block's own timing of the same corner and constraints
(``txe_model_timing.txt`` in the views folder). The minimum periods agree
to 0.01 ps. The following table gives the worst slack of each port group
where it binds, setup at SS and hold at FF, as the block and the model give
it.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - SS setup, block (ps)
     - SS setup, model (ps)
     - FF hold, block (ps)
     - FF hold, model (ps)
   * - stream inputs
     - 45.7
     - 71.8
     - 14.0
     - 29.5
   * - stream outputs
     - 54.2
     - 63.0
     - 21.5
     - 21.9
   * - request inputs
     - 12.2
     - 38.3
     - 4.8
     - 20.3
   * - request outputs
     - 95.5
     - 104.0
     - 25.0
     - 31.5
   * - AHB-Lite inputs
     - 513.8
     - 530.5
     - 5.8
     - 15.2
   * - AHB-Lite outputs
     - 390.3
     - 387.5
     - 70.4
     - 68.9

A probe on run 16 wrote the SS model without derates. It gave the same
clock-to-output arcs and 28.6 ps more setup slack at the request inputs, so
the model folds the block's derates into its setup and hold arcs but not
into its clock-to-output arcs. Read at a top without a clock path of the
block's own for the derates to act on, its input slack is up to 26.1 ps
larger than the block's at SS and 15.5 ps at FF.
Until that is closed (section 8) the parent must hold the request inputs
to the block's figures, which leave 4.8 ps of hold at FF.

The flow's own final timing of run 16, with both corners loaded and the
input drivers of the constraints, read a worst setup slack of -5.12 ps at
SS, on ``desc_data[1]`` into the intake's port register.

5 Power and IR drop
===================

5.1 Power
---------

The following table gives the power of each mode at TT, 0.70 V. Every
figure is an estimate, because the SRAM models are typical-only and carry
no real access energy. Capture has not been measured.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Mode and load
     - Cells (mW)
     - Macros (mW)
     - Run
   * - func, the workload's heavy window, macros as sign-off charges them
     - 40.7
     - 92.2
     - sign-off run full16
   * - func, 0.2 toggles a cycle, macros at the specification's figures
     - 69.2
     - 36.8
     - own IR check, checks16
   * - full scan shift, macros clocked but not accessed
     - 38.0
     - 9.5
     - own IR check, checks16

5.2 IR drop
-----------

The limit is a static drop of 3% of the supply per rail at 1.25 times the
heaviest load, which is 16.8 mV at the load itself. The drop covers the path
from the bump pads to the cells, and the package and bumps are the parent's
to budget. The following table gives the worst drop of each rail, as
``make views`` copies it into the ``ir`` folder of the views with the
report lines of both runs and a map of each case.

.. list-table::
   :header-rows: 1
   :widths: 30 8 14 16 32

   * - Case
     - Rail
     - Drop (mV)
     - At 1.25 times (%)
     - Run and map
   * - workload heavy window
     - VDD
     - 14.73
     - 2.63
     - sign-off run full16, ``ir_heavy_vdd.png``
   * - workload heavy window
     - VSS
     - 13.39
     - 2.39
     - sign-off run full16, ``ir_heavy_vss.png``
   * - full scan shift
     - VDD
     - 2.56
     - 0.46
     - own IR check, checks16, ``ir_shift_vdd.png``
   * - full scan shift
     - VSS
     - 2.89
     - 0.52
     - own IR check, checks16, ``ir_shift_vss.png``

The heavy-window VDD drop peaks over the FIFO row at (71.0, 153.9) um, on
``u_payq.slice[2].u_rf.u_mem``, where sign-off charges each macro its
full-rate figure and the Liberty clock energy. Each map gives the worst
drop in every 2 um square, white at 0, yellow at 8.4 mV and red at
16.8 mV, with a blue cross on the worst point. The south macro row holds no
cells and shows grey.

6 Test
======

6.1 Test program
----------------

The block has full scan in 16 chains, four in each of four scan groups.
Chain c belongs to group c/4 (rounded down), is clocked by
``shift_clk``\ *g* of that group, and runs from ``scan_in[c]`` to
``scan_out[c]``. Every flop is an SDFH, which shifts through its inverted
output, so the data inverts at every flop. A tester program must keep
these rules (Interface Specification, section 11, and Design
Specification, sections 4.4, 4.5 and 5):

1. ``test_mode`` is 1 through shift and capture, and ``core_clk`` and
   ``fabric_clk`` are held at 0.
2. Before its first load the program gives one ``scan_clk`` edge with
   ``scan_en`` at 0, which clears the shift-phase counter. The counter has
   no reset.
3. In shift ``scan_en`` is 1. Counting the first ``scan_clk`` edge with
   ``scan_en`` at 1 as edge 1, group g is clocked on edges 4k+g+1, so the
   groups pulse in the order 0, 1, 2, 3 and a chain of N flops loads in 4N
   edges. A load lasts 4 times the longest chain, 5,668 edges, and shorter
   chains take leading bits that fall out.
4. Capture is exactly one ``scan_clk`` edge with ``scan_en`` at 0. It
   clocks every group at once and clears the counter, so the next load
   starts at group 0 without another clearing edge.
5. ``core_rst_n`` and ``fabric_rst_n`` are held steady through shift.

The following table gives the port timing of both test modes, as the
mode constraints set it. Delays count from the mean arrival of the clock
at its registers (section 3.1). A maximum input delay of 5 ns lets the
tester change an input up to 5 ns after the group's edge, and an output
delay of 5 ns leaves the tester 5 ns before the group's next edge.

.. list-table::
   :header-rows: 1
   :widths: 14 34 26 13 13

   * - Mode
     - Ports
     - Clock
     - Maximum (ns)
     - Minimum (ns)
   * - shift
     - ``scan_in[c]``, ``scan_out[c]``
     - ``shift_clk`` of group c/4
     - 5.0
     - 0
   * - shift
     - functional ports
     - ``shift_clk`` of their registers
     - 5.0
     - 0
   * - capture
     - every port, the resets included
     - ``scan_clk``
     - 1.0
     - 0

6.2 Chains
----------

The following table gives the chains of layout run 16. The inversion is
1 where ``scan_out`` carries the complement of the bit shifted in. Chain
15 holds the only lockup latch, ``scan_lockup_15_1021``, between bits 1020
and 1021, where it passes from the core tree to the fabric tree.

.. list-table::
   :header-rows: 1
   :widths: 16 16 24 22 22

   * - Chains
     - Group
     - Shift clock
     - Flops each
     - Inversion
   * - 0 to 3
     - 0
     - ``shift_clk0``
     - 1,371
     - 1
   * - 4 to 7
     - 1
     - ``shift_clk1``
     - 1,392, 1,393, 1,393, 1,393
     - 0, 1, 1, 1
   * - 8 to 11
     - 2
     - ``shift_clk2``
     - 1,416, 1,416, 1,416, 1,417
     - 0, 0, 0, 1
   * - 12 to 15
     - 3
     - ``shift_clk3``
     - 1,360
     - 0

All 22,160 scan flops are in the chains. The reset synchronizers, the
shift-phase counter, the lockup latch and the SRAM arrays are outside them
(Design Specification, section 5.2).

6.3 Definitions file
--------------------

``txe_scan_chains.txt`` in the views folder holds the chains in a text
format that a pattern tool or tester program can read. A ``#`` starts a
comment, and fields are separated by spaces. Instance names are those of
the netlist view without escapes. The file gives the lines of the
following table in order.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Line
     - Meaning
   * - ``format txe-scan-chains 1``
     - format and version
   * - ``design``, ``layout``, ``chains``, ``groups``
     - block, routed database traced, chain and group counts
   * - ``flops``, ``chained``, ``unreached_scan_enable``
     - scan flops in the layout, those in chains, those whose SE pin does
       not reach ``scan_en``
   * - ``clock``, ``hold``, ``step``, ``steady``
     - the test program of section 6.1
   * - ``timing MODE DIRECTION PORTS clock CLOCK max_ns MAX min_ns MIN``
     - port timing of section 6.1
   * - ``arrival CLOCK CORNER PS``
     - mean register arrival of a test clock at SS, TT or FF
   * - ``chain C`` ... ``end``
     - one chain, with ``scan_in``, ``scan_out``, ``group``,
       ``shift_clock``, ``length`` (flops), ``inversion`` and
       ``output_gate``
   * - ``BIT flop INSTANCE MASTER 1 IN OUT``
     - a flop, bit 0 nearest ``scan_in``. IN is 1 where its state holds
       the complement of the bit shifted in at ``scan_in``, and OUT is 1
       where ``scan_out`` gives the complement of its state
   * - ``- lockup INSTANCE MASTER 0 - -``
     - a lockup latch, which passes the bit unchanged and holds no bit of
       the pattern

After L shift edges of its group, the bit shifted in on edge k (k = 0
first) stands in bit L - 1 - k, and bits that would pass bit N - 1 have
left the chain. ``scan_out`` shows bit N - 1 of a chain of N flops before
the first edge of an unload, and the next lower bit after each edge.

7 Views
=======

7.1 Files
---------

``make views PNR_DIR=FOLDER`` writes the files in the following table into
``FOLDER/views`` from the routed database of that layout run. It reads the
layout's files and never makes them, so a copy of a run's final files
serves. The sign-off run and the own checks whose IR results are copied are
named by ``VIEWS_SIGNOFF`` and ``CHECK_DIR``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content and how it is made
   * - ``txe.gds``
     - copy of the merged layout
   * - ``txe.v``
     - copy of the routed netlist, without supplies, for timing
   * - ``txe_pg.v``
     - netlist with VDD and VSS on every instance, taps, fill and decap
       included, for LVS and power analysis, written from the database
   * - ``txe.lef``
     - abstract with the signal pins of section 2.1, a VDD or VSS port at
       each bump (section 2.2) and M1 to M9 blocked over the die
   * - ``txe_ss.lib``, ``txe_tt.lib``, ``txe_ff.lib``
     - func timing model of each corner (section 4.2), marked in its header
       as an estimate
   * - ``txe_ss.spef``, ``txe_tt.spef``, ``txe_ff.spef``
     - parasitics of the routed block. The kit has one RC model, so the
       three hold the same values under a comment that names the corner
   * - ``txe_func.sdc``, ``txe_shift.sdc``, ``txe_capture.sdc``
     - mode constraints as plain SDC, written from the mode's own file after
       the clock tree with the extracted parasitics and all three corners
       loaded. Every port delay names its reference register, chosen
       nearest the mean arrival at SS, TT and FF, and the shift ports carry
       their group's clock
   * - ``txe_scan_chains.txt``
     - scan chain definitions (section 6.3), traced from each scan input
       back through buffers, hold cells and inverters
   * - ``txe_model_timing.txt``
     - the models read back against the block (section 4.2)
   * - ``ir/``
     - IR report lines, table and maps of section 5.2

7.2 Readbacks and checks
------------------------

After the files are written, ``make views`` runs the checks in the
following table and fails where any of them fails. ``make views-bad`` runs
each on its bad case in ``tests/cases/views_*`` and passes only where the
check fails on it by a finding. Each check writes ``verdict pass``,
``miss`` or ``error``, and one that cannot run fails.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Target
     - What is held against what
     - Run 16
     - Bad case
   * - ``views-lef``
     - the abstract, read back alone, against the routed DEF (name, edge,
       order, layer, shape and direction of every pin, supply ports on
       their straps and bumps, M1 to M9 blocked) and against the
       specification's sides, layers and north order
     - fails on the specification only (section 2.1), no difference from
       the layout
     - two north pins swapped
   * - ``views-liberty``
     - each model read alone against the block at its corner, for the same
       minimum period and no port check met in the model and missed in the
       block
     - passes
     - a minimum period of 600 ps
   * - ``views-sdc``
     - no ``source``, ``proc``, loop, ``if`` or ``set`` in the mode files,
       then each file read with the netlist view alone, against the worst
       setup and hold slack of the session that wrote it, at each corner
     - passes, the 18 slacks equal
     - a file with a source line, a procedure and loops, and a func file
       without its setup uncertainty
   * - ``views-scan``
     - the definitions, read as a tester reads them, against the chain file
       of the scan shift simulation (cells, order, groups, inversion), and
       the chain rules of Design Specification, section 5.1
     - passes
     - two flops of chain 3 swapped
   * - ``views-ir``
     - the sign-off run and the own IR check judged this layout, and every
       drop at 1.25 times the load is within 3%
     - passes
     - another layout

On one core ``make views`` took 9.5 minutes on run 16 from an empty views
folder, most of it the sessions of the mode constraints and the timing
models.

8 Open items
============

The design is not yet signed off, and the following are open.

- The north pins of layout run 16 are not in the specified order, and the
  south pins are on M3 where the specification gives M5 (section 2.1).
  ``make views`` fails on this until the pin placement or the specification
  changes.
- The timing models read up to 26.1 ps more input slack than the block at
  SS, and 15.5 ps more hold at FF (section 4.2). A probe on run 16 that
  also derated the parent's clock path to the mean arrival left 9.5 ps at
  SS and 5.5 ps at FF, whose cause was not found.
- ``make signoff`` makes the views before its sign-off run, so on a new
  layout ``views-ir`` fails until that run and the own IR check exist.
- The power and IR figures rest on the typical-only SRAM models and are
  estimates. Capture power is not measured.
- LANES is 2, so the egress gives 800 beats in 1,000 cycles of 256-byte
  segments, below the rate of Interface Specification, section 12 for
  four lanes.
