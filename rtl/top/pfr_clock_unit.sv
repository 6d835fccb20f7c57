module pfr_clock_unit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       axi_aresetn,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [4:0] group_clk,
  output logic       axi_clk,
  output logic       axi_edge_skip,
  output logic       scan_enable,
  output logic       core_reset,
  output logic       axi_reset
);

  logic [4:0] ring_q;
  logic load_enable_q;
  logic sampled_scan_en_q;
  logic [4:0] shift_pulse;
  logic core_clk;
  logic core_reset_n_sync;
  logic [2:0] core_reset_age_q;
  logic axi_reset_n_sync;
  logic toggle_q;

  // Stagger ring, cleared asynchronously while test_mode is low, because
  // scan_clk runs only in test. The cleared ring gives group 0 the next pulse.
  always_ff @(posedge scan_clk or negedge test_mode) begin
    if (!test_mode) begin
      ring_q <= 5'b00001;
    end else begin
      ring_q <= {ring_q[3:0], ring_q[4]};
    end
  end

  // high through the cycle of group 4's pulse
  always_ff @(posedge scan_clk or negedge test_mode) begin
    if (!test_mode) begin
      load_enable_q <= 1'b0;
    end else begin
      load_enable_q <= ring_q[4];
    end
  end

  // Load scan_en on the falling edge that ends group 4's pulse, so the sampled
  // enable changes while every group clock is low. The port path is a five-cycle multicycle.
  always_ff @(negedge scan_clk or negedge test_mode) begin
    if (!test_mode) begin
      sampled_scan_en_q <= 1'b0;
    end else if (load_enable_q) begin
      sampled_scan_en_q <= scan_en;
    end
  end

  assign scan_enable = test_mode & sampled_scan_en_q;

  // sampled enable loads once in five cycles and changes only then
  assert property (@(posedge scan_clk) disable iff (test_mode !== 1'b1)
    $past(test_mode, 6) |-> $countones({load_enable_q, $past(load_enable_q, 1), $past(load_enable_q, 2), $past(load_enable_q, 3), $past(load_enable_q, 4)}) == 1);
  assert property (@(posedge scan_clk) disable iff (test_mode !== 1'b1)
    $past(test_mode) && $changed(sampled_scan_en_q) |-> load_enable_q);

  // group clocks
  for (genvar group = 0; group < 5; group++) begin : g_group
    pfr_clock_gate u_pulse_gate (
      .clk(scan_clk),
      .enable(ring_q[group]),
      .test_enable(1'b0),
      .gated_clk(shift_pulse[group])
    );

    pfr_clock_mux u_group_mux (
      .core_clk(clk),
      .shift_clk(shift_pulse[group]),
      .select_shift(scan_enable),
      .out_clk(group_clk[group])
    );
  end

  assign core_clk = group_clk[4];

  // reset synchronizers
  pfr_sync u_core_reset_sync (
    .clk(core_clk),
    .async_in(rst_n),
    .sync_out(core_reset_n_sync)
  );

  pfr_sync u_axi_reset_sync (
    .clk(core_clk),
    .async_in(axi_aresetn),
    .sync_out(axi_reset_n_sync)
  );

  // A reset that the synchronizer takes for one cycle is held for four, so that the
  // later reset stages of the units and partitions overlap it and no register leaves
  // reset while one that it reads is still to enter.
  always_ff @(posedge core_clk) begin
    core_reset_age_q <= {core_reset_age_q[1:0], core_reset};
    core_reset <= ~core_reset_n_sync | (core_reset & ~&core_reset_age_q);
  end

  // AXI clock: every other core pulse, held at power-up while both resets are asserted
  always_ff @(posedge core_clk) begin
    if (!core_reset_n_sync && !axi_reset_n_sync) begin
      toggle_q <= 1'b0;
    end else begin
      toggle_q <= ~toggle_q;
    end
  end

  // the core edge after the coming one passes no AXI pulse
  assign axi_edge_skip = toggle_q | (!core_reset_n_sync && !axi_reset_n_sync);

  pfr_clock_gate u_axi_gate (
    .clk(core_clk),
    .enable(toggle_q),
    .test_enable(scan_enable),
    .gated_clk(axi_clk)
  );

  // Hold the AXI reset until an AXI edge has seen it, because the AXI clock
  // may not have run while the synchronized reset was asserted.
  always_ff @(posedge core_clk) begin
    axi_reset <= ~axi_reset_n_sync | (axi_reset & ~toggle_q);
  end

endmodule
