module part_bench;

  import aoa_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int MAX_PACKETS = 1024;
  localparam int MAX_PER_CHANNEL = 64;
  localparam int MAX_OPENS = 512;
  localparam int MAX_WORDS = 16384;
  localparam int REPORTED_MISSES = 20;

  // OPEN MODES
  localparam int OFFER_AT_CHUNK = 0;    // offered once its chunk has ticked
  localparam int OFFER_LAST_CYCLE = 1;  // offered for the last cycle before its begin chunk arrives

  // PORTS
  logic                   core_clk = 1'b0;
  logic                   core_rst_n;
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

  // SETTINGS
  string case_name = "workload";
  string cases_dir = "tests/cases";
  int    run_seed = 1;
  real   core_period = 7.8125;
  int    release_channel = -1;   // a core reset in mid-traffic, released with this channel on the port
  int    ready_percent = 70;
  int    hold_from = -1;         // snap_ready held low from this chunk
  int    hold_to = -1;           // up to this one
  int    case_chunks = 0;
  int    open_count = 0;
  int    word_count = 0;
  int    reset_after = 0;        // opens taken before the mid-traffic reset may come
  int    reset_words = 0;        // and snapshot words received
  bit    settings_done = 1'b0;

  // CASE
  int          config_seed = 1;
  int          noise_bits = 0;
  bit          noise_channel [CHANNELS];
  int          packet_count = 0;
  int          packet_channel [MAX_PACKETS];
  int          packet_sf [MAX_PACKETS];
  int          packet_start [MAX_PACKETS];
  int          packet_bin [MAX_PACKETS];
  int          packet_symbols [MAX_PACKETS];
  int          packet_amp [MAX_PACKETS];
  int          packet_phase [MAX_PACKETS];
  int          packet_delay [MAX_PACKETS];
  int          channel_count [CHANNELS];
  int          channel_list [CHANNELS][MAX_PER_CHANNEL];
  logic [99:0] opens [MAX_OPENS];
  logic [31:0] expected [MAX_WORDS];

  // CHECKING STATE
  int          miss_count = 0;
  longint      core_cycle = 0;
  int unsigned random_state = 32'h1234_5678;
  int          cos_table [1024];
  int          sin_table [1024];

  // REPORTING

  function automatic void miss(string text);
    miss_count++;
    if (miss_count <= REPORTED_MISSES) begin
      $display("MISMATCH at %0.3f ns, cycle %0d: %s", $realtime, core_cycle, text);
    end
  endfunction

  function automatic int unsigned bench_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // CASE FILES

  function automatic bit content_line(string line);
    for (int k = 0; k < line.len(); k++) begin
      if (line.getc(k) == 8'h23) begin
        return 1'b0;
      end
      if (line.getc(k) != 8'h20 && line.getc(k) != 8'h09 && line.getc(k) != 8'h0A && line.getc(k) != 8'h0D) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void read_noise_channels(string text);
    int value;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      noise_channel[channel] = 1'b0;
    end
    value = 0;
    for (int k = 0; k <= text.len(); k++) begin
      if (k == text.len() || text.getc(k) == 8'h2C) begin
        noise_channel[value & 63] = 1'b1;
        value = 0;
      end else begin
        value = 10 * value + int'(text.getc(k)) - 48;
      end
    end
  endfunction

  // Both the top's config.txt and part_settings.txt are key and value lines.
  function automatic void read_settings(string path, bit required);
    int    fd;
    string line;
    string key;
    string word;
    int    value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      if (required) begin
        miss($sformatf("cannot read %s", path));
      end
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (!content_line(line) || $sscanf(line, "%s %s", key, word) != 2) begin
        continue;
      end
      value = word.atoi();
      case (key)
        "seed": config_seed = value;
        "noise_bits": noise_bits = value;
        "noise_channels": read_noise_channels(word);
        "part_chunks": case_chunks = value;
        "part_opens": open_count = value;
        "part_words": word_count = value;
        "part_ready": ready_percent = value;
        "part_hold_from": hold_from = value;
        "part_hold_to": hold_to = value;
        "part_reset_after": reset_after = value;
        default: ;
      endcase
    end
    $fclose(fd);
  endfunction

  function automatic void read_packets(string path);
    int    fd;
    string line;
    int    fields [13];
    fd = $fopen(path, "r");
    if (fd == 0) begin
      miss($sformatf("cannot read %s", path));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (!content_line(line)) begin
        continue;
      end
      if ($sscanf(line, "%d %d %d %d %d %d %d %d %d %d %d %d %d", fields[0], fields[1], fields[2], fields[3], fields[4],
                  fields[5], fields[6], fields[7], fields[8], fields[9], fields[10], fields[11], fields[12]) != 13 ||
          packet_count == MAX_PACKETS) begin
        miss($sformatf("bad packet line in %s: %s", path, line));
        continue;
      end
      packet_channel[packet_count] = fields[1] & 63;
      packet_sf[packet_count] = fields[2] + 5;
      packet_start[packet_count] = fields[3];
      packet_bin[packet_count] = fields[4];
      packet_symbols[packet_count] = fields[5] + 1;
      packet_amp[packet_count] = fields[7];
      packet_phase[packet_count] = fields[8];
      packet_delay[packet_count] = fields[12];
      if (channel_count[fields[1] & 63] == MAX_PER_CHANNEL) begin
        miss($sformatf("more than %0d packets on channel %0d", MAX_PER_CHANNEL, fields[1] & 63));
      end else begin
        channel_list[fields[1] & 63][channel_count[fields[1] & 63]] = packet_count;
        channel_count[fields[1] & 63]++;
      end
      packet_count++;
    end
    $fclose(fd);
  endfunction

  function automatic void read_case();
    string folder;
    folder = $sformatf("%s/%s", cases_dir, case_name);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      noise_channel[channel] = 1'b1;
      channel_count[channel] = 0;
    end
    read_settings({folder, "/config.txt"}, 1'b1);
    read_settings({folder, "/part_settings.txt"}, 1'b1);
    read_packets({folder, "/packets.txt"});
    if (open_count < 1 || open_count > MAX_OPENS || word_count < 3 || word_count > MAX_WORDS || case_chunks < 1) begin
      miss($sformatf("case %s has %0d opens, %0d words and %0d chunks", case_name, open_count, word_count, case_chunks));
      return;
    end
    $readmemh({folder, "/part_opens.hex"}, opens, 0, open_count - 1);
    $readmemh({folder, "/part_expected.hex"}, expected, 0, word_count - 1);
    for (int index = 0; index < open_count; index++) begin
      last_cycle_listed += (open_mode(index) == OFFER_LAST_CYCLE) ? 1 : 0;
    end
    $display("case %s: %0d packets, %0d opens, %0d snapshot words, %0d chunks, noise %0d bits", case_name,
             packet_count, open_count, word_count, case_chunks, noise_bits);
  endfunction

  function automatic void build_tables();
    for (int index = 0; index < 1024; index++) begin
      cos_table[index] = int'($floor(32767.0 * $cos(2.0 * 3.14159265358979323846 * index / 1024.0) + 0.5));
      sin_table[index] = int'($floor(32767.0 * $sin(2.0 * 3.14159265358979323846 * index / 1024.0) + 0.5));
    end
    if (cos_table[0] != 32767 || sin_table[1] != 201 || cos_table[100] != 26790 || sin_table[341] != 28411 ||
        cos_table[512] != -32767 || sin_table[1000] != -4808) begin
      miss("sine and cosine table differs from the model's");
    end
  endfunction

  // CLOCK

  initial begin
    longint edges;
    edges = 0;
    wait (settings_done);
    forever begin
      edges++;
      #(edges * core_period / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  // SAMPLE STREAM
  // Antenna 0 of the top's stream. The noise state steps for all four antennas, as there.

  logic [31:0] noise_state = '0;
  int          sample_i;
  int          sample_q;
  bit          cadence_phase = 1'b0;
  int          cadence_channel = 0;
  bit          stream_on = 1'b0;
  bit          restart_pending = 1'b1;
  longint      stream_index = 0;
  int          stream_chunk = 0;
  longint      tick_due = -1;

  function automatic int noise_value();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return int'((noise_state >> 16) & ((32'd1 << noise_bits) - 1)) - (1 << (noise_bits - 1));
  endfunction

  function automatic int saturate12(int value);
    return (value > 2047) ? 2047 : (value < -2048) ? -2048 : value;
  endfunction

  function automatic void synthesize(int channel, longint index);
    int noise [8];
    sample_i = 0;
    sample_q = 0;
    for (int k = 0; k < channel_count[channel]; k++) begin
      int     p;
      int     sf;
      longint chips;
      longint first;
      longint n;
      longint chip;
      longint bin;
      longint th;
      longint p19;
      int     table_index;
      p = channel_list[channel][k];
      sf = packet_sf[p];
      chips = longint'(1) << sf;
      first = 8 * longint'(packet_start[p]) + packet_delay[p];
      if (index < first || index >= first + 8 * chips * packet_symbols[p]) begin
        continue;
      end
      n = (index - first) % (8 * chips);
      chip = n >> 3;
      bin = packet_bin[p];
      th = n * n - (n << (3 + sf)) + 16 * bin * n - ((chip >= chips - bin) ? (n << (4 + sf)) : 0);
      p19 = (th << (12 - sf)) & 64'h7FFFF;
      table_index = (int'((p19 + 256) >>> 9) + packet_phase[p]) & 1023;
      sample_i += (packet_amp[p] * cos_table[table_index] + 16384) >>> 15;
      sample_q += (packet_amp[p] * sin_table[table_index] + 16384) >>> 15;
    end
    if (noise_bits > 0) begin
      for (int k = 0; k < 8; k++) begin
        noise[k] = noise_value();
      end
      if (noise_channel[channel]) begin
        sample_i += noise[0];
        sample_q += noise[1];
      end
    end
    sample_i = saturate12(sample_i);
    sample_q = saturate12(sample_q);
  endfunction

  // One sample every second cycle, channels in order, from the first channel-0 slot after reset.
  function automatic void drive_samples();
    int channel;
    if (cadence_phase) begin
      smp_valid <= 1'b0;
      smp_chan <= 6'(bench_random());
      smp_i <= 12'(bench_random());
      smp_q <= 12'(bench_random());
      return;
    end
    channel = cadence_channel;
    if (core_rst_n && restart_pending && channel == 0) begin
      restart_pending = 1'b0;
      stream_on = 1'b1;
      stream_index = 0;
      noise_state = config_seed;
    end
    sample_i = 0;
    sample_q = 0;
    if (stream_on) begin
      synthesize(channel, stream_index);
      if (channel == 0 && stream_index % 8 == 0) begin
        stream_chunk = int'(stream_index / 8);
        tick_due = core_cycle + 3;
      end
      if (channel == CHANNELS - 1) begin
        stream_index++;
      end
    end
    smp_valid <= 1'b1;
    smp_chan <= 6'(channel);
    smp_i <= 12'(sample_i);
    smp_q <= 12'(sample_q);
    cadence_channel = (channel + 1) % CHANNELS;
  endfunction

  // CHUNK TICKS
  // The tick is high in the cycle after the capture of a chunk's channel-0 sample of index 0.
  int chunk_now = -1;
  int ticks = 0;

  function automatic void check_tick();
    if (!core_rst_n) begin
      if (chunk_tick) begin
        miss("chunk_tick is high in core reset");
      end
      return;
    end
    if (chunk_tick != (core_cycle == tick_due)) begin
      miss($sformatf("chunk_tick is %0d, expected %0d (stream chunk %0d)", chunk_tick, core_cycle == tick_due,
                     stream_chunk));
    end
    if (chunk_tick) begin
      chunk_now++;
      ticks++;
    end
  endfunction

  // OPENS

  int     open_index = 0;
  int     opens_taken = 0;
  int     last_cycle_opens = 0;
  int     first_cycle_opens = 0;
  int     last_cycle_listed = 0;
  bit     slot_busy [256];
  longint open_raised = -1;

  function automatic int open_mode(int index);
    return int'(opens[index][99:96]);
  endfunction

  function automatic int open_chunk(int index);
    return int'(opens[index][95:64]);
  endfunction

  function automatic int open_slot(int index);
    return int'(opens[index][OPEN_SLOT_LSB +: 8]);
  endfunction

  function automatic bit open_offered(int index);
    if (slot_busy[open_slot(index)] || !stream_on) begin
      return 1'b0;
    end
    if (open_mode(index) == OFFER_LAST_CYCLE) begin
      return cadence_phase && cadence_channel == 0 && stream_index == 8 * longint'(open_chunk(index));
    end
    return chunk_now >= open_chunk(index);
  endfunction

  function automatic void drive_opens();
    if (!core_rst_n) begin
      if (open_ready) begin
        miss("open_ready is high in core reset");
      end
      open_valid <= 1'b0;
      return;
    end

    // transfer
    if (open_valid && open_ready) begin
      // Ready comes every other cycle, so an open raised in the last cycle before its begin chunk is
      // taken there or with the chunk's first sample. Either way it is on time.
      if (open_mode(open_index) == OFFER_LAST_CYCLE) begin
        if (core_cycle == open_raised + 1) begin
          last_cycle_opens++;
        end else if (core_cycle == open_raised + 2) begin
          first_cycle_opens++;
        end else begin
          miss($sformatf("open for slot %0d raised in the last cycle before chunk %0d was taken %0d cycles later",
                         open_slot(open_index), open_chunk(open_index), core_cycle - open_raised - 1));
        end
      end
      slot_busy[open_slot(open_index)] = 1'b1;
      open_index++;
      opens_taken++;
      open_valid <= 1'b0;
      return;
    end
    if (open_valid) begin
      return;
    end

    // presentation, in list order
    if (open_index < open_count && open_offered(open_index)) begin
      open_valid <= 1'b1;
      open_data <= opens[open_index][63:0];
      open_raised = core_cycle;
    end
  endfunction

  // SNAPSHOTS

  int          received = 0;
  int          words_total = 0;
  bit          held_valid = 1'b0;
  logic [31:0] held_data = '0;

  function automatic void collect_snapshots();
    if (!core_rst_n) begin
      if (snap_valid) begin
        miss("snap_valid is high in core reset");
      end
      held_valid = 1'b0;
      return;
    end
    if (held_valid && !snap_valid) begin
      miss("snap_valid fell before snap_ready took the word");
    end else if (held_valid && snap_data != held_data) begin
      miss($sformatf("snap_data changed from %08h to %08h while waiting", held_data, snap_data));
    end
    if (snap_valid && snap_ready) begin
      words_total++;
      if (received >= word_count) begin
        miss($sformatf("snapshot word %0d (%08h) beyond the %0d expected", received, snap_data, word_count));
      end else if (snap_data !== expected[received]) begin
        miss($sformatf("snapshot word %0d (word %0d of a snapshot) is %08h, expected %08h", received, received % 3,
                       snap_data, expected[received]));
      end

      // the slot may be opened again once its last snapshot is out
      if (received % 3 == 0 && snap_data[SNAP_LAST_BIT]) begin
        slot_busy[snap_data[SNAP_SLOT_LSB +: 8]] = 1'b0;
      end
      received++;
    end
    held_valid = snap_valid && !snap_ready;
    held_data = snap_data;
  endfunction

  function automatic void drive_ready();
    bit hold;
    hold = chunk_now >= hold_from && chunk_now < hold_to;
    snap_ready <= !hold && int'(bench_random() % 100) < ready_percent;
  endfunction

  // SESSIONS
  // A core reset starts the case again from the first channel-0 sample after it.

  int sessions = 1;
  bit core_was_in_reset = 1'b1;

  function automatic void start_session();
    sessions++;
    restart_pending = 1'b1;
    stream_on = 1'b0;
    tick_due = -1;
    chunk_now = -1;
    open_index = 0;
    received = 0;
    for (int slot = 0; slot < 256; slot++) begin
      slot_busy[slot] = 1'b0;
    end
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n && !core_was_in_reset) begin
      start_session();
    end
    check_tick();
    drive_samples();
    drive_opens();
    collect_snapshots();
    drive_ready();
    cadence_phase = !cadence_phase;
    core_was_in_reset = !core_rst_n;
  end

  // RESETS

  task automatic release_at_channel(input int channel);
    do begin
      @(posedge core_clk);
    end while (cadence_channel != ((channel + 1) % CHANNELS) || cadence_phase != 1'b1);
    #(core_period / 3.0);
    core_rst_n = 1'b1;
  endtask

  // Mid-traffic: a quarter of the opens are in and slots are being tracked, and with +reset_words
  // snapshots are leaving.
  task automatic reset_in_traffic();
    wait (open_index >= reset_after && received >= reset_words);
    repeat (int'(bench_random() % 4096)) @(posedge core_clk);
    $display("core reset in chunk %0d with %0d of %0d snapshot words in", stream_chunk, received, word_count);
    @(posedge core_clk);
    #(core_period / 3.0);
    core_rst_n = 1'b0;
    #200;
    release_at_channel(release_channel);
  endtask

  // RUN CONTROL

  longint watchdog_cycle = 0;

  task automatic finish_run();
    $display("summary: session %0d, %0d of %0d opens, %0d of %0d snapshot words, %0d words in all, %0d chunk ticks",
             sessions, open_index, open_count, received, word_count, words_total, ticks);
    if (last_cycle_listed > 0) begin
      $display("opens raised in the last cycle before their begin chunk: %0d taken there, %0d with its first sample",
               last_cycle_opens, first_cycle_opens);
    end
    if (miss_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", miss_count);
    end
    $finish;
  endtask

  initial begin
    wait (settings_done);
    forever begin
      repeat (256) @(posedge core_clk);
      if (core_cycle > watchdog_cycle) begin
        miss($sformatf("watchdog: %0d of %0d opens, %0d of %0d snapshot words after %0d cycles", open_index, open_count,
                       received, word_count, core_cycle));
        finish_run();
      end
      if (miss_count > 4 * REPORTED_MISSES) begin
        finish_run();
      end
    end
  end

  initial begin
    // power-up: the reset falls from high, so asynchronous resets see an edge from any start state
    core_rst_n = 1'b1;
    #0.1;
    core_rst_n = 1'b0;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("reset=%d", release_channel));
    void'($value$plusargs("reset_words=%d", reset_words));
    void'($value$plusargs("period_ns=%f", core_period));
    random_state = 32'h9E37_79B9 ^ run_seed;
    build_tables();
    read_case();
    void'($value$plusargs("ready=%d", ready_percent));
    for (int slot = 0; slot < 256; slot++) begin
      slot_busy[slot] = 1'b0;
    end
    watchdog_cycle = longint'(case_chunks + 64) * 1024 * (release_channel >= 0 ? 2 : 1);
    $display("case %s, seed %0d, core period %0.4f ns, snap_ready %0d%%, reset %0s", case_name, run_seed, core_period,
             ready_percent, release_channel >= 0 ? $sformatf("released at channel %0d", release_channel) : "none");
    settings_done = 1'b1;

    #200;
    release_at_channel(37);
    if (release_channel >= 0) begin
      reset_in_traffic();
    end

    wait (open_index == open_count && received == word_count && stream_on && stream_chunk >= case_chunks);
    repeat (2048) @(posedge core_clk);
    if (received != word_count) begin
      miss($sformatf("%0d snapshot words, expected %0d", received, word_count));
    end
    if (last_cycle_listed > 0 && last_cycle_opens == 0) begin
      miss("no open was taken in the last cycle before its begin chunk");
    end
    finish_run();
  end

endmodule
