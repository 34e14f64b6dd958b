Design review
=============

The plan was reviewed before any design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each fault below has a failing case and the fix that went into the
specification. The last column names the test or run that covers it, and the
state of that cover at the commit of this file.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - Two events on pixel 37 popped at cycles 1 and 3. A wait in S1 until
       the first one can forward makes the second write at cycle 23, 20 cycles
       after its pop, and every event behind it waits too.
     - serious
     - The hazard check runs on the FIFO head before the pop, so the wait is
       spent in the FIFO and pop to write is 14 cycles for every event.
     - bench run ``hotpixel`` (``update_latency_cycles`` 14), pipeline model
       ``em_pipeline.m``: both pass
   * - R2
     - A mode of weight 0.2, pulse sigma 2 bins, seeded 5 bins off: a plain
       1/n step leaves 1.3 bins of bias after 1,000 photons.
     - serious
     - Per-mode step ``r_k / (count w_k + r_k)``.
     - model test ``model_convergence`` (one mode passes, two modes lose the
       mode in 70 of 200 trials), bench compares the RTL bit for bit: passes
   * - R3
     - 8-bit weights stop moving once n > 512 w, and whole-bin positions
       freeze after a few photons, so a weight of 0.05 reads 0.17.
     - serious
     - 64-bit state word: two 19-bit positions with 5 fraction bits, two
       10-bit weights, 6-bit count saturating at 63, background derived.
     - model test ``model_convergence``: positions keep moving, but a true
       weight of 0.05 reads above the default threshold at 413 of 450,000
       photons, so this check fails
   * - R4
     - After a sweep every weight is 0, so the first photon has zero
       likelihood and zero sum, and the pixel never leaves zero.
     - serious
     - Seeding of the lightest mode, background at full weight after a clear,
       floor on the sum.
     - bench run ``frames`` (nonzero depth from the first photons): passes
   * - R5
     - A stopped partition fills its FIFO in 64 cycles, holds PREADY low on a
       table write, and never sweeps at frame end.
     - serious
     - Pending work (FIFO entries in a frame, a command, a configuration
       write) wakes the partition, which stops again once idle.
     - bench run ``stop_quad``, protocol model ``frame_protocol.m``: both
       pass
   * - R6
     - After a clk_tdc restart the write side's read pointer is stale for two
       edges, so two timestamps count as overflow into an empty FIFO, and
       timestamps that meet the shut gate are lost silently.
     - serious
     - Two-entry holding stage before the FIFO write, and the gate is held
       open by any ``ts*_valid`` and by a busy holding stage.
     - bench run ``stop_tdc``: passes
   * - R7
     - A core reset alone puts the read pointer at 0 while the write pointer
       stays at 17, and slots 0 to 16 are popped again.
     - serious
     - Either reset clears both sides of every two-clock FIFO and counter,
       each side released by its own synchronizer.
     - bench runs ``reset_core``, ``reset_tdc``, ``reset_ro``, ``reset_apb``:
       pass
   * - R8
     - The host samples on the ungated clk_ro. The gate closes with
       ``depth_valid`` and ``depth_ready`` high, and the host takes the same
       beat on every edge of the stop.
     - serious
     - The valids drop one edge before the gate closes and rise at the first
       gated edge after restart.
     - bench run ``stop_ro``: passes
   * - R9
     - u_quad3's interface of 120 signals does not fit a 30 um band and
       channel, with no room for repeaters.
     - serious
     - ts2 and ts3 enter under the notch, the partition interface is narrowed
       (16-bit results, 8-bit configuration), and a 60 um top strip carries
       u_quad2 and u_quad3 with repeaters.
     - top global route without overflow (run top-09), flat timing into
       u_quad3 (``check-flat-timing``): both pass
   * - R10
     - The plan's flop count gives 356,000 um2 of cells and a 1,165 um side,
       which overflows both arms of the L.
     - serious
     - The partitions and the outline are sized from the first synthesis.
     - first synthesis of both levels in runs/ and the specification's
       derived sizes: done
   * - m1
     - Up to 32 events of frame N sit in the FIFO at frame end and land in
       frame N + 1.
     - minor
     - Write-pointer marks at frame start and frame end.
     - bench run ``frames``: passes
   * - m2
     - ``paddr[11:0]`` is exactly the four offset tables and leaves no room
       for registers.
     - minor
     - Address and data window for the tables.
     - bench run ``apb``: passes
   * - m3
     - A result valid frozen high by a stop is taken every cycle.
     - minor
     - Partition outputs are taken only after a passed gated edge, and a
       partition stops only when idle.
     - bench run ``stop_quad``: passes
   * - m4
     - Testing "being read out" lets frame N + 1 overwrite an unread frame N
       if clk_ro stops first.
     - minor
     - Buffer-full flag cleared only by the readout's done toggle.
     - bench runs ``frames`` and ``stop_ro``: pass
   * - m5
     - A short core reset during an APB write returns PSLVERR for a write
       that still happens.
     - minor
     - PSLVERR only for an access raised while the core is in reset.
     - bench run ``reset_core``: passes
   * - m6
     - Default 40 um halos leave 31 um in the north spine for the depth
       SRAM stack.
     - minor
     - Halos of 15 to 20 um and channel heights written in the floorplan
       script.
     - floorplan check of the partition in CI, ``check-channels``: pass
   * - m7
     - The SRAM inputs need about 1 ns of hold against 0.3 to 0.5 ns of
       clock-to-output.
     - minor
     - Hold repair on every SRAM data and address pin.
     - sign-off hold at both corners, both levels: passes

Second review
-------------

A second reading of the plan gave five more cases. Each is handled in the
specification as written above it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - N1
     - A core reset leaves the state SRAMs as they were, so a pixel with count
       63 and weight 0.8 at an old time outweighs the new target for the next
       20 photons, and after power-up the first frame starts from random
       state.
     - serious
     - Every core reset release runs the clearing sweep before any event or
       command is taken.
     - bench run ``reset_core``: passes
   * - N2
     - A clk_ro reset during readout leaves the buffer-full flag set in
       clk_core, so depth output stops for good, and a core reset clears the
       flag while the scanner still reads.
     - serious
     - rst_ro_n frees the buffer through a synchronizer in clk_core, and
       rst_core_n also resets the readout.
     - bench runs ``reset_ro`` and ``reset_core``: pass
   * - N3
     - A clk_tdc reset during the frame-end drain clears the FIFO but not the
       end mark, so the sweep never starts, and an asynchronous clear of the
       read pointer can mix the head's pixel address.
     - serious
     - rst_tdc_n reaches the core side as a synchronized flush request that
       clears the read pointer and the marks and ends the drain, and the write
       side stays in reset until the flush is done.
     - bench run ``reset_tdc``: passes
   * - N4
     - Marks taken by a stopped partition on its own synchronizer are stale,
       so photons of the new frame are discarded or photons of the old one
       lost.
     - serious
     - The top synchronizes each write pointer on the ungated clk_core,
       latches the marks there and sends them with the command.
     - bench run ``stop_quad``: passes
   * - N5
     - With the clk_tdc gate shut, the release must cross into a clock that
       has no edges yet, so the first timestamps of a burst are lost.
     - serious
     - Any ``ts*_valid`` opens the gate for the edge that samples it, and a
       busy holding stage keeps it open until the write is complete.
     - bench run ``stop_tdc`` and ``check-stop-restart``: pass

