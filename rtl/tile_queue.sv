module tile_queue (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [35:0]   clear_z0,
  input  logic [7:0]    clear_stencil,
  input  logic          reserve,
  output logic          room,
  input  logic          line_push,
  input  logic [15:0]   line_num,
  input  logic [15:0]   line_eval,
  input  logic [15:0]   line_clear,
  output logic          line_room,
  input  logic          fill_push,
  input  logic [511:0]  fill_data,
  output logic          fill_ready,
  input  logic          hold_set,
  input  logic          hold_early,
  input  logic          hold_late,
  output logic          read_go,
  output logic          alloc,
  output logic          read_q,
  output logic [511:0]  coef_rdata,
  output logic [511:0]  sel_rdata,
  output logic          empty
);

  function automatic logic [3:0] lowest(input logic [15:0] mask);
    lowest = 4'd0;
    for (int j = 15; j >= 0; j--) begin
      if (mask[j]) begin
        lowest = 4'(j);
      end
    end
  endfunction

  // slot accounting
  logic [7:0] rd_ptr;
  logic [7:0] fill_ptr;
  logic [8:0] reserved_count;
  logic [8:0] filled_count;
  logic [8:0] unfilled_count;
  logic [8:0] reserved_next;
  logic [8:0] unfilled_next;
  logic       unfilled_any;
  logic [1:0] gap;
  logic       fill_go;
  logic       fill_done;

  // line tracker
  logic [47:0] line_head;
  logic [1:0]  line_count;
  logic        line_pop;
  logic        cur_valid;
  logic [15:0] cur_line;
  logic [15:0] cur_left;
  logic [15:0] cur_clear;
  logic [15:0] cur_mask;
  logic        cur_first;
  logic [3:0]  cur_pos;
  logic        cur_is_clear;
  logic        second;
  logic [15:0] left_next;
  logic [3:0]  pos_next;
  logic [3:0]  pos_load;

  // fill buffer; each pair of srams has its own copy of the read side and of the kind
  logic [511:0] fb_data [2];
  (* keep *) logic [3:0]   fb_rd_pair;
  (* keep *) logic [3:0]   clear_pair;
  logic         fb_wr;
  logic [1:0]   fb_count;
  logic [1:0]   fb_next;
  logic         fb_pop;

  // evaluation read, at most once every four advancing edges
  logic       reserve_q;
  logic       cur_fresh;
  logic [1:0] gap_next;
  logic       filled_next;
  logic       read_next;
  (* keep *) logic [3:0] read_pair;
  (* keep *) logic       alloc_q;

  // The read is decided a cycle ahead from the next values of the hold, the
  // spacing and the filled count, and registered once for the logic and once
  // for each pair of srams, so that their pins see only a register and a mux.
  assign gap_next = read_q ? 2'd0 : (!hold_late && gap != 2'd3) ? gap + 1'b1 : gap;
  assign filled_next = fill_done || (filled_count != 9'd0 && !(read_go && filled_count == 9'd1));
  assign read_next = filled_next && !hold_set && !read_go &&
                     (gap_next == 2'd3 || (gap_next == 2'd2 && !hold_early));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_go <= 1'b0;
      read_pair <= '0;
      alloc_q <= 1'b0;
      read_q <= 1'b0;
      gap <= 2'd3;
    end else begin
      read_go <= read_next;
      read_pair <= {4{read_next}};
      alloc_q <= read_next;
      read_q <= read_go;
      gap <= gap_next;
    end
  end

  // the reduction unit's record count takes its own copy of the read
  assign alloc = alloc_q;

  // fills wait for cycles without a read
  logic flat_ready;
  logic plane_ready;
  logic coef_write;
  logic sel_write;

  assign flat_ready = cur_valid && !cur_fresh && cur_is_clear && unfilled_any;
  assign plane_ready = cur_valid && !cur_fresh && !cur_is_clear && fb_count != 2'd0;
  assign fill_go = (flat_ready || plane_ready) && !read_go;
  assign fill_done = fill_go && (cur_is_clear || second);
  assign fb_pop = fill_go && !cur_is_clear;
  assign coef_write = fill_go && (cur_is_clear || !second);
  assign sel_write = fill_go && (cur_is_clear || second);

  // A reservation counts from the next cycle, so room keeps one slot spare.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_q <= 1'b0;
    end else begin
      reserve_q <= reserve;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ptr <= '0;
      fill_ptr <= '0;
      reserved_count <= '0;
      filled_count <= '0;
      unfilled_count <= '0;
      unfilled_any <= 1'b0;
    end else begin
      if (read_go) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
      if (fill_done) begin
        fill_ptr <= fill_ptr + 1'b1;
      end
      reserved_count <= reserved_next;
      case ({fill_done, read_go})
        2'b10: filled_count <= filled_count + 1'b1;
        2'b01: filled_count <= filled_count - 1'b1;
        default: filled_count <= filled_count;
      endcase
      unfilled_count <= unfilled_next;
      unfilled_any <= unfilled_next != 9'd0;
    end
  end

  // room is registered from the next count
  always_comb begin
    case ({reserve_q, fill_done})
      2'b10: unfilled_next = unfilled_count + 1'b1;
      2'b01: unfilled_next = unfilled_count - 1'b1;
      default: unfilled_next = unfilled_count;
    endcase
  end

  always_comb begin
    case ({reserve_q, read_go})
      2'b10: reserved_next = reserved_count + 1'b1;
      2'b01: reserved_next = reserved_count - 1'b1;
      default: reserved_next = reserved_count;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b1;
    end else begin
      room <= !reserved_next[8] && reserved_next != 9'd255;
    end
  end
  assign empty = reserved_count == 9'd0 && !reserve_q;

  // line tracker gives the tile index of each fill
  ddc_fifo #(
    .WIDTH(48),
    .DEPTH(2)
  ) u_lines (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(line_push),
    .push_data({line_clear, line_eval, line_num}),
    .pop(line_pop),
    .head(line_head),
    .second(),
    .count(line_count)
  );

  assign line_room = line_count != 2'd2;
  assign left_next = cur_left & ~(16'd1 << cur_pos);
  assign pos_next = lowest(left_next);
  assign pos_load = lowest(cur_left);
  assign line_pop = line_count != 2'd0 && (!cur_valid || (fill_done && left_next == 16'd0));

  // a new line takes one cycle to find its first tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_fresh <= 1'b0;
      second <= 1'b0;
      cur_first <= 1'b0;
    end else begin
      cur_fresh <= line_pop;
      if (line_pop) begin
        cur_valid <= 1'b1;
      end else if (fill_done && left_next == 16'd0) begin
        cur_valid <= 1'b0;
      end
      if (fill_go && !cur_is_clear) begin
        second <= !second;
      end
      if (line_pop) begin
        cur_first <= 1'b1;
      end else if (fill_done) begin
        cur_first <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_pop) begin
      cur_line <= line_head[15:0];
      cur_left <= line_head[31:16];
      cur_mask <= line_head[31:16];
      cur_clear <= line_head[47:32];
    end else if (cur_fresh) begin
      cur_pos <= pos_load;
      cur_is_clear <= cur_clear[pos_load];
      clear_pair <= {4{cur_clear[pos_load]}};
    end else if (fill_done) begin
      cur_left <= left_next;
      cur_pos <= pos_next;
      cur_is_clear <= cur_clear[pos_next];
      clear_pair <= {4{cur_clear[pos_next]}};
    end
  end

  // fill buffer
  assign fb_next = fb_count + {1'b0, fill_push} - {1'b0, fb_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fb_wr <= 1'b0;
      fb_rd_pair <= '0;
      fb_count <= '0;
      fill_ready <= 1'b0;
    end else begin
      if (fill_push) begin
        fb_wr <= ~fb_wr;
      end
      if (fb_pop) begin
        fb_rd_pair <= ~fb_rd_pair;
      end
      fb_count <= fb_next;
      fill_ready <= fb_next != 2'd2;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_fill
    logic gclk;

    ddc_clock_gate u_cg (
      .clk(clk),
      .en(fill_push && fb_wr == e[0]),
      .test_en(scan_en),
      .gclk(gclk)
    );

    logic [511:0] entry;

    always_ff @(posedge gclk) begin
      entry <= fill_data;
    end

    assign fb_data[e] = entry;
  end

  // sram ports: a read of all eight wins over a fill
  logic [19:0]  tile_index;
  logic [7:0]   addr [4];
  logic [127:0] coef_wdata [4];
  logic [127:0] sel_wdata [4];

  assign tile_index = {cur_line, cur_pos};
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      addr[k] = read_pair[k] ? rd_ptr : fill_ptr;
    end
  end

  // The tile index travels in bits 127:116 of planes 0 and 1, and the line's
  // first evaluated tile carries a flag and the line's evaluated tiles in those
  // of planes 1 to 3, for the reduction unit.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      coef_wdata[k] = clear_pair[k] ? 128'd0 : {12'd0, fb_data[fb_rd_pair[k]][128*k +: 116]};
      sel_wdata[k] = clear_pair[k] ? 128'd0 : fb_data[fb_rd_pair[k]][128*k +: 128];
    end
    if (clear_pair[0]) begin
      coef_wdata[0][115:108] = clear_stencil;
      coef_wdata[0][35:0] = clear_z0;
    end
    coef_wdata[0][127:116] = tile_index[11:0];
    coef_wdata[1][123:116] = tile_index[19:12];
    coef_wdata[1][124] = cur_first;
    coef_wdata[2][127:116] = cur_mask[11:0];
    coef_wdata[3][119:116] = cur_mask[15:12];
  end

  logic [3:0] coef_ce;
  logic [3:0] sel_ce;

  assign coef_ce = read_pair | {4{coef_write}};
  assign sel_ce = read_pair | {4{sel_write}};

  ddc_sram u_sram_c0 (
    .clk(clk),
    .ce(coef_ce[0]),
    .we(coef_write),
    .addr(addr[0]),
    .wdata(coef_wdata[0]),
    .rdata(coef_rdata[127:0])
  );

  ddc_sram u_sram_c1 (
    .clk(clk),
    .ce(coef_ce[1]),
    .we(coef_write),
    .addr(addr[1]),
    .wdata(coef_wdata[1]),
    .rdata(coef_rdata[255:128])
  );

  ddc_sram u_sram_c2 (
    .clk(clk),
    .ce(coef_ce[2]),
    .we(coef_write),
    .addr(addr[2]),
    .wdata(coef_wdata[2]),
    .rdata(coef_rdata[383:256])
  );

  ddc_sram u_sram_c3 (
    .clk(clk),
    .ce(coef_ce[3]),
    .we(coef_write),
    .addr(addr[3]),
    .wdata(coef_wdata[3]),
    .rdata(coef_rdata[511:384])
  );

  ddc_sram u_sram_s0 (
    .clk(clk),
    .ce(sel_ce[0]),
    .we(sel_write),
    .addr(addr[0]),
    .wdata(sel_wdata[0]),
    .rdata(sel_rdata[127:0])
  );

  ddc_sram u_sram_s1 (
    .clk(clk),
    .ce(sel_ce[1]),
    .we(sel_write),
    .addr(addr[1]),
    .wdata(sel_wdata[1]),
    .rdata(sel_rdata[255:128])
  );

  ddc_sram u_sram_s2 (
    .clk(clk),
    .ce(sel_ce[2]),
    .we(sel_write),
    .addr(addr[2]),
    .wdata(sel_wdata[2]),
    .rdata(sel_rdata[383:256])
  );

  ddc_sram u_sram_s3 (
    .clk(clk),
    .ce(sel_ce[3]),
    .we(sel_write),
    .addr(addr[3]),
    .wdata(sel_wdata[3]),
    .rdata(sel_rdata[511:384])
  );

endmodule
