Integration notes
=================

``dpe_top`` is delivered as a hardened block with an L-shaped outline. It
holds four copies of the hardened partition ``dpe_quad`` and the 16 SRAM
macros. You place it with its notch around the TDC reference and bias block,
and you connect its ports as the interface description (doc/interface.rst)
lists them. The LEF gives the bounding box, 3951.36 x 2536.38 um. The die
area in the DEF is the L itself, so the notch from (1990.56, 1300.32) to the
north-east corner lies outside the block and is free for the TDC reference
block.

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
netlist            final.v
SPEF               dpe_top.spef (the top's own wires; the partitions' are in
                   their own folder)
SDC                dpe_top_func.sdc, dpe_top_shift.sdc
=================  ============================================================

The partition has the same set in build/views/dpe_quad/. Each Liberty view is
written in a session of its own with one corner loaded (slow 1.08 V 125 C,
typical 1.20 V 25 C, fast 1.32 V -40 C), because a session with several
corners gives the fast view the slow clock-to-output and hides hold misses at
the next level.

Clocks and modes
----------------

The four functional clocks are asynchronous to each other, and the SDC bounds
each crossing with ``set_max_delay -ignore_clock_latency`` and drops its hold
check. There are two modes. ``func`` runs every clock at its own period with
``scan_en`` and ``test_mode`` low. ``shift`` puts ``scan_clk`` (40 ns) on every
root through the test multiplexers and holds ``scan_en`` and ``test_mode``
high. Capture is not a mode of its own, since ATPG is not part of this
hand-off.

Port budgets are those of the specification, counted from the mean clock
arrival at the port registers: timestamps 5.0 ns after clk_tdc, frame edges
3.8 ns after clk_core, depth out and its ready 6.4 ns on clk_ro, and APB 8.0 ns
on pclk, each driven by ``sg13g2_buf_4`` into 10 fF.

Partition
---------

=======================  ===================================================
item                     value
=======================  ===================================================
size                     1200.48 x 1205.82 um (run quad-06)
signal pins              ``ts_*`` on the north edge, all others in the south
                         part of the east edge
supply pins              VDD and VSS on TopMetal1
routing                  Metal1 to TopMetal1
port budget              half of each period inside, half outside
scan chains              3 on clk_core and 1 on clk_tdc, so that no chain
                         changes clock in functional mode
=======================  ===================================================

u_quad0 and u_quad1 are placed R0 and u_quad2 and u_quad3 MY, so that every
partition's interface faces the spine or the u_quad2 to u_quad3 channel. The
top's TopMetal2 straps cross the partitions and join their TopMetal1 supply
pins.

Supply
------

The static drop limit of 3% per rail is shared as 1.5% inside each partition
and 1.5% in the top, because the two drops add.
