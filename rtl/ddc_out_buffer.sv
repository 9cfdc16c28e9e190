module ddc_out_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // the head drives the outputs, the spare takes a word while the head waits
  logic             spare_valid;
  logic             push;
  logic             pop;
  logic             head_load;
  logic             spare_load;
  logic             head_gclk;
  logic             spare_gclk;
  logic [WIDTH-1:0] head_n;
  logic [WIDTH-1:0] spare;

  assign in_ready = !spare_valid;
  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;
  assign head_load = (push && (!out_valid || pop)) || (pop && spare_valid);
  assign spare_load = push && out_valid && !pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      out_valid <= (out_valid && !pop) || push || spare_valid;
      spare_valid <= spare_load || (spare_valid && !pop);
    end
  end

  ddc_clock_gate u_cg_head (
    .clk(clk),
    .en(head_load),
    .test_en(scan_en),
    .gclk(head_gclk)
  );

  ddc_clock_gate u_cg_spare (
    .clk(clk),
    .en(spare_load),
    .test_en(scan_en),
    .gclk(spare_gclk)
  );

  // the head holds the word inverted, so the outputs come straight from the flops
  always_ff @(posedge head_gclk) begin
    head_n <= spare_valid ? ~spare : ~in_data;
  end

  always_ff @(posedge spare_gclk) begin
    spare <= in_data;
  end

  assign out_data = ~head_n;

endmodule
