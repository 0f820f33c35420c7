// Conjugate complex product conj(m) * v in two stages with three multipliers.
module top_search_cmul (
  input  logic               clk,
  input  logic signed [15:0] m_re,
  input  logic signed [15:0] m_im,
  input  logic signed [16:0] m_diff,   // m_re - m_im
  input  logic signed [15:0] v_re,
  input  logic signed [16:0] v_diff,   // v_im - v_re
  input  logic signed [16:0] v_sum,    // v_re + v_im
  output logic signed [34:0] prod_re,  // of the operands one clock earlier
  output logic signed [34:0] prod_im
);

  // re = v_re (m_re - m_im) + m_im (v_re + v_im), im = v_re (m_re - m_im) + m_re (v_im - v_re)
  localparam int LOW = 8;

  logic signed [24:0] shared_high;
  logic signed [24:0] shared_low;
  logic signed [24:0] re_high;
  logic signed [24:0] re_low;
  logic signed [24:0] im_high;
  logic signed [24:0] im_low;

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    shared_high <= m_diff * $signed(v_re[15:LOW]);
    shared_low <= m_diff * $signed({1'b0, v_re[LOW-1:0]});
    re_high <= v_sum * $signed(m_im[15:LOW]);
    re_low <= v_sum * $signed({1'b0, m_im[LOW-1:0]});
    im_high <= v_diff * $signed(m_re[15:LOW]);
    im_low <= v_diff * $signed({1'b0, m_re[LOW-1:0]});
  end

  // FINAL ADD
  logic signed [34:0] shared;

  always_comb begin
    shared = (35'(shared_high) <<< LOW) + 35'(shared_low);
    prod_re = shared + (35'(re_high) <<< LOW) + 35'(re_low);
    prod_im = shared + (35'(im_high) <<< LOW) + 35'(im_low);
  end

endmodule
