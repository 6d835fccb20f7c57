module pfr_part_ranker
  import pfr_pkg::*;
#(
  parameter int LINE_LENGTH = (WINDOW_CYCLES / 8) * 7 + 7,
  parameter int STEPS_PER_STAGE = 2
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic [LINE_LENGTH-1:0]              line_valid,
  input  logic [LINE_LENGTH-1:0]              line_parity,
  input  logic [1:0][6:0]                     window_source,
  input  logic [1:0][2:0]                     window_pass,
  input  logic [1:0][8:0]                     window_max_fraction,
  input  logic [1:0][15:0]                    window_min_total,
  input  logic [NUM_BANKS-1:0][WORD_BITS-1:0] read_data,
  output logic                                result_valid,
  input  logic                                result_taken,
  output logic [6:0]                          result_source,
  output logic [3:0]                          result_length,
  output logic [2:0]                          result_pass,
  output logic [LIST_ENTRIES-1:0][5:0]        result_path,
  output logic [LIST_ENTRIES-1:0][5:0]        result_fraction
);

  localparam int GROUPS = 8;
  localparam int SPACING = WINDOW_CYCLES / GROUPS;
  localparam int GROUP_BANKS = NUM_BANKS / GROUPS;
  localparam int KEYS = GROUP_BANKS * ENTRIES_PER_WORD;
  localparam int CAPTURE_FIRST = 5;
  localparam int READS = 2 * GROUPS;
  localparam int KEY_BITS = 15;
  localparam int DIVIDER_STAGES = (9 + STEPS_PER_STAGE - 1) / STEPS_PER_STAGE;
  // last read of the window, parity, total checks and tie orders of the keys
  localparam int TAG_BITS = 1 + 1 + KEYS + 6 * KEYS;

  logic capture_valid;
  logic [3:0] capture_index;
  logic capture_parity;
  logic [KEYS*32-1:0] capture_data;

  logic cap_valid;
  logic [3:0] cap_index;
  logic cap_parity;
  logic [KEYS*32-1:0] cap_data;
  logic [KEYS-1:0] cap_total_ok;
  logic [KEYS-1:0][5:0] cap_tie;

  logic [KEYS-1:0][8:0] fraction;
  logic [TAG_BITS-1:0] tag_in;
  logic [TAG_BITS-1:0] tag_out;
  logic [DIVIDER_STAGES-1:0] divider_valid;
  logic key_valid;
  logic key_last;
  logic key_parity;
  logic [KEYS-1:0] key_total_ok;
  logic [KEYS-1:0][5:0] key_tie;

  logic [KEYS-1:0] list_done;
  logic [KEYS-1:0][LIST_ENTRIES-1:0] list_valid;
  logic [KEYS-1:0][LIST_ENTRIES-1:0][KEY_BITS-1:0] list_key;
  logic [6:0] finished_source;
  logic [2:0] finished_pass;

  // read data of the group whose read completed at the last edge
  always_comb begin
    capture_valid = 1'b0;
    capture_index = '0;
    capture_parity = 1'b0;
    capture_data = '0;
    for (int group = 0; group < GROUPS; group++) begin
      for (int half = 0; half < 2; half++) begin
        if (line_valid[SPACING*group+CAPTURE_FIRST+half]) begin
          capture_valid = 1'b1;
          capture_index = 4'(2 * group + half);
          capture_parity = line_parity[SPACING*group+CAPTURE_FIRST+half];
          capture_data = capture_data | read_data[GROUP_BANKS*group +: GROUP_BANKS];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_valid <= 1'b0;
    end else begin
      cap_valid <= capture_valid;
    end
  end

  logic capture_clk;

  pfr_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_valid),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    cap_index <= capture_index;
    cap_parity <= capture_parity;
    cap_data <= capture_data;
  end

  // a total of 0 is never listable, and ties go by (p - source) mod 64
  for (genvar key = 0; key < KEYS; key++) begin : g_total
    logic [15:0] total;
    logic [5:0] path;
    assign total = cap_data[32*key+16 +: 16];
    assign cap_total_ok[key] = total != 0 && total >= window_min_total[cap_parity];
    assign path = 6'(GROUP_BANKS * cap_index[3:1] + key / ENTRIES_PER_WORD
      + NUM_BANKS * (key % ENTRIES_PER_WORD) + 32 * cap_index[0]);
    assign cap_tie[key] = path - window_source[cap_parity][5:0];
  end

  // fraction dividers
  assign tag_in = {cap_index == 4'(READS - 1), cap_parity, cap_total_ok, cap_tie};

  always_ff @(posedge clk) begin
    if (rst) begin
      divider_valid <= '0;
    end else begin
      divider_valid <= {divider_valid[DIVIDER_STAGES-2:0], cap_valid};
    end
  end

  for (genvar key = 0; key < KEYS; key++) begin : g_divider
    if (key == 0) begin : g_tagged
      pfr_part_divider #(
        .STEPS_PER_STAGE(STEPS_PER_STAGE),
        .TAG_BITS(TAG_BITS)
      ) u_divider (
        .clk(clk),
        .marked(cap_data[32*key +: 16]),
        .total(cap_data[32*key+16 +: 16]),
        .in_tag(tag_in),
        .fraction(fraction[key]),
        .out_tag(tag_out)
      );
    end else begin : g_plain
      pfr_part_divider #(
        .STEPS_PER_STAGE(STEPS_PER_STAGE),
        .TAG_BITS(1)
      ) u_divider (
        .clk(clk),
        .marked(cap_data[32*key +: 16]),
        .total(cap_data[32*key+16 +: 16]),
        .in_tag(1'b0),
        .fraction(fraction[key]),
        .out_tag()
      );
    end
  end

  assign key_valid = divider_valid[DIVIDER_STAGES-1];
  assign {key_last, key_parity, key_total_ok, key_tie} = tag_out;

  // keys by fraction, then by tie order
  for (genvar key = 0; key < KEYS; key++) begin : g_list
    logic listable;

    assign listable = key_total_ok[key] && fraction[key] <= window_max_fraction[key_parity];

    pfr_part_sort_list #(
      .KEY_BITS(KEY_BITS)
    ) u_list (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .key_valid(key_valid),
      .key_listable(listable),
      .key_last(key_last),
      .key({fraction[key], key_tie[key]}),
      .done(list_done[key]),
      .done_valid(list_valid[key]),
      .done_key(list_key[key])
    );
  end

  always_ff @(posedge clk) begin
    if (key_valid && key_last) begin
      finished_source <= window_source[key_parity];
      finished_pass <= window_pass[key_parity];
    end
  end

  pfr_part_list_merge #(
    .KEY_BITS(KEY_BITS),
    .LISTS(KEYS)
  ) u_merge (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(list_done[0]),
    .load_valid(list_valid),
    .load_key(list_key),
    .load_source(finished_source),
    .load_pass(finished_pass),
    .result_valid(result_valid),
    .result_taken(result_taken),
    .result_source(result_source),
    .result_length(result_length),
    .result_pass(result_pass),
    .result_path(result_path),
    .result_fraction(result_fraction)
  );

endmodule
