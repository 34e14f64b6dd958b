Sturgeon-DPE specification
==========================

Sturgeon-DPE turns the timestamps of a 64 x 64 SPAD array into a depth map, one
photon at a time. No histogram is stored. Each photon moves its pixel's
estimate of two signal modes and a background level by one step of recursive
expectation maximization. At frame end every pixel's strongest mode above a
threshold becomes a 16-bit depth word, and the pixel state is cleared.

The design is built in IHP SG13G2 as one hardened partition, ``dpe_quad``,
placed four times (one for each 32 x 32 quadrant of the array), and a top,
``dpe_top``. The ports and registers are listed in the interface description
(doc/interface.rst). This document gives the behaviour behind them, the
arithmetic that the reference model repeats bit for bit, and the derived sizes.

Units and numbers
-----------------

=====================  ===========================================================
item                   value
=====================  ===========================================================
array                  64 x 64 pixels, four quadrants of 32 x 32
time                   14-bit TDC bin, 0 to 16,383
pixel in a quadrant    10 bits, local row x 32 + local column
quadrant q             0 rows 0-31 columns 0-31, 1 rows 0-31 columns 32-63,
                       2 rows 32-63 columns 0-31, 3 rows 32-63 columns 32-63
clk_core               7.4074 ns (135.0 MHz), see "Speed grades"
clk_tdc                10.0 ns, asynchronous, stops between bursts
clk_ro                 16.0 ns, asynchronous, stops when the host is idle
pclk                   20.0 ns, asynchronous
scan_clk               40.0 ns, shift mode only
``NUM_MODES``          signal modes per pixel, 1 in this build (1 or 2 accepted)
=====================  ===========================================================

Speed grades
~~~~~~~~~~~~

One layout serves two grades of clk_core, 135.0 MHz and 117.5 MHz. It is
signed off at the faster one, and a layout that meets 7.4074 ns meets 8.5106
ns with more margin. The other clocks, the port budgets in ns and every cycle
target in clk_core cycles are the same at both grades. The figures that follow
from the clk_core period are these.

=================================  ==============  ==============
item                               135.0 MHz       117.5 MHz
=================================  ==============  ==============
clk_core period                    7.4074 ns       8.5106 ns
setup uncertainty (3%)             0.2222 ns       0.2553 ns
partition port budget, clk_core    3.704 ns        4.255 ns
(half the period on each side)
bound on every crossing and on     7.4074 ns       8.5106 ns
each reset release
clk_ro stop, worst phase           7 cycles        6 cycles
clk_ro restart, worst phase        9 cycles        8 cycles
=================================  ==============  ==============

A clk_ro stop takes at most three clk_ro periods (48 ns) from the request,
because the bit passes a two-stage synchronizer and the gate closes on the
next edge, and a restart takes four (64 ns). Each is counted in clk_core
cycles by the rule of section "Stop and restart latency", so the same time
is one cycle more at 135 MHz. A synchronizer that resolves late adds no
cycle to these worst cases, since it can be late only when the bit changes
at a sampling edge, and the next edge then takes it at the moment of the
worst clean phase.

Pixel state
-----------

``NUM_MODES`` was set from the first synthesis of the partition, which gave
29,703 cells with two modes and 20,197 with one, against the estimate of
16,000. The build uses one mode, the value nearer the estimate. Everything
below holds for both values, and the RTL and the reference model take either.

Each pixel has one 64-bit state word. With ``NUM_MODES`` = 2 it holds:

==========  ======  =========================================================
field       bits    meaning
==========  ======  =========================================================
``mu0``     18:0    mode 0 position, unsigned, 5 fraction bits (1/32 bin)
``mu1``     37:19   mode 1 position
``w0``      47:38   mode 0 weight, 1/1024 units, 0 to 1023
``w1``      57:48   mode 1 weight
``count``   63:58   photons seen, saturating at 63
==========  ======  =========================================================

With ``NUM_MODES`` = 1 only ``mu0``, ``w0`` and ``count`` are used. The other
bits are read as zero and written as zero. The background weight is not stored. It is
``wbg = max(1024 - w0 - w1, 0)``.

A cleared pixel is all zeros: no weight in any mode, full background weight and
no photon count.

The bank of a pixel is ``pixel[0]`` and its address in that bank is
``pixel[9:1]``, so the two state SRAMs (512 x 64 each) together hold the 1,024
pixels of a quadrant.

EM step
-------

All arithmetic is on unsigned integers unless a value is marked signed. ``>>`` on
a signed value is arithmetic. ``msb(x)`` is the index of the highest set bit.
``min``, ``max`` and ``clamp`` saturate. The step below is the whole definition:
the RTL and the reference model compute exactly these values.

