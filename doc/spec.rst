==============================
Discovery-LCE specification
==============================

Discovery-LCE is the latent quantizer and range encoder of the camera SoC's learned image codec. It takes latents, each with the mean and scale bucket that the hyperprior engine supplies, quantizes them, and range-codes the symbols into a byte stream for the bitstream DMA. It is one flat hard macro on ASAP7, signed off at 1.0 GHz and at a 1.1 GHz grade from one layout, with four lanes and nine SRAMs.

This document is the plan that the RTL, the reference model and the testbench are written from. What is visible at the ports and registers is given in full in the interface notes (*Discovery-LCE interface*). The faults found in the plan, and their fixes, are listed in *Discovery-LCE design review*.

Operation
=========

Work is done in groups. A group holds up to 256 beats of the latent stream, which is up to 1,024 latents, 256 per lane. Each group is read twice from the lane's latent buffer:

1. The first pass quantizes the group at the previous group's lambda and adds up the estimated bits of every symbol.
2. The rate controller compares the total with the group budget and picks lambda for the second pass.
3. The second pass quantizes the group again at the new lambda and range-codes it into eight substreams, two per lane.
4. Each coder flushes, the byte packer pads each substream's last word with zero bytes, and two trailer words close the group.

Both passes share the quantizer and the CDF lookup, so the block takes four latents per cycle in a pass and two per cycle net. Groups sent back to back take 2 cycles per beat plus about 44 cycles each: 108, 172.5, 300.5 and 556.5 cycles for groups of 32, 64, 128 and 256 beats of low-rate content without escapes. A full group of 1,024 latents thus takes about 556 cycles, or 1.84 latents per cycle, and camera-like content gives about 1.83. 8K60 needs 1.49 G latents/s, which is 1.49 per cycle at 1.0 GHz.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Module
     - Count
     - What it does
   * - ``lce``
     - 1
     - Top level, parameter ``LANES`` = 4. Wiring only.
   * - ``lce_in_unpack``
     - 1
     - Skid buffer on s_axis, group and frame tracking, group sequence count, discard after a core reset, write credits for the latent buffers.
   * - ``lce_latent_buf``
     - 4
     - One 256x64 SRAM. Two records a word, two groups in a ring. Write queue from the input unit, record reads for both passes.
   * - ``lce_quant_lane``
     - 4
     - Theta row, precompute stage, the one-cycle quantizer loop, symbol and escape forming, symbol FIFO to the coders.
   * - ``lce_cdf_lookup``
     - 4
     - One 256x128 SRAM holding the CDF table, entry select, table access from the configuration unit.
   * - ``lce_bit_cost``
     - 4
     - Cost of each symbol from its frequency, lane total of the first pass.
   * - ``lce_rate_ctrl``
     - 1
     - Group queue, pass sequencing, group total, lambda choice, theta row broadcast, BUSY.
   * - ``lce_range_coder``
     - 8
     - Range coder of one substream: range, low, cache and outstanding-byte count, bypass bits, flush.
   * - ``lce_byte_packer``
     - 1
     - Eight word assemblers, output FIFO in one 256x64 SRAM, trailer words, abort pair, m_axis.
   * - ``lce_cfg_regs``
     - 1
     - AXI4-Lite slave on clk_cfg, control registers, theta table in flops, table access.
   * - ``lce_clk_div``
     - 1
     - Divide-by-two clock gate for clk_cfg, cfg_phase, and the stretched reset of the configuration logic.
   * - ``lce_reset_sync``
     - 2
     - Two-flop synchronizer of a reset pin, both edges, with a scan bypass.

SRAMs, clock gates and synchronizers are reached only through wrappers: ``lce_sram_256x64`` and ``lce_sram_256x128`` (around ``fakeram_256x64`` and ``fakeram_256x128``), ``lce_clock_gate`` (around ``ICGx1_ASAP7_75t_L``) and ``lce_sync`` (two flip-flops). The kit ships no usable behavioural model of the two SRAMs, so the project keeps its own in ``sim/``.

Records
=======

