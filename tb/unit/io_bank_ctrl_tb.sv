`timescale 1ns/1ps

module io_bank_ctrl_tb;

  localparam READ_LATENCY = 3;

  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  reg          reset = 1'b1;
  reg          stall = 1'b0;
  reg          bank_read = 1'b0;
  reg  [7:0]   bank_read_addr = 8'd0;
  wire [127:0] bank_read_data;
  wire         bank_read_valid;
  reg          ingest_valid = 1'b0;
  reg  [7:0]   ingest_addr = 8'd0;
  reg  [127:0] ingest_data = 128'd0;
  wire         ingest_ready;

  mmse_bank_ctrl dut (
    .clk(clk),
    .reset(reset),
    .stall(stall),
    .scan_en(1'b0),
    .bank_read(bank_read),
    .bank_read_addr(bank_read_addr),
    .bank_read_data(bank_read_data),
    .bank_read_valid(bank_read_valid),
    .ingest_valid(ingest_valid),
    .ingest_addr(ingest_addr),
    .ingest_data(ingest_data),
    .ingest_ready(ingest_ready)
  );

  integer errors = 0;
  integer cycle = 0;
  integer seed = 1;
  integer stall_percent = 20;
  integer read_percent = 70;
  integer write_percent = 70;

  task automatic fail(input string message);
    begin
      if (errors < 20)
        $display("ERROR at cycle %0d: %s", cycle, message);
      errors = errors + 1;
    end
  endtask

  // reference memory, updated when a write is taken
  reg [127:0] memory [0:255];

  // requests of unstalled cycles, indexed by unstalled cycle count
  reg        request_valid [0:65535];
  reg [7:0]  request_addr [0:65535];
  integer    unstalled = 0;

  // writes waiting in the source
  reg [7:0]   queue_addr [0:1023];
  reg [127:0] queue_data [0:1023];
  integer     queue_head = 0;
  integer     queue_tail = 0;

  reg     taken = 1'b0;
  integer reads_checked = 0;
  integer writes_taken = 0;
  integer stalled_cycles = 0;
  integer read_region = 0;
  integer phase_reads = 1;
  integer phase_stalls = 1;

  function automatic [127:0] random_word();
    random_word = {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic queue_write(input [7:0] addr, input [127:0] data);
    begin
      queue_addr[queue_tail % 1024] = addr;
      queue_data[queue_tail % 1024] = data;
      queue_tail = queue_tail + 1;
    end
  endtask

  // one cycle: drive after the falling edge, check before the rising one
  task automatic step();
    reg want_read;
    integer index;
    begin
      @(negedge clk);
      cycle = cycle + 1;
      if (taken) begin
        ingest_valid = 1'b0;
        taken = 1'b0;
      end

      stall = phase_stalls && ($urandom % 100 < stall_percent);
      want_read = phase_reads && ($urandom % 100 < read_percent);

      // reads go to the region that no write touches; while stalled the
      // request lines carry noise that must be ignored
      if (stall) begin
        bank_read = $urandom;
        bank_read_addr = $urandom;
      end else begin
        bank_read = want_read;
        bank_read_addr = {read_region[0], 7'(($urandom % 128))};
      end

      if (!ingest_valid || queue_head == queue_tail) begin
        ingest_valid = (queue_head != queue_tail) && ($urandom % 100 < write_percent);
        if (ingest_valid) begin
          ingest_addr = queue_addr[queue_head % 1024];
          ingest_data = queue_data[queue_head % 1024];
        end
      end

      #0.1;

      if (!reset) begin
        if (!stall) begin
          // expected port decision of this cycle
          if (unstalled >= 1 && request_valid[unstalled - 1]) begin
            if (ingest_ready !== 1'b0)
              fail("ingest_ready high while a read takes the port");
          end else if (ingest_ready !== 1'b1) begin
            fail("ingest_ready low with the port free");
          end

          // read data exactly READ_LATENCY unstalled cycles after the request
          index = unstalled - READ_LATENCY;
          if (index >= 0 && request_valid[index]) begin
            if (bank_read_valid !== 1'b1)
              fail($sformatf("no read data for request %0d", index));
            else if (bank_read_data !== memory[request_addr[index]])
              fail($sformatf("read of %0d gave %h, expected %h", request_addr[index], bank_read_data, memory[request_addr[index]]));
            else
              reads_checked = reads_checked + 1;
          end else if (bank_read_valid !== 1'b0) begin
            fail("read data valid with no request");
          end

          request_valid[unstalled] = bank_read;
          request_addr[unstalled] = bank_read_addr;
          unstalled = unstalled + 1;
        end else begin
          stalled_cycles = stalled_cycles + 1;
          if (ingest_ready !== 1'b1)
            fail("ingest_ready low in a stalled cycle");
        end

        if (ingest_valid && ingest_ready) begin
          memory[ingest_addr] = ingest_data;
          queue_head = queue_head + 1;
          writes_taken = writes_taken + 1;
          taken = 1'b1;
        end
      end
    end
  endtask

  // writes still in the two write registers complete in free cycles
  task automatic drain();
    begin
      phase_reads = 0;
      phase_stalls = 0;
      while (queue_head != queue_tail)
        step();
      repeat (READ_LATENCY + 3)
        step();
    end
  endtask

  task automatic start_reset(input integer cycles);
    begin
      @(negedge clk);
      reset = 1'b1;
      ingest_valid = 1'b0;
      taken = 1'b0;
      queue_head = queue_tail;
      repeat (cycles) @(negedge clk);
      stall = $urandom % 2;
      bank_read = 1'b0;
      reset = 1'b0;
      request_valid[0] = 1'b0;
      unstalled = stall ? 0 : 1;
    end
  endtask

  task automatic fill_all();
    integer addr;
    begin
      for (addr = 0; addr < 256; addr = addr + 1)
        queue_write(addr[7:0], random_word());
      drain();
    end
  endtask

  task automatic run_round(input integer cycles);
    integer count;
    begin
      read_region = read_region ^ 1;
      for (count = 0; count < 160; count = count + 1)
        queue_write({~read_region[0], 7'(($urandom % 128))}, random_word());
      phase_reads = 1;
      phase_stalls = 1;
      repeat (cycles)
        step();
      drain();
    end
  endtask

  task automatic read_everything();
    integer addr;
    begin
      phase_reads = 0;
      phase_stalls = 0;
      for (addr = 0; addr < 256; addr = addr + 1) begin
        @(negedge clk);
        cycle = cycle + 1;
        stall = 1'b0;
        bank_read = 1'b1;
        bank_read_addr = addr[7:0];
        #0.1;
        if (unstalled >= READ_LATENCY && request_valid[unstalled - READ_LATENCY]) begin
          if (bank_read_data !== memory[request_addr[unstalled - READ_LATENCY]])
            fail($sformatf("final read of %0d wrong", request_addr[unstalled - READ_LATENCY]));
          else
            reads_checked = reads_checked + 1;
        end
        request_valid[unstalled] = 1'b1;
        request_addr[unstalled] = addr[7:0];
        unstalled = unstalled + 1;
      end
      repeat (READ_LATENCY) begin
        @(negedge clk);
        bank_read = 1'b0;
        #0.1;
        if (bank_read_data !== memory[request_addr[unstalled - READ_LATENCY]])
          fail($sformatf("final read of %0d gave %h, expected %h, valid %b", request_addr[unstalled - READ_LATENCY], bank_read_data, memory[request_addr[unstalled - READ_LATENCY]], bank_read_valid));
        else
          reads_checked = reads_checked + 1;
        request_valid[unstalled] = 1'b0;
        unstalled = unstalled + 1;
      end
    end
  endtask

  integer round;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("stall_percent=%d", stall_percent))
      stall_percent = 20;

    repeat (4) @(negedge clk);
    reset = 1'b0;

    fill_all();
    for (round = 0; round < 30; round = round + 1)
      run_round(300);

    // long stalls: every cycle offset of a stall against a read burst
    stall_percent = 90;
    for (round = 0; round < 6; round = round + 1)
      run_round(200);
    stall_percent = 20;

    // reset in mid-traffic, then a clean start
    phase_reads = 1;
    phase_stalls = 1;
    queue_write({~read_region[0], 7'd5}, random_word());
    repeat (7)
      step();
    start_reset(3);
    repeat (READ_LATENCY + 1) begin
      step();
    end
    fill_all();
    for (round = 0; round < 4; round = round + 1)
      run_round(300);

    // stalls and reads from the first cycle after a reset
    for (round = 0; round < 20; round = round + 1) begin
      start_reset(2);
      phase_reads = 1;
      phase_stalls = 1;
      stall_percent = 50;
      repeat (12)
        step();
    end
    stall_percent = 20;
    drain();
    read_everything();

    $display("checked %0d reads and %0d writes, %0d stalled cycles", reads_checked, writes_taken, stalled_cycles);
    if (reads_checked < 1000 || stalled_cycles < 100)
      fail("too little traffic");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
