module mmse_count_clear (
  input  clk,
  input  reset_in,
  input  core_reset_notice,
  output request,
  output reset
);

  localparam SEEN = 3;
  localparam HOLD = 5;

  reg [SEEN-2:0] both_seen;
  reg            request_reg;
  reg [HOLD-1:0] request_seen;

  wire both = reset_in & core_reset_notice;

  // A reset of one domain alone shows the APB reset and the core reset
  // notice together on one edge at most, because their synchronizer delays
  // differ by less than that. Three edges in a row mean that both pins were
  // low together, and only then is the clear requested.
  always @(posedge clk) begin
    both_seen <= {both_seen[SEEN-3:0], both};
    request_reg <= both & (&both_seen);
    request_seen <= {request_seen[HOLD-2:0], request_reg};
  end

  // The core may clear its counts until its synchronizer has seen the
  // request fall. The APB reset is held five more cycles, so that any jump
  // of the Gray counts has been loaded as the last count seen before the
  // registers leave reset.
  assign request = request_reg;
  assign reset = reset_in | request_reg | (|request_seen);

endmodule
