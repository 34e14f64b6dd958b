top-06: detours around the SRAM stack
=====================================

top-04 and top-05 met every clock on the global routes and missed after
extraction. top-05 added a setup margin of 0.2 ns on the global routes and
antenna diodes at the partition edges, and missed clk_ro by 1.97 ns. The
failing nets were short by their pins and long as routed:

.. code-block:: text

    _07405_ net _00465_ pins 4 bbox x 1457-1471 y 1167-1575 wire 1324 um
    rebuffer1053 net net1053 pins 2 bbox x 1178-1216 y 1265-1578 wire 1908 um
         3    0.245    2.312    2.282    9.891 v _07490_/Y (sg13g2_nand2_1)
                                         -1.968   slack (VIOLATED)

The SRAMs block Metal1 to Metal4, so vertical wires cross the north spine only
in the corridors beside the stack or on TopMetal1. The stack stood 15 um from
the west edge of the spine, which left a single corridor of 55 um on the east.
The global routes showed no overflow there, so neither repair saw the load,
and the detailed router took those nets round the stack. The timestamp
inputs of u_quad0 also had no rows near their pins, so their port buffers stood
in the spine and their wires ran back along the top edge.

top-06 centres the stack (42 um on each side), adds 15 um of rows above
u_quad0 and reserves half of TopMetal1 and TopMetal2 in global routing.

=====================================  =========  =========
figure (slow corner, extracted)        top-05     top-06
=====================================  =========  =========
clk_core setup slack (ns)              1.678      1.492
clk_tdc setup slack (ns)               -0.196     0.288
clk_ro setup slack (ns)                -1.968     4.520
pclk setup slack (ns)                  7.158      7.169
hold slack, fast (ns)                  0.011      0.095
hold slack into the depth SRAMs (ns)   not kept   0.095
router violations                      0          0
antenna violations (nets)              6          0
cell area (um2)                        281,248    279,762
utilization of the top's area          56.7%      55.6%
=====================================  =========  =========

top-06 places at 53.5% of the top's own area (1,587,861 um2) and ends at 55.6%.
Shift-mode hold took 744 buffers. The sign-off's timing group then failed on
top-06 (see top-07), and the GDS was not checked by the kit's decks.
