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

This datasheet describes release 1.0, which is layout run 37 at commit
``54c989e``, with two lanes and the lane overlap. Its views were made by
``make signoff`` from a clean checkout of that commit, and every figure
below comes from that build (its views, sign-off run and own checks) unless
another run is named. The sign-off run and the release run (``signoff run
--release``) of that checkout both end in SIGNOFF PASS. Release 1.0 keeps
the RTL, outline and pin positions of layout run 28 and has a denser power
grid (Design Specification, section 7.1). Figures that rest on the typical-only SRAM models (macro timing, the
minimum period, power and IR drop) are estimates.

Release 1.1 is layout run 48 at commit ``a556127``: the same RTL, outline
and pins, with the payload FIFO row on the top bump row (Design
Specification, section 7.4). The power and IR sections (5.1 and 5.2) and
the last paragraph of section 4.4 give release 1.1's figures; the other
sections still give release 1.0's, and were not redone from release 1.1's
views.

1 Outline and layers
====================

The die is 348.84 x 174.42 um (60,845 um2) around a core of 344.52 x
172.26 um, fixed from the first placement (Design Specification, section
6.1). Signals are routed on M2 to M7 above the cells' M1 pins, and the
supply straps fill M8 and M9 over the whole die. The abstract therefore
blocks M1 to M9 over the die, and the parent routes nothing across the
block. There is no supply ring.

2 Pins
======

2.1 Signal pins
---------------

The signal pins stand on three edges, as the following table gives them.
Positions are pin centres in um along the edge, from the west end of the
north and south edges and from the south end of the east edge. Every
minimum delay outside the block is 0 (section 4).

.. list-table::
   :header-rows: 1
   :widths: 9 49 8 9 14 11

   * - Edge
     - Pins, in order
     - Layer
     - Mean pitch (um)
     - Span (um)
     - Count
   * - North
     - the frozen order of Design Specification, section 6.3, from
       ``desc_valid`` to ``seg_tuser[175]``, with ``core_clk`` at the
       centre of the edge (174.43 um) between ``seg_tdata[20]`` and
       ``seg_tdata[21]``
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

Every bus stands in ascending bit order. The north pins keep the order
that the transport engine expects, and the abstract check finds no pin out
of that order or off the side and layer that the specification gives
(section 7.2). The payload data pins (``pay_tdata``) span 34.560 to
152.832 um from the west edge of the die. The abstract is byte for byte
that of layout run 28, so no pin has moved since that run.

2.2 Supply pins
---------------

VDD and VSS enter from bumps on a 50 um grid centred on the die, seven
columns by three rows, with VDD and VSS in a checkerboard and VDD at the
centre (Design Specification, section 7.1). Each bump feeds the M9 straps
of its net under a 20 um square pad. The abstract gives each bump as one
port made of those strap pieces (17 or 18 straps of 0.48 um), 11 for VDD
and 10 for VSS. The following table gives the net of each bump by its
centre in um. The parent's bump array must match these positions.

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
mean arrival is that of the rising edge at the block's registers, as the
sessions that write the mode constraints measure it with the extracted
parasitics and all three corners loaded. The port delays of the mode
constraints count from a register near this arrival.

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
     - 333.1
     - 248.3
     - 201.2
   * - ``fabric_clk``
     - 2.0 ns
     - func
     - 260.2
     - 193.9
     - 156.7
   * - ``scan_clk``
     - 2.5 ns
     - capture
     - 410.3
     - 304.5
     - 244.9
   * - ``shift_clk0`` to ``3``
     - 10 ns
     - shift
     - 408.5 to 412.0
     - 302.8 to 305.9
     - 243.1 to 246.3

