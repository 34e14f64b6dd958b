exceptions-01: timing exceptions of both levels
===============================================

``dpe_quad`` and ``dpe_top`` are each timed in a functional and a shift mode.
In every mode the crossings between clocks and the raw resets are bounded by a
``set_max_delay`` with a ``set_false_path -hold`` on the same paths, and the
test controls ``scan_en`` and ``test_mode`` are held by case analysis. In the
functional mode the case analysis is set only when ``SIGNOFF_MODE`` exists, so
the flow times with the test controls free and bounds them instead. This
record lists every exception of the four SDCs with the endpoints that it
covers, reconciles the counts with the sign-off's ``excepted_endpoints``,
checks that no bound of a crossing or a reset covers a path inside one clock,
and compares the flow's last timing under both readings of the SDC with the
sign-off's own figures.

What was read
-------------

==================  ==========================================================
item                source
==================  ==========================================================
routed partition    final.odb and 12_fill.spef of the clean build of commit
                    ``d5b2114`` (/var/cache/dpe-clean/dpe_quad)
routed top          final.odb and 12_final.spef of the same build, with the
                    partition as a black box
partition views     dpe_quad_slow.lib and dpe_quad_fast.lib of the same build,
                    which the top's flow and sign-off read
cells and SRAMs     slow 1.08 V 125 C; fast 1.32 V -40 C, SRAMs at -55 C
constraints         the four SDCs, unchanged since ``d5b2114``
sign-off run        /var/cache/dpe-clean/signoff/dpe_quad and dpe_top, both
                    SIGNOFF PASS: report.json, and audit.tsv and the setup and
                    hold reports under timing/MODE/CORNER/
flow figures        reports/12_fill.summary and reports/12_final.summary of
                    the same build
==================  ==========================================================

The build folder of this checkout started as a copy of that build, but its
partition views and then its top were rebuilt during this work after the later
change to the timing views, so the sessions read the clean build's files. The
tables below come from build/exceptions-work/exceptions.rst, written by:

.. code-block:: text

    make report-exceptions PHYS_QUAD=/var/cache/dpe-clean/dpe_quad \
        PHYS_TOP=/var/cache/dpe-clean/dpe_top EXCEPTIONS_SIGNOFF=/var/cache/dpe-clean/signoff
    make report-exceptions-case (same variables)

How the figures are taken
-------------------------

Each level, mode and reading of the SDC is one session of the layout tool,
eight in all, with 4 threads. A session reads the views of both corners and
the routed database, then the SDC with the trees marked as built, propagates
the clocks and reads the SPEF for each corner, as the flow's last stage does.
For the sign-off reading it first sets ``SIGNOFF_MODE`` to the mode. Every
exception is recorded with its SDC line, and the path exceptions are held
back. The delay bounds go in first, because they cut no path. For each path
exception the session then lists the endpoints that have a setup or hold path
matching its ``-from`` and ``-to``, and examines up to 16 distinct paths to each
endpoint for their launching and capturing clocks and their start. Each case
analysis is lifted and set again in the SDC's order, to count what it takes
out of timing. The other exceptions then go in, and the timed endpoints and the
worst slack of each path group are taken. A plain reading of each SDC gave the
same slacks to the picosecond, and the flow reading reproduces the flow's own
summary figures at both levels, which the report script checks.

None of the four SDCs has a ``set_multicycle_path``, ``set_clock_groups`` or
``set_disable_timing``.

Exceptions of the partition
---------------------------

Each pair of lines is a ``set_max_delay`` and a ``set_false_path -hold`` over
the same paths, and each of the two covers the endpoints given. The bounds are
8.5106 ns with ``-ignore_clock_latency`` in the functional mode and 10 ns in
the shift mode.

=====  ======  =========================  ==========  ==========  =====================================================
mode   lines   exception                  sign-off    flow SDC    endpoints
                                          SDC
=====  ======  =========================  ==========  ==========  =====================================================
func   31      case ``scan_en`` = 0       3,162       (not set)   the scan enable pins, which are no longer timed
                                          untimed
