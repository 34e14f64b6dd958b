power-01: where release 1.1's power goes
========================================

In release 1.1 the partition dpe_quad draws 21.69 mW. The top dpe_top_eco,
with its four partitions, draws 108.14 mW. Both figures come from the
sign-off power run on the workload test at the typical corner, in release
1.1's clean-checkout sign-off of commit ``9d9bc50`` (run record signoff-03).
Register clock gating is about to go into the RTL, so this record first
splits those figures by unit, by kind of cell and by register group, and
bounds what gating could save in the registers. The design, the netlists and
the sign-off settings were not changed for it.

Data
----

The script reads one level at a time from the sign-off build of release 1.1
(build folder /var/cache/final2-build, called B below), read only:

=========  ===========================================  =============================
level      power run and activity (in B)                final netlist (in B)
=========  ===========================================  =============================
partition  signoff/dpe_quad/power/instances.tsv,        dpe_quad/final.v
           signoff/dpe_quad/activity/activity.tcl
top        signoff/dpe_top_eco/power/instances.tsv,     eco/dpe_top/final.v
           signoff/dpe_top_eco/activity/activity.tcl
=========  ===========================================  =============================

instances.tsv has one row per leaf instance of the routed netlist, with the
internal, switching and leakage power that the sign-off's power run computed
from the typical Liberty, the extracted parasitics and the activity.
activity.tcl gives the toggle rate and duty of every cell pin and port, as
recorded by the gate-level simulation of the workload (290 us, 34,081
clk_core cycles), and the power run annotated 100% of the pins from it. Note
that the table is keyed by pin (``u_em.s3_d0[0]$_DFF_P_.Q``) and by port, not
by net. A register's clock rate is therefore read from its CLK pin (GATE_N
for a latch), and how often its value changes from its Q pin. clk_core
toggles 2.35e8 times per second, which is 117.5 MHz.

How cells are sorted
--------------------

The kind of a cell follows from its library master. The flip-flops are
sg13g2_sdfrbpq_1 and sg13g2_sdfrbpq_2, the only flop masters in either
netlist. The latches are the top's four sg13g2_dllrq_1 scan lockup latches,
and the clock gates are the six sg13g2_slgcp_1 of u_clkrst. SRAMs are the
RM_* macros, fill and antenna cells form a kind of their own, and everything
else is combinational. The clock tree is found by tracing back from every
clock pin (flop CLK, latch GATE_N, the clock pins of the SRAMs and of the
partition instances) through buffers, inverters, delay cells, clock muxes and
clock gates up to the clock ports. Each buffer, inverter, delay cell and mux
on the way counts as clock tree. These kinds agree with the sign-off's own
grouping (clock, sequential, combinational, macro) to within 0.1 uW on the
partition, with clock tree and clock gates together matching its clock
group. On the top they also agree, except for the scan_clk port buffer
(scan_clk_port6938, 0.011 mW). The trace puts that buffer in the clock tree
because it feeds the four clock muxes, and the sign-off counts it as
combinational.

Many cells are flat-named in both netlists, for example synthesis logic,
repair buffers and every clock-tree buffer. The units are assigned by these
rules:

* A cell with a dot in its name belongs to the unit before the first dot
  (u_em, u_perf). An SRAM or partition instance is a unit of its own.
* Flat-named registers belong to the level's own module: bank_capture in
  dpe_quad and the lockup latches in dpe_top.
* A flat-named clock-tree cell belongs to the unit of the clock pins below
  it. If those pins lie in more than one unit, the cell is (shared).
* Any other flat-named cell takes the unit of its loads when they all lie in
  one unit. Failing that, it takes the unit of its drivers (ports and tie
  cells aside) when they all lie in one. Both rules are repeated until
  nothing changes, and the cells that remain are (shared).

A register's change rate is the number of toggles on its Q pin per clock
cycle, where a cycle is two toggles of its clock pin. The "load" column
tells whether synthesis gave the register a load enable (``$_DFFE_`` in its
name) or whether it loads every cycle (``$_DFF_``). Either way, every
register is clocked in every cycle of its clock in this workload, since the
design has no register clock gating and the clock gates of u_clkrst stay
open.

