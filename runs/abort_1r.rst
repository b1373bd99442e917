==========================================================
Run abort-1r: a second clean build of run abort-1's design
==========================================================

Run abort-1r builds the design of run abort-1 again, from committed files alone and with the release
bars, to see whether the flow repeats its layout without the placement stage's mirroring pass. It did
not: the layout first differs after detailed routing, and the rebuilt layout misses the slew limit at FF
on one net. The design signed off remains run abort-1's layout (runs/abort_1.rst); nothing of this run
is committed but its records.

How it ran
==========

A clean clone of commit aeb431d (the design of ca93db6 with run abort-1's views and record), with an
empty build folder and an empty HOME, on a machine other than run abort-1's:
``make THREADS=12 signoff SIGNOFF_FLAGS=--release``, 12:38 to 15:10. A CI run (8 jobs) ran beside it
until 13:12. Synthesis finished at 12:42, placement at 13:09, the tree at 13:18, detailed routing at
13:50, the final database at 14:14 and the views at 14:40; both sign-off runs ended at 14:57 and the own
checks at 15:10. Exit status 2.

Sign-off
========

.. code-block:: text

   SIGNOFF FAIL lce (not signed off): 27 passed; failed: electrical, rebuilt; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF FAIL lce-1g1 (not signed off): 27 passed; failed: electrical, rebuilt; not applicable: lock, frozen, antenna, levels, faults

Excerpts are in runs/abort_1r_signoff.txt. Every other check passed at both grades, the record check
among them (20 of 20 against runs/signoff.csv with the release bars).

- rebuilt: the four Liberty models built by this run differ from those committed from run abort-1 in 149
  (SS) and 176 (FF) entries; the LEF is the same. The largest difference is m_axis_tready's setup
  constraint at SS, 30.2 ps in the committed model against 19.6 ps here.
- electrical: 14 pins of one net are over the slew limit of 0.32 ns at FF, in both modes, the worst at
  0.327 ns. The net is driven by a BUFx10 that placement's repair inserted (place3041) and has 86
  loads. The same pins read 0.311 ns at SS and TT, under the limit. The ECO stage mends slew only in its
  SS sessions (flow/eco.tcl), so nothing in the flow looks at slew at FF; run abort-1's layout passed the
  slew limit at every corner.

Slack at both grades, functional mode (ps), against run abort-1:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Check
     - abort-1r
     - abort-1
   * - Setup, lce-1g1 (909 ps), SS / TT / FF
     - +0.3 / +106.7 / +146.0
     - +0.2 / +105.4 / +147.8
   * - Setup, lce (1,000 ps), SS
     - +91.3
     - +91.2
   * - Hold, SS / TT / FF
     - +11.1 / +4.4 / +1.0
     - +12.5 / +5.1 / +0.9

The worst hold path at FF is s_axis_tdata[118] to ``u_in.skid_q[118]_reg`` here. Power (78.64 mW at
1,000 ps, 82.82 mW at 909 ps) and cell area (12,574 um2) equal run abort-1's to the figures' precision;
the wire length is 4.7917e+05 um against 4.7901e+05.

Where the layouts part
======================

The database of run abort-1 was not kept, so the two runs are compared by the figures that each stage
reports, not by the databases. Placement (82,239 cells, 57.23% utilization), the tree (85,547 cells,
732 hold buffers), global routing (-55.7 ps setup at SS at 909 ps, +10.0 ps hold at FF) and the
routing stage's cell count (85,810, 872 hold buffers) gave the same figures in both runs. Detailed routing did not: -11.9 ps of setup at SS
and -3.4 ps of hold at FF here, against -10.4 and -3.7. From there the ECO took other paths (46 threshold
swaps at SS, 14 of them pads, against 29 with 18 pads; 5 hold buffers against 6). On this machine the routing stage
was run a second time at 12 threads from run abort-1r's tree database (``make THREADS=12 route`` in a
clone at aeb431d whose build held copies of run abort-1r's databases up to the tree, 15:12 to 15:55): its
global-route and routed databases were byte for byte those of run abort-1r. The router therefore
repeats on one machine; whether the two layouts part because of the machine, or in an earlier stage whose
database differed while its figures did not, was not found, since run abort-1's databases are gone.

The clock check ended OPEN at each corner on the listed item, with clk_core's skew over all sinks at
138.8, 100.9 and 82.1 ps (SS, TT, FF). Die aspect, SLVT share (2.24%), loop-path slack at both grades,
scan shift through all 16 chains and the four-state reset simulation on the RTL and both netlists
passed.
