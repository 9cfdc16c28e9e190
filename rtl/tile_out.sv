module tile_out #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [38*LANES-1:0]   samples,
  input  logic                  pop,
  output logic [40*LANES-1:0]   out_data,
  output logic                  range_valid,
  output logic [15:0]           range_min,
  output logic [15:0]           range_max
);

  localparam int VALUES = LANES + 1;

  // output stage
  logic [1:0]              write_pointer;
  logic [1:0]              read_pointer;
  logic [38*LANES-1:0]     entries [4];

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic                entry_clk;
    logic [38*LANES-1:0] entry;

    ddc_clock_gate u_gate (
      .clk    (clk),
      .en     (push && write_pointer == 2'(e)),
      .test_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= samples;
    end

    assign entries[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  // stored without the fp32 sign and exponent msb, both always 0
  for (genvar s = 0; s < LANES; s++) begin : g_head
    assign out_data[40*s +: 40] = {entries[read_pointer][38*s+30 +: 8], 2'b00, entries[read_pointer][38*s +: 30]};
  end

  // partial range: every pair compared at once, ties to the lower index, the running value at index 0
  // four entries and four beats a depth tile, so the write pointer is the beat of each push
  logic                          range_clk;
  logic [13:0]                   range_low;
  logic [13:0]                   range_high;
  logic [13:0]                   low_value [VALUES];
  logic [13:0]                   high_value [VALUES];
  logic [VALUES-1:0][VALUES-1:0] low_first;
  logic [VALUES-1:0][VALUES-1:0] high_first;
  logic [VALUES-1:0]             low_pick;
  logic [VALUES-1:0]             high_pick;
  logic [13:0]                   low_next;
  logic [13:0]                   high_next;

  assign low_value[0] = write_pointer == 2'd0 ? '1 : range_low;
  assign high_value[0] = write_pointer == 2'd0 ? '0 : range_high;

  for (genvar s = 0; s < LANES; s++) begin : g_value
    assign low_value[s+1] = samples[38*s+16 +: 14];
    assign high_value[s+1] = samples[38*s+16 +: 14] + 14'(samples[38*s +: 16] != '0);
  end

  always_comb begin
    low_first = '0;
    high_first = '0;
    for (int a = 0; a < VALUES; a++) begin
      for (int b = a + 1; b < VALUES; b++) begin
        low_first[a][b] = low_value[a] <= low_value[b];
        high_first[a][b] = high_value[a] >= high_value[b];
      end
    end
  end

  always_comb begin
    low_next = '0;
    high_next = '0;
    for (int a = 0; a < VALUES; a++) begin
      low_pick[a] = 1'b1;
      high_pick[a] = 1'b1;
      for (int b = 0; b < VALUES; b++) begin
        if (b < a) begin
          low_pick[a] = low_pick[a] && !low_first[b][a];
          high_pick[a] = high_pick[a] && !high_first[b][a];
        end else if (b > a) begin
          low_pick[a] = low_pick[a] && low_first[a][b];
          high_pick[a] = high_pick[a] && high_first[a][b];
        end
      end
      low_next = low_next | (low_pick[a] ? low_value[a] : '0);
      high_next = high_next | (high_pick[a] ? high_value[a] : '0);
    end
  end

  ddc_clock_gate u_gate_range (
    .clk    (clk),
    .en     (push),
    .test_en(scan_en),
    .gclk   (range_clk)
  );

  always_ff @(posedge range_clk) begin
    range_low <= low_next;
    range_high <= high_next;
  end

  assign range_min = {2'b00, range_low};
  assign range_max = {2'b00, range_high};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_valid <= 1'b0;
    end else begin
      range_valid <= push && write_pointer == 2'd3;
    end
  end

endmodule