Findings after the first sign-off
---------------------------------

Reading the first sign-off of both levels, its run records and the hand-off
views gave the cases below. Each has its fix and the test or run that covers
it, with the state of that cover at the commit of this file.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - S1
     - The stop and restart figures had two definitions. The testbench took
       ``CLK_LAT``, which counts clk_tdc and clk_ro in their own cycles, and
       the simulation counted clk_core cycles from a partition's run request
       instead of the stop request or the waking timestamp.
     - serious
     - One definition in the specification (section "Stop and restart
       latency"), in clk_core cycles from the request to the last passed edge
       or the first accepted event. The simulation measures it exactly and
       the testbench bounds it from ``CLK_LAT``.
     - ``make check-stop-restart`` and ``check-stop-restart-gates``: stop 6,
       restart 9 at worst, pass; testbench bounds (run record bench-01),
       checked against a probe and equal to the exact figure in each gate's
       worst case: stop 6, restart 9, pass
   * - S2
     - A stop requested during traffic waits for the work to end, and the
       testbench no longer counted it, so a stop that never completes could
       pass.
     - serious
     - The specification bounds a busy stop by the work at hand plus 8
       cycles. The testbench prints ``busy_stop_cycles`` and fails a stop
       that does not complete.
     - testbench runs ``stop_quad`` and ``stop_tdc`` (``busy_stop_cycles``
       1048, each busy stop held to its bound by a STATUS read, a stop still
       running 2 us past its bound fails); ``check-stop-restart`` busy stops
       (worst 963 cycles during a sweep, bound 1,052): pass
   * - S3
     - Three of 30 mutants survived at each level, named only in build
       output.
     - moderate
     - Better tests where a port or register can show the mutant, and a
       reason per survivor in run record bench-01 where none can.
     - sign-off mutants check: the top catches 29 of 30 and the partition 27
       of 30; run record bench-01 gives each survivor's reason (top 27 only
       shows after a span of about 140 ms; partition 1, 7 and 18 change
       nothing that the ports can see)
   * - S4
     - Exceptions covered 5,564 of 16,369 timed endpoints at the top with no
       breakdown, and the flow's SDC differs from the sign-off's.
     - moderate
     - Run record exceptions-01 counts every exception's endpoints and
       proves that no crossing or reset bound covers a path inside one
       clock. Two flow-only false paths of the top matched no path and were
       removed.
     - ``make report-exceptions``: 0 same-clock paths under a bound
   * - S5
     - The partition's abstract has no antenna areas, so the top's antenna
       check cannot judge nets across the partition edge.
     - moderate
     - A stricter copy of the kit's antenna deck, made at run time, is run on
       the top's merged GDS.
     - ``make check-antenna-strict`` (run record antenna-01), and its bad
       case ``check-antenna-strict-case``
   * - S6
     - The top's static drop figure did not say whether the partitions'
       current is in it.
     - minor
     - Run record ir-01 shows that each partition's power is drawn at its
       supply pins, and sums the drop of both levels per rail.
     - run record ir-01: 0.16% on VDD, 0.14% on VSS, against 3%
   * - S7
     - The README's cell total did not follow from its own rows.
     - minor
     - The README gives both counts that the sign-off reports, each with its
       definition.
     - README, from run record signoff-02
   * - S8
     - In the one-mode estimator a true weight of 0.05 read above the
       default threshold at 413 of 450,000 photons, against a bound of none.
     - moderate
     - The specification (section "Weight noise") derives the rate for an
       ideal estimator with the same window (about 305 of 450,000) and sets
       the bound at twice that, 610.
     - ``make model-test``: the one-mode checks pass; the two-mode loss stays
       a listed miss
   * - S9
     - A clean checkout placed the top on the provisional partition abstract,
       because make chose the partition's views when it read the makefile,
       before the partition existed.
     - serious
     - ``make views`` builds the top in a second make once the partition's
       views exist.
     - clean-checkout ``make signoff`` (run record signoff-02)
   * - S10
     - Every timing view was written on the nominal extraction, while the
       sign-off times each corner on capacitance scaled by 1.12 and 0.88.
     - serious
     - Each view is written on its corner's wires, and the top was built
       again on the new partition views (run record top-10).
     - ``make check-liberty``
   * - S11
     - The top's views missed the signed-off port timing by up to 511 ps:
       their clock-to-output arcs carry no on-chip variation, and the flow's
       extraction spreads each net's capacitance differently from the
       sign-off's.
     - serious
     - The top's hand-off Liberty and SPEF are written from the sign-off's
       extraction of the same layout, and the integration notes tell the
       chip to derate the delay arcs by 5%.
     - ``make check-liberty`` (run records liberty-01 and liberty-02)
   * - S12
     - The top's LEF obstructed its whole bounding box, the notch included.
     - serious
     - An ``OVERLAP`` polygon of the L and obstructions over the L only.
     - LEF read back by the layout tool: 24 obstruction boxes, none in the
       notch; the script refuses a pin shape in the notch
   * - S13
     - The interface description put the top's own flops ahead of the
       partitions on each scan chain, the reverse of the netlist.
     - minor
     - Corrected, and the chains are described from the routed netlists.
     - ``make scan-chains`` (doc/scan_chains.rst)
   * - S14
     - Top chains 0 and 1 pass from u_quad3's clk_core flops to the top's
       pclk and clk_ro flops with no lockup latch.
     - minor
     - None in the layout. The partition's clock arrives later than the
       top's pclk and clk_ro trees in shift mode, so hold at that step has
       positive margin. A build that added a latch on u_quad3's clock pin
       shifted correctly, but its new placement missed the sign-off's
       shift-mode output hold at the fast corner by 6.6 ps on three
       ``depth_data`` outputs, which the top's routed repair does not cover
       in that mode, so the layout without it was kept.
     - sign-off shift-mode hold at every corner: passes at release 1.0;
       closed in release 1.1 by T2
   * - S15
     - The specification said that ``CLK_LAT`` fields are always smaller than
       the defined latencies, but a partition's restart field is 2 cycles
       short of the exact figure.
     - minor
     - The specification now gives each field's relation, and the testbench
       adds the synchronizer stages to its bound.
     - ``check-stop-restart`` logs each field beside the exact figure
   * - S16
     - clk_ro stopped while idle, a frame written during the stop: the first
       header word reached the host 10 to 12 core cycles after the restart,
       against 10, because the header FIFO's write pointer crossed on the
       gated clk_ro and needed two edges after the gate opened. ``CLK_LAT``
       did not count that restart.
     - serious
     - The pointer crosses on the ungated clk_ro, and a waiting header makes
       the restart count (RTL change after the freeze, for this finding).
     - testbench run ``stop_ro``: ``CLK_LAT`` restart 2 own cycles, 8 core
       cycles at most, pass; on the RTL before the fix the field kept 15 and
       the check fails

