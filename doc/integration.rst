Integration notes
=================

The refiner is a hardened ASAP7 block, one for each ISP pipe, that turns the
NPU's coarse class map and the full-resolution luma into four class weights
and two 12-bit colour gains for every pixel, at one pixel per core_clk cycle
(1.1 GHz). It is placed with its west edge on the pipe's channel, contains
eight SRAM macros and 72,049 placed cells, and is fed from the SoC's bumps
through its own M8 and M9 mesh. The ports, registers and protocols are
specified in the Refiner interface. The block is handed over as run 010:
run 008's closed, routed database, built by ``make signoff`` from a clean
checkout, after the leakage recovery that swapped 51,725 logic cells to a
slower threshold flavour and moved nothing. Both sign off. Outline, pins,
placement, wires and clock tree are the same in both, so the figures of
run 008 on this page hold for run 010 except where a table names run 010.
Runs 011, 013 and 016 rebuilt both databases from clean checkouts with the
same figures; run 016 is the release 1.1 run of this grade, at f6422ad
(``runs/016-release-1100.rst``).

Outline and pins
----------------

The die is 136.08 x 272.16 um with the long edge west. Pins are on the west
edge (M4, every 2.256 um, four pitches between groups) and on the north edge
(M5, every 0.384 um, west of the weight macros). Buses are placed most
significant bit first, in the order of the table. Positions are pin centres
from the die origin.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Edge, order
     - Pins
     - Position (um)
   * - west, 1 (north)
     - out_valid, out_ready, out_sof, out_eol, out_weight[31:0],
       out_saturation_gain[11:0], out_hue_gain[11:0]
     - y = 268.00 to 134.89
   * - west, 2
     - pix_valid, pix_ready, pix_sof, pix_eol, pix_luma[9:0]
     - y = 123.61 to 94.28
   * - west, 3 (south)
     - map_valid, map_ready, map_data[31:0]
     - y = 83.00 to 8.56
   * - north, west to east
     - scan_out[15:0], scan_in[15:0], scan_mode, scan_en, cfg_rdata[31:0],
       cfg_ack, cfg_wdata[31:0], cfg_addr[7:0], cfg_write, cfg_req,
       cfg_rst_n, cfg_clk, core_rst_n, core_clk
     - x = 3.18 to 46.19

Signals inside the block use M2 to M7. M8 and M9 hold the block's power mesh,
1.6 um straps with VDD and VSS alternating every 4 um. The weight macros lie
along the north edge east of the pins, the accumulation banks in the
south-east and the coarse-row macros in the south-west (Refiner
specification, Floorplan).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Uncertainty, setup and hold
   * - core_clk
     - func
     - 909 ps (1.1 GHz)
     - 27.3 ps, 8 ps
   * - cfg_clk
     - func
     - 4 ns (250 MHz), asynchronous to core_clk
     - 120 ps, 8 ps
   * - core_clk, cfg_clk
     - shift
     - 10 ns (100 MHz)
     - 300 ps, 8 ps

The block synchronizes between the two clocks itself. The port budgets count
from the mean clock arrival at the block's port registers, so the SoC's tree
must be balanced to the clock latency that the Liberty views give.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time, clock running
   * - core_rst_n
     - core_clk
     - 2 cycles, 1.818 ns
   * - cfg_rst_n
     - cfg_clk
     - 2 cycles, 8 ns

Each reset clears its two-stage synchronizer asynchronously, and the
synchronizer holds its domain in reset until the second rising edge after
the reset port rises. Every other flop is reset synchronously, and the
register file's clock gates open on the reset. In functional mode a short
assertion is therefore stretched to at least one full cycle. In scan mode
the synchronizer is bypassed and the port drives its domain directly, so the
port itself must span a low clock phase and the following rising edge, which
takes more than one cycle. Two cycles of the domain's clock cover both
modes, and the testbench applies resets of that length alone and together.
The effect of each reset and the software's duties after it are given in the
Refiner interface (Resets, Integration rules).

Port budgets
------------

