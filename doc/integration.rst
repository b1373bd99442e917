=================================
Discovery-LCE integration notes
=================================

lce reaches the chip as one flat hard macro on ASAP7. Latents come in on the west edge and coded bytes leave on the east edge. The clock, both resets, the AXI4-Lite port, cfg_phase and the scan ports are on the south edge, with clk_core at the southwest corner where the camera subsystem's clock spine ends. Inside the block, signals use M1 to M7, and M8 and M9 carry its power grid, whose M9 straps are the supply pins.

Every figure of the layout and its timing in these notes is from run release-1, the clean rebuild of release 1.0 at commit 8af49e1, whose sign-off run with the release bars gave ``SIGNOFF PASS lce: 30 passed`` (runs/release_1.rst). Figures that rest on the SRAMs' typical-only Liberty views are estimates and are marked so. The behaviour at the ports is specified in *Discovery-LCE interface*. These notes add what the chip needs to place, supply, clock and time the block.

Outline and pins
================

In run release-1 the die is 313.2 um east to west by 125.28 um north to south (39,237.7 um2, aspect 2.500:1), with its origin at the southwest corner. The core runs from (2.16, 2.43) to (311.04, 123.12) um, and the nine SRAMs stand along its north edge. The pin sides assume that the block is placed upright (R0), with the hyperprior engine to the west and the bitstream DMA to the east.

Every signal pin is a shape 0.024 um wide that reaches 0.192 um into the die, on M4 on the west and east edges and on M5 on the south edge. The pins sit on the kit's M4 and M5 tracks counted from the die origin (0.012 um plus multiples of 0.048 um). With the chip's tracks laid out the same way from its own origin, the block's origin must go on a multiple of 0.048 um in x and in y to keep the pins on track. The north edge has no pins.

.. list-table:: Pin centres in run release-1, along the edge from the west corner (south edge) or from the south corner (west and east edges)
   :header-rows: 1
   :widths: 28 14 12 12 34

   * - Ports
     - Edge, layer
     - From (um)
     - To (um)
     - Order from the start
   * - clk_core
     - south, M5
     - 3.516
     -
     -
   * - rst_core_n, rst_cfg_n
     - south, M5
     - 4.524
     - 5.484
     - rst_core_n first
   * - s_axil_aw*
     - south, M5
     - 8.652
     - 26.172
     - awaddr[0] to [11], awready, awvalid
   * - s_axil_w*
     - south, M5
     - 27.516
     - 71.916
     - wdata[0] to [31], wready, wvalid
   * - s_axil_b*
     - south, M5
     - 73.260
     - 77.292
     - bready, bresp[0] and [1], bvalid
   * - s_axil_ar*
     - south, M5
     - 78.636
     - 96.156
     - araddr[0] to [11], arready, arvalid
   * - s_axil_r*
     - south, M5
     - 97.500
     - 144.588
     - rdata[0] to [31], rready, rresp[0] and [1], rvalid
   * - cfg_phase
     - south, M5
     - 145.932
     -
     -
   * - scan_*
     - south, M5
     - 168.684
     - 307.116
     - scan_en, scan_mode, scan_in[0] to [15], scan_out[0] to [15]
   * - s_axis_*
     - west, M4
     - 4.428
     - 120.828
     - tvalid, tlast, tready, tdata[0] to [127]
   * - m_axis_*
     - east, M4
     - 4.524
     - 78.588
     - tvalid, tlast, tready, tdest[0] to [3], tdata[0] to [63]

The AXI4-Lite pins are 1.344 um apart, the latent stream's about 0.9 um, the byte stream's 1.056 um and the scan pins about 4.2 um. The byte stream stops below the output FIFO, which stands in the northeast corner. The positions are read from the final DEF, and flow/pins.tcl places them.

Supply pins and the chip's grid
===============================

The block's grid runs from rails on M1 and M2 up to straps on M5 to M9 (flow/pdn.tcl). Straps come in pairs, with the VDD strap just east (M5, M7, M9) or north (M6, M8) of its VSS strap.

.. list-table:: The block's power grid
   :header-rows: 1
   :widths: 12 16 14 14 44

   * - Layer
     - Runs
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - east to west
     - 0.018
     - 0.54
     - rails on the rows
   * - M5
     - north to south
     - 0.12
     - 5.4
     - straps, and over each SRAM at a 2.7 um pitch to its M4 supply rails
   * - M6
     - east to west
     - 0.288
     - 5.4
     - straps
   * - M7
     - north to south
     - 0.544
     - 10.8
     - straps
   * - M8
     - east to west
     - 1.6
     - 21.6
     - six straps of each net across the core
   * - M9
     - north to south
     - 1.6
     - 21.6
     - 15 straps of each net, the VDD and VSS pins

