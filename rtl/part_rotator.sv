// Complex rotation of a 12-bit sample by a 16-bit cosine and sine, in two register stages.
module part_rotator (
  input  logic               clk,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic signed [15:0] cos_value,
  input  logic signed [15:0] sin_value,
  output logic signed [28:0] rotated_re,   // i*cos + q*sin
  output logic signed [28:0] rotated_im    // q*cos - i*sin
);

  // OPERAND BYTES
  // Each 16-bit operand is split into a signed high byte and an unsigned low byte, so the
  // first stage holds eight 12x8 products and the second stage only adds.
  logic signed [7:0] cos_high;
  logic signed [8:0] cos_low;
  logic signed [7:0] sin_high;
  logic signed [8:0] sin_low;

  assign cos_high = cos_value[15:8];
  assign cos_low = {1'b0, cos_value[7:0]};
  assign sin_high = sin_value[15:8];
  assign sin_low = {1'b0, sin_value[7:0]};

  // PARTIAL PRODUCTS
  logic signed [19:0] i_cos_high;
  logic signed [20:0] i_cos_low;
  logic signed [19:0] q_sin_high;
  logic signed [20:0] q_sin_low;
  logic signed [19:0] q_cos_high;
  logic signed [20:0] q_cos_low;
  logic signed [19:0] i_sin_high;
  logic signed [20:0] i_sin_low;

  always_ff @(posedge clk) begin
    i_cos_high <= sample_i * cos_high;
    i_cos_low <= sample_i * cos_low;
    q_sin_high <= sample_q * sin_high;
    q_sin_low <= sample_q * sin_low;
    q_cos_high <= sample_q * cos_high;
    q_cos_low <= sample_q * cos_low;
    i_sin_high <= sample_i * sin_high;
    i_sin_low <= sample_i * sin_low;
  end

  // FINAL ADD
  logic signed [28:0] re_high;
  logic signed [28:0] im_high;

  assign re_high = (29'(i_cos_high) + 29'(q_sin_high)) <<< 8;
  assign im_high = (29'(q_cos_high) - 29'(i_sin_high)) <<< 8;

  always_ff @(posedge clk) begin
    rotated_re <= re_high + 29'(i_cos_low) + 29'(q_sin_low);
    rotated_im <= im_high + 29'(q_cos_low) - 29'(i_sin_low);
  end

endmodule