The figures are the delays outside the block, as the SDC sets them. They
count from the mean clock arrival at the block's port registers, which
sign-off holds within 5% of the period of the mean (45.5 ps for core_clk).
Inputs are timed with a BUFx2_ASAP7_75t_R driver and outputs with a 10 fF
load, and the minimum delays are 0 ps. The specification's limits set the
interface budgets. The sign-off configuration holds the other ports to at
least the tightest core_clk budget (360 ps in, 410 ps out).

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 40 14 14 14 18

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
     - Limit
   * - pix_valid, pix_sof, pix_eol, pix_luma, out_ready
     - core_clk
     - 360
     -
     - specification
   * - pix_ready, map_ready, out_valid, out_sof, out_eol, out_weight,
       out_saturation_gain, out_hue_gain
     - core_clk
     -
     - 410
     - specification
   * - map_valid, map_data
     - core_clk
     - 500
     -
     - specification
   * - cfg_req, cfg_write, cfg_addr, cfg_wdata, cfg_ack, cfg_rdata
     - cfg_clk
     - 2,000
     - 2,000
     - specification
   * - scan_in[14:0], scan_out[14:0]
     - core_clk
     - 360
     - 410
     - sign-off configuration
   * - scan_in[15], scan_out[15]
     - cfg_clk
     - 2,000
     - 2,000
     - sign-off configuration
   * - core_rst_n
     - none
     - 909 inside the block
     -
     - sign-off configuration
   * - cfg_rst_n
     - none
     - 4,000 inside the block
     -
     - sign-off configuration
   * - scan_en, scan_mode
     - held at 0
     -
     -
     -

The resets are asserted asynchronously and reach only their synchronizers'
clear pins, so they have a bound inside the block and no hold check. In
shift mode scan_mode is held at 1 at its port and scan_en at 1 on the scan
flops' SE pins, and each port is budgeted 3,000 ps in and out against its
domain's clock: core_clk for the pixel, map and output ports, core_rst_n,
scan_en and chains 0 to 14, and cfg_clk for the register port, cfg_rst_n
and chain 15. scan_en also reaches the clock gates' SE pins, where it is
timed as an input. The specification's limit for the
scan ports while shifting is 3 ns.

The budgets follow the clock tree only once the tree is built: the SDC
names each budget's reference register when ``::clock_tree_built`` is set,
and counts from the ideal clock edge before that. The flow's own tree-step
report (``reports/asap7/refiner/base/4_cts_final.rpt``) is written before
the project's post-tree script re-reads the SDC, so it times the propagated
tree against ideal budgets. On run 014 it read -458.6 ps at scan_out[1]
(a launch latency of 485 ps against an ideal capture edge) and a removal
slack of -482.7 ps at the core reset synchronizer (the flow SDC times
core_rst_n from the ideal edge to a clear pin 486 ps down the tree). Those
figures are not the block's. The post-tree repair's log, read with the
tree-following budgets, gave +0.08 ps on run 014, and sign-off passed.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain (run 008)
   * - 0 to 14
     - core_clk
     - 671 or 672, 10,068 in all
   * - 15
     - cfg_clk
     - 46

In release 1.2 the unity gain ECO's flop joins chain 13, which then holds
672 flops (10,069 on core_clk in all).

Chain k runs from scan_in[k] to scan_out[k]. While shifting, both clocks
run at 100 MHz, scan_en and scan_mode are 1, and both resets are held high.
scan_en selects the scan input of each scan flop and opens each clock gate
through its test enable. scan_mode bypasses both reset synchronizers, so
that the reset ports reach their domains directly during capture. In
functional mode both are held at 0. A load takes 672 shift cycles (6.72 us).