In the final database of run release-1 the VDD and VSS pins are the M9 straps, and the abstract shows the M8 straps as pin shapes too. The VSS straps on M9 are centred at x = 6.16 + 21.6k um and the VDD straps at x = 8.56 + 21.6k um (k = 0 to 14). Each runs from y = 2.421 to 123.129 um, so it ends 2.2 to 2.4 um short of the north and south die edges. The M8 straps lie at y = 6.43 + 21.6k um (VSS) and 8.83 + 21.6k um (VDD), k = 0 to 5. The two straps of a pair are 0.8 um apart, and the gap between neighbouring pairs is 17.6 um on both layers.

The chip's grid must meet these rules:

- Every one of the 15 VDD and 15 VSS straps is connected. The block's IR drop below was computed with each of them held at the supply, so a strap left open raises it.
- The chip places nothing on M1 to M7 over the block. The abstract obstructs these layers.
- Over the block the chip may use M8 and M9, clear of the block's straps by the kit's spacing, except for a strap that lies exactly on a block's M9 strap of the same net.
- M8 to M9 via arrays use a cut pitch of 0.114 um, because the kit's stock array breaks the cut spacing rules. The block's own grid needed the same.

Two arrangements fit. The chip's M9 straps can continue the block's straps (same x, same 1.6 um width) across the die margin and be picked up by the chip's M8 outside the block. Or the chip's M8 straps can cross the block in the 17.6 um gaps and drop vias onto the M9 straps of their net. Neither arrangement has been built with the block in place, so the chip's DRC and IR analysis are their first check.

Static IR drop
==============

Sign-off computes the static drop of each rail at the power of the bench's workload, at TT and 0.70 V, with every M9 pin held at the supply. In run release-1 the block drew 77.4 mW, about 110 mA on each rail. Of that, 60.5 mW is the nine SRAMs, counted as their Liberty power plus 3 mW per 256x64 and 5 mW per 256x128, so the power and the drops below are estimates.

.. list-table:: Static drop in run release-1 (estimate)
   :header-rows: 1
   :widths: 10 16 16 30 28

   * - Rail
     - Worst drop
     - Of 0.70 V
     - Where
     - Left of the 2% (14 mV)
   * - VDD
     - 5.77 mV
     - 0.82%
     - lane 1's latent buffer SRAM, (104.75, 102.29) um
     - 8.23 mV, 1.18%
   * - VSS
     - 5.93 mV
     - 0.85%
     - lane 3's latent buffer SRAM, (210.59, 101.90) um
     - 8.07 mV, 1.15%

The drops of the levels add, so the chip's grid, from its supply to the block's M9 pins, may drop at most 8.0 mV (1.15%) on VSS and 8.2 mV (1.18%) on VDD while the block runs its workload. Dynamic drop and current density were not analysed.

Clocks
======

The chip supplies one clock. clk_core enters at its pin on the south edge, 3.5 um from the southwest corner, and drives only the tree's root buffer (BUFx24, SLVT) beside the pin. From there the trunk runs east along the south band on M6 and M7. clk_cfg is made inside the block from clk_core (*Discovery-LCE specification*, Clocks).

We measure the insertion delay with the project's own check (scripts/clock_report.tcl) on the final database, with the functional SDC and sign-off's parasitics of each corner. The insertion delay is the latest arrival of the rising edge at every register, with the SDC's 5% late derate, counted from the edge at the input of the BUFx2 that the SDC puts on the pin (in run release-1, 8.7 ps of the SS figure is that driver). The counts are 12,798 registers on clk_core and 144 on clk_cfg. The SRAM clock pins are fed two or three stages ahead of the registers on purpose and are not counted in this table; their arrivals follow it.

.. list-table:: Insertion delay and skew in run release-1 (ps)
   :header-rows: 1
   :widths: 10 12 12 12 12 12 12 12 12

   * - Corner
     - clk_core latest
     - mean
     - earliest
     - skew
     - clk_cfg latest
     - mean
     - earliest
     - skew
   * - SS
     - 344.0
     - 304.8
     - 282.2
     - 61.8
     - 323.8
     - 309.8
     - 302.6
     - 21.1
   * - TT
     - 275.3
     - 243.8
     - 227.9
     - 47.3
     - 247.1
     - 237.8
     - 232.4
     - 14.7
   * - FF
     - 242.2
     - 210.6
     - 197.7
     - 44.4
     - 203.9
     - 197.6
     - 192.6
     - 11.3

