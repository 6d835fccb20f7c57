module fakeram_test;

  logic clk = 1'b0;
  logic ce;
  logic we;
  logic [7:0] addr;
  logic [127:0] wd;
  logic [63:0] narrow_rd;
  logic [127:0] wide_rd;
  logic [127:0] image [256];
  int errors = 0;
  bit four_state;

  fakeram_256x64 u_narrow (
    .rd_out(narrow_rd),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wd[63:0]),
    .clk(clk),
    .ce_in(ce)
  );

  fakeram_256x128 u_wide (
    .rd_out(wide_rd),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wd),
    .clk(clk),
    .ce_in(ce)
  );

  always #(1ns) clk = ~clk;

  task automatic access(logic enable, logic write, logic [7:0] address, logic [127:0] data);
    @(negedge clk);
    ce = enable;
    we = write;
    addr = address;
    wd = data;
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;
  endtask

  task automatic expect_read(string step, logic [127:0] expected);
    if (narrow_rd !== expected[63:0] || wide_rd !== expected) begin
      errors++;
      $display("BENCH FAIL %s: rd_out %h / %h, expected %h", step, narrow_rd, wide_rd, expected);
    end
  endtask

  function automatic logic [127:0] pattern(int index);
    return {4{32'h9E37_79B9 * (index + 1) ^ 32'h5A5A_0F0F}};
  endfunction

  initial begin
    logic probe;
    probe = 1'bx;
    four_state = probe === 1'bx;
    ce = 1'b0;
    we = 1'b0;
    addr = '0;
    wd = '0;

    // overwrite, not or-in
    access(1, 1, 8'd5, {2{64'hFFFF_0000_FFFF_0000}});
    access(1, 1, 8'd5, {2{64'h0123_4567_89AB_CDEF}});
    expect_read("write shows the old word", {2{64'hFFFF_0000_FFFF_0000}});
    access(1, 0, 8'd5, '0);
    expect_read("overwrite", {2{64'h0123_4567_89AB_CDEF}});
    access(1, 1, 8'd5, '0);
    access(1, 0, 8'd5, '1);
    expect_read("overwrite with zero", '0);

    // read in the cycle after a write
    access(1, 1, 8'd9, pattern(9));
    access(1, 0, 8'd9, '0);
    expect_read("read after write", pattern(9));

    // idle port holds rd_out and the memory
    repeat (4) begin
      access(0, 1, 8'd9, '1);
      expect_read("idle read holds rd_out", pattern(9));
    end
    access(1, 0, 8'd9, '0);
    expect_read("idle cycles leave the word", pattern(9));

    // every word, written twice and read back
    for (int index = 0; index < 256; index++)
      access(1, 1, index[7:0], ~pattern(index));
    for (int index = 0; index < 256; index++) begin
      image[index] = pattern(index * 7);
      access(1, 1, index[7:0], image[index]);
      expect_read("write returns the old word", ~pattern(index));
    end
    for (int index = 255; index >= 0; index--) begin
      access(1, 0, index[7:0], '0);
      expect_read("read back", image[index]);
    end

    // an unknown address with ce high makes the whole memory unknown
    if (four_state) begin
      access(1, 0, 8'bxxxx_0000, '0);
      access(1, 0, 8'd17, '0);
      expect_read("unknown address spoils the memory", {128{1'bx}});
      access(1, 1, 8'd17, pattern(1));
      access(1, 1'bx, 8'd18, pattern(2));
      access(1, 0, 8'd17, '0);
      expect_read("unknown write enable spoils the memory", {128{1'bx}});
    end else begin
      $display("unknown-input cases need a four-state simulator and did not run here");
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