The kit's scan flop (SDFH) has only a QN output, and each flop's scan input
takes the previous flop's QN, so the chains invert. A chain's output is the
complement of its input when its length plus the inverters on its links is
odd. The flop order of each chain, and with it the polarity, is in the
netlist view. The four flops of the reset synchronizers have an asynchronous
clear and are on no chain, and no chain ends on a synchronizer's first
stage. A flush through all 16 chains passed on run 008's closed database,
and in run 011 on the rebuilt closed database and on its recovered one.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V (TT) and 0.63 V at the
slow corner. The drop analysis of run 008 fed each rail from its own bumps on
a 50 um grid, each bump a 16 um pad fed at points 4 um apart along the M9
straps of its rail beneath it. The SoC's bumps must be at least this dense
for the drop figure to hold.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres (um from the die origin)
     - Bumps
     - Feed points
   * - VDD
     - x = 25, 75, 125 and y = 25, 75, 125, 175, 225
     - 15
     - 120
   * - VSS
     - x = 50, 100 and y = 50, 100, 150, 200, 250
     - 10
     - 80

.. list-table:: Power at TT on the workload, 1.1 GHz (run 008)
   :header-rows: 1

   * - Item
     - Figure
   * - block
     - 63.2 mW
   * - macros, as sign-off counts them (estimate)
     - 50.0 mW
   * - macros, from their Liberty views (estimate)
     - about 25 mW
   * - macros, the specification's figures (estimate)
     - 25.0 mW
   * - logic and clock tree
     - 13.2 mW
   * - static drop
     - 1.47% (10.3 mV), limit 2%
   * - leakage, run 008 (closed)
     - 1.1487 mW, 1.0312 mW of it in the macros (estimate)
   * - leakage, run 010 (recovered, handed over)
     - 1.0897 mW, 1.0312 mW of it in the macros (estimate)
   * - block, run 010
     - 63.1 mW

Run 010 is 70.68% RVT, 28.33% LVT and 0.99% SLVT by cell count
(``runs/vt-report.rst``). Flops, clock buffers and clock gates kept their
LVT flavour, so the clock tree and its latency did not change.

The macros' Liberty views are typical-only placeholders. Each gives
1.345 pJ for each clock edge, or 2.96 mW at 1.1 GHz, and 0.129 mW of
leakage, which makes 24.7 mW for the eight macros before their data pins.
Sign-off adds to each macro the specification's figure (4 mW for a 256x128,
3 mW for a 64x256 and 1.5 mW for a 256x32 macro, 25.0 mW in all), and the
drop analysis uses that sum. The two are estimates of the same power, so
the 50.0 mW is a bound. With the specification's macro figures alone the
block would draw about 38 mW (estimate).

The specification's 2% static limit is shared with the SoC's grid, because
the drops add. At run 008's figure the SoC's grid and bumps have 0.53%
(3.7 mV) left.

Hand-off views
--------------

``make views`` writes the views from the recovered database (run 010) into
``build/flow/views``. They are built, not committed; ``make signoff`` builds
them last.

.. list-table::
   :header-rows: 1

   * - View
     - Corner
     - Use
   * - GDS
     -
     - the layout
   * - LEF abstract
     -
     - placement and routing at the top
   * - Liberty
     - SS (0.63 V, 100 C)
     - setup at the top
   * - Liberty
     - TT (0.7 V, 25 C)
     - typical timing and power
   * - Liberty
     - FF (0.77 V, 0 C)
     - hold at the top
   * - Verilog netlist
     -
     - gate-level simulation and flat timing
   * - SPEF
     - SS, TT and FF, one each
     - flat timing with the netlist
   * - SDC
     - func and shift
     - the block's constraints in each mode
   * - Vt report
     -
     - Vt shares of the logic cells

Each Liberty view is written in a session with its corner alone, because with
several corners loaded the fast view takes the slow clock-to-output. It is
written from an SDC without the inputs' driving cell, because the timing
model would otherwise count that driver into every arc. The output tables
are written from the block's own arrival and slew at each load of the table,
because the timing model's lumped tables leave out the wire between the
output buffer and the pin and were fast by up to 4.1 ps at 10 fF. Each view
is read back alone and every port's arcs are compared with the block at its
corner: setup, hold and recovery of each input and clock-to-output of each
output, 274 arcs a corner. On run 011's recovered database every arc lay
within 0.13 ps (``runs/views-readback.rst``). The views delivered with
release 1.0 had the lumped tables, and their clock-to-output is fast by up
to 0.5 ps for each fF of output load. The SPEF views of the three corners
come from the kit's single extraction rule set, so they differ only in their
date line (run 011).