The limits are 350 ps on clk_core and 420 ps on clk_cfg, with 80 ps of skew in each, at every corner. For balancing the chip's tree, the arrival that matters at the ports is sign-off's mean arrival, which the port budgets count from. It lies midway between the early and late arrival and is averaged over the clock's registers. In run release-1 it is 283.4, 227.1 and 196.5 ps for clk_core and 286.9, 220.9 and 184.1 ps for clk_cfg, at SS, TT and FF. The registers on port paths lie within 31.0 ps of it on clk_core (limit 50 ps) and within 7.4 ps on clk_cfg (limit 100 ps), both at SS, their worst corner.

Each SRAM takes its clock from a buffer of its own, fed from its lane's column of the tree or, for the output FIFO, from a tap, two or three stages ahead of the registers around it. That meets the hold of the SRAM inputs (about 50 ps in the SRAMs' views) and gives the read path its long clock-to-output. The chip's timing sees them only through the models' arcs. Counted with the registers, they take clk_core's skew over the 80 ps limit, which stands open in signoff/pending:

.. list-table:: SRAM clock-pin arrivals and clk_core skew over all sinks in run abort-2 (ps)
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Corner
     - Lane 0 CDF, buffer
     - Lane 1 CDF, buffer
     - Lane 2 CDF, buffer
     - Lane 3 CDF, buffer; FIFO
     - Skew: registers / all sinks
   * - SS
     - 194.4, 194.6
     - 203.3, 203.9
     - 223.2, 223.6
     - 210.9, 211.1; 230.1
     - 71.2 / 148.5
   * - TT
     - 159.3, 159.4
     - 168.2, 168.8
     - 186.5, 186.9
     - 175.5, 175.7; 189.4
     - 46.4 / 107.9
   * - FF
     - 140.6, 140.8
     - 149.7, 150.2
     - 167.3, 167.7
     - 156.8, 157.0; 167.6
     - 36.6 / 85.5

In run abort-2 the registers of clk_core arrive at 271.7 to 342.9 ps at SS, 220.7 to 267.1 at TT and 189.6 to 226.1 at FF (runs/abort_2_clock.txt).

Speed grades
============

The block is signed off at two grades from one layout (*Discovery-LCE specification*, Clocks). The 1.1 GHz
grade runs clk_core at 909 ps and clk_cfg at 1,818 ps (550 MHz), with the same divider, so cfg_phase
still marks every other clk_core cycle and the AXI4-Lite master keeps its two-cycle multicycle. The port
budgets below are the same in picoseconds at both grades, so the block's own slack on every clk_core port
is 91 ps smaller at 1.1 GHz. Insertion delay and hold do not depend on the period.

The figures of this section are from run 1g1-c (commit 0cfadbe, runs/grade_1g1.rst), both grades timed
on its one final database with sign-off's extraction of each corner. Figures through the SRAMs rest on
their typical-only views and are estimates.

.. list-table:: Worst slack of run 1g1-c by grade, sign-off (ps)
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Grade
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold FF
   * - 1.0 GHz (lce)
     - +100.6
     - +177.2
     - +214.2
     - +1.6
   * - 1.1 GHz (lce-1g1)
     - +9.6
     - +86.2
     - +123.2
     - +1.6

The block's own slack against the port budgets of the next section, at each grade (``scripts/slack_survey.tcl``
on the final database; hold is the same at both grades):

.. list-table:: Port-group slack of run 1g1-c by grade (ps)
   :header-rows: 1
   :widths: 34 20 20 16

   * - Ports
     - Setup SS, 1.0 GHz
     - Setup SS, 1.1 GHz
     - Hold FF
   * - s_axis_tdata, s_axis_tvalid, s_axis_tlast
     - +100.0
     - +9.0
     - +10.1
   * - s_axis_tready
     - +126.2
     - +35.2
     - +127.2
   * - m_axis_tdata, m_axis_tdest, m_axis_tvalid, m_axis_tlast
     - +110.0
     - +19.0
     - +56.9
   * - m_axis_tready
     - +102.4
     - +11.4
     - +40.3
   * - cfg_phase
     - +264.6
     - +173.6
     - +77.8
   * - scan_in, scan_out
     - +206.6, +286.4
     - +115.6, +195.4
     - +22.2, +47.2
   * - AXI4-Lite inputs, outputs (clk_cfg at 500 and 550 MHz)
     - +344.5, +632.4
     - +162.5, +450.4
     - +6.6, +48.4

