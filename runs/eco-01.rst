eco-01: CLK_LAT and the partition-exit lockup latches, as an ECO on the routed top
==================================================================================

Release 1.1 changes ``CLK_LAT`` so that every gate reports its stop and
restart latency by the specification's one definition (specification, section
"Stop and restart latency"), and adds lockup latches where top chains 0 and 1
leave u_quad3 (design review S14, T2). The change is made on the routed top of
release 1.0, not by a new layout: the RTL and testbench change stands in
eco/clk_lat.patch, make applies it to a copy in build/eco/src, and the stages
in flow/eco/ edit build/dpe_top/final.odb. The partition is not touched. Every
figure below comes from the build of the sign-off run of run record
signoff-03, and the same figures came out of the trial builds before it.

Plan
----

The patched copy is synthesized with the top's script, and flow/eco/plan.py
compares that netlist with release 1.0's. Synthesis builds unchanged logic
anew, so the plan compares function, not structure: it gives every register,
port and macro pin of both netlists the same random values (4,096 patterns) and
marks each register input, output port and macro input whose values differ.
For each marked endpoint it copies the new netlist's logic back to registers,
ports and macro pins, and it lists the routed top's cells that the patch
leaves with nothing to drive. The sign-off's equivalence checks and the
project's proof of the final netlist (``check-equiv-top``, its name since
release 1.2) stand behind the random
comparison. The plan's counts, from build/eco/dpe_top/reports/plan.txt:

========================================  ======
item of the plan                          count
========================================  ======
changed endpoints                         725
cells copied from the new netlist         1,688
registers added                           324
registers removed                         94
registers kept with new logic             77
registers that change clock (made anew)   32
cells left dead and swept                 864
nets whose pins change                    3,369
========================================  ======

The 32 registers that change clock keep their names but move from clk_tdc or
clk_ro to clk_core, so they are removed and made anew. The goals of the ECO's
sign-off configuration (signoff/dpe_top_eco.toml) were set from this plan
before the layout stages ran.

Stages
------

==============  ==============================================================
stage           what it does
==============  ==============================================================
1_patch         Applies the plan with every start cell locked, puts the two
                lockup latches at u_quad3's ``scan_out[0]`` and
                ``scan_out[1]``, sweeps the dead cells and stops if they differ
                from the plan's list, places the new cells among the held ones
                with the placer, hangs the new registers on clock leaves of
                their clock with room (or on a new leaf at the same depth),
                stitches them into the chains (first into the places of removed
                registers), routes the changed nets incrementally.
2_repair        Extracts, then repairs slew, load, setup and hold in
                functional mode with every cell and net held but the ECO's.
3_shift_hold    The same in shift mode, hold only.
4_final         Extraction, reports, final.def, final.odb and final.v.
==============  ==============================================================

==================================  ==========  ============  ===========
stage                               new cells   nets routed   router
                                                again         violations
==================================  ==========  ============  ===========
1_patch                             2,036       2,838         0
2_repair (functional repair)        136         157           0
3_shift_hold (shift-mode hold)      103         133           0
==================================  ==========  ============  ===========

In 1_patch, 302 new registers went on existing clock leaves and 22 on new
leaves behind one new buffer each, 22 took the chain places of removed
registers and 302 joined the chains behind the nearest flop of their clock.
The two lockup latches took their clock from the nearest leaf of the top's
clk_core tree. 2,927 of 45,032 fillers gave way to new cells, and the others
stayed under their names.

Frozen figures
--------------

The sign-off compares the final top with release 1.0's (``[frozen]``). It
keeps ports, pins, pin order, outline and placement, with the cells that the
plan removes as placement's exceptions.

==============  ========  ====
figure          measured  goal
==============  ========  ====
cells_added     2,243     at most 2,500
cells_removed   926       at most 958
cells_moved     32        at most 32
cells_resized   0         at most 0
nets_rerouted   4,489     at most 4,750
==============  ========  ====

The 32 moved cells are the re-clocked registers. No cell of release 1.0 moved
or changed size, since every one was held through placement and repair.

Timing before and after
-----------------------

The five worst paths of the top in each mode, slow corner for setup and fast
for hold, from the sign-off runs of release 1.0 (signoff-02) and of the ECO
(signoff-03), listed by ``flow/common/worst_paths.py``:

