============================
Discovery-LCE interface
============================

Discovery-LCE has four interfaces besides its clock and resets: the latent stream in (AXI4-Stream, west edge), the byte stream out (AXI4-Stream, east edge), the configuration port (AXI4-Lite on clk_cfg, south edge) and the scan ports. This document gives what is seen at them. The arithmetic and the bitstream format are in *Discovery-LCE specification*.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 12 44

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.0 GHz or 1.1 GHz by speed grade
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Datapath reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - Configuration reset, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - clk_core
     - Four records, record k in bits 32k+31:32k
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk_core
     -
   * - ``s_axis_tlast``
     - in
     - 1
     - clk_core
     - Last beat of a frame
   * - ``s_axis_tready``
     - out
     - 1
     - clk_core
     -
   * - ``m_axis_tdata``
     - out
     - 64
     - clk_core
     - Eight bytes of one substream, or a trailer word
   * - ``m_axis_tdest``
     - out
     - 4
     - clk_core
     - Substream 0 to 7, or 8 for a trailer word
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk_core
     -
   * - ``m_axis_tlast``
     - out
     - 1
     - clk_core
     - Second trailer word of a group
   * - ``m_axis_tready``
     - in
     - 1
     - clk_core
     -
   * - ``s_axil_awaddr``
     - in
     - 12
     - clk_cfg
     - Byte address, bits 1:0 ignored
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - clk_cfg
     -
   * - ``s_axil_wdata``
     - in
     - 32
     - clk_cfg
     -
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - clk_cfg
     -
   * - ``s_axil_bresp``
     - out
     - 2
     - clk_cfg
     - OKAY (0) or SLVERR (2)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - clk_cfg
     -
   * - ``s_axil_araddr``
     - in
     - 12
     - clk_cfg
     - Byte address, bits 1:0 ignored
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - clk_cfg
     -
   * - ``s_axil_rdata``
     - out
     - 32
     - clk_cfg
     -
   * - ``s_axil_rresp``
     - out
     - 2
     - clk_cfg
     - OKAY (0) or SLVERR (2)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - clk_cfg
     -
   * - ``cfg_phase``
     - out
     - 1
     - clk_core
     - High in the clk_core cycle that ends on a clk_cfg rising edge
   * - ``scan_en``
     - in
     - 1
     - clk_core
     - Scan shift enable, also opens every clock gate
   * - ``scan_mode``
     - in
     - 1
     - clk_core
     - Test mode: reset synchronizers bypassed
   * - ``scan_in``
     - in
     - 16
     - clk_core
     - Chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk_core
     - Chain outputs, tied low in the RTL

The AXI4-Lite port has no AWPROT, ARPROT or WSTRB. Every write writes a whole register, and the SoC leaves the master's protection and strobe outputs unconnected.

Latent stream
=============

s_axis follows the AXI4-Stream rules. A beat is taken on a clk_core rising edge with s_axis_tvalid and s_axis_tready both high. s_axis_tready comes from a flop and does not depend on s_axis_tvalid in the same cycle.

s_axis_tready is low:

- while the synchronized rst_core_n is asserted, and for up to 4 cycles after rst_core_n rises,
- while ENABLE is low and no group is open; ENABLE acts as low from the third clk_core edge after rst_cfg_n falls, so no beat of a new group is taken from the sixth edge on,
- while the latent buffers have no room (both group slots in use),
- for three cycles around each table access (the access cycle and the two before it),
- for a cycle now and then inside a group, while a lane's write queue has no room (about one cycle in six at full rate).

After a core reset that cut a frame, s_axis_tready is high, whatever ENABLE, while the input unit discards beats up to and including the next s_axis_tlast. Those beats are taken and dropped.

Byte stream
===========

m_axis follows the AXI4-Stream rules, with one exception. A word is held stable with m_axis_tvalid high until it is taken, except at a core reset: from the second clk_core edge after rst_core_n falls, m_axis_tvalid is low, and the word that was offered is withdrawn. Every other word in the block is lost with it. The abort pair (*Discovery-LCE specification*, Resets) then tells the DMA which groups are lost. When an abort pair is due, its first word is offered on the third clk_core edge after rst_core_n rises.

All four m_axis outputs come from one register stage, and m_axis_tvalid is also gated by the synchronized core reset. None of them depends on m_axis_tready in the same cycle. m_axis_tdata has no reset and keeps its last value while m_axis_tvalid is low, except that it can change at the second clk_core edge after rst_core_n falls.

Each group gives the words of its eight substreams in any interleaving, with each substream's words in order, and then its two trailer words on TDEST 8. Words of the next group never leave before the previous group's second trailer word. The DMA must take a trailer as the last two TDEST 8 words up to a TLAST, and discard an earlier TDEST 8 word since the previous TLAST.

m_axis_tready may stay low for any time. The block then fills its output path, stalls the coders and finally holds s_axis_tready low, and no word is lost. How many words and groups it takes first is given in *Discovery-LCE specification*, Output path.

Every word is written to the output FIFO and read from it again through a single SRAM port, which limits the word rate on m_axis:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Condition
     - Words on m_axis
   * - Any three consecutive cycles
     - At most 2
   * - Steady flow with m_axis_tready high
     - At most 1 every 2 cycles on average (4 bytes per cycle)
   * - Words held through a stall, m_axis_tready high from then on
     - No two cycles in a row without a word until every held word has left, except the two cycles right after an abort pair

