1.2 GHz grade: the whole release run
====================================

Run 015 is ``make signoff GRADE=1200 NUM_CORES=8`` in a fresh clone of
commit 74a5621 with an empty ``build/``. The record rows of
``runs/signoff.csv`` for ``refiner_1200`` and ``refiner_1200_recovered`` and
the Vt report's fix (dd8b8c9) were in place, so the step loop ran through
without a hold. It rebuilt the grade from the committed files to GDS, ran its
ECO, signed off the closed block, ran the project's own checks and the clock
tree measurement on it, recovered its leakage, signed off the recovered block
with its record, frozen and leakage checks, ran the checks and the clock tree
measurement again on the recovered block, and wrote the Vt report and the
views and read the views back. Nothing was changed or rerun by hand.

Steps
-----

::

   PASS  sign-off, every check in both modes at every corner (679 s)
       SIGNOFF PASS refiner_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  floorplan and scan targets on the placed block (3 s)
   PASS  starting utilization and outline (2 s)
   PASS  starting utilization check rejects a bad input (3 s)
   PASS  Vt shares (3 s)
   PASS  Vt share check rejects a bad input (7 s)
   PASS  scan flush through every chain (184 s)
   PASS  scan flush rejects a bad input (372 s)
   PASS  four-state simulation after reset (27 s)
   PASS  four-state simulation rejects a bad input (27 s)
   PASS  clock tree insertion delay and skew (307 s)
   PASS  clock tree measurement rejects a bad input (87 s)
   PASS  leakage recovery on the closed block (3322 s)
   PASS  sign-off of the recovered block, with its frozen and leakage checks (678 s)
       SIGNOFF PASS refiner_1200_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  Vt shares after recovery (3 s)
   PASS  scan flush through every chain after recovery (196 s)
   PASS  four-state simulation after recovery (22 s)
   PASS  clock tree insertion delay and skew after recovery (306 s)
   PASS  Vt report of the closed and the recovered block (6 s)
   PASS  hand-off views from the recovered block, read back (856 s)
   20 passed, 0 failed

The run took 4 hours 30 minutes of wall time (18:48 to 23:16 UTC), 44
minutes less than run 014, which had been held and had run a sign-off
beside another. The flow's detailed route took 2,296 s, and the recovery
55 minutes.

Against run 014
---------------

Run 015 rebuilt run 014's block exactly:

* The databases are equal byte for byte: the routed block before the ECO
  (``base/6_final.odb``), after it (``eco/6_final.odb``) and after recovery
  (``recovered/6_final.odb``). The flow's stage table gives the same hash
  for every stage but the two synthesis steps and global route; from
  detailed route on the hashes are equal again. The synthesis files carry
  the clone's path in their source attributes (``1_2_yosys.v`` names it
  9,969 times). Run 015's ``5_1_grt.odb`` is 24 bytes shorter than run
  014's; that difference was not examined, and the routed database built
  from it is equal.
* The GDS files have the same size; of their 10,015,852 records, only 185
  differ, all of them the date stamps of the library and structure headers
  (read with a record-by-record comparison of the two files).
* Every figure of both sign-off reports equals run 014's: 100 figures of
  ``refiner_1200`` and 105 of ``refiner_1200_recovered``, all but the RTL
  simulation's run time, which was left out of the comparison.
* The clock tree tables of the closed and the recovered block equal run
  014's line for line, but the line that names the output file.
* The Vt report gives the same counts, shares and leakage; only its run
  names and line breaks differ.
* The views equal run 014's byte for byte (Liberty at SS, TT and FF, LEF,
  netlist, both modes' SDC); the SPEF files differ only in their ``*DATE``
  line. The read-back again found 822 of 822 arcs within 5 ps, with the same
  figures.

So the figures of ``runs/014-faster-grade-release.rst``,
``runs/vt-report-1200.rst``, ``runs/clock-tree-1200.rst`` and
``runs/views-readback-1200.rst`` stand for run 015 as they are, and were not
written again.

Release sign-off
----------------

After the run, ``signoff run signoff/refiner_1200_recovered.toml --release``
on the recovered database of run 015, in the clone and with its own
``--out``, ran alone from 23:19 to 23:30 UTC and gave:

::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS refiner_1200_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults

What it decided
---------------

The 1.2 GHz grade's ``make signoff`` passes every one of its 20 steps from a
clean checkout at 74a5621, with no hold and no step run by hand. Of what
release 1.1 asks for, only a clean ``make signoff`` of the 1.1 GHz grade at
the release commit is left.
