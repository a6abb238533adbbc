Leakage recovery on the signed-off block
========================================

Run 010 is ``make recover NUM_CORES=8`` on the signed-off database of run 008
(variant ``eco``, ECO at commit 1f102e3), with the recovery scripts of commit
0ccd471, followed by ``signoff run signoff/refiner_recovered.toml --record`` at
commit 8c1caef, ``make vt_shares MIN_RVT=30`` and ``make vt_report``. The
recovery took 48.6 minutes of wall time.

Method
------

Each round times the block in func at SS with the parasitics extracted from
the routed wires, takes every logic cell off the clock tree whose outputs keep
at least 10 ps of setup slack, and swaps it one threshold flavour slower (SLVT
to LVT, LVT to RVT), largest leakage gain times slack first. A swap stays only
while every path through the cell keeps the 10 ps. Each mode (func, shift) is
then timed at SS and at FF in a session of its own, and any swapped cell on a
path that misses beyond the closed database's figures is stepped back, until
no such miss is left. Flops, clock buffers, clock gates, tie cells and macros
keep their flavour. Only masters change: no cell moves and no wire changes.

.. list-table::
   :header-rows: 1

   * - Round
     - Candidates
     - Swapped
     - Refused for slack
     - Stepped back
     - Leakage saved at TT by Liberty
   * - 1
     - 59,149
     - 51,699
     - 7,450
     - 24 (func at SS, 3 new misses)
     - 0.075 mW
   * - 2
     - 8,332
     - 119
     - 8,213
     - 0
     - under 0.001 mW

The second round found little left: the cells it could reach were already on
paths within the margin.

Timing after the last round (the flow's check, one mode and corner a session)
-----------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps), run 008
     - Setup (ps), run 010
     - Hold (ps), run 008
     - Hold (ps), run 010
   * - func, SS
     - +12.90
     - +10.00
     - +7.43
     - +21.31
   * - func, FF
     - +250.85
     - +230.13
     - +13.02
     - +14.11
   * - shift, SS
     - +672.84
     - +623.35
     - +10.53
     - +24.41
   * - shift, FF
     - +781.15
     - +769.92
     - +13.53
     - +16.16

Hold improved, since slower cells add delay on the short paths too.

Sign-off
--------

``signoff run signoff/refiner_recovered.toml --record`` on the recovered
database gave::

   SIGNOFF PASS refiner_recovered: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check passed its 24 items against run 008's database: 51,725 cells
changed master, none was added, moved or removed, and pins, outline, logic,
clock tree and every routing layer stayed as they were. The leakage goal
(below run 008's 1.1487 mW) passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 010
   * - setup, func SS / TT / FF (ps)
     - +12.9 / +187.1 / +250.8
     - +10.0 / +158.6 / +230.1
   * - setup, shift SS / TT / FF (ps)
     - +672.8 / +743.2 / +781.2
     - +623.4 / +717.6 / +769.9
   * - hold, both modes, SS / TT / FF (ps)
     - +7.4 / +13.2 / +13.0
     - +21.3 / +19.9 / +14.1
   * - power at TT on the workload (mW)
     - 63.2
     - 63.1
   * - leakage at TT (mW, macros estimate)
     - 1.1487
     - 1.0897
   * - standard cells' leakage at TT (mW)
     - 0.1175
     - 0.0585
   * - static IR drop
     - 1.47% (10.3 mV)
     - 1.47% (10.3 mV)
   * - SLVT / LVT / RVT share of cells
     - 2.19% / 97.80% / 0.01%
     - 0.99% / 28.33% / 70.68%

``make vt_shares MIN_RVT=30`` passed on the recovered database, and
``runs/vt-report.rst`` (``make vt_report VT_BEFORE_RUN='run 008'
VT_AFTER_RUN='run 010'``) holds the counts and leakage of both runs.

What it decided
---------------

Swaps alone reach the product's Vt mix with 40 points of RVT to spare, and
halve the standard cells' leakage; the block's leakage falls by 5.1% only,
because the macros' Liberty views (an estimate) give 1.03 mW of it. Setup at
SS stays on the 10 ps margin that the recovery keeps, so the recovery spends
the block's setup margin and leaves it at 10 ps.