The sessions that write the timing models load one corner each, and they
measure lower func arrivals. They read ``core_clk`` at 325.1, 242.8 and
197.1 ps and ``fabric_clk`` at 231.5, 177.1 and 145.9 ps at SS, TT and FF,
and the model readback of section 4.2 counts the budgets from these. The
difference is open (section 8).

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
``BUFx4_ASAP7_75t_L`` driver on every input. In func the stream and request
outputs carry 4 fF and the other outputs 10 fF, and in the test modes every
output carries 10 fF.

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
SRAMs' typical view at every corner (derated by 10% at SS and FF), from the
func constraints without ``set_driving_cell``. The following table gives
the figures of the models at a sharp clock edge. The insertion is that of
the rising edge, from the model's clock tree arcs. The clock-to-output
column is the slowest ``core_clk`` output at the func load of 4 fF, read
from the model's tables (``seg_tuser[118]`` at SS and TT and
``seg_tuser[112]`` at FF). The minimum periods are estimates.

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
     - 290.8 to 357.4
     - 663.6
     - 854.9
     - 618.0
     - 27.3
   * - TT
     - 216.6 to 270.5
     - 488.4
     - 588.7
     - 457.4
     - 19.2
   * - FF
     - 169.0 to 222.8
     - 460.1
     - 439.2
     - 372.3
     - 15.0

The models carry no arcs for the test ports, the unused inputs
(``pay_tkeep`` and ``ahb_htrans[0]``) and the outputs that the block ties
to a constant (31 bits of ``seg_tuser`` and ``dma_data[93]`` to
``dma_data[95]``).

``make views`` reads each model back alone, applies the budgets of section
4.1 from the mean arrival and the constraints' derates at the top, and
holds it against the block's own timing of the same corner and constraints
(``txe_model_timing.txt`` in the views folder). The minimum periods of
model and block agree to 0.01 ps at all three corners. The last column of
the table above is the largest amount by which the model's port slack
exceeds the block's. The following table gives the worst slack of each
port group where it binds, setup at SS and hold at FF, as the block and
the model give it with the derates.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - SS setup, block (ps)
     - SS setup, model (ps)
     - FF hold, block (ps)
     - FF hold, model (ps)
   * - stream inputs
     - 34.3
     - 61.5
     - 18.4
     - 33.4
   * - stream outputs
     - 51.0
     - 62.0
     - 18.2
     - 24.6
   * - request inputs
     - 27.0
     - 54.2
     - 8.2
     - 23.2
   * - request outputs
     - 67.0
     - 77.9
     - 41.6
     - 29.6
   * - AHB-Lite inputs
     - 443.0
     - 459.9
     - 5.3
     - 15.9
   * - AHB-Lite outputs
     - 433.2
     - 430.9
     - 71.8
     - 70.1

The model's input figures do not change when the readback drops the
derates at the top, and they lie between the block's figures with and
without derates. At the stream inputs at SS the block has 34.3 ps of setup
with derates and 64.4 ps without them, and the model has 61.5 ps in both
readings. A probe on run 16 found that the model folds the block's derates
into its setup and hold arcs but not into its clock-to-output arcs. That
probe was not repeated on run 37. Until this is closed (section 8) the
parent must hold the ports to the block's figures of this table, which
leave 27.0 ps of setup at SS and 8.2 ps of hold at FF at the request
inputs. These sessions time the inputs without their driver, and the
block's final timing leaves less on some of them, down to +12.40 ps on
``desc_valid`` (section 4.4).

4.3 Block timing
----------------

The flow's own final timing has one session for each mode and corner, with
the input drivers of the constraints. The following table gives its worst
slack in ps. No path has negative slack, so every total is 0.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - 12.40
     - 102.17
     - 150.45
     - 19.37
     - 15.94
     - 6.49
   * - shift
     - 1,126.14
     - 1,159.80
     - 1,178.19
     - 7.89
     - 7.16
     - 5.98
   * - capture
     - 93.27
     - 211.42
     - 272.47
     - 6.28
     - 8.28
     - 5.59

The worst func setup path at SS runs from ``desc_valid`` to a clock gate
of the intake (section 4.4). The sign-off run reads +13.8 ps of func setup
at SS on the same path, and +2.4 ps of hold at FF at worst, which is 3.1 ps
below the flow's worst hold (section 8).

4.4 Ports that bind inside the block
------------------------------------

