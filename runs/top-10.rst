top-10: the top on partition views of the corner's wires
========================================================

The partition's timing views were written on its nominal extraction at every
corner. The sign-off times each corner on capacitance scaled by 1.12 (slow) and
0.88 (fast), so the views were about 5% optimistic at the slow corner and
pessimistic at the fast one. The top's own Liberty check (run record
liberty-01) showed the same fault in the top's views. Both levels now write
each view on the corner's wires (commit ``9bdf540``), and the top was built
again on the new partition views. The partition's layout did not change.

The sign-off's timing, layout and electrical checks of the new top
(``--only`` corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, placement, routing and antenna) all passed:

.. code-block:: text

    PASS  slack        45 of 45 items passed, 22 s
    figures: ... setup_slack_ns=0.085922 hold_slack_ns=0.054692 timed_endpoints=16369 exceptions=20 excepted_endpoints=5564

The worst setup path is now a recovery check of the core reset, from
``u_clkrst.u_rst_core.stage2`` through 24 buffers down the spine to
``u_depth_wr.sram_mask[15]``. In top-09 the same path had more slack, and the
worst path was elsewhere. The reset tree is built by timing repair, so its
length follows the placement, which moved with the new views.

=================================  ========  ========
figure                             top-09    top-10
=================================  ========  ========
setup slack, sign-off (ns)         +0.736    +0.086
hold slack, sign-off (ns)          +0.061    +0.055
final clk_core setup, flow (ns)    1.191     1.206
final clk_tdc setup, flow (ns)     0.859     0.356
top cells after layout             14,830    14,818
=================================  ========  ========

The whole sign-off of both levels on this layout is run record signoff-02.