.. list-table:: Insertion delay and skew of run 1g1-c, both grades (ps)
   :header-rows: 1
   :widths: 20 20 20 20

   * - Clock
     - SS
     - TT
     - FF
   * - clk_core (13,062 registers)
     - 335.8 / 59.3
     - 273.6 / 49.9
     - 242.5 / 48.0
   * - clk_cfg (144 registers)
     - 321.3 / 27.8
     - 246.4 / 20.0
     - 205.1 / 16.0

.. list-table:: Loop-path slack of run 1g1-c, worst over lanes and coders (ps)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Group
     - 1.0 GHz SS
     - 1.0 GHz TT
     - 1.0 GHz FF
     - 1.1 GHz SS
     - 1.1 GHz TT
     - 1.1 GHz FF
   * - Quantizer loop (4)
     - +107.0
     - +361.1
     - +501.9
     - +16.0
     - +270.1
     - +410.9
   * - Coder cycle 1 (8)
     - +107.2
     - +360.9
     - +491.1
     - +16.2
     - +269.9
     - +400.1
   * - Coder cycle 2 (8)
     - +116.8
     - +379.0
     - +523.7
     - +25.8
     - +288.0
     - +432.7

At the bench's workload (TT), run 1g1-c drew 78.29 mW at 1.0 GHz and 82.44 mW at 1.1 GHz (estimates, since
the SRAMs' share rests on their Liberty power and the specification's figures). The static drop at the
1.1 GHz workload's power, which bounds both grades, was 0.90% on VDD (6.28 mV) and 0.93% on VSS (6.53 mV),
against 0.83% and 0.86% at 1.0 GHz. The other tables of these notes are run release-1's, from release 1.0.

Port timing
===========

Every budget counts from the mean clock arrival above, in the functional SDC (flow/constraints/lce_func.sdc). The table gives the part of the period that belongs to the chip. For example, if the chip brings the clock to the pin 283.4 ps (run release-1, SS) ahead of its own registers, a register of the chip that launches s_axis_tdata has 400 ps from its clock edge to the pins. Every minimum delay is 0, so the chip's side may change right at the mean arrival. The SDC drives every input, the clock included, with a BUFx2_ASAP7_75t_L and loads every output with 10 fF. The last two columns give the block's own worst slack against these budgets.

.. list-table:: Port budgets, with the block's slack in run release-1
   :header-rows: 1
   :widths: 22 30 10 16 11 11

   * - Interface
     - Ports
     - Clock
     - Chip's part
     - Setup, SS (ps)
     - Hold, FF (ps)
   * - Latent stream in
     - s_axis_tdata, s_axis_tvalid, s_axis_tlast
     - clk_core
     - input 400 ps (40%)
     - +41.2
     - +6.7
   * - Latent stream ready
     - s_axis_tready
     - clk_core
     - output 400 ps (40%)
     - +32.7
     - +116.6
   * - Byte stream out
     - m_axis_tdata, m_axis_tdest, m_axis_tvalid, m_axis_tlast
     - clk_core
     - output 500 ps (50%)
     - +21.7
     - +51.7
   * - Byte stream ready
     - m_axis_tready
     - clk_core
     - input 500 ps (50%)
     - +55.4
     - +16.0
   * - AXI4-Lite in
     - s_axil_awaddr, awvalid, wdata, wvalid, bready, araddr, arvalid, rready
     - clk_cfg
     - input 1,100 ps (55% of 2.0 ns)
     - +355.9
     - +15.7
   * - AXI4-Lite out
     - s_axil_awready, wready, bresp, bvalid, arready, rdata, rresp, rvalid
     - clk_cfg
     - output 1,100 ps (55%)
     - +613.1
     - +51.7
   * - Phase
     - cfg_phase
     - clk_core
     - output 500 ps (50%)
     - +252.4
     - +90.1
   * - Scan data
     - scan_in
     - clk_core
     - input 500 ps (50%)
     - +217.3
     - +13.9
   * - Scan data
     - scan_out
     - clk_core
     - output 500 ps (50%)
     - +18.3
     - +72.5
   * - Resets
     - rst_core_n, rst_cfg_n
     - none
     - none, asynchronous (the block bounds its own wire to the first synchronizer stage to 1,000 ps)
     - +804.4
     -

