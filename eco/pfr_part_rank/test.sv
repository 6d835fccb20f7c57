`timescale 1ns / 1ps

module pfr_part_rank_test;

  localparam int LIST_ENTRIES = 8;
  localparam int LISTS = 8;
  localparam int SOURCE = 4;
  localparam int SWEEP_LIMIT = 400;
  localparam int CYCLE_LIMIT = 1200;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [7:0] rec_valid = '0;
  logic [55:0] rec_source = '0;
  logic [47:0] rec_path = '0;
  logic [7:0] rec_mark = '0;
  logic rec_stop;
  logic list_valid;
  logic [6:0] list_source;
  logic [3:0] list_length;
  logic [2:0] list_pass;
  logic [47:0] list_path;
  logic [47:0] list_fraction;
  logic stat_sweep_done;
  logic stat_overflow;
  logic [7:0] scan_out;

  int errors = 0;
  int cycles = 0;
  int lists_seen = 0;
  logic [6:0] seen_source [LISTS];
  logic [3:0] seen_length [LISTS];
  logic [2:0] seen_pass [LISTS];
  logic [47:0] seen_path [LISTS];
  logic [47:0] seen_fraction [LISTS];

  pfr_part dut (
    .clk(clk),
    .rst(rst),
    .rec_valid(rec_valid),
    .rec_source(rec_source),
    .rec_path(rec_path),
    .rec_mark(rec_mark),
    .rec_stop(rec_stop),
    .list_valid(list_valid),
    .list_ready(1'b1),
    .list_source(list_source),
    .list_length(list_length),
    .list_pass(list_pass),
    .list_path(list_path),
    .list_fraction(list_fraction),
    .cfg_count_en(1'b1),
    .cfg_rank_en(1'b1),
    .cfg_passes(4'd0),
    .cfg_max_fraction(9'd256),
    .cfg_min_total(16'd1),
    .stat_sweep_done(stat_sweep_done),
    .stat_overflow(stat_overflow),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always begin
    clk = 1'b1;
    #0.370;
    clk = 1'b0;
    #0.371;
  end

  always @(posedge clk) begin
    cycles++;
    if (cycles > CYCLE_LIMIT) begin
      $error("watchdog: %0d lists after %0d cycles", lists_seen, CYCLE_LIMIT);
      $display("FAIL watchdog");
      $finish;
    end
  end

  // list_ready stays high, so every list is taken at the edge after it is seen
  always @(negedge clk) begin
    if (!rst && list_valid !== 1'b0) begin
      if (list_valid !== 1'b1) begin
        $error("list_valid unknown");
        errors++;
      end else if (lists_seen < LISTS) begin
        seen_source[lists_seen] = list_source;
        seen_length[lists_seen] = list_length;
        seen_pass[lists_seen] = list_pass;
        seen_path[lists_seen] = list_path;
        seen_fraction[lists_seen] = list_fraction;
      end
      lists_seen++;
    end
  end

  task automatic send(int lane, int path, bit mark);
    rec_valid[lane] = 1'b1;
    rec_source[7*lane +: 7] = 7'(SOURCE);
    rec_path[6*lane +: 6] = 6'(path);
    rec_mark[lane] = mark;
  endtask

  // one list against its expected length and first entry, later entries empty
  task automatic check_list(int index, int length, int path, int fraction);
    logic [47:0] expected_path;
    logic [47:0] expected_fraction;
    expected_path = '0;
    expected_fraction = '0;
    if (length > 0) begin
      expected_path[5:0] = 6'(path);
      expected_fraction[5:0] = 6'(fraction);
    end
    if (seen_source[index] !== 7'(index) || seen_pass[index] !== 3'd0 || seen_length[index] !== 4'(length)
        || seen_path[index] !== expected_path || seen_fraction[index] !== expected_fraction) begin
      $error("list %0d: source %0d pass %0d length %0d paths %h fractions %h, expected source %0d pass 0 length %0d paths %h fractions %h",
        index, seen_source[index], seen_pass[index], seen_length[index], seen_path[index], seen_fraction[index],
        index, length, expected_path, expected_fraction);
      errors++;
    end
  endtask

  initial begin
    repeat (8) @(negedge clk);
    rst = 1'b0;

    for (int wait_cycles = 0; stat_sweep_done !== 1'b1 && wait_cycles < SWEEP_LIMIT; wait_cycles++) begin
      @(negedge clk);
    end
    if (stat_sweep_done !== 1'b1) begin
      $error("reset sweep not done after %0d cycles", SWEEP_LIMIT);
      $display("FAIL sweep");
      $finish;
    end
    repeat (2) @(negedge clk);
    if (rec_stop !== 1'b0) begin
      $error("rec_stop is %b after the sweep", rec_stop);
      errors++;
    end

    // path 10 is in read 10, path 46 in read 15
    send(0, 10, 1'b1);
    send(1, 10, 1'b0);
    send(2, 46, 1'b0);
    @(negedge clk);
    rec_valid = '0;

    wait (lists_seen >= LISTS);
    @(negedge clk);

    // The ranking closes after read 14, so the keys of read 15 fall into the
    // next source's list, where their path is counted from that source (46 + 1).
    for (int index = 0; index < LISTS; index++) begin
      if (index == SOURCE) begin
        check_list(index, 1, 10, 128 / 8);
      end else if (index == SOURCE + 1) begin
        check_list(index, 1, 47, 0);
      end else begin
        check_list(index, 0, 0, 0);
      end
    end
    if (stat_overflow !== 1'b0) begin
      $error("stat_overflow is %b", stat_overflow);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
