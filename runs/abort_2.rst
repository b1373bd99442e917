=======================================================================
Run abort-2: the abort pair kept through a second core reset
=======================================================================

Run abort-2 carries one RTL change into the layout: the byte packer keeps an abort pair that is due
through a later core reset alone (commit d94eea6). Both grades, ``lce`` at 1.0 GHz and ``lce-1g1`` at
1.1 GHz, are timed on the one layout. The flow is the one of run abort-1; no stage script changed.

How it ran
==========

1. A clean clone of commit d94eea6, with an empty build folder and an empty HOME:
   ``make THREADS=12 views``, 17:52 to 19:26 (94 minutes). Synthesis finished at 17:56, placement at
   18:18, the tree at 18:24, routing at 18:54, the ECO at 19:04 and the final database at 19:09.
   Extraction and views took the rest. The function checks (``make THREADS=3 function``) ran beside it.
2. The four Liberty models that it built were committed in b9fb72e; the LEF had not changed. The clone
   was moved to b9fb72e (which also holds 6ea64d2, a change of the own clock check's pending key and no
   build input), and ``make THREADS=12 signoff`` rebuilt nothing: every stage's stamp was current. It
   ran the sign-off command for both names side by side with ``--record`` (to 19:53), then the own
   checks (to 20:02). Exit status 0.
3. runs/signoff.csv from that run is committed with this record.

Sign-off
========

.. code-block:: text

   SIGNOFF PASS lce: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   figures: ... synth_cells=84973 die_area_um2=39238 core_area_um2=37279 cell_area_um2=12547 wire_length_um=4.7579e+05
            power_mw=78.481 period_ns=1 setup_slack_ns=0.098215 hold_slack_ns=8.2e-05 ...
   SIGNOFF PASS lce-1g1: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   figures: ... power_mw=82.646 period_ns=0.909 setup_slack_ns=0.007215 hold_slack_ns=8.2e-05 ...

lock is not applicable in a clone without the locked limits beside it; ``signoff lock`` passes in the
working tree. rebuilt passed 5 of 5 (the committed views equal those rebuilt). electrical passed at every
corner: the worst slew is 0.3117 ns at FF against 0.32.

.. list-table:: Sign-off slack of run abort-2 (ps)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Check
     - SS
     - TT
     - FF
   * - Setup, lce (1,000 ps)
     - +98.2
     - +181.0
     - +214.7
   * - Setup, lce-1g1 (909 ps)
     - +7.2
     - +90.0
     - +123.7
   * - Hold, functional mode (both)
     - +12.5
     - +6.8
     - +4.0
   * - Hold, shift mode (both)
     - +11.4
     - +4.9
     - +0.1

The worst setup path at SS at both grades is lane 2's first coder, ``u_lane[2].u_coder0.bypass_value_q[5]_reg``
to ``low_sum_q[10]_reg``. The worst hold path is in shift mode at FF: the input ``rst_cfg_n`` to the first
stage of its synchronizer, ``u_rst_cfg.u_sync.stage1_q_reg``, at +0.08 ps. In functional mode the worst
hold is the latent stream's input ``s_axis_tdata[18]`` to ``u_in.skid_q[174]_reg`` at FF, +4.0 ps. The
ECO's own timing read the same path at +1.6 ps, over its hold margin of 1.5 ps, so it mended nothing
there. The 1.5 ps between the two lie in the port's input delay, which the SDC counts from a clock
arrival: the port's data leave at 177.4 ps in the ECO's timing and at 175.9 ps in sign-off's. The worst path of each mode, corner and check is in runs/abort_2_paths_lce.txt and
runs/abort_2_paths_lce-1g1.txt.

Power on the workload at TT is 78.48 mW at 1,000 ps and 82.65 mW at 909 ps. Static IR drop is 0.82%
(VDD) and 0.85% (VSS) at 1.0 GHz, and 0.86% and 0.90% at 1.1 GHz.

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
     - +0.2
     - not timed
     - 82,505
   * - Clock tree (estimated)
     - -20.7
     - +9.4
     - 85,576 (712 hold buffers)
   * - Global route
     - -6.1
     - +9.7
     - 
   * - Detailed route (extracted)
     - +6.9
     - +2.2
     - 85,868 (879 hold buffers)
   * - ECO, threshold swaps (one corner a session)
     - +7.22
     - +5.35 (functional), +1.57 (shift)
     - 6 swaps to SLVT at SS (4 of them pads for insertion delay), no hold swaps
   * - ECO, hold buffers and second round
     - +7.22
     - the same
     - no endpoint listed, no buffer
   * - Sign-off
     - +7.2
     - +4.0 (functional), +0.1 (shift)
     - 

