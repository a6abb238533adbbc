Refiner specification
=====================

The refiner turns the NPU's coarse class map into per-pixel class weights
that follow the edges of the full-resolution luma. It is a bilateral-grid
guided upsampler for one ISP pipe. During frame N every pixel adds its coarse
class probabilities into a grid of 16 x 8 x B cells (x, y, luma bin). At the
end of the frame the grid is blurred and normalized into 8-bit weights. During
frame N+1 each pixel's four weights are interpolated from that stored grid at
its own x, y and luma, and two 12-bit colour gains are blended from per-class
registers. B is the top parameter ``LUMA_BINS``, which is 6 as built (7 and 8 are allowed).

The block is hardened flat in ASAP7 at 1.1 GHz. Its ports, registers and
protocols are in ``interface.rst``. This document gives the arithmetic, the
units, the memories, the clocks, the floorplan and the derived budgets.

Arithmetic
----------

All arithmetic is on unsigned integers, and every rounding is half up.
Classes are numbered c = 0 (sky), 1 (skin), 2 (foliage) and 3 (other), in
the order of their byte lanes. A pixel at column x and row y with luma L
belongs to frame N, whose active set gives W, H, cw, ch, the reciprocals rx
and ry, and the gains S_c and U_c (saturation and hue).

Coarse probabilities
   The pixel's probabilities p_c are the bytes of map word
   (y >> 4) x ceil(W/16) + (x >> 4) of frame N's map stream.

Splat cell
   cx = floor(x / cw), cy = floor(y / ch), bin = (L x B) >> 10. The cell
   (cx, cy, bin) adds p_c to its sum s_c (24 bits) and 1 to its count n
   (16 bits). The geometry rules keep both from wrapping.

Slice position
   hx = cw >> 1 and hy = ch >> 1. The left cell column is
   xl = floor((x - hx) / cw), from -1 to 15, and the offset is
   dx = (x - hx) - xl x cw, from 0 to cw - 1. Likewise yl and dy with ch and
   hy. The fractions are fx = min(255, (dx x rx + 128) >> 8) and
   fy = min(255, (dy x ry + 128) >> 8). The window columns are
   x0 = max(xl, 0) and x1 = min(xl + 1, 15), and the rows y0 = max(yl, 0) and
   y1 = min(yl + 1, 7).

Luma position
   t = L x B + 512. The lower bin is lb = (t >> 10) - 1 and the fraction is
   fl = (t mod 1024) >> 2. The bins used are b0 = max(lb, 0) and
   b1 = min(lb + 1, B - 1).

Interpolation
   lerp(a, b, f) = (a x (256 - f) + b x f + 128) >> 8, for 8-bit a, b and f.
   With w[x][y][b][c] the weight grid, for each class:

   * luma: V(i, j) = lerp(w[xi][yj][b0][c], w[xi][yj][b1][c], fl) for the four
     columns (i, j) in {0, 1}
   * y: Y(i) = lerp(V(i, 0), V(i, 1), fy)
   * x: weight_c = lerp(Y(0), Y(1), fx)

   That is 16 + 8 + 4 = 28 lerps a pixel.

Gains
   saturation = min(4095, (sum over c of weight_c x S_c + 128) >> 8), and
   hue likewise with U_c.

Grid pass
   After a frame that closes normally, each of the five quantities (s_0 to
   s_3 and n) is blurred with [1 2 1] along x, then along y, then along the
   luma bins. One step is new[i] = (old[i-1] + 2 old[i] + old[i+1] + 2) >> 2,
   with old[-1] = old[0] and old[last+1] = old[last], where last is the
   grid's own edge (15, 7 or B - 1), not the frame's last used cell. Then each cell's weight
   is w_c = 0 if n = 0, otherwise min(255, floor((2 s_c + n) / (2 n))). The
   unclamped quotient passes 255 exactly when 2 s_c >= 511 n. Blurring the sums and the counts apart
   can leave a quotient above 255 in a sparse bin (n = 1 and s = 319 after
   the luma step), so the saturation is needed. The weights replace the
   weight grid and the accumulation grid is cleared.

Frame order
   Frame N is sliced from the weight grid of the last frame before N that
   closed normally. A frame that ends early clears the accumulation grid and
   leaves the weight grid as it was. After a core reset the weight grid is
   zero. Until a frame has closed normally since that reset, every output
   word carries zero weights, and in release 1.2 both of its gains are the
   unity gain, 256, whatever the gain registers hold. A frame that ends
   early writes no weight grid, so the unity gains stay in place after it.
   Release 1.1 gives these words the gain rule's result for zero weights,
   which is 0. From the first frame sliced from a written weight grid on,
   both gains follow the gain rule. A pixel whose window then lies in cells
   that the previous frame left empty still gets zero weights and zero
   gains, and this is accepted. With B = 6, for example, a first frame with
   every luma below 171 fills only bin 0 and leaves bins 2 to 5 at n = 0
   after the luma step, so a second frame at luma 600, sliced from bins 3
   and 4, has zero weights and gains of 0.