Release 1.1
-----------

Release 1.1 changes the routed top of release 1.0 by an ECO. The change was
reviewed like the plan, and the findings below came from reading release 1.0
and from the ECO's own runs. Run record eco-01 gives the ECO's figures.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - T1
     - A partition stopped during its clearing sweep reads a ``CLK_LAT``
       stop field counted from the fall of its run request, a few cycles,
       against a busy stop of about 1,050 cycles from the request. The
       clk_tdc and clk_ro fields count their own cycles from the
       synchronized bit and saturate at 15, so no field gives the latency
       that the specification defines.
     - serious
     - ``CLK_LAT`` counts every gate in clk_core cycles by one rule, busy
       stops included, in 12-bit fields (specification, section "Stop and
       restart latency"). The RTL change is the patch of the ECO.
     - ``check-stop-restart`` asserts every field equal to its exact figure
       (RTL and the ECO's netlists); it fails on the release 1.0 RTL at the
       first read. Testbench runs ``stop_quad``, ``stop_tdc`` and
       ``stop_ro``
   * - T2
     - Design review S14: top chains 0 and 1 leave u_quad3's clk_core flops
       for the top's pclk and clk_ro flops with no lockup latch.
     - minor
     - The ECO puts ``scan_lockup_quad_0`` and ``scan_lockup_quad_1`` at
       u_quad3's scan outputs, open in the low phase of its clock, and
       repairs shift-mode hold on the routed wires of the changed nets.
     - ``make scan-chains`` lists no boundary without a latch,
       ``make check-scan-shift`` flushes every chain, sign-off shift-mode
       hold of ``dpe_top_eco``
   * - T3
     - The sign-off's rtl check of ``dpe_quad`` leaves 205 of 10,484 compare
       points (the EM products) to random runs, and the project proved the
       partition only after global placement.
     - serious
     - The final netlists are proved with the equivalence checker in
       ``make signoff``: the partition's routed netlist, and the ECO's top
       with the partitions at their pins. A proof that does not finish fails
       and lists its undecided points.
     - ``check-equiv-quad`` and ``check-equiv-top`` (their names since release
       1.2); each fails on a copy with
       one gate inverted
   * - T4
     - ``check-liberty`` missed on five arcs of ``ts1_time[0]`` by up to
       3.8 ps over 20 ps.
     - minor
     - The views' port arcs are timed again behind the budget's driver and
       load and merged into each view (run record liberty-03).
     - ``make check-liberty``: every arc within tolerance
   * - T5
     - The first layout of the patch missed the 8.5 ns bound from the
       clk_tdc stamp to the clk_core latency by 2.1 ns, because the age
       correction read the foreign stamp through a 13-bit subtraction.
     - serious
     - The stamp is taken into a clk_core register first and corrected a
       cycle later, when counter and cycle count have both moved by one.
     - sign-off slack of ``dpe_top_eco``
   * - T6
     - Clearing the bit of a stopped partition never records a restart,
       because in an open frame a waiting timestamp wakes the partition
       first, and the clk_ro restart bound of 10 cycles holds only for a
       host that takes every beat at once (24 cycles at 40% ready).
     - minor
     - The specification states both, and which wakes (timestamp, frame
       command, configuration write) make the next stop count from the fall
       of the run request.
     - ``check-stop-restart`` runs each case
   * - T7
     - The ECO's first clock attachment hung new buffers on the net that
       clocks a depth SRAM, whose hold time follows the slew at its clock
       pin: SRAM input hold fell from +0.104 to -0.023 ns.
     - serious
     - New registers go only on clock nets that clock nothing but flops and
       tree buffers.
     - the ECO's own report (``sram_hold_slack_ns``), sign-off hold of
       ``dpe_top_eco``

Reset coverage
--------------

Each reset is asserted alone, in mid-traffic, and with every port used in the
first cycle after it ends. The testbench run that covers each case is below;
run record bench-01 gives the assertions.

==========  ============  ===========  ===============================
reset       alone         mid-traffic  first cycle after, every port
==========  ============  ===========  ===============================
rst_core_n  reset_core    reset_core   reset_core
rst_tdc_n   reset_tdc     reset_tdc    reset_tdc
rst_ro_n    reset_ro      reset_ro     reset_ro
presetn     reset_apb     reset_apb    reset_apb
==========  ============  ===========  ===============================

Every run passes at both levels in the sign-off's bench check.

Release 1.2
-----------

Release 1.2 gates register clocks at both levels (design document "Register
clock gating", run records power-01 and gate-01). The plan was read once
against the requirements before it was written down, which gave U1 to U5, and
then reviewed by a reader with no part in it, which gave G1 to G9. Trial
syntheses and layouts of the gated RTL gave H1 to H3.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - U1
     - Inferred gates are barred by don't-use, and once freed, synthesis ties
       their test enable low. A FIFO entry whose enable decodes the write
       pointer is then clocked on only some shift cycles, so its chain
       breaks.
     - serious
     - The cell is freed in every synthesis call in one commit, and the scan
       stage wires each tied test enable to ``scan_en``. The partition's
       stitch follows a gate through its clock pin (a gate enabled by a port
       had sent its flops to no chain) and stops on a flop that no chain
       takes.
     - ``make check-clock-gates`` (fails on a copy with one enable tied low),
       ``make check-scan-shift``, CI's floorplan check: pass (481 partition
       gates, 17 at the top)
   * - U2
     - clk_ro has 0.183 ns of insertion budget left, and one gate with its
       leaf buffers costs about 0.26 ns at the slow corner.
     - serious
     - No register gate is clocked by clk_ro.
     - ``make check-clock-gates`` fails on a gate behind clk_ro other than
       its stop gate (and on the top without that exemption);
       ``make check-clocks``: clk_ro 3.217 ns, pass
   * - U3
     - After the fold of release 1.1, the top's crossing list named
       ``u_perf.u_meter_*.update`` and the old latency registers, which no
       longer exist, and make signoff ran checks that read the ECO's build.
     - minor
     - The crossing list names the new meter registers, and the ECO's build,
       configuration and layout-digest check left make signoff.
     - ``signoff run signoff/dpe_top.toml --only crossings`` on the folded
       sources: pass
   * - U4
     - A power estimate from a synthesized netlist has ideal clocks and
       leaves out most of the 6.81 mW of clock-tree power.
     - minor
     - The estimate is made on the 7_cts database with the activity of that
       netlist, by the sign-off's power analysis.
     - run record power-01: 10.8 mW estimated after the tree, 9.79 mW
       signed off (method within 2% on release 1.1)
   * - U5
     - A stuck enable of a pure power enable changes no output, and the held
       testbench cannot change, so new enables could drop the mutant score
       below its bar.
     - serious
     - Load conditions keep to valids that the function already has, and the
       mutant check runs on the gated RTL at both levels before the first
       layout.
     - ``signoff run --only mutants`` on the gated RTL, both levels: partition
       27 of 30 and 17 of 20, top 27 of 30 and 19 of 20, pass (run record
       gate-01)
   * - G1
     - Synthesis gated 552 of the partition's 3,162 bits, left
       ``u_fifo.mem`` ungated, and a register enabled by a port loses its
       multiplexer, so that gate carries the function.
     - serious
     - Run record gate-01 counts the gated bits per group from the netlist,
       and every gate enable is timed as a functional check. The FIFO memory
       stays ungated (H1).
     - run record gate-01; sign-off slack of both levels: pass
   * - G2
     - Synthesis would gate clk_ro registers with enables
       (``u_readout.entry``, ``u_perf.u_meter_ro`` stamps), against the clk_ro
       budget.
     - serious
     - As U2.
     - as U2
   * - G3
     - A trial with 17% of the partition gated raised clk_core skew over
       every level from 0.174 to 0.395 ns, and the partition's tree has no
       skew bound.
     - serious
     - The top's tree is held to 0.15 ns of skew. A bound of 0.15 ns on the
       partition's tree broke the 5.1 ns insertion limit and was not taken.
     - ``make check-clocks``: clk_core skew 0.497 ns, pass;
       ``make check-flat-timing``: pass (run record gate-01)
   * - G4
     - Gate enables at the top that come from partition outputs get half a
       cycle, and the check is at the gate's clock pin, which arrives before
       its flops.
     - minor
     - The top's gate enables come from registers of their own unit.
     - sign-off slack of ``dpe_top``, ``make check-flat-timing``: pass
   * - G5
     - The port budgets count from the mean clock arrival, which moves when
       the partitions' flops sit behind gates, so paths to the stop gates'
       enables and the published arrivals change.
     - minor
     - The integration notes give the arrivals of release 1.2.
     - ``make check-flat-timing``, ``make check-liberty`` (worst 8.8 ps):
       pass; integration notes give 4.13, 2.79, 3.11 and 3.68 ns
   * - G6
     - The rule "the valid of the stage that writes it" is wrong for
       ``bank_capture`` (also read by the sweep) and for the control capture
       registers (their strobes come a cycle late).
     - minor
     - ``bank_capture`` loads on ``s2_valid || sweep_write``, the sweep's
       result on ``first || second``, the control fields on ``frm_req`` and
       ``cfg_req``.
     - sign-off testbench, ``make check-stop-restart``, ``make check-xprop``:
       pass
   * - G7
     - ``check-clock-gates`` wanted at least one partition gate while
       gating was off, so make signoff failed at that commit.
     - minor
     - The minimum follows the synthesis setting.
     - ``make check-clock-gates`` passes at both levels
   * - G8
     - The plan said capture patterns test the enables, but no capture
       patterns are delivered.
     - minor
     - The plan says what covers the enables and that a gate enable stuck at
       1 is seen by no test.
     - open item in the README
   * - G9
     - The plan said crossing registers load only on their event, which is
       false for ``u_fifo.rd_gray``, ``u_ovf.count_gray`` and others.
     - minor
     - The plan names them.
     - none needed
   * - H1
     - Synthesis infers no gate on an enable computed by a register whose
       clear comes through the test-mode reset bypass from a port with a
       max-delay exception, so with the load conditions in the partition
       gated 51 bits.
     - serious
     - Synthesis reads the raw resets and free test controls as plain
       inputs of one period, and layout and sign-off keep the exception. The
       FIFO write side still gets no gate, because its enable also reads
       the read-pointer synchronizer.
     - synthesis log: 481 gates for 2,234 bits; ``check-equiv-quad``:
       EQUIVALENT
   * - H2
     - Synthesis infers no gate at the top, whose registers are all behind
       the clock cells of ``dpe_clkrst``.
     - serious
     - The top's gates are written into its RTL as ``dpe_clk_gate``
       instances with ``scan_en`` on the test enable.
     - ``make check-clock-gates``, ``check-equiv-top``: pass
   * - H3
     - The partition's pins were placed by the pin placer from the netlist,
       and with the gated netlist it moved 62 of the 107 pins of release 1.1,
       so the top could not take the partition in place.
     - serious
     - The floorplan places every signal pin from the listing of release
       1.1's LEF.
     - ``make check-pins`` (fails on a copy with one pin moved): pass

Release 1.4
-----------

Release 1.4 is the 135 MHz grade of clk_core on release 1.3's function,
outline and pins (specification, section "Speed grades"). The plan's review
gave four findings, listed here as 1.4-S1 to 1.4-S4, and the layouts at the
grade gave 1.4-W1 and 1.4-W2.

.. list-table::
   :header-rows: 1
   :widths: 7 34 8 28 23

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - 1.4-S1
     - Limits that give clk_core 8.5106 ns fail an SDC at 7.4074 ns with 3%
       uncertainty (0.2222 ns) in the sdc item, and would not hold the
       sign-off to 135 MHz.
     - serious
     - The limits give 7.4074 ns with [0.05, 0.2222] ns. Both design
       descriptions and functional SDCs carry the period, and every bound
       that the SDCs derive from it follows.
     - lock, design and bench checks at both levels in CI and the sign-off;
       the sdc item of the early runs (run record signoff-06)
   * - 1.4-S2
     - The plan read a gap of 0.5 ns between the partition's reading of the
       EM product and the flat one, so that the partition's repair would
       leave a path alone that the flat check fails.
     - serious
     - None on the design. The flat +0.616 ns was ``ts3_valid`` into the
       clk_tdc stop gate, and the EM product reads the same in both
       sessions. The flat check read nominal parasitics at both corners and
       now reads each corner's. Synthesis and repair at 7.4074 ns close the
       EM stages and the reset release into the depth writer, so no RTL
       changes.
     - run record grade-01 (release 1.3 and the grade's layout, both
       sessions); ``make check-flat-timing`` in every sign-off
   * - 1.4-S3
     - The stop-and-restart and X benches fixed clk_core at 8.5106 ns, so
       the grade's figures would be release 1.3's.
     - serious
     - Each bench reads ``+period_ns``, which make takes from the top's
       design description, and prints it. A run without a period fails.
       ``check-stop-restart`` also runs at 8.5106 ns.
     - logs of ``make check-stop-restart``: clk_ro stop 7 and restart 9 at
       7.4074 ns, 6 and 8 at 8.5106 ns (grade-01, signoff-06);
       ``check-sim-cases`` fails a period of 0
   * - 1.4-S4
     - A synchronizer that resolves late would add one clk_ro period (16 ns)
       to the worst clk_ro stop and restart, 9 and 11 cycles at 135 MHz.
     - not a fault
     - None. A late resolution needs the bit to change at a sampling edge,
       and the next edge then takes it at the moment of the worst clean
       phase. The specification gives the reason.
     - phase sweep of ``check-stop-restart`` over 64 seeds at 7.4074 ns:
       stop 7, restart 9 (grade-01)
   * - 1.4-W1
     - The partition's floorplan sized its core from the synthesized area.
       At 7.4074 ns synthesis gave 81 more cells, the core grew by a site and
       a row, and the die (1,448,100 um2) broke its goal and release 1.1's
       outline.
     - serious
     - The core is the specification's, 1189.92 x 1190.70 um, and the
       starting utilization is judged on it (52.0%).
     - sign-off goals, ``make check-pins``, ``make check-utilization``
   * - 1.4-W2
     - Top mutant 28 was set aside on a proof that no run kept.
     - minor
     - ``make check-mutant-proof`` synthesizes the partition with the mutant
       and proves it equal to the RTL. The same recipe with bit 9 must end
       NOT-EQUIVALENT.
     - ``make check-mutant-proof`` in ``make signoff``,
       ``make check-mutant-proof-case`` (signoff-06)

Release 1.5
-----------

Release 1.5 puts the partition's timestamp FIFO and the top's depth writer
fields behind clock gates on release 1.4's function, grade, outline and pins
(section "Timestamp FIFO" of the clock gating description). The plan's review
gave three findings, listed as 1.5-Q1 to 1.5-Q3. The work gave 1.5-W1 to
1.5-W6, and the reading of release 1.4 gave 1.5-R1 to 1.5-R3.

.. list-table::
   :header-rows: 1
   :widths: 7 34 8 28 23

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - 1.5-Q1
     - A gate on the FIFO write pointer is shut through reset, because its
       load condition is 0 then. A gate-level run that starts with the write
       side's reset already low gives the pointer no edge, and a random
       start value discards entries that were never written.
     - serious
     - The write pointer, the flags and the synchronizers stay on the
       ungated clk_tdc. Only the 32 entries and the two holding registers
       are gated.
     - the sign-off's bench on the gated RTL before the first layout, and
       its gate-level runs on the synthesized and final netlists from three
       random starts and from all ones (run records power-02, signoff-07)
   * - 1.5-Q2
     - An entry enable whose write term is stuck at 1 writes the holding
       register into the entry under the write pointer on every edge. That
       entry is unread except when the FIFO is full, and then the frame start
       discards it, so the testbench can miss it.
     - minor
     - None on the design. The mutant run of the gated RTL drew no mutant
       in the FIFO gates. The case was run by hand as a probe: with the
       write term stuck at 1 every bench run passes, so it is a listed miss.
       With the whole enable stuck at 1 all 12 runs fail. A test that fills
       the FIFO while the partition is stopped and compares each popped entry
       with the timestamp sent would catch it.
     - mutant runs of both levels on the gated RTL, and the two probes (run
       record power-02)
   * - 1.5-Q3
     - The plan took release 1.4's worst top hold (+0.110 ns) for the hold
       into the depth SRAMs, which is another path.
     - minor
     - The hold into the depth SRAMs was read at the fast corner first.
       Release 1.4 has +0.111 ns (sign-off, ``sram_addr[3]`` into
       ``u_depth0``) and +0.099 ns in the flat reading. With the fields gated
       it stays positive: +0.026 ns at the fast corner, ``sram_data[111]``
       into ``u_depth3``, now the top's worst hold.
     - run record power-02 (release 1.4 and the gated layout), signoff-07
   * - 1.5-W1
     - With the entries written as an array on 32 gated clocks, the RTL kept
       a memory with 32 write clocks in the sign-off's model, which its
       mutant prover cannot read. Idle-pin mutants were then not set aside
       and no survivor was tried, and both levels caught 25 of 30, under the
       bar of 26.
     - serious
     - Each entry is a register of its own in the RTL
       (``u_fifo.g_entry[i].data``), with the same function. The crossing
       entry of the partition's sign-off names those registers.
     - mutant runs of both levels: 28 of 30 and 18 of 20 (partition), 28 of
       30 and 19 of 20 (top), the same survivors as release 1.4 (power-02)
   * - 1.5-W2
     - With the depth writer's fields gated, the top's global route
       overflowed at ``u_depth2``'s pins. The 50 um channel of each depth SRAM
       pair held 12,900 um2 of cells in 15,350 um2 (84%), so half of the
       field registers were placed in the side corridors, and their wires
       and the gate's tree crossed the channel mouths.
     - serious
     - Each pair's channel is 70 um. The field registers sit at their SRAM
       pins, and global route has no overflow.
     - global route of the top in every build, ``make check-pins``,
       ``make check-utilization`` (power-02, signoff-07)
   * - 1.5-W3
     - clk_core skew over both levels was 0.588 ns against 0.6 ns. The top's
       tree builder sets the top's registers level with the latest leaf of
       the partition's view, about 0.15 ns after the partition's mean flop,
       and routing stretched the top's own spread to 0.337 ns with the depth
       writer's fields last (4.52 to 4.70 ns).
     - serious
     - The depth writer's fields are behind their own gate at the SRAM pins,
       which takes away the late tail: in signoff-07 the top's own flops
       spread 0.255 ns (4.388 to 4.643 ns) and the skew is 0.437 ns against
       the goal of 0.55 ns. A delay cell at each partition's stop gate took release
       1.4 from 0.588 to 0.459 ns, but its step of 0.2 ns is more than the
       remaining offset of 0.11 to 0.17 ns, so it was not taken.
     - ``make check-clocks`` in every sign-off (power-02, signoff-07)
   * - 1.5-W4
     - The partition's clk_tdc flops now lie 1.37 to 1.42 ns behind its pin
       (0.73 to 0.79 ns in release 1.4), more than the one gate stage that
       the plan expected, because the tree is balanced to the gated entries'
       sub-trees. The top balances its own clk_tdc registers to that, and
       the port budget of ``ts3_valid`` counts from their mean arrival while
       the stop gate's clock stays at the root, so the path into the stop
       gate's enable missed the sign-off by 0.133 ns. The top's ECO stage had
       read it 0.21 ns better on nominal parasitics.
     - serious
     - The top's ECO stage reads its extraction scaled to each corner, as the
       sign-off does, and repairs setup there before hold. Insertion stays
       under its limit of 4.6 ns, and the entry-to-pointer difference that
       the read side's margin depends on is at most 0.034 ns.
     - sign-off slack of the top, ``make check-clocks``,
       ``make report-arrivals`` (power-02, signoff-07)
   * - 1.5-W5
     - CI's floorplan check held the partition's synthesized area over its
       core to 1 point of 52%. The core is the specification's outline, and
       the FIFO's gates took about 1,800 cells off, so it read 50.9% and
       failed.
     - minor
     - The check takes the physical checks' bound of 3 points. After global
       placement the partition reads 51.8% and the top 53.2%.
     - ``make ci``, ``make check-utilization`` (signoff-07)
   * - 1.5-W6
     - An input of u_quad1 faces the plain channel to u_quad0, so its
       top-side diode stands at the channel's end. In the first release 1.5
       top the wire along the channel reached that diode only through
       Metal4, and the sign-off's antenna check failed at
       ``u_quad1/ts_pixel[2]`` (Metal3 ratio 375 against 200). The flow's own
       antenna check reported nothing. The partition view gives that pin's
       gate area on Metal4 only, which would explain the difference.
     - serious
     - Each of the partition's 62 signal inputs has a diode beside its pin
       inside the partition, and the partition's view gives each a diffusion
       area.
     - the sign-off's antenna check at both levels, ``make
       check-antenna-strict`` (signoff-07)
   * - 1.5-R1
     - The physical checks description showed the first pass's results of
       22 December, with three failures, and said that both corners read one
       set of parasitics.
     - minor
     - The section gives the latest run record's figures, with the run named.
     - the physical checks description
   * - 1.5-R2
     - The partition's routed-netlist proof took 711 s on an idle machine and
       1,309 s on a loaded one against a budget of 1,800 s, so a release run
       could fail on machine load.
     - minor
     - The routed netlist is proved against the synthesized one, gate level
       against gate level, and that against the RTL with the synthesis
       stages as hints. Both proofs take seconds, and their budgets are 600
       and 300 s.
     - ``make check-equiv-quad`` and ``check-equiv-quad-cases`` (tools
       README, signoff-07)
   * - 1.5-R3
     - The integration notes asked for a clk_core duty cycle "close to" 50%
       without a range.
     - minor
     - The notes give the range and what sets it: the narrowest gated high
       pulse and the two falling-edge paths, read flat by
       ``make report-pulses``.
     - integration notes, section on clocks (signoff-07)

Release 1.6
-----------

Release 1.6 puts spare cells and a metal-programmable revision field into both
levels' base layers, adds the metal-only ECO stage and a committed base-layer
listing of each level, and recovers the clock-tree figures that release 1.5
lost, on release 1.5's function, grade, outline, pins and testbench (spare
cells and metal-only changes). The plan's review gave 1.6-T1 to 1.6-T6. The
work gave 1.6-W1 to 1.6-W6.

.. list-table::
   :header-rows: 1
   :widths: 7 34 8 28 23

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - 1.6-T1
     - Spare flops clocked from a tie and left off the chains stop the
       partition's scan stitch ("no clock port found") at global placement,
       and past it fail the floorplan check's "every scan flop is on a
       chain", the scan description and the timing checks' unclocked
       registers.
     - serious
     - Each spare flop takes its domain's clock and synchronized reset in the
       RTL, ``scan_en`` on its scan enable and a tie on ``D``. The stitch puts
       it on its domain's chain after the clusters are placed, and the clock
       tree hangs it on the nearest leaf.
     - CI's placed levels (scan stitch, floorplan check, ``signoff run
       --early``), ``make check-spares``, ``make check-scan-shift`` through
       chains that hold spares (signoff-08)
   * - 1.6-T2
     - The partition's floorplan stage strips every buffer, and synthesis
       drops unread cells, so spare buffers and delay cells would vanish while
       every proof and sign-off item still passes.
     - serious
     - The spares are an RTL module of kit cells, each with ``dont_touch``
       for synthesis. The floorplan stage sets ``dont_touch`` in the database
       on every spare gate, buffer, delay cell, diode and tie before the
       buffer removal. The flops stay free, since the stitch and the tree must
       reconnect them, and the spare check counts them by master. The module
       route was settled on CI's placed levels: the stitch, the floorplan
       check, ``--early`` and the placed-netlist proof all pass with it.
     - the floorplan check's spare count at placement, ``make check-spares``
       on both final databases, its bad input (a spare buffer removed) in
       ``make check-phys-cases``
   * - 1.6-T3
     - Synthesis removes the unwired tie of each revision bit and folds the
       wired constant into the read multiplexer, so no pin carries ID[i].
     - serious
     - Each bit's AND gate sits in ``u_regs.u_revision``, whose boundary
       synthesis keeps, so no constant passes into it. The sixteen ties are
       kept in synthesis and in the database from the floorplan on.
     - ``make check-revision`` (synthesis), ``-placed`` (CI) and ``-final``
       (``make signoff``), ``make check-revision-case`` with bit 0 folded
   * - 1.6-T4
     - No database is committed, so a metal change could be made on a
       rebuild that differs from the released masks and still pass the
       frozen base-layer item against its own start.
     - serious
     - Each release commits a base-layer listing of each level. The ECO stage
       compares the rebuilt start with it before any edit and stops on a
       difference, and records the thread count and tool versions.
     - the comparison in the ECO stage and its bad inputs (eco-02)
   * - 1.6-T5
     - With clk_tdc skew at the 0.6 ns limit a metal change that loads a leaf
       has no room, and the trial recorded no clock figures.
     - serious
     - The project's goal for clk_tdc skew is 0.50 ns. The trial's record
       gives ``make check-clocks``, the depth SRAM hold and the nets rerouted.
     - ``make check-clocks`` in the release sign-off (signoff-08) and after
       the trial (eco-02)
   * - 1.6-T6
     - Nothing is placed at the floorplan, so clusters fixed there land by
       guess.
     - minor
     - Clusters are placed after the first global placement, at centres of
       their domain's registers, and fixed there before scan stitching.
     - the layout picture with the spares marked, ``make check-spares``
   * - 1.6-W1
     - A cluster as planned has one tie-low and one tie-high cell for 26 tied
       inputs, and the library's fanout limit of eight, which the sign-off's
       electrical check applies, would fail on every cluster.
     - serious
     - A cluster has two tie-low and two tie-high cells, each with at most
       eight inputs (19 cells a cluster).
     - the sign-off's electrical check at both levels (signoff-08)
   * - 1.6-W2
     - The plan's counts (some 20 clusters a partition, 12 at the top) leave
       registers far from a spare flop: at the top twelve clusters left
       clk_core registers 412 um and clk_ro registers 560 um from their second
       nearest spare flop, against the plan's 150 um.
     - serious
     - The count follows the reach: 26 clusters a partition (20 clk_core, 6
       clk_tdc) and 39 at the top (26 clk_core, 8 clk_ro, 3 clk_tdc, 2 pclk).
     - the reach items of ``make check-spares``
   * - 1.6-W3
     - At the top, the ECO stage's crosstalk repair strung repeaters along
       the routed reset trees of the spares' domains, and the recovery path
       from the core reset synchronizer to the far depth writer fields went
       from +2.19 ns after detailed routing to -0.74 ns at sign-off.
     - serious
     - The reset trees are ``dont_touch`` during the ECO stage's repairs, and
       keep the buffering that placement and global routing gave them. The
       crosstalk estimate on them stays a warning, as in release 1.5.
     - the sign-off's slack check (recovery) at the top (signoff-08)
   * - 1.6-W4
     - The partition's clk_core tree drew 3.80 mW in release 1.5 against
       2.67 mW in release 1.4 with the same RTL below the gates: the tree
       stage asked for 100 um between tree cells, the builder took 151 um and
       balanced every branch to the latest by padding, so paths grew to 14 to
       19 stages, mostly ``buf_8`` in the trunk that runs at the full clock
       rate.
     - serious
     - Stages of up to 600 um and no ``buf_16`` below the root cells: 4 to 7
       stages, clk_core tree 2.96 mW with the spares (2.49 mW without).
     - run record quad-08, the sign-off's power check (signoff-08)
   * - 1.6-W5
     - The top's tree narrowed the clk_core high phase by 0.228 ns (3.1%), and
       the depth SRAMs' clock pins lay 0.158 ns after the field registers that
       write them, so their hold (+0.026 ns) rested on 645 hold cells.
     - serious
     - The top's tree uses no ``sg13g2_buf_4``, whose rising edge is the
       slower, and the SRAM write clocks are driven from ahead of the field
       gate: high phase narrowed by 0.100 ns at most, duty range 46.4% to
       54.3%, depth SRAM hold +0.122 ns.
     - run record top-12, ``make report-pulses``, ``make report-sram-hold``
       (signoff-08)
   * - 1.6-W6
     - Spare flops of clk_tdc spread over the partition's write side to meet
       the reach rule, and the tree builder balances every clk_tdc sink to
       the latest, so the trunk to the FIFO's entry gates grows and the
       entries lie 1.22 to 1.27 ns behind the pin against 0.93 to 0.97 ns
       without spares.
     - minor
     - None in this release: the figure is better than release 1.5's 1.37 to
       1.42 ns, clk_tdc skew stays at 0.343 ns against the goal of 0.50 ns,
       and the FIFO's read side keeps its margin. Listed in the README's open
       items.
     - ``make report-arrivals``, ``make check-clocks`` (signoff-08)