A beat of s_axis carries four 32-bit records. Record k of a beat (bits ``32k+31:32k``) belongs to lane k, so each lane carries one channel and sees consecutive latents of that channel.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 11:0
     - Latent L, Q7.4 two's complement (units of 1/16)
   * - 23:12
     - Mean M, Q7.4 two's complement
   * - 28:24
     - Scale bucket, 0 to 31
   * - 29
     - Row start. The left neighbour is taken as zero for this latent.
   * - 31:30
     - Channel weight code c. The weight is c/4, so 0, 1/4, 1/2 or 3/4.

Quantizer
=========

Arithmetic
----------

Each latent is quantized against a mean that is corrected by its left neighbour in the same lane, exactly as the decoder will see it:

    r = L - M - w * q_left,  q = sign(r) * floor(|r| + theta)

We work in units of 1/16. With D = L - M (13 bits signed), W = 4 * c * q_left (the neighbour term in units of 1/16, exact because w = c/4) and T the 4-bit theta, R = D - W fits 14 bits signed and

- q = (R + T) >> 4 when R >= 0,
- q = (R + 15 - T) >> 4 when R < 0,

with an arithmetic shift. For example, L = 0x013 (1.1875), M = 0, c = 0 and T = 8 give R = 19 and q = 27 >> 4 = 1. With L = -19 in the same setting, q = (-19 + 7) >> 4 = -1.

The result is held to the range -255 to +255. The held value is q, and it is the q_left of the lane's next latent. q_left is zero for a latent whose row-start bit is set, for the first latent of a frame, and after a core reset. Otherwise it is the q of the lane's previous latent, also across a group boundary, where both passes of the new group start from the q that the previous group's second pass left.

Because |q_left| is at most 255, |W| is at most 3,060 and |R| at most 7,155, so 14 bits suffice for R and for the sums below.

Pipeline and loop
-----------------

Everything except the neighbour term is known a cycle ahead, so the stage before the loop registers

- A = D + T,
- B = D + 15 - T,
- D itself,

with the bucket, the weight code and the row-start bit. Inside the loop only W enters. Its partial products 8q and 4q are selected by the two bits of c, reduced with A (and with B) in one row of full adders, and two 14-bit adders form A - W and B - W side by side. A third adder forms D - W, whose sign selects between them. The hold to +/-255 is computed from both candidates in parallel with the select. That is about 14 gate levels, and SLVT cells may be used on this path. The loop register holds q.

Theta
-----

Theta comes from a table of 8 lambda values by 32 buckets of 4-bit entries (units of 1/16) in the configuration unit. At the start of each pass the row for that pass's lambda (32 entries, 128 bits) is copied into a register in every lane, so the lanes never read the table during a pass. Writes to the table are refused while the datapath is busy (see `Registers and tables`_). A higher lambda must give fewer bits, which the table contents are chosen to ensure: theta falls as lambda rises.

Symbols and escapes
-------------------

The symbol is s = q clamped to -15 .. +15, and its index is s + 15 (0 to 30). Index 31 of each bucket is not used. The two end symbols -15 and +15 are escapes: when |q| >= 15 the symbol is followed by the bypass bits of v = |q| - 15 (0 to 240) in order-0 Exp-Golomb code. With u = v + 1 and n = floor(log2 u), that is n zero bits followed by the n + 1 bits of u, most significant first, 2n + 1 bits in all (1 to 15). For example v = 0 gives ``1``, v = 4 gives ``00101``.

The q that feeds the next latent is the held q, never the clamped symbol, because the decoder recovers q from the escape.

CDF table
=========

Each lane's CDF SRAM (256 words of 128 bits) holds a table of 32 buckets by 32 symbol indices, an entry of 32 bits each. Each lane codes with the table in its own SRAM; the reference model takes the four as equal. The entry index is bucket * 32 + symbol index (10 bits). The SRAM word is the entry index's upper 8 bits, and the entry sits at bits ``32e+31:32e`` of the word, where e is the index's lower 2 bits.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Entry bits
     - Field
   * - 15:0
     - cdf, the cumulative frequency of all lower symbol indices of the bucket
   * - 31:16
     - freq, the frequency of this symbol, 1 to 65,535