Constants:

==============  =========  ==================================================
name            value      use
==============  =========  ==================================================
``SUM_FLOOR``   256        floor on the normalizing sum
``SEED_W``      64         a mode lighter than this may be seeded
``SEED_R``      64         responsibility given to a seeded mode
``RT[i]``       i = 0..63  ``round(65536 / (1 + (2i + 1) / 128))``, 16 bits
``INV[c]``      c = 0..63  ``round(65536 / (c + 1))``, 17 bits
==============  =========  ==================================================

``round`` rounds half up. Inputs of one step are the raw time ``t``, the pixel's
offset ``off`` (8 bits), the state word, and the configuration ``bg_level``
(8 bits), ``shape_shift`` (3 bits) and the 64-entry pulse-shape table
``SHAPE[]`` (8 bits each).

1. Corrected time: ``tc = t - off`` if ``t >= off``, else 0. ``T = tc << 5``
   (19 bits).
2. For each mode k: ``d_k = T - mu_k`` (signed, 20 bits), ``a_k = |d_k|``,
   ``idx_k = min(a_k >> shape_shift, 63)``, ``g_k = SHAPE[idx_k]``.
3. Likelihoods: ``L_k = w_k * g_k`` (18 bits), ``Lbg = wbg * bg_level``
   (19 bits).
4. Sum: ``S = max(L_0 + L_1 + Lbg, SUM_FLOOR)`` (20 bits). ``p = msb(S)``.
5. Reciprocal of the sum, one table step and one Newton step:
   ``x = S << (19 - p)`` (bit 19 set), ``y0 = RT[x[18:13]]``,
   ``e = (x * y0) >> 19``, ``y1 = (y0 * (131072 - e)) >> 16``.
6. Responsibilities: ``r_k = min((L_k * y1) >> (p + 6), 1024)``.
7. Seeding. ``kmin`` is the mode with the smallest weight (the lower index on a
   tie). When every ``r_k`` is 0 and ``w_kmin < SEED_W``, the photon seeds
   ``kmin``: ``r_kmin`` becomes ``SEED_R`` and its position becomes ``T``. The
   other modes keep ``r_k`` = 0.
8. Position step, ``eta_k = r_k / (count * w_k + r_k)``, computed from the
   likelihoods so that it does not wait for step 6:
   ``E_k = count * w_k * S + (L_k << 10)`` (36 bits). When ``L_k`` is 0,
   ``eta_k = 0``. Otherwise ``q = msb(E_k)``,
   ``yE = RT[(E_k << (35 - q))[34:29]]`` and
   ``eta_k = min((L_k * yE) >> (q - 4), 1024)``.
9. Position: when ``r_k`` is 0 (after seeding) the position is unchanged. The
   seeded mode takes ``T``. Otherwise
   ``mu_k' = clamp(mu_k + ((eta_k * d_k + 512) >> 10), 0, 524287)``.
10. Weight: ``u_k = (r_k - w_k) * INV[count]`` (signed),
    ``w_k' = clamp(w_k + ((u_k + 32768) >> 16), 0, 1023)``.
11. Count: ``count' = min(count + 1, 63)``.

Seeding is what takes a cleared pixel out of zero. A photon that no mode
explains moves the lightest mode to its time with a sixteenth of the
responsibility, and the background keeps the rest. A mode that only seeding
feeds stays near ``SEED_W``, which is half the default threshold, so a pixel
that sees background alone reports no depth (see Depth decision). The
background starts at full weight, and ``SUM_FLOOR`` keeps step 5 defined when
``bg_level`` is 0.

``eta_k`` is the mode's own step, 1/n scaled by its share of the photons, so a
weak mode converges as fast as a strong one. It uses the table alone, without a
Newton step. Its error of at most 1/128 of the step changes the speed of
convergence only. The count saturates at 63, so no weight step falls below 1/64.

Only ``NUM_MODES`` = 1 is built and verified. With two modes the model test
loses the seeded mode (more than 8 bins off after 1,000 photons) in 70 of 200
trials, and the floating-point form of the same recursion loses it in 74, so
the loss comes from the recursion and not from the fixed-point arithmetic. A
two-mode build needs that solved first.

Weight noise
~~~~~~~~~~~~

