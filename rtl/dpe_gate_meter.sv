// Gate latency meter

module dpe_gate_meter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       stop_sync,
  input  logic       enable,
  input  logic       waiting,
  input  logic       event_seen,

  input  logic       core_clk,
  input  logic       core_rst_n,
  output logic [7:0] latency
);

  logic       stop_prev;
  logic       stopping;
  logic       restarting;
  logic       closed;
  logic [3:0] stop_count;
  logic [3:0] restart_count;
  logic [3:0] stop_latency;
  logic [3:0] restart_latency;
  logic       update;
  logic       update_sync;
  logic       update_prev;

  // measure on the ungated clock
  // Stop counts the passed edges after the synchronized bit rises, restart
  // counts edges from its fall to the first event.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_prev       <= 1'b0;
      stopping        <= 1'b0;
      restarting      <= 1'b0;
      closed          <= 1'b0;
      stop_count      <= '0;
      restart_count   <= '0;
      stop_latency    <= '0;
      restart_latency <= '0;
      update          <= 1'b0;
    end else begin
      stop_prev <= stop_sync;

      if (stop_sync && !stop_prev) begin
        restarting <= 1'b0;
        if (enable) begin
          stopping   <= 1'b1;
          stop_count <= 4'd1;
        end else begin
          stop_latency <= '0;
          closed       <= 1'b1;
          update       <= !update;
        end
      end else if (stopping) begin
        if (!stop_sync) begin
          stopping <= 1'b0;
        end else if (enable) begin
          if (stop_count != 4'd15) stop_count <= stop_count + 4'd1;
        end else begin
          stopping     <= 1'b0;
          stop_latency <= stop_count;
          closed       <= 1'b1;
          update       <= !update;
        end
      end

      if (!stop_sync && stop_prev && closed) begin
        closed <= 1'b0;
        if (enable && event_seen) begin
          restart_latency <= 4'd1;
          update          <= !update;
        end else if (waiting) begin
          restarting    <= 1'b1;
          restart_count <= 4'd2;
        end
      end else if (restarting) begin
        if (stop_sync) begin
          restarting <= 1'b0;
        end else if (enable && event_seen) begin
          restarting      <= 1'b0;
          restart_latency <= restart_count;
          update          <= !update;
        end else if (restart_count != 4'd15) begin
          restart_count <= restart_count + 4'd1;
        end
      end
    end
  end

  // cross into clk_core
  // The fields are held from one toggle to the next, which needs a register
  // write over APB, so they are stable long before the core captures them.
  dpe_sync u_sync_update (.clk(core_clk), .rst_n(core_rst_n), .d(update), .q(update_sync));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      update_prev <= 1'b0;
      latency     <= '0;
    end else begin
      update_prev <= update_sync;
      if (update_sync != update_prev) latency <= {restart_latency, stop_latency};
    end
  end

endmodule
