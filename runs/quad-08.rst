quad-08: the partition's clock trees without padded stages
==========================================================

In release 1.5 the partition's clk_core tree drew 3.797 mW at the sign-off's
typical corner against 2.673 mW in release 1.4, with about the same number of
cells, and the clk_tdc flops lay 1.37 to 1.42 ns behind their pin against 0.73
to 0.79 ns (run record power-02). This record names the cause from the tree
stage's databases of both releases, gives the two changed settings of the tree
stage, and the sign-off's timing and power on the new layout.

Release 1.4 was built again from commit ``deaa871`` through global route.
Release 1.5 was built again from commit ``23953ea`` in a scratch folder, and
its final DEF is the one that the release's sign-off read. The new layout is
built from commit ``8b02061``.

Reading a tree
--------------

flow/quad/tree_report.tcl reads a stage's database as the stage scripts do,
with ``STAGE_DIR`` and ``TREE_STAGE`` set (for example ``7_cts``), and writes
reports/7_cts.tree.rpt. For each clock it walks the tree from the pin and
gives, at each level, the buffers by cell, the clock gates, the sinks and the
half-perimeter wire of the nets driven there. A cell placed within 40 um of its
driver adds delay without covering distance, so the report counts such cells at
each level and on each sink's path. Arrivals are the latest rising ones at the
slow corner, with wires estimated from placement before global route and from
the global route after it.

Cause
-----

Behind the 476 clk_core gates both releases have the same kind of tree, about
950 cells that draw 0.19 mW, because the gated registers clock at 5.4 MHz on
the workload. The difference lies in the trunk above the gates, which switches
at 135 MHz. In the sign-off's power run of release 1.5 the 238 trunk cells draw
3.61 of the tree's 3.80 mW, and the 140 buf_8 among them 2.40 mW.

The tree stage asked for 100 um between tree cells, which the builder raised to
151 um, its minimum of 40 rows. It builds each branch from stages of that
length, and balances every register to the latest branch by adding stages to
the others. Which branch ends up latest follows small changes of the placement.
Between the releases the pin stayed and the 2,291 sinks barely moved (their
centroid by 26 um), yet the shortest path from the pin grew from 9 to 14 stages
and the registers moved 0.41 ns later. The added stages show as cells placed
next to their driver. Every path of release 1.5 has at least three of them and
half of them six or more, against one and four in release 1.4. The same
placement with 40 spare flops added (section "Spare flops") gave a tree of 2.77
to 3.03 ns under the release 1.5 settings, so the depth follows small changes
rather than the placement as a whole.

The padding went into the full-rate trunk as chains of buf_8 with a single
load (67 cells with one load, against 36 in release 1.4), and the trunk's last
cells above the gates became fewer and heavier (96 cells with 5.2 loads on
average, 57 of them buf_8, against 121 cells with 4.4 loads and 8 buf_8). In
both releases the builder kept every flop within 0.15 ns of the others and the
bank SRAMs' clock pins about 0.6 ns earlier, in favour of their read paths.

Tree stage of clk_core (7_cts, slow corner):

===========================================  ============  ============  ============
figure                                       release 1.4   release 1.5   quad-08
===========================================  ============  ============  ============
stages from pin to register                  9 to 15       14 to 19      4 to 7
trunk cells above the gates                  210           238           100
of them buf_8, buf_16                        40, 17        140, 27       84, 2
cells next to their driver, on a path        1 to 8        3 to 10       0 to 3
trunk wire, half-perimeter (mm)              22.8          24.3          21.3
whole tree's wire, the builder's (mm)        64.8          67.5          66.1
flops' latest arrival (ns)                   1.91 to 2.05  2.32 to 2.44  1.39 to 1.53
bank SRAM clock pins (ns)                    1.23          1.70          0.90
tree power at sign-off (mW)                  2.673         3.797         2.494
===========================================  ============  ============  ============

The clk_tdc tree had the same fault. In release 1.5 it reached the entries'
gates behind seven cells, at 0.87 ns, four of them placed within 50 um of each
other. Each entry's gated tree (the gate, one buffer and three leaf cells)
added 0.52 to 0.54 ns, and every other clk_tdc register was padded to the
entries, 1.38 to 1.41 ns.

Fix
---

