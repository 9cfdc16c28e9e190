module ddc_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  (* async_reg *) logic stage1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      q <= 1'b0;
    end else begin
      stage1 <= d;
      q <= stage1;
    end
  end

endmodule
