module pfr_part_counter_bank
  import pfr_pkg::*;
#(
  parameter int UPDATE_BITS = 8 + 8 * ENTRIES_PER_WORD
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,
  input  logic [NUM_LANES-1:0]                  write_valid,
  input  logic [NUM_LANES-1:0][2:0]             write_offset,
  input  logic [3:0]                            write_count,
  input  logic                                  write_commit,
  input  logic                                  write_pending,
  input  logic [NUM_LANES-1:0][UPDATE_BITS-1:0] write_update,
  output logic [3:0]                            queue_free,
  input  logic                                  rank_hold,
  input  logic                                  rank_read,
  input  logic                                  rank_word,
  input  logic [6:0]                            rank_source,
  input  logic                                  rank_halve,
  input  logic                                  sweep_write,
  input  logic [7:0]                            sweep_addr,
  output logic [WORD_BITS-1:0]                  read_data,
  output logic                                  overflow
);

  localparam int INCREMENT_BITS = 8 * ENTRIES_PER_WORD;

  logic [UPDATE_BITS-1:0] head_update;
  logic queue_waiting;
  logic [7:0] head_addr;
  logic [INCREMENT_BITS-1:0] head_increment;
  logic issue_update;
  logic head_forward;

  logic port_ce;
  logic port_we;
  logic [7:0] port_addr;
  logic [WORD_BITS-1:0] port_wdata;

  // op1 holds the operation whose read is at the coming edge, op2 the one being modified
  logic op1_valid;
  logic op1_update;
  logic op1_halve;
  logic op1_forward;
  logic [7:0] op1_addr;
  logic [INCREMENT_BITS-1:0] op1_increment;
  logic op2_valid;
  logic op2_update;
  logic op2_halve;
  logic op2_forward;
  logic [7:0] op2_addr;
  logic [INCREMENT_BITS-1:0] op2_increment;

  logic [WORD_BITS-1:0] base_word;
  logic [WORD_BITS-1:0] modified_word;
  logic [ENTRIES_PER_WORD-1:0] total_carry;

  pfr_part_bank_queue #(
    .UPDATE_BITS(UPDATE_BITS)
  ) u_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_offset(write_offset),
    .write_count(write_count),
    .write_commit(write_commit),
    .write_pending(write_pending),
    .write_update(write_update),
    .read(issue_update),
    .head_update(head_update),
    .waiting(queue_waiting),
    .free(queue_free)
  );

  assign head_addr = head_update[UPDATE_BITS-1 -: 8];
  assign head_increment = head_update[INCREMENT_BITS-1:0];

  // port schedule
  // an update read never lands next to a ranker read, so only a preceding update can forward
  assign issue_update = !op2_valid && !rank_read && !rank_hold && !sweep_write && queue_waiting;
  assign head_forward = op1_valid && op1_update && op1_addr == head_addr;

  // modify with forwarding from the write in flight
  assign base_word = op2_forward ? port_wdata : read_data;

  // carry select on the 4-bit increment, so that the high bits only wait for one carry
  for (genvar entry = 0; entry < ENTRIES_PER_WORD; entry++) begin : g_entry
    logic [15:0] marked;
    logic [15:0] total;
    logic [4:0] marked_low;
    logic [4:0] total_low;
    logic [11:0] marked_high;
    logic [11:0] total_high;
    logic [16:0] marked_sum;
    logic [16:0] total_sum;
    logic halve;

    assign marked = base_word[32*entry +: 16];
    assign total = base_word[32*entry+16 +: 16];
    assign marked_low = 5'(marked[3:0]) + 5'(op2_increment[8*entry +: 4]);
    assign total_low = 5'(total[3:0]) + 5'(op2_increment[8*entry+4 +: 4]);
    assign marked_high = marked[15:4] + 12'd1;
    assign total_high = total[15:4] + 12'd1;
    assign marked_sum[3:0] = marked_low[3:0];
    assign total_sum[3:0] = total_low[3:0];
    assign marked_sum[15:4] = marked_low[4] ? marked_high : marked[15:4];
    assign total_sum[15:4] = total_low[4] ? total_high : total[15:4];
    assign marked_sum[16] = marked_low[4] && &marked[15:4];
    assign total_sum[16] = total_low[4] && &total[15:4];

    assign total_carry[entry] = total_sum[16];
    assign halve = total_sum[16] || op2_halve;
    assign modified_word[32*entry +: 16] = halve ? marked_sum[16:1] : marked_sum[15:0];
    assign modified_word[32*entry+16 +: 16] = halve ? total_sum[16:1] : total_sum[15:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_ce <= 1'b0;
      port_we <= 1'b0;
      op1_valid <= 1'b0;
      op2_valid <= 1'b0;
      overflow <= 1'b0;
    end else begin
      port_ce <= op2_valid || rank_read || sweep_write || issue_update;
      port_we <= op2_valid || (!rank_read && sweep_write);
      op1_valid <= !op2_valid && (rank_read || issue_update);
      op2_valid <= op1_valid;
      overflow <= op2_valid && op2_update && |total_carry;
    end
  end

  always_ff @(posedge clk) begin
    if (op2_valid) begin
      port_addr <= op2_addr;
    end else if (rank_read) begin
      port_addr <= {rank_source, rank_word};
    end else if (sweep_write) begin
      port_addr <= sweep_addr;
    end else if (issue_update) begin
      port_addr <= head_addr;
    end
  end

  // write data is loaded on every edge because it matters only while a write is at the port
  always_ff @(posedge clk) begin
    port_wdata <= sweep_write ? '0 : modified_word;
  end

  always_ff @(posedge clk) begin
    if (rank_read) begin
      op1_update <= 1'b0;
      op1_halve <= rank_halve;
      op1_forward <= 1'b0;
      op1_addr <= {rank_source, rank_word};
      op1_increment <= '0;
    end else begin
      op1_update <= 1'b1;
      op1_halve <= 1'b0;
      op1_forward <= head_forward;
      op1_addr <= head_addr;
      op1_increment <= head_increment;
    end
    op2_update <= op1_update;
    op2_halve <= op1_halve;
    op2_forward <= op1_forward;
    op2_addr <= op1_addr;
    op2_increment <= op1_increment;
  end

  pfr_sram #(
    .WIDTH(WORD_BITS)
  ) u_sram (
    .clk(clk),
    .ce(port_ce),
    .we(port_we),
    .addr(port_addr),
    .wdata(port_wdata),
    .rdata(read_data)
  );

  // the checks start at the first reset, because a random power-up state need not meet them
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  write_slot_check: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !(op2_valid && (rank_read || sweep_write)));

endmodule