func   32      case ``test_mode`` = 0     0 untimed   (not set)   cuts the reset bypass, so the reset bound covers 9
                                                                  endpoints instead of 768
func   65, 66  clk_tdc to clk_core        32          32          7 synchronizer first stages (``u_fifo.u_wr_sync``,
                                                                  ``u_running_sync``); 25 FIFO words read into
                                                                  ``u_hazard`` (``time_s1``, ``pixel``, ``head_clear``)
func   67, 68  clk_core to clk_tdc        12          915         7 synchronizer first stages (``u_fifo.u_rd_sync``,
                                                                  ``u_flushed_sync``); 5 reset pins of clk_tdc flops
                                                                  reached from the raw resets
func   75, 76  from ``rst_core_n``,       9           768         reset pins of ``u_core_reset`` and
               ``rst_tdc_n``                                      ``u_fifo.u_write_reset`` (4), of ``u_flushed_sync``
                                                                  and ``write_ready`` (3); 2 bypass mux inputs held off
                                                                  by ``test_mode``; with the flow SDC every reset pin
                                                                  (767) and 1 synchronizer input
func   85, 86  from ``scan_en``,          (not set)   3,923       3,162 scan enable pins, 760 reset pins behind the
               ``test_mode``                                      bypass, 1 synchronizer input
shift  26, 27  case ``scan_en``,          3,162       3,162       the scan enable pins, no longer timed
               ``test_mode`` = 1          untimed     untimed
shift  51, 52  from ``rst_core_n``,       768         768         every asynchronous reset pin (767, 4 of them in the
               ``rst_tdc_n``                                      synchronizers) and ``u_running_sync``'s first stage
=====  ======  =========================  ==========  ==========  =====================================================

The written reasons are those of the SDC's sections. The crossings carry Gray
pointers, FIFO words held behind them and synchronized flags, and are bounded
to one clk_core period so that the Gray bits arrive within one edge of each
other, with no hold check between unrelated clocks. The raw resets are
released through synchronizers inside, so each gets one clk_core period and no
hold check. Sign-off holds the test controls low in the functional mode. The
flow leaves them free so that the shift paths get hold repair and ``scan_en``
gets a buffer tree, and bounds them like the resets, with no hold check
because they are static in every mode. In the shift mode both are held high,
which bypasses the reset synchronizers, so the raw resets reach every flop and
are bounded to a quarter of the shift period.

Exceptions of the top
---------------------

==========  ========  ===========================  =========  ==========  =====================================================
mode        lines     exception                    sign-off   flow SDC    endpoints
                                                   SDC
==========  ========  ===========================  =========  ==========  =====================================================
func        44        case ``scan_en`` = 0         0 untimed  (not set)   holds 2,562 scan enable inputs at 0, none of them
                                                                          timed before, as ``scan_en`` has no input delay
func        45        case ``test_mode`` = 0       0 untimed  (not set)   cuts the reset bypass, so the reset bound covers 37
                                                                          endpoints instead of 2,452
func        107, 108  clk_tdc to clk_core          98         98          90 synchronizer first stages (``u_ovf.u_sync_count``
                                                                          64, ``u_seq.u_sync_wr`` 24, 2 flags); 8 latency bits
                                                                          of ``u_perf.u_meter_tdc``
func        109, 110  clk_core to clk_tdc          1          1           ``u_clkrst.u_sync_tdc_stop`` first stage
func        116, 117  clk_ro to clk_core           14         14          5 synchronizer first stages; 8 latency bits of
                                                                          ``u_perf.u_meter_ro``; 1 scan data pin
func        118, 119  clk_core to clk_ro           36         36          3 synchronizer first stages; 32 header words of
                                                                          ``u_readout``; 1 scan data pin
func        124, 125  pclk to clk_core             110        110         ``u_regs.u_sync_request`` first stage; 108 request
                                                                          and register bits of ``u_regs``; 1 scan data pin
func        126, 127  clk_core to pclk             34         34          ``u_regs.u_sync_ack`` first stage; 32 bits of
                                                                          ``u_regs.apb_prdata``; 1 scan data pin
