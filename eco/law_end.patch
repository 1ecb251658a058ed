diff -ruN a/model/rxbf_model.sv b/model/rxbf_model.sv
--- a/model/rxbf_model.sv
+++ b/model/rxbf_model.sv
@@ -35,6 +35,7 @@
   localparam int VALID_ERR  = 0;
   localparam int LAW_ERR    = 1;
   localparam int DELAY_SAT0 = 2;
+  localparam int LAW_END0   = 4;
 
   localparam logic [31:0] ID_VALUE = 32'h5258_4246;
 
@@ -43,6 +44,10 @@
   // the access started.
   localparam int STATUS_LAG = 8;
 
+  // The access cycle is not fixed by the pins, so a read is judged against
+  // every edge that the handshake allows, widened by this many cycles.
+  localparam int ACCESS_MARGIN = 1;
+
   localparam real PCLK_NS  = 20.0;
   localparam int  LOG_SIZE = 256;
   localparam int  PIPE     = 8;
@@ -142,6 +147,10 @@
   logic [3:0]  sticky;
   logic [3:0]  sticky_unknown;
   int          last_event [4];
+  logic [1:0]  law_end;
+  logic [1:0]  law_end_unknown;
+  int          law_end_edge [2];
+  int          status_write_latency = -1;
   int          last_commit;
   int          last_status_write;
   bit          in_reset;
@@ -172,6 +181,7 @@
   int          stage_read_address [PIPE][2][16];
   int          stage_phase [PIPE][2][16];
   bit          stage_law_read [PIPE][2];
+  bit          stage_law_end [PIPE][2];
   int          stage_law_address [PIPE];
 
   // law banks
@@ -216,12 +226,16 @@
   // --------------------------------------------------------------------------
 
   function automatic logic [31:0] status_word();
