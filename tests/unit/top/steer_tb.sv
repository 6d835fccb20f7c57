`timescale 1ns / 1ps

module steer_tb;

  localparam int CYCLES = 20000;
  localparam int MAX_EDGES = CYCLES + 2000;

  logic clk = 1'b0;
  logic core_reset = 1'b1;
  logic cfg_steer_en = 1'b1;
  logic sweep_done;
  logic rl_valid = 1'b0;
  logic [63:0] rl_data = '0;
  logic steer_req_valid = 1'b0;
  logic steer_req_ready;
  logic [8:0] steer_req_leaf = '0;
  logic [15:0] steer_req_entropy = '0;
  logic [7:0] steer_req_tag = '0;
  logic steer_rsp_valid;
  logic [5:0] steer_rsp_path;
  logic steer_rsp_hit;
  logic [7:0] steer_rsp_tag;

  pfr_list_store u_dut (
    .clk(clk),
    .core_reset(core_reset),
    .cfg_steer_en(cfg_steer_en),
    .sweep_done(sweep_done),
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

  always #0.5 clk = ~clk;

  // reference state
  logic [3:0] ref_length [512];
  logic [47:0] ref_path [512];
  int edge_count = 0;
  int release_edge = -1;
  int first_ready_edge = -1;
  bit list_at [MAX_EDGES];
  bit list_parity_at [MAX_EDGES];
  bit ready_at [MAX_EDGES];

  int take_edge [$];
  bit take_parity [$];
  logic [7:0] expect_tag [$];
  logic [5:0] expect_path [$];
  logic expect_hit [$];
  int read_edges [$];
  int arrive_edges [$];
  int responses = 0;
  int hits = 0;
  int waits = 0;
  int errors = 0;
  int last_read = -100;
  bit steer_en_model = 1'b1;

  int leaf_pool [8] = '{2, 3, 4, 5, 300, 301, 510, 511};

  initial begin
    for (int leaf = 0; leaf < 512; leaf++) begin
      ref_length[leaf] = 4'd0;
      ref_path[leaf] = '0;
    end
  end

  // sample at each rising edge
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  always @(posedge clk) begin
    automatic int e = edge_count + 1;
    automatic logic [3:0] length;
    automatic int clamped;
    automatic int index;

    if (release_edge < 0 && !core_reset) begin
      release_edge = e;
    end
    ready_at[e] = steer_req_ready;
    if (steer_req_ready && first_ready_edge < 0 && release_edge >= 0) begin
      first_ready_edge = e;
      if (first_ready_edge - release_edge != 257) begin
        $error("sweep: ready first high at edge %0d, %0d after reset release", e, e - release_edge);
        errors++;
      end
    end

    // lists sampled at this edge are visible to a request taken at it
    list_at[e] = 1'b0;
    if (rl_valid && first_ready_edge >= 0) begin
      length = rl_data[12:9];
      ref_length[rl_data[8:0]] = (length > 4'd8) ? 4'd8 : length;
      ref_path[rl_data[8:0]] = rl_data[63:16];
      list_at[e] = 1'b1;
      list_parity_at[e] = rl_data[0];
    end

    if (steer_req_valid && steer_req_ready) begin
      clamped = ref_length[steer_req_leaf];
      take_edge.push_back(e);
      take_parity.push_back(steer_req_leaf[0]);
      expect_tag.push_back(steer_req_tag);
      if (clamped != 0 && steer_en_model) begin
        index = (int'(steer_req_entropy) * clamped) >> 16;
        expect_path.push_back(ref_path[steer_req_leaf][6 * index +: 6]);
        expect_hit.push_back(1'b1);
      end else begin
        expect_path.push_back(steer_req_entropy[5:0]);
        expect_hit.push_back(1'b0);
      end
    end

    if (steer_rsp_valid) begin
      automatic int read_edge;
      automatic int arrive;
      if (expect_tag.size() == 0) begin
        $error("response without request at edge %0d", e);
        errors++;
      end else begin
        arrive = take_edge[0] + 2;
        if (last_read + 1 > arrive) begin
          arrive = last_read + 1;
        end
        read_edge = arrive;
        while (list_at[read_edge - 1] && list_parity_at[read_edge - 1] == take_parity[0]) begin
          read_edge++;
        end
        waits += read_edge - (take_edge[0] + 2);
        arrive_edges.push_back(arrive);
        read_edges.push_back(read_edge);
        last_read = read_edge;
        if (e != read_edge + 4) begin
          $error("tag %0d taken at %0d answered at %0d, expected %0d", expect_tag[0], take_edge[0], e, read_edge + 4);
          errors++;
        end
        if (steer_rsp_tag !== expect_tag[0] || steer_rsp_path !== expect_path[0] || steer_rsp_hit !== expect_hit[0]) begin
          $error("tag %0d: got path %0d hit %0d tag %0d, expected path %0d hit %0d", expect_tag[0], steer_rsp_path, steer_rsp_hit, steer_rsp_tag, expect_path[0], expect_hit[0]);
          errors++;
        end
        hits += expect_hit[0];
        void'(take_edge.pop_front());
        void'(take_parity.pop_front());
        void'(expect_tag.pop_front());
        void'(expect_path.pop_front());
        void'(expect_hit.pop_front());
        responses++;
      end
    end
  end

  // stimulus after each falling edge
  task automatic drive(int list_percent, int request_percent, int pool_size);
    @(negedge clk);
    rl_valid = ($urandom_range(99) < list_percent);
    rl_data = {$urandom, $urandom};
    rl_data[8:0] = 9'(leaf_pool[$urandom_range(pool_size - 1)]);
    rl_data[12:9] = 4'($urandom_range(15));
    steer_req_valid = ($urandom_range(99) < request_percent);
    steer_req_leaf = 9'(leaf_pool[$urandom_range(pool_size - 1)]);
    if ($urandom_range(9) == 0) begin
      steer_req_leaf = 9'($urandom_range(511));
    end
    steer_req_entropy = 16'($urandom);
    steer_req_tag = steer_req_tag + 8'd1;
  endtask

  initial begin
    repeat (5) @(negedge clk);
    core_reset = 1'b0;

    // lists during the sweep are dropped, the one in the first ready cycle is kept
    @(negedge clk);
    while (!steer_req_ready) begin
      rl_valid = 1'b1;
      rl_data = {$urandom, $urandom};
      rl_data[12:0] = {4'd3, 9'd100};
      @(negedge clk);
    end
    rl_data[12:0] = {4'd3, 9'd101};
    steer_req_valid = 1'b1;
    steer_req_leaf = 9'd100;
    @(negedge clk);
    rl_valid = 1'b0;
    steer_req_leaf = 9'd101;
    @(negedge clk);
    steer_req_valid = 1'b0;
    repeat (10) @(negedge clk);
    if (hits != 1 || responses != 2) begin
      $error("sweep end: %0d responses and %0d hits, expected 2 and 1", responses, hits);
      errors++;
    end

    // random lists and lookups on a few leaves, so that lists often meet lookups
    repeat (6000) drive(30, 60, 8);

    // back-to-back lists to the even macro under a lookup every cycle
    repeat (2000) drive(100, 100, 1);
    repeat (2000) drive(90, 90, 3);

    // steering disabled
    rl_valid = 1'b0;
    steer_req_valid = 1'b0;
    repeat (20) @(negedge clk);
    cfg_steer_en = 1'b0;
    steer_en_model = 1'b0;
    repeat (5) @(negedge clk);
    repeat (1000) drive(30, 60, 8);
    rl_valid = 1'b0;
    steer_req_valid = 1'b0;
    repeat (20) @(negedge clk);
    cfg_steer_en = 1'b1;
    steer_en_model = 1'b1;
    repeat (5) @(negedge clk);
    repeat (4000) drive(50, 70, 8);
    rl_valid = 1'b0;
    steer_req_valid = 1'b0;
    repeat (30) @(negedge clk);

    // ready is low exactly while a lookup waits at its macro
    for (int request = 0; request < read_edges.size(); request++) begin
      for (int e = arrive_edges[request]; e < read_edges[request]; e++) begin
        if (ready_at[e] !== 1'b0) begin
          $error("ready high in cycle %0d while lookup %0d waits", e, request);
          errors++;
        end
      end
      if (ready_at[read_edges[request]] !== 1'b1) begin
        $error("ready low in cycle %0d when lookup %0d reads", read_edges[request], request);
        errors++;
      end
    end
    for (int e = first_ready_edge; e < edge_count; e++) begin
      if (!ready_at[e]) begin
        automatic bit waiting = 1'b0;
        foreach (read_edges[request]) begin
          if (e >= arrive_edges[request] && e < read_edges[request]) begin
            waiting = 1'b1;
          end
        end
        if (!waiting) begin
          $error("ready low in cycle %0d with no lookup waiting", e);
          errors++;
        end
      end
    end

    if (expect_tag.size() != 0) begin
      $error("%0d lookups not answered", expect_tag.size());
      errors++;
    end
    if (responses < 5000 || hits < 1000 || waits < 500) begin
      $error("weak run: %0d responses, %0d hits, %0d wait cycles", responses, hits, waits);
      errors++;
    end
    $display("steer: %0d responses, %0d hits, %0d wait cycles, %0d errors", responses, hits, waits, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
