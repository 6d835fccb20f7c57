module pfr_part_sort_list
  import pfr_pkg::*;
#(
  parameter int KEY_BITS = 15
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,
  input  logic                                  key_valid,
  input  logic                                  key_listable,
  input  logic                                  key_last,
  input  logic [KEY_BITS-1:0]                   key,
  output logic                                  done,
  output logic [LIST_ENTRIES-1:0]               done_valid,
  output logic [LIST_ENTRIES-1:0][KEY_BITS-1:0] done_key
);

  logic [LIST_ENTRIES-1:0] entry_valid;
  logic [LIST_ENTRIES-1:0][KEY_BITS-1:0] entry_key;
  logic [LIST_ENTRIES-1:0] current_valid;
  logic [LIST_ENTRIES-1:0] result_valid;
  logic [LIST_ENTRIES-1:0][KEY_BITS-1:0] result_key;
  logic [LIST_ENTRIES-1:0] ahead;
  logic [LIST_ENTRIES-1:0] ahead_previous;
  logic [LIST_ENTRIES-1:0] valid_previous;
  logic [LIST_ENTRIES-1:0][KEY_BITS-1:0] key_previous;
  logic insert;
  logic key_clk;

  // a finished list stays one cycle for the merge to take while the next window fills in behind it
  assign current_valid = done ? '0 : entry_valid;
  assign done_valid = entry_valid;
  assign done_key = entry_key;
  assign ahead_previous = {ahead[LIST_ENTRIES-2:0], 1'b1};
  assign valid_previous = {current_valid[LIST_ENTRIES-2:0], 1'b0};
  assign key_previous = {entry_key[LIST_ENTRIES-2:0], KEY_BITS'(0)};

  // insertion into a list kept in ascending order, the ninth key falls off
  assign insert = key_valid && key_listable;

  always_comb begin
    for (int place = 0; place < LIST_ENTRIES; place++) begin
      ahead[place] = current_valid[place] && entry_key[place] < key;
    end
    result_valid = current_valid;
    result_key = entry_key;
    for (int place = 0; place < LIST_ENTRIES; place++) begin
      if (!ahead[place]) begin
        if (ahead_previous[place]) begin
          result_valid[place] = 1'b1;
          result_key[place] = key;
        end else begin
          result_valid[place] = valid_previous[place];
          result_key[place] = key_previous[place];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      done <= 1'b0;
    end else begin
      entry_valid <= insert ? result_valid : current_valid;
      done <= key_valid && key_last;
    end
  end

  // keys change only on an insertion
  pfr_clock_gate u_key_gate (
    .clk(clk),
    .enable(insert),
    .test_enable(scan_en),
    .gated_clk(key_clk)
  );

  always_ff @(posedge key_clk) begin
    entry_key <= result_key;
  end

endmodule
