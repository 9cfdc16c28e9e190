module core_ctrl (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        apb_rst_in_core_n,
  input  logic        start_tgl,
  input  logic [39:6] apb_meta_base,
  input  logic [39:6] apb_range_base,
  input  logic [39:4] apb_group_base,
  input  logic [39:7] apb_comp_base,
  input  logic [39:6] apb_raw_base,
  input  logic [20:4] apb_tile_count,
  input  logic [35:0] apb_clear_z0,
  input  logic [7:0]  apb_clear_stencil,
  output logic [39:6] meta_base,
  output logic [39:6] range_base,
  output logic [39:4] group_base,
  output logic [39:7] comp_base,
  output logic [39:6] raw_base,
  output logic [20:4] tile_count,
  output logic [35:0] clear_z0,
  output logic [7:0]  clear_stencil,
  output logic        pass_start,
  input  logic        pass_idle,
  output logic        done_tgl,
  output logic        busy_out,
  input  logic        snap_req_tgl,
  output logic        snap_ack_tgl,
  input  logic [83:0] counts,
  output logic [83:0] snap_counts
);

  logic handshake_rst_n;
  logic start_sync;
  logic start_seen;
  logic snap_sync;
  logic snap_seen;
  logic busy;
  logic start_edge;
  logic take;
  logic finish;
  logic [2:0] tail;

  assign handshake_rst_n = core_rst_n & apb_rst_in_core_n;

  ddc_sync u_sync_start (
    .clk(clk),
    .rst_n(handshake_rst_n),
    .d(start_tgl),
    .q(start_sync)
  );

  ddc_sync u_sync_snap (
    .clk(clk),
    .rst_n(handshake_rst_n),
    .d(snap_req_tgl),
    .q(snap_sync)
  );

  // An apb reset clears the configuration at its next apb_pclk edge, which can
  // come before this side's end of the handshake is cleared. The start is
  // therefore taken by one flop that the apb reset clears, a cycle after the
  // configuration is copied, and the pass follows that flop.
  assign start_edge = (start_sync ^ start_seen) && !busy;
  assign finish = busy && !pass_start && pass_idle;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      take <= 1'b0;
    end else begin
      take <= start_edge;
    end
  end

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      start_seen <= 1'b0;
    end else if (!busy) begin
      start_seen <= start_sync;
    end
  end

  // The core's copy holds the configuration inverted, so that the apb registers
  // drive it and it drives the core without inverters.
  logic [39:6] meta_base_n;
  logic [39:6] range_base_n;
  logic [39:4] group_base_n;
  logic [39:7] comp_base_n;
  logic [39:6] raw_base_n;
  logic [20:4] tile_count_n;
  logic [35:0] clear_z0_n;
  logic [7:0]  clear_stencil_n;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      meta_base_n <= '1;
      range_base_n <= '1;
      group_base_n <= '1;
      comp_base_n <= '1;
      raw_base_n <= '1;
      tile_count_n <= '1;
      clear_z0_n <= '1;
      clear_stencil_n <= '1;
    end else if (start_edge) begin
      meta_base_n <= ~apb_meta_base;
      range_base_n <= ~apb_range_base;
      group_base_n <= ~apb_group_base;
      comp_base_n <= ~apb_comp_base;
      raw_base_n <= ~apb_raw_base;
      tile_count_n <= ~apb_tile_count;
      clear_z0_n <= ~apb_clear_z0;
      clear_stencil_n <= ~apb_clear_stencil;
    end
  end

  assign meta_base = ~meta_base_n;
  assign range_base = ~range_base_n;
  assign group_base = ~group_base_n;
  assign comp_base = ~comp_base_n;
  assign raw_base = ~raw_base_n;
  assign tile_count = ~tile_count_n;
  assign clear_z0 = ~clear_z0_n;
  assign clear_stencil = ~clear_stencil_n;

  // busy stays visible a few cycles after the done toggle so the apb side sees done first
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      pass_start <= 1'b0;
      tail <= '0;
      busy_out <= 1'b0;
    end else begin
      pass_start <= take;
      if (take) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
      if (finish) begin
        tail <= 3'd7;
      end else if (tail != 3'd0) begin
        tail <= tail - 1'b1;
      end
      busy_out <= take || busy || tail != 3'd0;
    end
  end

  // the apb side follows this toggle through its own reset, so only the core reset clears it
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      done_tgl <= 1'b0;
    end else if (finish) begin
      done_tgl <= ~done_tgl;
    end
  end

  // counter snapshot
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      snap_seen <= 1'b0;
      snap_ack_tgl <= 1'b0;
    end else begin
      snap_seen <= snap_sync;
      if (snap_sync ^ snap_seen) begin
        snap_ack_tgl <= ~snap_ack_tgl;
      end
    end
  end

  logic [83:0] snap_counts_n;

  always_ff @(posedge clk) begin
    if (snap_sync ^ snap_seen) begin
      snap_counts_n <= ~counts;
    end
  end

  assign snap_counts = ~snap_counts_n;

endmodule
