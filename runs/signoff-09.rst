signoff-09: release 1.7, the buffer-full fix in metal, from a clean checkout
============================================================================

A fresh clone of commit ``9d18387`` ran ``make signoff SIGNOFF_ARGS=--record``
from an empty build folder at 4 threads. The run built release 1.6's
partition and top from the tree, compared the rebuilt top with the committed
release 1.6 listing, applied the metal-only ECO of release 1.7 to it
(stage 15 with eco/dpe_top_buffer_full.txt), patched a copy of the sources
(eco/buffer_full.patch) and synthesized it, signed off the partition
(signoff/dpe_quad.toml) and the ECO's top (signoff/dpe_top_eco.toml), wrote
the top's hand-off views from the ECO's database and from the sign-off's
extraction of it, and ran every own check of release 1.7. It took
134 minutes (14:46 to 17:00 UTC, exit 0), with a development run of the same
target and CI beside it. The release run of the partition was made in the same clone once the
record's sign-off of the partition had ended (``signoff run signoff/dpe_quad.toml --release --out
build/rel_quad``). The release run of the ECO's top was made from a second
clone, of ``b17b57a``, which adds the ECO configuration's third fault and
documents to ``9d18387``, on the same build folder and with the
runs/signoff.csv that the record run had written (``signoff run
signoff/dpe_top_eco.toml --release --out build/rel_top_eco``).

Sign-off
--------

::

   record run (make signoff SIGNOFF_ARGS=--record)
   SIGNOFF PASS dpe_quad: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS dpe_top_eco: 32 passed; not applicable: rebuilt, record

   release runs
   SIGNOFF PASS dpe_quad: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS dpe_top_eco: 33 passed; not applicable: rebuilt

The record item passed 20 of 20 in both release runs. The partition's rows
of runs/signoff.csv, which this run wrote again, are release 1.6's unchanged,
and the rows of ``dpe_top_eco`` are new. The ECO's top counts 33 items in
its release run against 32 in the record, for the third fault that
``b17b57a``'s configuration adds. Release 1.6's top was
built and compared with its listing but not signed off again, since release
1.7's top replaces it and its base layers are the same (run record
signoff-08 holds its sign-off).

The ECO's goals: cells added, removed, resized and moved 0 (each at most 0),
rerouted nets 9 (at most 9), event interval 2, update latency 14, stop 6,
restart 9, die area 10,022,150 um2 and power 42.479 mW (at most 47.0), the
same as release 1.6. Its faults in the release run: the two of release 1.6's
top, each caught by the bench, and ``eco_buffer_full_late``, which sets the flag from the push
register again in the patched copy, caught by the frames run at the new
case's boundary trial (in a development run of the faults check: "frame record 6 beat 64 (quadrant 0 pixel 64): depth
0x0000, expected 0x5683").

The edits
---------

The set input of ``u_seq.buffer_full``'s cone in release 1.6's netlist is
pin B1 of the a21o ``_17935_`` (D = buffer_full AND hold OR hdr_push), the
only pin of that cone that reads ``u_seq.hdr_push``. The push register's D
pin takes ``net1763`` from the inverter ``rebuffer1763``, which also drives
seven header-field multiplexers, eight pins in all. A first build moved
``_17935_/B1`` onto ``net1763``: the stage passed (worst setup and hold as
before), but the sign-off's electrical check failed with nine pins against
the fanout limit of eight, at every mode and corner (review 1.7-W1). The
push's next value is therefore made again by the spare inverter
``u_spare13.u_inv1``, of the clk_core cluster 54 um from ``_17935_``, from
``net1787``, the inverter's input one stage earlier, which drives seven pins
and now eight.

=====  ========  ==============================  ======================  ======================  ========
line   edit      pin                             from net                to net                  distance
=====  ========  ==============================  ======================  ======================  ========
18     connect   ``u_spare13.u_inv1/A``          ``_09222_`` (its tie)   ``net1787``             213.3 um
19     connect   ``u_spare13.u_inv1/Y``          ``_09481_`` (open)      ``eco_hdr_push_next``   54.2 um
20     connect   ``_17935_/B1``                  ``u_seq.hdr_push``      ``eco_hdr_push_next``   54.2 um
22     tie       ``u_regs.u_revision._01_/B``    ``_00695_`` (tie high)  ``_09467_`` (tie low)   2.4 um
23     tie       ``u_regs.u_revision._02_/B``    ``_00696_`` (tie low)   ``_09383_`` (tie high)  4.3 um
=====  ========  ==============================  ======================  ======================  ========

The distance is from the edited pin to the nearest pin that its new net had
before the edit (for the new net, to its driver). The stage lists ten
nets whose wires changed, nine touched by the edits and one beside them. The
sign-off's frozen item counts nine, the list without the removed net:

