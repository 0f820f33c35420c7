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
  output logic       core_rst_n_in_apb,   // asserts asynchronously, for a resynchronizer
  output logic       tbase_rst_n_in_core, // both edges on core_clk
  output logic       core_rst_n_in_tbase, // both edges on tbase_clk
  output logic       tbase_count_run,     // both edges on tbase_clk, for the counter

  output logic [3:0] part_rst_n
);

  logic [3:0] part_rst_q;
  logic       tbase_reset_late_n;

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

  // The time-base reset reaches core registers that the core reset alone clears, so it
  // is sampled as data there and never clears them at an arbitrary phase of core_clk.
  lib_sync u_tbase_in_core (
    .clk   (core_clk),
    .rst_n (core_rst_n_sync),
    .d     (tbase_rst_n),
    .q     (tbase_rst_n_in_core)
  );

  // Reads 1 after a time-base reset, so that the time base releases as it does alone.
  lib_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_in_tbase (
    .clk   (tbase_clk),
    .rst_n (tbase_rst_n_sync),
    .d     (core_rst_n),
    .q     (core_rst_n_in_tbase)
  );

  // COUNTER CLEAR
  // The time-base counter and its Gray register are cleared two tbase_clk edges after the
  // reset asserts, and never asynchronously. By then the core has stopped using the Gray
  // count, so the jump to zero is never taken as a time.
  lib_sync u_tbase_late (
    .clk   (tbase_clk),
    .rst_n (1'b1),
    .d     (tbase_rst_n_sync),
    .q     (tbase_reset_late_n)
  );

  assign tbase_count_run = tbase_rst_n_sync | tbase_reset_late_n;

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
