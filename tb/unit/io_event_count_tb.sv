`timescale 1ns/1ps

module io_event_count_tb;

  localparam PACE = 32;

  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  reg        reset_counts = 1'b1;
  reg        event_pulse = 1'b0;
  wire [7:0] count_gray;

  mmse_event_count dut (
    .clk(clk),
    .reset_counts(reset_counts),
    .scan_en(1'b0),
    .event_pulse(event_pulse),
    .count_gray(count_gray)
  );

  integer errors = 0;
  integer cycle = 0;
  integer seed = 1;

  task automatic fail(input string message);
    begin
      if (errors < 20)
        $display("ERROR at cycle %0d: %s", cycle, message);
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

  integer events = 0;
  integer steps = 0;
  integer last_step = -1000;
  integer behind = 0;
  reg [7:0] previous_gray = 8'd0;
  reg [7:0] changed;

  task automatic step(input integer percent);
    begin
      @(negedge clk);
      cycle = cycle + 1;
      event_pulse = !reset_counts && ($urandom % 100 < percent);
      #0.1;
      if (!reset_counts) begin
        if (count_gray != previous_gray) begin
          changed = count_gray ^ previous_gray;
          if ((changed & (changed - 8'd1)) != 8'd0)
            fail($sformatf("Gray count moved %b to %b", previous_gray, count_gray));
          if (to_binary(count_gray) != to_binary(previous_gray) + 8'd1)
            fail("Gray count did not step by one");
          if (cycle - last_step < PACE)
            fail($sformatf("Gray steps %0d cycles apart", cycle - last_step));
          last_step = cycle;
          steps = steps + 1;
        end
        // a pending event is passed on once the pace allows
        if (to_binary(count_gray) != events[7:0])
          behind = behind + 1;
        else
          behind = 0;
        if (behind > PACE + 1 && cycle - last_step > PACE + 1)
          fail("pending event not passed on");
      end
      previous_gray = count_gray;
      if (event_pulse)
        events = events + 1;
    end
  endtask

  task automatic settle();
    begin
      repeat (PACE * (((events % 256) - to_binary(count_gray) + 256) % 256 + 2))
        step(0);
      if (to_binary(count_gray) != events[7:0])
        fail($sformatf("count %0d after %0d events", to_binary(count_gray), events));
    end
  endtask

  task automatic clear();
    begin
      @(negedge clk);
      reset_counts = 1'b1;
      event_pulse = 1'b0;
      @(negedge clk);
      if (count_gray !== 8'd0)
        fail("count not cleared");
      @(negedge clk);
      reset_counts = 1'b0;
      events = 0;
      previous_gray = 8'd0;
      behind = 0;
    end
  endtask

  integer round;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    repeat (3) @(negedge clk);
    reset_counts = 1'b0;
    #0.1;
    if (count_gray !== 8'd0)
      fail("count not zero after reset");

    // sparse events step at once, dense ones queue behind the pace
    repeat (2000) step(1);
    settle();
    repeat (200) step(50);
    settle();
    for (round = 0; round < 10; round = round + 1) begin
      repeat (100) step($urandom % 20);
      repeat ($urandom % 100) step(0);
    end
    settle();

    // more than 256 pending: the count is modulo 256
    repeat (300) step(100);
    settle();

    // clear in mid-count, then count again from zero
    repeat (20) step(100);
    clear();
    repeat (500) step(3);
    settle();

    $display("%0d events, %0d Gray steps", events, steps);
    if (steps < 100)
      fail("too few steps");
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