The scan data ports carry nothing in the functional mode, and their budget only keeps those paths timed. In the shift mode (flow/constraints/lce_shift.sdc, 10 ns) every port has 4.0 ns (40%) each way, the reset pins included, because they act directly there.

Configuration port and cfg_phase
================================

The AXI4-Lite port runs on clk_cfg, whose rising edges are every other rising edge of clk_core. cfg_phase is a clk_core output that is high in the clk_core cycle that ends on a clk_cfg rising edge. The SoC's master therefore runs on clk_core and uses cfg_phase as its enable. It samples the port's outputs, and changes its own, only on a clk_core edge that ends a cycle with cfg_phase high, and it holds everything through the clk_core edge between.

.. list-table:: cfg_phase over four clk_core cycles
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - clk_core cycle
     - n
     - n + 1
     - n + 2
     - n + 3
   * - cfg_phase
     - 1
     - 0
     - 1
     - 0
   * - Edge at the end of the cycle
     - clk_cfg rises
     - clk_core only
     - clk_cfg rises
     - clk_core only
   * - Master samples and drives
     - yes
     - no
     - yes
     - no

A path between the master and the port therefore has two clk_core periods, and the chip's SDC gives the master's paths to and from s_axil_* a multicycle of two clk_core cycles for setup, with hold on the launch edge (``set_multicycle_path -setup 2`` and ``-hold 1``). The reason is the cfg_phase enable at both ends. The block's own budget of 1,100 ps outside is of the 2.0 ns clk_cfg period.

A core reset alone leaves cfg_phase running. While rst_cfg_n holds the divider, cfg_phase is low and clk_cfg stops, and the port stays closed until its reset ends (see Resets).

Bitstream rules for the DMA
===========================

The DMA tells the eight substreams and the trailers apart by m_axis_tdest. The field layout is in *Discovery-LCE specification*, Bitstream, and the rules that the DMA must follow are these:

- A word on TDEST 0 to 7 belongs to that substream. Every word is full, first byte in bits 7:0. The last word of each substream in a group is padded with zero bytes, and there is no TKEEP.
- A group ends with two words on TDEST 8, the second with m_axis_tlast. The trailer is the last two TDEST 8 words that end at a TLAST. The DMA must discard any earlier TDEST 8 word since the previous TLAST, which can only be the first word of a trailer cut by a core reset.
- The trailer gives each substream's byte count before padding (12 bits each), so a substream has ceil(count / 8) words in the group.
- Words of one substream leave in order. Words of different substreams of a group may interleave in any order, and no word of a group leaves before the previous group's second trailer word.
- Group sequence numbers count up by one per group and wrap at 2^16. A trailer with the abort bit set (an abort pair) follows a core reset alone that finds an accepted group unfinished, the input unit inside a frame or an abort pair due and not yet taken. Its sequence number is that of the first unfinished group, or the next number when none is unfinished, and every other field is zero. The DMA then drops the partial data of that frame. The next group carries the next number that the input unit assigns, so a gap in the numbers is legal right after an abort pair and nowhere else.
- At a core reset m_axis_tvalid can fall without a transfer, from the second clk_core edge after rst_core_n falls. This is the block's one exception to the AXI4-Stream rules, and a protocol checker on the link to the DMA must allow it.

Resets
======

Both reset pins are active low and asynchronous to clk_core. Each passes a two-flop synchronizer on clk_core for its assertion as well as its release, so clk_core must run while a reset is held. The minimum length below covers the synchronizer and one full cycle of reset in every flop behind it. In scan_mode the synchronizers are bypassed and the pins act directly.

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 14 40 30

   * - Reset
     - Minimum low time
     - Clears
     - Ports
   * - rst_core_n alone
     - 4 clk_core cycles
     - The datapath: the input unit's skid buffer and queues, the latent buffers' pointers, the lanes, the coders, the packer's assemblers and output FIFO, and the rate controller. Groups in flight are dropped, and a word offered on m_axis is withdrawn.
     - s_axis_tready is low while the reset is held and for up to 4 cycles after the pin rises. m_axis_tvalid is low from the second clk_core edge after the pin falls.
   * - rst_cfg_n alone
     - 4 clk_core cycles
     - The configuration registers, which return to their reset values with ENABLE low, and the AXI4-Lite slave. clk_cfg and cfg_phase stop while the reset is held. The datapath finishes its open group and then stops.
     - The AXI4-Lite port takes no transfer from the fourth clk_core edge after the pin falls and opens at most 10 clk_core cycles after it rises.
   * - Both together
     - 4 clk_core cycles
     - Both of the above, and also the input unit's inside-frame flag and both group sequence counts. No abort pair follows, so the DMA must be reset with the block.
     - As for each alone.