Synthesis gave 84,973 cells (84,830 in run abort-1). Utilization was 54.02% at the floorplan, 57.23%
after placement and 58.56% routed, the SLVT share 2.00% of the final cells, the wire length 475,793 um and
the router's violations 0.

Own checks
==========

Every own check ran at the end of ``make signoff``. Outline 2.5000 (pass). SLVT 2.00% (pass).
Scan shift through all 16 chains in 1,127 cycles (pass). The four-state reset simulation passed on the
RTL, the synthesized netlist and the netlist of the final database. The views were within 0.79 ps of the
block at both grades (scripts/check_views.sh). Loop-path slack was not negative at any corner at either
grade (runs/abort_2_loop_slack_lce.txt and runs/abort_2_loop_slack_1g1.txt).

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
     - +120.2
     - +374.8
     - +514.5
     - +29.2
     - +283.8
     - +423.5
   * - Coder cycle 1
     - +98.2
     - +336.7
     - +464.7
     - +7.2
     - +245.7
     - +373.7
   * - Coder cycle 2
     - +108.6
     - +364.2
     - +505.7
     - +17.6
     - +273.2
     - +414.7

Hold of the loop paths is at least +40.9 ps at SS and +12.6 ps at FF.

The clock check (runs/abort_2_clock.txt) ended OPEN at each corner on the one item that signoff/pending
lists, now under the key clock_skew_clk_core:

.. list-table:: Clock insertion delay and skew of run abort-2 (ps)
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Corner
     - clk_core registers: latest / earliest / skew
     - SRAM clock pins: latest / earliest
     - clk_core all sinks: insertion / skew
     - clk_cfg: insertion / skew
     - Result
   * - SS
     - 342.9 / 271.7 / 71.2
     - 230.1 / 194.4
     - 342.9 / 148.5
     - 305.7 / 14.1
     - skew over all sinks open
   * - TT
     - 267.1 / 220.7 / 46.4
     - 189.4 / 159.3
     - 267.1 / 107.9
     - 235.7 / 11.4
     - skew over all sinks open
   * - FF
     - 226.1 / 189.6 / 36.6
     - 167.7 / 140.6
     - 226.1 / 85.5
     - 197.2 / 10.3
     - skew over all sinks open

The cause is that of run abort-1 (runs/abort_1.rst, Own checks): the tree clocks each SRAM two or three
stages ahead of the registers around it. With the key changed, the clock check was run on run abort-1r's
final database at SS: it ended OPEN with signoff/pending and with tests/cases/checks/clock_pending_skew,
and failed with tests/cases/checks/clock_pending_none, which now also holds the key in its former form.

Port groups
===========

scripts/slack_survey.tcl on the final database with sign-off's parasitics (runs/abort_2_port_slack.txt):

.. list-table:: Worst slack by group (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Group
     - Setup SS 1,000
     - Setup SS 909
     - Hold FF
   * - Latent stream in
     - +135.9
     - +44.9
     - +5.4
   * - s_axis_tready
     - +139.4
     - +48.4
     - +84.2
   * - Byte stream out
     - +105.7
     - +14.7
     - +60.2
   * - m_axis_tready
     - +119.7
     - +28.7
     - +32.8
   * - scan_in (clk_cfg's worst setup)
     - +237.0
     - +146.0
     - +9.2
   * - AXI4-Lite in
     - +379.6
     - +197.6
     - +8.3
   * - SRAM read; write and address
     - +625.1; +145.7
     - +534.1; +54.7
     - +114.5; +8.8

The survey times the functional mode only. It reads the latent stream's hold at FF as +5.4 ps, while
sign-off reads +4.0 ps on the same port.

The abort pair
==============

The top-level bench is the locked one. Its reset_core run now also requires one abort pair when a second
core reset comes after the rest of a cut frame was dropped and before the pair owed for it was taken. On
the previous packer that run failed ("abort pair not offered 3 cycles after rst_core_n rose", then
substream words where the abort words were due); at d94eea6 it passed, and sign-off's bench passed 15 of
15. The byte packer's unit bench derives its expected pair with the same rule and gained the case: 48
errors on the previous packer, none on the new one.
