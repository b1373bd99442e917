===================================================
Second full pass, ECO and finishing again: sign-off
===================================================

Run full-2b is full-2's routed database (``5_route.odb``, unchanged: same clock tree, same routing)
taken again through the ECO stage, the finishing stage and the GDS at commit 4e6489e, with the
stream filter of commit 99a1729, on 23 December 2026, and then through the whole sign-off
(``make THREADS=9 signoff`` at 99a1729). It is the first whole sign-off run of lce with a verdict.

The first whole run of this session
===================================

At the start of the session, ``make THREADS=12 signoff`` ran whole on full-2 as it stood (commit
d675574). It ended ``SIGNOFF FAIL lce (not signed off): 23 passed; failed: rtl, routing, drc; open:
lvs, slack``. Its misses and their causes:

- routing: 10,543 markers of the router's checker (corner spacing on M2 to M7, end-of-line rules),
  and drc: 31,130 markers of the rule deck (28,310 of V1.M2.EN.2, 2,440 of M3.S.6, 358 of M2.S.6,
  20 of V1.S.3, 2 of M2.S.2), none of them in stock blocks. Cause: the ECO stage of full-2 wrote its
  database after extraction, and extraction drops the detailed router's patches (the flow's own
  detailed route had ended on 0 violations). Fix: the ECO chooses its swaps on the extracted design
  and ``flow/eco_apply.tcl`` applies them to the routed database as the router wrote it.
- lvs gds/wires: the 9 M2 wires that KLayout's DEF reader joined and lost. Fix:
  ``flow/def_short_ends.py`` (see *Discovery-LCE floorplan and placement*, Routing and finishing).
  A first version of it also cut a wire that was a single 3 nm segment (lvs: 1 M2 wire missing on a
  run stopped early); commit 99a1729 leaves such a wire whole. On full-2b's DEF it drops nothing.
- rtl registers: 568 of 12,684 registers' next states differed from the RTL. Cause: Yosys's memory
  passes map the quantizer's four shift arrays (word_q, fifo0_q, fifo1_q, d_length_q) into rows of
  another width, so their flops are named by row and bit (word_q[0][0] to word_q[0][127] for four
  words of 64 bits); the rest were what they feed. Fix: a ``[[retimed]]`` entry in signoff/lce.toml;
  ``signoff run --only rtl`` then passed in 244 s.
- slack hold/func/FF and hold/shift/FF: -5.2 ps on the scan-input path from u_in.rec_data[31]_reg
  to u_lane[0].u_buf.queue_q[3][18]_reg/SI (QN wired straight to SI). Fix: the ECO moves the
  launching register to its RVT twin.
- Pending rows that no longer failed (drc M6.W.3, rtl macros): removed.

ECO
===

