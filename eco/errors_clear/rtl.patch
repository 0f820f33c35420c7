--- a/rtl/top_apb_regs.sv
+++ b/rtl/top_apb_regs.sv
@@ -85,6 +85,8 @@
   logic [15:0] late_errors;
   logic [15:0] link_errors;
   logic        errors_clear;
+  logic        late_clear;
+  logic        link_clear;
   logic        ctrl_write;
   logic [4:0]  window_field;
 
@@ -214,6 +216,8 @@
   // CORE REGISTERS
   assign ctrl_write = serving && access_write && access_addr == ADDR_CTRL;
   assign errors_clear = serving && access_write && access_addr == ADDR_ERRORS;
+  assign late_clear = errors_clear && access_wdata[0];
+  assign link_clear = errors_clear && access_wdata[16];
 
   always_comb begin
     window_field = access_wdata[12:8];
@@ -254,16 +258,15 @@
       end
 
       // A clear and an event in one cycle leave a count of one.
-      if (errors_clear) begin
+      if (late_clear) begin
         late_errors <= 16'(late_count_pulse);
+      end else if (late_count_pulse && late_errors != 16'hffff) begin
+        late_errors <= late_errors + 16'd1;
+      end
+      if (link_clear) begin
         link_errors <= 16'(link_error_pulse);
-      end else begin
-        if (late_count_pulse && late_errors != 16'hffff) begin
-          late_errors <= late_errors + 16'd1;
-        end
-        if (link_error_pulse && link_errors != 16'hffff) begin
-          link_errors <= link_errors + 16'd1;
-        end
+      end else if (link_error_pulse && link_errors != 16'hffff) begin
+        link_errors <= link_errors + 16'd1;
       end
     end
   end
