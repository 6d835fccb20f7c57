module pfr_part_merge
  import pfr_pkg::*;
#(
  parameter int UPDATE_BITS = 8 + 8 * ENTRIES_PER_WORD
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,
  input  logic                                  count_en,
  input  logic                                  in_present,
  input  logic [NUM_LANES-1:0]                  in_valid,
  input  logic [NUM_LANES-1:0][6:0]             in_source,
  input  logic [NUM_LANES-1:0][5:0]             in_path,
  input  logic [NUM_LANES-1:0]                  in_mark,
  output logic                                  in_take,
  input  logic                                  advance,
  output logic                                  out_valid,
  output logic [NUM_BANKS-1:0][NUM_LANES-1:0]   out_hit,
  output logic [NUM_BANKS-1:0][3:0]             out_need,
  output logic [STEER_COPIES-1:0]               copy_valid,
  output logic [STEER_COPIES-1:0][NUM_LANES-1:0][2:0] copy_offset,
  output logic [STEER_COPIES-1:0][NUM_LANES-1:0][UPDATE_BITS-1:0] copy_update
);

  logic [NUM_LANES-1:0] counted;
  logic [NUM_LANES-1:0][BANK_BITS-1:0] bank;
  logic [NUM_LANES-1:0][7:0] word;
  logic [NUM_LANES-1:0][SLOT_BITS-1:0] slot;
  logic [NUM_LANES-1:0][NUM_LANES-1:0] same;
  logic [NUM_LANES-1:0] leader;
  logic [NUM_LANES-1:0][2:0] offset;
  logic [NUM_LANES-1:0][UPDATE_BITS-1:0] update;
  logic [NUM_BANKS-1:0][NUM_LANES-1:0] hit;
  logic [NUM_BANKS-1:0][3:0] need;

  // word address of each record
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_address
    assign counted[lane] = in_valid[lane] && count_en;
    assign bank[lane] = in_path[lane][BANK_BITS-1:0];
    assign word[lane] = {in_source[lane], in_path[lane][5]};
    assign slot[lane] = in_path[lane][BANK_BITS +: SLOT_BITS];
  end

  // same[later][earlier] marks two records of one word
  always_comb begin
    same = '0;
    for (int later = 1; later < NUM_LANES; later++) begin
      for (int earlier = 0; earlier < later; earlier++) begin
        same[later][earlier] = counted[later] && counted[earlier]
          && bank[later] == bank[earlier] && word[later] == word[earlier];
      end
    end
  end

  // the first record of a word carries the update
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      leader[lane] = counted[lane] && !(|same[lane]);
    end
  end

  // increments per entry of the word
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      update[lane] = '0;
      update[lane][UPDATE_BITS-1 -: 8] = word[lane];
      for (int entry = 0; entry < ENTRIES_PER_WORD; entry++) begin
        logic [3:0] marked_increment;
        logic [3:0] total_increment;
        marked_increment = '0;
        total_increment = '0;
        for (int member = lane; member < NUM_LANES; member++) begin
          if ((member == lane || same[member][lane]) && slot[member] == SLOT_BITS'(entry)) begin
            total_increment = total_increment + 4'd1;
            marked_increment = marked_increment + 4'(in_mark[member]);
          end
        end
        update[lane][8*entry +: 4] = marked_increment;
        update[lane][8*entry+4 +: 4] = total_increment;
      end
    end
  end

  // place of each update among those of its bank, and updates per bank
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      offset[lane] = '0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        if (leader[earlier] && bank[earlier] == bank[lane]) begin
          offset[lane] = offset[lane] + 3'd1;
        end
      end
    end
    for (int target = 0; target < NUM_BANKS; target++) begin
      need[target] = '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        hit[target][lane] = leader[lane] && bank[lane] == BANK_BITS'(target);
        need[target] = need[target] + 4'(hit[target][lane]);
      end
    end
  end

  assign in_take = !out_valid || advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (in_take) begin
      out_valid <= in_present && |leader;
    end
  end

  // one register set for each group of banks, each behind its own clock gate
  for (genvar copy = 0; copy < STEER_COPIES; copy++) begin : g_copy
    logic valid;
    logic copy_clk;
    logic [NUM_LANES-1:0][2:0] stored_offset;
    logic [NUM_LANES-1:0][UPDATE_BITS-1:0] stored_update;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else if (in_take) begin
        valid <= in_present && |leader;
      end
    end

    pfr_clock_gate u_copy_gate (
      .clk(clk),
      .enable(in_take),
      .test_enable(scan_en),
      .gated_clk(copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      stored_offset <= offset;
      stored_update <= update;
    end

    assign copy_valid[copy] = valid;
    assign copy_offset[copy] = stored_offset;
    assign copy_update[copy] = stored_update;

    for (genvar target = 0; target < NUM_BANKS; target++) begin : g_bank
      if (steer_copy(target) == copy) begin : g_member
        logic [NUM_LANES-1:0] stored_hit;
        logic [3:0] stored_need;

        always_ff @(posedge copy_clk) begin
          stored_hit <= hit[target];
          stored_need <= need[target];
        end

        assign out_hit[target] = stored_hit;
        assign out_need[target] = stored_need;
      end
    end
  end

endmodule
