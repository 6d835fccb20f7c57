module pfr_part_counter_bank_tb;
  import pfr_pkg::*;

  localparam int ENTRIES = ENTRIES_PER_WORD;
  localparam int UPDATE_BITS = 8 + 8 * ENTRIES;
  localparam int TRAFFIC_CYCLES = 6000;
  localparam int RANK_PERIOD = 16;
  localparam int RANK_FIRST = 400;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [NUM_LANES-1:0] write_valid = '0;
  logic [NUM_LANES-1:0][2:0] write_offset = '0;
  logic [3:0] write_count = '0;
  logic [NUM_LANES-1:0][UPDATE_BITS-1:0] write_update = '0;
  logic [3:0] queue_free;
  logic rank_hold = 1'b0;
  logic rank_read = 1'b0;
  logic rank_word = 1'b0;
  logic [6:0] rank_source = '0;
  logic rank_halve = 1'b0;
  logic sweep_write = 1'b0;
  logic [7:0] sweep_addr = '0;
  logic [WORD_BITS-1:0] read_data;
  logic overflow;

  pfr_part_counter_bank dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .write_valid(write_valid),
    .write_offset(write_offset),
    .write_count(write_count),
    .write_commit(1'b1),
    .write_pending(write_count != 0),
    .write_update(write_update),
    .queue_free(queue_free),
    .rank_hold(rank_hold),
    .rank_read(rank_read),
    .rank_word(rank_word),
    .rank_source(rank_source),
    .rank_halve(rank_halve),
    .sweep_write(sweep_write),
    .sweep_addr(sweep_addr),
    .read_data(read_data),
    .overflow(overflow)
  );

  always #5 clk = !clk;

  // macro contents, for either word width
  logic [WORD_BITS-1:0] image [256];
  event preload_event;
  event readback_event;

  if (WORD_BITS == 64) begin : g_narrow
    always @(preload_event) begin
      for (int addr = 0; addr < 256; addr++) begin
        dut.u_sram.g_256x64.u_macro.mem[addr] = image[addr];
      end
    end
    always @(readback_event) begin
      for (int addr = 0; addr < 256; addr++) begin
        image[addr] = dut.u_sram.g_256x64.u_macro.mem[addr];
      end
    end
  end else begin : g_wide
    always @(preload_event) begin
      for (int addr = 0; addr < 256; addr++) begin
        dut.u_sram.g_256x128.u_macro.mem[addr] = image[addr];
      end
    end
    always @(readback_event) begin
      for (int addr = 0; addr < 256; addr++) begin
        image[addr] = dut.u_sram.g_256x128.u_macro.mem[addr];
      end
    end
  end

  task automatic read_macro();
    -> readback_event;
    #1;
  endtask

  task automatic write_macro();
    -> preload_event;
    #1;
  endtask

  // model of the words, applied in the order of the reads
  logic [WORD_BITS-1:0] model [256];
  logic [UPDATE_BITS-1:0] pending [$];
  int edge_count = 0;
  int errors = 0;
  int rank_edge [$];
  logic [7:0] rank_addr_at [int];
  logic rank_halve_at [int];
  logic [WORD_BITS-1:0] expect_write_data [int];
  logic [7:0] expect_write_addr [int];
  logic expect_overflow [int];
  logic [WORD_BITS-1:0] expect_read_data [int];
  int last_read_edge [256];
  int distance_one = 0;
  int distance_three = 0;
  int overflow_seen = 0;
  int halving_reads = 0;
  int update_reads = 0;
  int idle_latency_checked = 0;
  int idle_enqueue_edge = -1;

  function automatic logic [WORD_BITS-1:0] apply_update(logic [WORD_BITS-1:0] word, logic [UPDATE_BITS-1:0] update,
      output logic overflowed);
    logic [WORD_BITS-1:0] result;
    overflowed = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      int marked;
      int total;
      marked = 32'(word[32*entry +: 16]) + 32'(update[8*entry +: 4]);
      total = 32'(word[32*entry+16 +: 16]) + 32'(update[8*entry+4 +: 4]);
      if (total > 65535) begin
        marked = marked / 2;
        total = total / 2;
        overflowed = 1'b1;
      end
      result[32*entry +: 16] = 16'(marked);
      result[32*entry+16 +: 16] = 16'(total);
    end
    return result;
  endfunction

  function automatic logic [WORD_BITS-1:0] halve_word(logic [WORD_BITS-1:0] word);
    logic [WORD_BITS-1:0] result;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      result[32*entry +: 16] = word[32*entry +: 16] >> 1;
      result[32*entry+16 +: 16] = word[32*entry+16 +: 16] >> 1;
    end
    return result;
  endfunction

  // macro port monitor: the port register holds the command executed at this edge
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (!rst) begin
      if (expect_read_data.exists(edge_count + 1)) begin
        if (read_data !== expect_read_data[edge_count + 1]) begin
          $error("ranker read data %h, expected %h at edge %0d", read_data, expect_read_data[edge_count + 1], edge_count + 1);
          errors++;
        end
        expect_read_data.delete(edge_count + 1);
      end
      if (expect_write_addr.exists(edge_count + 1)) begin
        if (!(dut.port_ce && dut.port_we && dut.port_addr == expect_write_addr[edge_count + 1]
            && dut.port_wdata == expect_write_data[edge_count + 1])) begin
          $error("write at edge %0d: ce %b we %b addr %0d data %h, expected addr %0d data %h", edge_count + 1,
            dut.port_ce, dut.port_we, dut.port_addr, dut.port_wdata,
            expect_write_addr[edge_count + 1], expect_write_data[edge_count + 1]);
          errors++;
        end
        if (overflow !== expect_overflow[edge_count + 1]) begin
          $error("overflow flag %b, expected %b at edge %0d", overflow, expect_overflow[edge_count + 1], edge_count + 1);
          errors++;
        end
        if (overflow) begin
          overflow_seen++;
        end
        expect_write_addr.delete(edge_count + 1);
      end else if (dut.port_ce && dut.port_we && !sweep_active_at(edge_count + 1)) begin
        $error("unexpected write at edge %0d", edge_count + 1);
        errors++;
      end else if (overflow) begin
        $error("overflow flag without a write at edge %0d", edge_count + 1);
        errors++;
      end
      if (dut.port_ce && !dut.port_we) begin
        automatic int read_edge = edge_count + 1;
        automatic logic [7:0] addr = dut.port_addr;
        automatic logic [WORD_BITS-1:0] old_word = model[addr];
        automatic logic overflowed = 1'b0;
        if (rank_addr_at.exists(read_edge)) begin
          if (addr != rank_addr_at[read_edge]) begin
            $error("ranker read of word %0d at edge %0d, expected %0d", addr, read_edge, rank_addr_at[read_edge]);
            errors++;
          end
          expect_read_data[read_edge + 1] = old_word;
          model[addr] = rank_halve_at[read_edge] ? halve_word(old_word) : old_word;
          if (rank_halve_at[read_edge]) begin
            halving_reads++;
          end
        end else begin
          foreach (rank_edge[index]) begin
            if (read_edge >= rank_edge[index] - 2 && read_edge <= rank_edge[index] + 3) begin
              $error("update read at edge %0d next to the ranker pair at %0d", read_edge, rank_edge[index]);
              errors++;
            end
          end
          if (pending.size() == 0) begin
            $error("update read at edge %0d with nothing queued", read_edge);
            errors++;
          end else begin
            automatic logic [UPDATE_BITS-1:0] update = pending.pop_front();
            if (addr != update[UPDATE_BITS-1 -: 8]) begin
              $error("update read of word %0d at edge %0d, queue order gives %0d", addr, read_edge, update[UPDATE_BITS-1 -: 8]);
              errors++;
            end
            model[addr] = apply_update(old_word, update, overflowed);
            update_reads++;
            if (read_edge - last_read_edge[addr] == 1) begin
              distance_one++;
            end
            if (read_edge - last_read_edge[addr] == 3) begin
              distance_three++;
            end
            if (idle_enqueue_edge >= 0) begin
              if (read_edge != idle_enqueue_edge + 2) begin
                $error("uncontended update enqueued at edge %0d read at edge %0d", idle_enqueue_edge, read_edge);
                errors++;
              end
              idle_latency_checked++;
              idle_enqueue_edge = -1;
            end
          end
        end
        last_read_edge[addr] = read_edge;
        expect_write_addr[read_edge + 2] = addr;
        expect_write_data[read_edge + 2] = model[addr];
        expect_overflow[read_edge + 2] = overflowed;
      end
    end
  end

  bit sweep_edges [int];
  function automatic logic sweep_active_at(int at_edge);
    return sweep_edges.exists(at_edge);
  endfunction

  task automatic enqueue(int count, logic [7:0] words [8]);
    write_valid = '0;
    write_count = 4'(count);
    for (int slot = 0; slot < count; slot++) begin
      logic [UPDATE_BITS-1:0] update;
      update = '0;
      update[UPDATE_BITS-1 -: 8] = words[slot];
      for (int entry = 0; entry < ENTRIES; entry++) begin
        int total;
        total = $urandom_range(0, 8);
        update[8*entry+4 +: 4] = 4'(total);
        update[8*entry +: 4] = 4'($urandom_range(0, total));
      end
      if (update[11:8] == 0 && update[3:0] == 0) begin
        update[11:8] = 4'd1;
      end
      write_valid[slot] = 1'b1;
      write_offset[slot] = 3'(count - 1 - slot);
      write_update[slot] = update;
    end
  endtask

  // queue order follows the offsets, which the bench gives in reverse slot order
  always @(posedge clk) begin
    if (!rst && write_count != 0) begin
      for (int place = 0; place < write_count; place++) begin
        for (int slot = 0; slot < NUM_LANES; slot++) begin
          if (write_valid[slot] && 32'(write_offset[slot]) == place) begin
            pending.push_back(write_update[slot]);
          end
        end
      end
    end
  end

  int cycle;
  int next_rank;
  logic [7:0] words [8];

  initial begin
    foreach (last_read_edge[addr]) begin
      last_read_edge[addr] = -100;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // sweep
    for (int addr = 0; addr < 256; addr++) begin
      sweep_write = 1'b1;
      sweep_addr = 8'(addr);
      sweep_edges[edge_count + 2] = 1'b1;
      @(negedge clk);
    end
    sweep_write = 1'b0;
    repeat (4) @(negedge clk);
    read_macro();
    for (int addr = 0; addr < 256; addr++) begin
      if (image[addr] !== '0) begin
        $error("word %0d not cleared by the sweep", addr);
        errors++;
      end
      model[addr] = '0;
    end

    // words 4 and 5 start next to the overflow limit
    for (int addr = 4; addr < 6; addr++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        model[addr][32*entry +: 16] = 16'(65500 - 37 * entry);
        model[addr][32*entry+16 +: 16] = 16'(65530 - 11 * entry);
      end
      image[addr] = model[addr];
    end
    write_macro();

    // single update on an idle bank
    words[0] = 8'd9;
    idle_enqueue_edge = edge_count + 1;
    enqueue(1, words);
    @(negedge clk);
    write_valid = '0;
    write_count = '0;
    repeat (6) @(negedge clk);

    // random traffic with ranker pairs every RANK_PERIOD cycles
    next_rank = edge_count + 1 + RANK_FIRST;
    for (cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
      automatic int now = edge_count + 1;
      automatic int count = 0;
      write_valid = '0;
      write_count = '0;
      if (now == next_rank - 4 && cycle < TRAFFIC_CYCLES - 2 * RANK_PERIOD) begin
        rank_edge.push_back(next_rank);
        rank_addr_at[next_rank] = {7'($urandom_range(0, 2)), 1'b0};
        rank_addr_at[next_rank + 1] = rank_addr_at[next_rank] | 8'd1;
        rank_halve_at[next_rank] = 1'($urandom_range(0, 1));
        rank_halve_at[next_rank + 1] = rank_halve_at[next_rank];
      end
      rank_hold = rank_addr_at.exists(next_rank) && (now == next_rank - 3 || now == next_rank - 2);
      rank_read = rank_addr_at.exists(next_rank) && (now == next_rank - 1 || now == next_rank);
      rank_word = rank_addr_at.exists(next_rank) && now == next_rank;
      rank_source = rank_addr_at.exists(next_rank) ? rank_addr_at[next_rank][7:1] : '0;
      rank_halve = rank_halve_at.exists(next_rank) ? rank_halve_at[next_rank] : 1'b0;
      if (now == next_rank) begin
        next_rank = next_rank + RANK_PERIOD;
      end
      if ($urandom_range(0, 99) < (cycle % 1000 < 500 ? 70 : 25)) begin
        count = $urandom_range(1, 3);
        if (count > 32'(queue_free)) begin
          count = 32'(queue_free);
        end
        for (int slot = 0; slot < count; slot++) begin
          words[slot] = $urandom_range(0, 99) < 85 ? 8'($urandom_range(0, 5)) : 8'($urandom_range(0, 255));
        end
        enqueue(count, words);
      end
      @(negedge clk);
    end
    write_valid = '0;
    write_count = '0;
    rank_hold = 1'b0;
    rank_read = 1'b0;
    rank_word = 1'b0;
    repeat (40) @(negedge clk);

    // final contents against the model
    if (pending.size() != 0) begin
      $error("%0d updates never read", pending.size());
      errors++;
    end
    read_macro();
    for (int addr = 0; addr < 256; addr++) begin
      if (image[addr] !== model[addr]) begin
        $error("word %0d holds %h, model %h", addr, image[addr], model[addr]);
        errors++;
      end
    end
    if (expect_write_addr.size() != 0) begin
      $error("%0d expected writes missing", expect_write_addr.size());
      errors++;
    end

    // every case must have been reached
    if (distance_one == 0 || distance_three == 0 || overflow_seen == 0 || halving_reads == 0
        || idle_latency_checked != 1) begin
      $error("cases not reached: distance 1 %0d, distance 3 %0d, overflow %0d, halving reads %0d, idle latency %0d",
        distance_one, distance_three, overflow_seen, halving_reads, idle_latency_checked);
      errors++;
    end
    $display("updates %0d, distance 1 %0d, distance 3 %0d, overflow halvings %0d, ranker halving reads %0d",
      update_reads, distance_one, distance_three, overflow_seen, halving_reads);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
