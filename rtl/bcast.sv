module bcast (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hold_late,
  input  logic         read_q,
  input  logic [511:0] coef_rdata,
  input  logic [511:0] sel_rdata,
  output logic         in_load,
  output logic         row_load,
  output logic [463:0] planes_west,
  output logic [463:0] planes_east,
  output logic [511:0] tile_sel,
  output logic [19:0]  tile_index,
  output logic         line_push,
  output logic [15:0]  line_num,
  output logic [15:0]  line_eval
);

  logic         cap_valid;
  logic [463:0] cap_planes;
  logic [19:0]  cap_index;
  logic         cap_first;
  logic [15:0]  cap_eval;
  logic         cap_fresh;
  logic [511:0] cap_sel;
  logic         cap_gclk;
  logic         bc_gclk;
  logic [511:0] sel_order;

  // Two equal copies for the two halves of the columns. The broadcast registers
  // hold inverted data, so that the capture flops drive them and they drive
  // the tiles without inverters.
  logic [463:0] copy_west_n;
  logic [463:0] copy_east_n;
  logic [511:0] tile_sel_n;

  assign planes_west = ~copy_west_n;
  assign planes_east = ~copy_east_n;
  assign tile_sel = ~tile_sel_n;

  // the row controllers take their own copy of the load, away from the tiles
  (* keep *) logic row_load_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
      in_load <= 1'b0;
      row_load_q <= 1'b0;
    end else if (!hold_late) begin
      cap_valid <= read_q;
      in_load <= cap_valid;
      row_load_q <= cap_valid;
    end
  end

  assign row_load = row_load_q;

  // capture beside the srams, in the cycle after every read
  ddc_clock_gate u_cg_capture (
    .clk(clk),
    .en(read_q),
    .test_en(scan_en),
    .gclk(cap_gclk)
  );

  always_ff @(posedge cap_gclk) begin
    for (int k = 0; k < 4; k++) begin
      cap_planes[116*k +: 116] <= coef_rdata[128*k +: 116];
    end
    cap_index <= {coef_rdata[251:244], coef_rdata[127:116]};
    cap_first <= coef_rdata[252];
    cap_eval <= {coef_rdata[503:500], coef_rdata[383:372]};
    cap_sel <= sel_rdata;
  end

  // the reduction unit learns each line with work from its first evaluated tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_fresh <= 1'b0;
    end else begin
      cap_fresh <= read_q;
    end
  end

  assign line_push = cap_fresh && cap_first;
  assign line_num = cap_index[19:4];
  assign line_eval = cap_eval;

  // selects of north tile t are byte t of each select sram, south tile t byte 8+t
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      for (int k = 0; k < 4; k++) begin
        sel_order[32*t + 8*k +: 8] = cap_sel[128*k + 8*t +: 8];
        sel_order[256 + 32*t + 8*k +: 8] = cap_sel[128*k + 64 + 8*t +: 8];
      end
    end
  end

  // broadcast, one plane copy for each half of the columns
  ddc_clock_gate u_cg_bcast (
    .clk(clk),
    .en(cap_valid && !hold_late),
    .test_en(scan_en),
    .gclk(bc_gclk)
  );

  always_ff @(posedge bc_gclk) begin
    copy_west_n <= ~cap_planes;
    copy_east_n <= ~cap_planes;
    tile_sel_n <= ~sel_order;
    tile_index <= cap_index;
  end

endmodule
