module pfr_lane
  import pfr_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        rec_valid,
  input  logic [15:0] rec_bits,
  output logic        rec_credit,
  input  logic        credit_start,
  input  logic        hold_request,
  output logic        leave,
  output logic [3:0]  head_owner,
  output logic [6:0]  head_source,
  output logic [5:0]  head_path,
  output logic        head_mark
);

  // The store holds seven records behind the head and has one spare slot, so a record
  // sent without a credit lands in the spare slot and is dropped without a full check.
  localparam int STORE_DEPTH = LANE_DEPTH - 1;
  localparam int STORE_SLOTS = 8;
  localparam int ENTRY_BITS = 18;

  logic reset_q;
  logic in_valid_q;
  logic [15:0] in_bits_q;
  logic start_q;
  logic hold_q;
  logic started_q;
  logic open_q;
  logic credit_q;
  logic [3:0] owed_q;

  logic head_valid_q;
  logic [ENTRY_BITS-1:0] head_q;
  logic [ENTRY_BITS-1:0] store_q [STORE_SLOTS];
  logic [2:0] write_pointer_q;
  logic [2:0] read_pointer_q;
  logic [2:0] store_count_q;

  logic accept;
  logic [3:0] in_owner;
  logic [ENTRY_BITS-1:0] in_entry;
  logic head_free;
  logic store_empty;
  logic store_full;
  logic refill;
  logic bypass;
  logic push;
  logic credit_due;
  logic [ENTRY_BITS-1:0] store_head;

  // lane input register
  always_ff @(posedge clk) begin
    reset_q <= core_reset;
    in_valid_q <= rec_valid;
    in_bits_q <= rec_bits;
  end

  // owner decode
  assign accept = in_valid_q & open_q;
  assign in_owner = 4'b0001 << in_bits_q[8:7];
  assign in_entry = {in_owner, in_bits_q[6:0], in_bits_q[14:9], in_bits_q[15]};

  // lane buffer: head register and its store
  assign leave = head_valid_q & ~hold_q;
  assign head_free = ~head_valid_q | leave;
  assign store_empty = store_count_q == 3'd0;
  assign store_full = store_count_q == 3'(STORE_DEPTH);
  assign refill = head_free & ~store_empty;
  assign bypass = head_free & store_empty & accept;
  assign push = accept & ~bypass & (~store_full | refill);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      head_valid_q <= 1'b0;
    end else if (refill) begin
      head_valid_q <= 1'b1;
    end else if (bypass) begin
      head_valid_q <= 1'b1;
    end else if (leave) begin
      head_valid_q <= 1'b0;
    end
  end

  assign store_head = store_q[read_pointer_q];

  always_ff @(posedge clk) begin
    if (refill) begin
      head_q <= store_head;
    end else if (bypass) begin
      head_q <= in_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      store_q[write_pointer_q] <= in_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_pointer_q <= 3'd0;
      read_pointer_q <= 3'd0;
      store_count_q <= 3'd0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 3'd1;
      end
      if (refill) begin
        read_pointer_q <= read_pointer_q + 3'd1;
      end
      store_count_q <= store_count_q + 3'(push) - 3'(refill);
    end
  end

  assign head_owner = head_q[17:14];
  assign head_source = head_q[13:7];
  assign head_path = head_q[6:1];
  assign head_mark = head_q[0];

  // stop and credit start from the centre
  always_ff @(posedge clk) begin
    if (reset_q) begin
      start_q <= 1'b0;
      hold_q <= 1'b0;
    end else begin
      start_q <= credit_start;
      hold_q <= hold_request;
    end
  end

  // credit return
  assign credit_due = (owed_q != 4'd0) | leave;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      started_q <= 1'b0;
      open_q <= 1'b0;
      credit_q <= 1'b0;
      owed_q <= 4'd0;
    end else begin
      open_q <= started_q;
      if (start_q & ~started_q) begin
        started_q <= 1'b1;
        credit_q <= 1'b1;
        owed_q <= 4'(LANE_DEPTH - 1);
      end else begin
        credit_q <= credit_due;
        owed_q <= owed_q + 4'(leave) - 4'(credit_due);
      end
    end
  end

  assign rec_credit = credit_q;

endmodule
