module mmse_event_count (
  input        clk,
  input        reset_counts,
  input        scan_en,
  input        event_pulse,
  output [7:0] count_gray,
  output       backlog_high
);

  localparam PACE_LAST = 5'd31;

  reg [7:0] total;
  reg [7:0] sent;
  reg [7:0] gray;
  reg [4:0] pace;
  reg       backlog_half;

  wire       step = (total != sent) & (pace == PACE_LAST);
  wire [7:0] sent_next = sent + 8'd1;

  // steps queued after this cycle; the ingest takes no new frame while 128
  // or more are queued, so the backlog stays far below the 256 that the two
  // counts can tell apart
  wire [7:0] total_after = event_pulse ? total + 8'd1 : total;
  wire [7:0] sent_after = step ? sent_next : sent;
  wire [7:0] backlog_after = total_after - sent_after;

  wire count_clk;

  mmse_clock_gate u_count_gate (
    .clk(clk),
    .enable(reset_counts | event_pulse | step | (pace != PACE_LAST)),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  // one Gray step per 32 cycles at most, so that the other domain never
  // samples two steps at once; faster events wait in total
  always @(posedge count_clk) begin
    if (reset_counts) begin
      total <= 8'd0;
      sent <= 8'd0;
      gray <= 8'd0;
      pace <= 5'd0;
      backlog_half <= 1'b0;
    end else begin
      backlog_half <= backlog_after[7];
      if (event_pulse)
        total <= total_after;
      if (step) begin
        sent <= sent_next;
        gray <= sent_next ^ (sent_next >> 1);
        pace <= 5'd0;
      end else if (pace != PACE_LAST) begin
        pace <= pace + 5'd1;
      end
    end
  end

  assign count_gray = gray;
  assign backlog_high = backlog_half;

endmodule
