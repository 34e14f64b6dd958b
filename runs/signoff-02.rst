signoff-02: both levels from a clean checkout, release run
==========================================================

A fresh clone of commit ``9a5ca3e`` with an empty build folder ran
``make signoff SIGNOFF_ARGS=--record``. Both levels were laid out from
nothing (the partition is quad-07's layout, the top is top-11), both sign-off
runs were made, the top's hand-off views were written again from the
sign-off's extraction, and every own check ran. The testbench then gained one
check for a surviving mutant (commit ``4672bf7``, only tb/ changed), so in the
same clone the sign-off of both levels was run again with ``--record``, the
views written again, and the release run made on both levels. The own checks
do not read tb/, so their results stand for ``4672bf7``.

Sign-off
--------

.. code-block:: text

    dpe_quad, 4672bf7, --record
    figures: ... power_mw=21.691 period_ns=8.5106 setup_slack_ns=0.91914 hold_slack_ns=0.054236 ...
    SIGNOFF PASS dpe_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    dpe_top, 4672bf7, --record
    figures: ... synth_cells=9371 ... power_mw=106.47 period_ns=8.5106 setup_slack_ns=0.75983 hold_slack_ns=0.082229 ...
    SIGNOFF PASS dpe_top: 30 passed; not applicable: frozen, rebuilt, faults, record

    dpe_quad, 4672bf7, --release
    SIGNOFF PASS dpe_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults

    dpe_top, 4672bf7, --release
    SIGNOFF PASS dpe_top: 31 passed; not applicable: frozen, rebuilt, faults

runs/signoff.csv holds the recorded figures. The sign-off runs at
``9a5ca3e`` also gave SIGNOFF PASS at both levels, with the same layout
figures.

Own checks
----------

==========================  =======  =============================================
check                       verdict  figures
==========================  =======  =============================================
check-xprop                 PASS
check-stop-restart          PASS     stop 6, restart 9, pulses 50%, none lost
check-stop-restart-gates    PASS     same figures on both final netlists
check-scan-shift            PASS     4 chains at each level flushed
check-utilization           PASS     partition 52.8%, top 51.5% after global
                                     placement
check-channels              PASS     26.46 and 29.76 um
check-clocks                PASS     insertion 4.462 / 2.909 / 3.305 ns, skew
                                     0.184 / 0.277 / 0.071 ns (clk_core,
                                     clk_tdc, clk_ro, slow)
check-flat-timing           PASS     setup +0.615 ns slow, hold +0.058 ns fast
check-liberty               FAIL     5 arcs of ``ts1_time[0]`` up to 23.8 ps
                                     against 20 ps (run record liberty-02)
check-antenna-strict        PASS     no marker on the merged top
==========================  =======  =============================================

Figures
-------

=====================================  ============  ============
figure                                 dpe_quad      dpe_top
=====================================  ============  ============
setup slack, sign-off (ns)             +0.919        +0.760
hold slack, sign-off (ns)              +0.054        +0.082
power, workload (mW)                   21.69         106.47
static IR drop, VDD / VSS (%)          0.05 / 0.05   0.11 / 0.10
DRC and router violations              0             0
synthesized cells                      22,987        9,371
logic cells, buffers and ties aside    21,958        8,883
mutants caught, of 30 (control of 20)  27 (16)       28 (17)
bench stop / restart / busy stop       6 / 9 / 1048  6 / 9 / 1048
die area (um2)                         1,447,563     10,022,150
=====================================  ============  ============

The sign-off's ``all_levels_cells`` is 96,715. Density was not checked by the
DRC run, because no metal fill is drawn.

Continuous integration
----------------------

``.ci/run`` (``make ci``) passed in a fresh clone of commit ``4fbdf0b`` with
an empty HOME, in about 8 minutes.
