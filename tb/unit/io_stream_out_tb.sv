`timescale 1ns/1ps

module io_stream_out_tb;

  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  reg          reset = 1'b1;
  reg          copy_valid = 1'b0;
  reg  [143:0] copy_data = 144'd0;
  reg          copy_last = 1'b0;
  reg  [7:0]   copy_tag = 8'd0;
  reg          copy_saturated = 1'b0;
  reg          copy_error = 1'b0;
  wire         copy_ready;
  wire         sol_tvalid;
  reg          sol_tready = 1'b0;
  wire [127:0] sol_tdata;
  wire         sol_tlast;
  wire [9:0]   sol_tuser;
  wire         event_retire;
  wire         event_framing;
  wire         event_saturation;

  mmse_stream_out dut (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .copy_valid(copy_valid),
    .copy_data(copy_data),
    .copy_last(copy_last),
    .copy_tag(copy_tag),
    .copy_saturated(copy_saturated),
    .copy_error(copy_error),
    .copy_ready(copy_ready),
    .sol_tvalid(sol_tvalid),
    .sol_tready(sol_tready),
    .sol_tdata(sol_tdata),
    .sol_tlast(sol_tlast),
    .sol_tuser(sol_tuser),
    .event_retire(event_retire),
    .event_framing(event_framing),
    .event_saturation(event_saturation)
  );

  integer errors = 0;
  integer cycle = 0;
  integer seed = 1;
  integer wait_valid = 0;
  integer ready_percent = 60;

  task automatic fail(input string message);
    begin
      if (errors < 20)
        $display("ERROR at cycle %0d: %s", cycle, message);
      errors = errors + 1;
    end
  endtask

  // sat(round(v, 2), 16) as the specification writes it
  function automatic [16:0] narrow(input signed [17:0] value);
    integer wide;
    integer rounded;
    begin
      wide = value;
      if (wide >= 0)
        rounded = (wide + 2) >>> 2;
      else
        rounded = -((-wide + 2) >>> 2);
      if (rounded > 32767)
        narrow = {1'b1, 16'h7fff};
      else if (rounded < -32768)
        narrow = {1'b1, 16'h8000};
      else
        narrow = {1'b0, rounded[15:0]};
    end
  endfunction

  // element values, weighted to the rounding ties and the clamp
  function automatic [17:0] element();
    integer choice;
    begin
      choice = $urandom % 100;
      if (choice == 0)
        element = 18'h1ffff - ($urandom % 4);
      else if (choice == 1)
        element = 18'h20000 + ($urandom % 4);
      else if (choice < 30)
        element = {10'($urandom % 1024), 2'b10};
      else
        element = $urandom;
    end
  endfunction

  // solutions from the solver and the beats expected at the port
  reg [143:0] solution_data [0:255][0:3];
  reg [7:0]   solution_tag [0:255];
  reg         solution_saturated [0:255];
  reg         solution_error [0:255];
  integer     made = 0;
  integer     copied = 0;
  integer     received = 0;
  integer     copy_beat = -1;
  integer     copy_gap = 0;

  reg [127:0] expect_data [0:1023];
  reg         expect_last [0:1023];
  reg [9:0]   expect_user [0:1023];
  integer     expect_head = 0;
  integer     expect_tail = 0;

  integer retire_events = 0;
  integer framing_events = 0;
  integer saturation_events = 0;
  integer retire_expected = 0;
  integer framing_expected = 0;
  integer saturation_expected = 0;
  reg     pulse_due = 1'b0;
  reg     pulse_framing = 1'b0;
  reg     pulse_saturation = 1'b0;

  reg         held = 1'b0;
  reg [127:0] held_data;
  reg         held_last;
  reg [9:0]   held_user;
  integer     complete_beats = 0;
  integer     index;

  task automatic make_solution();
    integer beat;
    integer element_index;
    reg [143:0] data;
    begin
      for (beat = 0; beat < 4; beat = beat + 1) begin
        for (element_index = 0; element_index < 8; element_index = element_index + 1)
          data[18*element_index +: 18] = element();
        solution_data[made % 256][beat] = data;
      end
      solution_tag[made % 256] = $urandom;
      solution_error[made % 256] = ($urandom % 8) == 0;
      solution_saturated[made % 256] = ($urandom % 8) == 0;
      if (solution_error[made % 256]) begin
        for (beat = 0; beat < 4; beat = beat + 1)
          solution_data[made % 256][beat] = 144'd0;
        solution_saturated[made % 256] = 1'b0;
      end
      made = made + 1;
    end
  endtask

  // expected port beats of a solution once its copy is complete
  task automatic expect_solution(input integer number);
    integer beat;
    integer half;
    reg [16:0] result;
    reg [127:0] data [0:3];
    reg saturated;
    begin
      saturated = solution_saturated[number % 256];
      for (beat = 0; beat < 4; beat = beat + 1) begin
        for (half = 0; half < 8; half = half + 1) begin
          result = narrow(solution_data[number % 256][beat][18*half +: 18]);
          data[beat][16*half +: 16] = result[15:0];
          saturated = saturated | result[16];
        end
      end
      for (beat = 0; beat < 4; beat = beat + 1) begin
        expect_data[expect_tail % 1024] = data[beat];
        expect_last[expect_tail % 1024] = beat == 3;
        expect_user[expect_tail % 1024] = {solution_error[number % 256], saturated, solution_tag[number % 256]};
        expect_tail = expect_tail + 1;
      end
      retire_expected = retire_expected + 1;
      if (solution_error[number % 256])
        framing_expected = framing_expected + 1;
      if (saturated)
        saturation_expected = saturation_expected + 1;
      pulse_framing = solution_error[number % 256];
      pulse_saturation = saturated;
    end
  endtask

  task automatic step();
    integer number;
    begin
      @(negedge clk);
      cycle = cycle + 1;

      // solver copy: four beats in four cycles, started on copy_ready
      copy_valid = 1'b0;
      if (copy_beat >= 0) begin
        copy_beat = copy_beat + 1;
        if (copy_beat == 4) begin
          copy_beat = -1;
          copied = copied + 1;
        end
      end
      if (copy_beat < 0 && !reset && copy_ready && copied < made) begin
        if (copy_gap <= 0) begin
          copy_beat = 0;
          copy_gap = $urandom % 3 == 0 ? $urandom % 40 : 0;
        end else begin
          copy_gap = copy_gap - 1;
        end
      end
      if (copy_beat >= 0) begin
        number = copied % 256;
        copy_valid = 1'b1;
        copy_data = solution_data[number][copy_beat];
        copy_last = copy_beat == 3;
        copy_tag = solution_tag[number];
        copy_saturated = solution_saturated[number];
        copy_error = solution_error[number];
      end else begin
        copy_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
        copy_tag = $urandom;
      end

      // receiver
      if (wait_valid)
        sol_tready = sol_tvalid && ($urandom % 100 < ready_percent);
      else
        sol_tready = $urandom % 100 < ready_percent;

      #0.1;

      if (reset) begin
        if (sol_tvalid !== 1'b0)
          fail("sol_tvalid high in reset");
      end else begin
        if (copy_beat > 0 && copy_ready !== 1'b0)
          fail("copy_ready high during a copy");

        // events one cycle after the last copy beat
        if (event_retire !== pulse_due || (pulse_due && (event_framing !== pulse_framing || event_saturation !== pulse_saturation)))
          fail($sformatf("events %b%b%b, expected %b%b%b", event_retire, event_framing, event_saturation, pulse_due, pulse_due & pulse_framing, pulse_due & pulse_saturation));
        if (!pulse_due && (event_framing || event_saturation))
          fail("status event without a retirement");
        retire_events = retire_events + event_retire;
        framing_events = framing_events + event_framing;
        saturation_events = saturation_events + event_saturation;
        pulse_due = 1'b0;
        if (copy_beat == 3) begin
          expect_solution(copied);
          pulse_due = 1'b1;
        end

        // beats hold while stalled by the receiver
        if (held) begin
          if (sol_tvalid !== 1'b1)
            fail("sol_tvalid fell before the beat was taken");
          else if (sol_tdata !== held_data || sol_tlast !== held_last || sol_tuser !== held_user)
            fail("beat changed before it was taken");
        end

        // nothing leaves before its whole solution is in the FIFO
        if (sol_tvalid && !held && expect_head >= complete_beats)
          fail("beat offered before its solution was complete");

        if (sol_tvalid && sol_tready) begin
          if (expect_head == expect_tail)
            fail("beat with no solution");
          else if (sol_tdata !== expect_data[expect_head % 1024] || sol_tlast !== expect_last[expect_head % 1024] || sol_tuser !== expect_user[expect_head % 1024])
            fail($sformatf("beat %0d: %h %b %h, expected %h %b %h", expect_head, sol_tdata, sol_tlast, sol_tuser, expect_data[expect_head % 1024], expect_last[expect_head % 1024], expect_user[expect_head % 1024]));
          expect_head = expect_head + 1;
          received = received + 1;
        end
        held = sol_tvalid && !sol_tready;
        held_data = sol_tdata;
        held_last = sol_tlast;
        held_user = sol_tuser;
        complete_beats = expect_tail;
      end
    end
  endtask

  task automatic core_reset(input integer cycles);
    begin
      @(negedge clk);
      reset = 1'b1;
      copy_valid = 1'b0;
      repeat (cycles) begin
        step();
      end
      @(negedge clk);
      reset = 1'b0;
      copy_valid = 1'b0;
      if (copy_beat >= 0)
        copied = copied + 1;
      copy_beat = -1;
      expect_head = expect_tail;
      complete_beats = expect_tail;
      held = 1'b0;
      pulse_due = 1'b0;
      #0.1;
      if (copy_ready !== 1'b1)
        fail("copy_ready low in the first cycle after reset");
      if (sol_tvalid !== 1'b0)
        fail("sol_tvalid high after reset");
    end
  endtask

  task automatic run(input integer solutions, input integer percent);
    integer count;
    begin
      ready_percent = percent;
      for (count = 0; count < solutions; count = count + 1)
        make_solution();
      while (copied < made || expect_head != expect_tail || copy_beat >= 0)
        step();
      repeat (10) step();
    end
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("wait_valid=%d", wait_valid))
      wait_valid = 0;

    repeat (3) @(negedge clk);
    reset = 1'b0;

    run(60, 100);
    run(60, 60);
    run(60, 10);

    // reset in mid-copy and mid-solution
    make_solution();
    make_solution();
    ready_percent = 20;
    repeat (6) step();
    core_reset(3);
    run(20, 50);
    make_solution();
    make_solution();
    ready_percent = 0;
    repeat (12) step();
    core_reset(2);
    run(40, 80);

    $display("received %0d beats, %0d retire, %0d framing, %0d saturation events", received, retire_events, framing_events, saturation_events);
    if (retire_events != retire_expected || framing_events != framing_expected || saturation_events != saturation_expected)
      fail("event counts differ");
    if (received < 800 || framing_events < 5 || saturation_events < 20)
      fail("too little traffic");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #400000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
