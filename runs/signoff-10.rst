signoff-10: release 1.8, both levels laid out again, from a clean checkout
==========================================================================

A fresh clone of commit ``966aa14`` ran ``make signoff SIGNOFF_ARGS=--record``
from an empty build folder at 4 threads. The run laid out the partition and
the top from the repaired RTL, wrote every hand-off view, signed off the
partition (signoff/dpe_quad.toml) and the top (signoff/dpe_top.toml), wrote
the top's views again from the sign-off's extraction, and ran every own
check, among them the comparison of the rebuild with release 1.8's
base-layer listings. It took 50 minutes (02:28 to 03:18 UTC, exit 0), with a
second clean run of the same target on ``2558dee`` and a development run of
the testbench beside it. The release runs of both levels were made in the
same clone once ``runs/signoff.csv`` held the rows that the record run wrote
(commit ``6d88cf0``, ``signoff run signoff/dpe_quad.toml --release --out
build/rel_quad`` and the same for the top into build/rel_top, side by side).

Why a new layout
----------------

Release 1.8 repairs six faults found by running release 1.7's RTL with
inputs that the specification allows (design review 1.8-U1 to 1.8-U6). The
causes lie in the partition's frame control and FIFO and in the top's
sequencer and register file. The repairs add registers in both levels (19
holding flops for ``EM_CFG`` in each partition, a flop with an asynchronous
set for ``stat_tdc_busy``, a third state bit of the APB side) and move the
top's frame marks and the register file's request channel to other resets.
As a metal-only change that would take most spare flops of several clusters
and many reset rewires in both levels, so both levels were laid out again
with the unchanged flow. A
development build of ``b686e36`` (the repaired RTL with release 1.7's
testbench) closed timing at both levels on its first pass:

=================  ===========  ===========  ===========  ===========
stage summary      setup slack  TNS          hold slack   cell area
=================  ===========  ===========  ===========  ===========
dpe_quad, 12_fill  +0.426 ns    0            +0.096 ns    425,201 um2
dpe_top, 12_final  +0.719 ns    0            +0.097 ns    330,640 um2
=================  ===========  ===========  ===========  ===========

Its sign-off passed every physical check at both levels, and its own checks
passed. Its bench failed only reset_core, whose check still expected the
rule that release 1.8 replaces. The testbench then gained the six cases,
and the workload run an ``EM_CFG`` case that also kills two mutants of the
new logic (design review 1.8-W4).

Sign-off
--------

::

   record run (make signoff SIGNOFF_ARGS=--record)
   SIGNOFF PASS dpe_quad: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS dpe_top: 31 passed; not applicable: frozen, rebuilt, record

   release runs
   SIGNOFF PASS dpe_quad: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS dpe_top: 32 passed; not applicable: frozen, rebuilt

The record item passed 20 of 20 in both release runs.

``make signoff`` now exits non-zero when a sign-off run fails. The record
run's exit 0 therefore covers both sign-off runs as well as every own check.

=========================================  ============  ============
figure (sign-off)                          dpe_quad      dpe_top
=========================================  ============  ============
setup slack, slow, func                    +0.317 ns     +0.600 ns
hold slack, worst mode and corner          +0.065 ns     +0.090 ns
                                           (shift fast)  (fast)
workload power, typical                    7.30 mW       42.11 mW
static IR drop, VDD and VSS                0.039%,       0.107%,
                                           0.037%        0.092%
synthesized cells                          20,447        11,931
line and branch coverage                   100%, 97.6%   99.5%, 94.9%
mutants caught, all and control            28/30, 18/20  29/30, 19/20
planted faults caught                      6 of 6        6 of 6
bench runs, total wall time                27.0 s        25.0 s
DRC, LVS, antennas                         clean         clean
=========================================  ============  ============

Survivors: partition 8 (``u_core_reset.stage2`` never reset), 20
(``start_mark`` loaded in every IDLE and OPEN cycle), control 94
(``u_sweep.second`` never reset) and 105 (``u_em.out_valid`` never reset);
top 29 (the move product's bit 6 stuck at 1, proved to change no output by
``make check-mutant-proof``) and control 106 (``u_readout.word`` never
reset). Partition 20 cannot be seen at a port, since ``start_mark`` is read
only in DISCARD and a start command enters DISCARD by loading the same
value.

Own checks
----------

Every own check of ``make signoff`` passed. Figures, from the run's log:

==============================  ==================================================
check                           result
==============================  ==================================================
``check-xprop``                 four runs (top and partition, RTL and synthesis)
``check-stop-restart``          stop 7, restart 9 (6 and 9 at 117.5 MHz), gated
                                pulses 50%, nothing lost or duplicated
