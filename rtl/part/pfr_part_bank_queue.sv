module pfr_part_bank_queue
  import pfr_pkg::*;
#(
  parameter int UPDATE_BITS = 8 + 8 * ENTRIES_PER_WORD
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic [NUM_LANES-1:0]             write_valid,
  input  logic [NUM_LANES-1:0][2:0]        write_offset,
  input  logic [3:0]                       write_count,
  input  logic                             write_commit,
  input  logic                             write_pending,
  input  logic [NUM_LANES-1:0][UPDATE_BITS-1:0] write_update,
  input  logic                             read,
  output logic [UPDATE_BITS-1:0]           head_update,
  output logic                             waiting,
  output logic [3:0]                       free
);

  logic [BANK_QUEUE_DEPTH-1:0][UPDATE_BITS-1:0] entry;
  logic [BANK_QUEUE_DEPTH-1:0] head;
  logic [BANK_QUEUE_DEPTH-1:0] held;
  logic [BANK_QUEUE_DEPTH-1:0] placed;
  logic [2:0] tail;
  logic [UPDATE_BITS-1:0] place_update;
  logic place_read;
  logic place_waiting;

  // the checks start at the first reset, because a random power-up state need not meet them
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // multi-write into consecutive places behind the tail
  for (genvar place = 0; place < BANK_QUEUE_DEPTH; place++) begin : g_place
    logic [NUM_LANES-1:0] select;
    logic [UPDATE_BITS-1:0] update;
    logic place_load;
    logic place_clk;
    logic [UPDATE_BITS-1:0] stored;

    always_comb begin
      update = '0;
      for (int slot = 0; slot < NUM_LANES; slot++) begin
        select[slot] = write_valid[slot] && (3'(tail + write_offset[slot]) == 3'(place));
        if (select[slot]) begin
          update = update | write_update[slot];
        end
      end
    end

    // free places load while a beat for this bank waits, which keeps the room check and the lane select off the gate
    assign placed[place] = |select;
    assign place_load = write_pending && write_count != 0 && !held[place];

    pfr_clock_gate u_place_gate (
      .clk(clk),
      .enable(place_load),
      .test_enable(scan_en),
      .gated_clk(place_clk)
    );

    always_ff @(posedge place_clk) begin
      stored <= update;
    end

    assign entry[place] = stored;

    select_check: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
      !(placed[place] && !place_load));
  end

  // one-hot head, so that the read of the head needs no decode
  always_comb begin
    place_update = '0;
    for (int place = 0; place < BANK_QUEUE_DEPTH; place++) begin
      if (head[place]) begin
        place_update = place_update | entry[place];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= BANK_QUEUE_DEPTH'(1);
    end else if (place_read) begin
      head <= {head[BANK_QUEUE_DEPTH-2:0], head[BANK_QUEUE_DEPTH-1]};
    end
  end

  // the commit of the beat arrives late, so it only selects between sums formed without it
  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
      free <= 4'(BANK_QUEUE_DEPTH);
      held <= '0;
    end else if (write_commit) begin
      tail <= tail + write_count[2:0];
      free <= free - write_count + 4'(place_read);
      held <= (held & ~(place_read ? head : '0)) | placed;
    end else begin
      free <= free + 4'(place_read);
      held <= held & ~(place_read ? head : '0);
    end
  end

  assign place_waiting = |held;

  // Behind the places, a plain queue takes one update a cycle, so that a burst that
  // outlasts the bank's port schedule does not hold up the merge. The bank reads from
  // it first and reads the places directly while it is empty, so an update is not delayed.
  logic [BACK_QUEUE_DEPTH-1:0][UPDATE_BITS-1:0] back_entry;
  logic [BACK_QUEUE_DEPTH-1:0] back_head;
  logic [BACK_QUEUE_DEPTH-1:0] back_tail;
  logic [BACK_QUEUE_DEPTH-1:0] back_held;
  logic [UPDATE_BITS-1:0] back_update;
  logic back_empty;
  logic back_read;
  logic move;

  assign back_empty = ~|back_held;
  assign back_read = read && !back_empty;
  assign move = place_waiting && !(&back_held) && !(read && back_empty);
  assign place_read = move || (read && back_empty);

  for (genvar place = 0; place < BACK_QUEUE_DEPTH; place++) begin : g_back
    logic back_clk;
    logic [UPDATE_BITS-1:0] stored;

    pfr_clock_gate u_back_gate (
      .clk(clk),
      .enable(move && back_tail[place]),
      .test_enable(scan_en),
      .gated_clk(back_clk)
    );

    always_ff @(posedge back_clk) begin
      stored <= place_update;
    end

    assign back_entry[place] = stored;
  end

  always_comb begin
    back_update = '0;
    for (int place = 0; place < BACK_QUEUE_DEPTH; place++) begin
      if (back_head[place]) begin
        back_update = back_update | back_entry[place];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      back_head <= BACK_QUEUE_DEPTH'(1);
      back_tail <= BACK_QUEUE_DEPTH'(1);
      back_held <= '0;
    end else begin
      if (back_read) begin
        back_head <= {back_head[BACK_QUEUE_DEPTH-2:0], back_head[BACK_QUEUE_DEPTH-1]};
      end
      if (move) begin
        back_tail <= {back_tail[BACK_QUEUE_DEPTH-2:0], back_tail[BACK_QUEUE_DEPTH-1]};
      end
      back_held <= (back_held & ~(back_read ? back_head : '0)) | (move ? back_tail : '0);
    end
  end

  assign head_update = back_empty ? place_update : back_update;
  assign waiting = place_waiting || !back_empty;

  overflow_check: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !write_commit || 5'(write_count) <= 5'(free));

  underflow_check: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !(read && !waiting));

endmodule