For each bucket, cdf + freq must not exceed 65,536 for any used symbol, freq must not be zero, and the intervals [cdf, cdf + freq) of the 31 used symbols must not overlap. Taking cdf as the sum of the frequencies of the lower indices meets all three. The block does not check the table. A table that breaks these rules gives a stream that cannot be decoded, but never stops the block.

Bit cost
========

The first pass estimates the bits of each symbol from its frequency, in units of 1/16 bit. With e = floor(log2 freq) (0 to 15) and m the four bits of freq just below its leading one (bits e-1 to e-4, with zeros below bit 0),

    cost = 16 * (16 - e) - m

which is a piecewise-linear -16 * log2(freq / 65536). An escape adds 16 * (2n + 1) for its bypass bits. For example freq = 0x8000 costs 16 (one bit), and freq = 0x0C00 has e = 11, m = 8 and costs 72.

Each lane adds the costs of its records into a 17-bit lane total. The group total is the sum of the four lane totals (19 bits).

Rate control
============

The rate controller runs the passes of one group at a time, in order of arrival.

- The first pass of a group uses lambda(g-1), the lambda of the previous group's second pass. The first group of a frame uses the LAMBDA_INIT register instead.
- The budget of a group is GROUP_BUDGET * beats, where beats is the group's length (1 to 256) and GROUP_BUDGET is in 1/16 bit per beat.
- If the total exceeds budget + DEAD_BAND, lambda steps up by one. If total + DEAD_BAND is below the budget, lambda steps down by one. Otherwise it stays. It saturates at 0 and 7.
- The second pass uses the new lambda, which also becomes lambda(g).

GROUP_BUDGET, DEAD_BAND and LAMBDA_INIT are read when they are used: the budget and dead band at the decision, LAMBDA_INIT when the first pass of a frame's first group starts.

Lanes run freely inside a pass and meet only at pass boundaries. A first pass may start when the group is in all four latent buffers and the previous group's second pass has ended in all lanes. A second pass may start only after the decision and after the previous group's eight flushes and both trailer words have been written to the output FIFO. The second rule keeps words of a group from leaving ahead of the previous group's trailer when m_axis is stalled.

Range coder
===========

Each lane's symbols alternate between its two coders by their position p in the group: lane k, position p goes to coder (substream) 2k + (p mod 2). A coder therefore gets a symbol at most every other cycle.

State
-----

Each coder holds low (33 bits, bit 32 being the carry), range (32 bits), cache (8 bits), an outstanding-byte count and a byte count for the group. At the start of every group the state is low = 0, range = 0xFFFFFFFF, cache = 0, outstanding count = 1 and byte count = 0, so every group's substreams decode on their own.

Symbol update
-------------

For a symbol with entry (cdf, freq):

1. r = range >> 16
2. low = low + r * cdf, range = r * freq
3. while range < 2^24: range = range << 8, then shift out one byte of low (below)

Since range is at least 2^24 before the update and freq at least 1, at most two bytes are shifted per symbol.

The two 16x16 products are written as radix-4 Booth multipliers with a carry-save tree. They cross the register between the two cycles of the update in carry-save form, so the first cycle holds the Booth encode and the tree, with low folded into the cdf product, and the second holds the final adds and the range test. low and range are stored as added. Their byte shift is kept as one-hot selects, which the next step's operand muxes apply in its first cycle, and the bytes that the shift releases go to the output run register in the cycle after the adds. At full rate a coder has no idle cycle, so the two cycles form one loop from range to range.

Byte shift
----------

Shifting a byte out of low follows the usual carry-resolving scheme:

- If low < 0xFF000000 or low >= 2^32, the pending bytes are released: first cache + carry, then (outstanding count - 1) bytes of 0xFF + carry (mod 256), where carry is bit 32 of low. Then cache = bits 31:24 of low and the outstanding count becomes 1.
- Otherwise (the top byte is 0xFF and there is no carry) the outstanding count grows by one.
- In both cases low = (low mod 2^24) << 8.

A released run of outstanding bytes goes to the packer one byte per cycle, and the coder stalls for it.

Bypass bits
-----------

