top-12: the top's clock trees for release 1.6
=============================================

Release 1.5's top (run record signoff-07) lost margin in three places in its
clock trees: the setup from ``ts3_valid`` into the clk_tdc stop gate's
enable, the hold into the depth SRAMs, and the clk_core high phase behind the
depth writer's field gate. This run changes only the top's tree stage and the
setup margin of its repair on extracted wires (commit ``f896a01``). The
partition, the RTL, the constraints and the floorplan are those of release
1.5, and stages 1 to 6 gave the same layout as before. The build was made by
``make top-12_final gds-top`` at 4 threads.

Stop gate enable
----------------

The port budget of the timestamp valids counts from the mean clk_tdc arrival
at the top's registers, which the tree balances to the partitions' clk_tdc
flops behind their pins. The stop gate stays at the root, so the check gains
whatever the gate's sub-tree to the partition pins saves. With the tree's
500 um spacing limit that sub-tree reached the pins at 1.80 to 1.88 ns at the
slow corner, through eight buffers where the tree builder picks five for
itself. Without the limit the pins are at 1.50 to 1.56 ns, and the sign-off's mean
arrival moved from 3.018 to 2.898 ns.

The repair on extracted wires kept 0.2 ns of setup, and the sign-off read
this path 0.083 ns worse than the flow's extraction scaled to the corner in
release 1.5, and 0.130 ns worse in this layout. It now keeps 0.3 ns. A trial with 0.35 ns ended at the
same +0.314 ns, so 0.3 ns is about what the repair reaches on this path.

Nothing in the fix holds the partition's latency: the tree takes it from the
partition's timing views. In a trial copy of the views with the clk_tdc clock
tree paths 0.6 ns shorter at the slow corner and 0.25 ns at the fast one, the
same flow put the top's clk_tdc registers at a mean of 2.514 ns instead of
2.986 ns in the flow's own reading, with the stop gate unchanged at the root.
The repair then had less to do, and the timestamp hold into the partitions
was +0.146 ns against +0.142 ns, because the reference and the partitions'
flops moved together.

Depth SRAM hold
---------------

Stage 6 buffers every far SRAM input, and that included the eight depth SRAM
clock pins. Each got an ``sg13g2_buf_4`` after the tree's leaf, 0.08 ns at the
fast corner, so the SRAM clock came 0.158 ns after its field register. The
SRAM needs 0.33 to 0.38 ns of hold, and the hold repair had put 645 cells in
front of the depth SRAM inputs. The tree stage now takes those buffers off
and drives the four write clocks (``A_CLK``) from one ``sg13g2_buf_8`` beside
the leaf that clocks ``u_depth_wr.u_gate_sram_fields``, fed from that leaf's
input. The SRAM clock shares the field registers' clock path up to that
point and leads them by the gate and its sub-tree:

.. code-block:: text

    1.4797 ^ u_depth3.u_macro/A_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
    1.6809 ^ u_depth_wr.sram_mask[100]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
    0.0982   slack (MET)

A first version drove each SRAM from the gate's own clock net. It led the
registers as well, but the long wires on that leaf made the gate and the
field registers later, and clk_core skew rose to 0.529 ns. Stage 6 should
leave clock pins out of its far-input buffering. That change belongs to the
placement stage and is not made here.

High phase
----------

The stage that narrows the high phase is ``sg13g2_buf_4``. Its output rises
slower than it falls (at 0.097 ns input slew and 94 fF, 0.273 against
0.238 ns at the slow corner), while ``buf_2``, ``buf_8`` and ``buf_16`` differ
by under 0.01 ns at their usual loads. Eight ``buf_4`` stages on the way to
``u_depth_wr.sram_data[16]`` took 0.213 of the 0.228 ns, and the field gate
(``sg13g2_slgcp_1``) 0.038 ns. The tree is now built without ``buf_4``.
The narrowest high phase is now at a partition stop gate's output, and most
of what it loses there is the gate cell's own (0.042 ns), which no other
cell of the kit can replace. The high phase at the clk_core port must
therefore last between 45.5% and 53.7% of the period, against 48.1% to
52.9% before:

