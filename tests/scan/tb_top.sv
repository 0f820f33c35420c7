// Scan shift of the stitched top netlist with its partitions' stitched netlists.
module tb;

  logic        core_clk;
  logic        core_rst_n;
  logic        apb_pclk;
  logic        apb_presetn;
  logic        tbase_clk;
  logic        tbase_rst_n;
  logic        tbase_sync;
  logic        scan_en;
  logic        scan_mode;
  logic [59:0] scan_in;
  logic [59:0] scan_out;

  // FUNCTIONAL PORTS
  logic        smp0_valid, smp1_valid, smp2_valid, smp3_valid;
  logic [5:0]  smp0_chan, smp1_chan, smp2_chan, smp3_chan;
  logic [11:0] smp0_i, smp1_i, smp2_i, smp3_i;
  logic [11:0] smp0_q, smp1_q, smp2_q, smp3_q;
  logic        desc_valid;
  logic        desc_ready;
  logic [63:0] desc_data;
  logic [19:0] desc_chunk;
  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // SHIFT MODE
  // All three clocks run in phase at the shift period. Each chain stays in its own domain.
  assign apb_pclk = core_clk;
  assign tbase_clk = core_clk;
  assign core_rst_n = 1'b1;
  assign apb_presetn = 1'b1;
  assign tbase_rst_n = 1'b1;
  assign tbase_sync = 1'b0;
  assign scan_en = 1'b1;
  assign scan_mode = 1'b1;
  assign {smp0_valid, smp1_valid, smp2_valid, smp3_valid} = '0;
  assign {smp0_chan, smp1_chan, smp2_chan, smp3_chan} = '0;
  assign {smp0_i, smp1_i, smp2_i, smp3_i} = '0;
  assign {smp0_q, smp1_q, smp2_q, smp3_q} = '0;
  assign desc_valid = 1'b0;
  assign desc_data = '0;
  assign res_ready = 1'b0;
  assign {apb_psel, apb_penable, apb_pwrite} = '0;
  assign apb_paddr = '0;
  assign apb_pwdata = '0;

  scan_check #(.CHAINS(60)) u_check (
    .clk      (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  aoa_top u_dut (.*);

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