The bypass bits of an escape are coded right after its symbol, most significant first, in steps of up to eight bits. A step of c bits with value b does range = range >> c, low = low + b * range, and, if range < 2^24, does range = range << 8 and shifts out one byte (one is always enough, because range >> 8 is at least 2^16). An escape of L bits takes a step of min(L, 8) bits and then, if L is over 8, a step of L - 8 bits, so a 15-bit escape takes one step of 8 bits and one of 7. Each step takes three coder cycles, one more than a symbol because the range shift by c bits runs in a cycle of its own ahead of the multiply, and stalls the lane. The decoder learns L from the first step's value, because the codes of each length fill their own ordered part of the range.

Flush
-----

After the group's last symbol, each coder shifts out five bytes as above. This writes the cache and the four bytes of low. A coder that received no symbols in the group (a one-beat group leaves every odd coder empty) still flushes, giving five zero bytes. The byte count of the group is the number of bytes released, at most 501 (128 symbols of 31 bits and the flush). Every substream starts with the initial cache byte, zero unless a carry reaches it, so the decoder reads five bytes to start. The outstanding-byte count can reach the byte count, so it has 9 bits or more.

Bitstream
=========

Words
-----

The packer assembles each substream's bytes into 64-bit words, first byte in bits 7:0, and writes each full word to the output FIFO. After the flush it pads the substream's last word with zero bytes, so every word on m_axis is full and the stream has no TKEEP. A word leaves on m_axis with m_axis_tdest equal to its substream, 0 to 7. Words of one substream leave in order. Words of different substreams of one group may interleave in any order.

Trailer
-------

After all eight substreams of a group are written, two trailer words follow on TDEST 8, the second with m_axis_tlast. Together they form a 128-bit trailer, word 0 holding bits 63:0 and word 1 bits 127:64.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 12k+11:12k
     - Byte count of substream k (k = 0 to 7), before padding
   * - 98:96
     - Lambda of the second pass
   * - 107:99
     - Group length in beats, 1 to 256
   * - 108
     - End of frame, set when the group ended at s_axis_tlast
   * - 109
     - Abort
   * - 125:110
     - Group sequence number
   * - 127:126
     - Zero

m_axis_tlast is set only on the second trailer word. A trailer is the last two TDEST 8 words that end at a TLAST. The DMA discards any earlier TDEST 8 word since the previous TLAST, which can only be the first word of a trailer cut by a core reset.

Group sequence number
---------------------

A group is numbered when its first beat is accepted. Numbers count up by one per group, wrap at 2^16, and carry on across frames and across a core reset alone. Both resets together set the count to zero.

Output path
-----------

Every word takes one path from its assembler to m_axis, trailer words included. The packer takes full assemblers round-robin, and a group's trailer once all eight have flushed and emptied, and puts each word into a two-word staging queue in front of the FIFO. The FIFO is one 256x64 SRAM, with each word's TDEST in flops beside it. Two output registers follow: register 0 drives m_axis, and register 1 catches a word read from the FIFO while register 0 waits. Words therefore leave m_axis in the order in which they were written to the FIFO, so each substream keeps its order and a trailer leaves after every word of its group. TLAST is formed at the FIFO read, on every second TDEST 8 word. Only the abort pair takes another way, straight into register 0 (see `Resets`_).

The SRAM serves one access a cycle. A read wins over a write unless both staging entries are full. A read is issued only while fewer than two words are in the output registers or in flight from the SRAM, and the word in register 0 counts even in the cycle in which it is taken. A word written to the FIFO in cycle n is read in cycle n + 1 at the earliest and offered on m_axis from cycle n + 3. The rates that follow at m_axis are given in *Discovery-LCE interface*, Byte stream.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Words held with m_axis stalled
     - Words
     - Where
   * - In the output path
     - 260
     - 2 in the output registers, 256 in the FIFO, 2 in the staging queue
   * - Counted as written
     - 258
     - The output registers and the FIFO
   * - In the assemblers
     - 8
     - One full word per substream, waiting for the staging queue

A coder stalls when its assembler holds a full word that the staging queue cannot take, or when it has flushed and its group's trailer has not yet been staged. With m_axis stalled, the FIFO fills first, then the staging queue and the assemblers, and then the coders, the lanes and s_axis stop in turn. No word is lost.