The theta table and the CDF tables keep their contents through either reset, so a core reset needs no reload. After a core reset alone that cut a frame, the input unit takes and drops beats up to and including the next s_axis_tlast, and the packer's first output is the abort pair.

Scan
====

The block has 16 scan chains, scan_in[i] to scan_out[i], stitched after the clock tree. In functional operation scan_en and scan_mode must be held low, which the functional timing assumes. In test mode scan_mode is high throughout, which bypasses the reset synchronizers. scan_en high shifts and opens every clock gate, so clk_cfg then follows clk_core edge for edge, and scan_en low captures. Shift runs at up to 100 MHz (flow/constraints/lce_shift.sdc).

The kit's scan flop has only an inverted output, so every register inverts the data, and a chain of odd length inverts from scan_in to scan_out. The four synchronizer flops are on no chain. The chain list is written by the flow to build/lce/4_scan_chains.txt.

.. list-table:: Chains in run release-1
   :header-rows: 1
   :widths: 20 20 30 30

   * - Chain
     - Clock
     - Registers
     - scan_out against scan_in
   * - 0
     - clk_cfg
     - 144
     - not inverted
   * - 1
     - clk_core
     - 852
     - not inverted
   * - 2 to 15
     - clk_core
     - 853 each
     - inverted

The longest chain takes 853 shift cycles to load. In run release-1 the project's own check (scripts/scan_shift.sh) shifted all 16 chains of the final netlist in 1,109 cycles of a 10 ns clock without a wrong bit. Capture was not simulated, and the project generates no test patterns.

Loop-path slack
===============

The quantizer loop of each lane and the two-cycle state update of each coder are the paths that the clock's arrival from one corner bears on most. The project's own check (scripts/loop_slack.tcl) times them on the final database with sign-off's parasitics of each corner. The quantizer loop ends on the lane's q register, the first coder cycle ends on the carry-save registers of the two products, and the second starts from them. No loop passes through an SRAM.

.. list-table:: Worst slack in run release-1, lowest to highest over the lanes and coders (ps)
   :header-rows: 1
   :widths: 28 12 12 12 12 12

   * - Group
     - Setup, SS
     - Setup, TT
     - Setup, FF
     - Hold, SS
     - Hold, FF
   * - Quantizer loop (4)
     - +127.0 to +164.8
     - +382.9 to +406.1
     - +520.8 to +537.9
     - +72.3 to +96.1
     - +27.6 to +45.4
   * - Coder update, cycle 1 (8)
     - +9.6 to +54.9
     - +263.9 to +299.7
     - +389.2 to +447.8
     - +40.6 to +60.2
     - +15.1 to +25.6
   * - Coder update, cycle 2 (8)
     - +38.8 to +85.0
     - +313.7 to +352.6
     - +465.5 to +500.8
     - +50.6 to +97.6
     - +16.1 to +49.1

Every path and register of each group is in runs/release_1_loop_slack.txt. Hold at TT is not part of this check.

What rests on the SRAM views
============================

The kit's SRAM views are typical only, and sign-off reads them at every corner with a 10% derate on their cell delays. Two kinds of figure are therefore estimates:

- The timing of every path that starts or ends at an SRAM pin. In run release-1 the smallest margin at an SRAM pin is the hold of lane 2's CDF SRAM write data at FF (+9.5 ps), and the smallest setup margin is +257.0 ps, into the output FIFO's address at SS.
- The block's power and IR drop, because 60.5 mW of its 77.4 mW in run release-1 is the SRAMs.

Sign-off's worst setup (+9.6 ps at SS) and hold (+1.9 ps at FF) in run release-1 are on register paths of lane 1 that touch no SRAM that touch no SRAM, and so are the loop paths above. A one-off timing query of run closure-1's final database in the functional mode, which is not among the project's checks, found no path between a port and an SRAM pin, so the port budgets and the ports' arcs in the Liberty models do not rest on the SRAM views either.

The kit has no layout for the SRAMs either, so lce.gds holds them as empty cells (fakeram_256x64 and fakeram_256x128), and the chip's GDS inherits that gap.

lce in the chip's sign-off
==========================