A word held through a stall leaves at 2 words in 3 cycles while the coders have nothing new for the FIFO, and at 1 in 2 while they keep its staging queue full. The steady rate of 4 bytes per cycle is about 17 bits per latent at the full input rate of 1.84 latents per cycle, far above the coded rate of camera content. A group coded above it stalls the coders while its words pass, and the block takes latents more slowly. The largest group of the bench's extreme case (506 words with its trailer) is such a group.

Configuration port
==================

Timing
------

The port runs on clk_cfg. Its inputs are sampled, and its outputs change, on clk_cfg rising edges. A master on clk_core samples and drives it only on the clk_core edges that end a cycle with cfg_phase high.

Handshakes
----------

- A write is taken when AWVALID and WVALID are both high. AWREADY and WREADY rise together for that one clk_cfg cycle. The slave never takes an address without its data.
- A read is taken when ARVALID is high and no write is taken in the same cycle.
- One access is served at a time. A new address is not taken until the previous response has been accepted.
- If a write and a read are both valid in the same cycle, the write is taken first and the read in a later cycle, so a read of the same address returns the new value.
- A response takes one to four clk_cfg cycles.

The configuration logic samples its reset from the third clk_core edge after rst_cfg_n falls (two synchronizer stages and one register). From the next clk_cfg edge until the configuration reset ends (*Discovery-LCE specification*, Resets), AWREADY, WREADY and ARREADY are low and BVALID and RVALID are low, so no transfer is taken at a clk_cfg edge from the fourth clk_core edge on. A response that was pending when rst_cfg_n was asserted is dropped. A THETA or CDF_DATA write whose response is dropped may or may not have been performed. The port opens at most 10 clk_core cycles after rst_cfg_n rises.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x00000000
     - [0] ENABLE
   * - 0x004
     - STATUS
     - RO
     - 0x00000000
     - [0] BUSY, [1] IN_FRAME, [2] ABORT_PENDING, [6:4] LAMBDA (of the last second pass)
   * - 0x008
     - LAMBDA_INIT
     - RW
     - 0x00000000
     - [2:0] lambda of a frame's first group
   * - 0x00C
     - GROUP_BUDGET
     - RW
     - 0x00000100
     - [15:0] budget in 1/16 bit per beat
   * - 0x010
     - DEAD_BAND
     - RW
     - 0x00000040
     - [15:0] dead band in 1/16 bit
   * - 0x014
     - GROUP_SEQ
     - RO
     - 0x00000000
     - [15:0] sequence number of the next group
   * - 0x020
     - CDF_ADDR
     - RW
     - 0x000F0000
     - [9:0] entry index (bucket * 32 + symbol index), [19:16] lanes written, [25:24] lane read
   * - 0x024
     - CDF_DATA
     - RW
     - none
     - [15:0] cdf, [31:16] freq of the entry at CDF_ADDR
   * - 0x100 to 0x17C
     - THETA[i]
     - RW
     - none
     - 8 entries of 4 bits: lambda i / 4, buckets 8 * (i mod 4) to 8 * (i mod 4) + 7, bucket b at bits 4 * (b mod 8) + 3 : 4 * (b mod 8)

Every register is a 32-bit word, and address bits 1:0 are ignored. Bits not listed read as zero and ignore writes. A write to a read-only register is ignored and answers OKAY. An address not listed answers SLVERR, and a read of it returns zero.

A write of CDF_DATA writes the entry in every lane selected by CDF_ADDR[19:16]. A read of CDF_DATA returns the entry of lane CDF_ADDR[25:24]. Either access then adds one to the entry index, wrapping at 1,024, so a whole table loads with one CDF_ADDR write and 1,024 CDF_DATA writes. THETA and the CDF tables have no reset value and keep their contents through either reset.

STATUS shows the datapath, so a configuration reset alone leaves it unchanged. ABORT_PENDING is high from a core reset after which an abort pair is due until the pair's second word is taken. LAMBDA reads 0 after a core reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A THETA or CDF_DATA access while BUSY is high
     - Answers SLVERR. Nothing changes, the entry index does not advance, and a read returns zero.
   * - A table access and a beat in the same clk_core cycle
     - The access is checked against BUSY in the cycle it is performed, and s_axis_tready is low in that cycle and the two before it. If the beat came earlier, BUSY is high and the access answers SLVERR. Otherwise the access completes first.
   * - A write and a read valid together
     - The write is taken first. The read of the same address returns the new value.
   * - A CDF_DATA read of a table being written
     - Accesses are served one at a time, so the read sees the table after the earlier write.
   * - LAMBDA_INIT, GROUP_BUDGET or DEAD_BAND written while coding
     - Takes effect at its next use (*Discovery-LCE specification*, Rate control). The order against a group in flight is free.
   * - ENABLE cleared while a group is open
     - The group is taken to its end (256 beats or TLAST) and coded. No new group is started.
   * - m_axis_tready low during a flush
     - The coders stall once the output path is full. No word or trailer is lost, and the next group's second pass waits until the trailer is in the FIFO.
   * - A table access while rst_core_n is held
     - Carried out, OKAY (a core reset clears BUSY from the third clk_core edge after the pin falls).
   * - rst_core_n while a word is offered
     - The word is withdrawn and every other word in the block is lost. An abort pair is sent first if an accepted group is unfinished, the inside-frame flag is set or a pair is due and not yet taken. It names the first unfinished group, or the next number when none is unfinished.

Scan
====

scan_en and scan_mode are low in functional operation. In shift mode both are high, clk_core runs at up to 100 MHz and every clock gate passes the clock, so clk_cfg equals clk_core. Each chain runs from scan_in[i] to scan_out[i] and inverts data along the way, because the kit's scan flop has only an inverted output.