Two settings of the tree stage change (partition settings, section "Clock
tree"):

- Tree cells may lie up to 600 um apart. 550 and 600 um give the same tree,
  and 700 to 1,000 um trees within 0.2 mW and 0.05 ns of it (estimates at the
  tree stage, section "Spare flops").
- buf_16 is left out of the tree cells and stays the root cell. In the trunk a
  buf_16 draws twice the internal power of a buf_8. The builder also puts the
  root cell at the head of 325 gated trees, where these buf_16 draw 0.29 mW at
  their gates' rates.

The clk_core trunk now has 100 cells, and the registers lie 1.39 to 1.53 ns
behind the pin at the tree stage. At the sign-off the trunk draws 2.16 mW and
the cells behind the gates 0.33 mW. Every clk_tdc path has five cells. The
routed netlist is still proved equal to the synthesis netlist (``make
check-equiv-quad-routed``), and all 515 gates still take their test enable
from ``scan_en`` (``make check-clock-gates``).

===========================================  ============  ============
figure (slow corner unless named)            release 1.5   quad-08
===========================================  ============  ============
7_cts setup, clk_core (ns)                   +0.462        +0.390
7_cts hold, fast (ns)                        +0.101        +0.100
9_global_route setup, clk_core (ns)          +0.467        +0.365
9_global_route flops, clk_core (ns)          2.25 to 2.41  1.25 to 1.42
9_global_route flops, clk_tdc (ns)           1.35 to 1.40  0.89 to 0.98
global route overflow                        0             0
router violations                            0             0
cell area at the end (um2)                   412,019       415,492
===========================================  ============  ============

clk_tdc
-------

The tree reaches the entries' gates after the root cell and one buf_8, at 0.47
to 0.48 ns at the tree stage. Each entry's gated tree adds 0.52 to 0.54 ns, so
the entries lie at 0.97 to 1.02 ns there and at 0.93 to 0.97 ns on the routed
wires. That is the earliest this structure allows for them, and it sets the
domain's insertion delay.

The 34 ungated registers (write pointer, Gray pointer, synchronizers and
flags) could hang one leaf cell below the first-level cells. Tried on the tree
stage's database, they then arrive at 0.68 to 0.72 ns, 0.38 ns ahead of the
latest entry and inside the skew limit of 0.50 ns. The tree keeps them level
with the entries instead (0.96 to 1.00 ns), because the latest clk_tdc arrival,
which the top balances its clk_tdc port registers to, is an entry either way.
The earlier pointer would take 0.3 ns from the FIFO's read-side margin and need
hold repair between ungated and gated registers, with 0.15 ns of skew at the
fast corner.

==============================================  ===============
clk_tdc at the tree stage, slow corner          ns
==============================================  ===============
entries' gate clock pins                        0.47 to 0.48
an entry's gated tree, gate to registers        0.52 to 0.54
entries' registers                              0.97 to 1.02
ungated registers on their own earliest branch  0.68 to 0.72
skew with those, entries then up to 1.06        0.38
ungated registers as built                      0.96 to 1.00
skew as built, routed wires                     0.094
==============================================  ===============

``make report-arrivals`` on the new partition gives the FIFO's read side
(partition alone, from its clk_tdc pin):

======  =======================  ======================  ==============
corner  entry clock pins (768)   Gray pointer (6)        latest entry
                                                         after pointer
======  =======================  ======================  ==============
slow    0.928 to 0.973 ns        0.885 to 0.924 ns       0.088 ns
fast    0.375 to 0.398 ns        0.354 to 0.370 ns       0.044 ns
======  =======================  ======================  ==============

In release 1.5 the latest entry came 0.034 ns (slow) after the pointer. The
read side's margin is therefore at least 7.31 ns at 135 MHz.

Sign-off
--------

``signoff run signoff/dpe_quad.toml --only timing,power`` on the new layout
passes every item (parasitics, electrical, corners, slack, constrained, clocks,
exceptions, sdc and power). Structure, placement, macros, grid, routing,
antenna, IR, DRC, LVS, equivalence, gate-level simulation, crossings and size
were run on the same layout in a second run and pass as well. Its goals check
passed the die area and failed only because that run measured no power, which
the first run judged (6.426 of 8.0 mW). IR drop reads 0.049% (release 1.5:
0.044%), and DRC and the router show no violation.

.. code-block:: text

    PASS  slack        39 of 39 items passed, 33 s
    PASS  power        4 of 4 items passed, 171 s
    figures: power_mw=6.4261 period_ns=7.4074 setup_slack_ns=0.30106 hold_slack_ns=0.085099

===========================================  ============  ============  =========
figure                                       release 1.5   quad-08       goal
===========================================  ============  ============  =========
clk_core tree (mW)                           3.797         2.494         near 2.7
clk_tdc tree (mW)                            0.436         0.239
partition power (mW)                         7.919         6.426         8.0
clk_core flops, partition alone, slow (ns)   2.279 to      1.353 to
                                             2.458         1.501
clk_core skew over flops, slow (ns)          0.179         0.148         0.55
clk_tdc flops, partition alone, slow (ns)    1.366 to      0.884 to
                                             1.421         0.979
clk_tdc skew, slow (ns)                      0.055         0.094         0.50
===========================================  ============  ============  =========

The power split and the tree's share by clock come from
``flow/common/power_report.py`` on the sign-off's power run. The arrivals and
skews are the partition-alone figures of the flat reading (``make
check-clocks`` with no top), on the partition's extraction scaled to the
corner.

=====  ==================  ==========  ==========  ==========  ==========
mode   corner              setup 1.5   setup now   hold 1.5    hold now
=====  ==================  ==========  ==========  ==========  ==========
func   slow_1p08V_125C     +0.358      +0.301      +0.253      +0.250
func   typ_1p20V_25C       +2.422      +2.334      +0.146      +0.157
func   fast_1p32V_m40C     +2.824      +2.788      +0.076      +0.085
shift  slow_1p08V_125C     +6.056      +6.579      +0.277      +0.250
shift  typ_1p20V_25C       +7.579      +7.893      +0.163      +0.157
shift  fast_1p32V_m40C     +8.474      +8.655      +0.087      +0.085
=====  ==================  ==========  ==========  ==========  ==========

The worst setup path is now ``u_em.s9_y1[1]`` to ``u_em.s10_r_product1[34]``.
The worst hold, +0.085 ns at the fast corner in both modes, is
``u_em.out_state[1]`` into ``u_bank1``'s ``A_DIN[1]``.

Clock views for the top
-----------------------

The top balances its clock registers to the partition's views, so it must be
built again on these. The views' clock tree paths (rise, at an input slew of
0 ns) and the partition-alone arrivals:

