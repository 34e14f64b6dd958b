Testbench
=========

The testbench ``dpe_tb`` drives ``dpe_top`` at every functional port and
checks what comes out against the specification and the reference model. It
is one module with twelve runs, chosen by ``+test=NAME``. The sign-off runs the
same testbench at both levels: the top's configuration takes the top's RTL,
and the partition's configuration builds the top around the partition's RTL,
so that the four instances ``dut.u_quad0`` to ``dut.u_quad3`` are the design
under test. The gate-level check runs it again on the synthesized and final
netlists, from three random start states and from all ones.

A run passes when its last line is ``BENCH PASS``. Every failed check prints
a line with ``ERROR``, and the run ends with ``BENCH FAIL``. A watchdog stops a
run after 1.5 ms of simulated time, and 25 errors stop it at once. The
testbench never reaches inside the design, so every check reads a port or a
register.

Running it
----------

You run all twelve runs with the sign-off's bench check:

.. code-block:: text

    signoff run signoff/dpe_top.toml --only design,bench --out build/b_top
    signoff run signoff/dpe_quad.toml --only design,bench --out build/b_quad

Each run leaves a log under ``bench/`` in the output folder, with a ``.cmd``
file beside it that repeats the run alone. The log gives the simulated time
and the wall time at its end. In run record signoff-10 the twelve runs took
25.0 s of wall time together at the top level and 27.0 s at the partition
level. On a machine loaded by other runs they took 39 to 42 s, about the 40 s
above which the sign-off notes a bench as slow. The longest is the frames run, with 1.08 ms of
simulated time against the watchdog's 1.5 ms and 5.3 to 5.7 s of wall time.

Clocks and drivers
------------------

=========  ===========  ==========  ================================================
clock      period       first edge  driven by
=========  ===========  ==========  ================================================
clk_core   7.4074 ns    2.37 ns     ``+period_ns``, which the sign-off takes from
                                    the design description
clk_tdc    10.0 ns      1.13 ns     free running
clk_ro     16.0 ns      3.71 ns     free running, held at its port in stop_ro
pclk       20.0 ns      6.29 ns     free running
scan_clk   40.0 ns      11.0 ns     toggled only, ``scan_en`` and ``test_mode`` low
=========  ===========  ==========  ================================================

Inputs change 0.6 ns after the rising edge of their clock, and outputs are
sampled 0.4 ns before the next rising edge. The testbench records the time of
every rising edge, so that a moment on any clock can be placed on the
clk_core edges. When two edges of different clocks lie within 2 ps, the
simulator may order them either way, and every check then allows both.

Timestamps are queued per quadrant and driven one per clk_tdc cycle. Each
timestamp carries a fate, which says whether the model applies it, whether it
must be counted, and how its pixel's depth word is compared:

=========  ===============  =================  ==========================================
fate       applied by the   counted            depth word of its pixel
           model
=========  ===============  =================  ==========================================
frame      yes              exactly once       exact
outside    no               exactly once       exact (discarded between frames)
lossy      no               exactly once       not compared (overflow may drop it)
flush      no               at most once       not compared
ignored    no               never              exact, so the pixel must stay cleared
either     no               at most once       either the model's value or a cleared
                                               pixel, and once one is taken, every later
                                               one is taken
backlog    no               at most once       not compared
flushed    no               never              exact
=========  ===============  =================  ==========================================

A timestamp counts when it is popped, discarded or lost to overflow, and after
every quiet point the testbench checks that ``PERF_POPS`` plus the discards of
``PERF_LAT`` plus the growth of ``OVF`` equals what it sent. Frame edges are
kept at least 80 ns from the last timestamp, because entries written within
about three clk_core cycles of a frame edge may fall on either side of it.

The APB master makes one transfer at a time, with an idle cycle before each
setup phase. It knows the clk_core edge at which the core takes the access:
the request rises at the second pclk edge after the setup phase and passes
two clk_core stages, and the core acts at the next edge. The master checks
this edge against ``pready``, which comes back at the third pclk edge after
it.

