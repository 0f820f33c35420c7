module relay_tb #(
  parameter int OPEN_RELAYS0 = 0,
  parameter int OPEN_RELAYS1 = 1,
  parameter int OPEN_RELAYS2 = 2,
  parameter int OPEN_RELAYS3 = 3,
  parameter int SNAP_RELAYS0 = 3,
  parameter int SNAP_RELAYS1 = 2,
  parameter int SNAP_RELAYS2 = 1,
  parameter int SNAP_RELAYS3 = 0
);

  import aoa_pkg::*;

  // CLOCKS AND RESETS
  logic                  core_clk;
  logic                  core_rst_n;
  logic                  apb_pclk;
  logic                  apb_presetn;
  logic                  tbase_clk;
  logic                  tbase_rst_n;

  // SAMPLES
  logic                  smp0_valid;
  logic [5:0]            smp0_chan;
  logic [11:0]           smp0_i;
  logic [11:0]           smp0_q;
  logic                  smp1_valid;
  logic [5:0]            smp1_chan;
  logic [11:0]           smp1_i;
  logic [11:0]           smp1_q;
  logic                  smp2_valid;
  logic [5:0]            smp2_chan;
  logic [11:0]           smp2_i;
  logic [11:0]           smp2_q;
  logic                  smp3_valid;
  logic [5:0]            smp3_chan;
  logic [11:0]           smp3_i;
  logic [11:0]           smp3_q;

  // DESCRIPTORS AND RESULTS
  logic                  desc_valid;
  logic                  desc_ready;
  logic [63:0]           desc_data;
  logic [CHUNK_BITS-1:0] desc_chunk;
  logic                  res_valid;
  logic                  res_ready;
  logic [63:0]           res_data;

  // APB AND TIME BASE
  logic                  apb_psel;
  logic                  apb_penable;
  logic                  apb_pwrite;
  logic [11:0]           apb_paddr;
  logic [31:0]           apb_pwdata;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;
  logic                  tbase_sync;

  // SCAN
  logic                  scan_en;
  logic                  scan_mode;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;

  aoa_harness harness (.*);

  aoa_top #(
    .OPEN_RELAYS0 (OPEN_RELAYS0),
    .OPEN_RELAYS1 (OPEN_RELAYS1),
    .OPEN_RELAYS2 (OPEN_RELAYS2),
    .OPEN_RELAYS3 (OPEN_RELAYS3),
    .SNAP_RELAYS0 (SNAP_RELAYS0),
    .SNAP_RELAYS1 (SNAP_RELAYS1),
    .SNAP_RELAYS2 (SNAP_RELAYS2),
    .SNAP_RELAYS3 (SNAP_RELAYS3)
  ) dut (.*);

endmodule
