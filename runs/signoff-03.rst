signoff-03: release 1.1 from a clean checkout, the ECO included
================================================================

A fresh clone of commit ``b7bf57d`` with an empty build folder ran
``make signoff SIGNOFF_ARGS=--record``. The partition and release 1.0's top
were laid out from nothing, the ECO of release 1.1 was applied to that top
(run record eco-01), the three sign-off runs were made, the top's hand-off
views were written again from the ECO's sign-off extraction, and every own
check ran on the hand-off top. Building every level and the ECO took about
15 minutes at 4 threads, and the whole target 56 minutes. In the same clone,
with runs/signoff.csv as the record run wrote it, the release run was made on
each configuration, each into a folder of its own (build/release/).

The commits after it changed how ``make signoff`` calls its own checks (one
``make -k`` runs them all, so that a failing check no longer skips the
utilization and channel checks), the ECO's picture script, documents and run
records. A second fresh clone, of the release commit ``9d9bc50``, with an
empty build folder, then ran ``make signoff SIGNOFF_ARGS=--record`` again in
57 minutes and ended with exit 0: the same three verdicts, a record identical
to runs/signoff.csv line for line, every own check passing with the same
figures as below, and the three release runs again SIGNOFF PASS (30, 31 and 32
passed). Commits after ``9d9bc50`` change only documents and run records.

Sign-off
--------

.. code-block:: text

    dpe_quad, --record
    figures: ... power_mw=21.691 period_ns=8.5106 setup_slack_ns=0.91914 hold_slack_ns=0.054236 ...
    SIGNOFF PASS dpe_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    dpe_top (release 1.0's top), --record
    figures: ... synth_cells=9371 ... power_mw=106.47 setup_slack_ns=0.75983 hold_slack_ns=0.082229 ...
    SIGNOFF PASS dpe_top: 30 passed; not applicable: frozen, rebuilt, faults, record

    dpe_top_eco (release 1.1's top), --record
    figures: ... synth_cells=10401 ... cells_added=2243 cells_removed=926 cells_resized=0 cells_moved=32
             nets_rerouted=4489 ... power_mw=108.14 setup_slack_ns=0.57214 hold_slack_ns=0.082296 ...
    SIGNOFF PASS dpe_top_eco: 31 passed; not applicable: rebuilt, faults, record

    dpe_quad, --release
    SIGNOFF PASS dpe_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults

    dpe_top, --release
    SIGNOFF PASS dpe_top: 31 passed; not applicable: frozen, rebuilt, faults

    dpe_top_eco, --release
    SIGNOFF PASS dpe_top_eco: 32 passed; not applicable: rebuilt, faults

runs/signoff.csv holds the recorded figures of all three.

Own checks
----------

The checks of the top read the ECO's top (build/eco/dpe_top) and the patched
sources, but utilization and channels, which read release 1.0's placement.

==========================  =======  ==================================================
check                       verdict  figures
==========================  =======  ==================================================
check-xprop                 PASS     patched RTL and the ECO's synthesis netlist
check-stop-restart          PASS     stop 6, restart 9, pulses 50%, none lost; every
                                     ``CLK_LAT`` read equal to its exact figure
check-stop-restart-gates    PASS     same figures on the partition's netlist and on
                                     both final netlists (ECO top md5 ``855141dc81ab``)
check-scan-shift            PASS     4 chains at each level flushed (top chains of
                                     3,841, 4,181, 3,759 and 3,655 flops)
check-utilization           PASS     partition 52.8%, top 51.5% after global placement
check-channels              PASS     26.46 and 29.76 um
check-clocks                PASS     insertion 4.466 / 2.921 / 3.317 ns, skew 0.174 /
                                     0.282 / 0.066 ns (clk_core, clk_tdc, clk_ro, slow)
check-flat-timing           PASS     setup +0.615 ns slow, hold +0.059 ns fast
check-liberty               PASS     every arc within 20 ps, worst 8.8 ps (hold of
                                     ``ts3_valid``, slow)
check-antenna-strict        PASS     no marker on the merged top of the ECO
check-quad-release          PASS     the partition's GDS equals release 1.0's layout
                                     digest (27,898,807 shapes)
check-equiv-quad            PASS     EQUIVALENT in 157 s, the partition's routed netlist
check-equiv-top             PASS     EQUIVALENT in 2 s, the ECO's top with the partitions
                                     at their pins
==========================  =======  ==================================================

The two equivalence targets carry the names that they have had since
release 1.2.

Figures
-------

=====================================  ============  ============  ============
figure                                 dpe_quad      dpe_top 1.0   dpe_top 1.1
=====================================  ============  ============  ============
setup slack, sign-off (ns)             +0.919        +0.760        +0.572
hold slack, sign-off (ns)              +0.054        +0.082        +0.082
power, workload (mW)                   21.69         106.47        108.14
static IR drop, VDD / VSS (%)          0.05 / 0.05   0.11 / 0.10   0.12 / 0.12
DRC and router violations              0             0             0
synthesized cells                      22,987        9,371         10,401
logic cells, buffers and ties aside    21,958        8,883         9,849
mutants caught, of 30 (control of 20)  27 (16)       28 (17)       27 (18)
bench stop / restart / busy stop       1 / 9 / 1048  1 / 9 / 1048  1 / 9 / 1028
die area (um2)                         1,447,563     10,022,150    10,022,150
=====================================  ============  ============  ============

The sign-off's ``all_levels_cells`` is 97,681 for release 1.1. The bench's
stop figure counts stops from idle, and its busy-stop figure in release 1.1
leaves out the stops held open on purpose to reach the field's saturation.
Density was not checked by the DRC runs, because no metal fill is drawn.

Continuous integration
----------------------

``.ci/run`` (``make ci``) passed in fresh clones of commits ``b2d7d64`` and
``2fc9ef9`` with an empty HOME, in 6.5 minutes each, the patched
stop-and-restart testbench included.
