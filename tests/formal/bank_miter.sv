module bank_miter
  import pfr_pkg::*;
#(
  parameter int CHANGED_PLACE = 3
) (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic valid,
  input logic [NUM_LANES-1:0] hit,
  input logic [NUM_LANES-1:0][2:0] write_offset,
  input logic [3:0] write_count,
  input logic write_commit,
  input logic [NUM_LANES-1:0][23:0] write_update,
  input logic rank_hold,
  input logic rank_read,
  input logic rank_word,
  input logic [6:0] rank_source,
  input logic rank_halve,
  input logic sweep_write,
  input logic [7:0] sweep_addr
);

  logic [3:0] true_free;
  logic [3:0] mutant_free;
  logic true_overflow;
  logic mutant_overflow;
  logic [WORD_BITS-1:0] true_read;
  logic [WORD_BITS-1:0] mutant_read;
  logic [NUM_LANES-1:0] write_valid;
  logic room;

  // bank steering of the partition, with the merge's invariants as assumptions
  assign room = write_count <= true_free;
  assign write_valid = {NUM_LANES{valid && room}} & hit;

  // In shift the plain queue behind the places loads the head place whether or not it is held, so
  // the claim holds in functional mode, where the test enable of every clock gate is low.
  always_comb begin
    functional_mode: assume (!scan_en);
    need_count: assume (write_count == 4'($countones(hit)));
    commit_room: assume (!write_commit || (valid && room));
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    always_comb begin
      if (hit[lane])
        offset_range: assume (4'(write_offset[lane]) < write_count);
    end
    for (genvar other = 0; other < lane; other++) begin : g_other
      always_comb begin
        if (hit[lane] && hit[other])
          offset_distinct: assume (write_offset[lane] != write_offset[other]);
      end
    end
  end

  // both copies are the RTL; the mutation is applied to u_mutant after elaboration
  pfr_part_counter_bank u_true (
    .clk, .rst, .scan_en, .write_valid, .write_offset, .write_count, .write_commit, .write_pending(valid),
    .write_update, .queue_free(true_free), .rank_hold, .rank_read, .rank_word, .rank_source, .rank_halve,
    .sweep_write, .sweep_addr, .read_data(true_read), .overflow(true_overflow));

  pfr_part_counter_bank u_mutant (
    .clk, .rst, .scan_en, .write_valid, .write_offset, .write_count, .write_commit, .write_pending(valid),
    .write_update, .queue_free(mutant_free), .rank_hold, .rank_read, .rank_word, .rank_source, .rank_halve,
    .sweep_write, .sweep_addr, .read_data(mutant_read), .overflow(mutant_overflow));

  // the claim: equal outputs, and equal macro pins wherever the macro acts
  always_comb begin
    claim_outputs: assert (true_free == mutant_free && true_overflow == mutant_overflow);
    claim_macro_pins: assert (u_true.port_ce == u_mutant.port_ce && u_true.port_we == u_mutant.port_we
      && u_true.port_addr == u_mutant.port_addr);
    if (u_true.port_ce && u_true.port_we)
      claim_write_data: assert (u_true.port_wdata == u_mutant.port_wdata);
  end

  // Invariants that make the claim inductive: the queue is a ring of held places from the head,
  // and the changed place differs only while it is free.
  logic [2:0] head_index;
  logic [3:0] held_count;

  always_comb begin
    head_index = '0;
    for (int place = 0; place < BANK_QUEUE_DEPTH; place++)
      if (u_true.u_queue.head[place])
        head_index = 3'(place);
    held_count = 4'($countones(u_true.u_queue.held));
  end

  always_comb begin
    hold_control: assert (u_true.u_queue.head == u_mutant.u_queue.head && u_true.u_queue.held == u_mutant.u_queue.held
      && u_true.u_queue.tail == u_mutant.u_queue.tail && u_true.u_queue.free == u_mutant.u_queue.free
      && u_true.op1_valid == u_mutant.op1_valid && u_true.op2_valid == u_mutant.op2_valid);
    if (u_true.u_queue.head == '0)
      hold_idle_ring: assert (u_true.u_queue.held == '0 && u_true.u_queue.free == '0 && u_true.u_queue.tail == '0);
    else
      hold_ring: assert ($countones(u_true.u_queue.head) == 1 && u_true.u_queue.tail == 3'(head_index + held_count)
        && u_true.u_queue.free == 4'(BANK_QUEUE_DEPTH) - held_count);
    hold_back: assert (u_true.u_queue.back_head == u_mutant.u_queue.back_head
      && u_true.u_queue.back_tail == u_mutant.u_queue.back_tail && u_true.u_queue.back_held == u_mutant.u_queue.back_held);
    if (u_true.u_queue.held[CHANGED_PLACE])
      hold_changed_place: assert (u_true.u_queue.g_place[CHANGED_PLACE].stored
        == u_mutant.u_queue.g_place[CHANGED_PLACE].stored);
    if (u_true.op1_valid)
      hold_op1: assert (u_true.op1_update == u_mutant.op1_update && u_true.op1_halve == u_mutant.op1_halve
        && u_true.op1_forward == u_mutant.op1_forward && u_true.op1_addr == u_mutant.op1_addr
        && u_true.op1_increment == u_mutant.op1_increment);
    if (u_true.op2_valid)
      hold_op2: assert (u_true.op2_update == u_mutant.op2_update && u_true.op2_halve == u_mutant.op2_halve
        && u_true.op2_forward == u_mutant.op2_forward && u_true.op2_addr == u_mutant.op2_addr
        && u_true.op2_increment == u_mutant.op2_increment);
    if (u_true.op2_valid && u_true.op2_forward)
      hold_forward_data: assert (u_true.port_wdata == u_mutant.port_wdata);
    if (u_true.op1_valid && u_true.op1_forward)
      hold_forward_source: assert (u_true.op2_valid);
  end

  for (genvar place = 0; place < BANK_QUEUE_DEPTH; place++) begin : g_place
    always_comb begin
      if (u_true.u_queue.head != '0)
        hold_ring_place: assert (u_true.u_queue.held[place] == (4'(3'(place - head_index)) < held_count));
      if (place != CHANGED_PLACE)
        hold_place: assert (u_true.u_queue.g_place[place].stored == u_mutant.u_queue.g_place[place].stored);
    end
  end

  for (genvar place = 0; place < BACK_QUEUE_DEPTH; place++) begin : g_back
    always_comb begin
      hold_back_place: assert (u_true.u_queue.g_back[place].stored == u_mutant.u_queue.g_back[place].stored);
    end
  end

endmodule
