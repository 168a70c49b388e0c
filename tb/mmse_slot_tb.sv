module mmse_slot_tb;

  localparam int RECORD_WORDS = 80;
  localparam int FILE_RECORDS = 64;
  localparam int FILE_WORDS = 1 + FILE_RECORDS * RECORD_WORDS;
  localparam int STORE_RECORDS = 192;
  localparam int FRAME_BEATS = 68;
  localparam int RETIRE = 0;
  localparam int FRAME = 1;
  localparam int SAT = 2;

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] RETIRED_ADDR = 12'h00C;
  localparam logic [11:0] ERRORS_ADDR = 12'h010;
  localparam logic [11:0] IRQ_STATUS_ADDR = 12'h014;
  localparam logic [11:0] IRQ_ENABLE_ADDR = 12'h018;
  localparam logic [11:0] SCRATCH_ADDR = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h4D4D5302;

  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_BURSTS = 2;
  localparam int SINK_WAIT_VALID = 3;
  localparam int SINK_MANUAL = 4;
  localparam int SINK_COUNT = 5;

  typedef struct packed {
    logic [127:0] data;
    logic         last;
    logic [11:0]  user;
    logic [31:0]  frame;
    logic [15:0]  beat;
    logic [15:0]  beats;
    logic [15:0]  record;
  } beat_t;

  typedef struct packed {
    logic [511:0] data;
    logic [9:0]   user;
    logic [15:0]  record;
    logic [31:0]  limit;
    logic [63:0]  end_cycle;
    logic [63:0]  first_valid;
    logic         seen_valid;
    logic         isolated;
  } expect_t;

  typedef struct packed {
    logic [63:0] end_cycle;
    logic [63:0] first_valid;
    logic [63:0] done_cycle;
    logic [9:0]  user;
    logic        isolated;
  } delivery_t;

  // ports
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic gram_tvalid = 1'b0;
  beat_t gram_bus = '0;
  wire gram_tready;
  wire [127:0] gram_tdata = gram_bus.data;
  wire gram_tlast = gram_bus.last;
  wire [11:0] gram_tuser = gram_bus.user;
  wire sol_tvalid;
  logic sol_tready = 1'b0;
  wire [127:0] sol_tdata;
  wire sol_tlast;
  wire [9:0] sol_tuser;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'h0;
  logic [31:0] apb_pwdata = 32'h0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire apb_irq;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h0;
  wire [7:0] scan_out;

  mmse_slot dut (
    .core_clk(core_clk),
    .apb_clk(apb_clk),
    .core_rst_n(core_rst_n),
    .apb_rst_n(apb_rst_n),
    .gram_tvalid(gram_tvalid),
    .gram_tready(gram_tready),
    .gram_tdata(gram_tdata),
    .gram_tlast(gram_tlast),
    .gram_tuser(gram_tuser),
    .sol_tvalid(sol_tvalid),
    .sol_tready(sol_tready),
    .sol_tdata(sol_tdata),
    .sol_tlast(sol_tlast),
    .sol_tuser(sol_tuser),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real core_period_ns = 0.909;
  real apb_period_ns = 10.037;
  longint core_period_ps = 909;
  longint core_first_ps = 455;
  longint apb_period_ps = 10037;
  longint apb_first_ps = 5000;
  realtime apb_edge_time = -1.0;

  initial begin : core_clock
    longint high_ps;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.909;
    core_period_ps = longint'(core_period_ns * 1000.0);
    core_period_ns = core_period_ps / 1000.0;
    high_ps = core_period_ps / 2;
    core_first_ps = core_period_ps - high_ps;
    forever begin
      #((core_period_ps - high_ps) / 1000.0);
      core_clk = 1'b1;
      #(high_ps / 1000.0);
      core_clk = 1'b0;
    end
  end

  // apb_clk runs 0.37% slower than 10 ns, so its phase against core_clk moves by 38 ps a cycle
  initial begin : apb_clock
    int seed_value;
    longint high_ps;
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    apb_period_ns = apb_period_ps / 1000.0;
    high_ps = apb_period_ps / 2;
    apb_first_ps = 1000 + (longint'(seed_value) * 7919) % 9000;
    #(apb_first_ps / 1000.0);
    forever begin
      apb_edge_time = $realtime;
      apb_clk = 1'b1;
      #(high_ps / 1000.0);
      apb_clk = 1'b0;
      #((apb_period_ps - high_ps) / 1000.0);
    end
  end

  // random numbers
  logic [63:0] test_rng = 64'h9E3779B97F4A7C15;
  logic [63:0] drive_rng = 64'hD1B54A32D192ED03;
  logic [63:0] sink_rng = 64'h8CB92BA72F3D8DD7;

  function automatic logic [63:0] xorshift(input logic [63:0] state);
    logic [63:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

  function automatic int unsigned test_random();
    test_rng = xorshift(test_rng);
    return test_rng[63:32];
  endfunction

  function automatic int below(input int limit);
    if (limit <= 1)
      return 0;
    return int'(test_random() % limit);
  endfunction

  // verdict
  string test_name = "workload";
  int errors = 0;
  realtime watchdog_ns = 1.0e9;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
    if (errors >= 10) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  initial begin : watchdog
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL watchdog: test %s did not finish by %0.0f ns", test_name, watchdog_ns);
        $finish;
      end
    end
  end

  // vectors
  logic [127:0] store [0:STORE_RECORDS * RECORD_WORDS - 1];
  logic [127:0] file_words [0:FILE_WORDS - 1];
  int stored_records = 0;

  function automatic logic [127:0] record_word(input int record, input int word);
    return store[record * RECORD_WORDS + word];
  endfunction

  function automatic logic [11:0] record_tuser(input int record);
    logic [127:0] word;
    word = record_word(record, 0);
    return word[11:0];
  endfunction

  function automatic int record_beats(input int record);
    logic [127:0] word;
    word = record_word(record, 0);
    return int'(word[27:16]);
  endfunction

  function automatic logic [9:0] record_sol_user(input int record);
    logic [127:0] word;
    word = record_word(record, 73);
    return word[9:0];
  endfunction

  function automatic int count_of(input logic [11:0] user);
    return int'(user[11:9]) + 1;
  endfunction

  function automatic int latency_limit(input logic [11:0] user, input logic framing);
    if (framing)
      return 300;
    if (user[8])
      return 300 + 450 * count_of(user);
    return 300 + 150 * count_of(user);
  endfunction

  task automatic load_cases(input string name, output int first, output int count);
    logic [127:0] word;
    logic [11:0] user;
    logic [9:0] sol_user;
    for (int index = 0; index < FILE_WORDS; index++)
      file_words[index] = '0;
    $readmemh({"tests/cases/", name, ".hex"}, file_words);
    count = int'(file_words[0][15:0]);
    first = stored_records;
    if (count == 0 || count > FILE_RECORDS || stored_records + count > STORE_RECORDS) begin
      fail($sformatf("tests/cases/%s.hex holds %0d records, not 1 to %0d", name, count, FILE_RECORDS));
      count = 0;
      return;
    end
    for (int index = 0; index < count * RECORD_WORDS; index++)
      store[first * RECORD_WORDS + index] = file_words[1 + index];
    stored_records = stored_records + count;
    for (int record = first; record < first + count; record++) begin
      user = record_tuser(record);
      sol_user = record_sol_user(record);
      if (record_beats(record) < 1 || sol_user[7:0] != user[7:0] || sol_user[9] != (record_beats(record) != FRAME_BEATS))
        fail($sformatf("tests/cases/%s.hex record %0d is malformed", name, record - first));
    end
  endtask

  // gram driver, expanding frame orders into beats
  typedef struct packed {
    logic [15:0] record;
    logic [15:0] beats;
    logic        zero_data;
    logic [15:0] split;
  } order_t;

  order_t gram_orders[$];
  beat_t gram_queue[$];
  beat_t gram_current = '0;
  logic gram_holding = 1'b0;
  logic gram_flush = 1'b0;
  int gram_gap_percent = 0;
  int frame_serial = 0;

  function automatic logic [127:0] driver_random();
    logic [63:0] high;
    drive_rng = xorshift(drive_rng);
    high = drive_rng;
    drive_rng = xorshift(drive_rng);
    return {high, drive_rng};
  endfunction

  // records keep their data and method and get the frame serial as tag; other beats carry random gram_tuser
  function automatic void expand_order(input order_t order);
    beat_t beat;
    logic [11:0] user;
    int record;
    int beats;
    record = int'(order.record) - 1;
    beats = order.record != 0 ? record_beats(record) : int'(order.beats);
    user = order.record != 0 ? record_tuser(record) : 12'(driver_random());
    user[7:0] = frame_serial[7:0];
    for (int index = 0; index < beats; index++) begin
      beat = '0;
      if (order.record != 0 && index < FRAME_BEATS)
        beat.data = record_word(record, 1 + index);
      else if (!order.zero_data)
        beat.data = driver_random();
      beat.last = index == beats - 1 || index == int'(order.split);
      beat.user = index == 0 ? user : 12'(driver_random());
      beat.frame = frame_serial;
      beat.beat = 16'(index);
      beat.beats = 16'(beats);
      beat.record = order.record;
      gram_queue.push_back(beat);
    end
    frame_serial++;
  endfunction

  always @(posedge core_clk) begin : gram_driver
    beat_t idle;
    if (gram_holding && gram_tready)
      gram_holding = 1'b0;
    if (gram_flush) begin
      gram_orders.delete();
      gram_queue.delete();
      gram_holding = 1'b0;
      gram_flush = 1'b0;
    end
    if (!gram_holding && gram_queue.size() == 0 && gram_orders.size() != 0)
      expand_order(gram_orders.pop_front());
    drive_rng = xorshift(drive_rng);
    if (!gram_holding && gram_queue.size() != 0 && int'(drive_rng[63:57]) >= gram_gap_percent * 128 / 100) begin
      gram_current = gram_queue.pop_front();
      gram_holding = 1'b1;
    end
    if (gram_holding) begin
      gram_bus <= gram_current;
    end else begin
      idle = '0;
      idle.data = driver_random();
      idle.last = drive_rng[3];
      idle.user = drive_rng[27:16];
      gram_bus <= idle;
    end
    gram_tvalid <= gram_holding;
  end

  function automatic void queue_record(input int record);
    gram_orders.push_back({16'(record + 1), 16'h0, 1'b0, 16'hFFFF});
  endfunction

  // a frame of the bench's own is never 68 beats long, so its solution is the framing error
  function automatic void queue_made_frame(input int beats, input logic zero_data, input int split);
    if ((split < 0 && beats == FRAME_BEATS) || split == FRAME_BEATS - 1 || (split >= 0 && beats - split - 1 == FRAME_BEATS))
      fail("the bench cannot make a 68-beat frame of its own");
    gram_orders.push_back({16'h0, 16'(beats), zero_data, split < 0 ? 16'hFFFF : 16'(split)});
  endfunction

  // solution sink
  int sink_mode = SINK_ALWAYS;
  int sink_percent = 50;
  int sink_low_max = 100;
  int sink_high_max = 100;
  int sink_wait_max = 8;
  logic sink_manual = 1'b1;
  int sink_allow = 0;
  int sink_left = 0;
  logic sink_level = 1'b1;
  int sink_wait = -1;

  always @(posedge core_clk) begin : sol_sink
    sink_rng = xorshift(sink_rng);
    case (sink_mode)
      SINK_RANDOM:
        sol_tready <= int'(sink_rng[63:57]) < sink_percent * 128 / 100;
      SINK_BURSTS: begin
        if (sink_left <= 0) begin
          sink_level = !sink_level;
          sink_left = 1 + int'(sink_rng[47:16] % (sink_level ? sink_high_max : sink_low_max));
        end
        sink_left--;
        sol_tready <= sink_level;
      end
      SINK_WAIT_VALID: begin
        if (sol_tready && sol_tvalid) begin
          sol_tready <= 1'b0;
          sink_wait = -1;
        end else if (!sol_tready && sol_tvalid) begin
          if (sink_wait < 0)
            sink_wait = int'(sink_rng[40:16] % (sink_wait_max + 1));
          if (sink_wait == 0)
            sol_tready <= 1'b1;
          else
            sink_wait--;
        end
      end
      SINK_MANUAL:
        sol_tready <= sink_manual;
      SINK_COUNT: begin
        if (sol_tvalid && sol_tready && sink_allow > 0)
          sink_allow--;
        sol_tready <= sink_allow > 0;
      end
      default:
        sol_tready <= 1'b1;
    endcase
  end

  // reset state of each domain as its own edges see the pin
  int core_low_run = 0;
  int core_high_run = 0;
  int core_last_low_run = 0;
  logic core_in_reset = 1'b0;
  logic core_logic_reset = 1'b0;
  logic core_judged = 1'b0;
  realtime core_window_start[$];
  realtime core_window_end[$];
  int apb_low_run = 0;
  int apb_high_run = 0;
  int apb_last_low_run = 0;
  logic apb_in_reset = 1'b0;
  logic apb_maybe_reset = 1'b0;
  logic apb_maybe_first = 1'b0;
  logic apb_judged = 1'b0;
  int both_resets = 0;

  // possible ends of the APB reset, in apb_clk edges after apb_rst_n rises
  int apb_end_first = 2;
  int apb_end_last = 2;
  logic apb_end_seen = 1'b0;

  // pins low together, both low from power-up
  logic pins_together = 1'b1;
  realtime together_since = 0.0;
  logic together_in_apb_reset = 1'b1;
  logic apb_pin_before = 1'b0;

  // outcome of a short overlap of the pins
  logic clear_open = 1'b0;
  int open_ended [0:2] = '{0, 0, 0};
  int open_delivered [0:2] = '{0, 0, 0};
  int open_raw [0:2] = '{-1, -1, -1};
  realtime open_time = 0.0;

  // register and count models
  logic enable_model = 1'b1;
  realtime enable_zero_since = 0.0;
  realtime enable_one_since = 0.0;
  logic [2:0] irq_enable_model = 3'b0;
  logic [31:0] scratch_model = 32'h0;
  int ended_count [0:2] = '{0, 0, 0};
  int delivered_count [0:2] = '{0, 0, 0};
  int last_count [0:2] = '{0, 0, 0};
  realtime last_read_setup [0:2] = '{-1.0, -1.0, -1.0};
  realtime clear_time [0:2] = '{0.0, 0.0, 0.0};
  logic must_set [0:2] = '{1'b0, 1'b0, 1'b0};
  logic quiet [0:2] = '{1'b1, 1'b1, 1'b1};
  logic drop_possible = 1'b0;
  realtime anchor_time [0:2] = '{0.0, 0.0, 0.0};
  int anchor_count [0:2] = '{0, 0, 0};
  logic irq_must_high = 1'b0;
  logic irq_high_pending = 1'b0;
  realtime irq_high_time = 0.0;
  realtime irq_clear_time = 0.0;
  int irq_low_stable = 0;
  int count_at_clear [0:2] = '{0, 0, 0};
  logic clear_watch [0:2] = '{1'b0, 1'b0, 1'b0};
  realtime watch_time = -1.0;
  logic irq_after_clear = 1'b1;
  int status_one_reads = 0;

  // core side scoreboard
  longint core_cycle = 0;
  expect_t expect_queue[$];
  delivery_t delivered_log[$];
  logic track_open = 1'b0;
  beat_t track_first = '0;
  int track_beats = 0;
  logic track_consistent = 1'b0;
  int frames_started = 0;
  int frames_ended = 0;
  int solutions_done = 0;
  int sol_beat = 0;
  logic sol_hold = 1'b0;
  logic [127:0] sol_prev_data = '0;
  logic sol_prev_last = 1'b0;
  logic [9:0] sol_prev_user = '0;
  int latency_checks = 0;
  int latency_worst = 0;

  // IDLE as the core register holds it after each core_clk edge, one entry a change
  logic slot_holding = 1'b0;
  logic idle_model = 1'b0;
  realtime idle_change_time[$];
  logic idle_change_value[$];

  function automatic void note_idle(input logic value);
    if (idle_change_time.size() == 0) begin
      idle_change_time.push_back(0.0);
      idle_change_value.push_back(1'b0);
    end
    if (value == idle_model)
      return;
    idle_model = value;
    idle_change_time.push_back($realtime);
    idle_change_value.push_back(value);
    while (idle_change_time.size() > 1 && idle_change_time[1] < $realtime - 300.0) begin
      void'(idle_change_time.pop_front());
      void'(idle_change_value.pop_front());
    end
  endfunction

  function automatic void close_frame();
    expect_t entry;
    logic whole;
    logic framing;
    logic [9:0] record_user;
    int record;
    whole = track_consistent && track_first.beat == 0 && track_beats == int'(track_first.beats);
    framing = track_beats != FRAME_BEATS;
    entry = '0;
    if (whole && track_first.record != 0) begin
      record = int'(track_first.record) - 1;
      for (int beat = 0; beat < 4; beat++)
        entry.data[128 * beat +: 128] = record_word(record, 69 + beat);
      record_user = record_sol_user(record);
      entry.user = {record_user[9:8], track_first.user[7:0]};
      if (record_user[9] != framing)
        fail($sformatf("record %0d has %0d beats but its expected framing bit is %0d", record, track_beats, record_user[9]));
    end else begin
      if (!framing)
        fail("a 68-beat frame pieced together from several bench frames has no expected solution");
      entry.user = {1'b1, 1'b0, track_first.user[7:0]};
    end
    entry.record = track_first.record;
    entry.limit = 32'(latency_limit(track_first.user, framing));
    entry.end_cycle = 64'(core_cycle);
    entry.isolated = expect_queue.size() == 0;
    expect_queue.push_back(entry);
    frames_ended++;
    ended_count[RETIRE]++;
    quiet[RETIRE] = 1'b0;
    if (entry.user[9]) begin
      ended_count[FRAME]++;
      quiet[FRAME] = 1'b0;
    end
    if (entry.user[8]) begin
      ended_count[SAT]++;
      quiet[SAT] = 1'b0;
    end
  endfunction

  function automatic void take_gram_beat();
    beat_t beat;
    beat = gram_bus;
    if (!track_open) begin
      track_open = 1'b1;
      track_first = beat;
      track_beats = 0;
      track_consistent = 1'b1;
      frames_started++;
      if (!enable_model && $realtime - enable_zero_since > 8.0 * core_period_ns)
        fail("a frame started although CTRL.ENABLE had been clear for more than 8 core_clk cycles");
    end
    if (beat.frame != track_first.frame || int'(beat.beat) != int'(track_first.beat) + track_beats)
      track_consistent = 1'b0;
    track_beats++;
    if (beat.last) begin
      track_open = 1'b0;
      close_frame();
    end
  endfunction

  function automatic void take_sol_beat();
    expect_t entry;
    delivery_t delivery;
    logic [127:0] wanted;
    int latency;
    entry = expect_queue[0];
    wanted = entry.data[128 * sol_beat +: 128];
    if (sol_tdata != wanted)
      fail($sformatf("solution tag %02h (record %0d) beat %0d: sol_tdata %032h, expected %032h",
                     entry.user[7:0], int'(entry.record) - 1, sol_beat, sol_tdata, wanted));
    if (sol_tuser != entry.user)
      fail($sformatf("solution tag %02h beat %0d: sol_tuser %03h, expected %03h", entry.user[7:0], sol_beat, sol_tuser, entry.user));
    if (sol_tlast != (sol_beat == 3))
      fail($sformatf("solution tag %02h beat %0d: sol_tlast is %0d", entry.user[7:0], sol_beat, sol_tlast));
    if (sol_beat != 3) begin
      sol_beat++;
      return;
    end
    sol_beat = 0;
    void'(expect_queue.pop_front());
    solutions_done++;
    latency = int'(64'(core_cycle) - entry.end_cycle);
    if (entry.isolated) begin
      latency_checks++;
      if (latency > latency_worst)
        latency_worst = latency;
      if (latency > int'(entry.limit))
        fail($sformatf("solution tag %02h took %0d cycles from its last Gram beat, over the bound of %0d", entry.user[7:0], latency, entry.limit));
    end
    delivery.end_cycle = entry.end_cycle;
    delivery.first_valid = entry.first_valid;
    delivery.done_cycle = 64'(core_cycle);
    delivery.user = entry.user;
    delivery.isolated = entry.isolated;
    delivered_log.push_back(delivery);
    delivered_count[RETIRE]++;
    if (entry.user[9])
      delivered_count[FRAME]++;
    if (entry.user[8])
      delivered_count[SAT]++;
  endfunction

  // frames ended less shown steps bound each count's queue from above, and 128 queued steps hold a frame start
  function automatic logic counts_may_hold();
    for (int count = 0; count < 3; count++)
      if (ended_count[count] - last_count[count] >= 128)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void lose_isolation();
    expect_t entry;
    for (int index = 0; index < expect_queue.size(); index++) begin
      entry = expect_queue[index];
      entry.isolated = 1'b0;
      expect_queue[index] = entry;
    end
  endfunction

  always @(posedge core_clk) begin : core_monitor
    expect_t entry;
    logic idle_cleared;
    core_cycle++;

    // reset window of the core logic
    if (!core_rst_n) begin
      core_high_run = 0;
      core_low_run++;
      if (core_low_run == 2) begin
        core_logic_reset = 1'b1;
        core_window_start.push_back($realtime);
        core_window_end.push_back(1.0e12);
        if (core_window_start.size() > 8) begin
          void'(core_window_start.pop_front());
          void'(core_window_end.pop_front());
        end
      end
    end else begin
      if (core_low_run != 0)
        core_last_low_run = core_low_run;
      core_low_run = 0;
      if (core_high_run < 1000000000)
        core_high_run++;
      if (core_high_run == 2 && core_logic_reset) begin
        core_logic_reset = 1'b0;
        core_window_end[core_window_end.size() - 1] = $realtime;
      end
    end
    core_in_reset = (!core_rst_n && core_low_run >= 3) || (core_rst_n && core_high_run <= 2 && core_last_low_run >= 2);
    if (core_in_reset)
      core_judged = 1'b1;

    // IDLE is 0 from the third edge after the pin falls to the fourth after it rises, else it follows the last cycle
    idle_cleared = (!core_rst_n && core_low_run >= 3) || (core_rst_n && core_high_run <= 3 && core_last_low_run >= 3);
    note_idle(!idle_cleared && !slot_holding);

    if (core_judged && core_in_reset) begin
      if (gram_tready)
        fail("gram_tready is high in a cycle that the core reset covers");
      if (sol_tvalid)
        fail("sol_tvalid is high in a cycle that the core reset covers");
      if (expect_queue.size() != 0)
        drop_possible = 1'b1;
      expect_queue.delete();
      track_open = 1'b0;
      sol_beat = 0;
    end else if (core_judged) begin
      if (core_rst_n && core_high_run == 3 && core_last_low_run >= 3 && enable_model
          && $realtime - enable_one_since > 8.0 * core_period_ns && !counts_may_hold() && !gram_tready)
        fail("gram_tready is low in the first cycle after the core reset ended");

      // solution stream holds while stalled
      if (sol_hold) begin
        if (!sol_tvalid)
          fail("sol_tvalid fell while sol_tready was low");
        else if (sol_tdata != sol_prev_data || sol_tlast != sol_prev_last || sol_tuser != sol_prev_user)
          fail("sol_tdata, sol_tlast or sol_tuser changed while sol_tvalid was high and sol_tready low");
      end

      if (expect_queue.size() != 0 && (!sol_tready || (gram_tvalid && gram_tready)))
        lose_isolation();

      if (gram_tvalid && gram_tready)
        take_gram_beat();

      if (sol_tvalid && expect_queue.size() == 0) begin
        fail("sol_tvalid is high with no frame outstanding");
      end else if (sol_tvalid) begin
        entry = expect_queue[0];
        if (!entry.seen_valid) begin
          entry.seen_valid = 1'b1;
          entry.first_valid = 64'(core_cycle);
          expect_queue[0] = entry;
        end
        if (sol_tready)
          take_sol_beat();
      end
    end
    sol_hold = core_judged && !core_in_reset && sol_tvalid && !sol_tready;
    slot_holding = track_open || expect_queue.size() != 0;
    sol_prev_data = sol_tdata;
    sol_prev_last = sol_tlast;
    sol_prev_user = sol_tuser;
  end

  // apb side checks
  int apb_access_cycles = 0;
  realtime apb_setup_time = 0.0;

  function automatic void rebase_counts();
    for (int count = 0; count < 3; count++) begin
      ended_count[count] = 0;
      delivered_count[count] = 0;
      last_count[count] = 0;
      must_set[count] = 1'b0;
      quiet[count] = 1'b1;
      anchor_time[count] = $realtime;
      anchor_count[count] = 0;
    end
    drop_possible = 1'b0;
  endfunction

  // a second short overlap before any read keeps the first snapshot, which
  // allows the larger count from 0
  function automatic void open_clear();
    if (clear_open)
      return;
    clear_open = 1'b1;
    open_time = $realtime;
    for (int count = 0; count < 3; count++) begin
      open_ended[count] = ended_count[count];
      open_delivered[count] = delivered_count[count];
      open_raw[count] = -1;
    end
  endfunction

  function automatic void take_clear();
    for (int count = 0; count < 3; count++) begin
      ended_count[count] = ended_count[count] - open_ended[count];
      delivered_count[count] = delivered_count[count] > open_delivered[count] ? delivered_count[count] - open_delivered[count] : 0;
      last_count[count] = 0;
      must_set[count] = 1'b0;
      anchor_time[count] = open_time;
      anchor_count[count] = 0;
    end
    clear_open = 1'b0;
  endfunction

  // pins low together for 8 apb_clk cycles clear the counts and a shorter
  // overlap may, and either can hold the APB reset up to the eighth edge
  always @(core_rst_n or apb_rst_n) begin : reset_overlap
    realtime together;
    logic long_enough;
    if (apb_pin_before && !apb_rst_n)
      together_in_apb_reset = 1'b0;

    if (!core_rst_n && !apb_rst_n && !pins_together) begin
      pins_together = 1'b1;
      together_since = $realtime;
    end else if ((core_rst_n || apb_rst_n) && pins_together) begin
      pins_together = 1'b0;
      together = $realtime - together_since;
      long_enough = together >= 8.0 * apb_period_ns;
      if (together > 0.0005) begin
        together_in_apb_reset = 1'b1;
        if (long_enough) begin
          both_resets++;
          clear_open = 1'b0;
          rebase_counts();
        end else begin
          open_clear();
        end
        apb_end_first = apb_rst_n && long_enough ? 8 : 2;
        apb_end_last = 8;
      end
    end

    if (!apb_pin_before && apb_rst_n) begin
      if (!together_in_apb_reset) begin
        apb_end_first = 2;
        apb_end_last = 2;
      end
      apb_end_seen = 1'b0;
    end
    apb_pin_before = apb_rst_n;
  end

  function automatic string count_name(input int count);
    case (count)
      RETIRE: return "RETIRED";
      FRAME: return "ERRORS framing count";
      default: return "ERRORS saturation count";
    endcase
  endfunction

  function automatic void check_count(input int count, input logic [7:0] raw);
    int seen;
    int steps;
    logic kept;
    logic cleared;

    // after a short overlap of the pins, the first read that fits only one outcome decides it for all three counts
    if (clear_open) begin
      kept = last_count[count] + ((int'(raw) - last_count[count]) & 255) <= ended_count[count];
      cleared = int'(raw) <= ended_count[count] - open_ended[count];
      if (kept && cleared) begin
        open_raw[count] = int'(raw);
        last_read_setup[count] = apb_setup_time;
        return;
      end
      if (!kept && !cleared) begin
        fail($sformatf("%s reads %0d after the reset pins were low together for less than 8 apb_clk cycles, neither kept from %0d nor counted again from 0",
                       count_name(count), raw, last_count[count] & 255));
        clear_open = 1'b0;
        last_read_setup[count] = apb_setup_time;
        return;
      end
      if (cleared)
        take_clear();
      else
        clear_open = 1'b0;
    end

    seen = last_count[count] + ((int'(raw) - last_count[count]) & 255);
    if (seen > ended_count[count]) begin
      fail($sformatf("%s reads %0d after %0d, but only %0d events can have happened", count_name(count), raw,
                     last_count[count] & 255, ended_count[count] & 255));
    end else begin
      if (seen > last_count[count] && last_read_setup[count] > clear_time[count] + 0.5 * apb_period_ns)
        must_set[count] = 1'b1;
      last_count[count] = seen;
    end
    last_read_setup[count] = apb_setup_time;

    // the core-side count moves at most one step in 32 core_clk cycles
    steps = int'(($realtime - anchor_time[count] + apb_period_ns) / (32.0 * core_period_ns)) + 1;
    if (last_count[count] - anchor_count[count] > steps)
      fail($sformatf("%s rose by %0d in %0.0f ns, more than one step in 32 core_clk cycles allows", count_name(count),
                     last_count[count] - anchor_count[count], $realtime - anchor_time[count]));
    if ($realtime - anchor_time[count] > 2000.0) begin
      anchor_time[count] = apb_setup_time;
      anchor_count[count] = last_count[count];
    end
  endfunction

  function automatic void check_status(input logic value);
    logic surely_in;
    logic surely_out;
    surely_in = 1'b0;
    surely_out = 1'b1;
    for (int index = 0; index < core_window_start.size(); index++) begin
      if (core_window_start[index] <= apb_setup_time - 4.0 * apb_period_ns && core_window_end[index] >= $realtime)
        surely_in = 1'b1;
      if (core_window_start[index] <= $realtime && core_window_end[index] >= apb_setup_time - 5.0 * apb_period_ns)
        surely_out = 1'b0;
    end
    if (surely_in && !value)
      fail("STATUS.CORE_RESET reads 0 while the core is in reset");
    if (surely_out && value)
      fail("STATUS.CORE_RESET reads 1 although the core has not been in reset for 5 apb_clk cycles");
    if (value)
      status_one_reads++;
  endfunction

  // a read shows IDLE as it stood three apb_clk edges before it completes, or
  // either value where IDLE changed within half a core_clk cycle of that edge
  int idle_one_reads = 0;
  int idle_zero_reads = 0;
  realtime status_sample_time = -1.0;
  logic status_judged = 1'b0;

  function automatic void check_idle(input logic value);
    realtime sample;
    logic wanted;
    logic known;
    logic near;
    sample = $realtime - 3.0 * apb_period_ns;
    wanted = 1'b0;
    known = 1'b0;
    near = 1'b0;
    for (int index = 0; index < idle_change_time.size(); index++) begin
      if (idle_change_time[index] <= sample) begin
        wanted = idle_change_value[index];
        known = 1'b1;
      end
      if (idle_change_time[index] > sample - 0.5 * core_period_ns - 0.02 && idle_change_time[index] < sample + 0.5 * core_period_ns + 0.02)
        near = 1'b1;
    end
    status_sample_time = sample;
    status_judged = known && !near;
    if (!status_judged)
      return;
    if (value != wanted)
      fail($sformatf("STATUS.IDLE reads %0d, but the core's IDLE was %0d at the apb_clk edge at %0.3f ns, three before the read completed",
                     value, wanted, sample));
    if (value)
      idle_one_reads++;
    else
      idle_zero_reads++;
  endfunction

  function automatic void check_irq_status(input logic [2:0] value);
    for (int count = 0; count < 3; count++) begin
      if (clear_watch[count] && !irq_after_clear && !value[count] && last_count[count] > count_at_clear[count])
        fail($sformatf("IRQ_STATUS bit %0d is clear, but %s moved no earlier than the clear of the bit, so setting must win", count, count_name(count)));
      if (must_set[count] && !value[count])
        fail($sformatf("IRQ_STATUS bit %0d is clear, but %s moved after the bit was last cleared", count, count_name(count)));
      if (quiet[count] && value[count])
        fail($sformatf("IRQ_STATUS bit %0d is set, but %s cannot have moved since the bit was last cleared", count, count_name(count)));
    end
    if (irq_high_pending && apb_setup_time > irq_high_time && (value & irq_enable_model) == 3'b0)
      fail("apb_irq was high, but IRQ_STATUS & IRQ_ENABLE then read 0 with no clear between");
    irq_high_pending = 1'b0;
    if ((value & irq_enable_model) != 3'b0)
      irq_must_high = 1'b1;
  endfunction

  function automatic void check_read(input logic [9:0] offset, input logic [31:0] data);
    case (offset)
      10'd0:
        if (data != ID_VALUE)
          fail($sformatf("ID reads %08h, expected %08h", data, ID_VALUE));
      10'd1:
        if (data != {31'b0, enable_model})
          fail($sformatf("CTRL reads %08h, expected %08h", data, {31'b0, enable_model}));
      10'd2: begin
        if (data[31:2] != 0)
          fail($sformatf("STATUS reads %08h, with unused bits set", data));
        check_status(data[0]);
        check_idle(data[1]);
      end
      10'd3: begin
        if (data[31:8] != 0)
          fail($sformatf("RETIRED reads %08h, with unused bits set", data));
        check_count(RETIRE, data[7:0]);
      end
      10'd4: begin
        if (data[31:16] != 0)
          fail($sformatf("ERRORS reads %08h, with unused bits set", data));
        check_count(FRAME, data[7:0]);
        check_count(SAT, data[15:8]);
      end
      10'd5: begin
        if (data[31:3] != 0)
          fail($sformatf("IRQ_STATUS reads %08h, with unused bits set", data));
        check_irq_status(data[2:0]);
      end
      10'd6:
        if (data != {29'b0, irq_enable_model})
          fail($sformatf("IRQ_ENABLE reads %08h, expected %08h", data, {29'b0, irq_enable_model}));
      10'd7:
        if (data != scratch_model)
          fail($sformatf("SCRATCH reads %08h, expected %08h", data, scratch_model));
      default:
        if (data != 0)
          fail($sformatf("unmapped address %03h reads %08h, expected 0", apb_paddr, data));
    endcase
  endfunction

  function automatic void apply_write(input logic [9:0] offset, input logic [31:0] data);
    case (offset)
      10'd1: begin
        if (enable_model && !data[0])
          enable_zero_since = $realtime;
        if (!enable_model && data[0])
          enable_one_since = $realtime;
        enable_model = data[0];
      end
      10'd5: begin
        for (int count = 0; count < 3; count++) begin
          clear_watch[count] = data[count] && irq_enable_model[count] && last_read_setup[count] > clear_time[count] + 0.5 * apb_period_ns;
          count_at_clear[count] = last_count[count];
          if (data[count]) begin
            clear_time[count] = $realtime;
            must_set[count] = 1'b0;
            quiet[count] = last_count[count] == ended_count[count] && !drop_possible;
          end
        end
        watch_time = $realtime;
        irq_after_clear = 1'b1;
        if (data[2:0] != 0) begin
          irq_must_high = 1'b0;
          irq_high_pending = 1'b0;
          irq_clear_time = $realtime;
        end
      end
      10'd6: begin
        for (int count = 0; count < 3; count++)
          clear_watch[count] = 1'b0;
        irq_enable_model = data[2:0];
        irq_must_high = 1'b0;
        irq_high_pending = 1'b0;
        irq_clear_time = $realtime;
      end
      10'd7:
        scratch_model = data;
      default: ;
    endcase
  endfunction

  function automatic void complete_access();
    logic [9:0] offset;
    logic mapped;
    offset = apb_paddr[11:2];
    mapped = offset < 10'd8;
    if (apb_pslverr != !mapped)
      fail($sformatf("%s of address %03h completes with apb_pslverr %0d", apb_pwrite ? "write" : "read", apb_paddr, apb_pslverr));
    if (apb_pwrite) begin
      if (mapped)
        apply_write(offset, apb_pwdata);
    end else begin
      check_read(offset, apb_prdata);
    end
  endfunction

  always @(posedge apb_clk) begin : apb_monitor
    logic low_wanted;
    if (!apb_rst_n) begin
      apb_high_run = 0;
      apb_low_run++;
    end else begin
      if (apb_low_run != 0)
        apb_last_low_run = apb_low_run;
      apb_low_run = 0;
      if (apb_high_run < 1000000000)
        apb_high_run++;
    end
    apb_in_reset = (!apb_rst_n && apb_low_run >= 3) || (apb_rst_n && apb_high_run <= apb_end_first && apb_last_low_run >= 2);
    if (apb_in_reset)
      apb_judged = 1'b1;

    // where the end is not fixed, a completing transfer shows that the reset is over
    apb_maybe_first = apb_rst_n && apb_last_low_run >= 2 && apb_end_last > apb_end_first
                      && apb_high_run > apb_end_first && apb_high_run <= apb_end_last + 1;
    if (apb_maybe_first && apb_pready)
      apb_end_seen = 1'b1;
    apb_maybe_first = apb_maybe_first && !apb_end_seen;
    apb_maybe_reset = apb_maybe_first && apb_high_run <= apb_end_last;

    if (apb_psel && !apb_penable) begin
      apb_setup_time = $realtime;
      apb_access_cycles = 0;
    end

    if (apb_judged && (apb_in_reset || apb_maybe_reset)) begin
      if (apb_pready)
        fail("apb_pready is high in a cycle that the APB reset covers");
      if (apb_irq && apb_in_reset)
        fail("apb_irq is high in a cycle that the APB reset covers");
      else if (apb_irq)
        fail("apb_irq is high within eight apb_clk cycles of an APB reset, before IRQ_ENABLE can have been written");
      scratch_model = 32'h0;
      irq_enable_model = 3'b0;
      if (!enable_model)
        enable_one_since = $realtime;
      enable_model = 1'b1;
      for (int count = 0; count < 3; count++) begin
        clear_time[count] = $realtime;
        must_set[count] = 1'b0;
        quiet[count] = last_count[count] == ended_count[count] && !drop_possible;
      end
      irq_must_high = 1'b0;
      irq_high_pending = 1'b0;
      irq_clear_time = $realtime;
      irq_low_stable = 0;
      apb_access_cycles = apb_maybe_reset && apb_psel && apb_penable ? 1 : 0;
      for (int count = 0; count < 3; count++)
        clear_watch[count] = 1'b0;
    end else if (apb_judged) begin
      if (irq_must_high && !apb_irq)
        fail("apb_irq is low although IRQ_STATUS & IRQ_ENABLE read nonzero and nothing cleared them");
      if (irq_low_stable >= 2 && apb_irq)
        fail("apb_irq is high although no enabled IRQ_STATUS bit can be set");

      if (apb_psel && apb_penable) begin
        apb_access_cycles++;
        if (apb_maybe_first && !apb_pready)
          apb_access_cycles = 1;
        else if (apb_pready != (apb_access_cycles == 2))
          fail($sformatf("apb_pready is %0d in access cycle %0d; the transfer takes exactly one wait state", apb_pready, apb_access_cycles));
        if (apb_pready)
          complete_access();
      end

      if ($realtime - watch_time > 0.5 * apb_period_ns && $realtime - watch_time < 1.5 * apb_period_ns)
        irq_after_clear = apb_irq;
      if (apb_irq && $realtime - irq_clear_time > 1.5 * apb_period_ns && !irq_high_pending) begin
        irq_high_pending = 1'b1;
        irq_high_time = $realtime;
      end
      low_wanted = (irq_enable_model & ~{quiet[SAT], quiet[FRAME], quiet[RETIRE]}) == 3'b0;
      irq_low_stable = low_wanted ? irq_low_stable + 1 : 0;
    end
  end

  // apb master, one process serving requests in order and driving its pins 1 ns after the clock edge
  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
  } request_t;

  request_t apb_requests[$];
  int apb_posted = 0;
  int apb_served = 0;
  logic [32:0] apb_results [0:63];
  realtime apb_free_time = -1.0;
  realtime apb_done_time = -1.0;

  initial begin : apb_master
    request_t request;
    int waited;
    forever begin
      wait (apb_posted != apb_served);
      request = apb_requests.pop_front();
      if ($realtime != apb_free_time) begin
        if ($realtime != apb_edge_time)
          @(posedge apb_clk);
        #1.0;
      end
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request.write;
      apb_paddr = request.address;
      apb_pwdata = request.write ? request.data : 32'(test_random());
      @(posedge apb_clk);
      #1.0;
      apb_penable = 1'b1;
      waited = 0;
      do begin
        @(posedge apb_clk);
        waited++;
      end while (!apb_pready && waited < 4000);
      if (!apb_pready)
        fail($sformatf("APB access to %03h did not complete in 4000 cycles", request.address));
      apb_results[apb_served % 64] = {apb_pslverr, apb_prdata};
      apb_done_time = $realtime;
      #1.0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = test_random() % 2 == 0;
      apb_paddr = 12'(test_random());
      apb_pwdata = 32'(test_random());
      apb_free_time = $realtime;
      apb_served++;
    end
  end

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int ticket;
    ticket = apb_posted;
    apb_requests.push_back({write, address, data});
    apb_posted++;
    wait (apb_served > ticket);
    {error, read_data} = apb_results[ticket % 64];
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 32'h0, data, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    apb_transfer(1'b1, address, data, ignored, error);
  endtask

  // timing helpers
  function automatic logic edge_near(input longint first, input longint period);
    longint now_ps;
    longint phase;
    now_ps = longint'($realtime * 1000.0);
    phase = (now_ps - first) % period;
    if (phase < 0)
      phase = phase + period;
    return phase < 20 || period - phase < 20;
  endfunction

  // a reset pin never moves within 20 ps of either clock's rising edge, so every edge sees it settled
  task automatic wait_clear_of_edges();
    while (edge_near(core_first_ps, core_period_ps) || edge_near(apb_first_ps, apb_period_ps))
      #0.007;
  endtask

  function automatic real minimum_reset_ns();
    return 8.0 * apb_period_ns + 0.001;
  endfunction

  task automatic hold_reset(input logic core, input logic apb, input real hold_ns);
    wait_clear_of_edges();
    if (core)
      core_rst_n = 1'b0;
    if (apb)
      apb_rst_n = 1'b0;
    #(hold_ns);
    wait_clear_of_edges();
    if (core)
      core_rst_n = 1'b1;
    if (apb)
      apb_rst_n = 1'b1;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) @(posedge apb_clk);
  endtask

  function automatic logic gram_busy();
    return gram_orders.size() != 0 || gram_queue.size() != 0 || gram_holding || track_open;
  endfunction


  // reads that fit both outcomes of a short overlap settle it once every count has reached one of them
  function automatic logic counts_reached();
    logic kept;
    logic cleared;
    if (clear_open) begin
      kept = 1'b1;
      cleared = 1'b1;
      for (int count = 0; count < 3; count++) begin
        if (open_raw[count] < 0)
          return 1'b0;
        kept = kept && open_raw[count] == (ended_count[count] & 255);
        cleared = cleared && open_raw[count] == ((ended_count[count] - open_ended[count]) & 255);
      end
      if (cleared) begin
        take_clear();
        for (int count = 0; count < 3; count++)
          last_count[count] = open_raw[count];
      end else if (kept) begin
        clear_open = 1'b0;
        for (int count = 0; count < 3; count++)
          last_count[count] = ended_count[count];
      end
      return kept || cleared;
    end
    for (int count = 0; count < 3; count++)
      if (last_count[count] != ended_count[count])
        return 1'b0;
    return 1'b1;
  endfunction

  // record pools
  int pool_all[$];
  int pool_good[$];
  int pool_quick[$];
  int pool_framing[$];
  int pool_saturating[$];

  function automatic int pick_any();
    if (pool_all.size() == 0) begin
      fail("no records are loaded");
      return 0;
    end
    return pool_all[below(pool_all.size())];
  endfunction

  function automatic int pick_quick();
    if (pool_quick.size() == 0) begin
      fail("no record with a count of 1 or 2 is loaded");
      return 0;
    end
    return pool_quick[below(pool_quick.size())];
  endfunction

  function automatic int find_record(input logic method, input int count);
    logic [11:0] user;
    for (int index = 0; index < pool_good.size(); index++) begin
      user = record_tuser(pool_good[index]);
      if (user[8] == method && count_of(user) == count)
        return pool_good[index];
    end
    fail($sformatf("no %s record with count %0d is loaded", method ? "GS" : "CG", count));
    return pool_good.size() != 0 ? pool_good[0] : 0;
  endfunction

  // services, run in one process so that each call site stays small
  localparam int SERVE_IDLE = 0;
  localparam int SERVE_SETTLE = 1;
  localparam int SERVE_REGISTERS = 2;
  localparam int SERVE_CLEAR = 3;
  localparam int SERVE_LOAD = 4;
  localparam int SERVE_SOLUTIONS = 5;

  int service_posted = 0;
  int service_served = 0;
  int service_op = 0;
  int service_arg = 0;
  string service_text = "";

  task automatic serve(input int op, input int arg, input string text);
    service_op = op;
    service_arg = arg;
    service_text = text;
    service_posted++;
    wait (service_served == service_posted);
  endtask

  task automatic wait_idle(input int limit, input string where);
    serve(SERVE_IDLE, limit, where);
  endtask

  task automatic settle_counts(input string where);
    serve(SERVE_SETTLE, 0, where);
  endtask

  task automatic read_all_registers();
    serve(SERVE_REGISTERS, 0, "");
  endtask

  task automatic clear_interrupts();
    serve(SERVE_CLEAR, 0, "");
  endtask

  task automatic load_pool(input string name);
    serve(SERVE_LOAD, 0, name);
  endtask

  int service_wanted = 0;

  task automatic wait_solutions(input int wanted, input int limit, input string where);
    service_wanted = wanted;
    serve(SERVE_SOLUTIONS, limit, where);
  endtask

  task automatic idle_body(input int limit, input string where);
    int waited;
    waited = 0;
    while (gram_busy() || expect_queue.size() != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not idle after %0d cycles (%0d frames and %0d beats queued, frame open %0d, %0d solutions due)",
                       where, limit, gram_orders.size(), gram_queue.size(), track_open, expect_queue.size()));
        return;
      end
    end
  endtask

  // the counts trail the solutions by about 32 core_clk cycles an event and three apb_clk cycles
  task automatic settle_body(input string where);
    logic [31:0] data;
    int pending;
    realtime deadline;
    pending = 0;
    for (int count = 0; count < 3; count++)
      if (ended_count[count] - last_count[count] > pending)
        pending = ended_count[count] - last_count[count];
    deadline = $realtime + (pending + 1) * 40.0 * core_period_ns + 12.0 * apb_period_ns;
    forever begin
      apb_read(RETIRED_ADDR, data);
      apb_read(ERRORS_ADDR, data);
      if (counts_reached())
        break;
      if ($realtime > deadline) begin
        if (clear_open) begin
          clear_open = 1'b0;
          for (int count = 0; count < 3; count++)
            if (open_raw[count] >= 0)
              last_count[count] = last_count[count] + ((open_raw[count] - last_count[count]) & 255);
        end
        if (!drop_possible) begin
          fail($sformatf("%s: RETIRED %0d, framing %0d, saturation %0d, expected %0d, %0d, %0d", where,
                         last_count[RETIRE], last_count[FRAME], last_count[SAT],
                         ended_count[RETIRE], ended_count[FRAME], ended_count[SAT]));
          break;
        end
        for (int count = 0; count < 3; count++) begin
          if (last_count[count] < delivered_count[count])
            fail($sformatf("%s: %s is %0d, but %0d solutions that count have left", where, count_name(count),
                           last_count[count] & 255, delivered_count[count] & 255));
          ended_count[count] = last_count[count];
          delivered_count[count] = last_count[count];
        end
        drop_possible = 1'b0;
        break;
      end
    end
  endtask

  task automatic load_body(input string name);
    int first;
    int count;
    logic [11:0] user;
    logic [9:0] sol_user;
    load_cases(name, first, count);
    for (int record = first; record < first + count; record++) begin
      user = record_tuser(record);
      sol_user = record_sol_user(record);
      pool_all.push_back(record);
      if (sol_user[9]) begin
        pool_framing.push_back(record);
      end else begin
        pool_good.push_back(record);
        if (count_of(user) <= 2)
          pool_quick.push_back(record);
        if (sol_user[8])
          pool_saturating.push_back(record);
      end
    end
  endtask

  initial begin : services
    logic [31:0] data;
    int waited;
    forever begin
      wait (service_posted != service_served);
      case (service_op)
        SERVE_IDLE:
          idle_body(service_arg, service_text);
        SERVE_SETTLE:
          settle_body(service_text);
        SERVE_REGISTERS:
          for (int offset = 0; offset < 8; offset++)
            apb_read(12'(offset * 4), data);
        SERVE_CLEAR: begin
          apb_write(IRQ_STATUS_ADDR, 32'h7);
          apb_read(IRQ_STATUS_ADDR, data);
        end
        SERVE_LOAD:
          load_body(service_text);
        SERVE_SOLUTIONS: begin
          waited = 0;
          while (solutions_done < service_wanted) begin
            @(posedge core_clk);
            waited++;
            if (waited > service_arg) begin
              fail($sformatf("%s: %0d solutions, expected %0d", service_text, solutions_done, service_wanted));
              break;
            end
          end
        end
        default: ;
      endcase
      service_served++;
    end
  end

  // background Gram traffic
  logic traffic_on = 1'b0;
  logic traffic_running = 1'b0;
  int traffic_framing_percent = 15;

  initial begin : traffic
    forever begin
      wait (traffic_on);
      traffic_running = 1'b1;
      while (traffic_on) begin
        if (gram_orders.size() < 2) begin
          if (below(100) < traffic_framing_percent)
            queue_made_frame(1 + below(4), 1'b0, -1);
          else
            queue_record(pick_quick());
        end
        core_cycles(1 + below(20));
      end
      traffic_running = 1'b0;
    end
  end

  task automatic stop_traffic();
    traffic_on = 1'b0;
    wait (!traffic_running);
  endtask

  // background register traffic that leaves CTRL and IRQ_ENABLE as they are
  logic chatter_on = 1'b0;
  logic chatter_running = 1'b0;

  initial begin : chatter
    logic [31:0] data;
    forever begin
      wait (chatter_on);
      chatter_running = 1'b1;
      while (chatter_on) begin
        case (below(8))
          0: apb_write(SCRATCH_ADDR, test_random());
          1: apb_read(SCRATCH_ADDR, data);
          2: apb_read(STATUS_ADDR, data);
          3: apb_read(RETIRED_ADDR, data);
          4: apb_read(ERRORS_ADDR, data);
          5: apb_read(IRQ_STATUS_ADDR, data);
          6: apb_read(ID_ADDR, data);
          default: apb_read(12'(32 + 4 * below(1000)), data);
        endcase
        if (below(3) == 0)
          apb_cycles(1 + below(3));
      end
      chatter_running = 1'b0;
    end
  end

  task automatic stop_chatter();
    chatter_on = 1'b0;
    wait (!chatter_running);
  endtask

  // back-to-back status reads
  logic reader_on = 1'b0;
  logic reader_running = 1'b0;

  initial begin : reader
    logic [31:0] data;
    forever begin
      wait (reader_on);
      reader_running = 1'b1;
      while (reader_on) begin
        apb_read(STATUS_ADDR, data);
        apb_read(RETIRED_ADDR, data);
        apb_read(IRQ_STATUS_ADDR, data);
        apb_read(ERRORS_ADDR, data);
      end
      reader_running = 1'b0;
    end
  end

  task automatic stop_reader();
    reader_on = 1'b0;
    wait (!reader_running);
  endtask

  // back-to-back STATUS reads
  logic poll_on = 1'b0;
  logic poll_running = 1'b0;

  initial begin : poller
    logic [31:0] data;
    forever begin
      wait (poll_on);
      poll_running = 1'b1;
      while (poll_on)
        apb_read(STATUS_ADDR, data);
      poll_running = 1'b0;
    end
  end

  task automatic stop_poll();
    poll_on = 1'b0;
    wait (!poll_running);
  endtask

  // one access left to run into a reset
  logic held_on = 1'b0;
  logic held_write = 1'b0;
  logic [11:0] held_address = 12'h0;
  logic [31:0] held_data = 32'h0;
  logic [31:0] held_result = 32'h0;
  realtime held_done_time = -1.0;

  initial begin : held
    logic [31:0] data;
    logic error;
    forever begin
      wait (held_on);
      apb_transfer(held_write, held_address, held_data, data, error);
      held_result = data;
      held_done_time = apb_done_time;
      held_on = 1'b0;
    end
  end

  // the counts are 8 bits wide, so they are read before 256 events can pile up
  initial begin : count_watch
    logic [31:0] data;
    forever begin
      @(posedge apb_clk);
      if (delivered_count[RETIRE] - last_count[RETIRE] >= 64) begin
        apb_read(RETIRED_ADDR, data);
        apb_read(ERRORS_ADDR, data);
      end
    end
  end

  // power-on reset of both domains
  task automatic bring_up();
    #(10.0 * apb_period_ns + apb_first_ps / 1000.0);
    wait_clear_of_edges();
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    apb_cycles(2);
    read_all_registers();
  endtask

  task automatic test_workload();
    int first;
    int count;
    int problems;
    int mark;
    int skip;
    real figure;
    logic [11:0] user;
    load_cases("workload", first, count);
    problems = count < 16 ? 16 : count;
    watchdog_ns = $realtime + problems * 1000.0 * core_period_ns + 20000.0;
    for (int record = first; record < first + count; record++) begin
      user = record_tuser(record);
      if (user[8] || count_of(user) != 4 || record_beats(record) != FRAME_BEATS)
        fail($sformatf("workload record %0d is not a four-iteration CG problem", record - first));
    end
    sink_mode = SINK_ALWAYS;
    gram_gap_percent = 0;
    mark = delivered_log.size();
    for (int problem = 0; problem < problems; problem++)
      queue_record(first + problem % count);
    wait_idle(problems * 800 + 2000, "workload");
    skip = 3;
    if (delivered_log.size() - mark != problems) begin
      fail($sformatf("workload: %0d solutions, expected %0d", delivered_log.size() - mark, problems));
    end else begin
      figure = real'(delivered_log[mark + problems - 1].done_cycle - delivered_log[mark + skip].done_cycle) / (problems - 1 - skip);
      $display("FIGURE cycles_per_problem %0.1f", figure);
      if (figure > 600.0)
        fail($sformatf("workload: %0.1f cycles between retirements, over 600", figure));
    end
    settle_counts("workload");
  endtask

  task automatic test_counts();
    int isolated;
    int limit;
    load_pool("counts");
    load_pool("edge");
    load_pool("cg_random");
    load_pool("gs_random");
    watchdog_ns = $realtime + 400000.0;

    // one problem at a time, so the latency bound applies
    isolated = 0;
    sink_mode = SINK_ALWAYS;
    gram_gap_percent = 0;
    for (int index = 0; index < pool_good.size(); index++) begin
      if (index >= 36 + 6)
        break;
      limit = latency_limit(record_tuser(pool_good[index]), 1'b0);
      queue_record(pool_good[index]);
      wait_idle(limit + 200, "counts, one at a time");
      isolated++;
    end
    if (latency_checks < isolated)
      fail($sformatf("counts: only %0d of %0d problems had their latency checked", latency_checks, isolated));
    $display("counts: %0d problems one at a time, worst latency %0d cycles", isolated, latency_worst);

    // back to back with gaps
    gram_gap_percent = 25;
    for (int index = 0; index < pool_good.size(); index++)
      queue_record(pool_good[index]);
    wait_idle(pool_good.size() * 4000, "counts, back to back");
    settle_counts("counts");
  endtask

  // apb_irq, with only this count's bit enabled, rises at most four apb_clk cycles after the count shows the event
  realtime irq_rise_time = -1.0;
  realtime lone_worst_ns [0:2] = '{0.0, 0.0, 0.0};

  always @(posedge apb_irq)
    irq_rise_time = $realtime;

  task automatic lone_event(input int count);
    realtime valid_time;
    realtime bound_ns;
    realtime shown_ns;
    settle_counts("lone event");
    apb_write(IRQ_ENABLE_ADDR, 32'(1 << count));
    clear_interrupts();
    core_cycles(below(12));
    irq_rise_time = -1.0;
    case (count)
      RETIRE: queue_record(pick_quick());
      FRAME: queue_made_frame(1 + below(3), 1'b0, -1);
      default: queue_record(pool_saturating[below(pool_saturating.size())]);
    endcase

    // the event is counted when its solution enters the output buffer, so no later than sol_tvalid rises
    @(posedge sol_tvalid);
    valid_time = $realtime;
    bound_ns = 5.0 * apb_period_ns;
    #(bound_ns + apb_period_ns);
    shown_ns = irq_rise_time - valid_time;
    if (irq_rise_time < valid_time || shown_ns > bound_ns)
      fail($sformatf("%s: a lone event raised apb_irq %0.1f ns after sol_tvalid, later than the four apb_clk cycles in which the count must show it and the one that apb_irq trails",
                     count_name(count), shown_ns));
    else if (shown_ns > lone_worst_ns[count])
      lone_worst_ns[count] = shown_ns;
    wait_idle(2000, "lone event");
    apb_write(IRQ_ENABLE_ADDR, 32'h0);
    clear_interrupts();
  endtask

  task automatic test_frames();
    int good;
    int lengths [0:17] = '{1, 2, 3, 4, 5, 63, 64, 65, 66, 67, 69, 70, 71, 72, 135, 136, 137, 200};
    load_pool("frames");
    load_pool("counts");
    watchdog_ns = $realtime + 300000.0;
    good = find_record(1'b0, 1);
    sink_mode = SINK_ALWAYS;

    // the model's frames
    gram_gap_percent = 0;
    for (int index = 0; index < pool_all.size(); index++) begin
      queue_record(pool_all[index]);
      wait_idle(4000 + 2 * record_beats(pool_all[index]), "frames, model records");
    end

    // short and long frames of the bench's own, each followed by a good one
    for (int index = 0; index < 18; index++) begin
      gram_gap_percent = index % 3 == 0 ? 30 : 0;
      queue_made_frame(lengths[index], index % 4 == 1, -1);
      wait_idle(400 + lengths[index] * 2, "frames, malformed");
      queue_record(good);
      wait_idle(1200, "frames, recovery");
    end

    // zero data and split frames back to back
    gram_gap_percent = 0;
    queue_made_frame(1, 1'b1, -1);
    queue_made_frame(67, 1'b1, -1);
    queue_made_frame(69, 1'b1, -1);
    queue_made_frame(68, 1'b0, 30);
    queue_made_frame(68, 1'b0, 0);
    queue_record(good);
    for (int index = 0; index < 12; index++)
      queue_made_frame(1, 1'b0, -1);
    queue_record(good);
    wait_idle(12000, "frames, back to back");

    // a lone event of each count, with the count idle for well over 32 core_clk cycles before it
    load_pool("edge");
    if (pool_saturating.size() == 0)
      fail("frames: no record sets the saturation bit");
    for (int round = 0; round < 24; round++)
      if (round % 3 != SAT || pool_saturating.size() != 0)
        lone_event(round % 3);
    $display("frames: lone events raised apb_irq at most %0.1f, %0.1f and %0.1f ns after sol_tvalid (retired, framing, saturation)",
             lone_worst_ns[RETIRE], lone_worst_ns[FRAME], lone_worst_ns[SAT]);
    settle_counts("frames");
  endtask

  task automatic test_starvation();
    int picks [0:4];
    int mark;
    load_pool("workload");
    load_pool("counts");
    load_pool("frames");
    watchdog_ns = $realtime + 300000.0;
    picks[0] = pool_good[0];
    picks[1] = find_record(1'b0, 8);
    picks[2] = find_record(1'b1, 8);
    picks[3] = find_record(1'b1, 1);
    picks[4] = pool_framing[0];
    sink_mode = SINK_ALWAYS;
    gram_gap_percent = 0;
    for (int index = 0; index < 5; index++) begin
      mark = latency_checks;
      queue_record(picks[index]);
      while (gram_busy())
        @(posedge core_clk);
      core_cycles(5000);
      if (expect_queue.size() != 0)
        fail($sformatf("starvation: the solution of record %0d did not leave in 5000 idle cycles", picks[index]));
      else if (latency_checks != mark + 1)
        fail("starvation: the latency of a lone problem was not checked");
    end

    // the last of a burst drains too
    mark = solutions_done;
    for (int index = 0; index < 3; index++)
      queue_record(pool_good[index]);
    while (gram_busy())
      @(posedge core_clk);
    core_cycles(5000);
    if (solutions_done != mark + 3)
      fail("starvation: a burst of three problems did not drain in 5000 idle cycles");
    settle_counts("starvation");
  endtask

  // back-pressure timed against the retirement of the second of three problems
  task automatic stall_case(input int record, input int offset, input int release_kind, input int third_delay, input int valid_at);
    sink_mode = SINK_MANUAL;
    sink_manual = 1'b0;
    core_cycles(2);
    queue_record(record);
    queue_record(record);
    if (third_delay == 0)
      queue_record(record);
    fork
      begin
        if (third_delay != 0) begin
          core_cycles(third_delay);
          queue_record(record);
        end
      end
      begin
        core_cycles(valid_at + offset > 0 ? valid_at + offset : 0);
        case (release_kind)
          0:
            sink_manual = 1'b1;
          1: begin
            sink_manual = 1'b1;
            core_cycles(1);
            sink_manual = 1'b0;
            core_cycles(7);
            sink_manual = 1'b1;
          end
          default: begin
            sink_mode = SINK_RANDOM;
            sink_percent = 40;
          end
        endcase
      end
    join
    wait_idle(8000, "backpressure, stall case");
    sink_mode = SINK_ALWAYS;
  endtask

  task automatic test_backpressure();
    int seed_value;
    int valid_at;
    int mark;
    longint start;
    int stall_records [0:1];
    load_pool("counts");
    load_pool("cg_random");
    load_pool("gs_random");
    load_pool("frames");
    load_pool("edge");
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    watchdog_ns = $realtime + 900000.0;

    // random ready
    gram_gap_percent = 20;
    sink_mode = SINK_RANDOM;
    sink_percent = 50;
    for (int index = 0; index < 10; index++)
      queue_record(pick_any());
    wait_idle(60000, "backpressure, random ready");

    // long lows
    sink_mode = SINK_BURSTS;
    sink_low_max = 3000;
    sink_high_max = 60;
    gram_gap_percent = 0;
    for (int index = 0; index < 8; index++)
      queue_record(pick_quick());
    wait_idle(80000, "backpressure, long lows");

    // a receiver that waits for sol_tvalid
    sink_mode = SINK_WAIT_VALID;
    sink_wait_max = 12;
    gram_gap_percent = 10;
    for (int index = 0; index < 8; index++)
      queue_record(pick_any());
    for (int index = 0; index < 4; index++)
      queue_made_frame(1 + below(3), 1'b0, -1);
    wait_idle(60000, "backpressure, waiting receiver");

    // ready rarely high
    sink_mode = SINK_RANDOM;
    sink_percent = 6;
    for (int index = 0; index < 4; index++)
      queue_record(pick_quick());
    wait_idle(40000, "backpressure, sparse ready");

    // the slot fills while the output is blocked
    sink_mode = SINK_MANUAL;
    sink_manual = 1'b0;
    mark = solutions_done;
    for (int index = 0; index < 7; index++)
      queue_record(pick_quick());
    core_cycles(4000);
    if (solutions_done != mark)
      fail("backpressure: a solution left while sol_tready was low");
    if (gram_orders.size() == 0 && gram_queue.size() == 0 && !gram_holding)
      fail("backpressure: seven frames were taken while no solution could leave");
    sink_manual = 1'b1;
    wait_idle(20000, "backpressure, full slot");

    // stall released at every cycle offset
    stall_records[0] = find_record(seed_value % 2 == 1 ? 1'b0 : 1'b1, 1);
    stall_records[1] = find_record(seed_value % 2 == 1 ? 1'b1 : 1'b0, 1);
    for (int kind = 0; kind < 2; kind++) begin
      sink_mode = SINK_ALWAYS;
      mark = delivered_log.size();
      start = core_cycle;
      for (int index = 0; index < 3; index++)
        queue_record(stall_records[kind]);
      wait_idle(8000, "backpressure, calibration");
      valid_at = int'(delivered_log[mark + 1].first_valid - 64'(start));
      for (int offset = -6; offset < (kind == 0 ? 40 : 20); offset++)
        stall_case(stall_records[kind], offset, (offset + 6) % 3, 0, valid_at);
      for (int delay = 40; delay < valid_at + 60; delay += 23)
        stall_case(stall_records[kind], below(30), below(3), delay, valid_at);
    end
    settle_counts("backpressure");
  endtask

  logic racing = 1'b0;

  task automatic test_apb();
    logic [31:0] data;
    logic error;
    logic [11:0] unmapped [0:13] = '{12'h020, 12'h024, 12'h03C, 12'h040, 12'h07C, 12'h100, 12'h11C,
                                     12'h204, 12'h404, 12'h418, 12'h800, 12'h81C, 12'hFF8, 12'hFFC};
    int good;
    int saturating;
    int frames_before;
    load_pool("counts");
    load_pool("edge");
    watchdog_ns = $realtime + 400000.0;
    good = find_record(1'b0, 1);
    if (pool_saturating.size() == 0) begin
      fail("apb: no record sets the saturation bit");
      return;
    end
    saturating = pool_saturating[0];
    sink_mode = SINK_ALWAYS;

    // scratch patterns and byte lanes
    apb_write(SCRATCH_ADDR, 32'hFFFFFFFF);
    apb_read(SCRATCH_ADDR, data);
    apb_write(SCRATCH_ADDR, 32'h0);
    apb_read(SCRATCH_ADDR, data);
    apb_write(SCRATCH_ADDR, 32'hA5A5A5A5);
    apb_read(SCRATCH_ADDR, data);
    apb_write(SCRATCH_ADDR, 32'h5A5A5A5A);
    apb_read(SCRATCH_ADDR, data);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      apb_write(SCRATCH_ADDR, 32'h1 << bit_index);
      apb_read(SCRATCH_ADDR, data);
    end
    apb_write(12'h01F, 32'h12345678);
    apb_read(12'h01C, data);
    apb_read(12'h01D, data);
    apb_read(12'h01E, data);
    apb_write(12'h005, 32'h0);
    apb_read(CTRL_ADDR, data);
    apb_write(12'h007, 32'h1);
    apb_read(12'h006, data);

    // read-only registers ignore writes
    apb_write(ID_ADDR, 32'hFFFFFFFF);
    apb_write(STATUS_ADDR, 32'hFFFFFFFF);
    apb_write(RETIRED_ADDR, 32'hFFFFFFFF);
    apb_write(ERRORS_ADDR, 32'hFFFFFFFF);
    read_all_registers();

    // field widths
    apb_write(CTRL_ADDR, 32'hFFFFFFFE);
    apb_read(CTRL_ADDR, data);
    apb_write(CTRL_ADDR, 32'hFFFFFFFF);
    apb_read(CTRL_ADDR, data);
    apb_write(IRQ_ENABLE_ADDR, 32'hFFFFFFFF);
    apb_read(IRQ_ENABLE_ADDR, data);
    apb_write(IRQ_ENABLE_ADDR, 32'h0);
    apb_read(IRQ_ENABLE_ADDR, data);
    apb_write(IRQ_STATUS_ADDR, 32'hFFFFFFFF);
    apb_read(IRQ_STATUS_ADDR, data);

    // unmapped addresses
    apb_write(SCRATCH_ADDR, 32'hC0FFEE11);
    apb_write(IRQ_ENABLE_ADDR, 32'h5);
    for (int index = 0; index < 14; index++) begin
      apb_transfer(1'b1, unmapped[index], 32'hFFFFFFFF, data, error);
      apb_transfer(1'b0, unmapped[index], 32'h0, data, error);
    end
    for (int index = 0; index < 8; index++) begin
      apb_transfer(1'b1, 12'(32 + 4 * below(1000)), test_random(), data, error);
      apb_transfer(1'b0, 12'(32 + 4 * below(1000)), 32'h0, data, error);
    end
    read_all_registers();
    apb_write(IRQ_ENABLE_ADDR, 32'h0);

    // back to back and with gaps
    for (int index = 0; index < 24; index++) begin
      if (below(2) == 0)
        apb_write(SCRATCH_ADDR, test_random());
      else
        apb_read(12'(4 * below(8)), data);
      apb_cycles(below(3));
    end

    // ENABLE clear holds off a new frame
    apb_write(CTRL_ADDR, 32'h0);
    core_cycles(20);
    frames_before = frames_started;
    queue_record(good);
    core_cycles(1500);
    if (frames_started != frames_before)
      fail("apb: a frame was taken with CTRL.ENABLE clear");
    apb_write(CTRL_ADDR, 32'h1);
    wait_idle(2000, "apb, ENABLE set again");

    // ENABLE cleared in mid-frame lets that frame finish
    gram_gap_percent = 70;
    queue_record(good);
    queue_record(good);
    while (!track_open)
      @(posedge core_clk);
    apb_write(CTRL_ADDR, 32'h0);
    frames_before = frames_ended;
    core_cycles(1500);
    if (frames_ended != frames_before + 1)
      fail($sformatf("apb: %0d frames ended after ENABLE was cleared in mid-frame, expected 1", frames_ended - frames_before));
    apb_write(CTRL_ADDR, 32'h1);
    wait_idle(4000, "apb, frame after ENABLE");
    gram_gap_percent = 0;

    // interrupts
    settle_counts("apb, before interrupts");
    clear_interrupts();
    apb_write(IRQ_ENABLE_ADDR, 32'h7);
    apb_read(RETIRED_ADDR, data);
    apb_read(ERRORS_ADDR, data);
    apb_cycles(3);
    if (apb_irq)
      fail("apb: apb_irq is high with IRQ_STATUS clear");
    queue_record(good);
    queue_made_frame(1, 1'b0, -1);
    queue_record(saturating);
    wait_idle(6000, "apb, interrupt sources");
    settle_counts("apb, interrupt sources");
    apb_read(IRQ_STATUS_ADDR, data);
    if (data[2:0] != 3'h7)
      fail($sformatf("apb: IRQ_STATUS reads %0h after a retirement, a framing error and a saturation, expected 7", data[2:0]));
    apb_cycles(2);
    if (!apb_irq)
      fail("apb: apb_irq is low with every IRQ_STATUS bit set and enabled");
    apb_write(IRQ_STATUS_ADDR, 32'h0);
    apb_read(IRQ_STATUS_ADDR, data);
    if (data[2:0] != 3'h7)
      fail("apb: a write of 0 to IRQ_STATUS changed it");
    apb_write(IRQ_STATUS_ADDR, 32'h2);
    apb_read(IRQ_STATUS_ADDR, data);
    if (data[2:0] != 3'h5)
      fail($sformatf("apb: IRQ_STATUS reads %0h after clearing bit 1, expected 5", data[2:0]));
    apb_write(IRQ_ENABLE_ADDR, 32'h2);
    apb_cycles(3);
    if (apb_irq)
      fail("apb: apb_irq is high with only a clear bit enabled");
    apb_write(IRQ_ENABLE_ADDR, 32'h4);
    apb_cycles(3);
    if (!apb_irq)
      fail("apb: apb_irq is low with IRQ_STATUS bit 2 set and enabled");
    apb_write(IRQ_STATUS_ADDR, 32'h4);
    apb_cycles(3);
    if (apb_irq)
      fail("apb: apb_irq is high after its only enabled bit was cleared");
    apb_write(IRQ_ENABLE_ADDR, 32'h7);
    apb_cycles(3);
    if (!apb_irq)
      fail("apb: apb_irq is low with IRQ_STATUS bit 0 set and enabled");
    apb_write(IRQ_STATUS_ADDR, 32'h1);
    apb_read(IRQ_STATUS_ADDR, data);
    apb_cycles(3);
    if (apb_irq)
      fail("apb: apb_irq is high after IRQ_STATUS was cleared");

    // clears meet lone count steps at every phase, and setting must win
    racing = 1'b1;
    fork
      begin
        for (int index = 0; index < 64; index++) begin
          queue_made_frame(1, 1'b0, -1);
          core_cycles(240 + below(80));
        end
        while (gram_busy() || expect_queue.size() != 0)
          core_cycles(1);
        racing = 1'b0;
      end
      begin
        while (racing) begin
          apb_write(IRQ_STATUS_ADDR, 32'h3);
          apb_read(RETIRED_ADDR, data);
          apb_read(IRQ_STATUS_ADDR, data);
          apb_cycles(below(2));
        end
      end
    join
    settle_counts("apb, racing clears");
    apb_read(IRQ_STATUS_ADDR, data);

    // counts wrap at 256, read all along so that no read is ambiguous
    gram_gap_percent = 0;
    for (int index = 0; index < 260; index++)
      queue_made_frame(1, 1'b0, -1);
    reader_on = 1'b1;
    wait_idle(30000, "apb, 260 frames");
    stop_reader();
    settle_counts("apb, 260 frames");
    clear_interrupts();
    read_all_registers();
  endtask

  // core reset alone, against Gram beats, solution beats and APB accesses
  task automatic core_reset_alone(input int fall_after, input logic keep_sending, input int quick);
    real hold;
    hold = minimum_reset_ns() + below(4) * apb_period_ns + below(1000) / 1000.0;
    core_cycles(fall_after);
    #(below(int'(core_period_ps) - 60) / 1000.0 + 0.030);
    wait_clear_of_edges();
    core_rst_n = 1'b0;
    if (!keep_sending) begin
      gram_flush = 1'b1;
      core_cycles(2);
      queue_record(quick);
    end
    #(hold);
    wait_clear_of_edges();
    core_rst_n = 1'b1;
  endtask

  task automatic apb_reset_alone(input real after_edge_ns, input real extra_ns);
    #(after_edge_ns);
    hold_reset(1'b0, 1'b1, minimum_reset_ns() + extra_ns);
  endtask

  task automatic test_reset_alone();
    logic [31:0] data;
    int quick;
    int frames_before;
    load_pool("counts");
    load_pool("cg_random");
    load_pool("frames");
    watchdog_ns = $realtime + 900000.0;
    quick = find_record(1'b0, 1);
    sink_mode = SINK_ALWAYS;
    apb_write(IRQ_ENABLE_ADDR, 32'h7);
    apb_write(SCRATCH_ADDR, 32'h600DF00D);

    // core reset in every cycle of a Gram frame, register traffic running
    chatter_on = 1'b1;
    for (int step = 0; step < 34; step++) begin
      gram_gap_percent = step % 3 == 0 ? 30 : 0;
      sink_mode = step % 4 == 3 ? SINK_RANDOM : SINK_ALWAYS;
      queue_record(pick_quick());
      while (!gram_tvalid)
        @(posedge core_clk);
      core_reset_alone(step < 24 ? step : 36 + step, step % 2 == 0, quick);
      queue_record(quick);
      sink_mode = SINK_ALWAYS;
      wait_idle(6000, "reset_alone, core reset against Gram beats");
    end

    // core reset in every phase of a solution beat
    for (int step = 0; step < 20; step++) begin
      sink_mode = SINK_MANUAL;
      sink_manual = 1'b0;
      if (step % 2 == 0)
        queue_made_frame(1, 1'b0, -1);
      else
        queue_record(quick);
      while (!sol_tvalid)
        @(posedge core_clk);
      sink_manual = step % 4 < 2;
      fork
        begin
          core_reset_alone(step / 4, 1'b1, quick);
        end
        begin
          core_cycles(1 + step % 3);
          sink_manual = 1'b1;
        end
      join
      queue_record(quick);
      wait_idle(3000, "reset_alone, core reset against solution beats");
    end
    sink_mode = SINK_ALWAYS;

    // core reset at fine steps of an APB access
    for (int step = 0; step < 12; step++) begin
      queue_record(pick_quick());
      apb_cycles(1);
      #(step * apb_period_ns / 12.0 + 0.011);
      hold_reset(1'b1, 1'b0, minimum_reset_ns() + below(3) * apb_period_ns);
      queue_record(quick);
      wait_idle(6000, "reset_alone, core reset against APB accesses");
    end
    stop_chatter();
    apb_read(SCRATCH_ADDR, data);
    settle_counts("reset_alone, core resets");
    if (status_one_reads == 0)
      fail("reset_alone: STATUS.CORE_RESET never read 1 during the core resets");

    // APB reset in every phase of an access, the slot solving all the while
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    traffic_framing_percent = 10;
    traffic_on = 1'b1;
    for (int step = 0; step < 30; step++) begin
      apb_write(SCRATCH_ADDR, test_random());
      apb_write(IRQ_ENABLE_ADDR, 32'h7);
      apb_write(CTRL_ADDR, step % 5 == 0 ? 32'h0 : 32'h1);
      held_write = step % 2;
      held_address = step % 4 < 2 ? SCRATCH_ADDR : RETIRED_ADDR;
      held_data = test_random();
      apb_cycles(1 + below(2));
      held_on = 1'b1;
      apb_reset_alone(step * apb_period_ns / 6.0 + 0.013, (step % 3) * apb_period_ns / 2.0);
      apb_cycles(2);
      if (held_on)
        wait (!held_on);
      else
        apb_read(CTRL_ADDR, data);
      read_all_registers();
      frames_before = frames_started;
      core_cycles(3000);
      if (frames_started == frames_before)
        fail("reset_alone: no frame was taken in 3000 cycles after an APB reset");
    end
    stop_traffic();
    sink_mode = SINK_ALWAYS;
    wait_idle(20000, "reset_alone, APB resets");
    settle_counts("reset_alone, APB resets");
  endtask

  task automatic reset_kind(input int kind, input real apb_delay_ns);
    real hold;
    hold = minimum_reset_ns();
    if (kind == 0) begin
      hold_reset(1'b1, 1'b0, hold);
    end else if (kind == 1) begin
      hold_reset(1'b0, 1'b1, hold);
    end else if (apb_delay_ns == 0.0) begin
      hold_reset(1'b1, 1'b1, hold);
    end else begin
      fork
        hold_reset(1'b1, 1'b0, hold);
        begin
          #(apb_delay_ns);
          hold_reset(1'b0, 1'b1, hold);
        end
      join
    end
  endtask

  task automatic test_reset_length();
    logic [31:0] data;
    int kind;
    int mark;
    load_pool("counts");
    load_pool("cg_random");
    load_pool("frames");
    watchdog_ns = $realtime + 900000.0;
    traffic_framing_percent = 20;

    // from a random state
    for (int round = 0; round < 12; round++) begin
      kind = round % 3;
      sink_mode = below(2) == 0 ? SINK_RANDOM : SINK_WAIT_VALID;
      sink_percent = 30 + below(60);
      gram_gap_percent = below(40);
      traffic_on = 1'b1;
      for (int access = below(24) + 4; access > 0; access--) begin
        case (below(6))
          0: apb_write(SCRATCH_ADDR, test_random());
          1: apb_write(IRQ_ENABLE_ADDR, test_random());
          2: apb_write(IRQ_STATUS_ADDR, test_random());
          3: apb_write(CTRL_ADDR, below(5) != 0);
          default: apb_read(12'(4 * below(8)), data);
        endcase
        core_cycles(below(200));
      end
      apb_write(CTRL_ADDR, 32'h1);
      core_cycles(below(600));
      #(below(10000) / 1000.0);
      if (kind != 1 && below(2) == 0)
        gram_flush = 1'b1;
      reset_kind(kind, round % 2 == 0 ? 0.0 : (below(3000) + 1) / 1000.0);
      if (kind == 0) begin
        core_cycles(2);
      end else begin
        apb_cycles(2);
        apb_read(CTRL_ADDR, data);
      end
      read_all_registers();
      stop_traffic();
      sink_mode = SINK_ALWAYS;
      wait_idle(30000, "reset_length, random state");
      settle_counts("reset_length, random state");
    end

    // each cycle of a count step crossing to the APB side
    sink_mode = SINK_ALWAYS;
    gram_gap_percent = 0;
    apb_write(IRQ_ENABLE_ADDR, 32'h7);
    for (kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 78; step += 3) begin
        settle_counts("reset_length, crossing");
        clear_interrupts();
        apb_write(IRQ_ENABLE_ADDR, 32'h7);
        apb_read(RETIRED_ADDR, data);
        apb_read(ERRORS_ADDR, data);
        mark = solutions_done;
        queue_made_frame(1, 1'b0, -1);
        wait_solutions(mark + 1, 400, "reset_length, crossing");
        core_cycles(step);
        #(below(int'(core_period_ps)) / 1000.0);
        reset_kind(kind, 0.0);
        apb_cycles(2);
        apb_read(RETIRED_ADDR, data);
        if (kind == 2 && data[7:0] != 0)
          fail($sformatf("reset_length: RETIRED reads %0d in the first cycle after a reset of both domains", data[7:0]));
        apb_read(IRQ_STATUS_ADDR, data);
        settle_counts("reset_length, crossing");
        apb_read(IRQ_STATUS_ADDR, data);
        apb_write(IRQ_ENABLE_ADDR, 32'h7);
      end
    end
    if (both_resets == 0)
      fail("reset_length: no reset of both domains was seen");
  endtask

  task automatic test_reset_counts();
    logic [31:0] data;
    int events [0:1] = '{5, 7};
    int phases;
    int seen_before;
    watchdog_ns = $realtime + 600000.0;
    sink_mode = SINK_ALWAYS;
    phases = 16;
    for (int round = 0; round < 2; round++) begin
      for (int phase = 0; phase < phases; phase++) begin
        hold_reset(1'b1, 1'b1, minimum_reset_ns() + apb_period_ns);
        apb_cycles(2);
        for (int index = 0; index < events[round]; index++)
          queue_made_frame(1, 1'b0, -1);
        wait_idle(4000, "reset_counts, events");
        settle_counts("reset_counts, events");
        if (last_count[RETIRE] != events[round])
          fail($sformatf("reset_counts: RETIRED is %0d after %0d retirements", last_count[RETIRE], events[round]));
        clear_interrupts();
        apb_write(IRQ_ENABLE_ADDR, 32'h7);
        seen_before = status_one_reads;
        reader_on = 1'b1;
        apb_cycles(4);
        @(posedge apb_clk);
        #(phase * apb_period_ns / phases + 0.005);
        hold_reset(1'b1, 1'b0, minimum_reset_ns() + phase * apb_period_ns / phases);
        apb_cycles(30);
        stop_reader();
        if (status_one_reads == seen_before)
          fail("reset_counts: STATUS.CORE_RESET never read 1 during a core reset");
        if (last_count[RETIRE] != events[round])
          fail($sformatf("reset_counts: RETIRED is %0d after a core reset, expected %0d", last_count[RETIRE], events[round]));
      end
    end
  endtask

  // frame starts and beats in a run of short frames
  logic start_watch = 1'b0;
  int start_wait = 0;
  int start_long_waits = 0;
  int start_wait_most = 0;
  realtime start_times[$];
  int start_waits[$];

  always @(posedge core_clk) begin : start_watcher
    if (start_watch && gram_tvalid) begin
      if (gram_bus.beat == 0 && gram_tready) begin
        start_times.push_back($realtime);
        start_waits.push_back(start_wait);
        if (start_wait >= 32)
          start_long_waits++;
        if (start_wait > start_wait_most)
          start_wait_most = start_wait;
        start_wait = 0;
      end else if (gram_bus.beat == 0) begin
        start_wait++;
      end else if (!gram_tready) begin
        fail($sformatf("backlog: gram_tready is low on beat %0d of a %0d-beat frame, with no problem in the slot whose reads could hold the banks",
                       gram_bus.beat, gram_bus.beats));
      end
    end
  end

  function automatic realtime core_edge_time(input longint cycle);
    return real'(core_first_ps + (cycle - 1) * core_period_ps) / 1000.0;
  endfunction

  task automatic test_backlog();
    localparam int SHORT_FRAMES = 420;
    localparam int LONG_FRAMES = 4;
    localparam int LONG_BEATS = 24;
    logic [31:0] data;
    string names [0:1] = '{"RETIRED", "ERRORS.FRAME"};
    int frames;
    int mark;
    int done_before;
    int steps [0:1];
    int raw_before [0:1];
    int due_count;
    int required;
    int events;
    int queued;
    int queued_most;
    int sample;
    int earlier;
    logic bound_failed;
    logic wait_failed;
    realtime shown_at;
    realtime shown_time;
    realtime run_start;
    realtime due[$];
    realtime sample_time[$];
    int sample_steps[$];
    watchdog_ns = $realtime + 60000.0;
    sink_mode = SINK_ALWAYS;
    gram_gap_percent = 0;
    frames = SHORT_FRAMES + LONG_FRAMES;

    // start from settled counts
    settle_counts("backlog, before the run");
    apb_read(RETIRED_ADDR, data);
    raw_before[0] = int'(data[7:0]);
    apb_read(ERRORS_ADDR, data);
    raw_before[1] = int'(data[7:0]);
    mark = delivered_log.size();
    done_before = solutions_done;

    // one-beat frames back to back, then longer ones
    start_times.delete();
    start_waits.delete();
    start_long_waits = 0;
    start_wait_most = 0;
    start_wait = 0;
    start_watch = 1'b1;
    run_start = $realtime;
    for (int index = 0; index < SHORT_FRAMES; index++)
      queue_made_frame(1, 1'b0, -1);
    for (int index = 0; index < LONG_FRAMES; index++)
      queue_made_frame(LONG_BEATS, 1'b0, -1);

    // both counts read in turn
    steps[0] = 0;
    steps[1] = 0;
    bound_failed = 1'b0;
    shown_at = -1.0;
    shown_time = $realtime;
    while (steps[0] < frames || steps[1] < frames) begin
      for (int count = 0; count < 2; count++) begin
        apb_read(count == 0 ? RETIRED_ADDR : ERRORS_ADDR, data);
        steps[count] += (int'(data[7:0]) - raw_before[count]) & 255;
        raw_before[count] = int'(data[7:0]);

        // a read shows the Gray count as it stood four apb_clk edges before it completed
        shown_time = apb_done_time - 4.0 * apb_period_ns;

        // the step of event k is due by the later of two cycles after its solution appeared and 32 after step k - 1
        while (due.size() < delivered_log.size() - mark) begin
          due_count = due.size();
          due.push_back(core_edge_time(longint'(delivered_log[mark + due_count].first_valid)) + 2.0 * core_period_ns);
          if (due_count > 0 && due[due_count - 1] + 32.0 * core_period_ns > due[due_count])
            due[due_count] = due[due_count - 1] + 32.0 * core_period_ns;
        end
        required = 0;
        while (required < due.size() && due[required] <= shown_time - 0.5 * core_period_ns)
          required++;
        if (steps[count] < required && !bound_failed) begin
          fail($sformatf("backlog: %s shows %0d steps at the apb_clk edge at %0.3f ns, but %0d were due by then",
                         names[count], steps[count], shown_time, required));
          bound_failed = 1'b1;
        end
        if (count == 1) begin
          sample_time.push_back(shown_time);
          sample_steps.push_back(steps[1]);
        end
      end
      if (steps[0] > frames || steps[1] > frames) begin
        fail($sformatf("backlog: RETIRED stepped %0d and ERRORS.FRAME %0d times for %0d frames", steps[0], steps[1], frames));
        break;
      end
      if (steps[0] >= frames && steps[1] >= frames && shown_at < 0.0)
        shown_at = shown_time;
      if (due.size() == frames && shown_time > due[frames - 1] + 2.0 * apb_period_ns)
        break;
    end
    start_watch = 1'b0;
    wait_idle(20000, "backlog");

    // steps and solutions
    if (steps[0] != frames || steps[1] != frames)
      fail($sformatf("backlog: RETIRED stepped %0d times and ERRORS.FRAME %0d times, expected %0d each (%0d one-beat frames and %0d of %0d beats)",
                     steps[0], steps[1], frames, SHORT_FRAMES, LONG_FRAMES, LONG_BEATS));
    if (solutions_done - done_before != frames)
      fail($sformatf("backlog: %0d solutions left, expected %0d", solutions_done - done_before, frames));
    for (int index = mark; index < delivered_log.size(); index++)
      if (!delivered_log[index].user[9])
        fail($sformatf("backlog: solution %0d of the run has no framing bit", index - mark));

    // frame-start hold
    queued_most = 0;
    sample = 0;
    earlier = -1;
    wait_failed = 1'b0;
    events = 0;
    for (int index = 0; index < start_times.size() && index < frames; index++) begin

      // solutions seen less steps shown later bound the queue from below
      while (events < due.size() && core_edge_time(longint'(delivered_log[mark + events].first_valid)) <= start_times[index] - 3.0 * core_period_ns)
        events++;
      while (sample < sample_time.size() && sample_time[sample] < start_times[index])
        sample++;
      if (sample < sample_time.size()) begin
        queued = events - sample_steps[sample];
        if (queued > queued_most)
          queued_most = queued;
      end

      // frames started less steps shown earlier bound it from above, for a start that waited a whole step or more
      while (earlier + 1 < sample_time.size() && sample_time[earlier + 1] <= start_times[index] - 4.0 * core_period_ns)
        earlier++;
      queued = index - (earlier < 0 ? 0 : sample_steps[earlier]);
      if (start_waits[index] >= 32 && queued < 126 && !wait_failed) begin
        fail($sformatf("backlog: a frame start waited %0d cycles with gram_tvalid high, but at most %0d count steps were queued",
                       start_waits[index], queued));
        wait_failed = 1'b1;
      end
    end
    if (queued_most > 130)
      fail($sformatf("backlog: a frame start was taken with at least %0d count steps queued", queued_most));
    if (start_long_waits < 20)
      fail($sformatf("backlog: only %0d frame starts waited 32 cycles or more with gram_tvalid high; the queued steps should hold them", start_long_waits));
    if (shown_at >= 0.0)
      $display("backlog: %0d steps each of RETIRED and ERRORS.FRAME for %0d frames, the last shown %0.0f core_clk cycles after the run began",
               frames, frames, (shown_at - run_start) / core_period_ns);
    $display("backlog: %0d frame starts waited 32 cycles or more, the longest %0d, with at least %0d steps queued at a frame start",
             start_long_waits, start_wait_most, queued_most);
    settle_counts("backlog");
  endtask

  // counts at 4 and 0x0004, interrupts clear
  task automatic prime_counts();
    logic [31:0] data;
    logic [31:0] errors_read;
    wait (!held_on);
    apb_read(RETIRED_ADDR, data);
    apb_read(ERRORS_ADDR, errors_read);
    if (data[7:0] != 8'd4 || errors_read[15:0] != 16'h0004) begin
      if (data[7:0] != 8'd0 || errors_read[15:0] != 16'h0000) begin
        hold_reset(1'b1, 1'b1, minimum_reset_ns() + 0.3);
        apb_cycles(10);
      end
      for (int index = 0; index < 4; index++)
        queue_made_frame(1, 1'b0, -1);
      wait_idle(3000, "reset_order, four frames");
      settle_counts("reset_order, four frames");
    end
    clear_interrupts();
  endtask

  task automatic expect_counts(input logic [7:0] retired, input logic [15:0] errors_value, input string what);
    logic [31:0] data;
    apb_read(RETIRED_ADDR, data);
    if (data[7:0] != retired)
      fail($sformatf("reset_order, %s: RETIRED reads %0d, expected %0d", what, data[7:0], retired));
    apb_read(ERRORS_ADDR, data);
    if (data[15:0] != errors_value)
      fail($sformatf("reset_order, %s: ERRORS reads %04h, expected %04h", what, data[15:0], errors_value));
    apb_read(IRQ_STATUS_ADDR, data);
    if (data[2:0] != 3'd0)
      fail($sformatf("reset_order, %s: IRQ_STATUS reads %0h, expected 0", what, data[2:0]));
  endtask

  // a read posted into the APB reset completes two edges after the reset ends
  function automatic int held_edge(input realtime first_edge);
    return int'((held_done_time - first_edge) / apb_period_ns) + 1;
  endfunction

  // one domain's reset, then the other's starting GAP_NS after the first pin rose
  task automatic reset_in_turn(input logic apb_first, input real gap_ns, input real phase_ns);
    string what;
    real extra;
    realtime first_edge;
    extra = 0.2 + below(400) / 1000.0;
    if (apb_first)
      what = $sformatf("APB reset, then core reset %0.1f ns after apb_rst_n rose", gap_ns);
    else
      what = $sformatf("core reset, then APB reset %0.1f ns after core_rst_n rose", gap_ns);
    prime_counts();
    held_write = 1'b0;
    held_address = RETIRED_ADDR;
    @(posedge apb_clk);
    #(phase_ns);
    wait_clear_of_edges();
    if (apb_first) begin
      held_on = 1'b1;
      apb_rst_n = 1'b0;
    end else begin
      core_rst_n = 1'b0;
    end
    #(minimum_reset_ns() + extra);
    wait_clear_of_edges();
    if (apb_first) begin
      apb_rst_n = 1'b1;
      first_edge = apb_edge_time + apb_period_ns;
    end else begin
      core_rst_n = 1'b1;
    end
    if (gap_ns > 0.0) begin
      #(gap_ns);
      wait_clear_of_edges();
    end
    if (apb_first) begin
      core_rst_n = 1'b0;
    end else begin
      held_on = 1'b1;
      apb_rst_n = 1'b0;
    end
    #(minimum_reset_ns() + extra);
    wait_clear_of_edges();
    if (apb_first) begin
      core_rst_n = 1'b1;
    end else begin
      apb_rst_n = 1'b1;
      first_edge = apb_edge_time + apb_period_ns;
    end
    core_cycles(200);
    wait (!held_on);
    if (held_edge(first_edge) != 4)
      fail($sformatf("reset_order, %s: a read held by the APB reset completed on edge %0d after apb_rst_n rose, expected 4 (the reset ends on the second)",
                     what, held_edge(first_edge)));
    if (held_result[7:0] != 8'd4)
      fail($sformatf("reset_order, %s: a read held by the APB reset shows RETIRED %0d, expected 4", what, held_result[7:0]));
    expect_counts(8'd4, 16'h0004, what);
  endtask

  // both pins low together for at least 8 apb_clk cycles. KIND 0 lowers them
  // together and raises apb_rst_n GAP_NS before core_rst_n, KIND 1 does the same
  // with apb_rst_n falling first, and KIND 2 raises core_rst_n GAP_NS first.
  task automatic reset_both_long(input int kind, input real gap_ns);
    string what;
    real extra;
    realtime first_edge;
    realtime together_start;
    int edge_index;
    extra = 0.2 + below(400) / 1000.0;
    what = $sformatf("a reset of both domains (kind %0d, %0.1f ns between the rising pins)", kind, gap_ns);
    prime_counts();
    held_write = 1'b0;
    held_address = RETIRED_ADDR;
    #(below(10000) / 1000.0);
    wait_clear_of_edges();
    apb_rst_n = 1'b0;
    if (kind == 1) begin
      #(1.0 + below(8000) / 1000.0);
      wait_clear_of_edges();
    end
    core_rst_n = 1'b0;
    together_start = $realtime;
    apb_cycles(3);
    held_on = 1'b1;
    #(together_start + minimum_reset_ns() + extra - $realtime);
    wait_clear_of_edges();
    if (kind == 2) begin
      core_rst_n = 1'b1;
      #(gap_ns);
      wait_clear_of_edges();
      apb_rst_n = 1'b1;
    end else begin
      apb_rst_n = 1'b1;
      first_edge = apb_edge_time + apb_period_ns;
      if (gap_ns > 0.0) begin
        #(gap_ns);
        wait_clear_of_edges();
      end
      core_rst_n = 1'b1;
    end
    if (kind == 2)
      first_edge = apb_edge_time + apb_period_ns;
    wait (!held_on);
    edge_index = held_edge(first_edge);
    if (kind != 2 && edge_index != 10)
      fail($sformatf("reset_order, %s: a read held by the APB reset completed on edge %0d after apb_rst_n rose, expected 10 (the reset ends on the eighth)",
                     what, edge_index));
    if (kind == 2 && (edge_index < 4 || edge_index > 10))
      fail($sformatf("reset_order, %s: a read held by the APB reset completed on edge %0d after apb_rst_n rose, expected 4 to 10", what, edge_index));
    if (held_result[7:0] != 8'd0)
      fail($sformatf("reset_order, %s: the first read after it shows RETIRED %0d, expected 0", what, held_result[7:0]));
    expect_counts(8'd0, 16'h0000, what);
  endtask

  // pins low together for CYCLES apb_clk cycles and a little, after which the counts are kept or cleared, never anything else
  int short_kept = 0;
  int short_cleared = 0;

  task automatic reset_both_short(input logic apb_first, input int cycles);
    string what;
    logic [31:0] data;
    real extra;
    real overlap;
    realtime first_edge;
    int edge_index;
    logic cleared;
    extra = 0.2 + below(400) / 1000.0;
    overlap = cycles * apb_period_ns + 0.3 + below(300) / 1000.0;
    if (apb_first)
      what = $sformatf("pins low together for %0.1f ns, apb_rst_n first", overlap);
    else
      what = $sformatf("pins low together for %0.1f ns, core_rst_n first", overlap);
    prime_counts();
    held_write = 1'b0;
    held_address = RETIRED_ADDR;
    #(below(10000) / 1000.0);
    wait_clear_of_edges();
    if (apb_first)
      apb_rst_n = 1'b0;
    else
      core_rst_n = 1'b0;
    #(minimum_reset_ns() + extra - overlap);
    wait_clear_of_edges();
    if (apb_first)
      core_rst_n = 1'b0;
    else
      apb_rst_n = 1'b0;
    held_on = 1'b1;
    #(overlap);
    wait_clear_of_edges();
    if (apb_first) begin
      apb_rst_n = 1'b1;
      first_edge = apb_edge_time + apb_period_ns;
    end else begin
      core_rst_n = 1'b1;
    end
    #(minimum_reset_ns() + extra - overlap);
    wait_clear_of_edges();
    if (apb_first) begin
      core_rst_n = 1'b1;
    end else begin
      apb_rst_n = 1'b1;
      first_edge = apb_edge_time + apb_period_ns;
    end
    wait (!held_on);
    edge_index = held_edge(first_edge);
    if (edge_index < 4 || edge_index > 10)
      fail($sformatf("reset_order, %s: a read held by the APB reset completed on edge %0d after apb_rst_n rose, expected 4 to 10", what, edge_index));

    // first reads after the reset
    cleared = held_result[7:0] == 8'd0;
    if (held_result[7:0] != 8'd4 && !cleared)
      fail($sformatf("reset_order, %s: RETIRED reads %0d, expected 4 kept or 0", what, held_result[7:0]));
    apb_read(ERRORS_ADDR, data);
    if (data[15:0] != (cleared ? 16'h0000 : 16'h0004))
      fail($sformatf("reset_order, %s: ERRORS reads %04h with RETIRED %0d", what, data[15:0], held_result[7:0]));
    apb_read(IRQ_STATUS_ADDR, data);
    if (data[2:0] != 3'd0)
      fail($sformatf("reset_order, %s: IRQ_STATUS reads %0h, expected 0", what, data[2:0]));
    if (cleared)
      short_cleared++;
    else
      short_kept++;
    core_cycles(200);
    expect_counts(cleared ? 8'd0 : 8'd4, cleared ? 16'h0000 : 16'h0004, what);
  endtask

  task automatic test_reset_order();
    real gaps_apb_first [0:17] = '{0.0, 0.4, 1.5, 3.0, 4.5, 6.0, 7.5, 9.0, 10.5, 12.0, 13.5, 15.0, 16.5, 18.0, 21.0, 24.0, 27.0, 30.0};
    real gaps_core_first [0:8] = '{0.0, 1.0, 3.0, 6.0, 10.0, 15.0, 20.0, 25.0, 30.0};
    real gaps_long [0:3] = '{0.0, 4.0, 13.0, 30.0};
    int round;
    watchdog_ns = $realtime + 200000.0;
    sink_mode = SINK_ALWAYS;
    gram_gap_percent = 0;
    round = 0;

    // the pins never low together, each order, several phases
    for (int pass = 0; pass < 2; pass++) begin
      for (int index = 0; index < 18; index++) begin
        reset_in_turn(1'b1, gaps_apb_first[index], ((round * 7) % 10) * apb_period_ns / 10.0 + 0.013);
        round++;
      end
      for (int index = 0; index < 9; index++) begin
        reset_in_turn(1'b0, gaps_core_first[index], ((round * 7) % 10) * apb_period_ns / 10.0 + 0.013);
        round++;
      end
    end

    // low together long enough to clear
    for (int index = 0; index < 4; index++) begin
      reset_both_long(0, gaps_long[index]);
      reset_both_long(2, gaps_long[index] + 1.0);
    end
    reset_both_long(1, 0.0);
    reset_both_long(1, 8.0);

    // low together for 1 to 7 apb_clk cycles
    for (int cycles = 1; cycles < 8; cycles++) begin
      reset_both_short(1'b1, cycles);
      reset_both_short(1'b0, cycles);
    end
    $display("reset_order: short overlaps kept the counts %0d times and cleared them %0d times", short_kept, short_cleared);
    prime_counts();
  endtask

  // an apb_clk edge at least AHEAD cycles away whose last core_clk edge before it lies LOW_PS to HIGH_PS earlier
  function automatic longint apb_edge_after_core(input int ahead, input longint low_ps, input longint high_ps);
    longint edge_ps;
    longint offset_ps;
    edge_ps = longint'(apb_edge_time * 1000.0);
    for (int index = ahead; index < ahead + 64; index++) begin
      offset_ps = (edge_ps + index * apb_period_ps - core_first_ps) % core_period_ps;
      if (offset_ps >= low_ps && offset_ps <= high_ps)
        return edge_ps + index * apb_period_ps;
    end
    fail("idle: no apb_clk edge has the wanted phase against core_clk");
    return edge_ps + ahead * apb_period_ps;
  endfunction

  task automatic wait_until_ps(input longint at_ps);
    realtime now;
    now = $realtime;
    if (real'(at_ps) / 1000.0 < now)
      fail($sformatf("idle: the bench fell behind its own schedule (%0.3f ns, now %0.3f ns)", real'(at_ps) / 1000.0, now));
    else
      #(real'(at_ps) / 1000.0 - now);
  endtask

  // a STATUS read whose setup phase begins at the apb_clk edge EDGE_PS, judged against the model
  task automatic aligned_status_read(input longint edge_ps, input logic wanted, input string what);
    logic [31:0] data;
    wait_until_ps(edge_ps - apb_period_ps / 2);
    apb_read(STATUS_ADDR, data);
    if (longint'(status_sample_time * 1000.0) < edge_ps - 2 || longint'(status_sample_time * 1000.0) > edge_ps + 2)
      fail($sformatf("idle, %s: the read's setup phase began at %0.3f ns, not at %0.3f ns", what, status_sample_time, real'(edge_ps) / 1000.0));
    else if (!status_judged)
      fail($sformatf("idle, %s: the read fell within half a core_clk cycle of a change of IDLE", what));
    else if (data[1] != wanted)
      fail($sformatf("idle, %s: STATUS.IDLE reads %0d, expected %0d", what, data[1], wanted));
  endtask

  // the read's edge for a change of IDLE 0.55 to 0.85 core cycles before it (LATE) or as much after it
  function automatic longint idle_read_edge(input logic late, input int ahead);
    if (late)
      return apb_edge_after_core(ahead, 505, 859);
    return apb_edge_after_core(ahead, 50, 404);
  endfunction

  function automatic longint change_edge_for(input longint edge_ps, input logic late);
    longint before_ps;
    before_ps = core_first_ps + ((edge_ps - core_first_ps) / core_period_ps) * core_period_ps;
    return late ? before_ps : before_ps + core_period_ps;
  endfunction

  task automatic hold_solution(input int record, input logic made);
    sink_mode = SINK_COUNT;
    sink_allow = 0;
    if (made)
      queue_made_frame(2, 1'b0, -1);
    else
      queue_record(record);
    while (!(sol_tvalid && track_open == 1'b0 && !gram_busy()))
      @(posedge core_clk);
  endtask

  task automatic test_idle();
    int quick;
    int gs_quick;
    int ones;
    int zeros;
    int frames_before;
    int done_before;
    longint edge_ps;
    longint change_ps;
    logic [31:0] data;
    load_pool("counts");
    load_pool("frames");
    watchdog_ns = $realtime + 600000.0;
    quick = find_record(1'b0, 1);
    gs_quick = find_record(1'b1, 1);
    sink_mode = SINK_ALWAYS;
    gram_gap_percent = 0;

    // an empty slot reads 1 with ENABLE set
    ones = idle_one_reads;
    poll_on = 1'b1;
    apb_cycles(40);
    stop_poll();
    if (idle_one_reads < ones + 8)
      fail("idle: STATUS.IDLE did not read 1 in an empty slot with ENABLE set");

    // a solution held off by sol_tready, its beats let go one at a time, the last held longest
    for (int round = 0; round < 3; round++) begin
      hold_solution(round == 1 ? gs_quick : quick, round == 2);
      zeros = idle_zero_reads;
      ones = idle_one_reads;
      poll_on = 1'b1;
      core_cycles(1200);
      for (int beat = 0; beat < 3; beat++) begin
        sink_allow = 1;
        while (sink_allow != 0)
          @(posedge core_clk);
        core_cycles(300 + below(300));
      end
      core_cycles(1000);
      if (idle_zero_reads < zeros + 60 || idle_one_reads != ones)
        fail($sformatf("idle: %0d reads of 0 and %0d of 1 while a solution waited on sol_tready", idle_zero_reads - zeros, idle_one_reads - ones));
      done_before = solutions_done;
      sink_allow = 1;
      while (solutions_done == done_before)
        @(posedge core_clk);
      ones = idle_one_reads;
      apb_cycles(12);
      stop_poll();
      if (idle_one_reads < ones + 2)
        fail("idle: STATUS.IDLE did not read 1 after the last beat of the solution left");
    end

    // the rise after the last beat and the fall after the first beat, read on either side of the edge
    for (int round = 0; round < 8; round++) begin
      hold_solution(quick, round % 4 == 3);
      sink_allow = 3;
      while (sink_allow != 0)
        @(posedge core_clk);
      core_cycles(20);
      edge_ps = idle_read_edge(round % 2 == 0, 3);
      change_ps = change_edge_for(edge_ps, round % 2 == 0);
      fork
        begin
          wait_until_ps(change_ps - 2 * core_period_ps - core_period_ps / 2);
          sink_allow = 1;
        end
        aligned_status_read(edge_ps, round % 2 == 0, "rise after the last beat");
      join
      sink_mode = SINK_ALWAYS;
      core_cycles(40 + below(40));
      edge_ps = idle_read_edge(round % 2 == 0, 3);
      change_ps = change_edge_for(edge_ps, round % 2 == 0);
      fork
        begin
          wait_until_ps(change_ps - 2 * core_period_ps - core_period_ps / 2);
          if (round % 4 == 1)
            queue_made_frame(1, 1'b0, -1);
          else
            queue_record(quick);
        end
        aligned_status_read(edge_ps, round % 2 == 1, "fall after the first beat");
      join
      wait_idle(3000, "idle, aligned reads");
    end

    // frames taken slowly, one in each slot of the ring
    poll_on = 1'b1;
    for (int round = 0; round < 4; round++) begin
      gram_gap_percent = 95;
      if (round == 3)
        queue_made_frame(40, 1'b0, -1);
      else
        queue_record(round == 1 ? gs_quick : quick);
      while (!track_open)
        @(posedge core_clk);
      apb_cycles(4);
      zeros = idle_zero_reads;
      ones = idle_one_reads;
      while (track_open)
        @(posedge core_clk);
      if (idle_zero_reads < zeros + 10 || idle_one_reads != ones)
        fail($sformatf("idle: %0d reads of 0 and %0d of 1 while a frame was taken", idle_zero_reads - zeros, idle_one_reads - ones));
      wait_idle(4000, "idle, slow frames");
      apb_cycles(8);
    end
    gram_gap_percent = 0;
    stop_poll();

    // ENABLE cleared in mid-frame: the frame finishes, and IDLE then stays 1 with frames waiting
    gram_gap_percent = 70;
    queue_record(quick);
    queue_record(quick);
    while (!track_open)
      @(posedge core_clk);
    apb_write(CTRL_ADDR, 32'h0);
    frames_before = frames_started;
    poll_on = 1'b1;
    while (expect_queue.size() != 0 || track_open)
      @(posedge core_clk);
    apb_cycles(4);
    ones = idle_one_reads;
    core_cycles(2000);
    stop_poll();
    if (frames_started != frames_before || idle_one_reads < ones + 40)
      fail($sformatf("idle: with ENABLE clear, %0d frames started and IDLE read 1 %0d times", frames_started - frames_before, idle_one_reads - ones));
    apb_write(CTRL_ADDR, 32'h1);
    wait_idle(4000, "idle, ENABLE set again");
    gram_gap_percent = 0;

    // the drain: clear ENABLE under traffic, read STATUS until IDLE is 1, and the slot is then empty
    traffic_framing_percent = 20;
    for (int round = 0; round < 10; round++) begin
      sink_mode = round % 2 == 0 ? SINK_RANDOM : SINK_WAIT_VALID;
      sink_percent = 20 + below(60);
      gram_gap_percent = below(30);
      traffic_on = 1'b1;
      core_cycles(200 + below(1500));
      apb_write(CTRL_ADDR, 32'h0);
      edge_ps = longint'(apb_edge_time * 1000.0);
      data = 32'h0;
      for (int read = 0; read < 400 && !(data[1] && longint'(status_sample_time * 1000.0) >= edge_ps + apb_period_ps); read++)
        apb_read(STATUS_ADDR, data);
      if (!data[1])
        fail("idle: the slot did not drain after ENABLE was cleared");
      if (track_open || expect_queue.size() != 0)
        fail($sformatf("idle: IDLE read 1 after ENABLE was cleared, with a frame open %0d and %0d solutions due", track_open, expect_queue.size()));
      frames_before = frames_started;
      core_cycles(300);
      if (frames_started != frames_before || expect_queue.size() != 0)
        fail("idle: the drained slot did not stay empty while ENABLE was clear");
      stop_traffic();
      apb_write(CTRL_ADDR, 32'h1);
      sink_mode = SINK_ALWAYS;
      wait_idle(20000, "idle, drain");
    end
    gram_gap_percent = 0;
    settle_counts("idle");
  endtask

  task automatic test_idle_reset();
    int quick;
    int ones;
    int zeros;
    longint edge_ps;
    longint change_ps;
    logic [31:0] data;
    load_pool("counts");
    watchdog_ns = $realtime + 600000.0;
    quick = find_record(1'b0, 1);
    sink_mode = SINK_ALWAYS;
    gram_gap_percent = 0;

    // a core reset from an empty slot, read just before and after IDLE falls at its start and rises at its end
    for (int round = 0; round < 8; round++) begin
      core_cycles(10 + below(30));
      edge_ps = idle_read_edge(round % 2 == 0, 3);
      change_ps = change_edge_for(edge_ps, round % 2 == 0);
      fork
        begin
          wait_until_ps(change_ps - 2 * core_period_ps - core_period_ps / 2);
          core_rst_n = 1'b0;
        end
        aligned_status_read(edge_ps, round % 2 == 1, "fall at a core reset");
      join
      #(minimum_reset_ns() + below(3) * apb_period_ns);
      edge_ps = idle_read_edge(round % 2 == 0, 3);
      change_ps = change_edge_for(edge_ps, round % 2 == 0);
      fork
        begin
          wait_until_ps(change_ps - 3 * core_period_ps - core_period_ps / 2);
          core_rst_n = 1'b1;
        end
        aligned_status_read(edge_ps, round % 2 == 0, "rise after a core reset");
      join
      queue_record(quick);
      wait_idle(3000, "idle_reset, empty slot");
    end

    // a core reset while a solution waits, and one that ends with a frame's first beat
    poll_on = 1'b1;
    for (int round = 0; round < 6; round++) begin
      hold_solution(quick, round % 3 == 2);
      core_cycles(200);
      if (round % 2 == 1)
        gram_flush = 1'b1;
      hold_reset(1'b1, 1'b0, minimum_reset_ns() + below(2) * apb_period_ns);
      sink_mode = SINK_ALWAYS;
      if (round % 2 == 0) begin
        // the builder drives a frame into the first cycle after the reset
        queue_record(quick);
      end
      apb_cycles(10);
      wait_idle(3000, "idle_reset, busy slot");
      apb_cycles(6);
    end
    stop_poll();

    // an APB reset alone leaves IDLE as it was, busy or empty, and a read held by it sees the core's IDLE
    for (int round = 0; round < 8; round++) begin
      if (round % 2 == 0)
        hold_solution(quick, 1'b0);
      zeros = idle_zero_reads;
      ones = idle_one_reads;
      held_write = 1'b0;
      held_address = STATUS_ADDR;
      apb_cycles(2);
      held_on = 1'b1;
      apb_reset_alone(below(10) + 0.013, (round % 3) * apb_period_ns / 2.0);
      wait (!held_on);
      apb_read(STATUS_ADDR, data);
      if (round % 2 == 0 && idle_zero_reads < zeros + 2)
        fail("idle_reset: STATUS.IDLE did not read 0 after an APB reset while a solution waited");
      if (round % 2 == 1 && idle_one_reads < ones + 2)
        fail("idle_reset: STATUS.IDLE did not read 1 after an APB reset of an empty slot");
      apb_write(CTRL_ADDR, 32'h1);
      sink_mode = SINK_ALWAYS;
      wait_idle(3000, "idle_reset, APB reset");
      apb_cycles(4);
      apb_read(STATUS_ADDR, data);
    end

    // both resets, the APB side out first: IDLE reads 0 until the core's reset ends
    for (int round = 0; round < 4; round++) begin
      if (round % 2 == 0)
        hold_solution(quick, 1'b0);
      zeros = idle_zero_reads;
      ones = idle_one_reads;
      wait_clear_of_edges();
      core_rst_n = 1'b0;
      apb_rst_n = 1'b0;
      #(minimum_reset_ns());
      wait_clear_of_edges();
      apb_rst_n = 1'b1;
      apb_cycles(3);
      poll_on = 1'b1;

      // the APB side leaves this reset on the eighth edge, so the core stays in reset well past it
      apb_cycles(12 + below(4));
      wait_clear_of_edges();
      core_rst_n = 1'b1;
      apb_cycles(6);
      stop_poll();
      if (idle_zero_reads < zeros + 2 || idle_one_reads < ones + 1)
        fail($sformatf("idle_reset: %0d reads of 0 in a reset of both domains and %0d of 1 after it", idle_zero_reads - zeros, idle_one_reads - ones));
      sink_mode = SINK_ALWAYS;
      read_all_registers();
      wait_idle(3000, "idle_reset, both resets");
    end
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "counts": test_counts();
      "frames": test_frames();
      "starvation": test_starvation();
      "backpressure": test_backpressure();
      "apb": test_apb();
      "reset_alone": test_reset_alone();
      "reset_length": test_reset_length();
      "reset_counts": test_reset_counts();
      "reset_order": test_reset_order();
      "backlog": test_backlog();
      "idle": test_idle();
      "idle_reset": test_idle_reset();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin : main
    int seed_value;
    string then_name;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    test_rng = test_rng ^ (64'(seed_value) * 64'h2545F4914F6CDD1D);
    drive_rng = drive_rng ^ (64'(seed_value) * 64'h9E3779B97F4A7C15);
    sink_rng = sink_rng ^ (64'(seed_value) * 64'hBF58476D1CE4E5B9);
    watchdog_ns = 20000.0;
    $display("test %s, seed %0d, core_clk %0.3f ns, apb_clk %0.3f ns", test_name, seed_value, core_period_ns, apb_period_ns);
    bring_up();
    run_test(test_name);

    // a second test in the same run, since the bench is held to twelve runs
    if ($value$plusargs("then=%s", then_name)) begin
      $display("then test %s", then_name);
      run_test(then_name);
    end
    core_cycles(20);
    $display("STATUS.IDLE judged in %0d reads of 1 and %0d of 0", idle_one_reads, idle_zero_reads);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
