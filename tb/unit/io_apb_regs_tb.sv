`timescale 1ns/1ps

module io_apb_regs_tb;

  localparam [11:0] ID = 12'h000;
  localparam [11:0] CTRL = 12'h004;
  localparam [11:0] STATUS = 12'h008;
  localparam [11:0] RETIRED = 12'h00C;
  localparam [11:0] ERRORS = 12'h010;
  localparam [11:0] IRQ_STATUS = 12'h014;
  localparam [11:0] IRQ_ENABLE = 12'h018;
  localparam [11:0] SCRATCH = 12'h01C;

  reg clk = 1'b0;
  always #5 clk = ~clk;

  reg         reset = 1'b1;
  reg         apb_psel = 1'b0;
  reg         apb_penable = 1'b0;
  reg         apb_pwrite = 1'b0;
  reg  [11:0] apb_paddr = 12'd0;
  reg  [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        apb_irq;
  wire        ctrl_enable;
  reg         core_reset_notice = 1'b0;
  reg         core_idle_notice = 1'b0;
  reg  [7:0]  retired_gray = 8'd0;
  reg  [7:0]  framing_gray = 8'd0;
  reg  [7:0]  saturation_gray = 8'd0;

  mmse_apb_regs dut (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .ctrl_enable(ctrl_enable),
    .core_reset_notice(core_reset_notice),
    .core_idle_notice(core_idle_notice),
    .retired_gray(retired_gray),
    .framing_gray(framing_gray),
    .saturation_gray(saturation_gray)
  );

  integer errors = 0;
  integer cycle = 0;
  integer seed = 1;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    begin
      if (errors < 20)
        $display("ERROR at cycle %0d: %s", cycle, message);
      errors = errors + 1;
    end
  endtask

  // interrupt output follows status and enable one cycle later
  reg irq_expected = 1'b0;

  always @(posedge clk) begin
    #1;
    if (reset) begin
      if (apb_irq !== 1'b0)
        fail("apb_irq high in reset");
      if (apb_pready !== 1'b0)
        fail("apb_pready high in reset");
    end else if (apb_irq !== irq_expected) begin
      fail($sformatf("apb_irq %b, expected %b", apb_irq, irq_expected));
    end
  end

  always @(negedge clk) begin
    irq_expected = |(dut.irq_status & dut.irq_enable);
  end

  // a clearing write and a count step on the same edge: the step wins
  integer coincidences = 0;

  reg [2:0] step_before;

  always @(posedge clk) begin
    step_before = dut.count_step & apb_pwdata[2:0];
    if (!reset && dut.write_irq_status && step_before != 3'd0) begin
      coincidences = coincidences + 1;
      #1;
      if ((dut.irq_status & step_before) != step_before)
        fail("count step lost to a clearing write");
    end
  end

  // one APB transfer with its single wait state
  task automatic access(input write, input [11:0] addr, input [31:0] data, output [31:0] read_data, output error);
    begin
      @(negedge clk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = addr;
      apb_pwdata = data;
      @(negedge clk);
      apb_penable = 1'b1;
      #0.1;
      if (apb_pready !== 1'b0)
        fail("apb_pready high in the first access cycle");
      @(negedge clk);
      #0.1;
      if (apb_pready !== 1'b1)
        fail("apb_pready low in the second access cycle");
      read_data = apb_prdata;
      error = apb_pslverr;
      @(negedge clk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_paddr = $urandom;
      apb_pwdata = $urandom;
      apb_pwrite = $urandom;
    end
  endtask

  task automatic write_register(input [11:0] addr, input [31:0] data, input expect_error);
    reg [31:0] read_data;
    reg error;
    begin
      access(1'b1, addr, data, read_data, error);
      if (error !== expect_error)
        fail($sformatf("write to %h: pslverr %b, expected %b", addr, error, expect_error));
    end
  endtask

  task automatic check_register(input [11:0] addr, input [31:0] expected, input expect_error);
    reg [31:0] read_data;
    reg error;
    begin
      access(1'b0, addr, 32'd0, read_data, error);
      if (error !== expect_error)
        fail($sformatf("read of %h: pslverr %b, expected %b", addr, error, expect_error));
      if (read_data !== expected)
        fail($sformatf("read of %h gave %h, expected %h", addr, read_data, expected));
    end
  endtask

  function automatic [7:0] to_gray(input [7:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  reg [7:0] retired = 8'd0;
  reg [7:0] framing = 8'd0;
  reg [7:0] saturation = 8'd0;

  task automatic count_step(input integer which);
    begin
      @(negedge clk);
      if (which == 0)
        retired = retired + 8'd1;
      else if (which == 1)
        framing = framing + 8'd1;
      else
        saturation = saturation + 8'd1;
      retired_gray = to_gray(retired);
      framing_gray = to_gray(framing);
      saturation_gray = to_gray(saturation);
    end
  endtask

  task automatic check_counts();
    begin
      repeat (4) @(negedge clk);
      check_register(RETIRED, {24'd0, retired}, 1'b0);
      check_register(ERRORS, {16'd0, saturation, framing}, 1'b0);
    end
  endtask

  reg [31:0] value;
  reg [31:0] scratch;
  reg [31:0] read_data;
  reg        error;
  reg [11:0] addr;
  integer    round;
  integer    offset;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    repeat (3) @(negedge clk);
    reset = 1'b0;
    #0.1;
    if (ctrl_enable !== 1'b1)
      fail("ENABLE not set after reset");

    // reset values and the map
    check_register(ID, 32'h4D4D5302, 1'b0);
    check_register(CTRL, 32'h1, 1'b0);
    check_register(STATUS, 32'h0, 1'b0);
    check_register(RETIRED, 32'h0, 1'b0);
    check_register(ERRORS, 32'h0, 1'b0);
    check_register(IRQ_STATUS, 32'h0, 1'b0);
    check_register(IRQ_ENABLE, 32'h0, 1'b0);
    check_register(SCRATCH, 32'h0, 1'b0);

    // read-write registers, unused bits read 0, address bits 1:0 ignored
    scratch = 32'd0;
    for (round = 0; round < 20; round = round + 1) begin
      scratch = $urandom;
      write_register(SCRATCH | 12'($urandom % 4), scratch, 1'b0);
      check_register(SCRATCH, scratch, 1'b0);
    end
    write_register(CTRL, 32'hFFFFFFFE, 1'b0);
    check_register(CTRL, 32'h0, 1'b0);
    if (ctrl_enable !== 1'b0)
      fail("ENABLE not cleared");
    write_register(CTRL, 32'hFFFFFFFF, 1'b0);
    check_register(CTRL, 32'h1, 1'b0);
    if (ctrl_enable !== 1'b1)
      fail("ENABLE not set");
    write_register(IRQ_ENABLE, 32'hFFFFFFF5, 1'b0);
    check_register(IRQ_ENABLE, 32'h5, 1'b0);
    write_register(IRQ_ENABLE, 32'h0, 1'b0);

    // read-only registers ignore writes, without error
    write_register(ID, 32'h0, 1'b0);
    write_register(STATUS, 32'hFFFFFFFF, 1'b0);
    write_register(RETIRED, 32'hFF, 1'b0);
    write_register(ERRORS, 32'hFFFF, 1'b0);
    check_register(ID, 32'h4D4D5302, 1'b0);
    check_register(RETIRED, 32'h0, 1'b0);
    check_register(ERRORS, 32'h0, 1'b0);

    // unmapped addresses: error, read 0, no change anywhere
    for (round = 0; round < 40; round = round + 1) begin
      addr = 12'h020 + ($urandom % 12'hFE0);
      if (round < 7)
        addr = {round[2:0] + 3'd1, 4'd0, 5'h1C};
      write_register(addr, ~scratch, 1'b1);
      check_register(addr, 32'h0, 1'b1);
    end
    check_register(SCRATCH, scratch, 1'b0);
    check_register(CTRL, 32'h1, 1'b0);

    // STATUS follows the core reset notice and the idle status
    core_reset_notice = 1'b1;
    check_register(STATUS, 32'h1, 1'b0);
    core_reset_notice = 1'b0;
    check_register(STATUS, 32'h0, 1'b0);
    core_idle_notice = 1'b1;
    check_register(STATUS, 32'h2, 1'b0);
    core_reset_notice = 1'b1;
    check_register(STATUS, 32'h3, 1'b0);
    core_idle_notice = 1'b0;
    check_register(STATUS, 32'h1, 1'b0);
    core_reset_notice = 1'b0;
    for (round = 0; round < 24; round = round + 1) begin
      value = $urandom;
      @(negedge clk);
      core_idle_notice = value[0];
      core_reset_notice = value[1];
      check_register(STATUS, {30'd0, value[0], value[1]}, 1'b0);
    end

    // with IDLE set, other registers, unmapped reads and writes to STATUS still read as before
    core_idle_notice = 1'b1;
    core_reset_notice = 1'b0;
    check_register(ID, 32'h4D4D5302, 1'b0);
    check_register(CTRL, 32'h1, 1'b0);
    check_register(IRQ_STATUS, 32'h0, 1'b0);
    check_register(12'h028, 32'h0, 1'b1);
    check_register(12'h808, 32'h0, 1'b1);
    write_register(STATUS, 32'h0, 1'b0);
    check_register(STATUS, 32'h2, 1'b0);
    core_idle_notice = 1'b0;

    // count steps set their status bits; RW1C clears only where 1 is written
    write_register(IRQ_ENABLE, 32'h7, 1'b0);
    for (round = 0; round < 30; round = round + 1) begin
      count_step($urandom % 3);
      repeat (3) @(negedge clk);
    end
    check_counts();
    check_register(IRQ_STATUS, 32'h7, 1'b0);
    write_register(IRQ_STATUS, 32'h2, 1'b0);
    check_register(IRQ_STATUS, 32'h5, 1'b0);
    write_register(IRQ_STATUS, 32'h0, 1'b0);
    check_register(IRQ_STATUS, 32'h5, 1'b0);
    write_register(IRQ_ENABLE, 32'h2, 1'b0);
    repeat (3) @(negedge clk);
    write_register(IRQ_STATUS, 32'h7, 1'b0);
    check_register(IRQ_STATUS, 32'h0, 1'b0);
    count_step(1);
    repeat (4) @(negedge clk);
    check_register(IRQ_STATUS, 32'h2, 1'b0);
    write_register(IRQ_STATUS, 32'h2, 1'b0);
    write_register(IRQ_ENABLE, 32'h7, 1'b0);

    // a step at every offset around a clearing write
    for (offset = 0; offset < 10; offset = offset + 1) begin
      fork
        write_register(IRQ_STATUS, 32'h7, 1'b0);
        begin
          repeat (offset) @(negedge clk);
          count_step(offset % 3);
        end
      join
      repeat (5) @(negedge clk);
      write_register(IRQ_STATUS, 32'h7, 1'b0);
    end
    if (coincidences == 0)
      fail("no step met a clearing write");
    check_counts();

    // APB reset: registers back to reset values, counts kept, no interrupt
    write_register(SCRATCH, 32'h12345678, 1'b0);
    write_register(CTRL, 32'h0, 1'b0);
    count_step(0);
    count_step(2);
    @(negedge clk);
    reset = 1'b1;
    count_step(0);
    repeat (2) @(negedge clk);
    count_step(1);
    repeat (3) @(negedge clk);
    reset = 1'b0;
    #0.1;
    if (ctrl_enable !== 1'b1)
      fail("ENABLE not restored by reset");
    repeat (5) @(negedge clk);
    check_register(IRQ_STATUS, 32'h0, 1'b0);
    check_register(SCRATCH, 32'h0, 1'b0);
    check_register(IRQ_ENABLE, 32'h0, 1'b0);
    check_counts();

    // IDLE comes from the core, so an APB reset passes it through unchanged
    core_idle_notice = 1'b1;
    @(negedge clk);
    reset = 1'b1;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    check_register(STATUS, 32'h2, 1'b0);
    core_idle_notice = 1'b0;
    check_register(STATUS, 32'h0, 1'b0);
    write_register(IRQ_ENABLE, 32'h7, 1'b0);

    // a transfer held off by reset completes after it with one wait state
    @(negedge clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = SCRATCH;
    apb_pwdata = 32'hCAFEF00D;
    @(negedge clk);
    apb_penable = 1'b1;
    reset = 1'b1;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    #0.1;
    if (apb_pready !== 1'b0)
      fail("apb_pready high in the first cycle after reset");
    @(negedge clk);
    #0.1;
    if (apb_pready !== 1'b1)
      fail("held transfer did not complete after reset");
    @(negedge clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    check_register(SCRATCH, 32'hCAFEF00D, 1'b0);

    // reset in the cycle that would complete a write: no handshake then,
    // and the write lands after the reset
    @(negedge clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = SCRATCH;
    apb_pwdata = 32'h600DF00D;
    @(negedge clk);
    apb_penable = 1'b1;
    @(negedge clk);
    reset = 1'b1;
    #0.1;
    if (apb_pready !== 1'b0)
      fail("apb_pready high in the first reset cycle");
    repeat (3) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    check_register(SCRATCH, 32'h600DF00D, 1'b0);

    // an access right after reset
    @(negedge clk);
    reset = 1'b1;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    check_register(ID, 32'h4D4D5302, 1'b0);

    // back-to-back transfers with random spacing
    for (round = 0; round < 50; round = round + 1) begin
      scratch = $urandom;
      write_register(SCRATCH, scratch, 1'b0);
      repeat ($urandom % 3) @(negedge clk);
      check_register(SCRATCH, scratch, 1'b0);
    end

    $display("%0d clearing writes met a count step", coincidences);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
