// Sample intake: port registers, chunk numbering, the pairing store and chunk RAM word writes.
module part_sample_in
  import aoa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // SAMPLE PORT
  input  logic                  smp_valid,
  input  logic [5:0]            smp_chan,
  input  logic [11:0]           smp_i,
  input  logic [11:0]           smp_q,

  // CHUNK NUMBERING
  output logic                  chunk_tick,
  output logic [CHUNK_BITS-1:0] current_chunk,
  output logic                  window_start,
  output logic [CHUNK_BITS-1:0] window_chunk,

  // CHUNK RAM WRITES
  output logic                  write_valid,
  output logic [8:0]            write_addr,
  output logic [47:0]           write_data
);

  // PORT REGISTERS
  logic        port_valid;
  logic [5:0]  port_chan;
  logic [23:0] port_sample;   // {q, i}

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_chan <= smp_chan;
    port_sample <= {smp_q, smp_i};
  end

  // CHUNK NUMBERING
  logic       first_channel;
  logic       started;
  logic       primed;         // chunk 0 complete, so lane windows may run
  logic [2:0] sample_index;

  assign first_channel = port_valid && port_chan == 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      primed <= 1'b0;
      sample_index <= 3'd0;
      current_chunk <= '0;
      chunk_tick <= 1'b0;
    end else begin
      chunk_tick <= first_channel & (~started | sample_index == 3'd7);
      if (first_channel) begin
        started <= 1'b1;
        if (!started) begin
          sample_index <= 3'd0;
          current_chunk <= '0;
        end else begin
          sample_index <= sample_index + 3'd1;
          if (sample_index == 3'd7) begin
            current_chunk <= current_chunk + 1'b1;
            primed <= 1'b1;
          end
        end
      end
    end
  end

  // SECOND STAGE
  logic        stage_valid;
  logic [5:0]  stage_chan;
  logic [23:0] stage_sample;
  logic        stage_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= port_valid & (started | port_chan == 6'd0);
    end
  end

  // Second stage gate
  // The stage loads valid samples only, so the write data to every store entry stays still
  // in the idle cycles.
  lib_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (port_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_chan <= port_chan;
    stage_sample <= port_sample;
  end

  // PAIRING STORE
  // Each line is a ring that takes one sample of its channel parity at its pointer. The entry
  // at the pointer is the oldest, which in the even ring is the channel's previous sample. In
  // the odd ring it is the sample two passes back, and the entry half a lap away is the one a
  // pass back.
  logic        even_push;
  logic        odd_push;
  logic [4:0]  even_pointer;
  logic [5:0]  odd_pointer;
  logic [23:0] even_store [32];
  logic [23:0] odd_store [64];

  assign even_push = stage_valid & ~stage_chan[0];
  assign odd_push = stage_valid & stage_chan[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_pointer <= '0;
      odd_pointer <= '0;
    end else begin
      if (even_push) begin
        even_pointer <= even_pointer + 5'd1;
      end
      if (odd_push) begin
        odd_pointer <= odd_pointer + 6'd1;
      end
    end
  end

  // Even ring, a gate per entry
  for (genvar e = 0; e < 32; e++) begin : g_even_entry
    logic        enable;
    logic        gated_clk;
    logic [23:0] stored;

    assign enable = even_push & (even_pointer == 5'(e));

    lib_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= stage_sample;
    end

    assign even_store[e] = stored;
  end

  // Odd ring, a gate per entry
  for (genvar e = 0; e < 64; e++) begin : g_odd_entry
    logic        enable;
    logic        gated_clk;
    logic [23:0] stored;

    assign enable = odd_push & (odd_pointer == 6'(e));

    lib_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= stage_sample;
    end

    assign odd_store[e] = stored;
  end

  // Ring reads
  logic [23:0] even_previous;   // one pass back
  logic [23:0] odd_low;
  logic [23:0] odd_high;
  logic [23:0] odd_previous;    // one pass back
  logic [23:0] odd_earlier;     // two passes back

  assign even_previous = even_store[even_pointer];
  assign odd_low = odd_store[{1'b0, odd_pointer[4:0]}];
  assign odd_high = odd_store[{1'b1, odd_pointer[4:0]}];
  assign odd_previous = odd_pointer[5] ? odd_low : odd_high;
  assign odd_earlier = odd_pointer[5] ? odd_high : odd_low;

  // WORD WRITES
  // An even channel completes its pair in odd passes, two cycles before the next odd channel.
  // Both parities issue their write at an odd channel's sample, so writes are exactly 4 cycles apart.
  logic even_pair;
  logic odd_pair;
  logic write_clk;
  logic window_clk;

  assign even_pair = even_push & sample_index[0];
  assign odd_pair = odd_push & ~sample_index[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      window_start <= 1'b0;
    end else begin
      write_valid <= odd_push;
      window_start <= odd_push & primed & stage_chan == 6'd1 & sample_index == 3'd1;
    end
  end

  // Word register gate
  lib_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (even_pair | odd_pair),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (even_pair) begin
      write_data <= {stage_sample, even_previous};
      write_addr <= {current_chunk[0], stage_chan, sample_index[2:1]};
    end else begin
      write_data <= {odd_previous, odd_earlier};
      write_addr <= {current_chunk[0] ^ (sample_index == 3'd0), stage_chan, sample_index[2:1] - 2'd1};
    end
  end

  // Window chunk gate
  lib_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (odd_push & stage_chan == 6'd1),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_chunk <= current_chunk - 1'b1;
  end

endmodule