A trailer counts as written when its second word enters the FIFO (`Rate control`_), not when it is staged. With m_axis stalled, a group's trailer is therefore written only if its second word is among the 258 oldest words not yet taken, and only then can the next group's second pass start. The first group past that limit is coded as far as the staging queue and the assemblers allow. If it finishes (a one-beat group always does), the group after it finishes its first pass and waits, and one more group fills the second latent-buffer slot. For example, with m_axis_tready low from idle and one-beat groups of 10 words each, 25 groups are written (250 words), the 26th is coded with its trailer in the staging queue, the 27th waits after its first pass, and the 28th fills the other slot. s_axis takes 28 groups and then holds s_axis_tready low.

Frames and groups
=================

s_axis_tlast marks the last beat of a frame. A group ends after 256 beats or at TLAST, whichever comes first, so a frame of N beats has ceil(N / 256) groups and only the last may be short. The next beat after TLAST starts a new frame, whose first group uses LAMBDA_INIT and whose first latent in every lane has q_left = 0.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Instance
     - Master
     - Use
   * - ``u_lane[k].u_buf``
     - fakeram_256x64
     - Latent buffer. Words 0 to 127 hold group slot 0 and 128 to 255 slot 1, two records a word (even position in bits 31:0). One word read per two cycles and one write per four at full rate, one of each per two cycles during an input burst.
   * - ``u_lane[k].u_cdf``
     - fakeram_256x128
     - CDF table. One read per cycle in a pass, table access only while the datapath is idle.
   * - ``u_packer.u_fifo``
     - fakeram_256x64
     - Output FIFO, 256 words. At most one access a cycle, with flop staging in front. TDEST of each word is kept in flops beside it.

All three are single-port and give read data one cycle after the address. A write returns no read data. The Liberty views are typical only, so sign-off derates them by 10% and every figure that depends on them is an estimate.

Registers and tables
====================

The AXI4-Lite slave and every control register are on clk_cfg. The register map, reset values and access rules are in *Discovery-LCE interface*. The registers that the datapath reads are:

- ENABLE. When it is low, the input unit accepts no beat of a new group. A group already open is taken to its end, so the datapath finishes its group and then stops.
- LAMBDA_INIT, GROUP_BUDGET and DEAD_BAND, read as `Rate control`_ says.
- The theta table, 1,024 bits of flops. Entry (lambda, bucket) is at bits ``4*(32*lambda + bucket) +: 4``.

BUSY is high from the cycle after the first beat of a group is accepted until that group's second pass has ended in all four lanes, and while any later group waits. Tables are read only while BUSY is high. A table access (a theta read or write, or a CDF read or write) is performed in one clk_core cycle and checks BUSY in that cycle. s_axis_tready is low in that cycle and the two before it, so a beat taken before the access has always raised BUSY by then. When BUSY is low it is carried out and answers OKAY, and it takes effect before any beat accepted in that cycle or later is coded. When BUSY is high it changes nothing and answers SLVERR.

Clocks
======

clk_core enters at the southwest corner. clk_cfg is clk_core passed through ``lce_clock_gate``, whose enable toggles every clk_core cycle, so its rising edges are clk_core's odd rising edges and it belongs to clk_core's domain. It is high for half a clk_core period. The SDC creates it as a generated clock on the gate's output with edges 1, 2 and 5 of clk_core.

The block is signed off at two speed grades from one layout. Every limit other than the periods is the same at both, port budgets included in picoseconds.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Grade
     - Sign-off name
     - clk_core
     - clk_cfg
   * - 1.0 GHz
     - lce
     - 1,000 ps
     - 2,000 ps (500 MHz)
   * - 1.1 GHz
     - lce-1g1
     - 909 ps
     - 1,818 ps (550 MHz)

The functional SDC takes the period from the variable ``LCE_GRADE`` (empty for lce, ``-1g1`` for lce-1g1), and the flow optimizes every stage at 909 ps.

cfg_phase is the gate's registered enable, a clk_core flop. It is high in the clk_core cycle that ends on a clk_cfg rising edge, so the SoC's master can run on clk_core and use cfg_phase as its enable.

