`timescale 1ns / 1ps

module feedback_tb;

  logic clk = 1'b0;
  logic core_reset = 1'b1;

  logic [3:0] list_grant;
  logic [3:0] list_arrived;
  logic [3:0][6:0] list_source;
  logic [3:0][3:0] list_length;
  logic [3:0][2:0] list_pass;
  logic [3:0][47:0] list_path;
  logic [3:0][47:0] list_fraction;

  logic [3:0] part_list_valid = '0;
  logic [3:0] part_list_ready;
  logic [3:0][6:0] part_list_source = '0;
  logic [3:0][3:0] part_list_length = '0;
  logic [3:0][2:0] part_list_pass = '0;
  logic [3:0][47:0] part_list_path = '0;
  logic [3:0][47:0] part_list_fraction = '0;

  logic fb_valid;
  logic fb_ready = 1'b0;
  logic [127:0] fb_data;
  logic message_sent;

  always #0.5 clk = ~clk;

  for (genvar part = 0; part < 4; part++) begin : g_port
    pfr_part_port u_port (
      .clk(clk),
      .core_reset(core_reset),
      .lane_valid(8'd0),
      .lane_source(56'd0),
      .lane_path(48'd0),
      .lane_mark(8'd0),
      .stop(),
      .cfg_count_en(1'b1),
      .cfg_rank_en(1'b1),
      .cfg_passes(4'd0),
      .cfg_max_fraction(9'd256),
      .cfg_min_total(16'd1),
      .sweep_done(),
      .overflow(),
      .list_grant(list_grant[part]),
      .list_arrived(list_arrived[part]),
      .list_source(list_source[part]),
      .list_length(list_length[part]),
      .list_pass(list_pass[part]),
      .list_path(list_path[part]),
      .list_fraction(list_fraction[part]),
      .part_rst(),
      .part_rec_valid(),
      .part_rec_source(),
      .part_rec_path(),
      .part_rec_mark(),
      .part_rec_stop(1'b0),
      .part_list_valid(part_list_valid[part]),
      .part_list_ready(part_list_ready[part]),
      .part_list_source(part_list_source[part]),
      .part_list_length(part_list_length[part]),
      .part_list_pass(part_list_pass[part]),
      .part_list_path(part_list_path[part]),
      .part_list_fraction(part_list_fraction[part]),
      .part_cfg_count_en(),
      .part_cfg_rank_en(),
      .part_cfg_passes(),
      .part_cfg_max_fraction(),
      .part_cfg_min_total(),
      .part_stat_sweep_done(1'b0),
      .part_stat_overflow(1'b0)
    );
  end

  pfr_feedback u_dut (
    .clk(clk),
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

  // expected messages, one queue for each partition
  logic [127:0] expected [4][$];
  int taken = 0;
  int sent = 0;
  int most_held = 0;
  int errors = 0;
  int produce_gap = 4;
  int ready_percent = 100;
  bit producing = 1'b1;
  int gap [4] = '{0, 0, 0, 0};
  int produced [4] = '{0, 0, 0, 0};
  int most_produced = 0;
  logic [127:0] held_data;
  bit [3:0] handshake = '0;
  bit held = 1'b0;
  int pulses = 0;

  function automatic logic [127:0] message_of(int part, int sequence_number);
    logic [127:0] message = '0;
    message[8:0] = {2'(part), part_list_source[part]};
    message[12:9] = part_list_length[part];
    message[15:13] = part_list_pass[part];
    for (int entry = 0; entry < 8; entry++) begin
      if (entry < part_list_length[part]) begin
        message[16 + 6 * entry +: 6] = part_list_path[part][6 * entry +: 6];
        message[64 + 6 * entry +: 6] = part_list_fraction[part][6 * entry +: 6];
      end
    end
    message[127:112] = 16'(sequence_number);
    return message;
  endfunction

  int next_part = 0;
  int built = 0;
  logic [127:0] pending [4][$];

  // lists taken at the partition pins, numbered in the order the builder takes them
  always @(posedge clk) begin
    // one message pulse follows each handshake by one edge
    if (core_reset) begin
      pulses = 0;
    end else begin
      pulses += int'(message_sent);
      if (pulses != sent) begin
        $error("%0d message pulses for %0d messages sent", pulses, sent);
        errors++;
      end
    end
    for (int part = 0; part < 4; part++) begin
      handshake[part] = part_list_valid[part] && part_list_ready[part];
      if (handshake[part]) begin
        pending[part].push_back(message_of(part, 0));
        taken++;
      end
    end
    while (pending[next_part].size() != 0) begin
      automatic logic [127:0] message = pending[next_part].pop_front();
      message[127:112] = 16'(built);
      expected[0].push_back(message);
      built++;
      next_part = (next_part + 1) % 4;
    end
    if (taken - sent > 256) begin
      $error("%0d messages held in the top", taken - sent);
      errors++;
    end
    if (taken - sent > most_held) begin
      most_held = taken - sent;
    end

    // egress side
    if (held && !core_reset && (!fb_valid || fb_data !== held_data)) begin
      $error("message changed or dropped while fb_ready was low");
      errors++;
    end
    held = fb_valid && !fb_ready && !core_reset;
    held_data = fb_data;
    if (fb_valid && fb_ready) begin
      if (expected[0].size() == 0) begin
        $error("message without a list: %h", fb_data);
        errors++;
      end else begin
        if (fb_data !== expected[0][0]) begin
          $error("message %0d: got %h, expected %h", sent, fb_data, expected[0][0]);
          errors++;
        end
        void'(expected[0].pop_front());
      end
      sent++;
    end
  end

  // partition list outputs and egress ready
  always @(negedge clk) begin
    for (int part = 0; part < 4; part++) begin
      if (handshake[part]) begin
        handshake[part] = 1'b0;
        part_list_valid[part] = 1'b0;
        gap[part] = $urandom_range(produce_gap);
      end
      // partitions make lists in windows, so every partition ends with the same count
      if (!part_list_valid[part] && (producing || produced[part] < most_produced) && !core_reset) begin
        if (gap[part] == 0) begin
          produced[part]++;
          if (produced[part] > most_produced) begin
            most_produced = produced[part];
          end
          part_list_valid[part] = 1'b1;
          part_list_source[part] = 7'($urandom);
          part_list_length[part] = 4'($urandom_range(8));
          part_list_pass[part] = 3'($urandom);
          part_list_path[part] = {$urandom, $urandom};
          part_list_fraction[part] = {$urandom, $urandom};
        end else begin
          gap[part]--;
        end
      end
    end
    fb_ready = ($urandom_range(99) < ready_percent);
  end

  initial begin
    repeat (5) @(negedge clk);
    core_reset = 1'b0;
    if (fb_valid !== 1'b0) begin
      $error("fb_valid not low after reset");
      errors++;
    end

    // steady traffic with random backpressure
    ready_percent = 60;
    produce_gap = 20;
    repeat (5000) @(negedge clk);

    // egress stopped: the queue fills to 256 and takes no more lists
    ready_percent = 0;
    produce_gap = 2;
    repeat (3000) @(negedge clk);
    if (taken - sent != 256) begin
      $error("full queue holds %0d messages, expected 256", taken - sent);
      errors++;
    end
    if (part_list_valid !== 4'b1111) begin
      $error("partitions not held with a list each while the queue is full");
      errors++;
    end

    // drain at full rate, then empty
    ready_percent = 100;
    producing = 1'b0;
    repeat (1500) @(negedge clk);
    if (fb_valid !== 1'b0 || expected[0].size() != 0 || taken != sent) begin
      $error("queue not empty after the drain: %0d taken, %0d sent", taken, sent);
      errors++;
    end
    if (pulses != sent) begin
      $error("%0d message pulses, expected %0d", pulses, sent);
      errors++;
    end

    // restart with light egress
    producing = 1'b1;
    ready_percent = 30;
    produce_gap = 30;
    repeat (4000) @(negedge clk);
    producing = 1'b0;
    ready_percent = 100;
    repeat (1000) @(negedge clk);
    if (taken != sent) begin
      $error("%0d lists taken but %0d messages sent", taken, sent);
      errors++;
    end

    // core reset clears the queue, the sequence and the count
    producing = 1'b1;
    ready_percent = 0;
    repeat (200) @(negedge clk);
    core_reset = 1'b1;
    producing = 1'b0;
    repeat (4) @(negedge clk);
    for (int part = 0; part < 4; part++) begin
      pending[part].delete();
    end
    expected[0].delete();
    part_list_valid = '0;
    produced = '{0, 0, 0, 0};
    most_produced = 0;
    next_part = 0;
    built = 0;
    taken = 0;
    sent = 0;
    core_reset = 1'b0;
    repeat (3) @(negedge clk);
    if (fb_valid !== 1'b0 || message_sent !== 1'b0) begin
      $error("queue or count not cleared by the core reset");
      errors++;
    end
    producing = 1'b1;
    ready_percent = 70;
    repeat (2000) @(negedge clk);
    producing = 1'b0;
    ready_percent = 100;
    repeat (500) @(negedge clk);
    if (taken != sent || sent < 100) begin
      $error("after reset: %0d lists taken, %0d messages sent", taken, sent);
      errors++;
    end

    $display("feedback: %0d messages after the last reset, at most %0d held, %0d errors", sent, most_held, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
