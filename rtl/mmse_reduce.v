module mmse_reduce #(
  parameter LANES = 4
) (
  input                  clk,
  input                  reset,
  input                  stall,
  input                  scan_en,
  input  [3:0]           op_kind,
  input  [3:0]           op_element,
  input                  op_first,
  input                  op_last,
  input                  op_start,
  input  [127:0]         bank_data,
  input  [37*LANES-1:0]  lane_re,
  input  [37*LANES-1:0]  lane_im,
  output                 scalar_valid,
  output [2:0]           scalar_code,
  output [39:0]          scalar_value,
  output                 ap_write_enable,
  output [3:0]           ap_write_element,
  output [35:0]          ap_write_data,
  output                 g_saturated,
  output                 saturated
);

  localparam [3:0] KIND_MATRIX_P = 4'd1;
  localparam [3:0] KIND_MATRIX_X = 4'd2;
  localparam [3:0] KIND_DOT_PAP  = 4'd3;
  localparam [3:0] KIND_DOT_RR   = 4'd4;
  localparam [3:0] KIND_INIT_CG  = 4'd5;
  localparam [3:0] KIND_DIAG     = 4'd10;

  localparam [2:0] OP_START = 3'd0;
  localparam [2:0] OP_RS    = 3'd1;
  localparam [2:0] OP_PAP   = 3'd2;
  localparam [2:0] OP_RSNEW = 3'd3;
  localparam [2:0] OP_DIAG  = 3'd4;

  wire summed_kind = (op_kind == KIND_MATRIX_P) | (op_kind == KIND_MATRIX_X) | (op_kind == KIND_DOT_PAP) |
                     (op_kind == KIND_DOT_RR) | (op_kind == KIND_INIT_CG);
  wire diag_s0 = op_kind == KIND_DIAG;

  // op control, delayed to meet the lane products
  wire control_clk;

  mmse_clock_gate control_gate (
    .clk(clk),
    .enable(~stall | reset),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  reg [3:0] kind_s1;
  reg [3:0] kind_s2;
  reg [3:0] kind_s3;
  reg [3:0] kind_s4;
  reg [3:0] kind_s5;
  reg [3:0] kind_s6;
  reg [3:0] kind_s7;
  reg [3:0] kind_s8;
  reg [5:0] tail_s1;
  reg [5:0] tail_s2;
  reg [5:0] tail_s3;
  reg [5:0] tail_s4;
  reg [5:0] tail_s5;
  reg [5:0] tail_s6;
  reg [5:0] tail_s7;
  reg       scalar_valid_register;
  reg [2:0] scalar_code_register;
  reg       saturated_register;

  wire first_s6 = tail_s6[5];
  wire last_s6 = tail_s6[4];
  wire last_s7 = tail_s7[4];
  wire dot_s6 = (kind_s6 == KIND_DOT_PAP) | (kind_s6 == KIND_DOT_RR) | (kind_s6 == KIND_INIT_CG);
  wire matrix_s7 = (kind_s7 == KIND_MATRIX_P) | (kind_s7 == KIND_MATRIX_X);
  wire row_done_s7 = matrix_s7 & last_s7;
  wire dot_done_s6 = dot_s6 & last_s6;
  wire dot_over;
  wire row_over;

  reg [2:0] scalar_code_next;

  always @(*) begin
    if (op_start)
      scalar_code_next = OP_START;
    else if (diag_s0)
      scalar_code_next = OP_DIAG;
    else if (kind_s6 == KIND_DOT_PAP)
      scalar_code_next = OP_PAP;
    else if (kind_s6 == KIND_DOT_RR)
      scalar_code_next = OP_RSNEW;
    else
      scalar_code_next = OP_RS;
  end

  always @(posedge control_clk) begin
    if (reset) begin
      kind_s1 <= 4'd0;
      kind_s2 <= 4'd0;
      kind_s3 <= 4'd0;
      kind_s4 <= 4'd0;
      kind_s5 <= 4'd0;
      kind_s6 <= 4'd0;
      kind_s7 <= 4'd0;
      kind_s8 <= 4'd0;
      tail_s1 <= 6'd0;
      tail_s2 <= 6'd0;
      tail_s3 <= 6'd0;
      tail_s4 <= 6'd0;
      tail_s5 <= 6'd0;
      tail_s6 <= 6'd0;
      tail_s7 <= 6'd0;
      scalar_valid_register <= 1'b0;
      scalar_code_register <= OP_START;
      saturated_register <= 1'b0;
    end else begin
      kind_s1 <= summed_kind ? op_kind : 4'd0;
      kind_s2 <= kind_s1;
      kind_s3 <= kind_s2;
      kind_s4 <= kind_s3;
      kind_s5 <= kind_s4;
      kind_s6 <= kind_s5;
      kind_s7 <= kind_s6;
      kind_s8 <= row_done_s7 ? kind_s7 : 4'd0;
      tail_s1 <= {op_first, op_last, op_element};
      tail_s2 <= tail_s1;
      tail_s3 <= tail_s2;
      tail_s4 <= tail_s3;
      tail_s5 <= tail_s4;
      tail_s6 <= tail_s5;
      tail_s7 <= tail_s6;
      scalar_valid_register <= op_start | diag_s0 | dot_done_s6;
      scalar_code_register <= scalar_code_next;
      saturated_register <= (dot_s6 & dot_over) | ((kind_s7 == KIND_MATRIX_P) & last_s7 & row_over);
    end
  end

  // first adder level
  wire pair_clk;

  mmse_clock_gate pair_gate (
    .clk(clk),
    .enable((kind_s4 != 4'd0) & ~stall),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  reg  [37:0] pair0_re_s5;
  reg  [37:0] pair0_im_s5;
  wire [37:0] pair1_re_s5;
  wire [37:0] pair1_im_s5;

  wire [36:0] re0 = lane_re[0 +: 37];
  wire [36:0] re1 = lane_re[37 +: 37];
  wire [36:0] im0 = lane_im[0 +: 37];
  wire [36:0] im1 = lane_im[37 +: 37];

  always @(posedge pair_clk) begin
    pair0_re_s5 <= {re0[36], re0} + {re1[36], re1};
    pair0_im_s5 <= {im0[36], im0} + {im1[36], im1};
  end

  generate
    if (LANES == 4) begin : pair_four
      reg  [37:0] re_s5;
      reg  [37:0] im_s5;
      wire [36:0] re2 = lane_re[74 +: 37];
      wire [36:0] re3 = lane_re[111 +: 37];
      wire [36:0] im2 = lane_im[74 +: 37];
      wire [36:0] im3 = lane_im[111 +: 37];

      always @(posedge pair_clk) begin
        re_s5 <= {re2[36], re2} + {re3[36], re3};
        im_s5 <= {im2[36], im2} + {im3[36], im3};
      end

      assign pair1_re_s5 = re_s5;
      assign pair1_im_s5 = im_s5;
    end else begin : pair_two
      assign pair1_re_s5 = 38'd0;
      assign pair1_im_s5 = 38'd0;
    end
  endgenerate

  // second adder level
  wire total_clk;

  mmse_clock_gate total_gate (
    .clk(clk),
    .enable((kind_s5 != 4'd0) & ~stall),
    .test_enable(scan_en),
    .gated_clk(total_clk)
  );

  reg [38:0] total_re_s6;
  reg [38:0] total_im_s6;

  always @(posedge total_clk) begin
    total_re_s6 <= {pair0_re_s5[37], pair0_re_s5} + {pair1_re_s5[37], pair1_re_s5};
    total_im_s6 <= {pair0_im_s5[37], pair0_im_s5} + {pair1_im_s5[37], pair1_im_s5};
  end

  // accumulators; the I accumulator also carries the diagonal entry of a GS problem to the scalar unit
  wire accumulator_clk;

  mmse_clock_gate accumulator_gate (
    .clk(clk),
    .enable(((kind_s6 != 4'd0) | diag_s0) & ~stall),
    .test_enable(scan_en),
    .gated_clk(accumulator_clk)
  );

  reg [39:0] accumulator_i_s7;
  reg [39:0] accumulator_q_s7;

  wire [39:0] base_i = first_s6 ? 40'd0 : accumulator_i_s7;
  wire [39:0] base_q = first_s6 ? 40'd0 : accumulator_q_s7;
  wire [40:0] sum_i = {base_i[39], base_i} + {{2{total_re_s6[38]}}, total_re_s6};
  wire [39:0] sum_q = base_q + {total_im_s6[38], total_im_s6};
  wire [31:0] diagonal_word = bank_data[32*op_element[1:0] +: 32];

  assign dot_over = sum_i[40] != sum_i[39];

  always @(posedge accumulator_clk) begin
    if (diag_s0)
      accumulator_i_s7 <= {{24{diagonal_word[15]}}, diagonal_word[15:0]};
    else if (dot_over)
      accumulator_i_s7 <= {sum_i[40], {39{~sum_i[40]}}};
    else
      accumulator_i_s7 <= sum_i[39:0];
    accumulator_q_s7 <= sum_q;
  end

  assign scalar_valid = scalar_valid_register;
  assign scalar_code = scalar_code_register;
  assign scalar_value = accumulator_i_s7;

  // row result sat(round(sum, 14), 18)
  function [18:0] row_round;
    input [39:0] sum;
    reg          carry;
    reg   [26:0] wide;
    begin
      carry = sum[13] & (~sum[39] | (|sum[12:0]));
      wide = {sum[39], sum[39:14]} + {26'b0, carry};
      if (&wide[26:17] | ~|wide[26:17])
        row_round = {1'b0, wide[17:0]};
      else
        row_round = {1'b1, wide[26], {17{~wide[26]}}};
    end
  endfunction

  wire [18:0] row_i = row_round(accumulator_i_s7);
  wire [18:0] row_q = row_round(accumulator_q_s7);

  assign row_over = row_i[18] | row_q[18];

  wire row_clk;

  mmse_clock_gate row_gate (
    .clk(clk),
    .enable(row_done_s7 & ~stall),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  reg [35:0] row_s8;
  reg [3:0]  element_s8;
  reg        row_over_s8;

  always @(posedge row_clk) begin
    row_s8 <= {row_q[17:0], row_i[17:0]};
    element_s8 <= tail_s7[3:0];
    row_over_s8 <= row_over;
  end

  assign ap_write_enable = kind_s8 == KIND_MATRIX_P;
  assign ap_write_element = element_s8;
  assign ap_write_data = row_s8;
  assign g_saturated = row_over_s8;
  assign saturated = saturated_register;

  // the scalar unit takes one op a cycle
  always @(posedge clk) begin
    if (!reset) begin
      single_scalar_op: assert (!((op_start & diag_s0) | (op_start & dot_done_s6) | (diag_s0 & dot_done_s6)));
      single_accumulator_load: assert (!(diag_s0 & (kind_s6 != 4'd0)));
    end
  end

endmodule
