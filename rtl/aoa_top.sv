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

  localparam int OPEN_RELAYS [4] = '{OPEN_RELAYS0, OPEN_RELAYS1, OPEN_RELAYS2, OPEN_RELAYS3};
  localparam int SNAP_RELAYS [4] = '{SNAP_RELAYS0, SNAP_RELAYS1, SNAP_RELAYS2, SNAP_RELAYS3};

  // resets
  logic                  core_reset_n;
  logic                  apb_reset_n;
  logic                  tbase_reset_n;
  logic                  core_reset_n_in_apb;
  logic                  tbase_reset_n_in_core;
  logic                  tbase_count_run;
  logic                  core_reset_n_in_tbase;
  logic [3:0]            part_reset_n;

  // chunk count and control
  logic [3:0]            chunk_tick;
  logic [CHUNK_BITS-1:0] chunk_now;
  logic                  chunk_pulse;
  logic                  started;
  logic                  ctrl_enable;
  logic [4:0]            window_log2;
  logic                  window_write;
  logic                  late_count_pulse;
  logic                  link_error_pulse;

  // slot-open links, stage 0 at the descriptor unit, stage 3 at the partition
  logic [3:0]            open_valid;
  logic [3:0]            open_ready;
  logic [63:0]           open_data;
  logic [3:0]            open_part_valid;
  logic [3:0]            open_part_ready;
  logic [3:0][63:0]      open_part_data;

  // snapshot links, stage 0 at the partition, stage 3 at the join
  logic [3:0]            snap_part_valid;
  logic [3:0]            snap_part_ready;
  logic [3:0][31:0]      snap_part_data;
  logic [3:0]            snap_valid;
  logic [3:0]            snap_ready;
  logic [3:0][31:0]      snap_data;

  // snapshot sets
  logic                  set_valid;
  logic                  set_ready;
  logic [7:0]            set_entry;
  logic [7:0]            set_symbol;
  logic                  set_last;
  logic                  set_late;
  logic [3:0]            set_exp;
  logic [127:0]          set_x;
  logic [17:0]           set_m_lo;
  logic [17:0]           set_m_hi;
  logic [18:0]           set_m_peak;
  logic                  slot_free_valid;
  logic [7:0]            slot_free_id;

  // entry info, ended list, eigen reads
  logic                  info_wr_valid;
  logic                  info_wr_ready;
  logic [7:0]            info_wr_entry;
  logic [63:0]           info_wr_data;
  logic                  ended_valid;
  logic                  ended_ready;
  logic [7:0]            ended_entry;
  logic                  next_valid;
  logic                  next_ready;
  logic [7:0]            next_entry;
  logic                  eig_rd_valid;
  logic                  eig_rd_ready;
  logic [7:0]            eig_rd_entry;
  logic                  eig_rd_beat_valid;
  logic [2:0]            eig_rd_beat;
  logic [63:0]           eig_rd_word;

  // vectors and search results
  logic                  vec_valid;
  logic                  vec_ready;
  logic [7:0]            vec_entry;
  logic [127:0]          vec_v;
  logic                  vec_weak;
  logic [63:0]           vec_info;
  logic                  eig_busy;
  logic                  man_wr_valid;
  logic                  man_wr_ready;
  logic [8:0]            man_wr_addr;
  logic [63:0]           man_wr_data;
  logic                  found_valid;
  logic                  found_ready;
  logic [7:0]            found_entry;
  logic [7:0]            found_angle;
  logic                  found_weak;
  logic [63:0]           found_info;

  // results
  logic                  rq_valid;
  logic                  rq_ready;
  logic [63:0]           rq_data;
  logic                  err_valid;
  logic                  err_ready;
  logic [63:0]           err_data;
  logic                  entry_free_valid;
  logic [7:0]            entry_free_id;
  logic                  result_queue_full;
  logic [7:0]            results_queued;

  // time base
  logic [31:0]           tbase_gray;
  logic [31:0]           capture_value;
  logic [7:0]            capture_count;
  logic [24:0]           ratio;
  logic                  ratio_valid;
  logic                  reanchored;

  // RAM pins
  logic                  cov0_enable;
  logic                  cov0_write;
  logic [8:0]            cov0_addr;
  logic [63:0]           cov0_wdata;
  logic [63:0]           cov0_wmask;
  logic [63:0]           cov0_rdata;
  logic                  cov1_enable;
  logic                  cov1_write;
  logic [8:0]            cov1_addr;
  logic [63:0]           cov1_wdata;
  logic [63:0]           cov1_wmask;
  logic [63:0]           cov1_rdata;
  logic                  man_enable;
  logic                  man_write;
  logic [8:0]            man_addr;
  logic [63:0]           man_wdata;
  logic [63:0]           man_wmask;
  logic [63:0]           man_rdata;
  logic                  result_enable;
  logic                  result_write;
  logic [7:0]            result_addr;
  logic [31:0]           result_wdata;
  logic [31:0]           result_wmask;
  logic [31:0]           result_rdata;

  // RESETS
  top_reset u_reset (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .apb_pclk            (apb_pclk),
    .apb_presetn         (apb_presetn),
    .tbase_clk           (tbase_clk),
    .tbase_rst_n         (tbase_rst_n),
    .scan_mode           (scan_mode),
    .core_rst_n_sync     (core_reset_n),
    .apb_rst_n_sync      (apb_reset_n),
    .tbase_rst_n_sync    (tbase_reset_n),
    .core_rst_n_in_apb   (core_reset_n_in_apb),
    .tbase_rst_n_in_core (tbase_reset_n_in_core),
    .core_rst_n_in_tbase (core_reset_n_in_tbase),
    .tbase_count_run     (tbase_count_run),
    .part_rst_n          (part_reset_n)
  );

  // PARTITIONS
  aoa_part u_part0 (
    .core_clk   (core_clk),
    .core_rst_n (part_reset_n[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[10:0]),
    .scan_out   (scan_out[10:0]),
    .smp_valid  (smp0_valid),
    .smp_chan   (smp0_chan),
    .smp_i      (smp0_i),
    .smp_q      (smp0_q),
    .open_valid (open_part_valid[0]),
    .open_ready (open_part_ready[0]),
    .open_data  (open_part_data[0]),
    .snap_valid (snap_part_valid[0]),
    .snap_ready (snap_part_ready[0]),
    .snap_data  (snap_part_data[0]),
    .chunk_tick (chunk_tick[0])
  );

  aoa_part u_part1 (
    .core_clk   (core_clk),
    .core_rst_n (part_reset_n[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[21:11]),
    .scan_out   (scan_out[21:11]),
    .smp_valid  (smp1_valid),
    .smp_chan   (smp1_chan),
    .smp_i      (smp1_i),
    .smp_q      (smp1_q),
    .open_valid (open_part_valid[1]),
    .open_ready (open_part_ready[1]),
    .open_data  (open_part_data[1]),
    .snap_valid (snap_part_valid[1]),
    .snap_ready (snap_part_ready[1]),
    .snap_data  (snap_part_data[1]),
    .chunk_tick (chunk_tick[1])
  );

  aoa_part u_part2 (
    .core_clk   (core_clk),
    .core_rst_n (part_reset_n[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[32:22]),
    .scan_out   (scan_out[32:22]),
    .smp_valid  (smp2_valid),
    .smp_chan   (smp2_chan),
    .smp_i      (smp2_i),
    .smp_q      (smp2_q),
    .open_valid (open_part_valid[2]),
    .open_ready (open_part_ready[2]),
    .open_data  (open_part_data[2]),
    .snap_valid (snap_part_valid[2]),
    .snap_ready (snap_part_ready[2]),
    .snap_data  (snap_part_data[2]),
    .chunk_tick (chunk_tick[2])
  );

  aoa_part u_part3 (
    .core_clk   (core_clk),
    .core_rst_n (part_reset_n[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[43:33]),
    .scan_out   (scan_out[43:33]),
    .smp_valid  (smp3_valid),
    .smp_chan   (smp3_chan),
    .smp_i      (smp3_i),
    .smp_q      (smp3_q),
    .open_valid (open_part_valid[3]),
    .open_ready (open_part_ready[3]),
    .open_data  (open_part_data[3]),
    .snap_valid (snap_part_valid[3]),
    .snap_ready (snap_part_ready[3]),
    .snap_data  (snap_part_data[3]),
    .chunk_tick (chunk_tick[3])
  );

  // Top chains are stitched in the layout.
  assign scan_out[TOP_CHAINS-1:44] = '0;

  // RELAY STATIONS
  // A link with fewer than three relays passes straight through its unused stages. Each
  // point between stages has signals of its own, because a simulator that sees the
  // forward and the backward wires of one array would evaluate them as a loop.
  for (genvar link = 0; link < 4; link++) begin : g_link
    for (genvar point = 0; point < 4; point++) begin : g_point
      logic        opening_valid;
      logic        opening_ready;
      logic [63:0] opening_data;
      logic        snapshot_valid;
      logic        snapshot_ready;
      logic [31:0] snapshot_data;
    end

    assign g_point[0].opening_valid = open_valid[link];
    assign open_ready[link] = g_point[0].opening_ready;
    assign g_point[0].opening_data = open_data;
    assign open_part_valid[link] = g_point[3].opening_valid;
    assign g_point[3].opening_ready = open_part_ready[link];
    assign open_part_data[link] = g_point[3].opening_data;

    assign g_point[0].snapshot_valid = snap_part_valid[link];
    assign snap_part_ready[link] = g_point[0].snapshot_ready;
    assign g_point[0].snapshot_data = snap_part_data[link];
    assign snap_valid[link] = g_point[3].snapshot_valid;
    assign g_point[3].snapshot_ready = snap_ready[link];
    assign snap_data[link] = g_point[3].snapshot_data;

    for (genvar stage = 0; stage < 3; stage++) begin : g_stage
      if (stage < OPEN_RELAYS[link]) begin : g_open_relay
        lib_relay_station #(
          .WIDTH (64)
        ) u_relay (
          .clk       (core_clk),
          .rst_n     (core_reset_n),
          .scan_en   (scan_en),
          .in_valid  (g_point[stage].opening_valid),
          .in_ready  (g_point[stage].opening_ready),
          .in_data   (g_point[stage].opening_data),
          .out_valid (g_point[stage+1].opening_valid),
          .out_ready (g_point[stage+1].opening_ready),
          .out_data  (g_point[stage+1].opening_data)
        );
      end else begin : g_open_wire
        assign g_point[stage+1].opening_valid = g_point[stage].opening_valid;
        assign g_point[stage].opening_ready = g_point[stage+1].opening_ready;
        assign g_point[stage+1].opening_data = g_point[stage].opening_data;
      end

      if (stage < SNAP_RELAYS[link]) begin : g_snap_relay
        lib_relay_station #(
          .WIDTH (32)
        ) u_relay (
          .clk       (core_clk),
          .rst_n     (core_reset_n),
          .scan_en   (scan_en),
          .in_valid  (g_point[stage].snapshot_valid),
          .in_ready  (g_point[stage].snapshot_ready),
          .in_data   (g_point[stage].snapshot_data),
          .out_valid (g_point[stage+1].snapshot_valid),
          .out_ready (g_point[stage+1].snapshot_ready),
          .out_data  (g_point[stage+1].snapshot_data)
        );
      end else begin : g_snap_wire
        assign g_point[stage+1].snapshot_valid = g_point[stage].snapshot_valid;
        assign g_point[stage].snapshot_ready = g_point[stage+1].snapshot_ready;
        assign g_point[stage+1].snapshot_data = g_point[stage].snapshot_data;
      end
    end
  end

  // DESCRIPTOR INTAKE
  top_descriptor u_descriptor (
    .scan_en (scan_en),
    .core_clk          (core_clk),
    .rst_n             (core_reset_n),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_data         (desc_data),
    .desc_chunk        (desc_chunk),
    .chunk_tick        (chunk_tick[0]),
    .chunk_now         (chunk_now),
    .chunk_pulse       (chunk_pulse),
    .started           (started),
    .ctrl_enable       (ctrl_enable),
    .result_queue_full (result_queue_full),
    .late_count_pulse  (late_count_pulse),
    .open_valid        (open_valid),
    .open_ready        (open_ready),
    .open_data         (open_data),
    .info_wr_valid     (info_wr_valid),
    .info_wr_ready     (info_wr_ready),
    .info_wr_entry     (info_wr_entry),
    .info_wr_data      (info_wr_data),
    .err_valid         (err_valid),
    .err_ready         (err_ready),
    .err_data          (err_data),
    .slot_free_valid   (slot_free_valid),
    .slot_free_id      (slot_free_id),
    .entry_free_valid  (entry_free_valid),
    .entry_free_id     (entry_free_id)
  );

  // SNAPSHOT JOIN
  top_snapshot_join u_join (
    .scan_en (scan_en),
    .core_clk         (core_clk),
    .rst_n            (core_reset_n),
    .snap_valid       (snap_valid),
    .snap_ready       (snap_ready),
    .snap_data        (snap_data),
    .set_valid        (set_valid),
    .set_ready        (set_ready),
    .set_entry        (set_entry),
    .set_symbol       (set_symbol),
    .set_last         (set_last),
    .set_late         (set_late),
    .set_exp          (set_exp),
    .set_x            (set_x),
    .set_m_lo         (set_m_lo),
    .set_m_hi         (set_m_hi),
    .set_m_peak       (set_m_peak),
    .slot_free_valid  (slot_free_valid),
    .slot_free_id     (slot_free_id),
    .link_error_pulse (link_error_pulse)
  );

  // COVARIANCE
  top_covariance u_covariance (
    .core_clk          (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .set_valid         (set_valid),
    .set_ready         (set_ready),
    .set_entry         (set_entry),
    .set_symbol        (set_symbol),
    .set_last          (set_last),
    .set_late          (set_late),
    .set_exp           (set_exp),
    .set_x             (set_x),
    .set_m_lo          (set_m_lo),
    .set_m_hi          (set_m_hi),
    .set_m_peak        (set_m_peak),
    .info_wr_valid     (info_wr_valid),
    .info_wr_ready     (info_wr_ready),
    .info_wr_entry     (info_wr_entry),
    .info_wr_data      (info_wr_data),
    .eig_rd_valid      (eig_rd_valid),
    .eig_rd_ready      (eig_rd_ready),
    .eig_rd_entry      (eig_rd_entry),
    .eig_rd_beat_valid (eig_rd_beat_valid),
    .eig_rd_beat       (eig_rd_beat),
    .eig_rd_word       (eig_rd_word),
    .ended_valid       (ended_valid),
    .ended_ready       (ended_ready),
    .ended_entry       (ended_entry),
    .ram0_enable       (cov0_enable),
    .ram0_write        (cov0_write),
    .ram0_addr         (cov0_addr),
    .ram0_wdata        (cov0_wdata),
    .ram0_wmask        (cov0_wmask),
    .ram0_rdata        (cov0_rdata),
    .ram1_enable       (cov1_enable),
    .ram1_write        (cov1_write),
    .ram1_addr         (cov1_addr),
    .ram1_wdata        (cov1_wdata),
    .ram1_wmask        (cov1_wmask),
    .ram1_rdata        (cov1_rdata)
  );

  lib_sram_512x64 u_cov_ram0 (
    .clk    (core_clk),
    .enable (cov0_enable),
    .write  (cov0_write),
    .addr   (cov0_addr),
    .wdata  (cov0_wdata),
    .wmask  (cov0_wmask),
    .rdata  (cov0_rdata)
  );

  lib_sram_512x64 u_cov_ram1 (
    .clk    (core_clk),
    .enable (cov1_enable),
    .write  (cov1_write),
    .addr   (cov1_addr),
    .wdata  (cov1_wdata),
    .wmask  (cov1_wmask),
    .rdata  (cov1_rdata)
  );

  // EIGENVECTOR
  top_eigen u_eigen (
    .core_clk          (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .next_valid        (next_valid),
    .next_ready        (next_ready),
    .next_entry        (next_entry),
    .eig_rd_valid      (eig_rd_valid),
    .eig_rd_ready      (eig_rd_ready),
    .eig_rd_entry      (eig_rd_entry),
    .eig_rd_beat_valid (eig_rd_beat_valid),
    .eig_rd_beat       (eig_rd_beat),
    .eig_rd_word       (eig_rd_word),
    .vec_valid         (vec_valid),
    .vec_ready         (vec_ready),
    .vec_entry         (vec_entry),
    .vec_v             (vec_v),
    .vec_weak          (vec_weak),
    .vec_info          (vec_info),
    .busy              (eig_busy)
  );

  // MANIFOLD SEARCH
  top_search u_search (
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .vec_valid      (vec_valid),
    .vec_ready      (vec_ready),
    .vec_entry      (vec_entry),
    .vec_v          (vec_v),
    .vec_weak       (vec_weak),
    .vec_info       (vec_info),
    .eig_busy       (eig_busy),
    .man_wr_valid   (man_wr_valid),
    .man_wr_ready   (man_wr_ready),
    .man_wr_addr    (man_wr_addr),
    .man_wr_data    (man_wr_data),
    .man_ram_enable (man_enable),
    .man_ram_write  (man_write),
    .man_ram_addr   (man_addr),
    .man_ram_wdata  (man_wdata),
    .man_ram_wmask  (man_wmask),
    .man_ram_rdata  (man_rdata),
    .found_valid    (found_valid),
    .found_ready    (found_ready),
    .found_entry    (found_entry),
    .found_angle    (found_angle),
    .found_weak     (found_weak),
    .found_info     (found_info)
  );

  lib_sram_512x64 u_manifold_ram (
    .clk    (core_clk),
    .enable (man_enable),
    .write  (man_write),
    .addr   (man_addr),
    .wdata  (man_wdata),
    .wmask  (man_wmask),
    .rdata  (man_rdata)
  );

  // TIME STAMP
  top_timestamp u_timestamp (
    .scan_en (scan_en),
    .core_clk            (core_clk),
    .rst_n               (core_reset_n),
    .gray                (tbase_gray),
    .tbase_rst_n_in_core (tbase_reset_n_in_core),
    .chunk_pulse         (chunk_pulse),
    .chunk_now           (chunk_now),
    .window_log2         (window_log2),
    .window_write        (window_write),
    .ratio               (ratio),
    .ratio_valid         (ratio_valid),
    .reanchored          (reanchored),
    .found_valid         (found_valid),
    .found_ready         (found_ready),
    .found_entry         (found_entry),
    .found_angle         (found_angle),
    .found_weak          (found_weak),
    .found_info          (found_info),
    .rq_valid            (rq_valid),
    .rq_ready            (rq_ready),
    .rq_data             (rq_data),
    .entry_free_valid    (entry_free_valid),
    .entry_free_id       (entry_free_id)
  );

  // RESULT QUEUE
  top_result_queue u_result_queue (
    .scan_en (scan_en),
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .ended_valid    (ended_valid),
    .ended_ready    (ended_ready),
    .ended_entry    (ended_entry),
    .next_valid     (next_valid),
    .next_ready     (next_ready),
    .next_entry     (next_entry),
    .rq_valid       (rq_valid),
    .rq_ready       (rq_ready),
    .rq_data        (rq_data),
    .err_valid      (err_valid),
    .err_ready      (err_ready),
    .err_data       (err_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .full           (result_queue_full),
    .results_queued (results_queued),
    .ram_enable     (result_enable),
    .ram_write      (result_write),
    .ram_addr       (result_addr),
    .ram_wdata      (result_wdata),
    .ram_wmask      (result_wmask),
    .ram_rdata      (result_rdata)
  );

  lib_sram_256x32 u_result_ram (
    .clk    (core_clk),
    .enable (result_enable),
    .write  (result_write),
    .addr   (result_addr),
    .wdata  (result_wdata),
    .wmask  (result_wmask),
    .rdata  (result_rdata)
  );

  // TIME BASE
  top_time_base u_time_base (
    .scan_en (scan_en),
    .tbase_clk           (tbase_clk),
    .tbase_rst_n         (tbase_reset_n),
    .tbase_count_run     (tbase_count_run),
    .core_rst_n_in_tbase (core_reset_n_in_tbase),
    .tbase_sync          (tbase_sync),
    .gray                (tbase_gray),
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .capture_value       (capture_value),
    .capture_count       (capture_count)
  );

  // APB REGISTERS
  top_apb_regs u_apb_regs (
    .scan_en (scan_en),
    .apb_pclk          (apb_pclk),
    .apb_rst_n         (apb_reset_n),
    .core_rst_n_in_apb (core_reset_n_in_apb),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .ctrl_enable       (ctrl_enable),
    .window_log2       (window_log2),
    .window_write      (window_write),
    .man_wr_valid      (man_wr_valid),
    .man_wr_ready      (man_wr_ready),
    .man_wr_addr       (man_wr_addr),
    .man_wr_data       (man_wr_data),
    .started           (started),
    .ratio_valid       (ratio_valid),
    .reanchored        (reanchored),
    .results_queued    (results_queued),
    .chunk_now         (chunk_now),
    .ratio             (ratio),
    .capture_value     (capture_value),
    .capture_count     (capture_count),
    .late_count_pulse  (late_count_pulse),
    .link_error_pulse  (link_error_pulse)
  );

endmodule
