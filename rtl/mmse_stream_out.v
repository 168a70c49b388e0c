module mmse_stream_out (
  input          clk,
  input          reset,
  input          scan_en,
  input          copy_valid,
  input  [143:0] copy_data,
  input          copy_last,
  input  [7:0]   copy_tag,
  input          copy_saturated,
  input          copy_error,
  output         copy_ready,
  output         sol_tvalid,
  input          sol_tready,
  output [127:0] sol_tdata,
  output         sol_tlast,
  output [9:0]   sol_tuser,
  output         event_retire,
  output         event_framing,
  output         event_saturation
);

  // output rounding, sat(round(v, 2), 16) on each half
  wire [127:0] rounded;
  wire [7:0]   clipped;

  genvar half;
  generate
    for (half = 0; half < 8; half = half + 1) begin : narrow
      wire [17:0] wide = copy_data[18*half +: 18];
      wire [18:0] biased = {wide[17], wide} + (wide[17] ? 19'd1 : 19'd2);
      wire [16:0] shifted = biased[18:2];

      // an 18-bit value rounded by two bits can only overflow upwards
      wire over = ~shifted[16] & shifted[15];

      assign rounded[16*half +: 16] = over ? 16'h7fff : shifted[15:0];
      assign clipped[half] = over;
    end
  endgenerate

  wire beat_saturated = copy_saturated | (|clipped);

  // solution FIFO, filled by one copy and drained whole
  reg  [1:0] beat_index;
  reg        full;
  reg        ready;
  reg  [7:0] solution_tag;
  reg        solution_error;
  reg        solution_saturated;
  reg        retire_pulse;
  reg        framing_pulse;
  reg        saturation_pulse;
  wire [127:0] fifo_data [0:3];

  wire fill = copy_valid & ~full;
  wire fill_last = fill & (beat_index == 2'd3);
  wire second_valid;
  wire move = full & ~second_valid;
  wire move_last = move & (beat_index == 2'd3);
  wire solution_saturated_next = (beat_index != 2'd0 & solution_saturated) | beat_saturated;

  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : fifo
      wire entry_clk;
      reg  [127:0] data;

      mmse_clock_gate u_entry_gate (
        .clk(clk),
        .enable(fill & (beat_index == entry)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= rounded;
      end

      assign fifo_data[entry] = data;
    end
  endgenerate

  wire status_clk;

  mmse_clock_gate u_status_gate (
    .clk(clk),
    .enable(fill),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always @(posedge status_clk) begin
    if (beat_index == 2'd0) begin
      solution_tag <= copy_tag;
      solution_error <= copy_error;
    end
    solution_saturated <= solution_saturated_next;
  end

  always @(posedge clk) begin
    if (reset) begin
      beat_index <= 2'd0;
      full <= 1'b0;
      ready <= 1'b1;
      retire_pulse <= 1'b0;
      framing_pulse <= 1'b0;
      saturation_pulse <= 1'b0;
    end else begin
      if (fill | move)
        beat_index <= beat_index + 2'd1;
      if (fill_last)
        full <= 1'b1;
      else if (move_last)
        full <= 1'b0;
      ready <= move_last | (ready & ~copy_valid);
      retire_pulse <= fill_last;
      framing_pulse <= fill_last & solution_error;
      saturation_pulse <= fill_last & solution_saturated_next;
    end
  end

  assign copy_ready = ready;
  assign event_retire = retire_pulse;
  assign event_framing = framing_pulse;
  assign event_saturation = saturation_pulse;

  always @(posedge clk) begin
    if (!reset) begin
      copy_only_when_ready: assert (!copy_valid || ready || beat_index != 2'd0);
      copy_never_into_full: assert (!copy_valid || !full);
      copy_last_on_beat3: assert (!fill || copy_last == (beat_index == 2'd3));
    end
  end

  // output skid, the first register drives the port
  reg          out_valid;
  reg  [127:0] out_data;
  reg          out_last;
  reg  [9:0]   out_user;
  reg          spare_valid;
  reg  [127:0] spare_data;
  reg          spare_last;
  reg  [9:0]   spare_user;

  wire [9:0] solution_user = {solution_error, solution_saturated, solution_tag};
  wire       out_take = sol_tvalid & sol_tready;
  wire       out_free = out_take | ~out_valid;
  wire       out_load = out_free & (spare_valid | move);
  wire       spare_load = move & ~out_free;

  assign second_valid = spare_valid;

  always @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_free)
        out_valid <= spare_valid | move;
      if (out_free)
        spare_valid <= 1'b0;
      else if (move)
        spare_valid <= 1'b1;
    end
  end

  wire out_clk;
  wire spare_clk;

  mmse_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load | reset),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  mmse_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always @(posedge out_clk) begin
    if (spare_valid)
      out_data <= spare_data;
    else
      out_data <= fifo_data[beat_index];
  end

  // last and user are control outputs, so they are known from reset on
  always @(posedge out_clk) begin
    if (reset) begin
      out_last <= 1'b0;
      out_user <= 10'd0;
    end else if (spare_valid) begin
      out_last <= spare_last;
      out_user <= spare_user;
    end else begin
      out_last <= beat_index == 2'd3;
      out_user <= solution_user;
    end
  end

  always @(posedge spare_clk) begin
    spare_data <= fifo_data[beat_index];
    spare_last <= beat_index == 2'd3;
    spare_user <= solution_user;
  end

  assign sol_tvalid = out_valid & ~reset;
  assign sol_tdata = out_data;
  assign sol_tlast = out_last;
  assign sol_tuser = out_user;

endmodule