The gating estimate takes, as the clock part of a register, the median
internal power of the registers with the same cell and clock whose value
changes in fewer than 0.1% of cycles. For sg13g2_sdfrbpq_1 at 117.5 MHz in
the partition this is 5.05 uW. The clock part is capped at the register's own
internal power. Gating removes the clock part in every cycle in which the
register is not clocked, and the estimate uses two enable rates:

* bit gated: each bit is clocked only in the cycles in which its own value
  changes.
* group gated: one gate serves the whole register group, and it is enabled in
  as many cycles as the busiest bit of the group changes.

Neither enable can be lower than the rate assumed, so both columns are upper
bounds of the saving in the registers alone. They do not include the gates,
the enable logic or the clock tree, and they are not sign-off figures. The
single lockup latch without a quiet reference (scan_lockup_0_0) has its whole
internal power counted as clock part.

Partition
---------

The tables below are generated by flow/common/power_report.py with this
command:

.. code-block:: sh

    python3 flow/common/power_report.py \
        --instances $B/signoff/dpe_quad/power/instances.tsv \
        --activity $B/signoff/dpe_quad/activity/activity.tcl \
        --netlist $B/dpe_quad/final.v --expect-mw 21.69 --groups 25

.. Generated by flow/common/power_report.py from /var/cache/final2-build/signoff/dpe_quad/power/instances.tsv, /var/cache/final2-build/signoff/dpe_quad/activity/activity.tcl and /var/cache/final2-build/dpe_quad/final.v.

.. table:: Power of dpe_quad by unit and kind (mW)

   ============  =====  ==========  ==========  ===========  =======  =============  =====  =============  =======  ======  =========
   unit          cells  clock tree  flip-flops  clock gates  latches  combinational   SRAM  fill, antenna  leakage   total  share (%)
   ============  =====  ==========  ==========  ===========  =======  =============  =====  =============  =======  ======  =========
   u_em          19139       3.130       8.885        0.000    0.000          0.194  0.000          0.000    0.003  12.213       56.3
   u_fifo         3690       1.520       3.186        0.000    0.000          0.033  0.000          0.000    0.001   4.740       21.9
   u_hazard       1197       0.147       0.666        0.000    0.000          0.017  0.000          0.000    0.000   0.831        3.8
   u_ctrl          404       0.046       0.346        0.000    0.000          0.008  0.000          0.000    0.000   0.400        1.8
   u_bank0         219       0.000       0.000        0.000    0.000          0.004  0.374          0.000    0.000   0.378        1.7
   u_bank1         217       0.000       0.000        0.000    0.000          0.002  0.375          0.000    0.000   0.378        1.7
   dpe_quad        166       0.040       0.324        0.000    0.000          0.001  0.000          0.000    0.000   0.365        1.7
   u_sweep         290       0.027       0.264        0.000    0.000          0.015  0.000          0.000    0.000   0.307        1.4
   u_offset        213       0.039       0.130        0.000    0.000          0.002  0.013          0.000    0.000   0.185        0.9
   u_core_reset      2       0.000       0.010        0.000    0.000          0.000  0.000          0.000    0.000   0.010        0.0
   (shared)        668       1.858       0.000        0.000    0.000          0.026  0.000          0.000    0.000   1.885        8.7
   total         26205       6.808      13.812        0.000    0.000          0.302  0.763          0.000    0.006  21.691      100.0
   ============  =====  ==========  ==========  ===========  =======  =============  =====  =============  =======  ======  =========

The leaf cells of dpe_quad add up to 21.691 mW (internal 18.162, switching 3.523, leakage 0.006 mW).

.. table:: Clock tree of dpe_quad by clock port (mW)

   ===================  =====  =====  ==========  ==========  =============  ============
   clock ports reached  cells  power  leaf cells  leaf power  shared leaves  shared above
   ===================  =====  =====  ==========  ==========  =============  ============
   clk_core               538  5.323         360       3.307          0.584         1.275
   clk_tdc                152  1.485         123       1.007          0.000         0.000
   ===================  =====  =====  ==========  ==========  =============  ============

