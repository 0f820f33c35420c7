// Scan shift of the stitched partition netlist.
module tb;

  logic        core_clk;
  logic        core_rst_n;
  logic        scan_en;
  logic        scan_mode;
  logic [10:0] scan_in;
  logic [10:0] scan_out;
  logic        smp_valid;
  logic [5:0]  smp_chan;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic        open_valid;
  logic        open_ready;
  logic [63:0] open_data;
  logic        snap_valid;
  logic        snap_ready;
  logic [31:0] snap_data;
  logic        chunk_tick;

  // SHIFT MODE
  assign core_rst_n = 1'b1;
  assign scan_en = 1'b1;
  assign scan_mode = 1'b1;
  assign smp_valid = 1'b0;
  assign smp_chan = '0;
  assign smp_i = '0;
  assign smp_q = '0;
  assign open_valid = 1'b0;
  assign open_data = '0;
  assign snap_ready = 1'b0;

  scan_check #(.CHAINS(11)) u_check (
    .clk      (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  aoa_part u_dut (.*);

  // ACTIVITY DUMP
  // The dump starts once every chain is full, so that it holds shift cycles only and no
  // unknown flop.
  initial begin
    string dump;
    if ($value$plusargs("dump=%s", dump)) begin
      wait (u_check.filled);
      $dumpfile(dump);
      $dumpvars(1, u_dut);
    end
  end

endmodule
