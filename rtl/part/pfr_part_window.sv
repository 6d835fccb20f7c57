module pfr_part_window
  import pfr_pkg::*;
#(
  parameter int LINE_LENGTH = (WINDOW_CYCLES / 8) * 7 + 7
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   cfg_rank_en,
  input  logic [3:0]             cfg_passes,
  input  logic [8:0]             cfg_max_fraction,
  input  logic [15:0]            cfg_min_total,
  input  logic                   list_taken,
  output logic                   sweep_write,
  output logic [7:0]             sweep_addr,
  output logic                   sweep_done,
  output logic [LINE_LENGTH-1:0] line_valid,
  output logic [LINE_LENGTH-1:0] line_parity,
  output logic [1:0][6:0]        window_source,
  output logic [1:0][2:0]        window_pass,
  output logic [1:0]             window_halve,
  output logic [1:0][8:0]        window_max_fraction,
  output logic [1:0][15:0]       window_min_total
);

  // line bit n is high in cycle W-4+n of a window whose first read edge is W
  localparam int START_LEAD = 4;
  // windows whose lists are not yet taken, two in the list output and one in the list merge
  localparam int OUTSTANDING_LIMIT = 3;

  logic sweep_last;
  logic [4:0] timer;
  logic [1:0] outstanding;
  logic start;
  logic parity;
  logic [6:0] next_source;
  logic [2:0] next_pass;
  logic [3:0] countdown;

  // reset sweep
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_write <= 1'b1;
      sweep_addr <= '0;
      sweep_last <= 1'b0;
      sweep_done <= 1'b0;
    end else begin
      if (sweep_write) begin
        sweep_addr <= sweep_addr + 8'd1;
      end
      if (sweep_write && sweep_addr == 8'(SWEEP_WORDS - 1)) begin
        sweep_write <= 1'b0;
      end
      sweep_last <= sweep_write && sweep_addr == 8'(SWEEP_WORDS - 1);
      if (sweep_last) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // window start
  assign start = sweep_done && timer == 5'(WINDOW_CYCLES - 1) && cfg_rank_en
    && outstanding < 2'(OUTSTANDING_LIMIT);

  // the timer starts so that the first window begins one window length after sweep_done rises
  always_ff @(posedge clk) begin
    if (rst) begin
      timer <= '0;
    end else if (sweep_last) begin
      timer <= 5'(START_LEAD);
    end else if (start) begin
      timer <= '0;
    end else if (sweep_done && timer != 5'(WINDOW_CYCLES - 1)) begin
      timer <= timer + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 2'(start) - 2'(list_taken);
    end
  end

  // source, pass and halving of the next window
  always_ff @(posedge clk) begin
    if (rst) begin
      parity <= 1'b0;
      next_source <= '0;
      next_pass <= '0;
      countdown <= '0;
    end else if (sweep_last) begin
      countdown <= cfg_passes;
    end else if (start) begin
      parity <= !parity;
      next_source <= next_source + 7'd1;
      if (next_source == 7'(LOCAL_SOURCES - 1)) begin
        next_pass <= next_pass + 3'd1;
        if (countdown == 0) begin
          countdown <= cfg_passes;
        end else begin
          countdown <= countdown - 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      window_source[!parity] <= next_source;
      window_pass[!parity] <= next_pass;
      window_halve[!parity] <= countdown == 0;
    end
  end

  // thresholds are taken at the first read edge of the window
  for (genvar side = 0; side < 2; side++) begin : g_threshold
    logic threshold_load;
    logic threshold_clk;
    logic [8:0] max_fraction;
    logic [15:0] min_total;

    assign threshold_load = line_valid[START_LEAD] && line_parity[START_LEAD] == 1'(side);

    pfr_clock_gate u_threshold_gate (
      .clk(clk),
      .enable(threshold_load),
      .test_enable(scan_en),
      .gated_clk(threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
      max_fraction <= cfg_max_fraction;
      min_total <= cfg_min_total;
    end

    assign window_max_fraction[side] = max_fraction;
    assign window_min_total[side] = min_total;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[LINE_LENGTH-2:0], start};
    end
  end

  always_ff @(posedge clk) begin
    line_parity <= {line_parity[LINE_LENGTH-2:0], !parity};
  end

  // the checks start at the first reset, because a random power-up state need not meet them
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  outstanding_check: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !(list_taken && outstanding == 0 && !start));

endmodule