.. table:: Registers of dpe_quad by unit and clock, counted by the share of clock cycles in which their value changes (power in mW)

   ============  ===========  =========  =====  ====  =====  ======  =====  ========  ======  =========
   unit          clock (MHz)  registers  never   <1%  1-10%  10-50%  >=50%  mean (%)   power  share (%)
   ============  ===========  =========  =====  ====  =====  ======  =====  ========  ======  =========
   u_em                117.5       1873    575   641    657       0      0      0.86   8.886       64.3
   u_fifo              100.0        874     94   725     55       0      0      0.24   3.052       22.1
   u_hazard            117.5        152     18    11    123       0      0      2.27   0.666        4.8
   u_ctrl              117.5         72     23    43      5       0      1      1.75   0.346        2.5
   dpe_quad            117.5         70      5    31     34       0      0      0.81   0.324        2.3
   u_sweep             117.5         54      0    34     17       3      0      1.66   0.264        1.9
   u_fifo              117.5         33      0    21     12       0      0      0.93   0.135        1.0
   u_offset            117.5         32      0     0     32       0      0      1.39   0.130        0.9
   u_core_reset        117.5          2      0     2      0       0      0      0.00   0.010        0.1
   total                           3162    715  1508    935       3      1      0.80  13.814      100.0
   ============  ===========  =========  =====  ====  =====  ======  =====  ========  ======  =========

.. table:: Register groups of dpe_quad with the most register power (mW, the gated figures are upper bounds of the saving)

   ======================  ====  ===========  ===========  ========  ===============  =====  ==========  =========  ===========
   register group          bits  clock (MHz)         load  mean (%)  busiest bit (%)  power  clock part  bit gated  group gated
   ======================  ====  ===========  ===========  ========  ===============  =====  ==========  =========  ===========
   u_fifo.mem               768        100.0       enable      0.07             0.11  2.631       2.523      2.522        2.520
   u_em.shape               512        117.5       enable      0.00             0.00  2.580       2.577      2.577        2.577
   u_em.pixel               100        117.5  every cycle      1.23             3.23  0.429       0.428      0.423        0.414
   u_hazard.pixel            90        117.5        mixed      1.23             3.23  0.388       0.385      0.381        0.373
   bank_capture              70        117.5  every cycle      0.81             1.29  0.324       0.322      0.320        0.318
   u_em.out_state            64        117.5       enable      0.80             2.30  0.297       0.295      0.293        0.288
   u_em.s10_r_product1       35        117.5  every cycle      0.00             0.00  0.177       0.177      0.177        0.177
   u_em.s7_denominator0      36        117.5  every cycle      0.80             2.02  0.175       0.174      0.172        0.170
   u_em.s10_r_product0       35        117.5  every cycle      0.52             0.86  0.172       0.172      0.171        0.170
   u_em.s9_eta_product0      34        117.5  every cycle      0.56             0.91  0.167       0.166      0.165        0.165
   u_offset.capture          32        117.5  every cycle      1.39             1.61  0.130       0.130      0.128        0.128
   u_fifo.hold0              24        100.0       enable      3.08             4.79  0.107       0.079      0.077        0.076
   u_em.s11_move_product0    22        117.5  every cycle      0.71             0.78  0.106       0.106      0.105        0.105
   u_fifo.hold1              24        100.0       enable      0.00             0.00  0.103       0.079      0.079        0.079
   u_em.s7_x                 20        117.5  every cycle      0.76             1.85  0.097       0.096      0.096        0.095
   u_em.s6_sum               20        117.5  every cycle      0.90             1.81  0.095       0.094      0.094        0.093
   u_em.s5_l1                18        117.5  every cycle      0.00             0.00  0.091       0.091      0.091        0.091
   u_em.s9_l1                18        117.5  every cycle      0.00             0.00  0.091       0.091      0.091        0.091
   u_em.s6_l1                18        117.5  every cycle      0.00             0.00  0.091       0.091      0.091        0.091
   u_em.s8_l1                18        117.5  every cycle      0.00             0.00  0.091       0.091      0.091        0.091
   u_em.s7_l1                18        117.5  every cycle      0.00             0.00  0.091       0.091      0.091        0.091
   u_em.s6_l0                18        117.5  every cycle      0.43             0.76  0.090       0.090      0.089        0.089
   u_em.s9_l0                18        117.5  every cycle      0.43             0.76  0.090       0.090      0.089        0.089
   u_em.s5_l0                18        117.5  every cycle      0.43             0.76  0.090       0.090      0.089        0.089
   u_em.s8_l0                18        117.5  every cycle      0.43             0.76  0.090       0.090      0.089        0.089
   147 other groups        1114                                                       5.022       4.945      4.863        4.828
   ======================  ====  ===========  ===========  ========  ===============  =====  ==========  =========  ===========

