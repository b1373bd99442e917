=====================================
Release 1.1: the 1.1 GHz grade
=====================================

Release 1.1 signs off one layout at two grades. The 1.0 GHz grade keeps the sign-off name ``lce`` and
every target of release 1.0. The 1.1 GHz grade, ``lce-1g1``, times the same database with clk_core at
909 ps and clk_cfg at 1,818 ps (``signoff run signoff/lce.toml -D grade=-1g1``). The functional SDC takes
the period from ``LCE_GRADE``, and every stage of the flow optimizes at 909 ps. Paths through the SRAMs
rest on their typical-only timing views, so their figures are estimates.

Slack survey of release-1 at 909 ps
===================================

Release-1's final database (commit 8af49e1) was timed with clk_core at 909 ps, each corner in its own
OpenROAD session with sign-off's extraction of that corner (``scripts/slack_survey.tcl`` for the port
groups, ``scripts/loop_slack.tcl`` for the loops, full table in runs/grade_1g1_survey_loop_slack.txt).
Slack in ps, propagated clocks.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 10 44

   * - Group
     - SS
     - TT
     - FF
     - Worst path at SS and its cause
   * - Coder cycle 1 (8 coders)
     - -36.1 to -81.4
     - +172.9
     - +298.2
     - ``u_lane[1].u_coder0.internal_bypass_reg`` to ``low_sum_q[8]_reg``. 234 ps in two placement
       buffers fanning out to 59 and 27 pins before the first gate, then the bypass barrel shift of
       range_q in front of the multiplier.
   * - Coder cycle 2 (8 coders)
     - -6.0 to -52.2
     - +222.7
     - +374.5
     - ``range_sum_q``/``low_sum_q`` to ``pending_q``, ``byte_data``, ``run_left_q`` and ``low_q``. The
       shift decision (a NOR2x1 driving 16 pins) feeds the byte emit logic in the same cycle.
   * - Quantizer loops (4 lanes)
     - +36.0 to +73.8
     - +291.9
     - +429.8
     - Pass, with less than the +40 ps that the tree, routing and ECO can take away.
   * - Latent stream in
     - -50.2 (42 of 334 ends)
     - +34.5
     - +92.6
     - ``s_axis_tvalid`` to ``u_in.skid_q[176]_reg``. The port drives 102 pins before its first register.
   * - s_axis_tready
     - -57.9
     - +91.1
     - +162.4
     - ``u_rst_core.u_sync.stage2_q_reg`` to ``s_axis_tready``. The ready is gated by the core reset
       synchronizer's output from across the die.
   * - Byte stream out
     - -69.0 (1 of 70)
     - +49.8
     - +100.8
     - ``u_rst_core.u_sync.stage2_q_reg`` to ``m_axis_tvalid``, gated the same way.
   * - m_axis_tready
     - -35.9 (53 of 77)
     - +65.9
     - +140.1
     - ``m_axis_tready`` to a clock gate's enable in the output stage.
   * - scan_out
     - -72.3 (2 of 16)
     - +50.9
     - +107.6
     - ``u_lane[0].u_quant.word_q[222]_reg`` to ``scan_out[11]``. The chain ends in lane 0, about
       350 ps of wire buffers from its pin.
   * - cfg_phase, scan_in
     - +161.7, +125.9
     - 
     - 
     - Pass.
   * - AXI4-Lite in, out
     - +179.0, +426.0
     - 
     - 
     - Pass (clk_cfg at 1,818 ps).
   * - clk_cfg to clk_core, clk_core to clk_cfg
     - +123.4, +238.6
     - 
     - 
     - Pass.
   * - SRAM read, SRAM write and address
     - +562.1, +166.0
     - 
     - 
     - Pass (estimates).
   * - clk_core, all
     - -81.4 (1,183 of 26,856)
     - +34.5
     - +92.6
     - Every failing end is in the coders or the port groups above.

