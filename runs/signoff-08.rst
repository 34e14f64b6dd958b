signoff-08: release 1.6 at 135 MHz from a clean checkout
=========================================================

A fresh clone of commit ``36f348d``, with release 1.5's grade, outline, pins,
locked limits, testbench and model, and the RTL and flow of release 1.6
(spare clusters at both levels, the revision field, the partition's and the
top's new clock trees, the reset trees kept out of the top's ECO repairs),
ran ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder at 4
threads. Both levels were laid out from nothing, both sign-off runs were
made, the top's hand-off views were written again from its sign-off's
extraction, and every own check ran. The run took 108 minutes (06:12 to
08:00 UTC, exit 0), with CI running beside it for its first 23 minutes and
the release runs for its last 37. In the same clone the release run was
made on both configurations, each into a folder of its own (``signoff run
signoff/dpe_quad.toml --release --out build/rel_quad`` and the same for
dpe_top into ``build/rel_top``), against the runs/signoff.csv that the
record run had written, once the sign-off runs of the record had ended.

The release commit holds that file and the base-layer listings written from
this build by ``make base RELEASE=1.6``. Before they were written, ``make
check-base`` passed on this build against the listings committed from an
earlier clean build of ``94c1b37`` (76,010 and 60,238 instances), and the
new listings differ from those in their first line only, which names the
build. ``make image-quad image-top scan-chains`` on this build wrote the
pictures and the scan chain description again, byte for byte as committed,
except the top's small picture, whose PNG bytes differ and which the
release commit holds from this build.

Sign-off
--------

::

   record run (make signoff SIGNOFF_ARGS=--record)
   SIGNOFF PASS dpe_quad: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS dpe_top: 31 passed; not applicable: frozen, rebuilt, record

   release run (07:23 to 07:41 and 07:23 to 07:45 UTC, exit 0 each)
   SIGNOFF PASS dpe_quad: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS dpe_top: 32 passed; not applicable: frozen, rebuilt

In the release runs the record item passed 20 of 20 at each level, so their
figures equal those of the record. runs/signoff.csv as this run wrote it is
the same, byte for byte, as the file an earlier clean build of ``94c1b37``
wrote, whose layouts this commit does not change.

The goals of the top: event interval 2 cycles (at most 2), update latency 14
(at most 14), stop 6 (at most 8), restart 9 (at most 10), die area
10,022,150 um2 and power 42.479 mW (at most 47). The partition's: die area
1,447,563 um2 and power 7.238 mW (at most 8.0).

Worst paths
-----------

The worst path of each level, mode and check in the sign-off's own timing
(slow corner for setup, fast for hold), against signoff-07's reading of
release 1.5, from ``flow/common/worst_paths.py`` on the sign-off's slack
lists. Slack in ns.

=====  =====  ======  ===================================  =======  ===================================  =======
level  mode   check   signoff-07 (release 1.5)             slack    signoff-08 (release 1.6)             slack
=====  =====  ======  ===================================  =======  ===================================  =======
quad   func   setup   ``u_em.s7_y0[3]`` to                 +0.358   ``u_hazard.s3_lane[1]`` to           +0.365
                      ``u_em.s8_e[16]``                             ``u_em.s3_d0[18]``
quad   func   hold    ``ts_time[12]`` to                   +0.076   ``cfg_sel[0]`` to                    +0.091
                      ``u_fifo.in_entry[22]``                       ``u_ctrl.cfg_sel_r[0]``
quad   shift  setup   ``rst_core_n`` to ``u_fifo``'s       +8.675   ``rst_core_n`` to                    +4.683
                      running synchronizer                          ``u_fifo.u_wr_sync``
quad   shift  hold    ``frm_req`` to an inferred clock     +0.087   ``cfg_sel[0]`` to                    +0.076
                      gate's enable                                 ``u_ctrl.cfg_sel_r[0]``
top    func   setup   ``ts3_valid`` to the clk_tdc stop    +0.072   ``u_perf.since_first[50]`` to        +1.006
                      gate enable                                   ``[52]``
top    func   hold    ``u_depth_wr.sram_data[111]``        +0.026   ``u_spare17.u_flop0`` to             +0.081
                      into ``u_depth3``                             ``u_depth_wr.sram_addr[28]``
top    shift  setup   ``rst_core_n`` to ``u_quad0``        +6.794   ``rst_core_n`` to ``u_quad3``        +4.294
top    shift  hold    as func                              +0.026   as func                              +0.081
=====  =====  ======  ===================================  =======  ===================================  =======