.. table:: Upper bound of the register power that clock gating could save in dpe_quad (mW, not a sign-off figure)

   ============  =========  ======  ==========  =========  ===========  ==========
   unit          registers   power  clock part  bit gated  group gated  % of power
   ============  =========  ======  ==========  =========  ===========  ==========
   u_em               1873   8.886       8.844      8.775        8.728        98.2
   u_fifo              907   3.187       3.008      3.000        2.992        93.9
   u_hazard            152   0.666       0.652      0.637        0.628        94.3
   u_ctrl               72   0.346       0.337      0.331        0.330        95.5
   dpe_quad             70   0.324       0.322      0.320        0.318        98.2
   u_sweep              54   0.264       0.258      0.254        0.251        95.2
   u_offset             32   0.130       0.130      0.128        0.128        98.0
   u_core_reset          2   0.010       0.010      0.010        0.010        98.7
   total              3162  13.814      13.562     13.454       13.385        96.9
   ============  =========  ======  ==========  =========  ===========  ==========

Top
---

The top's instances.tsv lists the four partition instances as rows of master
dpe_quad with zero in every column:

.. code-block:: text

    u_quad0	dpe_quad	0.0	0.0	0.0	0.0
    u_quad1	dpe_quad	0.0	0.0	0.0	0.0
    u_quad2	dpe_quad	0.0	0.0	0.0	0.0
    u_quad3	dpe_quad	0.0	0.0	0.0	0.0

The sign-off adds the partitions to the total afterwards, as its report
notes: ``each dpe_quad counts with the 21.69 mW of its own run``. The script
does the same: ``--partition`` sums the partition run's instances.tsv, and
the result goes into the partition column of u_quad0 to u_quad3. It stops
with an error if a partition master has no figure or if a partition row
carries power of its own. The tables below are generated by
flow/common/power_report.py with:

.. code-block:: sh

    python3 flow/common/power_report.py \
        --instances $B/signoff/dpe_top_eco/power/instances.tsv \
        --activity $B/signoff/dpe_top_eco/activity/activity.tcl \
        --netlist $B/eco/dpe_top/final.v \
        --partition dpe_quad=$B/signoff/dpe_quad/power/instances.tsv \
        --expect-mw 108.14 --groups 25

.. Generated by flow/common/power_report.py from /var/cache/final2-build/signoff/dpe_top_eco/power/instances.tsv, /var/cache/final2-build/signoff/dpe_top_eco/activity/activity.tcl and /var/cache/final2-build/eco/dpe_top/final.v.

.. table:: Power of dpe_top by unit and kind (mW)

   ==========  =====  ==========  ==========  ===========  =======  =============  =====  =============  =========  =======  =======  =========
   unit        cells  clock tree  flip-flops  clock gates  latches  combinational   SRAM  fill, antenna  partition  leakage    total  share (%)
   ==========  =====  ==========  ==========  ===========  =======  =============  =====  =============  =========  =======  =======  =========
   u_quad3        42       0.230       0.000        0.000    0.000          0.002  0.000          0.000     21.691    0.000   21.923       20.3
   u_quad0        17       0.129       0.000        0.000    0.000          0.000  0.000          0.000     21.691    0.000   21.821       20.2
   u_quad1         7       0.098       0.000        0.000    0.000          0.000  0.000          0.000     21.691    0.000   21.789       20.1
   u_quad2        10       0.085       0.000        0.000    0.000          0.000  0.000          0.000     21.691    0.000   21.776       20.1
   u_perf       5155       1.438       4.998        0.000    0.000          0.242  0.000          0.000      0.000    0.001    6.679        6.2
   u_ovf        1697       0.650       2.166        0.000    0.000          0.000  0.000          0.000      0.000    0.001    2.816        2.6
   u_depth_wr    831       0.697       1.799        0.000    0.000          0.034  0.000          0.000      0.000    0.000    2.530        2.3
   u_seq        1283       0.107       1.644        0.000    0.000          0.004  0.000          0.000      0.000    0.000    1.755        1.6
   u_hdr_fifo    760       0.100       1.014        0.000    0.000          0.000  0.000          0.000      0.000    0.000    1.115        1.0
   u_regs       1761       0.101       0.707        0.000    0.000          0.026  0.000          0.000      0.000    0.000    0.835        0.8
   u_readout    1198       0.236       0.426        0.000    0.000          0.021  0.000          0.000      0.000    0.000    0.683        0.6
   u_clkrst       93       0.050       0.117        0.040    0.000          0.003  0.000          0.000      0.000    0.000    0.210        0.2
   u_depth3      457       0.009       0.000        0.000    0.000          0.035  0.148          0.000      0.000    0.000    0.193        0.2
   u_depth2      440       0.008       0.000        0.000    0.000          0.033  0.148          0.000      0.000    0.000    0.190        0.2
   u_depth1      420       0.008       0.000        0.000    0.000          0.028  0.149          0.000      0.000    0.000    0.185        0.2
   u_depth0      419       0.009       0.000        0.000    0.000          0.025  0.149          0.000      0.000    0.000    0.183        0.2
   dpe_top         8       0.004       0.000        0.000    0.014          0.000  0.000          0.000      0.000    0.000    0.019        0.0
   (shared)      912       3.422       0.000        0.000    0.000          0.018  0.000          0.000      0.000    0.000    3.440        3.2
   total       15510       7.382      12.871        0.040    0.014          0.472  0.594          0.000     86.764    0.005  108.141      100.0
   ==========  =====  ==========  ==========  ===========  =======  =============  =====  =============  =========  =======  =======  =========

