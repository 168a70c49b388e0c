`timescale 1ns / 1ps

module scalar_tb;

  localparam [2:0] OP_START = 3'd0;
  localparam [2:0] OP_RS    = 3'd1;
  localparam [2:0] OP_PAP   = 3'd2;
  localparam [2:0] OP_RSNEW = 3'd3;
  localparam [2:0] OP_DIAG  = 3'd4;

  // latencies of the unit, in unstalled cycles
  localparam ALPHA_LATENCY = 13;
  localparam BETA_LATENCY  = 7;
  localparam DIAG_LATENCY  = 8;
  localparam RECIP_LATENCY = 6;
  localparam HALT_LATENCY  = 3;
  localparam CLEAR_LATENCY = 1;

  // spacing rules of the unit, and the spacing of the sparse runs
  localparam RS_TO_RSNEW_SPACING = 7;
  localparam PAP_TO_RS_SPACING   = 7;
  localparam SPARSE_SPACING      = 14;

  localparam LIST_DEPTH = 8192;
  localparam CYCLES     = 131072;

  reg clk = 1'b0;

  always #5 clk = ~clk;

  reg         reset;
  reg         stall;
  reg         op_valid;
  reg  [2:0]  op_code;
  reg  [39:0] op_value;
  wire [17:0] step;
  wire        step_valid;
  wire [17:0] diag_recip;
  wire [4:0]  diag_shift;
  wire        diag_skip;
  wire        diag_valid;
  wire        halt;
  wire        saturated;

  mmse_scalar dut (
    .clk(clk),
    .reset(reset),
    .stall(stall),
    .scan_en(1'b0),
    .op_valid(op_valid),
    .op_code(op_code),
    .op_value(op_value),
    .step(step),
    .step_valid(step_valid),
    .diag_recip(diag_recip),
    .diag_shift(diag_shift),
    .diag_skip(diag_skip),
    .diag_valid(diag_valid),
    .halt(halt),
    .saturated(saturated)
  );

  // reciprocal alone, for mantissas that no op reaches
  reg         recip_valid_in;
  reg  [17:0] recip_m;
  reg  [15:0] recip_tag_in;
  wire        recip_valid_out;
  wire [17:0] recip_q;
  wire [15:0] recip_tag_out;

  mmse_recip #(
    .TAG_WIDTH(16)
  ) recip_dut (
    .clk(clk),
    .reset(reset),
    .stall(stall),
    .scan_en(1'b0),
    .valid_in(recip_valid_in),
    .m(recip_m),
    .tag_in(recip_tag_in),
    .valid_out(recip_valid_out),
    .q(recip_q),
    .tag_out(recip_tag_out)
  );

  // vector files
  reg [127:0] recip_words    [0:1023];
  reg [127:0] quotient_words [0:1023];
  reg [127:0] diag_words     [0:1023];
  reg [127:0] ops_words      [0:1023];

  // op list of one test
  reg [2:0]  list_code    [0:LIST_DEPTH-1];
  reg [39:0] list_value   [0:LIST_DEPTH-1];
  reg        list_checked [0:LIST_DEPTH-1];
  reg [16:0] list_step    [0:LIST_DEPTH-1];
  reg        list_halt    [0:LIST_DEPTH-1];
  reg        list_sat     [0:LIST_DEPTH-1];
  reg [17:0] list_recip   [0:LIST_DEPTH-1];
  reg [4:0]  list_shift   [0:LIST_DEPTH-1];
  reg        list_skip    [0:LIST_DEPTH-1];
  integer    list_length;
  reg        list_is_recip;

  // expectations by unstalled cycle
  // bit 0 step due, 1 step value known, 18:2 step, 19 diag due, 20 skip, 38:21 diag recip, 43:39 diag shift,
  // 44 halt event, 45 halt value, 46 saturation event, 47 saturation value, 48 recip due, 66:49 q, 82:67 tag
  reg [82:0] expected [0:CYCLES-1];
  integer    expected_top;

  integer seed;
  integer errors;
  integer passed;
  integer failed;

  task add_op;
    input [2:0]  code;
    input [39:0] value;
    input        checked;
    input [16:0] step_value;
    input        halt_value;
    input        sat_value;
    input [17:0] recip_value;
    input [4:0]  shift_value;
    input        skip_value;
    begin
      list_code[list_length] = code;
      list_value[list_length] = value;
      list_checked[list_length] = checked;
      list_step[list_length] = step_value;
      list_halt[list_length] = halt_value;
      list_sat[list_length] = sat_value;
      list_recip[list_length] = recip_value;
      list_shift[list_length] = shift_value;
      list_skip[list_length] = skip_value;
      list_length = list_length + 1;
    end
  endtask

  // lists from the vector files
  task load_ops;
    integer index;
    reg [127:0] word;
    begin
      list_length = 0;
      list_is_recip = 1'b0;
      for (index = 1; index <= ops_words[0][15:0]; index = index + 1) begin
        word = ops_words[index];
        add_op(word[2:0], word[47:8], word[104], word[80:64], word[96], word[100], 18'd0, 5'd0, 1'b0);
      end
    end
  endtask

  // alpha = quotient(num, den) from RS num and PAP den, beta = quotient(num, den) from RS den, PAP den and
  // RSNEW num; the alpha of that second sequence is quotient(den, den), which never clamps
  task load_quotients;
    integer index;
    reg [127:0] word;
    begin
      list_length = 0;
      list_is_recip = 1'b0;
      for (index = 1; index <= quotient_words[0][15:0]; index = index + 1) begin
        word = quotient_words[index];
        add_op(OP_START, 40'd0, 1'b0, 17'd0, 1'b0, 1'b0, 18'd0, 5'd0, 1'b0);
        add_op(OP_RS, word[39:0], 1'b0, 17'd0, 1'b0, 1'b0, 18'd0, 5'd0, 1'b0);
        add_op(OP_PAP, word[79:40], 1'b1, word[96:80], word[39:0] == 40'd0, word[100], 18'd0, 5'd0, 1'b0);
        add_op(OP_START, 40'd0, 1'b0, 17'd0, 1'b0, 1'b0, 18'd0, 5'd0, 1'b0);
        add_op(OP_RS, word[79:40], 1'b0, 17'd0, 1'b0, 1'b0, 18'd0, 5'd0, 1'b0);
        add_op(OP_PAP, word[79:40], 1'b0, 17'd0, 1'b0, 1'b0, 18'd0, 5'd0, 1'b0);
        add_op(OP_RSNEW, word[39:0], 1'b1, word[96:80], 1'b0, word[100], 18'd0, 5'd0, 1'b0);
      end
    end
  endtask

  task load_diags;
    integer index;
    reg [127:0] word;
    begin
      list_length = 0;
      list_is_recip = 1'b0;
      for (index = 1; index <= diag_words[0][15:0]; index = index + 1) begin
        word = diag_words[index];
        add_op(OP_DIAG, word[39:0], 1'b0, 17'd0, 1'b0, 1'b0, word[57:40], word[68:64], word[72]);
      end
    end
  endtask

  task load_recips;
    integer index;
    reg [127:0] word;
    begin
      list_length = 0;
      list_is_recip = 1'b1;
      for (index = 1; index <= recip_words[0][15:0]; index = index + 1) begin
        word = recip_words[index];
        add_op(OP_DIAG, {22'd0, word[17:0]}, 1'b0, 17'd0, 1'b0, 1'b0, word[49:32], 5'd0, 1'b0);
      end
    end
  endtask

  task fail;
    input [8*40-1:0] what;
    input integer    cycle;
    begin
      if (errors < 10)
        $display("  mismatch at unstalled cycle %0d: %0s", cycle, what);
      errors = errors + 1;
    end
  endtask

  task place;
    input integer cycle;
    input integer field;
    begin
      if (cycle >= CYCLES) begin
        fail("schedule beyond the expectation table", cycle);
      end else begin
        if (expected[cycle][field] === 1'b1)
          fail("two results due in one cycle", cycle);
        expected[cycle][field] = 1'b1;
        if (cycle > expected_top)
          expected_top = cycle;
      end
    end
  endtask

  // one test: reset, then the list issued at the given spacing with stall asserted at random
  task run_list;
    input [8*24-1:0] name;
    input            dense;
    input integer    stall_percent;
    integer index;
    integer cycle;
    integer earliest;
    integer last_pap;
    integer last_rs;
    integer last_result;
    integer due;
    integer stalled;
    reg     step_known;
    reg [16:0] step_expected;
    reg     halt_expected;
    reg     sat_expected;
    begin
      for (index = 0; index <= expected_top; index = index + 1)
        expected[index] = 83'd0;
      expected_top = 0;
      errors = 0;
      stalled = 0;

      @(negedge clk);
      reset = 1'b1;
      stall = 1'b0;
      op_valid = 1'b0;
      recip_valid_in = 1'b0;
      repeat (3) @(negedge clk);
      reset = 1'b0;

      index = 0;
      cycle = 0;
      earliest = 0;
      last_pap = -100;
      last_rs = -100;
      last_result = 0;
      step_known = 1'b0;
      step_expected = 17'd0;
      halt_expected = 1'b0;
      sat_expected = 1'b0;

      while (index < list_length || cycle <= expected_top + 2) begin
        // outputs of this cycle
        if (expected[cycle][44])
          halt_expected = expected[cycle][45];
        if (expected[cycle][46])
          sat_expected = expected[cycle][47];
        if (expected[cycle][0]) begin
          step_known = expected[cycle][1];
          step_expected = expected[cycle][18:2];
        end

        if (step_valid !== expected[cycle][0])
          fail("step_valid", cycle);
        if (step_known && step !== {1'b0, step_expected})
          fail("step", cycle);
        if (halt !== halt_expected)
          fail("halt", cycle);
        if (saturated !== sat_expected)
          fail("saturated", cycle);
        if (diag_valid !== expected[cycle][19])
          fail("diag_valid", cycle);
        if (expected[cycle][19] && diag_skip !== expected[cycle][20])
          fail("diag_skip", cycle);
        if (expected[cycle][19] && !expected[cycle][20] && diag_recip !== expected[cycle][38:21])
          fail("diag_recip", cycle);
        if (expected[cycle][19] && !expected[cycle][20] && diag_shift !== expected[cycle][43:39])
          fail("diag_shift", cycle);
        if (recip_valid_out !== expected[cycle][48])
          fail("recip valid", cycle);
        if (expected[cycle][48] && recip_q !== expected[cycle][66:49])
          fail("recip q", cycle);
        if (expected[cycle][48] && recip_tag_out !== expected[cycle][82:67])
          fail("recip tag", cycle);

        // inputs of this cycle, held through a stall as the sequencer holds them
        op_valid = 1'b0;
        recip_valid_in = 1'b0;
        if (index < list_length && cycle >= earliest) begin
          if (list_is_recip) begin
            recip_valid_in = 1'b1;
            recip_m = list_value[index][17:0];
            recip_tag_in = index[15:0];
          end else begin
            op_valid = 1'b1;
            op_code = list_code[index];
            op_value = list_value[index];
          end
        end
        stall = ($unsigned($random(seed)) % 100) < stall_percent;

        if (!stall) begin
          if (op_valid || recip_valid_in) begin
            if (list_is_recip) begin
              due = cycle + RECIP_LATENCY;
              place(due, 48);
              expected[due][66:49] = list_recip[index];
              expected[due][82:67] = index[15:0];
            end else if (list_code[index] == OP_START) begin
              place(cycle + CLEAR_LATENCY, 44);
              place(cycle + CLEAR_LATENCY, 46);
              expected[cycle + CLEAR_LATENCY][45] = 1'b0;
              expected[cycle + CLEAR_LATENCY][47] = 1'b0;
            end else if (list_code[index] == OP_PAP || list_code[index] == OP_RSNEW) begin
              due = cycle + (list_code[index] == OP_PAP ? ALPHA_LATENCY : BETA_LATENCY);
              place(due, 0);
              expected[due][1] = list_checked[index];
              expected[due][18:2] = list_step[index];
              place(due, 46);
              expected[due][47] = list_sat[index];
              if (due > last_result)
                last_result = due;
              if (list_code[index] == OP_PAP) begin
                place(cycle + HALT_LATENCY, 44);
                expected[cycle + HALT_LATENCY][45] = list_halt[index];
              end
            end else if (list_code[index] == OP_DIAG) begin
              due = cycle + DIAG_LATENCY;
              place(due, 19);
              expected[due][20] = list_skip[index];
              expected[due][38:21] = list_recip[index];
              expected[due][43:39] = list_shift[index];
              if (due > last_result)
                last_result = due;
            end
            if (!list_is_recip && list_code[index] == OP_PAP)
              last_pap = cycle;
            if (!list_is_recip && (list_code[index] == OP_RS || list_code[index] == OP_RSNEW))
              last_rs = cycle;
            index = index + 1;

            // earliest cycle of the next op
            if (index < list_length) begin
              if (!dense)
                earliest = cycle + SPARSE_SPACING;
              else if (list_code[index] == OP_START)
                earliest = last_result;
              else if (list_code[index] == OP_RS)
                earliest = last_pap + PAP_TO_RS_SPACING;
              else if (list_code[index] == OP_RSNEW)
                earliest = last_pap + PAP_TO_RS_SPACING > last_rs + RS_TO_RSNEW_SPACING ?
                           last_pap + PAP_TO_RS_SPACING : last_rs + RS_TO_RSNEW_SPACING;
              else
                earliest = 0;
            end
          end
          cycle = cycle + 1;
        end else begin
          stalled = stalled + 1;
        end

        @(negedge clk);
      end

      if (errors == 0) begin
        $display("PASS %0s (%0d ops, %0d cycles, %0d stalled)", name, list_length, cycle + stalled, stalled);
        passed = passed + 1;
      end else begin
        $display("FAIL %0s (%0d mismatches)", name, errors);
        failed = failed + 1;
      end
    end
  endtask

  initial begin
    seed = 7;
    passed = 0;
    failed = 0;
    expected_top = CYCLES - 1;
    reset = 1'b1;
    stall = 1'b0;
    op_valid = 1'b0;
    op_code = 3'd0;
    op_value = 40'd0;
    recip_valid_in = 1'b0;
    recip_m = 18'd0;
    recip_tag_in = 16'd0;

    $readmemh("tests/cases/scalar_recip.hex", recip_words);
    $readmemh("tests/cases/scalar_quotient.hex", quotient_words);
    $readmemh("tests/cases/scalar_diag.hex", diag_words);
    $readmemh("tests/cases/scalar_ops.hex", ops_words);

    load_recips;
    run_list("recip", 1'b1, 0);
    run_list("recip stalled", 1'b1, 30);

    load_ops;
    run_list("ops sparse", 1'b0, 0);
    run_list("ops sparse stalled", 1'b0, 30);
    run_list("ops dense", 1'b1, 0);
    run_list("ops dense stalled", 1'b1, 30);

    load_quotients;
    run_list("quotient sparse", 1'b0, 0);
    run_list("quotient sparse stalled", 1'b0, 30);
    run_list("quotient dense", 1'b1, 0);
    run_list("quotient dense stalled", 1'b1, 30);

    load_diags;
    run_list("diag sparse", 1'b0, 0);
    run_list("diag sparse stalled", 1'b0, 30);
    run_list("diag dense", 1'b1, 0);
    run_list("diag dense stalled", 1'b1, 30);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