``check-stop-restart-gates``    the same runs on both levels' netlists
``check-scan-shift``            every chain of both levels flushed
``check-clocks``                clk_core 3.380 ns insertion, 0.293 ns skew;
                                clk_tdc 2.605, 0.250 ns; clk_ro 2.760, 0.075 ns
                                (slow)
``check-flat-timing``           setup +0.182 ns (func, slow), hold +0.079 ns
                                (func and shift, fast)
``check-liberty``               worst 7.2 ps (``apb_prdata[0]`` out_max, slow)
``check-antenna-strict``        no marker in 31 rules
``check-utilization``           52.4% and 53.9% after global placement
``check-channels``              26.46 and 29.76 um, no instance in them
``check-clock-gates``           520 partition gates, 18 top gates on ``scan_en``
``check-pins``                  107 and 274 pins of release 1.1, in order
``check-mutant-proof``          top survivor 29 changes no output
``check-spares``                farthest register 144 um (top, clk_core)
``check-revision-final``        0x03
``check-base``                  both levels equal to the 1.8 listings (digests
                                ``5151a14641e01816`` and ``fb196902f7bf7780``)
``check-equiv-quad``,           EQUIVALENT
``check-equiv-top``
==============================  ==================================================

Readings beside the checks on the same build: ``make report-sram-hold``
gives +0.105 ns into the depth SRAMs at the fast corner (port B address from
the readout), and ``make report-pulses`` narrows clk_core's high phase to
47.9% and its low phase to 49.6% (slow), which sets the duty range of 47.2%
to 54.6% in the integration notes.

Faults of the testbench
-----------------------

Each case below was run on release 1.7's RTL (the tree at ``508ce3b``) and
gave the line shown; on release 1.8's RTL every run passes. The sign-off's
faults check puts each cause back into release 1.8's RTL by a patch and
sees the bench fail.

========  ===========  ==================================================================
fault     run          first error on release 1.7's RTL
========  ===========  ==================================================================
1.8-U1    frames       frame end 20.3 ns after the sample of the last timestamp on
                       quadrant 1, edge parity 1: not complete after 12000 ns
                       (STATUS 0x000903f6)
1.8-U2    reset_tdc    start kept across a clk_tdc reset: quadrant 0 discarded 10
                       timestamps (inputs B and C, run without A, give five discards
                       and an end that never completes, and 12 discards)
1.8-U3    stop_tdc     rst_tdc_n of 2 cycles, 9.1 ns and 7.4 ns after clk_tdc edges,
                       CTRL 0x1f: quadrant 0 popped 0 timestamps of the 1 sent (11 of
                       40 rounds)
1.8-U4    frames       frame record 11 beat 106 (quadrant 0 pixel 117): depth 0x69c3,
                       expected 0x0000
1.8-U5    reset_core   a write raised before the core reset ended without pslverr;
                       TBL_ADDR reads 0x00000001 after a cut TBL_DATA write; frame
                       record 0 beat 0: depth 0x438e, expected 0x43de
1.8-U6    reset_apb    TBL_ADDR write set up two pclk cycles after presetn cut an
                       EM_CFG write 4 cycles into its access phase: TBL_ADDR reads
                       0x00000123 after it, expected 0x000002aa (21 of 48 rounds)
========  ===========  ==================================================================

The planted faults are tests/cases/fault_quad_mark_passed.patch,
fault_top_marks_kept.patch, fault_quad_busy_in_reset.patch,
fault_quad_threshold_bytes.patch, fault_top_core_reset_cut.patch and
fault_top_apb_reset_ack.patch, with fault_top_buffer_full_late.patch for
release 1.7's repair.

Continuous integration
----------------------

``.ci/run`` passed in fresh clones with an empty HOME of ``c00869e`` (16
minutes, beside the clean runs) and of ``d8b2ab8``, the commit that declares
the release (12 minutes).

What was not checked
--------------------

- The start side of the passed-mark rule has no case that fails on release
  1.7, since the end before it hangs first (design review 1.8-W2).
- Faults 1.8-U1 and 1.8-U3 show only at some clock phases, which the cases
  are built around at the bench's clock periods.
- The power breakdown by tree and cell class, and the clk_tdc arrivals
  behind the partition pin, were not read again on this layout.
- The second clean run, of ``2558dee``, passed as well (57 minutes, exit 0)
  with release 1.7's workload. Its power figures (7.42 and 42.81 mW) come
  from the shorter workload without the ``EM_CFG`` frame, and its survivors
  included the two that the frame kills.
