// Descriptor intake: chunk count, begin chunk and late rule, slot and entry allocation, open fork.
module top_descriptor
  import aoa_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  scan_en,  // forces the clock gates open in shift
  input  logic                  rst_n,

  // DESCRIPTOR PORT
  input  logic                  desc_valid,
  output logic                  desc_ready,
  input  logic [63:0]           desc_data,
  output logic [CHUNK_BITS-1:0] desc_chunk,

  // CHUNK COUNT
  input  logic                  chunk_tick,         // from u_part0
  output logic [CHUNK_BITS-1:0] chunk_now,
  output logic                  chunk_pulse,
  output logic                  started,

  // CONTROL
  input  logic                  ctrl_enable,
  input  logic                  result_queue_full,
  output logic                  late_count_pulse,

  // SLOT-OPEN FORK
  output logic [3:0]            open_valid,
  input  logic [3:0]            open_ready,
  output logic [63:0]           open_data,

  // ENTRY INFO WORD
  output logic                  info_wr_valid,
  input  logic                  info_wr_ready,
  output logic [7:0]            info_wr_entry,
  output logic [63:0]           info_wr_data,

  // ERROR RESULT
  output logic                  err_valid,
  input  logic                  err_ready,
  output logic [63:0]           err_data,

  // RELEASES
  input  logic                  slot_free_valid,
  input  logic [7:0]            slot_free_id,
  input  logic                  entry_free_valid,
  input  logic [7:0]            entry_free_id
);

  typedef enum logic [2:0] {
    IDLE,
    DIFFERENCE,
    SPAN,
    DECIDE,
    SEND,
    ERROR
  } state_t;

  state_t                state;
  state_t                state_next;
  logic                  chunk_tick_port;
  logic                  accept;

  logic [5:0]            channel;
  logic [2:0]            sf_code;
  logic [CHUNK_BITS-1:0] start;
  logic [11:0]           bin;
  logic [7:0]            symbols;           // symbol count - 1
  logic [14:0]           tag;

  logic [11:0]           bin_mask;
  logic [CHUNK_BITS-1:0] taken_chunk;       // chunk in which the descriptor was accepted
  logic [CHUNK_BITS-1:0] distance;          // start - taken_chunk, signed
  logic signed [CHUNK_BITS:0] ahead;        // distance - 2
  logic [CHUNK_BITS-1:0] behind;
  logic [14:0]           skip;              // whole symbols already missed
  logic                  late;
  logic [CHUNK_BITS-1:0] begin_chunk;
  logic [12:0]           marked_bin;        // N + b
  logic [7:0]            track;

  logic [SLOTS-1:0]      slot_busy;
  logic [ENTRIES-1:0]    entry_busy;
  logic                  slot_any;
  logic                  entry_any;
  logic [7:0]            slot_pick;
  logic [7:0]            entry_pick;
  logic [7:0]            slot;
  logic [7:0]            entry;

  // CHUNK COUNT
  logic                  chunk_clk;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_tick_port <= 1'b0;
      chunk_pulse <= 1'b0;
    end else begin
      chunk_tick_port <= chunk_tick;
      chunk_pulse <= chunk_tick_port;
    end
  end

  lib_clock_gate u_chunk_gate (
    .clk       (core_clk),
    .enable    (chunk_tick_port | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (chunk_clk)
  );

  always_ff @(posedge chunk_clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_now <= '0;
      desc_chunk <= '0;
      started <= 1'b0;
    end else begin
      started <= 1'b1;
      chunk_now <= started ? chunk_now + 1'b1 : '0;
      desc_chunk <= started ? chunk_now + 1'b1 : '0;
    end
  end

  // INTAKE STATE
  assign accept = desc_valid & desc_ready;
  assign late = (skip > 15'(symbols));

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept) begin
          state_next = DIFFERENCE;
        end
      end
      DIFFERENCE: begin
        state_next = SPAN;
      end
      SPAN: begin
        state_next = DECIDE;
      end
      DECIDE: begin
        state_next = late ? ERROR : SEND;
      end
      SEND: begin
        if (!(|(open_valid & ~open_ready)) && !(info_wr_valid && !info_wr_ready)) begin
          state_next = IDLE;
        end
      end
      default: begin
        if (err_ready) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      desc_ready <= 1'b0;
      late_count_pulse <= 1'b0;
      open_valid <= '0;
      info_wr_valid <= 1'b0;
      err_valid <= 1'b0;
    end else begin
      state <= state_next;
      desc_ready <= (state_next == IDLE) && started && ctrl_enable && slot_any && entry_any && !result_queue_full;
      late_count_pulse <= (state == DECIDE) && late;

      if (state == DECIDE && !late) begin
        open_valid <= '1;
        info_wr_valid <= 1'b1;
      end else begin
        open_valid <= open_valid & ~open_ready;
        if (info_wr_ready) begin
          info_wr_valid <= 1'b0;
        end
      end

      if (state == DECIDE && late) begin
        err_valid <= 1'b1;
      end else if (err_ready) begin
        err_valid <= 1'b0;
      end
    end
  end

  // BEGIN CHUNK AND LATE RULE
  // Datapath registers carry no reset: the intake state qualifies them.
  logic                  difference_step;
  logic                  span_step;
  logic                  decide_step;
  logic                  bin_load;
  logic                  accept_clk;
  logic                  bin_clk;
  logic                  difference_clk;
  logic                  span_clk;
  logic                  decide_clk;

  assign bin_mask = 12'hfff >> (3'd7 - sf_code);
  assign distance = start - taken_chunk;
  assign behind = CHUNK_BITS'(0) - CHUNK_BITS'(ahead);
  assign difference_step = (state == DIFFERENCE);
  assign span_step = (state == SPAN);
  assign decide_step = (state == DECIDE);
  assign bin_load = accept | difference_step;

  // descriptor fields
  lib_clock_gate u_accept_gate (
    .clk       (core_clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    channel <= desc_data[DESC_CHAN_LSB +: 6];
    sf_code <= desc_data[DESC_SF_LSB +: 3];
    start <= desc_data[DESC_START_LSB +: CHUNK_BITS];
    symbols <= desc_data[DESC_SYMBOLS_LSB +: 8];
    tag <= desc_data[DESC_TAG_LSB +: 15];
    taken_chunk <= chunk_now;
  end

  // peak bin
  lib_clock_gate u_bin_gate (
    .clk       (core_clk),
    .enable    (bin_load),
    .scan_en   (scan_en),
    .gated_clk (bin_clk)
  );

  always_ff @(posedge bin_clk) begin
    if (difference_step) begin
      bin <= bin & bin_mask;
    end else begin
      bin <= desc_data[DESC_BIN_LSB +: 12];
    end
  end

  // chunk difference
  lib_clock_gate u_difference_gate (
    .clk       (core_clk),
    .enable    (difference_step),
    .scan_en   (scan_en),
    .gated_clk (difference_clk)
  );

  // The margin of two chunks is taken after the signed 20-bit distance, so that a start
  // 2^19 - 1 chunks behind does not wrap to one ahead.
  always_ff @(posedge difference_clk) begin
    ahead <= $signed({distance[CHUNK_BITS-1], distance}) - (CHUNK_BITS + 1)'(2);
  end

  // skipped symbols
  lib_clock_gate u_span_gate (
    .clk       (core_clk),
    .enable    (span_step),
    .scan_en   (scan_en),
    .gated_clk (span_clk)
  );

  always_ff @(posedge span_clk) begin
    if (ahead < 0) begin
      skip <= 15'((behind + CHUNK_BITS'(bin_mask)) >> (4'(sf_code) + 4'd5));
    end else begin
      skip <= '0;
    end
  end

  // begin chunk, track count and picks
  lib_clock_gate u_decide_gate (
    .clk       (core_clk),
    .enable    (decide_step),
    .scan_en   (scan_en),
    .gated_clk (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    begin_chunk <= start + (CHUNK_BITS'(skip[7:0]) << (4'(sf_code) + 4'd5));
    marked_bin <= (13'd1 << (4'(sf_code) + 4'd5)) | 13'(bin);
    track <= symbols - skip[7:0];
    slot <= slot_pick;
    entry <= entry_pick;
  end

  // SLOT AND ENTRY MAPS
  top_lowest_free #(
    .WIDTH (SLOTS)
  ) u_slot_pick (
    .free  (~slot_busy),
    .any   (slot_any),
    .index (slot_pick)
  );

  top_lowest_free #(
    .WIDTH (ENTRIES)
  ) u_entry_pick (
    .free  (~entry_busy),
    .any   (entry_any),
    .index (entry_pick)
  );

  // The maps' enables cover every allocation step, late or not, so that the slow late
  // compare stays off the gates' enable paths. A late step leaves the maps as they are.
  logic                  slot_change;
  logic                  entry_change;
  logic                  slot_clk;
  logic                  entry_clk;

  assign slot_change = decide_step | slot_free_valid;
  assign entry_change = decide_step | entry_free_valid;

  lib_clock_gate u_slot_gate (
    .clk       (core_clk),
    .enable    (slot_change | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  lib_clock_gate u_entry_gate (
    .clk       (core_clk),
    .enable    (entry_change | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (decide_step && !late && slot_pick == 8'(i)) begin
          slot_busy[i] <= 1'b1;
        end else if (slot_free_valid && slot_free_id == 8'(i)) begin
          slot_busy[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_busy <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (decide_step && !late && entry_pick == 8'(i)) begin
          entry_busy[i] <= 1'b1;
        end else if (entry_free_valid && entry_free_id == 8'(i)) begin
          entry_busy[i] <= 1'b0;
        end
      end
    end
  end

  // MESSAGES
  always_comb begin
    open_data = '0;
    open_data[OPEN_SLOT_LSB +: 8] = slot;
    open_data[OPEN_ENTRY_LSB +: 8] = entry;
    open_data[OPEN_CHAN_LSB +: 6] = channel;
    open_data[OPEN_MARKED_BIN_LSB +: 13] = marked_bin;
    open_data[OPEN_SYMBOLS_LSB +: 8] = track;
    open_data[OPEN_BEGIN_LSB +: CHUNK_BITS] = begin_chunk;

    info_wr_entry = entry;
    info_wr_data = '0;
    info_wr_data[INFO_TAG_LSB +: 15] = tag;
    info_wr_data[INFO_START_LSB +: CHUNK_BITS] = start;
    info_wr_data[INFO_BIN_LSB +: 12] = bin;
    info_wr_data[INFO_SF_LSB +: 3] = sf_code;

    err_data = '0;
    err_data[RES_TAG_LSB +: 15] = tag;
    err_data[RES_LATE_BIT] = 1'b1;
  end

endmodule