Release 1.7
-----------

Release 1.7 fixes a gap in the frame sequencer by a change of metal and vias
alone on release 1.6's base layers, with the revision moved to 0x02. The
plan's review, by reading the requirements, the plan and release 1.6, traced
the fault and found it real as stated, and the IDLE path, a done toggle
against the header push, the resets and the sequencer's other rows sound. It
gave 1.7-U1 to 1.7-U5. The work gave 1.7-W1.

.. list-table::
   :header-rows: 1
   :widths: 7 34 8 28 23

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - 1.7-U1
     - An ECO configuration that names the unpatched RTL and release 1.6's
       synthesized netlist finds ``u_seq.buffer_full`` and
       ``apb_prdata[1:0]`` different in its equivalence check, and the
       gate-level runs expect 0x4450_4502 from a netlist that reads 0x01.
     - serious
     - The configuration names the design description of the patched copy
       and the synthesis of the patched RTL (``make eco-src eco-synth``). The
       patch moves the two revision ties in the register file's RTL too.
     - the ECO sign-off's equivalence, rtl, bench and gatesim checks;
       ``make check-equiv-eco`` (ECO's netlist against the patched RTL and
       its synthesis, release 1.6's top shown not equal)
   * - 1.7-U2
     - A rerouted-net goal bounded by the edits alone fails, since the router
       also moves the wires of neighbouring nets (two at the top in run
       record eco-02).
     - serious
     - The goal is the edits' nets plus the neighbour that the stage lists by
       name: eight touched nets and ``_00325_``, 9 in all.
     - the ECO sign-off's frozen figures and goals, the stage's list of
       changed nets (signoff-09)
   * - 1.7-U3
     - The testbench takes written or dropped from a ``STATUS`` read that it
       refuses during a sweep and that reads the flag clear in T+1, its
       boundary search holds the buffer full so that no header is pushed,
       two all-zero frames show an overwrite only as a second header, and the
       bench already has all twelve runs that the sign-off allows.
     - serious
     - A case inside the frames run writes a frame of seeded pixels, keeps a
       start with photons during its sweep, and puts the second end one
       cycle before, at and after the boundary that the run's own search
       found, at both clock parities. The expected outcome is the
       specification's, and the readout compares every depth word and
       header with the model.
     - the new case fails on release 1.6's sequencer (fault
       ``tests/cases/eco_buffer_full_late.patch`` of the ECO configuration)
       and passes on the patched RTL and the ECO's netlists
   * - 1.7-U4
     - The four-state top run and the revision check expect 0x01, so on the
       ECO they fail, or, left on release 1.6's build, the released netlist
       has no four-state run.
     - serious
     - The patch sets 0x02 in both, and ``make signoff`` runs them on the
       patched RTL and the ECO's netlists (``check-xprop-eco``,
       ``check-revision-eco``).
     - ``make check-xprop-eco``, ``make check-revision-eco`` (signoff-09)
   * - 1.7-U5
     - A fix of the frame-end decision alone (``write_frame`` from the flag
       or the push) leaves ``STATUS[2]`` reading the buffer free in T+1
       while an end taken there is dropped.
     - medium
     - The flag is set from the push's next value, which closes the gap and
       the ``STATUS`` lag on the same edge.
     - the new case reads ``STATUS`` after the second end; the equivalence
       proof of the ECO's netlist with the patched RTL
   * - 1.7-W1
     - The net on the push register's D pin (``net1763``) already drives
       eight pins, the sign-off's fanout limit, so the planned single edit
       (the flag's set pin onto that net) failed the electrical check with
       nine.
     - serious
     - A spare inverter of the clk_core cluster ``u_spare13`` beside the
       sequencer takes the push's next value again from ``net1787``, the
       inverted net one stage earlier, which drives seven pins.
     - the ECO sign-off's electrical check, ``make check-spares-eco``
       (the wired spare is exactly the edit list's)

Release 1.8
-----------

Release 1.8 repairs six faults that were found by running release 1.7's RTL
with inputs that the specification allows, and lays out both levels again. The
faults are 1.8-U1 to 1.8-U6 below, each with the case that now covers it and
a planted fault that puts the cause back. The work gave 1.8-W1 to 1.8-W4,
and a reading of the register file's RTL after the release gave 1.8-W5.

.. list-table::
   :header-rows: 1
   :widths: 7 34 8 28 23

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - 1.8-U1
     - A frame end 20 to 25 ns after a timestamp of a stream that the
       partition pops as it arrives takes an end mark that the open frame
       pops past before the command arrives. ENDING then pops round the
       6-bit pointer, and the end waits for 63 more timestamps.
     - critical
     - A mark that lies outside 1 to 32 entries ahead of the read pointer
       counts as reached, in ENDING and in DISCARD.
     - frames run, streaming ends at both parities with a kept start;
       fault ``tests/cases/fault_quad_mark_passed.patch``
   * - 1.8-U2
     - A start kept during a sweep, or waiting in its handshake through the
       clearing, keeps marks taken before an rst_tdc_n and sends them after
       it. The restarted FIFOs then discard that many new timestamps, or an
       end waits behind the read pointer.
     - critical
     - The sequencer's marks, the kept mark and each command's mark are
       reset by the combined core and clk_tdc reset.
     - reset_tdc run, inputs A, B and C; fault
       ``tests/cases/fault_top_marks_kept.patch``
   * - 1.8-U3
     - With the clk_tdc stop bit set, the gate can shut after an rst_tdc_n
       before the FIFO write side leaves reset, and the next timestamp is
       sampled by an input register still in reset.
     - serious
     - ``stat_tdc_busy`` is set while the write side is in reset.
     - stop_tdc run, 40 resets of 2 to 10 cycles; fault
       ``tests/cases/fault_quad_busy_in_reset.patch``
   * - 1.8-U4
     - A threshold written during a sweep is applied as two bytes, and the
       pixels swept between them see neither threshold.
     - serious
     - Each partition holds ``EM_CFG`` bytes 0 to 2 and applies all fields
       with byte 3 on one edge.
     - frames run, threshold 0x0F0 to 0x310 during a sweep; fault
       ``tests/cases/fault_quad_threshold_bytes.patch``
   * - 1.8-U5
     - An access under way when rst_core_n falls either completes inside
       the reset without ``pslverr``, or is performed after the reset
       against reset state (a ``TBL_DATA`` write lands at ``TBL_ADDR``'s
       reset value).
     - critical
     - The pclk side ends such an access with ``pslverr``, and the core
       reset clears the request channel, so the core never performs it
       after the reset.
     - reset_core run, inputs A and B and the cut-write check; fault
       ``tests/cases/fault_top_core_reset_cut.patch``
   * - 1.8-U6
     - After presetn cuts a configuration write, the next access completes
       on the cut write's acknowledge without being performed, and a read
       returns the cut access's data.
     - critical
     - The request, its fields and the acknowledge's synchronizer are reset
       by the core reset alone. A new access waits until the previous
       request and acknowledge have fallen, and its fields load a cycle
       before its request rises.
     - reset_apb run, 48 rounds; fault
       ``tests/cases/fault_top_apb_reset_ack.patch``
   * - 1.8-W1
     - ``make signoff`` started each sign-off run with make's ignore-error
       prefix, so a SIGNOFF FAIL left the target at exit 0.
     - serious
     - The target records each run's status, still writes the views and
       runs the own checks, and then fails.
     - the target's exit status in run record signoff-10
   * - 1.8-W2
     - The start side of 1.8-U1 cannot be shown to fail on release 1.7: a
       start mark is passed only after an end whose mark was also passed,
       and that end hangs first. The faults of 1.8-U1 and 1.8-U3 also show
       only at some clock phases (a 20.3 ns end at one parity, 2-cycle
       resets with ``CTRL`` 0x1F), which the cases are built around.
     - medium
     - The kept start after each streaming end is checked on release 1.8
       (at most one discard). The phases are named in the testbench guide.
     - listed in the README's open items
   * - 1.8-W3
     - An access whose acknowledge reaches pclk in the cycle before
       rst_core_n falls still completes without an error, up to one pclk
       cycle after the fall, since ``apb_pready`` comes from a register.
       The pclk side also reads the synchronized core reset as data, as
       its setup phase already did.
     - low
     - Stated in the specification's register file rules.
     - reset_core run, input B (completion within one pclk cycle)
   * - 1.8-W4
     - Two mutants of the new ``EM_CFG`` logic survived (bg_level bit 0
       cleared, or bg_level applied, while bytes 0 to 2 are under way). A
       case that streams events through ``EM_CFG`` writes kills both, and it
       also showed that an event reads shape_shift one pipeline stage before
       bg_level, so the last event before a write's new setting can take the
       new bg_level with the old shape_shift (in 4 of 8 writes, at every
       partition).
     - medium
     - The interface's ``EM_CFG`` row states that one event may mix the two,
       as the pipeline does. Every other event sees the old or the new
       setting whole.
     - workload run, fifth frame; the sign-off's mutants check (neither
       survives)
   * - 1.8-W5
     - An access set up while the APB side is still in reset, whose access
       phase falls on the first pclk edge after the APB side leaves reset,
       completes on that edge with ``pslverr`` from the reset values of
       ``apb_pready`` and ``apb_pslverr``. On the same edge the APB state
       machine, in ``P_IDLE``, takes that access phase for one whose setup
       fell in the reset, answers it again and goes to ``P_DONE``. It leaves
       ``P_DONE`` on the next edge without looking at the bus, so an access
       set up back to back on that edge, the fourth after presetn rose and
       so more than three pclk cycles after it, is answered in its access
       phase as one set up in the reset: it ends with ``pslverr`` and is
       not performed. The specification's reset table said that an access
       is accepted from two pclk cycles after presetn rises. The sequence
       was read from the RTL after the release, edge by edge, and not
       simulated. No data is wrong, since the access that is turned away
       has no effect.
     - low
     - Stated in the specification's reset table (section "Resets", APB
       row): an access set up before then ends with ``pslverr``, and so may
       the access that follows it back to back. The RTL is unchanged.
     - none: no testbench run sets up an access in the APB reset with
       another back to back after it; listed in the README's open items