The reference model (``model/refiner_model.py``) implements these rules as
release 1.1 has them, and the unity gain ECO's patch of it (in ``eco/``)
gives release 1.2's unity gains. The model is the source of the testbench's
expected outputs.

Pipeline
--------

The pixel pipeline never stalls. Pixels advance one stage a cycle with a
valid bit, and the input accepts a pixel only while the output buffer has
room for every pixel in flight. Stages, counted from the port register:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Unit
     - Work
   * - port
     - 1
     - locator
     - pixel port register and skid
   * - locate
     - 3
     - locator
     - counters, cell indices, bin, offset x reciprocal, fractions
   * - select
     - 1
     - slicer
     - window update, column and bin select
   * - luma, y and x lerps
     - 6
     - slicer
     - 28 lerps, each 8 x 8 product split over two stages
   * - blend
     - 3
     - gain_blend
     - eight 8 x 12 products, two sums, saturation
   * - output
     - 1
     - output_buffer
     - output register (head of the output FIFO)

The latency from a pixel accepted to its word at the outputs is 15 cycles
with no stalls, against the specification's limit of 20. It is measured by
the testbench (FIGURE latency_cycles).

Units
-----

Each unit is one module in one file under ``rtl/``. Unit signals use whole
words. Every core unit has inputs ``clock`` (core_clk) and ``reset_n`` (the
synchronized core reset), and units with clock gates have ``test_enable``
(scan_en).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - register_port
     - cfg_clk front end: port registers, request synchronized into core_clk,
       acknowledge synchronized back
   * - register_file
     - the registers of ``interface.rst``, the active set and its copy, status
   * - frame_control
     - reset clear, configuration wait, frame open, drain, copy point, grid
       pass and early end
   * - locator
     - pixel port, position counters, geometry checks, cell indices,
       fractions, window read requests
   * - coarse_buffer
     - map port, two 256x32 macros (current and next coarse row), word
       counting per frame
   * - splat
     - column accumulators, two-entry flush queue, four 256x128 banks
   * - grid_pass
     - blur, normalize, weight write and clear, through the splat's and the
       slicer's memory ports
   * - slicer
     - two 64x256 weight macros, 2x2 column window, bin select, 28 lerps
   * - gain_blend
     - saturation and hue gains
   * - output_buffer
     - output FIFO, output register and pixel credits

Locator taps
   The locator gives two registered taps. Tap A is the first locate stage
   and carries the window read request of a pixel: ``window_read``,
   ``window_read_x[3:0]``, ``window_read_y0[2:0]`` and
   ``window_read_y1[2:0]``, and the coarse read request. A row's first pixel
   requests column 0 at rows y0 and y1 of its row. A pixel at which xl
   increments (an advance) requests column x1 of the new window. No advance
   falls on a row's first pixel, because hx >= 4, so the two kinds of read
   never meet in one cycle. Tap B is the last locate stage, two cycles
   later, and carries the pixel to the slicer and the splat:
   ``pixel_valid``, ``pixel_sof``, ``pixel_eol``, ``pixel_cell_x[3:0]``,
   ``pixel_cell_y[2:0]``, ``pixel_bin[2:0]``, ``pixel_column_end``,
   ``pixel_frame_end``, ``pixel_row_start``, ``pixel_advance``,
   ``pixel_fraction_x[7:0]``, ``pixel_fraction_y[7:0]``,
   ``pixel_fraction_luma[7:0]``, ``pixel_bin_low[2:0]`` and
   ``pixel_bin_high[2:0]``. The coarse buffer gives ``coarse_probability[31:0]``
   aligned with tap B.

Slicer reads
   A weight word holds one (x, y) column: bits [32b + 8c +: 8] are class c of
   bin b, and bins at or above B read as zero. Macro k holds the rows with
   y[0] = k, at address {y[2:1], x[3:0]}, so the two rows of a window come
   from different macros in one cycle. When y0 = y1 both come from one macro.
   The read is issued in the tap A cycle. A fetch register on each macro
   captures the data in the next cycle and forms the window's right columns,
   and every read moves the previous fetch into the left columns. Until a
   row's first advance x0 = x1 = 0, so the right columns stand in for the
   left ones. A pixel at tap B therefore finds its own window in place, and
   the select stage needs no bypass. ``window_read`` is raised only for a
   valid pixel, because the read itself moves the window.

