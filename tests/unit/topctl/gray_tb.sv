// Time-base Gray crossing, capture handshake, anchor and ratio, and time-stamp conversion.
`timescale 1ns/1ps
module tb;

  logic        core_clk = 0;
  logic        apb_pclk = 0;
  logic        tbase_clk = 0;
  logic        core_rst_n = 0;
  logic        tbase_rst_n = 0;
  logic        tbase_sync = 0;
  real         tbase_half = 15.6103;   // 0.1 % fast, so the measured ratio has low bits

  logic        core_reset_n;
  logic        apb_reset_n;
  logic        tbase_reset_n;
  logic        core_reset_n_in_apb;
  logic        tbase_reset_n_in_core;
  logic        tbase_count_run;
  logic        core_reset_n_in_tbase;
  logic [3:0]  part_reset_n;

  logic [31:0] gray;
  logic [31:0] capture_value;
  logic [7:0]  capture_count;

  logic        chunk_pulse = 0;
  logic [19:0] chunk_now = '0;
  logic [4:0]  window_log2 = 5'd16;
  logic        window_write = 0;
  logic [24:0] ratio;
  logic        ratio_valid;
  logic        reanchored;

  logic        found_valid = 0;
  logic        found_ready;
  logic [7:0]  found_entry = '0;
  logic [7:0]  found_angle = '0;
  logic        found_weak = 0;
  logic [63:0] found_info = '0;
  logic        rq_valid;
  logic        rq_ready = 1;
  logic [63:0] rq_data;
  logic        entry_free_valid;
  logic [7:0]  entry_free_id;

  int          errors = 0;
  int          conversions = 0;
  int          captures = 0;
  int          windows = 0;

  always #3.90625 core_clk = ~core_clk;
  always #10 apb_pclk = ~apb_pclk;
  always #(tbase_half) tbase_clk = ~tbase_clk;

  // UNITS UNDER TEST
  top_reset u_reset (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .apb_pclk            (apb_pclk),
    .apb_presetn         (1'b1),
    .tbase_clk           (tbase_clk),
    .tbase_rst_n         (tbase_rst_n),
    .scan_mode           (1'b0),
    .core_rst_n_sync     (core_reset_n),
    .apb_rst_n_sync      (apb_reset_n),
    .tbase_rst_n_sync    (tbase_reset_n),
    .core_rst_n_in_apb   (core_reset_n_in_apb),
    .tbase_rst_n_in_core (tbase_reset_n_in_core),
    .core_rst_n_in_tbase (core_reset_n_in_tbase),
    .tbase_count_run     (tbase_count_run),
    .part_rst_n          (part_reset_n)
  );

  top_time_base u_time_base (
    .tbase_clk           (tbase_clk),
    .scan_en             (1'b0),
    .tbase_rst_n         (tbase_reset_n),
    .tbase_count_run     (tbase_count_run),
    .core_rst_n_in_tbase (core_reset_n_in_tbase),
    .tbase_sync          (tbase_sync),
    .gray                (gray),
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .capture_value       (capture_value),
    .capture_count       (capture_count)
  );

  top_timestamp u_timestamp (
    .core_clk            (core_clk),
    .scan_en             (1'b0),
    .rst_n               (core_reset_n),
    .gray                (gray),
    .tbase_rst_n_in_core (tbase_reset_n_in_core),
    .chunk_pulse         (chunk_pulse),
    .chunk_now           (chunk_now),
    .window_log2         (window_log2),
    .window_write        (window_write),
    .ratio               (ratio),
    .ratio_valid         (ratio_valid),
    .reanchored          (reanchored),
    .found_valid         (found_valid),
    .found_ready         (found_ready),
    .found_entry         (found_entry),
    .found_angle         (found_angle),
    .found_weak          (found_weak),
    .found_info          (found_info),
    .rq_valid            (rq_valid),
    .rq_ready            (rq_ready),
    .rq_data             (rq_data),
    .entry_free_valid    (entry_free_valid),
    .entry_free_id       (entry_free_id)
  );

  // CHUNK PULSES, ONE EVERY 1024 CORE CYCLES
  int chunk_cycle = 0;
  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      chunk_cycle <= 0;
      chunk_pulse <= 0;
      chunk_now <= '0;
    end else begin
      chunk_cycle <= (chunk_cycle == 1023) ? 0 : chunk_cycle + 1;
      chunk_pulse <= (chunk_cycle == 1023);
      if (chunk_cycle == 1023) begin
        chunk_now <= chunk_now + 1;
      end
    end
  end

  // SYNCHRONIZED COUNT AGAINST THE COUNTER
  // Gray register, two synchronizer stages and the decode register: the core lags the
  // counter by one to three time-base ticks.
  always @(negedge core_clk) begin
    if (u_timestamp.usable && tbase_reset_n_in_core && tbase_rst_n) begin
      if (u_time_base.count - u_timestamp.time_now > 32'd3) begin
        $error("core count %h, counter %h", u_timestamp.time_now, u_time_base.count);
        errors++;
      end
    end
  end

  // Forcing a jump of the Gray count shows that the step assertion fires.
  initial begin
    if ($test$plusargs("break_gray")) begin
      #300000;
      @(posedge tbase_clk);
      force u_time_base.gray = u_time_base.gray ^ 32'h0000_0f00;
      #200;
      release u_time_base.gray;
    end
  end

  // ANCHOR AND RATIO
  logic [19:0] model_window_chunk;
  logic [31:0] model_window_time;
  bit          model_anchor;
  always @(negedge core_clk) begin
    if (!core_reset_n) begin
      model_anchor = 0;
    end else if (chunk_pulse && u_timestamp.usable) begin
      if (!model_anchor || u_timestamp.lost) begin
        model_anchor = 1;
        model_window_chunk = chunk_now;
        model_window_time = u_timestamp.time_now;
      end else if (u_timestamp.restart || window_write) begin
        model_window_chunk = chunk_now;
        model_window_time = u_timestamp.time_now;
      end else if (chunk_now - model_window_chunk == (20'd1 << window_log2)) begin
        longint expected;
        real ticks;
        expected = longint'(u_timestamp.time_now - model_window_time) << (16 - window_log2);
        if (expected >= (1 << 25)) expected = (1 << 25) - 1;
        @(posedge core_clk);
        #1;
        if (ratio !== 25'(expected) || !ratio_valid) begin
          $error("ratio %h, expected %h", ratio, expected);
          errors++;
        end
        // 1024 core cycles against the time-base period, within the reading error
        ticks = 8000.0 / (2.0 * tbase_half) * 65536.0;
        if (real'(ratio) < ticks - 1.5 * 65536.0 / (1 << window_log2) ||
            real'(ratio) > ticks + 1.5 * 65536.0 / (1 << window_log2)) begin
          $error("ratio %0d far from %0.1f", ratio, ticks);
          errors++;
        end
        if (u_timestamp.anchor_chunk !== model_window_chunk + (20'd1 << window_log2)) begin
          $error("anchor not moved with the window");
          errors++;
        end
        windows++;
        model_window_chunk = u_timestamp.anchor_chunk;
        model_window_time = u_timestamp.anchor_time;
      end
    end
  end

  // ANCHOR AGE
  // Checked at each chunk tick, where the anchor is oldest. It may be as old as the longest
  // window in force since the last restart, so a write that shortens the window leaves the
  // old bound until its restart tick.
  int          longest_window = 1 << 16;
  int          oldest_anchor = 0;
  always @(negedge core_clk) begin
    int age;
    if (!core_reset_n) begin
      longest_window = 1 << 16;
    end else begin
      if (window_write && (1 << window_log2) > longest_window) begin
        longest_window = 1 << window_log2;
      end
      if (chunk_pulse && u_timestamp.anchor_valid && !u_timestamp.lost) begin
        age = int'(chunk_now - u_timestamp.anchor_chunk);
        if (age > oldest_anchor) begin
          oldest_anchor = age;
        end
        if (age > longest_window) begin
          $error("anchor %0d chunks old, window %0d", age, longest_window);
          errors++;
        end
      end
      if (chunk_pulse && u_timestamp.usable && (u_timestamp.restart || window_write)) begin
        longest_window = 1 << window_log2;
      end
    end
  end

  task automatic write_window(input logic [4:0] log2);
    @(negedge core_clk);
    window_log2 = log2;
    window_write = 1;
    @(negedge core_clk);
    window_write = 0;
  endtask

  // CAPTURES
  logic [31:0] captured_at;
  always @(negedge tbase_clk) begin
    if (u_time_base.sync_rise) begin
      captured_at = u_time_base.count;
    end
  end

  // The capture count restarts with the core reset and runs on across a time-base reset.
  logic [7:0] edges = 0;
  always @(negedge core_rst_n) begin
    edges = 0;
  end

  task automatic capture_once(input int delay_ticks);
    edges++;
    repeat (delay_ticks) @(posedge tbase_clk);
    #2 tbase_sync = 1;
    repeat (20) @(posedge tbase_clk);
    #2 tbase_sync = 0;
    repeat (4) @(posedge tbase_clk);
    if (capture_count !== edges || capture_value !== captured_at) begin
      $error("capture %h count %0d, expected %h count %0d", capture_value, capture_count,
             captured_at, edges);
      errors++;
    end
    captures++;
  endtask

  // CONVERSIONS
  // The anchor and flags in use are those of the cycle after the search result is taken,
  // and the ratio that of the cycle after.
  logic [31:0] seen_anchor_time;
  logic [19:0] seen_anchor_chunk;
  logic [19:0] seen_epoch_chunk;
  logic [24:0] seen_ratio;
  bit          seen_anchor_valid;
  bit          seen_lost;
  bit          seen_reanchored;
  always @(negedge core_clk) begin
    if (u_timestamp.state == 3'd1) begin
      seen_anchor_time = u_timestamp.anchor_time;
      seen_anchor_chunk = u_timestamp.anchor_chunk;
      seen_epoch_chunk = u_timestamp.epoch_chunk;
      seen_anchor_valid = u_timestamp.anchor_valid;
      seen_lost = u_timestamp.lost;
      seen_reanchored = u_timestamp.reanchored;
    end
    if (u_timestamp.state == 3'd2) begin
      seen_ratio = ratio;
    end
  end

  task automatic convert(input logic [19:0] start, input logic [11:0] bin, input logic [2:0] sf_code,
                         input logic signed [6:0] frac, input bit link);
    logic [63:0] info;
    longint n;
    longint offset;
    longint distance;
    longint arrival;
    longint product;
    logic [31:0] expected_time;
    bit expected_flag;
    logic [31:0] anchor_time;
    logic [19:0] anchor_chunk;
    logic [24:0] ratio_used;

    info = '0;
    info[14:0] = 15'($urandom);
    info[34:15] = start;
    info[46:35] = bin;
    info[49:47] = sf_code;
    info[62:56] = frac;
    info[63] = link;
    @(negedge core_clk);
    found_valid = 1;
    found_entry = 8'($urandom);
    found_angle = 8'($urandom);
    found_weak = 1'($urandom);
    found_info = info;
    while (!found_ready) @(negedge core_clk);
    @(negedge core_clk);
    found_valid = 0;
    while (!rq_valid) @(negedge core_clk);
    anchor_time = seen_anchor_time;
    anchor_chunk = seen_anchor_chunk;
    ratio_used = seen_ratio;
    expected_flag = !seen_anchor_valid || seen_lost ||
                    (seen_reanchored && $signed(start - seen_epoch_chunk) < 0);

    n = longint'(1) << (sf_code + 5);
    offset = (n - longint'(bin)) % n;
    distance = longint'($signed(start - anchor_chunk));
    arrival = 128 * (distance + offset) - longint'(frac);
    product = arrival * longint'(ratio_used);
    expected_time = anchor_time + 32'((product + (longint'(1) << 22)) >>> 23);

    if (rq_data[55:24] !== expected_time || rq_data[56] !== expected_flag ||
        rq_data[14:0] !== info[14:0] || rq_data[15] !== 1'b0 || rq_data[57] !== link ||
        rq_data[23:16] !== found_angle || rq_data[58] !== found_weak || rq_data[63:59] !== 0) begin
      $error("result %h: time %h flag %0d expected %h flag %0d", rq_data, rq_data[55:24],
             rq_data[56], expected_time, expected_flag);
      errors++;
    end
    @(negedge core_clk);
    if (!entry_free_valid || entry_free_id !== found_entry) begin
      $error("entry not freed");
      errors++;
    end
    conversions++;
  endtask

  task automatic convert_random(input int count);
    repeat (count) begin
      logic [2:0] sf_code;
      sf_code = 3'($urandom);
      convert(chunk_now + 20'($urandom_range(0, 400)) - 20'd300,
              12'($urandom) & ((12'd1 << (sf_code + 5)) - 12'd1),
              sf_code, 7'($urandom_range(0, 127) - 64), 1'($urandom));
    end
  endtask

  initial begin
    #100;
    core_rst_n = 1;
    #60;
    tbase_rst_n = 1;

    // no anchor tick_chunk the first chunk pulse
    #200;
    convert(20'd5, 12'd3, 3'd0, 7'sd10, 0);

    // short window, then conversions against the measured ratio
    write_window(5'd4);
    repeat (3) capture_once($urandom_range(0, 40));
    wait (windows >= 2);
    convert_random(40);
    convert(chunk_now - 20'd20, 12'd4095, 3'd7, -7'sd64, 0);
    convert(chunk_now + 20'd20, 12'd0, 3'd7, 7'sd63, 1);

    // restarts closer together than the window, then window changes every few chunks
    begin
      int windows_before;
      windows_before = windows;
      oldest_anchor = 0;
      for (int write = 0; write < 12; write++) begin
        write_window(5'd4);
        repeat (8) @(posedge chunk_pulse);
        if (write % 4 == 3) begin
          convert(chunk_now - 20'd33, 12'd0, 3'd0, 7'sd0, 0);
        end
      end
      for (int write = 0; write < 16; write++) begin
        write_window(5'd4 + 5'(write % 2));
        repeat (3) @(posedge chunk_pulse);
        if (write % 4 == 3) begin
          convert(chunk_now - 20'd33, 12'd0, 3'd0, 7'sd0, 0);
        end
      end
      if (windows != windows_before) begin
        $error("ratio measured during restarts");
        errors++;
      end
      write_window(5'd4);
      wait (windows == windows_before + 2);
      if (oldest_anchor > 16) begin
        $error("anchor reached %0d chunks during restarts", oldest_anchor);
        errors++;
      end
    end

    // time-base resets at several phases against the chunk pulse
    for (int phase = 0; phase < 6; phase++) begin
      logic [19:0] tick_chunk;
      @(posedge chunk_pulse);
      #(150.0 * phase + 3.0);
      tick_chunk = chunk_now;
      tbase_rst_n = 0;
      #125;
      convert(tick_chunk, 12'd1, 3'd0, 7'sd0, 0);
      tbase_rst_n = 1;
      wait (chunk_now == tick_chunk + 20'd2);
      #50;
      if (!reanchored || u_timestamp.epoch_chunk !== tick_chunk + 20'd1) begin
        $error("re-anchor: reanchored %0d epoch %0d, expected %0d", reanchored,
               u_timestamp.epoch_chunk, tick_chunk + 20'd1);
        errors++;
      end
      convert(tick_chunk, 12'd1, 3'd0, 7'sd0, 0);
      convert(tick_chunk + 20'd1, 12'd1, 3'd0, 7'sd0, 0);
      capture_once(5);
    end

    // a core reset alone drops the anchor and keeps the time base running
    core_rst_n = 0;
    #80;
    core_rst_n = 1;
    #100;
    if (reanchored || ratio_valid || ratio !== 25'h100_0000 || capture_count !== 0) begin
      $error("core reset left state behind");
      errors++;
    end
    convert(20'd0, 12'd0, 3'd1, 7'sd0, 0);
    wait (chunk_now == 20'd3);
    convert_random(10);

    if (errors == 0) begin
      $display("PASS gray: %0d conversions, %0d captures, %0d windows", conversions, captures, windows);
    end else begin
      $display("FAIL gray: %0d errors", errors);
    end
    $finish;
  end

endmodule