=====================  ====  ========  ========  ==============================
net                    pins  before    after     why
=====================  ====  ========  ========  ==============================
``net1787``            9     65.2 um   283.0 um  gains the spare's input
``eco_hdr_push_next``  2     new       53.2 um   the push's next value
``u_seq.hdr_push``     4     791.2 um  591.8 um  loses ``_17935_/B1``
``_09222_``            8     33.1 um   32.1 um   loses the spare's input
``_09383_``            2     0 um      4.2 um    new tie connection
``_09467_``            2     0 um      2.6 um    new tie connection
``_00695_``            1     \-        \-        tie left with its driver alone
``_00696_``            1     \-        \-        tie left with its driver alone
``_00325_``            \-    \-        \-        neighbour, moved by the router
``_09481_``            \-    \-        removed   the spare's open output net
=====================  ====  ========  ========  ==============================

The ECO stage passed the base-layer comparison before and after its edits
(60,238 instances, 365 regions, digest ``fcee2b74fe9565f6``), with 0 router
violations, and ``make check-base-eco`` holds both levels to the listings of
release 1.7 and of release 1.6. The release 1.7 listings were written by
``make base-eco`` from a development build of ``8a49eb4``, as their first
line says, and the clean build of this run matched them. The spare check finds exactly one wired
spare, ``u_spare13.u_inv1``, the edit list's, and counts by master 1 of 78
inverters used at the top and every other spare unused.

Timing of the changed paths
---------------------------

From the sign-off's slack lists of release 1.6's top (signoff-08's build)
and of the ECO's top, function mode, slack in ns:

==========================================  ================  ================  ==========
endpoint, from                              release 1.6       release 1.7       corner
==========================================  ================  ================  ==========
``u_seq.buffer_full`` D, setup              +5.432 (from      +4.008 (from      slow
                                            ``hdr_push``)     ``end_done[3]``)
``u_seq.buffer_full`` D, hold               +0.292            +0.293            fast
``u_seq.hdr_push`` D, setup                 +4.175            +3.896            slow
``u_hdr_fifo.u_gate_entry`` enable, setup   +5.017            +5.266            slow
==========================================  ================  ================  ==========

The flag's path now starts at the sequencer's registers, as the push's does,
and the push's own path lost 0.28 ns to ``net1787``'s longer wire. The worst
paths of the ECO's top are those of release 1.6, to the picosecond:

=====  ======  ===========================================  ========  ========
mode   check   path                                         1.6       1.7
=====  ======  ===========================================  ========  ========
func   setup   ``u_perf.since_first[50]`` to ``[52]``       +1.006    +1.006
func   hold    ``u_spare17.u_flop0`` to                     +0.081    +0.081
               ``u_depth_wr.sram_addr[28]``
shift  setup   ``rst_core_n`` to ``u_quad3``                +4.294    +4.294
shift  hold    as func                                      +0.081    +0.081
=====  ======  ===========================================  ========  ========

Hold into the depth SRAMs at the fast corner (``make report-sram-hold``) is
+0.122 ns on ``u_readout.beat[6]`` into ``u_depth3`` ``B_ADDR[5]`` in both
modes, as in release 1.6.

Own checks
----------

Every own check of release 1.7 passed (``make -k`` over the list, exit 0).
The checks that read only the partition, or the placement that the ECO keeps,
ran on release 1.6's build: utilization (52.4%, 53.9%), channels (26.46,
29.76 um), the mutant proof, the partition's two-step proof, the spare check
of both levels placed and final, and the clock-gate check. The rest ran on
the patched copy and the ECO's top:

==========================  ==========================================================
check                       result on release 1.7
==========================  ==========================================================
``check-xprop-eco``         no control output unknown after reset, on the patched RTL
                            and its synthesis, and again on the ECO's final netlist
                            with the partition's; ``ID`` reads 0x4450_4502
``check-stop-restart-eco``  16 runs on the patched RTL at both grades, figures as
                            release 1.6
``check-stop-restart-``     the partition's netlist in the patched RTL, and the ECO's
``gates-eco``               final netlist with the partition's, 8 seeds each
``check-scan-shift-eco``    every chain of the ECO's top and the partition flushed
``check-clocks-eco``        clk_core insertion 3.096 ns, skew 0.319 ns; clk_tdc
                            2.741, 0.344 ns; clk_ro 2.551, 0.091 ns (slow)
``check-flat-timing-eco``   setup +0.300 ns (func, slow), hold +0.083 ns (func,
                            fast) and +0.064 ns (shift, fast)
``check-liberty-eco``       every arc within 20 ps or 0.5%, worst 9.7 ps
                            (``apb_prdata[28]`` fall, slow), on the views written
                            from the ECO sign-off's extraction
``check-antenna-strict-``   no marker in 31 rules on the ECO's merged GDS
``eco``
``check-clock-gates-eco``   18 gates, each with ``scan_en``
``check-pins-eco``          outline and the 107 and 274 pins of release 1.1, in order
``check-spares-eco``        the one wired spare is the edit list's; every other
                            spare tied and open; reach as release 1.6
``check-revision-eco``      0x02 in the patched synthesis and the ECO's final netlist
``check-base-eco``          both levels equal to the 1.7 and 1.6 listings
``check-equiv-eco``         the ECO's final top against the patched RTL: EQUIVALENT;
                            against the patched synthesis: EQUIVALENT; release 1.6's
                            final top against the patched RTL: NOT-EQUIVALENT
