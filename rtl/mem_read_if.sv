module mem_read_if (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_on,
  input  logic         scan_en,
  input  logic         red_valid,
  input  logic [39:6]  red_addr,
  input  logic         red_range,
  output logic         red_grant,
  input  logic         wlk_valid,
  input  logic [39:6]  wlk_addr,
  input  logic         wlk_meta,
  output logic         wlk_grant,
  output logic         mem_req_valid,
  output logic [39:0]  mem_req_addr,
  input  logic         mem_req_ready,
  input  logic         mem_rsp_valid,
  output logic         mem_rsp_ready,
  input  logic [511:0] mem_rsp_data,
  input  logic         fill_ready,
  output logic [511:0] ret_data,
  output logic         ret_meta,
  output logic         ret_plane,
  output logic         ret_rmeta,
  output logic         ret_rrange,
  output logic         idle
);

  localparam logic [1:0] TAG_META = 2'd0;
  localparam logic [1:0] TAG_PLANE = 2'd1;
  localparam logic [1:0] TAG_RMETA = 2'd2;
  localparam logic [1:0] TAG_RRANGE = 2'd3;

  // two-entry request buffer, head drives the port
  logic [39:6] head_addr_n;
  logic [39:6] tail_addr;
  logic [1:0]  req_count;
  logic        head_valid;
  logic        issue;
  logic        take;
  logic [39:6] take_addr;
  logic [1:0]  take_tag;

  // in-order tags of the requests taken
  logic [1:0]  tags [32];
  logic [4:0]  tag_wr;
  logic [4:0]  tag_rd;
  logic [5:0]  tag_count;
  logic [1:0]  head_tag;
  logic        returned;

  // room for a request, registered from the next counts
  logic       can_take;
  logic [5:0] tag_next;

  assign take = (red_valid || wlk_valid) && can_take;
  assign red_grant = take && red_valid;
  assign wlk_grant = take && !red_valid;
  assign take_addr = red_valid ? red_addr : wlk_addr;
  assign take_tag = red_valid ? (red_range ? TAG_RRANGE : TAG_RMETA) : (wlk_meta ? TAG_META : TAG_PLANE);

  logic [1:0] req_next;

  assign req_next = req_count + {1'b0, take} - {1'b0, issue};
  assign mem_req_valid = head_valid && port_on;
  assign mem_req_addr = {~head_addr_n, 6'd0};
  assign issue = mem_req_valid && mem_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_count <= '0;
      head_valid <= 1'b0;
      can_take <= 1'b1;
    end else begin
      req_count <= req_next;
      head_valid <= req_next != 2'd0;
      can_take <= req_next != 2'd2 && !tag_next[5];
    end
  end

  // The head holds the address inverted, so the port comes straight from the
  // flops. Both next heads are formed from registers, and the late ready picks one.
  logic [39:6] head_issued_n;
  logic [39:6] head_kept_n;

  assign head_issued_n = req_count == 2'd2 ? ~tail_addr : take ? ~take_addr : head_addr_n;
  assign head_kept_n = req_count == 2'd0 && take ? ~take_addr : head_addr_n;

  always_ff @(posedge clk) begin
    head_addr_n <= issue ? head_issued_n : head_kept_n;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      tail_addr <= take_addr;
    end
  end

  // tag queue; both steps come from the register, and the return only selects
  logic [5:0] tag_up;
  logic [5:0] tag_down;

  assign tag_up = tag_count + 1'b1;
  assign tag_down = tag_count - 1'b1;

  always_comb begin
    case ({take, returned})
      2'b10: tag_next = tag_up;
      2'b01: tag_next = tag_down;
      default: tag_next = tag_count;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_wr <= '0;
      tag_rd <= '0;
      tag_count <= '0;
    end else begin
      if (take) begin
        tag_wr <= tag_wr + 1'b1;
      end
      if (returned) begin
        tag_rd <= tag_rd + 1'b1;
      end
      tag_count <= tag_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      tags[tag_wr] <= take_tag;
    end
  end

  // Return buffer beside the west edge. A line in it still counts in the tag
  // queue, so the 32 requests outstanding hold at the port.
  logic       accepted;
  logic       rsp_ready_q;
  logic [1:0] rsp_count;
  logic [1:0] rsp_next;

  assign mem_rsp_ready = rsp_ready_q && port_on;
  assign accepted = mem_rsp_valid && mem_rsp_ready;
  assign rsp_next = rsp_count + {1'b0, accepted} - {1'b0, returned};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_ready_q <= 1'b1;
    end else begin
      rsp_ready_q <= rsp_next != 2'd2;
    end
  end

  ddc_fifo #(
    .WIDTH(512),
    .DEPTH(2),
    .GATED(1'b1)
  ) u_returns (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(accepted),
    .push_data(mem_rsp_data),
    .pop(returned),
    .head(ret_data),
    .second(),
    .count(rsp_count)
  );

  // return router
  assign head_tag = tags[tag_rd];
  assign returned = rsp_count != 2'd0 && fill_ready;
  assign ret_meta = returned && head_tag == TAG_META;
  assign ret_plane = returned && head_tag == TAG_PLANE;
  assign ret_rmeta = returned && head_tag == TAG_RMETA;
  assign ret_rrange = returned && head_tag == TAG_RRANGE;

  assign idle = tag_count == 6'd0 && req_count == 2'd0;

endmodule
