====================================================================
Run abort-1: abort pair after a cut frame, clock skew over all sinks
====================================================================

Run abort-1 carries two changes into the layout. The first is the byte packer's abort condition: a core
reset alone now raises the abort pair when an accepted group is unfinished or the input unit's
inside-frame flag is set. The second is the own clock check, which now measures clk_core's skew over all
of its sinks, the nine SRAM clock pins included. The placement stage also no longer runs
``optimize_mirroring`` (runs/grade_1g1.rst, Release run). Both grades, ``lce`` at 1.0 GHz and ``lce-1g1``
at 1.1 GHz, are timed on the one layout.

How it ran
==========

1. A clean clone of commit ca93db6 (RTL, bench, placement change), with an empty build folder and an
   empty HOME: ``make THREADS=12 views``, 09:05 to 10:52 (107 minutes). The top-level bench, the
   function checks and a CI run ran beside it at times. Synthesis finished at 09:08, placement at 09:31,
   the tree at 09:40, routing at 10:15 and the final database at 10:38. Extraction and views took the
   rest.
2. The four Liberty models that it built were committed in 46071c2 with the open item of the clock
   check (signoff/pending). The LEF had not changed. The clone was moved to 46071c2, and
   ``make THREADS=12 signoff`` rebuilt nothing: every stage's stamp was current. It ran the sign-off
   command for both names side by side with ``--record`` (10:59 to 11:22), then the own checks (to
   11:31). Exit status 0.
3. runs/signoff.csv from that run is committed in 38e0789.

Sign-off
========

.. code-block:: text

   SIGNOFF PASS lce: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   figures: ... synth_cells=84830 die_area_um2=39238 core_area_um2=37279 cell_area_um2=12574 wire_length_um=4.7901e+05
            power_mw=78.64 period_ns=1 setup_slack_ns=0.091175 hold_slack_ns=0.000901 ...
   SIGNOFF PASS lce-1g1: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   figures: ... power_mw=82.821 period_ns=0.909 setup_slack_ns=0.000175 hold_slack_ns=0.000901 ...

lock is not applicable in a clone without the locked limits beside it; ``signoff lock`` passes in the
working tree. rebuilt passed 5 of 5 (the committed views equal those rebuilt).

.. list-table:: Sign-off slack of run abort-1 (ps), functional mode
   :header-rows: 1
   :widths: 22 26 26 26

   * - Check
     - SS
     - TT
     - FF
   * - Setup, lce (1,000 ps)
     - +91.2
     - +196.4
     - +238.8
   * - Setup, lce-1g1 (909 ps)
     - +0.2
     - +105.4
     - +147.8
   * - Hold (both)
     - +12.5
     - +5.1
     - +0.9
   * - Output setup, lce / lce-1g1
     - +123.7 / +32.7
     - +199.9 / +108.9
     - +234.8 / +143.8

The worst setup path at SS at both grades is lane 3's quantizer, ``u_lane[3].u_quant.pos_q[0]_reg`` to
``p_b_q[12]_reg``. Every data cell on it is SLVT already. Its time goes on wire: four buffers on long
nets take 41 to 52 ps each. The capture register's clock also arrives 48.4 ps before the launch
register's (257.5 against 305.9 ps, in the ECO's timing). The worst hold path is the latent stream's
input ``s_axis_tdata[123]`` to ``u_in.skid_q[279]_reg`` at FF. The worst path of each mode, corner and
check is in runs/abort_1_paths_lce.txt and runs/abort_1_paths_lce-1g1.txt.

Power on the workload at TT is 78.64 mW at 1,000 ps and 82.82 mW at 909 ps. Static IR drop is 0.83%
(VDD) and 0.85% (VSS) at 1.0 GHz, and 0.86% and 0.91% at 1.1 GHz.

Stages
======

Slack at 909 ps, as each stage's own report gives it (clk_core, ps):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Setup SS
     - Hold FF
     - Cells
   * - Placement (estimated parasitics, ideal clocks)
     - -1.4
     - not timed
     - 82,239
   * - Clock tree (estimated)
     - -26.8
     - +10.0
     - 85,547 (732 hold buffers)
   * - Global route
     - -55.7
     - +10.0
     - 
   * - Detailed route (extracted)
     - -10.4
     - -3.7
     - 85,810 (872 hold buffers)
   * - ECO, threshold swaps (one corner a session)
     - +0.18
     - -5.07 (4 ends)
     - 29 swaps to SLVT at SS (18 of them pads for insertion delay), 11 hold swaps at FF
   * - ECO, hold buffers and second round
     - +0.17
     - +1.56
     - 6 hold buffers, routed in 468 s, no DRT-1231
   * - Sign-off
     - +0.2
     - +0.9
     - 

Synthesis gave 84,830 cells (85,186 in run 1g1-c). Utilization was 57.23% after placement and 58.63%
routed, the SLVT share 2.22% of the final cells, the wire length 479,010 um and the router's violations 0.

