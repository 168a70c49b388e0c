`timescale 1ns/1ps

module io_stream_in_tb;

  localparam FRAME_BEATS = 68;

  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  reg          reset = 1'b1;
  reg          ctrl_enable = 1'b1;
  reg          count_hold = 1'b0;
  reg          gram_tvalid = 1'b0;
  wire         gram_tready;
  reg  [127:0] gram_tdata = 128'd0;
  reg          gram_tlast = 1'b0;
  reg  [11:0]  gram_tuser = 12'd0;
  wire         problem_valid;
  wire [1:0]   problem_slot;
  wire [7:0]   problem_tag;
  wire         problem_method;
  wire [2:0]   problem_count;
  wire         problem_error;
  reg          problem_take = 1'b0;
  reg          slot_release = 1'b0;
  wire         ingest_valid;
  wire [7:0]   ingest_addr;
  wire [127:0] ingest_data;
  reg          ingest_ready = 1'b1;

  // the slot synchronizes ENABLE ahead of the ingest
  wire enable_synced;

  mmse_sync #(
    .WIDTH(1)
  ) u_enable_sync (
    .clk(clk),
    .d(ctrl_enable),
    .q(enable_synced)
  );

  mmse_stream_in dut (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .ctrl_enable(enable_synced),
    .count_hold(count_hold),
    .gram_tvalid(gram_tvalid),
    .gram_tready(gram_tready),
    .gram_tdata(gram_tdata),
    .gram_tlast(gram_tlast),
    .gram_tuser(gram_tuser),
    .problem_valid(problem_valid),
    .problem_slot(problem_slot),
    .problem_tag(problem_tag),
    .problem_method(problem_method),
    .problem_count(problem_count),
    .problem_error(problem_error),
    .problem_take(problem_take),
    .slot_release(slot_release),
    .ingest_valid(ingest_valid),
    .ingest_addr(ingest_addr),
    .ingest_data(ingest_data),
    .ingest_ready(ingest_ready)
  );

  integer errors = 0;
  integer cycle = 0;
  integer seed = 1;
  integer pressure = 0;

  // beats offered every cycle and the bank port always free, so that only
  // a full ring, ENABLE or a count hold can stop a beat
  integer steady = 0;

  task automatic fail(input string message);
    begin
      if (errors < 20)
        $display("ERROR at cycle %0d: %s", cycle, message);
      errors = errors + 1;
    end
  endtask

  // beats to send
  reg [127:0] send_data [0:16383];
  reg         send_last [0:16383];
  reg [11:0]  send_user [0:16383];
  integer     send_head = 0;
  integer     send_tail = 0;

  task automatic make_frame(input integer beats);
    integer beat;
    begin
      for (beat = 0; beat < beats; beat = beat + 1) begin
        send_data[send_tail % 16384] = {$urandom, $urandom, $urandom, $urandom};
        send_user[send_tail % 16384] = $urandom;
        send_last[send_tail % 16384] = beat == beats - 1;
        send_tail = send_tail + 1;
      end
    end
  endtask

  // a long frame carries beat 67 without tlast, a short one ends early
  task automatic make_random_frame();
    integer choice;
    begin
      choice = $urandom % 100;
      if (choice < 70)
        make_frame(FRAME_BEATS);
      else if (choice < 80)
        make_frame(1 + $urandom % (FRAME_BEATS - 1));
      else if (choice < 90)
        make_frame(FRAME_BEATS + 1 + $urandom % 12);
      else
        make_frame(1);
    end
  endtask

  // frames as the specification frames the accepted beats
  reg [127:0] frame_data [0:7][0:FRAME_BEATS-1];
  reg [11:0]  frame_user [0:7];
  reg         frame_error [0:7];
  integer     frame_head = 0;
  integer     frame_tail = 0;
  integer     parse_beats = 0;

  task automatic parse_beat(input [127:0] data, input last, input [11:0] user);
    integer slot;
    begin
      slot = frame_tail % 8;
      if (parse_beats == 0)
        frame_user[slot] = user;
      if (parse_beats < FRAME_BEATS)
        frame_data[slot][parse_beats] = data;
      parse_beats = parse_beats + 1;
      if (last) begin
        frame_error[slot] = parse_beats != FRAME_BEATS;
        frame_tail = frame_tail + 1;
        parse_beats = 0;
      end
    end
  endtask

  // bank side: two write registers that advance with ingest_ready
  reg [127:0] memory [0:255];
  reg         stage1_valid = 1'b0;
  reg [7:0]   stage1_addr;
  reg [127:0] stage1_data;
  reg         stage2_valid = 1'b0;
  reg [7:0]   stage2_addr;
  reg [127:0] stage2_data;
  integer     ready_run = 0;

  // solver side
  integer taken_count = 0;
  integer taken_slot [0:3];
  integer release_at [0:3];
  integer next_slot = 0;
  integer used_slots = 0;
  integer problems_checked = 0;
  integer error_frames = 0;
  integer take_wait = 0;
  integer release_min = 5;
  integer release_span = 200;

  // port side
  reg     at_frame_start = 1'b1;
  reg     enable_history [0:3];
  integer ready_low_ago = 100;
  reg     accepted = 1'b0;
  reg     take_pending = 1'b0;
  reg     release_pending = 1'b0;
  integer index;
  integer slot_base;

  // count hold, as sampled by the last rising edge
  reg     hold_sampled = 1'b0;
  integer hold_random = 0;
  integer hold_waits = 0;
  integer hold_in_frame = 0;
  integer beats_taken = 0;

  initial begin
    for (index = 0; index < 4; index = index + 1)
      enable_history[index] = 1'b1;
  end

  task automatic step();
    integer head;
    begin
      @(negedge clk);
      cycle = cycle + 1;
      hold_sampled = count_hold;

      // retire last cycle's handshakes
      if (accepted) begin
        send_head = send_head + 1;
        gram_tvalid = 1'b0;
        accepted = 1'b0;
      end
      problem_take = 1'b0;
      slot_release = 1'b0;

      // a status count holds frame starts back in runs
      if (hold_random) begin
        if (count_hold)
          count_hold = $urandom % 100 >= 4;
        else
          count_hold = $urandom % 1000 < 8;
      end

      // source
      if (!gram_tvalid && send_head != send_tail) begin
        gram_tvalid = (pressure || steady) ? 1'b1 : ($urandom % 100 < 60);
        head = send_head % 16384;
        gram_tdata = send_data[head];
        gram_tlast = send_last[head];
        gram_tuser = send_user[head];
      end

      // reads hold the bank port in bursts under pressure
      if (steady) begin
        ingest_ready = 1'b1;
      end else if (pressure) begin
        if (ready_run <= 0) begin
          ingest_ready = !ingest_ready;
          ready_run = ingest_ready ? 1 + $urandom % 20 : 1 + $urandom % 70;
        end
        ready_run = ready_run - 1;
      end else begin
        ingest_ready = $urandom % 100 < 70;
      end

      // solver: take the oldest problem, release in ring order
      if (taken_count > 0 && cycle >= release_at[0] && !reset) begin
        slot_release = 1'b1;
        for (index = 0; index < 3; index = index + 1) begin
          taken_slot[index] = taken_slot[index + 1];
          release_at[index] = release_at[index + 1];
        end
        taken_count = taken_count - 1;
        used_slots = used_slots - 1;
      end

      #0.1;

      if (reset) begin
        if (gram_tready !== 1'b0)
          fail("gram_tready high in reset");
      end else begin
        if (problem_valid && taken_count < 2 && take_wait <= 0) begin
          problem_take = 1'b1;
          take_wait = pressure ? 0 : $urandom % 30;
          if (frame_head == frame_tail) begin
            fail("problem offered with no frame complete");
          end else begin
            head = frame_head % 8;
            if (problem_slot != next_slot)
              fail($sformatf("problem in slot %0d, expected %0d", problem_slot, next_slot));
            if ({problem_count, problem_method, problem_tag} !== frame_user[head])
              fail($sformatf("problem user %h, expected %h", {problem_count, problem_method, problem_tag}, frame_user[head]));
            if (problem_error !== frame_error[head])
              fail($sformatf("problem error %b, expected %b", problem_error, frame_error[head]));
            if (!frame_error[head]) begin
              slot_base = 68 * next_slot;
              for (index = 0; index < FRAME_BEATS; index = index + 1)
                if (memory[slot_base + index] !== frame_data[head][index])
                  fail($sformatf("slot %0d word %0d not written before the problem was offered", next_slot, index));
            end else begin
              error_frames = error_frames + 1;
            end
            problems_checked = problems_checked + 1;
            frame_head = frame_head + 1;
          end
          taken_slot[taken_count] = next_slot;
          release_at[taken_count] = cycle + release_min + $urandom % release_span;
          if (taken_count > 0 && release_at[taken_count] < release_at[taken_count - 1])
            release_at[taken_count] = release_at[taken_count - 1];
          taken_count = taken_count + 1;
          next_slot = (next_slot + 1) % 3;
        end else if (take_wait > 0) begin
          take_wait = take_wait - 1;
        end

        // port rules
        if (at_frame_start && used_slots == 3 && gram_tready)
          fail("gram_tready high at a frame start with every slot in use");
        if (at_frame_start && gram_tready && !enable_history[1] && !enable_history[2])
          fail("frame start taken with ENABLE low");
        if (!at_frame_start && !gram_tready && ready_low_ago > 8)
          fail("gram_tready low inside a frame with the ingest draining");
        if (at_frame_start && gram_tready && hold_sampled)
          fail("gram_tready high at a frame start with a count holding it");
        if (at_frame_start && gram_tvalid && hold_sampled)
          hold_waits = hold_waits + 1;
        if (!at_frame_start && hold_sampled)
          hold_in_frame = hold_in_frame + 1;

        if (gram_tvalid && gram_tready) begin
          accepted = 1'b1;
          beats_taken = beats_taken + 1;
          parse_beat(gram_tdata, gram_tlast, gram_tuser);
          if (at_frame_start)
            used_slots = used_slots + 1;
          at_frame_start = gram_tlast;
        end

        // bank write registers
        if (ingest_ready) begin
          if (stage2_valid)
            memory[stage2_addr] = stage2_data;
          stage2_valid = stage1_valid;
          stage2_addr = stage1_addr;
          stage2_data = stage1_data;
          stage1_valid = ingest_valid;
          stage1_addr = ingest_addr;
          stage1_data = ingest_data;
          if (ingest_valid && (ingest_addr > 8'd203))
            fail($sformatf("write outside the slots at %0d", ingest_addr));
        end
      end

      ready_low_ago = ingest_ready ? ready_low_ago + 1 : 0;
      for (index = 3; index > 0; index = index - 1)
        enable_history[index] = enable_history[index - 1];
      enable_history[0] = ctrl_enable;
    end
  endtask

  // a core reset drops frames, problems and the frame in progress; the
  // rest of an interrupted frame then arrives as a frame of its own
  task automatic core_reset(input integer cycles);
    begin
      @(negedge clk);
      reset = 1'b1;
      if (accepted) begin
        send_head = send_head + 1;
        accepted = 1'b0;
      end
      problem_take = 1'b0;
      slot_release = 1'b0;
      repeat (cycles) step();
      @(negedge clk);
      reset = 1'b0;
      frame_head = frame_tail;
      parse_beats = 0;
      at_frame_start = 1'b1;
      taken_count = 0;
      used_slots = 0;
      next_slot = 0;
      stage1_valid = 1'b0;
      stage2_valid = 1'b0;
      #0.1;
      if (ctrl_enable && enable_history[1] && !count_hold && gram_tready !== 1'b1)
        fail("gram_tready low in the first cycle after reset");
      if (count_hold && gram_tready !== 1'b0)
        fail("gram_tready high in the first cycle after reset with a count holding the start");
    end
  endtask

  task automatic run_frames(input integer frames);
    integer count;
    begin
      for (count = 0; count < frames; count = count + 1)
        make_random_frame();
      while (send_head != send_tail)
        step();
      repeat (400) step();
    end
  endtask

  task automatic wait_idle();
    integer guard;
    begin
      guard = 0;
      while ((send_head != send_tail || used_slots != 0 || accepted) && guard < 5000) begin
        step();
        guard = guard + 1;
      end
      if (guard == 5000)
        fail("ingest not idle");
    end
  endtask

  task automatic held_start(input integer cycles);
    begin
      repeat (cycles) begin
        step();
        if (gram_tready !== 1'b0 || !at_frame_start)
          fail("frame start not held by a count");
      end
    end
  endtask

  task automatic released_start();
    integer beats_before;
    begin
      beats_before = beats_taken;
      count_hold = 1'b0;
      step();
      if (beats_taken != beats_before + 1)
        fail("frame start not taken in the cycle after the count hold fell");
    end
  endtask

  task automatic unbroken_frame(input integer beats);
    integer beats_before;
    begin
      beats_before = beats_taken;
      repeat (beats) step();
      if (beats_taken != beats_before + beats)
        fail($sformatf("frame in progress took %0d beats in %0d cycles with a count hold", beats_taken - beats_before, beats));
    end
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("pressure=%d", pressure))
      pressure = 0;
    if (pressure) begin
      release_min = 1;
      release_span = 40;
    end

    repeat (3) @(negedge clk);
    reset = 1'b0;

    hold_random = 1;
    run_frames(60);
    hold_random = 0;
    count_hold = 1'b0;

    // every slot full: the next frame waits at its first beat
    release_min = 600;
    release_span = 1;
    run_frames(6);
    release_min = pressure ? 1 : 5;
    release_span = pressure ? 40 : 200;
    run_frames(4);

    // ENABLE low holds new frames off; a frame under way completes
    make_frame(FRAME_BEATS);
    make_frame(FRAME_BEATS);
    repeat (40) step();
    ctrl_enable = 1'b0;
    repeat (300) step();
    if (gram_tready !== 1'b0 || !at_frame_start)
      fail("frame start not held off by ENABLE");
    ctrl_enable = 1'b1;
    repeat (3) step();
    if (gram_tready !== 1'b1)
      fail("gram_tready not high three cycles after ENABLE");
    run_frames(4);

    // a count hold stops the frame start only, and lets it go at once
    wait_idle();
    steady = 1;
    count_hold = 1'b1;
    make_frame(FRAME_BEATS);
    make_frame(FRAME_BEATS);
    held_start(50);
    released_start();
    count_hold = 1'b1;
    unbroken_frame(FRAME_BEATS - 1);
    held_start(20);
    released_start();
    unbroken_frame(FRAME_BEATS - 1);
    wait_idle();
    count_hold = 1'b1;
    make_frame(1);
    make_frame(1);
    held_start(5);
    released_start();
    count_hold = 1'b1;
    held_start(1);
    released_start();
    wait_idle();
    steady = 0;

    // ENABLE low with the count hold released: the start still waits
    count_hold = 1'b1;
    ctrl_enable = 1'b0;
    make_frame(FRAME_BEATS);
    held_start(10);
    count_hold = 1'b0;
    repeat (10) step();
    if (gram_tready !== 1'b0 || !at_frame_start)
      fail("frame start taken with ENABLE low after a count hold");
    ctrl_enable = 1'b1;
    run_frames(2);

    // a core reset with a count holding the start
    steady = 1;
    count_hold = 1'b1;
    make_frame(FRAME_BEATS);
    core_reset(3);
    held_start(10);
    released_start();
    steady = 0;
    run_frames(2);

    // core reset in mid-frame, short and long remainders
    hold_random = 1;
    make_frame(FRAME_BEATS);
    make_frame(FRAME_BEATS);
    repeat (30) step();
    core_reset(3);
    run_frames(10);
    make_frame(FRAME_BEATS);
    repeat (100) step();
    core_reset(4);
    run_frames(10);
    hold_random = 0;
    count_hold = 1'b0;

    // reset with ENABLE low: gram_tready stays low after it
    ctrl_enable = 1'b0;
    repeat (4) step();
    core_reset(3);
    repeat (3) step();
    if (gram_tready !== 1'b0)
      fail("gram_tready high after reset with ENABLE low");
    ctrl_enable = 1'b1;
    hold_random = 1;
    run_frames(20);

    $display("checked %0d problems, %0d with a framing error", problems_checked, error_frames);
    $display("%0d cycles of a frame start held by a count, %0d cycles of a count hold inside a frame", hold_waits, hold_in_frame);
    if (problems_checked < 80 || error_frames < 10)
      fail("too few problems");
    if (hold_waits < 100 || hold_in_frame < 100)
      fail("too few count holds");
    if (frame_head != frame_tail)
      fail($sformatf("%0d frames never offered", frame_tail - frame_head));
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
