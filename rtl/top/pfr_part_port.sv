module pfr_part_port (
  input  logic        clk,
  input  logic        core_reset,

  // dispatch from the lanes
  input  logic [7:0]  lane_valid,
  input  logic [55:0] lane_source,
  input  logic [47:0] lane_path,
  input  logic [7:0]  lane_mark,
  output logic        stop,

  // configuration and status
  input  logic        cfg_count_en,
  input  logic        cfg_rank_en,
  input  logic [3:0]  cfg_passes,
  input  logic [8:0]  cfg_max_fraction,
  input  logic [15:0] cfg_min_total,
  output logic        sweep_done,
  output logic        overflow,

  // lists to the feedback builder
  input  logic        list_grant,
  output logic        list_arrived,
  output logic [6:0]  list_source,
  output logic [3:0]  list_length,
  output logic [2:0]  list_pass,
  output logic [47:0] list_path,
  output logic [47:0] list_fraction,

  // partition pins
  output logic        part_rst,
  output logic [7:0]  part_rec_valid,
  output logic [55:0] part_rec_source,
  output logic [47:0] part_rec_path,
  output logic [7:0]  part_rec_mark,
  input  logic        part_rec_stop,
  input  logic        part_list_valid,
  output logic        part_list_ready,
  input  logic [6:0]  part_list_source,
  input  logic [3:0]  part_list_length,
  input  logic [2:0]  part_list_pass,
  input  logic [47:0] part_list_path,
  input  logic [47:0] part_list_fraction,
  output logic        part_cfg_count_en,
  output logic        part_cfg_rank_en,
  output logic [3:0]  part_cfg_passes,
  output logic [8:0]  part_cfg_max_fraction,
  output logic [15:0] part_cfg_min_total,
  input  logic        part_stat_sweep_done,
  input  logic        part_stat_overflow
);

  logic reset_q;
  logic list_ready_q;
  logic list_take;

  // last reset stage
  always_ff @(posedge clk) begin
    reset_q <= core_reset;
  end

  assign part_rst = reset_q;

  // dispatch transit register
  always_ff @(posedge clk) begin
    part_rec_valid <= lane_valid;
    part_rec_source <= lane_source;
    part_rec_path <= lane_path;
    part_rec_mark <= lane_mark;
  end

  // configuration copy
  always_ff @(posedge clk) begin
    part_cfg_count_en <= cfg_count_en;
    part_cfg_rank_en <= cfg_rank_en;
    part_cfg_passes <= cfg_passes;
    part_cfg_max_fraction <= cfg_max_fraction;
    part_cfg_min_total <= cfg_min_total;
  end

  // stop and status
  always_ff @(posedge clk) begin
    if (reset_q) begin
      stop <= 1'b0;
      sweep_done <= 1'b0;
      overflow <= 1'b0;
    end else begin
      stop <= part_rec_stop;
      sweep_done <= part_stat_sweep_done;
      overflow <= part_stat_overflow;
    end
  end

  // list handshake, one list for each grant
  assign list_take = list_ready_q & part_list_valid;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      list_ready_q <= 1'b0;
      list_arrived <= 1'b0;
    end else begin
      list_arrived <= list_take;
      if (list_grant) begin
        list_ready_q <= 1'b1;
      end else if (list_take) begin
        list_ready_q <= 1'b0;
      end
    end
  end

  assign part_list_ready = list_ready_q;

  always_ff @(posedge clk) begin
    if (list_take) begin
      list_source <= part_list_source;
      list_length <= part_list_length;
      list_pass <= part_list_pass;
      list_path <= part_list_path;
      list_fraction <= part_list_fraction;
    end
  end

endmodule
