gate-01: register clock gating of both levels
=============================================

Release 1.2 gates the clocks of registers that hold their value, at both
levels, on release 1.1's function, outline and pins (design document
"Register clock gating"). Run record power-01 gives the reasons, and this
record gives the RTL changes, the trial syntheses and layouts, and the figures
of the gated layouts. Unless a row names another run, the figures come from
the build of commit ``f718933`` and its sign-off runs (run record signoff-04).

Load conditions
---------------

Where a register loaded every cycle although its value is read only under a
valid, it now loads only under that valid. No register, port or width
changed, and no reset was added. Each group below is among power-01's
register groups that were clocked every cycle while their value changed in a
few percent of cycles at most: the EM pipeline (1,176 bits, 5.48 mW, stage
valids high in 4.4% of cycles), the hazard tracking and the capture registers
of the partition, and PERF's queue and the header word at the top.

==========  ====================================  =====  ===============================  ==================================================
unit        register group                        bits   load condition                   where the value is read
==========  ====================================  =====  ===============================  ==================================================
u_em        ``s3_*``                              92     ``in_valid`` (S3 valid)          S4 logic, which loads on ``valid[3]``
u_em        ``s4_*`` to ``s12_*``                 1,084  ``valid[k-1]``                   the next stage, and ``out_*`` under ``valid[12]``
u_em        ``pixel[3..12]``                      100    ``in_valid``, ``valid[k-1]``     ``out_pixel`` under ``valid[12]``
u_hazard    ``pixel[2..9]``, ``time_s2``,         112    ``valid[i-1]``                   hazard compares under ``valid[i]``, S3 under its
            ``s3_time``, ``s3_forward`` and                                               valid
            others
u_offset    ``capture``                           32     ``read_done`` (S2 valid)         S3
dpe_quad    ``bank_capture``                      70     ``s2_valid || sweep_write``      S3, and the sweep's two read cycles
u_sweep     ``found``, ``found_position``,        18     ``first || second``              ``res_data``, loaded under ``decided``
            ``found_confidence``
u_ctrl      frame and configuration fields        27     ``frm_req``, ``cfg_req``         under ``command`` and ``config_write``, while the
                                                                                          handshake holds them
u_perf      ``in_flight``                         16     ``push_ok || pull_ok``           the count moves only then
u_readout   ``depth_hdr_data``                    32     next header valid                under ``depth_hdr_valid``
==========  ====================================  =====  ===============================  ==================================================

The SRAM chip enables were already active only for an access, at both
levels, and did not change.

Gates
-----

In the partition, synthesis infers the gates. It gave 11 gates for 51 bits
at first: it takes no enable that a register computes whose clear comes
through the test-mode reset bypass from a port with a max-delay exception,
and every stage valid is such a register. Synthesis now reads the raw resets
and the free test controls as plain inputs of one period, while layout and
sign-off keep the exception (design review H1). It then gave 481 gates for
2,234 bits, with no enable multiplexer left, 21,704 cells against release
1.1's 22,990, and the clock met by its layout estimate with 0.03 ns to spare.

At the top every register's clock passes through ``dpe_clkrst``'s test
multiplexers and stop gates, and synthesis infers no gate behind them (design
review H2). The top's eleven gates are written into the RTL, each a
``dpe_clk_gate`` in front of a register group that keeps its own load
condition. The design document lists them.

Gated flops in the final netlists, from ``flow/common/gated_groups.py``
(``--stop-gates u_clkrst.`` at the top):

=========  =====  =============  ============  ===========================================
level      gates  gated flops    all flops     largest ungated groups
=========  =====  =============  ============  ===========================================
dpe_quad   481    2,210          3,162         ``u_fifo.mem`` 768, ``u_fifo.hold0/1`` 48
dpe_top    11     1,325          2,788         ``u_depth_wr.sram_data/mask`` 256,
                                               ``u_perf.since_first`` 96, ``u_ovf.total`` 64
=========  =====  =============  ============  ===========================================

Left ungated, with the reason:

- ``u_fifo.mem``, ``hold0``, ``hold1`` and the write pointer: their enable
  reads registers cleared by the FIFO's write-side reset and the read-pointer
  synchronizer, and synthesis takes no such enable, with or without the
  exception. About 2.6 mW of release 1.1's partition power (run record
  power-01) stays there.
- The depth writer's SRAM address, data and mask: behind a gate, the top's
  global route overflowed at ``u_depth2``'s pins (444 nets across a cut of
  271 tracks), and their hold into the depth SRAMs is the top's thinnest
  margin.
- Counters that move every cycle, synchronizers, Gray pointers and the
  registers that cross to pclk.
- Every clk_ro register, for the clk_ro insertion budget.

Mutants on the gated RTL
------------------------

The sign-off's mutant check ran at both levels on the gated RTL before the
first layout, as the go or no-go of the change, and again in the sign-off of
signoff-04.