The views hold no derates, and the integrator applies them at the top:

* Cell delay 1.05 late and 0.95 early on the block's instance. Its
  clock-to-output arcs then match the block's derated timing within 0.2 ps.
* The setup and hold arcs are single figures that a derate at the top does
  not reach. Add what the block's derates add to them: up to 33.8 ps to
  setup and 27.9 ps to hold at SS, 24.1 and 20.0 ps at TT, 19.5 and 16.0 ps
  at FF. The reset pins' recovery arcs lie within the setup figures.
* Each output has one table, from its latest arrival, which a hold analysis
  reads as well. With the early derate that table still puts the earliest
  arrival up to 32.4 ps (SS), 21.6 ps (TT) and 16.1 ps (FF) late
  (pix_ready), so hold on paths from the block's outputs needs that margin.
* The views assume an ideal edge at core_clk and cfg_clk. For each 10 ps of
  clock slew at the pin, add up to 3.0 ps (SS), 2.6 ps (TT) or 2.0 ps (FF)
  to every clock-to-output and hold arc and take as much off every setup arc.
* The resets' one-period bounds from the pin (909 ps, 4 ns) are in the SDC
  view only.

Clock trees
-----------

``make clock_tree`` measures the insertion delay of both clocks from the
clock port to every clock pin, with extracted parasitics, the derates unset
and the clock port driven by an ideal edge. The macros hang on the register
tree about 50 ps ahead of the registers' mean arrival
(``flow/hang_macro_clocks.tcl``). Run 019's closed and recovered databases
give the same figures, in shift as in func (``runs/clock-tree.rst``).

.. list-table:: Insertion delay in functional mode, run 019 (ps)
   :header-rows: 1

   * - Clock
     - Sinks
     - SS min, mean, max
     - SS skew
     - FF min, mean, max
     - FF skew
   * - core_clk
     - 10,070 registers
     - 268.4, 306.7, 377.9
     - 109.5
     - 167.9, 189.4, 225.9
     - 57.9
   * - core_clk
     - 8 macros
     - 254.3, 261.3, 267.8
     - 13.5
     - 154.3, 158.7, 164.7
     - 10.3
   * - cfg_clk
     - 48 registers
     - 55.2, 56.5, 58.1
     - 2.9
     - 33.1, 34.6, 36.1
     - 3.0

The latest core_clk sinks are about 96 register file flops (the gains and
the frame height) behind the register file's clock gates and two buffer
levels, 50 to 70 ps after the rest.

With the kit's Liberty, OpenSTA passes no rising edge through a clock gate
whose SE pin is held at 1: it disables the gate's unconditional CLK to GCLK
arc in favour of the conditional arc that SE=1 selects. Release 1.1's shift
SDC held the scan_en port at 1, which left the 6,652 flops behind the 37
gates without a shift clock for an integrator timing the shift SDC view with
the kit's Liberty, and in the project's own shift sessions. Sign-off reads a
copy of the Liberty without that condition and timed them all. From release
1.2 the shift SDC holds scan_en at 1 on the 10,114 scan flops' SE pins
instead and leaves the gates' SE pins free, so that every flop is clocked in
shift mode with the kit's Liberty, and the shift figures equal sign-off's
(1.1 GHz recovered block of run 016: setup +623.4 ps and hold +21.3 ps at
SS, hold +14.1 ps at FF). ``make shift_clocks`` fails when any register or
macro clock pin gets no clock edge in either mode. The shift SDC views
written from release 1.2 list the held pins one by one.

``runs/clock-skew.rst`` takes the core_clk spread apart by branch. The
110 ps comes from the gates' depth in the tree: the grid pass normalize
gate's flops come 36 to 39 ps before the ungated mean and the register file's
setting flops up to 69 ps after it. A tree balanced across the gates would
not gain setup, because closure relies on the present skew (paths between
gates would miss by 27 to 39 ps and hold by up to 17 ps at FF), and it would
change the clock power by under 0.02 mW.

