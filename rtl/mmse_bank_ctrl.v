module mmse_bank_ctrl (
  input          clk,
  input          reset,
  input          stall,
  input          scan_en,
  input          bank_read,
  input  [7:0]   bank_read_addr,
  output [127:0] bank_read_data,
  output         bank_read_valid,
  input          ingest_valid,
  input  [7:0]   ingest_addr,
  input  [127:0] ingest_data,
  output         ingest_ready
);

  // unstalled cycles from bank_read to bank_read_valid: request register,
  // SRAM access, read buffer head
  localparam READ_LATENCY = 3;

  // read request, held through a stall
  wire request_clk;
  wire request_addr_clk;
  reg  read_pending;
  reg  [7:0] read_addr;

  mmse_clock_gate u_request_gate (
    .clk(clk),
    .enable(~stall | reset),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  mmse_clock_gate u_request_addr_gate (
    .clk(clk),
    .enable(~stall & bank_read),
    .test_enable(scan_en),
    .gated_clk(request_addr_clk)
  );

  always @(posedge request_clk) begin
    if (reset)
      read_pending <= 1'b0;
    else
      read_pending <= bank_read;
  end

  always @(posedge request_addr_clk) begin
    read_addr <= bank_read_addr;
  end

  // port decision: a pending read goes first in an unstalled cycle, and the
  // whole write path holds while it does
  wire read_now = read_pending & ~stall;
  wire write_advance = ~read_now;

  assign ingest_ready = write_advance;

  // write path control, same registers for every bank
  wire write_control_clk;
  wire write_addr1_clk;
  wire write_addr2_clk;
  reg  write_valid1;
  reg  write_valid2;
  reg  [7:0] write_addr1;
  reg  [7:0] write_addr2;

  mmse_clock_gate u_write_control_gate (
    .clk(clk),
    .enable(write_advance | reset),
    .test_enable(scan_en),
    .gated_clk(write_control_clk)
  );

  mmse_clock_gate u_write_addr1_gate (
    .clk(clk),
    .enable(write_advance & ingest_valid),
    .test_enable(scan_en),
    .gated_clk(write_addr1_clk)
  );

  mmse_clock_gate u_write_addr2_gate (
    .clk(clk),
    .enable(write_advance & write_valid1),
    .test_enable(scan_en),
    .gated_clk(write_addr2_clk)
  );

  always @(posedge write_control_clk) begin
    if (reset) begin
      write_valid1 <= 1'b0;
      write_valid2 <= 1'b0;
    end else begin
      write_valid1 <= ingest_valid;
      write_valid2 <= write_valid1;
    end
  end

  always @(posedge write_addr1_clk) begin
    write_addr1 <= ingest_addr;
  end

  always @(posedge write_addr2_clk) begin
    write_addr2 <= write_addr1;
  end

  wire       write_now = write_valid2 & write_advance;
  wire [7:0] port_addr = read_now ? read_addr : write_addr2;

  // read buffer control
  // the buffer always holds one or two entries, the head being what the
  // solver sees. The second entry fills only in a stalled cycle and empties
  // in the first unstalled one, which never pushes.
  reg previous_unstalled;
  reg previous_read;
  reg head_valid;
  reg second_full;
  reg second_valid;

  // a read only happens in an unstalled cycle, so previous_read implies push
  wire pop = ~stall;
  wire push = previous_unstalled;
  wire head_from_second = pop & second_full;
  wire head_from_sram = pop & ~second_full;
  wire second_load = push & ~pop;
  wire head_load = head_from_second ? second_valid : head_from_sram & previous_read;

  always @(posedge clk) begin
    previous_unstalled <= ~stall;
  end

  always @(posedge clk) begin
    if (reset) begin
      previous_read <= 1'b0;
      head_valid <= 1'b0;
      second_full <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      previous_read <= read_now;
      if (head_from_second)
        head_valid <= second_valid;
      else if (pop)
        head_valid <= previous_read;
      if (second_load)
        second_valid <= previous_read;
      if (pop)
        second_full <= 1'b0;
      else
        second_full <= second_full | push;
    end
  end

  assign bank_read_valid = head_valid;

  always @(posedge clk) begin
    if (!reset)
      buffer_overflow: assert (!(second_full && push && !pop));
  end

  // per-bank write data, SRAM and read buffer data
  wire [31:0] read_word [0:3];
  wire [31:0] write_word [0:3];

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : port
      wire data1_clk;
      wire data2_clk;
      wire second_clk;
      wire head_clk;
      reg  [31:0] write_data1;
      reg  [31:0] write_data2;
      reg  [31:0] second_data;
      reg  [31:0] head_data;

      mmse_clock_gate u_data1_gate (
        .clk(clk),
        .enable(write_advance & ingest_valid),
        .test_enable(scan_en),
        .gated_clk(data1_clk)
      );

      mmse_clock_gate u_data2_gate (
        .clk(clk),
        .enable(write_advance & write_valid1),
        .test_enable(scan_en),
        .gated_clk(data2_clk)
      );

      mmse_clock_gate u_second_gate (
        .clk(clk),
        .enable(previous_read),
        .test_enable(scan_en),
        .gated_clk(second_clk)
      );

      mmse_clock_gate u_head_gate (
        .clk(clk),
        .enable(head_load),
        .test_enable(scan_en),
        .gated_clk(head_clk)
      );

      always @(posedge data1_clk) begin
        write_data1 <= ingest_data[32*bank +: 32];
      end

      always @(posedge data2_clk) begin
        write_data2 <= write_data1;
      end

      always @(posedge second_clk) begin
        second_data <= read_word[bank];
      end

      always @(posedge head_clk) begin
        if (head_from_second)
          head_data <= second_data;
        else
          head_data <= read_word[bank];
      end

      assign write_word[bank] = write_data2;
      assign bank_read_data[32*bank +: 32] = head_data;
    end
  endgenerate

  // banks, one per column group
  mmse_sram_bank u_bank0 (
    .clk(clk),
    .read_en(read_now),
    .write_en(write_now),
    .addr(port_addr),
    .write_data(write_word[0]),
    .read_data(read_word[0])
  );

  mmse_sram_bank u_bank1 (
    .clk(clk),
    .read_en(read_now),
    .write_en(write_now),
    .addr(port_addr),
    .write_data(write_word[1]),
    .read_data(read_word[1])
  );

  mmse_sram_bank u_bank2 (
    .clk(clk),
    .read_en(read_now),
    .write_en(write_now),
    .addr(port_addr),
    .write_data(write_word[2]),
    .read_data(read_word[2])
  );

  mmse_sram_bank u_bank3 (
    .clk(clk),
    .read_en(read_now),
    .write_en(write_now),
    .addr(port_addr),
    .write_data(write_word[3]),
    .read_data(read_word[3])
  );

endmodule
