// Dechirp lane: chirp phase, sine table, rotation and the three bin accumulators, one slot per 24 cycles.
module part_lane
  import aoa_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en, // forces the clock gates open in shift
  input  logic                  rst_n,
  input  logic [4:0]            phase,          // slot cycle modulo 24
  input  logic [CHUNK_BITS-1:0] data_chunk,

  // SLOT START
  input  logic [7:0]            start_slot,
  input  logic                  start_running,

  // RAM READ DATA
  input  logic                  desc_load,
  input  logic                  init0_load,
  input  logic                  init1_load,
  input  logic                  word_load,
  input  logic                  word_odd,       // pair 1 or 3
  input  logic [63:0]           state_word,
  input  logic [47:0]           chunk_word,

  // FETCH CONTEXT
  output logic                  prep_process,
  output logic [7:0]            prep_slot,
  output logic [5:0]            prep_channel,
  output logic                  comp_process,
  output logic [5:0]            comp_channel,
  output logic                  run_set,

  // TAIL
  output logic                  tail_process,
  output logic [7:0]            tail_slot,
  output logic [7:0]            tail_entry,
  output logic [7:0]            tail_symbol,
  output logic                  tail_snap,
  output logic                  tail_last,
  output logic                  tail_late,
  output logic [1:0]            tail_code,
  output logic [125:0]          sums             // {b+1, b, b-1} x {Q, I}, 21 bits each
);

  // SLOT CYCLES
  // A slot starts at cycle 0 with its descriptor read. Rotations run from cycle 20 to 43 and
  // the last sum is ready at cycle 50 (all modulo 24 below).
  localparam logic [4:0] PHASE_DESC = 5'd2;
  localparam logic [4:0] PHASE_OFFSET = 5'd3;
  localparam logic [4:0] PHASE_DECODE = 5'd4;
  localparam logic [4:0] PHASE_RUN = 5'd5;
  localparam logic [4:0] PHASE_MULTIPLY_FIRST = 5'd5;
  localparam logic [4:0] PHASE_MULTIPLY_LAST = 5'd16;
  localparam logic [4:0] PHASE_HANDOFF = 5'd19;
  localparam logic [4:0] PHASE_SHIFT_CODE = 5'd0;

  // PREP: DESCRIPTOR
  logic                  prep_valid;
  logic                  prep_running;
  logic                  prep_late;
  logic [2:0]            prep_sf;
  logic [11:0]           prep_bin;
  logic [CHUNK_BITS-1:0] prep_begin;
  logic [7:0]            prep_symbols;   // symbols to track - 1
  logic [7:0]            prep_entry;
  logic [CHUNK_BITS-1:0] prep_offset;    // chunks since begin

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_valid <= 1'b0;
    end else if (phase == PHASE_DESC) begin
      prep_valid <= desc_load;
    end
  end

  // Descriptor gate
  logic descriptor_clk;

  lib_clock_gate u_descriptor_gate (
    .clk       (clk),
    .enable    (desc_load),
    .scan_en   (scan_en),
    .gated_clk (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    prep_slot <= start_slot;
    prep_running <= start_running;
    prep_channel <= state_word[5:0];
    prep_sf <= state_word[8:6];
    prep_bin <= state_word[20:9];
    prep_begin <= state_word[40:21];
    prep_symbols <= state_word[48:41];
    prep_entry <= state_word[56:49];
    prep_late <= state_word[57];
  end

  // Offset gate
  logic offset_load;
  logic offset_clk;

  assign offset_load = phase == PHASE_OFFSET;

  lib_clock_gate u_offset_gate (
    .clk       (clk),
    .enable    (offset_load),
    .scan_en   (scan_en),
    .gated_clk (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    prep_offset <= data_chunk - prep_begin;
  end

  // PREP: DECODE
  logic [3:0]  sf_bits;
  logic [11:0] chunk_mask;
  logic [11:0] chunk_in_symbol;
  logic [14:0] symbol_full;
  logic [12:0] wrap_sum;
  logic        in_range;
  logic        tracking;
  logic        overdue;
  logic        last_chunk;

  assign sf_bits = {1'b0, prep_sf} + 4'd5;
  assign chunk_mask = ~(12'hFFF << sf_bits);
  assign chunk_in_symbol = prep_offset[11:0] & chunk_mask;
  assign symbol_full = 15'(prep_offset >> sf_bits);
  assign wrap_sum = {1'b0, chunk_in_symbol} + {1'b0, prep_bin};
  assign in_range = symbol_full <= {7'd0, prep_symbols};
  assign tracking = prep_running | (prep_offset == '0) | prep_late;
  assign overdue = prep_late & ~prep_running & ~in_range;
  assign last_chunk = chunk_in_symbol == chunk_mask;

  logic        prep_zero;      // late slot past its end: one empty last snapshot
  logic        prep_fresh;     // accumulators and shift code start at zero
  logic        prep_snap;
  logic        prep_last;
  logic [7:0]  prep_symbol;
  logic [11:0] prep_cs;
  logic        prep_wrap;

  // Decode gate
  logic decode_load;
  logic decode_clk;

  assign decode_load = phase == PHASE_DECODE;

  lib_clock_gate u_decode_gate (
    .clk       (clk),
    .enable    (decode_load),
    .scan_en   (scan_en),
    .gated_clk (decode_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_process <= 1'b0;
    end else if (decode_load) begin
      prep_process <= prep_valid & ((tracking & in_range) | overdue);
    end
  end

  always_ff @(posedge decode_clk) begin
    prep_zero <= overdue;
    prep_fresh <= ~prep_running | (chunk_in_symbol == '0);
    prep_snap <= last_chunk | overdue;
    prep_last <= (last_chunk & (symbol_full[7:0] == prep_symbols)) | overdue;
    prep_symbol <= overdue ? prep_symbols : symbol_full[7:0];
    prep_cs <= chunk_in_symbol;
    prep_wrap <= wrap_sum[sf_bits];
  end

  assign run_set = (phase == PHASE_RUN) & prep_process & ~prep_running & ~prep_zero;

  // PREP: SERIAL PRODUCTS
  // cs^2 mod 2^13 and b*cs mod 2^12, shifted in from the top bit of cs over 12 cycles.
  logic [11:0] multiplier_bits;
  logic [12:0] cs_square;
  logic [11:0] bin_cs;
  logic        multiplying;

  assign multiplying = (phase >= PHASE_MULTIPLY_FIRST) && (phase <= PHASE_MULTIPLY_LAST);

  always_ff @(posedge clk) begin
    if (phase == PHASE_DECODE) begin
      multiplier_bits <= chunk_in_symbol;
      cs_square <= '0;
      bin_cs <= '0;
    end else if (multiplying) begin
      multiplier_bits <= {multiplier_bits[10:0], 1'b0};
      cs_square <= {cs_square[11:0], 1'b0} + (multiplier_bits[11] ? {1'b0, prep_cs} : 13'd0);
      bin_cs <= {bin_cs[10:0], 1'b0} + (multiplier_bits[11] ? prep_bin : 12'd0);
    end
  end

  // PREP: PHASE START VALUES
  // Chirp phase modulo 2^19 at n = 8*cs for bin b, its first difference, and 16*n.
  logic [18:0] start_peak;
  logic [18:0] start_step;
  logic [18:0] start_bin_step;
  logic [4:0]  sf_plus_six;
  logic [4:0]  sf_plus_three;
  logic [4:0]  sf_plus_four;

  assign sf_plus_six = {1'b0, sf_bits} + 5'd6;
  assign sf_plus_three = {1'b0, sf_bits} + 5'd3;
  assign sf_plus_four = {1'b0, sf_bits} + 5'd4;
  assign start_peak = {cs_square, 6'd0} - (19'(prep_cs[0]) << sf_plus_six) + {bin_cs, 7'd0};
  assign start_step = 19'({prep_cs, 4'd0}) + 19'd1 - (19'd1 << sf_plus_three) + 19'({prep_bin, 4'd0})
                      - (19'(prep_wrap) << sf_plus_four);
  assign start_bin_step = {prep_cs, 7'd0};

  // COMPUTE CONTEXT
  logic       comp_zero;
  logic       comp_fresh;
  logic [2:0] comp_sf;
  logic [7:0] comp_slot;
  logic [7:0] comp_entry;
  logic [7:0] comp_symbol;
  logic       comp_snap;
  logic       comp_last;
  logic       comp_late;

  // Handoff gate, shared with the tail context
  logic handoff_load;
  logic handoff_clk;

  assign handoff_load = phase == PHASE_HANDOFF;

  lib_clock_gate u_handoff_gate (
    .clk       (clk),
    .enable    (handoff_load),
    .scan_en   (scan_en),
    .gated_clk (handoff_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comp_process <= 1'b0;
    end else if (handoff_load) begin
      comp_process <= prep_process;
    end
  end

  always_ff @(posedge handoff_clk) begin
    comp_zero <= prep_zero;
    comp_fresh <= prep_fresh;
    comp_sf <= prep_sf;
    comp_channel <= prep_channel;
    comp_slot <= prep_slot;
    comp_entry <= prep_entry;
    comp_symbol <= prep_symbol;
    comp_snap <= prep_snap;
    comp_last <= prep_last;
    comp_late <= prep_late;
  end

  // RAM WORDS
  logic [63:0] init_word0;
  logic [63:0] init_word1;
  logic [47:0] pair_even;
  logic [47:0] pair_odd;

  // Word gates
  logic even_load;
  logic odd_load;
  logic init0_clk;
  logic init1_clk;
  logic even_clk;
  logic odd_clk;

  assign even_load = word_load & ~word_odd;
  assign odd_load = word_load & word_odd;

  lib_clock_gate u_init0_gate (
    .clk       (clk),
    .enable    (init0_load),
    .scan_en   (scan_en),
    .gated_clk (init0_clk)
  );

  lib_clock_gate u_init1_gate (
    .clk       (clk),
    .enable    (init1_load),
    .scan_en   (scan_en),
    .gated_clk (init1_clk)
  );

  lib_clock_gate u_even_gate (
    .clk       (clk),
    .enable    (even_load),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  lib_clock_gate u_odd_gate (
    .clk       (clk),
    .enable    (odd_load),
    .scan_en   (scan_en),
    .gated_clk (odd_clk)
  );

  always_ff @(posedge init0_clk) begin
    init_word0 <= state_word;
  end

  always_ff @(posedge init1_clk) begin
    init_word1 <= state_word;
  end

  always_ff @(posedge even_clk) begin
    pair_even <= chunk_word;
  end

  always_ff @(posedge odd_clk) begin
    pair_odd <= chunk_word;
  end

  logic [1:0] shift_code;

  always_ff @(posedge clk) begin
    if (phase == PHASE_SHIFT_CODE) begin
      shift_code <= comp_fresh ? 2'd0 : {init_word0[63], init_word1[63]};
    end
  end

  // STAGE A: CHIRP PHASE AND TABLE INDEX
  logic [18:0] peak_phase;
  logic [18:0] peak_step;
  logic [18:0] bin_step;
  logic [1:0]  bin_count;      // 0: b-1, 1: b, 2: b+1
  logic [2:0]  sample_count;

  // The bin counter takes a reset so that the step gate's enable is known before the first
  // handoff. Its value before then reaches no port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_count <= 2'd0;
    end else if (handoff_load || bin_count == 2'd2) begin
      bin_count <= 2'd0;
    end else begin
      bin_count <= bin_count + 2'd1;
    end
  end

  // Sample step gate
  logic step_load;
  logic step_clk;

  assign step_load = handoff_load | (bin_count == 2'd2);

  lib_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (step_load),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (handoff_load) begin
      peak_phase <= start_peak;
      peak_step <= start_step;
      bin_step <= start_bin_step;
      sample_count <= 3'd0;
    end else begin
      peak_phase <= peak_phase + peak_step;
      peak_step <= peak_step + 19'd2;
      bin_step <= bin_step + 19'd16;
      sample_count <= sample_count + 3'd1;
    end
  end

  logic [18:0] bin_phase;
  logic [18:0] aligned_phase;
  logic [10:0] rounded_phase;

  always_comb begin
    case (bin_count)
      2'd0: bin_phase = peak_phase - bin_step;
      2'd2: bin_phase = peak_phase + bin_step;
      default: bin_phase = peak_phase;
    endcase
  end

  assign aligned_phase = bin_phase << (3'd7 - comp_sf);
  assign rounded_phase = aligned_phase[18:8] + 11'd1;

  logic       a_valid;
  logic [1:0] a_bin;
  logic [2:0] a_sample;
  logic       a_zero;
  logic [9:0] a_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= comp_process;
    end
  end

  always_ff @(posedge clk) begin
    a_bin <= bin_count;
    a_sample <= sample_count;
    a_zero <= comp_zero;
    a_index <= rounded_phase[10:1];
  end

  // STAGE B: OCTANT TABLE
  logic [7:0]  fold_index;
  logic [14:0] table_sin;
  logic [14:0] table_cos;

  logic swap;

  assign fold_index = a_index[7] ? 8'd128 - {1'b0, a_index[6:0]} : {1'b0, a_index[6:0]};
  assign swap = a_index[7] ^ a_index[8];

  part_sine_table u_table (
    .index     (fold_index),
    .sin_value (table_sin),
    .cos_value (table_cos)
  );

  logic        b_valid;
  logic [1:0]  b_bin;
  logic [2:0]  b_sample;
  logic        b_zero;
  logic [2:0]  b_octant;
  logic [14:0] b_cos;          // |C| after the octant swap
  logic [15:0] b_sum;          // |C| + |S|
  logic signed [15:0] b_diff;  // |C| - |S|

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_bin <= a_bin;
    b_sample <= a_sample;
    b_zero <= a_zero;
    b_octant <= a_index[9:7];
    b_cos <= swap ? table_sin : table_cos;
    b_sum <= 16'(table_sin) + 16'(table_cos);
    b_diff <= swap ? $signed({1'b0, table_sin}) - $signed({1'b0, table_cos})
                   : $signed({1'b0, table_cos}) - $signed({1'b0, table_sin});
  end

  // STAGE C: SIGNED COSINE, SINE AND SAMPLE
  logic [47:0] pair_word;
  logic [23:0] sample_word;

  assign pair_word = b_sample[1] ? pair_odd : pair_even;
  assign sample_word = b_sample[0] ? pair_word[47:24] : pair_word[23:0];

  // C - S and -(C + S) are a signed choice of |C| + |S| and |C| - |S|.
  logic sin_negative;
  logic cos_negative;
  logic signed [16:0] sum_wide;
  logic signed [16:0] diff_wide;

  assign sin_negative = b_octant[2];
  assign cos_negative = b_octant[1] ^ b_octant[2];
  assign sum_wide = $signed({1'b0, b_sum});
  assign diff_wide = 17'(b_diff);

  logic               c_valid;
  logic [1:0]         c_bin;
  logic               c_first;
  logic signed [15:0] c_cos;
  logic signed [16:0] c_cos_minus_sin;
  logic signed [16:0] c_minus_both;
  logic signed [11:0] c_i;
  logic signed [11:0] c_q;
  logic signed [12:0] c_sum;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;

  assign sample_i = b_zero ? 12'sd0 : $signed(sample_word[11:0]);
  assign sample_q = b_zero ? 12'sd0 : $signed(sample_word[23:12]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    c_bin <= b_bin;
    c_first <= b_sample == 3'd0;
    c_cos <= cos_negative ? -$signed({1'b0, b_cos}) : $signed({1'b0, b_cos});
    case ({cos_negative, sin_negative})
      2'b00: begin
        c_cos_minus_sin <= diff_wide;
        c_minus_both <= -sum_wide;
      end
      2'b01: begin
        c_cos_minus_sin <= sum_wide;
        c_minus_both <= -diff_wide;
      end
      2'b10: begin
        c_cos_minus_sin <= -sum_wide;
        c_minus_both <= diff_wide;
      end
      default: begin
        c_cos_minus_sin <= -diff_wide;
        c_minus_both <= sum_wide;
      end
    endcase
    c_i <= sample_i;
    c_q <= sample_q;
    c_sum <= 13'(sample_i) + 13'(sample_q);
  end

  // STAGES D AND E: ROTATION
  logic signed [28:0] rotated_re;
  logic signed [28:0] rotated_im;

  part_rotator u_rotator (
    .clk           (clk),
    .sample_sum    (c_sum),
    .sample_i      (c_i),
    .sample_q      (c_q),
    .cos_value     (c_cos),
    .cos_minus_sin (c_cos_minus_sin),
    .minus_both    (c_minus_both),
    .rotated_re    (rotated_re),
    .rotated_im    (rotated_im)
  );

  logic       d_valid;
  logic [1:0] d_bin;
  logic       d_first;
  logic       e_valid;
  logic [1:0] e_bin;
  logic       e_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      e_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
      e_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    d_bin <= c_bin;
    d_first <= c_first;
    e_bin <= d_bin;
    e_first <= d_first;
  end

  // STAGE F: SCALED PRODUCT
  logic signed [29:0] wide_re;
  logic signed [29:0] wide_im;
  logic signed [13:0] scaled_re;
  logic signed [13:0] scaled_im;

  assign wide_re = 30'(rotated_re);
  assign wide_im = 30'(rotated_im);

  // (y + 2^(14+sh)) >> (15+sh) is taken as ((y >> (14+sh)) + 1) >> 1, one incrementer for all codes.
  logic signed [14:0] coarse_re;
  logic signed [14:0] coarse_im;

  always_comb begin
    case (shift_code)
      2'd0: begin
        coarse_re = 15'(wide_re >>> 14);
        coarse_im = 15'(wide_im >>> 14);
      end
      2'd1: begin
        coarse_re = 15'(wide_re >>> 17);
        coarse_im = 15'(wide_im >>> 17);
      end
      2'd2: begin
        coarse_re = 15'(wide_re >>> 19);
        coarse_im = 15'(wide_im >>> 19);
      end
      default: begin
        coarse_re = 15'(wide_re >>> 21);
        coarse_im = 15'(wide_im >>> 21);
      end
    endcase
  end

  assign scaled_re = 14'((coarse_re + 15'sd1) >>> 1);
  assign scaled_im = 14'((coarse_im + 15'sd1) >>> 1);

  logic               f_valid;
  logic [1:0]         f_bin;
  logic               f_first;
  logic signed [13:0] f_re;
  logic signed [13:0] f_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
    end else begin
      f_valid <= e_valid;
    end
  end

  always_ff @(posedge clk) begin
    f_bin <= e_bin;
    f_first <= e_first;
    f_re <= scaled_re;
    f_im <= scaled_im;
  end

  // STAGE G: ACCUMULATE
  logic signed [20:0] acc_re [3];
  logic signed [20:0] acc_im [3];
  logic signed [20:0] init_re [3];
  logic signed [20:0] init_im [3];
  logic signed [20:0] base_re;
  logic signed [20:0] base_im;
  logic signed [21:0] sum_re;
  logic signed [21:0] sum_im;

  assign init_re[0] = init_word0[20:0];
  assign init_im[0] = init_word0[41:21];
  assign init_re[1] = init_word0[62:42];
  assign init_im[1] = init_word1[20:0];
  assign init_re[2] = init_word1[41:21];
  assign init_im[2] = init_word1[62:42];

  logic signed [20:0] acc_bin_re;
  logic signed [20:0] acc_bin_im;
  logic signed [20:0] init_bin_re;
  logic signed [20:0] init_bin_im;

  always_comb begin
    case (f_bin)
      2'd0: begin
        acc_bin_re = acc_re[0];
        acc_bin_im = acc_im[0];
        init_bin_re = init_re[0];
        init_bin_im = init_im[0];
      end
      2'd1: begin
        acc_bin_re = acc_re[1];
        acc_bin_im = acc_im[1];
        init_bin_re = init_re[1];
        init_bin_im = init_im[1];
      end
      default: begin
        acc_bin_re = acc_re[2];
        acc_bin_im = acc_im[2];
        init_bin_re = init_re[2];
        init_bin_im = init_im[2];
      end
    endcase
  end

  always_comb begin
    if (!f_first) begin
      base_re = acc_bin_re;
      base_im = acc_bin_im;
    end else if (comp_fresh) begin
      base_re = '0;
      base_im = '0;
    end else begin
      base_re = init_bin_re;
      base_im = init_bin_im;
    end
  end

  assign sum_re = 22'(base_re) + 22'(f_re);
  assign sum_im = 22'(base_im) + 22'(f_im);

  // Accumulator gates, one per bin
  logic [2:0] acc_load;
  logic [2:0] acc_clk;

  for (genvar k = 0; k < 3; k++) begin : g_acc
    logic signed [20:0] held_re;
    logic signed [20:0] held_im;

    assign acc_load[k] = f_valid & (f_bin == 2'(k));

    lib_clock_gate u_acc_gate (
      .clk       (clk),
      .enable    (acc_load[k]),
      .scan_en   (scan_en),
      .gated_clk (acc_clk[k])
    );

    always_ff @(posedge acc_clk[k]) begin
      held_re <= sum_re[20:0];
      held_im <= sum_im[20:0];
    end

    assign acc_re[k] = held_re;
    assign acc_im[k] = held_im;
  end

  // TAIL CONTEXT
  // Held from cycle 44 while the last sums drain, until the finish unit takes them at cycle 50.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_process <= 1'b0;
    end else if (handoff_load) begin
      tail_process <= comp_process;
    end
  end

  always_ff @(posedge handoff_clk) begin
    tail_slot <= comp_slot;
    tail_entry <= comp_entry;
    tail_symbol <= comp_symbol;
    tail_snap <= comp_snap;
    tail_last <= comp_last;
    tail_late <= comp_late;
    tail_code <= shift_code;
  end

  assign sums = {acc_im[2], acc_re[2], acc_im[1], acc_re[1], acc_im[0], acc_re[0]};

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) desc_load |-> phase == PHASE_DESC)
    else $error("descriptor word outside its slot cycle");
  assert property (@(posedge clk) disable iff (!rst_n)
                   (phase == PHASE_DECODE && prep_valid && prep_running) |-> in_range)
    else $error("running slot outside its symbols");
  assert property (@(posedge clk) disable iff (!rst_n)
                   f_valid |-> (sum_re[21] == sum_re[20]) && (sum_im[21] == sum_im[20]))
    else $error("accumulator overflow");

endmodule
