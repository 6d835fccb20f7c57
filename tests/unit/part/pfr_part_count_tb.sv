module pfr_part_count_tb;
  import pfr_pkg::*;

  localparam int ENTRIES = ENTRIES_PER_WORD;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [7:0] rec_valid = '0;
  logic [55:0] rec_source = '0;
  logic [47:0] rec_path = '0;
  logic [7:0] rec_mark = '0;
  logic cfg_count_en = 1'b1;
  logic cfg_rank_en = 1'b0;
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
    .cfg_count_en(cfg_count_en),
    .cfg_rank_en(cfg_rank_en),
    .cfg_passes(4'd15),
    .cfg_max_fraction(9'd256),
    .cfg_min_total(16'd1),
    .stat_sweep_done(stat_sweep_done),
    .stat_overflow(stat_overflow),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always #5 clk = !clk;

  int marked [LOCAL_SOURCES][NUM_PATHS];
  int total [LOCAL_SOURCES][NUM_PATHS];
  logic [WORD_BITS-1:0] image [NUM_BANKS][256];
  event readback_event;
  int errors = 0;
  int edge_count = 0;
  int stop_cycles = 0;
  int allowance = 3;
  logic stop_seen = 1'b0;
  int records_sent = 0;
  int first_read_edge [NUM_BANKS];
  int first_write_edge [NUM_BANKS];

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (rec_stop) begin
      stop_cycles <= stop_cycles + 1;
    end
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_access
    always @(posedge clk) begin
      if (!stat_sweep_done) begin
        first_read_edge[bank] <= -1;
        first_write_edge[bank] <= -1;
      end else if (dut.g_bank[bank].u_bank.port_ce) begin
        if (!dut.g_bank[bank].u_bank.port_we && first_read_edge[bank] < 0) begin
          first_read_edge[bank] <= edge_count + 1;
        end
        if (dut.g_bank[bank].u_bank.port_we && first_write_edge[bank] < 0) begin
          first_write_edge[bank] <= edge_count + 1;
        end
      end
    end

    if (WORD_BITS == 64) begin : g_narrow
      always @(readback_event) begin
        for (int addr = 0; addr < 256; addr++) begin
          image[bank][addr] = dut.g_bank[bank].u_bank.u_sram.g_256x64.u_macro.mem[addr];
        end
      end
    end else begin : g_wide
      always @(readback_event) begin
        for (int addr = 0; addr < 256; addr++) begin
          image[bank][addr] = dut.g_bank[bank].u_bank.u_sram.g_256x128.u_macro.mem[addr];
        end
      end
    end
  end

  task automatic check_image();
    -> readback_event;
    #1;
    for (int source = 0; source < LOCAL_SOURCES; source++) begin
      for (int path = 0; path < NUM_PATHS; path++) begin
        automatic int bank = path % NUM_BANKS;
        automatic int word = 2 * source + path / 32;
        automatic int slot = (path / NUM_BANKS) % ENTRIES;
        if (image[bank][word][32*slot +: 16] !== 16'(marked[source][path])
            || image[bank][word][32*slot+16 +: 16] !== 16'(total[source][path])) begin
          $error("source %0d path %0d holds %0d/%0d, model %0d/%0d", source, path,
            image[bank][word][32*slot +: 16], image[bank][word][32*slot+16 +: 16],
            marked[source][path], total[source][path]);
          errors++;
        end
      end
    end
  endtask

  // the top sends in at most 3 more cycles after it sees rec_stop at an edge, and the beat it launched at that edge is already on its way
  task automatic send_beats(int cycles, int pattern, int density);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      rec_valid = '0;
      if (allowance > 0) begin
        for (int lane = 0; lane < 8; lane++) begin
          if ($urandom_range(0, 99) < density) begin
            automatic int source;
            automatic int path;
            automatic int mark = $urandom_range(0, 1);
            case (pattern)
              0: begin source = $urandom_range(0, 127); path = $urandom_range(0, 63); end
              1: begin source = $urandom_range(0, 3); path = $urandom_range(0, 7); end
              default: begin source = $urandom_range(0, 127); path = 16 * $urandom_range(0, 3); end
            endcase
            rec_valid[lane] = 1'b1;
            rec_source[7*lane +: 7] = 7'(source);
            rec_path[6*lane +: 6] = 6'(path);
            rec_mark[lane] = 1'(mark);
            records_sent++;
            if (cfg_count_en) begin
              total[source][path] += 1;
              marked[source][path] += mark;
            end
          end
        end
        if (rec_valid != 0 && stop_seen) begin
          allowance--;
        end
      end
      @(posedge clk);
      stop_seen = rec_stop;
      if (!stop_seen) begin
        allowance = 3;
      end
    end
    @(negedge clk);
    rec_valid = '0;
  endtask

  initial begin
    foreach (total[source, path]) begin
      total[source][path] = 0;
      marked[source][path] = 0;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    wait (stat_sweep_done);
    repeat (40) @(negedge clk);

    // one record on an idle partition: read 4 edges and write 6 edges after the port sampled it
    begin
      automatic int sample_edge;
      rec_valid = 8'b0000_0100;
      rec_source[14 +: 7] = 7'd77;
      rec_path[12 +: 6] = 6'd3;
      rec_mark[2] = 1'b1;
      total[77][3] += 1;
      marked[77][3] += 1;
      records_sent++;
      sample_edge = edge_count + 1;
      @(negedge clk);
      rec_valid = '0;
      repeat (10) @(negedge clk);
      if (first_read_edge[3 % NUM_BANKS] - sample_edge != 4 || first_write_edge[3 % NUM_BANKS] - sample_edge != 6) begin
        $error("idle record sampled at edge %0d read at %0d and written at %0d", sample_edge,
          first_read_edge[3 % NUM_BANKS], first_write_edge[3 % NUM_BANKS]);
        errors++;
      end
    end

    // spread, concentrated and single-bank traffic with ranking
    cfg_rank_en = 1'b1;
    send_beats(3000, 0, 90);
    send_beats(2000, 1, 80);
    send_beats(2000, 2, 100);

    // a full buffer of single-bank beats takes several hundred cycles to drain
    repeat (1000) @(negedge clk);

    // records accepted but not counted
    cfg_count_en = 1'b0;
    repeat (4) @(negedge clk);
    send_beats(500, 0, 50);
    repeat (200) @(negedge clk);
    cfg_count_en = 1'b1;
    repeat (4) @(negedge clk);
    send_beats(1000, 2, 60);
    repeat (1000) @(negedge clk);

    cfg_rank_en = 1'b0;
    repeat (4 * WINDOW_CYCLES + 60) @(negedge clk);
    check_image();
    if (stop_cycles == 0) begin
      $error("rec_stop never rose, so the buffer was not tested full");
      errors++;
    end
    if (stat_overflow) begin
      $error("overflow flag without an overflow");
      errors++;
    end
    $display("%0d records sent, rec_stop high in %0d cycles, %0d errors", records_sent, stop_cycles, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
