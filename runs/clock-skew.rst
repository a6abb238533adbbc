Clock skew by branch
====================

The core_clk tree reaches its 10,070 registers over 110 ps at func SS in
both grades (``runs/clock-tree.rst``, ``runs/clock-tree-1200.rst``). This
record takes that spread apart by branch on the recovered databases of
run 016 (1.1 GHz) and run 015 (1.2 GHz), and estimates what a tree
balanced across the clock gates would change in setup, hold and clock
power. The tree was not rebuilt.

``make skew_spread ODB=build/flow/results/asap7/refiner/recovered/6_final.odb``
(and ``GRADE=1200`` with the 1.2 GHz database) ran ``flow/skew_spread.tcl``
in one OpenROAD session at each of SS, FF and TT. Each session reads the
database's ``6_final.spef`` and the functional constraints, walks the tree
from the core_clk port through buffers and the 37 clock gates, and measures
the nominal latency of every register and macro clock pin with the derates
unset. The constraints' driving cell stays on the clock port, so these
latencies read 56.1 ps above ``runs/clock-tree.rst`` at SS, which keeps the
port ideal. The spreads are the same (109.5 ps at SS in run 016).

Where the spread comes from
---------------------------

Every ungated flop is 10 buffers from the port, under one buffer that
feeds no gate. The gates with hundreds of flops (the grid pass, splat and
slicer streams) hang 3 to 5 buffers below the port and drive 3 or 4 levels
of their own, and the other big gates sum to 8 or 9 buffers. The register
file's small gates hang near the leaves, 7 to 9 buffers down, and drive 2
levels, 9 to 11 buffers in all. Each gate adds 17 to 23 ps at SS, and a
stage in a gated branch takes 34.2 ps against the trunk's 30.6 ps
(run 016). Nothing in the tree makes up these differences.

So the earliest registers are the 984 flops behind the grid pass normalize
gate, whose mean is 39 ps (run 016) and 36 ps (run 015) ahead of the
ungated mean, and the latest are the register file's gain and size
settings, up to 67 ps (run 016) and 69 ps (run 015) after it. The
ungated flops spread over 47 ps (run 016) and 50 ps (run 015) by themselves. The macros
hang about 50 ps ahead of the registers on purpose
(``flow/hang_macro_clocks.tcl``).

Nominal latency at SS in ps, counted from the port with its driving cell:

============================== ===== ===== ========= ===== =========== ===== =========== =====
Branch                         Gates Flops Above     Below Run 016     Mean  Run 015     Mean
============================== ===== ===== ========= ===== =========== ===== =========== =====
ungated                        0     3,418 10        0     346.2-392.9 367.3 341.3-390.8 365.9
grid pass normalize            1     984   3         3     324.5-335.1 328.4 324.3-335.7 329.8
grid pass, splat, slicer       7     3,790 3 to 5    3, 4  337.6-382.7 358.0 342.8-394.2 364.7
splat queue entries            2     902   5         3     383.6-395.8 389.1 382.6-397.9 390.0
splat column bins              6     438   6, 7      2     354.0-396.6 381.1 355.3-381.5 371.5
grid pass weight lanes         6     192   6, 7      2     369.9-379.0 374.3 348.4-370.0 359.4
register file active copy      1     173   6         3     392.2-400.8 396.5 386.2-394.6 390.6
register file settings         14    173   7 to 9    2     364.9-434.0 410.6 364.0-434.5 408.9
macros                         0     8     6, 7      0     310.5-323.9 317.4 312.6-324.5 319.1
============================== ===== ===== ========= ===== =========== ===== =========== =====

Above counts the buffers between the port and the gate (or the flop, for
the ungated branch and the macros), and Below the buffers between the gate
and its flops. The 1.2 GHz grade differs mainly where its useful-skew step
(``flow/gate_skew.tcl``) fed the grid pass partial and result gates about
40 ps later through two buffers each. At FF the same branches spread over
57.9 ps (run 016) and 57.8 ps (run 015).

Setup and hold with the gates balanced
--------------------------------------