.. code-block:: text

    clk_core_slow_narrowest_high_pulse 3.673 ns (49.6% of 7.4074 ns) at u_clkrst.u_gate_core0.u_cell/GCLK
    clk_core_slow_narrowest_low_pulse 3.611 ns (48.8% of 7.4074 ns) at u_quad3/u_offset.u_offset_ram.u_macro/A_CLK

Results
-------

The sign-off's timing groups (``--only timing``) passed, and so did
``make check-clocks check-flat-timing``, ``check-clock-gates`` and
``check-equiv-top``. A separate sign-off run of the power group and one of
placement, antenna, macros and routing passed on the same layout.

.. code-block:: text

    PASS  slack        45 of 45 items passed, 37 s
    figures: period_ns=7.4074 setup_slack_ns=0.18162 hold_slack_ns=0.083468 timed_endpoints=17777
    PASS clk_core slow skew: 0.461 ns over 11507 flop clock pins of every level (3.985 to 4.447), limit 0.6 ns
    PASS clk_tdc slow skew: 0.325 ns over 3655 flop clock pins of every level (2.802 to 3.127), limit 0.6 ns

===================================================  ================  ================
figure                                               release 1.5       top-12
===================================================  ================  ================
setup, ``ts3_valid`` to the stop gate, sign-off      +0.072 ns         +0.182 ns
the same path, flow's extraction at the corner       +0.155 ns         +0.312 ns
the same path after global route (flow)              +0.164 ns         +0.250 ns
clk_tdc mean arrival, sign-off, slow and fast        3.018, 1.264 ns   2.898, 1.255 ns
hold into the depth SRAMs, sign-off, fast            +0.026 ns         +0.098 ns
worst hold, sign-off                                 +0.026 ns         +0.083 ns
timestamp hold into the partitions, sign-off, fast   +0.145 ns         +0.136 ns
hold cells in front of the depth SRAM inputs         645               249
flat setup and hold, both modes                      +0.167, +0.028    +0.272, +0.062
clk_core high and low phase lost, slow               0.228, 0.151 ns   0.031, 0.093 ns
clk_core duty range at the port                      48.1 to 52.9%     45.5 to 53.7%
skew clk_core, clk_tdc, clk_ro (flat, slow)          0.437, 0.127,     0.461, 0.325,
                                                     0.091 ns          0.050 ns
insertion clk_core, clk_tdc, clk_ro (flat, slow)     4.643, 3.220,     4.447, 3.127,
                                                     3.220 ns          3.196 ns
shift-mode port skew, sign-off, slow                 1.128 ns          0.976 ns
workload power, top with partitions                  44.301 mW         44.095 mW
top cells, cell area                                 16,996,           16,913,
                                                     316,945 um2       314,497 um2
===================================================  ================  ================

The worst hold is now ``u_readout.beat[1]`` into ``u_depth2`` ``B_ADDR[1]``
on clk_ro, which the change leaves on the tree. The mean arrivals, the
insertion table and the duty range in the integration notes (section
"Clocks") are release 1.5's and need these figures.

Not run or not checked
----------------------

The whole sign-off was not run: drc, lvs, ir, the functional, equivalence
and structure groups and the release bars are open, as are CI and
``check-liberty``, whose views were not written again. The trial with
shorter partition views was timed at the top alone, since the partition's
netlist was not changed. Spare cells were not in the layout.

Leading the overflow counters behind the stop gate was tried and not taken.
Taking two buffers out of their clock chain moved the mean 0.11 ns earlier
and gave the stop gate's enable 0.045 ns more in the flow's extraction, but cost
0.046 ns of clk_tdc skew and 0.036 ns of timestamp hold into the partitions.
Between trial trees the timestamp paths into the stop gate varied by about
0.1 ns in the flow's extraction, so the margin of 0.032 ns over the goal of
+0.15 ns is thin until the partition's clk_tdc tree is made earlier.
