// Performance counters

module dpe_perf (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [3:0]       taken,
  input  logic [3:0]       stat_pop,
  input  logic [3:0]       stat_wr,
  input  logic [3:0]       stat_disc,
  input  logic [3:0]       quad_run,
  input  logic [3:0]       quad_enable,
  input  logic [3:0]       quad_waiting,
  input  logic [3:0]       quad_stop,
  input  logic             clearing,
  input  logic             scan_en,

  input  logic             tdc_clk,
  input  logic             tdc_rst_n,
  input  logic             core_tdc_rst_n,
  input  logic             tdc_stop,
  input  logic             tdc_stop_sync,
  input  logic             tdc_enable,

  input  logic             ro_clk,
  input  logic             ro_rst_n,
  input  logic             core_ro_rst_n,
  input  logic             ro_stop,
  input  logic             ro_stop_sync,
  input  logic             ro_enable,
  input  logic             ro_holding,
  input  logic             ro_accepted,

  output logic [3:0][23:0] pops,
  output logic [3:0][23:0] span,
  output logic [3:0][4:0]  latency,
  output logic [3:0][15:0] discards,
  output logic [5:0][23:0] clock_latency
);

  logic [3:0]      pop;
  logic [3:0]      write;
  logic [3:0]      disc;
  logic [7:0]      now;
  logic [7:0]      pop_time [4][8];
  logic [3:0][2:0] head;
  logic [3:0][2:0] tail;
  logic [3:0][3:0] in_flight;
  logic [3:0]      popped_once;
  logic [3:0][23:0] since_first;
  logic [3:0]       stop_seen;
  logic [3:0]       stop_prev;
  logic [3:0]       run_prev;
  logic [3:0]       enable_prev;
  logic [3:0]       waiting_prev;
  logic [3:0]       stopped;
  logic [3:0]       restarting;
  logic [3:0][11:0] gate_count;
  logic [3:0][23:0] quad_latency;
  logic [3:0]       cycle_count;
  logic [3:0]       cycle_gray;
  logic [3:0]       cycle_next;
  logic [23:0]      tdc_latency;
  logic [23:0]      ro_latency;

  logic [3:0]      run;
  logic [3:0]      enable;
  logic [3:0]      waiting;

  logic [3:0]      push_ok;
  logic [3:0]      pull_ok;
  logic [3:0][7:0] distance;
  logic [3:0]      request;
  logic [3:0]      closed;
  logic [3:0]      woken;
  logic [3:0]      again;

  logic            counts_clk;
  logic            pop_time_clk;
  logic            queue_clk;
  logic            quad_latency_clk;

  // register the inputs
  // The counters and meters run one cycle behind the partitions, which
  // moves every figure alike and keeps the partition outputs off long paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop     <= '0;
      write   <= '0;
      disc    <= '0;
      run     <= 4'b1111;
      enable  <= 4'b1111;
      waiting <= '0;
    end else begin
      pop     <= stat_pop & taken;
      write   <= stat_wr & taken;
      disc    <= stat_disc & taken;
      run     <= quad_run;
      enable  <= quad_enable;
      waiting <= quad_waiting;
    end
  end

  // pop, span and discard counts
  // Every gate here also opens while the partitions clear after a reset.
  // A simulation that starts with the reset already low sees no falling
  // edge, so the registers behind a gate take their reset at a clock edge.
  dpe_clk_gate u_gate_counts (
    .clk       (clk),
    .enable    (clear || (|pop) || (|disc) || clearing),
    .scan_en   (scan_en),
    .gated_clk (counts_clk)
  );

  always_ff @(posedge counts_clk or negedge rst_n) begin
    if (!rst_n) begin
      pops        <= '0;
      span        <= '0;
      discards    <= '0;
      popped_once <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (clear) begin
          pops[q]        <= '0;
          span[q]        <= '0;
          discards[q]    <= '0;
          popped_once[q] <= 1'b0;
        end else begin
          if (pop[q] && pops[q] != 24'hffffff) pops[q] <= pops[q] + 24'd1;
          if (disc[q] && discards[q] != 16'hffff) discards[q] <= discards[q] + 16'd1;

          if (pop[q]) popped_once[q] <= 1'b1;
          if (pop[q] && popped_once[q]) span[q] <= since_first[q];
        end
      end
    end
  end

  // cycles since the first pop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_first <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (clear) since_first[q] <= '0;
        else if ((popped_once[q] || pop[q]) && since_first[q] != 24'hffffff) since_first[q] <= since_first[q] + 24'd1;
      end
    end
  end

  // pop-to-write latency
  // Pop times wait in a queue and are matched in order with the writes. A
  // clear resets only the maximum, so the queue stays matched.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      push_ok[q]  = pop[q] && in_flight[q] != 4'd8;
      pull_ok[q]  = write[q] && in_flight[q] != 4'd0;
      distance[q] = now - pop_time[q][head[q]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) now <= '0;
    else now <= now + 8'd1;
  end

  // pop times
  dpe_clk_gate u_gate_pop_time (
    .clk       (clk),
    .enable    ((|pop) || clearing),
    .scan_en   (scan_en),
    .gated_clk (pop_time_clk)
  );

  always_ff @(posedge pop_time_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++)
        for (int i = 0; i < 8; i++) pop_time[q][i] <= '0;
    end else begin
      for (int q = 0; q < 4; q++)
        if (push_ok[q]) pop_time[q][tail[q]] <= now;
    end
  end

  // queue pointers and maximum
  dpe_clk_gate u_gate_queue (
    .clk       (clk),
    .enable    (clear || (|pop) || (|write) || clearing),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      head      <= '0;
      tail      <= '0;
      in_flight <= '0;
      latency   <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (push_ok[q]) tail[q] <= tail[q] + 3'd1;
        if (pull_ok[q]) head[q] <= head[q] + 3'd1;
        if (push_ok[q] || pull_ok[q]) in_flight[q] <= in_flight[q] + {3'd0, push_ok[q]} - {3'd0, pull_ok[q]};

        if (clear) latency[q] <= '0;
        else if (pull_ok[q] && distance[q] > {3'd0, latency[q]}) latency[q] <= (distance[q] > 8'd31) ? 5'd31 : distance[q][4:0];
      end
    end
  end

  // partition gate latency
  // Each event reaches this block two edges after it happens, so a request
  // loads the counter with the cycles that have passed since it. A wake is
  // counted from the timestamp's write, two edges before the synchronized
  // write pointer shows it.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      request[q] = stop_seen[q] && !stop_prev[q];
      closed[q]  = enable_prev[q] && !enable[q];
      woken[q]   = waiting[q] && !waiting_prev[q] && !enable[q];
      again[q]   = run_prev[q] && !run[q] && stopped[q];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_seen    <= '0;
      stop_prev    <= '0;
      run_prev     <= 4'b1111;
      enable_prev  <= 4'b1111;
      waiting_prev <= '0;
      stopped      <= '0;
      restarting   <= '0;
      gate_count   <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        stop_seen[q]    <= quad_stop[q];
        stop_prev[q]    <= stop_seen[q];
        run_prev[q]     <= run[q];
        enable_prev[q]  <= enable[q];
        waiting_prev[q] <= waiting[q];

        if (request[q]) gate_count[q] <= 12'd1;
        else if (woken[q]) gate_count[q] <= 12'd3;
        else if (again[q]) gate_count[q] <= 12'd1;
        else if (gate_count[q] != 12'hfff) gate_count[q] <= gate_count[q] + 12'd1;

        if (request[q]) stopped[q] <= 1'b0;
        else if (closed[q]) stopped[q] <= 1'b1;

        // A stop request drops a restart that still waits for its pop. Only a
        // clear and a new set of the bit within the few cycles before that pop
        // could lose one, and two CTRL writes are further apart than that.
        if (request[q]) restarting[q] <= 1'b0;
        else if (woken[q]) restarting[q] <= 1'b1;
        else if (closed[q] || pop[q] || disc[q]) restarting[q] <= 1'b0;
      end
    end
  end

  // A stop latency loads on a close and a restart latency only while a
  // restart waits for its pop.
  dpe_clk_gate u_gate_quad_latency (
    .clk       (clk),
    .enable    ((|closed) || (|restarting) || clearing),
    .scan_en   (scan_en),
    .gated_clk (quad_latency_clk)
  );

  always_ff @(posedge quad_latency_clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_latency <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (closed[q]) quad_latency[q][11:0] <= gate_count[q];
        if (pop[q] && restarting[q]) quad_latency[q][23:12] <= gate_count[q];
      end
    end
  end

  // clk_core count for the clk_tdc and clk_ro stamps
  // The Gray copy crosses, and the binary one is the count now.
  assign cycle_next = cycle_count + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      cycle_gray  <= '0;
    end else begin
      cycle_count <= cycle_next;
      cycle_gray  <= cycle_next ^ (cycle_next >> 1);
    end
  end

  // clk_tdc and clk_ro gates
  dpe_gate_meter u_meter_tdc (
    .clk         (tdc_clk),
    .rst_n       (tdc_rst_n),
    .stop_sync   (tdc_stop_sync),
    .enable      (tdc_enable),
    .waiting     (1'b1),
    .event_seen  (tdc_enable),
    .core_clk    (clk),
    .core_rst_n  (core_tdc_rst_n),
    .clearing    (clearing),
    .scan_en     (scan_en),
    .stop        (tdc_stop),
    .cycle_gray  (cycle_gray),
    .cycle_count (cycle_count),
    .latency     (tdc_latency)
  );

  dpe_gate_meter u_meter_ro (
    .clk         (ro_clk),
    .rst_n       (ro_rst_n),
    .stop_sync   (ro_stop_sync),
    .enable      (ro_enable),
    .waiting     (ro_holding),
    .event_seen  (ro_accepted),
    .core_clk    (clk),
    .core_rst_n  (core_ro_rst_n),
    .clearing    (clearing),
    .scan_en     (scan_en),
    .stop        (ro_stop),
    .cycle_gray  (cycle_gray),
    .cycle_count (cycle_count),
    .latency     (ro_latency)
  );

  assign clock_latency = {ro_latency, tdc_latency, quad_latency};

endmodule