Once the count has saturated, step 10 is an exponential average with a step of
1/64, ``w' = w + (r - w) / 64``, and its memory is about 64 photons. Suppose
you could label the photons, so that ``r`` is 1 for a signal photon and 0 for
a background photon. The labelled average then has the true weight ``w`` as its
mean and a variance of ``w (1 - w) / 127``. The EM step does not see the
labels. Near the true weight its variance is about ``Var(r) / (128 G)``, where
``G = 1 - dE[r]/dw`` is the gain that pulls the weight back to its mean. With
the pulse and background of the model test at ``w`` = 0.05, ``Var(r)`` is
0.0284 and ``G`` is 0.598, and their ratio is 0.0475, which equals
``w (1 - w)``. The responsibilities spread less than the labels, but the pull is
weaker by the same factor, so the EM step has the variance of the labelled
average.

At a true weight of 0.05 the standard deviation is 0.0193 (19.8/1024), and the
default threshold of 0.125 lies 3.9 standard deviations above the mean. A
normal tail would give 5.3e-5 as the chance of a reading at or above it. The
average holds only about three signal photons, however, and a short burst of
them lifts it far more often. Propagated numerically to its steady state, the
distribution of the labelled average at ``w`` = 0.05 gives:

=========  ====================================
reading    fraction of photons at or above it
=========  ====================================
0.100      1.16e-2
0.119      1.39e-3
0.125      6.78e-4
0.150      2.33e-5
0.175      5.0e-7
=========  ====================================

The readings at or above 0.125 come in runs of 4.8 photons on average, one run
in about 7,100 photons. The model test checks 450,000 photons of this weight
(50 runs of 9,000 photons after a warm-up of 1,000), where the labelled average
reads at or above the threshold at 305 photons on average. In a simulation of
2,000 such sets of the labelled average alone, the count had a standard
deviation of 81 and was never zero. No estimator that follows a window of 64
photons can therefore keep a weight of 0.05 under the default threshold at
every photon, and the earlier bound of the model test, no reading at all, was
wrong.

The model test instead allows twice the labelled average: a true weight of 0.05
may read at or above 128/1024 at no more than 2 x 6.78e-4 of the checked
photons, which is 610 of 450,000. The labelled average exceeded 610 in 1 of the
2,000 simulated sets. A decision that reads 6/1024 high doubles the fraction
(1.39e-3 at 0.119 in the table), so the bound catches a bias of that size.

Seeding sets a floor under a weak return. A mode lighter than ``SEED_W`` is
moved by the next photon outside its footprint, so a return lighter than 1/16
cannot hold its mode between bursts. In the model test's long run at 0.05, the
mode was more than 8 bins off the target at 349 of 450 samples, and its mean
weight was 67.9/1024 against the true 51.2. The floating-point recursion with
the same seeding gave 66.9, so the bias comes from seeding and not from
rounding. It does not raise the readings above the threshold, because a signal
photon outside the footprint seeds the mode onto the return as a burst begins.
In the same run the estimator read at or above the threshold at 413 photons,
every one within 8 bins of the target, and the labelled average read at or
above it at 405 of the same photons. The test's sample of photons is a high one
for both.

The other parts of the step add little. At count 63 ``INV`` is exactly 1024,
and step 10 rounds each weight step half up to within half a unit. The
background level of the model test (5) differs from the exact density ratio
(4.99) by 0.2%.

Depth decision
--------------

At frame end each pixel gives one 16-bit depth word ``{conf[1:0], depth[13:0]}``.
A mode passes when ``w_k > 0`` and ``w_k >= threshold``. Of the passing modes
the heaviest wins (the lower index on a tie). ``depth = min((mu + 16) >> 5,
16383)``. ``conf`` is 3 when the weight is at least 768, 2 when it is at least
512, and 1 otherwise. When no mode passes, the word is 0.

The default threshold is 128/1024, twice ``SEED_W``. With background alone the
seeded mode stays near ``SEED_W``, so the pixel reports no depth. A frame can
end at any photon, so the chance that a pixel reports a depth is the fraction
of photons at which its weight passes. The model test measures it with the
pulse and background of its long run, over 450,000 photons at each weight
after the warm-up of each run:

===========  ===========  ========  ======================
true weight  mean weight  largest   photons that pass the
             (1/1024)     (1/1024)  default threshold
===========  ===========  ========  ======================
0            65.3         116       none
0.05         67.5         160       4.07e-4
0.10         101.6        241       0.172
0.125        129.6        280       0.517
0.15         155.2        307       0.810
0.20         208.4        399       0.993
===========  ===========  ========  ======================

A return of 0.05 reports a depth in fewer than one frame in 1,000, at the rate
of the 64-photon window (see Weight noise), and at its own depth when it does.
To keep a weight of 0.05 under the threshold over 450,000 photons, you would
have to raise it to about 180/1024, where the labelled average is expected to
pass 0.2 times. In a run of the same sweep at 180/1024 (not part of the model
test), a weight of 0.125 passed at 5.7% of photons, 0.15 at 22% and 0.2 at 75%.
The default therefore stays at 128/1024.