Two inputs reach clock-gate enables as well as registers, and these gates
end the three worst input paths of the block. In func at SS,
``desc_valid`` reaches the word clock gates of the intake's two descriptor
FIFOs (``u_intake.g_fifo[*].u_word_gate.group3.u_icg``, pin ``ENA``), and
``seg_tready`` the egress output gate (``u_egress.u_out_gate.group0.u_icg``).
The port delays count from a reference register near the mean arrival,
while these gates stand on the tree above the gated branches that feed the
registers. The clock therefore reaches them much earlier, and their setup
time of 39 to 53 ps at SS is also longer than a register's.

The following table gives these paths at SS. The gate's clock is the
capture edge at its clock pin with the early derate. The gate's clock, its
setup time and the first slack come from the flow's final timing, and the
second slack from the sign-off run. In the final timing the launch edge
reaches the reference register (``u_locate.g_wb[1].data[29]``) at 361.5 ps
with the late derate, where the mean arrival is 333.1 ps (section 3.1).

.. list-table::
   :header-rows: 1
   :widths: 12 34 12 12 15 15

   * - Input
     - Clock gate
     - Gate clock (ps)
     - Gate setup (ps)
     - Slack, final timing (ps)
     - Slack, sign-off (ps)
   * - ``desc_valid``
     - ``u_intake.g_fifo[0].u_word_gate.group3.u_icg``
     - 194.1
     - 53.2
     - +12.40
     - +13.8
   * - ``desc_valid``
     - ``u_intake.g_fifo[1].u_word_gate.group3.u_icg``
     - 185.6
     - 51.2
     - +14.39
     - +16.3
   * - ``seg_tready``
     - ``u_egress.u_out_gate.group0.u_icg``
     - 158.0
     - 39.4
     - +17.92
     - +23.9

The capture edge thus reaches the intake gates 167 to 176 ps, and the
egress gate 203 ps, before the launch edge reaches the reference register.
These slacks are all that the block keeps with the budgets of section 4.1
spent in full. The parent must meet the 305 ps budget of ``desc_valid``
and the 270 ps budget of ``seg_tready`` exactly as stated, counted from the
mean arrival, and can take no extra margin from the block on these pins.
The timing models give the request and stream inputs 27.2 ps more setup
slack at SS than the block (section 4.2), and the parent must not count on
it here.

Release 1.1 (layout run 48) moves the payload FIFO row and with it the
intake, whose word gates stand 240 um by wire from ``desc_valid``. The two
word gates and the egress skid gate (``u_egress.u_skid_gate.group0.u_icg``,
also enabled from ``seg_tready``) each have a delay cell before their clock
pin, which brings the gate and its registers 25 to 28 ps later at SS
(Design Specification, section 8); the output gate has none. Its sign-off
run reads +31.7 and +31.8 ps on the two word gates, +35.9 ps on the skid
gate and +23.5 ps on the output gate in func at SS, with the launch
reference at ``u_sched.seg_to_end[2]`` (353.6 ps). The budgets and the
parent's duty stay as above.

5 Power and IR drop
===================

5.1 Power
---------

This section and the next give release 1.1, layout run 48 at commit
``a556127``, from ``make signoff`` on a clean checkout of that commit (run
record "Release 1.1, layout run 48"); release 1.0's figures stay in its
run record. The following table gives the power of each mode at TT,
0.70 V. The figures come from the sign-off run and from the own IR check
run after it on the same layout. Every figure is an estimate, because the SRAM models
are typical-only and carry no real access energy. Capture is not among the
cases.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Mode and load
     - Cells (mW)
     - Macros (mW)
     - Source
   * - func, the workload's heavy window, macros as sign-off charges them
     - 50.97
     - 103.84
     - sign-off run
   * - func, 0.2 toggles a cycle, macros at the specification's figures
     - 69.97
     - 36.80
     - own IR check
   * - full scan shift, macros clocked but not accessed
     - 37.99
     - 9.37
     - own IR check

The heavy window comes to 154.8 mW in the sign-off run, and its cell figure
is that total less the macros. Release 1.0 took 152.9 mW (48.98 mW of
cells): the register tree and the repair buffers cost more with the FIFO
row on the bump row (run record "FIFO row on the bump row", section 6.4).
How sign-off charges the macros is given in section 8.