Hold stays positive at 909 ps (the period does not enter it): the coder groups read +15.1 ps or more at
FF. The fast grade is therefore a setup problem of the coders and the clk_core ports, with nothing to
gain at TT or FF.

Trial placement (trial 1g1-t1)
==============================

The rewritten range coder (commit f3511f7) was synthesized with ABC at 909 ps, floorplanned on release
1.0's outline and placed, with ideal clocks and parasitics estimated from placement. Cell area for the
floorplan was 10,955.6 um2 against release-1's 10,990.5, so the starting utilization fell from 53.97% to
53.88%, and the die needs no larger row count.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group at SS, ps
     - Release-1 at 909 ps (routed)
     - Trial 1g1-t1 (placed)
     - Run 1g1-a (placed)
   * - Coder cycle 1, worst of 8
     - -81.4
     - +40.5
     - +61.9 (both cycles)
   * - Coder cycle 2, worst of 8
     - -52.2
     - +76.4
     -
   * - Quantizer loops, worst of 4
     - +36.0
     - +64.5
     - +80.0

The coder's changes, each read from the survey's paths:

- low and range are stored as added. Their byte shift becomes a one-hot select, with a copy for each
  operand mux and for the low path, so the shift no longer waits on the leading-zero decision and no
  control register drives the whole 32-bit datapath (the worst release-1 path spent 234 ps in its
  fanout buffers).
- The cdf and freq products have separate operand muxes and Booth encoders.
- The byte release (emit, cache, outstanding count and the run register) moves to the cycle after the
  adds, which takes the emit logic out of the second cycle.
- A bypass step takes one more cycle for its range shift ahead of the multiply. The workload figure
  went from 1,809 to 1,803 latents per 1,000 cycles (locked bench, 15 of 15 runs passing).

The port groups at the trial placement read +3.4 ps (byte stream out) to +37.9 ps (latent stream in)
with ideal clocks, which hides the launch clock's insertion on output paths, so they were judged again
after the tree.

Run 1g1-a
=========

Run 1g1-a built commit 98d1bc9 in the working checkout at 909 ps from synthesis on (``make finish``). The
coder groups kept their margin through the tree and routing, and the port groups carried the run.

After the tree (SS, propagated clocks, estimated parasitics, ``scripts/slack_survey.tcl``), 135 of
27,341 endpoints failed, all in the latent stream's group:

.. code-block:: text

   latent stream in            -134.6 130/313  s_axis_tvalid -> _150618_/ENA
   m_axis_tready                 -4.9   1/77  m_axis_tready -> _150603_/ENA
   scan_out                       4.3   0/16  u_packer.m_axis_tdata[51]_reg/QN -> scan_out[6]

``_150618_`` is the clock gate of the input skid buffer. A clock gate hangs near the root of the tree,
so its clock pin is reached about 180 ps before the flops it gates, while the port's input delay counts
from the flops' mean arrival. A port that drives a gate's enable therefore loses those 180 ps. Global
routing then took 100 extra iterations and 14 minutes (two clock column nets lost their non-default
rule), and finished with no overflow. After detailed routing and extraction, at SS:

.. code-block:: text

   latent stream in              18.2  0/313  s_axis_tvalid -> _150618_/ENA
   s_axis_tready                 35.6    0/1  u_rst_core.u_sync.stage2_q_reg/QN -> s_axis_tready
   byte stream out               62.3   0/70  u_rst_core.u_sync.stage2_q_reg/QN -> m_axis_tvalid
   m_axis_tready                 36.1   0/77  m_axis_tready -> u_packer.m_axis_tdata[26]_reg/D
   scan_out                       5.1   0/16  u_cfg.theta_words[176]_reg/QN -> scan_out[1]
   clk_core, all                  5.1 0/27341  u_cfg.theta_words[176]_reg/QN -> scan_out[1]

