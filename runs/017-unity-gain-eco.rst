Unity gain ECO on both grades' recovered blocks
===============================================

Run 017 is the unity gain ECO (``make unity_gain``) on the recovered block
of run 016 (1.1 GHz), and run 018 the same on the recovered block of run 015
(1.2 GHz), both made step by step in the work tree while the ECO's scripts
were written. The recovered databases were copies of those two runs' builds.
Neither run is a clean ``make signoff``.

The change
----------

``eco/rtl.patch`` adds one register to frame_control, ``weights_written``,
cleared by core reset and set when a grid pass in full mode finishes, and
makes gain_blend's saturation stage give 256 on both gains while it is low.
``make unity_gain_synth`` synthesizes the patched RTL with the frozen
settings. ABC maps the whole netlist again, so almost every cone differs in
structure from the frozen netlist, and ``eco/cones.py`` finds the changed
registers by function instead: it simulates both netlists on 4,096 random
patterns from the same flop, port and macro values. 26 register inputs
differ, the 24 gain registers' D and the new flop's D and clock. Their cones
are copied from the new netlist gate by gate, down to flops and to nets that
the recovered block already has with the same function (7 are reused), so 32
gates and the flop are added. Both grades' netlists give the same cones.

Route
-----

The first route (attempt a) held every untouched net as special wiring in a
scratch design read from DEF, so that the router needed no access points on
their pins and could not move them. It routed clean, but two faults showed:

* The new flop took its scan enable from a peer in frame_control, 75 um away.
  That scan-enable net grew from 20 um to 101 um, and the timing step found
  26 slew misses on its pins at SS (345 to 365 ps against the 320 ps limit).
  The flop now takes its clock, scan enable and chain link from the nearest
  flop on the same clock whose output feeds the next scan input directly.
* Sign-off's DRC found 12 markers near the new cells (attempt b). Two M1
  area markers were wires left on nets whose removed load had a pin there,
  so the surviving input nets of removed gates are now routed again. Ten
  corner-to-corner markers on M2 and M3 lay between patches of the new wires
  and held wires: the router does not judge corner spacing against special
  wiring. Held wires near the nets to route (within 3 um of their pins) now
  become routing obstructions, which it does judge, and the rest stay
  special wiring.

With both fixes (attempt c) the route is confined to the changed nets and
the nets whose wires cross a new cell, and it computes access points only in
the scratch design, so the stale access points of the routed block never
reach the router:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz (run 017)
     - 1.2 GHz (run 018)
   * - Nets routed
     - 75 changed and 164 crossing
     - 73 changed and 168 crossing
   * - Held wire shapes as obstructions
     - 1,025,787
     - 1,155,372
   * - Pin access in the scratch design
     - 3 min 39 s
     - 2 min 51 s
   * - Violations after the first pass, at the end
     - 536, 0
     - 717, 0
   * - Wall time, peak memory (8 threads)
     - 11 min 15 s, 16.6 GB
     - 11 min 41 s, 20.3 GB

Timing and thresholds
---------------------

``make unity_gain_timing`` extracts the routed block and times it in both
modes at SS and FF, one session each, against the recovered block's own
misses (``make unity_gain_baseline``). The recovery's swap rule
(``flow/recover.tcl``, 10 ps margin at func SS) ran with every old cell held
by dont_touch, and swapped all 32 new logic cells to RVT. No mode or corner
showed a miss that the recovered block does not have.

Sign-off
--------

``signoff run signoff/refiner_unity_gain.toml`` on run 017 passed 29 checks,
frozen, equivalence against the patched netlist, rtl against the patched RTL,
bench, gate simulation, coverage and mutants of the patched design, DRC and
LVS among them. The record check failed because ``runs/signoff.csv`` had no
row for the configuration.

.. list-table::
   :header-rows: 1

   * - Figure
     - Recovered (run 016)
     - After the ECO (run 017)
   * - Setup, func SS
     - +10.0 ps
     - +8.6 ps
   * - Hold, func SS / TT / FF
     - +21.3 / +19.9 / +14.1 ps
     - +12.4 / +11.4 / +10.7 ps
   * - Setup, shift SS
     - +623.4 ps
     - +623.4 ps
   * - Cells added, removed, resized, moved
     - none
     - 33, 28, 0, 0
   * - Nets rerouted
     - none
     - 252
   * - Leakage at TT
     - 1.0897 mW
     - 1.0897 mW
   * - IR drop, power
     - 1.47%, 63.06 mW
     - 1.47%, 63.06 mW

