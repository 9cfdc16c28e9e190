module row_ctrl #(
  parameter bit SOUTH = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_on,
  input  logic        hold_late,
  input  logic        in_load,
  input  logic [39:6] raw_base,
  input  logic [24:0] tile_offset,
  input  logic        raw_ready,
  output logic        raw_valid,
  output logic [39:0] raw_addr,
  output logic        out_pop,
  output logic        tile_done,
  output logic        first_push,
  output logic        over
);

  // shadow of the tile pipeline: d[i] is set i+1 advancing edges after the load edge
  logic [9:0]  shadow;
  logic        advance;
  logic        push;
  logic [2:0]  occupancy;
  logic [2:0]  occupancy_next;
  logic        nonempty;
  logic [1:0]  beat;
  logic [3:0]  soon;
  logic [39:6] units_n;
  logic [24:0] offset;
  logic        loaded;
  logic [39:6] base_head;
  logic [39:6] base_second;
  logic [2:0]  base_count;

  assign advance = !hold_late;
  assign push = advance && (shadow[6] || shadow[7] || shadow[8] || shadow[9]);
  assign first_push = advance && shadow[6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow <= '0;
    end else if (advance) begin
      shadow <= {shadow[8:0], in_load};
    end
  end

  // beats that the next three advancing edges can push
  assign soon = {3'd0, shadow[4]} + {3'd0, shadow[9]} + {2'd0, shadow[5], 1'b0} + {2'd0, shadow[8], 1'b0} +
                {2'd0, shadow[6], shadow[6]} + {2'd0, shadow[7], shadow[7]};
  assign over = {1'b0, occupancy} + soon > 4'd4;

  // output stages of the row
  assign raw_valid = nonempty && port_on;
  assign out_pop = raw_valid && raw_ready;
  assign tile_done = out_pop && beat == 2'd3;
  assign occupancy_next = occupancy + {2'd0, push} - {2'd0, out_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      nonempty <= 1'b0;
      beat <= '0;
    end else begin
      occupancy <= occupancy_next;
      nonempty <= occupancy_next != 3'd0;
      if (out_pop) begin
        beat <= beat + 1'b1;
      end
    end
  end

  // raw base of each tile between its load and its last beat; a tile's offset is
  // a multiple of four lines, so the south port's two lines set bit 1
  assign offset = SOUTH ? tile_offset | 25'd2 : tile_offset;

  ddc_fifo #(
    .WIDTH(34),
    .DEPTH(4)
  ) u_bases (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .push(in_load && advance),
    .push_data(raw_base + {9'd0, offset}),
    .pop(tile_done),
    .head(base_head),
    .second(base_second),
    .count(base_count)
  );

  // Beat address, 320 bytes a beat. The register holds it inverted, so that
  // the port is driven straight from the flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (tile_done) begin
      loaded <= base_count > 3'd1;
    end else if (base_count != 3'd0) begin
      loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_pop && beat != 2'd3) begin
      units_n <= ~(~units_n + 34'd5);
    end else if (tile_done) begin
      units_n <= ~base_second;
    end else if (!loaded) begin
      units_n <= ~base_head;
    end
  end

  assign raw_addr = {~units_n, SOUTH ? 6'b100000 : 6'b000000};

endmodule
