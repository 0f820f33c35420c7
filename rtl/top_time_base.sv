// Free-running time-base counter with Gray output and tbase_sync capture handed to the core.
module top_time_base (
  // TIME-BASE DOMAIN
  input  logic        tbase_clk,
  input  logic        scan_en,   // forces the clock gates open in shift
  input  logic        tbase_rst_n,
  input  logic        tbase_count_run,
  input  logic        core_rst_n_in_tbase,
  input  logic        tbase_sync,
  output logic [31:0] gray,

  // CORE DOMAIN
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [31:0] capture_value,
  output logic [7:0]  capture_count
);

  logic [31:0] count;
  logic        sync_port;
  logic        sync_prev;
  logic        sync_rise;
  logic [31:0] live_value;
  logic        fresh;
  logic        request;
  logic        request_seen;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic [31:0] hold_value;
  logic        launch;
  logic        live_clk;
  logic        hold_clk;
  logic        capture_clk;
  logic        delivered;
  logic [2:0]  settle;
  logic        link_up;

  // COUNTER AND GRAY CODE
  // Cleared synchronously, so that the Gray count never jumps at an arbitrary phase of
  // core_clk.
  always_ff @(posedge tbase_clk) begin
    if (!tbase_count_run) begin
      count <= '0;
      gray <= '0;
    end else begin
      count <= count + 32'd1;
      gray <= count ^ (count >> 1);
    end
  end

  // CAPTURE ON TBASE_SYNC RISING EDGE
  always_ff @(posedge tbase_clk or negedge tbase_rst_n) begin
    if (!tbase_rst_n) begin
      sync_port <= 1'b0;
      sync_prev <= 1'b0;
    end else begin
      sync_port <= tbase_sync;
      sync_prev <= sync_port;
    end
  end

  assign sync_rise = sync_port & ~sync_prev;

  lib_clock_gate u_live_gate (
    .clk       (tbase_clk),
    .enable    (sync_rise | ~tbase_rst_n),
    .scan_en   (scan_en),
    .gated_clk (live_clk)
  );

  always_ff @(posedge live_clk or negedge tbase_rst_n) begin
    if (!tbase_rst_n) begin
      live_value <= '0;
    end else begin
      live_value <= count;
    end
  end

  // HANDSHAKE, TIME-BASE SIDE
  // Four-phase handshake: the request stays high until the acknowledge is seen, and the
  // next one waits until the acknowledge has fallen. Each side is cleared by its own reset
  // alone, so a cleared request only withdraws its capture. The hold register stays
  // stable until the handshake is idle again, so a capture during a transfer is delivered
  // afterwards. A pending capture is dropped while the core reset is seen here.
  lib_sync u_acknowledge_sync (
    .clk   (tbase_clk),
    .rst_n (tbase_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign launch = fresh & ~request & ~acknowledge_seen;

  always_ff @(posedge tbase_clk or negedge tbase_rst_n) begin
    if (!tbase_rst_n) begin
      fresh <= 1'b0;
      request <= 1'b0;
    end else begin
      if (!core_rst_n_in_tbase) begin
        fresh <= 1'b0;
      end else if (sync_rise) begin
        fresh <= 1'b1;
      end else if (launch) begin
        fresh <= 1'b0;
      end
      if (launch) begin
        request <= 1'b1;
      end else if (acknowledge_seen) begin
        request <= 1'b0;
      end
    end
  end

  lib_clock_gate u_hold_gate (
    .clk       (tbase_clk),
    .enable    (launch),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_value <= live_value;
  end

  // HANDSHAKE, CORE SIDE
  // The acknowledge follows the request one cycle later, and a capture is delivered in
  // the cycle between. For four cycles after a core reset nothing is delivered, so a
  // request still raised from before the reset is retired without a delivery.
  lib_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign link_up = settle[2];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settle <= '0;
      acknowledge <= 1'b0;
    end else begin
      if (!link_up) begin
        settle <= settle + 3'd1;
      end
      acknowledge <= request_seen;
    end
  end

  // Captures are counted as they are delivered, so the count follows the core reset
  // alone and runs on across a time-base reset.
  assign delivered = link_up & request_seen & ~acknowledge;

  lib_clock_gate u_capture_gate (
    .clk       (core_clk),
    .enable    (delivered | ~core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      capture_value <= '0;
      capture_count <= '0;
    end else begin
      capture_value <= hold_value;
      capture_count <= capture_count + 8'd1;
    end
  end

endmodule
