module mmse_stream_in (
  input          clk,
  input          reset,
  input          scan_en,
  input          ctrl_enable,
  input          count_hold,
  input          gram_tvalid,
  output         gram_tready,
  input  [127:0] gram_tdata,
  input          gram_tlast,
  input  [11:0]  gram_tuser,
  output         problem_valid,
  output [1:0]   problem_slot,
  output [7:0]   problem_tag,
  output         problem_method,
  output [2:0]   problem_count,
  output         problem_error,
  input          problem_take,
  input          slot_release,
  output [2:0]   slots_in_use,
  output         ingest_valid,
  output [7:0]   ingest_addr,
  output [127:0] ingest_data,
  input          ingest_ready
);

  localparam LAST_BEAT = 7'd67;

  // ctrl_enable arrives already synchronized to clk
  wire enable = ctrl_enable;

  // port side: slot allocation at the first beat of a frame
  reg       ready;
  reg       port_at_start;
  reg [1:0] fill_slot;
  reg [1:0] release_slot;
  reg [2:0] slot_used;

  assign gram_tready = ready & ~reset;

  wire accept = gram_tvalid & gram_tready;
  wire allocate = accept & port_at_start;

  wire [1:0] fill_slot_next = allocate ? (fill_slot == 2'd2 ? 2'd0 : fill_slot + 2'd1) : fill_slot;
  wire [1:0] release_slot_next = slot_release ? (release_slot == 2'd2 ? 2'd0 : release_slot + 2'd1) : release_slot;
  wire       port_at_start_next = accept ? gram_tlast : port_at_start;

  reg [2:0] slot_used_next;

  always @(*) begin
    slot_used_next = slot_used;
    if (allocate)
      slot_used_next[fill_slot] = 1'b1;
    if (slot_release)
      slot_used_next[release_slot] = 1'b0;
  end

  // skid
  reg  [1:0] skid_count;
  reg        skid_write_ptr;
  reg        skid_read_ptr;
  wire [127:0] skid_data [0:1];
  wire [11:0]  skid_user [0:1];
  wire         skid_last [0:1];

  wire         head_present = skid_count != 2'd0;
  wire [127:0] head_data = skid_data[skid_read_ptr];
  wire [11:0]  head_user = skid_user[skid_read_ptr];
  wire         head_last = skid_last[skid_read_ptr];

  genvar entry;
  generate
    for (entry = 0; entry < 2; entry = entry + 1) begin : skid
      wire entry_clk;
      reg  [127:0] data;
      reg  [11:0]  user;
      reg          last;

      mmse_clock_gate u_entry_gate (
        .clk(clk),
        .enable(accept & (skid_write_ptr == entry)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= gram_tdata;
        user <= gram_tuser;
        last <= gram_tlast;
      end

      assign skid_data[entry] = data;
      assign skid_user[entry] = user;
      assign skid_last[entry] = last;
    end
  endgenerate

  // framing
  reg  [6:0] beat_index;
  reg        discarding;
  reg  [1:0] frame_slot;
  reg  [2:0] ingest_count;

  wire ingest_room = ingest_count != 3'd4;
  wire move = head_present & (discarding | ingest_room);
  wire push = move & ~discarding;
  wire frame_start = push & (beat_index == 7'd0);
  wire frame_end = move & head_last;
  wire last_beat = beat_index == LAST_BEAT;
  wire frame_error = push & (head_last ^ last_beat);

  wire [1:0] skid_count_next = skid_count + {1'b0, accept} - {1'b0, move};

  // A frame starts with ENABLE set, a free slot and no count holding it
  // back (128 or more steps queued in a status count). Ready leaves reset on
  // the same terms, so that a beat can be taken in the first cycle after
  // reset.
  wire start_allowed = enable & ~count_hold;

  always @(posedge clk) begin
    if (reset) begin
      ready <= start_allowed;
      port_at_start <= 1'b1;
      fill_slot <= 2'd0;
      release_slot <= 2'd0;
      slot_used <= 3'b000;
      skid_count <= 2'd0;
      skid_write_ptr <= 1'b0;
      skid_read_ptr <= 1'b0;
      beat_index <= 7'd0;
      discarding <= 1'b0;
      frame_slot <= 2'd0;
    end else begin
      ready <= (skid_count_next != 2'd2) & (~port_at_start_next | (start_allowed & ~slot_used_next[fill_slot_next]));
      port_at_start <= port_at_start_next;
      fill_slot <= fill_slot_next;
      release_slot <= release_slot_next;
      slot_used <= slot_used_next;
      skid_count <= skid_count_next;
      if (accept)
        skid_write_ptr <= ~skid_write_ptr;
      if (move)
        skid_read_ptr <= ~skid_read_ptr;
      if (frame_end) begin
        beat_index <= 7'd0;
        discarding <= 1'b0;
        frame_slot <= frame_slot == 2'd2 ? 2'd0 : frame_slot + 2'd1;
      end else if (push & last_beat) begin
        beat_index <= 7'd0;
        discarding <= 1'b1;
      end else if (push) begin
        beat_index <= beat_index + 7'd1;
      end
    end
  end

  // slot records
  wire [7:0] slot_tag [0:2];
  wire       slot_method [0:2];
  wire [2:0] slot_count [0:2];
  wire       slot_error [0:2];
  wire [7:0] slot_base [0:2];

  assign slot_base[0] = 8'd0;
  assign slot_base[1] = 8'd68;
  assign slot_base[2] = 8'd136;

  reg [2:0] slot_ended;
  reg [2:0] slot_written;
  reg [2:0] slot_taken;
  reg [1:0] written_slot;
  reg [1:0] take_slot;

  genvar slot;
  generate
    for (slot = 0; slot < 3; slot = slot + 1) begin : record
      wire record_clk;
      reg  [7:0] tag;
      reg        method;
      reg  [2:0] count;
      reg        error;

      mmse_clock_gate u_record_gate (
        .clk(clk),
        .enable((frame_start | frame_error) & (frame_slot == slot)),
        .test_enable(scan_en),
        .gated_clk(record_clk)
      );

      always @(posedge record_clk) begin
        if (frame_start) begin
          tag <= head_user[7:0];
          method <= head_user[8];
          count <= head_user[11:9];
        end
        error <= frame_error;
      end

      assign slot_tag[slot] = tag;
      assign slot_method[slot] = method;
      assign slot_count[slot] = count;
      assign slot_error[slot] = error;
    end
  endgenerate

  // ingest buffer
  reg  [1:0] ingest_write_ptr;
  reg  [1:0] ingest_read_ptr;
  wire [127:0] buffer_data [0:3];
  wire [7:0]   buffer_addr [0:3];
  wire         buffer_end [0:3];

  wire [7:0] beat_addr = slot_base[frame_slot] + {1'b0, beat_index};
  wire       beat_end = head_last | last_beat;

  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : buffer
      wire entry_clk;
      reg  [127:0] data;
      reg  [7:0]   addr;
      reg          last;

      mmse_clock_gate u_entry_gate (
        .clk(clk),
        .enable(push & (ingest_write_ptr == entry)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= head_data;
        addr <= beat_addr;
        last <= beat_end;
      end

      assign buffer_data[entry] = data;
      assign buffer_addr[entry] = addr;
      assign buffer_end[entry] = last;
    end
  endgenerate

  assign ingest_valid = ingest_count != 3'd0;
  assign ingest_addr = buffer_addr[ingest_read_ptr];
  assign ingest_data = buffer_data[ingest_read_ptr];

  wire pop = ingest_valid & ingest_ready;

  // the bank write path has two registers that advance with ingest_ready,
  // so the end of a frame is tracked through the same two steps
  reg end_in_stage1;
  reg end_in_stage2;

  wire frame_written = end_in_stage2 & ingest_ready;

  always @(posedge clk) begin
    if (reset) begin
      ingest_count <= 3'd0;
      ingest_write_ptr <= 2'd0;
      ingest_read_ptr <= 2'd0;
      end_in_stage1 <= 1'b0;
      end_in_stage2 <= 1'b0;
    end else begin
      ingest_count <= ingest_count + {2'b00, push} - {2'b00, pop};
      if (push)
        ingest_write_ptr <= ingest_write_ptr + 2'd1;
      if (pop)
        ingest_read_ptr <= ingest_read_ptr + 2'd1;
      if (ingest_ready) begin
        end_in_stage1 <= pop & buffer_end[ingest_read_ptr];
        end_in_stage2 <= end_in_stage1;
      end
    end
  end

  // slot ring
  always @(posedge clk) begin
    if (reset) begin
      slot_ended <= 3'b000;
      slot_written <= 3'b000;
      slot_taken <= 3'b000;
      written_slot <= 2'd0;
      take_slot <= 2'd0;
    end else begin
      if (frame_end)
        slot_ended[frame_slot] <= 1'b1;
      if (frame_written)
        slot_written[written_slot] <= 1'b1;
      if (problem_take)
        slot_taken[take_slot] <= 1'b1;
      if (slot_release) begin
        slot_ended[release_slot] <= 1'b0;
        slot_written[release_slot] <= 1'b0;
        slot_taken[release_slot] <= 1'b0;
      end
      if (frame_written)
        written_slot <= written_slot == 2'd2 ? 2'd0 : written_slot + 2'd1;
      if (problem_take)
        take_slot <= take_slot == 2'd2 ? 2'd0 : take_slot + 2'd1;
    end
  end

  assign slots_in_use = slot_used;

  assign problem_valid = slot_ended[take_slot] & slot_written[take_slot] & ~slot_taken[take_slot];
  assign problem_slot = take_slot;
  assign problem_tag = slot_tag[take_slot];
  assign problem_method = slot_method[take_slot];
  assign problem_count = slot_count[take_slot];
  assign problem_error = slot_error[take_slot];

  always @(posedge clk) begin
    if (!reset) begin
      take_when_valid: assert (!problem_take || problem_valid);
      release_when_taken: assert (!slot_release || slot_taken[release_slot]);
    end
  end

endmodule