The ECO's own session, which places the port budgets the way sign-off does, read -15.1 ps on one end,
``s_axis_tvalid`` to ``_150618_/ENA``, and found no swap that helped. Its hold-buffer session then
stopped with ``[ERROR DRT-1231] Pin u_lane\[3\].u_quant.p_d_q\[4\]_reg/SE does not have access point``,
on a net that no buffer touched, and the run ended there.

Fixes that followed, each in its own commit:

- Synthesis keeps an enable that lies in the combinational cone of s_axis_tvalid, s_axis_tlast,
  s_axis_tdata or m_axis_tready as a mux on the flop's D pin instead of a clock gate (515 flops,
  +79 um2, 192 clock gates for 199).
- Scan chains end on the register nearest their scan_out pin and start by their scan_in pin, and the
  restitch after the tree takes out placement's repeaters on the old route to the port. On release-1's
  placement after the tree this moved the chain ends from 49.5 to 339.2 um away to 6.4 to 40.2 um, and the
  worst scan_out slack at 909 ps from -45.7 to +166.9 ps.
- The hold-buffer session routes the net of a pin that the router finds without an access point again,
  up to three times.

Run 1g1-b
=========

Run 1g1-b built commit 9450598 from a clean clone with an empty build folder and an empty HOME
(``make THREADS=12 signoff``). Synthesis gave 84,940 cells, and the floorplan started at 54.09% on
release 1.0's outline. After placement the coder groups read +23.8 to +67.4 ps and the quantizer
loops +58.2 to +112.9 ps at SS (ideal clocks, estimated parasitics).

The tree left 92 setup ends failing by up to 9.6 ps (SS, estimated parasitics), all from
``s_axis_tvalid`` through the skid buffer's enable muxes to ``u_in.skid_q[*]_reg/D``:

.. code-block:: text

                      400.0  727.7 ^ input external delay
     1   14.8   97.1   54.3  782.0 ^ s_axis_tvalid (in)
    53   43.9   35.6   62.2 1074.3 v place3624/Y (BUFx24_ASAP7_75t_L)
     1    0.6   14.2   66.8 1141.1 v _114093_/Y (AO21x1_ASAP7_75t_L)
                      270.7 1179.7   clock network delay (propagated)
                              -9.6   slack (VIOLATED)

The skid buffer's flops are clocked 57 ps ahead of the mean arrival that the port budget counts
from. Global routing needed 7 extra iterations (run 1g1-a: 100). Routed and extracted, setup read
-16.7 ps at SS and hold -1.5 ps at FF in the routing stage's own report, with 0 router violations,
471,807 um of wire and 749 hold buffers.

The ECO's first session, timed as sign-off times it, read -10.23 ps on 3 ends at SS and left +7.68 ps
after 36 threshold swaps. Hold at FF left one end, ``u_in.skid_q[172]_reg/D`` at +1.05 ps, under the
ECO's 1.5 ps margin. Its hold buffer met the router's DRT-1231 again, on
``u_cfg.theta_words\[480\]_reg/SE``; the net was routed again and the stage ended with 0 violations
after about 30 minutes of detailed routing.

The second ECO round found nothing to swap. Extraction and the views followed. ``flow/views.py`` then
stopped with ``views.py: pin m_axis_tvalid has 0 cell_rise tables``, because the model writer gave that
pin its second load template and the script replaced only tables of the first. The fix (commit
dbbe8d5) gives each -min table the arrivals' loads as its own index, and the views were built again in
the same clone. ``scripts/check_views.sh`` then timed the models against the block at both grades:

.. code-block:: text

   check_views: timing pass, 666 port slacks of build/lce/views/lce_ss.lib within 2.0 ps of the block at 1000 ps
   check_views: timing pass, 666 port slacks of build/lce/views/lce_ff.lib within 2.0 ps of the block at 1000 ps
   check_views: timing pass, 666 port slacks of build/lce/views/lce_ss.lib within 2.0 ps of the block at 909 ps
   check_views: timing pass, 666 port slacks of build/lce/views/lce_ff.lib within 2.0 ps of the block at 909 ps
   check_views: FAIL the timing check passed an SS model with one output 20 ps late

