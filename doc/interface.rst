Sturgeon-DPE interface
======================

This is what you see at the ports and registers of ``dpe_top`` and of its
partition ``dpe_quad``. The behaviour behind them is in the specification
(doc/spec.rst).

Top ports
---------

===================  ====  =====  ==========  ============================================
port                 dir   width  clock       function
===================  ====  =====  ==========  ============================================
clk_core             in    1                  core clock, 135 MHz or 117.5 MHz
clk_tdc              in    1                  TDC reference, 100 MHz
clk_ro               in    1                  readout clock, 62.5 MHz
pclk                 in    1                  APB clock, 50 MHz
scan_clk             in    1                  shift clock, 25 MHz
rst_core_n           in    1      async       core reset, active low
rst_tdc_n            in    1      async       clk_tdc reset
rst_ro_n             in    1      async       clk_ro reset
presetn              in    1      async       APB reset
ts0_time ts3_time    in    14     clk_tdc     TDC time bin of quadrant 0 to 3
ts0_pixel ts3_pixel  in    10     clk_tdc     pixel within the quadrant
ts0_valid ts3_valid  in    1      clk_tdc     a timestamp this cycle, no backpressure
frame_start          in    1      clk_core    frame starts (first cycle of a high level)
frame_end            in    1      clk_core    frame ends
depth_valid          out   1      clk_ro      payload beat valid
depth_ready          in    1      clk_ro      host takes the beat
depth_data           out   32     clk_ro      {pixel 2k+1, pixel 2k} depth words
depth_last           out   1      clk_ro      last beat of the frame
depth_hdr_valid      out   1      clk_ro      header word valid
depth_hdr_ready      in    1      clk_ro      host takes the header word
depth_hdr_data       out   32     clk_ro      header word
depth_hdr_last       out   1      clk_ro      last header word
apb_psel             in    1      pclk
apb_penable          in    1      pclk
apb_pwrite           in    1      pclk
apb_paddr            in    12     pclk        byte address, word aligned
apb_pwdata           in    32     pclk
apb_prdata           out   32     pclk
apb_pready           out   1      pclk
apb_pslverr          out   1      pclk
scan_en              in    1      static      scan shift enable
test_mode            in    1      static      scan_clk on every root, synchronizers bypassed
scan_in              in    4      scan_clk    chain inputs
scan_out             out   4      scan_clk    chain outputs
===================  ====  =====  ==========  ============================================

Top chain i runs through chain i of u_quad0, u_quad1, u_quad2 and u_quad3 in
that order and then through the top's own flops. The chains, their lengths,
clocks and lockup latches are listed in doc/scan_chains.rst.

Partition ports
---------------

================  ====  =====  ===========  =============================================
port              dir   width  clock        function
================  ====  =====  ===========  =============================================
clk_core          in    1                   gated core clock from the top
clk_tdc           in    1                   gated clk_tdc from the top
rst_core_n        in    1      async        raw core reset
rst_tdc_n         in    1      async        raw clk_tdc reset
ts_time           in    14     clk_tdc      timestamp time
ts_pixel          in    10     clk_tdc      timestamp pixel
ts_valid          in    1      clk_tdc      timestamp valid
frm_req           in    1      clk_core     frame command request (four-phase)
frm_cmd           in    1      clk_core     0 start, 1 end
frm_mark          in    6      clk_core     FIFO write pointer at the frame edge, binary
frm_ack           out   1      clk_core     frame command acknowledge
cfg_req           in    1      clk_core     configuration request (four-phase)
cfg_sel           in    2      clk_core     0 offset table, 1 shape table, 2 register
cfg_addr          in    10     clk_core     pixel, table index or register
cfg_data          in    8      clk_core     byte to write
cfg_ack           out   1      clk_core     configuration acknowledge
res_valid         out   1      clk_core     depth word valid, pixels 0 to 1023 in order
res_data          out   16     clk_core     depth word
stat_rd_ptr       out   6      clk_core     FIFO read pointer, binary
stat_idle         out   1      clk_core     nothing to do
stat_pop          out   1      clk_core     an event was popped into the pipeline
stat_wr           out   1      clk_core     an event's state was written
stat_disc         out   1      clk_core     an entry was discarded outside a frame
stat_wr_gray      out   6      clk_tdc      FIFO write pointer, Gray
stat_ovf          out   1      clk_tdc      a timestamp was lost to overflow
stat_tdc_busy     out   1      clk_tdc      input register or holding stage in use
scan_en           in    1      static
test_mode         in    1      static
scan_in           in    4      scan_clk
scan_out          out   4      scan_clk
================  ====  =====  ===========  =============================================

All outputs are registered. ``stat_pop`` is high in the cycle after the pop,
and ``stat_wr`` in the cycle after the SRAM has captured the write, so that the
distance between them is the pop-to-write latency. The handshakes are
four-phase: the request stays high with its fields held until the acknowledge
rises, and the acknowledge stays high until the request falls.

Registers
---------

Addresses are byte addresses on ``apb_paddr``. Unlisted addresses read 0 and
ignore writes, with no error. ``TBL_DATA`` and ``PERF_CLEAR`` read 0.

