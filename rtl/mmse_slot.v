module mmse_slot #(
  parameter LANES = 4
) (
  input          core_clk,
  input          apb_clk,
  input          core_rst_n,
  input          apb_rst_n,
  input          gram_tvalid,
  output         gram_tready,
  input  [127:0] gram_tdata,
  input          gram_tlast,
  input  [11:0]  gram_tuser,
  output         sol_tvalid,
  input          sol_tready,
  output [127:0] sol_tdata,
  output         sol_tlast,
  output [9:0]   sol_tuser,
  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [11:0]  apb_paddr,
  input  [31:0]  apb_pwdata,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr,
  output         apb_irq,
  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  localparam SLICES = 4 / LANES;
  localparam READ_LATENCY = 3;
  localparam ALPHA_LATENCY = 13;
  localparam BETA_LATENCY = 7;
  localparam DIAG_LATENCY = 8;

  // chains are stitched in layout, so scan_in has no reader here
  assign scan_out = 8'd0;

  // resets and crossings
  wire core_reset;
  wire apb_reset_sync;
  wire apb_reset;
  wire core_reset_notice;
  wire count_clear_request;
  wire count_clear_notice;
  wire ctrl_enable_apb;
  wire ctrl_enable;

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

  mmse_sync u_core_reset_notice_sync (
    .clk(apb_clk),
    .d(core_reset),
    .q(core_reset_notice)
  );

  // the counts' clear request of a reset of both domains, and the APB
  // domain's reset, held over the clear
  mmse_count_clear u_count_clear (
    .clk(apb_clk),
    .reset_in(apb_reset_sync),
    .core_reset_notice(core_reset_notice),
    .request(count_clear_request),
    .reset(apb_reset)
  );

  mmse_sync u_count_clear_sync (
    .clk(core_clk),
    .d(count_clear_request),
    .q(count_clear_notice)
  );

  mmse_sync u_enable_sync (
    .clk(core_clk),
    .d(ctrl_enable_apb),
    .q(ctrl_enable)
  );

  // a frame start waits while a status count has 128 or more steps queued
  wire       retired_backlog;
  wire       framing_backlog;
  wire       saturation_backlog;
  wire       count_hold = retired_backlog | framing_backlog | saturation_backlog;

  // gram stream, slot ring and banks
  wire         stall;
  wire         problem_valid;
  wire [1:0]   problem_slot;
  wire [7:0]   problem_tag;
  wire         problem_method;
  wire [2:0]   problem_count;
  wire         problem_error;
  wire         problem_take;
  wire         slot_release;
  wire [2:0]   slots_in_use;
  wire         ingest_valid;
  wire [7:0]   ingest_addr;
  wire [127:0] ingest_data;
  wire         ingest_ready;
  wire         bank_read;
  wire [7:0]   bank_read_addr;
  wire [127:0] bank_read_data;
  wire         bank_read_valid;

  mmse_stream_in u_stream_in (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .ctrl_enable(ctrl_enable),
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
    .slots_in_use(slots_in_use),
    .ingest_valid(ingest_valid),
    .ingest_addr(ingest_addr),
    .ingest_data(ingest_data),
    .ingest_ready(ingest_ready)
  );

  mmse_bank_ctrl u_bank_ctrl (
    .clk(core_clk),
    .reset(core_reset),
    .stall(stall),
    .scan_en(scan_en),
    .bank_read(bank_read),
    .bank_read_addr(bank_read_addr),
    .bank_read_data(bank_read_data),
    .bank_read_valid(bank_read_valid),
    .ingest_valid(ingest_valid),
    .ingest_addr(ingest_addr),
    .ingest_data(ingest_data),
    .ingest_ready(ingest_ready)
  );

  // sequencer
  wire [3:0]       op_kind;
  wire [1:0]       op_entry;
  wire             op_half;
  wire [3:0]       op_element;
  wire             op_first;
  wire             op_last;
  wire             op_start;
  wire             op_diag_clear;
  wire [1:0]       copy_entry;
  wire [143:0]     copy_x;
  wire             copy_ready;
  wire             copy_valid;
  wire [143:0]     copy_data;
  wire             copy_last;
  wire [7:0]       copy_tag;
  wire             copy_saturated;
  wire             copy_error;
  wire [LANES-1:0] lane_saturated;
  wire             reduce_saturated;
  wire             scalar_saturated;

  mmse_seq #(
    .LANES(LANES),
    .READ_LATENCY(READ_LATENCY),
    .ALPHA_LATENCY(ALPHA_LATENCY),
    .BETA_LATENCY(BETA_LATENCY),
    .DIAG_LATENCY(DIAG_LATENCY)
  ) u_seq (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .stall(stall),
    .problem_valid(problem_valid),
    .problem_slot(problem_slot),
    .problem_tag(problem_tag),
    .problem_method(problem_method),
    .problem_count(problem_count),
    .problem_error(problem_error),
    .problem_take(problem_take),
    .slot_release(slot_release),
    .bank_read(bank_read),
    .bank_read_addr(bank_read_addr),
    .bank_read_valid(bank_read_valid),
    .op_kind(op_kind),
    .op_entry(op_entry),
    .op_half(op_half),
    .op_element(op_element),
    .op_first(op_first),
    .op_last(op_last),
    .op_start(op_start),
    .op_diag_clear(op_diag_clear),
    .copy_entry(copy_entry),
    .copy_x(copy_x),
    .copy_ready(copy_ready),
    .copy_valid(copy_valid),
    .copy_data(copy_data),
    .copy_last(copy_last),
    .copy_tag(copy_tag),
    .copy_saturated(copy_saturated),
    .copy_error(copy_error),
    .lane_saturated(lane_saturated),
    .reduce_saturated(reduce_saturated),
    .scalar_saturated(scalar_saturated)
  );

  // scalar unit
  wire        scalar_valid;
  wire [2:0]  scalar_code;
  wire [39:0] scalar_value;
  wire [17:0] step;
  wire [17:0] diag_recip;
  wire [4:0]  diag_shift;
  wire        diag_skip;
  wire        diag_valid;

  mmse_scalar u_scalar (
    .clk(core_clk),
    .reset(core_reset),
    .stall(stall),
    .scan_en(scan_en),
    .op_valid(scalar_valid),
    .op_code(scalar_code),
    .op_value(scalar_value),
    .step(step),
    .step_valid(),
    .diag_recip(diag_recip),
    .diag_shift(diag_shift),
    .diag_skip(diag_skip),
    .diag_valid(diag_valid),
    .halt(),
    .saturated(scalar_saturated)
  );

  // vector register file
  wire [143:0] operand_x;
  wire [143:0] operand_r;
  wire [143:0] operand_p;
  wire [143:0] operand_ap;
  wire [7:0]   update_entry;
  wire [143:0] update_x;
  wire [143:0] update_r;
  wire [3:0]   x_write_enable;
  wire [7:0]   x_write_entry;
  wire [143:0] x_write_data;
  wire [3:0]   r_write_enable;
  wire [7:0]   r_write_entry;
  wire [143:0] r_write_data;
  wire [3:0]   p_write_enable;
  wire [7:0]   p_write_entry;
  wire [143:0] p_write_data;
  wire         ap_write_enable;
  wire [3:0]   ap_write_element;
  wire [35:0]  ap_write_data;
  wire         g_saturated;

  mmse_vrf u_vrf (
    .clk(core_clk),
    .reset(core_reset),
    .stall(stall),
    .scan_en(scan_en),
    .operand_entry(op_entry),
    .operand_x(operand_x),
    .operand_r(operand_r),
    .operand_p(operand_p),
    .operand_ap(operand_ap),
    .update_entry(update_entry),
    .update_x(update_x),
    .update_r(update_r),
    .copy_entry(copy_entry),
    .copy_x(copy_x),
    .x_write_enable(x_write_enable),
    .x_write_entry(x_write_entry),
    .x_write_data(x_write_data),
    .r_write_enable(r_write_enable),
    .r_write_entry(r_write_entry),
    .r_write_data(r_write_data),
    .p_write_enable(p_write_enable),
    .p_write_entry(p_write_entry),
    .p_write_data(p_write_data),
    .ap_write_enable(ap_write_enable),
    .ap_write_element(ap_write_element),
    .ap_write_data(ap_write_data),
    .diag_clear(op_diag_clear),
    .diag_valid(diag_valid),
    .diag_recip(diag_recip),
    .diag_shift(diag_shift),
    .diag_skip(diag_skip)
  );

  // lanes; lane l serves slices l, l + LANES, and so on
  wire [37*LANES-1:0] lane_re;
  wire [37*LANES-1:0] lane_im;

  genvar lane;
  genvar half;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_block
      wire [32*SLICES-1:0] bank_words;
      wire [36*SLICES-1:0] lane_operand_x;
      wire [36*SLICES-1:0] lane_operand_r;
      wire [36*SLICES-1:0] lane_operand_p;
      wire [36*SLICES-1:0] lane_operand_ap;
      wire [36*SLICES-1:0] lane_update_x;
      wire [36*SLICES-1:0] lane_update_r;
      wire [1:0]           lane_update_entry;
      wire [SLICES-1:0]    lane_x_write_enable;
      wire [1:0]           lane_x_write_entry;
      wire [35:0]          lane_x_write_data;
      wire [SLICES-1:0]    lane_r_write_enable;
      wire [1:0]           lane_r_write_entry;
      wire [35:0]          lane_r_write_data;
      wire [SLICES-1:0]    lane_p_write_enable;
      wire [1:0]           lane_p_write_entry;
      wire [35:0]          lane_p_write_data;

      for (half = 0; half < SLICES; half = half + 1) begin : slice_map
        localparam SLICE = LANES * half + lane;

        assign bank_words[32*half +: 32] = bank_read_data[32*SLICE +: 32];
        assign lane_operand_x[36*half +: 36] = operand_x[36*SLICE +: 36];
        assign lane_operand_r[36*half +: 36] = operand_r[36*SLICE +: 36];
        assign lane_operand_p[36*half +: 36] = operand_p[36*SLICE +: 36];
        assign lane_operand_ap[36*half +: 36] = operand_ap[36*SLICE +: 36];
        assign lane_update_x[36*half +: 36] = update_x[36*SLICE +: 36];
        assign lane_update_r[36*half +: 36] = update_r[36*SLICE +: 36];
        assign update_entry[2*SLICE +: 2] = lane_update_entry;
        assign x_write_enable[SLICE] = lane_x_write_enable[half];
        assign x_write_entry[2*SLICE +: 2] = lane_x_write_entry;
        assign x_write_data[36*SLICE +: 36] = lane_x_write_data;
        assign r_write_enable[SLICE] = lane_r_write_enable[half];
        assign r_write_entry[2*SLICE +: 2] = lane_r_write_entry;
        assign r_write_data[36*SLICE +: 36] = lane_r_write_data;
        assign p_write_enable[SLICE] = lane_p_write_enable[half];
        assign p_write_entry[2*SLICE +: 2] = lane_p_write_entry;
        assign p_write_data[36*SLICE +: 36] = lane_p_write_data;
      end

      mmse_lane #(
        .LANES(LANES),
        .INDEX(lane)
      ) u_lane (
        .clk(core_clk),
        .reset(core_reset),
        .stall(stall),
        .scan_en(scan_en),
        .op_kind(op_kind),
        .op_entry(op_entry),
        .op_half(op_half),
        .op_element(op_element),
        .bank_data(bank_words),
        .operand_x(lane_operand_x),
        .operand_r(lane_operand_r),
        .operand_p(lane_operand_p),
        .operand_ap(lane_operand_ap),
        .update_x(lane_update_x),
        .update_r(lane_update_r),
        .step(step),
        .gs_g(ap_write_data),
        .gs_g_saturated(g_saturated),
        .product_re(lane_re[37*lane +: 37]),
        .product_im(lane_im[37*lane +: 37]),
        .update_entry(lane_update_entry),
        .x_write_enable(lane_x_write_enable),
        .x_write_entry(lane_x_write_entry),
        .x_write_data(lane_x_write_data),
        .r_write_enable(lane_r_write_enable),
        .r_write_entry(lane_r_write_entry),
        .r_write_data(lane_r_write_data),
        .p_write_enable(lane_p_write_enable),
        .p_write_entry(lane_p_write_entry),
        .p_write_data(lane_p_write_data),
        .saturated(lane_saturated[lane])
      );
    end
  endgenerate

  // reduction tree
  mmse_reduce #(
    .LANES(LANES)
  ) u_reduce (
    .clk(core_clk),
    .reset(core_reset),
    .stall(stall),
    .scan_en(scan_en),
    .op_kind(op_kind),
    .op_element(op_element),
    .op_first(op_first),
    .op_last(op_last),
    .op_start(op_start),
    .bank_data(bank_read_data),
    .lane_re(lane_re),
    .lane_im(lane_im),
    .scalar_valid(scalar_valid),
    .scalar_code(scalar_code),
    .scalar_value(scalar_value),
    .ap_write_enable(ap_write_enable),
    .ap_write_element(ap_write_element),
    .ap_write_data(ap_write_data),
    .g_saturated(g_saturated),
    .saturated(reduce_saturated)
  );

  // solution stream
  wire event_retire;
  wire event_framing;
  wire event_saturation;

  mmse_stream_out u_stream_out (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .copy_valid(copy_valid),
    .copy_data(copy_data),
    .copy_last(copy_last),
    .copy_tag(copy_tag),
    .copy_saturated(copy_saturated),
    .copy_error(copy_error),
    .copy_ready(copy_ready),
    .sol_tvalid(sol_tvalid),
    .sol_tready(sol_tready),
    .sol_tdata(sol_tdata),
    .sol_tlast(sol_tlast),
    .sol_tuser(sol_tuser),
    .event_retire(event_retire),
    .event_framing(event_framing),
    .event_saturation(event_saturation)
  );

  // idle status
  // A stall with sol_tvalid low can only be a starved solver. A retirement
  // that stalls on the output FIFO finds the previous solution there, and
  // its beats hold the skid's output register until the last one has left.
  reg  core_idle;
  wire core_idle_notice;

  always @(posedge core_clk) begin
    if (core_reset)
      core_idle <= 1'b0;
    else
      core_idle <= stall & ~sol_tvalid & ~(|slots_in_use);
  end

  mmse_sync u_idle_sync (
    .clk(apb_clk),
    .d(core_idle),
    .q(core_idle_notice)
  );

  // event counts, cleared only in a reset of both domains
  wire       reset_counts = core_reset & count_clear_notice;
  wire [7:0] retired_gray;
  wire [7:0] framing_gray;
  wire [7:0] saturation_gray;

  mmse_event_count u_retired_count (
    .clk(core_clk),
    .reset_counts(reset_counts),
    .scan_en(scan_en),
    .event_pulse(event_retire),
    .count_gray(retired_gray),
    .backlog_high(retired_backlog)
  );

  mmse_event_count u_framing_count (
    .clk(core_clk),
    .reset_counts(reset_counts),
    .scan_en(scan_en),
    .event_pulse(event_framing),
    .count_gray(framing_gray),
    .backlog_high(framing_backlog)
  );

  mmse_event_count u_saturation_count (
    .clk(core_clk),
    .reset_counts(reset_counts),
    .scan_en(scan_en),
    .event_pulse(event_saturation),
    .count_gray(saturation_gray),
    .backlog_high(saturation_backlog)
  );

  // registers
  mmse_apb_regs u_apb_regs (
    .clk(apb_clk),
    .reset(apb_reset),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .ctrl_enable(ctrl_enable_apb),
    .core_reset_notice(core_reset_notice),
    .core_idle_notice(core_idle_notice),
    .retired_gray(retired_gray),
    .framing_gray(framing_gray),
    .saturation_gray(saturation_gray)
  );

endmodule
