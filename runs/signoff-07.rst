signoff-07: release 1.5 at 135 MHz from a clean checkout
=========================================================

A fresh clone of commit ``03c03c9``, with release 1.4's grade, outline, pins,
locked limits, testbench and model, and the RTL of release 1.5 (the
timestamp FIFO's entries and holding registers and the depth writer's fields
behind clock gates), ran ``make signoff SIGNOFF_ARGS=--record`` from an empty
build folder at 4 threads. Both levels were laid out from nothing, both
sign-off runs were made, the top's hand-off views were written again from
its sign-off's extraction, and every own check ran. The target ended with
exit 0 after 50 minutes (00:54 to 01:44 UTC), while CI ran in another clone
for its first 12 minutes. In the same clone the release run was then made on
both configurations, each into a folder of its own, against the
runs/signoff.csv that the record run had written. Commit ``4be9925`` holds
that file, the pictures of these layouts and the scan chain description
written from them; between ``03c03c9`` and it only documents and run records
changed.

Sign-off
--------

.. code-block:: text

    dpe_quad, --record
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed
    figures: ... synth_cells=19957 die_area_um2=1.4476e+06 ... cell_area_um2=4.1202e+05 ... power_mw=7.9188 period_ns=7.4074 setup_slack_ns=0.35825 hold_slack_ns=0.075995 ... max_delays_ns=17.407
    SIGNOFF PASS dpe_quad: 30 passed; not applicable: frozen, rebuilt, levels, record

    dpe_top, --record
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... synth_cells=11190 die_area_um2=1.0022e+07 ... cell_area_um2=3.1694e+05 ... power_mw=44.301 period_ns=7.4074 setup_slack_ns=0.072474 hold_slack_ns=0.026359 ... max_delays_ns=17.407
    SIGNOFF PASS dpe_top: 31 passed; not applicable: frozen, rebuilt, record

    dpe_quad, --release
    SIGNOFF PASS dpe_quad: 31 passed; not applicable: frozen, rebuilt, levels

    dpe_top, --release
    SIGNOFF PASS dpe_top: 32 passed; not applicable: frozen, rebuilt

The two release runs took 17 minutes together (01:44 to 02:01 UTC), each
with exit 0.

The goals of the top: event interval 2 cycles (at most 2), update latency 14
(at most 14), stop 6 (at most 8), restart 9 (at most 10), die area
10,022,150 um2 and power 44.301 mW (at most 47). The partition's: die area
1,447,563 um2 and power 7.919 mW (at most 8.0).

Worst paths
-----------

The worst path of each level, mode and check in the sign-off's own timing
(slow corner for setup, the worse of fast and slow for hold), against
signoff-06's reading of release 1.4. Slack in ns.

=====  =====  ======  ===================================  =======  ===================================  =======
level  mode   check   signoff-06 (release 1.4)             slack    signoff-07 (release 1.5)             slack
=====  =====  ======  ===================================  =======  ===================================  =======
quad   func   setup   ``u_em.s11_count[5]`` to             +0.289   ``u_em.s7_y0[3]`` to                 +0.358
                      ``s12_u0[22]``                                ``u_em.s8_e[16]``
quad   func   hold    ``ts_time[6]`` to                    +0.080   ``ts_time[12]`` to                   +0.076
                      ``u_fifo.in_entry[16]`` (fast)                ``u_fifo.in_entry[22]`` (fast)
quad   shift  setup   ``rst_core_n`` to ``u_em.shape``     +5.886   ``rst_core_n`` to ``u_fifo``'s       +8.675
                                                                    running synchronizer
quad   shift  hold    ``u_em.out_state[1]`` into           +0.091   ``frm_req`` to an inferred clock     +0.087
                      ``u_bank1`` (fast)                            gate's enable (fast)
top    func   setup   ``ts3_valid`` to the clk_tdc stop    +0.414   ``ts3_valid`` to the clk_tdc stop    +0.072
                      gate enable                                   gate enable
top    func   hold    ``u_seq.kept_mark[20]`` to           +0.110   ``u_depth_wr.sram_data[111]`` into   +0.026
                      ``u_seq.start_pending[3]`` (fast)             ``u_depth3`` (fast)
top    shift  setup   ``rst_core_n`` to ``u_quad3``        +6.788   ``rst_core_n`` to ``u_quad0``        +6.794
top    shift  hold    as func                              +0.110   as func                              +0.026
=====  =====  ======  ===================================  =======  ===================================  =======

The top's setup path from ``ts3_valid`` into the clk_tdc stop gate's enable
lost 0.34 ns: the port budget counts from the mean clk_tdc arrival at the
top's port registers, which moved from 2.60 to 3.02 ns at the slow corner
because the top balances them to the partitions' deeper clk_tdc trees
(design review 1.5-W4), while the stop gate's clock stays at the root. The
top's ECO stage repairs it on corner-scaled parasitics to +0.072 ns. The
top's worst hold is now the hold into the depth SRAMs, the path that the
gated depth writer fields feed (design review 1.5-Q3, run record power-02).
Each row is the text of the sign-off's slack item for that check, mode
and corner.

Figures that moved
------------------

