// Complex multiplier of the power iteration, conjugating its first operand on request.
module top_eigen_cmul (
  input  logic               clk,
  input  logic signed [16:0] a_re,
  input  logic signed [16:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  input  logic               conj,     // conj(a) * b instead of a * b
  output logic signed [33:0] prod_re,  // of the operands one clock earlier
  output logic signed [33:0] prod_im
);

  logic signed [32:0] re_re;
  logic signed [32:0] im_im;
  logic signed [32:0] re_im;
  logic signed [32:0] im_re;
  logic               conj_held;

  // PARTIAL PRODUCTS
  top_eigen_mult u_re_re (.clk(clk), .a(a_re), .b(b_re), .product(re_re));
  top_eigen_mult u_im_im (.clk(clk), .a(a_im), .b(b_im), .product(im_im));
  top_eigen_mult u_re_im (.clk(clk), .a(a_re), .b(b_im), .product(re_im));
  top_eigen_mult u_im_re (.clk(clk), .a(a_im), .b(b_re), .product(im_re));

  always_ff @(posedge clk) begin
    conj_held <= conj;
  end

  // FINAL ADD
  always_comb begin
    if (conj_held) begin
      prod_re = re_re + im_im;
      prod_im = re_im - im_re;
    end else begin
      prod_re = re_re - im_im;
      prod_im = re_im + im_re;
    end
  end

endmodule
