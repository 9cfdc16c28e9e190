module apb_regs (
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        core_rst_in_apb_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic [39:6] cfg_meta_base,
  output logic [39:6] cfg_range_base,
  output logic [39:4] cfg_group_base,
  output logic [39:7] cfg_comp_base,
  output logic [39:6] cfg_raw_base,
  output logic [20:4] cfg_tile_count,
  output logic [35:0] cfg_clear_z0,
  output logic [7:0]  cfg_clear_stencil,
  output logic        start_tgl,
  input  logic        done_tgl,
  input  logic        core_busy,
  input  logic        core_error,
  output logic        snap_req_tgl,
  input  logic        snap_ack_tgl,
  input  logic [83:0] snap_counts
);

  localparam logic [31:0] ID_VALUE = 32'h0DDC_0100;

  localparam logic [1:0] ST_IDLE = 2'd0;
  localparam logic [1:0] ST_RESP = 2'd1;
  localparam logic [1:0] ST_WAIT = 2'd2;
  localparam logic [1:0] ST_SNAP = 2'd3;

  logic [1:0]  state;
  logic        ready_q;
  logic        slverr_q;
  logic [31:0] rdata_q;
  logic [1:0]  count_sel;
  logic        pending;
  logic        done_flag;
  logic        error_flag;
  logic        done_seen;
  logic        end_taken;
  logic        error_taken;
  logic        ack_seen;
  logic        done_sync;
  logic        busy_sync;
  logic        ack_sync;
  logic        handshake_rst_n;

  // crossings from the core
  assign handshake_rst_n = apb_rst_n & core_rst_in_apb_n;

  // done and busy keep their value over an apb reset so that a running pass stays visible
  ddc_sync u_sync_done (
    .clk(apb_pclk),
    .rst_n(core_rst_in_apb_n),
    .d(done_tgl),
    .q(done_sync)
  );

  ddc_sync u_sync_busy (
    .clk(apb_pclk),
    .rst_n(core_rst_in_apb_n),
    .d(core_busy),
    .q(busy_sync)
  );

  ddc_sync u_sync_ack (
    .clk(apb_pclk),
    .rst_n(handshake_rst_n),
    .d(snap_ack_tgl),
    .q(ack_sync)
  );

  // access decode
  logic [9:0] word;
  logic       is_ctrl;
  logic       is_count;
  logic       is_config;
  logic       is_start;
  logic       busy;
  logic       issue;
  logic       done_edge;
  logic       ack_edge;
  logic       write_ok;
  logic [31:0] read_value;

  assign word = apb_paddr[11:2];
  assign is_ctrl = word == 10'h001;
  assign is_count = word[9:2] == 8'h05;
  assign is_config = (word >= 10'h004 && word <= 10'h00E) || word == 10'h010 || word == 10'h011;
  assign is_start = is_ctrl && apb_pwrite && apb_pwdata[0];
  assign busy = pending | busy_sync;

  // An access whose setup phase fell in the reset synchronizer's last cycles is
  // first seen in its access phase, so an idle slave also takes an access
  // phase that it has not answered.
  logic answered;

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      answered <= 1'b0;
    end else if (ready_q && apb_psel && apb_penable) begin
      answered <= 1'b1;
    end else if (!apb_psel || !apb_penable) begin
      answered <= 1'b0;
    end
  end

  assign issue = (state == ST_IDLE && apb_psel && (!apb_penable || !answered)) ||
                 (state == ST_WAIT && core_rst_in_apb_n);

  assign done_edge = done_sync ^ done_seen;
  assign ack_edge = ack_sync ^ ack_seen;
  assign write_ok = apb_pwrite && !busy;

  always_comb begin
    read_value = '0;
    case (word)
      10'h000: read_value = ID_VALUE;
      10'h002: read_value = {29'd0, error_flag, done_flag, busy};
      10'h004: read_value = {cfg_meta_base[31:6], 6'd0};
      10'h005: read_value = {24'd0, cfg_meta_base[39:32]};
      10'h006: read_value = {cfg_range_base[31:6], 6'd0};
      10'h007: read_value = {24'd0, cfg_range_base[39:32]};
      10'h008: read_value = {cfg_group_base[31:4], 4'd0};
      10'h009: read_value = {24'd0, cfg_group_base[39:32]};
      10'h00A: read_value = {cfg_comp_base[31:7], 7'd0};
      10'h00B: read_value = {24'd0, cfg_comp_base[39:32]};
      10'h00C: read_value = {cfg_raw_base[31:6], 6'd0};
      10'h00D: read_value = {24'd0, cfg_raw_base[39:32]};
      10'h00E: read_value = {11'd0, cfg_tile_count, 4'd0};
      10'h010: read_value = cfg_clear_z0[31:0];
      10'h011: read_value = {16'd0, cfg_clear_stencil, 4'd0, cfg_clear_z0[35:32]};
      default: read_value = '0;
    endcase
  end

  // access state
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      state <= ST_IDLE;
      ready_q <= 1'b0;
      slverr_q <= 1'b0;
      rdata_q <= '0;
      count_sel <= '0;
    end else begin
      case (state)
        ST_RESP: begin
          state <= ST_IDLE;
          ready_q <= 1'b0;
          slverr_q <= 1'b0;
        end
        ST_SNAP: begin
          if (!core_rst_in_apb_n) begin
            state <= ST_WAIT;
          end else if (ack_edge) begin
            state <= ST_RESP;
            ready_q <= 1'b1;
            rdata_q <= {11'd0, snap_counts[21*count_sel +: 21]};
          end
        end
        default: begin
          if (issue) begin
            if (!apb_pwrite && is_count) begin
              count_sel <= word[1:0];
              state <= core_rst_in_apb_n ? ST_SNAP : ST_WAIT;
            end else if (is_start && !core_rst_in_apb_n) begin
              state <= ST_WAIT;
            end else begin
              state <= ST_RESP;
              ready_q <= 1'b1;
              slverr_q <= apb_pwrite && busy && (is_ctrl || is_config);
              rdata_q <= apb_pwrite ? 32'd0 : read_value;
            end
          end
        end
      endcase
    end
  end

  assign apb_pready = ready_q & apb_rst_n;
  assign apb_pslverr = slverr_q;
  assign apb_prdata = rdata_q;

  // configuration registers
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      cfg_meta_base <= '0;
      cfg_range_base <= '0;
      cfg_group_base <= '0;
      cfg_comp_base <= '0;
      cfg_raw_base <= '0;
      cfg_tile_count <= '0;
      cfg_clear_z0 <= '0;
      cfg_clear_stencil <= '0;
    end else if (issue && write_ok && is_config) begin
      case (word)
        10'h004: cfg_meta_base[31:6] <= apb_pwdata[31:6];
        10'h005: cfg_meta_base[39:32] <= apb_pwdata[7:0];
        10'h006: cfg_range_base[31:6] <= apb_pwdata[31:6];
        10'h007: cfg_range_base[39:32] <= apb_pwdata[7:0];
        10'h008: cfg_group_base[31:4] <= apb_pwdata[31:4];
        10'h009: cfg_group_base[39:32] <= apb_pwdata[7:0];
        10'h00A: cfg_comp_base[31:7] <= apb_pwdata[31:7];
        10'h00B: cfg_comp_base[39:32] <= apb_pwdata[7:0];
        10'h00C: cfg_raw_base[31:6] <= apb_pwdata[31:6];
        10'h00D: cfg_raw_base[39:32] <= apb_pwdata[7:0];
        10'h00E: cfg_tile_count <= apb_pwdata[20:4];
        10'h010: cfg_clear_z0[31:0] <= apb_pwdata;
        default: begin
          cfg_clear_z0[35:32] <= apb_pwdata[3:0];
          cfg_clear_stencil <= apb_pwdata[15:8];
        end
      endcase
    end
  end

  // start, done and status
  always_ff @(posedge apb_pclk) begin
    if (!handshake_rst_n) begin
      start_tgl <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (issue && write_ok && is_start && core_rst_in_apb_n) begin
        start_tgl <= ~start_tgl;
        pending <= 1'b1;
      end else if (end_taken) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (!core_rst_in_apb_n) begin
      done_seen <= 1'b0;
    end else begin
      done_seen <= done_sync;
    end
  end

  // A core reset clears the error flag at its next clk edge, which can come
  // before this side's end of the handshake is cleared. The end of a pass is
  // therefore taken by one flop that the core reset clears, together with the
  // error flag, and DONE and ERROR follow it a cycle later.
  always_ff @(posedge apb_pclk) begin
    if (!handshake_rst_n) begin
      end_taken <= 1'b0;
    end else begin
      end_taken <= done_edge && pending;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (done_edge) begin
      error_taken <= core_error;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      done_flag <= 1'b0;
      error_flag <= 1'b0;
    end else if (issue && write_ok && is_start && core_rst_in_apb_n) begin
      done_flag <= 1'b0;
      error_flag <= 1'b0;
    end else if (end_taken) begin
      done_flag <= 1'b1;
      error_flag <= error_taken;
    end
  end

  // counter snapshot request
  always_ff @(posedge apb_pclk) begin
    if (!handshake_rst_n) begin
      snap_req_tgl <= 1'b0;
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
      if (issue && !apb_pwrite && is_count && core_rst_in_apb_n) begin
        snap_req_tgl <= ~snap_req_tgl;
      end
    end
  end

endmodule
