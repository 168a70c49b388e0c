`timescale 1ns/1ps

module io_event_count_tb;

  localparam PACE = 32;
  localparam LATENCY = 2;
  localparam LIMIT = 128;
  localparam QUEUE = 65536;

  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  reg        reset_counts = 1'b1;
  reg        event_pulse = 1'b0;
  wire [7:0] count_gray;
  wire       backlog_high;

  mmse_event_count dut (
    .clk(clk),
    .reset_counts(reset_counts),
    .scan_en(1'b0),
    .event_pulse(event_pulse),
    .count_gray(count_gray),
    .backlog_high(backlog_high)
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

  function automatic [7:0] to_gray(input integer value);
    reg [7:0] binary;
    begin
      binary = value[7:0];
      to_gray = binary ^ (binary >> 1);
    end
  endfunction

  // reference model, in which cycle n follows rising edge n. An event
  // pulsed in cycle c steps the Gray count no earlier than edge c + 2 and
  // no earlier than 32 edges after the previous step. The last edge of a
  // clear counts as a step.
  integer event_cycle [0:QUEUE-1];
  integer total = 0;
  integer sent = 0;
  integer last_step = 0;
  integer largest_backlog = 0;
  reg     cleared = 1'b1;

  always @(posedge clk) begin
    cycle = cycle + 1;
    cleared = reset_counts;
    if (reset_counts) begin
      total = 0;
      sent = 0;
      last_step = cycle;
    end else begin
      if (event_pulse) begin
        event_cycle[total % QUEUE] = cycle - 1;
        total = total + 1;
      end
      if (sent < total && event_cycle[sent % QUEUE] + LATENCY <= cycle && last_step + PACE <= cycle) begin
        sent = sent + 1;
        last_step = cycle;
      end
      if (total - sent > largest_backlog)
        largest_backlog = total - sent;
    end
  end

  // outputs against the model, and the Gray rules on their own
  integer events = 0;
  integer steps = 0;
  integer flag_rises = 0;
  integer last_seen_step = 0;
  reg [7:0] previous_gray = 8'd0;
  reg       previous_flag = 1'b0;
  reg [7:0] changed;

  always @(negedge clk) begin
    #0.1;
    if (cleared) begin
      if (count_gray !== 8'd0 || backlog_high !== 1'b0)
        fail($sformatf("clear left count %h, backlog flag %b", count_gray, backlog_high));
      last_seen_step = cycle;
    end else begin
      if (count_gray !== to_gray(sent))
        fail($sformatf("Gray count %h (%0d), expected %h (%0d) with %0d events", count_gray, to_binary(count_gray), to_gray(sent), sent % 256, total));
      if (backlog_high !== (total - sent >= LIMIT))
        fail($sformatf("backlog flag %b with %0d steps queued", backlog_high, total - sent));
      if (count_gray != previous_gray) begin
        changed = count_gray ^ previous_gray;
        if ((changed & (changed - 8'd1)) != 8'd0)
          fail($sformatf("Gray count moved %b to %b", previous_gray, count_gray));
        if (to_binary(count_gray) != to_binary(previous_gray) + 8'd1)
          fail("Gray count did not step by one");
        if (cycle - last_seen_step < PACE)
          fail($sformatf("Gray steps %0d cycles apart", cycle - last_seen_step));
        last_seen_step = cycle;
        steps = steps + 1;
      end
      if (backlog_high && !previous_flag)
        flag_rises = flag_rises + 1;
    end
    previous_gray = count_gray;
    previous_flag = backlog_high;
  end

  task automatic tick(input event_now);
    begin
      @(negedge clk);
      event_pulse = event_now && !reset_counts;
      if (event_pulse)
        events = events + 1;
    end
  endtask

  task automatic random_events(input integer cycles, input integer percent);
    begin
      repeat (cycles)
        tick($urandom % 100 < percent);
    end
  endtask

  task automatic drain();
    begin
      while (sent != total)
        tick(1'b0);
      repeat (PACE + LATENCY)
        tick(1'b0);
    end
  endtask

  // the event driven last is counted at the coming edge
  function automatic integer queued();
    queued = total - sent + event_pulse;
  endfunction

  // events every cycle until the queue holds this many steps
  task automatic grow(input integer steps_queued);
    begin
      while (queued() < steps_queued)
        tick(1'b1);
      tick(1'b0);
    end
  endtask

  // the queue kept at 126 to 129, a new aim at each step, so that the flag
  // rises and falls often
  task automatic hover(input integer cycles);
    integer aim;
    integer sent_before;
    begin
      aim = LIMIT;
      sent_before = sent;
      repeat (cycles) begin
        if (sent != sent_before)
          aim = LIMIT - 2 + $urandom % 4;
        sent_before = sent;
        tick(queued() < aim);
      end
    end
  endtask

  // the ingest takes no new frame while the flag is high, but frames it has
  // already taken still add events for a few cycles
  task automatic paced_run(input integer cycles, input integer overrun);
    integer late;
    begin
      late = 0;
      repeat (cycles) begin
        if (!backlog_high)
          late = $urandom % (overrun + 1);
        tick(!backlog_high || late > 0);
        if (backlog_high && late > 0)
          late = late - 1;
      end
    end
  endtask

  task automatic clear();
    begin
      @(negedge clk);
      reset_counts = 1'b1;
      event_pulse = 1'b0;
      repeat (2) @(negedge clk);
      reset_counts = 1'b0;
    end
  endtask

  integer round;
  integer rises_before;
  integer grown_backlog;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    repeat (3) @(negedge clk);
    reset_counts = 1'b0;

    // sparse events step at once, dense ones queue behind the pace
    random_events(2000, 1);
    drain();
    random_events(200, 50);
    drain();
    for (round = 0; round < 10; round = round + 1) begin
      random_events(100, $urandom % 20);
      random_events($urandom % 100, 0);
    end
    drain();

    // a backlog just short of the flag, at it, and past it to 255
    grow(LIMIT - 1);
    drain();
    grow(LIMIT);
    drain();
    grow(200);
    drain();
    grow(255);
    drain();
    if (flag_rises < 3)
      fail("backlog flag rose too rarely");

    // the queue held close to 128 while steps go out
    rises_before = flag_rises;
    grow(LIMIT - 2);
    hover(6400);
    drain();
    if (flag_rises - rises_before < 50)
      fail("backlog flag rose too rarely near the limit");

    // events every cycle that the flag allows, for a long run
    rises_before = flag_rises;
    grown_backlog = largest_backlog;
    largest_backlog = 0;
    paced_run(20000, 0);
    paced_run(20000, 8);
    drain();
    if (flag_rises - rises_before < 100)
      fail("paced run did not hold the backlog at the flag");
    if (largest_backlog >= 256)
      fail($sformatf("backlog reached %0d", largest_backlog));
    $display("largest backlog %0d grown, %0d in the paced run", grown_backlog, largest_backlog);

    // clear with the flag high, then count again from zero
    grow(150);
    clear();
    random_events(500, 3);
    drain();

    $display("%0d events, %0d Gray steps, backlog flag rose %0d times", events, steps, flag_rises);
    if (steps < 1000)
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
