exceptions-02: timing exceptions of release 1.2
===============================================

Both levels keep the exceptions of release 1.0: in every mode the crossings
between clocks and the raw resets are bounded by a ``set_max_delay`` with a
``set_false_path -hold`` over the same paths, and ``scan_en`` and
``test_mode`` are held by case analysis, in the functional mode only when
``SIGNOFF_MODE`` exists. No SDC has a ``set_multicycle_path``,
``set_clock_groups`` or ``set_disable_timing``. This record reads every
exception of the four SDCs again on the routed layouts of release 1.2 and
reconciles the counts with the sign-off's ``excepted_endpoints``. The method
is that of run record exceptions-01 (section "How the figures are taken"),
made on release 1.0.

What was read
-------------

==================  ==========================================================
item                source
==================  ==========================================================
routed partition    final.odb and 12_fill.spef of the clean-checkout build of
                    commit ``f718933`` (run record signoff-04)
routed top          final.odb and 12_final.spef of the same build
partition views     dpe_quad_slow.lib and dpe_quad_fast.lib of the same build
sign-off run        the same build's sign-off of both levels, SIGNOFF PASS:
                    report.json and the audit and timing reports
constraints         the four SDCs, unchanged since ``f718933``
==================  ==========================================================

.. code-block:: text

    make report-exceptions PHYS_QUAD=<build>/dpe_quad PHYS_TOP=<build>/dpe_top \
        EXCEPTIONS_SIGNOFF=<build>/signoff EXCEPTIONS=build/exceptions-02
    make report-exceptions-case (same variables)

Both targets passed. Every path exception's endpoint count equals the
sign-off audit's, and the flow reading reproduces the flow's own summary
slacks at both levels.

.. code-block:: text

    PASS dpe_quad: the exceptions' endpoint counts add up to 1642, excepted_endpoints is 1642
    PASS dpe_top: the exceptions' endpoint counts add up to 6044, excepted_endpoints is 6044
    PASS dpe_top: 17775 timed endpoints over both modes, timed_endpoints is 17775
    PASS report-exceptions
    PASS report-exceptions rejects tests/cases/phys_exception_same_clock.tcl

Exceptions and their endpoints
------------------------------

Endpoints covered by each exception in the sign-off's reading, against
release 1.0 (exceptions-01). Each bound and its hold false path cover the
same endpoints. SDC lines are those of ``f718933``.

=========  =====  ==========  ====================================  ========  ========  ==============================================
level      mode   lines       exception                             1.0       1.2       what changed
=========  =====  ==========  ====================================  ========  ========  ==============================================
dpe_quad   func   31          case ``scan_en`` = 0                  3,162     3,643     the 481 clock gates' test enables join the
                                                                    untimed   untimed   3,162 scan enable pins of the flops
dpe_quad   func   65, 66      clk_tdc to clk_core                   32        32
dpe_quad   func   67, 68      clk_core to clk_tdc                   12        12
dpe_quad   func   78, 80      from ``rst_core_n``, ``rst_tdc_n``    9         9         lines 75, 76 before, moved by the synthesis
                                                                                        condition around the bound
dpe_quad   shift  51, 52      from ``rst_core_n``, ``rst_tdc_n``    768       768
dpe_top    func   107, 108    clk_tdc to clk_core                   98        99        the clk_tdc meter's toggle synchronizer and
                                                                                        held stop and restart latencies
dpe_top    func   109, 110    clk_core to clk_tdc                   1         5         the clk_tdc meter's cycle count synchronizer
                                                                                        (4 bits)
dpe_top    func   116, 117    clk_ro to clk_core                    14        15        the clk_ro meter, as for clk_tdc
dpe_top    func   118, 119    clk_core to clk_ro                    36        40        the clk_ro meter's cycle count synchronizer
dpe_top    func   124, 125    pclk to clk_core                      110       110
dpe_top    func   126, 127    clk_core to pclk                      34        34
dpe_top    func   134, 135    from the four reset ports             37        37
dpe_top    shift  46, 47      from the four reset ports             2,452     2,682     230 more asynchronous reset pins, all in
                                                                                        ``u_perf``: the meters of release 1.1
=========  =====  ==========  ====================================  ========  ========  ==============================================

The top's rise from 5,564 to 6,044 excepted endpoints is the two meters of
release 1.1 (``dpe_gate_meter``, one for clk_tdc and one for clk_ro). Each
brings a stop and restart toggle and a cycle count that cross into and out of
clk_core, which add 10 endpoints in the functional mode, and 230 registers
with an asynchronous reset, which the shift mode's reset bound reaches. The
routed top of release 1.0 has 2,558 flops with a reset pin and that of
release 1.2 has 2,788, and all 230 more are in ``u_perf``. Each
endpoint counts twice, once for the bound and once for its hold false path:
2 x 10 + 2 x 230 = 480. The partition's 1,642 is unchanged, because its
gates add no crossing and no reset pin.

