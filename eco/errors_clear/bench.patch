--- a/design.json
+++ b/design.json
@@ -90,7 +90,8 @@
       "+test=core_reset +seed=1",
       "+test=domain_resets +seed=1",
       "+test=all_resets +seed=1",
-      "+test=all_resets +seed=2"
+      "+test=all_resets +seed=2",
+      "+test=errors_clear"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/aoa_harness.sv
+++ b/tb/aoa_harness.sv
@@ -95,6 +95,7 @@
   real   apb_period = 20.0;
   real   tbase_period = 31.25;
   bit    settings_done = 1'b0;
+  bit    errors_run = 1'b0;
 
   // CASE
   int          config_seed = 1;
@@ -471,6 +472,7 @@
   bit          cadence_phase = 1'b0;
   int          cadence_channel = 0;
   int          channel37_driven = 0;
+  bit          antenna0_held = 1'b0;
   bit          stream_on = 1'b0;
   bit          restart_pending = 1'b1;
   longint      stream_index = 0;
@@ -563,7 +565,7 @@
     end
 
     channel = cadence_channel;
-    if (core_rst_n && restart_pending && channel == 0) begin
+    if (core_rst_n && restart_pending && channel == 0 && !antenna0_held) begin
       restart_pending = 1'b0;
       stream_on = 1'b1;
       stream_index = 0;
@@ -587,7 +589,7 @@
       end
     end
 
-    smp0_valid <= 1'b1;
+    smp0_valid <= !antenna0_held;
     smp1_valid <= 1'b1;
     smp2_valid <= 1'b1;
     smp3_valid <= 1'b1;
@@ -1040,7 +1042,9 @@
       miss($sformatf("res_data changed from %016h to %016h while waiting", held_data, res_data));
     end
 
-    if (res_valid && res_ready) begin
+    if (res_valid && res_ready && errors_run) begin
+      check_errors_result(res_data);
+    end else if (res_valid && res_ready) begin
       check_result(res_data);
     end
     held_valid = res_valid && !res_ready;
@@ -1074,7 +1078,11 @@
     end
     track_chunks();
     drive_samples();
-    drive_descriptors();
+    if (errors_run) begin
+      drive_errors_descriptors();
+    end else begin
+      drive_descriptors();
+    end
     collect_results();
     drive_ready();
     cadence_phase = !cadence_phase;
@@ -1958,6 +1966,269 @@
     report_missing();
   endtask
 
