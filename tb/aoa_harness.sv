module aoa_harness
  import aoa_pkg::*;
(
  output logic                  core_clk,
  output logic                  core_rst_n,
  output logic                  apb_pclk,
  output logic                  apb_presetn,
  output logic                  tbase_clk,
  output logic                  tbase_rst_n,

  output logic                  smp0_valid,
  output logic [5:0]            smp0_chan,
  output logic [11:0]           smp0_i,
  output logic [11:0]           smp0_q,
  output logic                  smp1_valid,
  output logic [5:0]            smp1_chan,
  output logic [11:0]           smp1_i,
  output logic [11:0]           smp1_q,
  output logic                  smp2_valid,
  output logic [5:0]            smp2_chan,
  output logic [11:0]           smp2_i,
  output logic [11:0]           smp2_q,
  output logic                  smp3_valid,
  output logic [5:0]            smp3_chan,
  output logic [11:0]           smp3_i,
  output logic [11:0]           smp3_q,

  output logic                  desc_valid,
  input  logic                  desc_ready,
  output logic [63:0]           desc_data,
  input  logic [CHUNK_BITS-1:0] desc_chunk,

  input  logic                  res_valid,
  output logic                  res_ready,
  input  logic [63:0]           res_data,

  output logic                  apb_psel,
  output logic                  apb_penable,
  output logic                  apb_pwrite,
  output logic [11:0]           apb_paddr,
  output logic [31:0]           apb_pwdata,
  input  logic [31:0]           apb_prdata,
  input  logic                  apb_pready,
  input  logic                  apb_pslverr,

  output logic                  tbase_sync,

  output logic                  scan_en,
  output logic                  scan_mode,
  output logic [TOP_CHAINS-1:0] scan_in,
  input  logic [TOP_CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int MAX_PACKETS = 1024;
  localparam int MAX_PER_CHANNEL = 64;
  localparam int MAX_CHUNKS = 16384;
  localparam int TAGS = 32768;
  localparam int MANIFOLD_WORDS = 512;
  localparam int REPORTED_MISSES = 20;
  localparam int APB_WAIT_LIMIT = 4000;
  localparam int DRAIN_CYCLES = 512;  // after the last result, in which no other may come

  // REGISTER ADDRESSES
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERRORS = 12'h00C;
  localparam logic [11:0] REG_MAN_ADDR = 12'h010;
  localparam logic [11:0] REG_MAN_LO = 12'h014;
  localparam logic [11:0] REG_MAN_HI = 12'h018;
  localparam logic [11:0] REG_CHUNK = 12'h01C;
  localparam logic [11:0] REG_RATIO = 12'h020;
  localparam logic [11:0] REG_TBASE_CAPTURE = 12'h024;
  localparam logic [11:0] REG_TBASE_CAPTURES = 12'h028;

  localparam logic [31:0] ID_VALUE = {16'hA0A1, 8'(LANES), 8'(SLOTS)};
  localparam logic [31:0] CTRL_RESET = 32'h0000_1001;
  localparam logic [31:0] RATIO_RESET = 32'd256 << 16;

  // RESULT READY MODES
  localparam int READY_ALWAYS = 0;
  localparam int READY_BURSTS = 1;
  localparam int READY_HELD = 2;

  // SETTINGS
  string test_name = "workload";
  string case_name = "";
  string cases_dir = "tests/cases";
  int    run_seed = 1;
  real   core_period = 7.8125;
  real   apb_period = 20.0;
  real   tbase_period = 31.25;
  bit    settings_done = 1'b0;
  bit    errors_run = 1'b0;

  // CASE
  int          config_seed = 1;
  int          noise_bits = 0;
  int          case_chunks = 0;
  int          tbase_period_ps = 31250;
  int          window_log2 = 16;
  int          res_stall = 0;
  int          tbase_lead = 0;
  bit          noise_channel [CHANNELS];
  int          burst_packets = 0;
  int          burst_last_chunk = -1;
  int          manifold_write_chunk = -1;
  int          drop_word = -1;
  int          drop_chunk = -1;
  logic [63:0] manifold [MANIFOLD_WORDS];
  logic [63:0] manifold_new [MANIFOLD_WORDS];
  bit          manifold_new_given = 1'b0;

  int packet_count = 0;
  int packet_send [MAX_PACKETS];
  int packet_channel [MAX_PACKETS];
  int packet_sf_code [MAX_PACKETS];
  int packet_start [MAX_PACKETS];
  int packet_bin [MAX_PACKETS];
  int packet_symbols_minus1 [MAX_PACKETS];
  int packet_tag [MAX_PACKETS];
  int packet_amp [MAX_PACKETS];
  int packet_phase [MAX_PACKETS][4];
  int packet_delay [MAX_PACKETS];
  int packet_silent [MAX_PACKETS];   // antennas held at 0, one bit each
  int packet_end [MAX_PACKETS];
  int channel_count [CHANNELS];
  int channel_list [CHANNELS][MAX_PER_CHANNEL];

  bit expected_known [TAGS];
  int expected_packet [TAGS];
  int expected_late [TAGS];
  int expected_angle [TAGS];
  int expected_angle_new [TAGS];
  int expected_frac [TAGS];
  int expected_link [TAGS];
  int expected_weak [TAGS];
  int expected_a128 [TAGS];
  bit bearing_known [TAGS];
  int bearing_row [TAGS];

  // CHECKING STATE
  int      miss_count = 0;
  longint  core_cycle = 0;
  int unsigned random_state = 32'h1234_5678;

  // SINE AND COSINE TABLE
  int cos_table [1024];
  int sin_table [1024];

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

  function automatic int bench_range(int low, int high);
    return low + int'(bench_random() % (high - low + 1));
  endfunction

  function automatic int signed20(int value);
    logic [19:0] bits;
    bits = value[19:0];
    return int'(signed'(bits));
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

  // A comma-separated list of channels, such as "3,40".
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

  function automatic void read_config(string path);
    int    fd;
    string line;
    string key;
    string word;
    int    value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      miss($sformatf("cannot read %s", path));
      return;
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      noise_channel[channel] = 1'b1;
    end
    while ($fgets(line, fd) > 0) begin
      if (!content_line(line)) begin
        continue;
      end
      if ($sscanf(line, "%s %s", key, word) != 2) begin
        continue;
      end
      value = word.atoi();
      case (key)
        "noise_channels": read_noise_channels(word);
        "burst_packets": burst_packets = value;
        "burst_last_chunk": burst_last_chunk = value;
        "manifold_write_chunk": manifold_write_chunk = value;
        "drop_word": drop_word = value;
        "drop_chunk": drop_chunk = value;
        "seed": config_seed = value;
        "noise_bits": noise_bits = value;
        "chunks": case_chunks = value;
        "tbase_period_ps": tbase_period_ps = value;
        "window_log2": window_log2 = value;
        "res_stall": res_stall = value;
        "tbase_lead": tbase_lead = value;
        default: ;
      endcase
    end
    $fclose(fd);
  endfunction

  function automatic void read_packets(string path);
    int    fd;
    string line;
    int    fields [14];
    int    count;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      miss($sformatf("cannot read %s", path));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (!content_line(line)) begin
        continue;
      end
      count = $sscanf(line, "%d %d %d %d %d %d %d %d %d %d %d %d %d", fields[0], fields[1], fields[2], fields[3],
                      fields[4], fields[5], fields[6], fields[7], fields[8], fields[9], fields[10], fields[11], fields[12]);

      // A 14th field is read on its own, since a short line makes the whole conversion fail in one of
      // the simulators.
      if ($sscanf(line, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d", fields[0], fields[1], fields[2], fields[3],
                  fields[4], fields[5], fields[6], fields[7], fields[8], fields[9], fields[10], fields[11], fields[12],
                  fields[13]) != 14) begin
        fields[13] = 0;
      end
      if (count != 13 || packet_count == MAX_PACKETS) begin
        miss($sformatf("bad packet line in %s: %s", path, line));
        continue;
      end
      packet_send[packet_count] = fields[0];
      packet_channel[packet_count] = fields[1] & 63;
      packet_sf_code[packet_count] = fields[2];
      packet_start[packet_count] = fields[3];
      packet_bin[packet_count] = fields[4];
      packet_symbols_minus1[packet_count] = fields[5];
      packet_tag[packet_count] = fields[6] & (TAGS - 1);
      packet_amp[packet_count] = fields[7];
      for (int a = 0; a < 4; a++) begin
        packet_phase[packet_count][a] = fields[8 + a];
      end
      packet_delay[packet_count] = fields[12];
      packet_silent[packet_count] = fields[13];
      packet_end[packet_count] = fields[3] + (fields[5] + 1) * (1 << (fields[2] + 5));
      packet_count++;
    end
    $fclose(fd);
  endfunction

  // The results under a manifold written during the run come as a second file.
  function automatic void read_expected(string path, bit new_manifold);
    int    fd;
    string line;
    int    fields [7];
    int    count;
    int    tag;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      miss($sformatf("cannot read %s", path));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (!content_line(line)) begin
        continue;
      end
      count = $sscanf(line, "%d %d %d %d %d %d %d", fields[0], fields[1], fields[2], fields[3], fields[4], fields[5],
                      fields[6]);
      if (count != 7) begin
        miss($sformatf("bad expected line in %s: %s", path, line));
        continue;
      end
      tag = fields[0] & (TAGS - 1);
      if (new_manifold) begin
        if (!expected_known[tag] || fields[1] != expected_late[tag] || fields[3] != expected_frac[tag] ||
            fields[4] != expected_link[tag] || fields[5] != expected_weak[tag] || fields[6] != expected_a128[tag]) begin
          miss($sformatf("tag %0d differs between the two expected files beyond the angle", tag));
        end
        expected_angle_new[tag] = fields[2];
        continue;
      end
      expected_known[tag] = 1'b1;
      expected_late[tag] = fields[1];
      expected_angle[tag] = fields[2];
      expected_frac[tag] = fields[3];
      expected_link[tag] = fields[4];
      expected_weak[tag] = fields[5];
      expected_a128[tag] = fields[6];
      expected_angle_new[tag] = fields[2];
    end
    $fclose(fd);
  endfunction

  // Tags whose angle is the row of their steering vector and whose weak flag is 0.
  function automatic void read_bearings(string path);
    int    fd;
    string line;
    int    tag;
    int    row;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (!content_line(line)) begin
        continue;
      end
      if ($sscanf(line, "%d %d", tag, row) != 2) begin
        miss($sformatf("bad bearing line in %s: %s", path, line));
        continue;
      end
      bearing_known[tag & (TAGS - 1)] = 1'b1;
      bearing_row[tag & (TAGS - 1)] = row;
    end
    $fclose(fd);
  endfunction

  function automatic void read_case();
    string folder;
    int    fd;
    folder = $sformatf("%s/%s", cases_dir, case_name);
    for (int w = 0; w < MANIFOLD_WORDS; w++) begin
      manifold[w] = '0;
      manifold_new[w] = '0;
    end
    for (int tag = 0; tag < TAGS; tag++) begin
      expected_known[tag] = 1'b0;
      expected_packet[tag] = -1;
      bearing_known[tag] = 1'b0;
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_count[channel] = 0;
    end
    read_config({folder, "/config.txt"});
    $readmemh({folder, "/manifold.hex"}, manifold);
    fd = $fopen({folder, "/manifold_new.hex"}, "r");
    if (fd != 0) begin
      $fclose(fd);
      $readmemh({folder, "/manifold_new.hex"}, manifold_new);
      manifold_new_given = 1'b1;
    end
    read_packets({folder, "/packets.txt"});
    read_expected({folder, "/expected.txt"}, 1'b0);
    if (manifold_new_given) begin
      read_expected({folder, "/expected_new.txt"}, 1'b1);
    end
    read_bearings({folder, "/bearings.txt"});
    for (int p = 0; p < packet_count; p++) begin
      if (!expected_known[packet_tag[p]]) begin
        miss($sformatf("packet with tag %0d has no expected result", packet_tag[p]));
      end
      if (expected_packet[packet_tag[p]] >= 0) begin
        miss($sformatf("tag %0d is used twice", packet_tag[p]));
      end
      expected_packet[packet_tag[p]] = p;
      if (channel_count[packet_channel[p]] == MAX_PER_CHANNEL) begin
        miss($sformatf("more than %0d packets on channel %0d", MAX_PER_CHANNEL, packet_channel[p]));
      end else begin
        channel_list[packet_channel[p]][channel_count[packet_channel[p]]] = p;
        channel_count[packet_channel[p]]++;
      end
    end
    $display("case %s: %0d packets, %0d chunks, noise %0d bits, window 2^%0d, time base %0d ps", case_name, packet_count,
             case_chunks, noise_bits, window_log2, tbase_period_ps);
  endfunction

  // Packets of a second session, added to the list after the run's own. The configuration sets the
  // time base period of that session. Only the new packets are on the sample ports.
  function automatic void read_session_case(string name);
    string folder;
    int    first;
    folder = $sformatf("%s/%s", cases_dir, name);
    first = packet_count;
    read_config({folder, "/config.txt"});
    read_packets({folder, "/packets.txt"});
    read_expected({folder, "/expected.txt"}, 1'b0);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_count[channel] = 0;
    end
    for (int p = first; p < packet_count; p++) begin
      if (!expected_known[packet_tag[p]] || expected_packet[packet_tag[p]] >= 0) begin
        miss($sformatf("packet with tag %0d of case %s has no expected result or a used tag", packet_tag[p], name));
      end
      expected_packet[packet_tag[p]] = p;
      channel_list[packet_channel[p]][channel_count[packet_channel[p]]] = p;
      channel_count[packet_channel[p]]++;
    end
    $display("case %s: %0d packets for the next session, time base %0d ps", name, packet_count - first, tbase_period_ps);
  endfunction

  function automatic void build_tables();
    for (int index = 0; index < 1024; index++) begin
      cos_table[index] = int'($floor(32767.0 * $cos(2.0 * 3.14159265358979323846 * index / 1024.0) + 0.5));
      sin_table[index] = int'($floor(32767.0 * $sin(2.0 * 3.14159265358979323846 * index / 1024.0) + 0.5));
    end

    // spot values of the table as the model computes them
    if (cos_table[0] != 32767 || sin_table[1] != 201 || cos_table[100] != 26790 || sin_table[100] != 18868 ||
        cos_table[128] != 23170 || cos_table[256] != 0 || cos_table[341] != -16325 || sin_table[341] != 28411 ||
        cos_table[512] != -32767 || sin_table[700] != -29956 || sin_table[768] != -32767 || sin_table[1000] != -4808) begin
      miss("sine and cosine table differs from the model's");
    end
  endfunction

  // CLOCKS

  bit clocks_held = 1'b0;

  // Edges are placed by absolute time, so rounding to the time precision never accumulates. The core
  // and APB clocks can be held: they stop low and start again from the time they are let go.
  initial begin
    longint edges;
    realtime origin;
    core_clk = 1'b0;
    edges = 0;
    origin = 0.0;
    wait (settings_done);
    forever begin
      if (clocks_held && !core_clk) begin
        wait (!clocks_held);
        origin = $realtime;
        edges = 0;
      end
      edges++;
      #(origin + edges * core_period / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    longint edges;
    realtime origin;
    apb_pclk = 1'b0;
    edges = 0;
    origin = 0.0;
    wait (settings_done);
    forever begin
      if (clocks_held && !apb_pclk) begin
        wait (!clocks_held);
        origin = $realtime;
        edges = 0;
      end
      edges++;
      #(origin + 0.7 + edges * apb_period / 2.0 - $realtime);
      apb_pclk = ~apb_pclk;
    end
  end

  realtime tbase_origin = 1.1;
  longint  tbase_edges = 0;

  initial begin
    tbase_clk = 1'b0;
    wait (settings_done);
    forever begin
      tbase_edges++;
      #(tbase_origin + tbase_edges * tbase_period / 2.0 - $realtime);
      tbase_clk = ~tbase_clk;
    end
  end

  // The edge already scheduled keeps its time, and the new period counts from it.
  function automatic void set_tbase_period(real period);
    tbase_origin = tbase_origin + tbase_edges * tbase_period / 2.0;
    tbase_edges = 0;
    tbase_period = period;
  endfunction

  // TIME BASE REFERENCE

  logic [31:0] tbase_count = '0;
  longint      tbase_reset_assert_cycle = -1;
  longint      tbase_reset_release_cycle = -1;
  int          tbase_resets = 0;

  logic [1:0]  tbase_release = '0;

  // The block's counter leaves reset through a two-edge synchronizer, and so does this one.
  always @(posedge tbase_clk or negedge tbase_rst_n) begin
    if (!tbase_rst_n) begin
      tbase_release <= '0;
      tbase_count <= '0;
    end else begin
      tbase_release <= {tbase_release[0], 1'b1};
      if (tbase_release[1]) begin
        tbase_count <= tbase_count + 1;
      end
    end
  end

  // SAMPLE STREAM

  logic [31:0] noise_state = '0;
  int          sample_i [4];
  int          sample_q [4];
  bit          cadence_phase = 1'b0;
  int          cadence_channel = 0;
  int          channel37_driven = 0;
  bit          antenna0_held = 1'b0;
  bit          stream_on = 1'b0;
  bit          restart_pending = 1'b1;
  longint      stream_index = 0;
  int          stream_chunk = 0;
  longint      chunk_start_cycle [MAX_CHUNKS];
  logic [31:0] tbase_note [MAX_CHUNKS];
  bit          tbase_noted [MAX_CHUNKS];

  function automatic int noise_value();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return int'((noise_state >> 16) & ((32'd1 << noise_bits) - 1)) - (1 << (noise_bits - 1));
  endfunction

  function automatic int saturate12(int value);
    if (value > 2047) begin
      return 2047;
    end
    if (value < -2048) begin
      return -2048;
    end
    return value;
  endfunction

  function automatic void synthesize(int channel, longint index);
    int noise_i;
    int noise_q;
    for (int a = 0; a < 4; a++) begin
      sample_i[a] = 0;
      sample_q[a] = 0;
    end

    // packets on this channel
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
      int     base;
      int     table_index;
      p = channel_list[channel][k];
      sf = packet_sf_code[p] + 5;
      chips = longint'(1) << sf;
      first = 8 * longint'(packet_start[p]) + packet_delay[p];
      if (index < first || index >= first + 8 * chips * (packet_symbols_minus1[p] + 1)) begin
        continue;
      end
      n = (index - first) % (8 * chips);
      chip = n >> 3;
      bin = packet_bin[p];
      th = n * n - (n << (3 + sf)) + 16 * bin * n - ((chip >= chips - bin) ? (n << (4 + sf)) : 0);
      p19 = (th << (12 - sf)) & 64'h7FFFF;
      base = int'((p19 + 256) >>> 9);
      for (int a = 0; a < 4; a++) begin
        if (packet_silent[p][a]) begin
          continue;
        end
        table_index = (base + packet_phase[p][a]) & 1023;
        sample_i[a] += (packet_amp[p] * cos_table[table_index] + 16384) >>> 15;
        sample_q[a] += (packet_amp[p] * sin_table[table_index] + 16384) >>> 15;
      end
    end

    // noise, then saturation
    for (int a = 0; a < 4; a++) begin
      if (noise_bits > 0) begin
        noise_i = noise_value();
        noise_q = noise_value();
        if (noise_channel[channel]) begin
          sample_i[a] += noise_i;
          sample_q[a] += noise_q;
        end
      end
      sample_i[a] = saturate12(sample_i[a]);
      sample_q[a] = saturate12(sample_q[a]);
    end
  endfunction

  // FAST CHUNKS
  // The far_start run feeds channel 0 alone on every cycle, so a chunk passes in 8 cycles and no lane
  // window runs. The stream holds after the first sample of a descriptor's send chunk until that
  // descriptor is taken, and returns to the normal cadence at the first sample of chunk fast_until.
  bit fast_wanted = 1'b0;
  bit fast_on = 1'b0;
  int fast_until = 0;

  function automatic void drive_fast();
    if (next_packet < packet_count && stream_index > 8 * longint'(packet_send[next_packet])) begin
      smp0_valid <= 1'b0;
      smp1_valid <= 1'b0;
      smp2_valid <= 1'b0;
      smp3_valid <= 1'b0;
      return;
    end
    if (stream_index % 8 == 0) begin
      stream_chunk = int'(stream_index / 8);
      if (stream_chunk < MAX_CHUNKS) begin
        chunk_start_cycle[stream_chunk] = core_cycle;
      end
    end
    smp0_valid <= 1'b1;
    smp1_valid <= 1'b1;
    smp2_valid <= 1'b1;
    smp3_valid <= 1'b1;
    smp0_chan <= '0;
    smp1_chan <= '0;
    smp2_chan <= '0;
    smp3_chan <= '0;
    smp0_i <= '0;
    smp0_q <= '0;
    smp1_i <= '0;
    smp1_q <= '0;
    smp2_i <= '0;
    smp2_q <= '0;
    smp3_i <= '0;
    smp3_q <= '0;
    stream_index++;

    // The next call falls on an idle phase, which the cycle then turns into a sample phase.
    if (stream_index == 8 * longint'(fast_until) && next_packet == packet_count) begin
      fast_on = 1'b0;
      cadence_channel = 0;
      cadence_phase = 1'b1;
      set_watchdog(64);
    end
  endfunction

  function automatic void drive_samples();
    int channel;
    if (fast_wanted && !fast_on && stream_on && !cadence_phase && cadence_channel == 0 && stream_index % 8 == 0 &&
        stream_index < 8 * longint'(fast_until)) begin
      fast_on = 1'b1;
    end
    if (fast_on) begin
      drive_fast();
      return;
    end
    if (cadence_phase) begin
      smp0_valid <= 1'b0;
      smp1_valid <= 1'b0;
      smp2_valid <= 1'b0;
      smp3_valid <= 1'b0;
      return;
    end

    channel = cadence_channel;
    if (core_rst_n && restart_pending && channel == 0 && !antenna0_held) begin
      restart_pending = 1'b0;
      stream_on = 1'b1;
      stream_index = 0;
      noise_state = config_seed;
    end
    if (stream_on) begin
      synthesize(channel, stream_index);
      if (channel == 0 && stream_index % 8 == 0) begin
        stream_chunk = int'(stream_index / 8);
        if (stream_chunk < MAX_CHUNKS) begin
          chunk_start_cycle[stream_chunk] = core_cycle;
        end
      end
      if (channel == CHANNELS - 1) begin
        stream_index++;
      end
    end else begin
      for (int a = 0; a < 4; a++) begin
        sample_i[a] = 0;
        sample_q[a] = 0;
      end
    end

    smp0_valid <= !antenna0_held;
    smp1_valid <= 1'b1;
    smp2_valid <= 1'b1;
    smp3_valid <= 1'b1;
    smp0_chan <= 6'(channel);
    smp1_chan <= 6'(channel);
    smp2_chan <= 6'(channel);
    smp3_chan <= 6'(channel);
    smp0_i <= 12'(sample_i[0]);
    smp0_q <= 12'(sample_q[0]);
    smp1_i <= 12'(sample_i[1]);
    smp1_q <= 12'(sample_q[1]);
    smp2_i <= 12'(sample_i[2]);
    smp2_q <= 12'(sample_q[2]);
    smp3_i <= 12'(sample_i[3]);
    smp3_q <= 12'(sample_q[3]);
    cadence_channel = (channel + 1) % CHANNELS;
    if (channel == 37) begin
      channel37_driven++;
    end
  endfunction

  // SESSIONS AND CHUNK NUMBERING

  // A session runs the case from the first channel-0 sample after a core reset.
  int     session = 0;
  longint session_start_cycle = 0;
  bit     core_was_in_reset = 1'b1;
  bit     core_reset_earlier = 1'b1;
  int     last_desc_chunk = 0;
  int     desc_lag = -1;      // cycles from a chunk's first sample to its desc_chunk

  // time base anchor bookkeeping, in chunks of the session
  int     window_start_low = 0;
  int     window_start_high = 1;
  int     anchor_before_low = 0;
  int     anchor_before_high = 0;
  bit     epoch_known = 1'b0;
  int     epoch_low = 0;
  int     epoch_high = 0;
  longint epoch_release_cycle = -1;
  bit     ratio_measured = 1'b0;

  // Nominal-ratio stamps from one anchor. Any CTRL write or time-base reset clears anchor_steady for
  // the rest of the run, since the bench cannot tell which results were converted before the re-anchor.
  bit          anchor_steady = 1'b1;
  bit          offset_known = 1'b0;
  logic [31:0] offset_value;
  int          offset_tag;
  int          results_offset_checked = 0;

  function automatic void start_session();
    session++;
    restart_pending = 1'b1;
    stream_on = 1'b0;
    last_desc_chunk = 0;
    for (int c = 0; c < MAX_CHUNKS; c++) begin
      tbase_noted[c] = 1'b0;
    end
    window_start_low = 0;
    window_start_high = 1;
    anchor_before_low = 0;
    anchor_before_high = 0;
    epoch_known = 1'b0;
    ratio_measured = 1'b0;
    offset_known = 1'b0;
    reset_descriptors();
    reset_results();
  endfunction

  function automatic void note_chunk(int chunk);
    if (chunk >= 0 && chunk < MAX_CHUNKS) begin
      tbase_note[chunk] = tbase_count;
      tbase_noted[chunk] = 1'b1;
    end
  endfunction

  function automatic void track_chunks();
    if (!core_rst_n) begin
      if (core_reset_earlier && desc_chunk != '0) begin
        miss($sformatf("desc_chunk is %0d in core reset", desc_chunk));
      end
      last_desc_chunk = 0;
      return;
    end

    // chunk 0 shows no change of desc_chunk, so its time is noted at the same delay
    if (stream_on && stream_chunk == 0 && core_cycle == chunk_start_cycle[0] + 3) begin
      note_chunk(0);
    end

    if (int'(desc_chunk) != last_desc_chunk) begin
      if (!stream_on || int'(desc_chunk) != stream_chunk) begin
        miss($sformatf("desc_chunk became %0d while the stream is in chunk %0d", desc_chunk, stream_chunk));
      end else if (stream_chunk < MAX_CHUNKS && core_cycle - chunk_start_cycle[stream_chunk] > 16) begin
        miss($sformatf("desc_chunk became %0d %0d cycles after the chunk's first sample", desc_chunk,
                       core_cycle - chunk_start_cycle[stream_chunk]));
      end
      note_chunk(int'(desc_chunk));
      last_desc_chunk = int'(desc_chunk);
      if (stream_chunk > 0 && stream_chunk < MAX_CHUNKS) begin
        desc_lag = int'(core_cycle - chunk_start_cycle[stream_chunk]);
      end
    end else if (stream_on && stream_chunk > 0 && stream_chunk < MAX_CHUNKS &&
                 core_cycle == chunk_start_cycle[stream_chunk] + 17 && last_desc_chunk != stream_chunk) begin
      miss($sformatf("desc_chunk stays %0d after chunk %0d began", last_desc_chunk, stream_chunk));
    end
  endfunction

  // DESCRIPTORS

  int     next_packet = 0;
  int     first_packet = 0;   // first packet of the list that a new session sends
  bit     descriptors_enabled = 1'b1;
  bit     desc_ready_low_wanted = 1'b0;
  bit     first_early = 1'b0;
  bit     tight_opens = 1'b0;
  int     tight_taken = 0;
  bit     edge_opens = 1'b0;
  int     packet_accept_chunk [MAX_PACKETS];
  longint last_accept_cycle = 0;

  // FAR STARTS
  // Descriptors whose start lies FAR_OFFSETS chunks after FAR_CHUNK, all taken in that chunk. The
  // first is a control below 2^15. None may give a result or a link error before its own chunks.
  localparam int          FAR_COUNT = 7;
  localparam int          FAR_CHUNK = 1;
  localparam int          FAR_WATCH_CHUNKS = 45;
  localparam logic [14:0] FAR_TAG = 15'h7F00;
  localparam int          FAR_OFFSETS [FAR_COUNT] = '{30000, 32800, 40000, 65526, 65541, 100000, 300000};

  bit far_on = 1'b0;
  int far_taken = 0;
  int far_take_chunk [FAR_COUNT];

  function automatic bit far_tag(int tag);
    return far_on && tag >= int'(FAR_TAG) && tag < int'(FAR_TAG) + FAR_COUNT;
  endfunction

  function automatic logic [63:0] far_word(int index);
    logic [63:0] word;
    word = '0;
    word[DESC_CHAN_LSB +: 6] = 6'(57 + index);
    word[DESC_START_LSB +: 20] = 20'(FAR_CHUNK + FAR_OFFSETS[index]);
    word[DESC_TAG_LSB +: 15] = FAR_TAG + 15'(index);
    return word;
  endfunction

  function automatic void reset_descriptors();
    next_packet = first_packet;
  endfunction

  function automatic logic [63:0] descriptor_word(int p);
    logic [63:0] word;
    word = '0;
    word[DESC_CHAN_LSB +: 6] = 6'(packet_channel[p]);
    word[DESC_SF_LSB +: 3] = 3'(packet_sf_code[p]);
    word[DESC_START_LSB +: 20] = 20'(packet_start[p]);
    word[DESC_BIN_LSB +: 12] = 12'(packet_bin[p]);
    word[DESC_SYMBOLS_LSB +: 8] = 8'(packet_symbols_minus1[p]);
    word[DESC_TAG_LSB +: 15] = 15'(packet_tag[p]);
    return word;
  endfunction

  // A packet that begins two chunks after its send chunk is presented 4 cycles before the next chunk's
  // first sample, so it is taken in the last cycles that still give that begin chunk (DR-3). In the
  // begin_edge run it is taken in the last cycle in which desc_chunk still shows its send chunk, or one
  // cycle before it, in turn. desc_chunk moves desc_lag cycles after a chunk's first sample is driven.
  function automatic int edge_offset();
    return (tight_taken % 2 == 0) ? 1 : 0;
  endfunction

  function automatic bit held_to_chunk_end(int p);
    int send;
    send = packet_send[p];
    if (!tight_opens || packet_start[p] != send + 2 || !stream_on || send >= MAX_CHUNKS || stream_chunk < send) begin
      return 1'b0;
    end
    if (edge_opens) begin
      return stream_chunk <= send + 1 && (desc_lag < 0 || core_cycle < chunk_start_cycle[send] + 1024 + desc_lag - 2 - edge_offset());
    end
    return stream_chunk == send && core_cycle < chunk_start_cycle[send] + 1020;
  endfunction

  function automatic void note_tight(int p);
    int send;
    int before_last;
    send = packet_send[p];
    before_last = int'(chunk_start_cycle[send] + 1024 + desc_lag - 1 - core_cycle);
    if (!edge_opens) begin
      $display("tag %0d taken %0d cycles before chunk %0d began", packet_tag[p], chunk_start_cycle[send] + 1024 - core_cycle,
               send + 1);
    end else if (int'(desc_chunk) == send && before_last == edge_offset()) begin
      $display("tag %0d taken %0s the last cycle in which desc_chunk shows chunk %0d", packet_tag[p],
               before_last == 0 ? "in" : "one cycle before", send);
    end else begin
      miss($sformatf("tag %0d taken with desc_chunk %0d, %0d cycles before the last cycle of chunk %0d, not %0d", packet_tag[p],
                     desc_chunk, before_last, send, edge_offset()));
    end
    tight_taken++;
  endfunction

  function automatic void drive_descriptors();
    // acceptance
    if (desc_valid && desc_ready) begin
      if (!core_rst_n) begin
        miss("descriptor accepted in core reset");
      end else if (far_tag(int'(desc_data[DESC_TAG_LSB +: 15]))) begin
        far_take_chunk[far_taken] = int'(desc_chunk);
        far_taken++;
      end else if (next_packet < packet_count) begin
        packet_accept_chunk[next_packet] = int'(desc_chunk);
        if (tight_opens && packet_start[next_packet] == packet_send[next_packet] + 2) begin
          note_tight(next_packet);
        end
        if (fast_wanted) begin
          $display("tag %0d taken in chunk %0d, %0d chunks before its start", packet_tag[next_packet], desc_chunk,
                   packet_start[next_packet] - int'(desc_chunk));
        end
        if (int'(desc_chunk) > packet_send[next_packet] + 1) begin
          $display("note: tag %0d accepted in chunk %0d, sent from chunk %0d", packet_tag[next_packet], desc_chunk,
                   packet_send[next_packet]);
        end
        last_accept_cycle = core_cycle;
        next_packet++;
      end
    end

    // no intake before chunk 0 has begun
    if (desc_ready && (!core_rst_n || !stream_on || core_cycle <= chunk_start_cycle[0] + 1)) begin
      if (core_rst_n || core_reset_earlier) begin
        miss("desc_ready is high before the block started");
      end
    end

    if (desc_ready && desc_ready_low_wanted) begin
      miss("desc_ready is high while CTRL.enable is low");
    end

    // presentation, in list order, once desc_chunk has reached the send chunk
    if (far_on && far_taken < FAR_COUNT && int'(desc_chunk) >= FAR_CHUNK) begin
      desc_valid <= 1'b1;
      desc_data <= far_word(far_taken);
    end else if (descriptors_enabled && next_packet < packet_count &&
        (int'(desc_chunk) >= packet_send[next_packet] || (next_packet == 0 && first_early)) && !held_to_chunk_end(next_packet)) begin
      desc_valid <= 1'b1;
      desc_data <= descriptor_word(next_packet);
    end else begin
      desc_valid <= 1'b0;
    end
  endfunction

  // RESULTS

  int          ready_mode = READY_ALWAYS;
  int          ready_left = 0;
  bit          held_valid = 1'b0;
  logic [63:0] held_data = '0;
  longint      last_empty_cycle = 0;
  int          last_empty_chunk = 0;
  int          seen_session [TAGS];
  int          seen_count [TAGS];
  longint      seen_cycle [TAGS];
  int          results_unique = 0;
  int          results_late = 0;
  int          results_flagged = 0;
  int          results_time_checked = 0;
  real         worst_time_error = 0.0;
  bit          manifold_loaded = 1'b0;

  // manifold rewrite during searches: the first MAN_HI write and the completion of the last one
  longint      rewrite_start_cycle = -1;
  longint      rewrite_done_cycle = -1;
  int          angles_old = 0;
  int          angles_new = 0;

  function automatic void reset_results();
    results_unique = 0;
    results_late = 0;
    held_valid = 1'b0;
    manifold_loaded = 1'b0;
  endfunction

  // Anchor at conversion: the latest window boundary, or the anchor held before the window restarted.
  function automatic int anchor_at(int window_start, int chunk, int anchor_before);
    int window;
    window = 1 << window_log2;
    if (chunk < window_start + window) begin
      return anchor_before;
    end
    return window_start + window * ((chunk - window_start) / window);
  endfunction

  function automatic real farthest(real position, int anchor, real so_far);
    real distance;
    distance = position - anchor;
    if (distance < 0.0) begin
      distance = -distance;
    end
    return (distance > so_far) ? distance : so_far;
  endfunction

  // Time tolerance in ticks. The block's anchor count and the bench's note of the same chunk are each
  // taken within one tick of the chunk's first sample, and the conversion rounds to half a tick: 3 ticks.
  // The ratio error grows with the distance d (chunks) from the anchor. Before the first window ends the
  // block converts with 256 ticks a chunk, so the error is d * |256 - r|, with r the true rate. After it,
  // both end counts of the window are latched at the same delay after their chunk ticks, so their
  // difference is within one tick of the true one and the error stays below d / W.
  function automatic real time_tolerance(real position, int first_chunk, int last_chunk);
    real distance;
    real rate;
    real off_nominal;
    real window_error;
    real ratio_error;
    int  window;
    window = 1 << window_log2;
    rate = 1024.0 * core_period / tbase_period;
    off_nominal = (rate > 256.0) ? rate - 256.0 : 256.0 - rate;
    window_error = 1.0 / window;
    distance = 0.0;
    for (int start = window_start_low; start <= window_start_high; start++) begin
      for (int held = anchor_before_low; held <= anchor_before_high; held++) begin
        distance = farthest(position, anchor_at(start, first_chunk, held), distance);
        distance = farthest(position, anchor_at(start, last_chunk, held), distance);
      end
    end
    if (first_chunk >= window_start_high + window || ratio_measured) begin
      ratio_error = window_error;
    end else if (last_chunk >= window_start_low + window) begin
      ratio_error = (off_nominal > window_error) ? off_nominal : window_error;
    end else begin
      ratio_error = off_nominal;
    end
    return 3.0 + distance * ratio_error;
  endfunction

  // ANCHOR SESSION
  // CTRL is written every ANCHOR_WRITE_CHUNKS chunks from chunk 2 of the session on, with w = 4 until
  // the first packet is reported and then alternating w = 5 and w = 4. A stamp must be the conversion
  // from an anchor at most W chunks old, with W the largest window written, and with either the
  // nominal ratio or one measured at the session's time base.
  localparam int ANCHOR_WRITE_CHUNKS = 8;
  localparam int ANCHOR_FIRST_WRITE = 2;

  bit anchor_on = 1'b0;
  bit anchor_alternate = 1'b0;
  int anchor_log2_high = 4;

  function automatic void check_anchor_time(int tag, logic [31:0] time_seen, bit flag_seen);
    int  p;
    int  window;
    int  oldest;
    real position;
    real rate;
    real error;
    real tolerance;
    real nearest;
    int  nearest_anchor;
    real first_error;
    bit  fits;
    p = expected_packet[tag];
    window = 1 << anchor_log2_high;
    oldest = packet_end[p] - 1 - window;
    position = expected_a128[tag] / 128.0;
    rate = 1024.0 * core_period / tbase_period;
    if (tag == packet_tag[first_packet]) begin
      anchor_alternate = 1'b1;
    end
    if (flag_seen) begin
      miss($sformatf("tag %0d: time flag 1 with a valid anchor", tag));
      return;
    end
    fits = 1'b0;
    nearest = 1.0e9;
    nearest_anchor = -1;
    for (int anchor = (oldest < 0) ? 0 : oldest; anchor <= stream_chunk && anchor < MAX_CHUNKS; anchor++) begin
      if (!tbase_noted[anchor]) begin
        continue;
      end
      for (int measured = 0; measured < 2; measured++) begin
        error = real'(signed'(time_seen - tbase_note[anchor])) - (position - anchor) * (measured ? rate : 256.0);
        tolerance = 3.0;
        if (measured) begin
          tolerance += ((position > anchor) ? position - anchor : anchor - position) * 1.25 / 16.0;
        end
        if (error < 0.0) begin
          error = -error;
        end
        if (error <= tolerance) begin
          fits = 1'b1;
        end
        if (error - tolerance < nearest) begin
          nearest = error - tolerance;
          nearest_anchor = anchor;
        end
      end
    end
    results_time_checked++;
    first_error = real'(signed'(time_seen - tbase_note[0])) - position * 256.0;
    if (!fits) begin
      miss($sformatf("tag %0d: time %0d fits no anchor from chunk %0d on (W = %0d); nearest chunk %0d, %0.1f ticks outside, while chunk 0 with the nominal ratio is %0.1f ticks off",
                     tag, time_seen, oldest, window, nearest_anchor, nearest, first_error));
    end else begin
      $display("tag %0d: time %0d fits an anchor at most %0d chunks old (chunk 0 with the nominal ratio would be %0.1f ticks off)",
               tag, time_seen, window, first_error);
    end
  endfunction

  function automatic void check_time(int tag, logic [31:0] time_seen, bit flag_seen);
    int     p;
    int     start;
    real    position;
    int     base;
    real    rate;
    real    truth;
    real    error;
    real    tolerance;
    bit     flag_free;
    bit     flag_expected;
    longint truth_ticks;
    logic [31:0] offset;
    p = expected_packet[tag];
    start = packet_start[p];
    position = expected_a128[tag] / 128.0;
    rate = 1024.0 * core_period / tbase_period;

    // time flag: a conversion near a time-base reset may go either way
    flag_free = 1'b0;
    flag_expected = 1'b0;
    if (tbase_reset_assert_cycle >= 0 && (!tbase_rst_n || last_empty_cycle - 16 <= epoch_release_cycle)) begin
      flag_free = 1'b1;
    end else if (epoch_known) begin
      if (start < epoch_low) begin
        flag_expected = 1'b1;
      end else if (start <= epoch_high) begin
        flag_free = 1'b1;
      end
    end
    if (!flag_free && flag_seen != flag_expected) begin
      miss($sformatf("tag %0d: time flag %0d, expected %0d (start %0d, epoch %0d to %0d)", tag, flag_seen, flag_expected,
                     start, epoch_low, epoch_high));
      return;
    end
    if (flag_seen) begin
      results_flagged++;
      return;
    end
    if (flag_free || (epoch_known && start <= epoch_high + 1)) begin
      return;
    end

    // the bench's own conversion of a128
    base = int'($floor(position));
    if (base < 0) begin
      if (!tbase_noted[0]) begin
        miss($sformatf("tag %0d: no time noted for chunk 0", tag));
        return;
      end
      truth = real'(tbase_note[0]) + position * rate;
    end else if (base >= MAX_CHUNKS || !tbase_noted[base]) begin
      miss($sformatf("tag %0d: arrival chunk %0d was never seen", tag, base));
      return;
    end else begin
      truth = real'(tbase_note[base]) + (position - base) * rate;
    end
    truth_ticks = longint'($floor(truth + 0.5));
    error = real'(signed'(time_seen - 32'(truth_ticks))) + (real'(truth_ticks) - truth);
    tolerance = time_tolerance(position, last_empty_chunk - 1, stream_chunk);
    if (error < 0.0) begin
      error = -error;
    end
    if (error > worst_time_error) begin
      worst_time_error = error;
    end
    results_time_checked++;
    if (error > tolerance) begin
      miss($sformatf("tag %0d: time %0d, expected %0.1f within %0.1f ticks (a128 %0d)", tag, time_seen, truth, tolerance,
                     expected_a128[tag]));
      return;
    end

    // exact offset at the nominal ratio
    // Until the first window ends the conversion is T_anchor + 2 A with no rounding, so every
    // stamp from one anchor lies exactly 2 a128 ticks from that anchor's own offset.
    if (anchor_steady && !ratio_measured && stream_chunk < window_start_low + (1 << window_log2)) begin
      offset = time_seen - 32'(2 * expected_a128[tag]);
      results_offset_checked++;
      if (!offset_known) begin
        offset_known = 1'b1;
        offset_value = offset;
        offset_tag = tag;
      end else if (offset != offset_value) begin
        miss($sformatf("tag %0d: time %0d is %0d ticks off the nominal-ratio line of tag %0d (a128 %0d)", tag, time_seen,
                       signed'(offset - offset_value), offset_tag, expected_a128[tag]));
      end
    end
  endfunction

  // A result that leaves before the rewrite starts has the old angle. A packet whose last chunk begins
  // after the rewrite is done has the new one. Any other may have either.
  function automatic void check_angle(int tag, int angle);
    int     last_chunk;
    bit     old_allowed;
    bit     new_allowed;
    last_chunk = packet_end[expected_packet[tag]] - 1;
    old_allowed = rewrite_start_cycle < 0 || core_cycle < rewrite_start_cycle;
    new_allowed = !old_allowed;
    if (new_allowed && rewrite_done_cycle >= 0 && last_chunk >= 0 && last_chunk < MAX_CHUNKS && last_chunk <= stream_chunk &&
        chunk_start_cycle[last_chunk] > rewrite_done_cycle) begin
      old_allowed = 1'b0;
    end else if (new_allowed) begin
      old_allowed = 1'b1;
    end
    if (new_allowed && angle == expected_angle_new[tag]) begin
      angles_new++;
    end else if (old_allowed && angle == expected_angle[tag]) begin
      angles_old++;
    end else begin
      miss($sformatf("tag %0d: angle %0d, expected %0s", tag, angle,
                     !new_allowed ? $sformatf("%0d", expected_angle[tag]) :
                     !old_allowed ? $sformatf("%0d", expected_angle_new[tag]) :
                     $sformatf("%0d or %0d", expected_angle[tag], expected_angle_new[tag])));
    end
  endfunction

  // A packet with one antenna silent still has a principal eigenvector, the steering vector on the
  // other three, so it must come back with its own row and without the weak flag.
  function automatic void check_bearing(int tag, logic [63:0] data);
    int p;
    p = expected_packet[tag];
    if (data[RES_WEAK_BIT] || int'(data[RES_ANGLE_LSB +: 8]) != bearing_row[tag]) begin
      miss($sformatf("tag %0d (antenna mask %0d silent): weak %0d and angle %0d, expected weak 0 and row %0d", tag,
                     packet_silent[p], data[RES_WEAK_BIT], data[RES_ANGLE_LSB +: 8], bearing_row[tag]));
    end
  endfunction

  // The fast chunks measure a ratio of about 2 ticks a chunk, so the time is not checked.
  function automatic void check_fast_result(int tag, logic [63:0] data);
    int p;
    p = expected_packet[tag];
    if (stream_chunk < packet_end[p]) begin
      miss($sformatf("tag %0d reported in chunk %0d, before its last chunk %0d had passed", tag, stream_chunk,
                     packet_end[p] - 1));
    end
    if (data[RES_TIME_FLAG_BIT]) begin
      miss($sformatf("tag %0d: time flag 1 with a valid anchor", tag));
    end
    $display("tag %0d, sent %0d chunks ahead of its start, reported in chunk %0d", tag,
             packet_start[p] - packet_accept_chunk[p], stream_chunk);
  endfunction

  function automatic void check_result(logic [63:0] data);
    int tag;
    tag = int'(data[RES_TAG_LSB +: 15]);
    if (far_tag(tag)) begin
      miss($sformatf("tag %0d, taken in chunk %0d to start %0d chunks after chunk %0d, reported in chunk %0d: %016h", tag,
                     far_take_chunk[tag - int'(FAR_TAG)], FAR_OFFSETS[tag - int'(FAR_TAG)], FAR_CHUNK, stream_chunk, data));
      return;
    end
    if (!expected_known[tag] || expected_packet[tag] < 0) begin
      miss($sformatf("result with unknown tag %0d: %016h", tag, data));
      return;
    end
    if (seen_session[tag] != session) begin
      seen_session[tag] = session;
      seen_count[tag] = 0;
    end
    seen_count[tag]++;
    seen_cycle[tag] = core_cycle;
    if (seen_count[tag] > 1) begin
      miss($sformatf("tag %0d reported %0d times", tag, seen_count[tag]));
      return;
    end
    results_unique++;

    if (int'(data[RES_LATE_BIT]) != expected_late[tag]) begin
      miss($sformatf("tag %0d: late %0d, expected %0d", tag, data[RES_LATE_BIT], expected_late[tag]));
      return;
    end
    if (data[RES_LATE_BIT]) begin
      results_late++;
      if (data[63:16] != '0) begin
        miss($sformatf("tag %0d: late result carries other fields: %016h", tag, data));
      end
      return;
    end
    if (!manifold_loaded) begin
      miss($sformatf("tag %0d reported before the bench finished loading the manifold", tag));
    end
    if (data[63:59] != '0) begin
      miss($sformatf("tag %0d: reserved bits set: %016h", tag, data));
    end
    if (int'(data[RES_LINK_FLAG_BIT]) != expected_link[tag]) begin
      miss($sformatf("tag %0d: link flag %0d, expected %0d", tag, data[RES_LINK_FLAG_BIT], expected_link[tag]));
    end
    if (bearing_known[tag]) begin
      check_bearing(tag, data);
    end else begin
      if (int'(data[RES_WEAK_BIT]) != expected_weak[tag]) begin
        miss($sformatf("tag %0d: weak %0d, expected %0d", tag, data[RES_WEAK_BIT], expected_weak[tag]));
      end
      check_angle(tag, int'(data[RES_ANGLE_LSB +: 8]));
    end
    if (fast_wanted) begin
      check_fast_result(tag, data);
    end else if (anchor_on) begin
      check_anchor_time(tag, data[RES_TIME_LSB +: 32], data[RES_TIME_FLAG_BIT]);
    end else begin
      check_time(tag, data[RES_TIME_LSB +: 32], data[RES_TIME_FLAG_BIT]);
    end
  endfunction

  function automatic void collect_results();
    if (!core_rst_n) begin
      if (core_reset_earlier && res_valid) begin
        miss("res_valid is high in core reset");
      end
      held_valid = 1'b0;
      last_empty_cycle = core_cycle;
      last_empty_chunk = 0;
      return;
    end

    // valid/ready rules
    if (held_valid && !res_valid) begin
      miss("res_valid fell before res_ready took the result");
    end else if (held_valid && res_data != held_data) begin
      miss($sformatf("res_data changed from %016h to %016h while waiting", held_data, res_data));
    end

    if (res_valid && res_ready && errors_run) begin
      check_errors_result(res_data);
    end else if (res_valid && res_ready) begin
      check_result(res_data);
    end
    held_valid = res_valid && !res_ready;
    held_data = res_data;
    if (!res_valid) begin
      last_empty_cycle = core_cycle;
      last_empty_chunk = stream_chunk;
    end
  endfunction

  function automatic void drive_ready();
    case (ready_mode)
      READY_HELD: res_ready <= 1'b0;
      READY_BURSTS: begin
        if (ready_left == 0) begin
          ready_left = bench_range(1, 400);
          res_ready <= bench_random() % 3 == 0;
        end else begin
          ready_left--;
        end
      end
      default: res_ready <= 1'b1;
    endcase
  endfunction

  // CORE CYCLE

  always @(posedge core_clk) begin
    if (!core_rst_n && !core_was_in_reset) begin
      start_session();
    end
    track_chunks();
    drive_samples();
    if (errors_run) begin
      drive_errors_descriptors();
    end else begin
      drive_descriptors();
    end
    collect_results();
    drive_ready();
    cadence_phase = !cadence_phase;
    core_reset_earlier = !core_rst_n;
    core_was_in_reset = !core_rst_n;
    core_cycle <= core_cycle + 1;
  end

  // APB MASTER

  localparam int APB_IDLE = 0;
  localparam int APB_SETUP = 1;
  localparam int APB_ACCESS = 2;

  int          apb_state = APB_IDLE;
  bit          apb_request = 1'b0;
  bit          apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  bit          apb_request_at_release = 1'b0;
  bit          apb_holding = 1'b0;
  int          apb_waited = 0;
  int          apb_done = 0;
  logic [31:0] apb_done_data = '0;
  bit          apb_done_error = 1'b0;
  bit          apb_done_aborted = 1'b0;
  int          apb_accesses = 0;
  int          apb_longest = 0;
  realtime     apb_setup_time = 0.0;   // when PSEL last rose

  // Every response is checked against "Register map" of the interface: an access that ends with
  // PSLVERR, and every write, return PRDATA = 0.
  function automatic void apb_end(bit aborted);
    if (!aborted && apb_pslverr && apb_prdata !== '0) begin
      miss($sformatf("%s of %03h ended with PSLVERR and PRDATA %08h, expected 0",
                     apb_pwrite ? "APB write" : "APB read", apb_paddr, apb_prdata));
    end else if (!aborted && apb_pwrite && apb_prdata !== '0) begin
      miss($sformatf("APB write of %03h returned PRDATA %08h, expected 0", apb_paddr, apb_prdata));
    end
    apb_done_aborted = aborted;
    apb_done_error = !aborted && apb_pslverr;
    apb_done_data = aborted ? '0 : apb_prdata;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_state = APB_IDLE;
    apb_accesses++;
    apb_done++;
  endfunction

  // A request taken in APB reset with at_release holds its setup phase, so the access starts in the
  // first cycle after the reset ends. Any other access is dropped when the APB reset comes.
  always @(posedge apb_pclk) begin
    case (apb_state)
      APB_SETUP: begin
        if (apb_presetn) begin
          apb_penable <= 1'b1;
          apb_state = APB_ACCESS;
          apb_waited = 0;
        end else if (!apb_holding) begin
          apb_end(1'b1);
        end
      end
      APB_ACCESS: begin
        if (!apb_presetn) begin
          apb_end(1'b1);
        end else if (apb_pready) begin
          if (apb_waited > apb_longest) begin
            apb_longest = apb_waited;
          end
          apb_end(1'b0);
        end else begin
          apb_waited++;
          if (apb_waited > APB_WAIT_LIMIT) begin
            miss($sformatf("PREADY stayed low for %0d cycles at address %03h", apb_waited, apb_paddr));
            apb_end(1'b1);
          end
        end
      end
      default: begin
        if (apb_request && (apb_presetn || apb_request_at_release)) begin
          apb_request = 1'b0;
          apb_holding = !apb_presetn;
          apb_setup_time = $realtime;
          apb_psel <= 1'b1;
          apb_penable <= 1'b0;
          apb_pwrite <= apb_request_write;
          apb_paddr <= apb_request_address;
          apb_pwdata <= apb_request_data;
          apb_state = APB_SETUP;
        end
      end
    endcase
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data,
                            output bit error, output bit aborted, input bit at_release = 1'b0);
    int done_before;
    done_before = apb_done;
    if (write && address == REG_CTRL) begin
      anchor_steady = 1'b0;
    end
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_at_release = at_release;
    apb_request = 1'b1;
    wait (apb_done != done_before);
    read_data = apb_done_data;
    error = apb_done_error;
    aborted = apb_done_aborted;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_access(1'b0, address, '0, data, error, aborted);
    if (error || aborted) begin
      miss($sformatf("APB read of %03h ended with %s", address, aborted ? "no PREADY" : "PSLVERR"));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    bit          aborted;
    apb_access(1'b1, address, data, unused, error, aborted);
    if (error || aborted) begin
      miss($sformatf("APB write of %03h ended with %s", address, aborted ? "no PREADY" : "PSLVERR"));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (value & mask)) begin
      miss($sformatf("%s reads %08h, expected %08h under mask %08h", name, data, value, mask));
    end
  endtask

  // After a core reset the APB side sees the core in reset for a few cycles more.
  task automatic apb_wait_core();
    logic [31:0] data;
    bit          error;
    bit          aborted;
    for (int tries = 0; tries < 40; tries++) begin
      apb_access(1'b0, REG_ID, '0, data, error, aborted);
      if (!error && !aborted) begin
        if (data != ID_VALUE) begin
          miss($sformatf("ID reads %08h, expected %08h", data, ID_VALUE));
        end
        return;
      end
    end
    miss("the core never answered over APB after reset");
  endtask

  // Words from first_word to the end of the manifold. The manifold counts as loaded once its last
  // word is written.
  task automatic load_manifold(input bit new_one, input int first_word = 0);
    int loaded_session;
    loaded_session = session;
    apb_write(REG_MAN_ADDR, 32'(first_word));
    for (int w = first_word; w < MANIFOLD_WORDS && session == loaded_session; w++) begin
      apb_write(REG_MAN_LO, new_one ? manifold_new[w][31:0] : manifold[w][31:0]);
      if (new_one && w == 0) begin
        rewrite_start_cycle = core_cycle;
      end
      apb_write(REG_MAN_HI, new_one ? manifold_new[w][63:32] : manifold[w][63:32]);
    end
    if (session == loaded_session) begin
      apb_expect(REG_MAN_ADDR, 32'h1FF, 32'd0, "MAN_ADDR after the last word");
      manifold_loaded = 1'b1;
    end
  endtask

  // DROPPED MANIFOLD WRITE
  // The word is written again with its own data until a sweep holds that write, then once more with
  // every bit of antenna 1 inverted, and the APB reset comes DROP_RESET_CYCLE cycles into that access.
  // A write that waits longer than DROP_SWEEP_WAIT cycles is held by a sweep, and the next sweep starts
  // as soon as it is done, so the second write waits for that one. Should the second write complete
  // before the reset all the same, the word is restored and the trial repeated.
  localparam int DROP_RESET_CYCLE = 42;
  localparam int DROP_SWEEP_WAIT = 20;
  localparam int DROP_TRIES = 4;
  localparam int DROP_HOLD_TRIES = 64;

  task automatic drop_during_sweep(input int word);
    logic [31:0] kept;
    logic [31:0] dropped;
    logic [31:0] unused;
    logic [31:0] address;
    bit          error;
    bit          aborted;
    bit          held;
    wait_chunk(drop_chunk);
    kept = manifold[word][63:32];
    dropped = ~kept;
    held = 1'b0;
    for (int attempt = 0; attempt < DROP_TRIES && !held; attempt++) begin
      for (int hold = 0; hold < DROP_HOLD_TRIES; hold++) begin
        apb_write(REG_MAN_ADDR, 32'(word));
        apb_write(REG_MAN_LO, manifold[word][31:0]);
        apb_write(REG_MAN_HI, kept);
        if (apb_waited > DROP_SWEEP_WAIT) begin
          break;
        end
      end
      apb_expect(REG_MAN_HI, 32'hFFFF_FFFF, kept, "MAN_HI after its write");
      apb_write(REG_MAN_ADDR, 32'(word));
      apb_write(REG_MAN_LO, manifold[word][31:0]);
      fork
        apb_access(1'b1, REG_MAN_HI, dropped, unused, error, aborted);
        begin
          wait (apb_psel);
          repeat (DROP_RESET_CYCLE) @(posedge apb_pclk);
          #(apb_period / 4.0);
          if (apb_state == APB_ACCESS && apb_waited > DROP_SWEEP_WAIT) begin
            held = 1'b1;
            apb_reset_pulse(4 * apb_period);
          end
        end
      join
      if (!held) begin
        $display("MAN_HI write of word %0d completed after %0d cycles, before the reset; the word is restored", word,
                 apb_waited);
      end
    end
    if (!held) begin
      miss($sformatf("no MAN_HI write of word %0d met a sweep in %0d tries", word, DROP_TRIES));
      apb_write(REG_MAN_ADDR, 32'(word));
      apb_write(REG_MAN_LO, manifold[word][31:0]);
      apb_write(REG_MAN_HI, kept);
      return;
    end
    $display("MAN_HI write of %08h to word %0d dropped by an APB reset %0d cycles into the access, in chunk %0d", dropped,
             word, DROP_RESET_CYCLE, stream_chunk);

    // the word and both registers keep the first write
    apb_read(REG_MAN_ADDR, address);
    if (address[8:0] != 9'(word)) begin
      miss($sformatf("MAN_ADDR reads %0d after the dropped write to word %0d", address[8:0], word));
    end
    apb_expect(REG_MAN_LO, 32'hFFFF_FFFF, manifold[word][31:0], "MAN_LO after the dropped write");
    apb_expect(REG_MAN_HI, 32'hFFFF_FFFF, kept, "MAN_HI after the dropped write");
  endtask

  // The first words only, for a session that a core reset will end. The next session writes the
  // rest, so its results also show that the RAM kept these words through the reset.
  task automatic load_manifold_head(input int words);
    apb_write(REG_MAN_ADDR, 32'd0);
    for (int w = 0; w < words; w++) begin
      apb_write(REG_MAN_LO, manifold[w][31:0]);
      apb_write(REG_MAN_HI, manifold[w][63:32]);
    end
    apb_expect(REG_MAN_ADDR, 32'h1FF, 32'(words), "MAN_ADDR after the first words");
  endtask

  // Window restarts at the next chunk tick after the write.
  task automatic write_window(input int log2);
    int chunk_before;
    chunk_before = stream_on ? stream_chunk : 0;
    apb_write(REG_CTRL, {19'd0, 5'(log2), 7'd0, 1'b1});
    window_start_low = chunk_before;
    window_start_high = (stream_on ? stream_chunk : 0) + 2;
    anchor_before_low = 0;
    anchor_before_high = window_start_high;
  endtask

  task automatic configure_session(input bit load = 1'b1);
    apb_wait_core();
    if (window_log2 != 16) begin
      write_window(window_log2);
    end
    if (load) begin
      load_manifold(1'b0);
    end
  endtask

  // RESETS

  // Each reset falls from high, so that asynchronous resets see an edge from any start state, as a
  // level-sensitive reset in silicon would hold them.
  task automatic power_up();
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    tbase_rst_n = 1'b1;
    #0.1;
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    tbase_rst_n = 1'b0;
    #200;
    tbase_rst_n = 1'b1;
    apb_presetn = 1'b1;

    // A time base that runs ahead of the core reaches its high count bits within the run. The core
    // and APB clocks stop meanwhile, since both sides are idle and simulating them only costs time.
    // Most of the lead is a plain delay, which wakes no process on every tick. The last ticks are
    // counted, so that the core clock starts on the tick that completes the lead.
    if (tbase_lead > 0) begin
      clocks_held = 1'b1;
      #((tbase_lead - 16) * tbase_period);
      wait (tbase_count >= 32'(tbase_lead));
      clocks_held = 1'b0;
      $display("time base at %0d ticks when the core clock starts", tbase_count);
    end
    release_core_at_channel(37);
  endtask

  // Release between two core edges while the given channel is on the sample ports.
  task automatic release_core_at_channel(input int channel);
    int target;
    target = channel37_driven;
    if (channel == 37) begin
      wait (channel37_driven != target);
    end else begin
      do begin
        @(posedge core_clk);
      end while (cadence_channel != ((channel + 1) % CHANNELS) || cadence_phase != 1'b1);
    end
    #(core_period / 3.0);
    core_rst_n = 1'b1;
  endtask

  // Release between two core edges at least 16 cycles ahead of a channel-0 sample.
  task automatic release_core_clear_of_channel0();
    while (cadence_channel == 0 || cadence_channel > 48) begin
      @(posedge core_clk);
    end
    #(core_period / 3.0);
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input real length, input int release_channel);
    @(posedge core_clk);
    #(core_period / 3.0);
    core_rst_n = 1'b0;
    #(length);
    if (release_channel >= 0) begin
      release_core_at_channel(release_channel);
    end else begin
      core_rst_n = 1'b1;
    end
  endtask

  task automatic apb_reset_pulse(input real length);
    apb_presetn = 1'b0;
    #(length);
    apb_presetn = 1'b1;
  endtask

  function automatic void tbase_reset_begins();
    tbase_reset_assert_cycle = core_cycle;
    anchor_steady = 1'b0;
  endfunction

  // The core re-anchors at the first chunk tick after the release has crossed over.
  function automatic void tbase_reset_ends();
    anchor_steady = 1'b0;
    if (stream_on && stream_chunk >= window_start_high + (1 << window_log2)) begin
      ratio_measured = 1'b1;
    end
    tbase_resets++;
    epoch_release_cycle = core_cycle;
    epoch_known = 1'b1;
    epoch_low = stream_chunk + 1;
    epoch_high = stream_chunk + 2;
    window_start_low = epoch_low;
    window_start_high = epoch_high;
    anchor_before_low = epoch_low;
    anchor_before_high = epoch_high;
  endfunction

  task automatic tbase_reset_pulse(input real length);
    tbase_reset_begins();
    tbase_rst_n = 1'b0;
    #(length);
    tbase_rst_n = 1'b1;
    tbase_reset_ends();
  endtask

  // TIME BASE SYNC

  int          sync_pulses = 0;
  logic [31:0] sync_truth = '0;
  bit          sync_before = 1'b0;

  always @(posedge tbase_clk) begin
    if (tbase_sync && !sync_before) begin
      sync_truth = tbase_count;
      sync_pulses++;
    end
    sync_before = tbase_sync;
  end

  // The pulse rises between two edges, or at once where the caller has placed it.
  task automatic sync_pulse(input int high_cycles, input bit now);
    if (!now) begin
      @(posedge tbase_clk);
      #(tbase_period / 4.0);
    end
    tbase_sync = 1'b1;
    repeat (high_cycles) @(posedge tbase_clk);
    #(tbase_period / 4.0);
    tbase_sync = 1'b0;
  endtask

  // Right after a time-base reset a pulse gives at most one capture; any other pulse gives exactly one.
  task automatic check_capture(input logic [31:0] captures_before, input bit at_most_one);
    logic [31:0] value;
    logic [31:0] count;
    int          error;
    apb_read(REG_TBASE_CAPTURES, count);
    if (at_most_one && count[7:0] == captures_before[7:0]) begin
      return;
    end
    if (count[7:0] != 8'(captures_before + 1)) begin
      miss($sformatf("TBASE_CAPTURES reads %0d after one pulse, before %0d", count[7:0], captures_before[7:0]));
    end
    apb_read(REG_TBASE_CAPTURE, value);
    error = int'(signed'(value - sync_truth));
    if (error < -3 || error > 3) begin
      miss($sformatf("TBASE_CAPTURE reads %0d, the count at the sync edge was %0d", value, sync_truth));
    end
  endtask

  // RUN CONTROL

  longint watchdog_cycle = 0;

  function automatic void set_watchdog(longint extra_chunks);
    watchdog_cycle = core_cycle + extra_chunks * 1024;
  endfunction

  initial begin
    wait (settings_done);
    forever begin
      repeat (256) @(posedge core_clk);
      if (watchdog_cycle > 0 && core_cycle > watchdog_cycle) begin
        miss($sformatf("watchdog: %0d of %0d results, %0d of %0d descriptors after %0d cycles", results_unique,
                       packet_count, next_packet, packet_count, core_cycle));
        report_missing();
        finish_run();
      end
      if (miss_count > 4 * REPORTED_MISSES) begin
        finish_run();
      end
    end
  end

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_chunk(input int chunk);
    wait (stream_on && stream_chunk >= chunk);
  endtask

  task automatic wait_case_done();
    wait (next_packet == packet_count && results_unique == packet_count - first_packet);
  endtask

  function automatic void report_missing();
    int shown;
    shown = 0;
    for (int p = first_packet; p < packet_count; p++) begin
      if (seen_session[packet_tag[p]] != session || seen_count[packet_tag[p]] == 0) begin
        if (shown < 10) begin
          miss($sformatf("tag %0d was never reported", packet_tag[p]));
        end
        shown++;
      end
    end
  endfunction

  task automatic finish_run();
    $display("summary: %0d results, %0d late, %0d flagged, %0d times checked (%0d on the nominal-ratio line), worst time error %0.2f ticks, %0d APB accesses, longest wait %0d",
             results_unique, results_late, results_flagged, results_time_checked, results_offset_checked, worst_time_error,
             apb_accesses, apb_longest);
    if (miss_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", miss_count);
    end
    $finish;
  endtask

  // TESTS

  task automatic run_case_plain();
    configure_session();
    wait_case_done();
    wait_cycles(DRAIN_CYCLES);
    report_missing();
  endtask

  // FIGURE lines for the sustained workload: the burst is the largest group of packets ending in one chunk.
  task automatic run_workload();
    int          ends [int];
    int          burst_end;
    int          burst_size;
    int          reported;
    longint      last_cycle;
    foreach (packet_end[p]) begin
      if (p < packet_count) begin
        ends[packet_end[p]] = ends.exists(packet_end[p]) ? ends[packet_end[p]] + 1 : 1;
      end
    end
    burst_end = 0;
    burst_size = 0;
    foreach (ends[chunk]) begin
      if (ends[chunk] > burst_size) begin
        burst_size = ends[chunk];
        burst_end = chunk;
      end
    end
    if (burst_last_chunk >= 0 && burst_last_chunk + 1 != burst_end) begin
      miss($sformatf("the case's burst ends in chunk %0d, its packets in chunk %0d", burst_last_chunk, burst_end - 1));
    end
    if (burst_packets > 0 && burst_packets != burst_size) begin
      miss($sformatf("the case's burst has %0d packets, its end chunk %0d", burst_packets, burst_size));
    end

    run_case_plain();

    reported = 0;
    last_cycle = 0;
    for (int p = 0; p < packet_count; p++) begin
      if (packet_end[p] == burst_end && seen_session[packet_tag[p]] == session && seen_count[packet_tag[p]] > 0) begin
        reported++;
        if (seen_cycle[packet_tag[p]] > last_cycle) begin
          last_cycle = seen_cycle[packet_tag[p]];
        end
      end
    end
    $display("burst: %0d packets end before chunk %0d, %0d reported", burst_size, burst_end, reported);
    if (burst_end < MAX_CHUNKS && reported == burst_size) begin
      $display("FIGURE report_cycles %0d", last_cycle - chunk_start_cycle[burst_end]);
    end
    $display("FIGURE reported_packets %0d", reported);
  endtask

  task automatic run_backpressure();
    ready_mode = (res_stall != 0) ? READY_BURSTS : READY_ALWAYS;
    run_case_plain();
  endtask

  // Full result queue (C1): once every descriptor is in, res_ready stays low until the queue is full and
  // for 16 chunks more. Packets keep ending meanwhile, and every result must still arrive exactly once.
  task automatic hold_results_until_full();
    logic [31:0] status;
    int          queued;
    int          chunk_full;
    wait (next_packet == packet_count);
    ready_mode = READY_HELD;
    queued = 0;
    while (queued < RESULT_DEPTH && results_unique + queued < packet_count) begin
      wait_cycles(512);
      apb_read(REG_STATUS, status);
      queued = int'(status[15:8]);
      if (queued > RESULT_DEPTH) begin
        miss($sformatf("STATUS shows %0d results queued, more than %0d", queued, RESULT_DEPTH));
      end
    end
    $display("result queue holds %0d results in chunk %0d", queued, stream_chunk);
    chunk_full = stream_chunk;
    wait_chunk(chunk_full + 16);
    apb_expect(REG_STATUS, 32'h0000_FF00, 32'(queued) << 8, "STATUS results queued while held");
    ready_mode = READY_ALWAYS;
  endtask

  task automatic check_error_counts();
    logic [31:0] errors;
    apb_read(REG_ERRORS, errors);
    if (int'(errors[15:0]) != results_late) begin
      miss($sformatf("ERRORS counts %0d late descriptors, %0d late results arrived", errors[15:0], results_late));
    end
    apb_write(REG_ERRORS, 32'hFFFF_FFFF);
    apb_expect(REG_ERRORS, 32'h0000_FFFF, 32'd0, "ERRORS after the clearing write");
  endtask

  task automatic run_exhaust();
    tight_opens = 1'b1;
    configure_session();
    hold_results_until_full();
    wait_case_done();
    wait_cycles(DRAIN_CYCLES);
    report_missing();
    check_error_counts();
    apb_expect(REG_STATUS, 32'h0000_FF01, 32'h0000_0001, "STATUS at the end");
    if (tight_taken == 0) begin
      miss("the case has no packet that begins two chunks after its send chunk");
    end
  endtask

  // Descriptors at the begin rule's edge (DR-3), each alone in its send chunk, and descriptors that
  // start far ahead of their intake, taken in chunk 1 before the others.
  task automatic run_begin_edge();
    int edge_packets;
    edge_packets = 0;
    for (int p = 0; p < packet_count; p++) begin
      if (packet_start[p] == packet_send[p] + 2) begin
        edge_packets++;
      end
    end
    tight_opens = 1'b1;
    edge_opens = 1'b1;
    far_on = 1'b1;
    run_case_plain();
    if (tight_taken != edge_packets) begin
      miss($sformatf("%0d of %0d descriptors were taken at the begin rule's edge", tight_taken, edge_packets));
    end

    // far starts: nothing yet, and no link error
    wait_chunk(FAR_CHUNK + FAR_WATCH_CHUNKS);
    if (far_taken != FAR_COUNT) begin
      miss($sformatf("%0d of %0d far-start descriptors were taken", far_taken, FAR_COUNT));
    end
    for (int index = 0; index < far_taken; index++) begin
      if (far_take_chunk[index] != FAR_CHUNK) begin
        miss($sformatf("far-start tag %0d was taken in chunk %0d, not %0d", int'(FAR_TAG) + index, far_take_chunk[index],
                       FAR_CHUNK));
      end
    end
    apb_expect(REG_ERRORS, 32'hFFFF_FFFF, 32'd0, $sformatf("ERRORS in chunk %0d with the far starts pending", stream_chunk));
  endtask

  // Manifold rewrite during searches (DR-12): the rewrite starts once results flow.
  task automatic run_manifold();
    configure_session();
    if (!manifold_new_given || manifold_write_chunk < 0) begin
      miss("the manifold case names no second manifold and no chunk to write it");
    end
    wait_chunk(manifold_write_chunk);
    load_manifold(1'b1);
    rewrite_done_cycle = core_cycle;
    $display("manifold rewritten from cycle %0d to %0d, longest PREADY wait %0d cycles", rewrite_start_cycle,
             rewrite_done_cycle, apb_longest);
    wait_case_done();
    wait_cycles(DRAIN_CYCLES);
    report_missing();
    $display("angles under the old manifold %0d, under the new one %0d", angles_old, angles_new);
  endtask

  // Off-nominal time base with a short window (DR-5), and tbase_sync captures.
  task automatic run_timebase();
    logic [31:0] status;
    logic [31:0] ratio;
    logic [31:0] captures;
    real         rate;
    real         error;
    configure_session();
    for (int pulse = 0; pulse < 4; pulse++) begin
      apb_read(REG_TBASE_CAPTURES, captures);
      sync_pulse(3, 1'b0);
      wait_cycles(200);
      check_capture(captures, 1'b0);
    end
    wait_chunk(window_start_high + (1 << window_log2) + 2);
    apb_read(REG_STATUS, status);
    if (!status[1]) begin
      miss("STATUS shows no valid ratio after a whole window");
    end
    apb_read(REG_RATIO, ratio);
    rate = 1024.0 * core_period / tbase_period;
    error = real'(ratio) / 65536.0 - rate;
    $display("RATIO %0d (%0.5f ticks a chunk), true %0.5f", ratio, real'(ratio) / 65536.0, rate);
    if (error > 1.0 / (1 << window_log2) || error < -1.0 / (1 << window_log2)) begin
      miss($sformatf("RATIO is %0.5f ticks a chunk, the time base gives %0.5f", real'(ratio) / 65536.0, rate));
    end
    wait_case_done();
    wait_cycles(DRAIN_CYCLES);
    report_missing();
    run_anchor_session();
  endtask

  // CTRL written more often than once a window, in a session of its own after a core reset, with the
  // time base 0.3% slow. The manifold RAM keeps its contents through the reset.
  task automatic run_anchor_session();
    int log2;
    int chunk;
    descriptors_enabled = 1'b0;
    first_packet = packet_count;
    read_session_case("anchor");
    if (packet_count - first_packet != 2) begin
      miss($sformatf("the anchor case has %0d packets, not 2", packet_count - first_packet));
      return;
    end
    set_tbase_period(tbase_period_ps / 1000.0);
    core_reset_pulse(200.0, 37);
    set_watchdog(case_chunks + 64);
    descriptors_enabled = 1'b1;
    apb_wait_core();
    manifold_loaded = 1'b1;
    anchor_on = 1'b1;
    wait_chunk(ANCHOR_FIRST_WRITE);
    log2 = 4;
    while (!(next_packet == packet_count && results_unique == packet_count - first_packet)) begin
      if (anchor_alternate) begin
        log2 = (log2 == 4) ? 5 : 4;
      end
      apb_write(REG_CTRL, {19'd0, 5'(log2), 7'd0, 1'b1});
      if (log2 > anchor_log2_high) begin
        anchor_log2_high = log2;
      end
      chunk = stream_chunk;
      wait (stream_chunk >= chunk + ANCHOR_WRITE_CHUNKS || results_unique == packet_count - first_packet);
    end
    wait_cycles(DRAIN_CYCLES);
    report_missing();
  endtask

  // Far starts up to 300,000 chunks ahead, with their own chunks reached. A long run, kept out of
  // the design file's runs because the fast chunks take about 2.4 million core cycles.
  task automatic run_far_start();
    fast_until = packet_start[0] - 4;
    for (int p = 1; p < packet_count; p++) begin
      if (packet_start[p] - 4 < fast_until) begin
        fast_until = packet_start[p] - 4;
      end
    end
    fast_wanted = 1'b1;
    run_case_plain();
    apb_expect(REG_ERRORS, 32'hFFFF_FFFF, 32'd0, "ERRORS after the far starts");
  endtask

  // RESET TESTS

  // Mid-traffic: a quarter of the descriptors are in and packets are being tracked.
  task automatic wait_mid_traffic();
    wait (next_packet >= (packet_count + 3) / 4);
    wait_cycles(bench_range(0, 4095));
  endtask

  // Core reset alone, released while channel 37 is on the sample ports (C3). The next session's first
  // descriptor is presented through the reset, so it is on the port in the first cycle after it.
  task automatic run_core_reset();
    configure_session(1'b0);
    load_manifold_head(MANIFOLD_WORDS / 2);
    wait_mid_traffic();
    $display("core reset in chunk %0d with %0d results in", stream_chunk, results_unique);
    first_early = packet_start[0] >= 2;
    apb_write(REG_MAN_ADDR, 32'h0AB);
    sync_pulse(2, 1'b0);
    core_reset_pulse(200.0, 37);
    set_watchdog(case_chunks + 64);
    configure_session(1'b0);
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, CTRL_RESET, "CTRL after core reset");
    apb_expect(REG_ERRORS, 32'hFFFF_FFFF, 32'd0, "ERRORS after core reset");
    apb_expect(REG_MAN_ADDR, 32'hFFFF_FFFF, 32'd0, "MAN_ADDR after core reset");
    apb_expect(REG_RATIO, 32'hFFFF_FFFF, RATIO_RESET, "RATIO after core reset");
    apb_expect(REG_TBASE_CAPTURES, 32'hFFFF_FFFF, 32'd0, "TBASE_CAPTURES after core reset");
    apb_expect(REG_TBASE_CAPTURE, 32'hFFFF_FFFF, 32'd0, "TBASE_CAPTURE after core reset");
    load_manifold(1'b0, MANIFOLD_WORDS / 2);
    if (drop_word < 0 || drop_chunk < 0) begin
      miss("the resets case names no word and chunk for the dropped MAN_HI write");
    end else begin
      drop_during_sweep(drop_word);
    end
    wait_case_done();
    wait_cycles(DRAIN_CYCLES);
    report_missing();
  endtask

  // APB write of MAN_HI with a reset of either side at APB cycle k after PSEL rises (DR-9).
  task automatic handshake_reset(input int k, input bit core_side);
    logic [31:0] unused;
    logic [31:0] address;
    bit          error;
    bit          aborted;
    int          word;
    word = 64 + 2 * k + (core_side ? 1 : 0);
    apb_write(REG_MAN_ADDR, 32'(word));
    apb_write(REG_MAN_LO, manifold[word][31:0]);
    fork
      apb_access(1'b1, REG_MAN_HI, manifold[word][63:32], unused, error, aborted);
      begin
        wait (apb_psel);
        repeat (k) @(posedge apb_pclk);
        #(apb_period / 4.0);
        if (core_side) begin
          core_rst_n = 1'b0;
          #80;
          release_core_clear_of_channel0();
        end else begin
          apb_presetn = 1'b0;
          #80;
          apb_presetn = 1'b1;
        end
      end
    join
    if (core_side && aborted) begin
      miss($sformatf("MAN_HI write with core reset at cycle %0d got no PREADY", k));
    end

    // the write happened at most once, and a core reset leaves MAN_ADDR cleared
    if (core_side) begin
      apb_wait_core();
      apb_read(REG_MAN_ADDR, address);
      if (address[8:0] != 9'd0) begin
        miss($sformatf("MAN_ADDR reads %0d after a core reset at handshake cycle %0d, expected 0", address[8:0], k));
      end
      apb_expect(REG_CTRL, 32'hFFFF_FFFF, CTRL_RESET, "CTRL after core reset in a handshake");
    end else begin
      apb_read(REG_MAN_ADDR, address);
      if (address[8:0] != 9'(word) && address[8:0] != 9'(word + 1)) begin
        miss($sformatf("MAN_ADDR reads %0d after an APB reset at handshake cycle %0d, expected %0d or %0d", address[8:0],
                       k, word, word + 1));
      end
      apb_expect(REG_MAN_LO, 32'hFFFF_FFFF, manifold[word][31:0], "MAN_LO after APB reset in a handshake");
    end
  endtask

  // Accesses while the core is held in reset end at once with PSLVERR, and a write there changes nothing.
  task automatic access_in_core_reset();
    logic [31:0] data;
    bit          error;
    bit          aborted;
    // ID is read first, so that the PRDATA of the error responses below follows a non-zero word.
    apb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID before a core reset");
    #(core_period / 3.0);
    core_rst_n = 1'b0;
    wait_cycles(16);
    apb_access(1'b0, REG_ID, '0, data, error, aborted);
    if (!error || aborted) begin
      miss("a read in core reset did not end with PSLVERR");
    end else if (data != '0) begin
      miss($sformatf("a read in core reset returned PRDATA %08h with PSLVERR, expected 0", data));
    end
    if (apb_waited > 2) begin
      miss($sformatf("a read in core reset waited %0d cycles", apb_waited));
    end
    apb_access(1'b1, REG_CTRL, 32'h0000_0400, data, error, aborted);
    if (!error || aborted) begin
      miss("a write in core reset did not end with PSLVERR");
    end
    #1000;
    release_core_at_channel(20);
    apb_wait_core();
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, CTRL_RESET, "CTRL after a write in core reset");
  endtask

  // Core resets alone of about the minimum length, each asserted while a read waits for the core and
  // released at one of five phases of the APB clock (and so of the core clock), then a read of ID
  // whose setup phase starts k APB cycles after the rise. The read in flight completes or ends with
  // PSLVERR, and with PSLVERR its PRDATA is 0 (at least one of them must end so, or the error in
  // flight went unchecked). A read that starts 100 ns or more after the rise must complete normally.
  task automatic core_release_phases();
    logic [31:0] data;
    bit          error;
    bit          aborted;
    realtime     rise;
    realtime     after;
    int          first_normal;
    int          flight_errors;
    flight_errors = 0;
    for (int phase = 0; phase < 5; phase++) begin
      first_normal = -1;
      for (int k = 0; k <= 6; k++) begin
        fork
          apb_access(1'b0, REG_ID, '0, data, error, aborted);
          begin
            wait (apb_psel);
            @(posedge apb_pclk);
            #(1.0 + 1.7 * k);
            core_rst_n = 1'b0;
          end
        join
        if (aborted || (!error && data != ID_VALUE) || (error && data != '0)) begin
          miss($sformatf("a read in flight at a core reset gave %08h%s", data,
                         aborted ? " and no PREADY" : error ? " with PSLVERR" : ""));
        end
        if (error) begin
          flight_errors++;
        end
        #80;
        @(posedge apb_pclk);
        #(0.3 + phase * apb_period / 5.0);
        core_rst_n = 1'b1;
        rise = $realtime;
        #(k * apb_period);
        apb_access(1'b0, REG_ID, '0, data, error, aborted);
        after = apb_setup_time - rise;
        if (aborted || (!error && data != ID_VALUE)) begin
          miss($sformatf("ID read %0.1f ns after a core reset gave %08h%s", after, data, aborted ? " and no PREADY" : ""));
        end else if (error && after >= 100.0) begin
          miss($sformatf("ID read %0.1f ns after a core reset ended with PSLVERR", after));
        end else if (!error && first_normal < 0) begin
          first_normal = k;
        end
      end
      $display("core reset released %0.1f ns after an APB edge: reads from %0d cycles after the rise complete",
               0.3 + phase * apb_period / 5.0, first_normal);
    end
    $display("reads in flight at a core reset that ended with PSLVERR: %0d of 35", flight_errors);
    if (flight_errors == 0) begin
      miss("no read in flight at a core reset ended with PSLVERR");
    end
    apb_wait_core();
  endtask

  task automatic check_register_map();
    apb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    apb_write(REG_ID, 32'h0);
    apb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    apb_expect(12'h02C, 32'hFFFF_FFFF, 32'd0, "unmapped 02C");
    apb_expect(12'hFFC, 32'hFFFF_FFFF, 32'd0, "unmapped FFC");
    apb_write(12'h02C, 32'hFFFF_FFFF);
    apb_write(REG_CTRL, 32'h0000_0201);
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0401, "CTRL window written as 2");
    apb_write(REG_CTRL, 32'h0000_1F01);
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_1001, "CTRL window written as 31");
    apb_write(REG_CTRL, 32'h0000_0A01);
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0A01, "CTRL window written as 10");
    apb_expect(REG_RATIO, 32'hFFFF_FFFF, RATIO_RESET, "RATIO before any window");

    // intake stops while CTRL.enable is low
    apb_write(REG_CTRL, 32'h0000_1000);
    desc_ready_low_wanted = 1'b1;
    wait_cycles(512);
    desc_ready_low_wanted = 1'b0;
    apb_write(REG_CTRL, CTRL_RESET);
    wait_cycles(64);
    if (!desc_ready) begin
      miss("desc_ready stays low after CTRL.enable is set again");
    end
  endtask

  // APB and time-base resets alone in mid-traffic, the time base at every phase against the chunk tick,
  // then both sides of the APB handshake reset at every cycle, and core resets released at several
  // phases of the APB clock.
  task automatic run_domain_resets();
    logic [31:0] data;
    logic [31:0] captures;
    bit          error;
    bit          aborted;
    int          chunk;
    configure_session();
    wait_mid_traffic();

    // APB reset alone during a read, with a read of ID in the first cycle after it
    apb_write(REG_MAN_ADDR, 32'h155);
    apb_write(REG_MAN_LO, 32'hDEAD_BEEF);
    fork
      apb_access(1'b0, REG_STATUS, '0, data, error, aborted);
      begin
        wait (apb_psel);
        repeat (bench_range(0, 3)) @(posedge apb_pclk);
        #(apb_period / 4.0);
        apb_presetn = 1'b0;
      end
    join
    fork
      apb_access(1'b0, REG_ID, '0, data, error, aborted, 1'b1);
      begin
        #(80 + apb_period / 2.0);
        apb_presetn = 1'b1;
      end
    join
    if (error || aborted || data != ID_VALUE) begin
      miss($sformatf("ID read in the first cycle after APB reset gave %08h%s", data, error ? " with PSLVERR" : ""));
    end
    apb_expect(REG_MAN_ADDR, 32'h1FF, 32'h155, "MAN_ADDR after APB reset");
    apb_expect(REG_MAN_LO, 32'hFFFF_FFFF, 32'hDEAD_BEEF, "MAN_LO after APB reset");
    apb_expect(REG_STATUS, 32'h1, 32'h1, "STATUS.started after APB reset");

    // tbase_sync at every phase against the chunk tick, one pulse a chunk
    for (int phase = -4; phase <= 4; phase++) begin
      apb_read(REG_TBASE_CAPTURES, captures);
      chunk = stream_chunk + (core_cycle < chunk_start_cycle[stream_chunk] + 768 ? 1 : 2);
      wait_chunk(chunk - 1);
      wait (core_cycle >= chunk_start_cycle[chunk - 1] + 1024 + 4 * phase);
      sync_pulse(2, 1'b0);
      wait_cycles(100);
      check_capture(captures, 1'b0);
    end

    // time-base reset alone, with tbase_sync raised in the first cycle after it
    apb_read(REG_TBASE_CAPTURES, captures);
    @(posedge tbase_clk);
    #(tbase_period / 4.0);
    tbase_reset_begins();
    tbase_rst_n = 1'b0;
    #125;
    tbase_rst_n = 1'b1;
    tbase_reset_ends();
    sync_pulse(4, 1'b1);
    wait_cycles(100);
    check_capture(captures, 1'b1);
    apb_expect(REG_STATUS, 32'h1, 32'h1, "STATUS.started after time-base reset");
    wait_chunk(stream_chunk + 3);
    apb_expect(REG_STATUS, 32'h4, 32'h4, "STATUS.re-anchored after time-base reset");

    // time-base resets released at every phase against the chunk tick
    for (int phase = -6; phase <= 6; phase += 2) begin
      chunk = stream_chunk + 2;
      wait_chunk(chunk - 1);
      wait (core_cycle >= chunk_start_cycle[chunk - 1] + 1024 + 4 * phase - 16);
      tbase_reset_pulse(125.0);
    end

    wait_case_done();
    wait_cycles(DRAIN_CYCLES);
    report_missing();
    check_error_counts();

    // no traffic from here on
    descriptors_enabled = 1'b0;
    check_register_map();
    for (int k = 0; k < 12; k++) begin
      handshake_reset(k, 1'b0);
      handshake_reset(k, 1'b1);
    end
    access_in_core_reset();
    core_release_phases();
  endtask

  // All three resets together at their common minimum of 125 ns, at a random time in mid-traffic. The
  // release keeps 16 cycles clear of a channel-0 sample, where the chunk 0 sample would be ambiguous.
  task automatic run_all_resets();
    logic [31:0] data;
    bit          error;
    bit          aborted;
    configure_session(1'b0);
    load_manifold_head(MANIFOLD_WORDS / 2);
    wait_mid_traffic();
    while (cadence_channel == 0 || cadence_channel > 40) begin
      @(posedge core_clk);
    end
    #(core_period / 3.0);
    $display("all resets in chunk %0d, channel %0d, with %0d results in", stream_chunk, cadence_channel, results_unique);
    first_early = packet_start[0] >= 2;
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    tbase_reset_begins();
    tbase_rst_n = 1'b0;
    fork
      apb_access(1'b0, REG_ID, '0, data, error, aborted, 1'b1);
      begin
        #125;
        core_rst_n = 1'b1;
        apb_presetn = 1'b1;
        tbase_rst_n = 1'b1;
        tbase_resets++;
        sync_pulse(4, 1'b1);
      end
    join
    set_watchdog(case_chunks + 64);
    if (aborted || (!error && data != ID_VALUE)) begin
      miss($sformatf("ID read in the first cycle after all resets gave %08h", data));
    end
    configure_session(1'b0);
    apb_read(REG_TBASE_CAPTURES, data);
    if (data > 32'd1) begin
      miss($sformatf("TBASE_CAPTURES reads %0d after all resets and one pulse", data));
    end
    load_manifold(1'b0, MANIFOLD_WORDS / 2);
    wait_case_done();
    wait_cycles(DRAIN_CYCLES);
    report_missing();
  endtask

  // ERRORS CLEAR RULE

  // Link errors need a late open, which the top never sends by itself. Antenna 0 starts LEAD_CHUNKS
  // after the others, so partitions 1 to 3 count ahead of the top and an open three chunks ahead is
  // late there. Its one set carries late = 1 and is counted about 35 chunks after the descriptor.
  localparam int          LEAD_CHUNKS = 5;
  localparam int          COUNT_FULL = 65535;
  localparam int          CLOCK_GRID = 64;      // core cycles in which core and APB edges repeat (500 ns)
  localparam int          EVENT_START = 9;
  localparam int          EVENT_OFFSETS = 16;
  localparam int          WRITE_START = 16;
  localparam int          SETTLE_CYCLES = 24;
  localparam int          LINK_PACKETS = 5;
  localparam int          LINK_LEAD = 3900;     // so that the next link error comes after the sweeps
  localparam int          LINK_SPACING = 160;
  localparam int          LINK_WAIT_CHUNKS = 48;
  localparam int          ERRORS_RUN_CHUNKS = 520;
  localparam logic [14:0] LINK_TAG = 15'h4000;

  int          flood_left = 0;
  int          late_sent = 0;
  int          late_taken = 0;
  int          link_wanted = 0;
  int          link_sent = 0;
  int          link_taken = 0;
  int          late_results = 0;
  int          link_results = 0;
  longint      event_cycle = -1;
  bit          event_taken = 1'b0;
  int          late_count = 0;        // expected ERRORS[15:0]
  int          link_count = 0;        // expected ERRORS[31:16]

  // SF5, one symbol, starting 64 chunks back: late whatever the chunk of its intake.
  function automatic logic [63:0] late_word();
    logic [63:0] word;
    word = '0;
    word[DESC_START_LSB +: 20] = desc_chunk - 20'd64;
    word[DESC_TAG_LSB +: 15] = 15'(late_sent % 16384);
    return word;
  endfunction

  // SF5, one symbol, beginning three chunks ahead: on time at the top even if taken in the next chunk.
  function automatic logic [63:0] link_word();
    logic [63:0] word;
    word = '0;
    word[DESC_CHAN_LSB +: 6] = 6'(link_sent);
    word[DESC_START_LSB +: 20] = desc_chunk + 20'd3;
    word[DESC_TAG_LSB +: 15] = LINK_TAG + 15'(link_sent);
    return word;
  endfunction

  // A trial's descriptor is on the port for its one cycle only, and must be taken there.
  function automatic void drive_errors_descriptors();
    if (desc_valid && desc_ready) begin
      if (desc_data[DESC_TAG_LSB + 14]) begin
        link_taken++;
      end else begin
        late_taken++;
      end
    end
    if (event_cycle >= 0 && core_cycle == event_cycle) begin
      event_taken = desc_valid && desc_ready;
    end else if (desc_valid && !desc_ready) begin
      return;
    end

    if (core_cycle + 1 == event_cycle) begin
      desc_valid <= 1'b1;
      desc_data <= late_word();
      late_sent++;
    end else if (link_wanted > 0) begin
      desc_valid <= 1'b1;
      desc_data <= link_word();
      link_wanted--;
      link_sent++;
    end else if (flood_left > 0) begin
      desc_valid <= 1'b1;
      desc_data <= late_word();
      flood_left--;
      late_sent++;
    end else begin
      desc_valid <= 1'b0;
    end
  endfunction

  function automatic void check_errors_result(logic [63:0] data);
    if (data[RES_TAG_LSB + 14]) begin
      link_results++;
      if (data[RES_LATE_BIT] || !data[RES_LINK_FLAG_BIT]) begin
        miss($sformatf("link packet result %016h has no link flag or a late bit", data));
      end
    end else begin
      late_results++;
      if (data[63:15] != 49'd1) begin
        miss($sformatf("late descriptor result %016h is not {tag, late}", data));
      end
    end
  endfunction

  task automatic send_late(input int count);
    flood_left = count;
    wait (flood_left == 0 && link_wanted == 0 && late_taken == late_sent && link_taken == link_sent);
    wait_cycles(SETTLE_CYCLES);
    late_count = (late_count + count > COUNT_FULL) ? COUNT_FULL : late_count + count;
  endtask

  // After a mismatch the expected counts follow the register, so that each fault is reported once.
  function automatic void compare_errors(logic [31:0] errors, string step);
    if (errors !== {16'(link_count), 16'(late_count)}) begin
      miss($sformatf("%s: ERRORS reads %08h, expected %04h%04h", step, errors, 16'(link_count), 16'(late_count)));
      late_count = int'(errors[15:0]);
      link_count = int'(errors[31:16]);
    end
  endfunction

  task automatic expect_errors(input string step);
    logic [31:0] errors;
    apb_read(REG_ERRORS, errors);
    compare_errors(errors, step);
  endtask

  task automatic write_errors(input logic [31:0] data, input string step);
    apb_write(REG_ERRORS, data);
    expect_errors(step);
  endtask

  // The write's request leaves at a fixed point of the clock grid, so its handshake lands on the same
  // core cycle in every trial. Only the cycle of the trial's late descriptor moves, by offset.
  task automatic clear_trial(input logic [31:0] data, input int offset, output logic [31:0] errors);
    longint grid_cycle;
    do begin
      @(posedge core_clk);
    end while (core_cycle % CLOCK_GRID != 0);
    grid_cycle = core_cycle;
    event_taken = 1'b0;
    event_cycle = grid_cycle + EVENT_START + offset;
    wait_cycles(WRITE_START);
    apb_write(REG_ERRORS, data);
    wait (core_cycle >= grid_cycle + EVENT_START + EVENT_OFFSETS + SETTLE_CYCLES);
    if (!event_taken) begin
      miss($sformatf("the late descriptor of offset %0d was not taken in its cycle", offset));
    end
    event_cycle = -1;
    apb_read(REG_ERRORS, errors);
  endtask

  task automatic wait_link_error();
    logic [31:0] errors;
    longint      limit;
    limit = core_cycle + LINK_WAIT_CHUNKS * 1024;
    do begin
      wait_cycles(32);
      apb_read(REG_ERRORS, errors);
    end while (errors[31:16] == 16'(link_count) && core_cycle < limit);
    link_count++;
    compare_errors(errors, "waiting for a link error");
    $display("link error counted in chunk %0d", stream_chunk);
  endtask

  // The ERRORS clear of release 1.2 (DR-17), with both counts non-zero before every write.
  task automatic run_errors_clear();
    logic [31:0] errors;
    longint      flood_start;
    int          first_counted;
    int          offset;
    set_watchdog(ERRORS_RUN_CHUNKS);
    wait_cycles(LEAD_CHUNKS * 1024);
    antenna0_held = 1'b0;
    apb_wait_core();
    wait_chunk(1);
    expect_errors("after reset");

    // saturation, with the link packets on the way
    // The intake takes a late descriptor every seven cycles, so this is most of the run.
    flood_start = core_cycle;
    link_wanted = 1;
    fork
      send_late(COUNT_FULL - 1);
      for (int link = 1; link < LINK_PACKETS; link++) begin
        wait (late_taken >= COUNT_FULL - 1 - LINK_LEAD + (link - 1) * LINK_SPACING);
        link_wanted++;
      end
    join
    link_count = 1;
    $display("%0d late descriptors in %0d core cycles", late_taken, core_cycle - flood_start);
    expect_errors("one below saturation");
    send_late(1);
    expect_errors("at saturation");
    send_late(3);
    expect_errors("three late descriptors after saturation");
    late_count = 0;
    write_errors(32'h0000_0001, "written 00000001 at saturation");

    // neither bit
    send_late(2);
    write_errors(32'h0000_0000, "written 00000000");

    // bit 0, late descriptor swept over the write
    first_counted = -1;
    for (offset = 0; offset < EVENT_OFFSETS; offset++) begin
      send_late(1);
      clear_trial(32'h0000_0001, offset, errors);
      if (errors[31:16] !== 16'(link_count) || (errors[15:0] !== 16'd0 && errors[15:0] !== 16'd1)) begin
        miss($sformatf("written 00000001, late descriptor at offset %0d: ERRORS reads %08h, expected %04h0000 or %04h0001",
                       offset, errors, 16'(link_count), 16'(link_count)));
        link_count = int'(errors[31:16]);
      end
      if (errors[15:0] === 16'd1 && first_counted < 0) begin
        first_counted = offset;
      end else if (errors[15:0] === 16'd0 && first_counted >= 0) begin
        miss($sformatf("written 00000001: the late descriptor at offset %0d is cleared, the one at offset %0d counted",
                       offset, first_counted));
      end
      late_count = int'(errors[15:0]);
    end
    if (first_counted <= 0 || first_counted >= EVENT_OFFSETS - 1) begin
      miss($sformatf("offsets 0 to %0d do not span the write's core cycle (first counted at %0d)", EVENT_OFFSETS - 1,
                     first_counted));
    end else begin
      $display("bit 0 clear: late descriptors at offsets 0 to %0d are cleared and those from %0d on are counted, so offset %0d meets the write's core cycle",
               first_counted - 1, first_counted, first_counted);
    end

    // neither bit, other bits set, late descriptor swept over the write
    for (offset = 0; offset < EVENT_OFFSETS; offset++) begin
      clear_trial(32'hFFFE_FFFE, offset, errors);
      late_count++;
      compare_errors(errors, $sformatf("written FFFEFFFE, late descriptor at offset %0d", offset));
    end

    // bit 16 alone, then both bits
    link_count = 0;
    write_errors(32'h0001_0000, "written 00010000");
    wait_link_error();
    late_count = 0;
    link_count = 0;
    write_errors(32'h0001_0001, "written 00010001");

    // bit 16, late descriptor in the write's core cycle and beside it
    send_late(1);
    for (int k = 0; k < 3; k++) begin
      offset = first_counted + ((k == 0) ? 0 : (k == 1) ? -1 : 1);
      wait_link_error();
      clear_trial(32'h0001_0000, offset, errors);
      link_count = 0;
      late_count++;
      if (k == 0 && errors === {16'(link_count), 16'(late_count)}) begin
        $display("bit 16 clear: the late descriptor at offset %0d, in the write's core cycle, is counted", offset);
      end
      compare_errors(errors, $sformatf("written 00010000, late descriptor at offset %0d", offset));
    end

    // a result for every descriptor
    for (int waited = 0; waited < 64 && (late_results != late_taken || link_results != link_taken); waited++) begin
      wait_cycles(64);
    end
    if (late_results != late_taken || link_results != link_taken) begin
      miss($sformatf("%0d of %0d late results and %0d of %0d link results", late_results, late_taken, link_results,
                     link_taken));
    end
    $display("errors clear: %0d late descriptors, %0d link packets, %0d core cycles", late_taken, link_taken, core_cycle);
  endtask

  initial begin
    // quiet ports
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    tbase_rst_n = 1'b0;
    smp0_valid = 1'b0;
    smp1_valid = 1'b0;
    smp2_valid = 1'b0;
    smp3_valid = 1'b0;
    smp0_chan = '0;
    smp1_chan = '0;
    smp2_chan = '0;
    smp3_chan = '0;
    smp0_i = '0;
    smp0_q = '0;
    smp1_i = '0;
    smp1_q = '0;
    smp2_i = '0;
    smp2_q = '0;
    smp3_i = '0;
    smp3_q = '0;
    desc_valid = 1'b0;
    desc_data = '0;
    res_ready = 1'b0;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= '0;
    apb_pwdata <= '0;
    tbase_sync = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    for (int tag = 0; tag < TAGS; tag++) begin
      seen_session[tag] = -1;
      seen_count[tag] = 0;
      seen_cycle[tag] = 0;
    end
    for (int c = 0; c < MAX_CHUNKS; c++) begin
      chunk_start_cycle[c] = 0;
      tbase_note[c] = '0;
      tbase_noted[c] = 1'b0;
    end

    // settings
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "core_reset", "domain_resets", "all_resets": case_name = "resets";
      "errors_clear": case_name = "";
      default: case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("period_ns=%f", core_period));
    random_state = 32'h9E37_79B9 ^ run_seed;
    build_tables();
    errors_run = test_name == "errors_clear";
    antenna0_held = errors_run;
    if (case_name != "") begin
      read_case();
    end
    tbase_period = tbase_period_ps / 1000.0;
    $display("test %s, seed %0d, core period %0.4f ns, time base period %0.4f ns", test_name, run_seed, core_period,
             tbase_period);
    settings_done = 1'b1;

    set_watchdog(case_chunks + 64);
    power_up();
    case (test_name)
      "workload": run_workload();
      "random": run_backpressure();
      "exhaust": run_exhaust();
      "manifold": run_manifold();
      "timebase": run_timebase();
      "sf12", "low_bits": run_case_plain();
      "begin_edge": run_begin_edge();
      "far_start": run_far_start();
      "core_reset": run_core_reset();
      "domain_resets": run_domain_resets();
      "all_resets": run_all_resets();
      "errors_clear": run_errors_clear();
      default: begin
        miss($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
