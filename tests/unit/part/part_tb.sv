// Unit testbench of aoa_part: sample stream and opens in, snapshot words checked against the model.
module tb;
  import aoa_pkg::*;

  localparam int MAX_SAMPLES = 4200 * 512;
  localparam int MAX_OPENS = 256;
  localparam int MAX_WORDS = 8192;

  // CLOCK AND RESET
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;

  always #3.90625 core_clk = ~core_clk;

  // DUT
  logic                   scan_en = 1'b0;
  logic                   scan_mode = 1'b0;
  logic [PART_CHAINS-1:0] scan_in = '0;
  logic [PART_CHAINS-1:0] scan_out;
  logic                   smp_valid = 1'b0;
  logic [5:0]             smp_chan = '0;
  logic [11:0]            smp_i = '0;
  logic [11:0]            smp_q = '0;
  logic                   open_valid = 1'b0;
  logic                   open_ready;
  logic [63:0]            open_data = '0;
  logic                   snap_valid;
  logic                   snap_ready = 1'b0;
  logic [31:0]            snap_data;
  logic                   chunk_tick;

  aoa_part dut (.*);

  // CASE FILES
  logic [23:0] samples [MAX_SAMPLES];
  logic [95:0] opens [MAX_OPENS];
  logic [31:0] expected [MAX_WORDS];
  string       directory;
  int          sample_count = 0;
  int          open_count = 0;
  int          word_count = 0;
  int          ready_percent = 70;
  int          gap_at = -1;      // one extra idle cycle after this sample breaks the cadence
  int          hold_from = -1;   // snap_ready held low from this chunk
  int          hold_to = -1;     // up to this one
  int          jump_count = 0;
  int          jump_chunk [4];   // stream chunk in which the partition's count is moved
  int          jump_to [4];      // to this chunk number

  function automatic void read_settings(string path);
    int    fd;
    string key;
    int    value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return;
    end
    while ($fscanf(fd, "%s %d", key, value) == 2) begin
      case (key)
        "samples": sample_count = value;
        "opens": open_count = value;
        "expected": word_count = value;
        "ready": ready_percent = value;
        "gap_at": gap_at = value;
        "hold_from": hold_from = value;
        "hold_to": hold_to = value;
        "jump_chunk": jump_chunk[jump_count] = value;
        "jump_to": begin
          jump_to[jump_count] = value;
          jump_count++;
        end
        default: $error("unknown setting %s in %s", key, path);
      endcase
    end
    $fclose(fd);
  endfunction

  initial begin
    if (!$value$plusargs("dir=%s", directory)) directory = ".";
    read_settings({directory, "/settings.txt"});
    void'($value$plusargs("samples=%d", sample_count));
    void'($value$plusargs("opens=%d", open_count));
    void'($value$plusargs("expected=%d", word_count));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("gap_at=%d", gap_at));
    $readmemh({directory, "/samples.hex"}, samples, 0, sample_count - 1);
    $readmemh({directory, "/opens.hex"}, opens, 0, open_count - 1);
    $readmemh({directory, "/expected.hex"}, expected, 0, word_count - 1);
  end

  // CHUNK COUNT
  int chunk_now = -1;

  always @(posedge core_clk) begin
    if (core_rst_n && chunk_tick) begin
      chunk_now <= chunk_now + 1;
    end
  end

  // CHUNK COUNT JUMPS
  // The partition's count is moved in the cycle after the chunk tick, by an even count so that
  // the chunk RAM banks stay in step. Slots far ahead then meet their begin chunk in a short stream.
  logic [CHUNK_BITS-1:0] jump_value;

  initial begin
    @(posedge core_clk);
    for (int jump = 0; jump < jump_count; jump++) begin
      wait (chunk_now == jump_chunk[jump]);
      @(negedge core_clk);
      if (dut.u_sample_in.current_chunk[0] != 1'(jump_to[jump])) begin
        $error("jump to chunk %0d changes the bank", jump_to[jump]);
      end
      jump_value = CHUNK_BITS'(jump_to[jump]);
      force dut.u_sample_in.current_chunk = jump_value;
      @(negedge core_clk);
      release dut.u_sample_in.current_chunk;
    end
  end

  // SAMPLE STREAM
  int  sample_index = 0;
  int  idle_cycles = 0;
  bit  stream_done = 1'b0;

  // The reset falls just after time 0, because a flop behind a closed clock gate resets
  // only on that edge of its asynchronous reset.
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    core_rst_n = 1'b1;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n || idle_cycles < 37) begin
      idle_cycles <= idle_cycles + 1;
    end else if (sample_index == gap_at && !smp_valid && idle_cycles == 37) begin
      idle_cycles <= idle_cycles + 1;
    end else if (smp_valid || sample_index >= sample_count) begin
      smp_valid <= 1'b0;
      smp_chan <= 6'($urandom);
      smp_i <= 12'($urandom);
      smp_q <= 12'($urandom);
      stream_done <= sample_index >= sample_count;
    end else begin
      smp_valid <= 1'b1;
      smp_chan <= 6'(sample_index % 64);
      smp_i <= samples[sample_index][11:0];
      smp_q <= samples[sample_index][23:12];
      sample_index <= sample_index + 1;
    end
  end

  // OPENS
  int open_index = 0;

  always @(posedge core_clk) begin
    if (open_valid && open_ready) begin
      open_valid <= 1'b0;
      open_index <= open_index + 1;
    end else if (!open_valid && open_index < open_count && chunk_now >= int'(opens[open_index][95:64])) begin
      open_valid <= 1'b1;
      open_data <= opens[open_index][63:0];
    end
  end

  // SNAPSHOT CHECK
  int received = 0;
  int errors = 0;

  always @(posedge core_clk) begin
    snap_ready <= ($urandom % 100) < ready_percent && !(chunk_now >= hold_from && chunk_now < hold_to);
    if (snap_valid && snap_ready) begin
      if (received >= word_count) begin
        $error("snapshot word %0d (%08x) beyond the %0d expected", received, snap_data, word_count);
        errors++;
      end else if (snap_data !== expected[received]) begin
        $error("snapshot word %0d (word %0d of a snapshot) is %08x, expected %08x",
               received, received % 3, snap_data, expected[received]);
        errors++;
      end
      received <= received + 1;
    end
  end

  // END
  initial begin
    wait (stream_done);
    repeat (3000) @(posedge core_clk);
    if (received != word_count) begin
      $error("received %0d snapshot words, expected %0d", received, word_count);
      errors++;
    end
    if (open_index != open_count) begin
      $error("%0d of %0d opens accepted", open_index, open_count);
      errors++;
    end
    $display("%0d snapshot words, %0d opens, %0d chunks", received, open_index, chunk_now + 1);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
