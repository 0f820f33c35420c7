// Result ring and ended list in one RAM: order, no loss, full flag and stalls.
`timescale 1ns/1ps
module tb;
  import aoa_pkg::*;

  logic        core_clk = 0;
  logic        rst_n = 0;
  logic        ended_valid = 0;
  logic        ended_ready;
  logic [7:0]  ended_entry = '0;
  logic        next_valid;
  logic        next_ready = 0;
  logic [7:0]  next_entry;
  logic        rq_valid = 0;
  logic        rq_ready;
  logic [63:0] rq_data = '0;
  logic        err_valid = 0;
  logic        err_ready;
  logic [63:0] err_data = '0;
  logic        res_valid;
  logic        res_ready = 0;
  logic [63:0] res_data;
  logic        full;
  logic [7:0]  results_queued;
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_wmask;
  logic [31:0] ram_rdata;

  int          errors = 0;
  logic [7:0]  ended_expected [$];
  logic [63:0] results_expected [$];
  int          ended_sent = 0;
  int          ended_popped = 0;
  int          results_sent = 0;
  int          results_popped = 0;
  int          ended_wait = 0;
  int          ended_wait_most = 0;
  int          full_cycles = 0;
  int          res_stall = 0;     // 0: res_ready mostly high, 1: long bursts low
  int          source_rate = 4;
  bit          sources_on = 1;

  always #3.90625 core_clk = ~core_clk;

  top_result_queue u_dut (
    .core_clk       (core_clk),
    .scan_en        (1'b0),
    .rst_n          (rst_n),
    .ended_valid    (ended_valid),
    .ended_ready    (ended_ready),
    .ended_entry    (ended_entry),
    .next_valid     (next_valid),
    .next_ready     (next_ready),
    .next_entry     (next_entry),
    .rq_valid       (rq_valid),
    .rq_ready       (rq_ready),
    .rq_data        (rq_data),
    .err_valid      (err_valid),
    .err_ready      (err_ready),
    .err_data       (err_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .full           (full),
    .results_queued (results_queued),
    .ram_enable     (ram_enable),
    .ram_write      (ram_write),
    .ram_addr       (ram_addr),
    .ram_wdata      (ram_wdata),
    .ram_wmask      (ram_wmask),
    .ram_rdata      (ram_rdata)
  );

  lib_sram_256x32 u_ram (
    .clk    (core_clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .wmask  (ram_wmask),
    .rdata  (ram_rdata)
  );

  // HANDSHAKES, SAMPLED AT THE TAKING EDGE
  bit ended_taken;
  bit rq_taken;
  bit err_taken;
  always @(posedge core_clk) begin
    if (rst_n) begin
      if (ended_valid && ended_ready) begin
        ended_expected.push_back(ended_entry);
        ended_sent++;
        ended_taken = 1;
      end
      if (next_valid && next_ready) begin
        if (ended_expected.size() == 0 || next_entry !== ended_expected[0]) begin
          $error("ended entry %0d popped, expected %0d", next_entry,
                 ended_expected.size() ? ended_expected[0] : -1);
          errors++;
        end
        if (ended_expected.size()) void'(ended_expected.pop_front());
        ended_popped++;
      end
      if (err_valid && err_ready) begin
        results_expected.push_back(err_data);
        results_sent++;
        err_taken = 1;
      end
      if (rq_valid && rq_ready) begin
        if (err_valid) begin
          $error("search result taken past an error result");
          errors++;
        end
        results_expected.push_back(rq_data);
        results_sent++;
        rq_taken = 1;
      end
      if (res_valid && res_ready) begin
        if (results_expected.size() == 0 || res_data !== results_expected[0]) begin
          $error("result %h, expected %h", res_data, results_expected.size() ? results_expected[0] : 64'hx);
          errors++;
        end
        if (results_expected.size()) void'(results_expected.pop_front());
        results_popped++;
      end

      // status
      if (full) full_cycles++;
      if (full !== (results_queued == 8'(RESULT_DEPTH)) || results_queued > 8'(RESULT_DEPTH)) begin
        $error("full %0d with %0d queued", full, results_queued);
        errors++;
      end
      if (full && (rq_ready || err_ready)) begin
        $error("result taken while full");
        errors++;
      end
      if (ended_valid && !ended_ready) begin
        ended_wait++;
        if (ended_wait > ended_wait_most) ended_wait_most = ended_wait;
      end else begin
        ended_wait = 0;
      end
    end
  end

  // NEW REQUESTS, DRIVEN AT THE NEGATIVE EDGE
  always @(negedge core_clk) begin
    if (ended_taken) ended_valid = 0;
    if (rq_taken) rq_valid = 0;
    if (err_taken) err_valid = 0;
    ended_taken = 0;
    rq_taken = 0;
    err_taken = 0;
    if (rst_n) begin
      if (sources_on && !ended_valid && $urandom_range(0, source_rate) == 0 && ended_expected.size() < 200) begin
        ended_valid = 1;
        ended_entry = 8'($urandom_range(0, ENTRIES - 1));
      end
      if (sources_on && !rq_valid && $urandom_range(0, source_rate) == 0) begin
        rq_valid = 1;
        rq_data = {$urandom, $urandom} & 64'h07ff_ffff_ffff_7fff;
      end
      if (sources_on && !err_valid && $urandom_range(0, 4 * source_rate) == 0) begin
        err_valid = 1;
        err_data = {48'd0, 1'b1, 15'($urandom)};
      end
      next_ready = ($urandom_range(0, 2) == 0);
      if (res_stall) begin
        res_ready = ($urandom_range(0, 99) < 2) ? !res_ready : res_ready;
      end else begin
        res_ready = ($urandom_range(0, 3) != 0);
      end
    end
  end

  initial begin
    #50;
    rst_n = 1;

    // steady traffic with a free result port
    #200000;

    // long stalls fill the ring, the ended list keeps moving
    res_stall = 1;
    source_rate = 2;
    #400000;

    // drain
    sources_on = 0;
    res_stall = 0;
    #50000;
    if (ended_expected.size() != 0 || results_expected.size() != 0 || results_queued != 0) begin
      $error("left behind: %0d ended, %0d results, %0d queued", ended_expected.size(),
             results_expected.size(), results_queued);
      errors++;
    end
    if (full_cycles == 0) begin
      $error("the ring never filled");
      errors++;
    end
    if (ended_wait_most > 3) begin
      $error("an ended append waited %0d cycles", ended_wait_most);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS queue: %0d ended, %0d results, %0d cycles full, longest append wait %0d",
               ended_popped, results_popped, full_cycles, ended_wait_most);
    end else begin
      $display("FAIL queue: %0d errors", errors);
    end
    $finish;
  end

endmodule