1.2 GHz grade
-------------

The 1.2 GHz grade (``make signoff GRADE=1200``) is the same block at a
core_clk period of 833 ps with 25 ps of setup uncertainty. RTL, outline,
pins, macro places, power grid, scan chains, modes, clocks and port budgets
are those of the 1.1 GHz grade, so the sections above hold for it except for
the clock period and the figures below. Its register port, cfg_clk and shift
mode are unchanged. The crossings' one-period bounds become 833 ps.

The grade is handed over as run 014's recovered block: ``make signoff
GRADE=1200`` from a clean checkout rebuilt the closed block of run 012c
(the same figures), signed it off, swapped 52,969 of its logic cells to a
slower threshold flavour, moving none, and signed the recovered block off
(``runs/014-faster-grade-release.rst``). Run 015, the same command from a
clean checkout at 74a5621 with every step passing, rebuilt both databases
byte for byte (``runs/015-faster-grade-whole-run.rst``), so every figure
below holds for it. The figures of both:

.. list-table:: 1.2 GHz grade, closed (runs 012c and 014) and recovered (run 014); slacks at SS, TT, FF
   :header-rows: 1

   * - Figure
     - Closed
     - Recovered, handed over
   * - Setup, func (ps)
     - +11.6, +124.4, +170.5
     - +10.0, +110.1, +162.4
   * - Setup, shift (ps)
     - +588.8, +657.4, +695.5
     - +537.6, +632.6, +682.7
   * - Hold, func (ps)
     - +22.3, +22.1, +9.0
     - +36.5, +24.4, +12.5
   * - Hold, shift (ps)
     - +21.2, +22.1, +9.0
     - +36.5, +24.4, +12.5
   * - Leakage at TT (mW)
     - 1.190
     - 1.107
   * - Power at TT on the workload (mW)
     - 69.3
     - 69.1
   * - Static IR drop
     - 1.60% (11.2 mV)
     - 1.60% (11.2 mV)
   * - SLVT, LVT, RVT share of cells
     - 5.89%, 94.08%, 0.03%
     - 2.51%, 30.31%, 67.19%

The core_clk mean arrival at the port registers is 358.2 ps at SS in both.
Power is at 833 ps, 54.7 mW of it in the macros at the specification's
figures scaled to the clock (estimate); the macros' leakage is the same
estimate in both. ``runs/vt-report-1200.rst`` counts the threshold flavours
and parts the leakage between cells and macros.

The cells differ from the 1.1 GHz grade's in three ways. Setup repair runs
before detailed placement as well as after the clock tree, and takes more
cells to SLVT: 5.89% of the 75,461 placed cells against 2.19%. Four clock
buffers feed the grid pass's partial and result clock gates about 40 ps late
(useful skew, ``flow/gate_skew.tcl``). The ECO keeps a free site beside each
cell that it adds. The recovery leaves setup at func SS on its 10 ps margin,
as in the 1.1 GHz grade.

The clock trees are those of the closed block in both databases, since the
recovery swaps no clock cell (``runs/clock-tree-1200.rst``, run 014). In
func, core_clk reaches its 10,070 registers in 268.3 to 378.5 ps at SS
(mean 308.2, skew 110.2 ps) and 168.1 to 225.9 ps at FF (mean 190.4, skew
57.8 ps), and its 8 macros in 256.6 to 268.5 ps at SS and 156.5 to
164.7 ps at FF. cfg_clk reaches its 48 registers in 54.1 to 56.9 ps at SS
and 32.4 to 34.8 ps at FF. These are within 2.5 ps of the 1.1 GHz grade's
figures.

