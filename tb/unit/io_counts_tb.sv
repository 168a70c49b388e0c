`timescale 1ns/1ps

module io_counts_tb;

  localparam [11:0] STATUS = 12'h008;
  localparam [11:0] RETIRED = 12'h00C;
  localparam [11:0] ERRORS = 12'h010;
  localparam [11:0] IRQ_STATUS = 12'h014;
  localparam [11:0] IRQ_ENABLE = 12'h018;

  // both clocks free-running and unrelated
  reg     core_clk = 1'b0;
  reg     apb_clk = 1'b0;
  real    core_half = 0.4545;
  integer core_ps = 909;

  initial begin
    if ($value$plusargs("core_ps=%d", core_ps))
      core_half = core_ps / 2000.0;
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    #3.3;
    forever #5 apb_clk = ~apb_clk;
  end

  reg core_rst_n = 1'b0;
  reg apb_rst_n = 1'b0;

  // resets, notices and the clear request, wired as the slot wires them
  wire core_reset;
  wire apb_reset_sync;
  wire apb_reset;
  wire core_reset_seen;
  wire clear_request;
  wire clear_seen;

  mmse_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .reset(core_reset)
  );

  mmse_reset_sync u_apb_reset_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .reset(apb_reset_sync)
  );

  mmse_sync #(
    .WIDTH(1)
  ) u_core_notice_sync (
    .clk(apb_clk),
    .d(core_reset),
    .q(core_reset_seen)
  );

  mmse_count_clear u_count_clear (
    .clk(apb_clk),
    .reset_in(apb_reset_sync),
    .core_reset_notice(core_reset_seen),
    .request(clear_request),
    .reset(apb_reset)
  );

  mmse_sync #(
    .WIDTH(1)
  ) u_clear_sync (
    .clk(core_clk),
    .d(clear_request),
    .q(clear_seen)
  );

  wire reset_counts = core_reset & clear_seen;

  reg        retire_pulse = 1'b0;
  reg        framing_pulse = 1'b0;
  reg        saturation_pulse = 1'b0;
  wire [7:0] retired_gray;
  wire [7:0] framing_gray;
  wire [7:0] saturation_gray;
  wire       retired_backlog;
  wire       framing_backlog;
  wire       saturation_backlog;

  mmse_event_count u_retired_count (
    .clk(core_clk),
    .reset_counts(reset_counts),
    .scan_en(1'b0),
    .event_pulse(retire_pulse),
    .count_gray(retired_gray),
    .backlog_high(retired_backlog)
  );

  mmse_event_count u_framing_count (
    .clk(core_clk),
    .reset_counts(reset_counts),
    .scan_en(1'b0),
    .event_pulse(framing_pulse),
    .count_gray(framing_gray),
    .backlog_high(framing_backlog)
  );

  mmse_event_count u_saturation_count (
    .clk(core_clk),
    .reset_counts(reset_counts),
    .scan_en(1'b0),
    .event_pulse(saturation_pulse),
    .count_gray(saturation_gray),
    .backlog_high(saturation_backlog)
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

  // rising edges of apb_clk from the rise of apb_rst_n to the end of the
  // APB reset
  integer release_edges = 0;
  integer edges_after_pin = 0;
  reg     release_pending = 1'b0;
  realtime pin_rise_time = 0.0;
  realtime apb_edge_time = 0.0;

  always @(posedge apb_rst_n) begin
    release_pending = 1'b1;
    edges_after_pin = 0;
    pin_rise_time = $realtime;
  end

  always @(posedge apb_clk) begin
    apb_edge_time = $realtime;
    #0.1;
    if (release_pending && apb_edge_time > pin_rise_time) begin
      edges_after_pin = edges_after_pin + 1;
      if (!apb_reset) begin
        release_edges = edges_after_pin;
        release_pending = 1'b0;
      end
    end
  end

  task automatic check_release(input integer earliest, input integer latest, input string what);
    begin
      if (release_edges < earliest || release_edges > latest)
        fail($sformatf("%s: APB reset ended at edge %0d after its pin rose, expected %0d to %0d", what, release_edges, earliest, latest));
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
      check_release(2, 2, "APB reset alone");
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
      check_release(8, 8, "both pins released together");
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

  // a few events and their steps, with the interrupt status cleared after
  task automatic count_some();
    integer number;
    begin
      number = 1 + $urandom % 3;
      solutions(number);
      #((number + 2) * 64 * core_half + 60);
      write_register(IRQ_STATUS, 32'h7);
    end
  endtask

  // the two pins, each low for its own time, from a phase of apb_clk
  task automatic pin_pulses(input real phase, input real apb_start, input real apb_length, input real core_start, input real core_length);
    begin
      @(posedge apb_clk);
      #(phase);
      fork
        begin
          #(apb_start);
          apb_rst_n = 1'b0;
          #(apb_length);
          apb_rst_n = 1'b1;
        end
        begin
          #(core_start);
          core_rst_n = 1'b0;
          #(core_length);
          core_rst_n = 1'b1;
        end
      join
      #(400 * core_half);
      write_register(IRQ_ENABLE, 32'h7);
    end
  endtask

  // each count reads its value before the reset or 0
  integer kept = 0;
  integer cleared = 0;

  task automatic check_kept_or_cleared(input string what);
    reg [31:0] retired_read;
    reg [31:0] errors_read;
    begin
      access(1'b0, RETIRED, 32'd0, retired_read);
      access(1'b0, ERRORS, 32'd0, errors_read);
      if (retired_read !== retired % 256 && retired_read !== 32'd0)
        fail($sformatf("%s: RETIRED %h, expected %h or 0", what, retired_read, retired % 256));
      if (errors_read[7:0] !== framing % 256 && errors_read[7:0] !== 8'd0)
        fail($sformatf("%s: ERRORS.FRAME %h, expected %h or 0", what, errors_read[7:0], framing % 256));
      if (errors_read[15:8] !== saturation % 256 && errors_read[15:8] !== 8'd0)
        fail($sformatf("%s: ERRORS.SAT %h, expected %h or 0", what, errors_read[15:8], saturation % 256));
      if (errors_read[31:16] !== 16'd0)
        fail($sformatf("%s: ERRORS %h", what, errors_read));
      if (retired_read == 32'd0 && retired % 256 != 0)
        cleared = cleared + 1;
      else
        kept = kept + 1;
      retired = retired_read;
      framing = errors_read[7:0];
      saturation = errors_read[15:8];
    end
  endtask

  // each pin low for 8 apb_clk cycles and a little more
  localparam real PIN_NS = 80.3;

  integer round;
  integer target;
  integer apb_first;
  integer apb_rises_first;
  integer phase_index;
  integer spacing_index;
  integer overlap_index;
  integer points = 0;
  real    phase;
  real    spacing;
  real    overlap;
  real    stagger;
  real    later;
  string  what;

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

    // one pin low, then the other from 0 to 30 ns after the first rises, in
    // both orders and at several phases of both clocks. The pins are never
    // low together, so the counts stay and no interrupt status is set.
    for (apb_first = 0; apb_first < 2; apb_first = apb_first + 1) begin
      for (phase_index = 0; phase_index < 4; phase_index = phase_index + 1) begin
        for (spacing_index = 0; spacing_index <= 60; spacing_index = spacing_index + 1) begin
          spacing = spacing_index * 0.5;
          phase = phase_index * 2.5 + ($urandom % 1000) / 1000.0;
          what = $sformatf("%0s reset first, the other pin falling %.1f ns after it rose, phase %.3f ns", apb_first ? "APB" : "core", spacing, phase);
          count_some();
          if (apb_first)
            pin_pulses(phase, 0.0, PIN_NS, PIN_NS + spacing, PIN_NS);
          else
            pin_pulses(phase, PIN_NS + spacing, PIN_NS, 0.0, PIN_NS);
          check_release(2, 2, what);
          check_counts(what);
          quiet_interrupt(what);
          points = points + 1;
        end
      end
    end

    // pins low together for 8 apb_clk cycles or more clear the counts, with
    // no interrupt status. The APB reset ends at the eighth edge after its
    // pin rises, or earlier if the core pin rose first.
    for (apb_first = 0; apb_first < 2; apb_first = apb_first + 1) begin
      for (apb_rises_first = 0; apb_rises_first < 2; apb_rises_first = apb_rises_first + 1) begin
        for (overlap_index = 0; overlap_index < 12; overlap_index = overlap_index + 1) begin
          overlap = PIN_NS + overlap_index * 7.3;
          stagger = ($urandom % 30000) / 1000.0;
          later = ($urandom % 30000) / 1000.0;
          phase = ($urandom % 10000) / 1000.0;
          what = $sformatf("pins low together %.1f ns, %0s falling first, %0s rising first", overlap, apb_first ? "APB" : "core", apb_rises_first ? "APB" : "core");
          count_some();
          if (apb_first && apb_rises_first)
            pin_pulses(phase, 0.0, stagger + overlap, stagger, overlap + later);
          else if (apb_first)
            pin_pulses(phase, 0.0, stagger + overlap + later, stagger, overlap);
          else if (apb_rises_first)
            pin_pulses(phase, stagger, overlap, 0.0, stagger + overlap + later);
          else
            pin_pulses(phase, stagger, overlap + later, 0.0, stagger + overlap);
          retired = 0;
          framing = 0;
          saturation = 0;
          if (apb_rises_first)
            check_release(8, 8, what);
          else
            check_release(2, 8, what);
          check_counts(what);
          quiet_interrupt(what);
          points = points + 1;
        end
      end
    end

    // pins low together for a shorter time, each pin low for 8 apb_clk
    // cycles, keep or clear each count and set no interrupt status
    for (apb_first = 0; apb_first < 2; apb_first = apb_first + 1) begin
      for (phase_index = 0; phase_index < 4; phase_index = phase_index + 1) begin
        for (overlap_index = 1; overlap_index <= 40; overlap_index = overlap_index + 1) begin
          overlap = overlap_index * 2.0;
          phase = phase_index * 2.5 + ($urandom % 1000) / 1000.0;
          what = $sformatf("pins low together %.1f ns, %0s first, phase %.3f ns", overlap, apb_first ? "APB" : "core", phase);
          count_some();
          if (apb_first)
            pin_pulses(phase, 0.0, PIN_NS, PIN_NS - overlap, PIN_NS);
          else
            pin_pulses(phase, PIN_NS - overlap, PIN_NS, 0.0, PIN_NS);
          check_release(2, 8, what);
          check_kept_or_cleared(what);
          quiet_interrupt(what);
          points = points + 1;
        end
      end
    end

    $display("%0d reset points, short overlaps kept the counts %0d times and cleared them %0d times", points, kept, cleared);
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
