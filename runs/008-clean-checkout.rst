Sign-off from a clean checkout
==============================

Run 008 is ``make signoff NUM_CORES=8`` in a fresh clone with an empty
``build/``. The flow ran from synthesis to GDS at commit 5e63978, whose
flow SDC splits nets over 32 loads and whose repair keeps a fifth of the
slew and capacitance limits in hand (run 006's one miss). Three later
commits changed only the ECO script, which is no stage input, so the routed
database of 5e63978 was kept, and the ECO and sign-off steps ran again at
b2e11d9, eb2020e and 1f102e3.

Flow
----

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - placement, ideal clocks
     - -27.7
     - 
     - TNS -422 ps; 1,306 buffers in 228 nets for slew and fanout
   * - after the tree's repair
     - +0.06
     - +20.0
     -
   * - global route, after repair
     - -2.2
     - +20.0
     - no overflow, 479,314 um of wire
   * - detailed route
     -
     -
     - 0 violations after six passes, 41 minutes
   * - final report
     - +12.6
     - +5.8
     - OpenRCX, one corner's rules

ECO
---

The first sign-off (run 008a, the base database unchanged by the ECO)
passed 26 checks and failed hold at one chain head:

.. code-block:: text

   fail hold/func/SS: -0.004076 ns (at least 0), scan_in[9] to u_slicer.horizontal_partial[48]$_DFF_P_/SI

The flow read that path at +3.8 ps. Sign-off takes the port's input delay
from the mean register arrival (330.6 ps here), and this head is clocked at
390.7 ps, on the ungated tree but 60 ps late. The ECO had started only on a
negative figure of its own, so it had left the block as it was. It now
starts on any endpoint inside its 12 ps hold margin. It added 2 hold buffers
and 3 more cells around them, routed 32 nets again, and the router reached
0 violations in four passes:

.. code-block:: text

   [INFO FLW-0593] 5 cells added, resized or moved
   [INFO FLW-0594] 32 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

The second sign-off (run 008b) passed 27 checks. Its one failure was the
pending slew row of run 006, which no longer failed, and the record was
open. With the pending list emptied (commit cca67d0), a full
``signoff run signoff/refiner.toml -D variant=eco --record`` on the same
database wrote ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS refiner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 008b
   * - setup slack, worst (ps)
     - +8.8
     - +12.9
   * - hold slack, worst (ps)
     - +9.5
     - +7.4 (SS), +13.0 (FF)
   * - slew misses
     - 46 pins
     - none
   * - placed cells
     - 71,740
     - 72,049 (LVT 97.8%, SLVT 2.2%)
   * - wire (um)
     - 360,614
     - 362,650
   * - power (mW), IR drop
     - 63.3, 1.47%
     - 63.2, 1.47%

The project's own checks passed on the ECO's database: floorplan and scan
targets, starting utilization and outline, Vt shares, the flush through all
16 chains and the four-state simulation, each with its bad-input test.
