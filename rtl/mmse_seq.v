module mmse_seq #(
  parameter LANES = 4,
  parameter READ_LATENCY = 3,
  parameter ALPHA_LATENCY = 13,
  parameter BETA_LATENCY = 7,
  parameter DIAG_LATENCY = 8
) (
  input              clk,
  input              reset,
  input              scan_en,
  output             stall,
  input              problem_valid,
  input  [1:0]       problem_slot,
  input  [7:0]       problem_tag,
  input              problem_method,
  input  [2:0]       problem_count,
  input              problem_error,
  output             problem_take,
  output             slot_release,
  output             bank_read,
  output [7:0]       bank_read_addr,
  input              bank_read_valid,
  output [3:0]       op_kind,
  output [1:0]       op_entry,
  output             op_half,
  output [3:0]       op_element,
  output             op_first,
  output             op_last,
  output             op_start,
  output             op_diag_clear,
  output [1:0]       copy_entry,
  input  [143:0]     copy_x,
  input              copy_ready,
  output             copy_valid,
  output [143:0]     copy_data,
  output             copy_last,
  output [7:0]       copy_tag,
  output             copy_saturated,
  output             copy_error,
  input  [LANES-1:0] lane_saturated,
  input              reduce_saturated,
  input              scalar_saturated
);

  localparam SLICES = 4 / LANES;
  localparam VECTOR_OPS = 16 / LANES;
  localparam ROW_OPS = 16 / LANES;
  localparam MATRIX_OPS = 16 * ROW_OPS;

  // A row result is in the Ap slot 9 cycles after the row's last op, and the
  // last pAp op reads Ap_15.
  localparam MATRIX_CYCLES = MATRIX_OPS + 9 - VECTOR_OPS;

  // a dot product reaches the scalar unit 7 cycles after its last op
  localparam PAP_CYCLES = VECTOR_OPS + 6 + ALPHA_LATENCY;
  localparam RSNEW_CYCLES = VECTOR_OPS + 6 + BETA_LATENCY;

  // The diagonal of row k is written 2 + DIAG_LATENCY cycles after its read
  // and first used by the delta op of row k.
  localparam DIAG_WAIT = DIAG_LATENCY + 2 - ROW_OPS - 7;
  localparam DIAG_CYCLES = DIAG_WAIT > 16 ? DIAG_WAIT : 16;

  // g_i is ready 8 cycles after the row's last op, and x_i is written 6
  // cycles after the delta op.
  localparam DELTA_CYCLE = ROW_OPS + 7;
  localparam ROW_CYCLES = ROW_OPS + 13;

  // The last update writes x and r up to 3 cycles after its op, and the copy
  // reads x group k from 3 + k cycles after the tail starts. The next
  // problem's initial writes (x = 0, r = p = 4b) must land after both.
  localparam TAIL_CYCLES = 2;

  // an error retirement waits until the previous copy has left the engine
  localparam ERROR_CYCLES = READ_LATENCY + 6;

  localparam [3:0] KIND_MATRIX_P  = 4'd1;
  localparam [3:0] KIND_MATRIX_X  = 4'd2;
  localparam [3:0] KIND_DOT_PAP   = 4'd3;
  localparam [3:0] KIND_DOT_RR    = 4'd4;
  localparam [3:0] KIND_INIT_CG   = 4'd5;
  localparam [3:0] KIND_INIT_GS   = 4'd6;
  localparam [3:0] KIND_UPDATE_XR = 4'd7;
  localparam [3:0] KIND_UPDATE_P  = 4'd8;
  localparam [3:0] KIND_GS_DELTA  = 4'd9;
  localparam [3:0] KIND_DIAG      = 4'd10;

  localparam [3:0] PHASE_WAIT      = 4'd0;
  localparam [3:0] PHASE_INIT      = 4'd1;
  localparam [3:0] PHASE_MATRIX    = 4'd2;
  localparam [3:0] PHASE_PAP       = 4'd3;
  localparam [3:0] PHASE_UPDATE_XR = 4'd4;
  localparam [3:0] PHASE_RSNEW     = 4'd5;
  localparam [3:0] PHASE_UPDATE_P  = 4'd6;
  localparam [3:0] PHASE_DIAG      = 4'd7;
  localparam [3:0] PHASE_ROW       = 4'd8;
  localparam [3:0] PHASE_TAIL      = 4'd9;
  localparam [3:0] PHASE_ERROR     = 4'd10;

  localparam WORD_BITS = 16;

  reg stall_register;

  wire unstalled = ~stall_register;

  // schedule state
  reg [3:0] phase;
  reg [8:0] counter;
  reg [2:0] iteration;
  reg [3:0] row;
  reg [7:0] base;
  reg       method;
  reg [2:0] count;
  reg [7:0] tag;
  reg       error;
  reg [7:0] retire_tag;
  reg       retire_error;

  wire last_iteration = iteration == count;

  // counter fields: row and column group of a matrix op, group and half of a vector op
  wire [3:0] matrix_row = counter / ROW_OPS;
  wire [3:0] row_op = counter % ROW_OPS;
  wire [1:0] matrix_entry = row_op / SLICES;
  wire       matrix_half = (SLICES > 1) ? row_op[0] : 1'b0;
  wire [3:0] vector_op = counter[3:0];
  wire [1:0] vector_entry = vector_op / SLICES;
  wire       vector_half = (SLICES > 1) ? vector_op[0] : 1'b0;
  wire [3:0] diag_row = counter[3:0];
  wire       delta_half = (LANES == 2) ? row[1] : 1'b0;

  reg [3:0] next_phase;
  reg [8:0] next_counter;
  reg [2:0] next_iteration;
  reg [3:0] next_row;
  reg       take;
  reg       release_slot;
  reg       retire;
  reg       read;
  reg [7:0] read_offset;
  reg [3:0] kind;
  reg [1:0] entry;
  reg       half;
  reg [3:0] element;
  reg       first;
  reg       last;
  reg       start;
  reg       diag_clear;

  always @(*) begin
    next_phase = phase;
    next_counter = counter + 9'd1;
    next_iteration = iteration;
    next_row = row;
    take = 1'b0;
    release_slot = 1'b0;
    retire = 1'b0;
    read = 1'b0;
    read_offset = 8'd0;
    kind = 4'd0;
    entry = vector_entry;
    half = vector_half;
    element = 4'd0;
    first = vector_op == 4'd0;
    last = vector_op == VECTOR_OPS - 1;
    start = 1'b0;
    diag_clear = 1'b0;

    case (phase)
      PHASE_WAIT: begin
        next_counter = 9'd0;
        next_iteration = 3'd0;
        next_row = 4'd0;
        if (problem_valid) begin
          take = 1'b1;
          next_phase = problem_error ? PHASE_ERROR : PHASE_INIT;
        end
      end

      PHASE_INIT: begin
        kind = method ? KIND_INIT_GS : KIND_INIT_CG;
        start = counter == 9'd0;
        read = 1'b1;
        read_offset = 8'd64 + {6'd0, vector_entry};
        if (counter == VECTOR_OPS - 1) begin
          next_counter = 9'd0;
          next_phase = method ? PHASE_DIAG : PHASE_MATRIX;
        end
      end

      PHASE_MATRIX: begin
        if (counter < MATRIX_OPS) begin
          kind = KIND_MATRIX_P;
          entry = matrix_entry;
          half = matrix_half;
          element = matrix_row;
          first = row_op == 4'd0;
          last = row_op == ROW_OPS - 1;
          read = 1'b1;
          read_offset = {2'b00, matrix_row, matrix_entry};
        end
        if (counter == MATRIX_CYCLES - 1) begin
          next_counter = 9'd0;
          next_phase = PHASE_PAP;
          release_slot = last_iteration;
        end
      end

      PHASE_PAP: begin
        if (counter < VECTOR_OPS)
          kind = KIND_DOT_PAP;
        if (counter == PAP_CYCLES - 1) begin
          next_counter = 9'd0;
          next_phase = PHASE_UPDATE_XR;
        end
      end

      PHASE_UPDATE_XR: begin
        kind = KIND_UPDATE_XR;
        if (counter == VECTOR_OPS - 1) begin
          next_counter = 9'd0;
          next_phase = last_iteration ? PHASE_TAIL : PHASE_RSNEW;
        end
      end

      PHASE_RSNEW: begin
        if (counter < VECTOR_OPS)
          kind = KIND_DOT_RR;
        if (counter == RSNEW_CYCLES - 1) begin
          next_counter = 9'd0;
          next_phase = PHASE_UPDATE_P;
        end
      end

      PHASE_UPDATE_P: begin
        kind = KIND_UPDATE_P;
        if (counter == VECTOR_OPS - 1) begin
          next_counter = 9'd0;
          next_iteration = iteration + 3'd1;
          next_phase = PHASE_MATRIX;
        end
      end

      PHASE_DIAG: begin
        if (counter < 16) begin
          kind = KIND_DIAG;
          element = diag_row;
          diag_clear = counter == 9'd0;
          read = 1'b1;
          read_offset = {2'b00, diag_row, diag_row[3:2]};
        end
        if (counter == DIAG_CYCLES - 1) begin
          next_counter = 9'd0;
          next_phase = PHASE_ROW;
        end
      end

      PHASE_ROW: begin
        element = row;
        if (counter < ROW_OPS) begin
          kind = KIND_MATRIX_X;
          entry = matrix_entry;
          half = matrix_half;
          first = row_op == 4'd0;
          last = row_op == ROW_OPS - 1;
          read = 1'b1;
          read_offset = {2'b00, row, matrix_entry};
        end
        if (counter == DELTA_CYCLE) begin
          kind = KIND_GS_DELTA;
          entry = row[3:2];
          half = delta_half;
        end
        if (counter == ROW_CYCLES - 1) begin
          next_counter = 9'd0;
          next_row = row + 4'd1;
          if (row == 4'd15) begin
            next_iteration = iteration + 3'd1;
            if (last_iteration) begin
              next_phase = PHASE_TAIL;
              release_slot = 1'b1;
            end
          end
        end
      end

      PHASE_TAIL: begin
        retire = counter == 9'd0;
        if (counter == TAIL_CYCLES - 1)
          next_phase = PHASE_WAIT;
      end

      default: begin
        release_slot = counter == 9'd0;
        retire = counter == ERROR_CYCLES - 1;
        if (counter == ERROR_CYCLES - 1)
          next_phase = PHASE_WAIT;
      end
    endcase
  end

  wire [WORD_BITS-1:0] word = {retire, diag_clear, start, last, first, element, half, entry, kind};

  // control registers
  wire control_clk;

  mmse_clock_gate control_gate (
    .clk(clk),
    .enable(unstalled | reset),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  reg                 read_register;
  reg [WORD_BITS-1:0] word_delay [0:READ_LATENCY];

  always @(posedge control_clk) begin
    if (reset) begin
      phase <= PHASE_WAIT;
      counter <= 9'd0;
      iteration <= 3'd0;
      row <= 4'd0;
      read_register <= 1'b0;
    end else begin
      phase <= next_phase;
      counter <= next_counter;
      iteration <= next_iteration;
      row <= next_row;
      read_register <= read;
    end
  end

  // op word delay, so that an op meets its bank words
  always @(posedge control_clk) begin
    if (reset)
      word_delay[0] <= {WORD_BITS{1'b0}};
    else
      word_delay[0] <= word;
  end

  genvar stage;
  generate
    for (stage = 1; stage <= READ_LATENCY; stage = stage + 1) begin : word_stage
      always @(posedge control_clk) begin
        if (reset)
          word_delay[stage] <= {WORD_BITS{1'b0}};
        else
          word_delay[stage] <= word_delay[stage - 1];
      end
    end
  endgenerate

  wire [WORD_BITS-1:0] word_s0 = word_delay[READ_LATENCY];

  assign op_kind = word_s0[3:0];
  assign op_entry = word_s0[5:4];
  assign op_half = word_s0[6];
  assign op_element = word_s0[10:7];
  assign op_first = word_s0[11];
  assign op_last = word_s0[12];
  assign op_start = word_s0[13];
  assign op_diag_clear = word_s0[14];

  wire retire_s0 = word_s0[15];

  // bank read request
  wire address_clk;

  mmse_clock_gate address_gate (
    .clk(clk),
    .enable(read & unstalled),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  reg [7:0] address_register;

  always @(posedge address_clk) begin
    address_register <= base + read_offset;
  end

  assign bank_read = read_register & unstalled;
  assign bank_read_addr = address_register;

  // problem fields
  wire problem_clk;

  mmse_clock_gate problem_gate (
    .clk(clk),
    .enable(take & unstalled),
    .test_enable(scan_en),
    .gated_clk(problem_clk)
  );

  always @(posedge problem_clk) begin
    base <= (problem_slot == 2'd0) ? 8'd0 : (problem_slot == 2'd1) ? 8'd68 : 8'd136;
    method <= problem_method;
    count <= problem_count;
    tag <= problem_tag;
    error <= problem_error;
  end

  wire retire_clk;

  mmse_clock_gate retire_gate (
    .clk(clk),
    .enable(retire & unstalled),
    .test_enable(scan_en),
    .gated_clk(retire_clk)
  );

  always @(posedge retire_clk) begin
    retire_tag <= tag;
    retire_error <= error;
  end

  assign problem_take = take & unstalled;
  assign slot_release = release_slot & unstalled;

  // retirement: saturation capture, then four copy beats
  reg [2:0] retire_count;
  reg       copy_valid_register;
  reg       copy_last_register;
  reg       sticky_saturated;

  wire       capture = retire_count == 3'd3;
  wire       beat = retire_count >= 3'd3;
  wire [2:0] retire_count_next = retire_s0 ? 3'd1 : (retire_count == 3'd0 | retire_count == 3'd6) ? 3'd0 : retire_count + 3'd1;
  wire       capture_next = (stall_register ? retire_count : retire_count_next) == 3'd3;
  wire       saturation_events = (|lane_saturated) | reduce_saturated;

  always @(posedge control_clk) begin
    if (reset) begin
      retire_count <= 3'd0;
      copy_valid_register <= 1'b0;
      copy_last_register <= 1'b0;
      sticky_saturated <= 1'b0;
    end else begin
      retire_count <= retire_count_next;
      copy_valid_register <= beat;
      copy_last_register <= retire_count == 3'd6;
      sticky_saturated <= ~capture & (sticky_saturated | saturation_events);
    end
  end

  wire copy_status_clk;
  wire copy_data_clk;

  mmse_clock_gate copy_status_gate (
    .clk(clk),
    .enable(capture & unstalled),
    .test_enable(scan_en),
    .gated_clk(copy_status_clk)
  );

  mmse_clock_gate copy_data_gate (
    .clk(clk),
    .enable(beat & unstalled),
    .test_enable(scan_en),
    .gated_clk(copy_data_clk)
  );

  reg [7:0]   copy_tag_register;
  reg         copy_error_register;
  reg         copy_saturated_register;
  reg [143:0] copy_data_register;

  always @(posedge copy_status_clk) begin
    copy_tag_register <= retire_tag;
    copy_error_register <= retire_error;
    copy_saturated_register <= ~retire_error & (sticky_saturated | saturation_events | scalar_saturated);
  end

  wire zero_solution = capture ? retire_error : copy_error_register;

  always @(posedge copy_data_clk) begin
    copy_data_register <= zero_solution ? 144'd0 : copy_x;
  end

  assign copy_entry = retire_count[1:0] - 2'd3;
  assign copy_valid = copy_valid_register & unstalled;
  assign copy_data = copy_data_register;
  assign copy_last = copy_last_register;
  assign copy_tag = copy_tag_register;
  assign copy_saturated = copy_saturated_register;
  assign copy_error = copy_error_register;

  // global stall: a retirement that finds the output buffer occupied, or no
  // problem to take once the last copy has left
  reg [READ_LATENCY:0] retire_in_flight;

  integer index;
  always @(*) begin
    for (index = 0; index <= READ_LATENCY; index = index + 1)
      retire_in_flight[index] = word_delay[index][15];
  end

  wire retire_busy = (|retire_in_flight) | (retire_count != 3'd0) | copy_valid_register;
  wire starved = (phase == PHASE_WAIT) & ~problem_valid & ~retire_busy;
  wire blocked = capture_next & ~copy_ready;

  always @(posedge clk) begin
    if (reset)
      stall_register <= 1'b0;
    else
      stall_register <= blocked | starved;
  end

  assign stall = stall_register;

  // bank words arrive with the ops that use them
  wire [3:0] kind_s0 = word_s0[3:0];
  wire       reads_bank_s0 = (kind_s0 == KIND_MATRIX_P) | (kind_s0 == KIND_MATRIX_X) | (kind_s0 == KIND_INIT_CG) |
                             (kind_s0 == KIND_INIT_GS) | (kind_s0 == KIND_DIAG);

  always @(posedge clk) begin
    if (!reset & unstalled) begin
      bank_word_aligned: assert (!reads_bank_s0 | bank_read_valid);
      retire_engine_free: assert (!(retire_s0 & (retire_count != 3'd0)));
    end
  end

endmodule
