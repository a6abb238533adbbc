Design review
=============

The plan was reviewed against the requirements before design work, and
again by a second reading of the plan and the requirements. Each finding
below was worked through a concrete case. Findings 1 to 9 are from the first
review and 10 to 14 from the second. Findings 15 to 18 were found while the
specification was written. The plan for the 1.2 GHz grade was reviewed in
the same way (findings 19 to 22), and so was the plan for the unity gain ECO
of release 1.2 (findings 23 to 26). The last column names the bench run or
flow run that covers the finding. Bench runs are named by their plusargs
(see ``design.json``).

.. list-table::
   :header-rows: 1
   :widths: 4 24 7 30 20 15

   * - #
     - Finding
     - Severity
     - Failing case
     - Resolution
     - Covered by
   * - 1
     - Row 0 of every frame was sliced from the grid of two frames before
     - high
     - The end-of-row read on frame N-1's last row fetched row 0's first
       columns before the grid pass rewrote the weight grid, so frame N
       used frame N-2's weights below about 1.5 cell widths of row 0.
     - Each row's first window is read by that row's own first pixel, which
       cannot enter before the grid pass has finished.
     - test=workload (four frames, different maps), test=stalls case review
   * - 2
     - Normalized weights above 255 wrapped
     - high
     - A bin next to empty ones with count 5 and sum 1,275 becomes count 1
       and sum 319 after the luma step, and 319 stored in 8 bits is 63.
     - Normalization saturates: 255 when 2 s >= 511 n.
     - model unit test, test=stalls case review (sparse grid)
   * - 3
     - A short last column overran a single flushing set
     - high
     - W = 121 and cw = 8 leave one pixel in column 15, handed off one cycle
       after column 14, whose flush takes four bank cycles.
     - Two-entry flush queue. Image width at least 8.
     - test=stalls case widths (W = 15 x cw + 1 and + 2), pixel_rate in
       test=workload
   * - 4
     - The next row's first window had no read slot at some widths
     - high
     - W = 3840 and cw = 256 put the last cell centre at 3968, past the row,
       so the planned read never issued.
     - The read is issued by the row's first pixel, independent of the
       previous row's end.
     - test=stalls case widths (W = 16 x cw, last centre past the end)
   * - 5
     - The coarse map lost frame alignment for good
     - high
     - core_rst_n alone at coarse row 50 of a 4K frame shifted every later
       frame by 52 coarse rows. An early pix_sof left it one row out.
     - Words are counted per frame with that frame's geometry. The rest of
       an early-ended frame's words are discarded. After core_rst_n the map
       source restarts at a frame's first word (integration rule).
     - test=core_reset, test=framing (early pix_sof)
   * - 6
     - Allowed cell sizes overflowed the accumulators
     - medium
     - W = 3840 with cw = 200 put 840 pixels in column 15. cw = 256 with
       ch = 270 put 69,120 pixels in one cell.
     - Geometry rules W <= 16 cw, H <= 8 ch, cw x ch <= 65,535 and cw 8 to
       256. An illegal set is refused at the copy point and flagged.
     - test=largest (65,535 pixels in one cell), test=framing (illegal set)
   * - 7
     - A multi-register update could tear at a frame start
     - medium
     - A frame start between writes of cell width 120 and reciprocal 546
       ran a whole frame with a mismatched pair.
     - Active copies load whole, and only through the update bit.
     - test=registers
   * - 8
     - Static IR drop over 2%
     - high
     - 60 mW on 0.029 mm2 with the planned M5/M6 then M8/M9 stack and one
       source point a bump scaled to 3.5%.
     - M7 straps added, each rail has its own 50 um bump grid, and the
       power sources are points across each pad. Grid designed for 1.5%.
     - signoff ir check, run 004: 1.47% (10.3 mV) at 63.3 mW, with the
       macros' power as an estimate
   * - 9
     - The east weight macro's pins faced the back of the west one
     - medium
     - 265 input nets of the east macro climbed a 4 um gap and its 256 read
       nets crossed 90 um.
     - The west weight macro is mirrored, so both pin edges face one shared
       channel of at least 15 um.
     - placement run and its picture (runs/)
   * - 10
     - Map words for the next frame were counted with the previous frame's
       geometry
     - high
     - With the set copied at frame start, the row-0 prefetch of a 1920-wide
       frame during a 3840-wide frame took 240 words, rows 0 and 1 of the
       new map.
     - The set is copied at the previous frame's end (and after reset at
       the first update), and map_ready stays low for the next frame's words
       until then.
     - test=stalls case review (wide then narrow frame), test=registers
   * - 11
     - A frame that ended early left its sums in the accumulation grid
     - high
     - Frame N stops after 1080 of 2160 rows. The next frame adds to the old
       sums, a count of 129,600 wraps to 64,064 and the weight becomes 143
       instead of 200.
     - On an early pix_sof the pixel is held at the port, the open column is
       flushed, the pipeline drains, and the accumulation grid is cleared.
       The weight grid keeps the last complete frame.
     - test=framing, test=stalls case review
   * - 12
     - Gain scaling and overflow were undefined
     - medium
     - Weights 64, 64, 64 and 65 with every gain at 4095 give 1,052,415,
       and divided by 256 that is 4110, which wraps to 14 in 12 bits.
     - gain = min(4095, (sum of weight x register + 128) >> 8), in the
       interface and the model.
     - test=gains, model unit test
   * - 13
     - The window-advance read and the next-row read could need one macro in
       one cycle
     - high
     - W = 16 and cw = 10: the last pixel advances the window to column 2
       in the cycle that the next row's read was planned for.
     - The next row's read moved to its own first pixel. No advance falls on
       x = 0, because the half cell is at least 4, so the two reads never
       share a cycle.
     - test=stalls case widths (every last-pixel position in a cell)
   * - 14
     - Writes made while an update was pending could give a frame half of a
       new setting
     - medium
     - Set A is written with the update bit, and set B's width is written
       before the copy, so the frame gets B's width with A's other values.
     - Writes to the set are ignored and flagged (write_ignored) while the
       update bit is 1. Software reads the bit as 0 before the next set.
     - test=registers
   * - 15
     - Settings copied at a frame end could reach pixels still in flight
     - medium
     - The reciprocals and gains of frame N+1 would apply to frame N's last
       15 pixels in the pipeline.
     - The copy point waits until the pipeline has drained.
     - test=registers, test=stalls case widths
   * - 16
     - A frame without pix_sof consumed no map words but the source sent
       them
     - low
     - A missing pix_sof drops the frame, and its map words go to the next
       frame that opens, so that frame is sliced with a map one frame old.
     - Accepted and documented: the stream stays aligned to frame starts.
     - test=framing
   * - 17
     - The locked cell count is twice the requirements' estimate
     - low
     - The locked ``cells = 64000`` is the planned size after the first
       synthesis. Sign-off's size check counts the synthesized netlist
       without its buffers and ties and allows 1.5 times the planned size,
       so synthesis is held to 96,000 such cells, twice the estimate of about
       48,000.
     - None needed. The frozen RTL synthesizes to 61,555 cells in all
       (run 004), under the bar with its buffers counted. The design is
       neither padded nor cut.
     - size check of the run 004 sign-off, synthesis cell count (runs/)
   * - 18
     - An early end took its copy decision a cycle after a complete frame's
       end
     - low
     - The abort of an early end waited until the last pixel had left tap B,
       so an update written in that cycle was taken at an early end and left
       for the next end at a normal one. The interface gives both ends the
       same cycle.
     - The abort is raised while the last pixel is at tap B, the cycle in
       which a complete frame's end is located.
     - test=registers (copy point trials at both kinds of end)
   * - 19
     - Two grades did not fit one build session
     - high
     - One grade's ``make signoff`` took 213.7 minutes on eight threads
       (run 011), so both grades in series take 427 of the session's 480
       minutes. Side by side, two detailed routes at 25 to 28 GB each need
       more than the host's 48 GB, and 16 threads more than its 15 cores.
     - ``make signoff`` builds and signs off one grade, chosen by ``GRADE``,
       and two detailed routes never run at once. The 1.1 GHz grade is
       rebuilt only when an input that it shares with the 1.2 GHz grade
       changes.
     - run 015 (``make signoff GRADE=1200``, 20 of 20 steps in 4 h 30 min)
       and run 016 (``make signoff``, 20 of 20 steps in 4 h 1 min, detailed
       route at 27.2 GB), each alone from a clean checkout
   * - 20
     - A larger netlist broke the starting utilization window in a fixed
       outline
     - high
     - The check allowed 53 +- 0.5%, which is 166 um2 of growth in the
       35,290.6 um2 core. Parallel-prefix adders in the 40 blur adders of
       the grid pass add about 500 um2 (Kogge-Stone) or 170 um2
       (Brent-Kung), and an outline recomputed one step (0.432 um) wider
       gives a die of 37,153 um2, over the specification's limit of
       37,100 um2.
     - The 1.2 GHz grade keeps the 1.1 GHz die of 136.08 x 272.16 um
       (``flow/outline_1200.tcl``), and its starting utilization may lie
       between 53% and 55%. Faster adders are used only on failing paths.
       None was needed in the RTL, because repair after placement and clock
       skew at the gates met the paths.
     - ``make GRADE=1200 start_utilization`` (53.04%, run 012b) and
       ``make GRADE=1200 test_start_utilization``, steps of runs 014 and 015
   * - 21
     - A stage added to the slicer would drop the pixel rate to 0.94
     - medium
     - The locator raises pix_ready while fewer than 17 credits are bound,
       and 15 stages use 16 of them. A 16th stage needs 17, so the input
       stalls one cycle in 17 (pixel rate 16/17).
     - Each stage added to the pixel path comes with one more locator
       credit and one more output buffer word. No stage was added, since
       the 1.2 GHz grade closed with the RTL as released.
     - test=workload (pixel_rate 1.0, latency_cycles 15), a goal of the
       grade's sign-off in runs 014 and 015
   * - 22
     - A stage added to the grid pass would collide in the single-port
       banks
     - medium
     - The x and y passes read word w in cycle 2w + 1 and write it back in
       cycle 2w + 4, with no free bank cycle. One more stage moves every
       write onto the read of word w + 2, and the y pass can no longer
       follow the x pass without a gap.
     - A grid pass stage comes with a slower stream (one word in three or
       four cycles, about 3,100 cycles a pass) or in pairs, and the gap
       between the x and y passes is worked out again. No stage was added,
       because repair and clock skew at the grid pass gates met 833 ps
       (run 012c).
     - test=workload (grid_pass_cycles 2,084 of 150,000), test=stalls case
       review, each checked word by word against the model
   * - 23
     - The ECO route stopped on pin access at both grades
     - medium
     - Run 012c's ECO of 22 cells stopped in the router's third pass on
       DRT-1231 at the SI pin of an untouched flop, and a free site on each
       side of every new cell did not help. Pin access computed again for
       the whole block then took 34 minutes, 15,060 violations and 28 GB.
       The 1.1 GHz ECO runs without it and has passed only with 5 cells. An
       ECO of about 30 cells among the flops of gain_blend meets the same
       fault.
     - The ECO route never reads the access points saved before global
       routing. It routes in a scratch design read from DEF, in which every
       untouched net is held as obstructions or special wiring, so pin access
       is computed only there. It routes only the changed nets and the nets
       whose wires cross a new cell, serves both grades and runs alone. The
       whole block is timed again after it.
     - runs 017 (1.1 GHz, 239 nets, 11 minutes, 16.6 GB) and 018 (1.2 GHz,
       241 nets, 12 minutes, 20.3 GB), ``runs/017-unity-gain-eco.rst``
   * - 24
     - The first frame sliced from a written weight grid can still give zero
       gains
     - medium
     - LUMA_BINS = 6. Frame 0 after a reset has every luma below 171, so
       every pixel is in bin 0, and it closes normally. After the luma step
       bins 2 to 5 have n = 0. Frame 1 at luma 600 is sliced from bins 3
       and 4, so all four weights are 0 and both gains are
       (0 + 128) >> 8 = 0, where frame 0 had 256.
     - Accepted and stated in the specification. Unity gains cover only the
       frames before a weight grid exists, and the weight rule gives 0 for
       an empty cell.
     - the patched bench's case of a dark first frame and a bright second
       one, with the zero gains expected by the patched model
       (``eco/tb.patch``, ``eco/model.patch``): frame 1 of the patched
       test=framing, passed in the ECO sign-off of runs 017 and 018
   * - 25
     - A leakage goal at the recovered figure fails by construction
     - medium
     - Synthesis maps only to LVT. About 30 new cells and the
       re-synthesized gates of the saturation stage arrive as LVT at about
       1.6 nW each at TT, so leakage rises by 0.05 to 0.1 uW over the
       recovered 1.0897 mW (1.107 mW at 1.2 GHz).
     - The recovery's swap rule is applied to the new cells after the ECO.
       The goal is derived from the recovered figure and the ECO's own
       cells, and is never above the closed block's (1.1487 and 1.190 mW).
     - the ECO sign-off's leakage goal (1.0898 and 1.1074 mW) and ``make
       vt_shares`` on the ECO'd database, runs 017 and 018
   * - 26
     - The patched bench failed on the released vectors and had no room for
       a new run
     - medium
     - The bench reads ``tests/cases/CASE/expect.hex`` from the project
       root, and CI holds those to the released model. A patched bench then
       fails the workload at frame 0, pixel 0 (gains of 256 where the
       vectors expect 0).
       The bench already has 12 runs, the most that sign-off allows, and no
       case ends the first frame after a reset early, so a mutant that sets
       the flag after a clear-only grid pass survives.
     - The patched model writes its vectors into a folder of their own
       (``build/eco/cases``), which the ECO's design description
       (``eco/design.json``) names. In the patched bench's test=core_reset
       the first frame after the second reset ends early.
     - bench and mutants of the ECO sign-off
       (``signoff/refiner_unity_gain.toml``), runs 017 and 018