+  // ERRORS CLEAR RULE
+
+  // Link errors need a late open, which the top never sends by itself. Antenna 0 starts LEAD_CHUNKS
+  // after the others, so partitions 1 to 3 count ahead of the top and an open three chunks ahead is
+  // late there. Its one set carries late = 1 and is counted about 35 chunks after the descriptor.
+  localparam int          LEAD_CHUNKS = 5;
+  localparam int          COUNT_FULL = 65535;
+  localparam int          CLOCK_GRID = 64;      // core cycles in which core and APB edges repeat (500 ns)
+  localparam int          EVENT_START = 9;
+  localparam int          EVENT_OFFSETS = 16;
+  localparam int          WRITE_START = 16;
+  localparam int          SETTLE_CYCLES = 24;
+  localparam int          LINK_PACKETS = 5;
+  localparam int          LINK_LEAD = 3900;     // so that the next link error comes after the sweeps
+  localparam int          LINK_SPACING = 160;
+  localparam int          LINK_WAIT_CHUNKS = 48;
+  localparam int          ERRORS_RUN_CHUNKS = 520;
+  localparam logic [14:0] LINK_TAG = 15'h4000;
+
+  int          flood_left = 0;
+  int          late_sent = 0;
+  int          late_taken = 0;
+  int          link_wanted = 0;
+  int          link_sent = 0;
+  int          link_taken = 0;
+  int          late_results = 0;
+  int          link_results = 0;
+  longint      event_cycle = -1;
+  bit          event_taken = 1'b0;
+  int          late_count = 0;        // expected ERRORS[15:0]
+  int          link_count = 0;        // expected ERRORS[31:16]
+
+  // SF5, one symbol, starting 64 chunks back: late whatever the chunk of its intake.
+  function automatic logic [63:0] late_word();
+    logic [63:0] word;
+    word = '0;
+    word[DESC_START_LSB +: 20] = desc_chunk - 20'd64;
+    word[DESC_TAG_LSB +: 15] = 15'(late_sent % 16384);
+    return word;
+  endfunction
+
+  // SF5, one symbol, beginning three chunks ahead: on time at the top even if taken in the next chunk.
+  function automatic logic [63:0] link_word();
+    logic [63:0] word;
+    word = '0;
+    word[DESC_CHAN_LSB +: 6] = 6'(link_sent);
+    word[DESC_START_LSB +: 20] = desc_chunk + 20'd3;
+    word[DESC_TAG_LSB +: 15] = LINK_TAG + 15'(link_sent);
+    return word;
+  endfunction
+
+  // A trial's descriptor is on the port for its one cycle only, and must be taken there.
+  function automatic void drive_errors_descriptors();
+    if (desc_valid && desc_ready) begin
+      if (desc_data[DESC_TAG_LSB + 14]) begin
+        link_taken++;
+      end else begin
+        late_taken++;
+      end
+    end
+    if (event_cycle >= 0 && core_cycle == event_cycle) begin
+      event_taken = desc_valid && desc_ready;
+    end else if (desc_valid && !desc_ready) begin
+      return;
+    end
+
+    if (core_cycle + 1 == event_cycle) begin
+      desc_valid <= 1'b1;
+      desc_data <= late_word();
+      late_sent++;
+    end else if (link_wanted > 0) begin
+      desc_valid <= 1'b1;
+      desc_data <= link_word();
+      link_wanted--;
+      link_sent++;
+    end else if (flood_left > 0) begin
+      desc_valid <= 1'b1;
+      desc_data <= late_word();
+      flood_left--;
+      late_sent++;
+    end else begin
+      desc_valid <= 1'b0;
+    end
+  endfunction
+
+  function automatic void check_errors_result(logic [63:0] data);
+    if (data[RES_TAG_LSB + 14]) begin
+      link_results++;
+      if (data[RES_LATE_BIT] || !data[RES_LINK_FLAG_BIT]) begin
+        miss($sformatf("link packet result %016h has no link flag or a late bit", data));
+      end
+    end else begin
+      late_results++;
+      if (data[63:15] != 49'd1) begin
+        miss($sformatf("late descriptor result %016h is not {tag, late}", data));
+      end
+    end
+  endfunction
+
+  task automatic send_late(input int count);
+    flood_left = count;
+    wait (flood_left == 0 && link_wanted == 0 && late_taken == late_sent && link_taken == link_sent);
+    wait_cycles(SETTLE_CYCLES);
+    late_count = (late_count + count > COUNT_FULL) ? COUNT_FULL : late_count + count;
+  endtask
+
+  // After a mismatch the expected counts follow the register, so that each fault is reported once.
+  function automatic void compare_errors(logic [31:0] errors, string step);
+    if (errors !== {16'(link_count), 16'(late_count)}) begin
+      miss($sformatf("%s: ERRORS reads %08h, expected %04h%04h", step, errors, 16'(link_count), 16'(late_count)));
+      late_count = int'(errors[15:0]);
+      link_count = int'(errors[31:16]);
+    end
+  endfunction
+
+  task automatic expect_errors(input string step);
+    logic [31:0] errors;
+    apb_read(REG_ERRORS, errors);
+    compare_errors(errors, step);
+  endtask
+
+  task automatic write_errors(input logic [31:0] data, input string step);
+    apb_write(REG_ERRORS, data);
+    expect_errors(step);
+  endtask
+
+  // The write's request leaves at a fixed point of the clock grid, so its handshake lands on the same
+  // core cycle in every trial. Only the cycle of the trial's late descriptor moves, by offset.
+  task automatic clear_trial(input logic [31:0] data, input int offset, output logic [31:0] errors);
+    longint grid_cycle;
+    do begin
+      @(posedge core_clk);
+    end while (core_cycle % CLOCK_GRID != 0);
+    grid_cycle = core_cycle;
+    event_taken = 1'b0;
+    event_cycle = grid_cycle + EVENT_START + offset;
+    wait_cycles(WRITE_START);
+    apb_write(REG_ERRORS, data);
+    wait (core_cycle >= grid_cycle + EVENT_START + EVENT_OFFSETS + SETTLE_CYCLES);
+    if (!event_taken) begin
+      miss($sformatf("the late descriptor of offset %0d was not taken in its cycle", offset));
+    end
+    event_cycle = -1;
+    apb_read(REG_ERRORS, errors);
+  endtask
+
+  task automatic wait_link_error();
+    logic [31:0] errors;
+    longint      limit;
+    limit = core_cycle + LINK_WAIT_CHUNKS * 1024;
+    do begin
+      wait_cycles(32);
+      apb_read(REG_ERRORS, errors);
+    end while (errors[31:16] == 16'(link_count) && core_cycle < limit);
+    link_count++;
+    compare_errors(errors, "waiting for a link error");
+    $display("link error counted in chunk %0d", stream_chunk);
+  endtask
+
+  // The ERRORS clear of release 1.2 (DR-17), with both counts non-zero before every write.
+  task automatic run_errors_clear();
+    logic [31:0] errors;
+    longint      flood_start;
+    int          first_counted;
+    int          offset;
+    set_watchdog(ERRORS_RUN_CHUNKS);
+    wait_cycles(LEAD_CHUNKS * 1024);
+    antenna0_held = 1'b0;
+    apb_wait_core();
+    wait_chunk(1);
+    expect_errors("after reset");
+
+    // saturation, with the link packets on the way
+    // The intake takes a late descriptor every seven cycles, so this is most of the run.
+    flood_start = core_cycle;
+    link_wanted = 1;
+    fork
+      send_late(COUNT_FULL - 1);
+      for (int link = 1; link < LINK_PACKETS; link++) begin
+        wait (late_taken >= COUNT_FULL - 1 - LINK_LEAD + (link - 1) * LINK_SPACING);
+        link_wanted++;
+      end
+    join
+    link_count = 1;
+    $display("%0d late descriptors in %0d core cycles", late_taken, core_cycle - flood_start);
+    expect_errors("one below saturation");
+    send_late(1);
+    expect_errors("at saturation");
+    send_late(3);
+    expect_errors("three late descriptors after saturation");
+    late_count = 0;
+    write_errors(32'h0000_0001, "written 00000001 at saturation");
+
+    // neither bit
+    send_late(2);
+    write_errors(32'h0000_0000, "written 00000000");
+
+    // bit 0, late descriptor swept over the write
+    first_counted = -1;
+    for (offset = 0; offset < EVENT_OFFSETS; offset++) begin
+      send_late(1);
+      clear_trial(32'h0000_0001, offset, errors);
+      if (errors[31:16] !== 16'(link_count) || (errors[15:0] !== 16'd0 && errors[15:0] !== 16'd1)) begin
+        miss($sformatf("written 00000001, late descriptor at offset %0d: ERRORS reads %08h, expected %04h0000 or %04h0001",
+                       offset, errors, 16'(link_count), 16'(link_count)));
+        link_count = int'(errors[31:16]);
+      end
+      if (errors[15:0] === 16'd1 && first_counted < 0) begin
+        first_counted = offset;
+      end else if (errors[15:0] === 16'd0 && first_counted >= 0) begin
+        miss($sformatf("written 00000001: the late descriptor at offset %0d is cleared, the one at offset %0d counted",
+                       offset, first_counted));
+      end
+      late_count = int'(errors[15:0]);
+    end
+    if (first_counted <= 0 || first_counted >= EVENT_OFFSETS - 1) begin
+      miss($sformatf("offsets 0 to %0d do not span the write's core cycle (first counted at %0d)", EVENT_OFFSETS - 1,
+                     first_counted));
+    end else begin
+      $display("bit 0 clear: late descriptors at offsets 0 to %0d are cleared and those from %0d on are counted, so offset %0d meets the write's core cycle",
+               first_counted - 1, first_counted, first_counted);
+    end
+
+    // neither bit, other bits set, late descriptor swept over the write
+    for (offset = 0; offset < EVENT_OFFSETS; offset++) begin
+      clear_trial(32'hFFFE_FFFE, offset, errors);
+      late_count++;
+      compare_errors(errors, $sformatf("written FFFEFFFE, late descriptor at offset %0d", offset));
+    end
+
+    // bit 16 alone, then both bits
+    link_count = 0;
+    write_errors(32'h0001_0000, "written 00010000");
+    wait_link_error();
+    late_count = 0;
+    link_count = 0;
+    write_errors(32'h0001_0001, "written 00010001");
+
+    // bit 16, late descriptor in the write's core cycle and beside it
+    send_late(1);
+    for (int k = 0; k < 3; k++) begin
+      offset = first_counted + ((k == 0) ? 0 : (k == 1) ? -1 : 1);
+      wait_link_error();
+      clear_trial(32'h0001_0000, offset, errors);
+      link_count = 0;
+      late_count++;
+      if (k == 0 && errors === {16'(link_count), 16'(late_count)}) begin
+        $display("bit 16 clear: the late descriptor at offset %0d, in the write's core cycle, is counted", offset);
+      end
+      compare_errors(errors, $sformatf("written 00010000, late descriptor at offset %0d", offset));
+    end
+
+    // a result for every descriptor
+    for (int waited = 0; waited < 64 && (late_results != late_taken || link_results != link_taken); waited++) begin
+      wait_cycles(64);
+    end
+    if (late_results != late_taken || link_results != link_taken) begin
+      miss($sformatf("%0d of %0d late results and %0d of %0d link results", late_results, late_taken, link_results,
+                     link_taken));
+    end
+    $display("errors clear: %0d late descriptors, %0d link packets, %0d core cycles", late_taken, link_taken, core_cycle);
+  endtask
+
   initial begin
     // quiet ports
     core_rst_n = 1'b0;
@@ -2006,6 +2277,7 @@
     void'($value$plusargs("test=%s", test_name));
     case (test_name)
       "core_reset", "domain_resets", "all_resets": case_name = "resets";
+      "errors_clear": case_name = "";
       default: case_name = test_name;
     endcase
     void'($value$plusargs("case=%s", case_name));
@@ -2014,7 +2286,11 @@
     void'($value$plusargs("period_ns=%f", core_period));
     random_state = 32'h9E37_79B9 ^ run_seed;
     build_tables();
-    read_case();
+    errors_run = test_name == "errors_clear";
+    antenna0_held = errors_run;
+    if (case_name != "") begin
+      read_case();
+    end
     tbase_period = tbase_period_ps / 1000.0;
     $display("test %s, seed %0d, core period %0.4f ns, time base period %0.4f ns", test_name, run_seed, core_period,
              tbase_period);
@@ -2033,6 +2309,7 @@
       "core_reset": run_core_reset();
       "domain_resets": run_domain_resets();
       "all_resets": run_all_resets();
+      "errors_clear": run_errors_clear();
       default: begin
         miss($sformatf("unknown test %s", test_name));
       end