The readout host samples ``depth_valid`` and ``depth_hdr_valid`` on the
ungated clk_ro and drives each ready with a chance that the run chooses. It
checks every header word and every payload beat that it takes, in order, and
requires payload beat 0 of a frame to follow the frame's three header words.
While the readout must be idle or clk_ro is stopped, a valid fails the run.

Reference model
---------------

The reference model is the package ``dpe_model_pkg``. It repeats the EM step
of the specification bit for bit, keeps a state word for every pixel, applies
the depth decision at each written frame end and holds the header numbers of
the frame sequencer. The testbench gives it every configuration write and
every timestamp that is to be applied, at the moment the timestamp is driven.
Because the partition applies a pixel's events in arrival order, that order is
the model's order too.

At each written frame end the testbench takes the model's three header words
and 2,048 payload beats into a frame record, in the order of section "Depth
buffer and readout". The header's overflow counts come from ``OVF``, read
before the frame end, and a count that may also include the frame start's
discards is accepted in either form. Pixels whose events had a lossy or
uncertain fate are marked, and only their depth words are compared loosely.

Runs
----

Sections are those of the specification unless another document is named.

==========  ==============================================================  ==============================
run         what it drives and checks                                       sections
==========  ==============================================================  ==============================
workload    four frames, each with three bursts of 60 distinct pixels a     EM step, Depth decision,
            quadrant and random traffic at 30 to 35%; every depth word      Pipeline, Depth buffer and
            and header, 2 cycles a pop on distinct pixels, 14 cycles from   readout, Configuration,
            pop to write, the frame counts; a fifth frame with eight        interface ``EM_CFG``
            ``EM_CFG`` writes (odd bg_level both ways, a new shape_shift)
            each inside a full-rate burst of 40 single-photon pixels a
            quadrant: every word is the old or the new setting's, the
            new one from a later event on, and only the last event before
            it may take the new bg_level with the old shape_shift
hotpixel    a hot pixel at full rate, same-pixel pairs at distances 0 to    Hazard and forwarding
            13, pixels sharing an address, spacings of 1 to 14 cycles,
            mixed traffic with three hot pixels, a host at 85 to 90%
frames      seeding at a threshold of 48, a backlog at frame end, a start   Frame sequencer, Frames,
            kept and an end ignored during a sweep, a frame dropped with    Pipeline, Sweep,
            the buffer full, ignored edges counted in ``STATUS``, an        Configuration, interface
            ``EM_CFG`` write during a sweep, the sweep's A and B cycles,    description
            a threshold written in the sweep of a frame with every pixel
            seeded, frame ends and kept starts against a timestamp stream
overflow    FIFOs filled between frames, the discards at frame start, hot   Timestamp FIFO, Frames,
            pixel and distinct overflow in a frame, the header's overflow   interface description, Frame
            counts                                                          header
stop_quad   partitions stopped from idle, woken by timestamps and table     Clock and reset controller,
            writes, stopped during the clearing, a hot-pixel backlog, a     Stop and restart latency,
            sweep and a burst longer than the field's range, a stop         Idle and stop
            cancelled in a sweep; ``CLK_LAT`` 0 to 3
stop_tdc    clk_tdc stopped from idle, FIFOs filled while it is stopped, a  Timestamp FIFO, Clock and
            stop during a burst, a cancelled stop, a burst longer than      reset controller, Stop and
            twice the field's range, eight bursts that end as the bit       restart latency, Resets
            arrives, 40 clk_tdc resets with the stop bit set;
            ``CLK_LAT`` 4
stop_ro     clk_ro stopped with a header waiting, in the payload with and   Clock and reset controller,
            without backpressure, restarted while the host stalls, stopped  Stop and restart latency
            again before its first beat, stopped while idle with a frame
            written, at the edge that takes the last header word, and
            across a clk_ro port held for 9,000 clk_core cycles;
            ``CLK_LAT`` 5