=====================================  ==================  ==================
figure                                 signoff-06          signoff-07
=====================================  ==================  ==================
partition setup, hold                  +0.289, +0.080 ns   +0.358, +0.076 ns
top setup, hold                        +0.414, +0.110 ns   +0.072, +0.026 ns
flat setup, hold (own check)           +0.205, +0.089 ns   +0.167, +0.028 ns
hold into the depth SRAMs (fast)       +0.111 ns           +0.026 ns
synthesis cells, partition and top     21,782, 10,510      19,957, 11,190
logic cells, both levels               93,764              88,382
partition cell area                    423,581 um2         412,019 um2
workload power, partition (typical)    10.64 mW            7.92 mW
workload power, top with partitions    57.41 mW            44.30 mW
static IR drop, worst rail, summed     0.149%              0.147%
clk_core insertion, skew (slow)        4.704, 0.588 ns     4.643, 0.437 ns
clk_tdc insertion, skew                2.803, 0.228 ns     3.220, 0.127 ns
clk_ro insertion, skew                 3.264, 0.123 ns     3.220, 0.091 ns
clk_ro stop, restart                   7, 9 cycles         7, 9 cycles
top Liberty views, worst difference    9.5 ps              14.5 ps
register clock gates, partition, top   481, 11             515, 12
=====================================  ==================  ==================

Power falls by 25.6% at the partition and 22.8% at the top, both under the
project's goals of 8.0 and 47.0 mW; run record power-02 gives the split by
kind before and after. clk_core skew is 0.437 ns against the project's goal
of 0.55 ns and the limit of 0.6 ns. clk_tdc insertion rose by 0.42 ns,
because the partition's clk_tdc tree is balanced to the gated entries'
sub-trees (design review 1.5-W4), and stays 1.38 ns under its limit of 4.6
ns. The IR drop of both levels added is 0.147% (VDD) and 0.138% (VSS)
against 3%.

The die areas are 1,447,563 and 10,022,150 um2, release 1.1's outline, and
``check-pins`` finds the 107 and 274 pins of release 1.1 in order.

Mutants, faults and coverage
----------------------------

Partition 28 of 30 and 18 of 20, top 28 of 30 and 19 of 20, with release
1.4's survivors under new numbers (run record power-02): partition 8, 19 and
control 94, 106; top 28, 32 and control 105. The five faults were caught,
three at the partition and two at the top. Coverage is 100% and 97.63% of
lines and branches in the partition and 99.46% and 94.44% at the top.

Own checks
----------

Every own check of ``make signoff`` passed: ``check-xprop``,
``check-stop-restart`` (7.4074 ns: partitions stop 1 and restart 9, clk_tdc
3 and 5, clk_ro 7 and 9; 8.5106 ns: 1 and 9, 3 and 4, 6 and 8; every
``CLK_LAT`` read equal to its exact figure, every gated pulse 50%),
``check-stop-restart-gates`` (the same figures at 7.4074 ns on both netlist
sets), ``check-scan-shift``, ``check-clocks``, ``check-flat-timing`` (setup
+0.167 ns, hold +0.028 ns in both modes), ``check-liberty`` (worst 14.5 ps,
``apb_penable`` hold at the slow corner), ``check-antenna-strict`` (no
marker in 31 rules), ``check-utilization`` (51.8% and 53.2% after global
placement), ``check-channels`` (26.46 and 29.76 um), ``check-clock-gates``
(515 and 18 gates on ``scan_en``), ``check-pins``, ``check-mutant-proof``
(EQUIVALENT in 13 s), ``check-equiv-quad`` (synthesized netlist against the
RTL in 12 s, routed against synthesized in 1 s, both EQUIVALENT) and
``check-equiv-top`` (EQUIVALENT in 2 s).

Readings beside the checks, in the same build: ``make report-arrivals``
(FIFO entries 1.372 to 1.421 ns and the Gray pointer 1.387 to 1.389 ns behind
the partition's clk_tdc pin at the slow corner, 0.582 to 0.596 and 0.572 to
0.573 ns at the fast one) and ``make report-pulses`` (narrowest gated high
phase 3.476 ns, 46.9%, and low phase 3.553 ns, 48.0%, at the slow corner;
worst pulse-width check slack 3.12 ns; 2 paths launched on a falling edge,
none captured on one). The integration notes take the duty-cycle range from
the latter.

The release commit again
------------------------

A second fresh clone, of the release commit ``4be9925``, ran ``make signoff
SIGNOFF_ARGS=--release`` from an empty build folder at 4 threads (35
minutes, 02:03 to 02:38 UTC, exit 0, with CI running beside it for its first
10 minutes): dpe_quad SIGNOFF PASS with 31 items and dpe_top with 32, the
record check passing on the committed runs/signoff.csv, the figures equal to
those above (7.9188 and 44.301 mW; setup +0.35825 and +0.072474 ns, hold
+0.075995 and +0.026359 ns), and every own check PASS, the partition's two
proofs in 11 s and under 1 s.

CI
--

CI (``.ci/run`` calling ``make ci``) passed in a fresh clone of ``03c03c9``
with an empty HOME in about 12 minutes, with the lock, design, bench,
coverage, mutants and faults checks of both levels at 7.4074 ns, and again
in a fresh clone of the release commit ``4be9925`` in 571 s.

Not run or not checked
----------------------

The release 1.4 figures come from signoff-06, and the power split and the
depth SRAM hold of release 1.4 from a build of ``9158677`` (run record
power-02). The GDS files were not compared with release 1.4's, since the
layouts differ. Glitch power is left out of both power figures, and no
capture patterns exist.
