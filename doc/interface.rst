Refiner interface
=================

The refiner has four interfaces besides its clocks and resets: the luma
pixel input, the coarse class map input, the refined output and the register
port. The first three run on ``core_clk`` and use valid/ready flow control.
The register port runs on ``cfg_clk`` with a four-phase request and
acknowledge. Every input is captured in a register at the port and every
output is driven from a register.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 54

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - core_clk
     - in
     - 1
     -
     - Datapath, register file and SRAM clock, 1.1 GHz (909 ps)
   * - cfg_clk
     - in
     - 1
     -
     - Register port clock, 250 MHz, asynchronous to core_clk. It may stop
       between accesses, once cfg_ack is low.
   * - core_rst_n
     - in
     - 1
     - async
     - Core reset, active low
   * - cfg_rst_n
     - in
     - 1
     - async
     - Register port reset, active low
   * - pix_valid
     - in
     - 1
     - core_clk
     - Pixel valid
   * - pix_ready
     - out
     - 1
     - core_clk
     - Pixel ready
   * - pix_sof
     - in
     - 1
     - core_clk
     - First pixel of a frame
   * - pix_eol
     - in
     - 1
     - core_clk
     - Last pixel of a row
   * - pix_luma
     - in
     - 10
     - core_clk
     - Luma, unsigned
   * - map_valid
     - in
     - 1
     - core_clk
     - Map word valid
   * - map_ready
     - out
     - 1
     - core_clk
     - Map word ready
   * - map_data
     - in
     - 32
     - core_clk
     - One 16x16 block: sky [7:0], skin [15:8], foliage [23:16], other [31:24]
   * - out_valid
     - out
     - 1
     - core_clk
     - Output valid
   * - out_ready
     - in
     - 1
     - core_clk
     - Output ready
   * - out_sof
     - out
     - 1
     - core_clk
     - Output pixel is (0, 0) of its frame
   * - out_eol
     - out
     - 1
     - core_clk
     - Output pixel is the last of its row
   * - out_weight
     - out
     - 32
     - core_clk
     - Refined weights: sky [7:0], skin [15:8], foliage [23:16], other [31:24]
   * - out_saturation_gain
     - out
     - 12
     - core_clk
     - Saturation gain
   * - out_hue_gain
     - out
     - 12
     - core_clk
     - Hue gain
   * - cfg_req
     - in
     - 1
     - cfg_clk
     - Access request, level
   * - cfg_write
     - in
     - 1
     - cfg_clk
     - 1 for a write, 0 for a read
   * - cfg_addr
     - in
     - 8
     - cfg_clk
     - Register index
   * - cfg_wdata
     - in
     - 32
     - cfg_clk
     - Write data
   * - cfg_ack
     - out
     - 1
     - cfg_clk
     - Access acknowledge, level
   * - cfg_rdata
     - out
     - 32
     - cfg_clk
     - Read data, valid while cfg_ack is high after a read
   * - scan_en
     - in
     - 1
     - static
     - Scan shift enable, 0 in functional mode
   * - scan_mode
     - in
     - 1
     - static
     - Scan mode, 0 in functional mode; bypasses both reset synchronizers
   * - scan_in
     - in
     - 16
     -
     - Scan chain inputs
   * - scan_out
     - out
     - 16
     -
     - Scan chain outputs

Chains 0 to 14 are clocked by core_clk and chain 15 by cfg_clk. The scan
ports are unused in functional mode, and scan_out is low until the chains
are stitched in the layout.

Valid/ready rules
-----------------

A word moves on a rising edge of core_clk at which both valid and ready are
high. The refiner's ready outputs are registered and can fall in any cycle.
While a pixel is held at the port, one more pixel can be taken into the
port's skid.
A source may hold valid low for any number of cycles and may change its data
while valid is low. out_valid, once high, stays high and out_sof, out_eol,
out_weight and both gains stay unchanged until the word has moved. out_ready
may be low for any number of cycles, including across a frame end and during
the grid pass.

Frames and geometry
-------------------

A frame is ``IMAGE_WIDTH`` x ``IMAGE_HEIGHT`` pixels (W x H), sent row by
row from the top left. Its first pixel carries pix_sof and the last pixel of
each row carries pix_eol. The refiner counts positions from the active
geometry and does not resynchronize on pix_eol.

* A pixel with pix_sof while no frame is open starts a frame.
* A pixel without pix_sof while no frame is open is accepted and dropped
  (``stray_pixel``). A late pix_sof is therefore seen as stray pixels
  followed by a frame start, and a frame whose pix_sof is missing is dropped
  whole.
* A pixel with pix_sof at any position other than (0, 0) of an open frame
  ends that frame early (``frame_short``) and starts the next frame itself,
  after the early-end sequence below.