5.2 IR drop
-----------

The limit is a static drop of 3% of the supply per rail at 1.25 times the
heaviest load, which is 16.8 mV at the load itself. The drop covers the path
from the bump pads to the cells, and the package and bumps are the parent's
to budget. The following table gives the worst drop of each rail, as
``views-ir`` copies it into the ``ir`` folder of the views with the report
lines of both runs and a map of each case.

.. list-table::
   :header-rows: 1
   :widths: 30 8 14 16 32

   * - Case
     - Rail
     - Drop (mV)
     - At 1.25 times (%)
     - Source and map
   * - workload heavy window
     - VDD
     - 12.89
     - 2.30
     - sign-off run, ``ir_heavy_vdd.png``
   * - workload heavy window
     - VSS
     - 11.15
     - 1.99
     - sign-off run, ``ir_heavy_vss.png``
   * - full scan shift
     - VDD
     - 2.25
     - 0.40
     - own IR check, ``ir_shift_vdd.png``
   * - full scan shift
     - VSS
     - 2.38
     - 0.43
     - own IR check, ``ir_shift_vss.png``

The worst VDD point of the heavy window lies on the payload FIFO macro
``u_payq.slice[3].u_rf.u_mem`` at (71.5, 137.2) um and the worst VSS
point on ``u_payq.slice[0].u_rf.u_mem`` at (27.1, 137.2) um, where
sign-off reads 1.84 % and 1.59 % of the supply at the load against its
2.4 % (release 1.0: 2.33 % and 1.86 %). With the specification's macro
figures alone the own IR check reads 3.95 mV on VDD and 4.08 mV on VSS in
func (0.71 % and 0.73 % at 1.25 times).

Each map gives the worst drop in every 2 um square, white at 0, yellow at
8.4 mV, red at 16.8 mV and dark red above it, with a blue cross on the
worst point. Squares without a cell pin, such as the south macro row, show
grey.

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
   edges. A load lasts 4 times the longest chain (1,417 flops), which is
   5,668 edges, and shorter chains take leading bits that fall out.
4. Capture is one ``scan_clk`` edge with ``scan_en`` at 0. It clocks every
   group at once and clears the counter, so the next load starts at group 0
   without another clearing edge.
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

The following table gives the 16 chains, as ``txe_scan_chains.txt`` in the
views folder defines them. The inversion is 1 where ``scan_out`` carries the
complement of the bit shifted in.

.. list-table::
   :header-rows: 1
   :widths: 10 16 18 10 18 14 14

   * - Chain
     - Scan input
     - Scan output
     - Group
     - Shift clock
     - Flops
     - Inversion
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 0
     - ``shift_clk0``
     - 1,407
     - 1
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 0
     - ``shift_clk0``
     - 1,408
     - 0
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 0
     - ``shift_clk0``
     - 1,407
     - 1
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 0
     - ``shift_clk0``
     - 1,408
     - 0
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 1
     - ``shift_clk1``
     - 1,393
     - 1
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 1
     - ``shift_clk1``
     - 1,393
     - 1
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 1
     - ``shift_clk1``
     - 1,393
     - 1
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 1
     - ``shift_clk1``
     - 1,393
     - 1
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - 2
     - ``shift_clk2``
     - 1,416
     - 0
   * - 9
     - ``scan_in[9]``
     - ``scan_out[9]``
     - 2
     - ``shift_clk2``
     - 1,416
     - 0
   * - 10
     - ``scan_in[10]``
     - ``scan_out[10]``
     - 2
     - ``shift_clk2``
     - 1,416
     - 0
   * - 11
     - ``scan_in[11]``
     - ``scan_out[11]``
     - 2
     - ``shift_clk2``
     - 1,417
     - 1
   * - 12
     - ``scan_in[12]``
     - ``scan_out[12]``
     - 3
     - ``shift_clk3``
     - 1,396
     - 0
   * - 13
     - ``scan_in[13]``
     - ``scan_out[13]``
     - 3
     - ``shift_clk3``
     - 1,396
     - 0
   * - 14
     - ``scan_in[14]``
     - ``scan_out[14]``
     - 3
     - ``shift_clk3``
     - 1,396
     - 0
   * - 15
     - ``scan_in[15]``
     - ``scan_out[15]``
     - 3
     - ``shift_clk3``
     - 1,397
     - 1

