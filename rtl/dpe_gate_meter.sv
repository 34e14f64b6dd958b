// Gate latency meter for clk_tdc and clk_ro

module dpe_gate_meter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stop_sync,
  input  logic        enable,
  input  logic        waiting,
  input  logic        event_seen,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        clearing,
  input  logic        scan_en,
  input  logic        stop,
  input  logic [3:0]  cycle_gray,
  input  logic [3:0]  cycle_count,
  output logic [23:0] latency
);

  logic [3:0]  cycle_sync;
  logic        stop_prev;
  logic [1:0]  passed;
  logic [1:0]  seen;
  logic        armed;
  logic        closed;
  logic        restarting;
  logic        stop_event;
  logic        restart_event;
  logic        bit_cleared;
  logic [3:0]  stop_stamp;
  logic [3:0]  restart_stamp;
  logic        stop_toggle;
  logic        restart_toggle;

  logic [1:0]  toggle_sync;
  logic        stop_taken;
  logic        restart_taken;
  logic        stop_due;
  logic        restart_due;
  logic [3:0]  stop_held;
  logic [3:0]  restart_held;
  logic        ctrl_prev;
  logic [12:0] stop_count;
  logic [12:0] restart_count;
  logic [11:0] stop_latency;
  logic [11:0] restart_latency;
  logic        latency_clk;

  function automatic logic [3:0] gray_to_binary(logic [3:0] gray);
    return {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
  endfunction

  function automatic logic [12:0] count_up(logic [12:0] count);
    return (count == 13'h1fff) ? count : count + 13'd1;
  endfunction

  // The stamp is the count of the last clk_core edge before the event, which
  // is taken at the next edge. The counter has run up to the edge before this
  // one, so the latency is the counter less (count now - stamp - 1).
  function automatic logic [11:0] corrected(logic [12:0] count, logic [3:0] stamp, logic [3:0] now);
    logic [3:0]  ahead;
    logic [12:0] cycles;
    ahead = now + ~stamp;
    cycles = count - {9'd0, ahead};
    return cycles[12] ? 12'd4095 : cycles[11:0];
  endfunction

  // clk_core count on the ungated clock
  dpe_sync #(.WIDTH(4)) u_sync_cycle (.clk(clk), .rst_n(rst_n), .d(cycle_gray), .q(cycle_sync));

  // events of the edge two back
  // The count sampled at that edge is leaving the synchronizer now, and the
  // edge after it tells whether it was the last one passed.
  assign bit_cleared   = !stop_sync && stop_prev;
  assign stop_event    = armed && passed[1] && !passed[0];
  assign restart_event = seen[1] && (restarting || (closed && bit_cleared && waiting));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_prev      <= 1'b0;
      passed         <= 2'b11;
      seen           <= 2'b00;
      armed          <= 1'b0;
      closed         <= 1'b0;
      restarting     <= 1'b0;
      stop_stamp     <= '0;
      restart_stamp  <= '0;
      stop_toggle    <= 1'b0;
      restart_toggle <= 1'b0;
    end else begin
      stop_prev <= stop_sync;
      passed    <= {passed[0], enable};
      seen      <= {seen[0], event_seen};

      // Only the first close after the bit rises is a stop. Later ones end
      // edges passed for timestamps.
      if (stop_event) armed <= 1'b0;
      else if (stop_sync && !stop_prev) armed <= 1'b1;
      else if (!stop_sync) armed <= 1'b0;

      if (bit_cleared) closed <= 1'b0;
      else if (stop_event) closed <= 1'b1;

      // A clear that arrives as the gate closes still restarts it.
      if (restart_event) restarting <= 1'b0;
      else if (bit_cleared) restarting <= (closed || stop_event) && waiting;
      else if (stop_event) restarting <= 1'b0;

      if (stop_event) begin
        stop_stamp  <= gray_to_binary(cycle_sync);
        stop_toggle <= !stop_toggle;
      end
      if (restart_event) begin
        restart_stamp  <= gray_to_binary(cycle_sync);
        restart_toggle <= !restart_toggle;
      end
    end
  end

  // count from the request on clk_core
  // The stamps are held from one event to the next, which takes a register
  // write over APB, so they are stable long before the toggle arrives. They
  // are taken into clk_core registers first and corrected a cycle later, when
  // the counter and the cycle count have both moved on by one, which leaves
  // the difference as it was.
  dpe_sync #(.WIDTH(2)) u_sync_toggle (.clk(core_clk), .rst_n(core_rst_n), .d({restart_toggle, stop_toggle}),
                                       .q(toggle_sync));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ctrl_prev     <= 1'b0;
      stop_count    <= '0;
      restart_count <= '0;
      stop_taken    <= 1'b0;
      restart_taken <= 1'b0;
      stop_due      <= 1'b0;
      restart_due   <= 1'b0;
      stop_held     <= '0;
      restart_held  <= '0;
    end else begin
      ctrl_prev     <= stop;
      stop_count    <= (stop && !ctrl_prev) ? 13'd1 : count_up(stop_count);
      restart_count <= (!stop && ctrl_prev) ? 13'd1 : count_up(restart_count);

      stop_taken    <= toggle_sync[0];
      restart_taken <= toggle_sync[1];
      stop_due      <= toggle_sync[0] != stop_taken;
      restart_due   <= toggle_sync[1] != restart_taken;
      if (toggle_sync[0] != stop_taken) stop_held <= stop_stamp;
      if (toggle_sync[1] != restart_taken) restart_held <= restart_stamp;
    end
  end

  // latencies
  // The gate also opens while the partitions clear after a reset, so that
  // a simulation that starts in reset still clocks the reset value in.
  dpe_clk_gate u_gate_latency (
    .clk       (core_clk),
    .enable    (stop_due || restart_due || clearing),
    .scan_en   (scan_en),
    .gated_clk (latency_clk)
  );

  always_ff @(posedge latency_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stop_latency    <= '0;
      restart_latency <= '0;
    end else begin
      if (stop_due) stop_latency <= corrected(stop_count, stop_held, cycle_count);
      if (restart_due) restart_latency <= corrected(restart_count, restart_held, cycle_count);
    end
  end

  assign latency = {restart_latency, stop_latency};

endmodule