In shift mode scan_en opens every clock gate, the divider's included, so clk_cfg is clk_core. The shift SDC creates clk_cfg with edges 1, 2 and 3 of clk_core, because the functional definition would give it twice the shift period.

Resets
======

Both reset pins are active low and asynchronous to clk_core. Each goes through a two-flop synchronizer on clk_core for its assertion as well as its release, so no flop of the block sees a reset edge that is not aligned to the clock. Every other flop has a synchronous reset or none, because ASAP7 has no scan flop with an asynchronous reset. In scan_mode the synchronizers are bypassed and the pins act directly.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - rst_core_n alone
     - Clears the datapath: the input unit's skid buffer and queues, the latent buffers' pointers, the lanes, the coders, the packer's assemblers, staging queue, FIFO and output registers, and the rate controller. Groups in flight are dropped, and a word offered on m_axis but not yet taken is withdrawn. The tables, the configuration registers and clk_cfg are unaffected.
   * - rst_cfg_n alone
     - Stops clk_cfg and returns the configuration registers to their reset values, ENABLE included. ENABLE acts as low from the third clk_core edge after rst_cfg_n falls, so no beat of a new group is taken from the sixth edge on. LAMBDA_INIT, GROUP_BUDGET and DEAD_BAND keep their values while clk_cfg is stopped. The tables keep their contents. The datapath finishes its open group and then stops.
   * - both together
     - Both of the above, and also clears the input unit's inside-frame flag and both group sequence counts. No abort pair follows, so the DMA must be reset with the block.

After rst_core_n alone, two rules keep the output stream readable:

- The input unit keeps an inside-frame flag, set by a beat without TLAST and cleared by a beat with TLAST, that rst_core_n alone does not clear. If it is set when the reset ends, the input unit accepts and discards beats up to and including the next TLAST, because the frame that the reset cut cannot be completed. If it is clear, the next beat starts a new frame and is kept.
- If an accepted group is unfinished (its trailer had not completed on m_axis) or the inside-frame flag is set, the packer's first output is an abort pair: two TDEST 8 words with the abort bit set, the sequence number of the first unfinished group, or the next group's number when none is unfinished, and every other field zero. A pair that is due stays due through a later core reset alone. The DMA then drops that frame's partial data. The next group after the abort carries the sequence number that the input unit assigns next.

Every word in the packer is lost at a core reset, including a whole group whose trailer was already in the FIFO, so one abort pair can stand for several groups. For example, if group 7 is partly taken, group 8 waits complete in the FIFO and no later group has been accepted, the abort pair names group 7 and the next trailer carries 9, which tells the DMA that groups 7 and 8 are lost. The abort pair is loaded straight into output register 0, ahead of the empty FIFO, and its timing at m_axis is given in *Discovery-LCE interface*, Byte stream.

The configuration logic needs clk_cfg edges to reset. The divider is held stopped while the synchronized rst_cfg_n is low, and the configuration registers' reset is held for four clk_core cycles (two clk_cfg edges) after the divider restarts. The AXI4-Lite port takes no transfer and drives no valid response until that reset ends.

Minimum reset lengths are four clk_core cycles for each pin, alone or together. That covers the synchronizer's two flops and one full cycle of reset in every flop behind it. The ports reopen, at the latest, 4 clk_core cycles (s_axis) and 10 clk_core cycles (s_axil) after the pin rises.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Mode
     - Clocks
     - Held by case analysis
   * - func
     - clk_core 1.0 ns, clk_cfg 2.0 ns
     - scan_en = 0, scan_mode = 0
   * - shift
     - clk_core 10 ns, clk_cfg equal to it
     - scan_en = 1, scan_mode = 1

There are 16 scan chains of similar length, scan_in[i] to scan_out[i], each within one clock, stitched by location after placement. The synchronizer flops are left out, and no chain ends on a synchronizer's first stage. ASAP7's scan flop SDFH has only an inverted output, so data inverts along a chain. In the RTL the scan ports are declared and scan_out is tied low.

Floorplan and clocking
======================

