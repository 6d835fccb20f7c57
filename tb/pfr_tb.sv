module pfr_tb;

  import pfr_pkg::NUM_BANKS;
  import pfr_model_pkg::*;

  localparam int LANES = 8;
  localparam int LANE_CREDITS = 8;
  localparam int SWEEP_CYCLES = 256;
  localparam int RESPONSE_CYCLES = 6;
  localparam int GUARD_BEFORE = 40;
  localparam int GUARD_AFTER = 8;
  localparam int RESET_ACTS = 8;
  localparam int AXI_TIMEOUT = 64;
  localparam int PRINTED_ERRORS = 40;
  localparam int PASS_CYCLES = PASS_WINDOWS * WINDOW_CYCLES;
  localparam int HOT_SOURCES = 2;
  localparam int FLOOD_PERCENT = 50;
  localparam int FLOOD_LEAVES = 32;
  localparam int FLOOD_CYCLES = 320;
  localparam int FLOOD_STEP = 20;
  localparam int FLOOD_SPACING = 48;
  localparam int GROUPS = 5;
  localparam int LONGEST_CHAIN = 1278;
  localparam int FILL_FRAMES = 1300;
  localparam int TAIL_FRAMES = 4;
  localparam real SLOT_LEAD_NS = 0.5;
  localparam real SHORT_LEAD_NS = 0.05;
  localparam real SHORT_PULSE_NS = 0.1;
  localparam int REFILL_UPDATES = pfr_pkg::BANK_QUEUE_DEPTH + pfr_pkg::BACK_QUEUE_DEPTH;
  localparam int PRESS_SOURCES = 16;
  localparam int PROBE_BANK = 10;
  localparam int RATE_CYCLES = (NUM_BANKS == 16) ? 16384 : 20480;
  localparam int BOUNDARY_CYCLES = 32;

  localparam bit [7:0] ADDRESS_CTRL = 8'h00;
  localparam bit [7:0] ADDRESS_WINDOW = 8'h04;
  localparam bit [7:0] ADDRESS_THRESH = 8'h08;
  localparam bit [7:0] ADDRESS_STATUS = 8'h0C;
  localparam bit [7:0] ADDRESS_MSG_COUNT = 8'h10;

  localparam int CORE_RESET = 0;
  localparam int CORE_SWEEP = 1;
  localparam int CORE_READY = 2;
  localparam int CORE_RUNNING = 3;

  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_UNIFORM = 1;
  localparam int TRAFFIC_PROFILE = 2;
  localparam int TRAFFIC_SPARSE = 3;
  localparam int TRAFFIC_HOT = 4;
  localparam int TRAFFIC_QUEUE_FULL = 5;
  localparam int TRAFFIC_FRACTIONS = 6;
  localparam int TRAFFIC_REFILL = 7;
  localparam int TRAFFIC_GREEDY = 8;

  localparam int LIST_OFF = 0;
  localparam int LIST_RANDOM = 1;
  localparam int LIST_EVERY = 2;
  localparam int LIST_BURSTS = 3;
  localparam int LIST_FILL = 4;
  localparam int LIST_CHASE = 5;

  localparam int LOOKUP_OFF = 0;
  localparam int LOOKUP_RANDOM = 1;
  localparam int LOOKUP_ALL = 2;
  localparam int LOOKUP_RECENT = 3;

  // dut ports
  logic clk = 1'b0;
  logic rst_n;
  logic [7:0] rec_valid;
  logic [511:0] rec_data;
  logic [7:0] rec_credit;
  logic rl_valid;
  logic [63:0] rl_data;
  logic fb_valid;
  logic fb_ready;
  logic [127:0] fb_data;
  logic steer_req_valid;
  logic steer_req_ready;
  logic [8:0] steer_req_leaf;
  logic [15:0] steer_req_entropy;
  logic [7:0] steer_req_tag;
  logic steer_rsp_valid;
  logic [5:0] steer_rsp_path;
  logic steer_rsp_hit;
  logic [7:0] steer_rsp_tag;
  logic axi_aclk;
  logic axi_aresetn;
  logic axi_awvalid;
  logic axi_awready;
  logic [7:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [7:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic scan_clk = 1'b0;
  logic test_mode;
  logic scan_en;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  pfr_top dut (.*);

  typedef struct {
    int tag;
    bit [5:0] path;
    bit hit;
    longint taken;
    int leaf;
  } response_t;

  typedef struct {
    longint cycle;
    int lane;
    int leaf;
    int path;
    bit mark;
  } directed_t;

  // run control
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.741;
  int high_ps = 370;
  int low_ps = 371;
  bit clock_running = 0;
  bit engine_enabled = 1;
  longint edge_count = 0;
  longint cycle_number = 0;
  longint cycle_limit = 40000;
  int errors = 0;
  event cycle_done;

  pfr_random random;
  pfr_random axi_random;
  pfr_counter_model counters;
  pfr_list_model lists;
  pfr_register_model registers;
  pfr_config_history history;
  pfr_schedule schedule;

  // core epoch
  int core_phase = CORE_RESET;
  longint reset_asserted = 0;
  longint reset_released = 0;
  longint ready_cycle = -1;
  longint first_credit = -1;
  longint first_take = -1;
  bit store_enabled = 0;
  bit sweep_output_failed = 0;

  // record sender
  int traffic_mode = TRAFFIC_OFF;
  int credits [LANES];
  bit guarded_local [LOCAL_SOURCES];
  bit excluded_leaf [LEAVES];
  bit ranking_paused = 0;
  longint records_accepted = 0;
  longint starved_lane_cycles = 0;
  longint span_start = -1;
  longint span_end = -1;
  longint span_records = 0;
  longint span_short = 0;
  int hot_leaves [HOT_SOURCES] = '{-1, -1};
  int hot_paths [HOT_SOURCES] = '{40, 5};
  longint hot_records [HOT_SOURCES] = '{0, 0};
  int queue_leaves [$];
  longint flood_start = 0;
  directed_t directed [$];
  directed_t refill_plan [$];
  bit press_lanes = 0;
  longint pressed_records = 0;

  // feedback
  int fb_mode = 1;
  bit fb_previous_valid = 0;
  bit fb_previous_ready = 0;
  logic [127:0] fb_previous_data = '0;
  int next_window = 0;
  int next_partition = 0;
  longint window_min = 0;
  longint window_max = 0;
  bit rank_stopped = 0;
  int stop_after_window = -1;
  longint message_edges [$];
  longint partition_first [PARTITIONS];
  longint partition_last [PARTITIONS];
  int partition_messages [PARTITIONS];
  longint latency_min = -1;
  longint latency_max = -1;
  bit hot_check_armed = 0;
  int hot_lists_checked = 0;
  int inexact_lists = 0;
  int exact_lists = 0;
  int listed_paths = 0;

  // received lists and steering
  int list_mode = LIST_OFF;
  int list_percent = 0;
  int list_parity = -1;
  int list_sequence = 0;
  int burst_left = 0;
  int gap_left = 0;
  longint list_edges [2][$];
  int recent_leaves [$];
  longint list_seen [LEAVES];
  longint later_list_lookups = 0;
  int lookup_mode = LOOKUP_OFF;
  int lookup_percent = 0;
  int lookup_parity = -1;
  int lookup_next = 0;
  bit request_active = 0;
  int last_taken_leaf = 0;
  int request_leaf = 0;
  bit [15:0] request_entropy = '0;
  int next_tag = 0;
  response_t responses [$];
  longint lookups_taken = 0;
  longint responses_checked = 0;
  longint waits_seen = 0;
  longint longest_wait = 0;
  longint ready_low_cycles = 0;
  longint last_response = 0;

  // register file
  bit write_busy = 0;
  bit read_busy = 0;
  bit axi_monitor_on = 0;
  bit axi_clock_check = 0;
  bit power_hold = 0;
  longint power_hold_from = 0;
  bit background_done = 0;
  int axi_edges_since_rise = 0;
  bit axi_reset_check = 0;
  longint axi_reset_from = 0;
  int axi_edges_after_release = 2;
  bit axi_reset_failed = 0;
  bit sampled_awvalid = 0;
  bit sampled_wvalid = 0;
  bit sampled_arvalid = 0;
  int overflow_expected = 0;
  bit overflow_free = 0;

  // scan
  bit scan_observe = 0;
  int scan_pulses = 0;
  int group_four_pulses = 0;
  bit sampled_enable = 0;

  // shift fill
  bit shift_slot = 0;
  bit fill_observe = 0;
  real frame_start_ns = 0.0;
  int fill_frames = 0;
  int group_four_seen = 0;
  logic [39:0] previous_scan_out = '0;

  function automatic void fail(string text);
    errors++;
    if (errors <= PRINTED_ERRORS)
      $display("BENCH FAIL cycle %0d: %s", cycle_number, text);
  endfunction

  function automatic string describe_message(logic [127:0] data);
    string text;
    text = $sformatf("leaf %0d length %0d pass %0d sequence %0d paths", data[8:0], data[12:9], data[15:13], data[127:112]);
    for (int entry = 0; entry < LIST_ENTRIES; entry++)
      text = {text, $sformatf(" %0d", data[16 + 6 * entry +: 6])};
    text = {text, " fractions"};
    for (int entry = 0; entry < LIST_ENTRIES; entry++)
      text = {text, $sformatf(" %0d", data[64 + 6 * entry +: 6])};
    return text;
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    forever begin
      if (!clock_running)
        wait (clock_running);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
      #(low_ps * 1ps);
    end
  end

  always @(posedge clk)
    edge_count = edge_count + 1;

  always @(negedge clk) begin
    if (engine_enabled)
      cycle_step();
  end

  // the forwarded clock must rise on alternate core edges and never outside a core high phase
  bit axi_previous_high = 0;
  int axi_clock_cycles = 0;

  always @(posedge clk) begin
    #(20ps);
    if (power_hold && cycle_number >= power_hold_from + 8 && axi_aclk !== 1'b0)
      fail("axi_aclk runs while both resets are low at power-up");
    if (axi_clock_check) begin
      if (axi_aclk !== 1'b0 && axi_aclk !== 1'b1)
        fail("axi_aclk unknown");
      else if (axi_clock_cycles > 0 && axi_aclk == axi_previous_high)
        fail($sformatf("axi_aclk is not the core clock divided by two (high %0b twice)", axi_aclk));
      axi_previous_high = axi_aclk;
      axi_clock_cycles++;
    end else begin
      axi_clock_cycles = 0;
    end
  end

  always @(negedge clk) begin
    #(20ps);
    if (axi_clock_check && axi_aclk !== 1'b0)
      fail("axi_aclk high while clk is low");
  end

  // cycle engine
  task automatic cycle_step();
    longint now;
    now = edge_count + 1;
    cycle_number = now;
    if (now > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      report_and_finish();
    end
    monitor_sweep(now);
    check_core_outputs(now);
    check_axi_reset(now);
    drive_feedback(now);
    monitor_feedback(now);
    drive_lists(now);
    monitor_responses(now);
    drive_requests(now);
    drive_records(now);
    monitor_credits(now);
    -> cycle_done;
  endtask

  // outputs are judged from RESET_ACTS cycles after rst_n falls, also where a shorter reset has ended by then
  task automatic check_core_outputs(longint now);
    bit acted;
    acted = core_phase >= CORE_READY || now >= reset_asserted + RESET_ACTS;
    if (!acted)
      return;
    if ($isunknown({rec_credit, fb_valid, steer_req_ready, steer_rsp_valid}))
      fail($sformatf("control output unknown: rec_credit %b fb_valid %b steer_req_ready %b steer_rsp_valid %b",
                     rec_credit, fb_valid, steer_req_ready, steer_rsp_valid));
    if ((core_phase == CORE_RESET || core_phase == CORE_SWEEP) && !sweep_output_failed) begin
      if (rec_credit !== 8'h00 || fb_valid !== 1'b0 || steer_req_ready !== 1'b0 || steer_rsp_valid !== 1'b0) begin
        fail($sformatf("output active %0d cycles after rst_n fell: rec_credit %h fb_valid %b steer_req_ready %b steer_rsp_valid %b",
                       now - reset_asserted, rec_credit, fb_valid, steer_req_ready, steer_rsp_valid));
        sweep_output_failed = 1;
      end
    end
    if (core_phase == CORE_SWEEP && now == reset_released + SWEEP_CYCLES + 32)
      fail("steer_req_ready did not rise within 32 cycles of the end of the 256-cycle sweep");
    if (core_phase == CORE_READY && fb_valid !== 1'b0)
      fail("fb_valid before the first credit");
  endtask

  task automatic monitor_sweep(longint now);
    if (core_phase == CORE_SWEEP && steer_req_ready === 1'b1 && now >= reset_asserted + RESET_ACTS) begin
      ready_cycle = now;
      core_phase = CORE_READY;
      store_enabled = 1;
      if (now - reset_released < SWEEP_CYCLES)
        fail($sformatf("steer_req_ready rose %0d cycles after rst_n, before a 256-cycle sweep", now - reset_released));
    end
    if (core_phase == CORE_READY && rec_credit !== 8'h00) begin
      if (rec_credit !== 8'hFF)
        fail($sformatf("first credits not on every lane together: %b", rec_credit));
      if (now - ready_cycle > 32)
        fail($sformatf("first credit %0d cycles after steer_req_ready rose", now - ready_cycle));
      first_credit = now;
      core_phase = CORE_RUNNING;
      schedule.begin_epoch(now);
      counters.halving_counter = history.at(now).passes;
      next_window = 0;
      next_partition = 0;
    end else if (core_phase == CORE_RUNNING && now < first_credit + LANE_CREDITS) begin
      if (rec_credit !== 8'hFF)
        fail($sformatf("initial credits not returned in 8 consecutive cycles (cycle C0+%0d: %b)", now - first_credit, rec_credit));
    end
  endtask

  // feedback messages
  task automatic drive_feedback(longint now);
    case (fb_mode)
      0: fb_ready = 1'b0;
      1: fb_ready = 1'b1;
      default: fb_ready = random.chance(60);
    endcase
  endtask

  task automatic monitor_feedback(longint now);
    if (core_phase != CORE_RUNNING) begin
      fb_previous_valid = 0;
      fb_previous_ready = 0;
      return;
    end
    if (fb_valid === 1'b1) begin
      if (fb_previous_valid && !fb_previous_ready && fb_data !== fb_previous_data)
        fail("fb_data changed while fb_valid waited for fb_ready");
      if (fb_ready === 1'b1)
        handle_message(fb_data, now);
    end else if (fb_previous_valid && !fb_previous_ready) begin
      fail("fb_valid fell before fb_ready took the message");
    end
    fb_previous_valid = fb_valid === 1'b1;
    fb_previous_ready = fb_ready === 1'b1;
    fb_previous_data = fb_data;
  endtask

  function automatic void check_message_shape(logic [127:0] data, bit [127:0] expected);
    int length;
    int previous_fraction;
    bit seen [PATHS];
    if (data[8:0] !== expected[8:0] || data[15:13] !== expected[15:13] || data[127:112] !== expected[127:112])
      fail($sformatf("message header differs: got %s, expected %s", describe_message(data), describe_message(expected)));
    length = int'(data[12:9]);
    if (length > LIST_ENTRIES) begin
      fail($sformatf("list length above 8: %s", describe_message(data)));
      return;
    end
    for (int path = 0; path < PATHS; path++)
      seen[path] = 0;
    previous_fraction = 0;
    for (int entry = 0; entry < LIST_ENTRIES; entry++) begin
      if (entry < length) begin
        if (seen[data[16 + 6 * entry +: 6]])
          fail($sformatf("path listed twice: %s", describe_message(data)));
        seen[data[16 + 6 * entry +: 6]] = 1;
        if (data[64 + 6 * entry +: 6] > 32 || data[64 + 6 * entry +: 6] < previous_fraction)
          fail($sformatf("fractions out of order or range: %s", describe_message(data)));
        previous_fraction = int'(data[64 + 6 * entry +: 6]);
      end else if (data[16 + 6 * entry +: 6] !== 6'd0 || data[64 + 6 * entry +: 6] !== 6'd0) begin
        fail($sformatf("entry beyond the length is not zero: %s", describe_message(data)));
      end
    end
  endfunction

  function automatic void handle_message(logic [127:0] data, longint now);
    int window;
    int leaf;
    int partition;
    config_t settings;
    bit [127:0] expected;

    window = next_window;
    partition = next_partition;
    leaf = partition * LOCAL_SOURCES + window % LOCAL_SOURCES;
    message_edges.push_back(now);

    if (rank_stopped && window > stop_after_window)
      fail($sformatf("window %0d ran while rank_en was 0", window));

    if (partition == 0) begin
      if (window > 0 && window % PASS_WINDOWS == 0)
        counters.end_pass(history.at(schedule.start(window) - WINDOW_CYCLES).passes);
      schedule.bounds(window, now, window_min, window_max);
      if (window_max < window_min)
        fail($sformatf("message of window %0d came %0d cycles after its earliest start, before its reads could end",
                       window, now - window_min));
      if (schedule.exact(window)) begin
        if (latency_min < 0 || now - window_min < latency_min)
          latency_min = now - window_min;
        if (now - window_min > latency_max)
          latency_max = now - window_min;
      end
    end

    settings = history.at(window_min);
    expected = counters.rank(leaf, window, window_min, window_max, settings.max_fraction, settings.min_total, data);

    if ($isunknown(data)) begin
      fail($sformatf("fb_data unknown for window %0d partition %0d: %h", window, partition, data));
    end else if (data[8:0] != leaf) begin
      fail($sformatf("message out of order: got leaf %0d, expected leaf %0d of window %0d", data[8:0], leaf, window));
    end else if (counters.inexact[leaf]) begin
      inexact_lists++;
      check_message_shape(data, expected);
      for (int hot = 0; hot < HOT_SOURCES; hot++) begin
        if (leaf == hot_leaves[hot] && hot_check_armed) begin
          hot_lists_checked++;
          if (data[12:9] !== 4'd1 || data[21:16] !== hot_paths[hot][5:0] || data[69:64] < 6'd7 || data[69:64] > 6'd9)
            fail($sformatf("hot source list shows wrapped or lost counts (one path %0d near fraction 8 expected): %s",
                           hot_paths[hot], describe_message(data)));
        end
      end
    end else begin
      exact_lists++;
      listed_paths += int'(data[12:9]);
      if (data !== expected)
        fail($sformatf("message mismatch in window %0d: got %s, expected %s", window, describe_message(data),
                       describe_message(expected)));
    end

    if (span_start >= 0 && now >= span_start && now < span_end) begin
      if (partition_messages[partition] == 0)
        partition_first[partition] = now;
      partition_last[partition] = now;
      partition_messages[partition]++;
    end

    next_partition++;
    if (next_partition == PARTITIONS) begin
      next_partition = 0;
      next_window++;
    end
  endfunction

  // received lists
  function automatic int list_leaf(int parity);
    int leaf;
    leaf = random.below(LEAVES);
    if (parity >= 0)
      leaf = (leaf & ~1) | parity;
    return leaf;
  endfunction

  task automatic drive_lists(longint now);
    bit send;
    int leaf;
    int length;
    bit [63:0] data;

    send = 0;
    leaf = 0;
    case (list_mode)
      LIST_RANDOM: begin
        send = random.chance(list_percent);
        leaf = list_leaf(list_parity);
      end
      LIST_EVERY: begin
        send = 1;
        leaf = (list_sequence * 5) % LEAVES;
        list_sequence++;
      end
      LIST_BURSTS: begin
        if (burst_left == 0 && gap_left == 0) begin
          burst_left = 1 + random.below(6);
          gap_left = 2 + random.below(10);
        end
        if (burst_left > 0) begin
          send = 1;
          burst_left--;
          leaf = list_leaf(list_parity);
        end else begin
          gap_left--;
        end
      end
      LIST_FILL: begin
        send = 1;
        leaf = list_sequence % LEAVES;
        list_sequence++;
      end
      LIST_CHASE: begin
        send = random.chance(list_percent);
        leaf = random.chance(70) ? last_taken_leaf : list_leaf(-1);
      end
      default: ;
    endcase

    data = {random.word32(), random.word32()};
    if (send) begin
      length = random.chance(15) ? 9 + random.below(7) : random.below(9);
      data[8:0] = leaf[8:0];
      data[12:9] = length[3:0];
      if (store_enabled)
        lists.store(data);
      list_edges[leaf % 2].push_back(now);
      list_seen[leaf] = now;
      recent_leaves.push_back(leaf);
      if (recent_leaves.size() > 16)
        void'(recent_leaves.pop_front());
    end
    for (int parity = 0; parity < 2; parity++) begin
      while (list_edges[parity].size() > 0 && list_edges[parity][0] < now - 1000)
        void'(list_edges[parity].pop_front());
    end
    rl_valid = send;
    rl_data = data;
  endtask

  function automatic int lists_between(int parity, longint first, longint last);
    int count;
    count = 0;
    foreach (list_edges[parity][index]) begin
      if (list_edges[parity][index] >= first && list_edges[parity][index] <= last)
        count++;
    end
    return count;
  endfunction

  // steering responses
  task automatic monitor_responses(longint now);
    response_t item;
    longint wait_cycles_seen;
    longint earliest;
    int allowed;

    if (core_phase == CORE_RESET || core_phase == CORE_SWEEP)
      return;

    if (steer_rsp_valid === 1'b1) begin
      if (responses.size() == 0) begin
        fail("steering response without a request");
      end else begin
        item = responses.pop_front();
        responses_checked++;
        if (list_seen[item.leaf] > item.taken)
          later_list_lookups++;
        // responses leave in request order, so a lookup also waits for the one ahead of it
        earliest = item.taken + RESPONSE_CYCLES;
        if (last_response + 1 > earliest)
          earliest = last_response + 1;
        last_response = now;
        wait_cycles_seen = now - earliest;
        if (steer_rsp_tag !== item.tag[7:0] || steer_rsp_path !== item.path || steer_rsp_hit !== item.hit)
          fail($sformatf("steering response for leaf %0d taken at %0d: got tag %0d path %0d hit %b, expected tag %0d path %0d hit %b",
                         item.leaf, item.taken, steer_rsp_tag, steer_rsp_path, steer_rsp_hit,
                         item.tag[7:0], item.path, item.hit));
        if (now < item.taken + RESPONSE_CYCLES) begin
          fail($sformatf("steering response %0d cycles after its request, before t+6", now - item.taken));
        end else if (wait_cycles_seen > 0) begin
          waits_seen++;
          if (wait_cycles_seen > longest_wait)
            longest_wait = wait_cycles_seen;
          allowed = lists_between(item.leaf % 2, item.taken - 6, now);
          if (wait_cycles_seen > allowed)
            fail($sformatf("lookup of leaf %0d waited %0d cycles with only %0d lists for its macro nearby",
                           item.leaf, wait_cycles_seen, allowed));
        end
      end
    end

    if (responses.size() > 0 && now > responses[0].taken + RESPONSE_CYCLES + 600) begin
      fail($sformatf("no response for the lookup of leaf %0d taken at %0d", responses[0].leaf, responses[0].taken));
      void'(responses.pop_front());
    end

    if (steer_req_ready === 1'b0) begin
      ready_low_cycles++;
      if (lists_between(0, now - 6, now) + lists_between(1, now - 6, now) == 0)
        fail("steer_req_ready low with no received list in the last 6 cycles");
    end
  endtask

  task automatic drive_requests(longint now);
    response_t item;
    bit start;

    if (!request_active) begin
      start = 0;
      case (lookup_mode)
        LOOKUP_RANDOM: begin
          start = random.chance(lookup_percent);
          request_leaf = random.below(LEAVES);
          if (lookup_parity >= 0)
            request_leaf = (request_leaf & ~1) | lookup_parity;
        end
        LOOKUP_ALL: begin
          if (lookup_next < LEAVES) begin
            start = 1;
            request_leaf = lookup_next;
            lookup_next++;
          end
        end
        LOOKUP_RECENT: begin
          start = random.chance(lookup_percent);
          if (recent_leaves.size() > 0 && random.chance(60))
            request_leaf = recent_leaves[random.below(recent_leaves.size())];
          else
            request_leaf = random.below(LEAVES);
          if (lookup_parity >= 0)
            request_leaf = (request_leaf & ~1) | lookup_parity;
        end
        default: ;
      endcase
      if (start) begin
        request_active = 1;
        case (random.below(8))
          0: request_entropy = 16'h0000;
          1: request_entropy = 16'hFFFF;
          default: request_entropy = random.word32();
        endcase
        next_tag = (next_tag + 1) % 256;
      end
    end

    steer_req_valid = request_active;
    steer_req_leaf = request_leaf[8:0];
    steer_req_entropy = request_entropy;
    steer_req_tag = next_tag[7:0];
    if (!request_active) begin
      steer_req_leaf = random.word32();
      steer_req_entropy = random.word32();
    end

    if (request_active && steer_req_ready === 1'b1 && core_phase >= CORE_READY) begin
      item.tag = next_tag;
      item.taken = now;
      item.leaf = request_leaf;
      lists.lookup(request_leaf, request_entropy, history.at(now).steer_en, item.path, item.hit);
      responses.push_back(item);
      lookups_taken++;
      last_taken_leaf = request_leaf;
      if (first_take < 0)
        first_take = now;
      request_active = 0;
    end
  endtask

  // records
  function automatic int profile_paths(int leaf, bit sparse);
    if (sparse)
      return leaf % 11;
    return 4 + (leaf * 7) % 9;
  endfunction

  function automatic int profile_path(int leaf, int index);
    return (leaf * 13 + index * 23) % PATHS;
  endfunction

  // sources 1, 5, 9 and so on get 5 to 16 paths each, in a pattern of their own
  function automatic int fraction_paths(int leaf);
    return 5 + (leaf / 4) % 12;
  endfunction

  function automatic int fraction_path(int leaf, int index);
    int strides [8] = '{1, 2, 3, 5, 13, 27, 33, 63};
    return (leaf * 37 + strides[(leaf / 16) % 8] * index) % PATHS;
  endfunction

  function automatic int mark_percent(int leaf, int path);
    return (leaf * 29 + path * 41) % 101;
  endfunction

  function automatic int profile_mark_percent(int leaf, int path);
    if (leaf % 5 == 0)
      return 0;
    return ((leaf + path * 5) % 4) * 25 + 5;
  endfunction

  function automatic bit compute_guard(longint now);
    int window;
    for (int local_source = 0; local_source < LOCAL_SOURCES; local_source++)
      guarded_local[local_source] = 0;
    if (!schedule.known)
      return 0;
    window = int'((now - schedule.first_start - WINDOW_CYCLES - GUARD_AFTER) / WINDOW_CYCLES) - 1;
    if (window < 0)
      window = 0;
    while (schedule.start(window) <= now + GUARD_BEFORE) begin
      if (schedule.start(window) + WINDOW_CYCLES + GUARD_AFTER >= now) begin
        if (rank_stopped && window > stop_after_window) begin
          if (!ranking_paused)
            return 0;
        end else begin
          if (!schedule.exact(window))
            return 0;
          guarded_local[window % LOCAL_SOURCES] = 1;
        end
      end
      window++;
    end
    return 1;
  endfunction

  function automatic int pick_leaf(bit profiled, bit sparse);
    int leaf;
    for (int attempt = 0; attempt < 64; attempt++) begin
      leaf = random.below(LEAVES);
      if (!excluded_leaf[leaf] && !guarded_local[leaf % LOCAL_SOURCES] && (!profiled || profile_paths(leaf, sparse) > 0))
        return leaf;
    end
    return -1;
  endfunction

  function automatic int pick_fraction_leaf();
    int leaf;
    for (int attempt = 0; attempt < 64; attempt++) begin
      leaf = 4 * random.below(LEAVES / 4) + 1;
      if (!excluded_leaf[leaf] && !guarded_local[leaf % LOCAL_SOURCES])
        return leaf;
    end
    return -1;
  endfunction

  task automatic send_record(int lane, int leaf, int path, bit mark, longint now);
    rec_valid[lane] = 1'b1;
    rec_data[64 * lane +: 64] = {random.word32(), random.word32()};
    rec_data[64 * lane +: 9] = leaf[8:0];
    rec_data[64 * lane + 9 +: 6] = path[5:0];
    rec_data[64 * lane + 15] = mark;
    credits[lane]--;
    records_accepted++;
    if (span_start >= 0 && now >= span_start && now < span_end)
      span_records++;
    if (history.at(now).count_en)
      counters.add_record(leaf, path, mark, now);
  endtask

  task automatic drive_records(longint now);
    bit safe;
    bit sparse;
    int leaf;
    int path;
    int paths;
    bit mark;

    rec_valid = '0;
    for (int lane = 0; lane < LANES; lane++)
      rec_data[64 * lane +: 64] = {random.word32(), random.word32()};

    // a lane ignores rec_valid in reset and until its first credit, so these are never counted
    if (core_phase != CORE_RUNNING) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (press_lanes) begin
          leaf = (lane % PARTITIONS) * LOCAL_SOURCES + int'((now + lane) % PRESS_SOURCES);
          rec_valid[lane] = 1'b1;
          rec_data[64 * lane +: 9] = leaf[8:0];
          rec_data[64 * lane + 9 +: 6] = 6'((now * 5 + lane * 8) % PATHS);
          rec_data[64 * lane + 15] = random.chance(50);
          pressed_records++;
        end else begin
          rec_valid[lane] = random.chance(40);
        end
      end
      return;
    end

    while (directed.size() > 0 && directed[0].cycle < now) begin
      fail($sformatf("bench: directed record for cycle %0d was not sent", directed[0].cycle));
      void'(directed.pop_front());
    end
    while (directed.size() > 0 && directed[0].cycle == now) begin
      if (credits[directed[0].lane] == 0)
        fail($sformatf("bench: no credit on lane %0d for a directed record", directed[0].lane));
      else
        send_record(directed[0].lane, directed[0].leaf, directed[0].path, directed[0].mark, now);
      void'(directed.pop_front());
    end

    if (traffic_mode == TRAFFIC_OFF)
      return;
    safe = compute_guard(now);
    sparse = traffic_mode == TRAFFIC_SPARSE;

    for (int lane = 0; lane < LANES; lane++) begin
      if (credits[lane] == 0 && span_start >= 0 && now >= span_start && now < span_end)
        span_short++;
      if (credits[lane] == 0 || rec_valid[lane])
        continue;
      case (traffic_mode)
        TRAFFIC_GREEDY:
          send_record(lane, random.below(LEAVES), random.below(PATHS), random.chance(25), now);
        TRAFFIC_UNIFORM: begin
          if (!safe)
            continue;
          leaf = pick_leaf(0, 0);
          if (leaf < 0)
            continue;
          send_record(lane, leaf, random.below(PATHS), random.chance(25), now);
        end
        TRAFFIC_PROFILE, TRAFFIC_SPARSE: begin
          if (!safe)
            continue;
          leaf = pick_leaf(1, sparse);
          if (leaf < 0)
            continue;
          paths = profile_paths(leaf, sparse);
          path = profile_path(leaf, random.below(paths));
          mark = random.chance(profile_mark_percent(leaf, path));
          send_record(lane, leaf, path, mark, now);
        end
        TRAFFIC_FRACTIONS: begin
          if (!safe)
            continue;
          leaf = pick_fraction_leaf();
          if (leaf < 0)
            continue;
          path = fraction_path(leaf, random.below(fraction_paths(leaf)));
          send_record(lane, leaf, path, random.chance(mark_percent(leaf, path)), now);
        end
        TRAFFIC_HOT: begin
          counters.inexact[hot_leaves[now % HOT_SOURCES]] = 1;
          hot_records[now % HOT_SOURCES]++;
          send_record(lane, hot_leaves[now % HOT_SOURCES], hot_paths[now % HOT_SOURCES], lane < 2, now);
        end
        TRAFFIC_QUEUE_FULL: begin
          leaf = queue_leaves[random.below(queue_leaves.size())];
          path = 16 * random.below(4) + (7 * int'((now - flood_start) / FLOOD_STEP)) % 16;
          if (!random.chance(FLOOD_PERCENT))
            path = 16 * random.below(4) + random.below(16);
          send_record(lane, leaf, path, random.chance(mark_percent(leaf, path)), now);
        end
        TRAFFIC_REFILL: begin
          if (lane % 2 == 0 && credits[lane + 1] > 0 && refill_plan.size() > 0) begin
            send_record(lane, refill_plan[0].leaf, refill_plan[0].path, 0, now);
            send_record(lane + 1, refill_plan[0].leaf, refill_plan[0].path, 0, now);
            void'(refill_plan.pop_front());
          end
        end
        default: ;
      endcase
    end
  endtask

  task automatic monitor_credits(longint now);
    if (core_phase != CORE_RUNNING)
      return;
    for (int lane = 0; lane < LANES; lane++) begin
      if (rec_credit[lane] === 1'b1) begin
        credits[lane]++;
        if (credits[lane] > LANE_CREDITS)
          fail($sformatf("lane %0d returned more credits than records", lane));
      end
      if (credits[lane] == 0)
        starved_lane_cycles++;
    end
  endtask

  // register file
  always @(posedge axi_aclk) begin
    sampled_awvalid <= axi_awvalid === 1'b1;
    sampled_wvalid <= axi_wvalid === 1'b1;
    sampled_arvalid <= axi_arvalid === 1'b1;
    if (axi_aresetn === 1'b1)
      axi_edges_since_rise <= axi_edges_since_rise + 1;
    else
      axi_edges_since_rise <= 0;
  end

  function automatic string describe_axi();
    return $sformatf("axi_awready %b axi_wready %b axi_arready %b axi_bvalid %b axi_rvalid %b", axi_awready, axi_wready,
                     axi_arready, axi_bvalid, axi_rvalid);
  endfunction

  // The master samples the port at each axi_aclk edge, so these are the values before the edge.
  // After a reset that stopped axi_aclk there is no falling edge before the first of them.
  always @(posedge axi_aclk) begin
    if (axi_reset_check && axi_aresetn === 1'b1 && axi_edges_after_release < 2) begin
      if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
        fail($sformatf("AXI port active at axi_aclk edge %0d after the AXI reset: %s", axi_edges_after_release + 1,
                       describe_axi()));
    end
    if (axi_aresetn === 1'b1 && axi_edges_after_release < 2)
      axi_edges_after_release++;
  end

  always @(posedge axi_aresetn)
    axi_edges_after_release = 0;

  // from a few core cycles into an AXI reset, whether axi_aclk runs or not
  task automatic check_axi_reset(longint now);
    if (!axi_reset_check || axi_aresetn !== 1'b0 || now < axi_reset_from + RESET_ACTS || axi_reset_failed)
      return;
    if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0) begin
      fail($sformatf("AXI port active %0d cycles into the AXI reset: %s", now - axi_reset_from, describe_axi()));
      axi_reset_failed = 1;
    end
  endtask

  task automatic lower_axi_reset();
    axi_aresetn = 1'b0;
    axi_reset_from = edge_count + 1;
    axi_reset_failed = 0;
    registers.reset();
    write_busy = 0;
    read_busy = 0;
  endtask

  always @(negedge axi_aclk) begin
    if (axi_monitor_on) begin
      if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
        fail("AXI control output unknown");
      if (axi_awready !== axi_wready)
        fail("axi_awready and axi_wready differ");
      if (axi_awready === 1'b1 && !(sampled_awvalid && sampled_wvalid))
        fail("axi_awready without a write request");
      if (axi_arready === 1'b1 && !sampled_arvalid)
        fail("axi_arready without a read request");
    end
  end

  task automatic axi_write(input bit [7:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           output bit [1:0] response, output longint done_edge);
    int waited;
    while (write_busy)
      @(negedge axi_aclk);
    write_busy = 1;
    @(negedge axi_aclk);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    waited = 0;
    do begin
      @(negedge axi_aclk);
      waited++;
    end while (!(axi_awready === 1'b1 && axi_wready === 1'b1) && waited < AXI_TIMEOUT);
    done_edge = edge_count + 2;
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("write to %h not accepted", address));
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      response = 2'b11;
      write_busy = 0;
      return;
    end
    @(negedge axi_aclk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_awaddr = axi_random.word32();
    axi_wdata = axi_random.word32();
    if (axi_awready !== 1'b0)
      fail("axi_awready high for more than one cycle");
    if (axi_bvalid !== 1'b1)
      fail("axi_bvalid not one cycle after the write handshake");
    waited = 0;
    while (axi_bvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(negedge axi_aclk);
      waited++;
    end
    response = axi_bresp;
    repeat (axi_random.below(3)) begin
      @(negedge axi_aclk);
      if (axi_bvalid !== 1'b1 || axi_bresp !== response)
        fail("axi_bvalid or axi_bresp changed before axi_bready");
    end
    axi_bready = 1'b1;
    @(negedge axi_aclk);
    axi_bready = 1'b0;
    if (axi_bvalid !== 1'b0)
      fail("axi_bvalid still high after axi_bready");
    write_busy = 0;
  endtask

  task automatic axi_read(input bit [7:0] address, output bit [31:0] data, output bit [1:0] response,
                          output longint done_edge);
    int waited;
    while (read_busy)
      @(negedge axi_aclk);
    read_busy = 1;
    @(negedge axi_aclk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    waited = 0;
    do begin
      @(negedge axi_aclk);
      waited++;
    end while (axi_arready !== 1'b1 && waited < AXI_TIMEOUT);
    done_edge = edge_count + 2;
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("read of %h not accepted", address));
      axi_arvalid = 1'b0;
      data = '0;
      response = 2'b11;
      read_busy = 0;
      return;
    end
    @(negedge axi_aclk);
    axi_arvalid = 1'b0;
    axi_araddr = axi_random.word32();
    if (axi_arready !== 1'b0)
      fail("axi_arready high for more than one cycle");
    if (axi_rvalid !== 1'b1)
      fail("axi_rvalid not one cycle after the read handshake");
    waited = 0;
    while (axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(negedge axi_aclk);
      waited++;
    end
    data = axi_rdata;
    response = axi_rresp;
    if ($isunknown({axi_rdata, axi_rresp}))
      fail($sformatf("read of %h returned unknown bits %h", address, axi_rdata));
    repeat (axi_random.below(3)) begin
      @(negedge axi_aclk);
      if (axi_rvalid !== 1'b1 || axi_rdata !== data || axi_rresp !== response)
        fail("axi_rvalid or read data changed before axi_rready");
    end
    axi_rready = 1'b1;
    @(negedge axi_aclk);
    axi_rready = 1'b0;
    if (axi_rvalid !== 1'b0)
      fail("axi_rvalid still high after axi_rready");
    read_busy = 0;
  endtask

  // address without data, or data without address, is never taken
  task automatic split_write(bit [7:0] address, bit [31:0] data, bit address_first);
    int waited;
    longint done_edge;
    bit [1:0] expected;
    @(negedge axi_aclk);
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    if (address_first)
      axi_awvalid = 1'b1;
    else
      axi_wvalid = 1'b1;
    repeat (6) begin
      @(negedge axi_aclk);
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0)
        fail("write taken with only one of axi_awvalid and axi_wvalid");
    end
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    waited = 0;
    do begin
      @(negedge axi_aclk);
      waited++;
    end while (axi_awready !== 1'b1 && waited < AXI_TIMEOUT);
    done_edge = edge_count + 2;
    @(negedge axi_aclk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (axi_bvalid !== 1'b1)
      fail("axi_bvalid not one cycle after the write handshake");
    expected = registers.write(address, data, 4'hF);
    if (axi_bresp !== expected)
      fail($sformatf("write to %h answered %b, expected %b", address, axi_bresp, expected));
    history.push(registers.snapshot(done_edge + 3));
    axi_bready = 1'b1;
    @(negedge axi_aclk);
    axi_bready = 1'b0;
  endtask

  task automatic write_register(bit [7:0] address, bit [31:0] data, bit [3:0] strobe, output longint done_edge);
    bit [1:0] response;
    bit [1:0] expected;
    axi_write(address, data, strobe, response, done_edge);
    expected = registers.write(address, data, strobe);
    if (response !== expected)
      fail($sformatf("write to %h answered %b, expected %b", address, response, expected));
    history.push(registers.snapshot(done_edge + 3));
  endtask

  function automatic int messages_through(longint clock_edge);
    int count;
    count = 0;
    foreach (message_edges[index]) begin
      if (message_edges[index] <= clock_edge)
        count++;
    end
    return count;
  endfunction

  task automatic check_register(bit [7:0] address);
    bit [31:0] data;
    bit [1:0] response;
    longint clock_edge;
    int low;
    int high;
    bit [31:0] expected;

    axi_read(address, data, response, clock_edge);
    if (!pfr_register_model::mapped(address)) begin
      if (response !== 2'b10 || data !== 32'd0)
        fail($sformatf("read of unmapped %h gave %h response %b, expected 0 and SLVERR", address, data, response));
      return;
    end
    if (response !== 2'b00)
      fail($sformatf("read of %h answered %b", address, response));
    case (address)
      ADDRESS_STATUS: begin
        if (data[31:9] !== 23'd0)
          fail($sformatf("STATUS reserved bits set: %h", data));
        if (clock_edge >= reset_asserted + 8 && (core_phase == CORE_RESET || (core_phase == CORE_SWEEP && clock_edge < reset_released + 200))) begin
          if (data[3:0] !== 4'h0 || data[8] !== 1'b0)
            fail($sformatf("STATUS shows sweep done during the core reset or sweep: %h", data));
        end
        if (core_phase == CORE_RUNNING && clock_edge >= first_credit + 8) begin
          if (data[3:0] !== 4'hF || data[8] !== 1'b1)
            fail($sformatf("STATUS sweep bits not all set after the sweep: %h", data));
        end
        if (!overflow_free && clock_edge >= reset_asserted + 8 && data[7:4] !== overflow_expected[3:0])
          fail($sformatf("STATUS overflow bits %b, expected %b", data[7:4], overflow_expected[3:0]));
      end
      ADDRESS_MSG_COUNT: begin
        if (data[31:16] !== 16'd0)
          fail($sformatf("MSG_COUNT reserved bits set: %h", data));
        if (clock_edge >= reset_asserted + 8) begin
          low = messages_through(clock_edge - 8) % 65536;
          high = messages_through(clock_edge) % 65536;
          if (int'(data[15:0]) < low || int'(data[15:0]) > high)
            fail($sformatf("MSG_COUNT %0d outside %0d..%0d messages sent", data[15:0], low, high));
        end
      end
      default: begin
        expected = registers.value(address);
        if (data !== expected)
          fail($sformatf("register %h reads %h, expected %h", address, data, expected));
      end
    endcase
  endtask

  task automatic check_all_registers();
    check_register(ADDRESS_CTRL);
    check_register(ADDRESS_WINDOW);
    check_register(ADDRESS_THRESH);
    check_register(ADDRESS_STATUS);
    check_register(ADDRESS_MSG_COUNT);
  endtask

  // run helpers
  task automatic wait_cycles(int count);
    repeat (count)
      @(cycle_done);
  endtask

  task automatic wait_until(longint cycle);
    while (cycle_number < cycle)
      @(cycle_done);
  endtask

  task automatic clear_epoch();
    sweep_output_failed = 0;
    for (int lane = 0; lane < LANES; lane++)
      credits[lane] = 0;
    store_enabled = 0;
    responses.delete();
    directed.delete();
    message_edges.delete();
    counters.clear(0);
    lists.clear();
    schedule.forget();
    next_window = 0;
    next_partition = 0;
    rank_stopped = 0;
    ranking_paused = 0;
    first_take = -1;
    fb_previous_valid = 0;
    fb_previous_ready = 0;
  endtask

  task automatic idle_inputs();
    rec_valid = '0;
    rec_data = '0;
    rl_valid = 1'b0;
    rl_data = '0;
    fb_ready = 1'b1;
    steer_req_valid = 1'b0;
    steer_req_leaf = '0;
    steer_req_entropy = '0;
    steer_req_tag = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // a falling test_mode clears the stagger ring, also in two-state simulation
    test_mode = 1'b1;
    #(1ns);
    test_mode = 1'b0;
  endtask

  task automatic start_power_up(bit first);
    rst_n = 1'b0;
    axi_monitor_on = 0;
    axi_clock_check = 0;
    core_phase = CORE_RESET;
    reset_asserted = edge_count + 1;
    clear_epoch();
    lower_axi_reset();
    axi_reset_check = 1;
    history.restart(registers.snapshot(0));
    power_hold = first;
    power_hold_from = cycle_number;
    clock_running = 1;
  endtask

  // both resets low together, then the AXI domain alone leaves reset
  task automatic power_up_axi(bit first);
    start_power_up(first);
    wait_cycles(16);
    power_hold = 0;
    axi_aresetn = 1'b1;
    axi_monitor_on = 1;
    wait_cycles(8);
    axi_clock_check = 1;
  endtask

  task automatic release_core();
    rst_n = 1'b1;
    reset_released = cycle_number;
    core_phase = CORE_SWEEP;
  endtask

  task automatic wait_running();
    longint limit;
    limit = cycle_number + SWEEP_CYCLES + 200;
    while (core_phase != CORE_RUNNING && cycle_number < limit)
      wait_cycles(1);
    if (core_phase != CORE_RUNNING) begin
      fail("no first credit within 456 cycles of the core reset");
      report_and_finish();
    end
  endtask

  // both resets low for 12 cycles and released together
  task automatic power_up(bit first = 1);
    start_power_up(first);
    wait_cycles(12);
    power_hold = 0;
    axi_aresetn = 1'b1;
    axi_monitor_on = 1;
    release_core();
    wait_cycles(8);
    axi_clock_check = 1;
    wait_running();
  endtask

  task automatic assert_core_reset();
    rst_n = 1'b0;
    reset_asserted = cycle_number;
    core_phase = CORE_RESET;
    clear_epoch();
  endtask

  task automatic stop_activity();
    traffic_mode = TRAFFIC_OFF;
    list_mode = LIST_OFF;
    lookup_mode = LOOKUP_OFF;
  endtask

  task automatic drain(int quiet);
    longint limit;
    bit full;
    stop_activity();
    limit = cycle_number + 3000;
    do begin
      wait_cycles(1);
      full = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (credits[lane] != LANE_CREDITS)
          full = 0;
      end
    end while ((!full || request_active || responses.size() > 0 || directed.size() > 0) && cycle_number < limit);
    if (!full)
      fail("credits not all returned after the traffic stopped");
    if (request_active || responses.size() > 0)
      fail("lookups still open after the traffic stopped");
    wait_cycles(quiet);
  endtask

  // every window that started long enough ago must have delivered its four messages
  task automatic expect_windows_through(longint clock_edge);
    int last;
    if (!schedule.known)
      return;
    last = int'((clock_edge - 128 - schedule.first_start) / WINDOW_CYCLES);
    if (last >= 0 && schedule.exact(last) && next_window <= last)
      fail($sformatf("feedback stopped: window %0d partition %0d not received by cycle %0d", next_window, next_partition, clock_edge));
  endtask

  task automatic wait_mid_window(int window);
    if (cycle_number > schedule.start(window))
      fail($sformatf("bench: window %0d began before the step planned for it", window));
    wait_until(schedule.start(window) + 2);
  endtask

  task automatic check_mid_window(int window, longint done_edge);
    if (done_edge + 3 <= schedule.start(window) + 2 || done_edge + 3 >= schedule.start(window + 1) - 2)
      fail($sformatf("bench: register change at clock_edge %0d is not inside window %0d", done_edge + 3, window));
  endtask

  task automatic timed_write(int window, bit [7:0] address, bit [31:0] data, bit [3:0] strobe);
    longint done_edge;
    wait_mid_window(window);
    write_register(address, data, strobe, done_edge);
    check_mid_window(window, done_edge);
  endtask

  // pause records and lookups around a CTRL change, whose effect on work in flight is free
  task automatic quiet_ctrl_write(bit [2:0] value);
    int saved_traffic;
    int saved_lookups;
    longint done_edge;
    longint limit;
    saved_traffic = traffic_mode;
    saved_lookups = lookup_mode;
    traffic_mode = TRAFFIC_OFF;
    lookup_mode = LOOKUP_OFF;
    wait_cycles(24);
    limit = cycle_number + 400;
    while ((request_active || responses.size() > 0) && cycle_number < limit)
      wait_cycles(1);
    write_register(ADDRESS_CTRL, {29'd0, value}, 4'hF, done_edge);
    wait_until(done_edge + 4);
    traffic_mode = saved_traffic;
    lookup_mode = saved_lookups;
  endtask

  task automatic report_and_finish();
    $display("records accepted %0d, exact lists %0d (paths listed %0d), property-checked lists %0d, ambiguous records %0d",
             records_accepted, exact_lists, listed_paths, inexact_lists, counters.ambiguous_records);
    $display("lookups %0d, responses checked %0d, delayed %0d (longest %0d cycles), steer_req_ready low %0d cycles",
             lookups_taken, responses_checked, waits_seen, longest_wait, ready_low_cycles);
    $display("lookups whose leaf got a newer list before the response: %0d", later_list_lookups);
    if (counters.boundary_cycles > 0)
      $display("records near a window boundary %0d, counted only in the next ranking %0d (up to %0d cycles before the limit), at most %0d sets of counts for one leaf",
               counters.boundary_records, counters.late_records, counters.longest_lead, counters.most_states);
    if (latency_min >= 0)
      $display("window start to message: %0d..%0d cycles", latency_min, latency_max);
    $display("FIGURE cycles %0d", cycle_number);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // runs

  // Every lane sends in every cycle in which it holds a credit, to any source and path, from C0 on.
  task automatic run_workload();
    real records_per_cycle;
    real interval;
    real worst_interval;
    power_up();
    counters.boundary_cycles = BOUNDARY_CYCLES;
    traffic_mode = TRAFFIC_GREEDY;
    lookup_mode = LOOKUP_RANDOM;
    lookup_percent = 50;
    list_mode = LIST_RANDOM;
    list_percent = 2;
    span_start = first_credit + 1;
    span_end = span_start + RATE_CYCLES;
    wait_until(schedule.start(40));
    check_all_registers();
    wait_until(span_end);
    drain(16);
    wait_cycles(WINDOW_CYCLES * 4 + 64);
    expect_windows_through(cycle_number);
    check_all_registers();

    records_per_cycle = real'(span_records) / real'(span_end - span_start);
    worst_interval = 0.0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (partition_messages[partition] < 2) begin
        fail($sformatf("partition %0d sent fewer than two lists in the measured span", partition));
        continue;
      end
      interval = real'(partition_last[partition] - partition_first[partition]) / real'(partition_messages[partition] - 1);
      if (interval > worst_interval)
        worst_interval = interval;
      if (partition_last[partition] - partition_first[partition] != WINDOW_CYCLES * (partition_messages[partition] - 1))
        fail($sformatf("partition %0d sent %0d lists in %0d cycles, not one every %0d cycles", partition,
                       partition_messages[partition], partition_last[partition] - partition_first[partition], WINDOW_CYCLES));
    end
    if (next_window < PASS_WINDOWS + 1)
      fail($sformatf("workload ended before a full ranking pass (%0d windows)", next_window));
    $display("measured span %0d..%0d: %0d records, %0d lane cycles without a credit", span_start, span_end, span_records,
             span_short);
    $display("FIGURE records_per_cycle %.3f", records_per_cycle);
    if (span_short > 0 || span_records != LANES * (span_end - span_start))
      fail($sformatf("%.3f records per cycle with %0d lane cycles short of a credit, 8 records in every cycle expected",
                     records_per_cycle, span_short));
    $display("FIGURE list_interval_cycles %.3f", worst_interval);
    $display("FIGURE counter_banks %0d", NUM_BANKS);
  endtask

  task automatic axi_background(longint end_cycle);
    longint done_edge;
    background_done = 0;
    while (cycle_number < end_cycle) begin
      check_all_registers();
      check_register(8'h14);
      write_register(ADDRESS_WINDOW, 32'd0, 4'hF, done_edge);
    end
    background_done = 1;
  endtask

  // a lookup waits at the port through the reset and is taken as steer_req_ready rises
  task automatic reset_core_for(int width);
    lookup_percent = 100;
    assert_core_reset();
    wait_cycles(width);
    release_core();
    wait_running();
    if (first_take != ready_cycle)
      fail($sformatf("first lookup after the core reset taken at %0d, steer_req_ready rose at %0d", first_take, ready_cycle));
    lookup_percent = 30;
  endtask

  task automatic run_reset_core();
    longint done_edge;
    int probe_windows [2] = '{24, 32};
    foreach (probe_windows[index])
      excluded_leaf[(index + 2) * LOCAL_SOURCES + probe_windows[index]] = 1;
    power_up_axi(1);
    write_register(ADDRESS_THRESH, {16'd2, 16'd200}, 4'hF, done_edge);
    release_core();
    wait_running();
    traffic_mode = TRAFFIC_PROFILE;
    lookup_mode = LOOKUP_RANDOM;
    lookup_percent = 30;
    list_mode = LIST_RANDOM;
    list_percent = 20;
    wait_until(schedule.start(36) + 5);

    // the register file keeps working across the core reset and its sweep
    fork
      axi_background(cycle_number + SWEEP_CYCLES + 120);
    join_none
    reset_core_for(20);
    while (!background_done)
      wait_cycles(1);
    wait_until(schedule.start(36));
    check_all_registers();

    // rst_n low for one cycle and for two, each time a whole sweep and windows from the new C0
    timed_write(48, ADDRESS_THRESH, {16'd1, 16'd256}, 4'hF);
    foreach (probe_windows[index]) begin
      wait_cycles(3 * WINDOW_CYCLES);
      reset_core_for(index + 1);
      latency_probe(probe_windows[index], index + 2, index, 1 - index);
      traffic_mode = TRAFFIC_PROFILE;
    end
    drain(16);
    wait_cycles(WINDOW_CYCLES * 4 + 64);
    expect_windows_through(cycle_number);
  endtask

  // a write and a read whose responses wait at the port for the next AXI reset
  task automatic leave_responses();
    int waited;
    bit write_taken;
    bit read_taken;
    write_busy = 1;
    read_busy = 1;
    @(negedge axi_aclk);
    axi_awvalid = 1'b1;
    axi_awaddr = ADDRESS_WINDOW;
    axi_wvalid = 1'b1;
    axi_wdata = registers.value(ADDRESS_WINDOW);
    axi_wstrb = 4'hF;
    axi_arvalid = 1'b1;
    axi_araddr = ADDRESS_CTRL;
    waited = 0;
    while ((axi_awvalid === 1'b1 || axi_arvalid === 1'b1) && waited < AXI_TIMEOUT) begin
      write_taken = axi_awready === 1'b1;
      read_taken = axi_arready === 1'b1;
      @(negedge axi_aclk);
      if (write_taken) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
      end
      if (read_taken)
        axi_arvalid = 1'b0;
      waited++;
    end
    void'(registers.write(ADDRESS_WINDOW, registers.value(ADDRESS_WINDOW), 4'hF));
    if (axi_bvalid !== 1'b1 || axi_bresp !== 2'b00 || axi_rvalid !== 1'b1 || axi_rresp !== 2'b00
        || axi_rdata !== registers.value(ADDRESS_CTRL))
      fail($sformatf("write and read before the AXI reset not answered: %s", describe_axi()));
  endtask

  // Both resets in mid-run while responses wait. The later reset falls |spacing| cycles after the other
  // and rises first, 22 cycles after the first fall, and rst_n falls first for a positive spacing.
  task automatic reset_both(int spacing);
    int core_fall;
    int axi_fall;
    int core_rise;
    int axi_rise;
    core_fall = spacing < 0 ? -spacing : 0;
    axi_fall = spacing > 0 ? spacing : 0;
    core_rise = 22 + axi_fall;
    axi_rise = 22 + core_fall;
    leave_responses();
    axi_clock_check = 0;
    for (int step = 0; step <= 22 + core_fall + axi_fall; step++) begin
      if (step == core_fall)
        assert_core_reset();
      if (step == axi_fall) begin
        lower_axi_reset();
        history.push(registers.snapshot(axi_reset_from + 12));
      end
      if (step == axi_rise)
        axi_aresetn = 1'b1;
      if (step == core_rise)
        release_core();
      wait_cycles(1);
    end
    wait_cycles(8);
    axi_clock_check = 1;
    wait_running();
  endtask

  task automatic run_reset_axi();
    longint done_edge;
    longint fall;
    bit [31:0] data;
    bit [1:0] response;
    int rise_edges;
    int spacings [3] = '{3, 0, -3};

    power_up_axi(1);
    write_register(ADDRESS_THRESH, {16'd2, 16'd180}, 4'hF, done_edge);
    release_core();
    wait_running();
    fb_mode = 2;
    traffic_mode = TRAFFIC_PROFILE;
    lookup_mode = LOOKUP_RANDOM;
    lookup_percent = 30;
    list_mode = LIST_RANDOM;
    list_percent = 20;
    wait_until(schedule.start(30));
    check_all_registers();
    leave_responses();

    // the defaults reach the core within 12 cycles, so no window starts in doubt
    if (cycle_number > schedule.start(40))
      fail("bench: the AXI reset was planned too early");
    wait_until(schedule.start(40) + 2);
    fall = cycle_number;
    lower_axi_reset();
    history.push(registers.snapshot(fall + 12));
    wait_cycles(12);

    // a write and a read wait at the port while the reset ends
    fork
      begin
        @(negedge axi_aclk);
        axi_awvalid = 1'b1;
        axi_awaddr = ADDRESS_WINDOW;
        axi_wvalid = 1'b1;
        axi_wdata = 32'd3;
        axi_wstrb = 4'hF;
        axi_arvalid = 1'b1;
        axi_araddr = ADDRESS_THRESH;
      end
    join
    axi_aresetn = 1'b1;
    rise_edges = 0;
    fork
      begin
        int waited;
        waited = 0;
        do begin
          @(negedge axi_aclk);
          waited++;
        end while (axi_awready !== 1'b1 && waited < AXI_TIMEOUT);
        done_edge = edge_count + 2;
        if (axi_edges_since_rise > 4)
          fail($sformatf("write held across the AXI reset accepted %0d edges after it ended", axi_edges_since_rise));
        void'(registers.write(ADDRESS_WINDOW, 32'd3, 4'hF));
        history.push(registers.snapshot(done_edge + 3));
        @(negedge axi_aclk);
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        if (axi_bvalid !== 1'b1 || axi_bresp !== 2'b00)
          fail("write held across the AXI reset got no OKAY response");
        axi_bready = 1'b1;
        @(negedge axi_aclk);
        axi_bready = 1'b0;
      end
      begin
        int waited;
        waited = 0;
        do begin
          @(negedge axi_aclk);
          waited++;
        end while (axi_arready !== 1'b1 && waited < AXI_TIMEOUT);
        if (axi_edges_since_rise > 4)
          fail($sformatf("read held across the AXI reset accepted %0d edges after it ended", axi_edges_since_rise));
        @(negedge axi_aclk);
        axi_arvalid = 1'b0;
        if (axi_rvalid !== 1'b1 || axi_rdata !== 32'h0001_0100 || axi_rresp !== 2'b00)
          fail($sformatf("THRESH read after the AXI reset gave %h, expected the default 00010100", axi_rdata));
        axi_rready = 1'b1;
        @(negedge axi_aclk);
        axi_rready = 1'b0;
      end
    join
    check_all_registers();
    wait_until(schedule.start(64));
    check_all_registers();

    // both resets, each falling first and together
    foreach (spacings[index]) begin
      reset_both(spacings[index]);
      wait_until(schedule.start(8));
      check_all_registers();
    end
    wait_until(schedule.start(20));
    drain(16);
    wait_cycles(WINDOW_CYCLES * 4 + 64);
    expect_windows_through(cycle_number);
  endtask

  task automatic wait_lookups_done();
    longint limit;
    limit = cycle_number + 2000;
    while ((request_active || responses.size() > 0 || (lookup_mode == LOOKUP_ALL && lookup_next < LEAVES))
           && cycle_number < limit)
      wait_cycles(1);
    if (request_active || responses.size() > 0)
      fail("lookups did not finish");
  endtask

  task automatic lookup_every_leaf();
    lookup_next = 0;
    lookup_mode = LOOKUP_ALL;
    wait_lookups_done();
    lookup_mode = LOOKUP_OFF;
  endtask

  task automatic run_steering();
    longint phase_waits;
    longint phase_low;

    // a lookup waits at the port through the reset, and lists arrive during the sweep
    power_up_axi(1);
    lookup_mode = LOOKUP_RANDOM;
    lookup_percent = 100;
    list_mode = LIST_EVERY;
    release_core();
    wait_running();
    if (first_take != ready_cycle)
      fail($sformatf("first lookup taken at %0d, steer_req_ready rose at %0d", first_take, ready_cycle));
    wait_until(ready_cycle + 16);
    list_mode = LIST_OFF;
    lookup_mode = LOOKUP_OFF;
    wait_lookups_done();

    // every leaf: lists kept from the rise of steer_req_ready on, the rest empty
    phase_waits = waits_seen;
    lookup_every_leaf();
    if (waits_seen != phase_waits)
      fail("a lookup waited with no received lists");

    // back-to-back lists and lookups on one macro
    list_parity = 0;
    list_mode = LIST_BURSTS;
    lookup_parity = 0;
    lookup_percent = 100;
    lookup_mode = LOOKUP_RECENT;
    wait_cycles(400);
    stop_activity();
    wait_lookups_done();
    if (waits_seen == phase_waits)
      fail("no lookup waited for a list on its macro");

    // lists on the other macro never delay a lookup
    phase_waits = waits_seen;
    phase_low = ready_low_cycles;
    list_parity = 1;
    list_mode = LIST_BURSTS;
    lookup_parity = 0;
    lookup_mode = LOOKUP_RECENT;
    wait_cycles(300);
    stop_activity();
    wait_lookups_done();
    if (waits_seen != phase_waits || ready_low_cycles != phase_low)
      fail($sformatf("lists for odd leaves delayed even lookups (%0d waits, %0d cycles not ready)",
                     waits_seen - phase_waits, ready_low_cycles - phase_low));

    // a list that arrives after a lookup was taken is seen only by later lookups
    phase_waits = later_list_lookups;
    list_percent = 60;
    list_mode = LIST_CHASE;
    lookup_percent = 100;
    lookup_mode = LOOKUP_RECENT;
    wait_cycles(200);
    stop_activity();
    wait_lookups_done();
    if (later_list_lookups - phase_waits < 20)
      fail($sformatf("only %0d lookups met a newer list of their leaf", later_list_lookups - phase_waits));

    // fill both macros, check every leaf, then clear them with a core reset
    list_parity = -1;
    lookup_parity = -1;
    list_sequence = 0;
    list_mode = LIST_FILL;
    lookup_mode = LOOKUP_RECENT;
    lookup_percent = 50;
    wait_cycles(LEAVES);
    stop_activity();
    wait_lookups_done();
    lookup_every_leaf();

    lookup_mode = LOOKUP_RANDOM;
    lookup_percent = 100;
    assert_core_reset();
    wait_cycles(20);
    release_core();
    wait_running();
    if (first_take != ready_cycle)
      fail($sformatf("first lookup after the core reset taken at %0d, steer_req_ready rose at %0d", first_take, ready_cycle));
    lookup_mode = LOOKUP_OFF;
    wait_lookups_done();
    lookup_every_leaf();
    check_all_registers();
    drain(16);
  endtask

  task automatic run_backpressure();
    longint fall;
    power_up();
    overflow_free = 1;
    hot_leaves[0] = (18 + 100) % LOCAL_SOURCES;
    hot_leaves[1] = 3 * LOCAL_SOURCES + (18 + 100) % LOCAL_SOURCES;
    for (int hot = 0; hot < HOT_SOURCES; hot++)
      excluded_leaf[hot_leaves[hot]] = 1;
    traffic_mode = TRAFFIC_UNIFORM;
    lookup_mode = LOOKUP_RANDOM;
    lookup_percent = 20;
    wait_until(schedule.start(18));

    // egress holds every message while two sources in different partitions take every lane in turn
    fb_mode = 0;
    fall = cycle_number;
    schedule.lose(fall);
    traffic_mode = TRAFFIC_HOT;
    wait_cycles(200);
    check_register(ADDRESS_MSG_COUNT);
    wait_until(fall + 10000);
    check_register(ADDRESS_MSG_COUNT);
    check_register(ADDRESS_STATUS);
    wait_until(fall + 20000);
    for (int hot = 0; hot < HOT_SOURCES; hot++) begin
      $display("hot records of leaf %0d path %0d accepted during the stall: %0d", hot_leaves[hot], hot_paths[hot],
               hot_records[hot]);
      if (hot_records[hot] <= COUNT_LIMIT + 1 + 1000)
        fail($sformatf("only %0d records of leaf %0d in 20,000 cycles, so the overflow rule was not reached",
                       hot_records[hot], hot_leaves[hot]));
    end

    fb_mode = 1;
    traffic_mode = TRAFFIC_OFF;
    lookup_mode = LOOKUP_OFF;
    hot_check_armed = 1;
    while (hot_lists_checked < HOT_SOURCES && cycle_number < fall + 20000 + 4000)
      wait_cycles(1);
    if (hot_lists_checked < HOT_SOURCES)
      fail("the hot sources were not ranked after egress resumed");
    overflow_free = 0;
    overflow_expected = 0;
    for (int hot = 0; hot < HOT_SOURCES; hot++)
      overflow_expected |= 1 << (hot_leaves[hot] / LOCAL_SOURCES);
    check_register(ADDRESS_STATUS);
    drain(16);
    wait_cycles(WINDOW_CYCLES * 8);
    check_register(ADDRESS_MSG_COUNT);
  endtask

  task automatic run_registers();
    longint done_edge;
    bit [31:0] data;
    bit [1:0] response;

    // access rules in the AXI domain while the core is still in reset
    power_up_axi(1);
    check_all_registers();
    check_register(8'h14);
    check_register(8'h40);
    check_register(8'hFC);
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF, 4'hF, done_edge);
    write_register(ADDRESS_MSG_COUNT, 32'hFFFF_FFFF, 4'hF, done_edge);
    write_register(8'h20, 32'hFFFF_FFFF, 4'hF, done_edge);
    write_register(ADDRESS_THRESH, 32'hFFFF_FFFF, 4'h0, done_edge);
    write_register(ADDRESS_THRESH, 32'h0005_00C8, 4'h1, done_edge);
    check_register(ADDRESS_THRESH);
    write_register(ADDRESS_THRESH, 32'hFF07_FF00, 4'hA, done_edge);
    check_register(ADDRESS_THRESH);
    write_register(ADDRESS_WINDOW, 32'hFFFF_FFFF, 4'hF, done_edge);
    write_register(ADDRESS_CTRL, 32'hFFFF_FFF8, 4'hF, done_edge);
    check_all_registers();
    write_register(ADDRESS_THRESH, 32'h0001_0100, 4'hF, done_edge);
    write_register(ADDRESS_WINDOW, 32'd0, 4'hF, done_edge);
    write_register(ADDRESS_CTRL, 32'd7, 4'hF, done_edge);
    check_all_registers();
    split_write(ADDRESS_WINDOW, 32'd5, 1);
    split_write(ADDRESS_WINDOW, 32'd0, 0);
    fork
      write_register(ADDRESS_THRESH, {16'd1, 16'd255}, 4'hF, done_edge);
      check_register(ADDRESS_CTRL);
    join
    write_register(ADDRESS_THRESH, 32'h0001_0100, 4'hF, done_edge);
    check_all_registers();

    release_core();
    wait_running();
    traffic_mode = TRAFFIC_PROFILE;
    lookup_mode = LOOKUP_RECENT;
    lookup_percent = 30;
    list_mode = LIST_RANDOM;
    list_percent = 20;

    // thresholds, in full and by one byte strobe
    timed_write(20, ADDRESS_THRESH, {16'd3, 16'd150}, 4'hF);
    check_register(ADDRESS_THRESH);
    timed_write(40, ADDRESS_THRESH, 32'h0002_0000, 4'h4);
    check_register(ADDRESS_THRESH);

    // one pass without halving between halving passes
    timed_write(50, ADDRESS_WINDOW, 32'd1, 4'hF);
    check_register(ADDRESS_WINDOW);

    // counting and steering off and on again
    wait_mid_window(60);
    quiet_ctrl_write(3'b110);
    wait_cycles(150);
    quiet_ctrl_write(3'b111);
    quiet_ctrl_write(3'b011);
    wait_cycles(150);
    quiet_ctrl_write(3'b111);
    check_register(ADDRESS_CTRL);

    timed_write(PASS_WINDOWS + 80, ADDRESS_THRESH, {16'd1, 16'd256}, 4'hF);

    // the rankers stop after the window in progress and resume at the next one
    wait_mid_window(2 * PASS_WINDOWS + 24);
    write_register(ADDRESS_CTRL, 32'b101, 4'hF, done_edge);
    check_mid_window(2 * PASS_WINDOWS + 24, done_edge);
    stop_after_window = 2 * PASS_WINDOWS + 24;
    rank_stopped = 1;
    ranking_paused = 1;
    schedule.lose(done_edge + 3);
    wait_cycles(200);
    traffic_mode = TRAFFIC_OFF;
    wait_cycles(GUARD_BEFORE + 8);
    write_register(ADDRESS_CTRL, 32'b111, 4'hF, done_edge);
    schedule.restart_floor = done_edge + 3;
    rank_stopped = 0;
    ranking_paused = 0;
    while (next_window <= stop_after_window + 6 && cycle_number < done_edge + WINDOW_CYCLES * 12 + 200)
      wait_cycles(1);
    if (next_window <= stop_after_window + 6)
      fail("rankers did not resume after rank_en returned to 1");
    check_all_registers();
    drain(16);
  endtask

  function automatic int flood_window(int partition);
    return 12 + FLOOD_SPACING * partition;
  endfunction

  function automatic int flood_leaf(int partition, int index);
    return partition * LOCAL_SOURCES + (flood_window(partition) + 64 + index) % LOCAL_SOURCES;
  endfunction

  // Half the records go to one bank of one partition's sources, so that bank's queue and the
  // partition's input buffer fill, and the other half go to any bank, where they wait with the
  // stalled beats. The full bank changes every 20 cycles and takes every bank in turn. A minimum
  // total of 2 keeps the scattered single records out of the lists, so a lost or repeated record
  // shows.
  task automatic flood(int partition);
    int window;
    longint limit;
    bit full;
    window = flood_window(partition);
    if (cycle_number > schedule.start(window) - GUARD_BEFORE - 8)
      fail($sformatf("bench: the flood of partition %0d was planned too early", partition));
    wait_until(schedule.start(window) - GUARD_BEFORE - 8);
    traffic_mode = TRAFFIC_OFF;
    wait_until(schedule.start(window));

    queue_leaves.delete();
    for (int index = 0; index < FLOOD_LEAVES; index++)
      queue_leaves.push_back(flood_leaf(partition, index));
    starved_lane_cycles = 0;
    flood_start = cycle_number + 1;
    traffic_mode = TRAFFIC_QUEUE_FULL;
    wait_cycles(FLOOD_CYCLES);
    traffic_mode = TRAFFIC_OFF;
    $display("flood of partition %0d: %0d lane cycles without credit", partition, starved_lane_cycles);
    if (starved_lane_cycles < 64)
      fail($sformatf("credits were never withheld in the flood of partition %0d, so its bank queue did not fill", partition));

    limit = cycle_number + 3000;
    do begin
      wait_cycles(1);
      full = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (credits[lane] != LANE_CREDITS)
          full = 0;
      end
    end while (!full && cycle_number < limit);
    refill();
    wait_cycles(100);
    if (cycle_number > schedule.start(window + 64) - GUARD_BEFORE)
      fail($sformatf("bench: the flood of partition %0d had not drained before its sources were ranked", partition));
    traffic_mode = TRAFFIC_UNIFORM;
  endtask

  // After its flood the partition's banks are filled again, one at a time, with as many updates as
  // the places of a bank queue and the plain queue behind them hold. A queue whose room count went
  // wrong while beats waited then takes an update into a held place and loses it. Every beat of the
  // refill goes to one bank, because a second full bank would hold the beat back and hide the wrong
  // count. Each update is two unmarked records of one entry in one cycle, which the minimum total
  // of 2 lists, so a lost update shows.
  task automatic refill();
    directed_t item;
    longint limit;
    bit full;
    refill_plan.delete();
    for (int step = 0; step < NUM_BANKS * REFILL_UPDATES; step++) begin
      int bank;
      int index;
      bank = step / REFILL_UPDATES;
      index = step % REFILL_UPDATES;
      item.leaf = queue_leaves[(5 * bank + index) % FLOOD_LEAVES];
      item.path = 16 * (bank % 4) + bank;
      refill_plan.push_back(item);
    end

    starved_lane_cycles = 0;
    traffic_mode = TRAFFIC_REFILL;
    limit = cycle_number + 2000;
    do begin
      wait_cycles(1);
      full = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (credits[lane] != LANE_CREDITS)
          full = 0;
      end
    end while ((refill_plan.size() > 0 || !full) && cycle_number < limit);
    traffic_mode = TRAFFIC_OFF;
    $display("refill: %0d lane cycles without credit", starved_lane_cycles);
    if (refill_plan.size() > 0 || !full)
      fail($sformatf("refill stopped with %0d updates unsent", refill_plan.size()));
    if (starved_lane_cycles == 0)
      fail("credits were never withheld in the refill, so no bank queue filled");
  endtask

  task automatic run_queue_full();
    longint done_edge;
    power_up_axi(1);
    write_register(ADDRESS_THRESH, {16'd2, 16'd256}, 4'hF, done_edge);
    release_core();
    wait_running();
    fb_mode = 2;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      for (int index = 0; index < FLOOD_LEAVES; index++)
        excluded_leaf[flood_leaf(partition, index)] = 1;
    end
    traffic_mode = TRAFFIC_UNIFORM;
    for (int partition = 0; partition < PARTITIONS; partition++)
      flood(partition);

    // every source is ranked once more after the last flood
    wait_until(schedule.start(flood_window(PARTITIONS - 1) + PASS_WINDOWS + 8));
    check_all_registers();
    drain(16);
    wait_cycles(WINDOW_CYCLES * 4 + 64);
    expect_windows_through(cycle_number);
  endtask

  function automatic void add_directed(directed_t item);
    int place;
    place = directed.size();
    while (place > 0 && directed[place - 1].cycle > item.cycle)
      place--;
    directed.insert(place, item);
  endfunction

  // records at X-10 from their bank pair's first read edge X are counted, one at X-9 is not
  task automatic latency_probe(int window, int partition, int counted_half, int missed_half);
    int leaf;
    int counted_path;
    int missed_path;
    directed_t item;
    if (cycle_number > schedule.start(window) - GUARD_BEFORE - 24)
      fail($sformatf("bench: probe of window %0d planned too late", window));
    wait_until(schedule.start(window) - GUARD_BEFORE - 24);
    traffic_mode = TRAFFIC_OFF;
    leaf = partition * LOCAL_SOURCES + window % LOCAL_SOURCES;
    counted_path = random.below(32) + 32 * counted_half;
    do
      missed_path = random.below(32) + 32 * missed_half;
    while (missed_path % NUM_BANKS == counted_path % NUM_BANKS);
    $display("latency probe, window %0d leaf %0d: paths %0d and %0d on every lane at cycle X-10 and path %0d at X-9 of their bank pairs",
             window, leaf, counted_path, counted_path ^ 16, missed_path);
    item.leaf = leaf;

    // every lane sends to one word in that cycle, which makes a single update
    for (int lane = 0; lane < LANES; lane++) begin
      item.lane = lane;
      item.path = (lane % 3 == 1) ? counted_path ^ 16 : counted_path;
      item.mark = lane % 4 == 0;
      item.cycle = schedule.start(window) + pair_offset(counted_path) - 10;
      add_directed(item);
    end
    item.lane = 1;
    item.path = missed_path;
    item.mark = 0;
    item.cycle = schedule.start(window) + pair_offset(missed_path) - 9;
    add_directed(item);
    wait_until(schedule.start(window) + WINDOW_CYCLES + GUARD_AFTER);
    traffic_mode = TRAFFIC_SPARSE;
  endtask

  // Round robin pairing of the eight lanes: seven rounds of four disjoint pairs hold every pair once.
  function automatic void lane_pair(int round, int index, output int first, output int second);
    int one;
    int other;
    if (index == 0) begin
      one = LANES - 1;
      other = round;
    end else begin
      one = (round + index) % (LANES - 1);
      other = (round - index + LANES - 1) % (LANES - 1);
    end
    first = (one < other) ? one : other;
    second = (one < other) ? other : one;
  endfunction

  // Every pair of lanes sends two records of one path in one cycle, at X-10 of that path's bank,
  // in every partition. Both must be counted in the ranking at X, which holds only if the two
  // records were merged into one update. Each source gets eight such paths, so all are listed.
  task automatic pair_probe(int window);
    int pairs;
    int slots;
    int probe_window;
    int bank;
    int first;
    int second;
    directed_t item;
    pairs = LANES * (LANES - 1) / 2;
    slots = 8;
    if (cycle_number > schedule.start(window) - GUARD_BEFORE - 24)
      fail($sformatf("bench: pair probe of window %0d planned too late", window));
    wait_until(schedule.start(window) - GUARD_BEFORE - 24);
    traffic_mode = TRAFFIC_OFF;
    for (int step = 0; step < pairs * PARTITIONS / 4; step++) begin
      probe_window = window + step / slots;
      bank = (NUM_BANKS == 16) ? 2 * (step % slots) : step % slots;
      for (int index = 0; index < 4; index++) begin
        lane_pair(step % (LANES - 1), index, first, second);
        item.leaf = ((index + step / (LANES - 1)) % PARTITIONS) * LOCAL_SOURCES + probe_window % LOCAL_SOURCES;
        item.path = bank + 16 * ((step + index) % 4);
        item.cycle = schedule.start(probe_window) + pair_offset(bank) - 10;
        item.lane = first;
        item.mark = 0;
        add_directed(item);
        item.lane = second;
        item.mark = 1;
        add_directed(item);
      end
    end
    wait_until(schedule.start(probe_window) + WINDOW_CYCLES + GUARD_AFTER);
    traffic_mode = TRAFFIC_SPARSE;
  endtask

  task automatic run_ranking();
    int probes [4];
    power_up();
    probes[0] = 40;
    probes[1] = 48;
    probes[2] = 90;
    probes[3] = 98;
    for (int index = 0; index < 4; index++) begin
      for (int partition = 0; partition < PARTITIONS; partition++)
        excluded_leaf[partition * LOCAL_SOURCES + probes[index] % LOCAL_SOURCES] = 1;
    end
    for (int window = 20; window < 24; window++) begin
      for (int partition = 0; partition < PARTITIONS; partition++)
        excluded_leaf[partition * LOCAL_SOURCES + window] = 1;
    end
    traffic_mode = TRAFFIC_SPARSE;
    lookup_mode = LOOKUP_RANDOM;
    lookup_percent = 10;
    pair_probe(20);
    latency_probe(probes[0], 0, 0, 0);
    latency_probe(probes[1], 1, 1, 1);

    // a minimum total of 0 still leaves zero-total paths out, and a limit of 0 keeps only unmarked paths
    timed_write(60, ADDRESS_THRESH, {16'd0, 16'd256}, 4'hF);
    timed_write(70, ADDRESS_THRESH, {16'd4, 16'd96}, 4'hF);
    timed_write(84, ADDRESS_THRESH, {16'd1, 16'd256}, 4'hF);
    latency_probe(probes[2], 2, 0, 1);
    latency_probe(probes[3], 3, 1, 0);
    timed_write(100, ADDRESS_THRESH, {16'd0, 16'd0}, 4'hF);
    timed_write(PASS_WINDOWS + 2, ADDRESS_THRESH, {16'd1, 16'd256}, 4'hF);
    wait_until(schedule.start(PASS_WINDOWS + 12));
    drain(16);
    wait_cycles(WINDOW_CYCLES * 4 + 64);
    expect_windows_through(cycle_number);
  endtask

  // Updates of both words of one bank read as close to the ranker's pair as the port schedule allows:
  // pairs of update reads ending three edges before the pair, the same word read back to back, and
  // updates held over the pair into the edges after its writes. Those presented at X-10 or earlier
  // count in this ranking, the rest in the next pass.
  task automatic bank_probe(int window, int partition, int bank);
    int offsets [10] = '{-15, -14, -11, -10, -9, -8, -6, -5, -3, -2};
    int words [10] = '{0, 0, 1, 0, 0, 1, 1, 0, 0, 1};
    directed_t item;
    if (cycle_number > schedule.start(window) - GUARD_BEFORE - 24)
      fail($sformatf("bench: bank probe of window %0d planned too late", window));
    wait_until(schedule.start(window) - GUARD_BEFORE - 24);
    traffic_mode = TRAFFIC_OFF;
    item.leaf = partition * LOCAL_SOURCES + window % LOCAL_SOURCES;
    $display("bank probe, window %0d leaf %0d: bank %0d read by updates from X-8 to X-3 and after the ranker's writes",
             window, item.leaf, bank);
    for (int index = 0; index < 10; index++) begin
      item.cycle = schedule.start(window) + pair_offset(bank) + offsets[index];
      item.lane = index % LANES;
      item.path = bank + 32 * words[index] + NUM_BANKS * (index % (32 / NUM_BANKS));
      item.mark = index % 3 != 1;
      add_directed(item);
    end
    wait_until(schedule.start(window) + WINDOW_CYCLES + GUARD_AFTER);
    traffic_mode = TRAFFIC_UNIFORM;
  endtask

  // A core reset in mid-traffic with a record on every lane in every cycle from the reset to the first
  // credit, all for the sources that the first windows rank, so that one counted record would be
  // listed. After the sweep a lookup waits at the port, and every lane sends in the first cycle that
  // its credit allows.
  task automatic run_reset_press();
    int probe_windows [2];
    longint pressed_before;
    directed_t item;
    probe_windows[0] = 40;
    probe_windows[1] = 48;
    press_lanes = 1;
    power_up();
    fb_mode = 2;
    traffic_mode = TRAFFIC_UNIFORM;
    lookup_mode = LOOKUP_RANDOM;
    lookup_percent = 30;
    list_mode = LIST_RANDOM;
    list_percent = 20;
    wait_until(schedule.start(20) + 7);

    pressed_before = pressed_records;
    lookup_percent = 100;
    assert_core_reset();
    wait_cycles(12);
    release_core();
    wait_running();
    if (first_take != ready_cycle)
      fail($sformatf("first lookup after the core reset taken at %0d, steer_req_ready rose at %0d", first_take, ready_cycle));
    $display("reset_press: %0d records pressed from the core reset to the first credit", pressed_records - pressed_before);
    if (pressed_records - pressed_before < LANES * (SWEEP_CYCLES + 12))
      fail("bench: the lanes were not pressed through the whole reset and sweep");

    // every lane in cycle C0+1, to the sources of the first windows
    traffic_mode = TRAFFIC_OFF;
    for (int lane = 0; lane < LANES; lane++) begin
      item.cycle = first_credit + 1;
      item.lane = lane;
      item.leaf = (lane % PARTITIONS) * LOCAL_SOURCES + lane / PARTITIONS;
      item.path = (lane * 9) % PATHS;
      item.mark = lane % 2;
      add_directed(item);
    end
    wait_cycles(2);
    lookup_percent = 30;
    traffic_mode = TRAFFIC_UNIFORM;
    for (int index = 0; index < 2; index++) begin
      excluded_leaf[index * LOCAL_SOURCES + probe_windows[index]] = 1;
      bank_probe(probe_windows[index], index, PROBE_BANK % NUM_BANKS);
    end

    // the probed sources are ranked once more with the updates held over their first ranking
    wait_until(schedule.start(probe_windows[1] + PASS_WINDOWS) + WINDOW_CYCLES + GUARD_AFTER);
    check_all_registers();
    drain(16);
    wait_cycles(WINDOW_CYCLES * 4 + 64);
    expect_windows_through(cycle_number);
    if (next_window <= probe_windows[1] + PASS_WINDOWS)
      fail($sformatf("the probed sources were not ranked a second time (%0d windows)", next_window));
  endtask

  // Records go to a quarter of the sources only, so each of their paths collects enough counts for
  // fractions of every size, and most lists are full.
  task automatic run_fractions();
    power_up();
    traffic_mode = TRAFFIC_FRACTIONS;
    lookup_mode = LOOKUP_RANDOM;
    lookup_percent = 10;
    timed_write(PASS_WINDOWS + 16, ADDRESS_THRESH, {16'd6, 16'd180}, 4'hF);
    timed_write(PASS_WINDOWS + 80, ADDRESS_THRESH, {16'd1, 16'd256}, 4'hF);
    wait_until(schedule.start(2 * PASS_WINDOWS + 8));
    check_all_registers();
    drain(16);
    wait_cycles(WINDOW_CYCLES * 4 + 64);
    expect_windows_through(cycle_number);
  endtask

  // In shift the AXI clock gate is open on the internal scan enable, so axi_aclk carries
  // group 4's pulses while the sampled enable is high and stays low otherwise.
  function automatic void check_group_four_pulse(int group);
    bit expected;
    expected = group == 4 && sampled_enable;
    if (axi_aclk !== expected)
      fail($sformatf("axi_aclk %b during the pulse of group %0d with the sampled scan enable %b", axi_aclk, group,
                     sampled_enable));
  endfunction

  // scan: one shift period of five pulses, groups 0 to 4, from one load edge to the next
  task automatic scan_period(bit change, real offset, bit value);
    if (change) begin
      fork
        begin
          #((1.0 + offset) * 1ns);
          scan_en = value;
        end
      join_none
    end
    #(1ns);
    for (int group = 0; group < 5; group++) begin
      scan_clk = 1'b1;
      #(0.2ns);
      check_group_four_pulse(group);
      #(0.7ns);
      check_group_four_pulse(group);
      #(0.1ns);
      if (group == 4 && sampled_enable)
        group_four_pulses++;
      if (group == 4)
        sampled_enable = scan_en;
      scan_clk = 1'b0;
      scan_pulses++;
      scan_in = {axi_random.word32(), axi_random.word32()};
      if (group < 4)
        #(1ns);
    end
  endtask

  always @(scan_clk or clk) begin
    #(20ps);
    if (scan_observe) begin
      if ($isunknown({rec_credit, fb_valid, steer_req_ready, steer_rsp_valid, axi_aclk, axi_awready, axi_wready,
                      axi_bvalid, axi_arready, axi_rvalid, scan_out}))
        fail($sformatf("output unknown in test mode: rec_credit %b fb_valid %b steer_req_ready %b steer_rsp_valid %b axi_aclk %b axi ready %b%b%b valid %b%b scan_out %h",
                       rec_credit, fb_valid, steer_req_ready, steer_rsp_valid, axi_aclk, axi_awready, axi_wready,
                       axi_arready, axi_bvalid, axi_rvalid, scan_out));
      if (axi_aclk === 1'b1 && clk !== 1'b1 && scan_clk !== 1'b1)
        fail("axi_aclk high while clk and scan_clk are low");
    end
  end

  task automatic run_scan();
    real fall_offsets [6];
    fall_offsets[0] = -0.95;
    fall_offsets[1] = 3.95;
    fall_offsets[2] = 0.5;
    fall_offsets[3] = 2.2;
    fall_offsets[4] = -0.3;
    fall_offsets[5] = 3.6;

    power_up();
    traffic_mode = TRAFFIC_PROFILE;
    lookup_mode = LOOKUP_RANDOM;
    lookup_percent = 30;
    wait_cycles(150);
    drain(32);

    // stop the core clock low and enter shift
    engine_enabled = 0;
    axi_clock_check = 0;
    axi_monitor_on = 0;
    axi_reset_check = 0;
    clock_running = 0;
    #(3ns);
    sampled_enable = 0;
    test_mode = 1'b1;
    #(2ns);
    scan_en = 1'b1;
    scan_observe = 1;
    #(2ns);
    repeat (4)
      scan_period(0, 0.0, 0);

    for (int step = 0; step < 6; step++) begin
      // a scan_en pulse wholly between a load and the next stable window is never sampled
      fork
        begin
          #(4.8ns);
          scan_en = 1'b1;
        end
      join_none
      scan_period(1, -0.9, 0);
      repeat (1 + step % 3)
        scan_period(0, 0.0, 0);

      // lower scan_en, let the sampled enable fall, then capture on clk
      scan_period(1, fall_offsets[step], 0);
      scan_period(0, 0.0, 0);
      #(2ns);
      repeat (1 + step % 2) begin
        clk = 1'b1;
        #(high_ps * 1ps);
        clk = 1'b0;
        #(low_ps * 1ps);
      end
      #(2ns);
      scan_en = 1'b1;
      #(1ns);
      repeat (2)
        scan_period(0, 0.0, 0);
    end
    $display("scan: %0d scan_clk pulses, %0d of them group 4 pulses on axi_aclk, 6 capture cycles", scan_pulses,
             group_four_pulses);
    if (group_four_pulses == 0)
      fail("no group 4 pulse was expected on axi_aclk in shift");

    // back to functional mode, with both resets as at power-up
    #(2ns);
    scan_en = 1'b0;
    #(2ns);
    test_mode = 1'b0;
    #(2ns);
    scan_observe = 0;
    engine_enabled = 1;
    power_up(0);
    traffic_mode = TRAFFIC_PROFILE;
    lookup_mode = LOOKUP_RANDOM;
    lookup_percent = 30;
    list_mode = LIST_RANDOM;
    list_percent = 20;
    wait_until(schedule.start(24));
    check_all_registers();
    drain(16);
    wait_cycles(WINDOW_CYCLES * 4 + 64);
    expect_windows_through(cycle_number);
  endtask

  // Shift frame: group 0 pulses after a lead, then groups 1 to 4 at equal gaps, the last ending
  // with the frame. With +shift_slot the frame is group 0's 2 ns period, and groups 1 to 4 take
  // short pulses in its low phase, so the stagger ring still advances once a pulse.
  function automatic real pulse_ns(int group);
    return shift_slot && group > 0 ? SHORT_PULSE_NS : 1.0;
  endfunction

  function automatic real gap_ns();
    return shift_slot ? SHORT_PULSE_NS : 1.0;
  endfunction

  function automatic real frame_lead_ns();
    return shift_slot ? 2.0 * SHORT_PULSE_NS : 1.0;
  endfunction

  function automatic real pulse_at_ns(int group);
    if (group == 0)
      return frame_lead_ns();
    return frame_lead_ns() + pulse_ns(0) + group * gap_ns() + (group - 1) * pulse_ns(group);
  endfunction

  // The slot of a group opens a little before its rising edge and closes as long after its
  // falling edge, so that neither edge of its pulse lies on a slot boundary.
  function automatic real slot_lead_ns();
    return shift_slot ? SHORT_LEAD_NS : SLOT_LEAD_NS;
  endfunction

  function automatic real slot_from_ns(real frame_ns, int group);
    return frame_ns + pulse_at_ns(group) - slot_lead_ns();
  endfunction

  function automatic bit in_slot(int group, real now_ns);
    real from_ns;
    from_ns = slot_from_ns(frame_start_ns, group);
    return now_ns >= from_ns && now_ns < from_ns + pulse_ns(group) + 2.0 * slot_lead_ns();
  endfunction

  task automatic fill_frame();
    frame_start_ns = $realtime / 1ns;
    fill_frames++;
    #(frame_lead_ns() * 1ns);
    for (int group = 0; group < GROUPS; group++) begin
      scan_clk = 1'b1;
      #(pulse_ns(group) * 1ns);
      scan_clk = 1'b0;
      scan_in[8*group +: 8] = 8'(random.word32());
      if (group < GROUPS - 1)
        #(gap_ns() * 1ns);
    end
  endtask

  // group 4's pulses reach axi_aclk in shift
  always @(posedge axi_aclk) begin
    if (fill_observe) begin
      if (!in_slot(4, $realtime / 1ns))
        fail($sformatf("axi_aclk pulse at %.3f ns, %.3f ns into the frame, outside the slot of group 4",
                       $realtime / 1ns, $realtime / 1ns - frame_start_ns));
      group_four_seen++;
    end
  end

  // a chain output moves only on its own group's pulse
  always @(scan_out) begin
    if (fill_observe) begin
      for (int chain = 0; chain < 40; chain++) begin
        if (scan_out[chain] !== previous_scan_out[chain] && !in_slot(chain / 8, $realtime / 1ns))
          fail($sformatf("scan_out[%0d] changed at %.3f ns into the frame, outside the slot of group %0d", chain,
                         $realtime / 1ns - frame_start_ns, chain / 8));
      end
    end
    previous_scan_out = scan_out;
  end

  task automatic run_shift_fill();
    real measured_ns;
    int frames_before;
    shift_slot = $test$plusargs("shift_slot");
    power_up();
    wait_cycles(16);

    // stop the core clock low and enter shift
    engine_enabled = 0;
    axi_clock_check = 0;
    axi_monitor_on = 0;
    axi_reset_check = 0;
    clock_running = 0;
    #(3ns);
    test_mode = 1'b1;
    #(2ns);
    scan_en = 1'b1;
    scan_observe = 1;
    previous_scan_out = scan_out;
    fill_observe = 1;

    // Start the frames on a whole nanosecond, so that the printed windows have exact lengths.
    #((2.0 + $ceil($realtime / 1ns) - $realtime / 1ns) * 1ns);

    // the sampled enable rises at the end of the first frame, so every group shifts from the second on
    repeat (FILL_FRAMES + 1)
      fill_frame();
    frames_before = group_four_seen;
    measured_ns = $realtime / 1ns;
    fill_frame();
    if (group_four_seen != frames_before + 1)
      fail($sformatf("%0d group 4 pulses on axi_aclk in the measured frame", group_four_seen - frames_before));
    repeat (TAIL_FRAMES)
      fill_frame();
    fill_observe = 0;

    $display("shift_fill: %0d frames, %0d shifted before the measured frame at %.3f ns, longest chain %0d",
             fill_frames, frames_before, measured_ns, LONGEST_CHAIN);
    if (frames_before < LONGEST_CHAIN)
      fail($sformatf("%0d shift frames before the measured frame do not fill a chain of %0d", frames_before,
                     LONGEST_CHAIN));
    if (group_four_seen != fill_frames - 1)
      fail($sformatf("%0d group 4 pulses on axi_aclk in %0d frames, one in every frame after the first expected",
                     group_four_seen, fill_frames));
    $display("FIGURE shift_frames %0d", frames_before);

    // one whole period of group 0, holding every pulse of the measured frame
    if (shift_slot) begin
      $display("FIGURE shift_slot_from_ns %.3f", slot_from_ns(measured_ns, 0));
      $display("FIGURE shift_slot_to_ns %.3f", slot_from_ns(measured_ns, 0) + 2.0);
    end else begin
      // each group's slot, and the whole frame that the slot opens
      for (int group = 0; group < GROUPS; group++) begin
        $display("FIGURE shift_from_ns_g%0d %.3f", group, slot_from_ns(measured_ns, group));
        $display("FIGURE shift_to_ns_g%0d %.3f", group, slot_from_ns(measured_ns, group) + 2.0);
        $display("FIGURE shift_frame_to_ns_g%0d %.3f", group, slot_from_ns(measured_ns, group) + 10.0);
      end
    end

    #(2ns);
    scan_en = 1'b0;
    #(10ns);
    test_mode = 1'b0;
    scan_observe = 0;
  endtask

  initial begin
    int half;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    half = int'(period_ns * 1000.0);
    high_ps = half / 2;
    low_ps = half - high_ps;

    random = new(seed);
    axi_random = new(seed + 7919);
    counters = new();
    lists = new();
    registers = new();
    history = new();
    schedule = new();
    history.restart(registers.snapshot(0));
    for (int lane = 0; lane < LANES; lane++)
      credits[lane] = 0;
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      excluded_leaf[leaf] = 0;
      list_seen[leaf] = -1;
    end
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      partition_first[partition] = 0;
      partition_last[partition] = 0;
      partition_messages[partition] = 0;
    end
    idle_inputs();
    rst_n = 1'b0;
    axi_aresetn = 1'b0;

    $display("test %s seed %0d period %0d ps banks %0d window %0d cycles", test_name, seed, half, NUM_BANKS, WINDOW_CYCLES);
    case (test_name)
      "workload": begin
        cycle_limit = RATE_CYCLES + 3000;
        run_workload();
      end
      "reset_core": begin
        cycle_limit = 120 * WINDOW_CYCLES + 4000;
        run_reset_core();
      end
      "reset_axi": begin
        cycle_limit = 80 * WINDOW_CYCLES + 5000;
        run_reset_axi();
      end
      "steering": begin
        cycle_limit = 12000;
        run_steering();
      end
      "backpressure": begin
        cycle_limit = 30000;
        run_backpressure();
      end
      "registers": begin
        cycle_limit = 3 * PASS_CYCLES + 3000;
        run_registers();
      end
      "queue_full": begin
        cycle_limit = 320 * WINDOW_CYCLES + 4000;
        run_queue_full();
      end
      "ranking": begin
        cycle_limit = PASS_CYCLES + 40 * WINDOW_CYCLES + 2000;
        run_ranking();
      end
      "reset_press": begin
        cycle_limit = 2 * PASS_CYCLES + 80 * WINDOW_CYCLES + 3000;
        run_reset_press();
      end
      "fractions": begin
        cycle_limit = 2 * PASS_CYCLES + 20 * WINDOW_CYCLES + 2000;
        run_fractions();
      end
      "scan": begin
        cycle_limit = 60 * WINDOW_CYCLES + 3000;
        run_scan();
      end
      "shift_fill": begin
        cycle_limit = 3000;
        run_shift_fill();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    report_and_finish();
  end

  // time watchdog in case the clocks stop
  initial begin
    #(200us);
    fail("time watchdog");
    report_and_finish();
  end

endmodule