Partition ``dpe_quad``
----------------------

The partition holds the timestamp FIFO, the offset table, the EM pipeline with
its hazard check and forwarding, and the frame-end sweep. It runs on the gated
clk_core that the top gives it and on clk_tdc.

Timestamp FIFO
~~~~~~~~~~~~~~

``ts_time``, ``ts_pixel`` and ``ts_valid`` are registered on clk_tdc. A
two-entry holding stage sits between that register and the FIFO write, and the
FIFO is 32 entries of 24 bits in flip-flops, with 6-bit Gray pointers. A
timestamp moves from the holding stage into the FIFO when the write side sees
space. It is counted as overflow (one ``stat_ovf`` pulse) only when the input
register has a timestamp, the holding stage is full and the FIFO is full. The
holding stage absorbs the two edges after a clk_tdc restart in which the
synchronized read pointer is still stale, so no false overflow is counted.

Each FIFO entry and each holding register is clocked through a clock gate of
its own, which opens only in a cycle in which that register loads. For an
entry this is the FIFO write with the write pointer selecting the entry. The
write pointer and the flags take every clk_tdc edge.

The head entry is readable before it is popped. ``stat_wr_gray`` is the
registered Gray write pointer. The top synchronizes it on the ungated clk_core
and takes the frame marks from it. ``stat_tdc_busy`` is high while the input
register or the holding stage holds a timestamp, and while the write side is in
reset, so that the top keeps clk_tdc running until the write has completed and
until the write side has left reset.

Pipeline
~~~~~~~~

Every clk_core cycle is either an A cycle or a B cycle, alternating from reset.
Events are popped in B cycles, so an event reaches S1 in an A cycle. Reads of
the state banks and the offset SRAM are presented in A cycles, and writes in B
cycles. No SRAM is ever asked for two accesses in one cycle.

======  =======================================================================
stage   work
======  =======================================================================
S0      hazard check on the FIFO head, pop, frame gate
S1      state and offset read addresses presented (A cycle)
S2      SRAM access; only capture flops follow the SRAM outputs
S3      forward or SRAM state, corrected time, ``d_k``, ``wbg``, ``kmin``
S4      ``a_k``, shape lookup, ``count * w_k``
S5      ``L_k``, ``Lbg``
S6      ``S``, ``p``
S7      ``x``, ``y0``; ``E_k``
S8      ``e``; ``q``, ``yE``
S9      ``y1``; ``L_k * yE``
S10     ``L_k * y1``; ``eta_k``
S11     ``r_k``, seeding; ``eta_k * d_k``
S12     weight product; new positions
S13     new weights, count, pack into the write register
S14     write presented (B cycle), state captured at the end of S14
======  =======================================================================

Pop to write is 14 cycles for every event: the pop takes effect at the end of
S0 and the SRAM captures the new state at the end of S14. The 11 arithmetic
stages S3 to S13 are the unit ``quad_em``.

Hazard and forwarding
~~~~~~~~~~~~~~~~~~~~~

The write register holds the last state written by an event, with its pixel,
until the next event write. In S3 an event whose pixel equals the write
register's takes that state instead of the SRAM data. The register is
invalidated by any write that is not an event write (sweep and clearing).

The hazard check runs on the FIFO head before the pop. The head is popped only
when no event in S1 to S10 has the same pixel. The compare is registered: it is
made in the A cycle ahead of the pop against S1 to S9, which are S2 to S10 in
the B cycle of the pop, and nothing enters S1 in an A cycle, so the outcome is
the same and the head multiplexer stays out of the pop path. An entry that
arrives between the two cycles waits one more pair of cycles. An event at S12 or later when
the new one pops will be in the write register or the SRAM by the time the new
one reaches S3. Same-pixel events are therefore at least 12 cycles apart, and
a single hot pixel runs at one event per 12 cycles, while events on distinct
pixels run at one per 2 cycles. The wait is spent in the FIFO, so pop to write
stays at 14 cycles and the events of a pixel are applied in their arrival order.

Frames
~~~~~~

The top sends frame commands on ``frm_req``/``frm_ack`` (a four-phase
handshake) with ``frm_cmd`` (0 start, 1 end) and ``frm_mark``, the 6-bit FIFO
write pointer that the top latched at the frame edge. An event belongs to the
frame in which it was written into the FIFO.

