module zebu_ddc (
  input  logic          clk,
  input  logic          rst_n,
  output logic          mem_req_valid,
  input  logic          mem_req_ready,
  output logic [39:0]   mem_req_addr,
  input  logic          mem_rsp_valid,
  output logic          mem_rsp_ready,
  input  logic [511:0]  mem_rsp_data,
  output logic          meta_valid,
  input  logic          meta_ready,
  output logic [39:0]   meta_addr,
  output logic [63:0]   meta_data,
  output logic          raw_n_valid,
  output logic          raw_s_valid,
  input  logic          raw_n_ready,
  input  logic          raw_s_ready,
  output logic [39:0]   raw_n_addr,
  output logic [39:0]   raw_s_addr,
  output logic [1279:0] raw_n_data,
  output logic [1279:0] raw_s_data,
  input  logic          apb_pclk,
  input  logic          apb_presetn,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  input  logic [1199:0] pass_in,
  output logic [1199:0] pass_out,
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [31:0]   scan_in,
  output logic [31:0]   scan_out
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;
  logic apb_rst_in_core_n;
  logic core_rst_in_apb_n;
  logic port_on;

  ddc_reset_sync u_rst_core (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(scan_mode),
    .rst_n_out(core_rst_n)
  );

  // a copy with few loads gates the valid and ready outputs
  ddc_reset_sync u_rst_ports (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(scan_mode),
    .rst_n_out(port_on)
  );

  ddc_reset_sync u_rst_apb (
    .clk(apb_pclk),
    .rst_n_in(apb_presetn),
    .test_mode(scan_mode),
    .rst_n_out(apb_rst_n)
  );

  ddc_reset_sync u_rst_apb_in_core (
    .clk(clk),
    .rst_n_in(apb_presetn),
    .test_mode(scan_mode),
    .rst_n_out(apb_rst_in_core_n)
  );

  ddc_reset_sync u_rst_core_in_apb (
    .clk(apb_pclk),
    .rst_n_in(rst_n),
    .test_mode(scan_mode),
    .rst_n_out(core_rst_in_apb_n)
  );

  // registers and crossings
  logic [39:6] apb_meta_base;
  logic [39:6] apb_range_base;
  logic [39:4] apb_group_base;
  logic [39:7] apb_comp_base;
  logic [39:6] apb_raw_base;
  logic [20:4] apb_tile_count;
  logic [35:0] apb_clear_z0;
  logic [7:0]  apb_clear_stencil;
  logic [39:6] meta_base;
  logic [39:6] range_base;
  logic [39:4] group_base;
  logic [39:7] comp_base;
  logic [39:6] raw_base;
  logic [20:4] tile_count;
  logic [35:0] clear_z0;
  logic [7:0]  clear_stencil;
  logic        start_tgl;
  logic        done_tgl;
  logic        core_busy;
  logic        snap_req_tgl;
  logic        snap_ack_tgl;
  logic [83:0] counts;
  logic [83:0] snap_counts;
  logic        pass_start;
  logic        pass_idle;
  logic        error_seen;

  apb_regs u_apb (
    .apb_pclk(apb_pclk),
    .apb_rst_n(apb_rst_n),
    .core_rst_in_apb_n(core_rst_in_apb_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .cfg_meta_base(apb_meta_base),
    .cfg_range_base(apb_range_base),
    .cfg_group_base(apb_group_base),
    .cfg_comp_base(apb_comp_base),
    .cfg_raw_base(apb_raw_base),
    .cfg_tile_count(apb_tile_count),
    .cfg_clear_z0(apb_clear_z0),
    .cfg_clear_stencil(apb_clear_stencil),
    .start_tgl(start_tgl),
    .done_tgl(done_tgl),
    .core_busy(core_busy),
    .core_error(error_seen),
    .snap_req_tgl(snap_req_tgl),
    .snap_ack_tgl(snap_ack_tgl),
    .snap_counts(snap_counts)
  );

  core_ctrl u_ctrl (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .apb_rst_in_core_n(apb_rst_in_core_n),
    .start_tgl(start_tgl),
    .apb_meta_base(apb_meta_base),
    .apb_range_base(apb_range_base),
    .apb_group_base(apb_group_base),
    .apb_comp_base(apb_comp_base),
    .apb_raw_base(apb_raw_base),
    .apb_tile_count(apb_tile_count),
    .apb_clear_z0(apb_clear_z0),
    .apb_clear_stencil(apb_clear_stencil),
    .meta_base(meta_base),
    .range_base(range_base),
    .group_base(group_base),
    .comp_base(comp_base),
    .raw_base(raw_base),
    .tile_count(tile_count),
    .clear_z0(clear_z0),
    .clear_stencil(clear_stencil),
    .pass_start(pass_start),
    .pass_idle(pass_idle),
    .done_tgl(done_tgl),
    .busy_out(core_busy),
    .snap_req_tgl(snap_req_tgl),
    .snap_ack_tgl(snap_ack_tgl),
    .counts(counts),
    .snap_counts(snap_counts)
  );

  // walker and memory reads
  logic         wlk_valid;
  logic [39:6]  wlk_addr;
  logic         wlk_meta;
  logic         wlk_grant;
  logic         red_valid;
  logic [39:6]  red_addr;
  logic         red_range;
  logic         red_grant;
  logic         ret_meta;
  logic         ret_plane;
  logic         ret_rmeta;
  logic         ret_rrange;
  logic [511:0] ret_data;
  logic         mem_idle;
  logic         fill_ready;
  logic         queue_room;
  logic         queue_reserve;
  logic         line_push;
  logic [15:0]  line_num;
  logic [15:0]  line_eval;
  logic [15:0]  line_clear;
  logic         queue_line_room;
  logic         walk_done;

  meta_walker u_walker (
    .clk(clk),
    .rst_n(core_rst_n),
    .pass_start(pass_start),
    .meta_base(meta_base),
    .comp_base(comp_base),
    .tile_count(tile_count),
    .req_valid(wlk_valid),
    .req_addr(wlk_addr),
    .req_meta(wlk_meta),
    .req_grant(wlk_grant),
    .ret_meta(ret_meta),
    .ret_data(ret_data),
    .queue_room(queue_room),
    .queue_reserve(queue_reserve),
    .line_room(queue_line_room),
    .line_push(line_push),
    .line_num(line_num),
    .line_eval(line_eval),
    .line_clear(line_clear),
    .walk_done(walk_done),
    .error_seen(error_seen),
    .counts(counts)
  );

  mem_read_if u_mem (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_on(port_on),
    .scan_en(scan_en),
    .red_valid(red_valid),
    .red_addr(red_addr),
    .red_range(red_range),
    .red_grant(red_grant),
    .wlk_valid(wlk_valid),
    .wlk_addr(wlk_addr),
    .wlk_meta(wlk_meta),
    .wlk_grant(wlk_grant),
    .mem_req_valid(mem_req_valid),
    .mem_req_addr(mem_req_addr),
    .mem_req_ready(mem_req_ready),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_ready(mem_rsp_ready),
    .mem_rsp_data(mem_rsp_data),
    .fill_ready(fill_ready),
    .ret_data(ret_data),
    .ret_meta(ret_meta),
    .ret_plane(ret_plane),
    .ret_rmeta(ret_rmeta),
    .ret_rrange(ret_rrange),
    .idle(mem_idle)
  );

  // queue and broadcast
  logic         hold_set;
  logic         hold_early;
  logic         hold_late;
  logic         read_go;
  logic         alloc;
  logic         read_q;
  logic [511:0] coef_rdata;
  logic [511:0] sel_rdata;
  logic         queue_empty;
  logic         in_load;
  logic [463:0] planes_west;
  logic [463:0] planes_east;
  logic [511:0] tile_sel;
  logic         row_load;
  logic [19:0]  tile_index;
  logic         read_line_push;
  logic [15:0]  read_line_num;
  logic [15:0]  read_line_eval;

  tile_queue u_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear_z0(clear_z0),
    .clear_stencil(clear_stencil),
    .reserve(queue_reserve),
    .room(queue_room),
    .line_push(line_push),
    .line_num(line_num),
    .line_eval(line_eval),
    .line_clear(line_clear),
    .line_room(queue_line_room),
    .fill_push(ret_plane),
    .fill_data(ret_data),
    .fill_ready(fill_ready),
    .hold_set(hold_set),
    .hold_early(hold_early),
    .hold_late(hold_late),
    .read_go(read_go),
    .alloc(alloc),
    .read_q(read_q),
    .coef_rdata(coef_rdata),
    .sel_rdata(sel_rdata),
    .empty(queue_empty)
  );

  bcast u_bcast (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .hold_late(hold_late),
    .read_q(read_q),
    .coef_rdata(coef_rdata),
    .sel_rdata(sel_rdata),
    .in_load(in_load),
    .row_load(row_load),
    .planes_west(planes_west),
    .planes_east(planes_east),
    .tile_sel(tile_sel),
    .tile_index(tile_index),
    .line_push(read_line_push),
    .line_num(read_line_num),
    .line_eval(read_line_eval)
  );

  // evaluation tiles
  logic         pop_north;
  logic         pop_south;
  logic [15:0]  range_valid;
  logic [511:0] tile_range;
  logic [31:0]  tile_scan_out;

  // A depth is never above 1.0, so its FP32 sign bit and top exponent bit are
  // 0. They are tied here rather than taken from the tiles, whose views give
  // constant pins no timing arc.
  logic [1279:0] tile_data_n;
  logic [1279:0] tile_data_s;
  logic [511:0]  tile_range_raw;

  for (genvar n = 0; n < 32; n++) begin : g_sample_bits
    assign raw_n_data[40*n +: 30] = tile_data_n[40*n +: 30];
    assign raw_n_data[40*n + 30 +: 2] = 2'b00;
    assign raw_n_data[40*n + 32 +: 8] = tile_data_n[40*n + 32 +: 8];
    assign raw_s_data[40*n +: 30] = tile_data_s[40*n +: 30];
    assign raw_s_data[40*n + 30 +: 2] = 2'b00;
    assign raw_s_data[40*n + 32 +: 8] = tile_data_s[40*n + 32 +: 8];
  end

  for (genvar h = 0; h < 32; h++) begin : g_range_bits
    assign tile_range[16*h +: 14] = tile_range_raw[16*h +: 14];
    assign tile_range[16*h + 14 +: 2] = 2'b00;
  end

  // reset to the tiles through two register levels, one for each column pair
  // and one beside each tile, since one net across the die missed the clock
  (* keep *) logic [3:0]  tile_pair_rst_n;
  (* keep *) logic [15:0] tile_rst_n;

  always_ff @(posedge clk) begin
    tile_pair_rst_n <= {4{core_rst_n}};
  end

  for (genvar j = 0; j < 16; j++) begin : g_tile_reset
    always_ff @(posedge clk) begin
      tile_rst_n[j] <= tile_pair_rst_n[(j % 8) / 2];
    end
  end

  ddc_tile u_tile_n0 (
    .clk(clk),
    .rst_n(tile_rst_n[0]),
    .hold(hold_late),
    .tile_row(1'b0),
    .tile_col(3'd0),
    .in_load(in_load),
    .in_planes(planes_west),
    .in_sel(tile_sel[31:0]),
    .out_pop(pop_north),
    .out_data(tile_data_n[159:0]),
    .range_valid(range_valid[0]),
    .range_min(tile_range_raw[15:0]),
    .range_max(tile_range_raw[31:16]),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(tile_scan_out[1:0])
  );

  ddc_tile u_tile_n1 (
    .clk(clk),
    .rst_n(tile_rst_n[1]),
    .hold(hold_late),
    .tile_row(1'b0),
    .tile_col(3'd1),
    .in_load(in_load),
    .in_planes(planes_west),
    .in_sel(tile_sel[63:32]),
    .out_pop(pop_north),
    .out_data(tile_data_n[319:160]),
    .range_valid(range_valid[1]),
    .range_min(tile_range_raw[47:32]),
    .range_max(tile_range_raw[63:48]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(tile_scan_out[3:2])
  );

  ddc_tile u_tile_n2 (
    .clk(clk),
    .rst_n(tile_rst_n[2]),
    .hold(hold_late),
    .tile_row(1'b0),
    .tile_col(3'd2),
    .in_load(in_load),
    .in_planes(planes_west),
    .in_sel(tile_sel[95:64]),
    .out_pop(pop_north),
    .out_data(tile_data_n[479:320]),
    .range_valid(range_valid[2]),
    .range_min(tile_range_raw[79:64]),
    .range_max(tile_range_raw[95:80]),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(tile_scan_out[5:4])
  );

  ddc_tile u_tile_n3 (
    .clk(clk),
    .rst_n(tile_rst_n[3]),
    .hold(hold_late),
    .tile_row(1'b0),
    .tile_col(3'd3),
    .in_load(in_load),
    .in_planes(planes_west),
    .in_sel(tile_sel[127:96]),
    .out_pop(pop_north),
    .out_data(tile_data_n[639:480]),
    .range_valid(range_valid[3]),
    .range_min(tile_range_raw[111:96]),
    .range_max(tile_range_raw[127:112]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(tile_scan_out[7:6])
  );

  ddc_tile u_tile_n4 (
    .clk(clk),
    .rst_n(tile_rst_n[4]),
    .hold(hold_late),
    .tile_row(1'b0),
    .tile_col(3'd4),
    .in_load(in_load),
    .in_planes(planes_east),
    .in_sel(tile_sel[159:128]),
    .out_pop(pop_north),
    .out_data(tile_data_n[799:640]),
    .range_valid(range_valid[4]),
    .range_min(tile_range_raw[143:128]),
    .range_max(tile_range_raw[159:144]),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(tile_scan_out[9:8])
  );

  ddc_tile u_tile_n5 (
    .clk(clk),
    .rst_n(tile_rst_n[5]),
    .hold(hold_late),
    .tile_row(1'b0),
    .tile_col(3'd5),
    .in_load(in_load),
    .in_planes(planes_east),
    .in_sel(tile_sel[191:160]),
    .out_pop(pop_north),
    .out_data(tile_data_n[959:800]),
    .range_valid(range_valid[5]),
    .range_min(tile_range_raw[175:160]),
    .range_max(tile_range_raw[191:176]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(tile_scan_out[11:10])
  );

  ddc_tile u_tile_n6 (
    .clk(clk),
    .rst_n(tile_rst_n[6]),
    .hold(hold_late),
    .tile_row(1'b0),
    .tile_col(3'd6),
    .in_load(in_load),
    .in_planes(planes_east),
    .in_sel(tile_sel[223:192]),
    .out_pop(pop_north),
    .out_data(tile_data_n[1119:960]),
    .range_valid(range_valid[6]),
    .range_min(tile_range_raw[207:192]),
    .range_max(tile_range_raw[223:208]),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(tile_scan_out[13:12])
  );

  ddc_tile u_tile_n7 (
    .clk(clk),
    .rst_n(tile_rst_n[7]),
    .hold(hold_late),
    .tile_row(1'b0),
    .tile_col(3'd7),
    .in_load(in_load),
    .in_planes(planes_east),
    .in_sel(tile_sel[255:224]),
    .out_pop(pop_north),
    .out_data(tile_data_n[1279:1120]),
    .range_valid(range_valid[7]),
    .range_min(tile_range_raw[239:224]),
    .range_max(tile_range_raw[255:240]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(tile_scan_out[15:14])
  );

  ddc_tile u_tile_s0 (
    .clk(clk),
    .rst_n(tile_rst_n[8]),
    .hold(hold_late),
    .tile_row(1'b1),
    .tile_col(3'd0),
    .in_load(in_load),
    .in_planes(planes_west),
    .in_sel(tile_sel[287:256]),
    .out_pop(pop_south),
    .out_data(tile_data_s[159:0]),
    .range_valid(range_valid[8]),
    .range_min(tile_range_raw[271:256]),
    .range_max(tile_range_raw[287:272]),
    .scan_en(scan_en),
    .scan_in(scan_in[17:16]),
    .scan_out(tile_scan_out[17:16])
  );

  ddc_tile u_tile_s1 (
    .clk(clk),
    .rst_n(tile_rst_n[9]),
    .hold(hold_late),
    .tile_row(1'b1),
    .tile_col(3'd1),
    .in_load(in_load),
    .in_planes(planes_west),
    .in_sel(tile_sel[319:288]),
    .out_pop(pop_south),
    .out_data(tile_data_s[319:160]),
    .range_valid(range_valid[9]),
    .range_min(tile_range_raw[303:288]),
    .range_max(tile_range_raw[319:304]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:18]),
    .scan_out(tile_scan_out[19:18])
  );

  ddc_tile u_tile_s2 (
    .clk(clk),
    .rst_n(tile_rst_n[10]),
    .hold(hold_late),
    .tile_row(1'b1),
    .tile_col(3'd2),
    .in_load(in_load),
    .in_planes(planes_west),
    .in_sel(tile_sel[351:320]),
    .out_pop(pop_south),
    .out_data(tile_data_s[479:320]),
    .range_valid(range_valid[10]),
    .range_min(tile_range_raw[335:320]),
    .range_max(tile_range_raw[351:336]),
    .scan_en(scan_en),
    .scan_in(scan_in[21:20]),
    .scan_out(tile_scan_out[21:20])
  );

  ddc_tile u_tile_s3 (
    .clk(clk),
    .rst_n(tile_rst_n[11]),
    .hold(hold_late),
    .tile_row(1'b1),
    .tile_col(3'd3),
    .in_load(in_load),
    .in_planes(planes_west),
    .in_sel(tile_sel[383:352]),
    .out_pop(pop_south),
    .out_data(tile_data_s[639:480]),
    .range_valid(range_valid[11]),
    .range_min(tile_range_raw[367:352]),
    .range_max(tile_range_raw[383:368]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:22]),
    .scan_out(tile_scan_out[23:22])
  );

  ddc_tile u_tile_s4 (
    .clk(clk),
    .rst_n(tile_rst_n[12]),
    .hold(hold_late),
    .tile_row(1'b1),
    .tile_col(3'd4),
    .in_load(in_load),
    .in_planes(planes_east),
    .in_sel(tile_sel[415:384]),
    .out_pop(pop_south),
    .out_data(tile_data_s[799:640]),
    .range_valid(range_valid[12]),
    .range_min(tile_range_raw[399:384]),
    .range_max(tile_range_raw[415:400]),
    .scan_en(scan_en),
    .scan_in(scan_in[25:24]),
    .scan_out(tile_scan_out[25:24])
  );

  ddc_tile u_tile_s5 (
    .clk(clk),
    .rst_n(tile_rst_n[13]),
    .hold(hold_late),
    .tile_row(1'b1),
    .tile_col(3'd5),
    .in_load(in_load),
    .in_planes(planes_east),
    .in_sel(tile_sel[447:416]),
    .out_pop(pop_south),
    .out_data(tile_data_s[959:800]),
    .range_valid(range_valid[13]),
    .range_min(tile_range_raw[431:416]),
    .range_max(tile_range_raw[447:432]),
    .scan_en(scan_en),
    .scan_in(scan_in[27:26]),
    .scan_out(tile_scan_out[27:26])
  );

  ddc_tile u_tile_s6 (
    .clk(clk),
    .rst_n(tile_rst_n[14]),
    .hold(hold_late),
    .tile_row(1'b1),
    .tile_col(3'd6),
    .in_load(in_load),
    .in_planes(planes_east),
    .in_sel(tile_sel[479:448]),
    .out_pop(pop_south),
    .out_data(tile_data_s[1119:960]),
    .range_valid(range_valid[14]),
    .range_min(tile_range_raw[463:448]),
    .range_max(tile_range_raw[479:464]),
    .scan_en(scan_en),
    .scan_in(scan_in[29:28]),
    .scan_out(tile_scan_out[29:28])
  );

  ddc_tile u_tile_s7 (
    .clk(clk),
    .rst_n(tile_rst_n[15]),
    .hold(hold_late),
    .tile_row(1'b1),
    .tile_col(3'd7),
    .in_load(in_load),
    .in_planes(planes_east),
    .in_sel(tile_sel[511:480]),
    .out_pop(pop_south),
    .out_data(tile_data_s[1279:1120]),
    .range_valid(range_valid[15]),
    .range_min(tile_range_raw[495:480]),
    .range_max(tile_range_raw[511:496]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:30]),
    .scan_out(tile_scan_out[31:30])
  );

  // raw-write ports
  logic row_n_over;
  logic row_s_over;
  logic done_north;
  logic done_south;
  logic first_push;

  row_ctrl #(
    .SOUTH(1'b0)
  ) u_row_n (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_on(port_on),
    .hold_late(hold_late),
    .in_load(row_load),
    .raw_base(raw_base),
    .tile_index(tile_index),
    .raw_ready(raw_n_ready),
    .raw_valid(raw_n_valid),
    .raw_addr(raw_n_addr),
    .out_pop(pop_north),
    .tile_accepted(done_north),
    .first_push(first_push),
    .over(row_n_over)
  );

  row_ctrl #(
    .SOUTH(1'b1)
  ) u_row_s (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_on(port_on),
    .hold_late(hold_late),
    .in_load(row_load),
    .raw_base(raw_base),
    .tile_index(tile_index),
    .raw_ready(raw_s_ready),
    .raw_valid(raw_s_valid),
    .raw_addr(raw_s_addr),
    .out_pop(pop_south),
    .tile_accepted(done_south),
    .first_push(),
    .over(row_s_over)
  );

  // reduction and metadata writes
  logic reduce_idle;
  logic rec_full;

  reduce u_reduce (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_on(port_on),
    .scan_en(scan_en),
    .meta_base(meta_base),
    .range_base(range_base),
    .group_base(group_base),
    .range_valid(range_valid[0]),
    .tile_range(tile_range),
    .alloc(alloc),
    .line_push(read_line_push),
    .line_num(read_line_num),
    .line_eval(read_line_eval),
    .done_north(done_north),
    .done_south(done_south),
    .req_valid(red_valid),
    .req_addr(red_addr),
    .req_range(red_range),
    .req_grant(red_grant),
    .ret_meta(ret_rmeta),
    .ret_range(ret_rrange),
    .ret_data(ret_data),
    .meta_valid(meta_valid),
    .meta_addr(meta_addr),
    .meta_data(meta_data),
    .meta_ready(meta_ready),
    .rec_full(rec_full),
    .idle(reduce_idle)
  );

  assign pass_idle = walk_done && mem_idle && queue_empty && reduce_idle;

  // hold: the queue sees it one cycle before the later stages and the tiles
  assign hold_set = row_n_over || row_s_over || rec_full;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hold_early <= 1'b0;
      hold_late <= 1'b0;
    end else begin
      hold_early <= hold_set;
      hold_late <= hold_early;
    end
  end

  // pass-through bus
  pass_stage u_pass (
    .clk(clk),
    .pass_in(pass_in),
    .pass_out(pass_out)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

`ifndef SYNTHESIS
  // first north beat within 13 cycles of its queue read while hold stays low
  logic        checks_on;
  logic [12:0] read_seen;
  logic [12:0] read_calm;
  logic [7:0]  reads_total;
  logic [7:0]  beats_total;
  logic [7:0]  reads_before;

  always_comb begin
    reads_before = reads_total;
    for (int k = 0; k < 12; k++) begin
      reads_before = reads_before - {7'd0, read_seen[k]};
    end
  end

  // The checks start one cycle after reset, once the pipeline has been cleared,
  // and not before the first edge, at which the core reset may not yet be seen.
  initial checks_on = 1'b0;

  always @(posedge clk) begin
    checks_on <= core_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_seen <= '0;
      read_calm <= '0;
      reads_total <= '0;
      beats_total <= '0;
    end else begin
      read_seen <= {read_seen[11:0], read_go};
      read_calm <= {read_calm[11:0] & {12{!hold_late}}, read_go};
      reads_total <= reads_total + {7'd0, read_go};
      beats_total <= beats_total + {7'd0, first_push};
      if (checks_on && read_calm[12] && !hold_late) begin
        assert (beats_total + {7'd0, first_push} == reads_before)
          else $error("first north beat later than 13 cycles after its queue read");
      end
    end
  end

  // the reduction unit's line fifo never overflows
  always_ff @(posedge clk) begin
    if (checks_on && core_rst_n) begin
      assert (!(read_line_push && u_reduce.line_count == 5'd16 && !u_reduce.line_pop))
        else $error("reduction line fifo overflow");
    end
  end

  // all sixteen tiles finish a depth tile in the same cycle
  always_ff @(posedge clk) begin
    if (checks_on && core_rst_n) begin
      assert (range_valid == 16'd0 || range_valid == 16'hFFFF)
        else $error("evaluation tiles out of step");
    end
  end
`endif

endmodule
