================================
Rosefish-TXE Integration Notes
================================

Rosefish-TXE (block ``txe``) is the NFS RPC-over-TCP and RPC-over-RDMA
transmit engine of the storage NIC, one per 400G port. It is delivered as one
hardened ASAP7 block, flat, with 24 SRAM macros and about 80,000 placed
cells. Its long north edge abuts the transport engine. These notes give what
chip integration needs to place, connect, time, test and power the block.
Its ports and registers are specified in the Interface Specification, and its
design, floorplan and clocking in the Rosefish-TXE Design Specification. The
design is not yet signed off (section 8).

1 Hand-off views
================

The views below are built by the Makefile from the routed database. Figures
that rest on the typical-only SRAM models (macro timing, power and IR drop)
are estimates in every view.

.. list-table::
   :header-rows: 1
   :widths: 20 54 26

   * - View
     - Content
     - Status
   * - GDS
     - the merged layout of the block
     - built by ``make layout``
   * - LEF abstract
     - outline, pins with their layers, routing obstructions on M1 to M9,
       supply pins on M9
     - built by ``make views``
   * - Liberty
     - timing model at the SS, TT and FF corners, with the clock insertion
       to the port registers
     - built by ``make views``
   * - Netlist
     - Verilog netlist of the routed block, scan included
     - built by ``make layout``
   * - SPEF
     - extracted parasitics of the routed block
     - built by ``make views``
   * - SDC
     - constraints for each mode (func, shift, capture)
     - written for all three modes
   * - Scan chain definitions
     - the 16 chains, their flops in order, the group of each chain and the
       inversion at each flop
     - built by ``make layout``
   * - IR results
     - the sign-off static IR drop per net, and the drop in func and in full
       scan shift with the specification's macro figures
     - built by ``make checks`` (own drop); sign-off drop by its run

1.1 View files
--------------

``make views`` writes the files in the following table into the ``views``
folder of the layout run, from its routed database. Each file is a make target
of its own, and the build stops where a step fails or leaves an empty file.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - File
     - View
     - Content
   * - ``txe.gds``
     - GDS
     - copy of the merged layout
   * - ``txe.v``
     - Netlist
     - copy of the routed netlist
   * - ``txe.lef``
     - LEF abstract
     - outline, signal pins, VDD and VSS on M9, and every layer in use
       blocked over the whole die
   * - ``txe_ss.lib``, ``txe_tt.lib``, ``txe_ff.lib``
     - Liberty
     - func-mode timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
       FF (0.77 V, 0 C)
   * - ``txe_ss.spef``, ``txe_tt.spef``, ``txe_ff.spef``
     - SPEF
     - parasitics extracted from the routed block, one file for each corner
   * - ``txe_func.sdc``, ``txe_shift.sdc``, ``txe_capture.sdc``
     - SDC
     - copies of the mode constraints

The abstract blocks M1 to M9 whole, because the block's wires and supply
straps leave the parent no usable track over it. Each timing model is written
in a router session that loads only its own corner's libraries and SPEF, with
the SRAMs' typical view at every corner. The models are written from the func
constraints with the ``set_driving_cell`` line taken out, so the parent's own
drivers are not counted twice. With ``test_mode`` and ``scan_en`` held low,
the scan ports carry no arcs. The area in the models is the instances' area
(38,346 um2 in run 16), not the die's. The kit has one extraction RC model, so the
three SPEF files hold the same values, and a comment below each header line
names its corner.

The following table gives the models' figures for layout run 16, at a sharp
clock edge and with no load outside the block. The clock-to-output column is
the slowest ``core_clk`` output (``seg_tuser[124]`` at SS, ``seg_tuser[116]``
at TT and FF). The SS minimum period is 6.9 ps inside the 677.9 ps clock.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - ``core_clk`` insertion (ps)
     - Clock to output (ps)
     - ``core_clk`` minimum period (ps)
   * - SS
     - 294.5 to 366.6
     - 619.4
     - 671.0
   * - TT
     - 215.1 to 274.3
     - 456.9
     - 477.8
   * - FF
     - 167.1 to 222.3
     - 366.4
     - 462.8

2 Outline and pins
==================