- Between frames the partition pops nothing and timestamps wait in the FIFO.
- On a start command it acknowledges at once, then pops and discards every entry
  before the mark (one ``stat_disc`` pulse each, one a cycle), then pops and
  processes every entry after it.
- On an end command it processes entries up to the end mark, waits for the last
  write, sweeps, and acknowledges after the last result.
- A command waits while the partition clears its state after reset.
- Commands are taken between frames and in an open frame. An end with no frame
  open runs the sweep with no pops. A start in an open frame restarts the
  discard from its new mark.

Discards take one entry a cycle, in A or B cycles, and are not held by the
hazard check. An end that arrives while discards are still due takes them
first and then drains up to its mark. A start that arrives while the partition
clears its state waits in its handshake, while the sequencer goes OPEN at
once. Entries that wait between frames do not wake a stopped partition.

``frm_mark`` is a binary pointer, so the top converts the synchronized Gray
pointer before it latches a mark. The end acknowledge rises in the cycle after
the last result. The results of address k come 4 and 5 cycles after its read,
and a sweep takes 1,030 cycles from its first read to its acknowledge.

Entries written within about three clk_core cycles of a frame edge can fall on
either side of it, depending on the synchronizer. The top latches a mark a few
cycles before its command reaches the partition, and an open frame can pop
past the end mark in that time. A mark that the read pointer has already
passed therefore counts as reached, for a start as for an end, and the entries
popped past it belong to the frame that popped them. The testbench keeps 60 ns
away from frame edges except where it checks only that no event is lost or
duplicated.

Sweep
~~~~~

The sweep visits addresses 0 to 511. For address k it reads both banks in an A
cycle, writes the cleared state to both in the next B cycle, and sends the depth
words of pixels 2k and 2k + 1 on ``res_data`` with ``res_valid`` in two
successive cycles. A sweep takes 1,024 cycles plus the pipeline delay. Pops
pause during it, and the FIFO buffers with overflow counted, so frame ends
should be at least 1,100 cycles apart.

After every release of the core reset the partition runs the same sweep with
``res_valid`` held low, so no state from before the reset or from power-up
survives. Commands wait until it has finished, and timestamps wait in the FIFO.

Configuration
~~~~~~~~~~~~~

``cfg_req``/``cfg_ack`` is a four-phase handshake with ``cfg_sel``, ``cfg_addr``
and ``cfg_data``:

=========  ======================  ================================================
cfg_sel    cfg_addr                effect
=========  ======================  ================================================
0          pixel 0 to 1023         offset of that pixel, written in a B cycle with
                                   the byte mask of ``pixel[1:0]``
1          index 0 to 63           pulse-shape table entry
2          0 ``bg_level``,          register byte
           1 ``shape_shift``,
           2 threshold[7:0],
           3 threshold[9:8]
=========  ======================  ================================================

A ``cfg_sel`` of 3 and a register address above 3 are acknowledged and
ignored. Register bytes 0 to 2 are held and take effect with byte 3, all on one
edge. A table or register write takes effect for events that reach the point of use
after the write. The order against events in flight is free. Software writes
tables between frames. The offset table holds no defined value after power-up
and must be written before use. The shape table and the registers reset to
the values in the interface description.

Idle and stop
~~~~~~~~~~~~~

``stat_idle`` is high when the partition has nothing to do: no entry that it may
pop, an empty pipeline, no sweep or clearing, and no command or configuration
request. The top stops the partition's clock only while it is idle. A stopped
partition keeps its flip-flops and SRAMs. Its FIFO keeps accepting on clk_tdc.

Partition outputs ``stat_pop``, ``stat_wr`` and ``stat_disc`` are one-cycle
pulses, and the top takes every partition output only in a cycle that follows a
passed gated edge, so an output frozen by a stop is never taken twice.

Top ``dpe_top``
---------------

Register file
~~~~~~~~~~~~~

The APB port is on pclk. Every register except ``ID`` lives in the core domain,
and each access crosses with a four-phase request and acknowledge: pclk raises
the request with the address and data held, the core performs the access and
raises the acknowledge, and pclk completes the transfer. An access whose setup
phase comes while the core domain is in reset completes at once with
``pslverr``. An access under way when a core reset begins ends with
``pslverr`` as soon as pclk sees the reset, and the core does not perform it
after the reset. A write that the core performed before the reset changes
only its own register or table entry, which the reset then clears or keeps as
it does any other. Only an access whose acknowledge had already reached pclk
completes without an error, at most one pclk cycle after rst_core_n falls.
The request, its fields and the acknowledge's synchronizer are reset by the
core reset alone, so an access cut by presetn still finishes in the core, and
the next access waits until it has. Table writes go through ``TBL_ADDR``
and ``TBL_DATA`` and the configuration handshake, to one partition or to all
four.