=========  =============  ====  ====================================================
address    name           type  fields (reset value)
=========  =============  ====  ====================================================
0x000      ID             RO    [7:0] revision, [31:8] 0x44_5045
0x004      CTRL           RW    [3:0] partition stop (0), [4] clk_tdc stop (0),
                                [5] clk_ro stop (0)
0x008      STATUS         RO    [0] frame open, [1] sweep in progress,
                                [2] buffer full, [3] a partition is clearing,
                                [7:4] partition clock running, [8] clk_tdc running,
                                [9] clk_ro running, [31:16] ignored frame edges,
                                holding at 65,535
0x00C      FRAME          RO    [15:0] frames ended, [31:16] frames dropped
0x010      EM_CFG         RW    [7:0] bg_level (8), [10:8] shape_shift (3),
                                [25:16] threshold (128); a write is sent to every
                                partition, which applies all three fields on
                                one clk_core edge. Each swept pixel sees the old
                                or the new setting whole, and so does each event
                                but one: the last event that takes the old
                                shape_shift can take the new bg_level, since an
                                event reads bg_level one stage after shape_shift
0x020      TBL_ADDR       RW    [9:0] index (0), [11:10] partition (0),
                                [12] all partitions (0), [13] 0 offset, 1 shape (0)
0x024      TBL_DATA       WO    [7:0] entry; the index then moves up by one.
                                A shape write at index 64 or above writes entry
                                index mod 64
0x030      PERF_CLEAR     WO    [0] clears every PERF register
0x040+16q  PERF_POPS q    RO    [23:0] events popped by partition q
0x044+16q  PERF_SPAN q    RO    [23:0] cycles from the first to the last pop
0x048+16q  PERF_LAT q     RO    [4:0] largest pop-to-write latency,
                                [31:16] entries discarded outside a frame
0x04C+16q  OVF q          RO    [15:0] timestamps lost to overflow since the last
                                rst_core_n or rst_tdc_n, modulo 65,536
0x080+4g   CLK_LAT g      RO    [11:0] last stop latency (0), [27:16] last restart
                                latency (0), in clk_core cycles, 4095 for 4095 or
                                more; g 0 to 3 partitions, 4 clk_tdc, 5 clk_ro
=========  =============  ====  ====================================================

The revision in ``ID[7:0]`` is 0x03, so ``ID`` reads 0x4450_4503. A change
of the metal layers alone can set the revision, so that you can tell apart
chips whose metal was changed after tape-out. The release notes list the
revision of each release. The
specification describes its tie cells under Register file.

The shape table resets to zero, so software loads it before the first frame.

A core reset keeps the offset tables. No reset writes the offset SRAM, and
the clearing sweep after a core reset rewrites only the state banks, so every
entry written before rst_core_n falls holds after the reset, and a frame
after it uses those offsets without a new load. A table write that the reset
cuts ends with ``pslverr`` and may or may not have taken effect, so write that
entry again. It never writes another entry. rst_tdc_n, rst_ro_n and
presetn touch neither table.

Frame header
------------

========  ==============================================================
word      content
========  ==============================================================
0         [15:0] frame number, [31:16] frames dropped since the last header
1         [15:0] overflow of quadrant 0 since the previous frame end, written
          or dropped, or since a later rst_core_n or rst_tdc_n, [31:16]
          quadrant 1
2         [15:0] overflow of quadrant 2, [31:16] quadrant 3
========  ==============================================================

Where requests meet
-------------------

================================  ==============================================
case                              outcome
================================  ==============================================
two events on one pixel           applied in arrival order; the later one sees
                                  the earlier one's update
table write against events        order free; software writes between frames
table write while its partition   taken at once, since the sweep reads neither
sweeps                            table; the sweep is not delayed
threshold write during a sweep    order free; pixels swept before the write use
                                  the old threshold, later ones the new
configuration write while a       the write wakes the partition, completes, and
partition is stopped              the partition stops again once idle
frame start and frame end in      in IDLE the start is taken and the end is
one cycle                         ignored; in OPEN the end is taken and the
                                  start is ignored; in ENDING the start is kept
                                  and the end is ignored; ignored edges are
                                  counted in STATUS
frame end during a sweep          ignored and counted in STATUS
frame start during a sweep        kept and acted on when the sweep ends
stop during a sweep or drain      the partition finishes, then stops
frame end with the buffer full    the sweep runs, its results are dropped and
                                  the frame is counted as dropped
frame end in the cycle in which   the buffer still counts as full, so the frame
the readout frees the buffer      is dropped and counted as dropped
frame end in the first cycle      the buffer already counts as full, so the frame
after a written frame's sweep     is dropped and counted as dropped, the written
                                  frame is read out whole with one header, and
                                  ``STATUS[2]`` reads set from that cycle on
reset during a header             the header is cut without ``depth_hdr_last``
(rst_ro_n or rst_core_n)          and its frame is abandoned; the next written
                                  frame starts with its own header, and the
                                  gap in frame numbers shows the loss
reset of one domain               as the specification's table of resets
================================  ==============================================
