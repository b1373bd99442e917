=====================================================================
Run abort-2r: a second clean build of run abort-2 on the same machine
=====================================================================

Run abort-2r asks whether a clean ``make signoff`` rebuilds run abort-2's layout when the machine is the
same. It does not: the layout parts in the tree stage, in the object numbering of the buffers that the
stage's repair inserts, and detailed routing then differs.

How it ran
==========

A clean clone of commit 1abaa05 (run abort-2's design and views; its one RTL change since d94eea6 is a
comment, and the synthesized netlist was byte for byte run abort-2's), with an empty build folder and an
empty HOME, on the machine of run abort-2: ``make THREADS=12 signoff SIGNOFF_FLAGS=--release``, 20:10 to
22:23. Synthesis finished at 20:13, placement at 20:36, the tree at 20:42, routing at 21:13, the final
database at 21:37 and the views at 21:46. A CI run went beside it for part of the time. Exit status 2.

Sign-off
========

.. code-block:: text

   SIGNOFF FAIL lce (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF FAIL lce-1g1 (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults

- rebuilt: the LEF equals the committed one; the four Liberty models differ from run abort-2's in 169
  (SS), 152 (FF), 168 (SS, -min) and 151 (FF, -min) entries, the largest at rst_cfg_n's constraints
  (215.5 ps here against 196.5 ps in the committed SS model).
- record passed 20 of 20 with the release bars against runs/signoff.csv: setup +98.9 ps at SS at 1.0 GHz
  and +7.9 ps at 1.1 GHz, hold +3.9 ps (functional and shift mode at FF), power 78.48 and 82.64 mW.
- Every other check passed at both grades, electrical among them. Every own check passed but the clock
  check, OPEN on the listed skew (149.1, 108.4 and 85.5 ps at SS, TT and FF).

Where the two builds part
=========================

Each stage's database was compared byte for byte with run abort-2's:

- 1_synth.v, 2_floorplan.odb and 3_place.odb are identical.
- 4_1_tree.odb, the tree stage's, differs in 69,875 bytes at the same size. Written out as DEF, the two
  are identical. Dumped object by object (id, name, connections), 33 nets and the buffers on them differ:
  the buffers that the stage's ``repair_design`` puts on long scan-in nets (wire7704 to wire7736 and
  load_slew7718, load_slew7732, load_slew7737) and their nets have the same names and connections but
  other object ids, since they fill the ids freed earlier in a different order. The stage's own report
  (reports/cts_summary.txt) is the same in both.
- Global routing's figures are equal. Detailed routing's are not: wire length 475,683 um against 475,793,
  setup at SS +7.1 ps against +6.9 in the routing stage's report.

The routing stage run twice on one machine from one tree database gave identical databases (run
abort-1r's record). So the router repeats when its input database repeats byte for byte, and the
numbering of the tree stage's new objects, which the DEF does not carry, is what did not repeat here.
Why the freed ids come back in another order was not found; the stage runs OpenROAD on four threads, and
that was not varied.