* pix_eol on a pixel that is not the last of its row, or its absence on one
  that is, sets ``eol_mismatch``. The pixel is processed as counted.
* The frame closes after its pixel (W-1, H-1).

Every pixel of an open frame gives exactly one output word, in order.
Dropped pixels give none. out_sof is high for pixel (0, 0) and out_eol for
pixel x = W-1 of every row, both from the count.

The geometry registers must satisfy all of the following, or the set is
refused (see Update rules):

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - 8 <= W <= 3840 and 1 <= H <= 2160
     - frame size of the port
   * - 8 <= CELL_WIDTH (cw) <= 256
     - the splat column holds at most 256 pixels in a 9-bit count
   * - 2 <= CELL_HEIGHT (ch) <= 2160
     - a nonzero half cell for the slice position
   * - W <= 16 x cw and H <= 8 x ch
     - the grid is 16 cells wide and 8 high
   * - cw x ch <= 65,535
     - the 16-bit count and 24-bit sums never wrap

The reciprocals and gains are not checked. A reciprocal other than
round(65536 / size) gives other fractions, which saturate at 255.

Map stream
----------

The map stream has no frame marker. Frame N takes exactly
ceil(W/16) x ceil(H/16) words, row by row, counted with frame N's own active
geometry. map_ready is low for the next frame's words until that frame's
settings are fixed, which happens at the end of the previous frame or at the
first update after a core reset. When a frame ends early, the rest of its
words are accepted and discarded before the next frame's first word. The
refiner buffers one coarse row ahead of the pixels. A pixel waits at the
port, with pix_ready low, until every word of its coarse row has arrived.

A frame that is dropped because its pix_sof is missing never opens and takes
no map words, so the next frame that opens takes them. Every later frame
then takes the map of the frame before it, until a core reset after which
the map source restarts at the first word of a frame. After core_rst_n
alone, the map source must restart at the first word of a frame. The source
must also send every word of a frame that ends early.

Output words
------------

Every output word carries one pixel's four refined weights on out_weight and
its saturation and hue gains on out_saturation_gain and out_hue_gain, as the
specification's arithmetic gives them from the weight grid and the active
SAT_GAIN and HUE_GAIN registers.

Until a frame has closed normally since the last core reset, every output
word carries zero weights and the unity gain, 256, on both
out_saturation_gain and out_hue_gain, whatever the gain registers hold. A
frame that ends early writes no weight grid, so the unity gains stay in
place after it. From the first frame sliced from a written weight grid on,
both gains are the weighted sums of the gain registers. A pixel whose window
then lies in cells that the previous frame left empty carries zero weights
and gains of 0, which is accepted (the specification's frame order gives an
example). Release 1.1 outputs gains of 0 in the frames before the first
normal close.

Output flow
-----------

pix_ready is high only while the output buffer has room for every pixel in
the pipeline, so back-pressure on out_ready stops the input after the
pixels in flight have drained into the buffer. No pixel is ever lost or
repeated.

Register port
-------------

A four-phase handshake on cfg_clk:

1. The master drives cfg_write, cfg_addr and cfg_wdata and raises cfg_req,
   holding all four stable.
2. The refiner performs the access once in core_clk and raises cfg_ack. For
   a read, cfg_rdata is valid while cfg_ack is high.
3. The master lowers cfg_req.
4. The refiner lowers cfg_ack. The master may raise cfg_req again only after
   it has seen cfg_ack low.

A whole transfer takes about 15 cfg_clk cycles. Addresses not
in the table read as zero and ignore writes.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 22 8 12 50

   * - Index
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00
     - INFO
     - [3:0]
     - LUMA_BINS
     - Read only: number of luma bins
   * - 0x01
     - CONTROL
     - [0]
     - 0
     - ``update``: write 1 to request a copy of the set, reads 1 until the
       copy or refusal. Writing 0 has no effect.
   * - 0x02
     - STATUS
     - [5:0]
     - 0
     - Sticky flags, write 1 to clear: [0] ``stray_pixel``, [1]
       ``frame_short``, [2] ``eol_mismatch``, [3] ``set_refused``, [4]
       ``write_ignored``, [5] reserved (reads 0). An event in the cycle of
       its clear leaves the flag set.
   * - 0x03
     - STATE
     - [2:0]
     - 0
     - Read only: [0] ``configured`` (a set has been copied since reset), [1]
       ``frame_open`` (stays 1 through an early end), [2] ``grid_busy``
       (clear or grid pass running)
   * - 0x04
     - IMAGE_WIDTH
     - [11:0]
     - 3840
     - W, in the set
   * - 0x05
     - IMAGE_HEIGHT
     - [11:0]
     - 2160
     - H, in the set
   * - 0x06
     - CELL_WIDTH
     - [8:0]
     - 240
     - cw, in the set
   * - 0x07
     - CELL_HEIGHT
     - [11:0]
     - 270
     - ch, in the set
   * - 0x08
     - RECIP_X
     - [15:0]
     - 273
     - round(65536 / cw), in the set
   * - 0x09
     - RECIP_Y
     - [15:0]
     - 243
     - round(65536 / ch), in the set
   * - 0x10 to 0x13
     - SAT_GAIN0 to SAT_GAIN3
     - [11:0]
     - 256
     - Saturation gain of sky, skin, foliage, other, in the set
   * - 0x14 to 0x17
     - HUE_GAIN0 to HUE_GAIN3
     - [11:0]
     - 256
     - Hue gain of sky, skin, foliage, other, in the set

