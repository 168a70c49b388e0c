diff --git a/design.json b/design.json
index 2d333d0..551d6fd 100644
--- a/design.json
+++ b/design.json
@@ -35,7 +35,7 @@
       "+test=workload",
       "+test=counts",
       "+test=frames",
-      "+test=starvation",
+      "+test=starvation +then=idle",
       "+test=backpressure +seed=1",
       "+test=backpressure +seed=2",
       "+test=apb",
@@ -43,7 +43,7 @@
       "+test=reset_alone +seed=4",
       "+test=reset_length +seed=5",
       "+test=reset_length +seed=6",
-      "+test=reset_counts"
+      "+test=reset_counts +then=idle_reset"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/rtl/mmse_apb_regs.v b/rtl/mmse_apb_regs.v
index d7c5038..79e81c8 100644
--- a/rtl/mmse_apb_regs.v
+++ b/rtl/mmse_apb_regs.v
@@ -13,12 +13,13 @@ module mmse_apb_regs (
   output        apb_irq,
   output        ctrl_enable,
   input         core_reset_notice,
+  input         core_idle_notice,
   input  [7:0]  retired_gray,
   input  [7:0]  framing_gray,
   input  [7:0]  saturation_gray
 );
 
-  localparam [31:0] IDENTITY = 32'h4D4D5301;
+  localparam [31:0] IDENTITY = 32'h4D4D5302;
 
   localparam [2:0] ID = 3'd0;
   localparam [2:0] CTRL = 3'd1;
