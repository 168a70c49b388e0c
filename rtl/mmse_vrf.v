module mmse_vrf (
  input          clk,
  input          reset,
  input          stall,
  input          scan_en,
  input  [1:0]   operand_entry,
  output [143:0] operand_x,
  output [143:0] operand_r,
  output [143:0] operand_p,
  output [143:0] operand_ap,
  input  [7:0]   update_entry,
  output [143:0] update_x,
  output [143:0] update_r,
  input  [1:0]   copy_entry,
  output [143:0] copy_x,
  input  [3:0]   x_write_enable,
  input  [7:0]   x_write_entry,
  input  [143:0] x_write_data,
  input  [3:0]   r_write_enable,
  input  [7:0]   r_write_entry,
  input  [143:0] r_write_data,
  input  [3:0]   p_write_enable,
  input  [7:0]   p_write_entry,
  input  [143:0] p_write_data,
  input          ap_write_enable,
  input  [3:0]   ap_write_element,
  input  [35:0]  ap_write_data,
  input          diag_clear,
  input          diag_valid,
  input  [17:0]  diag_recip,
  input  [4:0]   diag_shift,
  input          diag_skip
);

  // diagonal results arrive in row order
  wire diag_clk;

  mmse_clock_gate diag_gate (
    .clk(clk),
    .enable(((diag_clear | diag_valid) & ~stall) | reset),
    .test_enable(scan_en),
    .gated_clk(diag_clk)
  );

  reg [3:0] diag_element;

  always @(posedge diag_clk) begin
    if (reset | diag_clear)
      diag_element <= 4'd0;
    else
      diag_element <= diag_element + 4'd1;
  end

  wire [3:0]  ap_element = diag_valid ? diag_element : ap_write_element;
  wire [35:0] ap_data = diag_valid ? {12'd0, diag_skip, diag_shift, diag_recip} : ap_write_data;
  wire        ap_enable = diag_valid | ap_write_enable;

  // slices, element i in slice i mod 4 at entry i / 4
  genvar slice;
  genvar entry;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : slice_block
      wire [35:0] x_value [0:3];
      wire [35:0] r_value [0:3];
      wire [35:0] p_value [0:3];
      wire [35:0] ap_value [0:3];
      wire [1:0]  x_entry = x_write_entry[2*slice +: 2];
      wire [1:0]  r_entry = r_write_entry[2*slice +: 2];
      wire [1:0]  p_entry = p_write_entry[2*slice +: 2];

      for (entry = 0; entry < 4; entry = entry + 1) begin : entry_block
        wire x_clk;
        wire r_clk;
        wire p_clk;
        wire ap_clk;

        mmse_clock_gate x_gate (
          .clk(clk),
          .enable(x_write_enable[slice] & (x_entry == entry) & ~stall),
          .test_enable(scan_en),
          .gated_clk(x_clk)
        );

        mmse_clock_gate r_gate (
          .clk(clk),
          .enable(r_write_enable[slice] & (r_entry == entry) & ~stall),
          .test_enable(scan_en),
          .gated_clk(r_clk)
        );

        mmse_clock_gate p_gate (
          .clk(clk),
          .enable(p_write_enable[slice] & (p_entry == entry) & ~stall),
          .test_enable(scan_en),
          .gated_clk(p_clk)
        );

        mmse_clock_gate ap_gate (
          .clk(clk),
          .enable(ap_enable & (ap_element == 4 * entry + slice) & ~stall),
          .test_enable(scan_en),
          .gated_clk(ap_clk)
        );

        reg [35:0] x_register;
        reg [35:0] r_register;
        reg [35:0] p_register;
        reg [35:0] ap_register;

        always @(posedge x_clk) begin
          x_register <= x_write_data[36*slice +: 36];
        end

        always @(posedge r_clk) begin
          r_register <= r_write_data[36*slice +: 36];
        end

        always @(posedge p_clk) begin
          p_register <= p_write_data[36*slice +: 36];
        end

        always @(posedge ap_clk) begin
          ap_register <= ap_data;
        end

        assign x_value[entry] = x_register;
        assign r_value[entry] = r_register;
        assign p_value[entry] = p_register;
        assign ap_value[entry] = ap_register;
      end

      // read ports
      wire [1:0] update_select = update_entry[2*slice +: 2];

      assign operand_x[36*slice +: 36] = x_value[operand_entry];
      assign operand_r[36*slice +: 36] = r_value[operand_entry];
      assign operand_p[36*slice +: 36] = p_value[operand_entry];
      assign operand_ap[36*slice +: 36] = ap_value[operand_entry];
      assign update_x[36*slice +: 36] = x_value[update_select];
      assign update_r[36*slice +: 36] = r_value[update_select];
      assign copy_x[36*slice +: 36] = x_value[copy_entry];
    end
  endgenerate

  always @(posedge clk) begin
    if (!reset)
      single_ap_writer: assert (!(diag_valid & ap_write_enable));
  end

endmodule