func        134, 135  from the four reset ports    37         2,452       reset pins of the seven synchronizers of
                                                                          ``u_clkrst`` (14); the partitions' ``rst_core_n`` and
                                                                          ``rst_tdc_n`` (8); 8 antenna diodes; 7 bypass gate
                                                                          inputs held off by ``test_mode``; with the flow SDC
                                                                          also 2,352 reset pins behind the bypass and 70 bits
                                                                          of ``u_regs``
func        144, 145  from ``scan_en``,            (not set)  5,010       2,564 scan enable pins, 2,352 reset pins behind the
                      ``test_mode``                                       bypass, 70 bits of ``u_regs``, 8 partition pins,
                                                                          16 antenna diodes
func        146       false path from ``scan_en``  (not set)  0           matches no path
                      and ``test_mode`` to every
                      output
func        147       false path from the reset    (not set)  0           matches no path
                      ports to every output
shift       20, 21    case ``scan_en``,            0 untimed  0 untimed   holds 2,566 register inputs
                      ``test_mode`` = 1
shift       46, 47    from the four reset ports    2,452      2,452       2,352 asynchronous reset pins, 14 in the
                                                                          synchronizers, 70 bits of ``u_regs``, 8 partition
                                                                          pins, 8 antenna diodes
==========  ========  ===========================  =========  ==========  =====================================================

The functional bounds are 8.5106 ns, the crossings with
``-ignore_clock_latency``, and the shift bound is 10 ns. The reasons written
in the SDC are alike: Gray pointers and counters, a stop bit, a header FIFO
with its words behind the pointer, toggles and levels through synchronizers,
and a four-phase APB handshake whose address and data are held until the
acknowledge. Every reset port is released through a two-stage synchronizer,
here or in the partitions. A scan data pin appears where a chain passes from
one clock to another, and an antenna diode where it hangs on a reset net. The
70 bits of ``u_regs`` are reached from the reset ports through their own
reset logic once the bypass is open.

What the sign-off counts
------------------------

The sign-off's audit (the ``covers`` rows of audit.tsv, first corner of each
mode) counts, for every path exception, the endpoints with a setup or hold
path that matches it, with the delay bounds in and the other exceptions held
back. report.json adds these counts over the exceptions and the modes. The
count of this reading equals the audit's for all 8 path exceptions of the
partition and all 16 of the top.

==============================================  ==========  ==========
figure                                          dpe_quad    dpe_top
==============================================  ==========  ==========
exceptions (sign-off), case analysis included   12          20
excepted_endpoints (sign-off)                   1,642       5,564
same, summed here over exceptions and modes     1,642       5,564
distinct endpoints, each mode apart             816         2,782
distinct endpoints in either mode               808         2,720
timed_endpoints (sign-off and here)             14,680      16,369
share under an exception                        5.6%        17.0%
==============================================  ==========  ==========

The figure counts every endpoint twice, because each bound is a
``set_max_delay`` and a ``set_false_path -hold`` over the same paths. It also
counts a pin once in each mode that excepts it, and case analysis adds nothing
to it. ``timed_endpoints`` counts each endpoint once in each mode, so the
share under an exception is 816 of 14,680 and 2,782 of 16,369, about half of
what the two figures suggest (1,642 of 14,680 is 11.2%, 5,564 of 16,369 is
34.0%). Most of it is the shift mode, where the raw resets reach every
asynchronous reset pin: 768 and 2,452 endpoints. The functional mode excepts
48 endpoints of the partition and 330 of the top.

Same-clock paths under the bounds
---------------------------------

For every ``set_max_delay`` and ``set_false_path`` whose ``-from`` names
clocks or reset ports, each path examined either crosses clocks or starts at
a reset port. None needed the allowance for a start at a reset synchronizer.
The session judges this item and fails on any other path.

