===================================================
Release 1.0: hand-off views and the clean rebuild
===================================================

Release 1.0 is commit 8af49e1. Two runs built it. Run release-1a built the block stage by stage in the
working checkout while the commits from 419c05b to 8af49e1 were made, and the committed views under
views/ come from it. Run release-1 then rebuilt everything from a clean clone of 8af49e1 in one
command, and its sign-off run applied the release bars. Every figure in the README and in the
integration notes is release-1's. Paths through the SRAMs rest on their typical-only timing views,
so their figures are estimates.

Changes since closure-1
=======================

The findings are R1 to R5 in the design review (*Discovery-LCE design review*, Release findings).

- The clock stage no longer runs a mirroring pass after hold repair (commit 419c05b). That pass had
  flipped 24,710 cells in closure-1 and 24,709 in closure-1c from the same database, and everything
  downstream followed. Two runs of the hold step from one database then gave byte-identical databases.
- ``make views`` and scripts/check_views.sh (commit 97f1d85). The Liberty models are written with
  clk_core alone, since the model writer gives no arc against a generated clock. -min models carry
  the shortest clock to output, since the writer's output arcs follow the longest path.
- The hold-buffer session places RVT fill, and a second round of the ECO's sessions runs on the
  buffered database (commit efbab12).
- The specification settles the words between the output FIFO and m_axis, with bench checks (commit
  772c9d9). The four mutant survivors are killed or proved equivalent in ``make ci`` (commit 24526ec).

Run release-1a
==============

