// Four-antenna chirp angle-of-arrival and time-stamp estimator.
module aoa_top
  import aoa_pkg::*;
#(
  parameter int OPEN_RELAYS0 = 1,
  parameter int OPEN_RELAYS1 = 1,
  parameter int OPEN_RELAYS2 = 1,
  parameter int OPEN_RELAYS3 = 1,
  parameter int SNAP_RELAYS0 = 1,
  parameter int SNAP_RELAYS1 = 1,
  parameter int SNAP_RELAYS2 = 1,
  parameter int SNAP_RELAYS3 = 1
) (
  // CLOCKS AND RESETS
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  apb_pclk,
  input  logic                  apb_presetn,
  input  logic                  tbase_clk,
  input  logic                  tbase_rst_n,

  // SAMPLES, SOUTH
  input  logic                  smp0_valid,
  input  logic [5:0]            smp0_chan,
  input  logic [11:0]           smp0_i,
  input  logic [11:0]           smp0_q,
  input  logic                  smp1_valid,
  input  logic [5:0]            smp1_chan,
  input  logic [11:0]           smp1_i,
  input  logic [11:0]           smp1_q,
  input  logic                  smp2_valid,
  input  logic [5:0]            smp2_chan,
  input  logic [11:0]           smp2_i,
  input  logic [11:0]           smp2_q,
  input  logic                  smp3_valid,
  input  logic [5:0]            smp3_chan,
  input  logic [11:0]           smp3_i,
  input  logic [11:0]           smp3_q,

  // DESCRIPTORS, WEST
  input  logic                  desc_valid,
  output logic                  desc_ready,
  input  logic [63:0]           desc_data,
  output logic [CHUNK_BITS-1:0] desc_chunk,

  // RESULTS, NORTH
  output logic                  res_valid,
  input  logic                  res_ready,
  output logic [63:0]           res_data,

  // APB, NORTH
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // TIME BASE, NORTH
  input  logic                  tbase_sync,

  // SCAN
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

endmodule