==========  =====  =========  ======  ======  ========  ==========  =======
level       mode   SDC        bounds  paths   crossing  from reset  neither
==========  =====  =========  ======  ======  ========  ==========  =======
dpe_quad    func   flow       6       8,752   5,812     2,940       0
dpe_quad    func   sign-off   6       1,750   1,736     14          0
dpe_quad    shift  either     2       3,212   0         3,212       0
dpe_top     func   flow       15      14,814  8,276     6,538       0
dpe_top     func   sign-off   14      8,390   8,276     114         0
dpe_top     shift  either     2       6,522   0         6,522       0
==========  =====  =========  ======  ======  ========  ==========  =======

Paths are counted once for each exception. No same-clock functional path is
covered by a crossing or reset bound, in either reading, at either level.

The only paths inside one clock, or without a launching clock, under any bound
are those of the flow's own bound on the test controls (partition lines 85 and
86, top lines 144 and 145), which sign-off never reads. In the partition,
6,040 of its 7,846 paths run from clk_core to clk_core (4,576 from
``scan_en``, 1,464 from ``test_mode``) and the other 1,806 end on clk_tdc.
At the top all 5,190 are unclocked, because the ports have no input delay
there.

In the flow's reading, the partition's crossing bound from clk_core to clk_tdc
covers 915 endpoints instead of 12. The extra 903 (874 scan enable pins and 29
reset pins of clk_tdc flops) are reached only from ``scan_en``, ``test_mode``
and the raw resets, whose input delay is on clk_core. They pass the rule
because the clocks differ, but they are static controls and resets, and not
crossings.

The top's two flow-only false paths to every output (lines 146 and 147) match
no path on the routed top, because none of the six ports reaches an output
without passing a flop. Their written reason, paths through the reset bypass
to the APB outputs, does not hold on this netlist. The sign-off never reads
these lines, so its check that every exception matches a path does not see
them. The session notes them:

.. code-block:: text

    NOTE func flow dpe_top_func.sdc:146: set_false_path -from scan_en test_mode -to 106 objects matches no path
    NOTE func flow dpe_top_func.sdc:147: set_false_path -from rst_core_n rst_tdc_n rst_ro_n presetn -to 106 objects matches no path

Flow and sign-off readings
--------------------------

Worst slack in ns of each clock's path group, and of all paths (worst), at
the slow and fast corners. The flow and sign-off SDC columns are this
reading of the flow's routed database and SPEF. The sign-off run column gives
the group's first path in the sign-off's setup and hold reports, and on the
worst rows the figure from report.json.

========  =====  ======  ========  ======  ========  ======  ======  ========  ======
level     mode   corner  clock     setup   setup     setup   hold    hold      hold
                                   flow    sign-off  run     flow    sign-off  run
                                   SDC     SDC               SDC     SDC
========  =====  ======  ========  ======  ========  ======  ======  ========  ======
dpe_quad  func   slow    clk_core  1.039   0.615     0.919   0.237   0.237     0.272
dpe_quad  func   slow    clk_tdc   1.859   1.859     1.884   0.358   0.358     0.383
dpe_quad  func   slow    worst     1.039   0.615     0.919   0.237   0.237     0.272
dpe_quad  func   fast    clk_core  3.068   3.068     3.097   0.097   0.097     0.086
dpe_quad  func   fast    clk_tdc   3.519   3.519     3.560   0.110   0.110     0.102
dpe_quad  func   fast    worst     3.068   3.068     3.097   0.097   0.097     0.086
dpe_quad  shift  slow    scan_clk  16.581  16.581    16.032  0.237   0.237     0.194
dpe_quad  shift  slow    worst     5.799   5.799     5.700   0.237   0.237     0.194
dpe_quad  shift  fast    scan_clk  17.887  17.887    17.707  0.097   0.097     0.054
dpe_quad  shift  fast    worst     8.275   8.275     8.316   0.097   0.097     0.054
dpe_top   func   slow    clk_core  1.191   1.194     1.117   0.118   0.118     0.141
dpe_top   func   slow    clk_ro    3.379   3.382     3.316   0.353   0.353     0.365
dpe_top   func   slow    clk_tdc   0.859   0.862     0.736   0.461   0.461     0.464
dpe_top   func   slow    pclk      8.175   8.178     8.126   0.461   0.461     0.465
dpe_top   func   slow    worst     0.859   0.862     0.736   0.118   0.118     0.141
dpe_top   func   fast    clk_core  2.816   2.820     2.808   0.063   0.063     0.061
dpe_top   func   fast    clk_ro    6.700   6.703     6.747   0.111   0.111     0.092
dpe_top   func   fast    clk_tdc   3.071   3.074     3.053   0.161   0.161     0.160
dpe_top   func   fast    pclk      8.400   9.268     9.276   0.160   0.160     0.152
dpe_top   func   fast    worst     2.816   2.820     2.808   0.063   0.063     0.061
dpe_top   shift  slow    scan_clk  6.293   6.293     6.240   0.118   0.118     0.141
dpe_top   shift  slow    worst     6.293   6.293     6.240   0.118   0.118     0.141
dpe_top   shift  fast    scan_clk  7.886   7.886     7.958   0.063   0.063     0.061
dpe_top   shift  fast    worst     7.886   7.886     7.958   0.063   0.063     0.061
========  =====  ======  ========  ======  ========  ======  ======  ========  ======

