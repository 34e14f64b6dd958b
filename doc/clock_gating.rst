Register clock gating
=====================

Release 1.2 gates the clocks of registers that hold their value, at both
levels, with the function, outline and pins of release 1.1 unchanged. In
release 1.1 every one of a partition's 3,162 flops takes every edge of its
clock, and the clock tree and the flops take 95% of the partition's power (run
record power-01). The gating below cuts the clock power of registers that hold,
and the clock tree power of the sub-trees behind them.

Gate cell and where it comes from
---------------------------------

The gate is the kit's latch-based clock gate with a test enable,
``sg13g2_slgcp_1`` (``GCLK = CLK & (GATE | SCE)``, with ``GATE | SCE`` latched
while ``CLK`` is low). It is the cell of the stop gates in ``dpe_clkrst``, so
both levels already time and test it.

In the partition, synthesis infers the gates from the enables that the RTL
writes (``if (load) q <= d;``), except in the timestamp FIFO (below). A set of at least four register bits that
share an enable gets a gate, and a large set is shared among several gates of
four to eight bits within the fanout limit. Registers keep their names,
because synthesis keeps every register as written for the equivalence and RTL
checks, but a gated register loses its enable multiplexer (481 gates over
2,234 bits, none with a multiplexer left). In the partition the gate
therefore carries the function, and every gate's enable is timed as a
functional setup and hold check. Run record gate-01 lists, for each register
group, the bits behind a gate. The stop gates are instantiated in the RTL and
stay as they are.

At the top, every register's clock passes through a test multiplexer and a
stop gate in ``dpe_clkrst``, which are library cells written into the RTL.
Synthesis cannot time an enable against a clock that such cells build, so it
infers no gate there (a trial synthesis of the top gave none, and neither did
a test case with one multiplexer cell in front of the header FIFO). The top's
gates are therefore written into its RTL as ``dpe_clk_gate`` instances, the
same wrapper as the stop gates, with ``scan_en`` on the test enable, each in
front of a register group that keeps its own ``if (load)``, so the function
never depends on the gate. A gate's enable may be wider than the load
conditions behind it, never narrower, and comes from registers of its own
unit, not from partition outputs.

The depth writer's SRAM address, data and mask (292 bits) load only with a
write, and their gate opens for the whole written sweep (``write_enable``),
because the partitions' result valid arrives too late in the cycle to enable
a gate. Their registers must sit along the pin edges of the depth SRAMs. In a
50 um channel between an SRAM pair, half of them were placed in the side
corridors and the top's global route overflowed at the pins of ``u_depth2``,
so each pair's channel is 70 um. Their hold into the depth SRAMs is the top's
thinnest margin.

Every top gate except the header FIFO's also opens while ``clearing`` is high,
from reset through the partitions' clearing sweep. A register with an
asynchronous reset behind a shut gate would otherwise see no clock edge in a
simulation that starts with its reset already low, and keep X.

===================================  ============================================  =====
gate                                 registers behind it                           bits
===================================  ============================================  =====
``u_perf.u_gate_counts``             pop, span and discard counts                  260
``u_perf.u_gate_pop_time``           pop times of the latency queue                256
``u_perf.u_gate_queue``              queue pointers, in-flight count, latency sum  60
``u_perf.u_gate_quad_latency``       partition stop and restart latencies          96
``u_perf.u_meter_*.u_gate_latency``  clk_tdc and clk_ro gate latencies             48
``u_hdr_fifo.u_gate_entry``          header FIFO entries (write side)              192
``u_ovf.u_gate_snapshot``            overflow snapshot and delta                   128
``u_seq.u_gate_records``             frame marks, header data, frame counts        232
``u_seq.u_gate_commands``            frame marks and commands to the partitions    28
``u_regs.u_gate_settings``           EM settings and table address                 25
``u_depth_wr.u_gate_sram_fields``    depth SRAM address, data and mask             292
===================================  ============================================  =====

Synthesis ties each inferred gate's test enable low. The scan stage, which
swaps in the scan flops, wires the test enable of every such gate to
``scan_en``. ``make check-clock-gates`` reads the final netlist of each level
and fails if any gate's test enable is open, tied, inverted, or comes from
anything other than ``scan_en`` through buffers.

Load conditions
---------------

Most registers in the partition's EM pipeline, the hazard tracking, the offset
capture and the sweep, and many in the top's meters, PERF counters, depth
writer and readout, load every cycle although their value is used only with a
valid. Each of them gets the load condition that the function already implies
(normally the valid of the stage that writes it), so that it holds otherwise
and synthesis can put it behind a gate. No load condition adds logic beyond
choosing a valid, strobe or write enable that the design already has. Each
change is listed with its register group, bits and the reason from run record
power-01 in run record gate-01.

An SRAM's chip enable is active only for a read or a write.

Registers that a load condition must not change:

- The first stage of every synchronizer and every register that a synchronizer
  reads (Gray pointers, toggles, running flags). Some load only on their event
  (``u_fifo.wr_gray``), others every cycle (``u_fifo.rd_gray``,
  ``u_fifo.core_flushed``, ``u_ovf.count_gray``, ``u_perf.cycle_gray``), and
  both stay as the RTL has them. A gate in front of a register changes neither
  its clock edge nor its output, so the crossing scheme holds for those that
  are gated.