The leaf cells of dpe_top add up to 21.377 mW (internal 17.306, switching 4.066, leakage 0.005 mW), and with the 4 partition instances at the power of their own run (dpe_quad 21.691 mW) the level adds up to 108.141 mW.

.. table:: Clock tree of dpe_top by clock port (mW)

   ===================  =====  =====  ==========  ==========  =============  ============
   clock ports reached  cells  power  leaf cells  leaf power  shared leaves  shared above
   ===================  =====  =====  ==========  ==========  =============  ============
   clk_core, scan_clk     466  5.562         361       3.559          1.228         1.332
   clk_tdc, scan_clk       99  0.946          34       0.310          0.026         0.323
   clk_ro, scan_clk        66  0.525          38       0.266          0.041         0.192
   pclk, scan_clk          23  0.157          11       0.063          0.006         0.082
   clk_core                 3  0.085           0       0.000          0.000         0.085
   clk_ro                   3  0.045           0       0.000          0.000         0.045
   pclk                     3  0.036           0       0.000          0.000         0.036
   clk_tdc                  1  0.016           0       0.000          0.000         0.016
   scan_clk                 1  0.011           0       0.000          0.000         0.011
   ===================  =====  =====  ==========  ==========  =============  ============

.. table:: Registers of dpe_top by unit and clock, counted by the share of clock cycles in which their value changes (power in mW)

   ==========  ===========  =========  =====  ===  =====  ======  =====  ========  ======  =========
   unit        clock (MHz)  registers  never  <1%  1-10%  10-50%  >=50%  mean (%)   power  share (%)
   ==========  ===========  =========  =====  ===  =====  ======  =====  ========  ======  =========
   u_perf            117.5       1018    483  388    111      34      2      1.42   4.798       37.2
   u_depth_wr        117.5        336      0  180     24     132      0      5.14   1.800       14.0
   u_seq             117.5        351    195  140     16       0      0      0.10   1.644       12.8
   u_ovf             117.5        320    320    0      0       0      0      0.00   1.615       12.5
   u_hdr_fifo        117.5        200    189   11      0       0      0      0.00   0.998        7.7
   u_regs            117.5        114     48   56     10       0      0      0.39   0.557        4.3
   u_ovf             100.0        128    128    0      0       0      0      0.00   0.551        4.3
   u_readout          62.5        159     98   24     34       3      0      0.85   0.426        3.3
   u_regs             50.0         74     27    8     33       6      0      2.84   0.150        1.2
   u_perf            100.0         26     16    2      0       6      2      9.03   0.120        0.9
   u_perf             62.5         26     16    2      0       6      2     14.46   0.080        0.6
   u_clkrst          117.5         14      8    6      0       0      0      0.00   0.071        0.6
   u_clkrst          100.0          5      3    2      0       0      0      0.00   0.023        0.2
   u_hdr_fifo         62.5          8      0    8      0       0      0      0.01   0.017        0.1
   u_clkrst           62.5          5      3    2      0       0      0      0.00   0.014        0.1
   dpe_top           117.5          2      2    0      0       0      0      0.00   0.010        0.1
   u_clkrst           50.0          4      0    4      0       0      0      0.01   0.009        0.1
   dpe_top            62.5          1      0    1      0       0      0      0.04   0.002        0.0
   dpe_top            50.0          1      0    0      1       0      0      3.06   0.002        0.0
   total                         2792   1536  834    229     187      6      1.51  12.887      100.0
   ==========  ===========  =========  =====  ===  =====  ======  =====  ========  ======  =========

