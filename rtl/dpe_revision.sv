// Revision field

module dpe_revision (
  input  logic [7:0] bits,
  input  logic       select,
  output logic [7:0] value
);

  assign value = bits & {8{select}};

endmodule
