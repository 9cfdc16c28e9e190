module meta_walker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pass_start,
  input  logic [39:6]  meta_base,
  input  logic [39:7]  comp_base,
  input  logic [20:4]  tile_count,
  output logic         req_valid,
  output logic [39:6]  req_addr,
  output logic         req_meta,
  input  logic         req_grant,
  input  logic         ret_meta,
  input  logic [511:0] ret_data,
  input  logic         queue_room,
  output logic         queue_reserve,
  input  logic         line_room,
  output logic         line_push,
  output logic [15:0]  line_num,
  output logic [15:0]  line_eval,
  output logic [15:0]  line_clear,
  output logic         walk_done,
  output logic         error_seen,
  output logic [83:0]  counts
);

  localparam logic [1:0] KIND_RAW = 2'd0;
  localparam logic [1:0] KIND_CLEAR = 2'd1;
  localparam logic [1:0] KIND_COMP = 2'd2;

  logic [16:0] line_total;
  logic [16:0] cur_line;
  logic [16:0] req_line;
  logic [1:0]  lead;
  logic [39:6] meta_addr;
  logic [39:7] comp_addr;
  logic [31:0] kinds [3];
  logic [2:0]  kinds_valid;
  logic [1:0]  ret_sel;
  logic [1:0]  cur_sel;
  logic        started;
  logic        lines_left;
  logic [3:0]  pos;
  logic        second;
  logic [20:0] cnt_clear;
  logic [20:0] cnt_comp;
  logic [20:0] cnt_raw;
  logic [20:0] cnt_reserved;

  logic [31:0] cur_kinds;
  logic [1:0]  kind;
  logic [15:0] eval_mask;
  logic [15:0] clear_mask;
  logic [15:0] comp_mask;
  logic        req_free;
  logic        line_ready;
  logic        line_begin;
  logic        meta_go;
  logic        coef_go;
  logic        sel_go;
  logic        step;

  assign cur_kinds = kinds[cur_sel];
  assign kind = cur_kinds[2*pos +: 2];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      clear_mask[j] = cur_kinds[2*j +: 2] == KIND_CLEAR;
      comp_mask[j] = cur_kinds[2*j +: 2] == KIND_COMP;
    end
  end
  assign eval_mask = clear_mask | comp_mask;

  // one request register, free once granted
  assign req_free = !req_valid || req_grant;
  assign line_ready = kinds_valid[cur_sel] && lines_left;
  assign line_begin = line_ready && !started && (eval_mask == 16'd0 || line_room);

  // metadata lines up to two ahead of the line being classified, before any plane line
  assign meta_go = req_free && req_line != line_total && lead != 2'd3;

  always_comb begin
    coef_go = 1'b0;
    sel_go = 1'b0;
    step = 1'b0;
    if (line_ready && started) begin
      case (kind)
        KIND_CLEAR: step = queue_room;
        KIND_COMP: begin
          coef_go = !second && queue_room && req_free && !meta_go;
          sel_go = second && req_free && !meta_go;
          step = sel_go;
        end
        default: step = 1'b1;
      endcase
    end
  end

  assign queue_reserve = coef_go || (step && kind == KIND_CLEAR);
  assign line_push = line_begin && eval_mask != 16'd0;
  assign line_num = cur_line[15:0];
  assign line_eval = eval_mask;
  assign line_clear = clear_mask;

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (meta_go || coef_go || sel_go) begin
      req_valid <= 1'b1;
    end else if (req_grant) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (meta_go) begin
      req_addr <= meta_addr;
      req_meta <= 1'b1;
    end else if (coef_go || sel_go) begin
      req_addr <= {comp_addr, sel_go};
      req_meta <= 1'b0;
    end
  end

  // line sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_total <= '0;
      cur_line <= '0;
      req_line <= '0;
      lead <= '0;
      kinds_valid <= '0;
      ret_sel <= '0;
      cur_sel <= '0;
      started <= 1'b0;
      lines_left <= 1'b0;
      pos <= '0;
      second <= 1'b0;
      error_seen <= 1'b0;
    end else if (pass_start) begin
      line_total <= tile_count;
      lines_left <= tile_count != 17'd0;
      cur_line <= '0;
      req_line <= '0;
      lead <= '0;
      kinds_valid <= '0;
      ret_sel <= '0;
      cur_sel <= '0;
      started <= 1'b0;
      pos <= '0;
      second <= 1'b0;
      error_seen <= 1'b0;
    end else begin
      if (meta_go) begin
        req_line <= req_line + 1'b1;
      end
      if (meta_go && !(step && pos == 4'd15)) begin
        lead <= lead + 1'b1;
      end else if (!meta_go && step && pos == 4'd15) begin
        lead <= lead - 1'b1;
      end
      if (ret_meta) begin
        ret_sel <= ret_sel == 2'd2 ? 2'd0 : ret_sel + 1'b1;
      end
      for (int b = 0; b < 3; b++) begin
        if (ret_meta && ret_sel == 2'(b)) begin
          kinds_valid[b] <= 1'b1;
        end else if (step && pos == 4'd15 && cur_sel == 2'(b)) begin
          kinds_valid[b] <= 1'b0;
        end
      end
      if (line_begin) begin
        started <= 1'b1;
      end
      if (coef_go) begin
        second <= 1'b1;
      end
      if (sel_go) begin
        second <= 1'b0;
      end
      if (step && kind == 2'd3) begin
        error_seen <= 1'b1;
      end
      if (step) begin
        pos <= pos + 1'b1;
        if (pos == 4'd15) begin
          cur_sel <= cur_sel == 2'd2 ? 2'd0 : cur_sel + 1'b1;
          cur_line <= cur_line + 1'b1;
          lines_left <= cur_line + 1'b1 != line_total;
          started <= 1'b0;
        end
      end
    end
  end

  // kind buffers hold only the two kind bits of each entry
  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      if (ret_meta && ret_sel == 2'(b)) begin
        for (int j = 0; j < 16; j++) begin
          kinds[b][2*j +: 2] <= ret_data[32*j +: 2];
        end
      end
    end
  end

  // addresses step with the requests
  always_ff @(posedge clk) begin
    if (pass_start) begin
      meta_addr <= meta_base;
      comp_addr <= comp_base;
    end else begin
      if (meta_go) begin
        meta_addr <= meta_addr + 1'b1;
      end
      if (step) begin
        comp_addr <= comp_addr + 1'b1;
      end
    end
  end

  // entry counters
  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      cnt_clear <= '0;
      cnt_comp <= '0;
      cnt_raw <= '0;
      cnt_reserved <= '0;
    end else if (step) begin
      case (kind)
        KIND_RAW: cnt_raw <= cnt_raw + 1'b1;
        KIND_CLEAR: cnt_clear <= cnt_clear + 1'b1;
        KIND_COMP: cnt_comp <= cnt_comp + 1'b1;
        default: cnt_reserved <= cnt_reserved + 1'b1;
      endcase
    end
  end

  assign counts = {cnt_reserved, cnt_raw, cnt_comp, cnt_clear};
  assign walk_done = !lines_left && !req_valid;

endmodule