Of the 28 removed cells, 24 were the old saturation gates and 4 were hold
buffers on the old gain register inputs. The new cones reach the gain
registers through one AOI21 from the sum registers, without those buffers,
and the worst hold path fell to +10.7 ps at FF. The worst setup path, from a
register file gain through a gain multiplier to ``saturation_high[46]``, lost
1.4 ps where its nets were routed again. Both stay positive, so no hold or
setup repair was run.

The project's own checks on run 017's database passed: Vt shares (RVT
70.68%, SLVT 0.99%), a flush through all 16 chains (chain 13 now holds 672
flops, and a load still takes 672 cycles), the four-state simulation after
reset, the clock tree measurement and a clock edge at every register in both
modes. The views written from it read back 822 of 822 arcs within 5 ps
(``runs/views-readback-unity-gain.rst``), and ``runs/vt-report-unity-gain.rst``
compares its thresholds and leakage with run 016's.

The ECO leaves the floorplan as it is, and ``make start_utilization`` on
both grades' floorplans still passed (53.03% and 53.04%).

``signoff run signoff/refiner_unity_gain.toml --record``, run again with the
final shift constraints (commit cb66089), gave ``SIGNOFF PASS`` (29 passed)
with the same figures and wrote the configuration's row.

1.2 GHz
-------

Run 018 took the same steps with attempt c's scripts.
``signoff run signoff/refiner_1200_unity_gain.toml --record`` gave
``SIGNOFF PASS`` (29 passed) and wrote its row, and the same own checks
passed on its database. Its views read back 822 of 822 arcs within 5 ps
(``runs/views-readback-unity-gain-1200.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Recovered (run 015)
     - After the ECO (run 018)
   * - Setup, func SS / TT / FF
     - +10.0 / +110.1 / +162.4 ps
     - +4.7 / +110.1 / +162.6 ps
   * - Hold, SS / TT / FF (both modes)
     - +36.5 / +24.4 / +12.5 ps
     - +34.5 / +24.4 / +12.6 ps
   * - Setup, shift SS
     - +537.6 ps
     - +537.7 ps
   * - Cells added, removed, resized, moved
     - none
     - 33, 24, 0, 0
   * - Nets rerouted
     - none
     - 249
   * - RVT, SLVT share
     - 67.19%, 2.51%
     - 67.19%, 2.51%
   * - Leakage at TT
     - 1.1073 mW
     - 1.1073 mW
   * - IR drop, power
     - 1.60%, 69.08 mW
     - 1.60%, 69.08 mW

The worst setup path after the ECO runs from a register file setting,
``set_cell_width[4]``, to its legality flag ``cell_area_legal``, none of
whose nets the ECO touched. Timed alone in OpenSTA on both databases, the
path is 5.9 ps later after the ECO: 3.7 ps at the fanout-8 buffer
``place15783``, whose net has the same loads and wire as before, and 1.0 ps
in the launch clock. The 168 crossing nets routed again include seven clock
leaf nets, and the added coupling of the wires beside those nets is the
likely cause. It was not traced further.

Holding the seven clock leaf nets as obstructions instead of routing them
again (a scratch run on run 018's placed database, not committed) routed
235 nets clean and gave +5.3 ps at func SS in the timing step's own session,
so the clock wires are not the main cause, and the route was left as it is.

``make unity_gain NUM_CORES=8``, the step that ``make signoff`` runs, was
then run as one target on each grade's recovered block (29 and 28 minutes).
It wrote run 017's and run 018's ECO'd databases again byte for byte
(6_final.odb, SHA-1 89347a3d... and 76e9a1fa...), and GDS files that differ
from theirs only in the date records.

As a check ahead of the release runs, ``signoff run ... --release`` on both
ECO'd databases (runs 017 and 018, at commit 10ea66a) gave ``SIGNOFF PASS``
with 30 checks passed each, the record check among them.

Not checked in runs 017 and 018: a clean ``make signoff`` of either grade
(release 1.2's runs), and the ECO on databases rebuilt with the new shift
constraints.
