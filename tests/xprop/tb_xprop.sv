// Four-state reset check of aoa_top, in which every control output must be known after reset.
`timescale 1ns/1ps
module tb;

  localparam int CONTROLS = 24;

  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic tbase_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic tbase_rst_n = 1'b0;

  logic        desc_ready;
  logic [19:0] desc_chunk;
  logic        res_valid;
  logic [63:0] res_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [47:0] scan_out;

  always #3.90625 core_clk = ~core_clk;
  always #10.0 apb_pclk = ~apb_pclk;
  always #15.625 tbase_clk = ~tbase_clk;

  // DESIGN, INPUTS IDLE
  aoa_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .tbase_clk   (tbase_clk),
    .tbase_rst_n (tbase_rst_n),
    .smp0_valid  (1'b0),
    .smp0_chan   (6'd0),
    .smp0_i      (12'd0),
    .smp0_q      (12'd0),
    .smp1_valid  (1'b0),
    .smp1_chan   (6'd0),
    .smp1_i      (12'd0),
    .smp1_q      (12'd0),
    .smp2_valid  (1'b0),
    .smp2_chan   (6'd0),
    .smp2_i      (12'd0),
    .smp2_q      (12'd0),
    .smp3_valid  (1'b0),
    .smp3_chan   (6'd0),
    .smp3_i      (12'd0),
    .smp3_q      (12'd0),
    .desc_valid  (1'b0),
    .desc_ready  (desc_ready),
    .desc_data   (64'd0),
    .desc_chunk  (desc_chunk),
    .res_valid   (res_valid),
    .res_ready   (1'b0),
    .res_data    (res_data),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tbase_sync  (1'b0),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (48'd0),
    .scan_out    (scan_out)
  );

  // CONTROL OUTPUTS
  logic [CONTROLS-1:0] controls;
  string names [CONTROLS];

  assign controls = {
    dut.u_part3.chunk_tick, dut.u_part3.snap_ready, dut.u_part3.snap_valid,
    dut.u_part3.open_ready, dut.u_part3.open_valid,
    dut.u_part2.chunk_tick, dut.u_part2.snap_ready, dut.u_part2.snap_valid,
    dut.u_part2.open_ready, dut.u_part2.open_valid,
    dut.u_part1.chunk_tick, dut.u_part1.snap_ready, dut.u_part1.snap_valid,
    dut.u_part1.open_ready, dut.u_part1.open_valid,
    dut.u_part0.chunk_tick, dut.u_part0.snap_ready, dut.u_part0.snap_valid,
    dut.u_part0.open_ready, dut.u_part0.open_valid,
    apb_pslverr, apb_pready, res_valid, desc_ready
  };

  initial begin
    names[0] = "desc_ready";
    names[1] = "res_valid";
    names[2] = "apb_pready";
    names[3] = "apb_pslverr";
    for (int part = 0; part < 4; part++) begin
      names[4 + 5 * part] = $sformatf("u_part%0d.open_valid", part);
      names[5 + 5 * part] = $sformatf("u_part%0d.open_ready", part);
      names[6 + 5 * part] = $sformatf("u_part%0d.snap_valid", part);
      names[7 + 5 * part] = $sformatf("u_part%0d.snap_ready", part);
      names[8 + 5 * part] = $sformatf("u_part%0d.chunk_tick", part);
    end
  end

  // RESET AND CHECK
  // Every core cycle after the settling time is checked, so a control that goes
  // unknown later (from an unwritten RAM word, say) is caught as well.
  int unsigned reset_ns = 250;
  int unsigned settle_cycles = 32;
  int unsigned check_cycles = 2000;
  int unsigned cycle = 0;
  int unsigned errors = 0;
  bit checking = 1'b0;
  bit [CONTROLS-1:0] reported = '0;

  initial begin
    void'($value$plusargs("reset_ns=%d", reset_ns));
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    #(reset_ns * 1ns);
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    tbase_rst_n = 1'b1;
    repeat (settle_cycles) @(posedge core_clk);
    checking = 1'b1;
    repeat (check_cycles) @(posedge core_clk);
    if (errors == 0) begin
      $display("xprop: pass, %0d controls known for %0d core cycles", CONTROLS, check_cycles);
    end else begin
      $error("xprop: fail, %0d controls unknown", errors);
    end
    $finish;
  end

  always @(negedge core_clk) begin
    if (core_rst_n) cycle <= cycle + 1;
    if (checking) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index]) && !reported[index]) begin
          $display("xprop: %s is %b at core cycle %0d after release (%0t)",
                   names[index], controls[index], cycle, $time);
          reported[index] = 1'b1;
          errors++;
        end
      end
    end
  end

endmodule