Splat flush
   Along a row the y cell is fixed and the x cell changes every cw pixels,
   so the splat sums a column run in registers: for each bin, four 16-bit
   partial sums and a 9-bit count (a column holds at most 256 pixels). At
   ``pixel_column_end`` the column's set moves into a flush queue of two
   entries, and the next column starts at once. A flush read-modify-writes
   the column's bins into the banks. Bank = bin[1:0] and address =
   {bin[2], y[2:0], x[3:0]}, so bins b and b + 4 share a bank and one flush
   takes four bank cycles (read b, read b + 4, write b, write b + 4). Bank
   word bits [24c +: 24] hold s_c and bits [111:96] hold n, and the rest are
   zero. The queue needs two entries because a row's last column can hold one
   pixel and the next row's first column starts at once. A run of pixels in
   one cell is merged in registers, so no bank word is read while its own
   update is in flight. ``splat_close`` ends the open column when a frame
   ends early, and ``splat_idle`` tells frame_control that the queue is empty.

Grid pass
   The grid pass owns the banks (``grid_bank_*``, through the splat) and
   the weight macros' write side (``weight_write_*``, through the slicer)
   between frames. Its three modes are the full pass, the accumulation clear
   after an early end, and the clear of both grids after a core reset. The x
   and y passes stream each line through a three-word window with reads and
   writes interleaved (512 cycles each). The normalize pass reads a column's
   eight bins, applies the luma step in registers, divides the 32 quotients
   with four pipelined dividers, writes the weight word and writes zero to
   the eight bank words (8 cycles a column, 1,024 in all). The full pass
   takes about 2,100 cycles.

Register crossing
   cfg_req crosses into core_clk through a two-stage synchronizer. The port
   registers hold cfg_write, cfg_addr and cfg_wdata stable while the request
   is high, so they cross as qualified data. The core performs the access
   once on the synchronized rising request, raises its acknowledge and holds
   the read data until the request falls. The acknowledge returns through a
   two-stage synchronizer in cfg_clk. The cfg side forwards a new request
   only when the returned acknowledge is low, which leaves both ends idle
   after either reset alone.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Contents
   * - u_coarse_buffer.u_row0, u_row1
     - fakeram7_256x32
     - 8.36 x 42.0
     - one coarse row: one 16x16 block's four probabilities a word
   * - u_splat.u_bank0 to u_bank3
     - fakeram_256x128
     - 16.72 x 84.0
     - accumulation grid, bins k and k + 4 in bank k
   * - u_slicer.u_weight0, u_weight1
     - fakeram7_64x256
     - 33.25 x 46.8
     - weight grid, even and odd y rows

Each macro has one port. Read data appears 218 ps after the rising edge that
samples the read (typical view only) and is valid for the next cycle alone,
so every user captures it in a register in that cycle. Setup and hold are
50 ps on every input. The 64x256 macro has no simulation model in the kit,
so ``rtl/macro/fakeram7_64x256.v`` models it with the Liberty pin names. The other
two use models of the same form. A macro's output outside the cycle after a
read is not defined.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - core_clk
     - 909 ps
     - every datapath, the register file and every SRAM
   * - cfg_clk
     - 4 ns, asynchronous
     - register_port's port registers and its acknowledge synchronizer

Two modes are timed: ``func`` (the clocks above, scan_en = 0 and
scan_mode = 0) and ``shift`` (both clocks at 10 ns, scan_en = 1 and
scan_mode = 1). Uncertainty is 3% of the period for setup and 8 ps for hold.
Setup is signed off at SS (0.63 V, 100 C) and hold at FF and SS, with 5% OCV
on cells and nets and 10% on the SRAMs.

Each reset is asserted asynchronously and released through reset_sync, two
flip-flops with asynchronous clear, in its own clock. These four are the
only flip-flops with an asynchronous reset, so every other one can be a scan
flop. In scan_mode the synchronizer is bypassed. The minimum lengths and
the effect of each reset alone are in ``interface.rst``.

Clock gates (ICG, test enable on scan_en) sit on the splat accumulators, the
slicer's window registers, the register file and the grid pass datapath.

Floorplan
---------

The die is a 2:1 rectangle with the long edge west, sized for a starting
utilization of 53% (standard cells, taps and macros over the core) on the
synthesized netlist. The flow derives it before the floorplan is made
(``flow/outline.tcl``, with ``REFINER_UTILIZATION = 53`` from
``flow/config.mk``). For the netlist of run 004 (commit ef111db,
``LUMA_BINS = 6``) the steps give:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Quantity
     - Value
     - Derivation
   * - standard cells
     - 9,111 um2
     - 61,555 cells of 8,374 um2 as synthesized, with each of the 10,114
       flops counted as the scan flop that replaces it (SDFHx1, 0.365 um2,
       for DFFHQNx1, 0.292 um2)
   * - macros
     - 9,432 um2
     - 4 x 16.72 x 84.0 + 2 x 33.25 x 46.8 + 2 x 8.36 x 42.0 um
   * - taps (estimate)
     - 210 um2
     - one tap every 25 um along each 0.27 um row and one at each end, for
       a core of width W and height 2W, iterated three times with the area
   * - core area
     - 35,384 um2
     - (9,111 + 9,432 + 210) / 0.53
   * - core width W
     - 131.76 um
     - the die is 2:1, and it is the core plus a margin m = 2.16 um (eight
       rows) on each side, so W (2W + 2m) equals the core area and
       W = (sqrt(m^2 + 2 x area) - m) / 2 = 131.93 um, rounded to 0.432 um
       (eight sites)
   * - core height
     - 267.84 um
     - 2W + 2m, rounded to 2.16 um (eight rows)
   * - core
     - 131.76 x 267.84 um
     - 35,291 um2
   * - die
     - 136.08 x 272.16 um
     - 37,036 um2, height over width 2.00