The top's path from ``ts3_valid`` into the clk_tdc stop gate's enable is no
longer the worst: the partition's clk_tdc tree now reaches its flops earlier
and the top's clk_tdc port registers with it, and ``ts0_valid`` into the same
enable reads +1.062 ns. The top's worst hold is now a scan path from a spare
flop's output into the next flop's scan input, +0.081 ns in both modes. The
hold into the depth SRAMs is +0.122 ns (``u_readout.beat[6]`` into
``u_depth3`` ``B_ADDR[5]``, fast) and +0.128 ns on the write port, against
+0.026 ns, by the write clocks taken from ahead of the field gate (run record
top-12). The shift-mode setup of the reset paths is shorter than before, but
far from binding.

Figures that moved
------------------

=======================================  ==================  ==================
figure                                   signoff-07          signoff-08
=======================================  ==================  ==================
partition setup, hold                    +0.358, +0.076 ns   +0.365, +0.076 ns
top setup, hold                          +0.072, +0.026 ns   +1.006, +0.081 ns
flat setup, hold (own check)             +0.167, +0.028 ns   +0.300, +0.063 ns
hold into the depth SRAMs (fast)         +0.026 ns           +0.122 ns
synthesis cells, partition and top       19,957, 11,190      20,411, 11,878
spare cells, partition and top           none                494, 741
logic cells, both levels                 88,382              89,585
partition cell area                      412,019 um2         416,915 um2
utilization after global placement       51.8%, 53.2%        52.4%, 53.9%
workload power, partition (typical)      7.92 mW             7.24 mW
partition clk_core tree power            3.80 mW             2.96 mW
workload power, top with partitions      44.30 mW            42.48 mW
top's own cells                          12.63 mW            13.53 mW
static IR drop, worst rail, summed       0.147%              0.177%
clk_core insertion, skew (slow)          4.643, 0.437 ns     3.096, 0.319 ns
clk_tdc insertion, skew                  3.220, 0.127 ns     2.741, 0.343 ns
clk_ro insertion, skew                   3.220, 0.091 ns     2.551, 0.091 ns
clk_tdc entries behind the partition     1.372-1.421 ns      1.219-1.266 ns
pin (slow)
clk_core high and low phase narrowed     0.228, 0.151 ns     0.100, 0.052 ns
(slow)
clk_core duty range at the port          48.1% to 52.9%      46.4% to 54.3%
top Liberty views, worst difference      14.5 ps             9.7 ps
register clock gates, partition, top     515, 12             515, 12
=======================================  ==================  ==================

Power falls by 8.6% at the partition and 4.1% at the top, both under the
project's goals of 8.0 and 47.0 mW. The partition's clk_core tree draws 2.96
mW against 3.80 mW, since it is no longer padded (run record quad-08); the
spare flops take 0.31 mW at their clock pins and the tree's branches to them
the rest of the difference to the 2.49 mW that the same tree drew without
spares. The top's own cells draw 0.90 mW more, for its 78 spare flops and
their leaves. The plan expected about 6.95 and 40 mW, and the README lists
the difference. clk_core and clk_tdc skew over every level, 0.319 and 0.343
ns at the slow corner, meet the project's goals of 0.55 and 0.50 ns. The IR
drop of both levels added is 0.177% (VDD) and 0.139% (VSS) against 3%; the
top's VDD drop rose at a clock buffer of its rebuilt tree.

The die areas are 1,447,563 and 10,022,150 um2, release 1.1's outline, and
``check-pins`` finds the 107 and 274 pins of release 1.1 in order.

Spare cells and revision field
------------------------------

``make check-spares`` on the placed and final databases of both levels:

=========  ========  =====  ================================================
level      clusters  cells  farthest register from its second nearest
                            spare flop of its domain
=========  ========  =====  ================================================
dpe_quad   26        494    137 um (clk_core), 127 um (clk_tdc)
dpe_top    39        741    133 um (clk_core), 126 um (clk_ro), 140 um
                            (clk_tdc), 70 um (pclk)
=========  ========  =====  ================================================

