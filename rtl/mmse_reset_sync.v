module mmse_reset_sync (
  input  clk,
  input  rst_n,
  output reset
);

  reg sync_stage1;
  reg sync_stage2;

  always @(posedge clk) begin
    sync_stage1 <= ~rst_n;
    sync_stage2 <= sync_stage1;
  end

  assign reset = sync_stage2;

endmodule
