module merge_lemma
  import pfr_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic count_en,
  input logic in_present,
  input logic [NUM_LANES-1:0] in_valid,
  input logic [NUM_LANES-1:0][6:0] in_source,
  input logic [NUM_LANES-1:0][5:0] in_path,
  input logic [NUM_LANES-1:0] in_mark,
  input logic advance
);

  localparam int UPDATE_BITS = 8 + 8 * ENTRIES_PER_WORD;

  logic in_take;
  logic out_valid;
  logic [NUM_BANKS-1:0][NUM_LANES-1:0] out_hit;
  logic [NUM_BANKS-1:0][3:0] out_need;
  logic [STEER_COPIES-1:0] copy_valid;
  logic [STEER_COPIES-1:0][NUM_LANES-1:0][2:0] copy_offset;
  logic [STEER_COPIES-1:0][NUM_LANES-1:0][UPDATE_BITS-1:0] copy_update;

  pfr_part_merge #(
    .UPDATE_BITS(UPDATE_BITS)
  ) u_merge (
    .clk, .rst, .scan_en, .count_en, .in_present, .in_valid, .in_source, .in_path, .in_mark, .in_take, .advance,
    .out_valid, .out_hit, .out_need, .copy_valid, .copy_offset, .copy_update);

  // what the bank miter assumes of the merge's outputs
  for (genvar copy = 0; copy < STEER_COPIES; copy++) begin : g_copy
    always_comb begin
      copy_valid_same: assert (copy_valid[copy] == out_valid);
    end
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    localparam int COPY = steer_copy(bank);
    always_comb begin
      need_count: assert (out_need[bank] == 4'($countones(out_hit[bank])));
    end
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
      always_comb begin
        if (out_hit[bank][lane])
          offset_range: assert (4'(copy_offset[COPY][lane]) < out_need[bank]);
      end
      for (genvar other = 0; other < lane; other++) begin : g_other
        always_comb begin
          if (out_hit[bank][lane] && out_hit[bank][other])
            offset_distinct: assert (copy_offset[COPY][lane] != copy_offset[COPY][other]);
        end
      end
    end
  end

endmodule
