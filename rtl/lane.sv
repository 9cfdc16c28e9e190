module lane #(
  parameter int SAMPLE = 0
) (
  input  logic [9:4]   stage_clk,
  input  logic [463:0] planes,
  input  logic [31:0]  selects,
  input  logic [1:0]   read_beat,
  input  logic [1:0]   beat,
  input  logic         tile_row,
  input  logic [2:0]   tile_col,
  output logic [37:0]  sample
);

  // sample offsets in eighths of a pixel: every offset in sixteenths is even
  localparam logic [2:0] OFFSET_X [4] = '{3'd3, 3'd7, 3'd1, 3'd5};
  localparam logic [2:0] OFFSET_Y [4] = '{3'd1, 3'd3, 3'd5, 3'd7};
  localparam int ROWS = 12;
  localparam int NODES = 3 * ROWS - 4;

  // rows carry their sign bit inverted, so the bias takes 2^(35+i) off for row i of each product;
  // its bits above the reach of the rows join the depth term in stage 6
  localparam logic [43:0] SIGN_BIAS = -(44'd126 << 35);

  function automatic logic [43:0] partial(input logic [35:0] gradient, input logic enable);
    return {8'd0, ~(enable & gradient[35]), gradient[34:0] & {35{enable}}};
  endfunction

  function automatic logic [43:0] majority(input logic [43:0] a, input logic [43:0] b, input logic [43:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // stage 4: plane select
  logic [1:0]   plane_index;
  logic [115:0] plane;
  logic [35:0]  z0_select;
  logic [35:0]  gradient_x;
  logic [35:0]  gradient_y;
  logic [7:0]   stencil_select;

  assign plane_index = selects[8 * read_beat + 2 * SAMPLE +: 2];
  assign plane = planes[116 * plane_index +: 116];

  always_ff @(posedge stage_clk[4]) begin
    z0_select <= plane[35:0];
    gradient_x <= plane[71:36];
    gradient_y <= plane[107:72];
    stencil_select <= plane[115:108];
  end

  // stage 5: both products in carry-save form, at half the scale of v
  logic [5:0]  position_x;
  logic [5:0]  position_y;
  logic [43:0] rows [NODES];
  logic [41:0] partial_sum;
  logic [42:2] partial_carry;
  logic [35:0] z0_product;
  logic [7:0]  stencil_product;

  assign position_x = {tile_col, OFFSET_X[SAMPLE]};
  assign position_y = {beat, tile_row, OFFSET_Y[SAMPLE]};

  assign rows[0] = partial(gradient_x, position_x[0]) | {2'b00, SIGN_BIAS[41:0]};
  for (genvar i = 1; i < 6; i++) begin : g_row_x
    assign rows[i] = partial(gradient_x, position_x[i]) << i;
  end
  for (genvar i = 0; i < 6; i++) begin : g_row_y
    assign rows[6 + i] = partial(gradient_y, position_y[i]) << i;
  end

  // 3:2 compressors, each appending its two outputs to the row list
  for (genvar j = 0; j < ROWS - 2; j++) begin : g_compress
    assign rows[ROWS + 2 * j] = rows[3 * j] ^ rows[3 * j + 1] ^ rows[3 * j + 2];
    assign rows[ROWS + 2 * j + 1] = majority(rows[3 * j], rows[3 * j + 1], rows[3 * j + 2]);
  end

  always_ff @(posedge stage_clk[5]) begin
    partial_sum <= rows[NODES - 2][41:0];
    partial_carry <= rows[NODES - 1][42:2];
    z0_product <= z0_select;
    stencil_product <= stencil_select;
  end

  // stage 6: three-operand sum, half of v
  logic [43:0] depth_sum;
  logic [43:0] depth_carry;
  logic [43:0] depth_base;
  logic [43:0] merged_sum;
  logic [43:0] merged_carry;
  logic [43:0] half_depth;
  logic [7:0]  stencil_sum;

  assign depth_sum = {2'b00, partial_sum};
  assign depth_carry = {1'b0, partial_carry, 2'b00};
  assign depth_base = {SIGN_BIAS[43:42], 3'd0, z0_product, 3'd0};
  assign merged_sum = depth_sum ^ depth_carry ^ depth_base;
  assign merged_carry = majority(depth_sum, depth_carry, depth_base);

  always_ff @(posedge stage_clk[6]) begin
    half_depth <= merged_sum + merged_carry;
    stencil_sum <= stencil_product;
  end

  // stage 7: clamp and leading-zero count
  logic        clamp_low;
  logic        clamp_high;
  logic [5:0]  lead_shift;
  logic        low_bits;
  logic        zero_count;
  logic        one_count;
  logic [37:0] magnitude;
  logic [5:0]  shift;
  logic        sticky;
  logic [7:0]  stencil_count;

  assign clamp_low = half_depth[43] || half_depth[42:0] == '0;
  assign clamp_high = !half_depth[43] && half_depth[42:39] != '0;

  always_comb begin
    lead_shift = '0;
    for (int i = 0; i < 39; i++) begin
      if (half_depth[i]) begin
        lead_shift = 6'(38 - i);
      end
    end
  end

  // sticky ahead of the shift: bit i lies below the round bit when a one stands 25 or more places above it
  always_comb begin
    low_bits = 1'b0;
    for (int i = 0; i < 14; i++) begin
      low_bits = low_bits || (half_depth[i] && (half_depth[38:0] >> (i + 25)) != '0);
    end
  end

  // the leading one itself is implicit and not kept
  always_ff @(posedge stage_clk[7]) begin
    zero_count <= clamp_low;
    one_count <= clamp_high;
    magnitude <= half_depth[37:0];
    shift <= lead_shift;
    sticky <= low_bits;
    stencil_count <= stencil_sum;
  end

  // stage 8: normalize
  logic [23:0] normalized;
  logic [22:0] fraction;
  logic        round_up;
  logic [6:0]  exponent;
  logic        zero_shift;
  logic        one_shift;
  logic [7:0]  stencil_shift;

  assign normalized = 24'((magnitude << shift) >> 14);

  // nearest, ties to even

  always_ff @(posedge stage_clk[8]) begin
    fraction <= normalized[23:1];
    round_up <= normalized[0] && (sticky || normalized[1]);
    exponent <= 7'd126 - 7'(shift);
    zero_shift <= zero_count;
    one_shift <= one_count;
    stencil_shift <= stencil_count;
  end

  // stage 9: round and pack; sign and exponent msb are always 0
  logic [23:0] rounded;
  logic [6:0]  exponent_rounded;
  logic [29:0] depth_code;

  assign rounded = {1'b0, fraction} + 24'(round_up);
  assign exponent_rounded = exponent + 7'(rounded[23]);

  always_comb begin
    if (zero_shift) begin
      depth_code = '0;
    end else if (one_shift) begin
      depth_code = {7'h7F, 23'd0};
    end else begin
      depth_code = {exponent_rounded, rounded[22:0]};
    end
  end

  always_ff @(posedge stage_clk[9]) begin
    sample <= {stencil_shift, depth_code};
  end

endmodule
