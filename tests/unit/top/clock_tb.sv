`timescale 1ns / 1ps

module clock_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  wire [4:0] group_clk;
  wire axi_clk;
  wire scan_enable;
  wire core_reset;
  wire axi_reset;

  pfr_clock_unit u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .group_clk(group_clk),
    .axi_clk(axi_clk),
    .scan_enable(scan_enable),
    .core_reset(core_reset),
    .axi_reset(axi_reset)
  );

  int errors = 0;
  bit core_running = 1'b0;
  bit scan_running = 1'b0;
  bit bad_load = 1'b0;
  bit bad_change = 1'b0;

  always begin
    #0.3705;
    if (core_running) begin
      clk = ~clk;
    end else begin
      clk = 1'b0;
    end
  end

  always begin
    #1.0;
    if (scan_running) begin
      scan_clk = ~scan_clk;
    end else begin
      scan_clk = 1'b0;
    end
  end

  // pulses of each group under each value of the internal scan enable
  int shift_pulses [5];
  int core_pulses [5];
  int clk_pulses = 0;
  int axi_pulses = 0;
  int last_group = 4;
  realtime last_rise = 0.0;
  bit in_shift_sequence = 1'b0;

  always @(posedge clk) begin
    clk_pulses++;
  end

  always @(posedge axi_clk) begin
    axi_pulses++;
  end

  for (genvar group = 0; group < 5; group++) begin : g_count
    always @(posedge group_clk[group]) begin
      if (scan_enable) begin
        shift_pulses[group]++;
        if (group != (last_group + 1) % 5) begin
          $error("group %0d pulsed after group %0d", group, last_group);
          errors++;
        end
        if (in_shift_sequence && $realtime - last_rise < 1.999) begin
          $error("group %0d pulsed %0.3f ns after the previous group", group, $realtime - last_rise);
          errors++;
        end
        last_group = group;
        last_rise = $realtime;
        in_shift_sequence = 1'b1;
      end else begin
        core_pulses[group]++;
      end
    end
  end

  task automatic clear_counts();
    for (int group = 0; group < 5; group++) begin
      shift_pulses[group] = 0;
      core_pulses[group] = 0;
    end
  endtask

  task automatic check_shift(string phase, int least);
    for (int group = 0; group < 5; group++) begin
      if (shift_pulses[group] != shift_pulses[0] || shift_pulses[group] < least) begin
        $error("%s: group %0d took %0d shift pulses, group 0 took %0d", phase, group, shift_pulses[group], shift_pulses[0]);
        errors++;
      end
    end
    $display("%s: %0d shift pulses in every group", phase, shift_pulses[0]);
  endtask

  // change scan_en just after group 0 rises, well away from the loading edge
  task automatic set_scan_en(logic value);
    @(posedge u_dut.shift_pulse[0]);
    #0.2;
    scan_en = value;
  endtask

  initial begin
    #20000;
    $fatal(1, "timeout");
  end

  initial begin
    bad_load = $test$plusargs("bad_load");
    bad_change = $test$plusargs("bad_change");

    // power-up: both resets low hold the AXI clock
    core_running = 1'b1;
    repeat (6) @(posedge clk);
    axi_pulses = 0;
    repeat (10) @(posedge clk);
    if (axi_pulses != 0) begin
      $error("AXI clock ran while both resets were asserted");
      errors++;
    end
    if (core_reset !== 1'b1 || axi_reset !== 1'b1) begin
      $error("resets not asserted at power-up");
      errors++;
    end

    // AXI reset released alone: the clock starts and an AXI edge sees the reset
    @(negedge clk);
    axi_aresetn = 1'b1;
    begin
      automatic int seen = 0;
      for (int cycle = 0; cycle < 12; cycle++) begin
        @(posedge axi_clk);
        if (axi_reset) begin
          seen++;
        end
      end
      if (seen == 0 || axi_reset !== 1'b0) begin
        $error("AXI reset seen at %0d AXI edges, now %b", seen, axi_reset);
        errors++;
      end
    end

    // core reset released: half-rate AXI clock, group clocks follow the core clock
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    if (core_reset !== 1'b0) begin
      $error("core reset still asserted four cycles after rst_n rose");
      errors++;
    end
    @(negedge clk);
    clear_counts();
    clk_pulses = 0;
    axi_pulses = 0;
    repeat (40) @(negedge clk);
    if (axi_pulses != 20) begin
      $error("%0d AXI edges in 40 core cycles", axi_pulses);
      errors++;
    end
    for (int group = 0; group < 5; group++) begin
      if (core_pulses[group] != clk_pulses || shift_pulses[group] != 0) begin
        $error("group %0d took %0d core pulses of %0d", group, core_pulses[group], clk_pulses);
        errors++;
      end
    end

    // shift with the core clock stopped low, after three test clock cycles in
    // functional mode that clear the ring
    @(negedge clk);
    core_running = 1'b0;
    scan_running = 1'b1;
    repeat (3) @(posedge scan_clk);
    #0.1;
    if (u_dut.ring_q !== 5'b00001) begin
      $error("ring %b not cleared while test mode is low", u_dut.ring_q);
      errors++;
    end
    @(negedge scan_clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    clear_counts();
    repeat (103) @(posedge scan_clk);
    if (bad_load) begin
      // load the sampled enable at a wrong edge: the assertion must fire
      @(posedge u_dut.shift_pulse[1]);
      force u_dut.load_enable_q = 1'b1;
      @(posedge scan_clk);
      release u_dut.load_enable_q;
      repeat (20) @(posedge scan_clk);
      $display("bad load forced");
      $finish;
    end
    if (bad_change) begin
      // flip the sampled enable between loads: the assertion must fire
      @(posedge u_dut.shift_pulse[1]);
      force u_dut.sampled_scan_en_q = 1'b0;
      repeat (2) @(posedge scan_clk);
      release u_dut.sampled_scan_en_q;
      repeat (20) @(posedge scan_clk);
      $display("bad change forced");
      $finish;
    end
    set_scan_en(1'b0);
    wait (scan_enable == 1'b0);
    #0.5;
    scan_running = 1'b0;
    #3;
    check_shift("first shift", 10);

    // capture on the core clock
    clear_counts();
    repeat (2) begin
      #2 clk = 1'b1;
      #0.37 clk = 1'b0;
    end
    #2;
    for (int group = 0; group < 5; group++) begin
      if (core_pulses[group] != 2 || shift_pulses[group] != 0) begin
        $error("capture: group %0d took %0d core and %0d shift pulses", group, core_pulses[group], shift_pulses[group]);
        errors++;
      end
    end

    // second shift
    scan_en = 1'b1;
    clear_counts();
    in_shift_sequence = 1'b0;
    last_group = 4;
    scan_running = 1'b1;
    repeat (57) @(posedge scan_clk);
    set_scan_en(1'b0);
    wait (scan_enable == 1'b0);
    #0.5;
    scan_running = 1'b0;
    #3;
    check_shift("second shift", 5);

    // test mode off clears the ring
    test_mode = 1'b0;
    scan_running = 1'b1;
    repeat (5) @(posedge scan_clk);
    if (u_dut.ring_q !== 5'b00001 || u_dut.sampled_scan_en_q !== 1'b0) begin
      $error("ring %b and sampled enable %b after test mode", u_dut.ring_q, u_dut.sampled_scan_en_q);
      errors++;
    end
    scan_running = 1'b0;

    $display("clock: %0d errors", errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
