// Manifold search: scores two eigenvectors per sweep of the 256 manifold rows.
module top_search
  import aoa_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // VECTOR IN
  input  logic         vec_valid,
  output logic         vec_ready,
  input  logic [7:0]   vec_entry,
  input  logic [127:0] vec_v,
  input  logic         vec_weak,
  input  logic [63:0]  vec_info,
  input  logic         eig_busy,

  // MANIFOLD WRITE
  input  logic         man_wr_valid,
  output logic         man_wr_ready,
  input  logic [8:0]   man_wr_addr,
  input  logic [63:0]  man_wr_data,

  // MANIFOLD RAM
  output logic         man_ram_enable,
  output logic         man_ram_write,
  output logic [8:0]   man_ram_addr,
  output logic [63:0]  man_ram_wdata,
  output logic [63:0]  man_ram_wmask,
  input  logic [63:0]  man_ram_rdata,

  // FOUND ANGLE
  output logic         found_valid,
  input  logic         found_ready,
  output logic [7:0]   found_entry,
  output logic [7:0]   found_angle,
  output logic         found_weak,
  output logic [63:0]  found_info
);

  // CONTROL
  typedef enum logic [1:0] {
    IDLE,
    SWEEP,
    DRAIN,
    REPORT
  } state_t;

  state_t     state;
  logic [8:0] read_address;
  logic [1:0] held;          // vectors in the slots
  logic       head;          // slot of the oldest vector
  logic [1:0] swept;         // vectors of the running sweep still to report
  logic       accept;
  logic       taken;
  logic       settled;       // the found registers show the slot at the head
  logic       start;
  logic       last_row;

  assign accept = vec_valid && vec_ready;
  assign taken = found_valid && found_ready;
  assign vec_ready = held != 2'd2;

  // One vector starts a sweep only while no second one is on its way.
  assign start = state == IDLE && (held == 2'd2 || (held == 2'd1 && !eig_busy && !vec_valid));

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      read_address <= '0;
      swept <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            read_address <= '0;
            swept <= held;
            state <= SWEEP;
          end
        end
        SWEEP: begin
          read_address <= read_address + 1'b1;
          if (read_address == 9'd511) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (last_row) begin
            state <= REPORT;
          end
        end
        default: begin
          if (taken) begin
            swept <= swept - 1'b1;
            if (swept == 2'd1) begin
              state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      head <= 1'b0;
    end else begin
      held <= held + 2'(accept) - 2'(taken);
      if (taken) begin
        head <= !head;
      end
    end
  end

  // MANIFOLD RAM PORT
  // Writes wait while a sweep reads, so one sweep sees one manifold.
  assign man_wr_ready = state != SWEEP;
  assign man_ram_enable = state == SWEEP || man_wr_valid;
  assign man_ram_write = state != SWEEP && man_wr_valid;
  assign man_ram_addr = state == SWEEP ? read_address : man_wr_addr;
  assign man_ram_wdata = man_wr_data;
  assign man_ram_wmask = '1;

  // CLOCK GATES
  logic [1:0] slot_clk;
  logic       pipe_clk;
  logic       pipe_busy;
  logic       load_slot [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot_gate
    assign load_slot[slot] = accept && (head ^ held[0]) == 1'(slot);

    lib_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (load_slot[slot]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[slot])
    );
  end

  lib_clock_gate u_pipe_gate (
    .clk       (core_clk),
    .enable    (pipe_busy),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  // VECTOR SLOTS
  // Each antenna keeps v_re, v_im - v_re and v_re + v_im for the three-multiplier product.
  logic        [7:0]  slot_entry [2];
  logic               slot_weak [2];
  logic        [63:0] slot_info [2];
  logic signed [15:0] slot_re [2][4];
  logic signed [16:0] slot_diff [2][4];
  logic signed [16:0] slot_sum [2][4];

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic        [7:0]  entry;
    logic               weak_flag;
    logic        [63:0] info;
    logic signed [15:0] re [4];
    logic signed [16:0] diff [4];
    logic signed [16:0] sum [4];

    always_ff @(posedge slot_clk[slot]) begin
      entry <= vec_entry;
      weak_flag <= vec_weak;
      info <= vec_info;
      for (int antenna = 0; antenna < 4; antenna++) begin
        re[antenna] <= vec_v[32 * antenna +: 16];
        diff[antenna] <= 17'($signed(vec_v[32 * antenna + 16 +: 16])) - 17'($signed(vec_v[32 * antenna +: 16]));
        sum[antenna] <= 17'($signed(vec_v[32 * antenna + 16 +: 16])) + 17'($signed(vec_v[32 * antenna +: 16]));
      end
    end

    assign slot_entry[slot] = entry;
    assign slot_weak[slot] = weak_flag;
    assign slot_info[slot] = info;
    assign slot_re[slot] = re;
    assign slot_diff[slot] = diff;
    assign slot_sum[slot] = sum;
  end

  // PIPELINE FLAGS
  // Stage 1 is the RAM read, 2 its register, 3 the operands, 4 the partial products,
  // 5 the row sums, 6 to 8 the score and 9 the best row.
  logic       read_valid;
  logic       read_odd;
  logic       word_valid;
  logic       word_odd;
  logic       operand_valid;
  logic       operand_odd;
  logic       product_valid;
  logic       product_odd;
  logic       row_ready;
  logic       square_re;
  logic       score_ready;
  logic       best_ready;
  logic [7:0] row;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_odd <= 1'b0;
      word_valid <= 1'b0;
      word_odd <= 1'b0;
      operand_valid <= 1'b0;
      operand_odd <= 1'b0;
      product_valid <= 1'b0;
      product_odd <= 1'b0;
      row_ready <= 1'b0;
      square_re <= 1'b0;
      score_ready <= 1'b0;
      best_ready <= 1'b0;
    end else begin
      read_valid <= state == SWEEP;
      read_odd <= read_address[0];
      word_valid <= read_valid;
      word_odd <= read_odd;
      operand_valid <= word_valid;
      operand_odd <= word_odd;
      product_valid <= operand_valid;
      product_odd <= operand_odd;
      row_ready <= product_valid && product_odd;
      square_re <= row_ready;
      score_ready <= square_re;
      best_ready <= score_ready;
    end
  end

  assign pipe_busy = state == SWEEP || read_valid || word_valid || operand_valid || product_valid ||
                     row_ready || square_re;
  assign last_row = best_ready && row == 8'd255;

  // MANIFOLD WORD
  // The RAM's clock-to-output leaves no time for logic or a long wire, so its word is
  // registered next to the macro and fans out a stage later.
  logic [63:0] manifold_word;

  always_ff @(posedge pipe_clk) begin
    manifold_word <= man_ram_rdata;
  end

  // OPERANDS
  // Word 2a holds antennas 0 and 1 of row a, word 2a+1 antennas 2 and 3. The vector
  // operands are selected here so that no wide select stands ahead of the multipliers.
  logic signed [15:0] m_re [2];
  logic signed [15:0] m_im [2];
  logic signed [16:0] m_diff [2];
  logic signed [15:0] v_re [2][2];
  logic signed [16:0] v_diff [2][2];
  logic signed [16:0] v_sum [2][2];

  always_ff @(posedge pipe_clk) begin
    for (int place = 0; place < 2; place++) begin
      m_re[place] <= manifold_word[32 * place +: 16];
      m_im[place] <= manifold_word[32 * place + 16 +: 16];
      m_diff[place] <= 17'($signed(manifold_word[32 * place +: 16])) -
                       17'($signed(manifold_word[32 * place + 16 +: 16]));
      for (int slot = 0; slot < 2; slot++) begin
        v_re[slot][place] <= slot_re[slot][2 * 32'(word_odd) + place];
        v_diff[slot][place] <= slot_diff[slot][2 * 32'(word_odd) + place];
        v_sum[slot][place] <= slot_sum[slot][2 * 32'(word_odd) + place];
      end
    end
  end

  // PRODUCTS
  logic signed [34:0] prod_re [2][2];
  logic signed [34:0] prod_im [2][2];

  for (genvar place = 0; place < 2; place++) begin : g_antenna
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      top_search_cmul u_cmul (
        .clk     (pipe_clk),
        .m_re    (m_re[place]),
        .m_im    (m_im[place]),
        .m_diff  (m_diff[place]),
        .v_re    (v_re[slot][place]),
        .v_diff  (v_diff[slot][place]),
        .v_sum   (v_sum[slot][place]),
        .prod_re (prod_re[slot][place]),
        .prod_im (prod_im[slot][place])
      );
    end
  end

  // ROW SUMS
  logic signed [34:0] row_re [2];
  logic signed [34:0] row_im [2];

  always_ff @(posedge pipe_clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (product_odd) begin
        row_re[slot] <= row_re[slot] + prod_re[slot][0] + prod_re[slot][1];
        row_im[slot] <= row_im[slot] + prod_im[slot][0] + prod_im[slot][1];
      end else begin
        row_re[slot] <= prod_re[slot][0] + prod_re[slot][1];
        row_im[slot] <= prod_im[slot][0] + prod_im[slot][1];
      end
    end
  end

  // SCORES
  // One squarer per slot takes the real part, then the imaginary part held a clock.
  logic signed [18:0] im_held [2];
  logic signed [18:0] square_in [2];
  logic        [37:0] square [2];
  logic        [37:0] square_first [2];
  logic        [37:0] score [2];
  logic        [37:0] score_held [2];
  logic        [37:0] best_score [2];
  logic        [7:0]  best_row [2];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      square_in[slot] = row_ready ? row_re[slot][34:16] : im_held[slot];
      score[slot] = square_first[slot] + square[slot];
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_square
    top_search_square u_square (
      .clk    (pipe_clk),
      .value  (square_in[slot]),
      .square (square[slot])
    );
  end

  always_ff @(posedge pipe_clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      im_held[slot] <= row_im[slot][34:16];
      square_first[slot] <= square[slot];
    end
  end

  // BEST ROW
  // The score is registered before the compare. Row 0 always loads, and a later row only
  // with a larger score, so the lowest row wins a tie.
  always_ff @(posedge core_clk) begin
    if (score_ready) begin
      score_held <= score;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
    end else if (start) begin
      row <= '0;
    end else if (best_ready) begin
      row <= row + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (best_ready && (row == 8'd0 || score_held[slot] > best_score[slot])) begin
        best_score[slot] <= score_held[slot];
        best_row[slot] <= row;
      end
    end
  end

  // FOUND ANGLE
  // The result leaves from registers, so the best rows stay next to their compare and
  // the long wire to the time stamp has a cycle of its own. They follow the head a cycle
  // late, so a result is offered from the second cycle after a change of head.
  always_ff @(posedge core_clk) begin
    found_entry <= slot_entry[head];
    found_angle <= best_row[head];
    found_weak <= slot_weak[head];
    found_info <= slot_info[head];
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= 1'b0;
    end else begin
      settled <= state == REPORT && !taken;
    end
  end

  assign found_valid = state == REPORT && settled;

endmodule