``ID`` is answered on pclk. Its bits 31:8 are fixed, and bits 7:0 are a
revision that a change of the metal layers alone can set. Each revision bit
has a tie-high and a tie-low cell placed side by side near the register file,
and only the cell that gives the bit's value is wired. The wired cell drives
one input pin of the bit's first gate and no other pin, so that moving that
one wire to the other cell flips the bit. The eight first gates form an
instance that synthesis keeps whole and folds no constant into, and both cells
of every pair are kept, the unwired one included.

Frame sequencer
~~~~~~~~~~~~~~~

``frame_start`` and ``frame_end`` are acted on in the first cycle of each high
level.

=======  ==============  ====================================================
state    input           action
=======  ==============  ====================================================
IDLE     frame_start     latch the four start marks, send start, go OPEN
OPEN     frame_end       latch the four end marks and the overflow counts,
                         decide whether the frame is written, send end, go
                         ENDING
ENDING   all end acks    write: set the buffer-full flag and push the header.
                         Not written: count the frame as dropped. Frame number
                         plus one. Go IDLE, or OPEN if a start was kept
ENDING   frame_start     keep the start and its marks for the end of ENDING.
                         A second start while one is kept is ignored and
                         counted
=======  ==============  ====================================================

Any other edge is ignored and counted in ``STATUS``. The first frame after a
core reset is frame 0, and header word 0 carries the number of its own frame.
``FRAME[15:0]`` counts frames ended. The dropped count of a header counts the
frames dropped since the previous written frame and starts again from 0 once a
header has been pushed. ``EM_CFG`` is one setting for all four partitions,
while the shape and offset tables belong to each partition. A core reset
clears the frame and dropped counts and the buffer-full flag, but not the
contents of the depth SRAMs. A frame is written only
when the buffer-full flag is clear at its frame end. Otherwise its sweep still
runs and clears the pixels, but the depth writer drops its results.

Depth buffer and readout
~~~~~~~~~~~~~~~~~~~~~~~~

Each quadrant has a 512 x 32 two-port SRAM. Port A is written on clk_core by the
depth writer: result n of quadrant q goes to word ``n >> 1``, half ``n[0]``, with
the bit mask. Port B is read on clk_ro by the readout scanner. This is the
memory of the reference "RISC-V SoC and HDMI peripheral on FPGA", section "two
RAM mirrors written in parallel": random writes on one clock, scanned reads on
the other, and no FIFO.

The header goes through its own two-entry two-clock FIFO, apart from the
payload, as in "Clash @LumiGuide", section on separating metadata from
content. The readout sends the three header words, then the 2,048 payload
beats, and then clears the buffer-full flag by a toggle into clk_core. Payload
beat n (0 to 2,047) belongs to row ``R = n >> 5``. With ``b = n mod 32``, it
is word ``(R mod 32) x 16 + (b mod 16)`` of the left quadrant (q 0 or 2) for
b < 16 and of the right one (q 1 or 3) after. ``depth_last`` is on beat 2,047 and ``depth_hdr_last`` on header word 2.

Clock and reset controller
~~~~~~~~~~~~~~~~~~~~~~~~~~

``dpe_clkrst`` holds the test muxes on every root, one latch-based gate
(``sg13g2_slgcp_1``, test enable ``scan_en``) for each partition's clk_core, one
for clk_tdc and one for clk_ro, and the reset synchronizers.

- Partition q runs while its ``CTRL`` stop bit is clear, or while it has work:
  a frame or configuration request, FIFO entries in an open frame (the top's
  synchronized write pointer differs from ``stat_rd_ptr``), or ``stat_idle``
  low. It also runs, whatever its stop bit, while rst_tdc_n or rst_core_n is
  low and until 31 clk_core cycles after the synchronized release, so that
  the partition finishes its flush. The enable is a register on the ungated
  clk_core. An idle partition stops one cycle after the request, and a
  timestamp that wakes a stopped partition is popped about 9 cycles after its
  write.
- clk_tdc runs while its stop bit, synchronized to the ungated clk_tdc, is clear,
  or while any ``ts*_valid`` is high, or while any partition's
  ``stat_tdc_busy`` is high. The edge that samples a timestamp therefore always
  passes, and no timestamp is lost while the gate is shut. After rst_tdc_n or
  rst_core_n the gate passes every edge until the write sides of all four
  partitions have left reset and the stop bit's synchronizer shows the bit
  again, about six clk_tdc edges after the release.
