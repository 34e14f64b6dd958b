Integration notes
=================

``dpe_top`` is delivered as a hardened block with an L-shaped outline. It
holds four copies of the hardened partition ``dpe_quad`` and four depth SRAMs,
and each partition holds three SRAMs of its own. You place it with its notch
around the TDC reference and bias block, connect its ports as the interface
description (doc/interface.rst) lists them, and join its TopMetal2 supply
straps to the chip grid.

The block runs clk_core at 135 MHz (7.4074 ns). The same layout serves the
117.5 MHz grade with more margin, so one GDS covers both. Figures in these
notes come from the build of a clean checkout and its sign-off runs in run
record signoff-10, in which both levels gave SIGNOFF PASS at 135 MHz, unless
a line names another run.

The release notes list what changed in each release that software can see.

Configuration
-------------

Only ``NUM_MODES`` = 1 is built and verified. The RTL and the reference model
accept 2, but that configuration has not been synthesized, laid out or signed
off, and its model test loses the seeded mode in 70 of 200 trials (the
specification, section "EM step").

Views
-----

Every view is built from the checkout by ``make views``, which collects them
under build/views/dpe_top/ and build/views/dpe_quad/. Nothing there is
committed.

=================  ============================================================
view               file in build/views/dpe_top/
=================  ============================================================
GDS                final.gds, with the partitions and SRAMs merged
LEF                dpe_top.lef
Liberty            dpe_top_slow.lib, dpe_top_typ.lib, dpe_top_fast.lib
netlist            final.v (the partitions are instances of ``dpe_quad``,
                   whose netlist is build/views/dpe_quad/final.v)
SPEF               dpe_top_slow.spef, dpe_top_typ.spef, dpe_top_fast.spef (the
                   top's own wires; the partitions' are in their own folder)
SDC                dpe_top_func.sdc, dpe_top_shift.sdc
=================  ============================================================

The partition has the same set in build/views/dpe_quad/. Take the views after
``make signoff``, which writes the top's Liberty and SPEF again from the
sign-off's own extraction of the same layout (``make views-signoff``, which
refuses a sign-off run that read another layout). Both LEFs keep release 1.1's
outline, pins and pin order (``make check-pins``). ``make views`` alone gives
the flow's extraction, which spreads each net's capacitance differently and
moved the top's port arcs by up to 175 ps (run record liberty-02).

Each Liberty view is written in a session of its own with one corner loaded
(slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C), because a session
with several corners gives the fast view the slow clock-to-output and hides
hold misses at the next level. The views are written from an SDC without the
``set_driving_cell`` lines, so the arcs hold no driver of the SDC's. The kit
has one set of extraction rules, which is nominal, and each corner takes its
capacitance scaled by 1.12 (slow), 1.0 (typical) and 0.88 (fast).

The setup and hold arcs of the views include the block's 5% on-chip
variation. The clock-to-output arcs do not, so your timing must derate them
like any cell's delay, by 0.95 early and 1.05 late. Each port arc is timed on a
grid of the kit's table slews and loads, and each table also holds the point
of the port budget below, an ``sg13g2_buf_4`` on the input or 10 fF on the
output. ``make check-liberty`` compares the top's slow and fast views, port by
port, with the signed-off timing of the routed top read that way, and fails on
a difference above 20 ps or 0.5% of the arc, whichever is larger. Every arc
agrees within 12 ps, and no setup arc is more than 2.6 ps optimistic (run
record liberty-03, release 1.1), and in signoff-07 every arc agrees within
14.5 ps, so no port needs a margin of its own. Away from the
budget's point the tables give the timing behind an ideal ramp. On
``ts1_time[0]``, ``ts1_time[1]`` and ``ts1_time[3]``, whose nets inside the
block loaded 0.18 to 0.20 pF in release 1.1, that differs from a buffer's timing by up to
29 ps, so drive these three ports close to the budget or have the views
written for your driver.

The LEF gives the bounding box, 3951.36 x 2536.38 um, as its ``SIZE``. Its
``OVERLAP`` polygon and its obstructions cover the L only, so the notch from
(1990.56, 1300.32) to the north-east corner is outside the block. The die area
in the DEF is the same L.

Clocks
------

clk_core must not run faster than 135 MHz. The sign-off allows 3% of its
period (0.222 ns) for setup uncertainty, which has to cover your clock's
jitter. At 117.5 MHz the same figures hold with 1.1 ns more period. The other
clocks keep their periods at both grades.

