bench-01: stop and restart bounds, busy stops, survivors and resets
===================================================================

The specification now defines the stop and restart latency of every gate once,
in clk_core cycles (section "Stop and restart latency" under "Clock and reset
controller"). The testbench turned ``CLK_LAT`` into clk_core cycles with a
margin that no register of the RTL holds, and read the partition's restart
field as if it counted from the request. It tested a stop during a burst only
through the figure, left three mutants at each level uncaught and asserted the
reset tables only in part.

Stop and restart bounds
-----------------------

Each field is converted into an upper bound on the specified latency from the
stages that the RTL places between the request and the count:

=========================  ===============================================  ==========================
field                      stages between the request and the count         bound (clk_core cycles)
=========================  ===============================================  ==========================
partition stop             none, since ``dpe_perf`` starts at the fall of   field
                           the run request, which is the later of the stop
                           request and idle, and registers run and enable
                           alike
partition restart          the write pointer's synchronizer in ``dpe_seq``  field + 2
                           (two edges) and the run register of
                           ``dpe_perf`` before the count, ``stat_pop`` and
                           the pop register after the pop
clk_tdc, clk_ro            the stop bit's synchronizer on the gate's own    ceil((field + 2) x own
                           clock, whose first edge comes within one own     period / 8.5106 ns)
                           period of the CTRL edge
=========================  ===============================================  ==========================

The partition's restart request is the clk_tdc edge that writes the waking
timestamp, so its count starts four clk_core edges later and the pop lies
field + 2 edges after the first edge that follows the write. A clk_tdc or clk_ro
field counts own edges from the second synchronizer edge, so the decisive
edge (the last one passed, the first one passed, or the edge at which the host
takes a beat) is own edge field + 2. The specification gives this bound as the
field plus two own cycles plus one clk_core cycle. The latency is a whole
number of cycles, and the largest whole number under that sum is the scaled
count rounded up, which the testbench reports. The old conversion rounded the
sum itself up, one cycle more, and took the partition's restart field as it
was.

To see that a bound is never below the latency, a probe was bound into a
scratch copy of the testbench (it reaches inside the design, which the
sign-off bench may not do, so it is not committed). It measured every stop and
restart of the three stop runs against the specification's definition. The
bound was never below the measured latency, and it equalled it in the worst
case of each gate:

==================  ===========  ====================  =====================
gate                latency      bound minus latency   worst latency = bound
==================  ===========  ====================  =====================
partition           stop         0                     1
partition           restart      0 to 2                9
clk_tdc             stop         0 to 1                3
clk_tdc             restart      0 to 1                4
clk_ro              stop         0 to 2                6
clk_ro              restart      0 to 2                8
==================  ===========  ====================  =====================

These worst latencies are also those of the stop-and-restart document
(section "Measured figures"). The bound takes each synchronizer to capture at
the first edge after its input changes, as the RTL simulation does. In silicon
a synchronizer may resolve one edge later, and the latency is then one cycle
longer than the field shows.

No bound of a figure reaches a limit. Three kinds of field are read but kept
out of the figures, because they do not measure the specified latency. A
clk_tdc stop requested during a burst counts from the request and saturates at
15 (20 cycles), a clk_ro restart held back by the host counts to 15 (32
cycles), and a field that the hardware did not update keeps the one before.
The range checks of the fields are unchanged. A partition restart field of 8
or 9, which they accept, would give 10 or 11 cycles. The runs read 6 and 7.

Figures
~~~~~~~

Both levels run the same testbench, so they print the same figures (runs
final-top and final-quad below).

=====================  =============  ======  =====
figure                 run            before  after
=====================  =============  ======  =====
``stop_cycles``        stop_quad      1       1
``stop_cycles``        stop_tdc       4       3
``stop_cycles``        stop_ro        7       6
``restart_cycles``     stop_quad      7       9
``restart_cycles``     stop_tdc       5       4
``restart_cycles``     stop_ro        9       8
``busy_stop_cycles``   stop_quad      none    1048
``busy_stop_cycles``   stop_tdc       none    177
=====================  =============  ======  =====

The worst stop is now 6 cycles (limit 8) and the worst restart 9 (limit 10).

Busy stops
----------

A stop requested while the domain has work is tested on its own now:

- stop_quad sets every partition's stop bit during the clearing after reset,
  with a backlog of 30 timestamps of one pixel in each partition, and during
  the frame-end sweep. The bound is the work at hand plus 8 cycles, taken as
  1,030 cycles for a sweep, 12 for each entry and 14 for the pipeline.
- stop_tdc sets the clk_tdc stop bit during a burst in which the quadrants
  take turns, so that some valid is high in every clk_tdc cycle until its end.
  The bound is 8 cycles from the fall of the last valid.

The testbench polls ``STATUS`` and sets one read up as soon as the bound has
passed, measured from the end of the CTRL write (partitions) or the end of the
burst (clk_tdc, plus one clk_tdc period for its running flag). That read must
find the gate stopped. The ``busy_stop_cycles`` figure runs from the setup
phase of the CTRL write to the end of the first read that finds the gate
stopped, so it is an upper bound. A stop still running 2 us after its bound
fails with "the stop never completed".

The clk_tdc field of the busy stop must read 15 when the burst lasts more than
17 clk_tdc cycles after the CTRL write. Eight more trials end bursts of 7 to 10
cycles around the edge at which the stop bit arrives, each after a stop that
left 15 in the field. A burst that ends at that edge passes exactly one more
edge, and the field must then read 1, not the 15 from before.

Mutant survivors
----------------

The draw of mutants depends on the RTL alone, so the same 30 mutants were
drawn before and after.

========  =====  =====================================================  ================================================
level     no.    change                                                 now
========  =====  =====================================================  ================================================
dpe_top   12     ``update`` of the clk_tdc meter toggles while a busy   caught by stop_tdc, whose trial with a burst
                 stop counts, and not when it ends                      ending as the bit arrives keeps 15 in the field
dpe_top   18     the clk_ro gate's enable stuck at 1 at the cell        caught by stop_ro, see below
dpe_top   27     bit 18 of ``since_first`` read inverted in the         survives, see below
                 saturation compare of ``PERF_SPAN``
dpe_quad  1      the sweep reads in B cycles too                        survives, see below
dpe_quad  7      stage 2 of the partition's core reset synchronizer     survives, see below
                 not reset
dpe_quad  18     ``start_mark`` loaded in every IDLE and OPEN cycle     survives, see below
========  =====  =====================================================  ================================================

Mutant 18 of the top leaves ``STATUS`` and ``CLK_LAT`` as they are, because
the running flag and the meter read the enable net before the cell. With the
clock running, the stopped readout loads a header that arrives during the stop,
and the meter then counts the restart. stop_ro now stops clk_ro while the
readout is idle, ends a written frame, restarts, and checks that the restart
field keeps the 15 left by a restart that the host held back.

The remaining survivors cannot be shown in a practical run:

- Top 27 changes ``PERF_SPAN`` only when a span passes 16,515,071 cycles
  (140 ms). With every gate stopped and the other clock ports held, the RTL
  simulation ran 1,000,000 clk_core cycles in 4.6 s, so one such span would
  take about 76 s, against about 7 s for all twelve runs now, and the
  gate-level check repeats every run eight times on netlists.
- Quad 1 starts a sweep in the first cycle after its start instead of the
  next A cycle. Addresses, data and order are unchanged, and the sweep ends
  one clk_core cycle earlier at most, which no port of the top shows.
- Quad 7 delays the partition's entry into reset by one clk_core edge. The top
  is in reset from the same port at once and releases at the same edge, so it
  takes no partition output in that cycle. The partition's own outputs show
  it, but the testbench sees the partition only through the top.
- Quad 18 changes ``start_mark`` only in states that do not read it. DISCARD,
  the only reader, is entered at the edge that loads the mark in both cases.

Of the control draw, mutant 96 of the top (a frame-end acknowledge raised when
the sweep starts) is now caught by frames, where quadrant 0 drains the longest
backlog at a frame end and so acknowledges last. The others were not worked
on.

Resets
------

Each reset is asserted with the other three released. The table gives, for
each reset and case, the run and what it asserts.

==========  ============  ==========  ==============================================================
reset       case          run         assertion
==========  ============  ==========  ==============================================================
rst_core_n  alone         reset_core  CTRL, FRAME, TBL_ADDR and EM_CFG read their reset values and
                                      STATUS counts no ignored edge. STATUS shows the clearing, and
                                      PERF, OVF and CLK_LAT, which held counts before, read zero.
                                      The depth buffer is freed, no valid comes until the next
                                      written frame, which starts with its header, and its depth
                                      words come from cleared pixels. Accesses during the reset are
                                      answered at once with pslverr.
rst_core_n  mid-traffic   reset_core  The reset comes during traffic at 30% with the readout at beat
                                      700, and the cut frame never ends with its last beat.
rst_core_n  first cycle   reset_core  Of the timestamps in the first 12 clk_tdc cycles, the first 8
                                      may be lost and the last 4 are counted. A frame start may be
                                      taken, and no partition pops or discards before its clearing
                                      ends. An EM_CFG write gets pslverr and leaves the reset value,
                                      or is taken. No valid comes on depth out.
rst_tdc_n   alone         reset_tdc   OVF reads zero, flushed timestamps are not counted, a pending
                                      frame end completes its drain, the read pointer is cleared and
                                      the write side stays in reset while clk_core is held.
rst_tdc_n   mid-traffic   reset_tdc   The reset comes during traffic with a readout in flight, whose
                                      beats are all checked.
rst_tdc_n   first cycle   reset_tdc   Timestamps may be lost for 8 clk_tdc cycles and are counted
                                      after them. A frame start opens the frame, an EM_CFG read is
                                      answered without pslverr, and the readout goes on.
rst_ro_n    alone         reset_ro    No valid comes during or after the reset, the buffer is freed,
                                      a waiting header is dropped, the next frame starts with its
                                      header, and FRAME does not count the freed frames as dropped.
rst_ro_n    mid-traffic   reset_ro    The reset comes during traffic at 30% with the readout at beat
                                      700.
rst_ro_n    first cycle   reset_ro    Timestamps are counted. A frame start in the open frame is
                                      ignored and counted in STATUS, an EM_CFG read is answered
                                      without pslverr, and no valid comes until the next written
                                      frame.
presetn     alone         reset_apb   A cut write leaves TBL_ADDR old or new, CTRL and EM_CFG are
                                      kept, and accesses during the reset get pslverr.
presetn     mid-traffic   reset_apb   The reset comes during traffic at 30% with a readout in flight.
presetn     first cycle   reset_apb   Timestamps are counted. A frame start in the open frame is
                                      ignored and counted, an EM_CFG read gets pslverr or the right
                                      value, and the readout goes on with every beat checked.
==========  ============  ==========  ==============================================================

Bad inputs
----------

Every new check was run once on a bad input, a mutant of the sign-off's draw
or a patched copy of the RTL in a scratch folder, and failed there with the
message below. Some copies carried two or three faults, each acting in a
different run. Checks marked "bench" guard the testbench's own set-up, and
failed on a scratch copy of the testbench that broke it.

=============================================  ===============================================  ==============================================
check                                          bad input                                        message
=============================================  ===============================================  ==============================================
partition busy stop within its bound           sweep reading every other A cycle                still running 1053 core cycles after the stop
                                                                                                request, allowed 1052
hot-pixel backlog within its bound             hazard check over S1 to S13                      still running 384 core cycles after the stop
                                                                                                request, allowed 382
stop that never completes                      partition kept running once stopped during       the stop never completed
                                               the clearing
clk_tdc stop 8 cycles after the burst          clk_tdc held 20 cycles after activity            still running 11 core cycles after the end of
                                                                                                the burst, allowed 8
busy clk_tdc field saturates at 15             meter counts held at 14                          gives 14 cycles, expected 15
field after a stop as the bit arrives          mutant 12 of the top                             keeps 15 from the stop before
restart held back by the host reads 15         meter counts held at 14                          gives 14 cycles, expected 15
restart with nothing held is not counted       mutant 18 of the top                             restart changed to 2 cycles
frame end acknowledged by the last sweep       mutant 96 of the top                             quadrant 0 lost 49 timestamps to overflow
no valid after a core reset                    readout not reset by rst_core_n                  readout valid while the readout should be
                                                                                                idle
counts after a core reset                      overflow counters and clk_tdc meter not reset    OVF 0 reads 0x0000000b, CLK_LAT 4 reads
                                               by rst_core_n                                    0x00000100
clearing after a core reset                    clearing flag reset to 0                         no partition clears its states
no pop while clearing                          pops allowed in CLEARING                         pops of quadrant 0 during the clearing
timestamps 9 to 12 after a core reset          write side leaves reset 12 cycles late           accounts for 0 timestamps, sent 4 plus up to 8
APB after rst_tdc_n and after rst_ro_n         APB side reset by rst_tdc_n and rst_ro_n         pslverr 1 on the EM_CFG read in the first
                                                                                                pclk cycle
frame start after rst_tdc_n                    starts ignored during the flush window           STATUS[0] stayed 0
timestamps after rst_ro_n and after presetn    write sides reset by rst_ro_n, by presetn        accounts for 622 timestamps, sent 632
start ignored after rst_ro_n and presetn       starts in an open frame not counted              STATUS counts 0 ignored frame edges
header waiting at rst_ro_n                     header FIFO read side not reset by rst_ro_n      header word 0x00000000 with no frame due
freed frames not counted as dropped            freed frame counted as dropped                   0x00c reads 0x00020004, expected 0x00000004
readout across presetn                         readout reset by presetn                         readout did not finish
bench: burst before the clk_tdc request        request after the burst                          the burst ended before the clk_tdc stop request
bench: a trial closes one edge after the bit   meter stop count starting at 2                   no clk_tdc stop in the trials passed exactly
                                                                                                one edge after its bit
bench: counters read during the clearing       counters read 9 us later                         the clearing ended before the counters were
                                                                                                read
bench: readout in flight at a reset            reset after the readout, or no frame before      no readout in flight at the clk_tdc reset, at
                                               presetn                                          presetn
=============================================  ===============================================  ==============================================

Open question for the specification
-----------------------------------

A clk_ro restart can take longer than the limit. When clk_ro is stopped with
the readout idle and a frame is written during the stop, the header waits in
the header FIFO, whose read side runs on the gated clock. After the restart
the write pointer needs two gated edges to cross and the readout one more to
load the header, so the first header word is taken 10 to 12 clk_core cycles
after the CTRL edge, depending on the phase. The probe measured 11 in the
last restart of stop_ro. The meter does not count this restart, because its
``waiting`` input is the readout's holding flag, which leaves the header FIFO
out, so ``CLK_LAT`` keeps the restart before it.

The specification says that clk_ro with nothing waiting has no event and that
the event is the first beat taken with ``depth_ready`` high. It does not say
whether a header in the FIFO is waiting, or whether a header word is such a
beat. The stop-and-restart document takes a header word as the event, and by
that reading the RTL misses the restart limit by up to 2 cycles here. Its runs
do not write a frame while clk_ro is stopped. If the header counts, the meter,
the check that now catches mutant 18 and the restart figure have to change
with the RTL. The RTL was not changed.

Runs
----

The sign-off's bench, coverage and mutants checks were run at both levels with
the final testbench (``--only bench,coverage,mutants``), and gave:

.. code-block:: text

    dpe_top (final-top)
    PASS  bench        19 of 19 items passed, 96 s
    PASS  coverage     3 of 3 items passed, 98 s
    PASS  mutants      2 of 2 items passed, 354 s
            note: survivor 27 (all): rtl/dpe_perf.sv:100: u_perf.since_first[18] inverted ...
            note: survivor 90 (control): rtl/dpe_seq.sv:215: '!frm_req[q] && !frm_ack[q]' stuck at 1 ...
            note: survivor 92 (control): rtl/dpe_gate_meter.sv:56: the value after 'stopping <= 1'b0;' ...
            note: survivor 104 (control): rtl/dpe_readout.sv:89: u_readout.word is never reset
    figures: bench_update_latency_cycles=14 bench_event_interval_cycles=2 bench_stop_cycles=1
             bench_restart_cycles=9 bench_busy_stop_cycles=1048

    dpe_quad (final-quad)
    PASS  bench        16 of 16 items passed, 104 s
    PASS  coverage     16 of 16 items passed, 105 s
    PASS  mutants      2 of 2 items passed, 226 s
            note: survivor 1 (all): rtl/quad_sweep.sv:52: '!phase_b' stuck at 1 in 'active && !phase_b' ...
            note: survivor 7 (all): rtl/dpe_reset_sync.sv:15: u_core_reset.stage2 is never reset
            note: survivor 18 (all): rtl/quad_ctrl.sv:136: ... in the logic of u_ctrl.start_mark

===================================  ==============  ==============  ==============  ==============
figure                               top before      top after       quad before     quad after
===================================  ==============  ==============  ==============  ==============
mutants caught, all                  27 of 30        29 of 30        27 of 30        27 of 30
mutants caught, control              16 of 20        17 of 20        16 of 20        16 of 20
lines, branches covered (%)          98.25, 91.38    98.44, 91.84    99.57, 96.57    99.57, 96.57
``bench_max_stop_cycles``            7               6               7               6
``bench_max_restart_cycles``         9               9               9               9
``bench_max_busy_stop_cycles``       none            1048            none            1048
simulation of all runs (s)           4.8             6.9             5.3             6.4
===================================  ==============  ==============  ==============  ==============

The slowest run is workload at 1.0 s. Each of the twelve runs also passed in
the project's simulator, with the same figures. The sign-off's gate-level
check passed at both levels on the synthesized and final netlists then in the
build folder (24 of 24 items each, in 81 s and 148 s). The rest of the
sign-off and the project's own stop-and-restart simulation were not run.