``make views GRADE=1200`` writes this grade's views into
``build/flow_1200/views``: the same set and corners as the 1.1 GHz grade's
(Liberty SS for setup, TT for typical timing and power, FF for hold; SPEF at
each; both modes' SDC at 833 ps), from run 014's recovered database. Read
back alone, every port's setup, hold and recovery arc equalled the block's
timing at its corner and every clock-to-output arc lay within 0.08 ps
(``runs/views-readback-1200.rst``). The derates to add at the top are
those of the 1.1 GHz grade's list above, with this grade's figures: up to
30.5 ps to setup and 27.5 ps to hold at SS, 22.0 and 19.7 ps at TT, 17.2 and
16.0 ps at FF; the earliest output arrival lies up to 25.3 ps (SS), 17.2 ps
(TT) and 12.1 ps (FF) before the table (pix_ready). The resets' one-period
bound from the pin is 833 ps for core_rst_n.

Unity gain ECO (release 1.2)
----------------------------

Release 1.2 changes one output rule. Until a frame has closed normally since
the last core reset, every output word carries zero weights and unity gains
(256) on out_saturation_gain and out_hue_gain, where release 1.1 gave gains
of 0 (specification, Frame order). Ports, registers, latency, throughput,
outline, pins and the power grid are those of release 1.1. The rule adds one
register to frame_control, ``weights_written``, which core reset clears and a
full grid pass sets. It is a scan flop on chain 13, between two of
gain_blend's product registers, so chain 13 now holds 672 flops and a load
still takes 672 shift cycles.

The change is made as an ECO on each grade's recovered block
(``make unity_gain``, ``runs/017-unity-gain-eco.rst``). The patched RTL
(``eco/rtl.patch``) is synthesized with the frozen settings, the cones of
the registers whose function changed are copied into the routed block, the
gates that no longer drive anything are removed, and the new cells are
placed with every other cell locked. Their nets and the nets whose wires
cross a new cell are routed again with every other wire held. The 32 new
logic cells take the leakage recovery's swap rule and all became RVT.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz (run 017)
     - 1.2 GHz (run 018)
   * - Cells added, removed, resized, moved
     - 33, 28, 0, 0
     - 33, 24, 0, 0
   * - Nets rerouted
     - 252
     - 249
   * - ECO route: time, peak memory
     - 11 min, 16.6 GB
     - 12 min, 20.3 GB
   * - Setup at func SS, TT, FF
     - +8.6, +160.1, +230.3 ps
     - +4.7, +110.1, +162.6 ps
   * - Hold at SS, TT, FF (both modes)
     - +12.4, +11.4, +10.7 ps
     - +34.5, +24.4, +12.6 ps
   * - Setup at shift SS
     - +623.4 ps
     - +537.7 ps
   * - RVT, SLVT share
     - 70.68%, 0.99%
     - 67.19%, 2.51%
   * - Leakage at TT
     - 1.0897 mW, as before the ECO
     - 1.1073 mW, as before the ECO
   * - IR drop, power on the workload
     - 1.47%, 63.06 mW
     - 1.60%, 69.08 mW at 833 ps

Of the removed cells, 24 are the old saturation gates, and in the 1.1 GHz
grade four are hold buffers that stood on the old gain register inputs. At
1.2 GHz the worst setup path (a register file setting to its legality flag)
is not part of the ECO. None of its nets was routed again, but a wire routed
again beside one of them added coupling, and the path lost 5.9 ps. The
ECO'd blocks are signed off with ``signoff/refiner_unity_gain.toml`` and
``signoff/refiner_1200_unity_gain.toml``, which hold them to the locked
limits, to a ``[frozen]`` table against the recovered database and to a
leakage goal of the recovered figure plus the new cells' own. Equivalence is
proved against the patched netlist and the patched RTL.

The hand-off views of release 1.2 come from the ECO'd block
(``make views VIEWS_FROM=unity_gain``), with the same set, corners and
read-back as release 1.1's, and the Vt report of the recovered and the
ECO'd block (``make unity_gain_vt_report``).

Not checked
-----------

* Leakage at SS was not analysed: the sign-off power figure is at TT.
* Macro timing and power rest on typical-only views and the specification's
  figures, so they are estimates.
* Current density in the grid and the drop above the bumps were not
  analysed.
* No test patterns were generated. Only the flush was simulated.
* The views have not been read at a top level, so flat timing across the
  boundary is not checked.
* The kit has no antenna rules, so no antenna check was made.