-    return {22'd0, shadow_full[1], shadow_full[0], 4'd0, sticky};
+    return {22'd0, shadow_full[1], shadow_full[0], 2'd0, law_end, sticky};
+  endfunction
+
+  function automatic logic [31:0] unknown_word();
+    return {26'd0, law_end_unknown, sticky_unknown};
   endfunction
 
   function automatic void note_status(int stamp);
     int last = (log_count + LOG_SIZE - 1) % LOG_SIZE;
-    logic [31:0] unknown = {28'd0, sticky_unknown};
+    logic [31:0] unknown = unknown_word();
     if (log_count > 0 && log_status[last] == status_word() && log_unknown[last] == unknown
         && log_control[last] == {31'd0, busy})
       return;
@@ -238,6 +252,14 @@
     last_event[bit_index] = stamp;
   endfunction
 
+  // The law end bits have exact timing, so they keep the edge of their
+  // latest event rather than a stamp.
+  function automatic void raise_law_end(int beam, int edge_index);
+    law_end[beam] = 1'b1;
+    law_end_unknown[beam] = 1'b0;
+    law_end_edge[beam] = edge_index;
+  endfunction
+
   // Address decode: 0 none, 1 ID, 2 CONTROL, 3 STATUS, 4 COARSE, 5 APOD, 6 COHERENCE
   function automatic int decode(logic [11:0] addr, output int index);
     int word = int'(addr[11:2]);
@@ -304,6 +326,10 @@
     sticky_unknown = '0;
     for (int i = 0; i < 4; i++)
       last_event[i] = -1000;
+    law_end = '0;
+    law_end_unknown = '0;
+    for (int b = 0; b < 2; b++)
+      law_end_edge[b] = -1000;
     last_commit = -1000;
     last_accept = -1000;
     sample_index = 0;
@@ -396,9 +422,11 @@
     end
 
     // law words, read with the sample that starts each group of four steps
-    for (int b = 0; b < 2; b++)
+    for (int b = 0; b < 2; b++) begin
       stage_law_read[s][b] = sample_index % 16 == 0 && sample_index < 4096
                              && sample_index / 16 < active_len[b];
+      stage_law_end[s][b]  = sample_index % 16 == 0 && !stage_law_read[s][b];
+    end
     stage_law_address[s] = sample_index / 16;
   endtask
 
@@ -409,7 +437,8 @@
   // A sample accepted at edge t is written and its law word read at t + 2,
   // beam 0 reads at t + 3 and beam 1 at t + 4, and its pixels load the
   // output register at t + 16 and t + 17. test_mode holds every SRAM enable
-  // off, and a macro that is not read keeps its last output word.
+  // off, and a macro that is not read keeps its last output word. A law
+  // word that is not read sets its law end bit at t + 2, in test mode too.
   function automatic int stage_at(int edge_index, int age);
     int s = ((edge_index - age) % PIPE + PIPE) % PIPE;
     if (stage_valid[s] && stage_edge[s] == edge_index - age)
@@ -430,6 +459,8 @@
         end
       end
       for (int b = 0; b < 2; b++) begin
+        if (stage_law_end[s][b])
+          raise_law_end(b, edge_index);
         if (stage_law_read[s][b]) begin
           bit sel = active_sel[b];
           if (!test_mode) begin
@@ -636,17 +667,66 @@
   // APB accesses, checked at completion
   // --------------------------------------------------------------------------
 
-  function automatic bit read_matches(int kind, int index, logic [31:0] data, int first, bit allow_before_reset);
+  // Edges that can end the access cycle of an access whose setup phase
+  // started in model cycle start_cycle. The request rises at a pclk edge
+  // after that, and two synchronizer stages pass before the copy, so the
+  // earliest is the fourth clk edge after the start. The acknowledge loads
+  // at the edge after, passes two pclk stages before apb_pready, and the
+  // bench checks 20 ns after it sees apb_pready, so that edge lies at least
+  // 50 ns before the check.
+  function automatic void access_edges(int start_cycle, output int earliest, output int latest);
+    earliest = start_cycle + 4 - ACCESS_MARGIN;
+    latest   = int'(cycle) - 2 - $rtoi(50.0 / clk_ns) + ACCESS_MARGIN;
+  endfunction
+
+  // status in the cycle of one stamp, from the newest entry at or before it
+  function automatic bit status_at(int stamp, output logic [31:0] value, output logic [31:0] unknown);
+    int start = (log_count > LOG_SIZE) ? log_count - LOG_SIZE : 0;
+    value   = '0;
+    unknown = '1;
+    for (int i = log_count - 1; i >= start; i--) begin
+      int k = i % LOG_SIZE;
+      if (log_cycle[k] <= stamp) begin
+        value   = log_status[k];
+        unknown = log_unknown[k];
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // Bits 9:8 as they stand in the access cycle and bits 5:4 as they stand
+  // in the cycle after it, for one access cycle that the handshake allows.
+  function automatic bit law_end_matches(logic [31:0] data, int start_cycle);
+    int earliest;
+    int latest;
+    access_edges(start_cycle, earliest, latest);
+    for (int e = earliest; e <= latest; e++) begin
+      logic [31:0] during;
+      logic [31:0] during_unknown;
+      logic [31:0] after;
+      logic [31:0] after_unknown;
+      if (status_at(e, during, during_unknown) && status_at(e + 1, after, after_unknown)
+          && data[9:8] == during[9:8] && ((data[5:4] ^ after[5:4]) & ~after_unknown[5:4]) == 2'b00)
+        return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic bit read_matches(int kind, int index, logic [31:0] data, int first, int start_cycle,
+                                      bit allow_before_reset);
     case (kind)
       1: return data == ID_VALUE;
       2, 3: begin
         int start = (log_count > LOG_SIZE) ? log_count - LOG_SIZE : 0;
+        // the law end bits have a stricter check of their own below
+        logic [31:0] own = (kind == 2) ? 32'hFFFF_FFFF : ~32'h30;
         for (int i = log_count - 1; i >= start; i--) begin
           int          k = i % LOG_SIZE;
           logic [31:0] expected = (kind == 2) ? log_control[k] : log_status[k];
-          logic [31:0] care = (kind == 2) ? 32'hFFFF_FFFF : ~log_unknown[k];
+          logic [31:0] care = (kind == 2) ? 32'hFFFF_FFFF : ~log_unknown[k] & own;
           if ((data & care) == (expected & care))
-            return 1'b1;
+            return kind == 2 || law_end_matches(data, start_cycle);
           if (log_cycle[k] <= first)
             return 1'b0;
         end
@@ -660,6 +740,8 @@
     endcase
   endfunction
 
+  // A law end bit that is still unknown has had no event since the write
+  // that left it so, because every event sets it.
   function automatic void learn_unknown(logic [31:0] data, int first);
     for (int i = 0; i < 4; i++) begin
       if (sticky_unknown[i] && last_event[i] < first) begin
@@ -667,10 +749,16 @@
         sticky_unknown[i] = 1'b0;
       end
     end
+    for (int b = 0; b < 2; b++) begin
+      if (law_end_unknown[b]) begin
+        law_end[b] = data[LAW_END0 + b];
+        law_end_unknown[b] = 1'b0;
+      end
+    end
     note_status(int'(cycle));
   endfunction
 
-  function automatic string apply_write(int kind, int index, logic [31:0] data, int start_cycle);
+  function automatic string apply_write(int kind, int index, logic [31:0] data, int start_cycle, int latency);
     int now = int'(cycle);
     case (kind)
       2: begin
@@ -692,6 +780,9 @@
         end
       end
       3: begin
+        int earliest;
+        int latest;
+        int clear_edge = start_cycle + latency;
         last_status_write = now;
         for (int i = 0; i < 4; i++) begin
           if (data[i]) begin
@@ -703,6 +794,29 @@
             end
           end
         end
+
+        // A law end at the clearing edge or later leaves the bit set. Without
+        // a measured access cycle, an event among the allowed clearing edges
+        // leaves the bit unknown until the next read.
+        access_edges(start_cycle, earliest, latest);
+        if (latency >= 0 && (clear_edge < earliest || clear_edge > latest))
+          return $sformatf("bench discipline: measured clearing edge %0d outside edges %0d to %0d",
+                           clear_edge, earliest, latest);
+        for (int b = 0; b < 2; b++) begin
+          if (data[LAW_END0 + b]) begin
+            if (latency >= 0) begin
+              law_end[b] = law_end_edge[b] >= clear_edge;
+              law_end_unknown[b] = 1'b0;
+            end else if (law_end_edge[b] > latest) begin
+              law_end_unknown[b] = 1'b0;
+            end else if (law_end_edge[b] < earliest) begin
+              law_end[b] = 1'b0;
+              law_end_unknown[b] = 1'b0;
+            end else begin
+              law_end_unknown[b] = 1'b1;
+            end
+          end
+        end
       end
       4, 5, 6:
         pending = config_write(pending, kind, index, data);
@@ -726,10 +840,12 @@
     bit      disturbed = fell || !rst_n || rst_rise_time >= start_time - alive_ns
                          || preset_rise_time >= start_time - 5.0 * PCLK_NS;
     int      first = int'(start_cycle) - STATUS_LAG;
+    int      latency = status_write_latency;
     bit      refuse;
     bit      either;
     string   what;
 
+    status_write_latency = -1;
     if (write)
       what = $sformatf("write 0x%03h", addr);
     else
@@ -756,7 +872,7 @@
       bit expect_error = (kind == 0);
       if (error != expect_error)
         return $sformatf("%s: expected pslverr %0b, got %0b", what, expect_error, error);
-      if (!read_matches(kind, index, rdata, first, fell))
+      if (!read_matches(kind, index, rdata, first, start_cycle, fell))
         return $sformatf("%s: prdata 0x%08h is not a value that the register held during the access", what, rdata);
       if (kind == 3)
         learn_unknown(rdata, first);
@@ -783,7 +899,7 @@
     // a write acknowledged before rst_n was cleared by it
     if (fell)
       return "";
-    return apply_write(kind, index, wdata, start_cycle);
+    return apply_write(kind, index, wdata, start_cycle, latency);
   endfunction
 
   // A write abandoned by presetn may or may not have taken effect. The bench
@@ -813,6 +929,9 @@
     for (int i = 0; i < 4; i++)
       if (wdata[i])
         sticky_unknown[i] = 1'b1;
+    for (int b = 0; b < 2; b++)
+      if (wdata[LAW_END0 + b])
+        law_end_unknown[b] = 1'b1;
     note_status(int'(cycle));
   endfunction
 
@@ -832,4 +951,14 @@
     return sample_index;
   endfunction
 
+  function automatic logic [1:0] law_end_bits();
+    return law_end;
+  endfunction
+
+  // The bench measures the access cycle at one phase of the two clocks and
+  // passes it on for the next STATUS write at that phase.
+  function automatic void expect_status_write_latency(int cycles);
+    status_write_latency = cycles;
+  endfunction
+
 endmodule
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
diff -ruN a/tb/rxbf_tb.sv b/tb/rxbf_tb.sv
--- a/tb/rxbf_tb.sv
+++ b/tb/rxbf_tb.sv
@@ -1483,6 +1483,286 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Law end status bits
+  // --------------------------------------------------------------------------
+
+  // STATUS read back to back from sample first of the line on, and with
+  // clear set a clearing write between the reads
+  task automatic line_polled(int count, int first, bit clear = 1'b0);
+    fork
+      line(count, 40);
+      begin
+        wait (line_open && model.line_sample() >= first);
+        while (line_open) begin
+          apb_read_only(STATUS_ADDR);
+          if (clear && line_open)
+            apb_write(STATUS_ADDR, 32'h30 & {26'd0, 2'(rnd()), 4'd0});
+        end
+      end
+    join
+    idle_cycles(20);
+  endtask
+
+  // The phase between clk and pclk repeats after the common multiple of
+  // their periods, and so does the handshake's timing of an access that
+  // starts at the same phase with the handshake idle. Each slot starts at
+  // one falling edge of pclk at that phase.
+  localparam int OFFSETS = 12;
+
+  realtime slot_ns;
+  realtime slot_base;
+  int      slot_number = 0;
+
+  task automatic start_slots();
+    longint clk_ps = 2 * longint'(period_ns * 500.0);
+    longint common_ps = clk_ps / gcd(clk_ps, 20000) * 20000;
+    slot_ns = common_ps / 1000.0;
+    if (slot_ns > 20000.0)
+      mismatch($sformatf("clk and pclk phases repeat only every %0.0f ns", slot_ns));
+    @(negedge pclk);
+    slot_base = $realtime;
+  endtask
+
+  // Waits until 1 ns before the next slot that leaves at least 3 us for the
+  // handshake to settle.
+  task automatic to_next_slot();
+    realtime start;
+    do begin
+      slot_number++;
+      start = slot_base + slot_number * slot_ns;
+    end while (start - $realtime < 3000.0);
+    #(start - $realtime - 1.0);
+  endtask
+
+  // Coarse values in range, committed with no complete law, so that the
+  // banks keep length 0 and a line start raises no delay status. The model
+  // raises DELAY_SAT some cycles ahead of the design, and a read that sees
+  // SHADOW_FULL0 rise in those cycles would match no logged status.
+  task automatic coarse_in_range();
+    logic [31:0] data;
+    read_until_normal(ID_ADDR, data);
+    for (int i = 0; i < 8; i++)
+      apb_write(config_addr(i), 32'h0A0A_0A0A);
+    commit_idle();
+  endtask
+
+  // A line start, and with law a one-word law for beam 0, accepted at the
+  // edge offset cycles after the model cycle at the start of the access.
+  task automatic events_in_access(int offset, bit law);
+    int start_cycle;
+    wait (apb_psel === 1'b1);
+    start_cycle = int'(model.cycle);
+    if (offset < 1)
+      mismatch($sformatf("bench discipline: event offset %0d in the access", offset));
+    while (int'(model.cycle) < start_cycle + offset)
+      @(negedge clk);
+    adc_valid = 1'b1;
+    adc_data  = random_samples();
+    if (law) begin
+      law_valid = 1'b1;
+      law_data  = {rnd(), rnd()};
+      law_beam  = 1'b0;
+      law_first = 1'b1;
+      law_last  = 1'b1;
+    end
+    @(negedge clk);
+    adc_valid = 1'b0;
+    law_valid = 1'b0;
+  endtask
+
+  // The access cycle of a STATUS read at the slot phase, from SHADOW_FULL0
+  // rising at the edge after a law_last transfer. The same edge accepts a
+  // line start for banks of length 0, whose law end bits therefore set one
+  // edge after SHADOW_FULL0. Bits 5:4 are read one cycle later than bits
+  // 9:8, so each read must return the three bits equal. The result is the
+  // number of cycles from the start of the access to the edge that ends its
+  // access cycle.
+  task automatic measure_access_cycle(output int latency);
+    logic [31:0] data;
+    bit          error;
+    bit          full [OFFSETS + 1];
+    int          last_full = 0;
+
+    latency = -1;
+    for (int offset = 1; offset <= OFFSETS; offset++) begin
+      pulse_reset(1'b1, 1'b0, RST_MIN_NS);
+      coarse_in_range();
+      to_next_slot();
+      fork
+        apb_read(STATUS_ADDR, data, error);
+        events_in_access(offset, 1'b1);
+      join
+      full[offset] = data[8];
+      if (error || data[9] !== 1'b0 || data[5:4] !== {2{data[8]}})
+        mismatch($sformatf("read with a law_last transfer and a line start %0d cycles into it: STATUS 0x%08h, pslverr %0b",
+                           offset, data, error));
+      if (data[8] === 1'b1)
+        last_full = offset;
+    end
+    pulse_reset(1'b1, 1'b0, RST_MIN_NS);
+    coarse_in_range();
+
+    for (int offset = 1; offset <= OFFSETS; offset++)
+      if (full[offset] !== (offset <= last_full))
+        mismatch($sformatf("SHADOW_FULL0 seen at offsets up to %0d but not at %0d", last_full, offset));
+    if (last_full == 0 || last_full == OFFSETS)
+      mismatch($sformatf("no access cycle found among offsets 1 to %0d", OFFSETS));
+    else
+      latency = last_full + 2;
+    $display("access cycle %0d cycles after the start of the access", latency);
+  endtask
+
+  // A write that clears the law end bits given by clear, at the slot phase,
+  // with a line start whose law end sets delta edges after the clearing edge.
+  task automatic clear_at_event(int latency, int delta, logic [31:0] clear);
+    logic [1:0] expected = delta >= 0 ? 2'b11 : ~clear[5:4];
+    line(1, 40);
+    idle_cycles(4);
+    to_next_slot();
+    model.expect_status_write_latency(latency);
+    fork
+      apb_write(STATUS_ADDR, clear);
+      events_in_access(latency - 2 + delta, 1'b0);
+    join
+    idle_cycles(10);
+    expect_status(32'h30, {26'd0, expected, 4'd0},
+                  $sformatf("write 0x%02h with a law end %0d edges after its clearing edge", clear, delta));
+  endtask
+
+  task automatic test_law_end();
+    logic [31:0] data;
+    bit          error;
+    bit          abandoned;
+    int          latency;
+
+    power_up();
+    write_config(1, 100);
+    commit_idle();
+
+    // every bank has length 0 after rst_n, so each line start sets both bits
+    expect_status(32'h30, 32'h00, "no line since rst_n");
+    line_polled(40, 0);
+    expect_status(32'h30, 32'h30, "line with banks of length 0");
+    apb_write(STATUS_ADDR, 32'hCF);
+    expect_status(32'h30, 32'h30, "write of 0 to the law end bits");
+    apb_write(STATUS_ADDR, 32'h10);
+    expect_status(32'h30, 32'h20, "LAW_END0 cleared");
+    apb_write(STATUS_ADDR, 32'h20);
+    expect_status(32'h30, 32'h00, "LAW_END1 cleared");
+    line(1, 40);
+    line(1, 3);
+    line(2, 3);
+    idle_cycles(20);
+    expect_status(32'h30, 32'h30, "lines of one and two samples");
+
+    // read timing, then clearing writes at and around a law end
+    start_slots();
+    measure_access_cycle(latency);
+    if (latency > 0) begin
+      clear_at_event(latency, -1, 32'h30);
+      clear_at_event(latency, 0, 32'h30);
+      clear_at_event(latency, 1, 32'h30);
+      clear_at_event(latency, -1, 32'h10);
+      clear_at_event(latency, 0, 32'h10);
+      clear_at_event(latency, -1, 32'h20);
+      clear_at_event(latency, 0, 32'h20);
+    end
+
+    // laws of 3 and 6 words, shorter than the line for one beam or both
+    write_config(1, 100);
+    send_law(1'b0, 3, 50);
+    send_law(1'b1, 6, 50);
+    commit_idle();
+    apb_write(STATUS_ADDR, 32'h30);
+    line(48, 40);
+    idle_cycles(20);
+    expect_status(32'h30, 32'h00, "line of 48 samples, laws of 3 and 6 words");
+    line(49, 40);
+    idle_cycles(20);
+    expect_status(32'h30, 32'h10, "line of 49 samples, laws of 3 and 6 words");
+    apb_write(STATUS_ADDR, 32'h30);
+    line(96, 40);
+    idle_cycles(20);
+    expect_status(32'h30, 32'h10, "line of 96 samples, laws of 3 and 6 words");
+    line(97, 40);
+    idle_cycles(20);
+    expect_status(32'h30, 32'h30, "line of 97 samples, laws of 3 and 6 words");
+    apb_write(STATUS_ADDR, 32'h30);
+    line_polled(200, 0);
+    line_polled(300, 20, 1'b1);
+
+    // rst_n in mid-line with both bits set; the line goes on after it
+    fork
+      line(300, 40);
+      begin
+        wait (line_open && model.line_sample() >= 110);
+        expect_status(32'h30, 32'h30, "line before rst_n");
+        pulse_reset(1'b1, 1'b0, RST_MIN_NS);
+        read_until_normal(STATUS_ADDR, data);
+      end
+    join
+    idle_cycles(20);
+    expect_status(32'h30, 32'h30, "line after rst_n, banks of length 0");
+
+    // rst_n in mid-line, the line ending in the reset
+    keep_line = 1'b1;
+    fork
+      line(1, 40);
+      begin
+        wait (line_open && model.line_sample() >= 60);
+        fork
+          pulse_reset(1'b1, 1'b0, RST_MIN_NS);
+          begin
+            #(10.0);
+            keep_line = 1'b0;
+          end
+        join
+        read_until_normal(STATUS_ADDR, data);
+        if (data[5:4] !== 2'b00)
+          mismatch($sformatf("STATUS 0x%08h after rst_n in mid-line", data));
+      end
+    join
+
+    // a clearing write from the first cycle after rst_n, while a lone sample
+    // at the third edge sets both bits
+    pulse_reset(1'b1, 1'b0, RST_MIN_NS);
+    fork
+      begin
+        repeat (2)
+          @(posedge clk);
+        line(1, 2);
+      end
+      apb_access(1'b1, STATUS_ADDR, 32'h30, error, data, abandoned);
+    join
+    read_until_normal(STATUS_ADDR, data);
+    if (error && data[5:4] !== 2'b11)
+      mismatch($sformatf("STATUS 0x%08h after a refused clearing write", data));
+    idle_cycles(20);
+
+    // a full law for beam 0 and one word for beam 1
+    write_config(1, 100);
+    send_law(1'b0, 256, 30, 1'b1, 0);
+    send_law(1'b1, 1, 30);
+    commit_idle();
+    apb_write(STATUS_ADDR, 32'h30);
+    line(16, 40);
+    idle_cycles(20);
+    expect_status(32'h30, 32'h00, "line of 16 samples, laws of 256 and 1 words");
+    line_polled(100, 0);
+    expect_status(32'h30, 32'h20, "line of 100 samples, laws of 256 and 1 words");
+
+    // lines of 4,096 samples and beyond, with full laws
+    send_law(1'b1, 256, 30, 1'b1, 0);
+    commit_idle();
+    apb_write(STATUS_ADDR, 32'h30);
+    line(4096, 40);
+    idle_cycles(20);
+    expect_status(32'h30, 32'h00, "line of 4,096 samples, full laws");
+    line_polled(4150, 4060);
+    expect_status(32'h30, 32'h30, "line of 4,150 samples, full laws");
+  endtask
+
+  // --------------------------------------------------------------------------
   // Main
   // --------------------------------------------------------------------------
 
@@ -1516,6 +1796,7 @@
       "resets":   test_resets();
       "testmode": test_mode_lines();
       "abandon":  test_abandoned_writes();
+      "lawend":   test_law_end();
       default: begin
         $display("BENCH FAIL unknown test %s", test);
         $finish;
