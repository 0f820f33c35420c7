// Unit bench of the snapshot join and the covariance unit with both covariance RAMs.
`timescale 1ns / 1ps

module tb;

  localparam int ENTRIES = 204;
  localparam int MAX_WORDS = 65536;
  localparam int MAX_SETS = 4096;

  // CLOCK AND RESET
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.90625 core_clk = ~core_clk;

  // DESIGN
  logic [3:0]       snap_valid;
  logic [3:0]       snap_ready;
  logic [3:0][31:0] snap_data;
  logic             set_valid;
  logic             set_ready;
  logic [7:0]       set_entry;
  logic [7:0]       set_symbol;
  logic             set_last;
  logic             set_late;
  logic [3:0]       set_exp;
  logic [127:0]     set_x;
  logic [17:0]      set_m_lo;
  logic [17:0]      set_m_hi;
  logic [18:0]      set_m_peak;
  logic             slot_free_valid;
  logic [7:0]       slot_free_id;
  logic             link_error_pulse;
  logic             info_wr_valid;
  logic             info_wr_ready;
  logic [7:0]       info_wr_entry;
  logic [63:0]      info_wr_data;
  logic             eig_rd_valid;
  logic             eig_rd_ready;
  logic [7:0]       eig_rd_entry;
  logic             eig_rd_beat_valid;
  logic [2:0]       eig_rd_beat;
  logic [63:0]      eig_rd_word;
  logic             ended_valid;
  logic             ended_ready;
  logic [7:0]       ended_entry;
  logic             ram0_enable;
  logic             ram0_write;
  logic [8:0]       ram0_addr;
  logic [63:0]      ram0_wdata;
  logic [63:0]      ram0_wmask;
  logic [63:0]      ram0_rdata;
  logic             ram1_enable;
  logic             ram1_write;
  logic [8:0]       ram1_addr;
  logic [63:0]      ram1_wdata;
  logic [63:0]      ram1_wmask;
  logic [63:0]      ram1_rdata;

  top_snapshot_join u_join (
    .core_clk         (core_clk),
    .scan_en          (1'b0),
    .rst_n            (rst_n),
    .snap_valid       (snap_valid),
    .snap_ready       (snap_ready),
    .snap_data        (snap_data),
    .set_valid        (set_valid),
    .set_ready        (set_ready),
    .set_entry        (set_entry),
    .set_symbol       (set_symbol),
    .set_last         (set_last),
    .set_late         (set_late),
    .set_exp          (set_exp),
    .set_x            (set_x),
    .set_m_lo         (set_m_lo),
    .set_m_hi         (set_m_hi),
    .set_m_peak       (set_m_peak),
    .slot_free_valid  (slot_free_valid),
    .slot_free_id     (slot_free_id),
    .link_error_pulse (link_error_pulse)
  );

  top_covariance u_cov (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .set_valid         (set_valid),
    .set_ready         (set_ready),
    .set_entry         (set_entry),
    .set_symbol        (set_symbol),
    .set_last          (set_last),
    .set_late          (set_late),
    .set_exp           (set_exp),
    .set_x             (set_x),
    .set_m_lo          (set_m_lo),
    .set_m_hi          (set_m_hi),
    .set_m_peak        (set_m_peak),
    .info_wr_valid     (info_wr_valid),
    .info_wr_ready     (info_wr_ready),
    .info_wr_entry     (info_wr_entry),
    .info_wr_data      (info_wr_data),
    .eig_rd_valid      (eig_rd_valid),
    .eig_rd_ready      (eig_rd_ready),
    .eig_rd_entry      (eig_rd_entry),
    .eig_rd_beat_valid (eig_rd_beat_valid),
    .eig_rd_beat       (eig_rd_beat),
    .eig_rd_word       (eig_rd_word),
    .ended_valid       (ended_valid),
    .ended_ready       (ended_ready),
    .ended_entry       (ended_entry),
    .ram0_enable       (ram0_enable),
    .ram0_write        (ram0_write),
    .ram0_addr         (ram0_addr),
    .ram0_wdata        (ram0_wdata),
    .ram0_wmask        (ram0_wmask),
    .ram0_rdata        (ram0_rdata),
    .ram1_enable       (ram1_enable),
    .ram1_write        (ram1_write),
    .ram1_addr         (ram1_addr),
    .ram1_wdata        (ram1_wdata),
    .ram1_wmask        (ram1_wmask),
    .ram1_rdata        (ram1_rdata)
  );

  lib_sram_512x64 u_cov_ram0 (
    .clk    (core_clk),
    .enable (ram0_enable),
    .write  (ram0_write),
    .addr   (ram0_addr),
    .wdata  (ram0_wdata),
    .wmask  (ram0_wmask),
    .rdata  (ram0_rdata)
  );

  lib_sram_512x64 u_cov_ram1 (
    .clk    (core_clk),
    .enable (ram1_enable),
    .write  (ram1_write),
    .addr   (ram1_addr),
    .wdata  (ram1_wdata),
    .wmask  (ram1_wmask),
    .rdata  (ram1_rdata)
  );

  // VECTORS
  logic [31:0]  events [MAX_WORDS];
  logic [207:0] joined [MAX_SETS];
  logic [7:0]   freed [MAX_SETS];
  logic [7:0]   ended [MAX_SETS];
  logic [63:0]  ended_words [5*MAX_SETS];
  logic [63:0]  final_words [5*ENTRIES];
  logic [31:0]  counts [5];
  string        folder;

  int errors = 0;
  int event_count;
  int joined_count;
  int freed_count;
  int ended_count;
  int link_error_count;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "vectors";
    end
    $readmemh({folder, "/events.hex"}, events);
    $readmemh({folder, "/joined.hex"}, joined);
    $readmemh({folder, "/freed.hex"}, freed);
    $readmemh({folder, "/ended.hex"}, ended);
    $readmemh({folder, "/ended_words.hex"}, ended_words);
    $readmemh({folder, "/final.hex"}, final_words);
    $readmemh({folder, "/counts.hex"}, counts);
    event_count = counts[0];
    joined_count = counts[1];
    freed_count = counts[2];
    ended_count = counts[3];
    link_error_count = counts[4];
  end

  // The bench drives and samples at the falling edge. No ready of the design depends on a
  // valid of the bench in the same cycle, so a transfer seen there takes place at the next
  // rising edge.

  // SNAPSHOT LINKS
  // Each link sends its words with its own random gaps, so the four heads arrive skewed.
  logic [31:0] link_queue [4][$];
  int          link_rate [4];
  int          fixed_rate;   // +link_rate=N holds every link at N percent

  initial begin
    if (!$value$plusargs("link_rate=%d", fixed_rate)) begin
      fixed_rate = 0;
    end
  end

  for (genvar a = 0; a < 4; a++) begin : g_link
    initial begin
      bit taken;
      snap_valid[a] = 1'b0;
      snap_data[a] = '0;
      link_rate[a] = 100;
      taken = 1'b0;
      #1;
      if (fixed_rate != 0) begin
        link_rate[a] = fixed_rate;
      end
      forever begin
        @(negedge core_clk);
        if (taken) begin
          void'(link_queue[a].pop_front());
          snap_valid[a] = 1'b0;
        end
        if (!snap_valid[a]) begin
          if (fixed_rate == 0 && $urandom_range(0, 999) == 0) begin
            link_rate[a] = $urandom_range(20, 100);
          end
          if (link_queue[a].size() > 0 && $urandom_range(1, 100) <= link_rate[a]) begin
            snap_valid[a] = 1'b1;
            snap_data[a] = link_queue[a][0];
          end
        end
        taken = snap_valid[a] && snap_ready[a];
      end
    end
  end

  // EVENTS
  int  reads_done [ENTRIES];
  bit  events_done = 1'b0;

  initial begin
    info_wr_valid = 1'b0;
    info_wr_entry = '0;
    info_wr_data = '0;
    foreach (reads_done[entry]) begin
      reads_done[entry] = 0;
    end
    wait (rst_n);
    repeat (5) @(negedge core_clk);
    for (int index = 0; index < event_count; index++) begin
      logic [31:0] head;
      head = events[EVENT_BASE(index)];
      if (head[31:28] == 4'd1) begin
        for (int a = 0; a < 4; a++) begin
          for (int word = 0; word < 3; word++) begin
            link_queue[a].push_back(events[EVENT_BASE(index) + 1 + 3*a + word]);
          end
        end
        while (link_queue[0].size() > 24) begin
          @(negedge core_clk);
        end
      end else begin
        while (reads_done[head[7:0]] < int'(head[23:16])) begin
          @(negedge core_clk);
        end
        info_wr_valid = 1'b1;
        info_wr_entry = head[7:0];
        info_wr_data = {events[EVENT_BASE(index) + 2], events[EVENT_BASE(index) + 1]};
        while (!info_wr_ready) begin
          @(negedge core_clk);
        end
        @(negedge core_clk);
        info_wr_valid = 1'b0;
        if (head[8]) begin
          repeat (100) @(negedge core_clk);
        end
      end
    end
    events_done = 1'b1;
  end

  function automatic int EVENT_BASE(input int index);
    return 13 * index;
  endfunction

  // JOIN MONITOR
  int sets_seen = 0;
  int frees_seen = 0;
  int link_errors_seen = 0;
  longint first_set_time = 0;
  longint last_set_time = 0;
  longint cycle = 0;

  always @(negedge core_clk) begin
    cycle = cycle + 1;
    if (rst_n && set_valid && set_ready) begin
      logic [207:0] seen;
      seen = {set_entry, set_symbol, set_last, set_late, set_exp, set_x, set_m_lo, set_m_hi,
              set_m_peak, 3'd0};
      if (sets_seen >= joined_count) begin
        fail("more sets than expected");
      end else if (seen !== joined[sets_seen]) begin
        fail($sformatf("set %0d: got %h expected %h", sets_seen, seen, joined[sets_seen]));
      end
      if (sets_seen == 0) begin
        first_set_time = cycle;
      end
      last_set_time = cycle;
      sets_seen++;
    end
    if (rst_n && slot_free_valid) begin
      if (frees_seen >= freed_count || slot_free_id !== freed[frees_seen]) begin
        fail($sformatf("slot free %0d: got %0d", frees_seen, slot_free_id));
      end
      frees_seen++;
    end
    if (rst_n && link_error_pulse) begin
      link_errors_seen++;
    end
  end

  // ENDED LIST AND EIGEN READS
  int   ended_seen = 0;
  int   eig_queue [$];   // indices into the ended list
  int   eig_done = 0;
  int   eig_wait_max = 0;
  bit   final_pass = 1'b0;
  int   final_entry = 0;

  initial begin
    ended_ready = 1'b0;
    wait (rst_n);
    forever begin
      @(negedge core_clk);
      ended_ready = ($urandom_range(0, 99) < 60);
      if (ended_valid && ended_ready) begin
        if (ended_seen >= ended_count || ended_entry !== ended[ended_seen]) begin
          fail($sformatf("ended %0d: got entry %0d", ended_seen, ended_entry));
        end
        eig_queue.push_back(ended_seen);
        ended_seen++;
      end
    end
  end

  task automatic eigen_read(input int entry, input int first_word, input bit from_final);
    int waited;
    eig_rd_valid = 1'b1;
    eig_rd_entry = 8'(entry);
    waited = 0;
    while (!eig_rd_ready) begin
      @(negedge core_clk);
      waited++;
    end
    @(negedge core_clk);
    eig_rd_valid = 1'b0;
    if (waited > eig_wait_max) begin
      eig_wait_max = waited;
    end
    while (!eig_rd_beat_valid) begin
      @(negedge core_clk);
    end
    for (int beat = 0; beat < 5; beat++) begin
      logic [63:0] wanted;
      wanted = from_final ? final_words[first_word + beat] : ended_words[first_word + beat];
      if (!eig_rd_beat_valid || eig_rd_beat !== 3'(beat)) begin
        fail($sformatf("entry %0d: beat %0d missing", entry, beat));
      end else if (eig_rd_word !== wanted) begin
        fail($sformatf("entry %0d W%0d: got %h expected %h", entry, beat, eig_rd_word, wanted));
      end
      @(negedge core_clk);
    end
    if (eig_rd_beat_valid) begin
      fail($sformatf("entry %0d: a sixth beat", entry));
    end
  endtask

  // +eigen_gap=N spaces the eigen reads at least N cycles apart, as the eigen engine does.
  int eigen_gap;

  initial begin
    eig_rd_valid = 1'b0;
    eig_rd_entry = '0;
    if (!$value$plusargs("eigen_gap=%d", eigen_gap)) begin
      eigen_gap = 0;
    end
    wait (rst_n);
    forever begin
      @(negedge core_clk);
      if (eig_queue.size() > 0) begin
        int index;
        index = eig_queue.pop_front();
        repeat ($urandom_range(0, 40)) @(negedge core_clk);
        eigen_read(int'(ended[index]), 5 * index, 1'b0);
        repeat (eigen_gap) @(negedge core_clk);
        reads_done[ended[index]]++;
        eig_done++;
      end else if (events_done && eig_done == ended_count && !final_pass) begin
        final_pass = 1'b1;
        repeat (40) @(negedge core_clk);
        for (int entry = 0; entry < ENTRIES; entry++) begin
          eigen_read(entry, 5 * entry, 1'b1);
        end
        finish_run();
      end
    end
  end

  task automatic finish_run();
    if (sets_seen != joined_count) begin
      fail($sformatf("%0d sets joined, expected %0d", sets_seen, joined_count));
    end
    if (frees_seen != freed_count) begin
      fail($sformatf("%0d slots freed, expected %0d", frees_seen, freed_count));
    end
    if (link_errors_seen != link_error_count) begin
      fail($sformatf("%0d link errors, expected %0d", link_errors_seen, link_error_count));
    end
    $display("sets %0d in %0d cycles, ended %0d, link errors %0d, longest eigen wait %0d cycles",
             sets_seen, last_set_time - first_set_time, ended_seen, link_errors_seen, eig_wait_max);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  endtask

  // RESET AND WATCHDOG
  initial begin
    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (400000) @(negedge core_clk);
    $fatal(1, "FAIL: timeout with %0d of %0d sets and %0d of %0d ended", sets_seen, joined_count,
           ended_seen, ended_count);
  end

endmodule