.. table:: Register groups of dpe_top with the most register power (mW, the gated figures are upper bounds of the saving)

   =========================  ====  ===========  ===========  ========  ===============  =====  ==========  =========  ===========
   register group             bits  clock (MHz)         load  mean (%)  busiest bit (%)  power  clock part  bit gated  group gated
   =========================  ====  ===========  ===========  ========  ===============  =====  ==========  =========  ===========
   u_perf.pop_time             256        117.5       enable      0.18             0.41  1.022       1.020      1.018        1.015
   u_hdr_fifo.entry            192        117.5       enable      0.00             0.00  0.967       0.966      0.966        0.966
   u_depth_wr.sram_mask        128        117.5  every cycle     12.02            12.02  0.746       0.646      0.568        0.568
   u_depth_wr.sram_data        128        117.5  every cycle      0.34             0.58  0.658       0.646      0.644        0.642
   u_perf.since_first           96        117.5       enable      4.08            49.09  0.489       0.466      0.446        0.237
   u_perf.quad_latency          96        117.5       enable      0.00             0.00  0.483       0.483      0.483        0.483
   u_seq.hdr_data               96        117.5       enable      0.00             0.01  0.482       0.482      0.482        0.482
   u_perf.pops                  96        117.5       enable      0.37             4.48  0.463       0.462      0.460        0.441
   u_perf.span                  96        117.5       enable      0.37             3.93  0.460       0.459      0.457        0.441
   u_ovf.u_sync_count.stage1    64        117.5  every cycle      0.00             0.00  0.323       0.323      0.323        0.323
   u_ovf.u_sync_count.stage2    64        117.5  every cycle      0.00             0.00  0.323       0.323      0.323        0.323
   u_ovf.total                  64        117.5  every cycle      0.00             0.00  0.323       0.323      0.323        0.323
   u_ovf.last                   64        117.5       enable      0.00             0.00  0.323       0.323      0.323        0.323
   u_perf.discards              64        117.5       enable      0.00             0.00  0.323       0.323      0.323        0.323
   u_ovf.delta                  64        117.5       enable      0.00             0.00  0.323       0.323      0.323        0.323
   u_ovf.count_gray             64        100.0  every cycle      0.00             0.00  0.275       0.275      0.275        0.275
   u_ovf.count                  64        100.0       enable      0.00             0.00  0.275       0.275      0.275        0.275
   u_readout.entry              99         62.5       enable      0.42             2.13  0.269       0.267      0.266        0.261
   u_perf.gate_count            48        117.5       enable      2.00            12.01  0.240       0.234      0.230        0.206
   u_depth_wr.result_index      40        117.5       enable      2.40            12.02  0.200       0.195      0.191        0.172
   u_depth_wr.sram_addr         36        117.5  every cycle      1.33             6.01  0.177       0.175      0.173        0.165
   u_regs.read_data             32        117.5       enable      0.17             1.17  0.155       0.154      0.154        0.152
   u_seq.kept_mark              24        117.5       enable      0.00             0.00  0.121       0.121      0.121        0.121
   u_seq.start_mark             24        117.5       enable      0.00             0.01  0.104       0.104      0.104        0.104
   u_seq.end_mark               24        117.5       enable      0.00             0.01  0.102       0.102      0.102        0.102
   181 other groups            769                                                       3.260       3.174      3.102        2.972
   =========================  ====  ===========  ===========  ========  ===============  =====  ==========  =========  ===========

