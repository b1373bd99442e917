===============================================
Closure run 1: tree, scan order, ECO, RTL names
===============================================

Run closure-1 built lce stage by stage from an empty build folder on 23 and 24 December 2026 with the
changes of commits 7f4db1a to 15e2e75, made one class at a time and each judged at the stage that it
changes before the next stage ran (stages whose script changed ran again). The placed and clock-stage figures below were read from the stage
reports and from the project's scripts named with them; the routed figures are in the sections
that follow.

Synthesis and the rtl check
===========================

``read_slang --no-implicit-memories`` (commit 7f4db1a): no unpacked array is taken for a memory.
Yosys's memory passes had mapped the quantizer's shift arrays (word_q, fifo0_q, fifo1_q,
d_length_q) into rows of another width, and the rtl check of full-2b had found 568 registers whose
names matched no RTL register. Synthesis now gives 84,443 cells (19,900 um2 with the SRAMs).
``signoff run --only rtl`` on that netlist, without the ``[[retimed]]`` entry: PASS, 6 of 6 items,
138 s (notes: compared only with scan_en = 0 and scan_mode = 0; the scan outputs not compared).
The entry is removed.

Clock tree
==========

Each tree was judged at the clock stage by the latest branch arrival that the balance step reads
(SS, placement-estimated parasitics with clock wires on M6), with the eight latest branches and
every stage above them in the stage log. On the placed design of this run (routability-driven
placement of the new netlist):

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - Tree
     - latest branch (ps)
     - branches padded
     - buffers below the trunk
   * - flow of commit 347eb8d (80 um branches of eight leaves, SRAMs on branch nets)
     - 398.2
     - 239
     - 1,893
   * - 40 um branches of six leaves, gate copies (54 copies of 24 gates)
     - 384.9
     - 342
     - 2,094
   * - and SRAM clocks on buffers of their own (tap-fed)
     - 352.3
     - 146
     - 1,477
   * - and lane SRAMs fed from their columns, gates sized ICGx2 to ICGx4
     - 347.8
     - 58
     - 1,356
   * - and column buffers moved to mid-height of their loads (dropped)
     - 352.3
     - 21
     -
   * - and no split buffer: the root drives both halves
     - 340.2
     - 240
     - 1,738
   * - and two column buffers per column, one per half of the height (dropped)
     - 347.5
     - 234
     - 1,754