The floorplan database of run 004 reads a starting utilization of 53.03%
(9,121 um2 of cells, 163 um2 in 5,589 taps and 9,432 um2 of macros). The
macros cut the rows, so fewer taps are placed than estimated.

The requirements estimate about 48,000 cells, which this design exceeds at
every allowed ``LUMA_BINS``. Six bins come nearest (61,658 cells at the
first synthesis, run 002c). The RTL as frozen synthesizes to 61,555 cells
(run 004), and the routed block of run 004 holds 71,685 placed cells after
scan insertion, the clock tree and timing repair. The specification's limits
plan 96,000 cells, and sign-off's size check allows the synthesized netlist
1.5 times that, not counting buffers and ties. The limits also carry the
outline as goals: a die area of 36,950 to 37,100 um2 and a height over width
of 1.99 to 2.01.

The macros and units are placed along the data flow:

* South-east: the four banks in two columns of two, flush with the east and
  south edges. The west column is mirrored so that its pins face east, and
  the east column's pins face west, across a spine of about 30 um that holds
  the splat flush and grid pass datapaths.
* North, above the spine: the two weight macros along the north edge, the
  west one mirrored, so that both pin edges face one shared channel of at
  least 15 um. The slicer's window registers and bin select sit in it.
* North-west: the slicer's lerps and gain_blend, between the west weight
  macro and the output pins.
* West middle: the pixel port, the locator and frame_control.
* South-west: the two coarse-row macros near the map pins.

Macros are not rotated, because their pins are horizontal M4 stubs, and each
has a halo wide enough for the hold buffers on its inputs.

The west edge holds, from north to south, the output, the pixel input and the
coarse map, each in its neighbour's bit order with the most significant bit
to the north. The clocks, resets, register port and scan ports are on the
north edge, west of the weight macros. The west pins are on M4 every
2.256 um and the north pins on M5 every 0.384 um (run 004). Signals route on
M2 to M7.

Clock tree, power and scan
--------------------------

One core_clk tree serves every register, with the port registers within 5%
of the period of the mean arrival. The SRAM clock pins hang on the register
tree about 50 ps early, which covers the macros' 50 ps hold without a buffer
string on each of their 1,160 inputs and leaves over 600 ps for the read
paths. A separate small tree serves cfg_clk.

The grid has M1 and M2 rails, straps on M5, M6 and M7 (also over the
macros, reaching their M4 supply pins) and an M8 and M9 mesh. Each rail is
fed from its own bumps on a 50 um grid. The limit is 2% static drop per
rail. The plan's power is about 60 mW at TT (25 mW in the macros at their
stated figures and about 35 mW of logic and clock), or 2.1 W/mm2, so the
grid is designed for 1.5%.

Scan uses the kit's scan flip-flops, which have only QN, so chains invert.
There are 16 chains at 100 MHz: 0 to 14 on core_clk and 15 on cfg_clk. No
chain ends on a synchronizer's first stage, and the reset synchronizers'
flops are on no chain.

Synthesis maps to LVT. Timing repair may use SLVT up to 32% of cells. After
closure a leakage recovery step swaps cells to RVT, same footprint, until RVT
is at least 30% with every mode and corner still met.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Derivation
   * - pixel rate
     - 1.0 a cycle
     - 3840 x 2160 x 120 x 1.1 (blanking) = 1.09 Gpixel/s at 1.1 GHz
   * - latency
     - 15 of 20 cycles
     - stage table above
   * - grid pass
     - about 2,100 of 150,000 cycles
     - 512 (x) + 512 (y) + 1,024 (normalize) + pipeline
   * - SRAM read path
     - about 600 ps
     - 909 - 218 (clock to data) + 50 (early macro clock) - 27 (uncertainty) - 5% derates, into a register
   * - SRAM hold
     - 50 ps
     - met by the 50 ps early macro clock with 6 to 13 ps of margin at FF
   * - static IR drop
     - 1.5% design, 2% limit
     - 60 mW at 0.7 V over 0.029 mm2
