`timescale 1ns/1ps

module pfr_reset_x_tb;

  localparam realtime HALF = 0.3705ns;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 400;
  localparam int CHECK_CYCLES = 200;

  logic clk = 1'b0;
  logic rst_n;
  logic axi_aresetn;
  logic [7:0] rec_valid;
  logic [511:0] rec_data;
  logic [7:0] rec_credit;
  logic rl_valid;
  logic [63:0] rl_data;
  logic fb_valid;
  logic fb_ready;
  logic [127:0] fb_data;
  logic steer_req_valid;
  logic steer_req_ready;
  logic [8:0] steer_req_leaf;
  logic [15:0] steer_req_entropy;
  logic [7:0] steer_req_tag;
  logic steer_rsp_valid;
  logic [5:0] steer_rsp_path;
  logic steer_rsp_hit;
  logic [7:0] steer_rsp_tag;
  logic axi_aclk;
  logic axi_awvalid;
  logic axi_awready;
  logic [7:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [7:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  pfr_top dut (.*);

  always #(HALF) clk = ~clk;

  // control outputs: every valid, ready and credit, and the forwarded clock
  function automatic logic control_unknown();
    return $isunknown({rec_credit, fb_valid, steer_req_ready, steer_rsp_valid,
                       axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid});
  endfunction

  int errors = 0;

  initial begin
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    rec_valid = '0;
    rec_data = '0;
    rl_valid = 1'b0;
    rl_data = '0;
    fb_ready = 1'b1;
    steer_req_valid = 1'b0;
    steer_req_leaf = '0;
    steer_req_entropy = '0;
    steer_req_tag = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    test_mode = 1'b1;
    #(1ns);
    test_mode = 1'b0;

    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge clk);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if (control_unknown()) begin
        errors++;
        if (errors <= 10)
          $display("unknown control output at cycle %0d: rec_credit %b fb_valid %b steer_req_ready %b steer_rsp_valid %b axi %b%b%b%b%b",
                   cycle, rec_credit, fb_valid, steer_req_ready, steer_rsp_valid,
                   axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid);
      end
      if ($isunknown(axi_aclk)) begin
        errors++;
        if (errors <= 10)
          $display("unknown axi_aclk at cycle %0d", cycle);
      end
    end

    if (errors == 0 && steer_req_ready !== 1'b1) begin
      errors++;
      $display("steer_req_ready is not high after the reset sweep");
    end

    if (errors == 0) begin
      $display("four-state reset check: %0d cycles with every control output known", CHECK_CYCLES);
      $display("XPROP PASS");
    end else begin
      $display("four-state reset check: %0d unknown samples", errors);
      $error("XPROP FAIL");
    end
    $finish;
  end

endmodule
