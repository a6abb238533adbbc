1.2 GHz grade from a clean checkout
===================================

Run 014 is ``make signoff GRADE=1200 NUM_CORES=8`` in a fresh clone with an
empty ``build/``, taken at commit 56e4ecf. It rebuilt the 1.2 GHz grade from
the committed files to GDS, ran its ECO, signed off the closed block, ran the
project's own checks and the clock tree measurement on it, recovered its
leakage, signed off the recovered block and wrote and read back its views.

The recovered block's sign-off compares its figures with a row of
``runs/signoff.csv`` that did not exist yet, since this grade had never been
recovered. The step loop was therefore held (``SIGSTOP``) after the
recovery, the start of step 14. ``signoff run
signoff/refiner_1200_recovered.toml --record`` on the recovered database of
this run wrote the row (``SIGNOFF PASS``, 29 passed, the record itself not
compared), and the row was committed as ba518a1 and pulled into the clone.
The loop then went on with step 14 against it. That commit changed only
``runs/signoff.csv``; no stage input, flow script or sign-off configuration
changed during the run.

Steps
-----

::

   PASS  sign-off, every check in both modes at every corner (659 s)
       SIGNOFF PASS refiner_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  floorplan and scan targets on the placed block (3 s)
   PASS  starting utilization and outline (1 s)
   PASS  starting utilization check rejects a bad input (3 s)
   PASS  Vt shares (3 s)
   PASS  Vt share check rejects a bad input (5 s)
   PASS  scan flush through every chain (232 s)
   PASS  scan flush rejects a bad input (486 s)
   PASS  four-state simulation after reset (31 s)
   PASS  four-state simulation rejects a bad input (37 s)
   PASS  clock tree insertion delay and skew (375 s)
   PASS  clock tree measurement rejects a bad input (108 s)
   PASS  leakage recovery on the closed block (5042 s)
   PASS  sign-off of the recovered block, with its frozen and leakage checks (1478 s)
       SIGNOFF PASS refiner_1200_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  Vt shares after recovery (4 s)
   PASS  scan flush through every chain after recovery (322 s)
   PASS  four-state simulation after recovery (41 s)
   PASS  clock tree insertion delay and skew after recovery (382 s)
   FAIL  Vt report of the closed and the recovered block (7 s)
   FAIL  hand-off views from the recovered block, read back (0 s)
   18 passed, 2 failed

Step 13's time includes the hold: the recovery itself ran from 15:58 to
17:07 (about 69 minutes), and the recorded sign-off took 15 minutes before
the loop went on. Step 14 ran beside the ``--release`` sign-off, which
lengthened both. The whole run took 5 hours 14 minutes of wall time.

Steps 19 and 20 failed on a fault of the project's own Vt report script.
It read the power check's workload as one word, and this grade's workload
``+test=workload +case=workload +period_ns=0.833`` holds spaces:

.. code-block:: text

   FAIL /work/release4/build/signoff/refiner_1200/report.json does not say which workload, mode and corner gave the power

The views step failed at once, since it copies the Vt report. Commit dd8b8c9
reads the workload up to the mode, and with it both steps were run again by
hand in the clone on the same databases, with the commands of the steps:
the Vt report passed and wrote the report, the views were written and
read back (below), and ``make test_vt_report`` still rejected a report
without its leakage figure.

So run 014 is not the one clean ``make signoff`` with every step passing
that release 1.1 asks for. The next ``make signoff GRADE=1200`` from a
clean checkout, with the record row and the fix in place, is.

Closed block
------------

The rebuilt block is run 012c's block in every figure read. Placement ended
at -4.59 ps (TNS -34.81 ps) as in run 012b, the clock tree stage at
+0.08 ps and a hold of 19.4 ps as in run 012c, and the routed block read,
before the ECO, setup -2.4 ps and hold -1.3 ps at SS and hold -4.1 ps at FF,
as in run 012c. The ECO again changed 22 cells and routed 536 nets again.
Run 012c's databases were not kept, so the bytes were not compared; the
figures were. ``signoff run signoff/refiner_1200.toml -D variant=eco``
passed its record check against run 012c's row (20 of 20 figures).

Recovered block
---------------

``make recover`` swapped 52,888 cells in its first round, refused 9,666 for
their slack and stepped back 169 swaps on 27 new misses in func at SS, in
four passes. Its second round swapped 512 more and met no new miss. Its
list names 52,969 cells, and it moved none. The check sessions found no
miss beyond the closed database's in either mode at SS or FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed (run 012c, run 014)
     - Recovered (run 014)
   * - setup, func SS, TT, FF
     - +11.6, +124.4, +170.5 ps
     - +10.0, +110.1, +162.4 ps
   * - setup, shift SS, TT, FF
     - +588.8, +657.4, +695.5 ps
     - +537.6, +632.6, +682.7 ps
   * - hold, func SS, TT, FF
     - +22.3, +22.1, +9.0 ps
     - +36.5, +24.4, +12.5 ps
   * - hold, shift SS, TT, FF
     - +21.2, +22.1, +9.0 ps
     - +36.5, +24.4, +12.5 ps
   * - leakage at TT (macros estimate)
     - 1.1900 mW
     - 1.1073 mW
   * - power at TT on the workload, 833 ps
     - 69.3 mW
     - 69.1 mW
   * - static IR drop
     - 1.60% (11.2 mV)
     - 1.60% (11.2 mV)
   * - placed cells
     - 75,461
     - 75,461
   * - SLVT / LVT / RVT
     - 5.89% / 94.08% / 0.03%
     - 2.51% / 30.31% / 67.19%

Hold at func SS rose from +22.3 to +36.5 ps and at FF from +9.0 to
+12.5 ps, since the slower flavours lengthen the short paths too. The recovered
block's sign-off passed its frozen check against the closed database (24 of
24 items: ports, pins, pin order, outline, placement, logic, clock tree and
every routing layer) and the goal of less leakage than the closed block
(at most 1.189 mW).

Clock trees
-----------

``make clock_tree`` measured the closed and the recovered database
(``runs/clock-tree-1200.rst``). The recovery swapped no clock cell, and
the recovered database's latencies equal the closed database's. core_clk
in func reaches its 10,070 registers at SS in 268.3 to 378.5 ps (skew
110.2 ps) and its 8 macros in 256.6 to 268.5 ps; at FF 168.1 to 225.9 ps
(skew 57.8 ps) and 156.5 to 164.7 ps. cfg_clk reaches its 48 registers in
54.1 to 56.9 ps at SS and 32.4 to 34.8 ps at FF. In shift, the 6,652 flops
behind clock gates get no rising edge in these sessions (README, Open items).

Views
-----

``make views GRADE=1200`` wrote the views of the recovered database, one
corner a session, and read each back alone (``runs/views-readback-1200.rst``).
Every port's setup, hold and recovery arc equalled the block's own timing at
SS, TT and FF, and every clock-to-output arc lay within 0.08 ps of it
(out_valid at SS): 822 of 822 arcs within 5 ps. The earliest output
arrivals, which the views' single table per output cannot carry, lie up to
25.3 ps (SS) before that table (pix_ready), as in the 1.1 GHz grade; they
are listed, not judged.

Release
-------

``signoff run signoff/refiner_1200_recovered.toml --release`` on the
recovered database of this run, in the clone at ba518a1, gave ``SIGNOFF PASS
refiner_1200_recovered: 30 passed; not applicable: antenna, rebuilt,
levels, faults`` with the release bars. Release 1.1 still waits for a
clean ``make signoff GRADE=1200`` with all 20 steps passing and a clean
``make signoff`` of the 1.1 GHz grade at the release commit.