==========================  ==========================================================

The proof that release 1.6's top differs names the edit itself: "points that
differ (1): ... suspect: _17935_ (sg13g2_a21o_1) net _09039_ ... a change
here can mend all". The flat hold in shift mode moved from +0.063 to +0.064
ns and clk_tdc skew from 0.343 to 0.344 ns, since the ECO's own extraction
of the whole top stands in for release 1.6's. The spare check's new item,
that the wired spares are exactly the listed ones, was seen to fail once,
when the list was given to the partition too, where no spare is wired.

The new case
------------

The case runs in the frames run after frame 6 (document "Testbench", frames
run). On release 1.6's sequencer, with the rest of the patched copy, the
first trial at the boundary fails, at parity 0, 1,036 cycles after the
written frame's end; the trial one cycle before it passes:

::

   [  546140.7 ns] end 1036 cycles after a written frame end at an edge of parity 0
   [  553347.3 ns] ERROR frame record 6 beat 64 (quadrant 0 pixel 64): depth 0x0000, expected 0x5683
   [  560486.9 ns] ERROR end 1036 cycles after a written frame end at an edge of parity 0: 0x00c reads 0x00190021, expected 0x001a0021
   too many errors, stopping
   BENCH FAIL

The first error is the written frame's depth word overwritten by the next
frame's sweep, the second ``FRAME`` counting one dropped frame too few. The
run stops at 25 errors, before the second header would arrive, so the
second header was not seen on release 1.6. On the patched RTL and on the ECO's
netlists (the sign-off's bench and gatesim checks) all six trials pass, and
with them all twelve runs. The frames run took 10.0 s under the sign-off's
simulator against 4.1 s before, and the bench's twelve runs together are
over the 40 s that the sign-off notes as slow for its mutant and gate-level
runs. The patch's testbench hunks besides the case are an optional parity
argument of ``pulse_frame`` and ``finish_end`` and ``ID`` 0x4450_4502. The
case itself:

.. code-block:: systemverilog


       // A written frame must set the buffer-full flag by the first cycle in
       // which the sequencer can take another end, so a second end at or after
       // the distance found above is dropped and leaves the frame in the buffer
       // whole. An APB read crosses into the core by handshake and cannot be
       // placed on that cycle, so the flag is read after the second end and the
       // drop is seen in FRAME, the next header and the depth words.
       note("frame end just after the sweep of a written frame");
       header_ready_percent = 100;
       payload_ready_percent = 100;
       frame_open = 1'b0;
       for (int parity = 0; parity < 2; parity++) begin
         for (int distance = ending_cycles[parity] - ENDING_WINDOW; distance <= ending_cycles[parity] + ENDING_WINDOW;
              distance++) begin
           longint end_edge;
           bit taken;
           string where;

           // write a frame with seeded pixels
           if (!frame_open) start_frame();
           for (int q = 0; q < 4; q++) queue_distinct(q, 4, 64);
           settle("written frame before a second end");
           wait_buffer_free();
           prepare_end(1'b1);
           finish_end(parity);
           end_edge = frame_edge;

           // keep a start and send photons for the next frame
           repeat (200) @(core_drive);
           pulse_frame(1'b0);
           #(FRAME_MARGIN);
           for (int q = 0; q < 4; q++) queue_distinct(q, 4, 80);
           wait_queues_empty();

           // end the kept frame near the end of ENDING
           where = $sformatf("end %0d cycles after a written frame end at an edge of parity %0d", distance, parity);
           note(where);
           while (core_edges < end_edge + distance) @(core_drive);
           frame_end = 1'b1;
           repeat (2) @(core_drive);
           frame_end = 1'b0;
           taken = distance >= ending_cycles[parity];
           if (taken) begin
             model.frame_end(1'b0);
             frames_ended++;
             frames_dropped++;
           end else begin
             ignored_edges++;
           end
           frame_open = !taken;

           // check the flag, the edge count and the drop
           wait_ending(frame_open);
           read_status(status);
           if (!status[STATUS_FULL] || int'(status[31:16]) != ignored_edges)
             fail($sformatf("%s: STATUS 0x%08h, expected the buffer full and %0d ignored edges", where, status,
                            ignored_edges));
           expect_frame_counts(where);
         end
       end
   ++ b/tb/dpe_tb_pkg.sv

What was not run
----------------

The sign-off's count of synthesized cells of the patched top read 11,777 in
a development run and 11,913 in this one, from byte-identical netlists and
sources. The record's 2% bound covers the difference, and its cause was not
found.

Release 1.6's top was not signed off again in this run, and its own
top-level checks (flat timing, clocks, Liberty, scan shift, stop and restart
on its netlist) ran in signoff-08 only. The checks that read only the
placement (utilization, channels) and the partition ran on release 1.6's
build, which the ECO does not change. The new case judges ``STATUS[2]`` in
the first cycle after the sweep from the drop, not by a read in that cycle.
