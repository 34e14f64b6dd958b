quad-07: shift-mode hold repaired on the routed wires
=====================================================

The sign-off's timing of quad-06 missed hold in shift mode at one output, at
every corner:

.. code-block:: text

    fail output_hold/shift/slow_1p08V_125C: -0.18957 ns (at least 0),
         u_fifo.in_entry[16]$_DFFE_PP_/Q to scan_out[3]

In shift mode scan_clk reaches both the clk_core tree (about 2.2 ns at the slow
corner) and the clk_tdc tree (about 0.8 ns). The port budget counts from the
mean arrival over both, which lies on the clk_core side, so the last flop of
the clk_tdc chain drives ``scan_out[3]`` about 1.4 ns early. Stage 8 repaired
hold on placement estimates, where the mean arrival falls elsewhere, and saw
no miss.

A new stage 11 reads the routed database with the shift SDC and extracted
wires, repairs hold with a 0.05 ns margin, and routes the 209 changed nets
again. The fill stage is now stage 12.

=======================================  ========  ========
figure                                   quad-06   quad-07
=======================================  ========  ========
shift hold, flow, slow corner (ns)       -0.053    +0.237
sign-off slack check                     36 of 39  39 of 39
final clk_core setup, slow (ns)          1.039     1.039
router violations                        0         0
=======================================  ========  ========
