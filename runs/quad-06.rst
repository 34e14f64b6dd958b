quad-06: core sized with the scan flops counted
===============================================

The utilization check read 56.3% after global placement of quad-05, against
the starting figure of 52%. The floorplan had sized the core from the
synthesized netlist, and stage 4 then swapped 3,162 flops for their scan twins
(about 46,000 um2 more). The floorplan now counts each flop at the area of its
scan twin, which makes the core 1189.92 x 1190.70 um.

=========================================  =======  =======
figure                                     quad-05  quad-06
=========================================  =======  =======
utilization after global placement (%)     56.3     52.8
core side (um)                             1152     1190
final clk_core setup, slow (ns)            0.495    1.039
final hold, flow (ns)                      0.082    0.077
router violations                          0        0
=========================================  =======  =======

The top was not rerun on the larger partition in this run.