- clk_ro: the stop bit is synchronized to the ungated clk_ro. One edge before the
  gate closes, ``depth_valid`` and ``depth_hdr_valid`` go low and the beat stays
  in the skid buffer, so a host that samples on the ungated clock takes no beat
  twice. They rise again at the first gated edge after restart. The header
  FIFO's write pointer crosses on the ungated clk_ro, so a header written while
  the gate is shut is waiting at the restart, and the first header word goes
  out at the first gated edge.

Stop and restart latency
~~~~~~~~~~~~~~~~~~~~~~~~

Every gate's latencies are counted by one rule, in clk_core cycles, for the
four partitions as well as for clk_tdc and clk_ro. A latency runs from a
request to an event, and each of them is taken at a clk_core edge:

- a request or event on clk_core at its own edge,
- an event on clk_tdc or clk_ro at the first clk_core edge at or after it,
- a request on clk_tdc (the timestamp write that wakes a partition) at the
  last clk_core edge at or before it.

The latency is the number of clk_core cycles between the two edges, which is
the time from request to event rounded up to whole clk_core cycles. In
silicon a synchronizer that resolves late can move a clk_tdc or clk_ro moment
by one edge.

A stop request is the clk_core edge that sets the gate's bit in ``CTRL``, and
the stop event is the last edge that passes the gate. A gate closes once its
domain is idle: a partition when its run request falls, clk_tdc when no
``ts*_valid`` and no ``stat_tdc_busy`` is high, and clk_ro at once, because
the readout parks its beat in the skid buffer. A stop requested while the
domain is idle takes at most 8 cycles. When a partition that has stopped runs
again with its bit still set (woken by a timestamp, a frame command or a
configuration write), its next stop request is the edge at which its run
request falls again.

A stop requested while the domain has work is a busy stop, and it is recorded
like any other. When no new work arrives after the request, a partition stops
within the time it needs for the work at hand plus 8 cycles. That work is at
most the rest of a sweep or clearing (1,030 cycles), then the entries in its
FIFO and holding stage (34, taken one every 12 cycles when they all hit one
pixel) and the pipeline (14 cycles), which gives 1,030 + 34 x 12 + 14 + 8 =
1,460 cycles, plus a pending command or configuration request. The longest
such request, a frame end, adds one sweep of 1,030 cycles. clk_tdc stops within
8 cycles of the end of the burst, which is the fall of the last ``ts*_valid``.
New work in an open frame extends the wait, and the stop completes once the
domain is idle.

A stop is complete once the gate has held back an edge. If you clear the bit
before that, the stop is cancelled and neither it nor the clear is recorded.
The clk_tdc and clk_ro gates see the bit through a two-stage synchronizer on
their own clock, so a clear that reaches such a gate after it has closed does
not cancel the stop, and the clear then counts as a restart.

A restart request is the clk_core edge that clears the bit of a stopped gate
or, for a partition woken by a timestamp while its bit stays set, the clk_tdc
edge that writes that timestamp into its FIFO. The restart event is the
partition's first pop, the first edge that passes the clk_tdc gate, or the
first beat (header word or payload) that the host takes on clk_ro. The restart
latency is at most 10 cycles, for clk_ro with a host that holds
``depth_ready`` and ``depth_hdr_ready`` high. A slower host adds its own wait.

A partition or clk_ro with nothing waiting at the restart has no event, and
the restart is not recorded. Neither is a restart whose gate is stopped again
before its event. In both cases the field keeps its value.

- The top sees a timestamp two clk_core edges after the edge at or before its
  write, and a partition wakes when the top sees a timestamp in an open frame.
  A timestamp written just before the partition's last passed edge can
  therefore wake it after the stop, and its restart still counts from the
  write.
- A stopped partition has nothing waiting in an open frame, because a
  timestamp there wakes it. Clearing the bit of a stopped partition therefore
  records no restart. Timestamps that wait between frames do not wake it, and
  the next frame start discards them, so a restart whose first waiting
  timestamp is discarded is not recorded either.
- clk_ro has something waiting when the readout holds a header word or a
  beat, or the header FIFO holds a header, at the clk_ro edge at which the
  cleared bit leaves the synchronizer.
- Edges that the clk_tdc gate passes for timestamps while its bit stays set
  are neither a stop nor a restart.

While a gate passes edges, each high and each low phase of its output lasts
at least 45% of the clock's period.

``CLK_LAT`` holds, for each gate, the latency of its last recorded stop and of
its last recorded restart, in 12-bit fields that read 4095 for 4,095 cycles or
more. The longest busy stop above, about 2,500 cycles, fits with room to
spare. A core reset clears every field, and rst_tdc_n and rst_ro_n clear the
fields of the clk_tdc and the clk_ro gate.