reset_core  the core reset cutting APB accesses before and after the core   Resets, Register file,
            performs them, in mid-traffic, pulses shorter than a cycle, a   Sweep, Frames
            400 ns reset with accesses, every port in the first cycles
            after it, and a frame ended while the partitions clear
reset_tdc   the clk_tdc reset in mid-traffic, during a frame end with a     Resets, Timestamp FIFO,
            backlog, with every clock stopped, with clk_core held, across   Frames
            a kept start and across a start that waits in the clearing
reset_ro    the clk_ro reset at payload beat 700, with a header waiting,    Resets, Depth buffer and
            and after header word 0                                         readout, interface
                                                                            description
reset_apb   presetn cutting a write and a read, and presetn with a read     Resets, Register file
            two pclk cycles after its release, all in mid-traffic, and
            presetn during the bytes of an ``EM_CFG`` write
apb         reset values, field masks, read-only and unlisted addresses,    interface description,
            each partition's tables, ``PERF_CLEAR``, every shape table      Register file, EM step
            entry at 1 and at 254, distances of 4,096 bins, ``pslverr`` in
            a core reset and in presetn
==========  ==============================================================  ==============================

Frames, sweep phase and core resets
-----------------------------------

The frames and reset_core runs drive the partitions only through the ports of
``dpe_top``, so every outcome below is read from the depth words, the header,
the registers or the APB responses. The expected outcomes come from the
specification and the interface description, cited by section.

Frames run
~~~~~~~~~~

After its first four frames the run adds five scenarios.

Frame 5 puts one photon into each of its 96 pool pixels at a threshold of 48,
so that every seeded pixel (weight 64) reports a depth. About 30 clk_core
cycles after the frame end, while the sweep is still in its first 100
addresses, the testbench writes ``EM_CFG`` again with the same threshold and a
new ``bg_level`` of 11. The write reaches each partition as four register
bytes, and the threshold bytes carry the old value, so every pixel must be
decided with a threshold of 48 (interface description, "Where requests meet",
threshold write during a sweep, and specification, "Configuration"). The
testbench checks that ``STATUS[1]`` is still set after the write, to be sure
that it fell inside the sweep.

The second scenario tests that the sweep keeps to the A and B cycles. The
partition clocks have run since the core reset in this run, so the A and B
cycles keep one parity on the clk_core edges (specification, "Pipeline").
The sweep reads in A cycles and acknowledges 1,030 cycles after its first read
("Sweep", "Frames"), so the end of ENDING falls on edges of one parity
whatever the parity of the frame end. To measure it, you end an open frame
at an even or an odd edge with the buffer held full, keep a frame start during
the sweep, and send a second frame end a chosen number of cycles after the
first. That end is ignored and counted while the sequencer is in ENDING and
ends the kept frame once it is OPEN ("Frame sequencer"). A binary search
between 1,030 and 1,094 cycles finds the first distance at which the second
end is taken, for each parity.

===========================  ====================================================
check                        expected
===========================  ====================================================
second end inside ENDING     ignored, counted in ``STATUS[31:16]``, frame open
second end after ENDING      taken, frame closed after its own sweep
distances of the two         differ by an odd number of cycles (the run measures
parities                     1,037 and 1,036)
frame 6                      header word 0 counts every frame dropped by the
                             search, ``FRAME`` counts every end
===========================  ====================================================

