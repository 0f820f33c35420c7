// Relay station for a latency-insensitive valid/ready link: full throughput, registered both ways.
module lib_relay_station #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             scan_en, // forces the clock gates open in shift
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] spare_data;
  logic             main_full;
  logic             spare_full;

  assign out_valid = main_full;
  assign out_data = main_data;
  assign in_ready = ~spare_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_full <= 1'b0;
      spare_full <= 1'b0;
    end else begin
      if (out_ready || !main_full) begin
        main_full <= spare_full | in_valid;
        spare_full <= 1'b0;
      end else if (in_valid && !spare_full) begin
        spare_full <= 1'b1;
      end
    end
  end

  // DATA REGISTERS
  // Each holds in most cycles, so each is clocked only when it loads. Their valid bits
  // guard them, so they carry no reset.
  logic main_load;
  logic spare_load;
  logic main_clk;
  logic spare_clk;

  assign main_load = (out_ready | ~main_full) & (spare_full | in_valid);
  assign spare_load = ~(out_ready | ~main_full) & in_valid & ~spare_full;

  lib_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  lib_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= spare_full ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
