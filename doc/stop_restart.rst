Clock stop and restart
======================

Six latch-based clock gates in ``dpe_clkrst`` can stop parts of the design:
``u_gate_core0`` to ``u_gate_core3`` for the partitions' clk_core, ``u_gate_tdc``
for clk_tdc and ``u_gate_ro`` for clk_ro. You stop a gate by setting its bit in
``CTRL`` and restart it by clearing the bit. A stopped partition also wakes on
its own for a timestamp in an open frame, a frame command or a configuration
write, and a stopped clk_tdc passes every edge that samples a timestamp.

The stop-and-restart simulation drives ``dpe_top`` through APB, watches every
gate from inside the design and measures its latencies exactly as the
specification defines them (section "Stop and restart latency"), in clk_core
cycles, each time span rounded up. It takes the period from the top's design
description (7.4074 ns at 135 MHz) and prints it, and ``make
check-stop-restart`` runs the RTL again at the 117.5 MHz grade (8.5106 ns),
since the same layout serves both. It reads ``CLK_LAT`` after
every stop and restart and requires each field to equal the exact figure, or
to keep its value where nothing is recorded. It also measures the narrowest
gated pulse and counts every event that is lost or taken twice. The same
testbench runs on the RTL and on the final netlists.

Measured figures
----------------

The figures below are the worst of eight runs (seeds 1 to 8, each with its own
phases of clk_tdc, clk_ro and pclk against clk_core) at 135 MHz in each of
three sets: the RTL, the partition's netlist inside the top's RTL, and the
netlists of both levels. The three sets gave the same figures. Each gate was
stopped and restarted while the others ran.

==============  ====  =======  =========  ===========  ======  ======  ============
gate            stop  restart  busy stop  busy margin  high    low     lost or dup.
==============  ====  =======  =========  ===========  ======  ======  ============
u_gate_core0    1     9        984        9            50.0 %  50.0 %  0
u_gate_core1    1     9        5657       8            50.0 %  50.0 %  0
u_gate_core2    1     9        983        7            50.0 %  50.0 %  0
u_gate_core3    1     9        984        10           50.0 %  50.0 %  0
u_gate_tdc      3     5        5636       5            50.0 %  50.0 %  0
u_gate_ro       7     9        none       none         50.0 %  50.0 %  0
limit           8     10       bound      0            45 %    45 %    0
==============  ====  =======  =========  ===========  ======  ======  ============

Stop, restart and busy stop are the worst latencies in clk_core cycles. Busy
margin is the smallest number of cycles left between a busy stop and its bound.
The busy stops of u_gate_core1 and u_gate_tdc of over 5,600 cycles are held
open on purpose by a long burst, so that ``CLK_LAT`` must read 4095.

