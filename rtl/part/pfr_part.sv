module pfr_part
  import pfr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  rec_valid,
  input  logic [55:0] rec_source,
  input  logic [47:0] rec_path,
  input  logic [7:0]  rec_mark,
  output logic        rec_stop,
  output logic        list_valid,
  input  logic        list_ready,
  output logic [6:0]  list_source,
  output logic [3:0]  list_length,
  output logic [2:0]  list_pass,
  output logic [47:0] list_path,
  output logic [47:0] list_fraction,
  input  logic        cfg_count_en,
  input  logic        cfg_rank_en,
  input  logic [3:0]  cfg_passes,
  input  logic [8:0]  cfg_max_fraction,
  input  logic [15:0] cfg_min_total,
  output logic        stat_sweep_done,
  output logic        stat_overflow,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int UPDATE_BITS = 8 + 8 * ENTRIES_PER_WORD;
  localparam int SLOT_FIELD = 15;
  localparam int BEAT_BITS = NUM_LANES * SLOT_FIELD;
  localparam int GROUPS = 8;
  localparam int SPACING = WINDOW_CYCLES / GROUPS;
  localparam int GROUP_BANKS = NUM_BANKS / GROUPS;
  localparam int LINE_LENGTH = SPACING * (GROUPS - 1) + 7;
  localparam int LIST_BITS = 7 + 4 + 3 + 48 + 48;

  // chains are stitched by the flow
  assign scan_out = '0;

  // local reset stage, so that the reset tree gets a whole cycle
  logic reset;

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // configuration input register
  logic count_en;
  logic rank_en;
  logic [3:0] passes;
  logic [8:0] max_fraction;
  logic [15:0] min_total;

  always_ff @(posedge clk) begin
    count_en <= cfg_count_en;
    rank_en <= cfg_rank_en;
    passes <= cfg_passes;
    max_fraction <= cfg_max_fraction;
    min_total <= cfg_min_total;
  end

  // port beat
  logic input_present;
  logic [BEAT_BITS-1:0] input_beat;

  assign input_present = |rec_valid;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_pack
    assign input_beat[SLOT_FIELD*lane +: SLOT_FIELD] =
      {rec_valid[lane], rec_mark[lane], rec_path[6*lane +: 6], rec_source[7*lane +: 7]};
  end

  // partition input register and buffer
  logic merge_present;
  logic [BEAT_BITS-1:0] merge_beat;
  logic merge_take;
  logic [NUM_LANES-1:0] merge_valid;
  logic [NUM_LANES-1:0][6:0] merge_source;
  logic [NUM_LANES-1:0][5:0] merge_path;
  logic [NUM_LANES-1:0] merge_mark;

  pfr_part_input_buffer #(
    .BEAT_BITS(BEAT_BITS)
  ) u_input_buffer (
    .clk(clk),
    .rst(reset),
    .scan_en(scan_en),
    .in_present(input_present),
    .in_beat(input_beat),
    .out_present(merge_present),
    .out_beat(merge_beat),
    .out_take(merge_take),
    .stop(rec_stop)
  );

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_unpack
    assign {merge_valid[lane], merge_mark[lane], merge_path[lane], merge_source[lane]} =
      merge_beat[SLOT_FIELD*lane +: SLOT_FIELD];
  end

  // merge
  logic advance;
  logic steer_valid;
  logic [NUM_BANKS-1:0][NUM_LANES-1:0] steer_hit;
  logic [NUM_BANKS-1:0][3:0] steer_need;
  logic [STEER_COPIES-1:0] group_valid;
  logic [STEER_COPIES-1:0][NUM_LANES-1:0][2:0] group_offset;
  logic [STEER_COPIES-1:0][NUM_LANES-1:0][UPDATE_BITS-1:0] group_update;

  pfr_part_merge #(
    .UPDATE_BITS(UPDATE_BITS)
  ) u_merge (
    .clk(clk),
    .rst(reset),
    .scan_en(scan_en),
    .count_en(count_en),
    .in_present(merge_present),
    .in_valid(merge_valid),
    .in_source(merge_source),
    .in_path(merge_path),
    .in_mark(merge_mark),
    .in_take(merge_take),
    .advance(advance),
    .out_valid(steer_valid),
    .out_hit(steer_hit),
    .out_need(steer_need),
    .copy_valid(group_valid),
    .copy_offset(group_offset),
    .copy_update(group_update)
  );

  // bank steering
  // a beat moves on only when every bank it addresses has room for all of its updates
  logic [NUM_BANKS-1:0][3:0] queue_free;
  logic [NUM_BANKS-1:0] bank_room;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_room
    assign bank_room[bank] = steer_need[bank] <= queue_free[bank];
  end

  assign advance = steer_valid && &bank_room;

  // window sequence and reset sweep
  logic sweep_write;
  logic [7:0] sweep_addr;
  logic list_taken;
  logic [LINE_LENGTH-1:0] line_valid;
  logic [LINE_LENGTH-1:0] line_parity;
  logic [1:0][6:0] window_source;
  logic [1:0][2:0] window_pass;
  logic [1:0] window_halve;
  logic [1:0][8:0] window_max_fraction;
  logic [1:0][15:0] window_min_total;

  pfr_part_window #(
    .LINE_LENGTH(LINE_LENGTH)
  ) u_window (
    .clk(clk),
    .rst(reset),
    .scan_en(scan_en),
    .cfg_rank_en(rank_en),
    .cfg_passes(passes),
    .cfg_max_fraction(max_fraction),
    .cfg_min_total(min_total),
    .list_taken(list_taken),
    .sweep_write(sweep_write),
    .sweep_addr(sweep_addr),
    .sweep_done(stat_sweep_done),
    .line_valid(line_valid),
    .line_parity(line_parity),
    .window_source(window_source),
    .window_pass(window_pass),
    .window_halve(window_halve),
    .window_max_fraction(window_max_fraction),
    .window_min_total(window_min_total)
  );

  // counter banks
  logic [NUM_BANKS-1:0][WORD_BITS-1:0] read_data;
  logic [NUM_BANKS-1:0] bank_overflow;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    localparam int BASE = SPACING * (bank / GROUP_BANKS);
    localparam int COPY = steer_copy(bank);
    logic [NUM_LANES-1:0] write_valid;
    logic rank_parity;

    // places behind the tail are written whenever this bank has room, and count only once the beat advances
    assign write_valid = {NUM_LANES{group_valid[COPY] && bank_room[bank]}} & steer_hit[bank];

    // updates keep off the two edges before the ranker pair, whose writes follow by rule
    assign rank_parity = line_valid[BASE+3] ? line_parity[BASE+3] : line_parity[BASE+4];

    pfr_part_counter_bank #(
      .UPDATE_BITS(UPDATE_BITS)
    ) u_bank (
      .clk(clk),
      .rst(reset),
      .scan_en(scan_en),
      .write_valid(write_valid),
      .write_offset(group_offset[COPY]),
      .write_count(steer_need[bank]),
      .write_commit(advance),
      .write_pending(group_valid[COPY]),
      .write_update(group_update[COPY]),
      .queue_free(queue_free[bank]),
      .rank_hold(line_valid[BASE+1] || line_valid[BASE+2]),
      .rank_read(line_valid[BASE+3] || line_valid[BASE+4]),
      .rank_word(line_valid[BASE+4]),
      .rank_source(window_source[rank_parity]),
      .rank_halve(window_halve[rank_parity]),
      .sweep_write(sweep_write),
      .sweep_addr(sweep_addr),
      .read_data(read_data[bank]),
      .overflow(bank_overflow[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stat_overflow <= 1'b0;
    end else if (|bank_overflow) begin
      stat_overflow <= 1'b1;
    end
  end

  // ranker and list output
  logic result_valid;
  logic result_taken;
  logic [6:0] result_source;
  logic [3:0] result_length;
  logic [2:0] result_pass;
  logic [LIST_ENTRIES-1:0][5:0] result_path;
  logic [LIST_ENTRIES-1:0][5:0] result_fraction;

  pfr_part_ranker #(
    .LINE_LENGTH(LINE_LENGTH)
  ) u_ranker (
    .clk(clk),
    .rst(reset),
    .scan_en(scan_en),
    .line_valid(line_valid),
    .line_parity(line_parity),
    .window_source(window_source),
    .window_pass(window_pass),
    .window_max_fraction(window_max_fraction),
    .window_min_total(window_min_total),
    .read_data(read_data),
    .result_valid(result_valid),
    .result_taken(result_taken),
    .result_source(result_source),
    .result_length(result_length),
    .result_pass(result_pass),
    .result_path(result_path),
    .result_fraction(result_fraction)
  );

  pfr_part_list_output #(
    .LIST_BITS(LIST_BITS)
  ) u_list_output (
    .clk(clk),
    .rst(reset),
    .scan_en(scan_en),
    .in_valid(result_valid),
    .in_list({result_source, result_length, result_pass, result_path, result_fraction}),
    .in_taken(result_taken),
    .out_valid(list_valid),
    .out_ready(list_ready),
    .out_list({list_source, list_length, list_pass, list_path, list_fraction})
  );

  assign list_taken = list_valid && list_ready;

endmodule