.. table:: Upper bound of the register power that clock gating could save in dpe_top (mW, not a sign-off figure)

   ==========  =========  ======  ==========  =========  ===========  ==========
   unit        registers   power  clock part  bit gated  group gated  % of power
   ==========  =========  ======  ==========  =========  ===========  ==========
   u_perf           1070   4.999       4.893      4.803        4.419        88.4
   u_ovf             448   2.166       2.164      2.164        2.164        99.9
   u_depth_wr        336   1.800       1.681      1.594        1.565        87.0
   u_seq             351   1.644       1.641      1.640        1.637        99.5
   u_hdr_fifo        208   1.014       1.013      1.013        1.013        99.9
   u_regs            188   0.707       0.700      0.694        0.688        97.4
   u_readout         159   0.426       0.420      0.417        0.401        94.2
   u_clkrst           28   0.117       0.114      0.114        0.114        97.9
   dpe_top             4   0.014       0.014      0.014        0.014        99.2
   total            2792  12.887      12.641     12.452       12.017        93.2
   ==========  =========  ======  ==========  =========  ===========  ==========

What the tables show
--------------------

Almost all of the power goes to registers and the clock tree. In the
partition, the registers draw 13.81 mW and the clock tree 6.81 mW, which is
95% of 21.69 mW. Combinational logic takes 0.30 mW and the three SRAMs
0.76 mW. Of the 21.38 mW drawn by the top's own cells, 12.89 mW goes to
registers and 7.42 mW to the clock tree and clock gates. Over the chip, that
is 4 x 20.62 + 20.31 = 102.8 mW of the 108.14 mW.

The registers are clocked in every cycle, but their values seldom change. In
the partition, a register changes in 0.80% of its cycles on average. 715 of
the 3,162 registers never change during the workload, and only 4 change in
more than 10% of cycles. On the top the mean is 1.51%, and 1,536 of 2,792
registers never change. A quiet register therefore draws nearly as much as a
busy one, and 13.56 of the partition's 13.81 mW of register power is clock
part.

In the partition, u_em (8.89 mW in 1,873 registers) and u_fifo (3.19 mW in
907) hold 87% of the register power. Two groups with a load enable account
for 5.21 mW between them:

* u_fifo.mem has 768 bits on clk_tdc, and its busiest bit changes in 0.11% of
  cycles.
* u_em.shape has 512 bits and changes only when it is configured.

The pipeline registers of u_em (s3_* to s12_*) load every cycle and have no
enable. They make up 91 groups with 1,176 bits and 5.48 mW. Their values
change in at most 2.8% of cycles. The stage valid bits (u_em.valid) change in
8.9% of cycles, so they are high in about 4.4% of them. The groups s5_l1 to
s9_l1 and s10_r_product1 never change in the workload. Other registers that change in about 1% of
cycles are u_em.pixel and u_hazard.pixel (0.82 mW together, 180 of their 190
bits without an enable) and bank_capture (0.32 mW). bank_capture captures the
SRAM output in every cycle by design, since reads come only in A cycles.

On the top, u_perf (5.00 mW in 1,070 registers), u_ovf (2.17 mW), u_depth_wr
(1.80 mW), u_seq (1.64 mW) and u_hdr_fifo (1.01 mW) hold 90% of the register
power. None of u_ovf's 448 registers changes in the workload, and 256 of them
load every cycle (total, count_gray and both u_sync_count stages).
The bits of u_hdr_fifo.entry (192) and u_seq.hdr_data (96) change 3 and 4
times in the whole run, and u_perf.quad_latency and u_perf.discards never
change. u_perf.pop_time (256 bits, 1.02 mW) changes in 0.18% of cycles.
u_depth_wr.sram_mask and u_depth_wr.sram_data load every cycle. The 128 mask
bits change together in 12.0% of cycles, while the data bits change in at
most 0.58%.

The partition's clock tree draws 6.81 mW. 4.31 mW of it goes to the 483 leaf
buffers that drive clock pins directly. The 1.86 mW that stays (shared) is
the upper clk_core tree (1.28 mW) plus 0.58 mW of leaves that clock registers
of more than one unit. The clk_tdc tree serves u_fifo alone. On the top,
3.42 mW of the 7.38 mW clock tree is (shared): 1.30 mW in leaves and 2.12 mW
above them. The 0.54 mW beside u_quad0 to u_quad3 is the part of the top's
own tree that leads only to one partition's clock pins, below the u_clkrst
gates. Outside the clock tree, only 0.026 mW (partition) and 0.018 mW (top)
of logic is left unattributed.

