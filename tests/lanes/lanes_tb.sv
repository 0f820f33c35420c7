// Partition bench with every slot in use, at the LANES value of the package it is built with.
module lanes_tb;
  import aoa_pkg::*;

  localparam int MAX_SAMPLES = 140 * 512;
  localparam int MAX_OPENS = 256;
  localparam int MAX_WORDS = 8192;

  // CLOCK AND RESET
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;

  always #3.90625 core_clk = ~core_clk;

  // The reset falls just after time 0, because a flop behind a closed clock gate resets
  // only on that edge of its asynchronous reset.
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    core_rst_n = 1'b1;
  end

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
  int          case_lanes = -1;
  int          sample_count = 0;
  int          open_count = 0;
  int          word_count = 0;
  int          symbols = 0;
  int          ready_percent = 70;
  int          gap_at = -1;      // one extra idle cycle after this sample breaks the cadence
  int          errors = 0;

  function automatic void read_settings(string path);
    int    fd;
    string key;
    int    value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $error("no settings file %s", path);
      errors++;
      return;
    end
    while ($fscanf(fd, "%s %d", key, value) == 2) begin
      case (key)
        "lanes": case_lanes = value;
        "samples": sample_count = value;
        "opens": open_count = value;
        "expected": word_count = value;
        "symbols": symbols = value;
        "ready": ready_percent = value;
        "gap_at": gap_at = value;
        default: begin
          $error("unknown setting %s in %s", key, path);
          errors++;
        end
      endcase
    end
    $fclose(fd);
  endfunction

  initial begin
    if (!$value$plusargs("dir=%s", directory)) directory = ".";
    read_settings({directory, "/settings.txt"});
    void'($value$plusargs("ready=%d", ready_percent));
    if (case_lanes != LANES) begin
      $error("case written for LANES = %0d, package has LANES = %0d", case_lanes, LANES);
      errors++;
    end
    if (open_count != SLOTS || sample_count > MAX_SAMPLES || word_count > MAX_WORDS) begin
      $error("case of %0d opens, %0d samples and %0d words does not fit %0d slots", open_count,
             sample_count, word_count, SLOTS);
      errors++;
    end
    $readmemh({directory, "/samples.hex"}, samples, 0, sample_count - 1);
    $readmemh({directory, "/opens.hex"}, opens, 0, open_count - 1);
    $readmemh({directory, "/expected.hex"}, expected, 0, word_count - 1);
  end

  // CYCLES AND CHUNKS
  int cycle = 0;
  int chunk_now = -1;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      cycle <= cycle + 1;
      if (chunk_tick) begin
        chunk_now <= chunk_now + 1;
      end
    end
  end

  // SAMPLE STREAM
  // One sample every other cycle, channels in order, from 37 cycles after reset.
  int sample_index = 0;
  int idle_cycles = 0;
  bit stream_done = 1'b0;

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
  int last_word_cycle = 0;
  int per_slot [256];
  int fifo_peak = 0;             // words, of the FIFO's 255

  always @(posedge core_clk) begin
    if (int'(dut.u_snapshot_fifo.occupancy) > fifo_peak) begin
      fifo_peak <= int'(dut.u_snapshot_fifo.occupancy);
    end
  end

  always @(posedge core_clk) begin
    snap_ready <= ($urandom % 100) < ready_percent;
    if (snap_valid && snap_ready) begin
      if (received >= word_count) begin
        $error("snapshot word %0d (%08x) beyond the %0d expected", received, snap_data, word_count);
        errors++;
      end else if (snap_data !== expected[received]) begin
        $error("snapshot word %0d (word %0d of a snapshot) is %08x, expected %08x",
               received, received % 3, snap_data, expected[received]);
        errors++;
      end
      if (received % 3 == 0) begin
        per_slot[snap_data[SNAP_SLOT_LSB +: 8]]++;
      end
      received <= received + 1;
      last_word_cycle <= cycle;
    end
  end

  // END
  initial begin
    int snapshots;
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
    for (int slot = 0; slot < 256; slot++) begin
      if (per_slot[slot] != ((slot < SLOTS) ? symbols : 0)) begin
        $error("slot %0d (lane %0d) sent %0d snapshots, expected %0d", slot, slot % LANES,
               per_slot[slot], (slot < SLOTS) ? symbols : 0);
        errors++;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      snapshots = 0;
      for (int slot = lane; slot < SLOTS; slot += LANES) snapshots += per_slot[slot];
      $display("lane %0d: %0d slots, %0d snapshots", lane, SLOTS_PER_LANE, snapshots);
    end
    $display("LANES %0d, SLOTS %0d: %0d packets, %0d snapshot words, %0d chunks, last word at cycle %0d of %0d, FIFO peak %0d words",
             LANES, SLOTS, open_index, received, chunk_now + 1, last_word_cycle, cycle, fifo_peak);
    if (errors == 0) begin
      $display("LANES PASS");
    end else begin
      $display("LANES FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
