module ddc_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4,
  parameter bit GATED = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       head,
  output logic [WIDTH-1:0]       second,
  output logic [$clog2(DEPTH):0] count
);

  localparam int PW = $clog2(DEPTH);

  logic [PW-1:0]    wr_ptr;
  logic [PW-1:0]    rd_ptr;
  logic [WIDTH-1:0] store [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      if (pop) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // storage
  if (GATED) begin : g_gated
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic gclk;

      ddc_clock_gate u_cg (
        .clk(clk),
        .en(push && wr_ptr == PW'(e)),
        .test_en(scan_en),
        .gclk(gclk)
      );

      logic [WIDTH-1:0] entry;

      always_ff @(posedge gclk) begin
        entry <= push_data;
      end

      assign store[e] = entry;
    end
  end else begin : g_plain
    logic unused_scan;

    assign unused_scan = scan_en;

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic [WIDTH-1:0] entry;

      always_ff @(posedge clk) begin
        if (push && wr_ptr == PW'(e)) begin
          entry <= push_data;
        end
      end

      assign store[e] = entry;
    end
  end

  assign head = store[rd_ptr];
  assign second = store[rd_ptr + 1'b1];

endmodule
