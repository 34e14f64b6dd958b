signoff-06: release 1.4 at 135 MHz from a clean checkout
=========================================================

A fresh clone of commit ``2ae9123``, with clk_core at 7.4074 ns in both
design descriptions and functional SDCs, the locked limits, testbench and
model, and release 1.3's RTL, ran ``make signoff SIGNOFF_ARGS=--record`` from
an empty build folder at 4 threads. Both levels were laid out from nothing,
both sign-off runs were made, the top's hand-off views were written again
from its sign-off's extraction, and every own check ran, the proof of top
mutant 28 among them. The target ended with exit 0 after 83 minutes, of which
the strict antenna deck took 11 and the proof of the partition's routed
netlist 711 s, against its budget of 900 s then (1,800 s since). In the same clone the release run was
then made on both configurations, each into a folder of its own, against the
runs/signoff.csv that the record run had written. Commit ``23883b4`` holds
that file and the pictures of these layouts. Between the two commits only
documents, run records and the equivalence budget changed.

Sign-off
--------

.. code-block:: text

    dpe_quad, --record
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 69 s
    figures: ... synth_cells=21782 die_area_um2=1.4476e+06 ... power_mw=10.641 period_ns=7.4074 setup_slack_ns=0.28863 hold_slack_ns=0.079621 ... max_delays_ns=17.407
    SIGNOFF PASS dpe_quad: 30 passed; not applicable: frozen, rebuilt, levels, record

    dpe_top, --record
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 52 s
    figures: ... synth_cells=10510 die_area_um2=1.0022e+07 ... power_mw=57.409 period_ns=7.4074 setup_slack_ns=0.41431 hold_slack_ns=0.11048 ... max_delays_ns=17.407
    SIGNOFF PASS dpe_top: 31 passed; not applicable: frozen, rebuilt, record

    dpe_quad, --release
    SIGNOFF PASS dpe_quad: 31 passed; not applicable: frozen, rebuilt, levels

    dpe_top, --release
    SIGNOFF PASS dpe_top: 32 passed; not applicable: frozen, rebuilt

Worst paths
-----------

The worst path of each level, mode and corner in the sign-off's own timing
(slow for setup, fast and slow for hold), against signoff-05's reading of the
release 1.3 layouts at 8.5106 ns. Slack in ns.

=====  =====  ======  ===================================  =======  ===================================  =======
level  mode   check   signoff-05, 8.5106 ns                slack    signoff-06, 7.4074 ns                slack
=====  =====  ======  ===================================  =======  ===================================  =======
quad   func   setup   ``u_em.s9_y1[5]`` to                 +1.125   ``u_em.s11_count[5]`` to             +0.289
                      ``s10_r_product1[32]``                        ``s12_u0[22]``
quad   func   hold    ``ts_time[0]`` to                    +0.087   ``ts_time[6]`` to                    +0.080
                      ``u_fifo.in_entry[10]`` (fast)                ``u_fifo.in_entry[16]`` (fast)
quad   shift  setup   ``rst_core_n`` to ``u_em.shape``     +5.474   ``rst_core_n`` to ``u_em.shape``     +5.886
quad   shift  hold    ``u_em.out_state[11]`` into          +0.089   ``u_em.out_state[1]`` into           +0.091
                      ``u_bank1`` (fast)                            ``u_bank1`` (fast)
top    func   setup   ``ts3_valid`` to the clk_tdc stop    +0.430   ``ts3_valid`` to the clk_tdc stop    +0.414
                      gate enable                                   gate enable
top    func   hold    ``u_depth_wr.sram_addr[27]`` into    +0.053   ``u_seq.kept_mark[20]`` to           +0.110
                      ``u_depth3`` (fast)                           ``u_seq.start_pending[3]`` (fast)
top    shift  setup   ``rst_core_n`` to                    +5.791   ``rst_core_n`` to ``u_quad3``        +6.788
                      ``u_depth_wr.sram_data[94]``
top    shift  hold    as func                              +0.053   as func                              +0.110
=====  =====  ======  ===================================  =======  ===================================  =======

The top's worst clk_core path in its sign-off is ``u_quad3`` into the lockup
latch ``scan_lockup_quad_1`` at +0.707 ns, and its reset release into the
depth writer (recovery) is at +1.564 ns. The partition's EM product, the
worst path of release 1.3, is no longer its worst, and the depth SRAM hold,
release 1.3's thinnest margin, has left the list.

Figures that moved
------------------

=====================================  ==================  ==================
figure                                 signoff-05          signoff-06
=====================================  ==================  ==================
clk_core period                        8.5106 ns           7.4074 ns
partition setup, hold                  +1.125, +0.087 ns   +0.289, +0.080 ns
top setup, hold                        +0.430, +0.053 ns   +0.414, +0.110 ns
flat setup, hold (own check)           +0.616, +0.072 ns   +0.205, +0.089 ns
                                       (nominal            (corner parasitics)
                                       parasitics)