All 22,452 scan flops are in the chains, and every one has its scan enable
reached from ``scan_en``. Chain 15 holds the only lockup latch,
``scan_lockup_15_1058``, between bits 1057 and 1058, where it passes from
the core tree to the fabric tree. The reset synchronizers, the shift-phase
counter, the lockup latch and the SRAM arrays are outside the chains
(Design Specification, section 5.2). The chains, their order and their
inversions are those of layout run 28, and only the clock arrivals of the
definitions file have changed.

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

``make views PNR_DIR=FOLDER`` writes the views into ``FOLDER/views`` from
the routed database of that layout run. It reads the layout's files and
never makes them, so a copy of a run's final files serves. The abstract,
the supply netlist, the parasitics, the models and the mode constraints
are each written by a session of the router that loads the routed
database. The ``work`` folder of the views holds the sessions' logs, the
block's own figures and the result of each check.
The following table gives the views with their sizes in the build of
``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - File
     - Size (bytes)
     - Content and how it is made
   * - ``txe.gds``
     - 187,040,054
     - copy of the merged layout. The SRAM macros stand in it as their
       LEF outlines, because the kit has no layout for them
   * - ``txe.v``
     - 28,321,567
     - copy of the routed netlist, without supplies, for timing
   * - ``txe_pg.v``
     - 40,575,139
     - netlist with VDD and VSS on every instance, taps, fill and decap
       included, for LVS and power analysis, written from the database
   * - ``txe.lef``
     - 297,066
     - abstract with the signal pins of section 2.1, one VDD or VSS port at
       each bump made of the M9 strap pieces under its pad (section 2.2),
       and every layer in use blocked over the die
   * - ``txe_ss.lib``
     - 4,400,422
     - func timing model of SS (section 4.2), marked in its header as an
       estimate. One session per corner writes it from that corner's
       parasitics and the func constraints without ``set_driving_cell``,
       and writes the block's own figures beside it for the readback
   * - ``txe_tt.lib``
     - 4,349,614
     - func timing model of TT, made as the SS model
   * - ``txe_ff.lib``
     - 4,308,212
     - func timing model of FF, made as the SS model
   * - ``txe_ss.spef``
     - 196,041,110
     - parasitics of the routed block, extracted with the kit's only RC
       model. The three files hold the same values under a comment that
       names the corner
   * - ``txe_tt.spef``
     - 196,041,205
     - parasitics, as ``txe_ss.spef``
   * - ``txe_ff.spef``
     - 196,041,300
     - parasitics, as ``txe_ss.spef``
   * - ``txe_func.sdc``
     - 790,048
     - func constraints as plain SDC. A session with all three corners
       and the extracted parasitics reads the mode's own file after the
       clock tree and writes it out, so every port delay names its
       reference register, chosen nearest the mean arrival at SS, TT and
       FF, and loops are unrolled
   * - ``txe_shift.sdc``
     - 888,705
     - shift constraints, made as the func file. The shift ports carry
       their group's clock
   * - ``txe_capture.sdc``
     - 801,570
     - capture constraints, made as the func file
   * - ``txe_scan_chains.txt``
     - 1,632,557
     - scan chain definitions (section 6.3). A session traces the scan
       input, enable and clock of every scan cell, lockup latch and output
       gate back through buffers, hold cells and inverters, and a script
       builds the chains from those links with the clock arrivals of the
       shift and capture sessions
   * - ``txe_model_timing.txt``
     - 7,046
     - the models read back against the block (section 4.2)
   * - ``ir/``
     - 52 kB
     - IR report lines, table and maps of section 5.2, copied by
       ``views-ir`` at the end of ``make signoff``

