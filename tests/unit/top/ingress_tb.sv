`timescale 1ns / 1ps

// partition pins as the ingress sees them: a sweep that ends at a set cycle,
// a stop driven by the testbench and a log of every record slot
module pfr_part (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  rec_valid,
  input  logic [55:0] rec_source,
  input  logic [47:0] rec_path,
  input  logic [7:0]  rec_mark,
  output logic        rec_stop,
  output logic        list_valid,
  input  logic        list_ready,
  output logic [6:0]  list_source,
  output logic [3:0]  list_length,
  output logic [2:0]  list_pass,
  output logic [47:0] list_path,
  output logic [47:0] list_fraction,
  input  logic        cfg_count_en,
  input  logic        cfg_rank_en,
  input  logic [3:0]  cfg_passes,
  input  logic [8:0]  cfg_max_fraction,
  input  logic [15:0] cfg_min_total,
  output logic        stat_sweep_done,
  output logic        stat_overflow,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  int sweep_count = 0;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_count <= 0;
      stat_sweep_done <= 1'b0;
    end else begin
      sweep_count <= sweep_count + 1;
      if (sweep_count == 255) begin
        stat_sweep_done <= 1'b1;
      end
    end
  end

  // scan_in carries the partition number in this testbench
  assign rec_stop = ingress_tb.stop[scan_in[1:0]];
  assign list_valid = 1'b0;
  assign list_source = '0;
  assign list_length = '0;
  assign list_pass = '0;
  assign list_path = '0;
  assign list_fraction = '0;
  assign stat_overflow = 1'b0;
  assign scan_out = scan_in;

endmodule

module ingress_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] rec_valid = '0;
  logic [511:0] rec_data = '0;
  wire [7:0] rec_credit;
  wire axi_aclk;
  wire [39:0] scan_out;
  logic [3:0] stop = '0;

  pfr_top u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_credit(rec_credit),
    .rl_valid(1'b0),
    .rl_data(64'd0),
    .fb_valid(),
    .fb_ready(1'b1),
    .fb_data(),
    .steer_req_valid(1'b0),
    .steer_req_ready(),
    .steer_req_leaf(9'd0),
    .steer_req_entropy(16'd0),
    .steer_req_tag(8'd0),
    .steer_rsp_valid(),
    .steer_rsp_path(),
    .steer_rsp_hit(),
    .steer_rsp_tag(),
    .axi_aclk(axi_aclk),
    .axi_aresetn(rst_n),
    .axi_awvalid(1'b0),
    .axi_awready(),
    .axi_awaddr(8'd0),
    .axi_wvalid(1'b0),
    .axi_wready(),
    .axi_wdata(32'd0),
    .axi_wstrb(4'd0),
    .axi_bvalid(),
    .axi_bready(1'b1),
    .axi_bresp(),
    .axi_arvalid(1'b0),
    .axi_arready(),
    .axi_araddr(8'd0),
    .axi_rvalid(),
    .axi_rready(1'b1),
    .axi_rdata(),
    .axi_rresp(),
    .scan_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in({8'd0, 8'd3, 8'd2, 8'd1, 8'd0}),
    .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;

  int edge_count = 0;
  int sweep_edge = -1;
  int first_credit_edge [8];
  int credits_returned [8];
  int credits_held [8];
  int sent = 0;
  int received = 0;
  int errors = 0;
  int stop_seen_edge [4];
  bit stop_was_seen [4];
  int beats_after_stop [4];
  int most_beats_after_stop = 0;
  int stopped_edges = 0;
  bit sending = 1'b0;
  bit stopping = 1'b0;

  // records in flight, keyed by lane and sequence number in bits 63:48
  int sent_edge [8][$];
  logic [15:0] sent_bits [8][$];

  initial begin
    for (int lane = 0; lane < 8; lane++) begin
      first_credit_edge[lane] = -1;
      credits_returned[lane] = 0;
      credits_held[lane] = 0;
    end
    for (int part = 0; part < 4; part++) begin
      stop_was_seen[part] = 1'b0;
      beats_after_stop[part] = 0;
    end
  end

  always @(posedge clk) begin
    automatic int e = edge_count + 1;
    edge_count <= e;

    // the first cycle in which every partition pin shows the sweep done
    if (sweep_edge < 0 && rst_n && u_dut.part_stat_sweep_done === 4'b1111) begin
      sweep_edge = e;
    end

    // credits
    for (int lane = 0; lane < 8; lane++) begin
      if (rec_credit[lane] === 1'b1) begin
        if (first_credit_edge[lane] < 0) begin
          first_credit_edge[lane] = e;
        end
        credits_returned[lane]++;
        credits_held[lane]++;
      end
      if (rec_valid[lane]) begin
        sent_edge[lane].push_back(e);
        sent_bits[lane].push_back(rec_data[64 * lane +: 16]);
        sent++;
      end
    end

    // partition pins: each slot carries its lane's next record, three cycles later
    for (int part = 0; part < 4; part++) begin
      if (stop_was_seen[part] && u_dut.part_rec_valid[part] != 8'd0) begin
        beats_after_stop[part]++;
        if (beats_after_stop[part] > most_beats_after_stop) begin
          most_beats_after_stop = beats_after_stop[part];
        end
        if (beats_after_stop[part] > 3) begin
          $error("partition %0d got records in %0d cycles after its stop", part, beats_after_stop[part]);
          errors++;
        end
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (u_dut.part_rec_valid[part][lane] === 1'b1) begin
          automatic logic [15:0] bits;
          automatic int presented;
          if (sent_bits[lane].size() == 0) begin
            $error("partition %0d slot %0d: record that was never sent", part, lane);
            errors++;
            continue;
          end
          bits = sent_bits[lane].pop_front();
          presented = sent_edge[lane].pop_front();
          received++;
          if (bits[8:7] != 2'(part) || u_dut.part_rec_source[part][7 * lane +: 7] !== bits[6:0] || u_dut.part_rec_path[part][6 * lane +: 6] !== bits[14:9] || u_dut.part_rec_mark[part][lane] !== bits[15]) begin
            $error("partition %0d slot %0d: wrong record for %h", part, lane, bits);
            errors++;
          end
          if (!stopping && e - presented != 3) begin
            $error("lane %0d: record presented at edge %0d reached the pins at edge %0d", lane, presented, e);
            errors++;
          end
        end
      end
      // stop as sampled at this edge counts from here on
      if (stop[part] && !stop_was_seen[part]) begin
        stop_was_seen[part] = 1'b1;
        beats_after_stop[part] = 0;
      end else if (!stop[part]) begin
        stop_was_seen[part] = 1'b0;
      end
    end
  end

  // a sender on each lane that spends a credit whenever it holds one
  task automatic send_cycle(int percent, bit with_credit);
    @(negedge clk);
    for (int lane = 0; lane < 8; lane++) begin
      rec_valid[lane] = 1'b0;
      if ((credits_held[lane] > 0 || !with_credit) && $urandom_range(99) < percent) begin
        rec_valid[lane] = 1'b1;
        rec_data[64 * lane +: 64] = {$urandom, $urandom};
        if (with_credit) begin
          credits_held[lane]--;
        end
      end
    end
  endtask

  initial begin
    repeat (10) @(negedge clk);
    rst_n = 1'b1;

    // records before the first credit are ignored
    forever begin
      @(negedge clk);
      if (rec_credit !== 8'd0) begin
        break;
      end
      for (int lane = 0; lane < 8; lane++) begin
        rec_valid[lane] = ($urandom_range(1) == 0);
        rec_data[64 * lane +: 64] = {$urandom, $urandom};
      end
    end
    rec_valid = '0;
    foreach (sent_edge[lane]) begin
      sent_edge[lane].delete();
      sent_bits[lane].delete();
    end
    sent = 0;
    repeat (12) @(negedge clk);
    if (received != 0) begin
      $error("%0d records accepted before the first credit", received);
      errors++;
    end

    // first credits: four cycles after the sweep, eight in a row on every lane
    for (int lane = 0; lane < 8; lane++) begin
      if (first_credit_edge[lane] != sweep_edge + 4) begin
        $error("lane %0d: first credit at edge %0d, sweep done seen at edge %0d", lane, first_credit_edge[lane], sweep_edge);
        errors++;
      end
      if (credits_returned[lane] != 8) begin
        $error("lane %0d: %0d initial credits", lane, credits_returned[lane]);
        errors++;
      end
    end

    // full rate without stops
    repeat (2000) send_cycle(100, 1'b1);
    if (sent < 8 * 1990) begin
      $error("only %0d records in 2000 cycles at full rate", sent);
      errors++;
    end

    // random stops from the partitions
    stopping = 1'b1;
    for (int cycle = 0; cycle < 6000; cycle++) begin
      if (cycle % 7 == 0) begin
        stop = 4'($urandom) & 4'($urandom);
      end
      if (stop != 0) begin
        stopped_edges++;
      end
      send_cycle(90, 1'b1);
    end
    stop = '0;
    repeat (40) send_cycle(0, 1'b1);

    foreach (sent_bits[lane]) begin
      if (sent_bits[lane].size() != 0) begin
        $error("lane %0d: %0d records lost", lane, sent_bits[lane].size());
        errors++;
      end
      if (credits_held[lane] != 8) begin
        $error("lane %0d: sender holds %0d credits at rest", lane, credits_held[lane]);
        errors++;
      end
    end

    $display("ingress: sweep seen at edge %0d, first credit at edge %0d, %0d records sent, %0d received, at most %0d beats after a stop, %0d errors", sweep_edge, first_credit_edge[0], sent, received, most_beats_after_stop, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
