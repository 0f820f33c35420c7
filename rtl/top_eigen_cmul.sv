// Complex multiplier of the power iteration with three real multipliers.
module top_eigen_cmul (
  input  logic               clk,
  input  logic signed [16:0] a_re,
  input  logic signed [16:0] a_cross_im,  // a_re + a_im, or a_re - a_im for conj(a)
  input  logic signed [16:0] a_cross_re,  // a_re - a_im, or a_re + a_im for conj(a)
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  input  logic signed [16:0] b_sum,       // b_re + b_im
  output logic signed [33:0] prod_re,     // of the operands one clock earlier
  output logic signed [33:0] prod_im
);

  // re = a_re (b_re + b_im) - b_im a_cross_im, im = a_re (b_re + b_im) - b_re a_cross_re
  logic signed [33:0] shared;
  logic signed [32:0] im_part;
  logic signed [32:0] re_part;

  // PARTIAL PRODUCTS
  top_eigen_mult #(
    .A_WIDTH (17),
    .B_WIDTH (17)
  ) u_shared (
    .clk     (clk),
    .a       (a_re),
    .b       (b_sum),
    .product (shared)
  );

  top_eigen_mult u_im_part (
    .clk     (clk),
    .a       (a_cross_im),
    .b       (b_im),
    .product (im_part)
  );

  top_eigen_mult u_re_part (
    .clk     (clk),
    .a       (a_cross_re),
    .b       (b_re),
    .product (re_part)
  );

  // FINAL ADD
  assign prod_re = shared - 34'(im_part);
  assign prod_im = shared - 34'(re_part);

endmodule
