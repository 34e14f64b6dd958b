bench-02: tests for the surviving mutants, resets and CLK_LAT windows
=====================================================================

Release 1.2 left ten mutants of the sign-off's draw and six of release 1.1's
without a test, and the clk_ro stop gate held open at its cell was seen only
by the stop-and-restart simulation. This change adds scenarios to the
existing twelve runs of the testbench, written from the specification and
the interface description, and leaves the design as it is: no new check
failed on the RTL or on the netlists. The testbench document describes every run,
the windows of ``CLK_LAT`` and the reset points.

Mutants
-------

From ``signoff run CONFIG --only design,bench,coverage,mutants,faults`` at
both levels, before the change (commit ``3dfa79e``) and after it (the merge
``790830a``). The draw depends on the RTL alone, so the same mutants were
drawn.

=========  ===========  =============  ==================  =============================
level      draw         before         after               survivors after
=========  ===========  =============  ==================  =============================
dpe_quad   30 overall   27             28                  7, 18
dpe_quad   20 control   17             18                  94, 106
dpe_top    30 overall   27             28                  28, 32
dpe_top    20 control   19             19                  104
=========  ===========  =============  ==================  =============================

The bars are 26 of 30 and 14 of 20. Each of the sixteen mutants, with the
scenario that catches it or the reason that none can:

=====================  ==================================================  ============================================================
mutant                 change                                              outcome
=====================  ==================================================  ============================================================
partition 2            ``!phase_b`` stuck at 1 in ``u_sweep.read``: a      caught by frames. Frames end at even and odd clk_core edges
                       sweep that starts in a B cycle reads one cycle      with a start kept during the sweep, and a second frame end
                       early                                               searches for the end of ENDING. Reads are in A cycles
                                                                           (section "Pipeline"), so the two lengths must differ by an
                                                                           odd number of cycles: 1,037 and 1,036 on the design, 1,036
                                                                           and 1,036 with the mutant. Depth words alone do not show it
