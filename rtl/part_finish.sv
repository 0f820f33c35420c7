// End of a slot's chunk, shared by the lanes: shift-code raise, write-back words and snapshot.
module part_finish
  import aoa_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en, // forces the clock gates open in shift
  input  logic                     rst_n,

  // LANE TAILS
  input  logic                     capture,         // every 6 cycles, lane cycle 50
  input  logic [1:0]               capture_lane,
  input  logic [LANES-1:0]         tail_process,
  input  logic [LANES-1:0][7:0]    tail_slot,
  input  logic [LANES-1:0][7:0]    tail_entry,
  input  logic [LANES-1:0][7:0]    tail_symbol,
  input  logic [LANES-1:0]         tail_snap,
  input  logic [LANES-1:0]         tail_last,
  input  logic [LANES-1:0]         tail_late,
  input  logic [LANES-1:0][1:0]    tail_code,
  input  logic [LANES-1:0][125:0]  sums,

  // RESULTS
  output logic                     valid,
  output logic [7:0]               slot,
  output logic                     done,
  output logic [63:0]              save_word0,
  output logic [63:0]              save_word1,
  output logic                     snap_valid,
  output logic [31:0]              snap_header,
  output logic [31:0]              snap_peak,
  output logic [31:0]              snap_neighbors
);

  // CAPTURE AND RAISE
  logic               lane_process;
  logic [125:0]       lane_sums;
  logic signed [20:0] value [6];
  logic               near_limit;
  logic               raise;
  logic               first_raise;

  always_comb begin
    lane_process = 1'b0;
    lane_sums = sums[0];
    for (int lane = 0; lane < LANES; lane++) begin
      if (capture_lane == 2'(lane)) begin
        lane_process = tail_process[lane];
        lane_sums = sums[lane];
      end
    end
  end

  logic [1:0] lane_code;

  always_comb begin
    lane_code = tail_code[0];
    for (int lane = 0; lane < LANES; lane++) begin
      if (capture_lane == 2'(lane)) begin
        lane_code = tail_code[lane];
      end
    end
  end

  always_comb begin
    near_limit = 1'b0;
    for (int k = 0; k < 6; k++) begin
      value[k] = lane_sums[21 * k +: 21];
      near_limit = near_limit | (value[k][20] ^ value[k][19]);
    end
  end

  assign raise = near_limit & (lane_code != 2'd3);
  assign first_raise = lane_code == 2'd0;

  function automatic logic signed [20:0] raised(input logic signed [20:0] sum, input logic first);
    logic signed [21:0] wide;
    wide = 22'(sum);
    if (first) begin
      raised = 21'((wide + 22'sd4) >>> 3);
    end else begin
      raised = 21'((wide + 22'sd2) >>> 2);
    end
  endfunction

  logic               step1;
  logic               step2;
  logic               step3;       // snapshot words load now
  logic signed [20:0] fin [6];   // b-1 I, b-1 Q, b I, b Q, b+1 I, b+1 Q
  logic [1:0]         code;
  logic [7:0]         entry;
  logic [7:0]         symbol;
  logic               snap;
  logic               last;
  logic               late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      step1 <= 1'b0;
      step2 <= 1'b0;
      step3 <= 1'b0;
    end else begin
      step1 <= capture;
      step2 <= step1;
      step3 <= step2;
      if (capture) begin
        valid <= lane_process;
      end
    end
  end

  // CAPTURE GATE
  logic capture_clk;

  lib_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int k = 0; k < 6; k++) begin
      fin[k] <= raise ? raised(value[k], first_raise) : value[k];
    end
    code <= raise ? lane_code + 2'd1 : lane_code;
    for (int lane = 0; lane < LANES; lane++) begin
      if (capture_lane == 2'(lane)) begin
        slot <= tail_slot[lane];
        entry <= tail_entry[lane];
        symbol <= tail_symbol[lane];
        snap <= tail_snap[lane];
        last <= tail_last[lane];
        late <= tail_late[lane];
      end
    end
  end

  assign save_word0 = {code[1], fin[2], fin[1], fin[0]};
  assign save_word1 = {code[0], fin[5], fin[4], fin[3]};
  assign done = step1 & valid & last;
  assign snap_valid = valid & snap;

  // MAGNITUDES
  // The registers below load every cycle. The captured sums hold for six cycles, and the
  // snapshot words are taken in the fourth to sixth.
  function automatic logic [20:0] magnitude(input logic signed [20:0] sum);
    magnitude = sum[20] ? 21'(-sum) : 21'(sum);
  endfunction

  // Both orderings are summed while the compare runs, so the compare only selects.
  function automatic logic [21:0] approx_mag(input logic [20:0] u, input logic [20:0] v);
    logic [21:0] u_major;
    logic [21:0] v_major;
    u_major = 22'(u) + 22'(v >> 2) + 22'(v >> 3);
    v_major = 22'(v) + 22'(u >> 2) + 22'(u >> 3);
    approx_mag = (u > v) ? u_major : v_major;
  endfunction

  logic [20:0] abs_lo_re;
  logic [20:0] abs_lo_im;
  logic [20:0] abs_hi_re;
  logic [20:0] abs_hi_im;
  logic [21:0] mag_lo;
  logic [21:0] mag_hi;

  always_ff @(posedge clk) begin
    abs_lo_re <= magnitude(fin[0]);
    abs_lo_im <= magnitude(fin[1]);
    abs_hi_re <= magnitude(fin[4]);
    abs_hi_im <= magnitude(fin[5]);
    mag_lo <= approx_mag(abs_lo_re, abs_lo_im);
    mag_hi <= approx_mag(abs_hi_re, abs_hi_im);
  end

  // BLOCK SCALE AND WORDS
  function automatic logic fits_at(input logic signed [20:0] re, input logic signed [20:0] im,
                                   input logic [21:0] lo, input logic [21:0] hi, input int t);
    logic signed [20:0] re_shifted;
    logic signed [20:0] im_shifted;
    re_shifted = re >>> t;
    im_shifted = im >>> t;
    fits_at = (re_shifted >= -21'sd32768) && (re_shifted < 21'sd32768)
           && (im_shifted >= -21'sd32768) && (im_shifted < 21'sd32768)
           && ((lo >> t) < 22'd65536) && ((hi >> t) < 22'd65536);
  endfunction

  logic [2:0] scale;
  logic [3:0] exponent;

  always_comb begin
    scale = 3'd5;
    for (int t = 4; t >= 0; t--) begin
      if (fits_at(fin[2], fin[3], mag_lo, mag_hi, t)) begin
        scale = 3'(t);
      end
    end
  end

  always_comb begin
    case (code)
      2'd0: exponent = 4'd0 + 4'(scale);
      2'd1: exponent = 4'd3 + 4'(scale);
      2'd2: exponent = 4'd5 + 4'(scale);
      default: exponent = 4'd7 + 4'(scale);
    endcase
  end

  logic signed [20:0] peak_re_scaled;
  logic signed [20:0] peak_im_scaled;
  logic [21:0]        lo_scaled;
  logic [21:0]        hi_scaled;

  assign peak_re_scaled = fin[2] >>> scale;
  assign peak_im_scaled = fin[3] >>> scale;
  assign lo_scaled = mag_lo >> scale;
  assign hi_scaled = mag_hi >> scale;

  always_ff @(posedge clk) begin
    snap_header <= {2'b00, exponent, late, last, symbol, entry, slot};
    snap_peak <= {peak_im_scaled[15:0], peak_re_scaled[15:0]};
    snap_neighbors <= {hi_scaled[15:0], lo_scaled[15:0]};
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) (step3 && valid) |-> fits_at(fin[2], fin[3], mag_lo, mag_hi, 5))
    else $error("snapshot scale above 5");

endmodule
