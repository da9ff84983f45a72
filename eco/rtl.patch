--- a/rtl/acq_reg_port.sv
+++ b/rtl/acq_reg_port.sv
@@ -75,7 +75,8 @@
   // A master that drops reg_req before the acknowledge (its own reset, say)
   // has abandoned the transfer. The compute side still completes it, but its
   // acknowledge is swallowed here, so that a request raised meanwhile is
-  // never answered with the abandoned transfer's data.
+  // never answered with the abandoned transfer's data. request_in lags the
+  // pin by a cycle, so the pin itself must also be high for reg_ack to rise.
   always_ff @(posedge reg_clk) begin
     if (reg_rst) begin
       req_level <= 1'b0;
@@ -95,7 +96,7 @@
         req_level <= 1'b0;
       end
 
-      if (complete && !abandoned && request_in) begin
+      if (complete && !abandoned && request_in && reg_req) begin
         reg_ack <= 1'b1;
       end else if (!request_in) begin
         reg_ack <= 1'b0;
--- a/rtl/acq_regfile.sv
+++ b/rtl/acq_regfile.sv
@@ -31,11 +31,14 @@
   localparam logic [7:0] ADDR_PILOT          = 8'h04;
   localparam logic [7:0] ADDR_CORR_THRESHOLD = 8'h05;
   localparam logic [7:0] ADDR_PEAK_THRESHOLD = 8'h06;
+  localparam logic [7:0] ADDR_REVISION       = 8'h07;
   localparam logic [4:0] ADDR_LAYOUT_BASE    = 5'b00001;  // 0x08..0x0F
   localparam logic [7:0] ADDR_DROPPED_BEATS  = 8'h10;
   localparam logic [7:0] ADDR_ERROR_HEADERS  = 8'h11;
   localparam logic [7:0] ADDR_BURST_HEADERS  = 8'h12;
 
+  localparam logic [31:0] REVISION = 32'h0000_0102;  // release 1.2
+
   logic             request_sync;
   logic             request_seen;
   logic             access_start;
@@ -62,6 +65,7 @@
   logic             select_pilot;
   logic             select_corr;
   logic             select_peak;
+  logic             select_revision;
   logic             select_layout;
   logic             select_dropped;
   logic             select_error;
@@ -135,13 +139,14 @@
   assign select_pilot = cap_addr == ADDR_PILOT;
   assign select_corr = cap_addr == ADDR_CORR_THRESHOLD;
   assign select_peak = cap_addr == ADDR_PEAK_THRESHOLD;
+  assign select_revision = cap_addr == ADDR_REVISION;
   assign select_layout = cap_addr[7:3] == ADDR_LAYOUT_BASE;
   assign select_dropped = cap_addr == ADDR_DROPPED_BEATS;
   assign select_error = cap_addr == ADDR_ERROR_HEADERS;
   assign select_burst = cap_addr == ADDR_BURST_HEADERS;
 
   assign select_locked = select_uw_low | select_uw_high | select_pilot | select_corr | select_peak;
-  assign readable = select_control | select_status | select_locked | select_layout | select_dropped | select_error | select_burst;
+  assign readable = select_control | select_status | select_revision | select_locked | select_layout | select_dropped | select_error | select_burst;
 
   // WRITE CHECKS
   assign locked = enable | busy;
@@ -181,6 +186,9 @@
     if (select_peak) begin
       read_value = peak_threshold;
     end
+    if (select_revision) begin
+      read_value = REVISION;
+    end
     if (select_layout) begin
       read_value = layout_read;
     end