- Any register whose value reaches a port, an SRAM write or a control decision
  while its load condition is low, because a register without a reset now
  keeps its power-up value until its first load.

Timestamp FIFO
--------------

The FIFO's 32 entries of 24 bits and its two holding registers were the
partition's largest ungated group in release 1.4, since their enables read
the synchronized read pointer and synthesis took none of them. Release 1.5
writes 34 gates into ``quad_ts_fifo`` as ``dpe_clk_gate`` instances with
``scan_en`` on the test enable:

=========================  ==================================================  =====
gate                       enable                                              bits
=========================  ==================================================  =====
``g_entry[i].u_gate``      FIFO write with the write pointer at entry ``i``    24
``u_gate_hold0``           a FIFO write, or a timestamp taken into an empty    24
                           stage
``u_gate_hold1``           a timestamp taken into a stage that stays           24
                           occupied
=========================  ==================================================  =====

The gate is an entry's only load enable, so an entry has no hold multiplexer.
A gate that stays open overwrites entries that are still unread, which the
testbench sees as wrong or lost events. An enable that loses only its write
term opens the entry under the write pointer on every edge. That entry is
unread except when the FIFO is full, where the frame start discards the
overwritten head, so the testbench does not see it (run record power-02).

The write pointer, the synchronizers and the flags take every clk_tdc edge.
The pointer's reset is asynchronous, from the write side's reset
synchronizer, and its load condition is 0 through reset. Behind a gate it
would see no edge in a gate-level run that starts with the reset already
low, and keep its power-up value. The input register was already behind an
inferred gate on ``ts_valid``.

Each entry is a register of its own (``g_entry[i].data``) rather than an
element of an array. An array written on 32 gated clocks stays a memory with
32 write clocks in the sign-off's model of the RTL, which its mutant prover
cannot read, so it then neither set aside idle-pin mutants nor tried
survivors for equivalence (run record power-02).

The read side is unchanged. The 32-to-1 multiplexer into clk_core is bounded
by ``set_max_delay`` of one clk_core period with ``-ignore_clock_latency``,
which counts each entry's path from its own clock pin and so does not see
that an entry now launches later than the ungated Gray pointer that announces
it. An entry is read no earlier than two clk_core edges and one register
after its pointer changes, so the margin is one clk_core period less the
difference between the entry's and the pointer's clk_tdc arrival. The table
gives that difference from ``make report-arrivals`` on the partition layout
of run record signoff-08 (partition alone, from its clk_tdc pin).

======  =======================  ======================  ==============
corner  entry clock pins (768)   Gray pointer (6)        latest entry
                                                         after pointer
======  =======================  ======================  ==============
slow    1.219 to 1.266 ns        1.195 to 1.198 ns       0.071 ns
fast    0.490 to 0.507 ns        0.466 to 0.469 ns       0.041 ns
======  =======================  ======================  ==============

The margin is therefore at least 7.33 ns at 135 MHz.

Clock structure
---------------

Each inferred gate is a sink of its clock's tree and drives a sub-tree of its
own, built by the clock tree stage and placed among the registers that it
clocks. Behind a stop gate (clk_tdc, clk_ro and each partition's clk_core at the
top), an inferred gate is a second gate in series. While the stop gate is shut,
the inferred gate's latch is open and follows its enable, and the first edge
after the restart is gated by the enable as it stands then, as for any edge.

Insertion delay and skew are held to the specification's bounds through the
gates: clk_core 5.1 ns, clk_tdc 4.6 ns and clk_ro 3.5 ns from the port to any
flop or SRAM pin, and 0.6 ns of skew within each clock across all four
partitions, as ``make check-clocks`` measures them. Release 1.1 leaves clk_ro
0.183 ns (3.317 ns), less than one gate and its leaf buffers cost at the slow
corner (about 0.26 ns), so clk_ro registers keep an ungated clock. The partition has no clk_ro
registers, synthesis infers no gate at the top, and no gate written into the
top's RTL is clocked by clk_ro. ``make check-clock-gates`` fails on any gate
behind the clk_ro port other than its stop gate.

The gate's enable is timed as a clock-gating check at the slow corner against
the gate's own clock arrival. The enable of a gate at the far side of a
partition comes from logic near its registers, so it has most of a cycle.

Reset and scan
--------------

Resets stay asynchronous and reach every flop directly, so a gate that is shut
does not hold off a reset. A register with a synchronous clear that the RTL
writes as part of its enable gets the clear in its gate's enable.

In shift (``scan_en`` high) every gate is open, so every flop takes every
shift clock and each chain flushes as one (``make check-scan-shift``). In
capture (``scan_en`` low) the enables act. No capture patterns are delivered
with this release. At the top, where each gated register keeps its own enable
multiplexer, a gate enable stuck at 1 changes only power and is seen by no
test. In the partition it makes its registers load every cycle, which the
functional testbench sees only where the value matters. An enable stuck at 0
shows in the functional testbench, where its registers never load.
