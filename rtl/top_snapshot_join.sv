// Joins the four antennas' snapshots of one symbol into an aligned set.
module top_snapshot_join
  import aoa_pkg::*;
(
  input  logic             core_clk,
  input  logic             scan_en,  // forces the clock gates open in shift
  input  logic             rst_n,

  // SNAPSHOT LINKS
  input  logic [3:0]       snap_valid,
  output logic [3:0]       snap_ready,
  input  logic [3:0][31:0] snap_data,

  // SET TO THE COVARIANCE UNIT
  output logic             set_valid,
  input  logic             set_ready,
  output logic [7:0]       set_entry,
  output logic [7:0]       set_symbol,
  output logic             set_last,
  output logic             set_late,
  output logic [3:0]       set_exp,
  output logic [127:0]     set_x,
  output logic [17:0]      set_m_lo,
  output logic [17:0]      set_m_hi,
  output logic [18:0]      set_m_peak,

  // STATUS
  output logic             slot_free_valid,
  output logic [7:0]       slot_free_id,
  output logic             link_error_pulse
);

  // LINK BUFFERS
  logic [3:0][1:0]  word_count;
  logic [3:0][29:0] header;
  logic [3:0][31:0] peak;
  logic [3:0][31:0] neighbors;
  logic             all_full;
  logic             advance;
  logic             stage_load;
  logic             stage_valid;
  logic             fire;

  assign all_full = (word_count[0] == 2'd3) && (word_count[1] == 2'd3)
                 && (word_count[2] == 2'd3) && (word_count[3] == 2'd3);
  // The middle stage fills while the output waits, so the next set is ready at once.
  assign advance = !set_valid || set_ready;
  assign stage_load = !stage_valid || advance;
  assign fire = all_full && stage_load;

  for (genvar a = 0; a < 4; a++) begin : g_link
    assign snap_ready[a] = (word_count[a] != 2'd3);

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_count[a] <= 2'd0;
      end else if (fire) begin
        word_count[a] <= 2'd0;
      end else if (snap_valid[a] && snap_ready[a]) begin
        word_count[a] <= word_count[a] + 2'd1;
      end
    end

    // Word registers
    logic take;
    logic header_load;
    logic peak_load;
    logic neighbors_load;
    logic header_clk;
    logic peak_clk;
    logic neighbors_clk;

    assign take = snap_valid[a] & snap_ready[a];
    assign header_load = take & (word_count[a] == 2'd0);
    assign peak_load = take & (word_count[a] == 2'd1);
    assign neighbors_load = take & (word_count[a] == 2'd2);

    lib_clock_gate u_header_gate (
      .clk       (core_clk),
      .enable    (header_load),
      .scan_en   (scan_en),
      .gated_clk (header_clk)
    );

    lib_clock_gate u_peak_gate (
      .clk       (core_clk),
      .enable    (peak_load),
      .scan_en   (scan_en),
      .gated_clk (peak_clk)
    );

    lib_clock_gate u_neighbors_gate (
      .clk       (core_clk),
      .enable    (neighbors_load),
      .scan_en   (scan_en),
      .gated_clk (neighbors_clk)
    );

    always_ff @(posedge header_clk) begin
      header[a] <= snap_data[a][29:0];
    end

    always_ff @(posedge peak_clk) begin
      peak[a] <= snap_data[a];
    end

    always_ff @(posedge neighbors_clk) begin
      neighbors[a] <= snap_data[a];
    end
  end

  // HEADER CHECK
  logic       headers_match;
  logic       late_any;
  logic [3:0] exp_max;

  assign headers_match = (header[1][SNAP_LATE_BIT-1:0] == header[0][SNAP_LATE_BIT-1:0])
                      && (header[2][SNAP_LATE_BIT-1:0] == header[0][SNAP_LATE_BIT-1:0])
                      && (header[3][SNAP_LATE_BIT-1:0] == header[0][SNAP_LATE_BIT-1:0]);
  assign late_any = header[0][SNAP_LATE_BIT] | header[1][SNAP_LATE_BIT]
                  | header[2][SNAP_LATE_BIT] | header[3][SNAP_LATE_BIT];

  always_comb begin
    exp_max = header[0][SNAP_EXP_LSB +: 4];
    for (int a = 1; a < 4; a++) begin
      if (header[a][SNAP_EXP_LSB +: 4] > exp_max) begin
        exp_max = header[a][SNAP_EXP_LSB +: 4];
      end
    end
  end

  // ALIGNMENT
  logic [3:0][15:0] aligned_i;
  logic [3:0][15:0] aligned_q;
  logic [3:0][15:0] aligned_lo;
  logic [3:0][15:0] aligned_hi;
  logic [3:0][15:0] size_i;
  logic [3:0][15:0] size_q;
  logic [17:0]      sum_lo;
  logic [17:0]      sum_hi;

  always_comb begin
    sum_lo = '0;
    sum_hi = '0;
    for (int a = 0; a < 4; a++) begin
      logic [3:0] shift;
      shift = exp_max - header[a][SNAP_EXP_LSB +: 4];
      aligned_i[a] = $signed(peak[a][15:0]) >>> shift;
      aligned_q[a] = $signed(peak[a][31:16]) >>> shift;
      aligned_lo[a] = neighbors[a][15:0] >> shift;
      aligned_hi[a] = neighbors[a][31:16] >> shift;
      size_i[a] = aligned_i[a][15] ? 16'(-aligned_i[a]) : aligned_i[a];
      size_q[a] = aligned_q[a][15] ? 16'(-aligned_q[a]) : aligned_q[a];
      sum_lo = sum_lo + 18'(aligned_lo[a]);
      sum_hi = sum_hi + 18'(aligned_hi[a]);
    end
  end

  // STAGE 1
  logic [7:0]       stage_entry;
  logic [7:0]       stage_symbol;
  logic             stage_last;
  logic             stage_late;
  logic [3:0]       stage_exp;
  logic [127:0]     stage_x;
  logic [3:0][15:0] stage_size_i;
  logic [3:0][15:0] stage_size_q;
  logic [17:0]      stage_m_lo;
  logic [17:0]      stage_m_hi;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (stage_load) begin
      stage_valid <= fire && headers_match;
    end
  end

  // Stage and slot number registers
  logic fire_clk;

  lib_clock_gate u_fire_gate (
    .clk       (core_clk),
    .enable    (fire),
    .scan_en   (scan_en),
    .gated_clk (fire_clk)
  );

  always_ff @(posedge fire_clk) begin
    stage_entry <= header[0][SNAP_ENTRY_LSB +: 8];
    stage_symbol <= header[0][SNAP_SYMBOL_LSB +: 8];
    stage_last <= header[0][SNAP_LAST_BIT];
    stage_late <= late_any;
    stage_exp <= exp_max;
    for (int a = 0; a < 4; a++) begin
      stage_x[32*a +: 32] <= {aligned_q[a], aligned_i[a]};
    end
    stage_size_i <= size_i;
    stage_size_q <= size_q;
    stage_m_lo <= sum_lo;
    stage_m_hi <= sum_hi;
  end

  // PEAK MAGNITUDE
  logic [18:0] sum_peak;

  always_comb begin
    sum_peak = '0;
    for (int a = 0; a < 4; a++) begin
      logic [15:0] larger;
      logic [15:0] smaller;
      larger = (stage_size_i[a] > stage_size_q[a]) ? stage_size_i[a] : stage_size_q[a];
      smaller = (stage_size_i[a] > stage_size_q[a]) ? stage_size_q[a] : stage_size_i[a];
      sum_peak = sum_peak + 19'(larger) + 19'(smaller >> 2) + 19'(smaller >> 3);
    end
  end

  // OUTPUT STAGE
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
    end else if (advance) begin
      set_valid <= stage_valid;
    end
  end

  // Output registers
  logic output_load;
  logic output_clk;

  assign output_load = advance & stage_valid;

  lib_clock_gate u_output_gate (
    .clk       (core_clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    set_entry <= stage_entry;
    set_symbol <= stage_symbol;
    set_last <= stage_last;
    set_late <= stage_late;
    set_exp <= stage_exp;
    set_x <= stage_x;
    set_m_lo <= stage_m_lo;
    set_m_hi <= stage_m_hi;
    set_m_peak <= sum_peak;
  end

  // SLOT FREE AND LINK ERRORS
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_free_valid <= 1'b0;
      link_error_pulse <= 1'b0;
    end else begin
      slot_free_valid <= fire && headers_match && header[0][SNAP_LAST_BIT];
      link_error_pulse <= fire && (!headers_match || late_any);
    end
  end

  always_ff @(posedge fire_clk) begin
    slot_free_id <= header[0][SNAP_SLOT_LSB +: 8];
  end

endmodule