At the chip level lce is a hardened block for the sign-off command. Its RTL stays in the chip's design files, instantiated without a parameter override (LANES is 4), and its macro entry names lce.lef, lce.gds and the Liberty models. The two SRAM masters need macro entries at the chip level too. The chip's check of levels needs this block's sign-off run to say PASS on the same GDS and RTL. The chip is timed by the block's Liberty models as given, so its slack leaves out the paths inside lce, and its clock figures count only its own registers. A flat timing run of the two levels together is for the chip's own scripts, with the block's final netlist and its SPEF read under the instance's path.

Hand-off views
==============

``make views`` writes the views into build/lce/views/ from the final database (build/lce/6_final.odb) and sign-off's own extraction of it (``signoff run --only parasitics``). ``make signoff`` builds them before its sign-off run. The LEF and the four Liberty models are also committed under views/ as generated files, and the sign-off run compares the committed files with the ones just built.

.. list-table:: Views
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents and source
   * - lce.gds
     - The finishing stage's stream, with the filler and decap cells. The SRAMs are empty cells.
   * - lce.lef
     - The abstract: the outline, the signal pins on the floorplan's sides and layers, M1 to M7 obstructed over the whole block except a 0.048 um clearance round each pin, and the VDD and VSS pins on the M8 and M9 straps.
   * - lce.v
     - The netlist for simulation, without filler, tap and decap cells. It needs the kit's cell models and the project's models of the SRAMs and clock gates in sim/.
   * - lce_pg.v
     - The netlist with supply pins and every cell, for the chip's LVS.
   * - lce_ss.lib, lce_ff.lib
     - Timing models by write_timing_model, each written in a session with that corner alone loaded and sign-off's SPEF read. Their output arcs carry the longest path from clk_core. The chip reads them for setup (``read_liberty -max``).
   * - lce_ss_min.lib, lce_ff_min.lib
     - The same models with each output arc replaced by the shortest path from clk_core, measured on the block at each load of the table. The chip reads them for hold (``read_liberty -min``). Without them the hold of a path from an output would be read on its longest path, up to 290 ps late at SS on s_axis_tready in the block of run closure-1c.
   * - lce_ss.spef, lce_tt.spef, lce_ff.spef
     - The parasitics of sign-off's extraction.
   * - lce_func.sdc, lce_shift.sdc
     - The block's SDC of each mode as write_sdc gives it on this layout, with the port budgets resolved against a register at the mean clock arrival. lce_func.sdc is written at the flow's grade, the 1.1 GHz grade (clk_core 909 ps, clk_cfg 1,818 ps).

The models are written from flow/constraints/lce_view.sdc. It has no driving cell on the clock, because the model writer would count that driver into every arc, and no uncertainty or OCV derate, which the chip applies itself. It keeps the 10% derate of the SRAM cells, which stands for the corners that their typical-only views lack. clk_core reaches the port with a 10 ps transition there, so the chip's clock should arrive at least that sharp. clk_cfg is not declared in it, because the model writer gives no arc against a generated clock, so the AXI4-Lite ports' arcs count from clk_core through the divider's clock gate and carry its latency. The chip then gives those paths the two-cycle budget of clk_cfg (see Configuration port and cfg_phase).

scripts/check_views.sh checks the views against each other and against the block. Every LEF pin must be a port of lce.v with the same direction, on the side of its interface, and the pins of the four models must be the same ports. The block is then timed at SS and FF with its SPEF, and a one-cell top is timed with the LEF and the -max and -min models, both with every port budgeted at 0 ps against clk_core and 10 fF on each output. Every port's setup and hold slack must agree within 2 ps, and the models' clock tree paths within 2 ps of the latest and earliest clock arrival at a register. The script also checks that a LEF with a pin moved and one left out, and an SS model with one output 20 ps late, are rejected. The measured differences are in runs/release_1.rst.

Reference model
===============

The reference model (model/lce_model.py) is the bit-exact encoder of the block and the decoder of its byte stream, in Python 3 with its standard library alone. The bench's cases in tests/cases are generated from it by model/gen_cases.py. Continuous integration runs its tests, and the cases can be written again:

