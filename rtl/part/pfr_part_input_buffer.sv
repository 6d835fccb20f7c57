module pfr_part_input_buffer
  import pfr_pkg::*;
#(
  parameter int BEAT_BITS = NUM_LANES * 15
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 in_present,
  input  logic [BEAT_BITS-1:0] in_beat,
  output logic                 out_present,
  output logic [BEAT_BITS-1:0] out_beat,
  input  logic                 out_take,
  output logic                 stop
);

  // the room left for the top counts the beat on the ports and the one that the top has already committed
  localparam int BEATS_IN_FLIGHT = 2;
  localparam int STOP_ROOM = 4;

  logic [INPUT_BUFFER_BEATS-1:0][BEAT_BITS-1:0] entry;
  logic [3:0] count;
  logic empty;
  logic head_free;
  logic push;
  logic pop;

  // the partition input register is the head, and the buffer behind it fills only while the head waits
  assign empty = count == 0;
  assign head_free = !out_present || out_take;
  assign pop = head_free && !empty;
  assign push = in_present && !(head_free && empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_present <= 1'b0;
    end else if (head_free) begin
      out_present <= !empty || in_present;
    end
  end

  logic head_clk;

  pfr_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_free),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_beat <= empty ? in_beat : entry[0];
  end

  // oldest buffered beat in entry 0
  // the free place behind the last beat loads the ports on every edge, so that rec_valid stays off the enables
  for (genvar place = 0; place < INPUT_BUFFER_BEATS; place++) begin : g_place
    logic [BEAT_BITS-1:0] following;
    logic load_kept;
    logic load_shifted;
    logic place_load;
    logic place_clk;
    logic [BEAT_BITS-1:0] stored;

    if (place == INPUT_BUFFER_BEATS - 1) begin : g_last
      assign following = in_beat;
    end else begin : g_inner
      assign following = entry[place+1];
    end

    assign load_kept = count == 4'(place);
    assign load_shifted = count == 4'(place + 1);

    assign place_load = pop || load_kept;

    pfr_clock_gate u_place_gate (
      .clk(clk),
      .enable(place_load),
      .test_enable(scan_en),
      .gated_clk(place_clk)
    );

    always_ff @(posedge place_clk) begin
      stored <= (pop && !load_shifted) ? following : in_beat;
    end

    assign entry[place] = stored;
  end

  // stop while the room left is below STOP_ROOM, so the three beats that may follow still fit
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      stop <= 1'b0;
    end else begin
      count <= count + 4'(push) - 4'(pop);
      stop <= 5'(count) + 5'(BEATS_IN_FLIGHT) + 5'(STOP_ROOM) > 5'(INPUT_BUFFER_BEATS);
    end
  end

  // the checks start at the first reset, because a random power-up state need not meet them
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  record_loss_check: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !(push && !pop && count == 4'(INPUT_BUFFER_BEATS)));

endmodule
