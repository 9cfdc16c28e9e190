module ddc_tile #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,
  input  logic         tile_row,
  input  logic [2:0]   tile_col,
  input  logic         in_load,
  input  logic [463:0] in_planes,
  input  logic [31:0]  in_sel,
  input  logic         out_pop,
  output logic [159:0] out_data,
  output logic         range_valid,
  output logic [15:0]  range_min,
  output logic [15:0]  range_max,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  logic [9:3]          stage_enable;
  logic [9:3]          stage_clk;
  logic [9:4]          valid;
  logic                reading;
  logic [1:0]          read_beat;
  logic [1:0]          beat;
  logic [463:0]        planes;
  logic [31:0]         selects;
  logic [38*LANES-1:0] samples;
  logic                push;

  // clock gates
  assign stage_enable[3] = in_load && !hold;
  assign stage_enable[4] = reading && !hold;
  assign stage_enable[9:5] = hold ? '0 : valid[8:4];

  for (genvar n = 3; n <= 9; n++) begin : g_gate
    ddc_clock_gate u_gate (
      .clk    (clk),
      .en     (stage_enable[n]),
      .test_en(scan_en),
      .gclk   (stage_clk[n])
    );
  end

  // stage 3: tile input register
  always_ff @(posedge stage_clk[3]) begin
    planes <= in_planes;
    selects <= in_sel;
  end

  // beat sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      valid <= '0;
    end else if (!hold) begin
      reading <= in_load || (reading && read_beat != 2'd3);
      valid <= {valid[8:4], reading};
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      read_beat <= in_load ? 2'd0 : read_beat + 2'd1;
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    beat <= read_beat;
  end

  // lanes
  for (genvar s = 0; s < LANES; s++) begin : g_lane
    lane #(
      .SAMPLE(s)
    ) u_lane (
      .stage_clk(stage_clk[9:4]),
      .planes   (planes),
      .selects  (selects),
      .read_beat(read_beat),
      .beat     (beat),
      .tile_row (tile_row),
      .tile_col (tile_col),
      .sample   (samples[38*s +: 38])
    );
  end

  // output stage and partial range
  assign push = valid[9] && !hold;

  tile_out #(
    .LANES(LANES)
  ) u_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .samples    (samples),
    .pop        (out_pop),
    .out_data   (out_data),
    .range_valid(range_valid),
    .range_min  (range_min),
    .range_max  (range_max)
  );

  assign scan_out = '0;

endmodule