Unused bits read as zero. Registers marked "in the set" are read back as
written. The datapath uses an active copy of them.

Update rules
------------

The set (0x04 to 0x17) is written at any time and takes effect only through
an update:

* Software writes the set, then writes CONTROL with ``update`` = 1.
* While ``update`` is 1, writes to the registers of the set are ignored
  and set ``write_ignored``. Writes to unmapped indices are ignored without
  a flag. Software must read ``update`` as 0 before it writes the
  next set.
* The copy point is the end of a frame. The decision is taken in the cycle
  in which the frame's last pixel leaves the locate stages (for an early
  end, in which the last pixel before the early pix_sof leaves them, or,
  where that pixel has left before the early pix_sof reaches the locator,
  two cycles after the cycle in which the early pix_sof is taken). If
  ``update`` is 1 in that cycle, the whole set is copied at once after the
  pipeline has drained, and ``update`` clears then. After a core reset, every update is its own copy point until a
  set has been copied: the refiner accepts no pixel and no map word until
  then. The STATUS flags of stray pixels are not joined by ``eol_mismatch``,
  because pix_eol is checked only inside a frame.
* A set that breaks a geometry rule is refused at the copy point: the active
  copy keeps its old values, ``update`` clears and ``set_refused`` is set.
  Software must then write a legal set and update again.

A set written during frame N, with its update written before frame N's last
pixel has been located, is used from frame N+1. An update written after that
cycle is used from frame N+2. An update written while no frame is open is
therefore used from the second frame after it. To start a stream with a new
set, software resets the core and configures it. The order of an update
write and a copy point that fall in the same core_clk cycle is resolved as
"update first".

Frame sequence and status
-------------------------

After a core reset the refiner clears the accumulation grid and the weight
grid (about 260 cycles). The refiner then waits for the first update.
An update written during the clear is copied when the clear ends.
Before it, and during the clear, pix_ready and map_ready are low.

After a frame's last pixel is accepted, pix_ready stays low until the grid
pass has finished (the grid is blurred and normalized into the weight grid
and the accumulation grid is cleared) and row 0 of the next frame's map has
arrived. Stray pixels wait for the same point, and those before the first
frame wait for its row 0. The next frame
is sliced from the new weight grid. The
grid pass takes about 2,200 cycles, against the specification's limit of
150,000.

When a frame ends early, the pixel with pix_sof is held at the port while
the last column is flushed, the pipeline drains and the accumulation grid is
cleared without normalization. The weight grid keeps the last complete
frame's weights, which the new frame uses.

Resets
------

Each reset is asserted asynchronously and released synchronously through a
two-stage synchronizer in its own clock. Each must be held low for at least
two cycles of its own clock (2 x 909 ps for core_rst_n, 8 ns for cfg_rst_n),
with that clock running.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - core_rst_n
     - Every core_clk register returns to its reset value: registers, active
       set, status, pipeline, output buffer and coarse buffer. out_valid,
       pix_ready and map_ready fall at the first core_clk edge after the
       assertion and stay low until the refiner is configured again. A pixel, map word or output word in flight is
       lost, and a frame in progress is abandoned. A register access whose
       request is high when the reset ends is performed after it, on the
       reset registers, and acknowledged once. The read data of an access
       that overlaps a core reset is not defined, so software repeats such a
       read. The register port side is not reset.
   * - cfg_rst_n
     - The register port's cfg_clk registers return to idle: cfg_ack and
       cfg_rdata are low. An access that the core has already started is
       completed in core_clk exactly once and its acknowledge is discarded.
       The port takes a new request only after the core side is idle again.
       The master must drop cfg_req while cfg_rst_n is low, because a
       request still high after the reset is taken as a new access. The core
       is not reset.

In scan_mode the synchronizers are bypassed and each reset port drives its
domain directly.

Integration rules
-----------------

* The map source restarts at the first word of a frame after core_rst_n and
  sends every word of a frame that ends early.
* Software configures the refiner after every core reset and must not
  write the set while ``update`` reads 1.
* The register port master is reset with cfg_rst_n, or drops cfg_req while
  cfg_rst_n is low.
* scan_en and scan_mode are held low in functional mode.