The sessions at SS and FF list every path within 150 ps of failing, up to
four an endpoint, with the constraints' derates, and class each by the
branches of its launch and capture registers. The balanced figure moves
each gate's branch as a whole to the ungated mean: a setup path gains what
its launch branch is late and loses what its capture branch is late, and a
hold path the other way round. The spread inside each branch, the derates
and the common-path credit stay as they are, so these are estimates.

============================== ======== ======== ======== ========
Worst slack in ps (func)       Run 016  Balanced Run 015  Balanced
============================== ======== ======== ======== ========
setup SS, ungated to gated     +10.0    +16.5    +10.0    -9.7
setup SS, gated to ungated     +10.1    +39.3    +10.0    +9.7
setup SS, gate to other gate   +10.0    -39.2    +10.1    -27.0
setup SS, within one branch    +10.0    +10.0    +10.0    +10.0
hold SS, gated to ungated      +36.4    -9.3     +49.4    -12.6
hold SS, gate to other gate    +42.1    +8.4     +42.5    +10.5
hold FF, ungated to gated      +14.1    +7.4     +14.2    +12.9
hold FF, gated to ungated      +15.0    -10.4    +16.8    -17.1
hold FF, gate to other gate    +16.0    -4.0     +15.3    -1.8
============================== ======== ======== ======== ========

A balanced tree gains no setup. The worst path from an ungated flop into a
gated one gains 6.5 ps in run 016, because most of its big gates are early,
and loses 19.7 ps in run 015, whose useful-skew step made two of them late.
The worst path the other way gains 29.2 ps in run 016 and loses 0.3 ps in
run 015. But the paths between gates lose the skew that closure was built
on and miss by 39.2 ps (run 016) and 27.0 ps (run 015). Hold would miss by
up to 17.1 ps at FF on paths from gated flops into ungated ones. The skew is
partly useful skew, so balancing it would mean repairing setup and hold
again.

Clock power
-----------

The TT session reports the power of every core_clk buffer and gate, with
the switching of the net that each drives. The timer runs every gated
branch at the full clock rate, so those figures are an upper bound, and the
flops' own clock pins are counted with the flops, not here.

====================== ======= ======== ======= ========
Clock cells at TT      Run 016 mW       Run 015 mW
---------------------- ---------------- ----------------
Group                  Cells   Power    Cells   Power
====================== ======= ======== ======= ========
shared trunk           35      0.303    33      0.314
ungated branch         425     3.820    426     4.166
gated branches         987     4.960    990     4.916
clock gates            37      0.052    37      0.054
macro clock buffers    8       0.128    8       0.140
all                    1,492   9.263    1,494   9.590
====================== ======= ======== ======= ========

The timer's whole-design report puts its clock group at 10.05 mW (run 016)
and 10.42 mW (run 015), with cfg_clk's tree and the tool's default data
activity. Moving every gate's branch to the ungated mean at SS would put a
trunk buffer ahead of each of the four earliest gates and tap 19 late gates
(run 016) or 17 (run 015) higher on the existing trunk, which adds no
buffer. At the mean trunk buffer's 8.7 to 9.5 uW, that is at most 0.02 mW,
or 0.2% of the clock cells' power. Balancing is not worth doing for power.

From the SS session of run 016::

   branch                                       sinks   gate  delay    min   mean    max above below feed  own entry
   ungated                                       3418      -      -  346.2  367.3  392.9 10-10   0-0    0  425    1
   u_grid_pass.u_normalize_gate.u_icg             984  189.7   21.0  324.5  328.4  335.1   3-3   3-3    0  108    1
   u_register_file.gain\[1\].u_hue_gate.u_icg      12  361.8   19.5  433.5  433.7  434.0   9-9   2-2    0    3    1
   buffer stage in trunk: 35 buffers, mean 30.6 ps (input pin to output pin)
   to the ungated mean, at 30.6 ps a trunk stage: 4 early gates take 4 buffers ahead of them, 19 late gates move 27 stages up the trunk
   registers 10070, latency 324.5 to 434.0 ps, skew 109.5 ps; ungated mean 367.3 ps

Not checked
-----------

The balanced tree was estimated, not built, and its hold repair was not
counted in cells. The estimate keeps the macros where they are and covers
the functional mode only. Clock power is at TT with the timer's default
activity for data, not the power check's workload.
