module reduce (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_on,
  input  logic         scan_en,
  input  logic [39:6]  meta_base,
  input  logic [39:6]  range_base,
  input  logic [39:4]  group_base,
  input  logic         range_valid,
  input  logic [511:0] tile_range,
  input  logic         alloc,
  input  logic         line_push,
  input  logic [15:0]  line_num,
  input  logic [15:0]  line_eval,
  input  logic         done_north,
  input  logic         done_south,
  output logic         req_valid,
  output logic [39:6]  req_addr,
  output logic         req_range,
  input  logic         req_grant,
  input  logic         ret_meta,
  input  logic         ret_range,
  input  logic [511:0] ret_data,
  output logic         meta_valid,
  output logic [39:0]  meta_addr,
  output logic [63:0]  meta_data,
  input  logic         meta_ready,
  output logic         rec_full,
  output logic         idle
);

  localparam int RECORDS = 16;
  localparam int LINES = 16;

  function automatic logic [15:0] lowest_onehot(input logic [15:0] mask);
    lowest_onehot = mask & (~mask + 16'd1);
  endfunction

  function automatic logic [4:0] ones(input logic [15:0] mask);
    ones = '0;
    for (int j = 0; j < 16; j++) begin
      ones = ones + {4'd0, mask[j]};
    end
  endfunction

  // combine the 16 partial ranges, one level a stage: 16 to 8, 8 to 4, 4 to 2, 2 to 1
  logic         stage1_valid;
  logic         stage2_valid;
  logic         stage3_valid;
  logic         stage4_valid;
  logic [255:0] stage1;
  logic [127:0] stage2;
  logic [63:0]  stage3;
  logic [31:0]  stage4;
  logic [255:0] stage1_next;
  logic [127:0] stage2_next;
  logic [63:0]  stage3_next;
  logic [31:0]  stage4_next;
  logic         stage2_gclk;
  logic         stage3_gclk;
  logic         stage4_gclk;

  // Each pair's first stage stands beside its two tiles, with a clock gate of
  // its own rather than one gate whose branches span the die.
  for (genvar p = 0; p < 8; p++) begin : g_stage1
    logic        gclk;
    logic [31:0] merged;

    range_merge u_merge (
      .a(tile_range[64*p +: 32]),
      .b(tile_range[64*p + 32 +: 32]),
      .y(stage1_next[32*p +: 32])
    );

    ddc_clock_gate u_cg (
      .clk(clk),
      .en(range_valid),
      .test_en(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      merged <= stage1_next[32*p +: 32];
    end

    assign stage1[32*p +: 32] = merged;
  end

  for (genvar p = 0; p < 4; p++) begin : g_stage2
    range_merge u_merge (
      .a(stage1[64*p +: 32]),
      .b(stage1[64*p + 32 +: 32]),
      .y(stage2_next[32*p +: 32])
    );
  end

  for (genvar p = 0; p < 2; p++) begin : g_stage3
    range_merge u_merge (
      .a(stage2[64*p +: 32]),
      .b(stage2[64*p + 32 +: 32]),
      .y(stage3_next[32*p +: 32])
    );
  end

  range_merge u_stage4 (
    .a(stage3[31:0]),
    .b(stage3[63:32]),
    .y(stage4_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage1_valid <= range_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  ddc_clock_gate u_cg_stage2 (
    .clk(clk),
    .en(stage1_valid),
    .test_en(scan_en),
    .gclk(stage2_gclk)
  );

  ddc_clock_gate u_cg_stage3 (
    .clk(clk),
    .en(stage2_valid),
    .test_en(scan_en),
    .gclk(stage3_gclk)
  );

  ddc_clock_gate u_cg_stage4 (
    .clk(clk),
    .en(stage3_valid),
    .test_en(scan_en),
    .gclk(stage4_gclk)
  );

  always_ff @(posedge stage2_gclk) begin
    stage2 <= stage2_next;
  end

  always_ff @(posedge stage3_gclk) begin
    stage3 <= stage3_next;
  end

  always_ff @(posedge stage4_gclk) begin
    stage4 <= stage4_next;
  end

  // record buffer: a slot is taken at the queue read and given back at the merge
  logic [31:0] record;
  logic [4:0]  record_count;
  logic [4:0]  alloc_count;
  logic        merge;

  ddc_fifo #(
    .WIDTH(32),
    .DEPTH(RECORDS),
    .GATED(1'b1)
  ) u_records (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(stage4_valid),
    .push_data(stage4),
    .pop(merge),
    .head(record),
    .second(),
    .count(record_count)
  );

  logic [4:0] alloc_next;

  assign alloc_next = alloc_count + {4'd0, alloc} - {4'd0, merge};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_count <= '0;
      rec_full <= 1'b0;
    end else begin
      alloc_count <= alloc_next;
      rec_full <= alloc_next == 5'(RECORDS);
    end
  end

  // Lines with work, announced by the queue read of their first evaluated tile.
  // Each waiting line holds an allocated record slot of its own, so the line
  // fifo is never fuller than the record buffer.
  logic [31:0] line_head;
  logic [4:0]  line_count;
  logic        line_pop;

  ddc_fifo #(
    .WIDTH(32),
    .DEPTH(LINES),
    .GATED(1'b1)
  ) u_lines (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(line_push),
    .push_data({line_eval, line_num}),
    .pop(line_pop),
    .head(line_head),
    .second(),
    .count(line_count)
  );

  // two line buffers
  logic [1:0]  assigned;
  logic [15:0] buf_line [2];
  logic [15:0] buf_mask [2];
  logic [15:0] buf_left [2];
  logic [15:0] buf_next [2];
  logic [1:0]  buf_pending;
  logic [4:0]  buf_tiles [2];
  logic [1:0]  meta_present;
  logic [1:0]  range_present;
  logic        assign_ptr;
  logic        merge_ptr;
  logic        commit_ptr;
  logic        return_ptr;
  logic [31:0] meta_entry [2][16];
  logic [31:0] range_entry [2][16];
  logic [15:0] merge_onehot;
  logic [15:0] merge_left;
  logic        commit_begin;
  logic        commit_end;
  logic        req_busy;
  logic [15:0] req_line;

  assign line_pop = line_count != 2'd0 && !assigned[assign_ptr] && !req_busy;
  assign merge = record_count != 5'd0 && assigned[merge_ptr] && buf_pending[merge_ptr];
  assign merge_onehot = buf_next[merge_ptr];
  assign merge_left = buf_left[merge_ptr] & ~merge_onehot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assigned <= '0;
      meta_present <= '0;
      range_present <= '0;
      assign_ptr <= 1'b0;
      merge_ptr <= 1'b0;
      commit_ptr <= 1'b0;
      return_ptr <= 1'b0;
      buf_left[0] <= '0;
      buf_left[1] <= '0;
      buf_next[0] <= '0;
      buf_next[1] <= '0;
      buf_pending <= '0;
    end else begin
      if (line_pop) begin
        assign_ptr <= ~assign_ptr;
      end
      if (merge && merge_left == 16'd0) begin
        merge_ptr <= ~merge_ptr;
      end
      if (commit_end) begin
        commit_ptr <= ~commit_ptr;
      end
      if (ret_range) begin
        return_ptr <= ~return_ptr;
      end
      for (int b = 0; b < 2; b++) begin
        if (line_pop && assign_ptr == b[0]) begin
          assigned[b] <= 1'b1;
          meta_present[b] <= 1'b0;
          range_present[b] <= 1'b0;
          buf_left[b] <= line_head[31:16];
          buf_next[b] <= lowest_onehot(line_head[31:16]);
          buf_pending[b] <= 1'b1;
        end else begin
          if (commit_end && commit_ptr == b[0]) begin
            assigned[b] <= 1'b0;
          end
          if (ret_meta && return_ptr == b[0]) begin
            meta_present[b] <= 1'b1;
          end
          if (ret_range && return_ptr == b[0]) begin
            range_present[b] <= 1'b1;
          end
          if (merge && merge_ptr == b[0]) begin
            buf_left[b] <= merge_left;
            buf_next[b] <= lowest_onehot(merge_left);
            buf_pending[b] <= merge_left != 16'd0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (line_pop && assign_ptr == b[0]) begin
        buf_line[b] <= line_head[15:0];
        buf_mask[b] <= line_head[31:16];
        buf_tiles[b] <= ones(line_head[31:16]);
      end
    end
  end

  // line buffer storage; a merged record is never overwritten by the range line
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic meta_gclk;

    ddc_clock_gate u_cg_meta (
      .clk(clk),
      .en(ret_meta && return_ptr == b),
      .test_en(scan_en),
      .gclk(meta_gclk)
    );

    logic [511:0] meta_line;

    always_ff @(posedge meta_gclk) begin
      meta_line <= ret_data;
    end

    for (genvar j = 0; j < 16; j++) begin : g_entry
      logic record_write;
      logic line_write;
      logic entry_gclk;

      assign record_write = merge && merge_ptr == b && merge_onehot[j];
      assign line_write = ret_range && return_ptr == b && buf_left[b][j] == buf_mask[b][j] && !record_write;

      ddc_clock_gate u_cg_range (
        .clk(clk),
        .en(record_write || line_write),
        .test_en(scan_en),
        .gclk(entry_gclk)
      );

      logic [31:0] entry;

      always_ff @(posedge entry_gclk) begin
        entry <= record_write ? record : ret_data[32*j +: 32];
      end

      assign range_entry[b][j] = entry;
      assign meta_entry[b][j] = meta_line[32*j +: 32];
    end
  end

  // Re-reads of the metadata line and the level-0 range line. The request
  // follows the line by two cycles, so that both addresses are added from registers.
  logic        req_start;
  logic [39:6] req_meta_addr;
  logic [39:6] req_range_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_start <= 1'b0;
      req_valid <= 1'b0;
      req_busy <= 1'b0;
    end else begin
      req_start <= line_pop;
      if (line_pop) begin
        req_busy <= 1'b1;
      end else if (req_grant && req_range) begin
        req_busy <= 1'b0;
      end
      if (req_start) begin
        req_valid <= 1'b1;
      end else if (req_grant && req_range) begin
        req_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_pop) begin
      req_range <= 1'b0;
      req_line <= line_head[15:0];
    end else if (req_grant && !req_range) begin
      req_range <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    req_meta_addr <= meta_base + {18'd0, req_line};
    req_range_addr <= range_base + {18'd0, req_line};
  end

  assign req_addr = req_range ? req_range_addr : req_meta_addr;

  // tiles accepted on each raw port and not yet committed
  logic [5:0] accepted_north;
  logic [5:0] accepted_south;
  logic [5:0] commit_tiles;

  assign commit_tiles = commit_begin ? {1'b0, buf_tiles[commit_ptr]} : 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_north <= '0;
      accepted_south <= '0;
    end else begin
      accepted_north <= accepted_north + {5'd0, done_north} - commit_tiles;
      accepted_south <= accepted_south + {5'd0, done_south} - commit_tiles;
    end
  end

  // commit: range words, 2x2 words, entry words
  localparam logic [1:0] PH_RANGE = 2'd0;
  localparam logic [1:0] PH_GROUP = 2'd1;
  localparam logic [1:0] PH_META = 2'd2;

  logic        committing;
  logic [1:0]  phase;
  logic [2:0]  index;
  logic [39:6] commit_meta_line;
  logic [39:6] commit_range_line;
  logic [39:4] commit_group_line;
  logic [15:0] mask;
  logic        needed;
  logic        out_free;
  logic        go;
  logic        last_step;
  logic [63:0] range_word;
  logic [63:0] meta_word;
  logic [31:0] meta_low;
  logic [31:0] meta_high;
  logic [63:0] pair_word;
  logic        pair_valid;
  logic [1:0]  pair_group;
  logic        pair_first;
  logic [31:0] pair_record;
  logic [31:0] group_sum;
  logic [31:0] group_record [4];
  logic        meta_valid_q;
  logic [39:0] meta_addr_q;
  logic [63:0] meta_data_q;
  logic        out_ready;
  logic        out_valid;
  logic        commit_settle;

  // The tile counts are compared a cycle ahead. A stale result is safe: the
  // counts fall only at a commit start, the committing buffer changes only at a
  // commit end, each followed by a cycle without a start, and a buffer's tile
  // count is written only while its lines are still missing.
  logic north_ok;
  logic south_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_ok <= 1'b0;
      south_ok <= 1'b0;
    end else begin
      north_ok <= accepted_north >= {1'b0, buf_tiles[commit_ptr]};
      south_ok <= accepted_south >= {1'b0, buf_tiles[commit_ptr]};
    end
  end

  assign commit_begin = !committing && !commit_settle && assigned[commit_ptr] && meta_present[commit_ptr] &&
                        range_present[commit_ptr] && !buf_pending[commit_ptr] && north_ok && south_ok;
  assign mask = buf_mask[commit_ptr];

  always_comb begin
    case (phase)
      PH_GROUP: needed = mask[8*index[0] +: 8] != 8'd0;
      default: needed = mask[2*index] || mask[2*index + 1];
    endcase
  end

  assign out_free = !meta_valid_q || out_ready;
  assign go = committing && (!needed || out_free);
  assign last_step = phase == PH_META && index == 3'd7;
  assign commit_end = go && last_step;

  assign range_word = {range_entry[commit_ptr][2*index + 1], range_entry[commit_ptr][2*index]};
  assign meta_low = meta_entry[commit_ptr][2*index];
  assign meta_high = meta_entry[commit_ptr][2*index + 1];
  assign meta_word = {meta_high[31:2], meta_high[1:0] & {2{!mask[2*index + 1]}},
                      meta_low[31:2], meta_low[1:0] & {2{!mask[2*index]}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committing <= 1'b0;
      phase <= PH_RANGE;
      index <= '0;
    end else if (commit_begin) begin
      committing <= 1'b1;
      phase <= PH_RANGE;
      index <= '0;
    end else if (go) begin
      if (phase == PH_RANGE && index == 3'd7) begin
        phase <= PH_GROUP;
        index <= '0;
      end else if (phase == PH_GROUP && index == 3'd1) begin
        phase <= PH_META;
        index <= '0;
      end else begin
        index <= index + 1'b1;
      end
      if (last_step) begin
        committing <= 1'b0;
      end
    end
  end

  // The line addresses of the committing buffer are added two cycles after it
  // changes, so no commit starts in the cycle after a commit ends.
  logic [15:0] commit_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_settle <= 1'b0;
    end else begin
      commit_settle <= commit_end;
    end
  end

  always_ff @(posedge clk) begin
    commit_line <= buf_line[commit_ptr];
    commit_meta_line <= meta_base + {18'd0, commit_line};
    commit_range_line <= range_base + {18'd0, commit_line};
    commit_group_line <= group_base + {20'd0, commit_line};
  end

  // 2x2 records gathered while the range words go by
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= go && phase == PH_RANGE;
    end
  end

  always_ff @(posedge clk) begin
    if (go && phase == PH_RANGE) begin
      pair_word <= range_word;
      pair_group <= index[2:1];
      pair_first <= !index[0];
    end
  end

  range_merge u_pair (
    .a(pair_word[31:0]),
    .b(pair_word[63:32]),
    .y(pair_record)
  );

  range_merge u_group (
    .a(pair_record),
    .b(group_record[pair_group]),
    .y(group_sum)
  );

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      group_record[pair_group] <= pair_first ? pair_record : group_sum;
    end
  end

  // write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_valid_q <= 1'b0;
    end else if (go && needed) begin
      meta_valid_q <= 1'b1;
    end else if (out_ready) begin
      meta_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (go && needed) begin
      case (phase)
        PH_RANGE: begin
          meta_addr_q <= {commit_range_line, index, 3'd0};
          meta_data_q <= range_word;
        end
        PH_GROUP: begin
          meta_addr_q <= {commit_group_line, index[0], 3'd0};
          meta_data_q <= {group_record[{index[0], 1'b1}], group_record[{index[0], 1'b0}]};
        end
        default: begin
          meta_addr_q <= {commit_meta_line, index, 3'd0};
          meta_data_q <= meta_word;
        end
      endcase
    end
  end

  // output buffer beside the west edge, the only load of meta_ready
  ddc_out_buffer #(
    .WIDTH(104)
  ) u_meta_out (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(meta_valid_q),
    .in_ready(out_ready),
    .in_data({meta_addr_q, meta_data_q}),
    .out_valid(out_valid),
    .out_ready(meta_ready),
    .out_data({meta_addr, meta_data})
  );

  assign meta_valid = out_valid && port_on;

  assign idle = assigned == 2'd0 && line_count == 5'd0 && alloc_count == 5'd0 && !meta_valid_q && !out_valid;

endmodule