A third scenario ends a written frame of four seeded pixels per quadrant at
an even and at an odd edge, keeps a start with four more photons per quadrant
during its sweep, and sends a second frame end one cycle before, at and one
cycle after the distance that the search found. The six trials cover the
last cycle of ENDING and the first two cycles after it. An end inside ENDING
must be ignored and counted in ``STATUS[31:16]``. An end taken after it must
find the buffer-full flag set ("Frame sequencer", and the interface
description's "Where requests meet"), so that frame is dropped and counted in
``FRAME`` and in the next header, and the written frame is read out whole,
every depth word and one header compared with the model. An APB read cannot
be placed on a given clk_core edge, so ``STATUS[2]`` is read after the second
end, and the flag in the first cycle after ENDING is judged from the drop.

The fourth scenario puts one photon on each of the 1,024 pixels of every
quadrant at a threshold of 0x0F0 and writes ``EM_CFG`` with a threshold of
0x310 about 100 clk_core cycles after the frame end. Both thresholds lie above
the weight of a seeded pixel (64), and each partition applies the three fields
of ``EM_CFG`` on one edge (interface description, "Registers"), so every depth
word of the frame must be 0. A pixel decided between the two threshold bytes
would see 0x010 and report. The testbench checks that ``STATUS[1]`` is still
set after the write. The payload of this frame is held until the fifth
scenario has ended, so the buffer stays full.

The fifth scenario sends one timestamp every second clk_tdc cycle (now and
then every third) to one quadrant and ends the frame 20 to 25 ns after the
clk_tdc edge that samples the last timestamp before the end. The FIFO write
of that timestamp then falls within the top's synchronizer delay of the frame
edge, so the partition can pop it past the latched mark before the command
arrives ("Frames"). A start is kept from the next cycle, and 20 more
timestamps follow 60 ns after the sample. The clocks repeat their phases every
200 ns, so the 24 rounds step the end through twelve overlapping windows of
0.45 ns at both parities of the clk_core edge.

=============================  =================================================
check                          expected
=============================  =================================================
depth words of the seeded      all 0
frame
each streaming end             sweep over within 12 us, the kept start's frame
                               open
discards of the kept start     at most 1 (the entry written at the frame edge)
all rounds                     every timestamp popped or discarded exactly once
=============================  =================================================

An end that is not over in time is reported, and 64 more timestamps are then
sent to its quadrant, so that the rounds after it still run. The frames run
uses all 12 of its frame records.

Reset_core run
~~~~~~~~~~~~~~

The run starts with core resets that cut APB accesses. An access under way
when rst_core_n falls must end with ``pslverr`` once pclk sees the reset, and
without an error only if its acknowledge had already reached pclk, at most
one pclk cycle after the fall ("Register file"). The core must not perform it
after the reset, so the register reads its reset value afterwards.

=====================================  ============================================
access cut                             expected
=====================================  ============================================
``TBL_ADDR`` write, reset at the       ``pslverr`` within 60 ns of the fall and
first clk_core edge of its access      before the release, ``TBL_ADDR``, ``CTRL``
phase, 20 cycles long                  and ``EM_CFG`` at their reset values
``TBL_ADDR`` write, reset 47 to 97 ns  ``pslverr``, or completion without an error
after its setup phase, ``EM_CFG``      within 20 ns of the fall, and the register at
write, 220 to 300 ns, 30 cycles long   its reset value after the release
``TBL_DATA`` write to quadrant 1       ``pslverr``, ``TBL_ADDR`` reads 0 after the
index 101, reset 0 or 1 pclk cycle     release, and the offsets 10 to 13 of
into its access phase, 10 or 100       quadrant 0 pixels 0 to 3 are kept: a photon
cycles long                            at t = 1000 on pixel 0 gives the model's
                                       depth word
=====================================  ============================================

After these and the core resets for six edges in mid-traffic, the run applies
three more, each with a readout held at beat 2,040 of a written frame:

================================  ===================================================
reset                             traffic at the reset
================================  ===================================================
4 ns pulse between two clk_core   a burst of 40 distinct pixels per quadrant at one
edges                             timestamp per clk_tdc cycle, with random traffic
4 ns pulse across one clk_core    a dropped frame in the middle of its frame-end
edge                              sweep
400 ns reset                      the burst and random traffic, and during the reset
                                  a STATUS read, a CTRL write, 16 timestamps and a
                                  frame start
================================  ===================================================

The reset is asynchronous (specification, "Resets"), so even the short pulses
must have the whole outcome of the table of resets, and each port must then
accept as the second table of that section gives:

===============================  ===================================================
port or state                    expected after the reset
===============================  ===================================================
APB during the 400 ns reset      answered at once (at most one wait) with
                                 ``pslverr``; the CTRL write has no effect
APB in the first pclk cycle      ``EM_CFG`` read answered with ``pslverr`` or with
after the release                its reset value
frame start two clk_core cycles  taken: ``STATUS[0]`` set (pulses only)
after the release
frame start during the reset     ignored: ``STATUS[0]`` clear, no edge counted
timestamps                       the first 8 clk_tdc cycles after the release may be
                                 lost, the next 4 are counted; those sent during the
                                 400 ns reset are not counted and leave their pixels
                                 untouched
registers                        ``CTRL``, ``FRAME``, ``TBL_ADDR`` and ``EM_CFG`` at
                                 their reset values, no ignored edge counted
counters                         ``PERF_POPS``, ``PERF_SPAN``, ``PERF_LAT``, ``OVF``
                                 and ``CLK_LAT`` read zero during the clearing
readout                          the frame being read ends without its last beat,
                                 and no valid comes until the next written frame
depth buffer                     free: the next frame is written
===============================  ===================================================

While the partitions still clear, you then set the threshold to 48, write the
offsets of eight pool pixels, send one photon to each and end the frame. The
sequencer takes the end at once, and each partition runs it after its
clearing ("Frames", "Sweep"). The frame must be written as frame 0 and hold
exactly its eight seeded pixels per quadrant, every other word 0: the clearing
sweep after a reset sends no results ("Sweep"), and the shape table was
cleared by the reset ("Configuration"). The testbench checks that
``STATUS[3]`` is still set after the frame end.

Gate latencies
--------------

Every read of ``CLK_LAT`` is compared with a window of clk_core cycles for the
gate's last recorded stop and last recorded restart. Where a port shows the
event, the window is exact. Elsewhere it comes from the rules of section
"Stop and restart latency" applied to the run's own schedule, and is narrowed
further by what the ports show: a partition's running bit in ``STATUS`` is its
gate enable at the access edge, and the clk_tdc and clk_ro bits show whether
the last own edge before the access edge less two passed. A field that must
keep its value is compared with the value read before it. The worst stop and
restart of the stop runs are also checked against the limits of 8 and 10
cycles, and become the figures ``stop_cycles`` and ``restart_cycles``.

The request of a ``CTRL`` write is the access edge that the APB master knows.
An edge of clk_tdc or clk_ro counts at the first clk_core edge at or after it,
and a timestamp write at the last one at or before it. In the table, *f* is
the first own edge after the ``CTRL`` edge. The specification gives the
clk_tdc and clk_ro bits a two-stage synchronizer on the gate's own clock, so
the synchronized bit is seen from own edge *f* + 1. It allows one edge more
for a synchronizer that resolves late, and each window that rests on a
synchronizer includes that edge.

=========================  ============================================  ===========================================  ============
event                      request                                       event and its window                         width
=========================  ============================================  ===========================================  ============
partition stop, idle at    ``CTRL`` edge                                 one cycle after the request, since an idle   0
the request                                                              partition stops one cycle after it
partition stop after a     the fall of the run request, which no port    one cycle after the request                  0
wake, frame command or     shows
table write
partition busy stop        ``CTRL`` edge                                 between the ``STATUS`` reads that see the    up to 18
                                                                         gate running and stopped, within the work
                                                                         at hand plus 8 cycles
partition restart          last clk_core edge at or before the FIFO      the first pop; ``PERF_POPS`` shows a pop     0 to 3
                           write, two clk_tdc edges after the            from the third edge after it, and the first
                           sampling edge                                 read is taken 9 to 11 edges after the
                                                                         request, so the window runs from that read
                                                                         (or from 4, the earliest first passed edge)
                                                                         to the restart limit of 10
clk_tdc stop               ``CTRL`` edge                                 the last edge passed once the bit is seen    0 to 1
                                                                         from *f* + 1 (*f* + 2 if late); every edge
                                                                         that samples a timestamp passes, and so do
                                                                         the two after it, up to the FIFO write
                                                                         through the holding stage
clk_tdc restart            ``CTRL`` edge                                 the first passed edge, *f* + 2 (*f* + 3 if   0
                                                                         late); a probe timestamp sampled at *f* + 2
                                                                         pins it where no partition is stopped
clk_ro stop                ``CTRL`` edge                                 *f* + 2, at which the readout parks its      0 to 2
                                                                         beat (*f* + 3 if late); the edge at which a
                                                                         valid falls with its transfer unfinished
                                                                         pins it
clk_ro restart             ``CTRL`` edge                                 the first header word or beat that the       0
                                                                         host takes
=========================  ============================================  ===========================================  ============

The widths are those of the last runs at both levels, in clk_core cycles. One
clk_tdc period is 1.18 cycles and one clk_ro period 1.88, so a window that
allows a late synchronizer is at most two or three cycles wide. Only the
partition busy stops keep a window set by the spacing of the ``STATUS`` reads,
about 16 to 18 cycles, because no port shows the end of the work at hand. The
core reset run keeps a full window for partition 3, which its traffic wakes at
moments that the testbench does not follow. A window at or above 4,095 cycles
reads 4095. The exact figure of every field is checked by the stop-and-restart
simulation (document "Clock stop and restart").

Reset points
------------

Each reset is asserted with the other three released. The specification's
tables in section "Resets" give what each reset does alone and when each port
accepts again. The core reset's points are covered by reset_core.

=========  ==============================================  =========  ==============================================
reset      point                                           run        outcome checked
=========  ==============================================  =========  ==============================================
rst_tdc_n  in the sweep of a frame end, with a start kept  reset_tdc  the start's marks are cleared, so none of the
           whose marks are 10, 17, 24 and 31, or 30 in                timestamps after the reset is discarded; the
           every quadrant; 40 or 5 timestamps after it                next frame end completes
rst_tdc_n  in the clearing after a core reset, with a      reset_tdc  the 12 are flushed, and none of the 40
           start waiting in its handshake after 12                    timestamps after the reset is discarded
           timestamps per quadrant; 40 after it
rst_tdc_n  2 to 10 clk_tdc cycles at varied phases, with   stop_tdc   every timestamp is popped
           ``CTRL`` 0x10 or 0x1F and clk_tdc running; one
           timestamp per quadrant 1 us after the release
rst_tdc_n  in mid-traffic, 30% in every quadrant, with a   reset_tdc  timestamps in the reset are ignored and not
           readout in flight                                          counted, and their pixels stay cleared;
                                                                      ``OVF`` reads 0; every beat of the readout is
                                                                      checked
rst_tdc_n  a timestamp in every quadrant in the first      reset_tdc  those of the first 8 cycles are taken or
           clk_tdc cycle after the release, and traffic               ignored, never counted as lost, and once one
           after it                                                   is taken every later one is; from the 9th
                                                                      cycle on every timestamp is taken
rst_tdc_n  an ``EM_CFG`` read in the first pclk cycle, a   reset_tdc  the read is answered without ``pslverr``; the
           frame start in the first clk_core cycle                    start opens the frame
rst_tdc_n  during a frame end with a backlog, with every   reset_tdc  the frame end completes its drain; the write
           clock stopped, and with clk_core held                      side stays in reset until the flush is done
rst_ro_n   in mid-traffic at payload beat 700, and after   reset_ro   no valid in the reset or until the next
           header word 0                                              written frame; the cut frame never gives its
                                                                      last beat or last header word; the buffer is
                                                                      freed and ``FRAME`` counts no dropped frame
rst_ro_n   the host ready from the first clk_ro cycle      reset_ro   the next written frame starts with its own
           after the release                                          header, then payload beat 0, every beat
                                                                      compared, and the gap in frame numbers shows
                                                                      the freed frame
rst_ro_n   a timestamp in every quadrant, a frame start    reset_ro   the timestamps are counted, the start is
           and an ``EM_CFG`` read in the first cycle                  ignored and counted in ``STATUS``, the read is
           after the release                                          answered without ``pslverr``
rst_ro_n   with a header waiting                           reset_ro   the header is dropped with its frame
presetn    in mid-traffic, cutting a write in its access   reset_apb  a read during the reset is answered at once
           phase and a read in its setup phase                        with ``pslverr``; the cut write leaves the old
                                                                      or the new value; ``CTRL`` and ``EM_CFG`` are
                                                                      kept; the readout goes on
presetn    a read set up two pclk cycles after the         reset_apb  answered without ``pslverr``, with the value
           release, in mid-traffic                                    of ``EM_CFG``
presetn    a timestamp in every quadrant, a frame start    reset_apb  the timestamps are counted, the start is
           and a read in the first cycle after the                    ignored and counted; the read may get
           release                                                    ``pslverr``, and otherwise gives the right
                                                                      value
presetn    about one pclk cycle, 4 to 27 clk_core cycles   reset_apb  answered without ``pslverr``; the write takes
           into an ``EM_CFG`` write, with a ``TBL_ADDR``              effect and the read returns the value of
           write or read set up two pclk cycles after the             ``TBL_ADDR``
           release
presetn    alone, with a read and a write in the reset     apb        ``pslverr`` at once; the write is not taken
=========  ==============================================  =========  ==============================================

What the testbench does not show
--------------------------------

Some changes of the design cannot be seen at the ports within the runs.

- The low nine bits of ``eta_k * d_k`` never reach the new position, because
  adding 512 and shifting by 10 carries out of bit 9 alone. A bit below bit 9
  stuck in the product, such as bit 6 of the partition's S10 move product,
  therefore changes no output for any eta and distance.
- ``PERF_SPAN`` saturates at 16,777,215 cycles. A saturation compare that
  misreads a high bit shows only in a span of about 16.5 million cycles
  (140.6 ms). With every gate stopped the simulator runs about 0.63 ms of
  such a span a second, so one span takes about 230 s, against 40 s for all
  runs together.
- ``depth_hdr_last`` is defined only with ``depth_hdr_valid``. The design
  holds it high through every payload, so a flag left from before a clk_ro
  reset is not checked, and the next header starts from word 0 in any case.
- The partitions' busy stops are known only to the spacing of the
  ``STATUS`` reads.
- A synchronizer that resolves late is allowed for in the windows but never
  happens in simulation.
- The beats after 2,040 of the frames read across the three added core
  resets are not compared, because the readout is held there so that a frame
  is in flight.
- A stray state write at the first clk_core edge of a core reset, or a result
  slot left set across it, is cleared by the clearing sweep before any event
  reads the state banks, so no port shows it.
- The offset table is not read back across a core reset, because the
  specification does not say whether it keeps its contents.
- Three checks rest on the run's own timing, which the testbench confirms
  only in part: both ``EM_CFG`` writes of the frames run must fall inside a
  sweep, the first within the pool pixels' part of it (the testbench sees
  only that the sweep still runs), the frame of the reset_core run must end in the middle of the
  clearing (it sees only that the clearing has not ended), and the A and B
  check needs the four partitions in one phase, which holds because no
  partition clock stops in the frames run.
- A kept start whose mark the read pointer has passed comes only after an
  end whose mark was passed as well, so a sequencer that mishandles such an
  end stalls there and the start's own outcome is not seen.
- The streaming ends of the frames run and the clk_tdc resets of the
  stop_tdc run reach their phases through the clock periods of the bench. At
  another ``+period_ns`` the windows still hold ends and resets, but at other
  phases of clk_core.
- The window of a clk_tdc restart has not been seen to fail. The probe
  timestamp that pins the restart opens the gate at the same edge by itself,
  because a timestamp valid enters the gate enable without a register, so a
  restart that the stop bit alone delays does not show at the ports.
