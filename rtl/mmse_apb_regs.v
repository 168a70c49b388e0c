module mmse_apb_regs (
  input         clk,
  input         reset,
  input         scan_en,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,
  output        apb_irq,
  output        ctrl_enable,
  input         core_reset_notice,
  input         core_idle_notice,
  input  [7:0]  retired_gray,
  input  [7:0]  framing_gray,
  input  [7:0]  saturation_gray
);

  localparam [31:0] IDENTITY = 32'h4D4D5302;

  localparam [2:0] ID = 3'd0;
  localparam [2:0] CTRL = 3'd1;
  localparam [2:0] STATUS = 3'd2;
  localparam [2:0] RETIRED = 3'd3;
  localparam [2:0] ERRORS = 3'd4;
  localparam [2:0] IRQ_STATUS = 3'd5;
  localparam [2:0] IRQ_ENABLE = 3'd6;
  localparam [2:0] SCRATCH = 3'd7;

  // counts from the core
  wire [23:0] counts_synced;

  mmse_sync #(
    .WIDTH(24)
  ) u_count_sync (
    .clk(clk),
    .d({saturation_gray, framing_gray, retired_gray}),
    .q(counts_synced)
  );

  // the last counts seen also load in reset, so that the first comparison
  // after an APB reset finds no step
  reg  [23:0] counts_seen;
  wire [2:0]  count_step;
  wire        seen_clk;

  assign count_step[0] = counts_synced[7:0] != counts_seen[7:0];
  assign count_step[1] = counts_synced[15:8] != counts_seen[15:8];
  assign count_step[2] = counts_synced[23:16] != counts_seen[23:16];

  mmse_clock_gate u_seen_gate (
    .clk(clk),
    .enable(|count_step),
    .test_enable(scan_en),
    .gated_clk(seen_clk)
  );

  always @(posedge seen_clk) begin
    counts_seen <= counts_synced;
  end

  wire [7:0] retired_count;
  wire [7:0] framing_count;
  wire [7:0] saturation_count;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : gray_to_binary
      assign retired_count[bit_index] = ^counts_seen[7:bit_index];
      assign framing_count[bit_index] = ^counts_seen[15:8 + bit_index];
      assign saturation_count[bit_index] = ^counts_seen[23:16 + bit_index];
    end
  endgenerate

  // access decode
  reg         ready;
  reg         error;
  reg  [31:0] read_data;
  reg         enable;
  reg  [2:0]  irq_enable;
  reg  [2:0]  irq_status;
  reg  [31:0] scratch;
  reg         irq;

  wire [2:0] register_index = apb_paddr[4:2];
  wire       mapped = apb_paddr[11:5] == 7'd0;
  wire       access_first = apb_psel & apb_penable & ~ready;
  wire       access_last = apb_psel & apb_penable & apb_pready;
  wire       write = access_last & apb_pwrite & mapped;
  wire       write_ctrl = write & (register_index == CTRL);
  wire       write_irq_status = write & (register_index == IRQ_STATUS);
  wire       write_irq_enable = write & (register_index == IRQ_ENABLE);
  wire       write_scratch = write & (register_index == SCRATCH);

  reg [31:0] register_value;

  always @(*) begin
    case (register_index)
      ID:         register_value = IDENTITY;
      CTRL:       register_value = {31'd0, enable};
      STATUS:     register_value = {30'd0, core_idle_notice, core_reset_notice};
      RETIRED:    register_value = {24'd0, retired_count};
      ERRORS:     register_value = {16'd0, saturation_count, framing_count};
      IRQ_STATUS: register_value = {29'd0, irq_status};
      IRQ_ENABLE: register_value = {29'd0, irq_enable};
      default:    register_value = scratch;
    endcase
  end

  // one wait state: ready rises after the first access cycle
  always @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      error <= 1'b0;
    end else begin
      ready <= access_first;
      error <= access_first & ~mapped;
    end
  end

  wire read_clk;

  mmse_clock_gate u_read_gate (
    .clk(clk),
    .enable(access_first | reset),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always @(posedge read_clk) begin
    if (reset | apb_pwrite | ~mapped)
      read_data <= 32'd0;
    else
      read_data <= register_value;
  end

  // configuration registers
  wire control_clk;
  wire scratch_clk;

  mmse_clock_gate u_control_gate (
    .clk(clk),
    .enable(write_ctrl | write_irq_enable | reset),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  mmse_clock_gate u_scratch_gate (
    .clk(clk),
    .enable(write_scratch | reset),
    .test_enable(scan_en),
    .gated_clk(scratch_clk)
  );

  always @(posedge control_clk) begin
    if (reset) begin
      enable <= 1'b1;
      irq_enable <= 3'd0;
    end else begin
      if (write_ctrl)
        enable <= apb_pwdata[0];
      if (write_irq_enable)
        irq_enable <= apb_pwdata[2:0];
    end
  end

  always @(posedge scratch_clk) begin
    if (reset)
      scratch <= 32'd0;
    else
      scratch <= apb_pwdata;
  end

  // interrupt status, a count step wins over a clearing write
  wire [2:0] irq_clear = write_irq_status ? apb_pwdata[2:0] : 3'd0;

  always @(posedge clk) begin
    if (reset) begin
      irq_status <= 3'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | count_step;
      irq <= |(irq_status & irq_enable);
    end
  end

  assign apb_pready = ready & ~reset;
  assign apb_pslverr = error;
  assign apb_prdata = read_data;
  assign apb_irq = irq & ~reset;
  assign ctrl_enable = enable;

endmodule
