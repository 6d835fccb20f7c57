module pfr_part_list_merge
  import pfr_pkg::*;
#(
  parameter int KEY_BITS = 15,
  parameter int LISTS = 4
) (
  input  logic                                             clk,
  input  logic                                             rst,
  input  logic                                             scan_en,
  input  logic                                             load,
  input  logic [LISTS-1:0][LIST_ENTRIES-1:0]               load_valid,
  input  logic [LISTS-1:0][LIST_ENTRIES-1:0][KEY_BITS-1:0] load_key,
  input  logic [6:0]                                       load_source,
  input  logic [2:0]                                       load_pass,
  output logic                                             result_valid,
  input  logic                                             result_taken,
  output logic [6:0]                                       result_source,
  output logic [3:0]                                       result_length,
  output logic [2:0]                                       result_pass,
  output logic [LIST_ENTRIES-1:0][5:0]                     result_path,
  output logic [LIST_ENTRIES-1:0][5:0]                     result_fraction
);

  logic [LISTS-1:0][LIST_ENTRIES-1:0] entry_valid;
  logic [LISTS-1:0][LIST_ENTRIES-1:0][KEY_BITS-1:0] entry_key;
  logic busy;
  logic [3:0] pops;
  logic [LISTS-1:0] chosen;
  logic [KEY_BITS-1:0] chosen_key;
  logic chosen_valid;
  logic low_pick;
  logic high_pick;
  logic final_pick;
  logic [KEY_BITS-1:0] low_key;
  logic [KEY_BITS-1:0] high_key;
  logic low_valid;
  logic high_valid;
  logic [5:0] pop_path;
  logic [5:0] pop_fraction;
  logic result_clk;

  // best head of the four lists
  assign low_pick = entry_valid[1][0] && (!entry_valid[0][0] || entry_key[1][0] < entry_key[0][0]);
  assign high_pick = entry_valid[3][0] && (!entry_valid[2][0] || entry_key[3][0] < entry_key[2][0]);
  assign low_valid = entry_valid[0][0] || entry_valid[1][0];
  assign high_valid = entry_valid[2][0] || entry_valid[3][0];
  assign low_key = low_pick ? entry_key[1][0] : entry_key[0][0];
  assign high_key = high_pick ? entry_key[3][0] : entry_key[2][0];
  assign final_pick = high_valid && (!low_valid || high_key < low_key);
  assign chosen_valid = low_valid || high_valid;
  assign chosen_key = final_pick ? high_key : low_key;
  assign chosen = final_pick ? {high_pick, !high_pick, 2'b00} : {2'b00, low_pick, !low_pick};

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else if (load) begin
      entry_valid <= load_valid;
    end else if (busy) begin
      for (int list = 0; list < LISTS; list++) begin
        if (chosen[list]) begin
          entry_valid[list] <= {1'b0, entry_valid[list][LIST_ENTRIES-1:1]};
        end
      end
    end
  end

  // each list's keys load whole or shift out its head
  for (genvar list = 0; list < LISTS; list++) begin : g_list
    logic list_load;
    logic list_clk;
    logic [LIST_ENTRIES-1:0][KEY_BITS-1:0] stored;

    assign list_load = load || (busy && chosen[list]);

    pfr_clock_gate u_list_gate (
      .clk(clk),
      .enable(list_load),
      .test_enable(scan_en),
      .gated_clk(list_clk)
    );

    always_ff @(posedge list_clk) begin
      stored <= load ? load_key[list] : {KEY_BITS'(0), stored[LIST_ENTRIES-1:1]};
    end

    assign entry_key[list] = stored;
  end

  // eight pops build the list, best first
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      pops <= '0;
      result_valid <= 1'b0;
    end else begin
      if (load) begin
        busy <= 1'b1;
        pops <= '0;
      end else if (busy) begin
        pops <= pops + 4'd1;
        if (pops == 4'(LIST_ENTRIES - 1)) begin
          busy <= 1'b0;
        end
      end
      if (busy && pops == 4'(LIST_ENTRIES - 1)) begin
        result_valid <= 1'b1;
      end else if (result_taken) begin
        result_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      result_source <= load_source;
      result_pass <= load_pass;
      result_length <= '0;
    end else if (busy && chosen_valid) begin
      result_length <= result_length + 4'd1;
    end
  end

  // entries shift in from the top on all eight pops, zero once the lists run dry, so the first pop ends in entry 0
  assign pop_path = chosen_valid ? 6'(chosen_key[5:0] + result_source[5:0]) : '0;
  assign pop_fraction = chosen_valid ? 6'(chosen_key[KEY_BITS-1:9]) : '0;

  pfr_clock_gate u_result_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_path <= {pop_path, result_path[LIST_ENTRIES-1:1]};
    result_fraction <= {pop_fraction, result_fraction[LIST_ENTRIES-1:1]};
  end

  // the checks start at the first reset, because a random power-up state need not meet them
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  load_check: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !(load && (busy || result_valid)));

endmodule
