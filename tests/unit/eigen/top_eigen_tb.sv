// Unit testbench of the eigen engine against the reference model's vectors.
module top_eigen_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CASES = 400;
  localparam int WORDS_PER_CASE = 8;
  localparam int ENTRIES = 204;

  logic         core_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         next_valid = 1'b0;
  logic         next_ready;
  logic [7:0]   next_entry = '0;
  logic         eig_rd_valid;
  logic         eig_rd_ready = 1'b0;
  logic [7:0]   eig_rd_entry;
  logic         eig_rd_beat_valid = 1'b0;
  logic [2:0]   eig_rd_beat = '0;
  logic [63:0]  eig_rd_word = '0;
  logic         vec_valid;
  logic         vec_ready = 1'b0;
  logic [7:0]   vec_entry;
  logic [127:0] vec_v;
  logic         vec_weak;
  logic [63:0]  vec_info;
  logic         busy;

  logic [63:0]  vectors [CASES * WORDS_PER_CASE];
  int           case_of_entry [ENTRIES];
  int           sent = 0;
  int           checked = 0;
  int           errors = 0;
  int           cycle = 0;
  int           stall_percent = 30;
  int           first_vector_cycle = 0;
  logic         timed_out = 1'b0;

  always #3.906 core_clk = ~core_clk;

  always @(posedge core_clk) cycle <= cycle + 1;

  top_eigen dut (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .next_valid        (next_valid),
    .next_ready        (next_ready),
    .next_entry        (next_entry),
    .eig_rd_valid      (eig_rd_valid),
    .eig_rd_ready      (eig_rd_ready),
    .eig_rd_entry      (eig_rd_entry),
    .eig_rd_beat_valid (eig_rd_beat_valid),
    .eig_rd_beat       (eig_rd_beat),
    .eig_rd_word       (eig_rd_word),
    .vec_valid         (vec_valid),
    .vec_ready         (vec_ready),
    .vec_entry         (vec_entry),
    .vec_v             (vec_v),
    .vec_weak          (vec_weak),
    .vec_info          (vec_info),
    .busy              (busy)
  );

  // ENDED ENTRIES
  // Case n goes to entry (7 * n) mod 204, so entry numbers are not in order.
  always @(posedge core_clk) begin
    int count;
    count = sent + int'(next_valid && next_ready);
    sent <= count;
    if (!next_valid || next_ready) begin
      next_valid <= 1'b0;
      if (rst_n && count < CASES && $urandom_range(99) >= stall_percent) begin
        case_of_entry[(7 * count) % ENTRIES] = count;
        next_entry <= 8'((7 * count) % ENTRIES);
        next_valid <= 1'b1;
      end
    end
  end

  // COVARIANCE READ PORT
  int read_base = 0;
  int read_delay = 0;
  int read_beat = 5;

  always @(posedge core_clk) begin
    eig_rd_beat_valid <= 1'b0;
    eig_rd_word <= 'x;
    if (eig_rd_valid && eig_rd_ready) begin
      read_base <= case_of_entry[eig_rd_entry] * WORDS_PER_CASE;
      read_delay <= $urandom_range(4);
      read_beat <= 0;
      eig_rd_ready <= 1'b0;
    end else if (read_beat < 5) begin
      if (read_delay > 0) begin
        read_delay <= read_delay - 1;
      end else begin
        eig_rd_beat_valid <= 1'b1;
        eig_rd_beat <= 3'(read_beat);
        eig_rd_word <= vectors[read_base + read_beat];
        read_beat <= read_beat + 1;
        read_delay <= $urandom_range(99) < stall_percent ? 1 : 0;
      end
    end else begin
      eig_rd_ready <= rst_n && $urandom_range(99) >= stall_percent;
    end
  end

  // VECTOR CHECK
  always @(posedge core_clk) begin
    int base;
    if (vec_valid && vec_ready) begin
      base = checked * WORDS_PER_CASE;
      if (checked == 0) begin
        first_vector_cycle <= cycle;
      end
      if (vec_entry != 8'((7 * checked) % ENTRIES)
          || vec_v != {vectors[base + 6], vectors[base + 5]}
          || vec_weak != vectors[base + 7][0]
          || vec_info != vectors[base + 4]) begin
        errors <= errors + 1;
        $display("BENCH FAIL case %0d: entry %0d v %032h weak %0d, expected v %016h%016h weak %0d",
                 checked, vec_entry, vec_v, vec_weak, vectors[base + 6], vectors[base + 5],
                 vectors[base + 7][0]);
      end
      checked <= checked + 1;
    end
    vec_ready <= rst_n && $urandom_range(99) >= stall_percent;
  end

  // BUSY
  always @(posedge core_clk) begin
    if (rst_n && eig_rd_valid && !busy) begin
      errors <= errors + 1;
      $display("BENCH FAIL read request while not busy");
    end
  end

  // RUN
  initial begin
    string path;
    int seed;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "BENCH FAIL no +vectors file");
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if ($value$plusargs("stall=%d", stall_percent)) begin
      $display("stall percent %0d", stall_percent);
    end
    $readmemh(path, vectors);
    repeat (5) @(negedge core_clk);
    rst_n = 1'b1;
    fork
      wait (checked == CASES);
      begin
        repeat (CASES * 400) @(posedge core_clk);
        $display("BENCH FAIL watchdog: %0d of %0d vectors", checked, CASES);
        timed_out = 1'b1;
      end
    join_any
    $display("FIGURE eigen_cycles_per_entry %0d", (cycle - first_vector_cycle) / (CASES - 1));
    if (errors == 0 && !timed_out) begin
      $display("%0d vectors bit-exact", checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
