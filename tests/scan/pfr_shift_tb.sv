`timescale 1ns/1ps

module pfr_shift_tb;

  localparam int CHAINS = 40;
  localparam int GROUPS = 5;
  localparam int MAX_SHIFTS = 8192;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_aresetn = 1'b1;
  logic [7:0] rec_valid = '0;
  logic [511:0] rec_data = '0;
  logic [7:0] rec_credit;
  logic rl_valid = 1'b0;
  logic [63:0] rl_data = '0;
  logic fb_valid;
  logic fb_ready = 1'b1;
  logic [127:0] fb_data;
  logic steer_req_valid = 1'b0;
  logic steer_req_ready;
  logic [8:0] steer_req_leaf = '0;
  logic [15:0] steer_req_entropy = '0;
  logic [7:0] steer_req_tag = '0;
  logic steer_rsp_valid;
  logic [5:0] steer_rsp_path;
  logic steer_rsp_hit;
  logic [7:0] steer_rsp_tag;
  logic axi_aclk;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [7:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b1;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [7:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b1;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  pfr_top dut (.*);

  // chain lengths and output inversions, from the chain definitions
  int length [CHAINS];
  int parity [CHAINS];

  // per group: effective shifts so far, and the first shift after which outputs are checked
  int shifts [GROUPS];
  int check_from [GROUPS];
  bit sampled_enable = 1'b0;

  logic stream [CHAINS][MAX_SHIFTS];
  int checked = 0;
  int errors = 0;
  int pulses [GROUPS];
  int seed = 1;

  task automatic load_chains();
    int file;
    int chain;
    int chain_length;
    int chain_parity;
    string path;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains= file");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "%d %d %d", chain, chain_length, chain_parity) != 3 || chain != line)
        $fatal(1, "%s: line %0d unreadable", path, line);
      length[chain] = chain_length;
      parity[chain] = chain_parity;
    end
    $fclose(file);
  endtask

  // one scan_clk cycle: the group of this rising edge, then the falling edge
  task automatic scan_cycle(int group, bit capture_after);
    int first = 8 * group;
    bit effective = sampled_enable;

    // present the next bit of every chain of the group
    if (effective) begin
      for (int chain = first; chain < first + 8; chain++) begin
        stream[chain][shifts[group]] = $urandom(seed) & 1;
        seed++;
        scan_in[chain] = stream[chain][shifts[group]];
      end
    end
    #(1ns);
    scan_clk = 1'b1;
    pulses[group]++;
    #(0.5ns);

    // after the shift, each output shows the bit that entered one chain length ago
    if (effective) begin
      shifts[group]++;
      for (int chain = first; chain < first + 8; chain++) begin
        int entered = shifts[group] - length[chain];
        if (entered >= check_from[group]) begin
          logic expected = stream[chain][entered] ^ parity[chain];
          checked++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20)
              $display("chain %0d (group %0d) after shift %0d: scan_out %b, expected %b", chain, group, shifts[group], scan_out[chain], expected);
          end
        end
      end
    end
    #(0.5ns);
    scan_clk = 1'b0;

    // the sampled enable loads at the fall that ends group 4's pulse
    if (group == 4)
      sampled_enable = scan_en;
    #(0ns);
  endtask

  task automatic scan_round(int count);
    repeat (count)
      for (int group = 0; group < GROUPS; group++)
        scan_cycle(group, 0);
  endtask

  // change scan_en just after a load, where the specification allows it
  task automatic set_scan_en(bit value);
    #(0.2ns);
    scan_en = value;
  endtask

  initial begin
    int longest = 0;
    int rounds;
    load_chains();
    for (int chain = 0; chain < CHAINS; chain++)
      if (length[chain] > longest)
        longest = length[chain];
    rounds = longest + 16;

    // enter test mode with the ring cleared and the core clock stopped low
    test_mode = 1'b1;
    #(1ns);
    test_mode = 1'b0;
    #(1ns);
    test_mode = 1'b1;
    #(2ns);

    // shift: the first round only loads the sampled enable
    scan_round(rounds);
    $display("first shift: %0d shifts in each group", shifts[0]);

    // scan enable low for three rounds without capture: every group must
    // stop and resume together, so the streams run on unbroken
    set_scan_en(1'b0);
    scan_round(3);
    set_scan_en(1'b1);
    scan_round(rounds);
    $display("second shift: %0d shifts in each group", shifts[0]);

    // capture on the core clock, then flush the captured state out
    set_scan_en(1'b0);
    scan_round(2);
    repeat (2) begin
      #(1ns);
      clk = 1'b1;
      #(0.37ns);
      clk = 1'b0;
    end
    for (int group = 0; group < GROUPS; group++)
      check_from[group] = shifts[group];
    set_scan_en(1'b1);
    scan_round(rounds);

    for (int group = 1; group < GROUPS; group++)
      if (shifts[group] != shifts[0] || pulses[group] != pulses[0]) begin
        errors++;
        $display("group %0d took %0d shifts of %0d pulses, group 0 %0d of %0d", group, shifts[group], pulses[group], shifts[0], pulses[0]);
      end

    if (errors == 0 && checked > 0) begin
      $display("shift check: %0d scan outputs compared over %0d shifts a group", checked, shifts[0]);
      $display("SHIFT PASS");
    end else begin
      $display("shift check: %0d mismatches of %0d compared", errors, checked);
      $error("SHIFT FAIL");
    end
    $finish;
  end

endmodule
