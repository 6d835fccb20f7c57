module pfr_regfile
  import pfr_pkg::*;
(
  input  logic        axi_clk,
  input  logic        axi_reset,
  input  logic        axi_edge_skip,
  input  logic        core_clk,
  input  logic        core_reset,

  // AXI4-Lite slave
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // status from the core
  input  logic [3:0]  part_sweep_done,
  input  logic [3:0]  part_overflow,
  input  logic        list_sweep_done,
  input  logic        message_sent,

  // configuration on the core clock
  output logic        cfg_count_en,
  output logic        cfg_rank_en,
  output logic        cfg_steer_en,
  output logic [3:0]  cfg_passes,
  output logic [8:0]  cfg_max_fraction,
  output logic [15:0] cfg_min_total
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic [2:0] ctrl_q;
  logic [3:0] passes_q;
  logic [8:0] max_fraction_q;
  logic [15:0] min_total_q;
  logic [8:0] status_q;
  logic [15:0] message_count_q;

  logic reset_q;
  logic reset_seen_q;
  logic handshake_hold_q;
  logic core_reset_q;
  logic message_sent_q;

  logic write_ready_q;
  logic read_ready_q;
  logic write_done_q;
  logic read_done_q;
  logic write_fire;
  logic read_fire;
  logic write_mapped;
  logic read_mapped;
  logic [7:0] read_address_q;
  logic [31:0] read_value;

  // The AXI reset arrives from the clock unit at the centre, so the register file
  // keeps a local copy. The copy holds until an AXI edge has sampled it, as the
  // clock unit's own reset does, so a short reset is never lost.
  always_ff @(posedge core_clk) begin
    reset_q <= axi_reset | (reset_q & ~reset_seen_q);
  end

  always_ff @(posedge axi_clk) begin
    reset_seen_q <= reset_q;
  end

  // The AXI clock stops while both resets are asserted, so the handshake registers are
  // cleared only at the first AXI edge after the release. A copy of the reset on the core
  // clock holds the handshake low until then. It changes only at core edges that are not
  // followed by an AXI edge, which gives its path to the AXI ports two core cycles.
  always_ff @(posedge core_clk) begin
    if (axi_edge_skip) begin
      handshake_hold_q <= reset_q;
    end
  end

  // the check counts AXI edges apart from the clock unit's schedule
  bit axi_edge_parity = 1'b0;

  always_ff @(posedge axi_clk) begin
    axi_edge_parity <= ~axi_edge_parity;
  end

  // the check starts once the AXI reset has held the register file for four cycles, because a
  // random power-up state of the clock unit need not meet it
  bit [3:0] reset_history = '0;
  bit hold_check_on = 1'b0;

  always_ff @(posedge core_clk) begin
    reset_history <= {reset_history[2:0], reset_q === 1'b1};
    if (&reset_history) begin
      hold_check_on <= 1'b1;
    end
  end

  handshake_hold_check: assert property (@(posedge core_clk) disable iff (!hold_check_on || $isunknown(handshake_hold_q))
    $changed(handshake_hold_q) |=> $stable(axi_edge_parity));

  // status copy and message count on the core clock
  always_ff @(posedge core_clk) begin
    core_reset_q <= core_reset;
    message_sent_q <= message_sent;
    status_q <= {list_sweep_done, part_overflow, part_sweep_done};
  end

  always_ff @(posedge core_clk) begin
    if (core_reset_q) begin
      message_count_q <= 16'd0;
    end else if (message_sent_q) begin
      message_count_q <= message_count_q + 16'd1;
    end
  end

  // write channel
  assign write_fire = write_ready_q & axi_awvalid & axi_wvalid;
  assign write_mapped = (axi_awaddr == ADDR_CTRL) | (axi_awaddr == ADDR_WINDOW) | (axi_awaddr == ADDR_THRESH);

  always_ff @(posedge axi_clk) begin
    if (reset_q) begin
      write_ready_q <= 1'b0;
      write_done_q <= 1'b0;
    end else begin
      write_ready_q <= axi_awvalid & axi_wvalid & ~write_ready_q & ~write_done_q;
      if (write_fire) begin
        write_done_q <= 1'b1;
      end else if (axi_bready) begin
        write_done_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (write_fire) begin
      axi_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  assign axi_awready = write_ready_q & ~handshake_hold_q;
  assign axi_wready = write_ready_q & ~handshake_hold_q;
  assign axi_bvalid = write_done_q & ~handshake_hold_q;

  // writable registers
  always_ff @(posedge axi_clk) begin
    if (reset_q) begin
      ctrl_q <= 3'b111;
      passes_q <= 4'd0;
      max_fraction_q <= 9'd256;
      min_total_q <= 16'd1;
    end else if (write_fire) begin
      if (axi_awaddr == ADDR_CTRL && axi_wstrb[0]) begin
        ctrl_q <= axi_wdata[2:0];
      end
      if (axi_awaddr == ADDR_WINDOW && axi_wstrb[0]) begin
        passes_q <= axi_wdata[3:0];
      end
      if (axi_awaddr == ADDR_THRESH) begin
        if (axi_wstrb[0]) begin
          max_fraction_q[7:0] <= axi_wdata[7:0];
        end
        if (axi_wstrb[1]) begin
          max_fraction_q[8] <= axi_wdata[8];
        end
        if (axi_wstrb[2]) begin
          min_total_q[7:0] <= axi_wdata[23:16];
        end
        if (axi_wstrb[3]) begin
          min_total_q[15:8] <= axi_wdata[31:24];
        end
      end
    end
  end

  // read channel
  assign read_fire = read_ready_q & axi_arvalid;

  // The address is taken in the cycle before axi_arready, while axi_arvalid
  // already holds it stable, so the read multiplexer starts from a register.
  always_ff @(posedge axi_clk) begin
    if (!read_ready_q) begin
      read_address_q <= axi_araddr;
    end
  end

  always_comb begin
    read_mapped = 1'b1;
    read_value = 32'd0;
    case (read_address_q)
      ADDR_CTRL: read_value[2:0] = ctrl_q;
      ADDR_WINDOW: read_value[3:0] = passes_q;
      ADDR_THRESH: read_value = {min_total_q, 7'd0, max_fraction_q};
      ADDR_STATUS: read_value[8:0] = status_q;
      ADDR_MSG_COUNT: read_value[15:0] = message_count_q;
      default: read_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (reset_q) begin
      read_ready_q <= 1'b0;
      read_done_q <= 1'b0;
    end else begin
      read_ready_q <= axi_arvalid & ~read_ready_q & ~read_done_q;
      if (read_fire) begin
        read_done_q <= 1'b1;
      end else if (axi_rready) begin
        read_done_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_fire) begin
      axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      axi_rdata <= read_value;
    end
  end

  assign axi_arready = read_ready_q & ~handshake_hold_q;
  assign axi_rvalid = read_done_q & ~handshake_hold_q;

  // configuration copy on the core clock
  always_ff @(posedge core_clk) begin
    cfg_count_en <= ctrl_q[0];
    cfg_rank_en <= ctrl_q[1];
    cfg_steer_en <= ctrl_q[2];
    cfg_passes <= passes_q;
    cfg_max_fraction <= max_fraction_q;
    cfg_min_total <= min_total_q;
  end

endmodule
