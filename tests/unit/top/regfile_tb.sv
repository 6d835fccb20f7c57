`timescale 1ns / 1ps

module regfile_tb;

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic axi_phase = 1'b0;
  logic axi_reset = 1'b1;
  logic axi_edge_skip = 1'b1;
  bit bad_skip;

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

  logic [3:0] part_sweep_done = 4'b0000;
  logic [3:0] part_overflow = 4'b0000;
  logic list_sweep_done = 1'b0;
  logic message_sent = 1'b0;
  logic core_reset = 1'b1;

  logic cfg_count_en;
  logic cfg_rank_en;
  logic cfg_steer_en;
  logic [3:0] cfg_passes;
  logic [8:0] cfg_max_fraction;
  logic [15:0] cfg_min_total;

  int errors = 0;
  int counted = 0;

  // the AXI clock pulses with every other core pulse
  always begin
    #0.5;
    core_clk = 1'b1;
    axi_phase = ~axi_phase;
    axi_clk = axi_phase;
    #0.5;
    core_clk = 1'b0;
    axi_clk = 1'b0;
  end

  // high before an AXI edge, so the next core edge passes no AXI pulse; +bad_skip gives the wrong phase
  initial bad_skip = $test$plusargs("bad_skip");

  always @(posedge core_clk) begin
    #0.1;
    axi_edge_skip = bad_skip ? axi_phase : !axi_phase;
  end

  pfr_regfile u_dut (
    .axi_clk(axi_clk),
    .axi_reset(axi_reset),
    .axi_edge_skip(axi_edge_skip),
    .core_clk(core_clk),
    .core_reset(core_reset),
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
    .part_sweep_done(part_sweep_done),
    .part_overflow(part_overflow),
    .list_sweep_done(list_sweep_done),
    .message_sent(message_sent),
    .cfg_count_en(cfg_count_en),
    .cfg_rank_en(cfg_rank_en),
    .cfg_steer_en(cfg_steer_en),
    .cfg_passes(cfg_passes),
    .cfg_max_fraction(cfg_max_fraction),
    .cfg_min_total(cfg_min_total)
  );

  // drive after the AXI edge, check at the next one
  task automatic axi_edge();
    @(posedge axi_clk);
    #0.1;
  endtask

  task automatic write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expect_resp, int bready_delay);
    int cycles = 0;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    do begin
      axi_edge();
      cycles++;
      if (axi_awready !== axi_wready) begin
        $error("awready and wready differ");
        errors++;
      end
    end while (!axi_awready && cycles < 10);
    // the handshake completes at the next edge
    axi_edge();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (axi_awready !== 1'b0 || axi_bvalid !== 1'b1) begin
      $error("write to %h: ready not one cycle or bvalid late", address);
      errors++;
    end
    if (axi_bresp !== expect_resp) begin
      $error("write to %h: bresp %b, expected %b", address, axi_bresp, expect_resp);
      errors++;
    end
    repeat (bready_delay) begin
      axi_edge();
      if (axi_bvalid !== 1'b1) begin
        $error("bvalid dropped before bready");
        errors++;
      end
    end
    axi_bready = 1'b1;
    axi_edge();
    axi_bready = 1'b0;
    if (axi_bvalid !== 1'b0) begin
      $error("bvalid held after bready");
      errors++;
    end
  endtask

  task automatic read(logic [7:0] address, logic [31:0] expect_data, logic [1:0] expect_resp, int rready_delay);
    int cycles = 0;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    do begin
      axi_edge();
      cycles++;
    end while (!axi_arready && cycles < 10);
    axi_edge();
    axi_arvalid = 1'b0;
    if (axi_arready !== 1'b0 || axi_rvalid !== 1'b1) begin
      $error("read of %h: arready not one cycle or rvalid late", address);
      errors++;
    end
    repeat (rready_delay) begin
      axi_edge();
      if (axi_rvalid !== 1'b1) begin
        $error("rvalid dropped before rready");
        errors++;
      end
    end
    if (axi_rdata !== expect_data || axi_rresp !== expect_resp) begin
      $error("read of %h: %h resp %b, expected %h resp %b", address, axi_rdata, axi_rresp, expect_data, expect_resp);
      errors++;
    end
    axi_rready = 1'b1;
    axi_edge();
    axi_rready = 1'b0;
  endtask

  task automatic check_defaults();
    read(8'h00, 32'h0000_0007, 2'b00, 0);
    read(8'h04, 32'h0000_0000, 2'b00, 0);
    read(8'h08, 32'h0001_0100, 2'b00, 0);
  endtask

  initial begin
    repeat (4) axi_edge();

    // no transfer is taken while the AXI domain is in reset
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_arvalid = 1'b1;
    repeat (4) begin
      axi_edge();
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
        $error("handshake during the AXI reset");
        errors++;
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    @(negedge core_clk);
    axi_reset = 1'b0;

    // defaults and their core copies
    check_defaults();
    if ({cfg_count_en, cfg_rank_en, cfg_steer_en} !== 3'b111 || cfg_passes !== 4'd0 || cfg_max_fraction !== 9'd256 || cfg_min_total !== 16'd1) begin
      $error("core copies do not hold the defaults");
      errors++;
    end

    // full writes and byte strobes
    write(8'h00, 32'hFFFF_FFFA, 4'b0001, 2'b00, 0);
    read(8'h00, 32'h0000_0002, 2'b00, 2);
    write(8'h00, 32'h0000_0005, 4'b1110, 2'b00, 1);
    read(8'h00, 32'h0000_0002, 2'b00, 0);
    write(8'h04, 32'h0000_00FB, 4'b1111, 2'b00, 3);
    read(8'h04, 32'h0000_000B, 2'b00, 0);
    write(8'h08, 32'hABCD_01FF, 4'b1111, 2'b00, 0);
    read(8'h08, 32'hABCD_01FF, 2'b00, 0);
    write(8'h08, 32'h1234_0010, 4'b0001, 2'b00, 0);
    read(8'h08, 32'hABCD_0110, 2'b00, 0);
    write(8'h08, 32'h1234_0000, 4'b0010, 2'b00, 0);
    read(8'h08, 32'hABCD_0010, 2'b00, 0);
    write(8'h08, 32'h1234_0000, 4'b0100, 2'b00, 0);
    read(8'h08, 32'hAB34_0010, 2'b00, 0);
    write(8'h08, 32'h5600_0000, 4'b1000, 2'b00, 0);
    read(8'h08, 32'h5634_0010, 2'b00, 0);

    // read-only and unmapped addresses answer SLVERR and change nothing
    write(8'h0C, 32'hFFFF_FFFF, 4'b1111, 2'b10, 0);
    write(8'h10, 32'hFFFF_FFFF, 4'b1111, 2'b10, 0);
    write(8'h14, 32'hFFFF_FFFF, 4'b1111, 2'b10, 0);
    write(8'h01, 32'hFFFF_FFFF, 4'b1111, 2'b10, 0);
    write(8'hFC, 32'hFFFF_FFFF, 4'b1111, 2'b10, 0);
    read(8'h00, 32'h0000_0002, 2'b00, 0);
    read(8'h04, 32'h0000_000B, 2'b00, 0);
    read(8'h08, 32'h5634_0010, 2'b00, 0);
    read(8'h14, 32'h0000_0000, 2'b10, 0);
    read(8'h02, 32'h0000_0000, 2'b10, 1);
    read(8'h80, 32'h0000_0000, 2'b10, 0);

    // core copies follow one core edge after the write edge
    if (cfg_count_en !== 1'b0 || cfg_rank_en !== 1'b1 || cfg_steer_en !== 1'b0 || cfg_passes !== 4'hB || cfg_max_fraction !== 9'h010 || cfg_min_total !== 16'h5634) begin
      $error("core copies do not follow the registers");
      errors++;
    end
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_awaddr = 8'h04;
    axi_wdata = 32'h3;
    axi_wstrb = 4'b0001;
    do begin
      axi_edge();
    end while (!axi_awready);
    @(posedge axi_clk);
    if (u_dut.passes_q !== 4'hB) begin
      $error("WINDOW changed before its handshake edge");
      errors++;
    end
    #0.1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (u_dut.passes_q !== 4'h3 || cfg_passes !== 4'hB) begin
      $error("WINDOW or its copy changed at the wrong edge");
      errors++;
    end
    @(posedge core_clk);
    #0.1;
    if (cfg_passes !== 4'h3) begin
      $error("core copy of WINDOW not updated one core edge after the write");
      errors++;
    end
    axi_bready = 1'b1;
    axi_edge();
    axi_bready = 1'b0;

    // status and message count, which counts a pulse two core edges after it is raised
    part_sweep_done = 4'b1011;
    part_overflow = 4'b0100;
    list_sweep_done = 1'b1;
    @(negedge core_clk);
    core_reset = 1'b0;
    @(negedge core_clk);
    read(8'h10, 32'h0000_0000, 2'b00, 0);
    for (int pulse = 0; pulse < 5; pulse++) begin
      @(negedge core_clk);
      message_sent = 1'b1;
      @(negedge core_clk);
      message_sent = (pulse % 2 == 0);
      counted++;
      @(posedge core_clk);
      #0.1;
      if (u_dut.message_count_q !== 16'(counted)) begin
        $error("message count %0d two edges after message %0d", u_dut.message_count_q, counted);
        errors++;
      end
      @(negedge core_clk);
      counted += int'(message_sent);
      message_sent = 1'b0;
    end
    repeat (3) @(posedge core_clk);
    #0.1;
    read(8'h0C, 32'h0000_014B, 2'b00, 0);
    read(8'h10, 32'h0000_0008, 2'b00, 0);

    // a core reset clears the count and leaves the AXI registers as they are
    @(negedge core_clk);
    core_reset = 1'b1;
    repeat (2) @(negedge core_clk);
    core_reset = 1'b0;
    read(8'h10, 32'h0000_0000, 2'b00, 0);
    read(8'h04, 32'h0000_0003, 2'b00, 0);

    // a write waits while its response is not taken
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_awaddr = 8'h04;
    axi_wdata = 32'h7;
    axi_wstrb = 4'b1111;
    do begin
      axi_edge();
    end while (!axi_awready);
    axi_edge();
    axi_awaddr = 8'h04;
    axi_wdata = 32'h9;
    repeat (6) begin
      axi_edge();
      if (axi_awready) begin
        $error("second write taken before the first response");
        errors++;
      end
    end
    axi_bready = 1'b1;
    axi_edge();
    do begin
      axi_edge();
    end while (!axi_awready);
    axi_edge();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_edge();
    axi_bready = 1'b0;
    read(8'h04, 32'h0000_0009, 2'b00, 0);

    // AXI reset in mid-traffic returns the defaults, a read right after it is answered
    axi_arvalid = 1'b1;
    axi_araddr = 8'h08;
    axi_edge();
    axi_reset = 1'b1;
    axi_arvalid = 1'b0;
    repeat (3) axi_edge();
    if (axi_rvalid || axi_bvalid || axi_arready) begin
      $error("response during the AXI reset");
      errors++;
    end
    @(negedge core_clk);
    axi_reset = 1'b0;
    check_defaults();
    repeat (2) @(posedge core_clk);
    #0.1;
    if ({cfg_count_en, cfg_rank_en, cfg_steer_en} !== 3'b111 || cfg_passes !== 4'd0 || cfg_max_fraction !== 9'd256 || cfg_min_total !== 16'd1) begin
      $error("core copies do not return to the defaults");
      errors++;
    end

    // an AXI reset one core cycle long, in either phase of the AXI clock, is never lost
    for (int phase = 0; phase < 2; phase++) begin
      write(8'h04, 32'h0000_0005, 4'b1111, 2'b00, 0);
      read(8'h04, 32'h0000_0005, 2'b00, 0);
      repeat (phase) @(negedge core_clk);
      @(negedge core_clk);
      axi_reset = 1'b1;
      @(negedge core_clk);
      axi_reset = 1'b0;
      repeat (3) axi_edge();
      check_defaults();
    end

    $display("regfile: %0d errors", errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
