module scan_shift_tb #(
  parameter int CHAINS = 8
);

  localparam int PATTERN_BITS = 256;

  logic              core_clk = 1'b0;
  logic              apb_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  mmse_slot dut (
    .core_clk(core_clk),
    .apb_clk(apb_clk),
    .core_rst_n(1'b1),
    .apb_rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks shift together, since no chain mixes them.
  always #5 begin
    core_clk = ~core_clk;
    apb_clk = ~apb_clk;
  end

  int length [CHAINS];
  int inverted [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  bit sent [CHAINS][$];

  initial begin
    int longest;
    int failed;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]) ||
          length[chain] < 1) begin
        $display("scan_shift: FAIL, no length for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] > longest)
        longest = length[chain];
      first_error[chain] = -1;
    end

    // Bit b driven in cycle n is taken at the next rising edge and leaves
    // the last of L flops in cycle n + L.
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit bit_in;
        if (cycle >= length[chain] && cycle - length[chain] < PATTERN_BITS) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ inverted[chain][0])) begin
            errors[chain]++;
            if (first_error[chain] < 0)
              first_error[chain] = cycle - length[chain];
          end
        end
        bit_in = 1'($urandom_range(1, 0));
        scan_in[chain] = bit_in;
        sent[chain].push_back(bit_in);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && checked[chain] == PATTERN_BITS) begin
        $display("scan_shift: chain %0d, %0d flops, %0s: %0d bits out as sent", chain, length[chain],
                 inverted[chain] ? "inverting" : "not inverting", checked[chain]);
      end else begin
        $display("scan_shift: chain %0d, %0d flops: %0d of %0d bits wrong, the first is bit %0d", chain,
                 length[chain], errors[chain], checked[chain], first_error[chain]);
        failed++;
      end
    end
    if (failed > 0) begin
      $display("scan_shift: FAIL, %0d chains do not shift", failed);
      $fatal(1);
    end
    $display("scan_shift: PASS, %0d chains shift %0d bits each", CHAINS, PATTERN_BITS);
    $finish;
  end

endmodule