Own checks
==========

Every own check ran at the end of ``make signoff``. Outline 2.5000 (pass). SLVT 2.22% (pass).
Scan shift through all 16 chains in 1,127 cycles (pass). The four-state reset simulation passed on the
RTL, the synthesized netlist and the netlist of the final database. Loop-path slack was not negative at any
corner at either grade (runs/abort_1_loop_slack_lce.txt and runs/abort_1_loop_slack_1g1.txt).

.. list-table:: Loop-path slack, worst over lanes and coders (ps)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Group
     - SS 1,000
     - TT 1,000
     - FF 1,000
     - SS 909
     - TT 909
     - FF 909
   * - Quantizer loops
     - +121.8
     - +375.9
     - +515.6
     - +30.8
     - +284.9
     - +424.6
   * - Coder cycle 1
     - +96.1
     - +357.1
     - +490.7
     - +5.1
     - +266.1
     - +399.7
   * - Coder cycle 2
     - +131.0
     - +386.1
     - +520.5
     - +40.0
     - +295.1
     - +429.5

Hold of the loop paths is at least +35.6 ps at SS and +9.9 ps at FF.

The clock check (runs/abort_1_clock.txt) now judges clk_core over its registers and its SRAM clock pins
together. It ended OPEN at each corner on the one item that signoff/pending lists:

.. list-table:: Clock insertion delay and skew of run abort-1 (ps)
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Corner
     - clk_core registers: latest / earliest / skew
     - SRAM clock pins: latest / earliest
     - clk_core all sinks: insertion / skew
     - clk_cfg: insertion / skew
     - Result
   * - SS
     - 343.8 / 282.2 / 61.6
     - 230.7 / 206.6
     - 343.8 / 137.2
     - 329.5 / 21.6
     - skew over all sinks open
   * - TT
     - 271.5 / 226.7 / 44.8
     - 190.3 / 171.4
     - 271.5 / 100.1
     - 251.7 / 15.7
     - skew over all sinks open
   * - FF
     - 234.0 / 190.8 / 43.2
     - 169.7 / 152.9
     - 234.0 / 81.1
     - 207.9 / 12.1
     - skew over all sinks open

The SRAMs are clocked two or three tree stages ahead of the registers around them, by design of the
tree (flow/clock_tree.tcl). That meets the hold of their inputs (about 50 ps in their views) and gives
the read path its long clock-to-output. Lane 0's SRAMs are the earliest and the output FIFO's the
latest. The SRAM paths have the slack to carry it at SS at 909 ps: read +540.8 ps, write and address
+37.0 ps. Hold of the SRAM inputs is +12.8 ps at FF (runs/abort_1_port_slack.txt). Within 80 ps over all
sinks, each SRAM pin would have to arrive no earlier than 263.8 ps at SS, 33 to 57 ps later than now.
Their inputs' hold would then need delay buffers, which means a new tree and hold repair. That was not
made, and the item stays open.

The check was first run on the clock stage's database with placement estimates. There it read 138.3 ps at
SS and 96.8 ps at FF. With a pending list that has no row of its own
(tests/cases/checks/clock_pending_none) it failed at both corners. With a row for the skew alone
(tests/cases/checks/clock_pending_skew) it failed at SS on the unlisted insertion delay (391.9 ps on
those estimates) and ended OPEN at FF.

Port groups
===========

scripts/slack_survey.tcl on the final database with sign-off's parasitics (runs/abort_1_port_slack.txt):

.. list-table:: Worst slack by group (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Group
     - Setup SS 1,000
     - Setup SS 909
     - Hold FF
   * - Latent stream in
     - +103.3
     - +12.3
     - +2.8
   * - s_axis_tready
     - +133.4
     - +42.4
     - +99.1
   * - Byte stream out
     - +141.9
     - +50.9
     - +60.2
   * - m_axis_tready
     - +95.6
     - +4.6
     - +34.0
   * - scan_in (clk_cfg's worst setup)
     - +224.4
     - +133.4
     - +15.7
   * - AXI4-Lite in
     - +361.6
     - +179.6
     - +7.8
   * - SRAM read; write and address
     - +631.8; +128.0
     - +540.8; +37.0
     - +112.8; +12.8

The survey reads the latent stream's hold at FF as +2.8 ps, while sign-off reads +0.9 ps on the same
port. The project's timing of port paths has been up to 2 ps off sign-off's before (runs/release_1.rst).

The abort pair
==============

The top-level bench is the locked one. Its reset_core run now requires exactly one abort pair after a
core reset that follows the last trailer inside a frame. On the RTL before ca93db6 the bench failed that
run alone (``signoff run --only bench``: 14 of 15 items, "abort pair not offered 3 cycles after
rst_core_n rose"). At ca93db6 it passed 15 of 15. The byte packer's unit bench gained the same case: it
failed with 29 errors on the previous packer and passed on the new one.
