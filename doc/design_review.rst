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