From ``build/lce/reports/eco_summary.txt`` (extracted parasitics; these equalled sign-off's):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - 
     - clk_core setup SS (ps)
     - clk_core hold SS (ps)
     - clk_core hold FF (ps)
   * - before
     - -12.6 (TNS -21.7)
     - -9.3
     - -7.5
   * - after
     - +2.2
     - +1.8
     - +0.1

52 swaps (``reports/eco_swaps.txt``): 47 data-path cells to SLVT, 4 clock buffers to LVT (three
leaves, then one branch), and u_in.rec_data[31]_reg to SDFHx1_ASAP7_75t_R (worst hold -5.2 to 0.0
ps in that step; the register's own worst setup slack stayed 682.3 ps). No slew violation. Cells
102,383 (12,360 hold buffers), 61.73% utilization, SLVT 1.66%, 591,585 um of wire, 1,063,299 vias.

Sign-off
========

The tool's own lines (``build/signoff/lce``):

.. code-block:: text

   PASS  lock, size, design, placement, structure, grid, bench, coverage, crossings, equiv, macros,
         electrical, parasitics, slack (36 of 36 items), corners, lvs (7 of 7), rtl (6 of 6),
         power, exceptions, clocks, constrained, sdc, routing (6 of 6), gatesim, ir, drc (3 of 3),
         mutants, goals
   N/A   frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Recorded figures (runs/signoff.csv): setup slack +0.00219 ns, hold slack +0.000086 ns (the FF
corner, in both modes), power 77.9 mW, wire 591,585 um, cell area 13,779.4 um2. The worst path of
each mode, corner and check is in runs/full_pass_2b_paths.txt. Paths through the SRAMs rest on
their typical-only timing views and are estimates; the hold margin at FF is 0.1 ps.

Own checks
==========

``make -k own-checks`` with sign-off's parasitics, in the same ``make signoff``:

.. code-block:: text

   PASS: die aspect 2.5000 is within 1% of 2.5
   PASS: SLVT share 1.66% is within 28%
   MISS: clk_core insertion 417.3 ps over 350 ps
   MISS: clk_core skew 106.2 ps over 80 ps
   FAIL: 2 limits missed at SS
   PASS: insertion and skew within limits at TT      (clk_core 325.6 / 77.0 ps)
   PASS: insertion and skew within limits at FF      (clk_core 287.7 / 71.9 ps)
   PASS: no negative slack on the loop paths         (SS, TT and FF)
   PASS: scan shift through all 16 chains
   PASS: every control output known after reset      (RTL, synthesized and final netlists)

clk_cfg: SS 376.2 ps insertion, 16.5 ps skew (limit 420 / 80). The clk_core miss at SS is the open
item of this run (signoff/pending, clock_insertion_skew).

Why the tree misses at SS
=========================

Read from the routed tree with sign-off's SS parasitics (per leaf buffer: arrival at its input and
the buffers above it). Of 848 leaves, 767 sit below three to five balance pads (BUFx2, about 20 ps
each at SS); those groups arrive at 338 to 344 ps on average, while the 21 unpadded leaves,
which set the balance target, arrive at 278 to 344 ps. The late references are ungated registers in
the north of the core, whose branch nets span up to 80 um with ten leaves (75 fF; one leaf's cell
delay was 108 ps on the slow edge that reached it), and single registers (read_slot_q, first_q of
each lane) that share one clock gate with a group of several hundred registers elsewhere. The pads,
sized on placement estimates, then carry every other branch up to that target.

Trial tree
==========

A trial tree was built in a separate work folder from the same placed design (its flow is not that
of this commit): branches at most 40 um across with at most six leaves (80 um and eight here), and a
copy of a shared clock gate, with the same enable and test enable, at the centre of each group of its
registers more than 40 um from the median of that gate's registers (32 copies). At the clock stage it
estimated the latest branch at 356.0 ps instead of 412.9, with 1,438 buffers below the trunk
instead of 2,084 and 8,580 hold buffers instead of 11,999. It was routed (global route without
overflow, setup at SS -30.0 ps there against -11.4; detailed route to 0 violations; 584,923 um,
1,035,116 vias, 98,291 cells with 8,937 hold buffers, 60.94% utilization; the routing stage took
122 minutes against 143) and taken
through the ECO and finishing stages:

- ECO: setup at SS -18.4 to +2.2 ps (196 cells to SLVT); hold at FF -6.2 to +0.2 ps (13 clock
  buffers to LVT, 5 registers to RVT, and one buffer behind the scan_in[13] port to RVT, a step
  that the flow of this commit does not have).
- Own clock check, on the finishing stage's extraction (the same rules as sign-off's): clk_core
  SS 349.0 ps insertion and 58.5 ps skew, TT 281.0 / 50.4, FF 248.1 / 50.0; clk_cfg SS 314.5 /
  15.9. Both limits are met at every corner, insertion at SS by 1.0 ps.
- One slew violation is left, at SS (-8.7 ps) and FF (-13.2 ps) on _154411_/A: the gate copies took
  their test enable from the original gate's tie-low net, which then ran 230 um across the die. Each
  copy needs its own tie cell, which means building the tree again.

A whole sign-off run on the trial (in its work folder, whose pending list was still d675574's)
ended ``SIGNOFF FAIL lce (not signed off): 22 passed; failed: rtl, drc, lvs, electrical; open:
slack``. rtl, drc and lvs failed only on their stale pending rows; equiv and rtl pass with the gate
copies, and routing, gatesim, power and ir pass. The real misses: electrical, slew on _154411_/A in
every mode and corner (0.3286 to 0.3332 ns, at most 0.32); slack, hold at FF by 0.97 ps in both modes
on s_axis_tdata[4] to u_in.skid_q[0][160]_reg/D, a port path that the trial's ECO read as +0.2 ps.
The own clock check with that run's parasitics gave the figures above.

So the trial meets the clock targets that this commit misses, but not yet sign-off's slew limit;
it is the next step (tie cells for the gate copies, then the clock stage, routing and sign-off
again, about four hours).
