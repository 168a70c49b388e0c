`timescale 1ns/1ps

module io_counts_tb;

  localparam [11:0] STATUS = 12'h008;
  localparam [11:0] RETIRED = 12'h00C;
  localparam [11:0] ERRORS = 12'h010;
  localparam [11:0] IRQ_STATUS = 12'h014;
  localparam [11:0] IRQ_ENABLE = 12'h018;

  // both clocks free-running and unrelated
  reg core_clk = 1'b0;
  reg apb_clk = 1'b0;
  always #0.4545 core_clk = ~core_clk;
  initial begin
    #3.3;
    forever #5 apb_clk = ~apb_clk;
  end

  reg core_rst_n = 1'b0;
  reg apb_rst_n = 1'b0;

  // resets and notices, wired as the slot wires them
  wire core_reset;
  wire apb_reset;
  wire apb_reset_seen;
  wire core_reset_seen;

  mmse_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .reset(core_reset)
  );

  mmse_reset_sync u_apb_reset_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .reset(apb_reset)
  );

  mmse_sync #(
    .WIDTH(1)
  ) u_apb_notice_sync (
    .clk(core_clk),
    .d(apb_reset),
    .q(apb_reset_seen)
  );

  mmse_sync #(
    .WIDTH(1)
  ) u_core_notice_sync (
    .clk(apb_clk),
    .d(core_reset),
    .q(core_reset_seen)
  );

  wire reset_counts = core_reset & apb_reset_seen;

  reg        retire_pulse = 1'b0;
  reg        framing_pulse = 1'b0;
  reg        saturation_pulse = 1'b0;
  wire [7:0] retired_gray;
  wire [7:0] framing_gray;
  wire [7:0] saturation_gray;

  mmse_event_count u_retired_count (
    .clk(core_clk),
    .reset_counts(reset_counts),
    .scan_en(1'b0),
    .event_pulse(retire_pulse),
    .count_gray(retired_gray)
  );

  mmse_event_count u_framing_count (
    .clk(core_clk),
    .reset_counts(reset_counts),
    .scan_en(1'b0),
    .event_pulse(framing_pulse),
    .count_gray(framing_gray)
  );

  mmse_event_count u_saturation_count (
    .clk(core_clk),
    .reset_counts(reset_counts),
    .scan_en(1'b0),
    .event_pulse(saturation_pulse),
    .count_gray(saturation_gray)
  );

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

  mmse_apb_regs u_apb (
    .clk(apb_clk),
    .reset(apb_reset),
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
    .core_reset_notice(core_reset_seen),
    .core_idle_notice(1'b0),
    .retired_gray(retired_gray),
    .framing_gray(framing_gray),
    .saturation_gray(saturation_gray)
  );

  integer errors = 0;
  integer seed = 1;

  task automatic fail(input string message);
    begin
      if (errors < 20)
        $display("ERROR at %0t: %s", $time, message);
      errors = errors + 1;
    end
  endtask

  function automatic [7:0] to_binary(input [7:0] gray);
    integer bit_index;
    begin
      to_binary[7] = gray[7];
      for (bit_index = 6; bit_index >= 0; bit_index = bit_index - 1)
        to_binary[bit_index] = to_binary[bit_index + 1] ^ gray[bit_index];
    end
  endfunction

  // the APB side never sees a count move by more than one step
  reg [23:0] synced_before = 24'd0;
  reg [7:0]  field_before;
  reg [7:0]  field_now;
  integer    field;
  integer    apb_steps = 0;
  reg        settled = 1'b0;

  always @(posedge apb_clk) begin
    #0.1;
    if (settled && !apb_reset) begin
      for (field = 0; field < 3; field = field + 1) begin
        field_before = synced_before[8*field +: 8];
        field_now = u_apb.counts_synced[8*field +: 8];
        if (field_now != field_before) begin
          apb_steps = apb_steps + 1;
          if (to_binary(field_now) != to_binary(field_before) + 8'd1)
            fail($sformatf("count %0d seen to move from %h to %h", field, field_before, field_now));
        end
      end
    end
    synced_before = u_apb.counts_synced;
  end

  // APB transfers
  task automatic access(input write, input [11:0] addr, input [31:0] data, output [31:0] read_data);
    begin
      @(negedge apb_clk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = addr;
      apb_pwdata = data;
      @(negedge apb_clk);
      apb_penable = 1'b1;
      @(negedge apb_clk);
      while (apb_pready !== 1'b1)
        @(negedge apb_clk);
      read_data = apb_prdata;
      @(negedge apb_clk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  task automatic check_register(input [11:0] addr, input [31:0] expected, input string what);
    reg [31:0] read_data;
    begin
      access(1'b0, addr, 32'd0, read_data);
      if (read_data !== expected)
        fail($sformatf("%s: read of %h gave %h, expected %h", what, addr, read_data, expected));
    end
  endtask

  task automatic write_register(input [11:0] addr, input [31:0] data);
    reg [31:0] read_data;
    begin
      access(1'b1, addr, data, read_data);
    end
  endtask

  // core-side events
  integer retired = 0;
  integer framing = 0;
  integer saturation = 0;

  task automatic solutions(input integer count);
    integer number;
    reg framing_bit;
    reg saturation_bit;
    begin
      for (number = 0; number < count; number = number + 1) begin
        @(negedge core_clk);
        framing_bit = $urandom % 3 == 0;
        saturation_bit = !framing_bit && $urandom % 2 == 0;
        retire_pulse = 1'b1;
        framing_pulse = framing_bit;
        saturation_pulse = saturation_bit;
        @(negedge core_clk);
        retire_pulse = 1'b0;
        framing_pulse = 1'b0;
        saturation_pulse = 1'b0;
        retired = retired + 1;
        framing = framing + framing_bit;
        saturation = saturation + saturation_bit;
        repeat ($urandom % 8) @(negedge core_clk);
      end
    end
  endtask

  // every pending step reaches the APB side within 32 core cycles each
  task automatic settle();
    begin
      #(40 * 256 + 200);
    end
  endtask

  task automatic check_counts(input string what);
    begin
      check_register(RETIRED, retired % 256, what);
      check_register(ERRORS, {16'd0, 8'(saturation % 256), 8'(framing % 256)}, what);
    end
  endtask

  // the minimum reset length, 8 apb_clk cycles, at a random phase
  localparam real RESET_NS = 80.0;

  task automatic core_reset_alone();
    begin
      #($urandom % 10000 / 1000.0);
      core_rst_n = 1'b0;
      #(RESET_NS);
      core_rst_n = 1'b1;
      #100;
    end
  endtask

  task automatic apb_reset_alone();
    begin
      #($urandom % 10000 / 1000.0);
      apb_rst_n = 1'b0;
      #(RESET_NS);
      apb_rst_n = 1'b1;
      #100;
    end
  endtask

  task automatic both_resets();
    begin
      #($urandom % 10000 / 1000.0);
      core_rst_n = 1'b0;
      apb_rst_n = 1'b0;
      #(RESET_NS);
      core_rst_n = 1'b1;
      apb_rst_n = 1'b1;
      #100;
      retired = 0;
      framing = 0;
      saturation = 0;
    end
  endtask

  // the interrupt stays low when no count moves
  task automatic quiet_interrupt(input string what);
    begin
      check_register(IRQ_STATUS, 32'd0, what);
      if (apb_irq !== 1'b0)
        fail({what, ": apb_irq high"});
    end
  endtask

  integer round;
  integer target;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    #(RESET_NS);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #100;
    settled = 1'b1;
    check_counts("after power-up");
    check_register(STATUS, 32'd0, "core out of reset");
    write_register(IRQ_ENABLE, 32'h7);

    // counting across the crossing, including bursts
    solutions(40);
    settle();
    check_counts("after 40 solutions");
    write_register(IRQ_STATUS, 32'h7);

    // each reset alone after odd counts, at random phases
    for (round = 0; round < 8; round = round + 1) begin
      target = (round % 2 == 0) ? 5 : 7;
      both_resets();
      write_register(IRQ_ENABLE, 32'h7);
      solutions(target);
      settle();
      check_counts("before a core reset");
      write_register(IRQ_STATUS, 32'h7);
      core_reset_alone();
      settle();
      check_counts("after a core reset alone");
      quiet_interrupt("after a core reset alone");

      apb_reset_alone();
      settle();
      check_counts("after an APB reset alone");
      quiet_interrupt("after an APB reset alone");
      check_register(IRQ_ENABLE, 32'd0, "after an APB reset alone");
      write_register(IRQ_ENABLE, 32'h7);

      // STATUS shows the core reset while it lasts
      fork
        begin
          core_rst_n = 1'b0;
          #(RESET_NS * 2);
          core_rst_n = 1'b1;
        end
        begin
          #(RESET_NS);
          check_register(STATUS, 32'd1, "during a core reset");
        end
      join
      #100;
      check_register(STATUS, 32'd0, "after a core reset");
      quiet_interrupt("after the STATUS check");

      // a reset of both clears the counts without an interrupt
      both_resets();
      settle();
      check_counts("after both resets");
      quiet_interrupt("after both resets");
      write_register(IRQ_ENABLE, 32'h7);

      // counting goes on after the resets, one step at a time
      solutions(3);
      settle();
      check_counts("counting after the resets");
      if (apb_irq !== 1'b1)
        fail("apb_irq low after new counts");
      write_register(IRQ_STATUS, 32'h7);
    end

    $display("%0d count steps seen on the APB side", apb_steps);
    if (apb_steps < 100)
      fail("too few steps seen");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #5000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