@@ -100,7 +101,7 @@ module mmse_apb_regs (
     case (register_index)
       ID:         register_value = IDENTITY;
       CTRL:       register_value = {31'd0, enable};
-      STATUS:     register_value = {31'd0, core_reset_notice};
+      STATUS:     register_value = {30'd0, core_idle_notice, core_reset_notice};
       RETIRED:    register_value = {24'd0, retired_count};
       ERRORS:     register_value = {16'd0, saturation_count, framing_count};
       IRQ_STATUS: register_value = {29'd0, irq_status};
diff --git a/rtl/mmse_slot.v b/rtl/mmse_slot.v
index 6aeb92f..1e91c7d 100644
--- a/rtl/mmse_slot.v
+++ b/rtl/mmse_slot.v
@@ -86,6 +86,7 @@ module mmse_slot #(
   wire         problem_error;
   wire         problem_take;
   wire         slot_release;
+  wire [2:0]   slots_in_use;
   wire         ingest_valid;
   wire [7:0]   ingest_addr;
   wire [127:0] ingest_data;
@@ -113,6 +114,7 @@ module mmse_slot #(
     .problem_error(problem_error),
     .problem_take(problem_take),
     .slot_release(slot_release),
+    .slots_in_use(slots_in_use),
     .ingest_valid(ingest_valid),
     .ingest_addr(ingest_addr),
     .ingest_data(ingest_data),
@@ -423,6 +425,26 @@ module mmse_slot #(
     .event_saturation(event_saturation)
   );
 
+  // idle status
+  // A stall with sol_tvalid low can only be a starved solver. A retirement
+  // that stalls on the output FIFO finds the previous solution there, and
+  // its beats hold the skid's output register until the last one has left.
+  reg  core_idle;
+  wire core_idle_notice;
+
+  always @(posedge core_clk) begin
+    if (core_reset)
+      core_idle <= 1'b0;
+    else
+      core_idle <= stall & ~sol_tvalid & ~(|slots_in_use);
+  end
+
+  mmse_sync u_idle_sync (
+    .clk(apb_clk),
+    .d(core_idle),
+    .q(core_idle_notice)
+  );
+
   // event counts, cleared only in a reset of both domains
   wire       reset_counts = core_reset & apb_reset_notice;
   wire [7:0] retired_gray;
@@ -469,6 +491,7 @@ module mmse_slot #(
     .apb_irq(apb_irq),
     .ctrl_enable(ctrl_enable_apb),
     .core_reset_notice(core_reset_notice),
+    .core_idle_notice(core_idle_notice),
     .retired_gray(retired_gray),
     .framing_gray(framing_gray),
     .saturation_gray(saturation_gray)
diff --git a/rtl/mmse_stream_in.v b/rtl/mmse_stream_in.v
index d92b498..58b1194 100644
--- a/rtl/mmse_stream_in.v
+++ b/rtl/mmse_stream_in.v
@@ -16,6 +16,7 @@ module mmse_stream_in (
   output         problem_error,
   input          problem_take,
   input          slot_release,
+  output [2:0]   slots_in_use,
   output         ingest_valid,
   output [7:0]   ingest_addr,
   output [127:0] ingest_data,
@@ -293,6 +294,8 @@ module mmse_stream_in (
     end
   end
 
+  assign slots_in_use = slot_used;
+
   assign problem_valid = slot_ended[take_slot] & slot_written[take_slot] & ~slot_taken[take_slot];
   assign problem_slot = take_slot;
   assign problem_tag = slot_tag[take_slot];
diff --git a/tb/mmse_slot_tb.sv b/tb/mmse_slot_tb.sv
index e881b50..7b48e71 100644
--- a/tb/mmse_slot_tb.sv
+++ b/tb/mmse_slot_tb.sv
@@ -17,13 +17,14 @@ module mmse_slot_tb;
   localparam logic [11:0] IRQ_STATUS_ADDR = 12'h014;
   localparam logic [11:0] IRQ_ENABLE_ADDR = 12'h018;
   localparam logic [11:0] SCRATCH_ADDR = 12'h01C;
-  localparam logic [31:0] ID_VALUE = 32'h4D4D5301;
+  localparam logic [31:0] ID_VALUE = 32'h4D4D5302;
 
   localparam int SINK_ALWAYS = 0;
   localparam int SINK_RANDOM = 1;
   localparam int SINK_BURSTS = 2;
   localparam int SINK_WAIT_VALID = 3;
   localparam int SINK_MANUAL = 4;
+  localparam int SINK_COUNT = 5;
 
   typedef struct packed {
     logic [127:0] data;
@@ -367,6 +368,7 @@ module mmse_slot_tb;
   int sink_high_max = 100;
   int sink_wait_max = 8;
   logic sink_manual = 1'b1;
+  int sink_allow = 0;
   int sink_left = 0;
   logic sink_level = 1'b1;
   int sink_wait = -1;
@@ -399,6 +401,11 @@ module mmse_slot_tb;
       end
       SINK_MANUAL:
         sol_tready <= sink_manual;
+      SINK_COUNT: begin
+        if (sol_tvalid && sol_tready && sink_allow > 0)
+          sink_allow--;
+        sol_tready <= sink_allow > 0;
+      end
       default:
         sol_tready <= 1'b1;
     endcase
@@ -466,6 +473,28 @@ module mmse_slot_tb;
   int latency_checks = 0;
   int latency_worst = 0;
 
+  // IDLE as the core register holds it after each core_clk edge, one entry a change
+  logic slot_holding = 1'b0;
+  logic idle_model = 1'b0;
+  realtime idle_change_time[$];
+  logic idle_change_value[$];
+
+  function automatic void note_idle(input logic value);
+    if (idle_change_time.size() == 0) begin
+      idle_change_time.push_back(0.0);
+      idle_change_value.push_back(1'b0);
+    end
+    if (value == idle_model)
+      return;
+    idle_model = value;
+    idle_change_time.push_back($realtime);
+    idle_change_value.push_back(value);
+    while (idle_change_time.size() > 1 && idle_change_time[1] < $realtime - 300.0) begin
+      void'(idle_change_time.pop_front());
+      void'(idle_change_value.pop_front());
+    end
+  endfunction
+
   function automatic void close_frame();
     expect_t entry;
     logic whole;
@@ -580,6 +609,7 @@ module mmse_slot_tb;
 
   always @(posedge core_clk) begin : core_monitor
     expect_t entry;
+    logic idle_cleared;
     core_cycle++;
 
     // reset window of the core logic
@@ -610,6 +640,10 @@ module mmse_slot_tb;
     if (core_in_reset)
       core_judged = 1'b1;
 
+    // IDLE is 0 from the third edge after the pin falls to the fourth after it rises, else it follows the last cycle
+    idle_cleared = (!core_rst_n && core_low_run >= 3) || (core_rst_n && core_high_run <= 3 && core_last_low_run >= 3);
+    note_idle(!idle_cleared && !slot_holding);
+
     if (core_judged && core_in_reset) begin
       if (gram_tready)
         fail("gram_tready is high in a cycle that the core reset covers");
@@ -653,6 +687,7 @@ module mmse_slot_tb;
       end
     end
     sol_hold = core_judged && !core_in_reset && sol_tvalid && !sol_tready;
+    slot_holding = track_open || expect_queue.size() != 0;
     sol_prev_data = sol_tdata;
     sol_prev_last = sol_tlast;
     sol_prev_user = sol_tuser;
@@ -727,6 +762,43 @@ module mmse_slot_tb;
       status_one_reads++;
   endfunction
 
+  // a read shows IDLE as it stood three apb_clk edges before it completes, or
+  // either value where IDLE changed within half a core_clk cycle of that edge
+  int idle_one_reads = 0;
+  int idle_zero_reads = 0;
+  realtime status_sample_time = -1.0;
+  logic status_judged = 1'b0;
+
+  function automatic void check_idle(input logic value);
+    realtime sample;
+    logic wanted;
+    logic known;
+    logic near;
+    sample = $realtime - 3.0 * apb_period_ns;
+    wanted = 1'b0;
+    known = 1'b0;
+    near = 1'b0;
+    for (int index = 0; index < idle_change_time.size(); index++) begin
+      if (idle_change_time[index] <= sample) begin
+        wanted = idle_change_value[index];
+        known = 1'b1;
+      end
+      if (idle_change_time[index] > sample - 0.5 * core_period_ns - 0.02 && idle_change_time[index] < sample + 0.5 * core_period_ns + 0.02)
+        near = 1'b1;
+    end
+    status_sample_time = sample;
+    status_judged = known && !near;
+    if (!status_judged)
+      return;
+    if (value != wanted)
+      fail($sformatf("STATUS.IDLE reads %0d, but the core's IDLE was %0d at the apb_clk edge at %0.3f ns, three before the read completed",
+                     value, wanted, sample));
+    if (value)
+      idle_one_reads++;
+    else
+      idle_zero_reads++;
+  endfunction
+
   function automatic void check_irq_status(input logic [2:0] value);
     for (int count = 0; count < 3; count++) begin
       if (clear_watch[count] && !irq_after_clear && !value[count] && last_count[count] > count_at_clear[count])
@@ -752,9 +824,10 @@ module mmse_slot_tb;
         if (data != {31'b0, enable_model})
           fail($sformatf("CTRL reads %08h, expected %08h", data, {31'b0, enable_model}));
       10'd2: begin
-        if (data[31:1] != 0)
+        if (data[31:2] != 0)
           fail($sformatf("STATUS reads %08h, with unused bits set", data));
         check_status(data[0]);
+        check_idle(data[1]);
       end
       10'd3: begin
         if (data[31:8] != 0)
@@ -1313,6 +1386,26 @@ module mmse_slot_tb;
     wait (!reader_running);
   endtask
 
+  // back-to-back STATUS reads
+  logic poll_on = 1'b0;
+  logic poll_running = 1'b0;
+
+  initial begin : poller
+    logic [31:0] data;
+    forever begin
+      wait (poll_on);
+      poll_running = 1'b1;
+      while (poll_on)
+        apb_read(STATUS_ADDR, data);
+      poll_running = 1'b0;
+    end
+  end
+
+  task automatic stop_poll();
+    poll_on = 1'b0;
+    wait (!poll_running);
+  endtask
+
   // one access left to run into a reset
   logic held_on = 1'b0;
   logic held_write = 1'b0;
@@ -2117,8 +2210,355 @@ module mmse_slot_tb;
     end
   endtask
 
+  // an apb_clk edge at least AHEAD cycles away whose last core_clk edge before it lies LOW_PS to HIGH_PS earlier
+  function automatic longint apb_edge_after_core(input int ahead, input longint low_ps, input longint high_ps);
+    longint edge_ps;
+    longint offset_ps;
+    edge_ps = longint'(apb_edge_time * 1000.0);
+    for (int index = ahead; index < ahead + 64; index++) begin
+      offset_ps = (edge_ps + index * apb_period_ps - core_first_ps) % core_period_ps;
+      if (offset_ps >= low_ps && offset_ps <= high_ps)
+        return edge_ps + index * apb_period_ps;
+    end
+    fail("idle: no apb_clk edge has the wanted phase against core_clk");
+    return edge_ps + ahead * apb_period_ps;
+  endfunction
+
+  task automatic wait_until_ps(input longint at_ps);
+    realtime now;
+    now = $realtime;
+    if (real'(at_ps) / 1000.0 < now)
+      fail($sformatf("idle: the bench fell behind its own schedule (%0.3f ns, now %0.3f ns)", real'(at_ps) / 1000.0, now));
+    else
+      #(real'(at_ps) / 1000.0 - now);
+  endtask
+
+  // a STATUS read whose setup phase begins at the apb_clk edge EDGE_PS, judged against the model
+  task automatic aligned_status_read(input longint edge_ps, input logic wanted, input string what);
+    logic [31:0] data;
+    wait_until_ps(edge_ps - apb_period_ps / 2);
+    apb_read(STATUS_ADDR, data);
+    if (longint'(status_sample_time * 1000.0) < edge_ps - 2 || longint'(status_sample_time * 1000.0) > edge_ps + 2)
+      fail($sformatf("idle, %s: the read's setup phase began at %0.3f ns, not at %0.3f ns", what, status_sample_time, real'(edge_ps) / 1000.0));
+    else if (!status_judged)
+      fail($sformatf("idle, %s: the read fell within half a core_clk cycle of a change of IDLE", what));
+    else if (data[1] != wanted)
+      fail($sformatf("idle, %s: STATUS.IDLE reads %0d, expected %0d", what, data[1], wanted));
+  endtask
+
+  // the read's edge for a change of IDLE 0.55 to 0.85 core cycles before it (LATE) or as much after it
+  function automatic longint idle_read_edge(input logic late, input int ahead);
+    if (late)
+      return apb_edge_after_core(ahead, 505, 859);
+    return apb_edge_after_core(ahead, 50, 404);
+  endfunction
+
+  function automatic longint change_edge_for(input longint edge_ps, input logic late);
+    longint before_ps;
+    before_ps = core_first_ps + ((edge_ps - core_first_ps) / core_period_ps) * core_period_ps;
+    return late ? before_ps : before_ps + core_period_ps;
+  endfunction
+
+  task automatic hold_solution(input int record, input logic made);
+    sink_mode = SINK_COUNT;
+    sink_allow = 0;
+    if (made)
+      queue_made_frame(2, 1'b0, -1);
+    else
+      queue_record(record);
+    while (!(sol_tvalid && track_open == 1'b0 && !gram_busy()))
+      @(posedge core_clk);
+  endtask
+
+  task automatic test_idle();
+    int quick;
+    int gs_quick;
+    int ones;
+    int zeros;
+    int frames_before;
+    int done_before;
+    longint edge_ps;
+    longint change_ps;
+    logic [31:0] data;
+    load_pool("counts");
+    load_pool("frames");
+    watchdog_ns = $realtime + 600000.0;
+    quick = find_record(1'b0, 1);
+    gs_quick = find_record(1'b1, 1);
+    sink_mode = SINK_ALWAYS;
+    gram_gap_percent = 0;
+
+    // an empty slot reads 1 with ENABLE set
+    ones = idle_one_reads;
+    poll_on = 1'b1;
+    apb_cycles(40);
+    stop_poll();
+    if (idle_one_reads < ones + 8)
+      fail("idle: STATUS.IDLE did not read 1 in an empty slot with ENABLE set");
+
+    // a solution held off by sol_tready, its beats let go one at a time, the last held longest
+    for (int round = 0; round < 3; round++) begin
+      hold_solution(round == 1 ? gs_quick : quick, round == 2);
+      zeros = idle_zero_reads;
+      ones = idle_one_reads;
+      poll_on = 1'b1;
+      core_cycles(1200);
+      for (int beat = 0; beat < 3; beat++) begin
+        sink_allow = 1;
+        while (sink_allow != 0)
+          @(posedge core_clk);
+        core_cycles(300 + below(300));
+      end
+      core_cycles(1000);
+      if (idle_zero_reads < zeros + 60 || idle_one_reads != ones)
+        fail($sformatf("idle: %0d reads of 0 and %0d of 1 while a solution waited on sol_tready", idle_zero_reads - zeros, idle_one_reads - ones));
+      done_before = solutions_done;
+      sink_allow = 1;
+      while (solutions_done == done_before)
+        @(posedge core_clk);
+      ones = idle_one_reads;
+      apb_cycles(12);
+      stop_poll();
+      if (idle_one_reads < ones + 2)
+        fail("idle: STATUS.IDLE did not read 1 after the last beat of the solution left");
+    end
+
+    // the rise after the last beat and the fall after the first beat, read on either side of the edge
+    for (int round = 0; round < 8; round++) begin
+      hold_solution(quick, round % 4 == 3);
+      sink_allow = 3;
+      while (sink_allow != 0)
+        @(posedge core_clk);
+      core_cycles(20);
+      edge_ps = idle_read_edge(round % 2 == 0, 3);
+      change_ps = change_edge_for(edge_ps, round % 2 == 0);
+      fork
+        begin
+          wait_until_ps(change_ps - 2 * core_period_ps - core_period_ps / 2);
+          sink_allow = 1;
+        end
+        aligned_status_read(edge_ps, round % 2 == 0, "rise after the last beat");
+      join
+      sink_mode = SINK_ALWAYS;
+      core_cycles(40 + below(40));
+      edge_ps = idle_read_edge(round % 2 == 0, 3);
+      change_ps = change_edge_for(edge_ps, round % 2 == 0);
+      fork
+        begin
+          wait_until_ps(change_ps - 2 * core_period_ps - core_period_ps / 2);
+          if (round % 4 == 1)
+            queue_made_frame(1, 1'b0, -1);
+          else
+            queue_record(quick);
+        end
+        aligned_status_read(edge_ps, round % 2 == 1, "fall after the first beat");
+      join
+      wait_idle(3000, "idle, aligned reads");
+    end
+
+    // frames taken slowly, one in each slot of the ring
+    poll_on = 1'b1;
+    for (int round = 0; round < 4; round++) begin
+      gram_gap_percent = 95;
+      if (round == 3)
+        queue_made_frame(40, 1'b0, -1);
+      else
+        queue_record(round == 1 ? gs_quick : quick);
+      while (!track_open)
+        @(posedge core_clk);
+      apb_cycles(4);
+      zeros = idle_zero_reads;
+      ones = idle_one_reads;
+      while (track_open)
+        @(posedge core_clk);
+      if (idle_zero_reads < zeros + 10 || idle_one_reads != ones)
+        fail($sformatf("idle: %0d reads of 0 and %0d of 1 while a frame was taken", idle_zero_reads - zeros, idle_one_reads - ones));
+      wait_idle(4000, "idle, slow frames");
+      apb_cycles(8);
+    end
+    gram_gap_percent = 0;
+    stop_poll();
+
+    // ENABLE cleared in mid-frame: the frame finishes, and IDLE then stays 1 with frames waiting
+    gram_gap_percent = 70;
+    queue_record(quick);
+    queue_record(quick);
+    while (!track_open)
+      @(posedge core_clk);
+    apb_write(CTRL_ADDR, 32'h0);
+    frames_before = frames_started;
+    poll_on = 1'b1;
+    while (expect_queue.size() != 0 || track_open)
+      @(posedge core_clk);
+    apb_cycles(4);
+    ones = idle_one_reads;
+    core_cycles(2000);
+    stop_poll();
+    if (frames_started != frames_before || idle_one_reads < ones + 40)
+      fail($sformatf("idle: with ENABLE clear, %0d frames started and IDLE read 1 %0d times", frames_started - frames_before, idle_one_reads - ones));
+    apb_write(CTRL_ADDR, 32'h1);
+    wait_idle(4000, "idle, ENABLE set again");
+    gram_gap_percent = 0;
+
+    // the drain: clear ENABLE under traffic, read STATUS until IDLE is 1, and the slot is then empty
+    traffic_framing_percent = 20;
+    for (int round = 0; round < 10; round++) begin
+      sink_mode = round % 2 == 0 ? SINK_RANDOM : SINK_WAIT_VALID;
+      sink_percent = 20 + below(60);
+      gram_gap_percent = below(30);
+      traffic_on = 1'b1;
+      core_cycles(200 + below(1500));
+      apb_write(CTRL_ADDR, 32'h0);
+      edge_ps = longint'(apb_edge_time * 1000.0);
+      data = 32'h0;
+      for (int read = 0; read < 400 && !(data[1] && longint'(status_sample_time * 1000.0) >= edge_ps + apb_period_ps); read++)
+        apb_read(STATUS_ADDR, data);
+      if (!data[1])
+        fail("idle: the slot did not drain after ENABLE was cleared");
+      if (track_open || expect_queue.size() != 0)
+        fail($sformatf("idle: IDLE read 1 after ENABLE was cleared, with a frame open %0d and %0d solutions due", track_open, expect_queue.size()));
+      frames_before = frames_started;
+      core_cycles(300);
+      if (frames_started != frames_before || expect_queue.size() != 0)
+        fail("idle: the drained slot did not stay empty while ENABLE was clear");
+      stop_traffic();
+      apb_write(CTRL_ADDR, 32'h1);
+      sink_mode = SINK_ALWAYS;
+      wait_idle(20000, "idle, drain");
+    end
+    gram_gap_percent = 0;
+    settle_counts("idle");
+  endtask
+
+  task automatic test_idle_reset();
+    int quick;
+    int ones;
+    int zeros;
+    longint edge_ps;
+    longint change_ps;
+    logic [31:0] data;
+    load_pool("counts");
+    watchdog_ns = $realtime + 600000.0;
+    quick = find_record(1'b0, 1);
+    sink_mode = SINK_ALWAYS;
+    gram_gap_percent = 0;
+
+    // a core reset from an empty slot, read just before and after IDLE falls at its start and rises at its end
+    for (int round = 0; round < 8; round++) begin
+      core_cycles(10 + below(30));
+      edge_ps = idle_read_edge(round % 2 == 0, 3);
+      change_ps = change_edge_for(edge_ps, round % 2 == 0);
+      fork
+        begin
+          wait_until_ps(change_ps - 2 * core_period_ps - core_period_ps / 2);
+          core_rst_n = 1'b0;
+        end
+        aligned_status_read(edge_ps, round % 2 == 1, "fall at a core reset");
+      join
+      #(minimum_reset_ns() + below(3) * apb_period_ns);
+      edge_ps = idle_read_edge(round % 2 == 0, 3);
+      change_ps = change_edge_for(edge_ps, round % 2 == 0);
+      fork
+        begin
+          wait_until_ps(change_ps - 3 * core_period_ps - core_period_ps / 2);
+          core_rst_n = 1'b1;
+        end
+        aligned_status_read(edge_ps, round % 2 == 0, "rise after a core reset");
+      join
+      queue_record(quick);
+      wait_idle(3000, "idle_reset, empty slot");
+    end
+
+    // a core reset while a solution waits, and one that ends with a frame's first beat
+    poll_on = 1'b1;
+    for (int round = 0; round < 6; round++) begin
+      hold_solution(quick, round % 3 == 2);
+      core_cycles(200);
+      if (round % 2 == 1)
+        gram_flush = 1'b1;
+      hold_reset(1'b1, 1'b0, minimum_reset_ns() + below(2) * apb_period_ns);
+      sink_mode = SINK_ALWAYS;
+      if (round % 2 == 0) begin
+        // the builder drives a frame into the first cycle after the reset
+        queue_record(quick);
+      end
+      apb_cycles(10);
+      wait_idle(3000, "idle_reset, busy slot");
+      apb_cycles(6);
+    end
+    stop_poll();
+
+    // an APB reset alone leaves IDLE as it was, busy or empty, and a read held by it sees the core's IDLE
+    for (int round = 0; round < 8; round++) begin
+      if (round % 2 == 0)
+        hold_solution(quick, 1'b0);
+      zeros = idle_zero_reads;
+      ones = idle_one_reads;
+      held_write = 1'b0;
+      held_address = STATUS_ADDR;
+      apb_cycles(2);
+      held_on = 1'b1;
+      apb_reset_alone(below(10) + 0.013, (round % 3) * apb_period_ns / 2.0);
+      wait (!held_on);
+      apb_read(STATUS_ADDR, data);
+      if (round % 2 == 0 && idle_zero_reads < zeros + 2)
+        fail("idle_reset: STATUS.IDLE did not read 0 after an APB reset while a solution waited");
+      if (round % 2 == 1 && idle_one_reads < ones + 2)
+        fail("idle_reset: STATUS.IDLE did not read 1 after an APB reset of an empty slot");
+      apb_write(CTRL_ADDR, 32'h1);
+      sink_mode = SINK_ALWAYS;
+      wait_idle(3000, "idle_reset, APB reset");
+      apb_cycles(4);
+      apb_read(STATUS_ADDR, data);
+    end
+
+    // both resets, the APB side out first: IDLE reads 0 until the core's reset ends
+    for (int round = 0; round < 4; round++) begin
+      if (round % 2 == 0)
+        hold_solution(quick, 1'b0);
+      zeros = idle_zero_reads;
+      ones = idle_one_reads;
+      wait_clear_of_edges();
+      core_rst_n = 1'b0;
+      apb_rst_n = 1'b0;
+      #(minimum_reset_ns());
+      wait_clear_of_edges();
+      apb_rst_n = 1'b1;
+      apb_cycles(3);
+      poll_on = 1'b1;
+      apb_cycles(6 + below(4));
+      wait_clear_of_edges();
+      core_rst_n = 1'b1;
+      apb_cycles(6);
+      stop_poll();
+      if (idle_zero_reads < zeros + 2 || idle_one_reads < ones + 1)
+        fail($sformatf("idle_reset: %0d reads of 0 in a reset of both domains and %0d of 1 after it", idle_zero_reads - zeros, idle_one_reads - ones));
+      sink_mode = SINK_ALWAYS;
+      read_all_registers();
+      wait_idle(3000, "idle_reset, both resets");
+    end
+  endtask
+
+  task automatic run_test(input string name);
+    case (name)
+      "workload": test_workload();
+      "counts": test_counts();
+      "frames": test_frames();
+      "starvation": test_starvation();
+      "backpressure": test_backpressure();
+      "apb": test_apb();
+      "reset_alone": test_reset_alone();
+      "reset_length": test_reset_length();
+      "reset_counts": test_reset_counts();
+      "idle": test_idle();
+      "idle_reset": test_idle_reset();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   initial begin : main
     int seed_value;
+    string then_name;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed_value))
@@ -2129,19 +2569,15 @@ module mmse_slot_tb;
     watchdog_ns = 20000.0;
     $display("test %s, seed %0d, core_clk %0.3f ns, apb_clk %0.3f ns", test_name, seed_value, core_period_ns, apb_period_ns);
     bring_up();
-    case (test_name)
-      "workload": test_workload();
-      "counts": test_counts();
-      "frames": test_frames();
-      "starvation": test_starvation();
-      "backpressure": test_backpressure();
-      "apb": test_apb();
-      "reset_alone": test_reset_alone();
-      "reset_length": test_reset_length();
-      "reset_counts": test_reset_counts();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    run_test(test_name);
+
+    // a second test in the same run, since the bench is held to twelve runs
+    if ($value$plusargs("then=%s", then_name)) begin
+      $display("then test %s", then_name);
+      run_test(then_name);
+    end
     core_cycles(20);
+    $display("STATUS.IDLE judged in %0d reads of 1 and %0d of 0", idle_one_reads, idle_zero_reads);
     if (errors == 0)
       $display("BENCH PASS");
     else
diff --git a/tb/unit/io_apb_regs_tb.sv b/tb/unit/io_apb_regs_tb.sv
index f36ad9a..e0697c6 100644
--- a/tb/unit/io_apb_regs_tb.sv
+++ b/tb/unit/io_apb_regs_tb.sv
@@ -26,6 +26,7 @@ module io_apb_regs_tb;
   wire        apb_irq;
   wire        ctrl_enable;
   reg         core_reset_notice = 1'b0;
+  reg         core_idle_notice = 1'b0;
   reg  [7:0]  retired_gray = 8'd0;
   reg  [7:0]  framing_gray = 8'd0;
   reg  [7:0]  saturation_gray = 8'd0;
@@ -45,6 +46,7 @@ module io_apb_regs_tb;
     .apb_irq(apb_irq),
     .ctrl_enable(ctrl_enable),
     .core_reset_notice(core_reset_notice),
+    .core_idle_notice(core_idle_notice),
     .retired_gray(retired_gray),
     .framing_gray(framing_gray),
     .saturation_gray(saturation_gray)
@@ -199,7 +201,7 @@ module io_apb_regs_tb;
       fail("ENABLE not set after reset");
 
     // reset values and the map
-    check_register(ID, 32'h4D4D5301, 1'b0);
+    check_register(ID, 32'h4D4D5302, 1'b0);
     check_register(CTRL, 32'h1, 1'b0);
     check_register(STATUS, 32'h0, 1'b0);
     check_register(RETIRED, 32'h0, 1'b0);
@@ -232,7 +234,7 @@ module io_apb_regs_tb;
     write_register(STATUS, 32'hFFFFFFFF, 1'b0);
     write_register(RETIRED, 32'hFF, 1'b0);
     write_register(ERRORS, 32'hFFFF, 1'b0);
-    check_register(ID, 32'h4D4D5301, 1'b0);
+    check_register(ID, 32'h4D4D5302, 1'b0);
     check_register(RETIRED, 32'h0, 1'b0);
     check_register(ERRORS, 32'h0, 1'b0);
 
@@ -247,11 +249,37 @@ module io_apb_regs_tb;
     check_register(SCRATCH, scratch, 1'b0);
     check_register(CTRL, 32'h1, 1'b0);
 
-    // STATUS follows the core reset notice
+    // STATUS follows the core reset notice and the idle status
     core_reset_notice = 1'b1;
     check_register(STATUS, 32'h1, 1'b0);
     core_reset_notice = 1'b0;
     check_register(STATUS, 32'h0, 1'b0);
+    core_idle_notice = 1'b1;
+    check_register(STATUS, 32'h2, 1'b0);
+    core_reset_notice = 1'b1;
+    check_register(STATUS, 32'h3, 1'b0);
+    core_idle_notice = 1'b0;
+    check_register(STATUS, 32'h1, 1'b0);
+    core_reset_notice = 1'b0;
+    for (round = 0; round < 24; round = round + 1) begin
+      value = $urandom;
+      @(negedge clk);
+      core_idle_notice = value[0];
+      core_reset_notice = value[1];
+      check_register(STATUS, {30'd0, value[0], value[1]}, 1'b0);
+    end
+
+    // with IDLE set, other registers, unmapped reads and writes to STATUS still read as before
+    core_idle_notice = 1'b1;
+    core_reset_notice = 1'b0;
+    check_register(ID, 32'h4D4D5302, 1'b0);
+    check_register(CTRL, 32'h1, 1'b0);
+    check_register(IRQ_STATUS, 32'h0, 1'b0);
+    check_register(12'h028, 32'h0, 1'b1);
+    check_register(12'h808, 32'h0, 1'b1);
+    write_register(STATUS, 32'h0, 1'b0);
+    check_register(STATUS, 32'h2, 1'b0);
+    core_idle_notice = 1'b0;
 
     // count steps set their status bits; RW1C clears only where 1 is written
     write_register(IRQ_ENABLE, 32'h7, 1'b0);
@@ -311,6 +339,16 @@ module io_apb_regs_tb;
     check_register(SCRATCH, 32'h0, 1'b0);
     check_register(IRQ_ENABLE, 32'h0, 1'b0);
     check_counts();
+
+    // IDLE comes from the core, so an APB reset passes it through unchanged
+    core_idle_notice = 1'b1;
+    @(negedge clk);
+    reset = 1'b1;
+    repeat (3) @(negedge clk);
+    reset = 1'b0;
+    check_register(STATUS, 32'h2, 1'b0);
+    core_idle_notice = 1'b0;
+    check_register(STATUS, 32'h0, 1'b0);
     write_register(IRQ_ENABLE, 32'h7, 1'b0);
 
     // a transfer held off by reset completes after it with one wait state
@@ -364,7 +402,7 @@ module io_apb_regs_tb;
     reset = 1'b1;
     repeat (3) @(negedge clk);
     reset = 1'b0;
-    check_register(ID, 32'h4D4D5301, 1'b0);
+    check_register(ID, 32'h4D4D5302, 1'b0);
 
     // back-to-back transfers with random spacing
     for (round = 0; round < 50; round = round + 1) begin
diff --git a/tb/unit/io_counts_tb.sv b/tb/unit/io_counts_tb.sv
index b88131c..0d90e95 100644
--- a/tb/unit/io_counts_tb.sv
+++ b/tb/unit/io_counts_tb.sv
@@ -113,6 +113,7 @@ module io_counts_tb;
     .apb_irq(apb_irq),
     .ctrl_enable(ctrl_enable),
     .core_reset_notice(core_reset_seen),
+    .core_idle_notice(1'b0),
     .retired_gray(retired_gray),
     .framing_gray(framing_gray),
     .saturation_gray(saturation_gray)
