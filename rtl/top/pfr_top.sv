module pfr_top
  import pfr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // record lanes
  input  logic [7:0]   rec_valid,
  input  logic [511:0] rec_data,
  output logic [7:0]   rec_credit,

  // received lists and feedback messages
  input  logic         rl_valid,
  input  logic [63:0]  rl_data,
  output logic         fb_valid,
  input  logic         fb_ready,
  output logic [127:0] fb_data,

  // steering lookup
  input  logic         steer_req_valid,
  output logic         steer_req_ready,
  input  logic [8:0]   steer_req_leaf,
  input  logic [15:0]  steer_req_entropy,
  input  logic [7:0]   steer_req_tag,
  output logic         steer_rsp_valid,
  output logic [5:0]   steer_rsp_path,
  output logic         steer_rsp_hit,
  output logic [7:0]   steer_rsp_tag,

  // AXI4-Lite
  output logic         axi_aclk,
  input  logic         axi_aresetn,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [7:0]   axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [7:0]   axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // test
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  logic [4:0] group_clk;
  logic core_clk;
  logic axi_clk;
  logic axi_edge_skip;
  logic scan_enable;
  logic core_reset;
  logic axi_reset;

  // lanes
  logic [NUM_LANES-1:0] lane_leave;
  logic [NUM_LANES-1:0][3:0] lane_owner;
  logic [NUM_LANES-1:0][6:0] lane_source;
  logic [NUM_LANES-1:0][5:0] lane_path;
  logic [NUM_LANES-1:0] lane_mark;

  // partition ports
  logic [NUM_PARTS-1:0][NUM_LANES-1:0] port_lane_valid;
  logic [NUM_PARTS-1:0] port_stop;
  logic [NUM_PARTS-1:0] port_sweep_done;
  logic [NUM_PARTS-1:0] port_overflow;
  logic [NUM_PARTS-1:0] list_grant;
  logic [NUM_PARTS-1:0] list_arrived;
  logic [NUM_PARTS-1:0][6:0] list_source;
  logic [NUM_PARTS-1:0][3:0] list_length;
  logic [NUM_PARTS-1:0][2:0] list_pass;
  logic [NUM_PARTS-1:0][47:0] list_path;
  logic [NUM_PARTS-1:0][47:0] list_fraction;

  // partition pins
  logic [NUM_PARTS-1:0] part_rst;
  logic [NUM_PARTS-1:0][7:0] part_rec_valid;
  logic [NUM_PARTS-1:0][55:0] part_rec_source;
  logic [NUM_PARTS-1:0][47:0] part_rec_path;
  logic [NUM_PARTS-1:0][7:0] part_rec_mark;
  logic [NUM_PARTS-1:0] part_rec_stop;
  logic [NUM_PARTS-1:0] part_list_valid;
  logic [NUM_PARTS-1:0] part_list_ready;
  logic [NUM_PARTS-1:0][6:0] part_list_source;
  logic [NUM_PARTS-1:0][3:0] part_list_length;
  logic [NUM_PARTS-1:0][2:0] part_list_pass;
  logic [NUM_PARTS-1:0][47:0] part_list_path;
  logic [NUM_PARTS-1:0][47:0] part_list_fraction;
  logic [NUM_PARTS-1:0] part_cfg_count_en;
  logic [NUM_PARTS-1:0] part_cfg_rank_en;
  logic [NUM_PARTS-1:0][3:0] part_cfg_passes;
  logic [NUM_PARTS-1:0][8:0] part_cfg_max_fraction;
  logic [NUM_PARTS-1:0][15:0] part_cfg_min_total;
  logic [NUM_PARTS-1:0] part_stat_sweep_done;
  logic [NUM_PARTS-1:0] part_stat_overflow;
  logic [NUM_PARTS-1:0][7:0] part_scan_out;

  // configuration and status
  logic cfg_count_en;
  logic cfg_rank_en;
  logic cfg_steer_en;
  logic [3:0] cfg_passes;
  logic [8:0] cfg_max_fraction;
  logic [15:0] cfg_min_total;
  logic list_sweep_done;
  logic list_sweep_done_q;
  logic message_sent;

  // centre registers
  logic stop_any_q;
  logic sweep_all_done_q;

  // clock and test unit
  pfr_clock_unit u_clock (
    .clk(clk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .group_clk(group_clk),
    .axi_clk(axi_clk),
    .axi_edge_skip(axi_edge_skip),
    .scan_enable(scan_enable),
    .core_reset(core_reset),
    .axi_reset(axi_reset)
  );

  assign core_clk = group_clk[4];
  assign axi_aclk = axi_clk;

  // record ingress
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    pfr_lane u_lane (
      .clk(core_clk),
      .core_reset(core_reset),
      .rec_valid(rec_valid[lane]),
      .rec_bits(rec_data[64 * lane +: 16]),
      .rec_credit(rec_credit[lane]),
      .credit_start(sweep_all_done_q),
      .hold_request(stop_any_q),
      .leave(lane_leave[lane]),
      .head_owner(lane_owner[lane]),
      .head_source(lane_source[lane]),
      .head_path(lane_path[lane]),
      .head_mark(lane_mark[lane])
    );
  end

  // Credits start from the sweep state seen at the partition pins one edge earlier,
  // so the first credit cycle falls four cycles after the partitions' sweep ends.
  always_ff @(posedge core_clk) begin
    list_sweep_done_q <= list_sweep_done;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stop_any_q <= 1'b0;
      sweep_all_done_q <= 1'b0;
    end else begin
      stop_any_q <= |port_stop;
      sweep_all_done_q <= (&port_sweep_done) & list_sweep_done_q;
    end
  end

  // dispatch and partition boundary
  for (genvar part = 0; part < NUM_PARTS; part++) begin : g_port
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_slot
      assign port_lane_valid[part][lane] = lane_leave[lane] & lane_owner[lane][part];
    end

    pfr_part_port u_port (
      .clk(core_clk),
      .core_reset(core_reset),
      .lane_valid(port_lane_valid[part]),
      .lane_source(lane_source),
      .lane_path(lane_path),
      .lane_mark(lane_mark),
      .stop(port_stop[part]),
      .cfg_count_en(cfg_count_en),
      .cfg_rank_en(cfg_rank_en),
      .cfg_passes(cfg_passes),
      .cfg_max_fraction(cfg_max_fraction),
      .cfg_min_total(cfg_min_total),
      .sweep_done(port_sweep_done[part]),
      .overflow(port_overflow[part]),
      .list_grant(list_grant[part]),
      .list_arrived(list_arrived[part]),
      .list_source(list_source[part]),
      .list_length(list_length[part]),
      .list_pass(list_pass[part]),
      .list_path(list_path[part]),
      .list_fraction(list_fraction[part]),
      .part_rst(part_rst[part]),
      .part_rec_valid(part_rec_valid[part]),
      .part_rec_source(part_rec_source[part]),
      .part_rec_path(part_rec_path[part]),
      .part_rec_mark(part_rec_mark[part]),
      .part_rec_stop(part_rec_stop[part]),
      .part_list_valid(part_list_valid[part]),
      .part_list_ready(part_list_ready[part]),
      .part_list_source(part_list_source[part]),
      .part_list_length(part_list_length[part]),
      .part_list_pass(part_list_pass[part]),
      .part_list_path(part_list_path[part]),
      .part_list_fraction(part_list_fraction[part]),
      .part_cfg_count_en(part_cfg_count_en[part]),
      .part_cfg_rank_en(part_cfg_rank_en[part]),
      .part_cfg_passes(part_cfg_passes[part]),
      .part_cfg_max_fraction(part_cfg_max_fraction[part]),
      .part_cfg_min_total(part_cfg_min_total[part]),
      .part_stat_sweep_done(part_stat_sweep_done[part]),
      .part_stat_overflow(part_stat_overflow[part])
    );
  end

  // partitions
  pfr_part u_part0 (
    .clk(group_clk[0]),
    .rst(part_rst[0]),
    .rec_valid(part_rec_valid[0]),
    .rec_source(part_rec_source[0]),
    .rec_path(part_rec_path[0]),
    .rec_mark(part_rec_mark[0]),
    .rec_stop(part_rec_stop[0]),
    .list_valid(part_list_valid[0]),
    .list_ready(part_list_ready[0]),
    .list_source(part_list_source[0]),
    .list_length(part_list_length[0]),
    .list_pass(part_list_pass[0]),
    .list_path(part_list_path[0]),
    .list_fraction(part_list_fraction[0]),
    .cfg_count_en(part_cfg_count_en[0]),
    .cfg_rank_en(part_cfg_rank_en[0]),
    .cfg_passes(part_cfg_passes[0]),
    .cfg_max_fraction(part_cfg_max_fraction[0]),
    .cfg_min_total(part_cfg_min_total[0]),
    .stat_sweep_done(part_stat_sweep_done[0]),
    .stat_overflow(part_stat_overflow[0]),
    .scan_en(scan_enable),
    .scan_in(scan_in[7:0]),
    .scan_out(part_scan_out[0])
  );

  pfr_part u_part1 (
    .clk(group_clk[1]),
    .rst(part_rst[1]),
    .rec_valid(part_rec_valid[1]),
    .rec_source(part_rec_source[1]),
    .rec_path(part_rec_path[1]),
    .rec_mark(part_rec_mark[1]),
    .rec_stop(part_rec_stop[1]),
    .list_valid(part_list_valid[1]),
    .list_ready(part_list_ready[1]),
    .list_source(part_list_source[1]),
    .list_length(part_list_length[1]),
    .list_pass(part_list_pass[1]),
    .list_path(part_list_path[1]),
    .list_fraction(part_list_fraction[1]),
    .cfg_count_en(part_cfg_count_en[1]),
    .cfg_rank_en(part_cfg_rank_en[1]),
    .cfg_passes(part_cfg_passes[1]),
    .cfg_max_fraction(part_cfg_max_fraction[1]),
    .cfg_min_total(part_cfg_min_total[1]),
    .stat_sweep_done(part_stat_sweep_done[1]),
    .stat_overflow(part_stat_overflow[1]),
    .scan_en(scan_enable),
    .scan_in(scan_in[15:8]),
    .scan_out(part_scan_out[1])
  );

  pfr_part u_part2 (
    .clk(group_clk[2]),
    .rst(part_rst[2]),
    .rec_valid(part_rec_valid[2]),
    .rec_source(part_rec_source[2]),
    .rec_path(part_rec_path[2]),
    .rec_mark(part_rec_mark[2]),
    .rec_stop(part_rec_stop[2]),
    .list_valid(part_list_valid[2]),
    .list_ready(part_list_ready[2]),
    .list_source(part_list_source[2]),
    .list_length(part_list_length[2]),
    .list_pass(part_list_pass[2]),
    .list_path(part_list_path[2]),
    .list_fraction(part_list_fraction[2]),
    .cfg_count_en(part_cfg_count_en[2]),
    .cfg_rank_en(part_cfg_rank_en[2]),
    .cfg_passes(part_cfg_passes[2]),
    .cfg_max_fraction(part_cfg_max_fraction[2]),
    .cfg_min_total(part_cfg_min_total[2]),
    .stat_sweep_done(part_stat_sweep_done[2]),
    .stat_overflow(part_stat_overflow[2]),
    .scan_en(scan_enable),
    .scan_in(scan_in[23:16]),
    .scan_out(part_scan_out[2])
  );

  pfr_part u_part3 (
    .clk(group_clk[3]),
    .rst(part_rst[3]),
    .rec_valid(part_rec_valid[3]),
    .rec_source(part_rec_source[3]),
    .rec_path(part_rec_path[3]),
    .rec_mark(part_rec_mark[3]),
    .rec_stop(part_rec_stop[3]),
    .list_valid(part_list_valid[3]),
    .list_ready(part_list_ready[3]),
    .list_source(part_list_source[3]),
    .list_length(part_list_length[3]),
    .list_pass(part_list_pass[3]),
    .list_path(part_list_path[3]),
    .list_fraction(part_list_fraction[3]),
    .cfg_count_en(part_cfg_count_en[3]),
    .cfg_rank_en(part_cfg_rank_en[3]),
    .cfg_passes(part_cfg_passes[3]),
    .cfg_max_fraction(part_cfg_max_fraction[3]),
    .cfg_min_total(part_cfg_min_total[3]),
    .stat_sweep_done(part_stat_sweep_done[3]),
    .stat_overflow(part_stat_overflow[3]),
    .scan_en(scan_enable),
    .scan_in(scan_in[31:24]),
    .scan_out(part_scan_out[3])
  );

  // the flow stitches the top's own chains onto scan_in[39:32] and scan_out[39:32]
  assign scan_out = {8'd0, part_scan_out[3], part_scan_out[2], part_scan_out[1], part_scan_out[0]};

  // feedback builder and queue
  pfr_feedback u_feedback (
    .clk(core_clk),
    .core_reset(core_reset),
    .list_grant(list_grant),
    .list_arrived(list_arrived),
    .list_source(list_source),
    .list_length(list_length),
    .list_pass(list_pass),
    .list_path(list_path),
    .list_fraction(list_fraction),
    .fb_valid(fb_valid),
    .fb_ready(fb_ready),
    .fb_data(fb_data),
    .message_sent(message_sent)
  );

  // remote list store and steering lookup
  pfr_list_store u_list_store (
    .clk(core_clk),
    .core_reset(core_reset),
    .cfg_steer_en(cfg_steer_en),
    .sweep_done(list_sweep_done),
    .rl_valid(rl_valid),
    .rl_data(rl_data),
    .steer_req_valid(steer_req_valid),
    .steer_req_ready(steer_req_ready),
    .steer_req_leaf(steer_req_leaf),
    .steer_req_entropy(steer_req_entropy),
    .steer_req_tag(steer_req_tag),
    .steer_rsp_valid(steer_rsp_valid),
    .steer_rsp_path(steer_rsp_path),
    .steer_rsp_hit(steer_rsp_hit),
    .steer_rsp_tag(steer_rsp_tag)
  );

  // register file
  pfr_regfile u_regfile (
    .axi_clk(axi_clk),
    .axi_reset(axi_reset),
    .axi_edge_skip(axi_edge_skip),
    .core_clk(core_clk),
    .core_reset(core_reset),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .part_sweep_done(port_sweep_done),
    .part_overflow(port_overflow),
    .list_sweep_done(list_sweep_done_q),
    .message_sent(message_sent),
    .cfg_count_en(cfg_count_en),
    .cfg_rank_en(cfg_rank_en),
    .cfg_steer_en(cfg_steer_en),
    .cfg_passes(cfg_passes),
    .cfg_max_fraction(cfg_max_fraction),
    .cfg_min_total(cfg_min_total)
  );

endmodule