The core is 344.52 x 172.26 um (2:1), and the die 348.84 x 174.42 um, fixed
from the first placement (Design Specification, section 6.1). The pins sit on three sides, as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 10 64 26

   * - Side
     - Pins
     - Layer
   * - North
     - ``desc_*``, ``pay_*``, ``seg_*``, and ``core_clk`` at the centre
     - M5
   * - East
     - ``rtx_*``, then ``dma_*`` above them, north of the macro row
     - M4
   * - South
     - ``ahb_*``, ``scan_in``, ``scan_out``, ``test_mode``, ``scan_en``,
       ``fabric_clk``, ``scan_clk``, ``core_rst_n``, ``fabric_rst_n``,
       centred
     - M5
   * - West
     - none
     -

The north pin order is given in Design Specification, section 6.3. It is
fixed now, and it is frozen with the pin positions once the first full layout
pass routes, so that the transport engine can be laid out against it.

The block routes signals up to M7 and uses M8 and M9 over its whole area
for its supply. The parent routes no signals over the block.

3 Clocks
========

The parent supplies the clocks in the following table. The three clocks are
asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Frequency
     - Use
   * - ``core_clk``
     - 1.475 GHz
     - Core clock, shared with the transport and DMA engines on the north
       and east interfaces. It is needed in func only.
   * - ``fabric_clk``
     - 500 MHz
     - The AHB-Lite clock. It is needed in func only.
   * - ``scan_clk``
     - 400 MHz
     - The test clock for shift and capture. It may be stopped in func.

The port budgets in section 5 count from the mean clock arrival at the
block's port registers. The Liberty model gives that insertion at each
corner, and the parent balances its own clock to the neighbouring blocks
against it.

4 Resets
========

The parent supplies two active-low resets, ``core_rst_n`` and
``fabric_rst_n``. Each is synchronized inside the block for assertion and
release alike, so either edge may come at any time in func. The parent must
keep these rules:

- Each reset is held low for at least the length given in Interface
  Specification, section 10.1.
- ``fabric_rst_n`` is asserted only together with the AHB-Lite bus reset
  (Interface Specification, section 10.3).
- ``core_rst_n`` is also the reset of the transport and DMA engines on
  ``core_clk``. The parent drives all three from one reset, so that a core
  reset discards the cut segment and every outstanding DMA read on both sides
  (Interface Specification, section 10.2).

In both test modes the synchronizers are bypassed, and the tester drives the
resets in step with ``scan_clk``.

5 Port timing
=============

The following table gives the time that the parent may take outside the
block on each path, for inputs and outputs alike. Every minimum delay is 0,
so the parent may deliver inputs right at the clock edge.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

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

The block is timed with a ``BUFx4_ASAP7_75t_L`` driver on every input and a
load of 4 fF on the stream and request outputs and 10 fF on the others. The
share of each path inside the block is derived in Design Specification, section
9.3.

6 Test
======

The test pins are ``test_mode``, ``scan_en``, ``scan_clk``, ``scan_in[15:0]``
and ``scan_out[15:0]``. The block has full scan in 16 chains, four in each of
four scan groups, and its modes are set by ``test_mode`` and ``scan_en`` as
given in Design Specification, section 4.2. The chain definitions give each
chain's flops, its group and the inversion at every flop, because the scan
flops have only an inverted output.

A test program keeps these rules:

- Before its first load it gives one ``scan_clk`` edge with ``scan_en`` low
  (Interface Specification, section 11).
- In shift each group is clocked once in every four ``scan_clk`` cycles,
  in the order given in Design Specification, section 4.4, so a chain of N
  flops is loaded in 4N cycles.
- Capture pulses every group on the same ``scan_clk`` edge.

7 Power
=======

The block has no supply ring and no supply pins at its edges. VDD and VSS
enter from bumps on M9, on a 50 um grid centred on the die, seven columns by
three rows, with VDD and VSS in a checkerboard and VDD at the centre. Each
bump lands on a 20 um square pad over the block's M9 straps. The parent's bump
array must match these positions.

The block's IR limit is 3% at 1.25 times its heaviest load, which is 2.4% at
the workload's own load. It covers the drop from the pads to the cells. The
drop in the package and the bumps adds to it and is the parent's to budget.
The power budget and the planned drop are given in Design Specification,
section 7. Both are estimates until the first sign-off power run.

8 Not yet delivered
===================

The design is not yet signed off. It is routed to GDS, and the sign-off
command has been run on it in every mode and corner; its open items are
listed with the design. LANES is 2, set by the sizing rule after the
first synthesis (Design Specification, section 1.2), and the LANES register
reports it. With two lanes the block gives 800 egress beats in 1,000 cycles
of 256-byte segments, below the rate of Interface Specification, section 12
for four lanes.