The latest branch first was the one that carried lane 2's CDF SRAM clock pin 37.7 um away (384.9 ps);
with the SRAMs on buffers of their own, the latest were branches behind an ICGx1 that drove four
branch buffers (the gate's stage 46 ps). In the trunk, the split buffer added 61 ps at SS, and the
column buffers reach their northernmost taps 65 ps after their own output against 40 ps for the
nearest (placement estimates, on which single-width M6 stands for the trunk's triple-width wire).
Neither moving the column buffers to mid-height nor splitting each column in two helped, since the
longer wire from the trunk cost more than the taps gained.

The own clock check (``scripts/clock_report.tcl``) on that clock stage's database, with placement
estimates on M5 as the script sets them: clk_core SS 392.0 ps insertion and 65.4 ps skew,
TT 332.3 / 71.1, FF 300.9 / 75.5; clk_cfg within its limits. The routed figures are below.

Scan order and hold buffers
===========================

``flow/restitch.tcl`` orders the chains again after the tree (commit 433d493). Of 12,668
consecutive pairs, 12,094 share a leaf and 484 more a branch. ``scripts/hold_buffers.tcl`` on the
clock stage's database, both on the same placed design:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Clock stage
     - hold buffers
     - scan input
     - SRAM input
     - other
     - placed cells
   * - flow of commit 347eb8d (chains by location, SRAMs on branches)
     - 11,251
     - 5,726
     - 1,841
     - 3,684
     - 99,831
   * - chains by leaf, SRAM clocks ahead of their registers
     - 979
     - 175
     - 0
     - 804
     - 89,483

Of the 11,251, 4,769 drove a further hold buffer; of the 979, 237. Launch and capture registers of
the 5,679 scan-input buffers of the old order sat on different branches. At the lane SRAMs, fed
from their columns, the worst hold into an SRAM at FF read +10.3 ps and the worst setup into one at
SS +647.9 ps, with no hold buffer; the output FIFO's SRAM, fed from a tap, +21.6 ps and +79.3 ps.

Placement
=========

The first routing attempt on that placement (routability-driven global placement) was stopped
after global route: setup at SS read -132.2 ps there (placement estimates on the same database:
-91.8 ps), on lane 3's quantizer loop from pos_q[0] to p_b_q[12], whose registers stood 60 um apart
(the layout picture showed much of lane 3's logic south of lane 2's SRAMs) and whose cells were all
SLVT already. The global router also took the non-default rule off two column nets (clk_column_1
and clk_column_2) to ease congestion. Three placements were tried from the same floorplan, side by
side on four threads each:

- the lanes' registers held to inclusive regions over their SRAM bands (8 um margin): the placer
  stopped (GPL-0301, 111% utilization, the bands overlapping); with no margin it took the bands
  from the other cells as fences and started repair at -885 ps. Dropped.
- density 0.60 instead of 0.65: repair started at -563.9 ps on lane 3's p_b_q[10]. Dropped.
- timing-driven global placement: setup +2.6 ps after placement (ideal clocks), against -29.2 ps;
  quantizer loops 141.7 to 174.1 ps inside the period (101.1 to 232.6 before), coder paths 44.3 to
  78.1 ps (21.7 to 48.9); 81,933 cells (86,358); 1,157 s for the stage (1,181 s). Adopted
  (commit b652dba). The lanes' bottom halves sit as before. The placed database of this run is
  that trial's: its script chose the same ``global_placement`` command through an environment
  variable, and the committed placement script runs that command alone.

The balance step now pads every branch to the first round's latest arrival, overshooting by at most
0.3 of a pad (commit a7c5826): branches spread over about 20 ps instead of 35.

Clock stage of the adopted placement
====================================

Timing-driven placement, then the tree of commit a7c5826: 59 copies of 26 shared gates, 45 gates
sized up, latest branch 335.1 ps at the balance target (341.3 ps after the pads, SS, M6 estimate),
2,163 buffers below the trunk. Setup +2.7 ps and hold +8.0 ps at the end of the stage (SS and FF,
placement estimates); 85,654 cells with 1,140 hold buffers (215 on scan inputs, none on SRAM
inputs, 925 on other pins; 194 drive a further hold buffer). Own clock check on that database
(placement estimates on M5): clk_core SS 404.4 ps / 62.7 ps, TT 330.3 / 57.2, FF 298.6 / 64.7.

Routing
=======

Global route without overflow and without the router dropping any non-default rule; after repair
on its parasitics, setup -28.7 ps at SS (TNS -285.0 ps) and hold +5.0 ps at FF. Detailed route on
twelve threads to 0 violations. The stage took 1,995 s (122 to 143 minutes on six threads in the
earlier runs). 85,902 cells with 1,290 hold buffers, 58.58% utilization, SLVT 1.85%, 496,069 um of
wire (591,585 in full-2b) and 915,078 vias. On the extraction of the routing stage (SS and FF in
one session): setup -17.4 ps at SS, hold +3.1 ps at FF.

ECO
===

Each session loaded one corner and the one extraction (``reports/eco.spef``, 59 s):

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Step
     - Corner, mode
     - Result
   * - 1
     - SS, func
     - 6 balance pads to SLVT (87 registers later than 344 ps, then 7, then none); setup -17.23 ps
       (7 endpoints) to +4.93 ps with 88 data-path cells to SLVT; no slew violation
   * - 2
     - FF, func
     - hold +0.11 ps, one endpoint under the 1.5 ps margin: its leaf buffer, then the branch above
       it, to LVT, +1.62 ps
   * - 3 to 6
     - SS; SS; FF; FF shift
     - nothing under the margins; no endpoint listed for hold buffers
   * - checks
     - every corner and mode
     - func: setup +4.93 / +145.83 / +201.23 ps and hold +23.78 / +11.72 / +1.62 ps at SS / TT / FF;
       shift: hold +20.93 / +17.49 / +7.95 ps; clk_cfg at least +10.62 ps

Each session took 37 to 56 s; the whole stage about eight minutes. No endpoint was left for
``eco_buffers.tcl``, which then wrote the swapped database unchanged. The hold-buffer session was
run apart on a copy of the swapped database with two endpoints listed by hand
(u_in.skid_q[150]_reg/D and u_lane[1].u_quant.word_q[5]_reg/D): both buffers were placed, their
nets routed again, and detailed route ended at 0 violations (1,621 s on four threads, the router
going over the whole block); that database was not used further.

Sign-off, first run
===================

``make THREADS=12 signoff`` at commit dcf3b47 (the ECO without its pad step):

.. code-block:: text

   SIGNOFF PASS lce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the die-area goal in (goals 2 of 2). Recorded figures: setup slack +4.928 ps and hold slack
+1.619 ps, the ECO's own readings to the last digit shown (+4.93 and +1.62 ps): the remaining
difference between the ECO's timing and sign-off's is under 0.01 ps at the worst path of each
check, so the ECO's margins (3.0 ps setup, 1.5 ps hold) are kept as they are. Power 77.3 mW,
wire 496,069 um, cell area 12,554.5 um2.

Own checks of that run: outline, SLVT share (1.95%), TT and FF clock limits and loop paths passed.
Three failed:

- clock at SS: clk_core insertion 350.7 ps (limit 350) at u_cfg.theta_words[972]_reg, skew
  69.5 ps. The latest branch carried three balance pads that legalization had spread over 12 um.
  Fix: the ECO's pad step (commit 15e2e75).
- scan shift and the four-state reset simulation of the final netlist: elaboration stopped on the
  missing ICGx2 and ICGx3 models. Fix: sim/ICGx2_4_ASAP7_75t_L.sv (commit 99cc831); both then
  passed on that database (16 chains in 1,109 cycles; 17 control outputs known).

Sign-off, second run
====================

``make THREADS=12 signoff`` at commit 15e2e75, on run closure-1's routed database (the ECO, the
finishing stage and the GDS built again):

.. code-block:: text

   PASS  lock, structure, design, grid, bench, coverage, crossings, equiv, macros, parasitics,
         electrical, corners, slack (36 of 36 items), lvs (7 of 7), exceptions, constrained,
         clocks, sdc, rtl (6 of 6), power, gatesim, routing, ir, drc, mutants, goals (2 of 2)
   N/A   frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Recorded figures (runs/signoff.csv): setup slack +4.928 ps (SS), hold slack +1.619 ps (FF), power
77.34 mW (workload, TT), wire 496,069 um, cell area 12,554.5 um2, 84,434 synthesized cells, die
39,237.7 um2 (the goal is at most 39,300 um2). The worst path of each mode, corner and check is in
runs/closure_1_paths.txt. Paths through the SRAMs rest on their typical-only timing views and are
estimates.

ECO against sign-off, worst path of each check: setup at SS +4.93 ps in the ECO against +4.93 ps
in sign-off; hold at FF +1.62 against +1.62; hold at SS +23.78 against +23.8; setup at TT +145.83
against +144.7 ps; hold at TT +11.72 against +11.7. In the shift mode the ECO reads +7.95 ps of hold
at FF for clk_core's path group, sign-off +1.6 ps as the worst of all paths of that mode (the same
functional path as in func). Where the two differ at all, sign-off's figure is within 1.2 ps, and
the margins of 3.0 ps setup and 1.5 ps hold cover it.

