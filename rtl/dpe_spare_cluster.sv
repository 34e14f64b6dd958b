// Spare cell cluster

module dpe_spare_cluster (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en
);

  // The cells stay unused until a metal-only change wires them. Every input
  // is tied and every output is open, so each instance carries dont_touch to
  // keep synthesis from removing it. Four ties share the 26 inputs, since the
  // library allows a fanout of eight.
  logic [1:0] tie_lo;
  logic [1:0] tie_hi;

  // ties
  (* dont_touch *) sg13g2_tielo u_tielo0 (.L_LO(tie_lo[0]));
  (* dont_touch *) sg13g2_tielo u_tielo1 (.L_LO(tie_lo[1]));
  (* dont_touch *) sg13g2_tiehi u_tiehi0 (.L_HI(tie_hi[0]));
  (* dont_touch *) sg13g2_tiehi u_tiehi1 (.L_HI(tie_hi[1]));

  // register bits, clocked, reset and scanned like their neighbours
  (* dont_touch *) sg13g2_sdfrbp_1 u_flop0 (.CLK(clk), .RESET_B(rst_n), .D(tie_lo[0]), .SCD(tie_lo[0]), .SCE(scan_en), .Q(), .Q_N());
  (* dont_touch *) sg13g2_sdfrbp_1 u_flop1 (.CLK(clk), .RESET_B(rst_n), .D(tie_lo[0]), .SCD(tie_lo[0]), .SCE(scan_en), .Q(), .Q_N());

  // logic gates
  (* dont_touch *) sg13g2_nand2_1 u_nand0 (.A(tie_lo[0]), .B(tie_lo[0]), .Y());
  (* dont_touch *) sg13g2_nor2_1  u_nor0  (.A(tie_lo[0]), .B(tie_lo[0]), .Y());
  (* dont_touch *) sg13g2_nand2_1 u_nand1 (.A(tie_lo[1]), .B(tie_lo[1]), .Y());
  (* dont_touch *) sg13g2_nor2_1  u_nor1  (.A(tie_lo[1]), .B(tie_lo[1]), .Y());
  (* dont_touch *) sg13g2_xor2_1  u_xor   (.A(tie_lo[1]), .B(tie_lo[1]), .X());
  (* dont_touch *) sg13g2_mux2_1  u_mux   (.A0(tie_hi[0]), .A1(tie_hi[0]), .S(tie_hi[0]), .X());
  (* dont_touch *) sg13g2_a21oi_1 u_aoi   (.A1(tie_hi[0]), .A2(tie_hi[0]), .B1(tie_hi[0]), .Y());
  (* dont_touch *) sg13g2_o21ai_1 u_oai   (.A1(tie_hi[1]), .A2(tie_hi[1]), .B1(tie_hi[1]), .Y());

  // inverters, buffer and delay
  (* dont_touch *) sg13g2_inv_2         u_inv0  (.A(tie_lo[1]), .Y());
  (* dont_touch *) sg13g2_inv_2         u_inv1  (.A(tie_lo[1]), .Y());
  (* dont_touch *) sg13g2_buf_2         u_buf   (.A(tie_hi[0]), .X());
  (* dont_touch *) sg13g2_dlygate4sd3_1 u_delay (.A(tie_hi[0]), .X());

  // antenna diode for a rewired net
  (* dont_touch *) sg13g2_antennanp u_diode (.A(tie_hi[1]));

endmodule
