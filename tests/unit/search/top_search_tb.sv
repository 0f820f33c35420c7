// Unit testbench of the manifold search against the reference model's vectors.
module top_search_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MANIFOLDS = 4;
  localparam int VECTORS = 25;
  localparam int BLOCK = 512 + 3 * VECTORS;
  localparam int TOTAL = MANIFOLDS * VECTORS;

  logic         core_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         vec_valid = 1'b0;
  logic         vec_ready;
  logic [7:0]   vec_entry = '0;
  logic [127:0] vec_v = '0;
  logic         vec_weak = 1'b0;
  logic [63:0]  vec_info = '0;
  logic         eig_busy = 1'b0;
  logic         man_wr_valid = 1'b0;
  logic         man_wr_ready;
  logic [8:0]   man_wr_addr = '0;
  logic [63:0]  man_wr_data = '0;
  logic         man_ram_enable;
  logic         man_ram_write;
  logic [8:0]   man_ram_addr;
  logic [63:0]  man_ram_wdata;
  logic [63:0]  man_ram_wmask;
  logic [63:0]  man_ram_rdata;
  logic         found_valid;
  logic         found_ready = 1'b0;
  logic [7:0]   found_entry;
  logic [7:0]   found_angle;
  logic         found_weak;
  logic [63:0]  found_info;

  logic [63:0]  vectors [MANIFOLDS * BLOCK];
  logic [63:0]  manifold [512];
  int           cycle = 0;
  int           errors = 0;
  int           checked = 0;
  int           stall_percent = 30;
  int           sweep_starts = 0;
  int           sweep_cycles = 0;
  int           last_start_cycle = 0;
  int           shortest_period = 1 << 30;
  logic         timed_out = 1'b0;

  always #3.906 core_clk = ~core_clk;

  always @(posedge core_clk) cycle <= cycle + 1;

  top_search dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .vec_valid      (vec_valid),
    .vec_ready      (vec_ready),
    .vec_entry      (vec_entry),
    .vec_v          (vec_v),
    .vec_weak       (vec_weak),
    .vec_info       (vec_info),
    .eig_busy       (eig_busy),
    .man_wr_valid   (man_wr_valid),
    .man_wr_ready   (man_wr_ready),
    .man_wr_addr    (man_wr_addr),
    .man_wr_data    (man_wr_data),
    .man_ram_enable (man_ram_enable),
    .man_ram_write  (man_ram_write),
    .man_ram_addr   (man_ram_addr),
    .man_ram_wdata  (man_ram_wdata),
    .man_ram_wmask  (man_ram_wmask),
    .man_ram_rdata  (man_ram_rdata),
    .found_valid    (found_valid),
    .found_ready    (found_ready),
    .found_entry    (found_entry),
    .found_angle    (found_angle),
    .found_weak     (found_weak),
    .found_info     (found_info)
  );

  // MANIFOLD RAM
  // Read data appear the clock after the read and are unknown after a write.
  always @(posedge core_clk) begin
    if (man_ram_enable && man_ram_write) begin
      manifold[man_ram_addr] <= (manifold[man_ram_addr] & ~man_ram_wmask) | (man_ram_wdata & man_ram_wmask);
      man_ram_rdata <= 'x;
    end else if (man_ram_enable) begin
      man_ram_rdata <= manifold[man_ram_addr];
    end
  end

  // SWEEP WATCH
  // A sweep is a run of reads of words 0 to 511 in order with no write between them.
  int next_read = 0;

  always @(posedge core_clk) begin
    if (man_ram_enable && !man_ram_write) begin
      if (man_ram_addr != 9'(next_read)) begin
        errors <= errors + 1;
        $display("BENCH FAIL read of word %0d where %0d was due", man_ram_addr, next_read);
      end
      if (next_read == 0) begin
        sweep_starts <= sweep_starts + 1;
        last_start_cycle <= cycle;
        if (sweep_starts > 0 && cycle - last_start_cycle < shortest_period) begin
          shortest_period <= cycle - last_start_cycle;
        end
      end
      next_read <= (next_read + 1) % 512;
    end
    if (man_ram_enable && man_ram_write && next_read != 0) begin
      errors <= errors + 1;
      $display("BENCH FAIL manifold write during a sweep");
    end
    if (man_wr_ready && next_read != 0) begin
      errors <= errors + 1;
      $display("BENCH FAIL manifold write port ready during a sweep");
    end
  end

  // STIMULUS
  // Each manifold is written while the last sweep of the one before may still run, then its vectors follow.
  int sent = 0;

  initial begin
    int base;
    string path;
    int seed;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "BENCH FAIL no +vectors file");
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("stall=%d", stall_percent));
    $readmemh(path, vectors);
    repeat (5) @(negedge core_clk);
    rst_n = 1'b1;
    for (int index = 0; index < MANIFOLDS; index++) begin
      base = index * BLOCK;
      for (int word = 0; word < 512; word++) begin
        man_wr_valid = 1'b1;
        man_wr_addr = 9'(word);
        man_wr_data = vectors[base + word];
        @(posedge core_clk);
        while (!man_wr_ready) begin
          @(posedge core_clk);
        end
        @(negedge core_clk);
        man_wr_valid = 1'b0;
        man_wr_data = 'x;
        if ($urandom_range(99) < stall_percent) begin
          repeat ($urandom_range(3)) @(negedge core_clk);
        end
      end
      for (int vector = 0; vector < VECTORS; vector++) begin
        eig_busy = $urandom_range(99) < 70;
        if ($urandom_range(99) < stall_percent) begin
          repeat ($urandom_range(40)) @(negedge core_clk);
        end
        vec_valid = 1'b1;
        vec_entry = 8'(sent * 5);
        vec_weak = sent % 3 == 0;
        vec_info = {32'(sent), 32'hA0A1_0000 + 32'(sent)};
        vec_v = {vectors[base + 512 + 3 * vector + 1], vectors[base + 512 + 3 * vector]};
        @(posedge core_clk);
        while (!vec_ready) begin
          @(posedge core_clk);
        end
        @(negedge core_clk);
        vec_valid = 1'b0;
        vec_v = 'x;
        sent++;
      end
      eig_busy = 1'b0;
    end
  end

  // RESULT CHECK
  always @(posedge core_clk) begin
    int index;
    int vector;
    if (found_valid && found_ready) begin
      index = checked / VECTORS;
      vector = checked % VECTORS;
      if (found_entry != 8'(checked * 5)
          || found_weak != (checked % 3 == 0)
          || found_info != {32'(checked), 32'hA0A1_0000 + 32'(checked)}
          || found_angle != vectors[index * BLOCK + 512 + 3 * vector + 2][7:0]) begin
        errors <= errors + 1;
        $display("BENCH FAIL result %0d: entry %0d angle %0d, expected entry %0d angle %0d", checked,
                 found_entry, found_angle, (checked * 5) % 256, vectors[index * BLOCK + 512 + 3 * vector + 2][7:0]);
      end
      checked <= checked + 1;
    end
    found_ready <= rst_n && $urandom_range(99) >= stall_percent;
  end

  // RUN
  initial begin
    @(posedge rst_n);
    fork
      wait (checked == TOTAL);
      begin
        repeat (TOTAL * 1200 + 10000) @(posedge core_clk);
        $display("BENCH FAIL watchdog: %0d of %0d results", checked, TOTAL);
        timed_out = 1'b1;
      end
    join_any
    $display("FIGURE search_sweeps %0d", sweep_starts);
    $display("FIGURE search_sweep_period %0d", shortest_period);
    if (errors == 0 && !timed_out) begin
      $display("%0d angles bit-exact in %0d sweeps", checked, sweep_starts);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