The last line is the check's own bad input, which was spoilt only in tables of the first template;
the script now spoils any template.

Sign-off of run 1g1-b
---------------------

lce ran inside ``make signoff``. lce-1g1 was started by hand beside it in the same clone with
``--record`` and its own output folder, to finish within the session, and the make's second run was
stopped. The recipe now runs both side by side.

.. code-block:: text

   SIGNOFF FAIL lce (not signed off): 25 passed; failed: rtl, electrical, rebuilt
   figures: ... power_mw=78.327 period_ns=1 setup_slack_ns=0.092837 hold_slack_ns=0.001516 timed_endpoints=55344
   SIGNOFF FAIL lce-1g1 (not signed off): 23 passed; failed: rtl, power, ir, electrical, rebuilt
   figures: ... period_ns=0.909 setup_slack_ns=0.001837 hold_slack_ns=0.001516 timed_endpoints=55344

   fail slew/func/FF: 1 pins over; worst _152719_/A 0.3317 ns (at most 0.32)
   fail registers: 472 of 13360 registers' next states differ from the RTL: u_lane[0].u_coder0.range_carry_q[10], ...
   fail period/clk_core: the workload test=workload runs clk_core at 1 ns, and the mode func signs it off at 0.909 ns

.. list-table:: Worst slack of run 1g1-b, sign-off (ps)
   :header-rows: 1
   :widths: 30 14 14 14 14 14 14

   * - Grade
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - lce, 1,000 ps
     - +92.8
     - +153.5
     - +184.6
     - +8.6
     - +4.7
     - +1.5
   * - lce-1g1, 909 ps
     - +1.8
     - +62.5
     - +93.6
     - +8.6
     - +4.7
     - +1.5

The worst paths of each mode and corner are in runs/grade_1g1_paths_lce.txt and
runs/grade_1g1_paths_lce-1g1.txt. Against the survey of release-1 at 909 ps (-81.4 ps at SS on 1,183
ends), every setup check of the fast grade passes. What keeps both names from SIGNOFF PASS:

- rtl: all 472 differing registers are the freq product's carry-save pair (range_sum_q, range_carry_q)
  in the eight coders, while the equivalence check of the same netlist passes. The pair's sum is kept
  and its split differs. The synthesis pass that does it is not found yet.
- electrical: one pin's slew, the port buffer of s_axil_bresp[0] on the constant-low net of one
  TIELOx1 that reaches every constant output along the south edge (``hilomap -singleton``).
- power and ir (lce-1g1 only): the power run of the 909 ps mode needs the workload bench at that
  period (power.workload in the configuration).
- rebuilt: release 1.0's views were still committed; run 1g1-b's views are committed now.

The project's own checks then ran by hand in the clone (``make -k own-checks`` with lce's parasitics)
and all passed. Insertion and skew of clk_core were 339.6 / 65.6 ps at SS, 262.9 / 41.6 at TT and
220.5 / 29.5 at FF, and of clk_cfg 304.7 / 17.6, 234.1 / 12.8 and 194.6 / 9.9 ps. The loop paths at SS:

.. list-table:: Loop-path slack of run 1g1-b, worst over lanes and coders (ps)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Group
     - lce SS
     - lce TT
     - lce FF
     - lce-1g1 SS
     - lce-1g1 TT
     - lce-1g1 FF
   * - Quantizer loop (4)
     - +130.2
     - +380.2
     - +518.8
     - +39.2
     - +289.2
     - +427.8
   * - Coder cycle 1 (8)
     - +98.9
     - +329.4
     - +448.8
     - +7.9
     - +238.4
     - +357.8
   * - Coder cycle 2 (8)
     - +125.6
     - +377.3
     - +520.6
     - +34.6
     - +286.3
     - +429.6