The die is a 2.5:1 rectangle, long side east to west, at 54% starting utilization (standard cells and macros over the core area). The core is sized from the synthesized cell area: with A_cells the cell area and 9,129 um2 of SRAM, the core area is (A_cells + 9,129) / 0.54. The plan assumed 50,000 cells of about 0.12 um2 (6,000 um2), which would give about 28,000 um2. The first synthesis of the full RTL gave 83,119 cells and about 10,600 um2 of standard cells, so the planned size is corrected to that figure: the core is about 36,500 um2, 303.6 um by 121.5 um, and the lane columns are about 53 um wide. Most of the difference is in the eight range coders (about 4,200 cells each) and about 13,000 flip-flops.

Data flows west to east. The input unit stands at the west edge, the four lanes follow as columns about 52 um wide with lane 0 westmost, and the packer with its FIFO takes the east end. In each lane the two SRAMs stand on the north edge in their upright orientation, flush with the core edge. The latent buffer is mirrored so its pins face east, and the CDF SRAM is not, so its pins face west, across one channel that holds the read-side registers. Coders and the estimator fill the rows below. The configuration unit sits in the south band by the AXI4-Lite pins, and the rate controller in the south band at the centre.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Pins
     - Edge
     - Where
   * - clk_core, rst_core_n, rst_cfg_n
     - south
     - west end
   * - s_axis_*
     - west
     - spread over the edge
   * - m_axis_*
     - east
     - spread over the edge
   * - s_axil_*, cfg_phase
     - south
     - west end, east of the clock
   * - scan_*
     - south
     - east half

The farthest register is about 420 um of wire from the clock pin. The clock is a designed trunk from the southwest corner on M6 and M7 with a wide rule and SLVT buffers, running east along the south band with one branch up each lane channel, and a tree built below the branches. SRAM clock pins hang on the register tree at its early end. clk_cfg is balanced with clk_core.

The power grid has M1 and M2 rails, M5 and M6 straps with macro grids over the SRAMs' M4 pins, M7 straps, and M8 and M9 straps. The supply pins are on M9. Signals use M1 to M7.

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Budget
   * - Register to register
     - 909 ps at the 1.1 GHz grade (1,000 ps at the 1.0 GHz grade) less 30 ps uncertainty, about 70 ps of scan-flop clock to Q, 25 ps setup, 15 ps clock derate below a lane branch and 5% data derate: about 710 ps of logic inside a lane at 909 ps. Across the trunk 35 ps of clock derate and up to 80 ps of skew leave about 630 ps, so every crossing between units is registered at both ends.
   * - Quantizer loop
     - About 14 levels after the precompute, near 450 ps at SS, inside one lane channel
   * - Coder update
     - Operand select with the previous step's byte shift, Booth encode and carry-save tree in the first cycle, the 33-bit adds and the range test in the second, the byte release in the cycle after
   * - SRAM read
     - 240 ps clock to data (218 ps typical plus 10%), then the 4:1 entry select and a register, about 370 ps
   * - SRAM hold
     - 50 ps plus 10% at every corner, so about two hold buffers per input unless the SRAM clock is early
   * - Clock
     - Insertion at most 350 ps on clk_core and 420 ps on clk_cfg, skew at most 80 ps in each
   * - Area
     - About 85,000 placed cells (corrected from the planned 50,000 at the first synthesis), SLVT at most 28% of cells, LVT as the base flavour
   * - Power
     - 35 mW of SRAM (3 mW per 256x64, 5 mW per 256x128) and an estimated 25 to 40 mW of logic
   * - IR drop
     - At most 2% per rail (14 mV at TT)

Unit boundaries
===============

Every signal between units is registered at its source. The tables below name the signals of ``lce``.

Input unit to latent buffers and rate controller
------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Width
     - Meaning
   * - ``rec_valid``
     - 1
     - A beat's four records are presented, one to each lane
   * - ``rec_data[k]``
     - 32
     - Record of lane k
   * - ``rec_slot``
     - 1
     - Group slot in the latent buffer
   * - ``rec_index``
     - 8
     - Position in the group
   * - ``rec_credit[k]``
     - 1
     - Pulse from lane k's buffer: one record left its write queue (4 credits at reset)
   * - ``grp_valid``
     - 1
     - Pulse: a group ended at the input. Its descriptor follows.
   * - ``grp_slot``, ``grp_beats``, ``grp_first``, ``grp_eof``, ``grp_seq``
     - 1, 9, 1, 1, 16
     - Slot, length in beats, first group of a frame, ended at TLAST, sequence number
   * - ``slot_free``
     - 2
     - Pulse from the rate controller: the group in that slot has finished its second pass in all lanes
   * - ``in_open``
     - 1
     - A group is open at the input (for BUSY)
   * - ``seq_next``
     - 16
     - The sequence number that the next group will get (for the abort pair)

