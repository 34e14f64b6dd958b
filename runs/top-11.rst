top-11: the top with the header FIFO's pointer on the ungated clk_ro
====================================================================

Run record bench-01 found that a frame written while clk_ro is stopped reached
the host 10 to 12 core cycles after the restart, against the limit of 10. The
header FIFO's write pointer crossed into the gated clk_ro, so it needed two
gated edges after the gate opened before the readout saw the header. Commit
``ab15deb`` moves that synchronizer onto the ungated clk_ro root and lets a
waiting header count as waiting in the clk_ro restart meter. The partition is
unchanged, and the top was synthesized and laid out again from that RTL.

The testbench's ``stop_ro`` run now reads ``CLK_LAT`` restart 2 for that case,
a bound of 8 core cycles. The sign-off's layout and timing checks (structure,
crossings, equivalence, macros, grid, placement, routing, antenna, corners,
parasitics, slack, clocks, electrical, sdc, constrained and exceptions) all
passed on the new layout:

.. code-block:: text

    PASS  slack        45 of 45 items passed, 24 s
    figures: ... setup_slack_ns=0.75983 hold_slack_ns=0.082229 timed_endpoints=16369 exceptions=20 excepted_endpoints=5564

=================================  ========  ========
figure                             top-10    top-11
=================================  ========  ========
setup slack, sign-off (ns)         +0.086    +0.760
hold slack, sign-off (ns)          +0.055    +0.082
final clk_core setup, flow (ns)    1.206     1.320
final clk_tdc setup, flow (ns)     0.356     0.862
=================================  ========  ========

The whole sign-off of both levels on this layout, built from an empty build
folder, is run record signoff-02.