.. code-block:: text

   $ make model-test
   python3 -m unittest discover -s tests -p 'test_model.py'
   ...................................
   ----------------------------------------------------------------------
   Ran 35 tests in 10.494s

   OK
   $ make vectors
   python3 model/gen_cases.py
   workload  groups  12  beats  3072  bytes   4102  words   577  largest substream   62  lambda 2>1 1>0 0>0 0>0 0>0 0>1 1>2 2>3 3>2 2>1 1>1 1>2
   random    groups   5  beats   895  bytes   6359  words   820  largest substream  251  lambda 3>2 2>1 3>2 3>2 2>3
   extreme   groups   6  beats   834  bytes   8369  words  1074  largest substream  501  lambda 7>6 6>6 7>6 7>7 7>6 7>6
   short     groups   5  beats   297  bytes    573  words    99  largest substream   56  lambda 5>6 5>4 5>4 5>4 4>3
   lambda    groups  15  beats  3008  bytes   3803  words   546  largest substream   65  lambda 3>4 4>5 5>6 6>7 7>7 3>2 2>1 1>0 0>0 3>4 4>5 5>6 3>2 2>3 3>2
   reset     groups   4  beats   709  bytes    996  words   149  largest substream   53  lambda 1>2 2>1 1>2 2>1
   threshold groups  16  beats  1492  bytes   3012  words   452  largest substream   54  lambda 3>3 3>3 3>3 3>3 3>4 3>4 3>4 3>4 3>3 3>3 3>3 3>3 3>2 3>2 3>2 3>2
   chain     groups   5  beats  1025  bytes   6962  words   895  largest substream  246  lambda 2>3 3>4 4>5 5>6 6>6

On a clean checkout ``make vectors`` rewrites every case file unchanged, which the model's tests also check. Each case has three files, each beginning with a comment line and ending with a line of F digits.

.. list-table:: Case files
   :header-rows: 1
   :widths: 14 30 56

   * - File
     - Line
     - Meaning
   * - cfg.hex
     - 3 + 8 hex digits
     - One AXI4-Lite write, address then data. The tables come first and the CTRL write that sets ENABLE last.
   * - in.hex
     - 1 + 32 hex digits
     - One s_axis beat, TLAST then TDATA
   * - out.hex
     - 1 + 1 + 16 hex digits
     - One m_axis word, TDEST, TLAST, then TDATA

For a stream of one's own, build each beat with ``lce.Beat.from_tdata(tdata, last)`` or from four ``lce.Record`` values, and the tables as ``lce.Config`` (or from register writes with ``lce.Config.from_register_writes``). ``lce.encode_stream(config, beats)`` returns one result per group, and ``lce.stream_words`` turns them into the m_axis words as (TDEST, TLAST, TDATA). ``lce.decode_stream(config, words, frames)`` rebuilds every q and the reconstructed latents. It needs the side information that a decoder has (each record's mean, bucket, weight code and row start, given as ``lce.frames_of(beats)``), and it uses no latent.

As an example, we encode the short case from its input and tables, compare the words with its out.hex, and decode them back, from the project's root:

.. code-block:: python

   import sys
   sys.path.insert(0, "model")
   import gen_cases
   import lce_model as lce

   case = "tests/cases/short/"
   config = lce.Config.from_register_writes(gen_cases.parse_cfg(open(case + "cfg.hex").read()))
   beats = gen_cases.parse_in(open(case + "in.hex").read())

   results = lce.encode_stream(config, beats)
   words = lce.stream_words(results)
   print(len(beats), "beats,", len(words), "words, out.hex matches:",
         words == gen_cases.parse_out(open(case + "out.hex").read()))

   decoded = lce.decode_stream(config, words, lce.frames_of(beats))
   for result, group in zip(results, decoded):
       print(f"group {group.seq}: {group.beats:3d} beats, eof {int(group.eof)}, lambda {group.lam},",
             f"bytes {result.byte_counts}, q decoded: {group.q == result.q}")

.. code-block:: text

   297 beats, 99 words, out.hex matches: True
   group 0:   1 beats, eof 1, lambda 6, bytes [5, 5, 8, 5, 5, 5, 5, 5], q decoded: True
   group 1:   2 beats, eof 1, lambda 4, bytes [5, 5, 5, 5, 5, 5, 5, 5], q decoded: True
   group 2:  37 beats, eof 1, lambda 4, bytes [14, 7, 9, 9, 13, 10, 10, 12], q decoded: True
   group 3: 256 beats, eof 0, lambda 4, bytes [41, 41, 44, 56, 41, 46, 51, 46], q decoded: True
   group 4:   1 beats, eof 1, lambda 3, bytes [5, 5, 5, 5, 5, 5, 5, 5], q decoded: True

The case holds four frames of 1, 2, 37 and 257 beats, so the last frame splits into a full group and a one-beat group. Every coder flushes five bytes at the end of a group, even one that got no symbol (the odd coders of a one-beat group), so a one-beat group shows about five bytes in each substream.
