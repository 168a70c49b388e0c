module mmse_scalar (
  input         clk,
  input         reset,
  input         stall,
  input         scan_en,
  input         op_valid,
  input  [2:0]  op_code,
  input  [39:0] op_value,
  output [17:0] step,
  output        step_valid,
  output [17:0] diag_recip,
  output [4:0]  diag_shift,
  output        diag_skip,
  output        diag_valid,
  output        halt,
  output        saturated
);

  localparam [2:0] OP_START = 3'd0;
  localparam [2:0] OP_RS    = 3'd1;
  localparam [2:0] OP_PAP   = 3'd2;
  localparam [2:0] OP_RSNEW = 3'd3;
  localparam [2:0] OP_DIAG  = 3'd4;

  // result cycle after the op, in unstalled cycles
  localparam ALPHA_LATENCY = 13;
  localparam BETA_LATENCY  = 7;
  localparam DIAG_LATENCY  = 8;
  localparam HALT_LATENCY  = 3;

  // minimum op spacing, in unstalled cycles
  // an RSNEW reads the reciprocal of rs, which is written back 8 cycles after its RS or RSNEW. an RS or RSNEW
  // also replaces the rs mantissa that a PAP multiplies 8 cycles after it is issued, and an RSNEW issued 6 cycles
  // after a PAP would take the multiplier in the same cycle. a START clears halt and the saturation flag, so it
  // must not come before the step of the previous problem's last op. any other pair of ops can be issued back to
  // back.
  localparam RS_TO_RSNEW_SPACING = 7;
  localparam PAP_TO_RS_SPACING   = 7;

  // recip tag fields
  localparam TAG_WIDTH    = 10;
  localparam TAG_PAP      = 9;
  localparam TAG_DIAG     = 8;
  localparam TAG_ZERO     = 7;
  localparam TAG_OVERFLOW = 6;

  wire start = op_valid & (op_code == OP_START);
  wire op_accepted = op_valid & (op_code == OP_RS | op_code == OP_PAP | op_code == OP_RSNEW | op_code == OP_DIAG);

  // leading zeros by byte
  function [2:0] byte_leading_zeros;
    input [7:0] value;
    begin
      casez (value)
        8'b1???????: byte_leading_zeros = 3'd0;
        8'b01??????: byte_leading_zeros = 3'd1;
        8'b001?????: byte_leading_zeros = 3'd2;
        8'b0001????: byte_leading_zeros = 3'd3;
        8'b00001???: byte_leading_zeros = 3'd4;
        8'b000001??: byte_leading_zeros = 3'd5;
        8'b0000001?: byte_leading_zeros = 3'd6;
        default:     byte_leading_zeros = 3'd7;
      endcase
    end
  endfunction

  wire [4:0]  byte_zero;
  wire [14:0] byte_leading;

  genvar index;
  generate
    for (index = 0; index < 5; index = index + 1) begin : byte_count
      assign byte_zero[index] = ~|op_value[8 * index +: 8];
      assign byte_leading[3 * index +: 3] = byte_leading_zeros(op_value[8 * index +: 8]);
    end
  endgenerate

  wire value_zero = &byte_zero;

  // coarse shift by whole bytes, keeping bits 39:14 of the shifted word
  reg [2:0]  coarse_bytes;
  reg [2:0]  fine_bits;
  reg [25:0] coarse_window;

  always @(*) begin
    if (!byte_zero[4]) begin
      coarse_bytes = 3'd0;
      fine_bits = byte_leading[14:12];
      coarse_window = op_value[39:14];
    end else if (!byte_zero[3]) begin
      coarse_bytes = 3'd1;
      fine_bits = byte_leading[11:9];
      coarse_window = op_value[31:6];
    end else if (!byte_zero[2]) begin
      coarse_bytes = 3'd2;
      fine_bits = byte_leading[8:6];
      coarse_window = {op_value[23:0], 2'b0};
    end else if (!byte_zero[1]) begin
      coarse_bytes = 3'd3;
      fine_bits = byte_leading[5:3];
      coarse_window = {op_value[15:0], 10'b0};
    end else begin
      coarse_bytes = 3'd4;
      fine_bits = byte_leading[2:0];
      coarse_window = {op_value[7:0], 18'b0};
    end
  end

  // control registers
  wire control_clk;

  mmse_clock_gate control_gate (
    .clk(clk),
    .enable(~stall | reset),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  reg normalize1_valid;
  reg normalize2_valid;
  reg multiply1_valid;
  reg multiply2_valid;
  reg multiply3_valid;
  reg format_valid;
  reg step_valid_register;
  reg halt_register;
  reg saturated_register;

  reg  [2:0]  normalize2_op;
  reg         normalize2_nonpositive;
  reg         normalize2_zero;
  reg         rs_zero;
  wire        alpha_entry;
  wire        beta_entry;
  reg         format_clamp;

  wire pap_at_normalize2 = normalize2_valid & (normalize2_op == OP_PAP);
  wire rs_at_normalize2 = normalize2_valid & (normalize2_op == OP_RS | normalize2_op == OP_RSNEW);
  wire pap_halt = halt_register | normalize2_nonpositive | rs_zero;

  always @(posedge control_clk) begin
    if (reset) begin
      normalize1_valid <= 1'b0;
      normalize2_valid <= 1'b0;
      multiply1_valid <= 1'b0;
      multiply2_valid <= 1'b0;
      multiply3_valid <= 1'b0;
      format_valid <= 1'b0;
      step_valid_register <= 1'b0;
      halt_register <= 1'b0;
      saturated_register <= 1'b0;
      rs_zero <= 1'b0;
    end else begin
      normalize1_valid <= op_accepted;
      normalize2_valid <= normalize1_valid;
      multiply1_valid <= alpha_entry | beta_entry;
      multiply2_valid <= multiply1_valid;
      multiply3_valid <= multiply2_valid;
      format_valid <= multiply3_valid;
      step_valid_register <= format_valid;

      if (start)
        halt_register <= 1'b0;
      else if (pap_at_normalize2)
        halt_register <= pap_halt;

      if (rs_at_normalize2)
        rs_zero <= normalize2_zero;

      if (start)
        saturated_register <= 1'b0;
      else if (format_valid & format_clamp)
        saturated_register <= 1'b1;
    end
  end

  // normalization, leading zeros and coarse shift
  wire normalize1_clk;

  mmse_clock_gate normalize1_gate (
    .clk(clk),
    .enable(op_valid & ~stall),
    .test_enable(scan_en),
    .gated_clk(normalize1_clk)
  );

  reg [25:0] normalize1_window;
  reg [5:0]  normalize1_leading;
  reg        normalize1_zero;
  reg        normalize1_nonpositive;
  reg [2:0]  normalize1_op;

  always @(posedge normalize1_clk) begin
    normalize1_window <= coarse_window;
    normalize1_leading <= value_zero ? 6'd0 : {coarse_bytes, fine_bits};
    normalize1_zero <= value_zero;
    normalize1_nonpositive <= op_value[39] | value_zero;
    normalize1_op <= op_code;
  end

  // normalization, fine shift and mantissa rounding
  wire normalize2_clk;

  mmse_clock_gate normalize2_gate (
    .clk(clk),
    .enable(normalize1_valid & ~stall),
    .test_enable(scan_en),
    .gated_clk(normalize2_clk)
  );

  wire [25:0] fine_window = normalize1_window << normalize1_leading[2:0];
  wire [18:0] rounded_mantissa = fine_window[25:8] + fine_window[7];

  reg [17:0] normalize2_mantissa;
  reg [5:0]  normalize2_leading;

  // a carry out of the rounding gives m = 2^18, which becomes 2^17 with one leading zero less
  always @(posedge normalize2_clk) begin
    normalize2_mantissa <= {rounded_mantissa[18] | rounded_mantissa[17], rounded_mantissa[16:0]};
    normalize2_leading <= normalize1_leading - {5'b0, rounded_mantissa[18]};
    normalize2_zero <= normalize1_zero;
    normalize2_nonpositive <= normalize1_nonpositive;
    normalize2_op <= normalize1_op;
  end

  // rs held for the next quotients
  wire rs_clk;

  mmse_clock_gate rs_gate (
    .clk(clk),
    .enable(rs_at_normalize2 & ~stall),
    .test_enable(scan_en),
    .gated_clk(rs_clk)
  );

  reg [17:0] rs_mantissa;
  reg [5:0]  rs_leading;

  always @(posedge rs_clk) begin
    rs_mantissa <= normalize2_mantissa;
    rs_leading <= normalize2_leading;
  end

  // shift of the quotient, 21 + en - ed, negative when the quotient overflows
  wire [7:0] alpha_shift = 8'd21 + {2'b0, rs_leading} - {2'b0, normalize2_leading};
  wire [7:0] beta_shift = 8'd21 + {2'b0, normalize2_leading} - {2'b0, rs_leading};
  wire [5:0] diag_exponent = 6'd42 - normalize2_leading;

  // reciprocal
  wire                 recip_valid;
  wire [17:0]          recip_quotient;
  wire [TAG_WIDTH-1:0] recip_tag;

  wire                 recip_pap_flag = normalize2_op == OP_PAP;
  wire                 recip_diag_flag = normalize2_op == OP_DIAG;
  wire                 recip_zero_flag = recip_pap_flag ? pap_halt : normalize2_nonpositive;
  wire [5:0]           recip_field = recip_pap_flag ? alpha_shift[5:0] : diag_exponent;
  wire [TAG_WIDTH-1:0] recip_tag_in = {recip_pap_flag, recip_diag_flag, recip_zero_flag, alpha_shift[7], recip_field};

  mmse_recip #(
    .TAG_WIDTH(TAG_WIDTH)
  ) recip (
    .clk(clk),
    .reset(reset),
    .stall(stall),
    .scan_en(scan_en),
    .valid_in(normalize2_valid),
    .m(normalize2_mantissa),
    .tag_in(recip_tag_in),
    .valid_out(recip_valid),
    .q(recip_quotient),
    .tag_out(recip_tag)
  );

  // reciprocal of rs, prepared in the background
  wire rs_recip_clk;

  mmse_clock_gate rs_recip_gate (
    .clk(clk),
    .enable(recip_valid & ~recip_tag[TAG_PAP] & ~recip_tag[TAG_DIAG] & ~stall),
    .test_enable(scan_en),
    .gated_clk(rs_recip_clk)
  );

  reg [17:0] rs_recip;

  always @(posedge rs_recip_clk) begin
    rs_recip <= recip_quotient;
  end

  // GS diagonal
  assign diag_valid = recip_valid & recip_tag[TAG_DIAG];
  assign diag_recip = recip_quotient;
  assign diag_shift = recip_tag[4:0];
  assign diag_skip = recip_tag[TAG_ZERO];

  // quotient multiply, alpha from the reciprocal of pAp and beta from the stored reciprocal of rs
  assign alpha_entry = recip_valid & recip_tag[TAG_PAP];
  assign beta_entry = normalize2_valid & (normalize2_op == OP_RSNEW);

  wire [17:0] operand_mantissa = alpha_entry ? rs_mantissa : normalize2_mantissa;
  wire [17:0] operand_recip = alpha_entry ? recip_quotient : rs_recip;
  wire [5:0]  operand_shift = alpha_entry ? recip_tag[5:0] : beta_shift[5:0];
  wire        operand_overflow = alpha_entry ? recip_tag[TAG_OVERFLOW] : beta_shift[7] & ~normalize2_zero;
  wire        operand_zero = alpha_entry ? recip_tag[TAG_ZERO] : halt_register;

  // product rows, reduced from 18 to 4 in carry-save form
  function [71:0] carry_save;
    input [35:0] first;
    input [35:0] second;
    input [35:0] third;
    begin
      carry_save[35:0] = first ^ second ^ third;
      carry_save[71:36] = {(first[34:0] & second[34:0]) | (first[34:0] & third[34:0]) | (second[34:0] & third[34:0]), 1'b0};
    end
  endfunction

  wire [35:0] product_row [0:17];

  generate
    for (index = 0; index < 18; index = index + 1) begin : product_rows
      assign product_row[index] = {18'b0, operand_mantissa & {18{operand_recip[index]}}} << index;
    end
  endgenerate

  wire [71:0] level1_0 = carry_save(product_row[0], product_row[1], product_row[2]);
  wire [71:0] level1_1 = carry_save(product_row[3], product_row[4], product_row[5]);
  wire [71:0] level1_2 = carry_save(product_row[6], product_row[7], product_row[8]);
  wire [71:0] level1_3 = carry_save(product_row[9], product_row[10], product_row[11]);
  wire [71:0] level1_4 = carry_save(product_row[12], product_row[13], product_row[14]);
  wire [71:0] level1_5 = carry_save(product_row[15], product_row[16], product_row[17]);

  wire [71:0] level2_0 = carry_save(level1_0[35:0], level1_0[71:36], level1_1[35:0]);
  wire [71:0] level2_1 = carry_save(level1_1[71:36], level1_2[35:0], level1_2[71:36]);
  wire [71:0] level2_2 = carry_save(level1_3[35:0], level1_3[71:36], level1_4[35:0]);
  wire [71:0] level2_3 = carry_save(level1_4[71:36], level1_5[35:0], level1_5[71:36]);

  wire [71:0] level3_0 = carry_save(level2_0[35:0], level2_0[71:36], level2_1[35:0]);
  wire [71:0] level3_1 = carry_save(level2_1[71:36], level2_2[35:0], level2_2[71:36]);

  wire [71:0] level4_0 = carry_save(level3_0[35:0], level3_0[71:36], level3_1[35:0]);
  wire [71:0] level4_1 = carry_save(level3_1[71:36], level2_3[35:0], level2_3[71:36]);

  wire multiply1_clk;

  mmse_clock_gate multiply1_gate (
    .clk(clk),
    .enable((alpha_entry | beta_entry) & ~stall),
    .test_enable(scan_en),
    .gated_clk(multiply1_clk)
  );

  reg [35:0] multiply1_row0;
  reg [35:0] multiply1_row1;
  reg [35:0] multiply1_row2;
  reg [35:0] multiply1_row3;
  reg [5:0]  multiply1_shift;
  reg        multiply1_overflow;
  reg        multiply1_zero;

  always @(posedge multiply1_clk) begin
    multiply1_row0 <= level4_0[35:0];
    multiply1_row1 <= level4_0[71:36];
    multiply1_row2 <= level4_1[35:0];
    multiply1_row3 <= level4_1[71:36];
    multiply1_shift <= operand_shift;
    multiply1_overflow <= operand_overflow;
    multiply1_zero <= operand_zero;
  end

  // product P
  wire multiply2_clk;

  mmse_clock_gate multiply2_gate (
    .clk(clk),
    .enable(multiply1_valid & ~stall),
    .test_enable(scan_en),
    .gated_clk(multiply2_clk)
  );

  reg [35:0] multiply2_product;
  reg [5:0]  multiply2_shift;
  reg        multiply2_overflow;
  reg        multiply2_zero;

  always @(posedge multiply2_clk) begin
    multiply2_product <= multiply1_row0 + multiply1_row1 + multiply1_row2 + multiply1_row3;
    multiply2_shift <= multiply1_shift;
    multiply2_overflow <= multiply1_overflow;
    multiply2_zero <= multiply1_zero;
  end

  // P >> (sh - 1), keeping the 18 bits below the clamp and whether any bit above them is set
  wire multiply3_clk;

  mmse_clock_gate multiply3_gate (
    .clk(clk),
    .enable(multiply2_valid & ~stall),
    .test_enable(scan_en),
    .gated_clk(multiply3_clk)
  );

  wire [35:0] product_shifted = multiply2_product >> multiply2_shift;

  reg [17:0] multiply3_window;
  reg        multiply3_high;
  reg        multiply3_overflow;
  reg        multiply3_zero;

  always @(posedge multiply3_clk) begin
    multiply3_window <= product_shifted[17:0];
    multiply3_high <= |product_shifted[35:18];
    multiply3_overflow <= multiply2_overflow;
    multiply3_zero <= multiply2_zero;
  end

  // format, c = ((P >> (sh - 1)) + 1) >> 1, clamped to 2^17 - 1
  wire format_clk;

  mmse_clock_gate format_gate (
    .clk(clk),
    .enable(multiply3_valid & ~stall),
    .test_enable(scan_en),
    .gated_clk(format_clk)
  );

  wire [16:0] format_rounded = multiply3_window[17:1] + {16'b0, multiply3_window[0]};
  wire        format_saturates = ~multiply3_zero & (multiply3_overflow | multiply3_high | &multiply3_window);

  reg [16:0] format_value;

  always @(posedge format_clk) begin
    format_value <= multiply3_zero ? 17'd0 : format_saturates ? 17'h1ffff : format_rounded;
    format_clamp <= format_saturates;
  end

  // broadcast register
  wire step_clk;

  mmse_clock_gate step_gate (
    .clk(clk),
    .enable(format_valid & ~stall),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  reg [16:0] step_register;

  always @(posedge step_clk) begin
    step_register <= format_value;
  end

  assign step = {1'b0, step_register};
  assign step_valid = step_valid_register;
  assign halt = halt_register;
  assign saturated = saturated_register;

  // the sequencer keeps a PAP and an RSNEW apart, so they never meet at the multiplier
  always @(posedge clk) begin
    multiplier_exclusive: assert ((alpha_entry & beta_entry) !== 1'b1);
  end

endmodule