=========  ===============  ================  ============================================
level      30 over modules  20 in control     survivors
=========  ===============  ================  ============================================
dpe_quad   27 of 30            17 of 20             2, 7, 18; control 94, 96, 106
dpe_top    27 of 30            19 of 20             28, 32, 33; control 104
=========  ===============  ================  ============================================

Each survivor, what it changes, and the test that would catch it. The
testbench is held for this release, so none of these tests was added. The
first rows are the survivors of release 1.1 that its sign-off listed (their
numbers then), the rest are the survivors of the gated RTL's draw.

=====================  =====================================================  ==================================================
mutant                 what it changes                                        test that would catch it
=====================  =====================================================  ==================================================
top 18 (1.1)           the clk_ro gate's enable stuck at 1 at the cell's      a testbench run that stops clk_ro while the host
                       pin: clk_ro keeps running during a stop                holds a beat and checks that no clk_ro edge
                                                                              passes; ``check-stop-restart-gates`` fails on it
                                                                              (case tests/cases/sim_gates_ro_enable_high.sed)
top 90 (1.1)           ``!frm_req && !frm_ack`` stuck at 1 in u_seq's         a run that raises a second frame edge while a
                       command logic: a command field is rewritten while a    command handshake is still open, checking the
                       request is out                                         fields held at the partition
top 102 (1.1)          ``u_readout.word`` not reset                           a ``reset_ro`` run that checks the first beat's
                                                                              word index after a mid-frame reset
partition 92 (1.1)     ``u_sweep.second`` not reset                           a core reset during the sweep's second slot
partition 94 (1.1)     ``threshold[9:8]`` written by any configuration write  a run that writes another register after the
                                                                              threshold's high byte and reads the depth
partition 100 (1.1)    ``u_em.out_valid`` not reset                           a core reset in the cycle an update leaves S12
partition 110 (1.1)    ``u_ctrl.sweep_report`` stuck at 1                     a clearing sweep whose results must not reach
                                                                              ``res_valid``
partition 2            ``!phase_b`` stuck at 1 in ``u_sweep.read``: a sweep   a frame end whose sweep starts in a B cycle, with
                       that starts in a B cycle reads one cycle early         the depth words compared
partition 7            ``u_core_reset.stage2`` not reset                      a reset pulse shorter than two clk_core cycles
partition 18           ``start_mark`` loads in every IDLE and OPEN cycle      none at the ports: it is read only in DISCARD,
                                                                              after a start command loads the same mark
partition 94, ctrl.    as 92 of release 1.1                                   as above
partition 96, ctrl.    as 94 of release 1.1                                   as above
partition 106, ctrl.   as 100 of release 1.1                                  as above
top 28                 bit 6 of the S10 move product stuck at 1 in the        a run with a pixel whose estimate sits on that
                       partition's ``s11_move_product0``                      bit, comparing the state word with the model
top 32                 ``since_first[18]`` inverted in its saturation         a PERF span of about 140 ms
                       compare
top 33                 the clk_ro meter's stop count saturates at once        a clk_ro stop longer than 8,191 cycles, which the
                                                                              readout cannot make
top 104, control       ``u_readout.word`` not reset                           as 102 of release 1.1
=====================  =====================================================  ==================================================

No drawn mutant stuck a new enable at 1. Run with every new partition enable
forced to 1, the testbench passes, which shows each of them changes power
only.

Trial layouts
-------------

Each trial ran the whole flow of the level and the flat checks.

====  ==================================================  ============================================================
run   change                                              result
====  ==================================================  ============================================================
1     partition with release 1.1's enables gated          24 flops on no scan chain: the stitch traced a gate's clock
      (137 gates, 552 bits)                               through its enable to the ``ts_valid`` port; fixed in the
                                                          stitch, and a flop that no chain takes now stops it
2     partition with the load conditions (481 gates)      clk_core skew over every level 0.509 ns (limit 0.6), with
                                                          the top's own flops 0.17 ns later than the partitions'
3     as 2, the top's tree held to 0.15 ns of skew        skew 0.305 ns, flat setup +0.710 ns, hold +0.058 ns: taken
4     as 3, the partition's tree held to 0.15 ns          clk_core insertion 5.604 ns against 5.1 ns: not taken
5     as 3, with the top's gates and the depth writer     global route overflow at ``u_depth2`` (GRT-0116): the depth
      gated                                               writer's fields went back to an ungated clock
6     as 5 without the depth writer's gate               every check passed but ``check-pins``: the pin placer had
                                                          moved 62 of the partition's 107 pins; they are now placed
                                                          from release 1.1's LEF listing
====  ==================================================  ============================================================

Clocks
------

From ``make check-clocks`` on the routed netlists of both levels, slow
corner, every flop and SRAM clock pin of the four partitions and the top:

========  ==================  ==================  ==================  ==================
clock     insertion, 1.1      insertion, 1.2      skew, 1.1           skew, 1.2
========  ==================  ==================  ==================  ==================
clk_core  4.466 ns            4.435 ns            0.174 ns            0.497 ns
clk_tdc   2.921 ns            2.985 ns            0.282 ns            0.217 ns
clk_ro    3.317 ns            3.217 ns            0.066 ns            0.090 ns
========  ==================  ==================  ==================  ==================

