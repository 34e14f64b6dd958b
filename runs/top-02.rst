top-02: static test controls at placement
=========================================

The first placement of the top (top-01) ran on a provisional partition abstract
of 1,160 x 1,160 um and missed pclk by 0.80 ns at the slow corner. No path in
the design was slow. The flow leaves scan_en and test_mode free, bounded only
by a set_max_delay of one clk_core period, and test_mode selects the reset
bypass that reaches apb_pready and apb_pslverr without a register. Against the
APB output budget of 8.0 ns that bound leaves nothing:

.. code-block:: text

    Startpoint: test_mode (input port)
    Endpoint: apb_pready (output port clocked by pclk)
         1    0.004    0.050    0.211    0.337 ^ _07313_/X (sg13g2_mux2_1)
                                -8.000   -0.089   output external delay
                                         -0.802   slack (VIOLATED)

The reset ports take the same way through the bypass once test_mode is cut.
top-02 cuts the paths from scan_en, test_mode and the four reset ports to the
outputs in the flow's part of the functional SDC. Sign-off holds test_mode at 0
in this mode and never reads those lines.

=============================  =========  =========
figure (slow corner, placed)   top-01     top-02
=============================  =========  =========
clk_core setup slack (ns)      1.871      1.297
clk_tdc setup slack (ns)       1.177      1.620
clk_ro setup slack (ns)        3.742      3.608
pclk setup slack (ns)          -0.802     4.892
hold slack, fast (ns)          -0.273     -0.271
cells                          12,332     12,314
cell area (um2)                246,751    246,174
utilization of the top's area  54.7%      54.5%
=============================  =========  =========

The RTL changed between the two runs, which moves clk_core by some tenths. Hold
at placement is timed on ideal clocks and is repaired after the tree.
