module pfr_list_store
  import pfr_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        cfg_steer_en,
  output logic        sweep_done,

  // received lists
  input  logic        rl_valid,
  input  logic [63:0] rl_data,

  // steering lookup
  input  logic        steer_req_valid,
  output logic        steer_req_ready,
  input  logic [8:0]  steer_req_leaf,
  input  logic [15:0] steer_req_entropy,
  input  logic [7:0]  steer_req_tag,
  output logic        steer_rsp_valid,
  output logic [5:0]  steer_rsp_path,
  output logic        steer_rsp_hit,
  output logic [7:0]  steer_rsp_tag
);

  localparam int LIST_BITS = 52;

  function automatic logic [2:0] path_index(logic [15:0] entropy, int length);
    logic [19:0] product;
    product = 20'(entropy) * 20'(length);
    return product[18:16];
  endfunction

  function automatic logic [63:0] list_word(logic [LIST_BITS-1:0] list);
    return {list[51:4], 3'b000, list[3:0], 9'd0};
  endfunction

  function automatic logic [LIST_BITS-1:0] word_list(logic [63:0] word);
    return {word[63:16], word[12:9]};
  endfunction

  logic reset_q;
  logic steer_en_q;
  logic sweeping_q;
  logic [7:0] sweep_address_q;
  logic done_q;
  logic ready_q;
  logic ready_port_q;

  // received list register
  logic rl_valid_q;
  logic rl_parity_q;
  logic [7:0] rl_address_q;
  logic [3:0] rl_length_q;
  logic [47:0] rl_path_q;

  // stage 1: request input register
  logic s1_valid_q;
  logic [8:0] s1_leaf_q;
  logic [15:0] s1_entropy_q;
  logic [7:0] s1_tag_q;
  logic s1_fresh_q;
  logic s1_pending_q;
  logic s1_snap_valid_q;
  logic [LIST_BITS-1:0] s1_snap_q;

  // stage 2: macro address register
  logic s2_valid_q;
  logic s2_parity_q;
  logic [7:0] s2_address_q;
  logic [8:1][2:0] s2_index_q;
  logic [5:0] s2_entropy_q;
  logic [7:0] s2_tag_q;
  logic s2_pending_q;
  logic s2_snap_valid_q;
  logic [LIST_BITS-1:0] s2_snap_q;

  // stage 3: macro read
  logic s3_valid_q;
  logic s3_parity_q;
  logic [8:1][2:0] s3_index_q;
  logic [5:0] s3_entropy_q;
  logic [7:0] s3_tag_q;
  logic s3_snap_valid_q;
  logic [LIST_BITS-1:0] s3_snap_q;

  // stages 4 to 6: path select, transit and response registers
  logic s4_valid_q;
  logic [2:0] s4_index_q;
  logic [47:0] s4_paths_q;
  logic [5:0] s4_entropy_q;
  logic s4_hit_q;
  logic [7:0] s4_tag_q;
  logic s5_valid_q;
  logic [5:0] s5_path_q;
  logic s5_hit_q;
  logic [7:0] s5_tag_q;
  logic s6_valid_q;
  logic [5:0] s6_path_q;
  logic s6_hit_q;
  logic [7:0] s6_tag_q;

  logic [1:0][63:0] read_word;
  logic [1:0] macro_enable;
  logic [1:0] macro_write;
  logic [1:0][7:0] macro_address;
  logic [63:0] write_word;

  logic done_next;
  logic accept;
  logic blocked;
  logic read;
  logic s1_move;
  logic s1_write_hit;
  logic s2_write_hit;
  logic s1_snap_valid_next;
  logic [LIST_BITS-1:0] s1_snap_next;
  logic s1_pending_next;
  logic s2_snap_valid_next;
  logic [LIST_BITS-1:0] s2_snap_next;
  logic s2_pending_next;
  logic s2_valid_next;
  logic s2_parity_next;
  logic rl_valid_next;
  logic blocked_next;
  logic [LIST_BITS-1:0] s3_list;
  logic [3:0] s3_length;
  logic [2:0] s3_index;
  logic s3_hit;
  logic [5:0] s4_path;

  always_ff @(posedge clk) begin
    reset_q <= core_reset;
    steer_en_q <= cfg_steer_en;
  end

  // reset sweep writes an empty list into every word
  assign done_next = done_q | (sweeping_q & (sweep_address_q == 8'(SWEEP_WORDS - 1)));

  always_ff @(posedge clk) begin
    if (reset_q) begin
      sweeping_q <= 1'b1;
      sweep_address_q <= 8'd0;
      done_q <= 1'b0;
    end else begin
      done_q <= done_next;
      if (sweeping_q) begin
        sweep_address_q <= sweep_address_q + 8'd1;
        if (sweep_address_q == 8'(SWEEP_WORDS - 1)) begin
          sweeping_q <= 1'b0;
        end
      end
    end
  end

  assign sweep_done = done_q;

  // received list register, lists before the end of the sweep are dropped
  assign rl_valid_next = rl_valid & done_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      rl_valid_q <= 1'b0;
    end else begin
      rl_valid_q <= rl_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    rl_parity_q <= rl_data[0];
    rl_address_q <= rl_data[8:1];
    rl_length_q <= rl_data[12:9];
    rl_path_q <= rl_data[63:16];
  end

  assign write_word = sweeping_q ? 64'd0 : list_word({rl_path_q, (rl_length_q > 4'd8) ? 4'd8 : rl_length_q});

  // a list write takes the macro and the lookup standing there waits
  assign blocked = s2_valid_q & rl_valid_q & (rl_parity_q == s2_parity_q);
  assign read = s2_valid_q & ~blocked;
  assign s1_move = s1_valid_q & (~s2_valid_q | read);
  assign accept = steer_req_valid & ready_q;

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      macro_write[parity] = sweeping_q | (rl_valid_q & (rl_parity_q == 1'(parity)));
      macro_enable[parity] = macro_write[parity] | (read & (s2_parity_q == 1'(parity)));
      if (sweeping_q) begin
        macro_address[parity] = sweep_address_q;
      end else if (macro_write[parity]) begin
        macro_address[parity] = rl_address_q;
      end else begin
        macro_address[parity] = s2_address_q;
      end
    end
  end

  pfr_sram #(
    .WIDTH(64)
  ) u_list_even (
    .clk(clk),
    .ce(macro_enable[0]),
    .we(macro_write[0]),
    .addr(macro_address[0]),
    .wdata(write_word),
    .rdata(read_word[0])
  );

  pfr_sram #(
    .WIDTH(64)
  ) u_list_odd (
    .clk(clk),
    .ce(macro_enable[1]),
    .we(macro_write[1]),
    .addr(macro_address[1]),
    .wdata(write_word),
    .rdata(read_word[1])
  );

  // A lookup must not see a list sampled after the edge that took it. A newer list
  // written to its word while it waits returns the old word on rd_out, which is kept.
  assign s1_write_hit = rl_valid_q & s1_valid_q & ~s1_fresh_q & (rl_parity_q == s1_leaf_q[0]) & (rl_address_q == s1_leaf_q[8:1]);
  assign s2_write_hit = rl_valid_q & s2_valid_q & (rl_parity_q == s2_parity_q) & (rl_address_q == s2_address_q);

  assign s1_snap_valid_next = s1_snap_valid_q | s1_pending_q;
  assign s1_snap_next = (s1_pending_q & ~s1_snap_valid_q) ? word_list(read_word[s1_leaf_q[0]]) : s1_snap_q;
  assign s1_pending_next = s1_write_hit & ~s1_snap_valid_next;
  assign s2_snap_valid_next = s2_snap_valid_q | s2_pending_q;
  assign s2_snap_next = (s2_pending_q & ~s2_snap_valid_q) ? word_list(read_word[s2_parity_q]) : s2_snap_q;
  assign s2_pending_next = s2_write_hit & ~s2_snap_valid_next;

  // ready for the next cycle from the next state of stage 2 and of the list register
  assign s2_valid_next = s1_move | (s2_valid_q & ~read);
  assign s2_parity_next = s1_move ? s1_leaf_q[0] : s2_parity_q;
  assign blocked_next = s2_valid_next & rl_valid_next & (rl_data[0] == s2_parity_next);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      ready_q <= 1'b0;
      ready_port_q <= 1'b0;
    end else begin
      ready_q <= done_next & ~blocked_next;
      ready_port_q <= done_next & ~blocked_next;
    end
  end

  // the port has a register of its own, apart from the load of stage 1
  assign steer_req_ready = ready_port_q;

  // stage 1
  always_ff @(posedge clk) begin
    if (reset_q) begin
      s1_valid_q <= 1'b0;
    end else if (accept) begin
      s1_valid_q <= 1'b1;
    end else if (s1_move) begin
      s1_valid_q <= 1'b0;
    end
  end

  // stage 1 is free whenever ready is high, so its data loads on ready alone
  always_ff @(posedge clk) begin
    if (ready_q) begin
      s1_leaf_q <= steer_req_leaf;
      s1_entropy_q <= steer_req_entropy;
      s1_tag_q <= steer_req_tag;
    end
    s1_fresh_q <= accept;
    s1_pending_q <= s1_pending_next & ~accept;
    s1_snap_valid_q <= s1_snap_valid_next & ~accept;
    s1_snap_q <= s1_snap_next;
  end

  // stage 2
  always_ff @(posedge clk) begin
    if (reset_q) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s2_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_move) begin
      s2_parity_q <= s1_leaf_q[0];
      s2_address_q <= s1_leaf_q[8:1];
      for (int length = 1; length <= LIST_ENTRIES; length++) begin
        s2_index_q[length] <= path_index(s1_entropy_q, length);
      end
      s2_entropy_q <= s1_entropy_q[5:0];
      s2_tag_q <= s1_tag_q;
      s2_pending_q <= s1_pending_next;
      s2_snap_valid_q <= s1_snap_valid_next;
      s2_snap_q <= s1_snap_next;
    end else begin
      s2_pending_q <= s2_pending_next;
      s2_snap_valid_q <= s2_snap_valid_next;
      s2_snap_q <= s2_snap_next;
    end
  end

  // stage 3
  always_ff @(posedge clk) begin
    if (reset_q) begin
      s3_valid_q <= 1'b0;
    end else begin
      s3_valid_q <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      s3_parity_q <= s2_parity_q;
      s3_index_q <= s2_index_q;
      s3_entropy_q <= s2_entropy_q;
      s3_tag_q <= s2_tag_q;
      s3_snap_valid_q <= s2_snap_valid_next;
      s3_snap_q <= s2_snap_next;
    end
  end

  // Path select, split over the path select and transit stages: the entry index
  // from the list length after the macro read, the entry itself one stage later.
  assign s3_list = s3_snap_valid_q ? s3_snap_q : word_list(read_word[s3_parity_q]);
  assign s3_length = s3_list[3:0];

  always_comb begin
    s3_index = 3'd0;
    for (int length = 1; length <= LIST_ENTRIES; length++) begin
      if (s3_length == 4'(length)) begin
        s3_index = s3_index_q[length];
      end
    end
  end

  assign s3_hit = steer_en_q & (s3_length != 4'd0);
  assign s4_path = s4_hit_q ? s4_paths_q[6 * s4_index_q +: 6] : s4_entropy_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      s4_valid_q <= 1'b0;
      s5_valid_q <= 1'b0;
      s6_valid_q <= 1'b0;
    end else begin
      s4_valid_q <= s3_valid_q;
      s5_valid_q <= s4_valid_q;
      s6_valid_q <= s5_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s4_index_q <= s3_index;
    s4_paths_q <= s3_list[51:4];
    s4_entropy_q <= s3_entropy_q;
    s4_hit_q <= s3_hit;
    s4_tag_q <= s3_tag_q;
    s5_path_q <= s4_path;
    s5_hit_q <= s4_hit_q;
    s5_tag_q <= s4_tag_q;
    s6_path_q <= s5_path_q;
    s6_hit_q <= s5_hit_q;
    s6_tag_q <= s5_tag_q;
  end

  assign steer_rsp_valid = s6_valid_q;
  assign steer_rsp_path = s6_path_q;
  assign steer_rsp_hit = s6_hit_q;
  assign steer_rsp_tag = s6_tag_q;

  // accepted requests never find stage 1 held
  assert property (@(posedge clk) disable iff (reset_q) accept |-> (~s1_valid_q | s1_move));

endmodule
