module mmse_sram_bank (
  input         clk,
  input         read_en,
  input         write_en,
  input  [7:0]  addr,
  input  [31:0] write_data,
  output [31:0] read_data
);

  fakeram7_256x32 u_ram (
    .clk(clk),
    .ce_in(read_en | write_en),
    .we_in(write_en),
    .addr_in(addr),
    .wd_in(write_data),
    .rd_out(read_data)
  );

  // case inequality, so that enables still unknown before reset do not fire
  // the check in four-state simulation
  always @(posedge clk) begin
    read_write_exclusive: assert ((read_en & write_en) !== 1'b1);
  end

endmodule