Own checks (``make -k own-checks`` with sign-off's parasitics, same command):

.. code-block:: text

   PASS: die aspect 2.5000 is within 1% of 2.5
   PASS: SLVT share 1.96% is within 28%
   PASS: insertion and skew within limits at SS
   PASS: insertion and skew within limits at TT
   PASS: insertion and skew within limits at FF
   PASS: no negative slack on the loop paths
   PASS: scan shift through all 16 chains
   PASS: every control output known after reset (rtl)
   PASS: every control output known after reset (netlist)
   PASS: every control output known after reset (netlist)

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - clk_core insertion / skew (ps)
     - clk_cfg insertion / skew (ps)
     - full-2b clk_core (ps)
   * - SS
     - 343.6 / 62.3 (latest u_cfg.theta_words[993]_reg)
     - 322.6 / 22.0
     - 417.3 / 106.2
   * - TT
     - 268.6 / 41.7
     - 245.9 / 14.8
     - 325.6 / 77.0
   * - FF
     - 230.3 / 36.3
     - 202.8 / 11.4
     - 287.7 / 71.9

Limits: clk_core 350 ps, clk_cfg 420 ps, skew 80 ps. At SS the insertion delay is 6.4 ps under its
limit, short of the 10 ps aimed at; the skew is 17.7 ps under. Loop-path slack (runs/closure_1_loop_slack.txt):
the quantizer loops +130.9 to +163.0 ps at SS, the coder updates +7.2 to +83.6 ps at SS, every loop
at least +265.2 ps at TT and +394.1 ps at FF; hold on them at least +14.2 ps at FF.

Clean rebuild (run closure-1c)
==============================

``make THREADS=6 signoff`` on a clean clone of commit 15e2e75, on an empty build folder, with an
empty HOME and only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set, ran uninterrupted from 00:35 to
02:11 UTC on 24 December 2026: 96 minutes from the empty folder to the last own check (synthesis to
GDS, the whole sign-off and the own checks). Stage times: floorplan 78 s, placement 1,041 s, clock
stage 226 s, routing 2,061 s, ECO about 8 minutes, finishing 116 s.

.. code-block:: text

   SIGNOFF PASS lce: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS: die aspect 2.5000 is within 1% of 2.5
   PASS: SLVT share 2.00% is within 28%
   PASS: insertion and skew within limits at SS
   PASS: insertion and skew within limits at TT
   PASS: insertion and skew within limits at FF
   PASS: no negative slack on the loop paths
   PASS: scan shift through all 16 chains
   PASS: every control output known after reset (rtl)
   PASS: every control output known after reset (netlist)
   PASS: every control output known after reset (netlist)

The lock check is N/A there, since no locked copy sits beside the clone. Figures: setup +8.2 ps at
SS, hold +3.0 ps at FF, power 77.33 mW, 496,050 um of wire; clk_core SS 343.5 / 62.6 ps, TT
267.5 / 41.1, FF 226.9 / 31.2; clk_cfg SS 321.9 / 21.1.

Synthesis, placement (the DEF byte for byte), the clock stage's reports and the scan chains came
out the same as closure-1's. The routing stage did not: from the repair at global route on its
figures differ (TNS at SS -292.3 against -285.0 ps at global route, 496,050 against 496,069 um of
wire, setup -22.1 against -17.4 ps after detailed route), though both started from identical
clock-stage databases on twelve threads. Routing on six threads had repeated in earlier runs; on
twelve it does not, and both results signed off. The README's figures are closure-1's.
