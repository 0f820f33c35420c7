// One antenna partition: sample intake, slot tracking, dechirp lanes and snapshot link.
module aoa_part
  import aoa_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // SCAN
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out,

  // SAMPLES, SOUTH
  input  logic                   smp_valid,
  input  logic [5:0]             smp_chan,
  input  logic [11:0]            smp_i,
  input  logic [11:0]            smp_q,

  // SLOT-OPEN LINK
  input  logic                   open_valid,
  output logic                   open_ready,
  input  logic [63:0]            open_data,

  // SNAPSHOT LINK
  output logic                   snap_valid,
  input  logic                   snap_ready,
  output logic [31:0]            snap_data,

  output logic                   chunk_tick
);

  // Chains are stitched in the layout.
  assign scan_out = '0;

endmodule