synthesis cells, partition and top     21,701, 10,582      21,782, 10,510
logic cells, both levels               93,138              93,764
partition cell area                    420,387 um2         423,581 um2
workload power, partition (typical)    9.79 mW             10.64 mW
workload power, top                    52.48 mW            57.41 mW
static IR drop, worst rail             partition 0.04%,    partition 0.048%,
                                       top 0.09%           top 0.101%
clk_core insertion, skew (slow)        4.435, 0.497 ns     4.704, 0.588 ns
clk_tdc insertion, skew                2.985, 0.217 ns     2.803, 0.228 ns
clk_ro insertion, skew                 3.217, 0.090 ns     3.264, 0.123 ns
clk_ro stop, restart                   6, 8 cycles         7, 9 cycles
top Liberty views, worst difference    8.8 ps              9.5 ps
=====================================  ==================  ==================

Power rises by 8.7% at the partition and 9.4% at the top, less than the
clock's 14.9%, because leakage and the clk_tdc and clk_ro parts do not scale.
Both stay under their goals of 15.0 and 80.0 mW. The IR drop of both levels
added is 0.149% against 3%. The insertion and skew figures of signoff-05 were
read on nominal parasitics, so part of their rise is the check's new corner
reading. clk_core skew is 0.588 ns against 0.6 ns, the thinnest margin of
this release.

The die areas are 1,447,563 and 10,022,150 um2, release 1.1's outline, and
``check-pins`` finds the 107 and 274 pins of release 1.1 in order.

Mutants, faults and coverage
----------------------------

The same as signoff-05: partition 28 of 30 and 18 of 20, top 28 of 30 and
19 of 20, with the survivors of run record bench-02. The five faults were
caught, three at the partition and two at the top. Coverage is 100% and
97.70% of lines and branches in the partition and 99.46% and 94.47% at the
top.

Own checks
----------

Every own check of ``make signoff`` passed: ``check-xprop``,
``check-stop-restart`` (7.4074 ns: partitions stop 1 and restart 9, clk_tdc
3 and 5, clk_ro 7 and 9; 8.5106 ns: 1 and 9, 3 and 4, 6 and 8; every
``CLK_LAT`` read equal to its exact figure, every gated pulse 50%),
``check-stop-restart-gates`` (the same figures at 7.4074 ns on both netlist
sets), ``check-scan-shift``, ``check-clocks``, ``check-flat-timing``,
``check-liberty``, ``check-antenna-strict`` (no marker in 31 rules),
``check-utilization`` (52.8% and 53.0% after global placement),
``check-channels`` (26.46 and 29.76 um), ``check-clock-gates`` (481 and 17
gates on ``scan_en``), ``check-pins``, ``check-mutant-proof`` (EQUIVALENT in
5 s), ``check-equiv-quad`` and ``check-equiv-top`` (EQUIVALENT).

.. code-block:: text

    -- check-mutant-proof: proof, at most 900 s
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
    PASS check-mutant-proof

The proof reads bit 6 of the S10 move product as 1 where the move uses it.
The drawn mutant holds the bit at 1 where the register loads it, and the
register feeds nothing but the move, so the proof covers it. Its bad input,
``make check-mutant-proof-case`` with bit 9, ended NOT-EQUIVALENT after 57 s
in a separate run on the tree of commit ``fcdca4a``, and ``make
check-sim-cases`` on a build of ``0247267`` failed a clk_core period of 0
(``ERROR no clk_core period``) with its other cases.

The release commit again
------------------------

A second fresh clone, of the release commit ``23883b4``, ran ``make signoff
SIGNOFF_ARGS=--release`` from an empty build folder (61 minutes, exit 0,
with CI running beside it): dpe_quad SIGNOFF PASS with 31 items and dpe_top
with 32, the record check passing on the committed runs/signoff.csv, the
worst paths of the top equal to those above, and every own check PASS. The
proof of the partition's routed netlist took 1,309 s this time, which the
former budget of 900 s would have failed as a time-out, against 1,800 s now.

CI
--

CI (``.ci/run`` calling ``make ci``) passed in a fresh clone of the release
commit ``23883b4`` with an empty HOME, in 593 s, with the lock, design, bench,
coverage, mutants and faults checks of both levels at 7.4074 ns.

Not run or not checked
----------------------

The release 1.3 sign-off figures in the worst-path table come from the
sign-off's slack check alone, run on a build of ``a8d32ae`` at 8.5106 ns. The
GDS files were not compared with release 1.3's, since the layouts differ.
Glitch power is left out of both power figures, and no capture patterns
exist.
