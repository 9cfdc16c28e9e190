module pass_stage (
  input  logic          clk,
  input  logic [1199:0] pass_in,
  output logic [1199:0] pass_out
);

  // The second stage holds the inverted bus: the flops give only an inverted
  // output, so each stage then drives the next one and the port without an inverter.
  logic [1199:0] stage1;
  logic [1199:0] stage2_n;

  always_ff @(posedge clk) begin
    stage1 <= pass_in;
    stage2_n <= ~stage1;
  end

  assign pass_out = ~stage2_n;

endmodule
