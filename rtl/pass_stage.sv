module pass_stage (
  input  logic          clk,
  input  logic [1199:0] pass_in,
  output logic [1199:0] pass_out
);

  logic [1199:0] stage1;

  always_ff @(posedge clk) begin
    stage1 <= pass_in;
    pass_out <= stage1;
  end

endmodule
