// Time-base sampling per chunk, ticks-per-chunk measurement and arrival-time conversion.
module top_timestamp
  import aoa_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  scan_en,  // forces the clock gates open in shift
  input  logic                  rst_n,

  // TIME BASE
  input  logic [31:0]           gray,               // time-base domain
  input  logic                  tbase_rst_n_in_core,

  // CHUNK COUNT
  input  logic                  chunk_pulse,        // chunk_now has just advanced
  input  logic [CHUNK_BITS-1:0] chunk_now,

  // CONTROL AND STATUS
  input  logic [4:0]            window_log2,
  input  logic                  window_write,
  output logic [24:0]           ratio,
  output logic                  ratio_valid,
  output logic                  reanchored,

  // SEARCH RESULTS IN
  input  logic                  found_valid,
  output logic                  found_ready,
  input  logic [7:0]            found_entry,
  input  logic [7:0]            found_angle,
  input  logic                  found_weak,
  input  logic [63:0]           found_info,

  // RESULTS OUT
  output logic                  rq_valid,
  input  logic                  rq_ready,
  output logic [63:0]           rq_data,
  output logic                  entry_free_valid,
  output logic [7:0]            entry_free_id
);

  typedef enum logic [2:0] {
    IDLE,
    DIFFERENCE,
    SCALE,
    MULTIPLY,
    ROUND,
    SUM,
    OFFER
  } state_t;

  logic [31:0]           gray_seen;
  logic [31:0]           time_next;
  logic [31:0]           time_now;
  logic [1:0]            settle;
  logic                  usable;

  logic                  anchor_valid;
  logic                  lost;
  logic                  restart;
  logic [CHUNK_BITS-1:0] anchor_chunk;
  logic [31:0]           anchor_time;
  logic [CHUNK_BITS-1:0] epoch_chunk;
  logic [CHUNK_BITS-1:0] window_span;
  logic [CHUNK_BITS-1:0] window_length;
  logic [31:0]           window_ticks;
  logic [43:0]           window_scaled;
  logic [24:0]           ratio_measured;

  state_t                state;
  logic [4:0]            step;
  logic [7:0]            entry;
  logic [7:0]            angle;
  logic                  weak_vector;
  logic [14:0]           tag;
  logic [CHUNK_BITS-1:0] start;
  logic [11:0]           bin;
  logic [2:0]            sf_code;
  logic signed [6:0]     frac;
  logic                  link_flag;
  logic                  time_flag;
  logic signed [CHUNK_BITS-1:0] distance;
  logic [11:0]           offset;
  logic [11:0]           bin_mask;
  logic signed [27:0]    arrival;
  logic signed [20:0]    arrival_chunks;
  logic [52:0]           product;
  logic signed [28:0]    partial;
  logic signed [29:0]    rounded;
  logic [31:0]           stamp;

  // GRAY COUNT CROSSING
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_gray_sync
    lib_sync u_sync (
      .clk   (core_clk),
      .rst_n (rst_n),
      .d     (gray[bit_index]),
      .q     (gray_seen[bit_index])
    );
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      time_next[i] = ^(gray_seen >> i);
    end
  end

  // The count is usable three cycles after the core and the time base are both out of
  // reset, once the synchronizers and the decode register hold a settled count.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_now <= '0;
      settle <= '0;
    end else begin
      time_now <= time_next;
      if (!tbase_rst_n_in_core) begin
        settle <= '0;
      end else if (!usable) begin
        settle <= settle + 2'd1;
      end
    end
  end

  assign usable = (settle == 2'd3);

  always_ff @(posedge core_clk) begin
    if (usable && tbase_rst_n_in_core) begin
      assert (time_next - time_now <= 32'd1)
        else $error("time-base count stepped from %h to %h", time_now, time_next);
    end
  end

  // WINDOW AND ANCHOR
  // The anchor is also the window start, so its age is the window span. Every tick that
  // restarts or ends a window moves it.
  assign window_span = chunk_now - anchor_chunk;
  assign window_length = CHUNK_BITS'(1) << window_log2;
  assign window_ticks = time_now - anchor_time;
  assign window_scaled = {12'd0, window_ticks} << (5'd16 - window_log2);
  assign ratio_measured = (|window_scaled[43:25]) ? '1 : window_scaled[24:0];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      anchor_valid <= 1'b0;
      lost <= 1'b0;
      restart <= 1'b0;
    end else begin
      if (chunk_pulse && usable) begin
        restart <= 1'b0;
      end else if (window_write) begin
        restart <= 1'b1;
      end

      if (!tbase_rst_n_in_core && anchor_valid) begin
        lost <= 1'b1;
      end

      if (chunk_pulse && usable) begin
        if (!anchor_valid || lost) begin
          anchor_valid <= 1'b1;
          if (lost) begin
            lost <= 1'b0;
          end
        end
      end
    end
  end

  // Load conditions at a chunk tick
  // The gates of these reset banks also open in reset. A two-state bench that starts with
  // the reset low sees no reset edge, and resets the banks only at a clock edge.
  logic tick;
  logic take_anchor;
  logic restart_now;
  logic window_end;
  logic anchor_load;
  logic epoch_load;
  logic ratio_load;
  logic anchor_clk;
  logic epoch_clk;
  logic ratio_clk;

  assign tick = chunk_pulse & usable;
  assign take_anchor = ~anchor_valid | lost;
  assign restart_now = restart | window_write;
  assign window_end = (window_span == window_length);
  assign ratio_load = tick & ~take_anchor & ~restart_now & window_end;
  assign anchor_load = tick & (take_anchor | restart_now | window_end);
  assign epoch_load = tick & lost;

  // Anchor registers
  lib_clock_gate u_anchor_gate (
    .clk       (core_clk),
    .enable    (anchor_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (anchor_clk)
  );

  always_ff @(posedge anchor_clk or negedge rst_n) begin
    if (!rst_n) begin
      anchor_chunk <= '0;
      anchor_time <= '0;
    end else begin
      anchor_chunk <= chunk_now;
      anchor_time <= time_now;
    end
  end

  // Epoch registers
  lib_clock_gate u_epoch_gate (
    .clk       (core_clk),
    .enable    (epoch_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (epoch_clk)
  );

  always_ff @(posedge epoch_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_chunk <= '0;
      reanchored <= 1'b0;
    end else begin
      epoch_chunk <= chunk_now;
      reanchored <= 1'b1;
    end
  end

  // Ratio registers
  lib_clock_gate u_ratio_gate (
    .clk       (core_clk),
    .enable    (ratio_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (ratio_clk)
  );

  always_ff @(posedge ratio_clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio <= 25'd256 << 16;
      ratio_valid <= 1'b0;
    end else begin
      ratio <= ratio_measured;
      ratio_valid <= 1'b1;
    end
  end

  // CONVERSION
  assign found_ready = (state == IDLE);
  assign rq_valid = (state == OFFER);
  assign bin_mask = 12'hfff >> (3'd7 - sf_code);
  assign arrival_chunks = 21'(distance) + 21'(offset);
  assign partial = $signed({product[52], product[52:25]}) + (product[0] ? 29'(arrival) : 29'sd0);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      entry_free_valid <= 1'b0;
    end else begin
      entry_free_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (found_valid) begin
            state <= DIFFERENCE;
          end
        end
        DIFFERENCE: begin
          state <= SCALE;
        end
        SCALE: begin
          step <= '0;
          state <= MULTIPLY;
        end
        MULTIPLY: begin
          step <= step + 5'd1;
          if (step == 5'd24) begin
            state <= ROUND;
          end
        end
        ROUND: begin
          state <= SUM;
        end
        SUM: begin
          state <= OFFER;
        end
        default: begin
          if (rq_ready) begin
            entry_free_valid <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Datapath registers need no reset: the state machine qualifies every one of them.
  always_ff @(posedge core_clk) begin
    if (state == IDLE) begin
      entry <= found_entry;
      angle <= found_angle;
      weak_vector <= found_weak;
      tag <= found_info[INFO_TAG_LSB +: 15];
      start <= found_info[INFO_START_LSB +: CHUNK_BITS];
      bin <= found_info[INFO_BIN_LSB +: 12];
      sf_code <= found_info[INFO_SF_LSB +: 3];
      frac <= found_info[INFO_FRAC_LSB +: 7];
      link_flag <= found_info[INFO_LATE_BIT];
    end
  end

  // Conversion steps
  logic difference_load;
  logic stamp_load;
  logic arrival_load;
  logic product_load;
  logic rounded_load;
  logic difference_clk;
  logic stamp_clk;
  logic arrival_clk;
  logic product_clk;
  logic rounded_clk;

  assign difference_load = (state == DIFFERENCE);
  assign stamp_load = (state == DIFFERENCE) | (state == SUM);
  assign arrival_load = (state == SCALE);
  assign product_load = (state == SCALE) | (state == MULTIPLY);
  assign rounded_load = (state == ROUND);

  // Difference registers
  lib_clock_gate u_difference_gate (
    .clk       (core_clk),
    .enable    (difference_load),
    .scan_en   (scan_en),
    .gated_clk (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    distance <= start - anchor_chunk;
    offset <= (12'd0 - bin) & bin_mask;
    time_flag <= !anchor_valid || lost || (reanchored && $signed(start - epoch_chunk) < 0);
  end

  // Stamp register
  lib_clock_gate u_stamp_gate (
    .clk       (core_clk),
    .enable    (stamp_load),
    .scan_en   (scan_en),
    .gated_clk (stamp_clk)
  );

  always_ff @(posedge stamp_clk) begin
    if (state == SUM) begin
      stamp <= stamp + 32'(rounded);
    end else begin
      stamp <= anchor_time;
    end
  end

  // Arrival register
  lib_clock_gate u_arrival_gate (
    .clk       (core_clk),
    .enable    (arrival_load),
    .scan_en   (scan_en),
    .gated_clk (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival <= $signed({arrival_chunks, 7'd0}) - 28'(frac);
  end

  // Product register
  lib_clock_gate u_product_gate (
    .clk       (core_clk),
    .enable    (product_load),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (state == MULTIPLY) begin
      product <= {partial, product[24:1]};
    end else begin
      product <= {28'd0, ratio};
    end
  end

  // Rounded register
  lib_clock_gate u_rounded_gate (
    .clk       (core_clk),
    .enable    (rounded_load),
    .scan_en   (scan_en),
    .gated_clk (rounded_clk)
  );

  always_ff @(posedge rounded_clk) begin
    rounded <= $signed(product[52:23]) + $signed({29'd0, product[22]});
  end

  assign entry_free_id = entry;

  always_comb begin
    rq_data = '0;
    rq_data[RES_TAG_LSB +: 15] = tag;
    rq_data[RES_ANGLE_LSB +: 8] = angle;
    rq_data[RES_TIME_LSB +: 32] = stamp;
    rq_data[RES_TIME_FLAG_BIT] = time_flag;
    rq_data[RES_LINK_FLAG_BIT] = link_flag;
    rq_data[RES_WEAK_BIT] = weak_vector;
  end

endmodule
