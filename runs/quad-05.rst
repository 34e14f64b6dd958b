quad-05: hold repair in shift mode
==================================

The sign-off's slack check on quad-04 passed functional mode at every corner
and failed shift mode on hold. In shift mode scan_clk drives both clock roots,
so paths between the clk_core and clk_tdc trees are timed for hold. The flow
repaired hold only in functional mode, where those paths cross between
asynchronous clocks and have no hold check. The clk_core tree reaches its flops
about 0.7 ns later than the clk_tdc tree, which is enough to break the Gray
pointer synchronizers and the clk_tdc status outputs:

.. code-block:: text

    fail hold/shift/fast_1p32V_m40C: -0.10277 ns (at least 0),
        u_fifo.wr_gray[4]$_DFFE_PP0P_/Q to u_fifo.u_wr_sync.stage1[4]$_DFF_PP0_/D;
        6 of 6530 endpoints miss, by 0.5773 ns in all
    fail output_hold/shift/fast_1p32V_m40C: -0.1022 ns (at least 0),
        u_fifo.tdc_busy$_DFF_PP0_/Q to stat_tdc_busy; 8 of 41 endpoints miss

quad-05 adds a stage after the clock tree that reads the shift-mode SDC and
repairs hold with the same 0.1 ns margin. It found 28 endpoints and inserted 34
hold buffers. The sign-off's slack, electrical and clocks checks then pass.

=====================================  ==================  ===========
figure                                 quad-04             quad-05
=====================================  ==================  ===========
sign-off setup slack, worst (ns)       positive, not kept  0.274
sign-off hold slack, worst (ns)        -0.121 (shift)      0.060
sign-off slack items                   33 of 39            39 of 39
flow clk_core setup, extracted (ns)    0.921               0.495
flow hold, fast (ns)                   0.086               0.082
cell area at the end (um2)             410,844             411,885
=====================================  ==================  ===========

The flow's extracted setup slack reads 0.22 ns better than the sign-off's,
whose slow corner takes maximum RC.

The layout, structure and deck checks were run on quad-05 one group at a time.
Size, structure, placement, grid, macros, antenna, routing, DRC and LVS pass.
DRC did not check density, because no metal fill is drawn yet, and both decks
take the SRAMs as black boxes. The crossings check fails because the sign-off
configuration lists no ``[[crossing]]`` entry yet (1,114 crossings, all through
the FIFO's synchronizers, its held words and the two raw resets). Equivalence,
the RTL check, gate simulation, power and drop were not run, and scan shift was
not simulated on the netlist.
