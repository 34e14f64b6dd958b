// Model frame and readout test

module model_frame;
  import dpe_model_pkg::*;

  int failures = 0;

  function automatic void check(bit ok, string what);
    if (!ok) begin
      $display("  FAIL: %s", what);
      failures++;
    end
  endfunction

  initial begin
    automatic dpe_model    model = new();
    automatic logic [15:0] ovf [4] = '{16'd1, 16'd2, 16'd3, 16'd4};
    logic [31:0] beat;

    // Load a flat pulse and mark every pixel with its own time
    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < 64; i++) model.write_shape(q, i, 8'd255);
      for (int p = 0; p < 1024; p++) model.write_offset(q, p, 8'(p % 7));
    end
    // Lower the threshold under the seeded weight of 64
    model.set_em_cfg(8'd8, 3'd3, 10'd48);
    $display("frame 0: one photon on every pixel");
    for (int row = 0; row < 64; row++)
      for (int column = 0; column < 64; column++)
        model.photon(quad_of(row, column), pixel_of(row, column), 14'(row * 64 + column + 100));

    // Seeded weight 64 passes the lowered threshold with confidence 1
    model.frame_end(1);
    for (int b = 0; b < 2048; b++) begin
      automatic int row = b / 32, column = 2 * (b % 32);
      logic [15:0] low, high;
      low  = {2'd1, 14'(row * 64 + column + 100 - pixel_of(row, column) % 7)};
      high = {2'd1, 14'(row * 64 + column + 101 - pixel_of(row, column + 1) % 7)};
      beat = model.payload_beat(b);
      check(beat == {high, low}, $sformatf("beat %0d is %h, expected %h", b, beat, {high, low}));
    end
    check(model.header_word(0, ovf) == 32'h0000_0000, "header 0 of frame 0");
    check(model.header_word(1, ovf) == 32'h0002_0001, "header 1");
    check(model.header_word(2, ovf) == 32'h0004_0003, "header 2");
    check(model.peek_state(3, 1023) == 64'd0, "states cleared by the sweep");

    // Drop two frames, then write one empty frame
    $display("frames 1 to 3: two dropped, one written");
    model.photon(0, 5, 14'd300);
    model.frame_end(0);
    model.frame_end(0);
    model.frame_end(1);
    check(model.payload_beat(0) == 32'd0, "empty frame reads zero");
    check(model.header_word(0, ovf) == 32'h0002_0003, "header 0 of frame 3");
    check(model.frame_reg() == 32'h0002_0004, "FRAME register");

    // Reset keeps offsets and clears the rest
    model.reset_core();
    check(model.em_cfg_reg() == 32'h0080_0308, "EM_CFG after reset");
    check(model.frame_reg() == 32'd0, "FRAME after reset");

    if (failures == 0) $display("model_frame: PASS");
    else $fatal(1, "model_frame: FAIL (%0d checks)", failures);
    $finish;
  end

endmodule
