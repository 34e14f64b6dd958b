signoff-04: release 1.2 from a clean checkout
=============================================

A fresh clone of commit ``f718933`` with an empty build folder ran
``make signoff SIGNOFF_ARGS=--record``. Both levels were laid out from
nothing by the mainline flow, with release 1.1's change in the sources and the
register clock gates of release 1.2 (run record gate-01), the two sign-off
runs were made, the top's hand-off views were written again from its
sign-off's extraction, and every own check ran. The whole target took
52 minutes at 4 threads and ended with exit 0. In the same clone,
with runs/signoff.csv as the record run wrote it, the release run was made on
both configurations, each into a folder of its own (build/release/).

Sign-off
--------

.. code-block:: text

    dpe_quad, --record
    figures: ... synth_cells=21701 ... power_mw=9.7911 period_ns=8.5106 setup_slack_ns=1.1246 hold_slack_ns=0.086612 ...
    SIGNOFF PASS dpe_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    dpe_top, --record
    figures: ... synth_cells=10582 ... power_mw=52.48 period_ns=8.5106 setup_slack_ns=0.4302 hold_slack_ns=0.052557 ...
    SIGNOFF PASS dpe_top: 30 passed; not applicable: frozen, rebuilt, faults, record

    dpe_quad, --release
    SIGNOFF PASS dpe_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults

    dpe_top, --release
    SIGNOFF PASS dpe_top: 31 passed; not applicable: frozen, rebuilt, faults

runs/signoff.csv holds the recorded figures of both levels. The rows of
release 1.1's ECO top were taken out of it, since that configuration is no
longer part of the repository.

Own checks
----------

==========================  =======  ==================================================
check                       verdict  figures
==========================  =======  ==================================================
check-xprop                 PASS     no unknown sample, RTL and synthesized netlists of
                                     both levels
check-stop-restart          PASS     8 seeds on the RTL; stop 6, restart 9 core cycles
                                     at worst, every ``CLK_LAT`` read equal to its exact
                                     figure, narrowest gated pulse 50%
check-stop-restart-gates    PASS     the same on the final netlists of both levels
check-scan-shift            PASS     every chain of both levels flushes
check-clocks                PASS     insertion 4.435 / 2.985 / 3.217 ns, skew 0.497 /
                                     0.217 / 0.090 ns (clk_core, clk_tdc, clk_ro, slow)
check-flat-timing           PASS     setup +0.616 ns slow, hold +0.072 ns fast, both
                                     modes
check-liberty               PASS     every arc within 20 ps, worst 8.8 ps
                                     (``depth_data[23]``, slow)
check-antenna-strict        PASS     no marker in 31 rules on the merged top
check-utilization           PASS     52.9% at both levels after global placement
check-channels              PASS     26.46 and 29.76 um, nothing placed in them
check-clock-gates           PASS     481 partition gates and 17 top gates on
                                     ``scan_en``, none behind clk_ro but its stop gate
check-pins                  PASS     both LEFs equal release 1.1's listings (107 and
                                     274 pins)
check-equiv-quad            PASS     EQUIVALENT in 3 s, the partition's routed netlist
check-equiv-top             PASS     EQUIVALENT in 6 s, the top with the partitions at
                                     their pins
==========================  =======  ==================================================

The figures are the same as those of the build that the run records gate-01
and power-01 read, since the layouts of both levels came out identical (the
same DEF and netlist, byte for byte). CI passed in fresh clones with an
empty HOME of ``1db40f0`` (8.8 minutes) and of ``145d87d``, the commit that
declares the release (8.6 minutes).

Power before and after
----------------------

Workload power at the typical corner, from each level's sign-off power check,
split by ``flow/common/power_report.py``:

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

The top with its four partitions draws 52.48 mW (release 1.1: 108.14 mW,
goal 80.0 mW), and the partition 9.79 mW (21.69 mW, goal 15.0 mW). Both
goals are in the levels' sign-off configurations, and the goals check passed
at both levels.

Not run or not checked
----------------------

The testbench and reference model are the held copies of release 1.1, and
``signoff lock`` passed at both levels. No capture patterns exist, so the
gate enables are tested only functionally. Glitch power is left out of both
power figures.
