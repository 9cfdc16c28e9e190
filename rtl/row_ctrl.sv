module row_ctrl #(
  parameter bit SOUTH = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_on,
  input  logic        hold_late,
  input  logic        in_load,
  input  logic [39:6] raw_base,
  input  logic [19:0] tile_index,
  input  logic        raw_ready,
  output logic        raw_valid,
  output logic [39:0] raw_addr,
  output logic        out_pop,
  output logic        tile_accepted,
  output logic        first_push,
  output logic        over
);

  // shadow of the tile pipeline: d[i] is set i+1 advancing edges after the load edge
  logic [9:0]  shadow;
  logic [9:0]  shadow_next;
  logic        advance;
  logic        push;
  logic [2:0]  occupancy;
  logic [2:0]  occupancy_next;
  logic        nonempty;
  logic [1:0]  beat;
  logic [3:0]  soon;
  logic        loaded;
  logic        tile_done;

  assign advance = !hold_late;
  assign shadow_next = advance ? {shadow[8:0], in_load} : shadow;
  assign push = advance && (shadow[6] || shadow[7] || shadow[8] || shadow[9]);
  assign first_push = advance && shadow[6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow <= '0;
    end else begin
      shadow <= shadow_next;
    end
  end

  // Beats that the next three advancing edges can push. The decision is
  // registered from the next shadow and occupancy, with the pop of this edge
  // chosen last, so that over equals the sum of the present registers.
  logic [2:0] occupancy_stay;
  logic [4:0] pressure;
  logic       over_q;

  assign soon = {3'd0, shadow_next[4]} + {3'd0, shadow_next[9]} +
                {2'd0, shadow_next[5], 1'b0} + {2'd0, shadow_next[8], 1'b0} +
                {2'd0, shadow_next[6], shadow_next[6]} + {2'd0, shadow_next[7], shadow_next[7]};
  assign occupancy_stay = occupancy + {2'd0, push};
  assign pressure = {2'd0, occupancy_stay} + {1'b0, soon};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      over_q <= 1'b0;
    end else begin
      over_q <= out_pop ? pressure > 5'd5 : pressure > 5'd4;
    end
  end

  assign over = over_q;

  // output stages of the row
  assign raw_valid = nonempty && port_on;
  assign out_pop = raw_valid && raw_ready;
  assign tile_done = out_pop && beat == 2'd3;
  assign occupancy_next = occupancy + {2'd0, push} - {2'd0, out_pop};

  // the reduction unit counts accepted tiles a cycle late, away from the ready input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      nonempty <= 1'b0;
      beat <= '0;
      tile_accepted <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      nonempty <= occupancy_next != 3'd0;
      tile_accepted <= tile_done;
      if (out_pop) begin
        beat <= beat + 1'b1;
      end
    end
  end

  // Raw base of each tile, from its load to its last beat. The offset (20 lines
  // a tile) and the sum with the raw base take a stage each, so the base enters
  // the buffer three edges after the load and reaches the address register one
  // edge later, while the tile's first beat is pushed six advancing edges after it.
  logic        index_valid;
  logic [19:0] index_q;
  logic        offset_valid;
  logic [24:0] offset_q;
  logic        base_valid;
  logic [39:6] base_q;
  logic [61:0] base_head;
  logic [61:0] base_second;
  logic [2:0]  base_count;
  logic [39:12] page_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
      offset_valid <= 1'b0;
      base_valid <= 1'b0;
    end else begin
      index_valid <= in_load && advance;
      offset_valid <= index_valid;
      base_valid <= offset_valid;
    end
  end

  // a tile's offset is a multiple of four lines, so the south port's two lines set bit 1
  always_ff @(posedge clk) begin
    if (in_load && advance) begin
      index_q <= tile_index;
    end
    if (index_valid) begin
      offset_q <= ({1'b0, index_q, 4'd0} + {3'd0, index_q, 2'd0}) | (SOUTH ? 25'd2 : 25'd0);
    end
    if (offset_valid) begin
      base_q <= raw_base + {9'd0, offset_q};
    end
  end

  assign page_next = base_q[39:12] + 28'd1;

  ddc_fifo #(
    .WIDTH(62),
    .DEPTH(4)
  ) u_bases (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .push(base_valid),
    .push_data({page_next, base_q}),
    .pop(tile_done),
    .head(base_head),
    .second(base_second),
    .count(base_count)
  );

  // Beat address, 320 bytes a beat. A tile's four beats add at most 15 lines,
  // so the page bits step at most once, to the page stored with the base. The
  // registers hold the address inverted, so that the port is driven straight
  // from the flops.
  logic [39:12] page_n;
  logic [11:6]  line_n;
  logic [39:12] page_up;
  logic [6:0]   line_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (tile_done) begin
      loaded <= base_count > 3'd1;
    end else if (base_count != 3'd0) begin
      loaded <= 1'b1;
    end
  end

  assign line_step = {1'b0, ~line_n} + 7'd5;

  always_ff @(posedge clk) begin
    if (out_pop && beat != 2'd3) begin
      line_n <= ~line_step[5:0];
      if (line_step[6]) begin
        page_n <= ~page_up;
      end
    end else if (tile_done) begin
      line_n <= ~base_second[5:0];
      page_n <= ~base_second[33:6];
      page_up <= base_second[61:34];
    end else if (!loaded) begin
      line_n <= ~base_head[5:0];
      page_n <= ~base_head[33:6];
      page_up <= base_head[61:34];
    end
  end

  assign raw_addr = {~page_n, ~line_n, SOUTH ? 6'b100000 : 6'b000000};

endmodule
