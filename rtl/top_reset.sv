// Reset synchronizers of the three clock domains and the partition reset fan-out.
module top_reset (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       apb_pclk,
  input  logic       apb_presetn,
  input  logic       tbase_clk,
  input  logic       tbase_rst_n,
  input  logic       scan_mode,

  // OWN DOMAINS
  output logic       core_rst_n_sync,
  output logic       apb_rst_n_sync,
  output logic       tbase_rst_n_sync,

  // SEEN IN OTHER DOMAINS
  output logic       core_rst_n_in_apb,
  output logic       tbase_rst_n_in_core,

  // HANDSHAKES BETWEEN DOMAINS
  output logic       apb_link_rst_n,     // APB side of the register handshake
  output logic       core_link_rst_n,    // core side of the register handshake
  output logic       tbase_link_rst_n,   // time-base side of the capture handshake
  output logic       capture_link_rst_n, // core side of the capture handshake

  output logic [3:0] part_rst_n
);

  logic apb_pair_rst_n;
  logic tbase_pair_rst_n;
  logic [3:0] part_rst_q;

  // OWN DOMAINS
  lib_reset_sync u_core_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_rst_n_sync)
  );

  lib_reset_sync u_apb_sync (
    .clk         (apb_pclk),
    .rst_n_async (apb_presetn),
    .scan_mode   (scan_mode),
    .rst_n       (apb_rst_n_sync)
  );

  lib_reset_sync u_tbase_sync (
    .clk         (tbase_clk),
    .rst_n_async (tbase_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (tbase_rst_n_sync)
  );

  // SEEN IN OTHER DOMAINS
  lib_reset_sync u_core_in_apb (
    .clk         (apb_pclk),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_rst_n_in_apb)
  );

  lib_reset_sync u_tbase_in_core (
    .clk         (core_clk),
    .rst_n_async (tbase_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (tbase_rst_n_in_core)
  );

  // HANDSHAKES BETWEEN DOMAINS
  // Both raw resets are combined ahead of one synchronizer per side, so each side of a
  // handshake is held idle while either domain is in reset and releases in its own clock.
  assign apb_pair_rst_n = core_rst_n & apb_presetn;
  assign tbase_pair_rst_n = core_rst_n & tbase_rst_n;

  lib_reset_sync u_apb_link (
    .clk         (apb_pclk),
    .rst_n_async (apb_pair_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (apb_link_rst_n)
  );

  lib_reset_sync u_core_link (
    .clk         (core_clk),
    .rst_n_async (apb_pair_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_link_rst_n)
  );

  lib_reset_sync u_tbase_link (
    .clk         (tbase_clk),
    .rst_n_async (tbase_pair_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (tbase_link_rst_n)
  );

  lib_reset_sync u_capture_link (
    .clk         (core_clk),
    .rst_n_async (tbase_pair_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (capture_link_rst_n)
  );

  // PARTITION FAN-OUT
  // One register per partition, placed beside it. The scan_mode term keeps the
  // partitions out of reset while shift data passes through these registers.
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      part_rst_q <= '0;
    end else begin
      part_rst_q <= '1;
    end
  end

  assign part_rst_n = part_rst_q | {4{scan_mode}};

endmodule