partition 96, control  ``threshold[9:8]`` written by every configuration   caught by frames: ``EM_CFG`` written again during a sweep
(1.1: 94)              write                                               with the same threshold and a new ``bg_level``; every pixel
                                                                           must keep threshold 48 (interface description, "Where
                                                                           requests meet")
partition 110 (1.1)    ``u_ctrl.sweep_report`` stuck at 1                  caught by reset_core (fault only; not in the present draw):
                                                                           a frame ended while the partitions clear after a core reset
                                                                           must hold only its own photons
top 18 (1.1)           the clk_ro gate's enable stuck at 1 at the cell     caught by stop_ro (fault only): a stop timed so that its last
                                                                           passed edge takes header word 2 leaves nothing held, so the
                                                                           restart is not recorded and ``CLK_LAT`` keeps its value. The
                                                                           open gate lets the readout fetch payload during the stop and
                                                                           records the restart ("restart changed from 63 to 6")
top 33                 the clk_ro meter's stop count wraps at 8,192        caught by stop_ro: clk_ro held at its port for 9,000
                       cycles                                              clk_core cycles across a stop (section "Units and numbers":
                                                                           clk_ro stops when the host is idle); the field must read
                                                                           4095, the mutant gives 822
top 90 (1.1)           ``!frm_req && !frm_ack`` stuck at 1 in              the present draw's mutant 90 is the same change, moved to line
                       ``u_seq``'s command logic                           276 with the command fields' gate, and the sign-off proves it
                                                                           changes no output
partition 7            ``u_core_reset.stage2`` not reset                   no port shows it. The partition enters reset at its next
                                                                           clk_core edge instead of at once and leaves it at the same
                                                                           edge. The top is in reset from the same port at once and
                                                                           takes no partition output at that edge, and the clearing
                                                                           sweep rewrites the state banks. Only a pending offset write
                                                                           can land at that edge, and the specification does not say
                                                                           whether the offset table survives a core reset. reset_core
                                                                           now has pulses between two edges and across one
partition 18           ``start_mark`` loads in every IDLE and OPEN cycle   no port shows it. Only DISCARD reads the mark, and DISCARD is
                                                                           entered at the edge at which the start command loads the
                                                                           same mark in both designs; a flush clears it in both
partition 94, control  ``u_sweep.second`` not reset                        no port shows it. The register loads the held-low ``first``
(1.1: 92)                                                                  at the first partition edge in reset, and until then only
                                                                           steers the bank address, while bank enables, ``res_valid``
                                                                           and the done flag are held in reset
partition 106,         ``u_em.out_valid`` not reset                        no port shows it. The stray bank write that it makes at the
control (1.1: 100)                                                         first edge in reset is overwritten by the clearing sweep,
                                                                           which writes zeros to every address of both banks before any
                                                                           command or pop
top 28                 bit 6 of the S10 move product stuck at 1            changes no output. The new position adds 512 to the product
                       (``u_quad2``)                                       and shifts it right by 10, so bits 0 to 8 can carry nothing
                                                                           into bit 10. A SAT proof over every 11-bit eta and 20-bit
                                                                           signed distance found no difference (scratch run, not
                                                                           committed); the sign-off's own proof ran out of time
top 32                 ``since_first[18]`` inverted in the ``PERF_SPAN``   needs a span of 16,515,072 cycles (140.6 ms). With every gate
                       saturation compare                                  stopped the RTL simulation runs about 0.63 ms a second, so
                                                                           one span takes about 225 s, against 40 s for all runs, and
                                                                           the gate-level check repeats each run eight times
top 104, control       ``u_readout.word`` not reset                        no check that the specification allows. After a reset the
(1.1: 102)                                                                 first header load sets the word to 0 before any header word
                                                                           goes out. The mutant leaves ``depth_hdr_last`` high with
                                                                           ``depth_hdr_valid`` low after a reset during the payload,
                                                                           and the design itself drives it high with valid low during
                                                                           every payload. reset_ro now resets after header word 0 and
                                                                           checks the next frame's header and beat 0 in order
=====================  ==================================================  ============================================================

Faults
------

Each mutant that a scenario catches stands as a ``[[fault]]`` of its level,
with a patch in tests/cases/ that reproduces it in the source and
``fails = "bench"``. None needs ``release = true``: the faults check took
93 s at the partition and 82 s at the top.

========================================================  =========  =============================================
patch                                                     level      run that fails
========================================================  =========  =============================================
tests/cases/mutant_quad_sweep_reads_in_b.patch            dpe_quad   frames
tests/cases/mutant_quad_threshold_high_every_write.patch  dpe_quad   frames
tests/cases/mutant_quad_clearing_reported.patch           dpe_quad   reset_core
tests/cases/mutant_top_clk_ro_gate_open.patch             dpe_top    stop_ro
tests/cases/mutant_top_ro_stop_count_wraps.patch          dpe_top    stop_tdc, then stop_ro ("4095" read as 109
                                                                     and 822); the source change reaches both
                                                                     meters
========================================================  =========  =============================================

.. code-block:: text

    PASS  faults       3 of 3 items passed, 93 s     (dpe_quad)
    PASS  faults       2 of 2 items passed, 82 s     (dpe_top)

The patch of top mutant 18 ties the enable of the clk_ro gate's cell, as the
drawn mutant of release 1.1 did. ``make check-stop-restart-gates`` still
fails on the same change (case tests/cases/sim_gates_ro_enable_high.sed).

Resets
------

Each reset is asserted alone in mid-traffic, and each port is used in the
first cycle that the specification allows after it (section "Resets"). The
runs that cover each point:

==========  ==================================================  ==========
reset       point                                               run
==========  ==================================================  ==========
rst_core_n  six edges in mid-traffic, a 4 ns pulse between two  reset_core
            edges, a 4 ns pulse across an edge during a sweep,
            a 400 ns reset with APB accesses, a burst and a
            frame start during it
rst_core_n  a frame start two clk_core cycles after the         reset_core
            release taken; timestamps counted from the ninth
            clk_tdc cycle; an ``EM_CFG`` read in the first
            pclk cycle answered with ``pslverr`` or the reset
            value; ``pslverr`` at once during the reset
rst_tdc_n   in mid-traffic with a readout in flight, during a   reset_tdc
            frame end with a backlog, with every clock stopped
            and with clk_core held
rst_tdc_n   a timestamp in every quadrant in the first clk_tdc  reset_tdc
            cycle after the release, an ``EM_CFG`` read and a
            frame start in the first cycle
rst_ro_n    at payload beat 700 and after header word 0, with   reset_ro
            a header waiting
rst_ro_n    the host ready from the first clk_ro cycle; the     reset_ro
            next frame's header, then beat 0; a timestamp per
            quadrant, a frame start and an ``EM_CFG`` read in
            the first cycle
presetn     cutting a write and a read in mid-traffic           reset_apb
presetn     a read set up two pclk cycles after the release,    reset_apb
            answered without ``pslverr``; timestamps, a start
            and a read in the first cycle
==========  ==================================================  ==========

CLK_LAT windows
---------------

Where a field is not pinned by a port, its window now comes from the rules of
section "Stop and restart latency" applied to the run's own schedule, with one
edge more where a synchronizer may resolve late. The testbench document, section
"Gate latencies", derives each.

==============================  ====================  ======================
field                           window before         window now, cycles
==============================  ====================  ======================
partition stop, idle or after   1 to 18 cycles wide   exactly 1
a wake
partition restart               4 to 10               7 to 9, to 10
partition busy stop             up to 18              up to 18 (the spacing
                                                      of the ``STATUS`` reads)
clk_tdc stop                    up to 13              0 to 1 wide
clk_ro stop                     measured              0 to 2 wide
clk_tdc and clk_ro restart      exact                 exact
==============================  ====================  ======================

``make check-stop-restart`` keeps the exact figures of every field.

Coverage and time
-----------------

=========  ===============  ===============  ===============  ===============
level      lines before     lines after      branches before  branches after
=========  ===============  ===============  ===============  ===============
dpe_quad   100.0%           100.0%           97.70%           97.70%
dpe_top    99.45%           99.45%           94.46%           94.46%
=========  ===============  ===============  ===============  ===============

The new scenarios reach no line or branch that the runs did not reach before.
The frames run grew from 218 to 549 us of simulated time and reset_core from
186 to 394 us; all twelve runs took 14 s of wall time at the top and 13 s at
the partition in the run after the change, on a loaded machine (limit 40 s).
The gate-level check passed at both levels with the final testbench, on the
netlists of release 1.2 (24 of 24 items each). The workload run drives the
same stimulus as before, so the power figures do not move.

Bad inputs
----------

Every new check of the testbench was run once on a bad input and failed there
with the message below. Five checks fail on the sign-off's own faults, which
were run with ``--only faults`` at both levels (top: 2 of 2, partition: 3 of 3).
The others were run on a scratch copy of the RTL that carried one fault, built
with the sign-off's bench command line and run alone in the run named. Checks
marked "bench" guard the testbench's own set-up, and failed on a scratch copy
of the testbench that broke it. One copy of the testbench carried seven such
breaks, each acting in a different run or a different part of one. Every run
of an unchanged copy passed.

==============================================  ==========  ==============================================  ==============================================
check                                           run         bad input                                       message
==============================================  ==========  ==============================================  ==============================================
every pixel reports after an ``EM_CFG`` write   frames      fault: every register write loads               frame record 3 beat 33 (quadrant 0 pixel 34):
in the sweep                                                threshold[9:8] (partition mutant 96)            depth 0x0000, expected 0x5eb4
``ENDING`` lengths at even and odd edges        frames      fault: the sweep reads in B cycles too          ENDING lasted 1036 cycles after a frame end at
differ by an odd count                                      (partition mutant 2)                            an even edge and 1036 after one at an odd edge
frame ended in the clearing holds only its      reset_core  fault: ``sweep_report`` held at 1 (mutant 110   frame record 3 beat 38 (quadrant 0 pixel 44):
own photons                                                 of release 1.1)                                 depth 0x44ef, expected 0x0000
clk_ro restart with nothing held after the      stop_ro     fault: clk_ro gate enable tied high (mutant 18  clk_ro restarted with nothing held after the
last header word keeps the field                            of release 1.1)                                 header, but CLK_LAT's restart changed from 63
                                                                                                            to 6
clk_ro stop across the held port reads 4095     stop_ro     fault: the meters' stop count wraps at 8,192    CLK_LAT 5 gives a stop of 822 cycles,
                                                            (top mutant 33)                                 measured 4095 to 4095
``pslverr`` at once for accesses in a held      reset_core  APB side answers normally while the core is in  core reset held in mid-traffic: STATUS read
core reset                                                  reset                                           during the reset got pslverr 0 after 401
                                                                                                            waits (the same for the CTRL write)
``EM_CFG`` read in the first pclk cycle after   reset_core  as above, and the ``EM_CFG`` fields not reset   core reset pulse across an edge in a sweep:
a core reset                                                by rst_core_n                                   EM_CFG read in the first pclk cycle after the
                                                                                                            release gives 0x00300308
frame start two clk_core cycles after a core    reset_core  sequencer released four clk_core edges after    core reset pulse between two edges: a frame
reset is taken                                              the rest of the core                            start two clk_core cycles after the release
                                                                                                            was not taken (STATUS 0x000003f8)
frame start during a held core reset is not     reset_core  sequencer leaves reset after six clk_core       core reset held in mid-traffic: a frame start
taken                                                       cycles of a held core reset                     during the reset was taken (STATUS 0x000003f9)
registers cleared after each added core reset   reset_core  ``TBL_ADDR`` index not reset by rst_core_n      TBL_ADDR after the core reset pulse across an
                                                                                                            edge in a sweep: 0x020 reads 0x00000230,
                                                                                                            expected 0x00000000
timestamps in the first clk_tdc cycle after     reset_tdc   write side drops timestamps in its second to    overflow count after the clk_tdc reset: 0x04c
rst_tdc_n are never counted as lost                         fourth cycle out of reset                       reads 0x00000001, expected 0x00000000
clk_ro reset after header word 0                reset_ro    readout's header word count and load flag not   readout valid while the readout should be idle
                                                            reset by rst_ro_n                               (after the reset that cut frame record 4 at
                                                                                                            beat 0)
payload beat 0 follows its header               reset_ro    readout starts the payload with the header      frame record 2 sent payload beat 0 before its
                                                                                                            header
``pslverr`` for a read during presetn           reset_apb   no ``pslverr`` while presetn is low             EM_CFG read during presetn: pslverr 0 after 0
                                                                                                            waits
read set up two pclk cycles after presetn       reset_apb   APB side released two pclk edges late           EM_CFG read set up two pclk cycles after
                                                                                                            presetn rose: pslverr 1, 0x00000000
an end during ``ENDING`` is ignored and         frames      ends during ``ENDING`` not counted as ignored   end 1094 cycles after a frame end: STATUS
counted, and the frame is left as expected                                                                  0x000203f4, expected 4 ignored edges and the
                                                                                                            frame open
``CLK_LAT`` window of a partition stop from     stop_quad   partition enables fall one cycle late           CLK_LAT 0 gives a stop of 2 cycles, measured
idle                                                                                                        1 to 1 (after the CTRL 0x01 stop)
partition stop after a wake is exactly one      stop_quad   partition enables fall one cycle late           CLK_LAT 0 gives a stop of 2 cycles, measured
cycle                                                                                                       1 to 1 (after the first wake of partition 0)
woken partition not stopped before its request  stop_quad   STATUS running bits show the CTRL stop bits,    stop after the frame-end sweep: partition 0
                                                            not the gate enables                            stopped at clk_core edge 14325, before its
                                                                                                            request
partition restart window capped at the limit    stop_quad   partition enables rise eight cycles late        CLK_LAT 0 gives a restart of 17 cycles,
                                                                                                            measured 7 to 10
no pop within the restart limit                 stop_quad   partition enables rise 24 cycles late           timestamp into stopped partition 0: no pop by
                                                                                                            clk_core edge 12729, 25 cycles after the write
``CLK_LAT`` window of a clk_tdc stop            stop_tdc    clk_tdc gate closes two edges late              CLK_LAT 4 gives a stop of 4 cycles, measured 2
                                                                                                            to 3
``CLK_LAT`` window of a clk_tdc restart         stop_tdc    clk_tdc gate opens two edges late               not seen to fail: the run passed
``CLK_LAT`` window of a clk_ro stop             stop_ro     clk_ro gate closes two edges late               CLK_LAT 5 gives a stop of 7 cycles, measured 5
                                                                                                            to 5
bench: the sweep still runs at the              frames      ``EM_CFG`` written 3,000 cycles into the sweep  the sweep of frame 5 ended before its EM_CFG
``EM_CFG`` write                                                                                            write
bench: ``ENDING`` ends within the search        frames      search ends at 1,031 cycles                     ENDING still ran 1031 cycles after a frame end
bench: ``CTRL`` write taken at its planned      stop_ro     access planned one edge late                    the CTRL write was taken at clk_core edges
edge                                                                                                        41213 to 41213, planned for 41214
bench: header word 2 taken where the readout    stop_ro     park edge set two edges late                    header word 2 was not taken at the edge at
parks                                                                                                       which the readout parks
bench: clk_ro held long enough to saturate      stop_ro     clk_ro held for 1,000 cycles                    clk_ro was held too briefly for the stop field
                                                                                                            to saturate
bench: readout in flight at the added core      reset_core  host not stalled at beat 2,040                  no readout in flight at the core reset pulse
resets                                                                                                      between two edges
bench: clearing still runs at the frame end     reset_core  frame end 50 us later                           the clearing ended before the frame end after
                                                                                                            the core reset pulse between two edges
bench: traffic still runs at the third          reset_apb   30 timestamps instead of 3,000                  the traffic ended before the third presetn
presetn
bench: read set up two pclk edges after the     reset_apb   one more pclk edge before the read              the read after presetn was set up 3 pclk edges
release                                                                                                     after the release
==============================================  ==========  ==============================================  ==============================================

The clk_tdc restart window did not fail. The probe timestamp that pins the
restart is sampled at *f* + 2, and a timestamp valid enters the gate enable
without a register, so the probe itself opens the gate at *f* + 2 whatever
the synchronized bit does. A restart that the stop bit alone would delay is
therefore never seen at the ports in this run, and the window is met. A gate
that moves by one own edge only, tried first for each of the three gate
windows, also passed, because every window allows one edge for a
synchronizer that resolves late.

The reset_tdc row fails on the overflow count, which the timestamps of the
first cycle after the release and the traffic after them reach alike, so it
does not single out the timestamps that the first cycle adds. The reset_ro
copy also fails the older point with a header waiting before it reaches the
reset after header word 0. The copy that lets the APB side answer in a core
reset stopped in the simulator after its messages.

Not checked
-----------

- Three new checks rest on timing that the testbench confirms only in part:
  the ``EM_CFG`` write must fall within the pool pixels' part of the sweep,
  the reset_core frame must end in the middle of the clearing, and the A and
  B check needs the four partitions in one phase, which holds because no
  partition clock stops in the frames run. A scratch probe inside the design
  measured the first two; it is not committed.
- The beats after 2,040 of the frames read across the three added core
  resets are not compared.
- The partitions' busy stops keep windows set by the ``STATUS`` reads, and
  the reset_core run keeps a full window for partition 3.
- A synchronizer that resolves late is allowed for in the windows but never
  happens in simulation.
- The offset table is not read back across a core reset.
- The window of a clk_tdc restart was never seen to fail (section "Bad
  inputs"), since the probe timestamp that pins it opens the gate itself.