==========================  ===============  ===============  ===============  ===============
figure (ns)                 slow, 1.5        slow, now        fast, 1.5        fast, now
==========================  ===============  ===============  ===============  ===============
clk_core view, min and max  1.517, 2.257     0.666, 1.270     0.645, 0.950     0.271, 0.514
clk_tdc view, min and max   1.224, 1.276     0.714, 0.804     0.510, 0.542     0.297, 0.342
clk_core flops              2.279 to 2.458   1.353 to 1.501   0.945 to 1.027   0.532 to 0.592
clk_core bank SRAMs from    1.681            0.867            0.707            0.336
clk_tdc flops               1.366 to 1.421   0.884 to 0.979   0.563 to 0.596   0.353 to 0.401
==========================  ===============  ===============  ===============  ===============

Spare flops
-----------

The partition will take about 40 spare scan flops after its first global
placement. They were emulated on the placed database: 20 pairs of
``sg13g2_sdfrbpq_1`` on a grid of 5 by 4 over the core, each pair clocked from
clk_core, or in every fifth or third pair from clk_tdc. The tree power here is
an estimate (typical corner, wires from placement, the sign-off's activity at
each gate's output), which read the release 1.5 tree 6% high and the new one 9%
high.

=========================  =============================  =============================
added flops                release 1.5 settings           quad-08 settings
=========================  =============================  =============================
none                       4.01 mW, 2.32 to 2.44 ns,      2.72 mW, 1.39 to 1.52 ns,
                           clk_tdc 1.38 to 1.41 ns        clk_tdc 0.96 to 1.02 ns
40 on clk_core             4.64 mW, 2.77 to 2.92 ns,      3.47 mW, 1.48 to 1.61 ns,
                           clk_tdc 1.07 to 1.15 ns        clk_tdc 0.97 to 1.00 ns
8 of them on clk_tdc       4.80 mW, 2.90 to 3.03 ns,      3.14 mW, 1.25 to 1.39 ns,
                           clk_tdc 1.84 to 1.91 ns        clk_tdc 0.89 to 0.97 ns
14 of them on clk_tdc      4.29 mW, 2.84 to 2.96 ns,      2.91 mW, 1.29 to 1.42 ns,
                           clk_tdc 1.77 to 1.90 ns        clk_tdc 1.15 to 1.25 ns
=========================  =============================  =============================

Spare flops spread over the core add trunk branches, up to 0.75 mW by the
estimate. clk_tdc spares far from the FIFO pull the whole balanced clk_tdc tree
later, here to 1.25 ns at most, so they are best placed near the FIFO.

What failed or was not checked
------------------------------

A tree without any buf_16 (buf_8 as the root cell) drew 2.37 mW with the flops
about 0.1 ns earlier. In that layout the sign-off's extraction found one signal
net, ``_05607_``, partly unconnected, and the parasitics check failed at every
corner, while the router's wiring check found no fault and its own extraction
a whole net. That tree was not taken.

The top was not built again on the new views, so flat timing, flat clocks
(insertion and skew over both levels), the top's path from ``ts3_valid`` into
the clk_tdc stop gate and ``make report-pulses`` were not read. Of the
partition's sign-off, lock, design, bench, coverage, mutants, RTL, faults and
record were not run; the RTL is unchanged. The record check will fail until
runs/signoff.csv is written again, because the partition's power and setup
figures moved by more than 2%. The spare flops were emulated, not the real
spare cells. Glitch power is left out, as in every power figure.
