module range_merge (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  // records are {max16, min16}
  assign y[15:0] = a[15:0] < b[15:0] ? a[15:0] : b[15:0];
  assign y[31:16] = a[31:16] > b[31:16] ? a[31:16] : b[31:16];

endmodule
