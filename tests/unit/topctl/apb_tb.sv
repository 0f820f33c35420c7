// APB register handshake under core and APB resets at every point of a transfer.
`timescale 1ns/1ps
module tb;

  localparam int ADDR_ID = 12'h000;
  localparam int ADDR_CTRL = 12'h004;
  localparam int ADDR_ERRORS = 12'h00c;
  localparam int ADDR_MAN_ADDR = 12'h010;
  localparam int ADDR_MAN_LO = 12'h014;
  localparam int ADDR_MAN_HI = 12'h018;
  localparam int ADDR_UNUSED = 12'h040;

  logic        core_clk = 0;
  logic        apb_pclk = 0;
  logic        tbase_clk = 0;
  logic        core_rst_n = 0;
  logic        apb_presetn = 0;
  logic        tbase_rst_n = 0;

  logic        psel = 0;
  logic        penable = 0;
  logic        pwrite = 0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        core_reset_n;
  logic        apb_reset_n;
  logic        tbase_reset_n;
  logic        core_reset_n_in_apb;
  logic        tbase_reset_n_in_core;
  logic        tbase_count_run;
  logic        core_reset_n_in_tbase;
  logic [3:0]  part_reset_n;

  logic        ctrl_enable;
  logic [4:0]  window_log2;
  logic        window_write;
  logic        man_wr_valid;
  logic        man_wr_ready = 0;
  logic [8:0]  man_wr_addr;
  logic [63:0] man_wr_data;
  logic        late_pulse = 0;
  logic        link_pulse = 0;

  int          errors = 0;
  int          core_writes [logic [31:0]];
  logic [31:0] man_lo_model = '0;
  bit          sweep_running = 0;
  int          restarts = 0;
  int          words_written = 0;

  always #3.90625 core_clk = ~core_clk;
  always #10 apb_pclk = ~apb_pclk;
  always #15.625 tbase_clk = ~tbase_clk;

  // UNITS UNDER TEST
  top_reset u_reset (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .apb_pclk            (apb_pclk),
    .apb_presetn         (apb_presetn),
    .tbase_clk           (tbase_clk),
    .tbase_rst_n         (tbase_rst_n),
    .scan_mode           (1'b0),
    .core_rst_n_sync     (core_reset_n),
    .apb_rst_n_sync      (apb_reset_n),
    .tbase_rst_n_sync    (tbase_reset_n),
    .core_rst_n_in_apb   (core_reset_n_in_apb),
    .tbase_rst_n_in_core (tbase_reset_n_in_core),
    .core_rst_n_in_tbase (core_reset_n_in_tbase),
    .tbase_count_run     (tbase_count_run),
    .part_rst_n          (part_reset_n)
  );

  top_apb_regs u_apb (
    .apb_pclk          (apb_pclk),
    .scan_en           (1'b0),
    .apb_rst_n         (apb_reset_n),
    .core_rst_n_in_apb (core_reset_n_in_apb),
    .apb_psel          (psel),
    .apb_penable       (penable),
    .apb_pwrite        (pwrite),
    .apb_paddr         (paddr),
    .apb_pwdata        (pwdata),
    .apb_prdata        (prdata),
    .apb_pready        (pready),
    .apb_pslverr       (pslverr),
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .ctrl_enable       (ctrl_enable),
    .window_log2       (window_log2),
    .window_write      (window_write),
    .man_wr_valid      (man_wr_valid),
    .man_wr_ready      (man_wr_ready),
    .man_wr_addr       (man_wr_addr),
    .man_wr_data       (man_wr_data),
    .started           (1'b1),
    .ratio_valid       (1'b0),
    .reanchored        (1'b0),
    .results_queued    (8'd5),
    .chunk_now         (20'h12345),
    .ratio             (25'h1000000),
    .capture_value     (32'hcafe0001),
    .capture_count     (8'd7),
    .late_count_pulse  (late_pulse),
    .link_error_pulse  (link_pulse)
  );

  // CORE-SIDE MONITOR
  // Every write that the core performs is counted by its data, and MAN_LO is modelled
  // from the writes actually performed.
  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      man_lo_model <= '0;
    end else if (u_apb.serving && u_apb.access_write) begin
      if (core_writes.exists(u_apb.access_wdata)) begin
        core_writes[u_apb.access_wdata] = core_writes[u_apb.access_wdata] + 1;
      end else begin
        core_writes[u_apb.access_wdata] = 1;
      end
      if (u_apb.access_addr == 10'h005) begin
        man_lo_model <= u_apb.access_wdata;
      end
    end
  end

  // Manifold writes are taken after a few cycles, as after a running sweep.
  always @(posedge core_clk) begin
    man_wr_ready <= man_wr_valid && !man_wr_ready && !sweep_running && ($urandom_range(0, 3) == 0);
  end

  always @(posedge core_clk) begin
    if (window_write) begin
      restarts++;
    end
    if (man_wr_valid && man_wr_ready) begin
      words_written++;
    end
  end

  // APB MASTER
  // The master abandons its transfer while its own reset is low.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit done);
    int waited;
    waited = 0;
    done = 0;
    slverr = 0;
    rdata = '0;
    #1;
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = addr;
    pwdata = wdata;
    @(posedge apb_pclk);
    #1;
    penable = 1;
    forever begin
      @(posedge apb_pclk);
      if (!apb_presetn) begin
        break;
      end
      if (pready) begin
        rdata = prdata;
        slverr = pslverr;
        done = 1;
        // an access that ends with PSLVERR, and every write, return PRDATA = 0
        if (prdata !== '0 && (pslverr || write)) begin
          $error("%s %h ended%s with PRDATA %h, expected 0", write ? "write" : "read", addr,
                 pslverr ? " with PSLVERR" : "", prdata);
          errors++;
        end
        break;
      end
      waited++;
      if (waited > 2000) begin
        $error("PREADY low for good: addr %h", addr);
        errors++;
        break;
      end
    end
    #1;
    psel = 0;
    penable = 0;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    bit slverr;
    bit done;
    @(posedge apb_pclk);
    apb_access(0, addr, '0, rdata, slverr, done);
    if (!done || slverr || rdata !== value) begin
      $error("read %h gave %h (done %0d, slverr %0d), expected %h", addr, rdata, done, slverr, value);
      errors++;
    end
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    bit slverr;
    bit done;
    @(posedge apb_pclk);
    apb_access(1, addr, value, rdata, slverr, done);
    if (!done || slverr) begin
      $error("write %h failed (done %0d, slverr %0d)", addr, done, slverr);
      errors++;
    end
  endtask

  // ERROR EVENTS
  task automatic count_errors(input int late, input int link);
    repeat (late) begin
      @(posedge core_clk);
      late_pulse = 1;
      @(posedge core_clk);
      late_pulse = 0;
    end
    repeat (link) begin
      @(posedge core_clk);
      link_pulse = 1;
      @(posedge core_clk);
      link_pulse = 0;
    end
  endtask

  // RESET AT A GIVEN POINT OF A TRANSFER
  // kind 0: core reset, 1: APB reset, 2: both. The reset starts offset ns after the
  // setup phase of a MAN_LO write and lasts the minimum time.
  task automatic reset_during_write(input int kind, input real offset, input logic [31:0] value);
    logic [31:0] rdata;
    bit slverr;
    bit done;
    bit first_done;
    bit first_slverr;
    int performed;
    fork
      begin
        apb_access(1, ADDR_MAN_LO, value, rdata, first_slverr, first_done);
      end
      begin
        #(offset);
        if (kind != 1) core_rst_n = 0;
        if (kind != 0) apb_presetn = 0;
        #80;
        core_rst_n = 1;
        apb_presetn = 1;
      end
    join

    performed = core_writes.exists(value) ? core_writes[value] : 0;
    if (performed > 1) begin
      $error("kind %0d offset %0.1f: write replayed %0d times", kind, offset, performed);
      errors++;
    end
    if (first_done && !first_slverr && performed != 1) begin
      $error("kind %0d offset %0.1f: write acknowledged but performed %0d times", kind, offset, performed);
      errors++;
    end
    if (kind == 1 && !first_done && performed == 0 && u_apb.man_lo === value) begin
      $error("kind %0d offset %0.1f: register changed without a write", kind, offset);
      errors++;
    end

    // access in the first cycle after the reset ends
    wait (core_rst_n && apb_presetn);
    @(posedge apb_pclk);
    apb_access(0, ADDR_MAN_LO, '0, rdata, slverr, done);
    if (!done) begin
      $error("kind %0d offset %0.1f: first access after reset never ended", kind, offset);
      errors++;
    end else if (kind == 1 && slverr) begin
      $error("kind %0d offset %0.1f: PSLVERR after an APB reset alone", kind, offset);
      errors++;
    end else if (!slverr && rdata !== man_lo_model) begin
      $error("kind %0d offset %0.1f: MAN_LO reads %h, model %h", kind, offset, rdata, man_lo_model);
      errors++;
    end
    if (kind != 1 && !done) begin
      errors++;
    end

    // normal operation afterwards
    #150;
    write_ok(ADDR_MAN_LO, value ^ 32'hffff_0000);
    expect_read(ADDR_MAN_LO, value ^ 32'hffff_0000);
  endtask

  initial begin
    logic [31:0] rdata;
    bit slverr;
    bit done;
    int transfers;

    #95;
    core_rst_n = 1;
    apb_presetn = 1;
    tbase_rst_n = 1;
    #200;

    // REGISTER MAP
    expect_read(ADDR_ID, {16'ha0a1, 8'(aoa_pkg::LANES), 8'(aoa_pkg::SLOTS)});
    expect_read(ADDR_CTRL, 32'h0000_1001);
    write_ok(ADDR_CTRL, 32'h0000_0200);
    expect_read(ADDR_CTRL, 32'h0000_0400);
    write_ok(ADDR_CTRL, 32'h0000_1f01);
    expect_read(ADDR_CTRL, 32'h0000_1001);
    expect_read(12'h008, 32'h0000_0501);
    expect_read(12'h01c, 32'h0001_2345);
    expect_read(12'h020, 32'h0100_0000);
    expect_read(12'h024, 32'hcafe_0001);
    expect_read(12'h028, 32'h0000_0007);
    write_ok(ADDR_UNUSED, 32'hffff_ffff);
    expect_read(ADDR_UNUSED, 32'h0);

    // manifold window
    write_ok(ADDR_MAN_ADDR, 32'h0000_01ff);
    write_ok(ADDR_MAN_LO, 32'h1111_2222);
    fork
      write_ok(ADDR_MAN_HI, 32'h3333_4444);
      begin
        @(posedge core_clk iff (man_wr_valid && man_wr_ready));
        if (man_wr_addr !== 9'h1ff || man_wr_data !== 64'h3333_4444_1111_2222) begin
          $error("manifold write %h at %h", man_wr_data, man_wr_addr);
          errors++;
        end
      end
    join
    expect_read(ADDR_MAN_ADDR, 32'h0000_0000);
    expect_read(ADDR_MAN_HI, 32'h3333_4444);

    // only a write that changes the stored window restarts it
    restarts = 0;
    write_ok(ADDR_CTRL, 32'h0000_0401);
    write_ok(ADDR_CTRL, 32'h0000_0400);
    write_ok(ADDR_CTRL, 32'h0000_0201);
    write_ok(ADDR_CTRL, 32'h0000_0401);
    write_ok(ADDR_CTRL, 32'h0000_0501);
    write_ok(ADDR_CTRL, 32'h0000_0501);
    write_ok(ADDR_CTRL, 32'h0000_1f01);
    write_ok(ADDR_CTRL, 32'h0000_1001);
    repeat (4) @(posedge core_clk);
    if (restarts != 3) begin
      $error("%0d window restarts from CTRL writes, expected 3", restarts);
      errors++;
    end

    // a MAN_HI write that an APB reset drops while it waits for a sweep
    write_ok(ADDR_MAN_ADDR, 32'h0000_0023);
    write_ok(ADDR_MAN_LO, 32'h0123_4567);
    write_ok(ADDR_MAN_HI, 32'hc18b_fdb0);
    expect_read(ADDR_MAN_HI, 32'hc18b_fdb0);
    write_ok(ADDR_MAN_ADDR, 32'h0000_0023);
    write_ok(ADDR_MAN_LO, 32'h0123_4567);
    words_written = 0;
    sweep_running = 1;
    fork
      begin
        @(posedge apb_pclk);
        apb_access(1, ADDR_MAN_HI, 32'h9bd1_a7ea, rdata, slverr, done);
      end
      begin
        repeat (43) @(posedge apb_pclk);
        #1 apb_presetn = 0;
        #80 apb_presetn = 1;
      end
    join
    repeat (20) @(posedge apb_pclk);
    sweep_running = 0;
    repeat (20) @(posedge apb_pclk);
    if (done || words_written != 0) begin
      $error("dropped MAN_HI write: done %0d, %0d words written", done, words_written);
      errors++;
    end
    expect_read(ADDR_MAN_ADDR, 32'h0000_0023);
    expect_read(ADDR_MAN_HI, 32'hc18b_fdb0);
    expect_read(ADDR_MAN_LO, 32'h0123_4567);

    // error counters
    count_errors(3, 1);
    expect_read(ADDR_ERRORS, 32'h0001_0003);

    // a write clears a count only where its bit 0 or bit 16 is set
    write_ok(ADDR_ERRORS, 32'h0);
    expect_read(ADDR_ERRORS, 32'h0001_0003);
    write_ok(ADDR_ERRORS, 32'hfffe_fffe);
    expect_read(ADDR_ERRORS, 32'h0001_0003);
    write_ok(ADDR_ERRORS, 32'h0000_0001);
    expect_read(ADDR_ERRORS, 32'h0001_0000);
    count_errors(2, 1);
    expect_read(ADDR_ERRORS, 32'h0002_0002);
    write_ok(ADDR_ERRORS, 32'h0001_0000);
    expect_read(ADDR_ERRORS, 32'h0000_0002);
    count_errors(0, 1);
    expect_read(ADDR_ERRORS, 32'h0001_0002);
    write_ok(ADDR_ERRORS, 32'h0001_0001);
    expect_read(ADDR_ERRORS, 32'h0);

    // RESETS AT EVERY POINT OF A TRANSFER
    transfers = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (real offset = 0.0; offset < 320.0; offset += 3.3) begin
        // an extra read in every other round changes the toggle parity at the reset
        if (transfers % 2 == 1) begin
          expect_read(ADDR_MAN_LO, man_lo_model);
        end
        reset_during_write(kind, offset, 32'h5a00_0000 + transfers);
        transfers++;
      end
    end

    // an access that starts during a core reset ends with PSLVERR
    core_rst_n = 0;
    #40;
    @(posedge apb_pclk);
    apb_access(1, ADDR_MAN_LO, 32'h7777_7777, rdata, slverr, done);
    if (!done || !slverr) begin
      $error("access during core reset: done %0d slverr %0d", done, slverr);
      errors++;
    end
    #80;
    core_rst_n = 1;
    #200;
    expect_read(ADDR_MAN_LO, 32'h0);

    if (errors == 0) begin
      $display("PASS apb: %0d transfers with resets", transfers);
    end else begin
      $display("FAIL apb: %0d errors", errors);
    end
    $finish;
  end

endmodule
