module pfr_feedback
  import pfr_pkg::*;
(
  input  logic              clk,
  input  logic              core_reset,

  // lists from the partition ports
  output logic [3:0]        list_grant,
  input  logic [3:0]        list_arrived,
  input  logic [3:0][6:0]   list_source,
  input  logic [3:0][3:0]   list_length,
  input  logic [3:0][2:0]   list_pass,
  input  logic [3:0][47:0]  list_path,
  input  logic [3:0][47:0]  list_fraction,

  // egress
  output logic              fb_valid,
  input  logic              fb_ready,
  output logic [127:0]      fb_data,
  output logic              message_sent
);

  logic reset_q;

  logic [8:0] queued_q;
  logic [1:0] grant_pointer_q;
  logic [3:0] granted_q;
  logic [3:0] arrived_q;
  logic [1:0] take_pointer_q;
  logic [15:0] sequence_q;

  logic message_valid_q;
  logic [127:0] message_q;

  logic [8:0] write_pointer_q;
  logic [8:0] read_pointer_q;
  logic read_pending_q;

  logic out_valid_q;
  logic [127:0] out_q;
  logic spare_valid_q;
  logic [127:0] spare_q;
  logic sent_q;
  logic fb_take_q;

  logic grant_issue;
  logic take;
  logic fb_take;
  logic read_issue;
  logic [1:0] out_occupancy;
  logic macro_enable;
  logic [7:0] macro_address;
  logic [127:0] read_word;
  logic [127:0] message;

  always_ff @(posedge clk) begin
    reset_q <= core_reset;
  end

  // Grants go in partition order, each backed by one of the 256 queue entries (bit 8
  // of the count is set only when all are taken). A sent message frees its entry one
  // cycle late to keep fb_ready off the counters.
  assign grant_issue = ~granted_q[grant_pointer_q] & ~queued_q[8];
  assign take = arrived_q[take_pointer_q];
  assign fb_take = out_valid_q & fb_ready;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      queued_q <= 9'd0;
      grant_pointer_q <= 2'd0;
      granted_q <= 4'd0;
      arrived_q <= 4'd0;
      take_pointer_q <= 2'd0;
      list_grant <= 4'd0;
    end else begin
      if (grant_issue & ~fb_take_q) begin
        queued_q <= queued_q + 9'd1;
      end else if (fb_take_q & ~grant_issue) begin
        queued_q <= queued_q - 9'd1;
      end
      list_grant <= 4'(grant_issue) << grant_pointer_q;
      if (grant_issue) begin
        grant_pointer_q <= grant_pointer_q + 2'd1;
      end
      if (take) begin
        take_pointer_q <= take_pointer_q + 2'd1;
      end
      for (int part = 0; part < NUM_PARTS; part++) begin
        if (grant_issue && grant_pointer_q == 2'(part)) begin
          granted_q[part] <= 1'b1;
        end else if (take && take_pointer_q == 2'(part)) begin
          granted_q[part] <= 1'b0;
        end
        if (list_arrived[part]) begin
          arrived_q[part] <= 1'b1;
        end else if (take && take_pointer_q == 2'(part)) begin
          arrived_q[part] <= 1'b0;
        end
      end
    end
  end

  // message build
  always_comb begin
    message = '0;
    message[8:0] = {take_pointer_q, list_source[take_pointer_q]};
    message[12:9] = list_length[take_pointer_q];
    message[15:13] = list_pass[take_pointer_q];
    for (int entry = 0; entry < LIST_ENTRIES; entry++) begin
      if (4'(entry) < list_length[take_pointer_q]) begin
        message[16 + 6 * entry +: 6] = list_path[take_pointer_q][6 * entry +: 6];
        message[64 + 6 * entry +: 6] = list_fraction[take_pointer_q][6 * entry +: 6];
      end
    end
    message[127:112] = sequence_q;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      message_valid_q <= 1'b0;
      sequence_q <= 16'd0;
    end else begin
      message_valid_q <= take;
      if (take) begin
        sequence_q <= sequence_q + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      message_q <= message;
    end
  end

  // queue macros: a message write always has the port, reads fill the output stage
  // pointers carry a wrap bit, so equal pointers mean an empty queue
  assign out_occupancy = 2'(out_valid_q) + 2'(spare_valid_q) + 2'(read_pending_q);
  assign read_issue = ~message_valid_q & (write_pointer_q != read_pointer_q) & (out_occupancy < 2'd2);
  assign macro_enable = message_valid_q | read_issue;
  assign macro_address = message_valid_q ? write_pointer_q[7:0] : read_pointer_q[7:0];

  pfr_sram #(
    .WIDTH(64)
  ) u_queue_low (
    .clk(clk),
    .ce(macro_enable),
    .we(message_valid_q),
    .addr(macro_address),
    .wdata(message_q[63:0]),
    .rdata(read_word[63:0])
  );

  pfr_sram #(
    .WIDTH(64)
  ) u_queue_high (
    .clk(clk),
    .ce(macro_enable),
    .we(message_valid_q),
    .addr(macro_address),
    .wdata(message_q[127:64]),
    .rdata(read_word[127:64])
  );

  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_pointer_q <= 9'd0;
      read_pointer_q <= 9'd0;
      read_pending_q <= 1'b0;
    end else begin
      if (message_valid_q) begin
        write_pointer_q <= write_pointer_q + 9'd1;
      end
      if (read_issue) begin
        read_pointer_q <= read_pointer_q + 9'd1;
      end
      read_pending_q <= read_issue;
    end
  end

  // Output stage of two entries, never full with a read in flight. The output
  // register loads only while empty, so fb_ready reaches no data register.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      out_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      if (~out_valid_q) begin
        out_valid_q <= spare_valid_q | read_pending_q;
      end else if (fb_ready) begin
        out_valid_q <= 1'b0;
      end
      if (~out_valid_q & spare_valid_q) begin
        spare_valid_q <= read_pending_q;
      end else if (out_valid_q & read_pending_q) begin
        spare_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~out_valid_q) begin
      if (spare_valid_q) begin
        out_q <= spare_q;
      end else if (read_pending_q) begin
        out_q <= read_word;
      end
    end
    if (read_pending_q & (out_valid_q | spare_valid_q)) begin
      spare_q <= read_word;
    end
  end

  assign fb_valid = out_valid_q;
  assign fb_data = out_q;

  // The register file counts the messages next to its read multiplexer, so
  // only a pulse for each message taken crosses the die.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      fb_take_q <= 1'b0;
      sent_q <= 1'b0;
    end else begin
      fb_take_q <= fb_take;
      sent_q <= fb_take;
    end
  end

  assign message_sent = sent_q;

endmodule