The limits are 5.1, 4.6 and 3.5 ns of insertion and 0.6 ns of skew. The gates
add a stage to the partitions' trees and to the top's gated groups. clk_core's
skew runs from u_quad3's earliest flop (3.938 ns) to the top's latest
(4.435 ns): the top's own flops arrive 0.1 to 0.2 ns after the partitions'
(means 4.266 against 4.033 to 4.166 ns), and each partition's flops spread
over 0.21 ns. The partition's tree builder kept its SRAM clock pins early, as
in release 1.1 (3.47 to 4.10 ns).

Timing before and after
-----------------------

The five worst paths of each level in each mode, setup at the slow corner and
hold at the fast one, from the sign-off runs of release 1.1 (signoff-03) and
of release 1.2 (signoff-04), listed by ``flow/common/worst_paths.py``:

========  =====  ======  =======  =======  ============================================================
level     mode   check   1.1 ns   1.2 ns   worst paths of release 1.2
========  =====  ======  =======  =======  ============================================================
dpe_quad  func   setup   +0.919   +1.125   ``u_em.s9_y1`` to ``s10_r_product1`` and ``product0``, then
                                           ``s11_r0`` to ``s12_u0`` (+1.163)
dpe_quad  func   hold    +0.086   +0.087   ``ts_time`` and ``ts_pixel`` into ``u_fifo.in_entry``, and
                                           ``u_em.out_state`` to the state SRAMs (+0.089)
dpe_quad  shift  setup   +5.700   +5.474   ``rst_core_n`` to ``u_em.shape``
dpe_quad  shift  hold    +0.054   +0.089   ``u_em.out_state`` to the state SRAMs; release 1.1's worst,
                                           ``u_fifo.in_entry`` to ``scan_out[3]``, is gone
dpe_top   func   setup   +0.572   +0.430   ``ts3_valid`` to the clk_tdc stop gate's enable, then the
                                           reset release into the depth writer (+1.070)
dpe_top   func   hold    +0.082   +0.053   ``u_depth_wr.sram_addr`` into u_depth3 and u_depth2
                                           (+0.053, +0.078, +0.083)
dpe_top   shift  setup   +6.028   +5.791   ``rst_core_n`` to the depth writer
dpe_top   shift  hold    +0.082   +0.053   as in func
========  =====  ======  =======  =======  ============================================================

In the partition the gates give back setup: the FIFO pointer into the hazard
check is no longer the worst path, and the EM stage paths launch and capture
behind gates of the same depth. ``u_quad3``'s scan output left the partition's
hold list, because ``u_fifo.in_entry`` now sits behind its gate.

At the top the gates cost margin on the two paths that read the earliest clock
pins. The path from ``ts3_valid`` to the clk_tdc stop gate's enable is
budgeted from the mean clk_tdc arrival at the partitions' port flops, which
moved later behind their gates while the stop gate's clock pin stayed at the
root, so it lost 0.142 ns (+0.572 to +0.430 ns). The hold into the depth
SRAMs lost 29 ps (+0.082 to +0.053 ns), since the top's tree, held to 0.15 ns
of skew, now reaches the depth writer's registers earlier against the SRAM
clock pins: at the fast corner the register's clock comes 0.169 ns before the
SRAM's, against 0.087 ns in release 1.1. Both pass at every corner. The flat checks across the hierarchy
give setup +0.616 ns and hold +0.072 ns in both modes (release 1.1: +0.615
and +0.059 ns).

Power
-----

From the sign-off's power check at the typical corner on the workload, by
kind, as ``flow/common/power_report.py`` splits it (run record power-01 for
the method):

=============================  ============  ============  ============  ============
kind (mW)                      dpe_quad 1.1  dpe_quad 1.2  top own 1.1   top own 1.2
=============================  ============  ============  ============  ============
clock tree                     6.81          3.68          7.38          5.10
flip-flops and latches         13.81         4.03          12.89         7.03
clock gates                    0.00          1.02          0.04          0.06
combinational                  0.30          0.29          0.47          0.52
SRAMs                          0.76          0.76          0.59          0.59
leakage                        0.01          0.01          0.01          0.01
total                          21.69         9.79          21.38         13.32
=============================  ============  ============  ============  ============

The top with its four partitions draws 52.48 mW against 108.14 mW, under the
goal of 80.0 mW, and the partition 9.79 mW against its goal of 15.0 mW. The
partition's 481 gates cost 1.02 mW of their own. Its largest remaining part
is the FIFO on clk_tdc (4.75 mW with its clock tree), which stays ungated.

Not checked
-----------

No capture patterns are delivered, so a gate enable stuck at 1 is seen by no
test. Glitch power is left out of every power figure, because the activity
comes from a simulation without cell delays.
