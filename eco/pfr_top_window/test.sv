`timescale 1ns / 1ps

module pfr_top_window_test;

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_WINDOW = 8'h04;
  localparam logic [7:0] ADDR_THRESH = 8'h08;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [31:0] WINDOW_DEFAULT = 32'h0000_0004;
  localparam int AXI_TIMEOUT = 20;
  localparam int CYCLE_LIMIT = 2000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic test_mode = 1'b1;

  logic [7:0] rec_credit;
  logic fb_valid;
  logic [127:0] fb_data;
  logic steer_req_ready;
  logic steer_rsp_valid;
  logic [5:0] steer_rsp_path;
  logic steer_rsp_hit;
  logic [7:0] steer_rsp_tag;
  logic [39:0] scan_out;

  logic axi_aclk;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [7:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [7:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  int errors = 0;
  int cycles = 0;

  pfr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .rec_valid(8'd0),
    .rec_data(512'd0),
    .rec_credit(rec_credit),
    .rl_valid(1'b0),
    .rl_data(64'd0),
    .fb_valid(fb_valid),
    .fb_ready(1'b1),
    .fb_data(fb_data),
    .steer_req_valid(1'b0),
    .steer_req_ready(steer_req_ready),
    .steer_req_leaf(9'd0),
    .steer_req_entropy(16'd0),
    .steer_req_tag(8'd0),
    .steer_rsp_valid(steer_rsp_valid),
    .steer_rsp_path(steer_rsp_path),
    .steer_rsp_hit(steer_rsp_hit),
    .steer_rsp_tag(steer_rsp_tag),
    .axi_aclk(axi_aclk),
    .axi_aresetn(axi_aresetn),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_clk(1'b0),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(40'd0),
    .scan_out(scan_out)
  );

  // core clock at 1.35 GHz
  always begin
    clk = 1'b1;
    #0.370;
    clk = 1'b0;
    #0.371;
  end

  always @(posedge clk) begin
    cycles++;
    if (cycles > CYCLE_LIMIT) begin
      $error("watchdog: no verdict after %0d core cycles", CYCLE_LIMIT);
      $display("FAIL watchdog");
      $finish;
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // requests change after a falling AXI edge and are seen at the next rising one
  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    @(negedge axi_aclk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    do begin
      @(negedge axi_aclk);
      waited++;
    end while (axi_arready !== 1'b1 && waited < AXI_TIMEOUT);
    @(negedge axi_aclk);
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(negedge axi_aclk);
      waited++;
    end
    if (waited >= AXI_TIMEOUT) begin
      $error("read of %h got no response", address);
      errors++;
    end
    data = axi_rdata;
    response = axi_rresp;
    axi_rready = 1'b1;
    @(negedge axi_aclk);
    axi_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    @(negedge axi_aclk);
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'b1111;
    do begin
      @(negedge axi_aclk);
      waited++;
    end while (axi_awready !== 1'b1 && waited < AXI_TIMEOUT);
    @(negedge axi_aclk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (axi_bvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(negedge axi_aclk);
      waited++;
    end
    if (waited >= AXI_TIMEOUT) begin
      $error("write to %h got no response", address);
      errors++;
    end
    response = axi_bresp;
    axi_bready = 1'b1;
    @(negedge axi_aclk);
    axi_bready = 1'b0;
  endtask

  task automatic check_read(logic [7:0] address, logic [31:0] expected, string label);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (data !== expected || response !== RESP_OKAY) begin
      $error("%s: read of %h gave %h resp %b, expected %h resp %b", label, address, data, response, expected, RESP_OKAY);
      errors++;
    end
  endtask

  task automatic check_write(logic [7:0] address, logic [31:0] data, string label);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== RESP_OKAY) begin
      $error("%s: write to %h gave resp %b", label, address, response);
      errors++;
    end
  endtask

  task automatic check_part_passes(logic [3:0] expected, string label);
    logic [3:0] seen [4];
    seen[0] = dut.u_part0.cfg_passes;
    seen[1] = dut.u_part1.cfg_passes;
    seen[2] = dut.u_part2.cfg_passes;
    seen[3] = dut.u_part3.cfg_passes;
    for (int part = 0; part < 4; part++) begin
      if (seen[part] !== expected) begin
        $error("%s: partition %0d receives cfg_passes %h, expected %h", label, part, seen[part], expected);
        errors++;
      end
    end
  endtask

  initial begin
    // both resets low, test mode falls to clear the stagger ring
    #1;
    test_mode = 1'b0;
    core_cycles(16);
    axi_aresetn = 1'b1;
    core_cycles(8);
    rst_n = 1'b1;
    core_cycles(16);

    // reset values
    check_read(ADDR_WINDOW, WINDOW_DEFAULT, "window after reset");
    check_read(ADDR_CTRL, 32'h0000_0007, "control after reset");
    check_read(ADDR_THRESH, 32'h0001_0100, "thresholds after reset");
    check_part_passes(WINDOW_DEFAULT[3:0], "window copy after reset");

    // writes clear and set the changed bit
    check_write(ADDR_WINDOW, 32'h0000_000B, "first window write");
    check_read(ADDR_WINDOW, 32'h0000_000B, "first window write");
    check_write(ADDR_WINDOW, 32'h0000_0006, "second window write");
    check_read(ADDR_WINDOW, 32'h0000_0006, "second window write");
    core_cycles(4);
    check_part_passes(4'h6, "window copy after writes");

    // an AXI reset alone returns the default
    check_write(ADDR_WINDOW, 32'h0000_0009, "window write before AXI reset");
    @(negedge clk);
    axi_aresetn = 1'b0;
    core_cycles(6);
    axi_aresetn = 1'b1;
    core_cycles(8);
    check_read(ADDR_WINDOW, WINDOW_DEFAULT, "window after AXI reset");

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
