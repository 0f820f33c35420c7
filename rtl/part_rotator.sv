// Complex rotation of a 12-bit sample by a 16-bit cosine and sine with three products, in two stages.
module part_rotator (
  input  logic               clk,
  input  logic signed [12:0] sample_sum,     // i + q
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic signed [15:0] cos_value,      // C
  input  logic signed [16:0] cos_minus_sin,  // C - S
  input  logic signed [16:0] minus_both,     // -(C + S)
  output logic signed [28:0] rotated_re,     // i*C + q*S
  output logic signed [28:0] rotated_im      // q*C - i*S
);

  // OPERAND BYTES
  // With k1 = C*(i+q), k2 = i*(-(C+S)) and k3 = q*(C-S): re = k1 - k3 and im = k1 + k2.
  // Each wide operand is split into a signed high part and an unsigned low byte, so the first
  // stage holds six short products and the second stage only adds.
  logic signed [7:0] cos_high;
  logic signed [8:0] cos_low;
  logic signed [8:0] minus_high;
  logic signed [8:0] minus_low;
  logic signed [8:0] diff_high;
  logic signed [8:0] diff_low;

  assign cos_high = cos_value[15:8];
  assign cos_low = {1'b0, cos_value[7:0]};
  assign minus_high = minus_both[16:8];
  assign minus_low = {1'b0, minus_both[7:0]};
  assign diff_high = cos_minus_sin[16:8];
  assign diff_low = {1'b0, cos_minus_sin[7:0]};

  // PARTIAL PRODUCTS
  logic signed [20:0] k1_high;
  logic signed [21:0] k1_low;
  logic signed [20:0] k2_high;
  logic signed [20:0] k2_low;
  logic signed [20:0] k3_high;
  logic signed [20:0] k3_low;

  always_ff @(posedge clk) begin
    k1_high <= sample_sum * cos_high;
    k1_low <= sample_sum * cos_low;
    k2_high <= sample_i * minus_high;
    k2_low <= sample_i * minus_low;
    k3_high <= sample_q * diff_high;
    k3_low <= sample_q * diff_low;
  end

  // FINAL ADD
  logic signed [28:0] re_high;
  logic signed [28:0] im_high;

  assign re_high = (29'(k1_high) - 29'(k3_high)) <<< 8;
  assign im_high = (29'(k1_high) + 29'(k2_high)) <<< 8;

  always_ff @(posedge clk) begin
    rotated_re <= re_high + 29'(k1_low) - 29'(k3_low);
    rotated_im <= im_high + 29'(k1_low) + 29'(k2_low);
  end

endmodule
