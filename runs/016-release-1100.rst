1.1 GHz grade: the release run at f6422ad
=========================================

Run 016 is ``make signoff NUM_CORES=8`` (the 1.1 GHz grade, ``GRADE=1100``
by default) in a fresh clone of commit f6422ad with an empty ``build/``. It
is the first 1.1 GHz ``make signoff`` with the clock tree measurement, the
Vt report step and its fix (dd8b8c9) in the step list, 20 steps where run
011 had 16. Nothing was changed, held or rerun by hand. The run took 4 hours
1 minute of wall time (00:16 to 04:17 UTC on 26 December), and no other
large job ran beside it.

Steps
-----

::

   PASS  sign-off, every check in both modes at every corner (676 s)
       SIGNOFF PASS refiner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  floorplan and scan targets on the placed block (3 s)
   PASS  starting utilization and outline (2 s)
   PASS  starting utilization check rejects a bad input (4 s)
   PASS  Vt shares (4 s)
   PASS  Vt share check rejects a bad input (8 s)
   PASS  scan flush through every chain (224 s)
   PASS  scan flush rejects a bad input (417 s)
   PASS  four-state simulation after reset (26 s)
   PASS  four-state simulation rejects a bad input (41 s)
   PASS  clock tree insertion delay and skew (347 s)
   PASS  clock tree measurement rejects a bad input (92 s)
   PASS  leakage recovery on the closed block (3351 s)
   PASS  sign-off of the recovered block, with its frozen and leakage checks (737 s)
       SIGNOFF PASS refiner_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  Vt shares after recovery (2 s)
   PASS  scan flush through every chain after recovery (233 s)
   PASS  four-state simulation after recovery (29 s)
   PASS  clock tree insertion delay and skew after recovery (346 s)
   PASS  Vt report of the closed and the recovered block (8 s)
   PASS  hand-off views from the recovered block, read back (934 s)
   20 passed, 0 failed

The flow's detailed route took 39 minutes 10 seconds at a peak of 27.2 GB.

Against runs 011 and 013
------------------------

Neither run's databases are kept, so the comparison is by figure, by the
committed records and by the one database that CI had kept:

* The ECO read setup 12.6 ps and hold 3.8 ps at SS before it, inserted two
  hold buffers (5 cells added, resized or moved in all) and routed 32 nets
  again, as in runs 011 and 013.
* ``make recover`` swapped 51,725 logic cells, as in runs 010, 011 and 013,
  and found no new miss in either mode at either corner.
* The 18 figures of each committed record row in ``runs/signoff.csv``
  (``refiner`` and ``refiner_recovered``, written from runs 008 and 010)
  equal the report's figures to the row's last digit, and both sign-off runs
  passed their record check.
* The placed database ``base/3_place.odb`` has the SHA-1 of the one that
  CI built in a fresh clone at 2e71796 (3804d573...).
* ``make clock_tree_record RUN=011`` and ``make views_record RUN=011``,
  run in the clone on run 016's measurements, wrote ``runs/clock-tree.rst``
  and ``runs/views-readback.rst`` byte for byte as committed. So both
  records stand for run 016 as they are: the same insertion delays and skews,
  and 822 of 822 view arcs within 5 ps, the largest difference +0.13 ps.
* The Vt report equals ``runs/vt-report.rst`` in every count, share and
  leakage figure; only its run names (closed and recovered for run 008 and
  run 010) and the column widths that follow from them differ.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed
     - Recovered
   * - setup, func SS (worst over modes and corners)
     - +12.9 ps
     - +10.0 ps
   * - setup, func TT and FF
     - +187.1 ps, +250.8 ps
     - +158.6 ps, +230.1 ps
   * - setup, shift SS, TT and FF
     - +672.8 ps, +743.2 ps, +781.2 ps
     - +623.4 ps, +717.6 ps, +769.9 ps
   * - hold at SS, TT and FF (both modes)
     - +7.4 ps, +13.2 ps, +13.0 ps
     - +21.3 ps, +19.9 ps, +14.1 ps
   * - leakage at TT (macros estimate)
     - 1.1487 mW
     - 1.0897 mW
   * - power at TT on the workload
     - 63.2 mW
     - 63.1 mW
   * - static IR drop
     - 1.47%
     - 1.47%
   * - cells synthesized, placed
     - 61,555, 72,049
     - 61,555, 72,049
   * - SLVT / LVT / RVT
     - 2.19% / 97.80% / 0.01%
     - 0.99% / 28.33% / 70.68%

SHA-1 of run 016's databases, for the next rebuild to compare with:

=========================== ========================================
Database                    SHA-1
=========================== ========================================
``base/3_place.odb``        3804d573c62da57604d82e8c9b39b1cad44272b2
``base/5_route.odb``        f0f080f602a9ff1eeae4995c9585a59c1f302d49
``base/6_final.odb``        fbace72e6128312cce8e01aad368fdb04d5a0d30
``eco/6_final.odb``         e5f8258b128ce740f6ff7b4ddbcc91549bab4a8d
``recovered/6_final.odb``   6c02b5b9ef61a37e06eeda91349044c3a7eda5bc
``recover_swaps.tsv``       1417232791a4f4efd899e8913a299a9682a21642
=========================== ========================================

Release sign-off
----------------

After the run, ``signoff run signoff/refiner_recovered.toml --release`` on
the recovered database of run 016, in the clone and with its own ``--out``,
ran alone from 04:18 to 04:31 UTC and gave:

::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS refiner_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults

What it decided
---------------

The 1.1 GHz grade's ``make signoff`` passes all 20 of its steps from a clean
checkout at f6422ad, and it reproduces release 1.0's block and figures. The
1.2 GHz grade's run 015 ran at 74a5621; the commits from 74a5621 to f6422ad
changed only the README, the integration notes, run records and the run
table, so both grades' release runs were made on the same build inputs.
Release 1.1 is commit f6422ad.
