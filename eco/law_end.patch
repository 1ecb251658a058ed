diff -ruN a/rtl/law_seq.sv b/rtl/law_seq.sv
--- a/rtl/law_seq.sv
+++ b/rtl/law_seq.sv
@@ -15,7 +15,8 @@
   output logic [7:0]   read_addr,
   input  logic [255:0] sram_rdata,
 
-  output logic [31:0]  foc_bits
+  output logic [31:0]  foc_bits,
+  output logic [1:0]   law_end
 );
 
   // ------------------------------------------------------------------------
@@ -66,6 +67,9 @@
     assign read_en[b] = word_start & ~line_over & ({1'b0, read_addr} < active_length[9*b +: 9]);
   end
 
+  // A word that the sequencer does not read ends the beam's law
+  assign law_end = {2{word_start}} & ~read_en;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       word_live <= 2'd0;
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -20,6 +20,7 @@
   input  logic         law_error,
   input  logic [7:0]   delay_sat,
   input  logic [1:0]   shadow_full,
+  input  logic [1:0]   law_end,
 
   output logic         commit,
   output logic [255:0] coarse,
@@ -99,6 +100,7 @@
   // pair and its APOD word, and one beside the coherence weighting holds
   // the COHERENCE table.
   logic [4:0][31:0] group_value;
+  logic [3:0][31:0] station_wdata;
 
   for (genvar k = 0; k < 4; k++) begin : g_part
     logic [95:0] active;
@@ -107,18 +109,19 @@
       .SLOTS     (3),
       .ADDRESSES ({10'h080 + 10'(k), 10'h044 + 10'(k), 10'h040 + 10'(k)})
     ) u_group (
-      .clk         (clk),
-      .rst_n       (rst_n),
-      .scan_en     (scan_en),
-      .copy        (copy),
-      .held_write  (held_write),
-      .held_addr   (held_addr),
-      .held_wdata  (held_wdata),
-      .access      (access),
-      .commit_busy (commit_busy),
-      .commit      (commit),
-      .active      (active),
-      .read_value  (group_value[k])
+      .clk           (clk),
+      .rst_n         (rst_n),
+      .scan_en       (scan_en),
+      .copy          (copy),
+      .held_write    (held_write),
+      .held_addr     (held_addr),
+      .held_wdata    (held_wdata),
+      .access        (access),
+      .commit_busy   (commit_busy),
+      .commit        (commit),
+      .active        (active),
+      .read_value    (group_value[k]),
+      .station_wdata (station_wdata[k])
     );
 
     assign coarse[64*k +: 64] = active[63:0];
@@ -132,18 +135,19 @@
     .ADDRESSES  ({10'h0c4, 10'h0c3, 10'h0c2, 10'h0c1, 10'h0c0}),
     .LAST_WIDTH (8)
   ) u_coherence_group (
-    .clk         (clk),
-    .rst_n       (rst_n),
-    .scan_en     (scan_en),
-    .copy        (copy),
-    .held_write  (held_write),
-    .held_addr   (held_addr),
-    .held_wdata  (held_wdata),
-    .access      (access),
-    .commit_busy (commit_busy),
-    .commit      (commit),
-    .active      (coherence_active),
-    .read_value  (group_value[4])
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .scan_en       (scan_en),
+    .copy          (copy),
+    .held_write    (held_write),
+    .held_addr     (held_addr),
+    .held_wdata    (held_wdata),
+    .access        (access),
+    .commit_busy   (commit_busy),
+    .commit        (commit),
+    .active        (coherence_active),
+    .read_value    (group_value[4]),
+    .station_wdata ()
   );
 
   assign weights = coherence_active;
@@ -170,6 +174,23 @@
     end
   end
 
+  // Law end bits
+  // The control station holds write data bits 3:0 only, so the clear of
+  // LAW_END0 and LAW_END1 takes bits 5:4 from the station of the group
+  // beside partition 2, which copies every access in the same cycle.
+  logic [1:0] law_end_sticky;
+  logic [1:0] law_end_clear;
+
+  assign law_end_clear = {2{access & write & status_hit}} & station_wdata[2][5:4];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      law_end_sticky <= 2'd0;
+    end else begin
+      law_end_sticky <= (law_end_sticky & ~law_end_clear) | law_end;
+    end
+  end
+
   // ------------------------------------------------------------------------
   // Read data and error
   // ------------------------------------------------------------------------
@@ -202,7 +223,20 @@
     end
   end
 
-  assign rdata = group_value[0] | group_value[1] | group_value[2] | group_value[3] | group_value[4] | control_value;
-  assign error = error_value;
+  logic [31:0] read_value;
+  logic        status_read;
+
+  assign read_value = group_value[0] | group_value[1] | group_value[2] | group_value[3] | group_value[4] | control_value;
+
+  // The law end bits are not registered for the read. In the cycle after a
+  // STATUS read every group's read value is 0 and the station still holds
+  // the access, so its decode selects the sticky bits themselves. They are
+  // one cycle newer than bits 3:0.
+  assign status_read = status_hit & ~write;
+
+  assign rdata[31:6] = read_value[31:6];
+  assign rdata[5:4]  = status_read ? law_end_sticky : read_value[5:4];
+  assign rdata[3:0]  = read_value[3:0];
+  assign error       = error_value;
 
 endmodule
diff -ruN a/rtl/reg_group.sv b/rtl/reg_group.sv
--- a/rtl/reg_group.sv
+++ b/rtl/reg_group.sv
@@ -20,7 +20,8 @@
   input  logic                               commit,
 
   output logic [(SLOTS-1)*32+LAST_WIDTH-1:0] active,
-  output logic [31:0]                        read_value
+  output logic [31:0]                        read_value,
+  output logic [31:0]                        station_wdata
 );
 
   // ------------------------------------------------------------------------
@@ -45,6 +46,8 @@
     end
   end
 
+  assign station_wdata = wdata;
+
   // ------------------------------------------------------------------------
   // Pending and active copies
   // ------------------------------------------------------------------------
diff -ruN a/rtl/rxbf_top.sv b/rtl/rxbf_top.sv
--- a/rtl/rxbf_top.sv
+++ b/rtl/rxbf_top.sv
@@ -287,6 +287,7 @@
   logic [1:0]   active_bank;
   logic [17:0]  active_length;
   logic [1:0]   read_en;
+  logic [1:0]   law_end;
   logic [7:0]   read_addr;
   logic [3:0]   sram_en;
   logic [3:0]   sram_we;
@@ -304,7 +305,8 @@
     .read_en       (read_en),
     .read_addr     (read_addr),
     .sram_rdata    (sram_rdata),
-    .foc_bits      (foc_bits)
+    .foc_bits      (foc_bits),
+    .law_end       (law_end)
   );
 
   law_load u_law_load (
@@ -420,6 +422,7 @@
     .law_error    (law_error),
     .delay_sat    (delay_sat),
     .shadow_full  (shadow_full),
+    .law_end      (law_end),
     .commit       (commit),
     .coarse       (coarse),
     .apod         (apod),