The shift SDCs do not look at ``SIGNOFF_MODE``, so both readings are the same
there. The worst setup of the partition's shift mode is a raw reset into a
recovery check, which the layout tool puts in the asynchronous group and the
sign-off in the path delay group. Apart from the case analysis, the sign-off
run differs from this reading in its parasitics, extracted afresh for each
corner with the maximum RC at the slow corner and the minimum at the fast one,
and in taking one session for each corner.

The case analysis moves three figures. At the top, ``test_mode`` at 0 removes
the fast pclk path from ``rst_core_n`` through the reset bypass into
``u_regs.request_addr`` (8.400 ns), and the other setup figures move by 3 to
4 ps. In the partition, clk_core setup at the slow corner drops from 1.039 ns
to 0.615 ns, on the ``u_em`` multiplier path from ``u_em.s9_l1[2]`` to
``u_em.s10_r_product1[34]``. The layout tool's timer times the inputs of a
gate that carry one signal as switching together, and once ``scan_en`` is
held at 0 it does so at a three-input NAND on this path (0.191 ns instead of
0.146 ns). With that model turned off through the hook in tools/ the figure
reads 1.039 ns again, and nothing else in the tables changes. OpenROAD's
timer, which the sign-off uses, reads this path at 1.308 ns without and
1.309 ns with the case analysis on the same DEF and SPEF, and the sign-off run has it
outside its worst five. The flow times without the case analysis, so its
repair never saw the path. The slack stays positive either way.

Bad input
---------

``make report-exceptions-case`` runs the target with
tests/cases/phys_exception_same_clock.tcl, which adds a crossing bound from
clk_core to the ``u_hazard.time_s1`` words of the partition, whose own reader
is on clk_core. The sessions fail on it, and so does the reconciliation:

.. code-block:: text

    FAIL func signoff phys_exception_same_clock.tcl:4: set_max_delay 8.5106 -ignore_clock_latency -from clk_core -to 14 objects: 14 endpoint(s), 448 of 448 path(s) neither cross clocks nor start at a reset
    FAIL dpe_quad: the exceptions' endpoint counts add up to 1656, excepted_endpoints is 1642
    PASS report-exceptions rejects tests/cases/phys_exception_same_clock.tcl

The report script was also seen to stop on a copy of the partition's
report.json without ``excepted_endpoints``, and on a missing session record.

Not checked
-----------

The typical corner was not read. The sign-off's figures for each clock come
from its reports, which hold the worst five paths of each group; report.json
holds only the worst of each mode and corner. Up to 16 paths were examined at
each endpoint. A bound whose ``-from`` names clocks or ports cannot start
anywhere else, so the verdict does not rest on that limit. Whether the layout
tool's joint timing of gate inputs, or the sign-off's timing without it, is
closer to the silicon was not checked.

Since this run
--------------

The two flow-only false paths of the top that matched no path (SDC lines 146
and 147 at ``d5b2114``, from the test controls and from the reset ports to
every output) were removed in commit ``f81ef32``. The top was built again
from that SDC and gave the same DEF, byte for byte, so they had no effect on
the layout either.