Rate controller and lanes
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Width
     - Meaning
   * - ``buf_written[k]``
     - 1
     - Pulse: lane k's buffer has written the last record of a group
   * - ``pass_start``
     - 1
     - Pulse: start a pass in every lane
   * - ``pass_coding``
     - 1
     - The pass is the second (coding) pass
   * - ``pass_slot``, ``pass_count``, ``pass_first``
     - 1, 9, 1
     - Slot, records per lane, group is the first of a frame (q_left starts at zero)
   * - ``theta_row``
     - 128
     - Theta row of the pass's lambda, valid with ``pass_start``
   * - ``lane_done[k]``
     - 1
     - Pulse: lane k has issued every record of the pass (second pass: every symbol and the flush token)
   * - ``lane_cost[k]``
     - 17
     - Lane total of the first pass, valid with ``lane_done[k]``
   * - ``trl_valid``
     - 1
     - Pulse at the start of a second pass: the group's trailer descriptor follows
   * - ``trl_lambda``, ``trl_beats``, ``trl_eof``, ``trl_seq``
     - 3, 9, 1, 16
     - Trailer fields
   * - ``trl_written``
     - 1
     - Pulse from the packer: both trailer words of the oldest group are in the FIFO
   * - ``busy``
     - 1
     - BUSY, to the configuration unit

Lane and coders
---------------

Each lane feeds its two coders through ``sym_*`` signals with a valid and ready handshake, in position order. The token carries ``cdf`` (16), ``freq`` (16), ``esc_len`` (4, 0 to 15), ``esc_bits`` (15, right-aligned) and ``flush`` (1). A flush token carries no symbol. The lane sends one to each of its coders after the group's last symbol.

Coders and packer
-----------------

Each coder gives ``byte_valid``, ``byte_data`` (8) and takes ``byte_ready``, one byte per cycle. ``flush_done`` pulses after the flush's last byte is taken, with ``byte_count`` (12) for the trailer.

Configuration unit and tables
-----------------------------

A table access leaves the configuration unit as a one-cycle clk_core strobe ``tbl_valid`` with ``tbl_write``, ``tbl_lanes`` (4), ``tbl_index`` (10) and ``tbl_wdata`` (32). It is issued only when ``busy`` is low in that cycle. Lane k answers a read with ``tbl_rdata[k]`` (32), valid from the third cycle after the strobe. The unit raises ``tbl_hold`` ahead of the access, which holds s_axis_tready low so that every beat taken earlier has reached BUSY when it is checked. The CDF SRAM has no write mask, so a CDF write is a read of the word followed by a write, and the lane's access sequence is cleared only by ``rst_all``, never halfway. The theta table goes to the rate controller as ``theta_table`` (1,024 bits), and ENABLE, LAMBDA_INIT, GROUP_BUDGET and DEAD_BAND go to the units that read them.

Resets inside
-------------

``lce_reset_sync`` gives ``rst_core`` and ``rst_cfg_sync``, active high on clk_core. ``lce_clk_div`` gives ``rst_cfg`` (the stretched reset of the clk_cfg flops) and ``clk_cfg``. ``rst_all`` (both synchronized resets high) clears the flops that survive a core reset alone: the inside-frame flag and the two sequence counts.

RTL freeze
==========

The RTL is frozen at commit 616f361 (the last change to rtl/: TDEST and TLAST reset, ENABLE held low through the configuration reset). The first full pass to GDS and the whole sign-off run were made on it. The benches reach 99.32% of lines and 99.28% of branches, with no exclusion, and catch the mutant draws at the default seed and at seeds 3 and 4. From the freeze on, continuous integration runs the coverage check with the other function checks, and a change to rtl/ needs a reason from a report, a review or a failing test, named in its commit.