Run release-1a began from the clock stage of the closure-1 placement, since synthesis, floorplan and
placement had not changed. Stage times: clock stage 259 s, routing 1,770 s on twelve threads, ECO
about 24 minutes (both rounds and the buffer's routing), finishing 147 s.

The ECO's first round swapped cells at SS for setup and at FF and SS for hold, and left one endpoint
for a buffer, ``u_lane[1].u_quant.p_a_q[9]_reg/SI`` at -1.07 ps (FF). The hold-buffer session then
stopped in fill (``DPL-0050 No fillers found for RVTN``), because the swaps had put RVT registers in
the rows. With RVT fill the buffer was placed and routed with no violation (detailed route over the
whole block, 486 s). The second round on the buffered database found nothing to swap. Its check of
every corner and mode, each corner timed alone, read:

.. code-block:: text

   func setup_clk_core_ss_ps 9.55     func hold_clk_core_ff_ps 1.92     shift hold_clk_core_ff_ps 3.02
   func setup_clk_cfg_ss_ps 216.93    func hold_clk_cfg_ff_ps 11.34

The finishing stage's own report times SS and FF in one session, and there it read -1.2 ps of hold
at FF on ``u_cfg.dead_band[8]_reg`` to ``u_rate.dead_band_q[8]_reg`` (clk_cfg to clk_core). The same
database with FF alone reads +1.92 ps, as the ECO did, and sign-off later agreed.

Sign-off of release-1a (``make signoff`` with ``--record``) passed every check but rebuilt, which
failed because views/ had not been committed yet: ``SIGNOFF FAIL lce (not signed off): 28 passed;
failed: rebuilt``. With the views committed, ``signoff run --only rebuilt`` on the same build passed 5 of 5
items (the LEF equal, no Liberty entry different). Its figures are in runs/signoff.csv: setup
+9.553 ps at SS, hold +1.921 ps at FF, 77.35 mW, 496,194 um of wire. Every own check passed.

Views check
===========

``scripts/check_views.sh`` on release-1a's views, against the block timed with sign-off's SPEF:

.. code-block:: text

   check_views: pins pass, 342 signal pins on their sides and 4 Liberty models agree with the netlist's 342 ports
   ss:
     clock arrival, latest register: block 317.18 ps, model 317.18 ps
     clock arrival, earliest register: block 177.35 ps, model 177.35 ps
     largest setup slack difference: +0.70 ps (cfg_phase)
     largest hold slack difference: -0.77 ps (s_axis_tready)
   check_views: timing pass, 666 port slacks of build/lce/views/lce_ss.lib within 2.0 ps of the block
   ff:
     clock arrival, latest register: block 226.06 ps, model 226.06 ps
     clock arrival, earliest register: block 133.82 ps, model 133.82 ps
     largest setup slack difference: +0.73 ps (scan_out[0])
     largest hold slack difference: -0.80 ps (scan_out[0])
   check_views: timing pass, 666 port slacks of build/lce/views/lce_ff.lib within 2.0 ps of the block
   check_views: bad LEF rejected (2 mismatches)
   check_views: bad SS model rejected (1 port slacks beyond tolerance)
   check_views: PASS

The clock arrivals here leave out the SDC's 5% derate, as the models do, so they lie below the own
clock check's figures. The tolerance of 2 ps is about 2.5 times the largest difference seen. Written
from the routed blocks of closure-1 and closure-1c, which differed from the clock stage on, the SS
models had differed by up to 48 ps, and the two LEFs were byte-identical.

Before the -min models existed, the same comparison read output hold slacks up to 294 ps apart at SS
(s_axis_tready, whose longest and shortest paths from clk_core differ most) and 182 ps at FF.

Run release-1
=============

Run release-1 cloned commit 8af49e1 into an empty folder beside the locked limits, so that the
lock check compared them, linked its build folder to an empty one, and ran with an empty HOME and only
PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set:

.. code-block:: text

   make THREADS=6 signoff SIGNOFF_FLAGS=--release

It ran uninterrupted from 04:37 to 06:56 UTC on 24 December 2026, beside run release-1a's sign-off
run and a CI run on the same machine. Stage ends: synthesis 04:40, floorplan 04:41, placement 05:00
(1,174 s), clock stage 05:06, routing 05:40 (2,130 s), ECO 06:05 (the buffer's routing 528 s),
finishing and GDS 06:07, sign-off's extraction 06:08, views and their check 06:17, sign-off run
06:50, own checks 06:56.

Against run release-1a, the clock-stage databases were byte-identical. The later database files
differed in a few bytes of their own encoding, but the routed DEFs written from both 5_route.odb
files, the final DEFs and the five views were identical, and the GDS differed only in its time
stamp. Sign-off's 100 figures were equal but for the RTL simulation's run time. The placement DEF
differed in the orientation of one cell (FN against N), which the clock stage's legalization
removed. The mirroring pass of the placement stage was left in place.

Its check of the views printed the lines of release-1a above, word for word. Sign-off with the
release bars:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      5 of 5 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  macros       11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  bench        15 of 15 items passed
   PASS  power        3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   PASS  rtl          6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed
   SIGNOFF PASS lce: 30 passed; not applicable: frozen, antenna, levels, faults

Own checks with sign-off's parasitics, in the same command:

.. code-block:: text

   PASS: die aspect 2.5000 is within 1% of 2.5
   PASS: SLVT share 1.86% is within 28%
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
     - closure-1 clk_core (ps)
   * - SS
     - 344.0 / 61.8
     - 323.8 / 21.1
     - 343.6 / 62.3
   * - TT
     - 275.3 / 47.3
     - 247.1 / 14.7
     - 268.6 / 41.7
   * - FF
     - 242.2 / 44.4
     - 203.9 / 11.3
     - 230.3 / 36.3

The worst path of each mode, corner and check is in runs/release_1_paths.txt (scripts/worst_paths_excerpt.py), and
the loop paths in runs/release_1_loop_slack.txt. runs/signoff.csv holds run release-1a's recorded figures, which are
release-1's as well, since a release run compares with the record and does not write it.

Not run or not judged here: the chip's grid over the block, dynamic IR drop, scan capture, flat timing inside a chip,
and the output path's steady word rate and latency in the bench.
