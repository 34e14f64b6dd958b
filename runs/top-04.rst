top-04: clock insertion on the partition's views
================================================

top-03 was the first run on the partition's own abstract (1,162.56 x 1,168.02
um), whose views give clk_core an inner tree of 1.06 to 1.62 ns at the slow
corner. With the tree builder's buffers at most 150 um apart, the branch from
the gates at the elbow to u_quad3 took 18 buffers of 0.1 ns each, and the
other partitions and the top's flops were delayed to match. clk_core then
reached the partition flops at 5.26 ns, over the limit of 5.1 ns:

.. code-block:: text

    slow clk_core partition_pins      4  min  3.437  max  3.594  spread  0.157
    slow clk_core flops            2133  min  4.785  max  4.882  spread  0.097
    slow clk_core with the partitions' inner latency: latest 5.261

top-04 lets the buffers stand up to 500 um apart. top-03 also left 32 router
shorts, all on the ports of ts2, ts3 and clk_tdc, whose pins touched the edge
of the notch, which the router takes for an obstruction. Those pins now stop
0.25 um short of that edge.

=========================================  =========  =========
figure (slow corner)                       top-03     top-04
=========================================  =========  =========
clk_core at the partition pins (ns)        3.44-3.59  2.13-2.22
clk_core at the top's flops (ns)           4.79-4.88  3.78-3.86
clk_core with the inner latency (ns)       5.261      3.890
clk_tdc at the top's flops (ns)            3.49-3.52  3.24-3.29
router violations                          32         0
=========================================  =========  =========

The tree figures are from the tree stage of each run. top-04 went on to GDS and
missed clk_ro by 0.068 ns after extraction, on an SRAM read path, and left two
antenna violations (see top-06).
