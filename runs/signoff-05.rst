signoff-05: release 1.3 from a clean checkout
=============================================

A fresh clone of commit ``a8d32ae``, with the testbench of run record
bench-02 and release 1.2's design, ran ``make signoff SIGNOFF_ARGS=--record``
from an empty build folder. Both levels were laid out from nothing by the
mainline flow, the two sign-off runs were made with the new faults, the top's
hand-off views were written again from its sign-off's extraction, and every
own check ran. The whole target took 40 minutes at 4 threads and ended with
exit 0. In the same clone the release run was then made on both
configurations, each into a folder of its own.

Sign-off
--------

.. code-block:: text

    dpe_quad, --record
    PASS  faults       3 of 3 items passed, 48 s
    figures: ... synth_cells=21701 ... power_mw=9.7911 period_ns=8.5106 setup_slack_ns=1.1246 hold_slack_ns=0.086612 ...
    SIGNOFF PASS dpe_quad: 30 passed; not applicable: frozen, rebuilt, levels, record

    dpe_top, --record
    PASS  faults       2 of 2 items passed, 52 s
    figures: ... synth_cells=10582 ... power_mw=52.48 period_ns=8.5106 setup_slack_ns=0.4302 hold_slack_ns=0.052557 ...
    SIGNOFF PASS dpe_top: 31 passed; not applicable: frozen, rebuilt, record

    dpe_quad, --release
    SIGNOFF PASS dpe_quad: 31 passed; not applicable: frozen, rebuilt, levels

    dpe_top, --release
    SIGNOFF PASS dpe_top: 32 passed; not applicable: frozen, rebuilt

The record run wrote the same figures that runs/signoff.csv already held, so
the file is unchanged, and the release runs' record check passed on it. The
DEF of both levels and the top's netlist equal those of signoff-04 byte for
byte, so every layout figure is release 1.2's.

Faults
------

Each fault is planted in a copy of the project, and the bench check must
fail on it:

================================================  =========  ==========  ====================================================
patch (tests/cases/)                              level      run         message
================================================  =========  ==========  ====================================================
mutant_quad_sweep_reads_in_b.patch                dpe_quad   frames      ENDING lasted 1036 cycles after a frame end at an
                                                                         even edge and 1036 after one at an odd edge
mutant_quad_threshold_high_every_write.patch      dpe_quad   frames      frame record 3 beat 33 (quadrant 0 pixel 34): depth
                                                                         0x0000, expected 0x5eb4
mutant_quad_clearing_reported.patch               dpe_quad   reset_core  frame record 3 beat 38 (quadrant 0 pixel 44): depth
                                                                         0x44ef, expected 0x0
mutant_top_clk_ro_gate_open.patch                 dpe_top    stop_ro     CLK_LAT 5 gives a restart of 6 cycles, measured 63
                                                                         to 63
mutant_top_ro_stop_count_wraps.patch              dpe_top    stop_tdc    CLK_LAT 4 gives a stop of 109 cycles, measured 4095
                                                                         to 4095
================================================  =========  ==========  ====================================================

Mutants and coverage
--------------------

============================  ==================  ==================
figure                        signoff-04          signoff-05
============================  ==================  ==================
partition, 30 overall         27                  28
partition, 20 control         17                  18
partition survivors           2, 7, 18; 94, 96,   7, 18; 94, 106
                              106
top, 30 overall               27                  28
top, 20 control               19                  19
top survivors                 28, 32, 33; 104     28, 32; 104
partition lines, branches     100%, 97.70%        100%, 97.70%
top lines, branches           99.45%, 94.46%      99.45%, 94.46%
============================  ==================  ==================

Run record bench-02 gives each survivor and why no test can show it.

Own checks
----------

Every own check of ``make signoff`` passed, with the figures of signoff-04:
``check-xprop``, ``check-stop-restart`` and ``check-stop-restart-gates``
(stop 6, restart 9 cycles at worst, every ``CLK_LAT`` read equal to its exact
figure), ``check-scan-shift``, ``check-clocks`` (insertion 4.435 / 2.985 /
3.217 ns, skew 0.497 / 0.217 / 0.090 ns, slow), ``check-flat-timing``
(setup +0.616 ns, hold +0.072 ns), ``check-liberty``,
``check-antenna-strict`` (no marker in 31 rules), ``check-utilization``,
``check-channels`` (26.46 and 29.76 um), ``check-clock-gates`` (481 and 17
gates on ``scan_en``), ``check-pins`` (107 and 274 pins of release 1.1, in
order), ``check-equiv-quad`` and ``check-equiv-top`` (EQUIVALENT).

CI (``.ci/run`` calling ``make ci``) passed in a fresh clone of ``45766dd``,
the commit that declares the release, with an empty HOME, in 7.0 minutes. It
now runs the faults check of both levels too (2 of 2 and 3 of 3 caught).

Not run or not checked
----------------------

The GDS files differ from signoff-04's in their bytes, and their contents
were not compared; DRC and LVS passed on them at both levels. The reference
model was not changed. No capture patterns exist, and glitch power is left
out of both power figures, as in release 1.2.