The same eight RTL runs at 117.5 MHz give a clk_ro stop of 6 and restart of
8 cycles and a clk_tdc restart of 4, and the partitions' figures of 1 and 9.
clk_tdc and clk_ro pass synchronizers on their own slower clocks, so the
same time is more clk_core cycles at 135 MHz (specification, section "Speed
grades"). A sweep of 64 seeds gave the same worst figures at both grades
(run record grade-01).
High and low are the narrowest phases of the gated clock as a percentage of its
own period. The last column counts events lost or duplicated in all 24 runs.

=======================  ========================================  ======
set                      sources                                   result
=======================  ========================================  ======
RTL                      RTL of ``dpe_top``                        PASS
partition's netlist      netlist of ``dpe_quad`` in the RTL of     PASS
                         ``dpe_top``
netlists of both levels  netlists of ``dpe_top`` and ``dpe_quad``  PASS
=======================  ========================================  ======

The RTL set is ``make check-stop-restart``, and the two netlist sets are
``make check-stop-restart-gates``, both run by ``make signoff`` on the sources
and final netlists of release 1.8 (run record signoff-10), with the register
clock gates in place, the timestamp FIFO's and the depth writer's among them. The target
prints a checksum of each netlist. The netlist runs carry no delays, because
the specify blocks of the cell models are switched off. The SRAMs are the
kit's models without their timing checks.

Over the eight RTL runs at 135 MHz, the partitions stopped 608 times and
restarted 136 times, clk_tdc stopped 168 times and restarted 64 times, and
clk_ro stopped 72 times and restarted 40 times with the host ready. These
counts were taken on release 1.4 (run record signoff-06) and not counted
again; the runs and their schedule have not changed.

How the figures are taken
-------------------------

A stop runs from the clk_core edge that sets the ``CTRL`` bit, or from the
moment the domain became idle if that is later, to the last edge that passes
the gate. The simulation finds that edge in the middle of each cycle of the
gate's own ungated clock, by checking whether the last root edge reached the
gate's output. The idle moment is:

- for a partition, the clk_core edge after which its run request is low. The
  partition's enable register holds the run request one clk_core cycle late,
  so the simulation reads the gate's enable pin and takes the edge before it
  falls.
- for clk_tdc, the moment at which no ``ts*_valid`` and no ``stat_tdc_busy`` is
  high.
- for clk_ro, the request itself, because the readout parks its beat at once.

A busy stop is one requested while the domain has work. It runs from the
request to the last passed edge, and it is also counted as a stop from the
moment the work ends. Its bound is checked as follows.

==========  ================================================================
gate        bound on the busy stop
==========  ================================================================
partition   8 + 14 + 12 cycles for each entry sent but not yet taken at the
            request, plus 1,030 while the frame-end sweep is due. It is
            checked only when no timestamp, frame edge or configuration write
            came after the request.
clk_tdc     The last passed edge comes at most 8 cycles after the fall of the
            last ``ts*_valid``.
==========  ================================================================

A restart runs from its request to the first accepted event:

- A partition is restarted by the timestamp that wakes it. The request is the
  clk_tdc edge at which that timestamp's FIFO write moves the partition's
  ``stat_wr_gray``, and the event is the edge at which its ``stat_pop`` rises.
  A partition whose bit is cleared with nothing waiting has no event, and this
  is logged but not counted.
- clk_tdc restarts from the clk_core edge that clears its bit to the first
  edge that passes the gate.
- clk_ro restarts from the clk_core edge that clears its bit to the first beat
  or header word that a host holding its ready high takes on the ungated
  clk_ro.

Every stop must complete before its bit is cleared, and every restart must
complete, or the run fails.

The pulse widths are taken on every gated output after the resets, from each
rising to the next falling edge (high) and from each falling to the next
rising edge (low).

The accounting is kept for each gate:

- For a partition, the FIFO writes must equal the pops and discards, the state
  writes must equal the pops, and ``PERF_POPS`` must equal the pops seen at the
  partition's port. No pop or discard may come without an entry.
- For clk_tdc, every timestamp sent must be written to its FIFO without
  overflow, and every clk_tdc edge that samples a timestamp must pass the gate.
- For clk_ro, the host must take exactly three header words and 2,048 beats
  for each frame, with ``depth_hdr_last`` and ``depth_last`` in their places,
  and each beat must equal the word of the depth buffer that the readout order
  gives.

Busy stops
----------

The cases below were read at 117.5 MHz in an earlier release and not read
again case by case at 135 MHz, where the smallest margin over all busy stops
is 7 cycles (table above).

==========  ====================================  =========  =========  ======
gates       case                                  busy stop  bound      margin
==========  ====================================  =========  =========  ======
partitions  stop during the frame-end sweep, 76   738 - 963  1,052      89
            to 301 cycles after the frame end
partitions  stop with 16 to 20 entries for one    197 - 247  214 - 262  7
            pixel in the FIFO, no new work
partitions  stop during a burst of new            42 - 45    none       none
            timestamps
u_gate_tdc  stop during a burst on all four       32 - 42    8 after    5
            quadrants                                        the burst
==========  ====================================  =========  =========  ======

A partition with work at the request kept its clock until the work was done
and then stopped in 1 cycle. clk_tdc stopped 3 cycles after the end of the
burst.

CLK_LAT against the exact figures
---------------------------------

After every stop and restart, the run reads ``CLK_LAT`` over APB. A field that
the last stop or restart should have recorded must equal its exact figure
(4095 for 4,095 cycles or more), and a field of a stop or restart that is not
recorded (cancelled, nothing waiting, stopped again before the event) must
keep its value. Any other value is an error of the run. Summed over the eight
RTL runs:

==============  ========  ===========  ====  ============  ==========
gate            new stop  new restart  kept  not recorded  mismatches
==============  ========  ===========  ====  ============  ==========
u_gate_core0    120       32           104   88            0
u_gate_core1    136       40           128   96            0
u_gate_core2    128       32           112   96            0
u_gate_core3    120       32           104   88            0
u_gate_tdc      64        64           144   8             0
u_gate_ro       72        64           168   8             0
==============  ========  ===========  ====  ============  ==========

New stop and new restart count the reads that found a newly recorded figure,
kept the reads that found a field unchanged, as they must, and not recorded
the stops and restarts that the definition leaves out. On the RTL of release
1.0 the first paired read fails (``CLK_LAT u_gate_core0 stop field 1793,
expected 1``).

What each run does
------------------

#. The resets are released, the threshold is set to 1 and the offsets of
   pixels 0 to 63 are written. Measuring starts after the clearing sweep.
#. In an open frame, each partition is stopped while idle, woken by one to
   three timestamps at a random phase, allowed to stop again and released,
   three times each.
#. clk_tdc is stopped four times while idle, with timestamps sent to one or
   two quadrants through the shut gate, and twice during a burst on all four
   quadrants.
#. Each partition is stopped right after 20 to 25 timestamps for a single
   pixel, which it takes one every 12 cycles.
#. All four partition bits are set during a burst of timestamps.
#. Each partition's stop bit is written right behind an offset write to that
   partition. Then all four partitions are stopped, and ``EM_CFG`` and one
   offset are written to them while stopped. Each partition must take every
   byte sent to it and stop again.
#. Partition 1 is stopped and woken while clk_tdc is stopped, partition 2
   while partition 0 is stopped, and partition 1 while partition 3 is
   stopped. The held partition is then woken by a timestamp of its own.
#. The frame is filled and ended, and all four partitions are stopped during
   the frame-end sweep.
#. The frame is read out by a host on the ungated clk_ro that takes beats 75%
   of the time. clk_ro is stopped four times with beats in flight, and
   partitions 3 and 0 are stopped and released while clk_ro is shut.
#. A second frame is read out by a host that takes beats 40% of the time, with
   three more clk_ro stops.

Netlist runs
------------

The testbench reaches the gates in the netlist of ``dpe_top`` through the
instance names that survive synthesis, ``u_clkrst.u_gate_core0.u_cell`` to
``u_clkrst.u_gate_ro.u_cell`` (pins ``GCLK`` and ``GATE``). It reads ``CTRL``
on the nets ``u_regs.ctrl[0]`` to ``u_regs.ctrl[5]`` and the depth buffer
inside the SRAM instances ``u_depth0.u_macro`` to ``u_depth3.u_macro``. Every
partition signal is taken at the ports of ``u_quad0`` to ``u_quad3``, which are
the same in the RTL and in the hardened partition. Define ``GATES_TOP`` when you
compile the top's netlist, so that the testbench takes the netlist's names.

Note that the netlist keeps each partition enable register, which resets to 1,
as its complement. A probe on that register would read the wrong polarity,
which is why the run request is read from the gate's enable pin.

What is not covered
-------------------

- No run carries delays, so the pulse widths show the gate's logic and not the
  skew or duty cycle of a routed clock tree.
- A stop bit cannot reach a partition while a configuration request is open,
  because the register file completes each configuration handshake before it
  takes the next APB write. The closest case was run: the bit was set 18 to 20
  cycles after the partition's acknowledge fell, when the partition was idle,
  and it stopped in 1 cycle.
- Stops during any reset and during the clearing sweep after reset are not
  exercised.
- A partition whose bit is cleared while entries are waiting does not occur,
  because entries of an open frame wake it first. A partition woken by a frame
  command has no restart event.
- A clk_ro restart with a host that stalls is compared with ``CLK_LAT`` but
  held to no limit, since the bound of 10 cycles assumes a host that takes
  every beat at once. Such restarts took up to 24 cycles at 40% ready.
- A partition that wakes and stops again before its first pop is not
  exercised.
- Each set ran eight seeds, so eight phases of each clock against clk_core.

Running the checks
------------------

Run ``make check-stop-restart`` for the RTL and ``make
check-stop-restart-gates`` for the netlists. The netlists default to
build/dpe_quad/final.v and build/dpe_top/final.v, and you can name others with
``SIM_QUAD_FINAL`` and ``SIM_TOP_FINAL``. Set ``SIM_SEEDS`` to run other seeds,
for example ``SIM_SEEDS="11 12"``.

Each run prints its verdict and ``FIGURE`` lines, and the target ends with the
two tables above for its runs and a ``PASS`` or ``FAIL`` line. The logs are in
build/simchecks/: stop_restart_N.log for the RTL,
stop_restart_partition_netlist_N.log and stop_restart_netlists_N.log for the
netlists. Each log lists every stop, busy stop, restart and ``CLK_LAT`` read
with its time.

``make check-sim-cases`` runs each check once on a bad input, where it must
fail with the line shown. The bad inputs in tests/cases/ are:

- sim_stop_ro_gate_early.patch, in which the clk_ro gate closes before the
  readout drops its valids, so the host takes the same beat again.
- sim_stop_wake_sync_late.patch, which adds two synchronizer stages to the
  sequencer's write pointers. The hardware meter, which counts from the run
  request, still reads 7 there, so a measurement that started at the run
  request would pass.
- sim_stop_sweep_slow.patch, in which the sweep reads only in every other A
  cycle.
- sim_gates_core2_enable_high.sed, which ties the enable of ``u_gate_core2``
  high in a copy of the top's netlist.

===============================  ==========================  ======================================
bad input                        check                       line in the log
===============================  ==========================  ======================================
sim_stop_ro_gate_early.patch     check-stop-restart          ``ERROR beat 38 is 0x4b074aca, the
                                                             buffer holds 0x4b814b44``
sim_stop_wake_sync_late.patch    check-stop-restart          ``u_gate_core0 restart 11 core
                                                             cycles, limit 10``
sim_stop_sweep_slow.patch        check-stop-restart          ``u_gate_core0 busy stop 1987 core
                                                             cycles, 935 over its bound``
sim_gates_core2_enable_high.sed  check-stop-restart-gates    ``the stop of u_gate_core2 never
                                                             completed``
===============================  ==========================  ======================================

The tool commands behind these targets are listed in tools/.
