quad-02: timing repair at placement
===================================

The first placement of the partition (quad-01) missed clk_core by 2.03 ns at
the slow corner. It ran on the RTL with two signal modes, 29,800 cells after
synthesis, before any commit of the partition RTL (the commit column's ``+``
marks a work tree on top of that commit). Placement was not timing driven, and
only slew, load and fanout were repaired before legalization. The worst path
ran from the hazard table through the forwarding compare into the S3
subtraction, with weak drivers on long wires:

.. code-block:: text

     5    0.245    0.615    0.515    0.909 v _26286_/Y (sg13g2_inv_2)
     2    0.092    0.883    0.969    3.077 v _27248_/Y (sg13g2_nand2_1)
                   0.196    0.001    9.900 ^ u_em.s3_d0[18]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                    -2.028   slack (VIOLATED)

quad-02 makes global placement timing driven and repairs setup on ideal clocks
before detailed placement. Hold waits for the clock tree.

=============================  =========  =========
figure (slow corner, placed)   quad-01    quad-02
=============================  =========  =========
clk_core setup slack (ns)      -2.028     1.074
clk_tdc setup slack (ns)       2.911      3.268
hold slack, fast (ns)          -0.157     -0.163
cells                          32,445     32,739
cell area (um2)                519,236    515,770
utilization                    57.3%      57.0%
=============================  =========  =========

The TNS of quad-01 was not recorded, because the summary printed slacks in
seconds at that time. The negative hold slack at placement is into the SRAM
data pins with ideal clocks and is repaired after the tree.