The upper bound on the register power that gating could save, with one gate
per group, is 13.39 mW in the partition (96.9% of its register power) and
12.02 mW in the top's own registers (93.2%). Over the chip that is at most
4 x 13.39 + 12.02 = 65.6 mW of 108.14 mW. A real enable runs at least at the
rate of its load condition, such as u_em.valid for the pipeline, so these
columns rank the register groups rather than promise a figure.

Points to note
--------------

* The partition's run reads the activity of u_quad0 in the common workload
  (its simulation log names ``dpe_tb.dut.u_quad0.signoff_place``), and the
  top counts all four partitions at that figure. The workload gives every
  quadrant the same 60 pops per frame, so the figure holds here, but a
  quadrant that worked harder would not show.
* The enables of u_clkrst's six clock gates stay at 1 for the whole workload
  (no toggle, duty 1), so no clock is stopped in this run. The gates draw
  0.040 mW.
* scan_clk runs at 25 MHz during the functional workload and reaches the
  second input of the four clock muxes. Its port buffer draws 0.011 mW.
* The sign-off's activity comes from a simulation without cell delays, so
  glitch power is missing from every figure, and the change rates count only
  the value at each clock edge. Only the typical corner and the one workload
  were read.

Gating plan
-----------

The tables point at three groups in the partition: the EM pipeline registers
``s3_*`` to ``s12_*`` and the pixel carry (1,176 bits, 5.48 mW, loaded every
cycle while the stage valids are high in about 4.4% of cycles), the shape
table ``u_em.shape`` (512 bits, 2.58 mW, written only by configuration) and
the FIFO memory ``u_fifo.mem`` (768 bits, 2.63 mW, written once per event).
The pipeline registers get the load condition that the function already
implies, the valid of the stage that writes them, and synthesis infers a
latch-based gate (``sg13g2_slgcp_1``) on every enable of four bits or more.
At the top, the largest groups are ``u_perf.pop_time``, ``u_hdr_fifo.entry``,
the depth writer's SRAM staging registers and the sequencer's and register
file's enabled registers. The plan and its review are in the design document
"Register clock gating", and run record gate-01 lists every change.

A gate and the sub-tree behind it add to a clock's insertion delay, which the
specification bounds. What release 1.1 leaves of each bound at the slow corner
(``make check-clocks``, run record signoff-03):

========  ==========  ===============  ===========
clock     limit       release 1.1      left
========  ==========  ===============  ===========
clk_core  5.1 ns      4.466 ns         0.634 ns
clk_tdc   4.6 ns      2.921 ns         1.679 ns
clk_ro    3.5 ns      3.317 ns         0.183 ns
========  ==========  ===============  ===========

One ``sg13g2_slgcp_1`` with its leaf buffers costs about 0.26 ns at the slow
corner, more than clk_ro has left, so no clk_ro register is gated.

Estimate after the clock tree
-----------------------------

A synthesized netlist has ideal clocks and leaves out the clock tree, which
takes 6.81 mW of the partition's 21.69 mW. The estimate is therefore made on
the database after the clock-tree stage (7_cts), with wires estimated from
placement, at the typical corner, and with the activity of a gate-level run of
the workload on that stage's own netlist (the sign-off's activity step run on
the 7_cts DEF). flow/common/power_estimate.tcl computes it with the power
analysis of OpenROAD, as the sign-off does, since the layout tool's own power
report gave release 1.1's flops half the sign-off's figure.

Run on release 1.1's final partition with its sign-off activity, the method
gives 22.2 mW against the sign-off's 21.69 mW, so it reads about 2% high.

=======================================  ===========  =========  ==========  =======
partition database                       registers    clock      rest        total
=======================================  ===========  =========  ==========  =======
release 1.1, final (method check)        13.8 mW      7.26 mW    1.09 mW     22.2 mW
gated RTL, 7_cts (481 gates, 2,234 bits) 4.03 mW      5.73 mW    1.08 mW     10.8 mW
=======================================  ===========  =========  ==========  =======

The estimate puts the partition at 10.8 mW, under the release's target of
15.0 mW, which went into the partition's sign-off configuration as its power
goal. The sign-off of release 1.2 gave 9.79 mW (run record signoff-04).