======  ======  ========  ======================================================
mode    check   slack ns  path, after the ECO
======  ======  ========  ======================================================
func    setup   +0.572    ``ts0_valid`` to the clk_tdc gate enable
func    setup   +0.868    ``u_clkrst.quad_enable[3]`` to the u_quad3 gate enable
func    setup   +1.201    ``scan_in[2]`` to u_quad0
func    setup   +1.271    ``ts0_valid`` to ``u_perf.u_meter_tdc.seen[0]``
func    setup   +1.276    ``ts1_time[7]`` to u_quad1
func    hold    +0.082    ``u_depth_wr.sram_addr[11]`` to u_depth1
func    hold    +0.088    ``u_depth_wr.sram_data[49]`` to u_depth1
func    hold    +0.094    ``u_readout.beat[1]`` to u_depth3
func    hold    +0.097    ``u_readout.beat[1]`` to u_depth2
func    hold    +0.102    ``u_depth_wr.sram_addr[20]`` to u_depth2
shift   setup   +6.028    ``rst_core_n`` to u_quad0
shift   setup   +6.274    ``rst_core_n`` to ``u_depth_wr.sram_data[44]``
shift   setup   +6.274    ``rst_core_n`` to ``u_depth_wr.sram_data[60]``
shift   setup   +6.279    ``rst_core_n`` to ``u_depth_wr.sram_data[42]``
shift   setup   +6.279    ``rst_core_n`` to ``u_depth_wr.sram_data[43]``
shift   hold    +0.082    ``u_depth_wr.sram_addr[11]`` to u_depth1
shift   hold    +0.088    ``u_depth_wr.sram_data[49]`` to u_depth1
shift   hold    +0.094    ``u_readout.beat[1]`` to u_depth3
shift   hold    +0.097    ``u_readout.beat[1]`` to u_depth2
shift   hold    +0.102    ``u_depth_wr.sram_addr[20]`` to u_depth2
======  ======  ========  ======================================================

Before the ECO the setup list began with ``ts0_valid`` to the clk_tdc gate
enable at +0.760 ns, then ``scan_in[2]`` to u_quad0 (+1.228 ns) and
``ts1_time[7]`` to u_quad1 (+1.290 ns); the hold lists held the same five
SRAM paths from +0.082 ns in both modes, and shift setup began at +6.198 ns.
What the ECO costs:

- The meters read each gate's enable and the timestamp valids, so the enable
  nets of the clk_tdc gate and of u_quad3's gate carry new loads:
  ``ts0_valid`` to the clk_tdc gate lost 0.188 ns, and the u_quad3 enable
  path (+0.868 ns) and the clk_tdc meter's ``seen`` register entered the list.
- Shift setup from ``rst_core_n`` lost 0.170 ns into u_quad0, where the reset
  net gained the loads of the new registers; it keeps over 6 ns.
- Hold is unchanged, since the new registers went only on clock nets that
  clock nothing but flops and tree buffers.

The partition is release 1.0's layout; its worst paths are those of signoff-02:
setup +0.919 ns (``u_fifo.rd_ptr[3]`` to ``u_hazard.head_clear``) and +0.971 ns
(``u_em.s10_d0[8]`` to ``u_em.s11_move_product0[30]``), hold +0.086 ns
functional and +0.054 ns shift (``u_fifo.in_entry[16]`` to ``scan_out[3]``).

What went wrong on the way
--------------------------

- The first placement of the copied cells at the mean of their neighbours
  left the read multiplexer of the register file spread over the spine, with
  edges up to 1.2 ns slow, and the crossing from ``request_addr`` (pclk) to
  ``read_data`` missed its 8.5 ns bound. The placer now places the new cells,
  with every other cell locked.
- The age correction read the clk_tdc stamp through a 13-bit subtraction into
  a clk_core register and missed the same bound by 2.1 ns. The RTL now takes
  the stamp into a clk_core register first (design review T5).
- A new clock buffer on the net that clocks u_depth2 slowed its clock edge,
  and SRAM input hold fell to -0.023 ns. New registers now go only on clock
  nets of flops and tree buffers (design review T7).
- New register names lost the escape of their brackets, so 815 nets read
  without parasitics, and new logic on three reset and two ready ports sat in
  front of the port buffers. Both were mended in the plan and the patch stage.
- A scan link that passed an inverter pair was not followed, so one chain
  forked. The chain step now follows buffers and inverters.
- The first lockup latches took their clock at u_quad3's clock pin, whose edge
  comes 2.4 ns before the partition's inner tree brings it to its flops.
  ``check-clocks`` then read 2.514 ns of clk_core skew over the flops and
  latches of every level, and in functional mode the latches borrowed from
  their open phase, so the top's setup slack read 0. They now take the nearest
  leaf of the top's clk_core tree, whose edge reaches the top's flops with the
  partition's, and stand by that leaf's buffer.

Not checked
-----------

The plan's random comparison can miss a change that few patterns reach; the
equivalence proofs of the final netlist cover that. Metal fill is still not
drawn.
