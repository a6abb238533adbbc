Release run from a clean checkout
=================================

Run 011 is ``make signoff NUM_CORES=8`` in a fresh clone with an empty
``build/``, the first in which ``make signoff`` also runs the leakage
recovery, signs off the recovered block and writes the hand-off views. The
clone was taken at commit 8c1caef and brought to 589aff9 while the flow was in
detailed routing. The commits between them changed the README, the
integration notes, the run records, ``runs/signoff.csv``, ``runs/vt-report.rst``
and the ``test_vt_report`` target, which is no step of ``make signoff``; no
stage input, flow script or sign-off configuration changed. The sign-off
steps therefore compared their figures with run 010's record. The whole run
took 213.7 minutes of wall time.

Steps
-----

::

   PASS  sign-off, every check in both modes at every corner (626 s)
       SIGNOFF PASS refiner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  floorplan and scan targets on the placed block (3 s)
   PASS  starting utilization and outline (2 s)
   PASS  starting utilization check rejects a bad input (3 s)
   PASS  Vt shares (2 s)
   PASS  Vt share check rejects a bad input (8 s)
   PASS  scan flush through every chain (205 s)
   PASS  scan flush rejects a bad input (388 s)
   PASS  four-state simulation after reset (27 s)
   PASS  four-state simulation rejects a bad input (26 s)
   PASS  leakage recovery on the closed block (2926 s)
   PASS  sign-off of the recovered block, with its frozen and leakage checks (614 s)
       SIGNOFF PASS refiner_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  Vt shares after recovery (2 s)
   PASS  scan flush through every chain after recovery (198 s)
   PASS  four-state simulation after recovery (26 s)
   PASS  hand-off views from the recovered block, read back (328 s)
   16 passed, 0 failed

Both sign-off runs passed their record check (20 figures each within 2% of
``runs/signoff.csv``).

Repeatability
-------------

The rebuilt block equals runs 008 and 010 in every figure read: the ECO again
added two hold buffers and routed 32 nets again, and the recovery wrote the
same list of 51,725 swaps, byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed (run 008, run 011)
     - Recovered (run 010, run 011)
   * - setup, worst over modes and corners
     - +12.9 ps
     - +10.0 ps
   * - hold, worst over modes and corners
     - +7.4 ps
     - +14.1 ps
   * - leakage at TT (macros estimate)
     - 1.1487 mW
     - 1.0897 mW
   * - power at TT on the workload
     - 63.2 mW
     - 63.1 mW
   * - static IR drop
     - 1.47%
     - 1.47%
   * - placed cells
     - 72,049
     - 72,049
   * - SLVT / LVT / RVT
     - 2.19% / 97.80% / 0.01%
     - 0.99% / 28.33% / 70.68%

The views' read-back gave the figures of run 010 to the hundredth of a
picosecond (``runs/views-readback.rst``).

Release
-------

``signoff run signoff/refiner_recovered.toml --release`` gave
``SIGNOFF PASS refiner_recovered: 30 passed; not applicable: antenna,
rebuilt, levels, faults`` with the release bars twice: on run 010's database
(commit 8c1caef with run 010's record rows), and on run 011's recovered
database at 589aff9 after ``make signoff`` ended (14.2 minutes on ten
threads). Release 1.0 is commit 589aff9.
