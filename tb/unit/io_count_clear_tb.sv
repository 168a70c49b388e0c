`timescale 1ns/1ps

module io_count_clear_tb;

  localparam SEEN = 3;
  localparam HOLD = 5;
  localparam WINDOW = 8;
  localparam FLUSH = SEEN + HOLD + 2;

  reg clk = 1'b0;
  always #5 clk = ~clk;

  reg  reset_in = 1'b1;
  reg  core_reset_notice = 1'b0;
  wire request;
  wire reset;

  mmse_count_clear dut (
    .clk(clk),
    .reset_in(reset_in),
    .core_reset_notice(core_reset_notice),
    .request(request),
    .reset(reset)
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

  // reference model on the inputs as sampled at each rising edge. The
  // request is high after an edge that ends a run of three or more edges
  // with both inputs high. The reset is high with reset_in, with the
  // request, and for five cycles after the request falls.
  integer together = 0;
  integer request_age = 1000;
  reg     modelled = 1'b0;
  reg     expected_request = 1'b0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (reset_in && core_reset_notice)
      together = together + 1;
    else
      together = 0;
    expected_request = together >= SEEN;
    if (expected_request)
      request_age = 0;
    else if (request_age < 1000)
      request_age = request_age + 1;
  end

  // inputs change just after a rising edge, as flop outputs do, and the
  // outputs are checked at the falling edge
  always @(negedge clk) begin
    if (modelled) begin
      if (request !== expected_request)
        fail($sformatf("request %b, expected %b after %0d edges together", request, expected_request, together));
      if (reset !== (reset_in | (request_age <= HOLD)))
        fail($sformatf("reset %b with reset_in %b, %0d cycles after the request", reset, reset_in, request_age));
    end
  end

  task automatic drive(input reset_value, input notice_value);
    begin
      @(posedge clk);
      #1;
      reset_in = reset_value;
      core_reset_notice = notice_value;
    end
  endtask

  // checks of each window on its own, beside the model
  integer longest = 0;
  integer run = 0;
  integer requests = 0;
  integer request_cycles = 0;
  reg     request_before = 1'b0;
  integer fall_cycle = -1;
  integer hold_cycles = 0;
  integer holds_checked = 0;
  integer one_edge = 0;
  integer two_edges = 0;
  integer three_or_more = 0;

  always @(negedge clk) begin
    #0.1;
    if (request && !request_before)
      requests = requests + 1;
    if (request)
      request_cycles = request_cycles + 1;
    if (request_before && !request) begin
      fall_cycle = cycle;
      hold_cycles = 0;
    end
    if (fall_cycle >= 0 && !request) begin
      if (reset_in) begin
        fall_cycle = -1;
      end else if (reset) begin
        hold_cycles = hold_cycles + 1;
      end else begin
        if (hold_cycles != HOLD)
          fail($sformatf("reset held %0d cycles after the request fell", hold_cycles));
        holds_checked = holds_checked + 1;
        fall_cycle = -1;
      end
    end
    request_before = request;
  end

  task automatic window(input [2*WINDOW-1:0] pattern);
    integer position;
    integer requests_before;
    begin
      longest = 0;
      run = 0;
      requests_before = requests;
      for (position = 0; position < WINDOW; position = position + 1) begin
        drive(pattern[2 * position], pattern[2 * position + 1]);
        run = (pattern[2 * position] && pattern[2 * position + 1]) ? run + 1 : 0;
        if (run > longest)
          longest = run;
      end
      repeat (FLUSH)
        drive(1'b0, 1'b0);
      if (longest < SEEN && requests != requests_before)
        fail($sformatf("request after %0d edges together, pattern %h", longest, pattern));
      if (longest >= SEEN && requests == requests_before)
        fail($sformatf("no request after %0d edges together, pattern %h", longest, pattern));
      if (longest == 1)
        one_edge = one_edge + 1;
      if (longest == 2)
        two_edges = two_edges + 1;
      if (longest >= SEEN)
        three_or_more = three_or_more + 1;
    end
  endtask

  integer pattern;
  integer length;
  reg     level_reset;
  reg     level_notice;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // power-up with the APB reset alone leaves no request and no hold, in
    // four-state simulation too
    repeat (8)
      drive(1'b1, 1'b0);
    if (request !== 1'b0 || reset !== 1'b1)
      fail($sformatf("power-up: request %b, reset %b", request, reset));
    drive(1'b0, 1'b0);
    @(negedge clk);
    if (request !== 1'b0 || reset !== 1'b0)
      fail($sformatf("after power-up: request %b, reset %b", request, reset));
    modelled = 1'b1;

    // every pattern of both inputs over the window, from rest
    for (pattern = 0; pattern < (1 << (2 * WINDOW)); pattern = pattern + 1)
      window(pattern);

    // levels of random length with no rest between them
    repeat (20000) begin
      level_reset = $urandom % 2;
      level_notice = $urandom % 2;
      length = 1 + $urandom % 12;
      repeat (length)
        drive(level_reset, level_notice);
    end
    repeat (FLUSH)
      drive(1'b0, 1'b0);

    $display("%0d windows: %0d with one edge together, %0d with two, %0d with three or more", 1 << (2 * WINDOW), one_edge, two_edges, three_or_more);
    $display("%0d requests, %0d holds after a request checked", requests, holds_checked);
    if (one_edge == 0 || two_edges == 0 || three_or_more == 0 || holds_checked < 1000)
      fail("too few cases");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