Hold of the loop paths is at least +38.3 ps at SS and +11.1 ps at FF at both grades. The full tables,
each corner with its own extraction, are runs/grade_1g1_loop_slack_lce.txt and
runs/grade_1g1_loop_slack_1g1.txt. Scan shift passed through all 16 chains in 1,126 cycles, the
four-state reset simulation on the RTL, synthesized and final netlists, SLVT 2.09%, outline 2.5000.
runs/signoff.csv holds run 1g1-b's figures of both names.

Causes of run 1g1-b's misses
----------------------------

rtl. Each coder holds two copies of its bypass operand select, one for the cdf product's multiplier
mux and one for the freq product's, declared as one 2-bit vector whose bits take the same next state.
Yosys's ``wreduce`` (run inside ``synth -run coarse:fine``) reads the upper bit as a sign extension of
the lower and folds the vector to one flop, although synthesis marks every register ``keep``; the keep
attribute stops the removal of a register, not the narrowing of its width. The freq product's multiplier
then reads ``bypass_operand_q[0]``, while the RTL reads ``bypass_operand_q[1]``. Sign-off compares each
register's next state from matched registers taken as free inputs, so the two copies, equal in every
reachable state, are independent there, and every bit of the freq product's carry-save pair
(range_sum_q, range_carry_q) whose cone reaches the select differed: 472 registers, 59 in each coder.
The fold also undid the copy's purpose, which was to halve the fanout of that select.

The registers found by comparing Yosys's flop bits before and after its coarse pass on the whole design
(a script outside the repository): ``wreduce`` is the one pass that moves a flop bit of the RTL onto
another flop, 8 bits in all, one in each coder. The other names that leave a flop there are the unread
bypass select of each operand's upper byte (``cdf_operand_sel_q[3]``, ``freq_operand_sel_q[3]``) and
the carry-save pairs' constant bit 0, removed as unloaded or constant. With the two selects declared as
separate registers (commit 0cfadbe), the same comparison finds no flop that carries two of the RTL's
flop bits. Sign-off's rtl check itself runs in the next whole run.

electrical. ``hilomap -singleton`` gave the block one TIELOx1, whose net reached every constant output's
port buffer along the south edge; once the clock gates' SE pins move to scan_en at the scan step, those
buffers are its only loads. Synthesis now gives each constant bit its own tie cell, so each lies beside
its load (commit 0cfadbe).

power and ir (lce-1g1). signoff/lce.toml includes ``signoff/lce_grade$grade.toml``: the file of lce-1g1
sets power.workload to ``test=workload +period_ns=0.909``, and the file of lce sets nothing, so lce's
power run is unchanged. The bench reads the first ``+period_ns`` on its command line, ahead of the one
that sign-off appends.

Run 1g1-c
=========

Run 1g1-c built commit 0cfadbe from a clean clone with an empty build folder and an empty HOME
(``make THREADS=12 signoff``, both names side by side with ``--record``), in 101 minutes from synthesis
to the views and 35 more for sign-off. Synthesis gave 85,186 cells; the floorplan held release 1.0's
outline at a starting utilization of 54.17%. The stages' own reports, clk_core at 909 ps:

.. list-table:: Worst clk_core slack through run 1g1-c's stages, SS (ps)
   :header-rows: 1
   :widths: 40 20 20

   * - Stage
     - Setup
     - Hold (FF)
   * - After the tree, estimated parasitics
     - -0.6 (2 ends)
     - +9.9 (SS)
   * - Global route
     - +0.1
     - +10.0
   * - Detailed route, extracted
     - +7.9
     - not reported
   * - ECO, as sign-off times it, before its swaps
     - -3.5 (1 end)
     - -11.6 (19 ends)
   * - ECO, after 10 setup and 45 hold swaps
     - +9.0
     - -0.4 (1 end)
   * - Sign-off, after 2 hold buffers
     - +9.6
     - +1.6

The hold-buffer session routed its 2 buffers in 10 minutes without DRT-1231. Sign-off of both names:

.. code-block:: text

   SIGNOFF FAIL lce (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record
   figures: ... synth_cells=85186 cell_area_um2=12588 wire_length_um=4.7743e+05 power_mw=78.293 period_ns=1 setup_slack_ns=0.10058 hold_slack_ns=0.001575
   SIGNOFF FAIL lce-1g1 (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record
   figures: ... synth_cells=85186 cell_area_um2=12588 wire_length_um=4.7743e+05 power_mw=82.44 period_ns=0.909 setup_slack_ns=0.009584 hold_slack_ns=0.001575

   PASS  rtl          6 of 6 items passed
   PASS  electrical   (no pin over the slew limit)
   lce-1g1 power total: 82.44 mW on the run test=workload +period_ns=0.909, mode func, corner TT
   lce-1g1 ir drop/VDD: 0.89671 % (at most 2), 6.28 mV; drop/VSS: 0.93243 % (at most 2), 6.53 mV

rebuilt compared the views of run 1g1-b, still committed; the views of run 1g1-c are committed after it,
and the run that built them again is the release run below.

.. list-table:: Before and after: run 1g1-b against run 1g1-c
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Run 1g1-b (9450598)
     - Run 1g1-c (0cfadbe)
   * - rtl (both names)
     - 472 registers differ
     - pass, 6 of 6
   * - electrical (both names)
     - 1 pin at 0.327 to 0.332 ns
     - pass
   * - lce-1g1 power, ir
     - not measured (workload at 1 ns)
     - 82.44 mW; 0.90% VDD, 0.93% VSS
   * - Setup SS, lce / lce-1g1
     - +92.8 / +1.8
     - +100.6 / +9.6
   * - Setup TT, lce / lce-1g1
     - +153.5 / +62.5
     - +177.2 / +86.2
   * - Setup FF, lce / lce-1g1
     - +184.6 / +93.6
     - +214.2 / +123.2
   * - Hold SS / TT / FF
     - +8.6 / +4.7 / +1.5
     - +14.9 / +9.5 / +1.6
   * - Coder cycle 1, cycle 2, quantizer loop at SS, 909 ps
     - +7.9, +34.6, +39.2
     - +16.2, +25.8, +16.0
   * - clk_core insertion / skew, SS
     - 339.6 / 65.6
     - 335.8 / 59.3
   * - Hold buffers of the ECO
     - 1, after a DRT-1231 retry
     - 2, no retry

The port groups at both grades (``scripts/slack_survey.tcl`` on the final database, each corner's
extraction; runs/grade_1g1_port_slack.txt):

.. list-table:: Port-group slack of run 1g1-c (ps)
   :header-rows: 1
   :widths: 30 17 17 17

   * - Group
     - Setup SS, 1,000 ps
     - Setup SS, 909 ps
     - Hold FF
   * - Latent stream in
     - +100.0
     - +9.0
     - +10.1
   * - s_axis_tready
     - +126.2
     - +35.2
     - +127.2
   * - Byte stream out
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
   * - AXI4-Lite in, out (clk_cfg)
     - +344.5, +632.4
     - +162.5, +450.4
     - +6.6, +48.4
   * - SRAM read; write and address
     - +630.7; +173.4
     - +539.7; +82.4
     - +111.0; +10.1

The own checks ran at the end of ``make signoff`` and all passed: outline 2.5000, SLVT 1.84% of 85,862
cells, clk_core insertion and skew 335.8 / 59.3 ps at SS, 273.6 / 49.9 at TT and 242.5 / 48.0 at FF,
clk_cfg 321.3 / 27.8, 246.4 / 20.0 and 205.1 / 16.0 ps, scan shift through all 16 chains in 1,127
cycles, and the four-state reset simulation on the RTL, synthesized and final netlists. Loop-path slack,
worst over lanes and coders, each corner with its own extraction (runs/grade_1g1_loop_slack_lce.txt and
runs/grade_1g1_loop_slack_1g1.txt):

.. list-table:: Loop-path slack of run 1g1-c (ps)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Group
     - lce SS
     - lce TT
     - lce FF
     - lce-1g1 SS
     - lce-1g1 TT
     - lce-1g1 FF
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

Hold of the loop paths is at least +35.8 ps at SS and +10.2 ps at FF. The worst path of each mode,
corner and check of both names is in runs/grade_1g1_paths_lce.txt and runs/grade_1g1_paths_lce-1g1.txt.

Release run (run 1g1-d)
=======================

Run 1g1-d built commit b100c42, which carries run 1g1-c's views and runs/signoff.csv, from a clean clone
with an empty build folder and an empty HOME: ``make THREADS=12 signoff SIGNOFF_FLAGS=--release``, both
names side by side with the release bars. Synthesis and the floorplan repeated run 1g1-c's byte for
byte (1_synth.v, 2_floorplan.odb), and the placement, tree and global-route summaries were the same,
but the layout was not:

.. code-block:: text

   SIGNOFF FAIL lce (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults
   figures: ... cell_area_um2=12588 wire_length_um=4.7752e+05 power_mw=78.294 period_ns=1 setup_slack_ns=0.096148 hold_slack_ns=0.001764
   SIGNOFF FAIL lce-1g1 (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults
   figures: ... cell_area_um2=12588 wire_length_um=4.7752e+05 power_mw=82.441 period_ns=0.909 setup_slack_ns=0.005148 hold_slack_ns=0.001764

   fail views/lce_ss.lib: 138 entries differ from build/lce/views/lce_ss.lib: lce/clk_core/timing/cell_fall/values
        (338.35446 against 334.82379), lce/m_axis_tready/timing/fall_constraint/values (32.89564 against 30.96200), ...
   fail views/lce_ff.lib: 135 entries differ ...; lce_ss_min.lib 138; lce_ff_min.lib 133; views/lce.lef equal

Every other check passed at both grades with the release bars, the record check among them (the
figures within 2% of run 1g1-c's). Setup read +96.1 ps (lce) and +5.1 ps (lce-1g1) at SS, hold +13.0,
+10.2 and +1.8 ps at SS, TT and FF, power 78.29 and 82.44 mW, IR drop 0.83% and 0.86% at 1.0 GHz and
0.90% and 0.93% at 1.1 GHz.

The cause of the difference, read from the two builds' stage outputs: 3_place.def of the two runs
differs in one line, the orientation of one cell,

.. code-block:: text

   run 1g1-c:  - _132516_ AND2x2_ASAP7_75t_L + PLACED ( 234144 57780 ) FS ;
   run 1g1-d:  - _132516_ AND2x2_ASAP7_75t_L + PLACED ( 234144 57780 ) S ;

which is the last step of the placement stage, ``optimize_mirroring`` in flow/place.tcl. The tree
stage already leaves that pass out for this reason (it flipped 24,710 cells in one run and 24,709 in
the next). Every later stage follows the one flipped cell: the detailed router's track assignment
differed (39,811 against 39,920 vertical wires in its first step), the ECO placed 2 hold buffers in
run 1g1-c and 3 in run 1g1-d, and the models' arcs moved by up to 3.5 ps. Whether the router and the
ECO repeat exactly once the placement does was not tested here. The fix is to leave the mirroring
pass out of the placement stage as well, which changes the layout, so its views must be built and
committed by one run and rebuilt by a second, and neither has been run yet.

The own checks of run 1g1-d all passed: outline 2.5000, SLVT 1.83%, clk_core insertion and skew 332.9 /
56.5 ps at SS, 272.1 / 48.5 at TT and 241.6 / 47.1 at FF, clk_cfg 321.4 / 28.5, 247.7 / 21.7 and
207.2 / 18.4 ps, the loop paths at least +14.8 ps (coder cycle 1), +24.0 (cycle 2) and +18.2
(quantizer loops) at SS at 909 ps and at least +105.8 ps at 1,000 ps, scan shift through all 16
chains in 1,127 cycles, and the four-state reset simulation on the RTL, synthesized and final netlists.
