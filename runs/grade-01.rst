grade-01: release 1.3 read at 135 MHz, and the first layout at the grade
=========================================================================

Release 1.3 reads the partition's EM product at +1.125 ns in its sign-off and
+1.177 ns in the flow, and ``make check-flat-timing`` gave +0.616 ns. The
plan took the flat figure for the same path, which would put it at -0.454 ns
at 7.4074 ns. The release 1.3 layouts were built again from a clean checkout
of ``a8d32ae`` (their DEFs give the flow figures of signoff-05), and read at
8.5106 and 7.4074 ns in a session of the partition alone and in a flat one,
with the functional SDCs of each grade and nothing else changed
(``make check-flat-timing`` and ``make report-paths``, which prints the worst
path into chosen endpoints with both clock paths expanded).

Cause
-----

There is no gap on the EM product. The flat WNS of +0.616 ns belongs to
another path in another clock, ``ts3_valid`` into the enable of the clk_tdc
stop gate, which is timed on the 10 ns clk_tdc and does not move with the
grade. At 7.4074 ns the flat reading of each EM path equals the partition's own
reading to the picosecond, and at 8.5106 ns the flat clk_core WNS (+1.177 ns)
equals the partition flow's. The expanded clock paths of the worst EM
product path (``s9_y1[5]`` to ``s10_r_product1[32]`` in ``u_quad0``, 7.4074
ns, corner parasitics) show why:

==============================  ===============  ==========
item                            partition alone  flat
==============================  ===============  ==========
launch clock at ``s9_y1[5]``    1.959 ns         4.286 ns
capture clock, less the period  1.660 ns         3.766 ns
common-path pessimism removal   +0.128 ns        +0.350 ns
data arrival                    8.641 ns         10.968 ns
slack                           -0.024 ns        -0.024 ns
==============================  ===============  ==========

Both clocks pass the same top buffers into ``u_quad0/clk_core``, which adds
2.327 ns to each. The 5% derate on that common part widens the skew from 0.30
to 0.52 ns, and the pessimism removal gives the 0.22 ns back, so the slack
is the same wherever the tree starts.

The reading found a fault of the check itself. It read each level's nominal
extraction at both corners, while the sign-off scales the capacitance by 12%
up at the slow corner and down at the fast one. At the slow corner it was
0.10 to 0.18 ns optimistic on these paths, and at the fast corner it read the
hold into the depth SRAMs at +0.072 ns against the sign-off's +0.053 ns. The
check now reads the corner SPEFs that the views already use (``12_fill_slow``,
``12_final_fast`` and so on), and reads +0.055 ns there.

Release 1.3 layouts, slow corner for setup and fast for hold, functional mode:

=============================================  ==========  ==========  ==========  ==========
worst path of the class                        8.5106 ns   8.5106 ns   7.4074 ns   7.4074 ns
                                               nominal     corner      nominal     corner
=============================================  ==========  ==========  ==========  ==========
clk_core, flat                                 +1.177      +1.046      +0.107      -0.024
EM product ``s9_*`` to ``s10_r_product*``      n/r         +1.046      +0.110      -0.024
EM ``s11_*`` to ``s12_u0``                     +1.177      n/r         +0.107      +0.006
EM ``s8_*`` to ``s9_eta_product0``             n/r         n/r         +0.113      +0.025
top reset release into ``u_depth_wr``          +1.235      +1.051      +0.165      -0.019
(recovery)
``ts3_valid`` to the clk_tdc stop gate         +0.616      +0.464      +0.616      +0.464
hold into the depth SRAMs (fast)               +0.072      +0.055      +0.072      +0.055
flat WNS, setup                                +0.616      +0.464      +0.107      -0.024
=============================================  ==========  ==========  ==========  ==========

n/r: not read. At 7.4074 ns the EM rows are the same in the partition alone
and flat. At 7.4074 ns the release 1.3 layout misses by
24 ps on the EM product and 19 ps on the reset release into the depth writer,
in the flat reading and in the partition's own. Those two classes need that
much and a margin for the sign-off's extraction, which read the partition
52 ps below the flow at 8.5106 ns (+1.125 against +1.177 ns). The clk_tdc
and clk_ro paths, pclk and the bounded crossings need nothing.

Layout at the grade
-------------------

The flow times synthesis and every repair against the SDC, so a build at
7.4074 ns maps the EM products for the shorter period and repairs the reset
tree of the depth writer against it. A first build of commit ``44f3d44``
(both design descriptions and functional SDCs at 7.4074 ns, RTL, floorplan
and flow unchanged) met timing in the flow at both levels (partition
+0.420 ns, top +0.588 ns clk_core and +1.015 ns clk_tdc, flat +0.273 ns), but
its sign-off failed the die-area goal, 1,448,100 against 1,447,600 um2.
Synthesis at the shorter period gave 21,782 cells against 21,701, and the
partition's floorplan sized its core from the synthesized area, so the core
grew by a site and a row. The floorplan now takes the core of the
specification's outline (1189.92 x 1190.70 um, starting utilization 52.0%),
which keeps release 1.1's outline and pins whatever synthesis gives.

The build of commit ``0247267`` with that floorplan, read the same way
(corner parasitics):

=============================================  ===============  ==============
worst path of the class                        release 1.3      ``0247267``
                                               at 7.4074 ns     at 7.4074 ns
=============================================  ===============  ==============
EM product to ``s10_r_product*``               -0.024           +0.351
EM ``s11_*`` to ``s12_u0``                     +0.006           +0.205
EM ``s8_*`` to ``s9_*``                        +0.025           +0.531
EM ``s10_*`` to ``s11_move_product0``          +0.067           +0.515
top reset release into ``u_depth_wr``          -0.019           +1.673
``ts3_valid`` to the clk_tdc stop gate         +0.464           +0.537
clk_ro, pclk (worst)                           +3.439, +8.020   +4.889, +7.782
hold, functional, fast                         +0.055           +0.089
hold, shift, slow and fast                     n/r              +0.061, +0.074
flat WNS, setup, functional                    -0.024           +0.205
=============================================  ===============  ==============

Every class passes with margin, so the EM stages are not rebalanced and no
RTL changes. The reset release into the depth writer is met by the flow's
own repair of its fanout at the new period. The flow's figures of that build
were partition +0.449 ns and top +0.713 ns clk_core, +0.575 ns clk_tdc, with
hold +0.096 and +0.110 ns.

Cycle figures
-------------

``make check-stop-restart`` was run on the RTL with 64 seeds (each seed gives
its own phases of clk_tdc, clk_ro and pclk against clk_core) at both
periods. At 7.4074 ns the worst clk_ro stop is 7 cycles and the worst
restart 9, and at 8.5106 ns 6 and 8, as the specification derives. The
partitions stop in 1 cycle and restart in 9 at both, and clk_tdc stops in 3
and restarts in 5 and 4. No event was lost or duplicated, every gated pulse
was 50% of its period, and every ``CLK_LAT`` read equalled the exact figure.

.. code-block:: text

    clk_core period 7.4074 ns (135.0 MHz), cycles counted in it
    worst over 64 runs (lost or duplicated: the sum)
    u_gate_core0  1     994        7            9        50.0    50.0   0
    u_gate_tdc    3     5636       5            5        50.0    50.0   0
    u_gate_ro     7     -          -            9        50.0    50.0   0

Not checked here: the sign-off's own extraction of these layouts (the sign-off
of the release commit is run record signoff-06), and the release 1.3 reading
of the EM stage ``s10_*`` to ``s11_*`` at 8.5106 ns.