==============================================  ==========  ==========  ==========  ==========
figure                                          dpe_quad    dpe_quad    dpe_top     dpe_top
                                                1.0         1.2         1.0         1.2
==============================================  ==========  ==========  ==========  ==========
exceptions (sign-off), case analysis included   12          12          20          20
excepted_endpoints (sign-off)                   1,642       1,642       5,564       6,044
distinct endpoints, each mode apart             816         816         2,782       3,022
timed_endpoints (sign-off and here)             14,680      15,584      16,369      17,775
share under an exception                        5.6%        5.2%        17.0%       17.0%
==============================================  ==========  ==========  ==========  ==========

Timed endpoints rose by 904 in the partition and 1,406 at the top, since each
gate's enable input is an endpoint in both modes, and the top gained the
meters' registers.

The reasons written in the SDCs are unchanged and hold for the new
endpoints. The meters' toggles and Gray-coded cycle counts pass through
two-stage synchronizers, and the held latencies are read only after the
toggle that qualifies them has crossed, which the top's crossing list names.

Synthesis reading
-----------------

Since ``7ebd677`` the partition's synthesis reads its SDC with
``::SYNTHESIS_RUN`` set, which leaves out the bound on the raw resets (line
78) and the flow's bound on the test controls (line 90), so that the resets
and test controls are plain inputs of one period there. Their hold false
paths stay. Layout and sign-off do not set the variable, so neither this
record's counts nor the sign-off's change with it.

Paths under the bounds
----------------------

Every path under a bound on clocks or reset ports either crosses clocks or
starts at a reset port, in both readings, at both levels:

==========  =====  =========  ======  ======  ========  ==========  =======
level       mode   SDC        bounds  paths   crossing  from reset  neither
==========  =====  =========  ======  ======  ========  ==========  =======
dpe_quad    func   flow       6       8,772   5,832     2,940       0
dpe_quad    func   sign-off   6       1,750   1,736     14          0
dpe_quad    shift  either     2       3,212   0         3,212       0
dpe_top     func   flow       14      15,584  8,276     7,308       0
dpe_top     func   sign-off   14      8,390   8,276     114         0
dpe_top     shift  either     2       7,292   0         7,292       0
==========  =====  =========  ======  ======  ========  ==========  =======

The flow's own bound on the test controls, which the sign-off never reads,
is the only exception with paths inside one clock. In the partition (lines
90 and 92) it covers 4,404 endpoints, 481 more than in release 1.0, which are
the gates' test enables, and 6,992 of its 8,808 paths run from clk_core to
clk_core. At the top (lines 142 and 143) all 5,727 paths are unclocked,
because the ports have no input delay there. Its bound equals the period, so
it relaxes nothing, and its hold false path rests on the controls being
static in each mode: the sign-off holds them by case analysis and
``[[inserted]]``, and the testbench drives both at 0.

Flow and sign-off readings
--------------------------

Worst slack in ns, all path groups, from the same sessions. The sign-off run
column is report.json of signoff-04.

========  =====  ======  ======  ========  ======  ======  ========  ======
level     mode   corner  setup   setup     setup   hold    hold      hold
                         flow    sign-off  run     flow    sign-off  run
                         SDC     SDC               SDC     SDC
========  =====  ======  ======  ========  ======  ======  ========  ======
dpe_quad  func   slow    1.177   1.177     1.125   0.251   0.251     0.270
dpe_quad  func   fast    3.383   3.383     3.435   0.086   0.086     0.087
dpe_quad  shift  slow    5.556   5.556     5.474   0.251   0.251     0.270
dpe_quad  shift  fast    8.178   8.178     8.233   0.102   0.102     0.089
dpe_top   func   slow    0.584   0.587     0.430   0.165   0.165     0.217
dpe_top   func   fast    2.950   2.950     2.951   0.072   0.072     0.053
dpe_top   shift  slow    5.870   5.870     5.791   0.165   0.165     0.217
dpe_top   shift  fast    7.646   7.646     7.668   0.068   0.068     0.053
========  =====  ======  ======  ========  ======  ======  ========  ======

Unlike release 1.0, the case analysis no longer moves the partition's slow
setup (1.039 against 0.615 ns there): the multiplier path that the layout
tool timed with switching inputs is no longer the worst, and both readings
give 1.177 ns. The sign-off's parasitics, extracted afresh at each corner,
account for the rest of the differences. The top's worst setup, ``ts3_valid``
to the clk_tdc stop gate's enable, reads 0.154 ns lower at sign-off than in
the flow's reading.

Not checked
-----------

The typical corner was not read. Up to 16 paths were examined at each
endpoint. The sign-off's figure for each clock comes from its reports, which
hold the worst five paths of a group.
