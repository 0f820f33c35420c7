// Relay station for a latency-insensitive valid/ready link: full throughput, registered both ways.
module lib_relay_station #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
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

  // Data registers carry no reset; their valid bits guard them.
  always_ff @(posedge clk) begin
    if (out_ready || !main_full) begin
      if (spare_full) begin
        main_data <= spare_data;
      end else if (in_valid) begin
        main_data <= in_data;
      end
    end else if (in_valid && !spare_full) begin
      spare_data <= in_data;
    end
  end

endmodule
