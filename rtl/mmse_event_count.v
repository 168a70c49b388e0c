module mmse_event_count (
  input        clk,
  input        reset_counts,
  input        scan_en,
  input        event_pulse,
  output [7:0] count_gray
);

  localparam PACE_LAST = 5'd31;

  reg [7:0] total;
  reg [7:0] sent;
  reg [7:0] gray;
  reg [4:0] pace;

  wire       step = (total != sent) & (pace == PACE_LAST);
  wire [7:0] sent_next = sent + 8'd1;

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
    end else begin
      if (event_pulse)
        total <= total + 8'd1;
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

endmodule
