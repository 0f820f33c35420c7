// Principal eigenvector of each ended covariance entry by power iteration.
module top_eigen
  import aoa_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // NEXT ENDED ENTRY
  input  logic         next_valid,
  output logic         next_ready,
  input  logic [7:0]   next_entry,

  // COVARIANCE READ
  output logic         eig_rd_valid,
  input  logic         eig_rd_ready,
  output logic [7:0]   eig_rd_entry,
  input  logic         eig_rd_beat_valid,
  input  logic [2:0]   eig_rd_beat,
  input  logic [63:0]  eig_rd_word,

  // VECTOR
  output logic         vec_valid,
  input  logic         vec_ready,
  output logic [7:0]   vec_entry,
  output logic [127:0] vec_v,
  output logic         vec_weak,
  output logic [63:0]  vec_info,

  output logic         busy
);

  // STEP SCHEDULE
  localparam logic [3:0] PHASE_SHIFT_FIRST = 4'd6;
  localparam logic [3:0] PHASE_NORM_FIRST = 4'd7;
  localparam logic [3:0] PHASE_NORM_LAST = 4'd10;
  localparam logic [3:0] PHASE_RSQRT = 4'd13;
  localparam logic [3:0] PHASE_RESCALE = 4'd14;
  localparam logic [3:0] PHASE_LAST = 4'd15;
  localparam logic [15:0] V_START = 16'sd16384;

  // RECIPROCAL SQUARE ROOT TABLE
  // Entry m is the largest r with (2r - 1)^2 * m <= 2^38, which is floor(2^18 / sqrt(m) + 1/2).
  function automatic logic [255:0][15:0] rsqrt_table();
    logic [255:0][15:0] values;
    logic [15:0]        root;
    logic [15:0]        trial;
    longint             odd;
    values = '0;
    for (int mant = 64; mant < 256; mant++) begin
      root = '0;
      for (int position = 15; position >= 0; position--) begin
        trial = root | (16'd1 << position);
        odd = 2 * longint'(trial) - 1;
        if (odd * odd * mant <= (longint'(1) << 38)) begin
          root = trial;
        end
      end
      values[mant] = root;
    end
    return values;
  endfunction

  localparam logic [255:0][15:0] RSQRT = rsqrt_table();

  // CONTROL
  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    FETCH,
    PREPARE,
    RUN,
    DONE
  } state_t;

  state_t     state;
  logic [3:0] phase;
  logic [3:0] phase_next;
  logic [3:0] step;
  logic [7:0] entry;
  logic       zero;
  logic       fetch_last;
  logic       step_last;
  logic       unload;

  assign fetch_last = state == FETCH && eig_rd_beat_valid && eig_rd_beat == 3'd4;
  assign step_last = state == RUN && phase == PHASE_LAST;
  assign unload = state == DONE && (!vec_valid || vec_ready);

  always_comb begin
    phase_next = phase;
    if (state == PREPARE || step_last) begin
      phase_next = '0;
    end else if (state == RUN) begin
      phase_next = phase + 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      phase <= '0;
      step <= '0;
      entry <= '0;
    end else begin
      phase <= phase_next;
      case (state)
        IDLE: begin
          if (next_valid) begin
            entry <= next_entry;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (eig_rd_ready) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          if (fetch_last) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          step <= '0;
          state <= RUN;
        end
        RUN: begin
          if (step_last) begin
            step <= step + 1'b1;
            if (step == 4'(STEPS - 1)) begin
              state <= DONE;
            end
          end
        end
        default: begin
          if (unload) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign next_ready = state == IDLE;
  assign eig_rd_valid = state == REQUEST;
  assign eig_rd_entry = entry;
  assign busy = state != IDLE;

  // STEP BUDGET
  // The schedule is fixed, so this counter only guards edits of it.
  logic [4:0] step_age;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_age <= '0;
    end else if (state != RUN || step_last) begin
      step_age <= '0;
    end else begin
      step_age <= step_age + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == RUN) begin
      assert (step_age < 5'(STEP_CYCLES))
      else $error("power-iteration step longer than %0d cycles", STEP_CYCLES);
    end
  end

  // CLOCK GATES
  logic [3:0] matrix_clk;
  logic       info_clk;
  logic       cross_clk;
  logic       mult_clk;
  logic       accumulate_clk;
  logic       run_clk;
  logic       norm_clk;
  logic       vector_clk;
  logic       out_clk;
  logic       load_vector;

  for (genvar word = 0; word < 4; word++) begin : g_matrix_gate
    lib_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (state == FETCH && eig_rd_beat_valid && eig_rd_beat == 3'(word)),
      .scan_en   (scan_en),
      .gated_clk (matrix_clk[word])
    );
  end

  lib_clock_gate u_info_gate (
    .clk       (core_clk),
    .enable    (fetch_last),
    .scan_en   (scan_en),
    .gated_clk (info_clk)
  );

  lib_clock_gate u_cross_gate (
    .clk       (core_clk),
    .enable    (state == PREPARE),
    .scan_en   (scan_en),
    .gated_clk (cross_clk)
  );

  lib_clock_gate u_mult_gate (
    .clk       (core_clk),
    .enable    (state == RUN && (phase < 4'd4 || phase == PHASE_RESCALE)),
    .scan_en   (scan_en),
    .gated_clk (mult_clk)
  );

  lib_clock_gate u_accumulate_gate (
    .clk       (core_clk),
    .enable    (state == RUN && phase >= 4'd1 && phase <= 4'd4),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk)
  );

  lib_clock_gate u_run_gate (
    .clk       (core_clk),
    .enable    (state == RUN),
    .scan_en   (scan_en),
    .gated_clk (run_clk)
  );

  lib_clock_gate u_norm_gate (
    .clk       (core_clk),
    .enable    (state == RUN && phase >= PHASE_NORM_FIRST && phase <= PHASE_NORM_LAST),
    .scan_en   (scan_en),
    .gated_clk (norm_clk)
  );

  lib_clock_gate u_vector_gate (
    .clk       (core_clk),
    .enable    (load_vector),
    .scan_en   (scan_en),
    .gated_clk (vector_clk)
  );

  lib_clock_gate u_out_gate (
    .clk       (core_clk),
    .enable    (unload),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  // COVARIANCE TERMS
  logic [63:0] matrix_word [4];
  logic [63:0] info;

  for (genvar word = 0; word < 4; word++) begin : g_matrix_word
    logic [63:0] held;

    always_ff @(posedge matrix_clk[word]) begin
      held <= eig_rd_word;
    end

    assign matrix_word[word] = held;
  end

  always_ff @(posedge info_clk) begin
    info <= eig_rd_word;
  end

  // Term k is R00, R11, R22, R33, then Re and Im of R01, R02, R03, R12, R13, R23.
  logic signed [15:0] term [16];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      term[k] = matrix_word[k / 4][16 * (k % 4) +: 16];
    end
  end

  // CROSS SUMS
  // Pair p of the upper triangle keeps Re + Im and Re - Im for the three-multiplier product.
  logic signed [16:0] pair_sum [6];
  logic signed [16:0] pair_diff [6];

  always_ff @(posedge cross_clk) begin
    for (int pair = 0; pair < 6; pair++) begin
      pair_sum[pair] <= 17'(term[4 + 2 * pair]) + 17'(term[5 + 2 * pair]);
      pair_diff[pair] <= 17'(term[4 + 2 * pair]) - 17'(term[5 + 2 * pair]);
    end
  end

  // Row i, column j of R: the upper triangle as stored, the lower one conjugated.
  logic signed [16:0] r_re [4][4];
  logic signed [16:0] r_cross_im [4][4];
  logic signed [16:0] r_cross_re [4][4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        int low;
        int high;
        int pair;
        low = i < j ? i : j;
        high = i < j ? j : i;
        pair = low == 0 ? high - 1 : (low == 1 ? high + 1 : 5);
        if (i == j) begin
          r_re[i][j] = 17'(term[i]);
          r_cross_im[i][j] = 17'(term[i]);
          r_cross_re[i][j] = 17'(term[i]);
        end else if (i < j) begin
          r_re[i][j] = 17'(term[4 + 2 * pair]);
          r_cross_im[i][j] = pair_sum[pair];
          r_cross_re[i][j] = pair_diff[pair];
        end else begin
          r_re[i][j] = 17'(term[4 + 2 * pair]);
          r_cross_im[i][j] = pair_diff[pair];
          r_cross_re[i][j] = pair_sum[pair];
        end
      end
    end
  end

  // START VECTOR
  // V_START goes to the antenna of the largest diagonal term, the lowest on a tie. That
  // term is positive in every nonzero covariance, so the first product is never zero, even
  // with silent antennas. It is loaded in PREPARE from the held W0 word, off the step loop.
  logic [3:0] start_antenna;  // one-hot

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      start_antenna[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < i && term[i] <= term[j]) begin
          start_antenna[i] = 1'b0;
        end
        if (j > i && term[i] < term[j]) begin
          start_antenna[i] = 1'b0;
        end
      end
    end
  end

  // PRODUCT AND RESCALE MULTIPLIERS
  logic signed [15:0] v_re [4];
  logic signed [15:0] v_im [4];
  logic signed [16:0] v_sum [4];
  logic signed [14:0] u_re [4];
  logic signed [14:0] u_im [4];
  logic signed [15:0] u_sum [4];
  logic        [15:0] rsqrt;
  logic signed [33:0] prod_re [4];
  logic signed [33:0] prod_im [4];

  // Each multiplier has its own copy of the operand select, which follows the phase, so
  // that no select fans out over all four of them. The copies are scalars of each
  // multiplier's block: as an unpacked array of equal registers, the sign-off RTL check
  // read their elements in the opposite order and paired each multiplier with another
  // one's select.
  for (genvar i = 0; i < 4; i++) begin : g_cmul
    logic               rescale;
    logic         [1:0] column;
    logic signed [16:0] a_re;
    logic signed [16:0] a_cross_im;
    logic signed [16:0] a_cross_re;
    logic signed [15:0] b_re;
    logic signed [15:0] b_im;
    logic signed [16:0] b_sum;

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        rescale <= 1'b0;
        column <= 2'd0;
      end else begin
        rescale <= phase_next == PHASE_RESCALE;
        column <= phase_next[1:0];
      end
    end

    always_comb begin
      if (rescale) begin
        a_re = {1'b0, rsqrt};
        a_cross_im = {1'b0, rsqrt};
        a_cross_re = {1'b0, rsqrt};
        b_re = 16'(u_re[i]);
        b_im = 16'(u_im[i]);
        b_sum = 17'(u_sum[i]);
      end else begin
        a_re = r_re[i][column];
        a_cross_im = r_cross_im[i][column];
        a_cross_re = r_cross_re[i][column];
        b_re = v_re[column];
        b_im = v_im[column];
        b_sum = v_sum[column];
      end
    end

    top_eigen_cmul u_cmul (
      .clk        (mult_clk),
      .a_re       (a_re),
      .a_cross_im (a_cross_im),
      .a_cross_re (a_cross_re),
      .b_re       (b_re),
      .b_im       (b_im),
      .b_sum      (b_sum),
      .prod_re    (prod_re[i]),
      .prod_im    (prod_im[i])
    );
  end

  // ROW SUMS
  logic signed [34:0] w_re [4];
  logic signed [34:0] w_im [4];

  always_ff @(posedge accumulate_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (phase == 4'd1) begin
        w_re[i] <= 35'(prod_re[i]);
        w_im[i] <= 35'(prod_im[i]);
      end else begin
        w_re[i] <= w_re[i] + 35'(prod_re[i]);
        w_im[i] <= w_im[i] + 35'(prod_im[i]);
      end
    end
  end

  // PEAK POSITION
  // The highest set bit of the OR of all magnitudes is that of the largest one.
  logic [34:0] magnitude_bits;
  logic [5:0]  leading_next;
  logic [5:0]  leading;

  always_comb begin
    magnitude_bits = '0;
    for (int i = 0; i < 4; i++) begin
      magnitude_bits = magnitude_bits | (w_re[i] < 0 ? 35'(-w_re[i]) : 35'(w_re[i]));
      magnitude_bits = magnitude_bits | (w_im[i] < 0 ? 35'(-w_im[i]) : 35'(w_im[i]));
    end
    leading_next = '0;
    for (int position = 0; position < 35; position++) begin
      if (magnitude_bits[position]) begin
        leading_next = 6'(position);
      end
    end
  end

  // These follow w, which holds from phase 5 to the next step's phase 1.
  always_ff @(posedge run_clk) begin
    leading <= leading_next;
    zero <= magnitude_bits == '0;
  end

  // NORMALIZED VECTOR
  // u = w * 2^(13 - leading), rounded down, puts the largest magnitude in [2^13, 2^14].
  // One antenna is shifted a clock, just ahead of its squares.
  logic        [1:0]  shift_antenna;
  logic signed [14:0] shifted_re;
  logic signed [14:0] shifted_im;

  assign shift_antenna = 2'(phase - PHASE_SHIFT_FIRST);
  assign shifted_re = 15'(($signed({w_re[shift_antenna], 13'd0})) >>> leading);
  assign shifted_im = 15'(($signed({w_im[shift_antenna], 13'd0})) >>> leading);

  always_ff @(posedge run_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (phase == PHASE_SHIFT_FIRST + 4'(i)) begin
        u_re[i] <= shifted_re;
        u_im[i] <= shifted_im;
        u_sum[i] <= 16'(shifted_re) + 16'(shifted_im);
      end
    end
  end

  // SQUARED NORM
  // Two squarers take one antenna a clock, real and imaginary part, with a select that
  // follows the phase in a register of its own. Their sum is registered before the norm
  // adds it.
  logic        [1:0]  norm_antenna;
  logic signed [29:0] square_re;
  logic signed [29:0] square_im;
  logic        [30:0] square_sum;
  logic        [31:0] norm2;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_antenna <= 2'(4'd0 - PHASE_NORM_FIRST);
    end else begin
      norm_antenna <= 2'(phase_next - PHASE_NORM_FIRST);
    end
  end

  top_eigen_mult #(
    .A_WIDTH (15),
    .B_WIDTH (15)
  ) u_square_re (
    .clk     (norm_clk),
    .a       (u_re[norm_antenna]),
    .b       (u_re[norm_antenna]),
    .product (square_re)
  );

  top_eigen_mult #(
    .A_WIDTH (15),
    .B_WIDTH (15)
  ) u_square_im (
    .clk     (norm_clk),
    .a       (u_im[norm_antenna]),
    .b       (u_im[norm_antenna]),
    .product (square_im)
  );

  always_ff @(posedge run_clk) begin
    square_sum <= 31'(square_re) + 31'(square_im);
    if (phase == PHASE_NORM_FIRST + 4'd2) begin
      norm2 <= 32'(square_sum);
    end else if (phase > PHASE_NORM_FIRST + 4'd2 && phase <= PHASE_NORM_LAST + 4'd2) begin
      norm2 <= norm2 + 32'(square_sum);
    end
  end

  // RECIPROCAL SQUARE ROOT
  // scale 0, 1, 2 takes the mantissa at bit 20, 22 or 24 and rounds away 14, 15 or 16 bits.
  logic [1:0] scale;
  logic [1:0] scale_next;
  logic [7:0] mant;

  always_comb begin
    if (norm2[31:30] != 2'd0) begin
      scale_next = 2'd2;
      mant = norm2[31:24];
    end else if (norm2[29:28] != 2'd0) begin
      scale_next = 2'd1;
      mant = norm2[29:22];
    end else begin
      scale_next = 2'd0;
      mant = norm2[27:20];
    end
  end

  always_ff @(posedge run_clk) begin
    if (phase == PHASE_RSQRT) begin
      rsqrt <= RSQRT[mant];
      scale <= scale_next;
    end
  end

  // RESCALE
  function automatic logic signed [15:0] round_scaled(logic signed [33:0] value, logic [1:0] shift);
    logic signed [33:0] rounded;
    case (shift)
      2'd0: rounded = (value + 34'sd8192) >>> 14;
      2'd1: rounded = (value + 34'sd16384) >>> 15;
      default: rounded = (value + 34'sd32768) >>> 16;
    endcase
    return 16'(rounded);
  endfunction

  logic vector_weak;

  assign load_vector = state == PREPARE || (step_last && !zero);

  always_ff @(posedge vector_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (state == PREPARE) begin
        v_re[i] <= start_antenna[i] ? V_START : '0;
        v_im[i] <= '0;
        v_sum[i] <= start_antenna[i] ? 17'(V_START) : '0;
      end else begin
        v_re[i] <= round_scaled(prod_re[i], scale);
        v_im[i] <= round_scaled(prod_im[i], scale);
        v_sum[i] <= 17'(round_scaled(prod_re[i], scale)) + 17'(round_scaled(prod_im[i], scale));
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_weak <= 1'b0;
    end else if (fetch_last) begin
      vector_weak <= 1'b0;
    end else if (step_last && zero) begin
      vector_weak <= 1'b1;
    end
  end

  // VECTOR OUT
  always_ff @(posedge out_clk) begin
    vec_entry <= entry;
    vec_weak <= vector_weak;
    vec_info <= info;
    for (int i = 0; i < 4; i++) begin
      vec_v[32 * i +: 16] <= v_re[i];
      vec_v[32 * i + 16 +: 16] <= v_im[i];
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_valid <= 1'b0;
    end else if (unload) begin
      vec_valid <= 1'b1;
    end else if (vec_ready) begin
      vec_valid <= 1'b0;
    end
  end

endmodule
