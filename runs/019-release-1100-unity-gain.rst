1.1 GHz grade: the clean run at 23cfaec, with the unity gain ECO
=================================================================

Run 019 is ``make signoff NUM_CORES=8`` (the 1.1 GHz grade) in a fresh
clone of commit 23cfaec with an empty ``build/``. It is the first
``make signoff`` with the unity gain ECO's steps in its step list (32 steps),
the first with the shift constraints that hold scan_en on the scan flops' SE
pins, and the first with the stage input lists of 23cfaec, where
``flow/stages.sh`` hashes ``flow/hang_macro_clocks.tcl`` into the clock tree
stage and ``flow/layer_rc.tcl`` into the floorplan stage, and stops on a
listed input that does not exist. The run started from no saved stage, so
the stage cache played no part in its results. Nothing was changed, held or
rerun by hand. It took 4 hours 5 minutes of wall time (18:08 to 22:13 UTC on
26 December). A CI run of ``.ci/run`` ran beside it from 18:10 to 18:24 UTC.

Steps
-----

::

   PASS  sign-off, every check in both modes at every corner (518 s)
       SIGNOFF PASS refiner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  floorplan and scan targets on the placed block (3 s)
   PASS  starting utilization and outline (1 s)
   PASS  starting utilization check rejects a bad input (2 s)
   PASS  Vt shares (2 s)
   PASS  Vt share check rejects a bad input (5 s)
   PASS  scan flush through every chain (146 s)
   PASS  scan flush rejects a bad input (292 s)
   PASS  four-state simulation after reset (19 s)
   PASS  four-state simulation rejects a bad input (22 s)
   PASS  clock tree insertion delay and skew (281 s)
   PASS  clock tree measurement rejects a bad input (79 s)
   PASS  a clock edge at every register in both modes (38 s)
   PASS  register clock check rejects a bad input (39 s)
   PASS  leakage recovery on the closed block (2296 s)
   PASS  sign-off of the recovered block, with its frozen and leakage checks (569 s)
       SIGNOFF PASS refiner_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  Vt shares after recovery (3 s)
   PASS  scan flush through every chain after recovery (140 s)
   PASS  four-state simulation after recovery (20 s)
   PASS  clock tree insertion delay and skew after recovery (281 s)
   PASS  a clock edge at every register in both modes after recovery (38 s)
   PASS  Vt report of the closed and the recovered block (7 s)
   PASS  hand-off views from the recovered block, read back (691 s)
   PASS  unity gain ECO on the recovered block (1517 s)
   PASS  sign-off of the ECO'd block, with its frozen and leakage checks (564 s)
       SIGNOFF PASS refiner_unity_gain: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  Vt shares after the ECO (2 s)
   PASS  scan flush through every chain after the ECO (166 s)
   PASS  four-state simulation after the ECO (22 s)
   PASS  clock tree insertion delay and skew after the ECO (299 s)
   PASS  a clock edge at every register in both modes after the ECO (45 s)
   PASS  Vt report of the recovered and the ECO'd block (6 s)
   PASS  hand-off views from the ECO'd block, read back (754 s)
   32 passed, 0 failed

The flow's detailed route took 33 minutes 28 seconds at a peak of 26.8 GB.
In the ECO step, the scratch design's pin access took 1 minute 58 seconds and
its detailed route 3 minutes 5 seconds, at a router peak of 15.4 GB.

Against runs 016 and 017
------------------------

Every database of run 019 has the SHA-1 that run 016 (closed and recovered,
at f6422ad) or run 017 (the ECO, in the work tree at 773e353 with cb66089's
shift constraints) recorded for it:

=============================== ========================================== =========
Database                        SHA-1 in run 019                           Same as
=============================== ========================================== =========
``base/3_place.odb``            3804d573c62da57604d82e8c9b39b1cad44272b2   run 016
``base/5_route.odb``            f0f080f602a9ff1eeae4995c9585a59c1f302d49   run 016
``base/6_final.odb``            fbace72e6128312cce8e01aad368fdb04d5a0d30   run 016
``eco/6_final.odb``             e5f8258b128ce740f6ff7b4ddbcc91549bab4a8d   run 016
``recovered/6_final.odb``       6c02b5b9ef61a37e06eeda91349044c3a7eda5bc   run 016
``recovered/recover_swaps.tsv`` 1417232791a4f4efd899e8913a299a9682a21642   run 016
``unity_gain/6_final.odb``      89347a3de65ed196c6d9c4bf620b133e6f05d929   run 017
=============================== ========================================== =========

So the shift constraints of cb66089 and the stage lists of 23cfaec changed
no database, and run 017's ECO, made step by step, is what ``make signoff``
makes from the recovered block. Run 017 recorded only the first eight digits
of its ECO'd database's SHA-1 (89347a3d); run 019's full value is given here.

* The ECO's frozen check counts 33 cells added, 28 removed, none resized or
  moved and 252 nets rerouted, as in run 017.
* The ECO'd block's figures equal run 017's: setup at func SS +8.6 ps, at TT
  +160.1 ps and at FF +230.3 ps; setup in shift +623.4, +717.6 and
  +769.9 ps; hold +12.4 ps at SS, +11.4 ps at TT and +10.7 ps at FF in both
  modes; leakage at TT 1.0897 mW against the goal of 1.0898 mW; power on the
  workload 63.06 mW; static IR drop 1.47%.
* The record check of all three sign-off runs passed against
  ``runs/signoff.csv``.
* ``make views_record RUN=011`` and ``make views_record RUN=017`` for the
  ECO'd block, run in the clone on run 019's read-backs, wrote
  ``runs/views-readback.rst`` and ``runs/views-readback-unity-gain.rst`` byte
  for byte as committed (822 of 822 arcs within 5 ps each).
* The two Vt reports equal ``runs/vt-report.rst`` and
  ``runs/vt-report-unity-gain.rst`` in every count, share and leakage figure;
  only the run names and the column widths that follow from them differ.
* ``make clock_tree_record RUN=011`` gave the committed
  ``runs/clock-tree.rst`` in every functional row, but not in shift: the
  committed record was measured with release 1.1's shift SDC, under which
  6,652 flops behind the clock gates got no shift clock edge in OpenSTA.
  The record was written again as run 019's (``make clock_tree_record
  RUN=019``). In shift, core_clk now reaches all 10,070 registers, in 268.4
  to 377.9 ps at SS (skew 109.5 ps) and 167.9 to 225.9 ps at FF (57.9 ps),
  the functional figures, and no register is left without an edge.

In ``--release`` runs the rtl check notes that 8 of 31,617 compare points
(11 of 31,620 after the ECO) rest on 20,000 random cycles rather than on a
proof, among them bits of ``u_slicer.horizontal_partial``; the check passes,
and the netlist equivalence (equiv) is proved in full for all three
databases.

Release sign-off
----------------

After the run, in the clone, each with its own ``--out``, the two ran side
by side from 22:13 to 22:31 UTC:

::

   signoff run signoff/refiner_unity_gain.toml --release
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS refiner_unity_gain: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run signoff/refiner_recovered.toml --release
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS refiner_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults

What it decided
---------------

The 1.1 GHz grade's ``make signoff`` passes all 32 of its steps from a clean
checkout at 23cfaec, with the unity gain ECO, its sign-off, checks and views
inside the loop. It reproduces release 1.1's closed and recovered databases
and run 017's ECO'd database byte for byte. This is the 1.1 GHz half of
release 1.2; the 1.2 GHz grade's clean run at a commit that holds 23cfaec
has not been made.
