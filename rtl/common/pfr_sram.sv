module pfr_sram #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata
);

  if (WIDTH == 64) begin : g_256x64
    fakeram_256x64 u_macro (
      .clk(clk),
      .ce_in(ce),
      .we_in(we),
      .addr_in(addr),
      .wd_in(wdata),
      .rd_out(rdata)
    );
  end else begin : g_256x128
    fakeram_256x128 u_macro (
      .clk(clk),
      .ce_in(ce),
      .we_in(we),
      .addr_in(addr),
      .wd_in(wdata),
      .rd_out(rdata)
    );
  end

endmodule
