Flow constraints for both modes
===============================

Run 006 rebuilt the block from synthesis (commits 42eabf5 and 2b8e76f, eight
threads) to remove the causes of run 004's sign-off misses in the flow
itself, rather than in an ECO on the routed block.

Causes and fixes
----------------

Run 004's functional SDC held scan_en and scan_mode by case analysis and
took the reset ports as hold false paths, so the flow never buffered the
enable and never repaired the shift mode's hold and removal. The flow now
reads ``constraints/refiner_flow.sdc``. It sources the functional SDC,
frees both test controls (half a shift period from their ports, no hold
check, each with its reason), and times core_rst_n and cfg_rst_n for hold
against their clocks as the shift mode does. Sign-off still reads the two
mode SDCs unchanged.

``flow/stitch.tcl`` takes each chain's first and last flop from the ungated
tree, nearest the chain's ports and outside the synchronizers, and puts a
BUFx2 inside each scan_in port, since port buffering comes before the
chains. Its first version of a scan_en tree stopped the placement:

.. code-block:: text

   [ERROR FLW-0569] scan enable reaches the scan flops on 293 nets, one expected

The timing-driven placement had already buffered the free enable into 293
nets, so the script now keeps such a tree and builds its own only on an
unbuffered net.

Flow
----

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - placement, ideal clocks
     - -24.8
     -
     - TNS -518 ps; 003e had -26.8
   * - after the tree's repair
     - +0.03
     - -5.8
     - 9,037 hold endpoints at first, most of them scan links and the
       synchronizers' removal; area +4.1%
   * - global route, after repair
     - -3.3
     - +20.0
     - no overflow, 475,940 um of wire, 120 hold buffers
   * - detailed route
     -
     -
     - 0 violations after 39 minutes

Sign-off of the routed block
----------------------------

A full sign-off of the base variant passed 25 checks. The scan input
buffers, hold, shift-mode removal and port skew that run 004 missed now
pass, and their pending rows fail only as rows to remove:

.. code-block:: text

   fail pending/hold/*: nothing fails under the pending row refiner:slack:hold/*: remove the row
   fail pending/removal/shift/*: nothing fails under the pending row refiner:slack:removal/shift/*: remove the row
   fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row ...: remove the row
   fail slew/func/SS: 46 pins over; worst _098890_/B 0.3885 ns (at most 0.32), _098892_/B 0.3885 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 006
   * - setup slack, worst mode and corner (ps)
     - +5.9
     - +8.8 (func, SS)
   * - hold slack, worst (ps)
     - -63.3
     - +9.5 (FF)
   * - shift-mode removal (ps)
     - -78.4
     - met
   * - slew misses
     - 10,152 scan enables at 324 ns
     - 46 pins at up to 0.389 ns
   * - placed cells
     - 71,685
     - 71,740
   * - wire (um)
     - 359,238
     - 360,614
   * - power (mW), IR drop
     - 63.3, 1.47%
     - 63.3, 1.47% (10.3 mV)

The slew misses sit on two nets of placement buffers, such as ``net8459``
(a BUFx5 to 95 NOR2 inputs). The flow's repair judged them with estimated
wires, and extraction put them 20% over the limit. ``flow/eco.tcl`` now
repairs slew and capacitance with the extracted parasitics before timing
(run 007).
