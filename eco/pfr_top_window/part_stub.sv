module pfr_part (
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

  assign rec_stop = 1'b0;
  assign list_valid = 1'b0;
  assign list_source = '0;
  assign list_length = '0;
  assign list_pass = '0;
  assign list_path = '0;
  assign list_fraction = '0;
  assign stat_sweep_done = 1'b0;
  assign stat_overflow = 1'b0;
  assign scan_out = '0;

endmodule
