module pfr_part_rank_tb;
  import pfr_pkg::*;

  localparam int ENTRIES = ENTRIES_PER_WORD;
  localparam int GROUP_BANKS = NUM_BANKS / 8;
  localparam int SPACING = WINDOW_CYCLES / 8;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic list_ready = 1'b1;
  logic cfg_rank_en = 1'b1;
  logic [3:0] cfg_passes = 4'd1;
  logic [8:0] cfg_max_fraction = 9'd256;
  logic [15:0] cfg_min_total = 16'd1;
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
    .rec_valid(8'd0),
    .rec_source(56'd0),
    .rec_path(48'd0),
    .rec_mark(8'd0),
    .rec_stop(rec_stop),
    .list_valid(list_valid),
    .list_ready(list_ready),
    .list_source(list_source),
    .list_length(list_length),
    .list_pass(list_pass),
    .list_path(list_path),
    .list_fraction(list_fraction),
    .cfg_count_en(1'b1),
    .cfg_rank_en(cfg_rank_en),
    .cfg_passes(cfg_passes),
    .cfg_max_fraction(cfg_max_fraction),
    .cfg_min_total(cfg_min_total),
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
  event preload_event;
  event readback_event;
  int errors = 0;
  int edge_count = 0;
  int sweep_edge = -1;
  int first_read [NUM_BANKS];
  int second_read [NUM_BANKS];

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (stat_sweep_done && sweep_edge < 0) begin
      sweep_edge <= edge_count;
    end
  end

  // direct access to the bank macros and their first ranker reads
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_access
    always @(posedge clk) begin
      if (rst) begin
        first_read[bank] <= -1;
        second_read[bank] <= -1;
      end else if (dut.g_bank[bank].u_bank.port_ce && !dut.g_bank[bank].u_bank.port_we) begin
        if (first_read[bank] < 0) begin
          first_read[bank] <= edge_count + 1;
          if (dut.g_bank[bank].u_bank.port_addr != 8'd0) begin
            $error("bank %0d first reads word %0d", bank, dut.g_bank[bank].u_bank.port_addr);
            errors++;
          end
        end else if (second_read[bank] < 0) begin
          second_read[bank] <= edge_count + 1;
          if (dut.g_bank[bank].u_bank.port_addr != 8'd1) begin
            $error("bank %0d reads word %0d second", bank, dut.g_bank[bank].u_bank.port_addr);
            errors++;
          end
        end
      end
    end

    if (WORD_BITS == 64) begin : g_narrow
      always @(preload_event) begin
        for (int addr = 0; addr < 256; addr++) begin
          dut.g_bank[bank].u_bank.u_sram.g_256x64.u_macro.mem[addr] = image[bank][addr];
        end
      end
      always @(readback_event) begin
        for (int addr = 0; addr < 256; addr++) begin
          image[bank][addr] = dut.g_bank[bank].u_bank.u_sram.g_256x64.u_macro.mem[addr];
        end
      end
    end else begin : g_wide
      always @(preload_event) begin
        for (int addr = 0; addr < 256; addr++) begin
          dut.g_bank[bank].u_bank.u_sram.g_256x128.u_macro.mem[addr] = image[bank][addr];
        end
      end
      always @(readback_event) begin
        for (int addr = 0; addr < 256; addr++) begin
          image[bank][addr] = dut.g_bank[bank].u_bank.u_sram.g_256x128.u_macro.mem[addr];
        end
      end
    end
  end

  // counter layout of the specification
  task automatic write_image();
    for (int source = 0; source < LOCAL_SOURCES; source++) begin
      for (int path = 0; path < NUM_PATHS; path++) begin
        automatic int bank = path % NUM_BANKS;
        automatic int word = 2 * source + path / 32;
        automatic int slot = (path / NUM_BANKS) % ENTRIES;
        image[bank][word][32*slot +: 16] = 16'(marked[source][path]);
        image[bank][word][32*slot+16 +: 16] = 16'(total[source][path]);
      end
    end
    -> preload_event;
    #1;
  endtask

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

  // counts with ties, empty paths and values at the thresholds
  task automatic draw_counts();
    for (int source = 0; source < LOCAL_SOURCES; source++) begin
      for (int path = 0; path < NUM_PATHS; path++) begin
        automatic int kind = $urandom_range(0, 9);
        automatic int scale = $urandom_range(1, 40);
        case (kind)
          0: begin marked[source][path] = 0; total[source][path] = 0; end
          1: begin total[source][path] = $urandom_range(1, 500); marked[source][path] = 0; end
          2: begin marked[source][path] = scale; total[source][path] = 2 * scale; end
          3: begin marked[source][path] = 100; total[source][path] = 256; end
          4: begin marked[source][path] = 101; total[source][path] = 256; end
          5: begin total[source][path] = 19 + $urandom_range(0, 1); marked[source][path] = $urandom_range(0, 3); end
          6: begin total[source][path] = $urandom_range(1, 9); marked[source][path] = total[source][path]; end
          7: begin total[source][path] = $urandom_range(40000, 65535); marked[source][path] = $urandom_range(0, total[source][path]); end
          8: begin total[source][path] = 1; marked[source][path] = $urandom_range(0, 1); end
          default: begin total[source][path] = $urandom_range(1, 3000); marked[source][path] = $urandom_range(0, total[source][path]); end
        endcase
      end
    end
  endtask

  // expected list by fraction, then tie order (p - source) mod 64
  task automatic expected_list(int source, int max_fraction, int min_total, output int length,
      output int paths [8], output int fractions [8]);
    int order [NUM_PATHS];
    int keys [NUM_PATHS];
    int count;
    count = 0;
    for (int path = 0; path < NUM_PATHS; path++) begin
      automatic int needed = min_total < 1 ? 1 : min_total;
      if (total[source][path] >= needed) begin
        automatic int fraction = (256 * marked[source][path]) / total[source][path];
        if (fraction <= max_fraction) begin
          automatic int key = fraction * 64 + ((path - source) % 64 + 64) % 64;
          automatic int place = count;
          while (place > 0 && keys[place-1] > key) begin
            keys[place] = keys[place-1];
            order[place] = order[place-1];
            place--;
          end
          keys[place] = key;
          order[place] = path;
          count++;
        end
      end
    end
    length = count < 8 ? count : 8;
    for (int entry = 0; entry < 8; entry++) begin
      paths[entry] = entry < length ? order[entry] : 0;
      fractions[entry] = entry < length ? keys[entry] / 64 / 8 : 0;
    end
  endtask

  int window;
  int countdown;
  bit halving;
  int last_list_edge;
  int interval_errors;
  logic held_valid;
  logic [109:0] held_list;

  // lists stay unchanged until taken
  always @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      if (held_valid && !(list_valid && {list_source, list_length, list_pass, list_path, list_fraction} == held_list)) begin
        $error("list changed or dropped before it was taken");
        errors++;
      end
      held_valid <= list_valid && !list_ready;
      held_list <= {list_source, list_length, list_pass, list_path, list_fraction};
    end
  end

  task automatic take_list(int max_fraction, int min_total, int passes, bit check_interval);
    automatic int length;
    automatic int paths [8];
    automatic int fractions [8];
    automatic int source = window % LOCAL_SOURCES;
    if (window % LOCAL_SOURCES == 0) begin
      halving = countdown == 0;
    end
    expected_list(source, max_fraction, min_total, length, paths, fractions);
    if (list_source != 7'(source) || list_pass != 3'(window / LOCAL_SOURCES) || list_length != 4'(length)) begin
      $error("window %0d: source %0d pass %0d length %0d, expected %0d %0d %0d", window, list_source,
        list_pass, list_length, source, 3'(window / LOCAL_SOURCES), length);
      errors++;
    end
    for (int entry = 0; entry < 8; entry++) begin
      if (list_path[6*entry +: 6] != 6'(paths[entry]) || list_fraction[6*entry +: 6] != 6'(fractions[entry])) begin
        $error("window %0d entry %0d: path %0d fraction %0d, expected %0d %0d", window, entry,
          list_path[6*entry +: 6], list_fraction[6*entry +: 6], paths[entry], fractions[entry]);
        errors++;
      end
    end
    if (check_interval && last_list_edge >= 0 && edge_count - last_list_edge != WINDOW_CYCLES) begin
      interval_errors++;
    end
    last_list_edge = edge_count;
    if (halving) begin
      for (int path = 0; path < NUM_PATHS; path++) begin
        marked[source][path] = marked[source][path] / 2;
        total[source][path] = total[source][path] / 2;
      end
    end
    if (window % LOCAL_SOURCES == LOCAL_SOURCES - 1) begin
      countdown = countdown == 0 ? passes : countdown - 1;
    end
    window++;
  endtask

  task automatic check_lists(int count, int max_fraction, int min_total, int passes, bit random_ready,
      bit check_interval);
    automatic int seen = 0;
    last_list_edge = -1;
    while (seen < count) begin
      @(negedge clk);
      list_ready = random_ready ? ($urandom_range(0, 99) < 40) : 1'b1;
      @(posedge clk);
      if (list_valid && list_ready) begin
        take_list(max_fraction, min_total, passes, check_interval);
        seen++;
      end
    end
  endtask

  // windows in progress finish after rank_en falls, then no list may follow
  task automatic stop_and_compare(int max_fraction, int min_total, int passes);
    automatic int quiet = 0;
    @(negedge clk);
    cfg_rank_en = 1'b0;
    list_ready = 1'b1;
    while (quiet < 4 * WINDOW_CYCLES) begin
      @(posedge clk);
      if (list_valid) begin
        take_list(max_fraction, min_total, passes, 1'b0);
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    check_image();
  endtask

  task automatic start_phase(int passes);
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    window = 0;
    countdown = passes;
    wait (stat_sweep_done);
    @(negedge clk);
    draw_counts();
    write_image();
  endtask

  initial begin
    // defaults, one pass between halving passes, top always ready
    start_phase(1);
    check_lists(2 * LOCAL_SOURCES + 20, 256, 1, 1, 1'b0, 1'b1);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      automatic int expected = sweep_edge + 1 + WINDOW_CYCLES + SPACING * (bank / GROUP_BANKS);
      if (first_read[bank] != expected || second_read[bank] != expected + 1) begin
        $error("bank %0d reads at edges %0d and %0d, expected %0d and %0d", bank, first_read[bank],
          second_read[bank], expected, expected + 1);
        errors++;
      end
    end
    if (interval_errors != 0) begin
      $error("%0d lists out of the %0d-cycle cadence", interval_errors, WINDOW_CYCLES);
      errors++;
    end
    stop_and_compare(256, 1, 1);

    // tight thresholds, every pass halves, slow top
    cfg_rank_en = 1'b1;
    cfg_max_fraction = 9'd100;
    cfg_min_total = 16'd20;
    cfg_passes = 4'd0;
    start_phase(0);
    check_lists(LOCAL_SOURCES + 40, 100, 20, 0, 1'b1, 1'b0);
    stop_and_compare(100, 20, 0);

    if (stat_overflow) begin
      $error("overflow flag without any update");
      errors++;
    end
    $display("%0d lists checked in the second phase, %0d errors", window, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
