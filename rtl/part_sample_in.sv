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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= port_valid & (started | port_chan == 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    stage_chan <= port_chan;
    stage_sample <= port_sample;
  end

  // PAIRING STORE
  // Channels arrive in a fixed order, so the store is two delay lines that shift once per
  // sample of their channel parity: tap 31 of the even line is the channel's previous sample,
  // taps 31 and 63 of the odd line are its two previous samples.
  logic        even_shift;
  logic        odd_shift;
  logic        even_clk;
  logic        odd_clk;
  logic [23:0] even_store [32];
  logic [23:0] odd_store [64];

  assign even_shift = stage_valid & ~stage_chan[0];
  assign odd_shift = stage_valid & stage_chan[0];

  lib_clock_gate u_even_gate (
    .clk       (clk),
    .enable    (even_shift),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  lib_clock_gate u_odd_gate (
    .clk       (clk),
    .enable    (odd_shift),
    .scan_en   (scan_en),
    .gated_clk (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    even_store[0] <= stage_sample;
    for (int k = 1; k < 32; k++) begin
      even_store[k] <= even_store[k-1];
    end
  end

  always_ff @(posedge odd_clk) begin
    odd_store[0] <= stage_sample;
    for (int k = 1; k < 64; k++) begin
      odd_store[k] <= odd_store[k-1];
    end
  end

  // WORD WRITES
  // An even channel completes its pair in odd passes, two cycles before the next odd channel.
  // Both parities issue their write at an odd channel's sample, so writes are exactly 4 cycles apart.
  logic even_pair;
  logic odd_pair;

  assign even_pair = even_shift & sample_index[0];
  assign odd_pair = odd_shift & ~sample_index[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      window_start <= 1'b0;
    end else begin
      write_valid <= odd_shift;
      window_start <= odd_shift & primed & stage_chan == 6'd1 & sample_index == 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (even_pair) begin
      write_data <= {stage_sample, even_store[31]};
      write_addr <= {current_chunk[0], stage_chan, sample_index[2:1]};
    end else if (odd_pair) begin
      write_data <= {odd_store[31], odd_store[63]};
      write_addr <= {current_chunk[0] ^ (sample_index == 3'd0), stage_chan, sample_index[2:1] - 2'd1};
    end
    if (odd_shift && stage_chan == 6'd1) begin
      window_chunk <= current_chunk - 1'b1;
    end
  end

endmodule
