`timescale 1ns/1ps

module four_state_tb;

  reg core_clk = 1'b0;
  reg apb_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg apb_rst_n = 1'b0;
  reg gram_tvalid = 1'b0;
  reg [127:0] gram_tdata = 128'h0;
  reg gram_tlast = 1'b0;
  reg [11:0] gram_tuser = 12'h0;
  reg sol_tready = 1'b0;
  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg apb_pwrite = 1'b0;
  reg [11:0] apb_paddr = 12'h0;
  reg [31:0] apb_pwdata = 32'h0;
  wire gram_tready;
  wire sol_tvalid;
  wire [127:0] sol_tdata;
  wire sol_tlast;
  wire [9:0] sol_tuser;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire apb_irq;
  wire [7:0] scan_out;

  mmse_slot dut (
    .core_clk(core_clk),
    .apb_clk(apb_clk),
    .core_rst_n(core_rst_n),
    .apb_rst_n(apb_rst_n),
    .gram_tvalid(gram_tvalid),
    .gram_tready(gram_tready),
    .gram_tdata(gram_tdata),
    .gram_tlast(gram_tlast),
    .gram_tuser(gram_tuser),
    .sol_tvalid(sol_tvalid),
    .sol_tready(sol_tready),
    .sol_tdata(sol_tdata),
    .sol_tlast(sol_tlast),
    .sol_tuser(sol_tuser),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_en(1'b0),
    .scan_in(8'h0),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    forever begin
      #0.455 core_clk = 1'b1;
      #0.454 core_clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever begin
      apb_clk = 1'b1;
      #5.018 apb_clk = 1'b0;
      #5.019;
    end
  end

  // control outputs
  wire [23:0] control = {gram_tready, sol_tvalid, sol_tlast, sol_tuser, apb_pready, apb_pslverr, apb_irq, scan_out};
  reg checking = 1'b0;
  integer failures = 0;
  integer solutions = 0;
  integer sol_beats = 0;

  task report_unknown;
    begin
      failures = failures + 1;
      if (failures <= 10)
        $display("unknown control output at %0.3f ns: gram_tready %b sol_tvalid %b sol_tlast %b sol_tuser %b apb_pready %b apb_pslverr %b apb_irq %b scan_out %b",
                 $realtime, gram_tready, sol_tvalid, sol_tlast, sol_tuser, apb_pready, apb_pslverr, apb_irq, scan_out);
    end
  endtask

  always @(posedge core_clk or negedge core_clk or posedge apb_clk or negedge apb_clk)
    if (checking && ^control === 1'bx)
      report_unknown;

  always @(posedge core_clk)
    if (checking && sol_tvalid === 1'b1 && sol_tready) begin
      sol_beats = sol_beats + 1;
      if (sol_tlast === 1'b1)
        solutions = solutions + 1;
    end

  // stimulus is driven on falling edges
  task gram_beat(input [127:0] data, input last, input [11:0] user);
    begin
      @(negedge core_clk);
      gram_tvalid = 1'b1;
      gram_tdata = data;
      gram_tlast = last;
      gram_tuser = user;
      @(posedge core_clk);
      while (gram_tready !== 1'b1)
        @(posedge core_clk);
      @(negedge core_clk);
      gram_tvalid = 1'b0;
      gram_tlast = 1'b0;
    end
  endtask

  task apb_access(input write, input [11:0] address, input [31:0] data);
    begin
      @(negedge apb_clk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      @(negedge apb_clk);
      apb_penable = 1'b1;
      @(posedge apb_clk);
      while (apb_pready !== 1'b1)
        @(posedge apb_clk);
      @(negedge apb_clk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  reg [127:0] cases [0:80 * 16];
  integer beat;

  initial begin
    $readmemh("tests/cases/counts.hex", cases);
    #105;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);

    apb_access(1'b1, 12'h01C, 32'hA5A5A5A5);
    apb_access(1'b0, 12'h000, 32'h0);
    apb_access(1'b0, 12'h100, 32'h0);
    apb_access(1'b1, 12'h018, 32'h7);

    // a short frame, then the first problem of the counts cases
    sol_tready = 1'b1;
    gram_beat({4{32'h12345678}}, 1'b1, 12'h0A5);
    for (beat = 0; beat < 68; beat = beat + 1)
      gram_beat(cases[2 + beat], beat == 67, cases[1][11:0]);
    fork
      begin
        while (solutions < 2) begin
          @(negedge core_clk);
          sol_tready = $random;
        end
        sol_tready = 1'b1;
      end
      begin
        #3000;
      end
    join_any
    if (solutions < 2)
      $display("only %0d of 2 solutions left the slot", solutions);
    apb_access(1'b0, 12'h014, 32'h0);
    apb_access(1'b0, 12'h00C, 32'h0);

    // each reset alone in mid-frame
    for (beat = 0; beat < 20; beat = beat + 1)
      gram_beat(cases[2 + beat], 1'b0, cases[1][11:0]);
    core_rst_n = 1'b0;
    #100.3 core_rst_n = 1'b1;
    gram_beat({4{32'h0}}, 1'b1, 12'h011);
    apb_rst_n = 1'b0;
    #100.7 apb_rst_n = 1'b1;
    apb_access(1'b0, 12'h008, 32'h0);
    repeat (400) @(posedge core_clk);

    if (failures == 0 && solutions >= 2)
      $display("FOUR_STATE PASS");
    else
      $display("FOUR_STATE FAIL: %0d unknown samples, %0d solutions", failures, solutions);
    $finish;
  end

  // judged from the fourth apb_clk edge after power-on, when both resets have reached the logic
  initial begin
    repeat (4) @(posedge apb_clk);
    checking = 1'b1;
  end

  initial begin
    #20000;
    $display("FOUR_STATE FAIL: time-out");
    $finish;
  end

endmodule