Resets
~~~~~~

Each domain has its own asynchronous reset port, released through a two-stage
synchronizer on its own clock. In ``test_mode`` every synchronizer is bypassed.
A domain in reset accepts nothing at its ports.

==========  ==================================================================
reset       what it does alone
==========  ==================================================================
rst_core_n  Resets the sequencer, the depth writer, the registers and the
            partitions' core side, flushes both sides of every FIFO and
            counter that crosses from clk_core, frees the depth buffer and
            aborts the readout. After release each partition clears its pixel
            states before it takes a command. The offset tables are kept.
rst_tdc_n   Resets the FIFOs' write sides and the overflow counters. In each
            partition it reaches the core side as a flush request: pops stop,
            the read pointer and the frame marks are cleared and a pending
            frame end completes its drain. The write side stays in reset until
            the flush is done. The sequencer clears its frame marks as well,
            those of a kept start and of a waiting command included, so every
            mark sent after the reset comes from the restarted pointers.
rst_ro_n    Resets the readout and both sides of the header FIFO, and frees the
            depth buffer, so the frame being read is abandoned. The next frame
            starts with its header.
presetn     Resets the APB interface. A transfer cut by it may or may not take
            effect, with its own address and data. The next access waits until
            the core has finished the cut one. The configuration in the core
            domain is kept.
==========  ==================================================================

A frame cut short by a reset ends without its last beat. A written frame
that a reset frees before it is read is not counted as dropped. The gap in the
frame numbers of the headers shows it.

When a reset ends, each port starts to accept as follows.

==============  ===================================================================
port            first accepted
==============  ===================================================================
timestamps      once the partition's FIFO write side has left reset, at most 8
                clk_tdc cycles after the later of rst_tdc_n and rst_core_n rises,
                with both clocks running. Earlier timestamps are ignored and not
                counted.
frame edges     two clk_core cycles after rst_core_n rises. An earlier edge is
                ignored and not counted, but a level that is still high then
                counts as an edge. A start then waits for the clearing sweep.
APB             two pclk cycles after presetn rises. While the APB interface or
                the core domain is in reset, every access is answered at once
                with ``pslverr``. An access set up before then ends with
                ``pslverr``, and so may the access that follows it back to
                back.
depth out       ``depth_valid`` and ``depth_hdr_valid`` stay low while the
                readout is in reset. The next written frame starts with its
                header.
==============  ===================================================================

Floorplan
---------

The outline is an L whose notch, the north-east quarter of the bounding box,
holds the TDC reference and bias block. Partitions u_quad0 (north-west) and
u_quad1 (west) are placed R0, u_quad2 and u_quad3 along the south strip MY. A
spine of top logic runs between u_quad1 and u_quad2 from the south edge to the
north edge, with the four depth SRAMs in its wide north part. Channels between
partitions are plain and at most 30 um wide.

The sizes below come from synthesis at one mode (22,990 cells in the
partition, of which 3,162 are flip-flops) and were recomputed from the plan's
estimates. Each flop is counted at the area of its scan twin, since the scan
swap follows the floorplan.

==============================  =============================================
item                            size
==============================  =============================================
partition cells with scan       386,068 um2
partition macros                2 x 150,102 + 49,488 = 349,693 um2
partition core at 52%           1,416,838 um2, 1189.92 x 1190.70 um
partition outline               1200.48 x 1205.82 um
top macros                      4 x 150,650 = 602,601 um2
top cells                       about 15,000 cells, 188,000 um2 at the
                                floorplan
top's own area                  1,637,859 um2 outside the partitions and
                                their channels
bounding box                    3951.36 x 2536.38 um, notch from
                                (1990.56, 1300.32)
spine                           300 um wide in the south strip, 780 um in the
                                north-west quadrant
south strip                     60 um
channels                        26.46 um (u_quad0 to u_quad1) and 29.76 um
                                (u_quad2 to u_quad3), each rounded down onto
                                the row and site grid
==============================  =============================================

The four depth SRAMs stand in one column in the north part of the spine, u_depth0
and u_depth2 R0 and u_depth1 and u_depth3 MX, so that each pair faces a shared
70 um channel, with 15 um halos and a 100 um gap for the readout scanner
between the pairs. Inside the partition the two state SRAMs lie at the west
edge, the lower one MX so that both pin edges face a 140 um logic channel,
with halos of 15 um across and 20 um along, and the offset SRAM sits in the
north-east corner near the pins.
