module ranker_miter
  import pfr_pkg::*;
#(
  parameter int STEP = 1
) (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic [20:0] line_valid,
  input logic [20:0] line_parity,
  input logic [1:0][6:0] window_source,
  input logic [1:0][2:0] window_pass,
  input logic [1:0][8:0] window_max_fraction,
  input logic [1:0][15:0] window_min_total,
  input logic [NUM_BANKS-1:0][WORD_BITS-1:0] read_data,
  input logic result_taken
);

  localparam int LINE_LENGTH = 21;
  localparam int KEYS = 4;
  localparam int STAGES = 5;

  logic true_valid;
  logic mutant_valid;
  logic [6:0] true_source;
  logic [6:0] mutant_source;
  logic [3:0] true_length;
  logic [3:0] mutant_length;
  logic [2:0] true_pass;
  logic [2:0] mutant_pass;
  logic [LIST_ENTRIES-1:0][5:0] true_path;
  logic [LIST_ENTRIES-1:0][5:0] mutant_path;
  logic [LIST_ENTRIES-1:0][5:0] true_fraction;
  logic [LIST_ENTRIES-1:0][5:0] mutant_fraction;

  // both copies are the RTL; the mutation is applied to u_mutant after elaboration
  pfr_part_ranker #(
    .LINE_LENGTH(LINE_LENGTH)
  ) u_true (
    .clk, .rst, .scan_en, .line_valid, .line_parity, .window_source, .window_pass, .window_max_fraction,
    .window_min_total, .read_data, .result_valid(true_valid), .result_taken, .result_source(true_source),
    .result_length(true_length), .result_pass(true_pass), .result_path(true_path), .result_fraction(true_fraction));

  pfr_part_ranker #(
    .LINE_LENGTH(LINE_LENGTH)
  ) u_mutant (
    .clk, .rst, .scan_en, .line_valid, .line_parity, .window_source, .window_pass, .window_max_fraction,
    .window_min_total, .read_data, .result_valid(mutant_valid), .result_taken, .result_source(mutant_source),
    .result_length(mutant_length), .result_pass(mutant_pass), .result_path(mutant_path),
    .result_fraction(mutant_fraction));

  // In functional mode only: with the internal scan enable high every register shifts on its chain.
  always_comb begin
    functional: assume (!scan_en);
  end

  // capture stage: a capture that only the mutant makes is a key of total 0 from group 0
  logic capture_holds;

  assign capture_holds =
    (!u_true.cap_valid || (u_mutant.cap_valid && u_mutant.cap_index == u_true.cap_index
      && u_mutant.cap_parity == u_true.cap_parity && u_mutant.cap_data == u_true.cap_data))
    && (!(u_mutant.cap_valid && !u_true.cap_valid) || (u_mutant.cap_index == 0 && u_mutant.cap_data == 0));

  // divider stages: valid keys agree, and the mutant's extra keys are never listable and never last
  logic [STAGES-1:0] stage_holds;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic same_keys;

    assign same_keys = u_mutant.divider_valid[stage]
      && u_mutant.g_divider[0].g_tagged.u_divider.tag[stage+1] == u_true.g_divider[0].g_tagged.u_divider.tag[stage+1]
      && u_mutant.g_divider[0].g_tagged.u_divider.remainder[stage+1] == u_true.g_divider[0].g_tagged.u_divider.remainder[stage+1]
      && u_mutant.g_divider[0].g_tagged.u_divider.quotient[stage+1] == u_true.g_divider[0].g_tagged.u_divider.quotient[stage+1]
      && u_mutant.g_divider[0].g_tagged.u_divider.divisor[stage+1] == u_true.g_divider[0].g_tagged.u_divider.divisor[stage+1]
      && u_mutant.g_divider[1].g_plain.u_divider.remainder[stage+1] == u_true.g_divider[1].g_plain.u_divider.remainder[stage+1]
      && u_mutant.g_divider[1].g_plain.u_divider.quotient[stage+1] == u_true.g_divider[1].g_plain.u_divider.quotient[stage+1]
      && u_mutant.g_divider[1].g_plain.u_divider.divisor[stage+1] == u_true.g_divider[1].g_plain.u_divider.divisor[stage+1]
      && u_mutant.g_divider[2].g_plain.u_divider.remainder[stage+1] == u_true.g_divider[2].g_plain.u_divider.remainder[stage+1]
      && u_mutant.g_divider[2].g_plain.u_divider.quotient[stage+1] == u_true.g_divider[2].g_plain.u_divider.quotient[stage+1]
      && u_mutant.g_divider[2].g_plain.u_divider.divisor[stage+1] == u_true.g_divider[2].g_plain.u_divider.divisor[stage+1]
      && u_mutant.g_divider[3].g_plain.u_divider.remainder[stage+1] == u_true.g_divider[3].g_plain.u_divider.remainder[stage+1]
      && u_mutant.g_divider[3].g_plain.u_divider.quotient[stage+1] == u_true.g_divider[3].g_plain.u_divider.quotient[stage+1]
      && u_mutant.g_divider[3].g_plain.u_divider.divisor[stage+1] == u_true.g_divider[3].g_plain.u_divider.divisor[stage+1];

    // tag bit 29 marks the last read of a window and bits 27 to 24 the keys whose total passed
    assign stage_holds[stage] = (!u_true.divider_valid[stage] || same_keys)
      && (!(u_mutant.divider_valid[stage] && !u_true.divider_valid[stage])
        || (u_mutant.g_divider[0].g_tagged.u_divider.tag[stage+1][29] == 1'b0
          && u_mutant.g_divider[0].g_tagged.u_divider.tag[stage+1][27:24] == 4'd0));
  end

  // sorted lists, list merge and outputs
  logic [KEYS-1:0] list_holds;
  logic back_holds;
  logic claim_holds;

  for (genvar key = 0; key < KEYS; key++) begin : g_key
    assign list_holds[key] = u_mutant.g_list[key].u_list.entry_valid == u_true.g_list[key].u_list.entry_valid
      && u_mutant.g_list[key].u_list.entry_key == u_true.g_list[key].u_list.entry_key
      && u_mutant.g_list[key].u_list.done == u_true.g_list[key].u_list.done
      && u_mutant.u_merge.g_list[key].stored == u_true.u_merge.g_list[key].stored;
  end

  assign back_holds = &list_holds
    && u_mutant.finished_source == u_true.finished_source && u_mutant.finished_pass == u_true.finished_pass
    && u_mutant.u_merge.entry_valid == u_true.u_merge.entry_valid && u_mutant.u_merge.busy == u_true.u_merge.busy
    && u_mutant.u_merge.pops == u_true.u_merge.pops && u_mutant.u_merge.result_valid == u_true.u_merge.result_valid
    && u_mutant.u_merge.result_source == u_true.u_merge.result_source
    && u_mutant.u_merge.result_length == u_true.u_merge.result_length
    && u_mutant.u_merge.result_pass == u_true.u_merge.result_pass
    && u_mutant.u_merge.result_path == u_true.u_merge.result_path
    && u_mutant.u_merge.result_fraction == u_true.u_merge.result_fraction;

  assign claim_holds = {true_valid, true_source, true_length, true_pass, true_path, true_fraction}
      == {mutant_valid, mutant_source, mutant_length, mutant_pass, mutant_path, mutant_fraction};

  // Three steps, each assuming only what an earlier step proved: the capture stage alone, then
  // the divider stages given the capture stage, then the lists and outputs given the last stage.
  always_comb begin
    if (STEP == 1)
      capture_proved: assert (capture_holds);
    else
      capture_given: assume (capture_holds);
    if (STEP == 2) begin
      middle_proved: assert (&stage_holds[STAGES-2:0]);
      last_stage_proved: assert (stage_holds[STAGES-1]);
    end
    if (STEP == 3) begin
      last_stage_given: assume (stage_holds[STAGES-1]);
      lists_proved: assert (back_holds);
      claim_outputs: assert (claim_holds);
    end
  end

endmodule
