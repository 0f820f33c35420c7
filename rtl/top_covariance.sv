// Covariance entry update with a block exponent, time fraction and ended list.
module top_covariance
  import aoa_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // SET FROM THE JOIN
  input  logic         set_valid,
  output logic         set_ready,
  input  logic [7:0]   set_entry,
  input  logic [7:0]   set_symbol,
  input  logic         set_last,
  input  logic         set_late,
  input  logic [3:0]   set_exp,
  input  logic [127:0] set_x,
  input  logic [17:0]  set_m_lo,
  input  logic [17:0]  set_m_hi,
  input  logic [18:0]  set_m_peak,

  // W4 WRITES AT OPEN
  input  logic         info_wr_valid,
  output logic         info_wr_ready,
  input  logic [7:0]   info_wr_entry,
  input  logic [63:0]  info_wr_data,

  // EIGEN READ PORT
  input  logic         eig_rd_valid,
  output logic         eig_rd_ready,
  input  logic [7:0]   eig_rd_entry,
  output logic         eig_rd_beat_valid,
  output logic [2:0]   eig_rd_beat,
  output logic [63:0]  eig_rd_word,

  // ENDED ENTRIES
  output logic         ended_valid,
  input  logic         ended_ready,
  output logic [7:0]   ended_entry,

  // COVARIANCE RAMS
  output logic         ram0_enable,
  output logic         ram0_write,
  output logic [8:0]   ram0_addr,
  output logic [63:0]  ram0_wdata,
  output logic [63:0]  ram0_wmask,
  input  logic [63:0]  ram0_rdata,
  output logic         ram1_enable,
  output logic         ram1_write,
  output logic [8:0]   ram1_addr,
  output logic [63:0]  ram1_wdata,
  output logic [63:0]  ram1_wmask,
  input  logic [63:0]  ram1_rdata
);

  // A set runs on a fixed schedule of cycle offsets from its start (offset 0 reads W4).
  // Sets start 6, 12 or at least 14 cycles apart, and the RAM accesses below then never
  // meet. Modulo 6, ram0 is used at offsets 1, 2, 3, 4, 5, 0 and ram1 at 0, 2, 3, 4, 5, 1.
  // The set is read from the join's output register and taken at offset 4, so the join
  // shows the next set at offset 5, in time for a start 6 cycles later.
  localparam int LAST_OFFSET = 13;
  localparam int ENDED_PLACES = 4;
  localparam int INFO_PATIENCE = 63;

  // ENTRY BASE ADDRESS
  function automatic logic [8:0] entry_base(input logic [7:0] entry);
    return 9'({entry[7:1], 2'b00}) + 9'(entry[7:1]);
  endfunction

  // SET PIPELINE VALID BITS
  logic [LAST_OFFSET:0] at;   // at[d]: a set is d cycles past its start
  logic                 set_start;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      at <= '0;
    end else begin
      at <= {at[LAST_OFFSET-1:0], set_start};
    end
  end

  // CLOCK GATES
  // Registers loaded at one offset of a set, or by one handshake, take a gated clock.
  localparam int GATES = 16;
  localparam int GATE_A = 0;
  localparam int GATE_B = 1;
  localparam int GATE_TAIL = 2;
  localparam int GATE_OLD_W4 = 3;
  localparam int GATE_OLD_W1 = 4;
  localparam int GATE_OLD_W0_W3 = 5;
  localparam int GATE_OLD_W2 = 6;
  localparam int GATE_SHIFT = 7;
  localparam int GATE_SUMS = 8;   // 8 to 13: one pair each, at offsets 3 to 8
  localparam int GATE_INFO = 14;
  localparam int GATE_EIGEN = 15;

  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] gated_clk;
  logic [3:0]       diag_enable;
  logic [3:0]       diag_clk;
  logic             eig_start;
  logic             eig_load;
  logic             info_take;

  always_comb begin
    gate_enable[GATE_A] = set_start;
    gate_enable[GATE_B] = at[5];
    gate_enable[GATE_TAIL] = at[4];
    gate_enable[GATE_OLD_W4] = at[1];
    gate_enable[GATE_OLD_W1] = at[2];
    gate_enable[GATE_OLD_W0_W3] = at[3];
    gate_enable[GATE_OLD_W2] = at[4];
    gate_enable[GATE_SHIFT] = at[2];
    gate_enable[GATE_SUMS +: 6] = at[8:3];
    gate_enable[GATE_INFO] = info_take;
    gate_enable[GATE_EIGEN] = eig_start || eig_load;
    diag_enable = at[8:5];
  end

  for (genvar g = 0; g < GATES; g++) begin : g_gate
    lib_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (gate_enable[g]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk[g])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_diag_gate
    lib_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (diag_enable[i]),
      .scan_en   (scan_en),
      .gated_clk (diag_clk[i])
    );
  end

  // SET RECORDS
  // Record a holds offsets 0 to 5, record b 6 to 11 and record c 12 to 13.
  logic [7:0]   a_entry;
  logic [8:0]   a_base;
  logic         a_odd;
  logic         a_last;
  logic [5:0]   a_z;
  logic         a_late_new;
  logic [63:0]  a_x_tail;   // antennas 2 and 3, for offset 5

  logic [7:0]   b_entry;
  logic [8:0]   b_base;
  logic         b_odd;
  logic         b_last;
  logic [5:0]   b_z;
  logic         b_late_new;
  logic [6:0]   b_frac;

  logic [7:0]   c_entry;
  logic [8:0]   c_base;
  logic         c_odd;
  logic         c_last;

  logic [6:0]   frac;

  always_ff @(posedge gated_clk[GATE_A]) begin
    a_entry <= set_entry;
    a_base <= entry_base(set_entry);
    a_odd <= set_entry[0];
    a_last <= set_last;
  end

  always_ff @(posedge gated_clk[GATE_TAIL]) begin
    a_x_tail <= set_x[127:64];
  end

  always_ff @(posedge gated_clk[GATE_B]) begin
    b_entry <= a_entry;
    b_base <= a_base;
    b_odd <= a_odd;
    b_last <= a_last;
    b_z <= a_z;
    b_late_new <= a_late_new;
    b_frac <= frac;
  end

  always_ff @(posedge core_clk) begin
    if (at[11]) begin
      c_entry <= b_entry;
      c_base <= b_base;
      c_odd <= b_odd;
      c_last <= b_last;
    end
  end

  // OLD WORDS
  logic [63:0] ram0_read;
  logic [63:0] ram1_read;
  logic [5:0]  old_exp;
  logic        old_late;
  logic [63:0] old_w0;
  logic [63:0] old_w1;
  logic [63:0] old_w2;
  logic [63:0] old_w3;

  always_ff @(posedge gated_clk[GATE_OLD_W4]) begin
    old_exp <= ram1_read[INFO_EXP_LSB +: 6];
    old_late <= ram1_read[INFO_LATE_BIT];
  end

  always_ff @(posedge gated_clk[GATE_OLD_W1]) begin
    old_w1 <= ram0_read;
  end

  always_ff @(posedge gated_clk[GATE_OLD_W0_W3]) begin
    old_w0 <= ram0_read;
    old_w3 <= ram1_read;
  end

  always_ff @(posedge gated_clk[GATE_OLD_W2]) begin
    old_w2 <= a_odd ? ram1_read : ram0_read;
  end

  // BLOCK EXPONENT
  // With Z = max(X - 16, 2E) only one side of a sum is shifted: the old terms by
  // 2E - X + 16 when Z = 2E, else the products by X - 16 - 2E.
  logic       a_first;
  logic [5:0] product_exp;
  logic       terms_smaller;
  logic [5:0] exp_z;
  logic [6:0] distance;
  logic       shift_terms;
  logic [5:0] side_shift;
  logic       keep_terms;

  assign a_first = (set_symbol == 8'd0);
  assign product_exp = {1'b0, set_exp, 1'b0};

  always_comb begin
    terms_smaller = old_exp < product_exp + 6'd16;
    exp_z = (a_first || terms_smaller) ? product_exp : old_exp - 6'd16;
    distance = terms_smaller ? 7'(product_exp) + 7'd16 - 7'(old_exp)
                             : 7'(old_exp) - 7'd16 - 7'(product_exp);
  end

  always_ff @(posedge gated_clk[GATE_SHIFT]) begin
    a_z <= exp_z;
    a_late_new <= a_first ? set_late : (old_late | set_late);
    shift_terms <= a_first || terms_smaller;
    side_shift <= a_first ? 6'd0 : (distance > 7'd32) ? 6'd32 : distance[5:0];
    keep_terms <= !a_first;
  end

  // PAIR PRODUCTS
  // Pair f of (0,1) (0,2) (0,3) (1,2) (1,3) (2,3) is selected at offset f. Three multiplies
  // give x_i conj(x_j): t1 = c (a + b), t2 = b (d - c), t3 = a (c + d), Re = t1 + t2 and
  // Im = t1 - t3, with x_i = a + jb and x_j = c + jd.
  logic [1:0]         pair_first;
  logic [1:0]         pair_second;
  logic signed [15:0] op_a;
  logic signed [15:0] op_b;
  logic signed [15:0] op_c;
  logic signed [15:0] op_d;

  always_comb begin
    pair_first = 2'd0;
    pair_second = 2'd1;
    if (at[1]) begin
      pair_second = 2'd2;
    end
    if (at[2]) begin
      pair_second = 2'd3;
    end
    if (at[3]) begin
      pair_first = 2'd1;
      pair_second = 2'd2;
    end
    if (at[4]) begin
      pair_first = 2'd1;
      pair_second = 2'd3;
    end
    if (at[5]) begin
      pair_first = 2'd2;
      pair_second = 2'd3;
    end
    op_a = at[5] ? a_x_tail[15:0] : set_x[32*pair_first +: 16];
    op_b = at[5] ? a_x_tail[31:16] : set_x[32*pair_first+16 +: 16];
    op_c = at[5] ? a_x_tail[47:32] : set_x[32*pair_second +: 16];
    op_d = at[5] ? a_x_tail[63:48] : set_x[32*pair_second+16 +: 16];
  end

  logic [2:0]        [16:0] sum_factor;
  logic [2:0]        [15:0] plain_factor;
  logic [2:0]        [25:0] partial_low;
  logic [2:0]        [24:0] partial_high;
  logic signed [32:0]       product_re;
  logic signed [32:0]       product_im;

  // Multiplier stage 1 takes the low and high bytes of the plain factor separately.
  always_ff @(posedge core_clk) begin
    sum_factor[0] <= 17'(op_a) + 17'(op_b);
    sum_factor[1] <= 17'(op_d) - 17'(op_c);
    sum_factor[2] <= 17'(op_c) + 17'(op_d);
    plain_factor[0] <= op_c;
    plain_factor[1] <= op_b;
    plain_factor[2] <= op_a;
    for (int k = 0; k < 3; k++) begin
      partial_low[k] <= $signed(sum_factor[k]) * $signed({1'b0, plain_factor[k][7:0]});
      partial_high[k] <= $signed(sum_factor[k]) * $signed(plain_factor[k][15:8]);
    end
  end

  logic signed [33:0] gauss_t1;
  logic signed [33:0] gauss_t2;
  logic signed [33:0] gauss_t3;

  assign gauss_t1 = 34'($signed(partial_low[0])) + (34'($signed(partial_high[0])) <<< 8);
  assign gauss_t2 = 34'($signed(partial_low[1])) + (34'($signed(partial_high[1])) <<< 8);
  assign gauss_t3 = 34'($signed(partial_low[2])) + (34'($signed(partial_high[2])) <<< 8);

  always_ff @(posedge core_clk) begin
    product_re <= 33'(gauss_t1 + gauss_t2);
    product_im <= 33'(gauss_t1 - gauss_t3);
  end

  // DIAGONAL PRODUCTS
  // Term Rii is selected at offset 2 + i. With x = 256 h + l, x^2 = 2^16 h^2 + 2^9 h l + l^2.
  logic [1:0]         diag_index;
  logic signed [15:0] diag_i;
  logic signed [15:0] diag_q;
  logic [15:0]        diag_high_i;
  logic [16:0]        diag_cross_i;
  logic [15:0]        diag_low_i;
  logic [15:0]        diag_high_q;
  logic [16:0]        diag_cross_q;
  logic [15:0]        diag_low_q;
  logic signed [32:0] product_diag;

  always_comb begin
    diag_index = 2'd0;
    if (at[3]) begin
      diag_index = 2'd1;
    end
    if (at[4]) begin
      diag_index = 2'd2;
    end
    if (at[5]) begin
      diag_index = 2'd3;
    end
  end

  always_ff @(posedge core_clk) begin
    diag_i <= at[5] ? a_x_tail[47:32] : set_x[32*diag_index +: 16];
    diag_q <= at[5] ? a_x_tail[63:48] : set_x[32*diag_index+16 +: 16];
    diag_high_i <= $signed(diag_i[15:8]) * $signed(diag_i[15:8]);
    diag_cross_i <= $signed(diag_i[15:8]) * $signed({1'b0, diag_i[7:0]});
    diag_low_i <= diag_i[7:0] * diag_i[7:0];
    diag_high_q <= $signed(diag_q[15:8]) * $signed(diag_q[15:8]);
    diag_cross_q <= $signed(diag_q[15:8]) * $signed({1'b0, diag_q[7:0]});
    diag_low_q <= diag_q[7:0] * diag_q[7:0];
    product_diag <= ((33'(diag_high_i) + 33'(diag_high_q)) << 16)
                  + ((33'($signed(diag_cross_i)) + 33'($signed(diag_cross_q))) <<< 9)
                  + 33'(diag_low_i) + 33'(diag_low_q);
  end

  // BLOCK SUMS
  // Offsets 3 to 8 add one pair (Re and Im) each, and offsets 5 to 8 one diagonal term.
  function automatic logic [33:0] block_sum(input logic [15:0] term, input logic keep,
                                            input logic signed [32:0] product,
                                            input logic shift_terms_in,
                                            input logic [5:0] shift);
    logic signed [32:0] old_part;
    logic signed [32:0] moved;
    logic signed [32:0] kept;
    old_part = 33'($signed({keep ? term : 16'd0, 16'd0}));
    moved = shift_terms_in ? old_part : product;
    kept = shift_terms_in ? product : old_part;
    return 34'(moved >>> shift) + 34'(kept);
  endfunction

  function automatic logic [32:0] spread(input logic [33:0] value);
    return value[32:0] ^ {33{value[33]}};
  endfunction

  logic [2:0]        fill_pair;
  logic              fill_pair_active;
  logic [1:0]        fill_diag;
  logic              fill_diag_active;
  logic [63:0]       pair_word;
  logic [15:0]       term_re;
  logic [15:0]       term_im;
  logic [15:0]       term_diag;
  logic [33:0]       sum_re;
  logic [33:0]       sum_im;
  logic [33:0]       sum_diag;
  logic [33:0]       sums [16];
  logic [32:0]       sum_spread;

  always_comb begin
    fill_pair = 3'd0;
    for (int f = 0; f < 6; f++) begin
      if (at[3 + f]) begin
        fill_pair = 3'(f);
      end
    end
    fill_pair_active = |at[8:3];
    fill_diag = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (at[5 + i]) begin
        fill_diag = 2'(i);
      end
    end
    fill_diag_active = |at[8:5];

    case (fill_pair[2:1])
      2'd0: pair_word = old_w1;
      2'd1: pair_word = old_w2;
      default: pair_word = old_w3;
    endcase
    term_re = pair_word[32*fill_pair[0] +: 16];
    term_im = pair_word[32*fill_pair[0]+16 +: 16];
    term_diag = old_w0[16*fill_diag +: 16];

    sum_re = block_sum(term_re, keep_terms, product_re, shift_terms, side_shift);
    sum_im = block_sum(term_im, keep_terms, product_im, shift_terms, side_shift);
    sum_diag = block_sum(term_diag, keep_terms, product_diag, shift_terms, side_shift);
    sum_spread = spread(sum_re) | spread(sum_im) | (fill_diag_active ? spread(sum_diag) : 33'd0);
  end

  logic [32:0] sum_mask;   // bits that differ from the sign, over the set's sums so far

  for (genvar f = 0; f < 6; f++) begin : g_pair_sums
    logic [33:0] stored_re;
    logic [33:0] stored_im;

    always_ff @(posedge gated_clk[GATE_SUMS + f]) begin
      stored_re <= sum_re;
      stored_im <= sum_im;
    end

    assign sums[4 + 2*f] = stored_re;
    assign sums[5 + 2*f] = stored_im;
  end

  for (genvar i = 0; i < 4; i++) begin : g_diag_sums
    logic [33:0] stored;

    always_ff @(posedge diag_clk[i]) begin
      stored <= sum_diag;
    end

    assign sums[i] = stored;
  end

  always_ff @(posedge core_clk) begin
    if (fill_pair_active) begin
      sum_mask <= (at[3] ? 33'd0 : sum_mask) | sum_spread;
    end
  end

  // NORMALIZATION
  // The sums of a set are complete at offset 9, when the next set may already overwrite
  // them, so W1, W2, W0 and W3 are shifted at offsets 9 to 12 in the order the next set's
  // sums arrive.
  logic [4:0]  norm_shift_now;
  logic [4:0]  norm_shift;
  logic [4:0]  norm_shift_used;
  logic [1:0]  norm_word;
  logic [63:0] norm_data;
  logic [5:0]  exp_new;

  always_comb begin
    norm_shift_now = 5'd0;
    for (int j = 0; j < 18; j++) begin
      if (sum_mask[15 + j]) begin
        norm_shift_now = 5'(j + 1);
      end
    end
    norm_shift_used = at[9] ? norm_shift_now : norm_shift;
    norm_word = 2'd1;
    if (at[10]) begin
      norm_word = 2'd2;
    end
    if (at[11]) begin
      norm_word = 2'd0;
    end
    if (at[12]) begin
      norm_word = 2'd3;
    end
    for (int k = 0; k < 4; k++) begin
      logic signed [33:0] shifted;
      shifted = $signed(sums[4*norm_word + k]) >>> norm_shift_used;
      norm_data[16*k +: 16] = shifted[15:0];
    end
    exp_new = b_z + 6'(norm_shift_now);
  end

  always_ff @(posedge core_clk) begin
    if (at[9]) begin
      norm_shift <= norm_shift_now;
    end
  end

  // TIME FRACTION DIVIDER
  // q = floor((256 num + den) / (2 den)) is below 2^8, two quotient bits a cycle at offsets 1 to 4.
  logic [19:0] div_den;
  logic [17:0] div_num;
  logic        div_negative;
  logic [21:0] div_rest;
  logic [7:0]  div_low;
  logic [7:0]  div_quotient;
  logic        div_zero;
  logic [20:0] div_divisor;
  logic [21:0] rest_one;
  logic [21:0] rest_two;
  logic        bit_one;
  logic        bit_two;

  always_comb begin
    div_negative = set_m_hi < set_m_lo;
    div_num = div_negative ? set_m_lo : set_m_hi;
    div_den = 20'(set_m_peak) + 20'(div_num);

    rest_one = {div_rest[20:0], div_low[7]};
    bit_one = rest_one >= 22'(div_divisor);
    if (bit_one) begin
      rest_one = rest_one - 22'(div_divisor);
    end
    rest_two = {rest_one[20:0], div_low[6]};
    bit_two = rest_two >= 22'(div_divisor);
    if (bit_two) begin
      rest_two = rest_two - 22'(div_divisor);
    end
  end

  logic div_sign;

  always_ff @(posedge core_clk) begin
    if (at[0]) begin
      div_divisor <= {div_den, 1'b0};
      div_rest <= 22'(div_num) + 22'(div_den[19:8]);
      div_low <= div_den[7:0];
      div_quotient <= 8'd0;
      div_zero <= (div_den == 20'd0);
      div_sign <= div_negative;
    end else begin
      div_rest <= rest_two;
      div_low <= {div_low[5:0], 2'b00};
      div_quotient <= {div_quotient[5:0], bit_one, bit_two};
    end
  end

  always_comb begin
    logic [6:0] limited;
    limited = div_zero ? 7'd0 : (div_quotient > 8'd64) ? 7'd64 : div_quotient[6:0];
    if (div_sign) begin
      frac = 7'(-limited);
    end else begin
      frac = (limited > 7'd63) ? 7'd63 : limited;
    end
  end

  // ENDED LIST
  logic [ENDED_PLACES-1:0][7:0] ended_store;
  logic [1:0]                   ended_head;
  logic [1:0]                   ended_tail;
  logic [2:0]                   ended_count;
  logic [2:0]                   ended_reserved;   // queued plus last sets in flight
  logic                         ended_push;
  logic                         ended_pop;

  assign ended_push = at[LAST_OFFSET] && c_last;
  assign ended_pop = ended_valid && ended_ready;
  assign ended_valid = (ended_count != 3'd0);
  assign ended_entry = ended_store[ended_head];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ended_head <= '0;
      ended_tail <= '0;
      ended_count <= '0;
      ended_reserved <= '0;
    end else begin
      if (ended_push) begin
        ended_tail <= ended_tail + 2'd1;
      end
      if (ended_pop) begin
        ended_head <= ended_head + 2'd1;
      end
      ended_count <= ended_count + 3'(ended_push) - 3'(ended_pop);
      ended_reserved <= ended_reserved + 3'(set_start && set_last) - 3'(ended_pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (ended_push) begin
      ended_store[ended_tail] <= c_entry;
    end
  end

  // EIGEN READS
  // An eigen read waits until no set has RAM accesses left, then reads W0 to W4 in five
  // cycles, so its beats are consecutive.
  logic [4:0] eig_at;   // eig_at[i]: W(i) is read
  logic [4:0] eig_capture;
  logic [8:0] eig_base;
  logic       eig_odd;
  logic       sets_drained;
  logic       eig_busy;

  assign sets_drained = !(|at[12:0]);
  assign eig_busy = |eig_at[3:0];
  assign eig_rd_ready = sets_drained && !eig_busy;
  assign eig_start = eig_rd_valid && eig_rd_ready;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      eig_at <= '0;
      eig_capture <= '0;
      eig_rd_beat_valid <= 1'b0;
    end else begin
      eig_at <= {eig_at[3:0], eig_start};
      eig_capture <= eig_at;
      eig_rd_beat_valid <= |eig_capture;
    end
  end

  assign eig_load = |eig_capture;

  always_ff @(posedge core_clk) begin
    if (eig_start) begin
      eig_base <= entry_base(eig_rd_entry);
      eig_odd <= eig_rd_entry[0];
    end
  end

  always_ff @(posedge gated_clk[GATE_EIGEN]) begin
    eig_rd_word <= (eig_capture[0] || eig_capture[1] || (eig_capture[2] && !eig_odd))
                 ? ram0_read : ram1_read;
    eig_rd_beat <= eig_capture[1] ? 3'd1 : eig_capture[2] ? 3'd2
                 : eig_capture[3] ? 3'd3 : eig_capture[4] ? 3'd4 : 3'd0;
  end

  // W4 WRITES
  // A W4 write waits in a buffer for a cycle in which ram1 is idle. After INFO_PATIENCE
  // cycles it holds back new sets, which frees ram1 within one set.
  logic        info_pending;
  logic [8:0]  info_addr;
  logic [63:0] info_data;
  logic [5:0]  info_wait;
  logic        info_starved;
  logic        info_go;

  assign info_wr_ready = !info_pending;
  assign info_take = info_wr_valid && info_wr_ready;
  assign info_starved = (info_wait == 6'(INFO_PATIENCE));

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      info_pending <= 1'b0;
      info_wait <= '0;
    end else begin
      if (info_take) begin
        info_pending <= 1'b1;
      end else if (info_go) begin
        info_pending <= 1'b0;
      end
      if (!info_pending || info_go) begin
        info_wait <= '0;
      end else if (!info_starved) begin
        info_wait <= info_wait + 6'd1;
      end
    end
  end

  always_ff @(posedge gated_clk[GATE_INFO]) begin
    info_addr <= entry_base(info_wr_entry) + (info_wr_entry[0] ? 9'd4 : 9'd1);
    info_data <= info_wr_data;
  end

  // SET ADMISSION
  // A new set may start when every set in flight is 6 or 12 cycles ahead, or done with
  // the RAMs. A set 6 cycles ahead on the same entry has not written yet, so it waits.
  logic on_frame;
  logic same_entry;
  logic ended_room;

  assign on_frame = !(|at[4:0]) && !(|at[10:6]) && !at[12];
  assign same_entry = at[5] && (a_entry == set_entry);
  assign ended_room = (ended_reserved != 3'(ENDED_PLACES));
  assign set_start = set_valid && on_frame && !same_entry && !eig_rd_valid && !eig_busy
                  && !info_starved && (ended_room || !set_last);
  assign set_ready = at[4];

  // RAM PORTS
  logic        next0_enable;
  logic        next0_write;
  logic [8:0]  next0_addr;
  logic [63:0] next0_wdata;
  logic        next1_enable;
  logic        next1_write;
  logic [8:0]  next1_addr;
  logic [63:0] next1_wdata;
  logic        next1_w4;
  logic        ram1_w4;        // the write is a W4 update
  logic        ram1_w4_last;   // and it carries the fraction

  assign ram0_wmask = '1;
  assign ram1_wmask = ram1_w4 ? {1'b1, {7{ram1_w4_last}}, 6'h3f, 50'd0} : '1;

  always_comb begin
    next0_enable = 1'b1;
    next0_write = 1'b0;
    next0_addr = '0;
    next0_wdata = norm_data;
    if (at[0]) begin
      next0_addr = a_base + (a_odd ? 9'd4 : 9'd1);
    end else if (at[1]) begin
      next0_addr = a_base + (a_odd ? 9'd3 : 9'd0);
    end else if (at[2] && !a_odd) begin
      next0_addr = a_base + 9'd2;
    end else if (at[9]) begin
      next0_write = 1'b1;
      next0_addr = b_base + (b_odd ? 9'd4 : 9'd1);
    end else if (at[10] && !b_odd) begin
      next0_write = 1'b1;
      next0_addr = b_base + 9'd2;
    end else if (at[11]) begin
      next0_write = 1'b1;
      next0_addr = b_base + (b_odd ? 9'd3 : 9'd0);
    end else if (eig_start) begin
      next0_addr = entry_base(eig_rd_entry) + (eig_rd_entry[0] ? 9'd3 : 9'd0);
    end else if (eig_at[0]) begin
      next0_addr = eig_base + (eig_odd ? 9'd4 : 9'd1);
    end else if (eig_at[1] && !eig_odd) begin
      next0_addr = eig_base + 9'd2;
    end else begin
      next0_enable = 1'b0;
    end
  end

  always_comb begin
    next1_enable = 1'b1;
    next1_write = 1'b0;
    next1_addr = '0;
    next1_wdata = norm_data;
    next1_w4 = 1'b0;
    info_go = 1'b0;
    if (set_start) begin
      next1_addr = entry_base(set_entry) + (set_entry[0] ? 9'd4 : 9'd1);
    end else if (at[1]) begin
      next1_addr = a_base + (a_odd ? 9'd3 : 9'd0);
    end else if (at[2] && a_odd) begin
      next1_addr = a_base + 9'd2;
    end else if (at[9]) begin
      next1_write = 1'b1;
      next1_addr = b_base + (b_odd ? 9'd4 : 9'd1);
      next1_wdata = {b_late_new, b_frac, exp_new, 50'd0};
      next1_w4 = 1'b1;
    end else if (at[10] && b_odd) begin
      next1_write = 1'b1;
      next1_addr = b_base + 9'd2;
    end else if (at[12]) begin
      next1_write = 1'b1;
      next1_addr = c_base + (c_odd ? 9'd3 : 9'd0);
    end else if (eig_at[1] && eig_odd) begin
      next1_addr = eig_base + 9'd2;
    end else if (eig_at[2]) begin
      next1_addr = eig_base + (eig_odd ? 9'd3 : 9'd0);
    end else if (eig_at[3]) begin
      next1_addr = eig_base + (eig_odd ? 9'd4 : 9'd1);
    end else if (info_pending) begin
      next1_write = 1'b1;
      next1_addr = info_addr;
      next1_wdata = info_data;
      info_go = 1'b1;
    end else begin
      next1_enable = 1'b0;
    end
  end

  // The RAM's clock-to-output takes most of the cycle, so the register sits on the read
  // side, next to the macro, and the commands go out unregistered. The RAMs see every
  // access a cycle earlier and their read registers give the data back at the same cycle.
  assign ram0_enable = next0_enable;
  assign ram0_write = next0_write;
  assign ram0_addr = next0_addr;
  assign ram0_wdata = next0_wdata;
  assign ram1_enable = next1_enable;
  assign ram1_write = next1_write;
  assign ram1_addr = next1_addr;
  assign ram1_wdata = next1_wdata;
  assign ram1_w4 = next1_w4;
  assign ram1_w4_last = b_last;

  always_ff @(posedge core_clk) begin
    ram0_read <= ram0_rdata;
    ram1_read <= ram1_rdata;
  end

  // ASSERTIONS
  logic [2:0] ram0_users;
  logic [2:0] ram1_users;

  always_comb begin
    ram0_users = 3'(at[0]) + 3'(at[1]) + 3'(at[2] && !a_odd) + 3'(at[9]) + 3'(at[10] && !b_odd)
               + 3'(at[11]) + 3'(eig_start) + 3'(eig_at[0]) + 3'(eig_at[1] && !eig_odd);
    ram1_users = 3'(set_start) + 3'(at[1]) + 3'(at[2] && a_odd) + 3'(at[9]) + 3'(at[10] && b_odd)
               + 3'(at[12]) + 3'(eig_at[1] && eig_odd) + 3'(eig_at[2]) + 3'(eig_at[3]);
  end

  ram_addresses_in_range: assert property (@(posedge core_clk) disable iff (!rst_n)
    (!ram0_enable || ram0_addr < 9'd510) && (!ram1_enable || ram1_addr < 9'd510));
  ram_schedule_disjoint: assert property (@(posedge core_clk) disable iff (!rst_n)
    ram0_users <= 3'd1 && ram1_users <= 3'd1);
  ended_list_room: assert property (@(posedge core_clk) disable iff (!rst_n)
    !(ended_push && ended_count == 3'(ENDED_PLACES)));
  exponent_in_range: assert property (@(posedge core_clk) disable iff (!rst_n)
    !at[9] || (7'(b_z) + 7'(norm_shift_now) < 7'd64));

endmodule
