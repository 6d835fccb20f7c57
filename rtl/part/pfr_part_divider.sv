module pfr_part_divider #(
  parameter int STEPS_PER_STAGE = 3,
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic [15:0]         marked,
  input  logic [15:0]         total,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic [8:0]          fraction,
  output logic [TAG_BITS-1:0] out_tag
);

  // floor(256 * marked / total) by restoring division, one quotient bit per step
  localparam int STEPS = 9;
  localparam int STAGES = (STEPS + STEPS_PER_STAGE - 1) / STEPS_PER_STAGE;

  logic [STAGES:0][16:0] remainder;
  logic [STAGES:0][8:0] quotient;
  logic [STAGES:0][15:0] divisor;
  logic [STAGES:0][TAG_BITS-1:0] tag;

  assign remainder[0] = {1'b0, marked};
  assign quotient[0] = '0;
  assign divisor[0] = total;
  assign tag[0] = in_tag;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [16:0] stage_remainder;
    logic [8:0] stage_quotient;

    always_comb begin
      stage_remainder = remainder[stage];
      stage_quotient = quotient[stage];
      for (int step = stage * STEPS_PER_STAGE; step < (stage + 1) * STEPS_PER_STAGE; step++) begin
        if (step < STEPS) begin
          logic [17:0] trial;
          if (step != 0) begin
            stage_remainder = {stage_remainder[15:0], 1'b0};
          end
          trial = {1'b0, stage_remainder} - {2'b00, divisor[stage]};
          if (!trial[17]) begin
            stage_remainder = trial[16:0];
            stage_quotient[STEPS-1-step] = 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      remainder[stage+1] <= stage_remainder;
      quotient[stage+1] <= stage_quotient;
      divisor[stage+1] <= divisor[stage];
      tag[stage+1] <= tag[stage];
    end
  end

  assign fraction = quotient[STAGES];
  assign out_tag = tag[STAGES];

endmodule