By master, a partition holds 52 ``sdfrbp_1``, 52 ``nand2_1``, 52
``nor2_1``, 26 each of ``xor2_1``, ``mux2_1``, ``a21oi_1``, ``o21ai_1``,
``buf_2``, ``dlygate4sd3_1`` and ``antennanp``, 52 ``inv_2`` and 52 each of
``tielo`` and ``tiehi``; the top 78, 78, 78, 39 each and 78, 78, 78.
``make check-revision-final`` finds the eight tie pairs reading 0x01, each
wired tie on one pin of ``u_regs.u_revision``. No sign-off item needed an
entry for the spares: the structure, crossings, equivalence and RTL checks
pass with them as they are.

Mutants, faults and coverage
----------------------------

Partition 28 of 30 and 18 of 20, top 28 of 30 and 19 of 20. The five faults
were caught, three at the partition and two at the top. Coverage is 100% and
97.63% of lines and branches in the partition and 99.46% and 94.44% at the
top. No mutant was drawn inside the spare clusters, which hold kit cells
only.

Own checks
----------

Every own check of ``make signoff`` passed: ``check-xprop``,
``check-stop-restart`` (7.4074 ns: partitions stop 1 and restart 9, clk_tdc
3 and 5, clk_ro 7 and 9; 8.5106 ns: 1 and 9, 3 and 4, 6 and 8; every
``CLK_LAT`` read equal to its exact figure, every gated pulse 50%),
``check-stop-restart-gates`` (stop 7 and restart 9 at 7.4074 ns on both
netlist sets), ``check-scan-shift``, ``check-clocks`` (clk_core insertion
3.096 ns at most, skew 0.319 ns over 11,719 flop clock pins, slow),
``check-flat-timing`` (setup +0.300 ns, hold +0.083 ns functional and +0.063
ns shift, fast), ``check-liberty`` (worst 9.7 ps, ``apb_prdata[28]`` output
delay at the slow corner), ``check-antenna-strict`` (no marker in 31
rules), ``check-utilization`` (52.4% and 53.9% after global placement),
``check-channels`` (26.46 and 29.76 um), ``check-clock-gates`` (515 and 18
gates on ``scan_en``), ``check-pins`` (107 and 274 pins in order),
``check-mutant-proof`` (EQUIVALENT in 14 s), ``check-spares`` (the table
above, at placement and in the final netlists), ``check-revision-final``,
``check-equiv-quad`` (synthesized netlist against the RTL and routed against
synthesized, both EQUIVALENT) and ``check-equiv-top`` (EQUIVALENT).

Readings beside the checks, in the same build after the record run: ``make
report-arrivals`` (FIFO entries 1.219 to 1.266 ns and the Gray pointer 1.195
to 1.198 ns behind the partition's clk_tdc pin at the slow corner, 0.490 to
0.507 and 0.466 to 0.469 ns at the fast one), ``make report-pulses``
(narrowest high phase 3.604 ns, 48.7%, at a partition's EM register behind
its gate, and low phase 3.652 ns, 49.3%, at an overflow counter
synchronizer, at the slow corner; worst pulse-width check slack 3.24 ns; 2
paths launched on a falling edge, none captured on one) and ``make
report-sram-hold SRAM_HOLD_RUN=build/signoff/dpe_top`` (worst hold into the
depth SRAMs +0.122 ns at ``u_depth3`` ``B_ADDR[5]`` and +0.128 ns on a write
data pin, fast, in both modes). The integration notes take the duty-cycle
range from the pulse reading.

The flat timing checks note four tie nets without parasitics that are not
timed, one ``tielo`` output in each partition (instance ``_33720_``): a tie drives a
constant, so no path starts there.

CI
--

CI (``.ci/run`` calling ``make ci``) passed in a fresh clone of ``36f348d``
with an empty HOME in 23 minutes (06:13 to 06:36 UTC), the spare checks of
both placed levels among its steps.

The release commit again
------------------------

A second fresh clone, of the release commit ``ce05936``, ran ``make signoff
SIGNOFF_ARGS=--release`` from an empty build folder at 4 threads (70
minutes, 08:16 to 09:26 UTC, exit 0, with CI running beside it for its first
17 minutes): dpe_quad SIGNOFF PASS with 31 items and dpe_top with 32, the
record item passing 20 of 20 at each level on the committed
runs/signoff.csv, and every own check PASS. ``make check-base`` then passed
on that build against the committed listings (76,010 and 60,238
instances). CI passed again in a fresh clone of ``ce05936`` with an empty
HOME in 17 minutes.

Not checked
-----------

Glitch power is left out of every power figure. No metal fill is drawn. The
spare cells are unused in this release, so no test exercises them beyond
the scan shift through their flops.
