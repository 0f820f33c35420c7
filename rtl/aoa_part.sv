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

  // SAMPLE INTAKE
  logic                  chunk_write_valid;
  logic [8:0]            chunk_write_addr;
  logic [47:0]           chunk_write_data;
  logic                  window_start;
  logic [CHUNK_BITS-1:0] window_chunk;
  logic [CHUNK_BITS-1:0] current_chunk;

  part_sample_in u_sample_in (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .smp_valid     (smp_valid),
    .smp_chan      (smp_chan),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .chunk_tick    (chunk_tick),
    .current_chunk (current_chunk),
    .window_start  (window_start),
    .window_chunk  (window_chunk),
    .write_valid   (chunk_write_valid),
    .write_addr    (chunk_write_addr),
    .write_data    (chunk_write_data)
  );

  // CHUNK AND STATE RAMS
  logic        chunk_ram_enable;
  logic        chunk_ram_write;
  logic [8:0]  chunk_ram_addr;
  logic [63:0] chunk_ram_wdata;
  logic [63:0] chunk_ram_rdata;
  logic        state_ram_enable;
  logic        state_ram_write;
  logic [8:0]  state_ram_addr;
  logic [63:0] state_ram_wdata;
  logic [63:0] state_ram_rdata;

  lib_sram_512x64 u_chunk_ram (
    .clk    (core_clk),
    .enable (chunk_ram_enable),
    .write  (chunk_ram_write),
    .addr   (chunk_ram_addr),
    .wdata  (chunk_ram_wdata),
    .wmask  ({64{1'b1}}),
    .rdata  (chunk_ram_rdata)
  );

  lib_sram_512x64 u_state_ram (
    .clk    (core_clk),
    .enable (state_ram_enable),
    .write  (state_ram_write),
    .addr   (state_ram_addr),
    .wdata  (state_ram_wdata),
    .wmask  ({64{1'b1}}),
    .rdata  (state_ram_rdata)
  );

  // TRACKER
  logic [LANES-1:0][4:0]       lane_phase;
  logic [CHUNK_BITS-1:0]       data_chunk;
  logic [LANES-1:0][7:0]       lane_start_slot;
  logic [LANES-1:0]            lane_start_running;
  logic [LANES-1:0]            lane_desc_load;
  logic [LANES-1:0]            lane_init0_load;
  logic [LANES-1:0]            lane_init1_load;
  logic [LANES-1:0]            lane_word_load;
  logic                        word_odd;
  logic [63:0]                 state_word;
  logic [47:0]                 chunk_word;
  logic [LANES-1:0]            lane_prep_process;
  logic [LANES-1:0][7:0]       lane_prep_slot;
  logic [LANES-1:0][5:0]       lane_prep_channel;
  logic [LANES-1:0]            lane_comp_process;
  logic [LANES-1:0][5:0]       lane_comp_channel;
  logic [LANES-1:0]            lane_run_set;
  logic [LANES-1:0]            lane_tail_process;
  logic [LANES-1:0][7:0]       lane_tail_slot;
  logic [LANES-1:0][7:0]       lane_tail_entry;
  logic [LANES-1:0][7:0]       lane_tail_symbol;
  logic [LANES-1:0]            lane_tail_snap;
  logic [LANES-1:0]            lane_tail_last;
  logic [LANES-1:0]            lane_tail_late;
  logic [LANES-1:0][1:0]       lane_tail_code;
  logic [LANES-1:0][125:0]     lane_sums;
  logic                        finish_capture;
  logic [1:0]                  finish_lane;
  logic                        finish_valid;
  logic [7:0]                  finish_slot;
  logic                        finish_done;
  logic [63:0]                 finish_save_word0;
  logic [63:0]                 finish_save_word1;
  logic                        finish_snap;
  logic [2:0][31:0]            finish_snap_words;
  logic                        snap_write_valid;
  logic                        snap_write_first;
  logic [31:0]                 snap_write_data;

  part_tracker u_tracker (
    .scan_en (scan_en),
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .chunk_write_valid  (chunk_write_valid),
    .chunk_write_addr   (chunk_write_addr),
    .chunk_write_data   (chunk_write_data),
    .window_start       (window_start),
    .window_chunk       (window_chunk),
    .current_chunk      (current_chunk),
    .open_valid         (open_valid),
    .open_ready         (open_ready),
    .open_data          (open_data),
    .chunk_ram_enable   (chunk_ram_enable),
    .chunk_ram_write    (chunk_ram_write),
    .chunk_ram_addr     (chunk_ram_addr),
    .chunk_ram_wdata    (chunk_ram_wdata),
    .chunk_ram_rdata    (chunk_ram_rdata),
    .state_ram_enable   (state_ram_enable),
    .state_ram_write    (state_ram_write),
    .state_ram_addr     (state_ram_addr),
    .state_ram_wdata    (state_ram_wdata),
    .state_ram_rdata    (state_ram_rdata),
    .lane_phase         (lane_phase),
    .data_chunk         (data_chunk),
    .lane_start_slot    (lane_start_slot),
    .lane_start_running (lane_start_running),
    .lane_desc_load     (lane_desc_load),
    .lane_init0_load    (lane_init0_load),
    .lane_init1_load    (lane_init1_load),
    .lane_word_load     (lane_word_load),
    .word_odd           (word_odd),
    .state_word         (state_word),
    .chunk_word         (chunk_word),
    .lane_prep_process  (lane_prep_process),
    .lane_prep_slot     (lane_prep_slot),
    .lane_prep_channel  (lane_prep_channel),
    .lane_comp_process  (lane_comp_process),
    .lane_comp_channel  (lane_comp_channel),
    .lane_run_set       (lane_run_set),
    .finish_capture     (finish_capture),
    .finish_lane        (finish_lane),
    .finish_valid       (finish_valid),
    .finish_slot        (finish_slot),
    .finish_done        (finish_done),
    .finish_save_word0  (finish_save_word0),
    .finish_save_word1  (finish_save_word1),
    .finish_snap        (finish_snap),
    .finish_snap_words  (finish_snap_words),
    .snap_write_valid   (snap_write_valid),
    .snap_write_first   (snap_write_first),
    .snap_write_data    (snap_write_data)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    part_lane u_lane (
      .scan_en (scan_en),
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .phase          (lane_phase[lane]),
      .data_chunk     (data_chunk),
      .start_slot     (lane_start_slot[lane]),
      .start_running  (lane_start_running[lane]),
      .desc_load      (lane_desc_load[lane]),
      .init0_load     (lane_init0_load[lane]),
      .init1_load     (lane_init1_load[lane]),
      .word_load      (lane_word_load[lane]),
      .word_odd       (word_odd),
      .state_word     (state_word),
      .chunk_word     (chunk_word),
      .prep_process   (lane_prep_process[lane]),
      .prep_slot      (lane_prep_slot[lane]),
      .prep_channel   (lane_prep_channel[lane]),
      .comp_process   (lane_comp_process[lane]),
      .comp_channel   (lane_comp_channel[lane]),
      .run_set        (lane_run_set[lane]),
      .tail_process   (lane_tail_process[lane]),
      .tail_slot      (lane_tail_slot[lane]),
      .tail_entry     (lane_tail_entry[lane]),
      .tail_symbol    (lane_tail_symbol[lane]),
      .tail_snap      (lane_tail_snap[lane]),
      .tail_last      (lane_tail_last[lane]),
      .tail_late      (lane_tail_late[lane]),
      .tail_code      (lane_tail_code[lane]),
      .sums           (lane_sums[lane])
    );
  end

  // FINISH
  part_finish u_finish (
    .scan_en (scan_en),
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .capture        (finish_capture),
    .capture_lane   (finish_lane),
    .tail_process   (lane_tail_process),
    .tail_slot      (lane_tail_slot),
    .tail_entry     (lane_tail_entry),
    .tail_symbol    (lane_tail_symbol),
    .tail_snap      (lane_tail_snap),
    .tail_last      (lane_tail_last),
    .tail_late      (lane_tail_late),
    .tail_code      (lane_tail_code),
    .sums           (lane_sums),
    .valid          (finish_valid),
    .slot           (finish_slot),
    .done           (finish_done),
    .save_word0     (finish_save_word0),
    .save_word1     (finish_save_word1),
    .snap_valid     (finish_snap),
    .snap_header    (finish_snap_words[0]),
    .snap_peak      (finish_snap_words[1]),
    .snap_neighbors (finish_snap_words[2])
  );

  // SNAPSHOT FIFO
  logic        snap_ram_enable;
  logic        snap_ram_write;
  logic [7:0]  snap_ram_addr;
  logic [31:0] snap_ram_wdata;
  logic [31:0] snap_ram_rdata;

  part_snapshot_fifo u_snapshot_fifo (
    .scan_en (scan_en),
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .write_valid (snap_write_valid),
    .write_first (snap_write_first),
    .write_data  (snap_write_data),
    .snap_valid  (snap_valid),
    .snap_ready  (snap_ready),
    .snap_data   (snap_data),
    .ram_enable  (snap_ram_enable),
    .ram_write   (snap_ram_write),
    .ram_addr    (snap_ram_addr),
    .ram_wdata   (snap_ram_wdata),
    .ram_rdata   (snap_ram_rdata)
  );

  lib_sram_256x32 u_snap_ram (
    .clk    (core_clk),
    .enable (snap_ram_enable),
    .write  (snap_ram_write),
    .addr   (snap_ram_addr),
    .wdata  (snap_ram_wdata),
    .wmask  ({32{1'b1}}),
    .rdata  (snap_ram_rdata)
  );

endmodule