Keep clk_tdc running for at least two edges after the edge that samples the
last ``ts*_valid`` of a burst. A timestamp that is still waiting for FIFO
space when clk_tdc stops is written when it runs again, into the frame open
then.

The SDC gives clk_core a 50% duty cycle. The high phase at the port must
last between 47.2% and 54.6% of the period:

- While a gate passes edges, each high and each low phase of its output must
  last at least 45% of the period (specification, section "Clock and reset
  controller"). At the slow corner the trees narrow the high phase by up to
  0.157 ns (2.1% of the period, at a partition's register clock gate output)
  and the low phase by up to 0.028 ns (0.4%, at a depth SRAM's write clock)
  on the way to a flop or SRAM, which sets both bounds.
- No clk_core path in the block is timed on a half cycle. No path is
  captured on a falling edge, and the only two launched on one start at a
  lockup latch and end at a pclk flop's scan input under the crossing bound,
  which does not depend on the duty cycle.
- The minimum pulse width checks of every clk_core pin pass with at least
  3.17 ns of slack at 50%, far more than the range above uses.

The figures come from ``make report-pulses`` (flat, routed netlists with
corner parasitics) in run record signoff-10. The fast corner narrows both
phases less (49.3% high and 49.6% low at the narrowest pins). The top's tree
uses no ``sg13g2_buf_4``, whose output rises slower than it falls.

The four functional clocks are asynchronous to each other. The block has no
PLL or divider, and each clock port drives its own tree through a test
multiplexer. The table gives the insertion delay from each port to the flop
clock pins, per partition, from ``make check-clocks`` (flat, routed netlists
with parasitics, functional mode).

========  ============  ===========  ===========  ===========  ===========  ===========
clock     corner        top flops    u_quad0      u_quad1      u_quad2      u_quad3
========  ============  ===========  ===========  ===========  ===========  ===========
clk_core  slow          3.21-3.38    3.09-3.22    3.12-3.25    3.12-3.25    3.16-3.29
clk_core  fast          1.26-1.35    1.22-1.28    1.23-1.30    1.22-1.29    1.29-1.35
clk_tdc   slow          2.52-2.61    2.36-2.42    2.36-2.42    2.45-2.51    2.43-2.50
clk_tdc   fast          1.04-1.09    0.94-0.97    0.94-0.97    1.01-1.04    1.00-1.03
clk_ro    slow          2.69-2.76    (none)       (none)       (none)       (none)
clk_ro    fast          1.10-1.12    (none)       (none)       (none)       (none)
========  ============  ===========  ===========  ===========  ===========  ===========

All values are in ns, read with each level's parasitics scaled to the
corner. Skew over every flop of a clock is 0.293 ns (clk_core), 0.250 ns
(clk_tdc) and 0.075 ns (clk_ro) at the slow corner, against 0.6 ns. The SRAM
clock pins arrive earlier than the flops (clk_core 2.57 to 3.25 ns inside the
partitions at the slow corner), which the timing of the SRAM paths includes.
The top's depth SRAMs take their write clocks from ahead of the depth
writer's field gate, 2.47 ns against the fields' registers behind it, so
their hold time is met by the clock path and not by delay cells on their
inputs.

Spare flops (spare cells description) are ordinary sinks of these trees and
are counted in the figures.

Most flops sit behind a register clock gate (``sg13g2_slgcp_1``): 3,047 of a
partition's 3,233 behind 520 gates, the timestamp FIFO's 768 entry flops among
them, and 1,617 of the top's own 2,867 behind 12 gates
(``flow/common/gated_groups.py`` on the final netlists). The gates are part of the trees above, and the figures are taken through
them. Every gate's test enable is ``scan_en``, so in shift mode each gate is
open and the chains shift as in release 1.1. No clk_ro register is gated.

The port budgets below count from the mean clock arrival at the port
registers. If your clock tree balances the block's clock ports against your
own registers, balance against these mean arrivals (the sign-off's clock
arrival figures): clk_core 3.13 ns, clk_tdc 2.44 ns, clk_ro 2.62 ns and pclk
2.67 ns at the slow corner, and 1.30, 1.06, 1.12 and 1.18 ns at the fast
corner.

Port budgets
------------

Each input is driven by ``sg13g2_buf_4`` and each output loads 10 fF in the
block's SDC. The budget is the time that the outside may use after the clock
edge at the port registers.

================================  =========  ============================
interface                         clock      outside the block
================================  =========  ============================
``ts*_time``, ``ts*_pixel``,      clk_tdc    5.0 ns
``ts*_valid``
``frame_start``, ``frame_end``    clk_core   3.8 ns
depth and header outputs,         clk_ro     6.4 ns
their ready inputs
APB inputs and outputs            pclk       8.0 ns
================================  =========  ============================

Resets
------

``rst_core_n``, ``rst_tdc_n``, ``rst_ro_n`` and ``presetn`` are asynchronous,
active low and released through a two-stage synchronizer on their own clock. A
reset alone resets only its domain, and the specification (section "Resets")
gives what each one does and when each port accepts again after it. The SDC
bounds each reset port with ``set_max_delay`` and no port budget. Keep the
clocks running while a reset is released, because the synchronizers need
edges.

Floorplan and notch
-------------------

The partitions u_quad0 (north-west) and u_quad1 (west) are placed R0, and
u_quad2 and u_quad3 along the south strip MY. The depth SRAMs stand in the
north part of the spine between u_quad0 and u_quad2.

The notch, 1960.80 x 1236.06 um, holds the TDC reference and bias block. No
part of ``dpe_top`` lies in it. The timestamp pins of quadrants 2 and 3 and
the ``clk_tdc`` pin are on the notch floor (Metal2 and Metal3, from x =
1996 to 3248 um), and those of quadrants 0 and 1 on the north edge of the west
part (x = 704 to 1196 um). Leave a routing channel between the reference block
and the notch floor for these wires. The other signal pins are on the south
edge, from x = 1237 to 1482 um.

Partition
---------

You need the partition's views only to time or check inside the top. It is
1200.48 x 1205.82 um, routes on Metal1 to TopMetal1, and has its supply pins
on TopMetal1, which the top's TopMetal2 straps join. Its ``ts_*`` pins are on
its north edge and all others in the south part of its east edge. Its port
budget gives half of each period to each side of its edge.

Supply
------

The block has one supply, VDD and VSS at 1.2 V. TopMetal2 is shared with the
chip grid: the block's TopMetal2 straps are its supply pins, 4 um wide and
horizontal, with VDD and VSS alternating every 30 um (60 um pitch per rail).
They run across the L and end at its edges, where the chip grid can join them,
and your TopMetal2 straps may run over them on the same net. Do not route
signals on TopMetal2 over the block, because the LEF obstructs it.

The static drop limit of 3% per rail is shared as 1.5% inside each partition
and 1.5% in the top. The top's analysis draws each partition's power at its
supply pins (run record ir-01).

====  =========  =======  ======  ===========
rail  partition  top      sum     limit
====  =========  =======  ======  ===========
VDD   0.039%     0.107%   0.146%  1.5% each
VSS   0.037%     0.092%   0.130%  1.5% each
====  =========  =======  ======  ===========

The chip grid's own drop up to the TopMetal2 pins is yours to add.

Power
-----

The workload power comes from the testbench's activity on the final netlists
at the typical corner (the sign-off's power check). At 135 MHz the top draws
42.11 mW, of which 7.30 mW is each partition (run record signoff-10). The
sign-off counts 4.70 mW of a partition's power in its clock network, gates
included. Release 1.6's breakdown (run record signoff-08) put 2.96 mW in the
partition's clk_core tree and 0.32 mW in its clk_tdc tree. The spare flops take their clock at every edge, which costs
about 0.31 mW at a partition's spare flops alone. The gates close while
their registers hold, so the figure follows the photon rate more closely
than the clock rate. The workload is the testbench's photon rate, so scale
the figure with your own rate.

Fill and antennas
-----------------

No metal fill is drawn, so density has not been checked. Your chip fill must
cover the block, including the area over the partitions.

The partition's abstract carries no antenna areas, so at the top the router
cannot judge nets that cross a partition edge. The top's flow therefore places
an ``sg13g2_antennanp`` diode beside each partition input and beside each gate
that a partition output drives, and repairs antennas after global routing. The
sign-off's antenna check passes on both levels. A stricter copy of the kit's
antenna deck, which counts a diode only on the layers that already join it,
was run once on the top's merged GDS with ``make check-antenna-strict`` (run
record antenna-01).

Scan
----

Full scan is stitched and flushed in simulation (``make check-scan-shift``).
The chains are described for chip-level test in doc/scan_chains.rst. No capture
patterns are delivered, since the block's modes are functional and scan shift
only.

Modes
-----

There are two modes. ``func`` runs every clock at its own period with
``scan_en`` and ``test_mode`` low. ``shift`` puts ``scan_clk`` (40 ns) on every
root through the test multiplexers and holds ``scan_en`` and ``test_mode``
high. Capture is not a mode of its own.
