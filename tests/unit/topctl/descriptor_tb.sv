// Descriptor intake: begin chunk, late rule, lowest-free allocation and the open fork.
`timescale 1ns/1ps
module tb;
  import aoa_pkg::*;

  logic        core_clk = 0;
  logic        rst_n = 0;
  logic        desc_valid = 0;
  logic        desc_ready;
  logic [63:0] desc_data = '0;
  logic [19:0] desc_chunk;
  logic        chunk_tick = 0;
  logic [19:0] chunk_now;
  logic        chunk_pulse;
  logic        started;
  logic        ctrl_enable = 1;
  logic        result_queue_full = 0;
  logic        late_count_pulse;
  logic [3:0]  open_valid;
  logic [3:0]  open_ready = '0;
  logic [63:0] open_data;
  logic        info_wr_valid;
  logic        info_wr_ready = 0;
  logic [7:0]  info_wr_entry;
  logic [63:0] info_wr_data;
  logic        err_valid;
  logic        err_ready = 0;
  logic [63:0] err_data;
  logic        slot_free_valid = 0;
  logic [7:0]  slot_free_id = '0;
  logic        entry_free_valid = 0;
  logic [7:0]  entry_free_id = '0;

  int          errors = 0;
  int          opens = 0;
  int          lates = 0;
  int          late_pulses = 0;
  bit          slot_model [SLOTS];
  bit          entry_model [ENTRIES];
  int          tick_period = 200;

  always #3.90625 core_clk = ~core_clk;

  top_descriptor u_dut (
    .core_clk          (core_clk),
    .scan_en           (1'b0),
    .rst_n             (rst_n),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_data         (desc_data),
    .desc_chunk        (desc_chunk),
    .chunk_tick        (chunk_tick),
    .chunk_now         (chunk_now),
    .chunk_pulse       (chunk_pulse),
    .started           (started),
    .ctrl_enable       (ctrl_enable),
    .result_queue_full (result_queue_full),
    .late_count_pulse  (late_count_pulse),
    .open_valid        (open_valid),
    .open_ready        (open_ready),
    .open_data         (open_data),
    .info_wr_valid     (info_wr_valid),
    .info_wr_ready     (info_wr_ready),
    .info_wr_entry     (info_wr_entry),
    .info_wr_data      (info_wr_data),
    .err_valid         (err_valid),
    .err_ready         (err_ready),
    .err_data          (err_data),
    .slot_free_valid   (slot_free_valid),
    .slot_free_id      (slot_free_id),
    .entry_free_valid  (entry_free_valid),
    .entry_free_id     (entry_free_id)
  );

  // CHUNK TICKS AND RANDOM READY SIGNALS
  int tick_cycle = 0;
  always @(negedge core_clk) begin
    tick_cycle = (tick_cycle + 1) % tick_period;
    chunk_tick = rst_n && (tick_cycle == 0);
    open_ready = 4'($urandom);
    info_wr_ready = 1'($urandom);
    err_ready = ($urandom_range(0, 3) == 0);
    if (late_count_pulse) late_pulses++;
  end

  // desc_chunk follows chunk_now
  always @(negedge core_clk) begin
    if (desc_chunk !== chunk_now) begin
      $error("desc_chunk %0d, chunk_now %0d", desc_chunk, chunk_now);
      errors++;
    end
  end

  // The chunk used by the begin rule is desc_chunk in the cycle of the transfer.
  logic [19:0] decision_chunk;
  int          edge_transfers = 0;
  always @(negedge core_clk) begin
    if (desc_valid && desc_ready) begin
      decision_chunk = desc_chunk;
      if (u_dut.chunk_tick_port) edge_transfers++;
    end
  end

  // FORK MONITOR
  logic [63:0] link_data [4];
  bit [3:0]    link_taken;
  bit          info_taken;
  logic [63:0] info_seen;
  logic [7:0]  info_entry_seen;
  bit          err_taken;
  logic [63:0] err_seen;
  always @(negedge core_clk) begin
    for (int link = 0; link < 4; link++) begin
      if (open_valid[link] && open_ready[link]) begin
        if (link_taken[link]) begin
          $error("link %0d took one open twice", link);
          errors++;
        end
        link_taken[link] = 1;
        link_data[link] = open_data;
      end
    end
    if (info_wr_valid && info_wr_ready) begin
      info_taken = 1;
      info_seen = info_wr_data;
      info_entry_seen = info_wr_entry;
    end
    if (err_valid && err_ready) begin
      err_taken = 1;
      err_seen = err_data;
    end
  end

  function automatic int lowest(input bit map [], input int size);
    for (int i = 0; i < size; i++) begin
      if (!map[i]) return i;
    end
    return -1;
  endfunction

  // ONE DESCRIPTOR, PRESENTED AND CHECKED
  task automatic send(input logic [5:0] channel, input logic [2:0] sf_code, input logic [19:0] start,
                      input logic [11:0] bin, input logic [7:0] symbols, input logic [14:0] tag);
    logic [63:0] data;
    int n;
    int ahead;
    int skip;
    int slot;
    int entry;
    logic [19:0] begin_chunk;
    logic [63:0] expected_open;
    logic [63:0] expected_info;
    logic [12:0] marked_bin;
    int waited;

    data = '0;
    data[DESC_CHAN_LSB +: 6] = channel;
    data[DESC_SF_LSB +: 3] = sf_code;
    data[DESC_START_LSB +: 20] = start;
    data[DESC_BIN_LSB +: 12] = bin;
    data[DESC_SYMBOLS_LSB +: 8] = symbols;
    data[DESC_TAG_LSB +: 15] = tag;
    link_taken = '0;
    info_taken = 0;
    err_taken = 0;

    @(negedge core_clk);
    desc_valid = 1;
    desc_data = data;
    waited = 0;
    while (!desc_ready) begin
      @(negedge core_clk);
      waited++;
      if (waited > 5000) begin
        $fatal(1, "descriptor %0d never taken, after %0d errors", tag, errors);
      end
    end
    slot = lowest(slot_model, SLOTS);
    entry = lowest(entry_model, ENTRIES);
    @(negedge core_clk);
    desc_valid = 0;
    desc_data = 'x;
    wait (link_taken == 4'hf && info_taken || err_taken);
    @(negedge core_clk);

    n = 1 << (sf_code + 5);
    ahead = int'($signed(start - decision_chunk)) - 2;
    skip = (ahead >= 0) ? 0 : (-ahead + n - 1) / n;
    if (skip > int'(symbols)) begin
      lates++;
      if (!err_taken || link_taken != 0 || info_taken || err_seen !== {48'd0, 1'b1, tag}) begin
        $error("late descriptor %0d: err %0d %h, links %b", tag, err_taken, err_seen, link_taken);
        errors++;
      end
      return;
    end

    begin_chunk = start + 20'(skip * n);
    marked_bin = 13'(n) + 13'(bin & 12'(n - 1));
    expected_open = '0;
    expected_open[OPEN_SLOT_LSB +: 8] = 8'(slot);
    expected_open[OPEN_ENTRY_LSB +: 8] = 8'(entry);
    expected_open[OPEN_CHAN_LSB +: 6] = channel;
    expected_open[OPEN_MARKED_BIN_LSB +: 13] = marked_bin;
    expected_open[OPEN_SYMBOLS_LSB +: 8] = symbols - 8'(skip);
    expected_open[OPEN_BEGIN_LSB +: 20] = begin_chunk;
    expected_info = '0;
    expected_info[INFO_TAG_LSB +: 15] = tag;
    expected_info[INFO_START_LSB +: 20] = start;
    expected_info[INFO_BIN_LSB +: 12] = bin & 12'(n - 1);
    expected_info[INFO_SF_LSB +: 3] = sf_code;
    if (err_taken || slot < 0 || entry < 0) begin
      $error("descriptor %0d: error result or no room", tag);
      errors++;
    end
    for (int link = 0; link < 4; link++) begin
      if (link_data[link] !== expected_open) begin
        $error("descriptor %0d link %0d: open %h, expected %h (chunk %0d)", tag, link,
               link_data[link], expected_open, decision_chunk);
        errors++;
      end
    end
    if (info_seen !== expected_info || info_entry_seen !== 8'(entry)) begin
      $error("descriptor %0d: info %h at %0d, expected %h at %0d", tag, info_seen,
             info_entry_seen, expected_info, entry);
      errors++;
    end
    slot_model[slot] = 1;
    entry_model[entry] = 1;
    opens++;
  endtask

  task automatic free_slot(input int id);
    @(negedge core_clk);
    slot_free_valid = 1;
    slot_free_id = 8'(id);
    @(negedge core_clk);
    slot_free_valid = 0;
    slot_model[id] = 0;
  endtask

  task automatic free_entry(input int id);
    @(negedge core_clk);
    entry_free_valid = 1;
    entry_free_id = 8'(id);
    @(negedge core_clk);
    entry_free_valid = 0;
    entry_model[id] = 0;
  endtask

  task automatic expect_ready(input bit value, input string why);
    repeat (4) @(negedge core_clk);
    if (desc_ready !== value) begin
      $error("desc_ready %0d, expected %0d (%s)", desc_ready, value, why);
      errors++;
    end
  endtask

  int far_starts [] = '{32800, 65541, 65526, 32767, 32768, 65536, (1 << 19) - 1, -(1 << 19) + 2,
                        -(1 << 19) + 1, -(1 << 19), -(1 << 19) + 1, -(1 << 19)};

  initial begin
    int tag;
    tag = 0;
    #50;
    rst_n = 1;
    expect_ready(0, "before started");
    wait (started);
    wait (chunk_now == 20'd3);

    // BEGIN CHUNK AND LATE RULE
    // start at chunk_now + 2 is on time, one chunk less skips a symbol
    for (int sf = 0; sf < 8; sf++) begin
      for (int back = -3; back < 4; back++) begin
        wait (u_dut.chunk_tick_port);
        @(negedge core_clk);
        send(6'(sf), 3'(sf), chunk_now + 20'd2 - 20'(back), 12'hfff - 12'(sf), 8'd0, 15'(tag++));
        send(6'(sf), 3'(sf), chunk_now + 20'd2 - 20'(back) - 20'(1 << (sf + 5)), 12'(sf), 8'd1, 15'(tag++));
      end
    end

    // boundary: k equal to symbols - 1 is on time, one more symbol late
    for (int symbols = 0; symbols < 4; symbols++) begin
      send(6'd9, 3'd0, chunk_now - 20'(32 * symbols), 12'd40, 8'(symbols), 15'(tag++));
      send(6'd9, 3'd0, chunk_now - 20'(32 * symbols) - 20'd40, 12'd40, 8'(symbols), 15'(tag++));
    end

    // starts far ahead and far behind, every bit of the begin chunk
    foreach (far_starts[i]) begin
      send(6'd4, 3'(i), chunk_now + 20'(far_starts[i]), 12'hfff, 8'd255, 15'(tag++));
    end

    // taken in the last cycle of a chunk: c_now is that chunk, so a start at c_now + 2 is on time
    for (int sf = 0; sf < 8; sf += 7) begin
      wait (desc_ready && u_dut.state == 3'd0);
      wait (u_dut.chunk_tick_port);
      send(6'd6, 3'(sf), chunk_now + 20'd2, 12'd1, 8'd0, 15'(tag++));
    end
    if (edge_transfers != 2) begin
      $error("%0d of 2 descriptors taken in the last cycle of a chunk", edge_transfers);
      errors++;
    end

    // random descriptors, with frees in between
    repeat (300) begin
      logic [2:0] sf_code;
      sf_code = 3'($urandom);
      send(6'($urandom), sf_code, chunk_now + 20'($urandom_range(0, 2000)) - 20'd1000, 12'($urandom),
           8'($urandom_range(0, 255)), 15'(tag++));
      if ($urandom_range(0, 1)) begin
        for (int i = 0; i < SLOTS; i++) if (slot_model[i] && $urandom_range(0, 3) == 0) free_slot(i);
      end
      if ($urandom_range(0, 1)) begin
        for (int i = 0; i < ENTRIES; i++) if (entry_model[i] && $urandom_range(0, 3) == 0) free_entry(i);
      end
    end

    // CHUNK NUMBERS ACROSS THE WRAP
    wait (u_dut.chunk_tick_port);
    @(negedge core_clk);
    force u_dut.chunk_now = 20'hffffe;
    force u_dut.desc_chunk = 20'hffffe;
    @(negedge core_clk);
    release u_dut.chunk_now;
    release u_dut.desc_chunk;
    send(6'd1, 3'd0, 20'hffff0, 12'd3, 8'd3, 15'(tag++));
    send(6'd1, 3'd0, 20'h00001, 12'd3, 8'd3, 15'(tag++));
    send(6'd1, 3'd2, 20'h00010, 12'd3, 8'd3, 15'(tag++));

    // FULL MAPS AND READY CONDITIONS
    for (int i = 0; i < ENTRIES; i++) if (entry_model[i]) free_entry(i);
    for (int i = 0; i < SLOTS; i++) if (slot_model[i]) free_slot(i);
    tick_period = 100000;
    for (int i = 0; i < SLOTS; i++) begin
      send(6'd2, 3'd7, chunk_now + 20'd10, 12'd0, 8'd255, 15'(tag++));
    end
    expect_ready(0, "no free slot");
    free_slot(37);
    free_slot(5);
    expect_ready(1, "two free slots");
    send(6'd3, 3'd7, chunk_now + 20'd10, 12'd0, 8'd255, 15'(tag++));
    if (!slot_model[5] || slot_model[37]) begin
      $error("slot 5 not taken first");
      errors++;
    end
    result_queue_full = 1;
    expect_ready(0, "result queue full");
    result_queue_full = 0;
    ctrl_enable = 0;
    expect_ready(0, "disabled");
    ctrl_enable = 1;
    expect_ready(1, "enabled");
    for (int i = 0; i < 90; i++) free_slot(i);
    while (lowest(entry_model, ENTRIES) >= 0) begin
      send(6'd2, 3'd7, chunk_now + 20'd10, 12'd0, 8'd255, 15'(tag++));
    end
    expect_ready(0, "no free entry");
    free_entry(200);
    expect_ready(1, "one free entry");

    repeat (10) @(negedge core_clk);
    if (late_pulses != lates) begin
      $error("%0d late pulses for %0d late descriptors", late_pulses, lates);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS descriptor: %0d opens, %0d late", opens, lates);
    end else begin
      $display("FAIL descriptor: %0d errors", errors);
    end
    $finish;
  end

endmodule
