module pfr_part_list_output #(
  parameter int LIST_BITS = 110
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [LIST_BITS-1:0] in_list,
  output logic                 in_taken,
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [LIST_BITS-1:0] out_list
);

  // two lists, the head driving the ports straight from its register
  logic second_valid;
  logic [LIST_BITS-1:0] second_list;
  logic out_taken;

  assign out_taken = out_valid && out_ready;
  assign in_taken = in_valid && !second_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (out_taken) begin
      out_valid <= second_valid || in_taken;
      second_valid <= 1'b0;
    end else if (!out_valid) begin
      out_valid <= in_taken;
    end else if (in_taken) begin
      second_valid <= 1'b1;
    end
  end

  // the head loads when it is free and a list is waiting, the second place when the head stays full
  logic head_load;
  logic second_load;
  logic head_clk;
  logic second_clk;

  assign head_load = (out_taken || !out_valid) && (second_valid || in_taken);
  assign second_load = in_taken && out_valid && !out_taken;

  pfr_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  pfr_clock_gate u_second_gate (
    .clk(clk),
    .enable(second_load),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge head_clk) begin
    out_list <= second_valid ? second_list : in_list;
  end

  always_ff @(posedge second_clk) begin
    second_list <= in_list;
  end

endmodule