7.2 Readbacks and checks
------------------------

After the files are written, ``make views`` runs the first four checks in
the following table and fails where any of them fails. ``make signoff``
runs ``views-ir`` last, after the sign-off run and the own checks whose
IR results it copies (named by ``VIEWS_SIGNOFF`` and ``CHECK_DIR``). Each
check writes ``verdict pass``, ``miss`` or ``error``, and one that cannot
run fails. ``make views-bad`` runs the first four on their bad cases in
``tests/cases/views_*`` and passes only where each fails on its case by a
finding, and ``make views-ir-bad`` does the same for ``views-ir``. The bad
cases are not part of ``make signoff`` and were not run on the views of
release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Target
     - What is held against what
     - Release 1.0
     - Bad case
   * - ``views-lef``
     - the abstract, read back alone, against the routed DEF (name, edge,
       order, layer, shape and direction of every pin, supply ports on
       their straps and bumps, M1 to M9 blocked) and against the
       specification's sides, layers and north order
     - passes, with no difference from the layout or the specification
     - two north pins swapped
   * - ``views-liberty``
     - each model read alone against the block at its corner, for the same
       minimum period and no port check met in the model and missed in the
       block
     - passes, with the model up to 27.3 ps over the block (section 4.2)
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
     - passes, 22,452 flops and no chain differing
     - two flops of chain 3 swapped
   * - ``views-ir``
     - the sign-off run and the own IR check judged this layout, and every
       drop at 1.25 times the load is within 3%
     - passes, heavy-window VDD 2.91 % against 3 %
     - another layout

8 Open items
============

Release 1.0 passes sign-off (SIGNOFF PASS, 29 checks pass and five do not
apply), and every own check and every view check passes. The items below
are its thinnest margins and the questions still open.

- The static VDD drop of the heavy window is 2.33 % (16.28 mV) in the
  sign-off run against its 2.4 % (16.8 mV), 0.5 mV inside the limit, at
  the payload FIFO macro ``u_payq.slice[2].u_rf.u_mem``. ``views-ir`` reads
  2.91 % at 1.25 times the load against 3 % (section 5.2). The power and IR
  figures rest on the typical-only SRAM models and are estimates, and
  capture power is not measured.
- The sign-off IR check charges each SRAM both its Liberty power and the
  specification's per-macro figure (each payload FIFO register file 7.8 to
  7.9 mW from Liberty plus 0.8 mW in the heavy window), while the own IR
  check takes the specification's figures alone.
- Sign-off reads +2.4 ps of hold at FF, in func and in capture, from
  ``lane[0].u_lane.out_meta[109]`` to ``u_egress.skid_meta[109]``.
- The flow's final timing reads +5.59 ps of hold at worst (capture at FF),
  3.1 ps more than sign-off. The path that sign-off names is not among the
  ten ``core_clk`` hold paths that the flow's func report at FF lists, the
  last of which has +9.17 ps. The difference has not been traced.
- ``seg_tready`` meets an inverter first (``INVx8``), which setup repair at
  placement left in place of its port buffer, and sign-off counts the port
  as buffered. The flow does not force a buffer or inverter at this pin, so
  another layout may leave it driving logic directly, as run 28 did. The
  SS model gives the pin 4.8 fF, where the median input has 1.2 fF.
- The timing models read up to 27.3 ps more port slack than the block at
  SS, 19.2 ps at TT and 15.0 ps at FF (section 4.2). ``views-liberty``
  passes because it fails only where the model meets a check that the
  block misses, so it does not catch this margin. The parent must use the
  block's figures, and on ``desc_valid`` and ``seg_tready`` the budgets
  exactly (section 4.4).
- The func clock arrivals that the mode constraint sessions measure with
  three corners loaded exceed those of the model sessions, which load one
  corner, by 8.0 ps for ``core_clk`` and 28.6 ps for ``fabric_clk`` at SS
  (section 3.1). The cause has not been looked into.
- The bad cases of the view checks were not run on the views of release
  1.0, because ``make signoff`` does not run them (section 7.2).
