`timescale 1ns/1ps

module io_wrappers_tb;

  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  integer errors = 0;
  integer cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    begin
      $display("ERROR at cycle %0d: %s", cycle, message);
      errors = errors + 1;
    end
  endtask

  // clock gate: a flop behind it counts gated edges
  reg  enable = 1'b0;
  reg  test_enable = 1'b0;
  wire gated_clk;
  integer gated_edges = 0;

  mmse_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  always @(posedge gated_clk) gated_edges <= gated_edges + 1;

  // a register on the gated clock fed from one on the free clock must take
  // the old value, as in a real flop
  reg [7:0] source = 8'd0;
  reg [7:0] sink = 8'd0;

  always @(posedge clk) source <= source + 8'd1;
  always @(posedge gated_clk) sink <= source;

  // synchronizers
  reg  [3:0] sync_d = 4'd0;
  wire [3:0] sync_q;
  reg        rst_n = 1'b1;
  wire       reset;

  mmse_sync #(
    .WIDTH(4)
  ) u_sync (
    .clk(clk),
    .d(sync_d),
    .q(sync_q)
  );

  mmse_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .reset(reset)
  );

  // SRAM bank
  reg         read_en = 1'b0;
  reg         write_en = 1'b0;
  reg  [7:0]  addr = 8'd0;
  reg  [31:0] write_data = 32'd0;
  wire [31:0] read_data;

  mmse_sram_bank u_bank (
    .clk(clk),
    .read_en(read_en),
    .write_en(write_en),
    .addr(addr),
    .write_data(write_data),
    .read_data(read_data)
  );

  reg [31:0] memory [0:255];
  integer index;
  integer edges_before;
  reg [7:0] value;
  reg collide;

  task automatic bank_write(input [7:0] where, input [31:0] data);
    begin
      @(negedge clk);
      read_en = 1'b0;
      write_en = 1'b1;
      addr = where;
      write_data = data;
      @(negedge clk);
      write_en = 1'b0;
      memory[where] = data;
    end
  endtask

  task automatic bank_read_check(input [7:0] where);
    begin
      @(negedge clk);
      read_en = 1'b1;
      write_en = 1'b0;
      addr = where;
      @(negedge clk);
      read_en = 1'b0;
      if (read_data !== memory[where])
        fail($sformatf("bank read %0d gave %h, expected %h", where, read_data, memory[where]));
    end
  endtask

  initial begin
    if (!$value$plusargs("collide=%d", collide))
      collide = 1'b0;

    // gate closed, open, and held open by test enable
    @(negedge clk);
    edges_before = gated_edges;
    repeat (5) @(negedge clk);
    if (gated_edges != edges_before)
      fail("gated clock ran while disabled");
    enable = 1'b1;
    edges_before = gated_edges;
    repeat (5) @(negedge clk);
    if (gated_edges != edges_before + 5)
      fail($sformatf("gated clock gave %0d edges in 5 enabled cycles", gated_edges - edges_before));
    enable = 1'b0;
    test_enable = 1'b1;
    edges_before = gated_edges;
    repeat (3) @(negedge clk);
    if (gated_edges != edges_before + 3)
      fail("test enable did not open the gate");
    test_enable = 1'b0;

    // enable changes in the high phase must not reach the gated clock
    @(posedge clk);
    #0.1;
    enable = 1'b1;
    #0.1;
    if (gated_clk !== 1'b0)
      fail("enable rising in the high phase made a pulse");
    @(negedge clk);
    @(posedge clk);
    #0.1;
    enable = 1'b0;
    #0.1;
    if (gated_clk !== 1'b1)
      fail("enable falling in the high phase cut the pulse");
    @(negedge clk);

    // gated flop samples the old value of a free-running one
    enable = 1'b1;
    @(negedge clk);
    @(negedge clk);
    if (sink != source - 8'd1)
      fail($sformatf("gated register took %0d with source at %0d", sink, source));
    enable = 1'b0;

    // two-flop synchronizer: exactly two edges
    @(negedge clk);
    sync_d = 4'ha;
    @(negedge clk);
    if (sync_q == 4'ha)
      fail("synchronizer passed data after one edge");
    @(negedge clk);
    if (sync_q != 4'ha)
      fail("synchronizer did not pass data after two edges");

    // reset synchronizer: asserted from the second edge after the pin falls,
    // released at the second edge after it rises
    repeat (3) @(negedge clk);
    if (reset !== 1'b0)
      fail("reset asserted with rst_n high");
    rst_n = 1'b0;
    @(posedge clk);
    #0.1;
    if (reset !== 1'b0)
      fail("reset asserted at the first edge");
    @(posedge clk);
    #0.1;
    if (reset !== 1'b1)
      fail("reset not asserted at the second edge");
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    if (reset !== 1'b1)
      fail("reset released at the first edge");
    @(posedge clk);
    #0.1;
    if (reset !== 1'b0)
      fail("reset not released at the second edge");

    // SRAM bank: a write replaces the word, a read returns it next cycle
    for (index = 0; index < 256; index = index + 1)
      bank_write(index[7:0], $urandom);
    for (index = 0; index < 256; index = index + 1)
      bank_read_check(index[7:0]);
    for (index = 0; index < 64; index = index + 1) begin
      value = $urandom;
      bank_write(value, $urandom);
      bank_read_check(value);
    end

    // bad input on purpose: the wrapper assertion must stop the run
    if (collide) begin
      @(negedge clk);
      read_en = 1'b1;
      write_en = 1'b1;
      @(negedge clk);
      read_en = 1'b0;
      write_en = 1'b0;
      @(negedge clk);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
