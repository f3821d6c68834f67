rev2.patch: revision 2 of the top, STATUS.IDLE and ID revision 2
Applied with patch -p1 to a copy of rtl/ and tb/ by the Makefile.

diff -ruN a/rtl/top/ahb_registers.sv b/rtl/top/ahb_registers.sv
--- a/rtl/top/ahb_registers.sv
+++ b/rtl/top/ahb_registers.sv
@@ -18,6 +18,7 @@
   output logic        config_write,
   input  logic        config_busy,
   input  logic        core_configured,
+  input  logic        idle,
   input  logic [31:0] vectors,
   input  logic [31:0] drops
 );
@@ -29,7 +30,7 @@
   localparam logic [9:0]  VECTORS_INDEX  = 10'd4;
   localparam logic [9:0]  DROPS_INDEX    = 10'd5;
   localparam logic [9:0]  ID_INDEX       = 10'd6;
-  localparam logic [31:0] IDENTIFICATION = 32'h5253_4401;
+  localparam logic [31:0] IDENTIFICATION = 32'h5253_4402;
 
   logic        address_taken;
   logic [9:0]  word_index;
@@ -128,7 +129,7 @@
       BUDGET_INDEX:  read_value = {26'd0, budget_next};
       RADIUS_INDEX:  read_value = {15'd0, radius_next};
       SCALE_INDEX:   read_value = {24'd0, scale_next};
-      STATUS_INDEX:  read_value = {30'd0, core_ready, config_busy | config_write};
+      STATUS_INDEX:  read_value = {29'd0, idle, core_ready, config_busy | config_write};
       VECTORS_INDEX: read_value = vectors;
       DROPS_INDEX:   read_value = drops;
       ID_INDEX:      read_value = IDENTIFICATION;
diff -ruN a/rtl/top/sd_top.sv b/rtl/top/sd_top.sv
--- a/rtl/top/sd_top.sv
+++ b/rtl/top/sd_top.sv
@@ -56,7 +56,8 @@
   logic [7:0]        result_drops;
   logic              delivered;
   logic              status_acknowledge;
-  logic [63:0]       snapshot;
+  logic [64:0]       snapshot;
+  logic              core_busy;
 
   // Tile ports
   logic [7:0]        tile_reset_n;
@@ -81,6 +82,7 @@
   logic              config_write;
   logic              config_busy;
   logic              status_request;
+  logic              idle;
   logic [31:0]       vectors;
   logic [31:0]       drops;
   logic              unused_scan_in;
@@ -126,7 +128,8 @@
     .head_tile      (head_tone[2:0]),
     .head_taken     (head_taken),
     .issue_valid    (issue_valid),
-    .credit_release (delivered)
+    .credit_release (delivered),
+    .busy           (core_busy)
   );
 
   // ==========================================================================
@@ -376,6 +379,7 @@
     .delivered          (delivered),
     .drops_valid        (result_valid),
     .drops              (result_drops),
+    .busy               (core_busy),
     .status_request     (status_request),
     .status_acknowledge (status_acknowledge),
     .snapshot           (snapshot)
@@ -420,6 +424,7 @@
     .config_write    (config_write),
     .config_busy     (config_busy),
     .core_configured (configured),
+    .idle            (idle),
     .vectors         (vectors),
     .drops           (drops)
   );
@@ -445,6 +450,7 @@
     .status_acknowledge (status_acknowledge),
     .snapshot           (snapshot),
     .status_request     (status_request),
+    .idle               (idle),
     .vectors            (vectors),
     .drops              (drops)
   );
diff -ruN a/rtl/top/status_receiver.sv b/rtl/top/status_receiver.sv
--- a/rtl/top/status_receiver.sv
+++ b/rtl/top/status_receiver.sv
@@ -6,8 +6,9 @@
   input  logic        hclk,
   input  logic        bus_rst_n,
   input  logic        status_acknowledge,
-  input  logic [63:0] snapshot,
+  input  logic [64:0] snapshot,
   output logic        status_request,
+  output logic        idle,
   output logic [31:0] vectors,
   output logic [31:0] drops
 );
@@ -40,13 +41,14 @@
     if (!bus_rst_n) begin
       status_request <= 1'b0;
       primed         <= 1'b0;
+      idle           <= 1'b0;
       vectors        <= 32'd0;
       drops          <= 32'd0;
     end else if (complete) begin
       status_request <= ~status_request;
       primed         <= 1'b1;
       if (primed) begin
-        {vectors, drops} <= snapshot;
+        {idle, vectors, drops} <= snapshot;
       end
     end
   end
diff -ruN a/rtl/top/status_sender.sv b/rtl/top/status_sender.sv
--- a/rtl/top/status_sender.sv
+++ b/rtl/top/status_sender.sv
@@ -8,9 +8,10 @@
   input  logic        delivered,
   input  logic        drops_valid,
   input  logic [7:0]  drops,
+  input  logic        busy,
   input  logic        status_request,
   output logic        status_acknowledge,
-  output logic [63:0] snapshot
+  output logic [64:0] snapshot
 );
 
   logic        request_sync;
@@ -26,6 +27,7 @@
   logic [7:0]  drop_byte1;
   logic        drop_carry1;
   logic [15:0] drop_high;
+  logic        busy_seen;
 
   // Counters in parts with registered carries, to keep each add short. A
   // count is whole only when no carry waits.
@@ -77,9 +79,21 @@
   assign take = (request_sync ^ request_seen) & settled;
   assign status_acknowledge = request_seen;
 
+  // Busy since the last snapshot, held set in reset, so that an item that
+  // lives a single cycle between two snapshots still reads as busy
+  always_ff @(posedge core_clk) begin
+    if (!reset_n) begin
+      busy_seen <= 1'b1;
+    end else if (take) begin
+      busy_seen <= 1'b0;
+    end else if (busy) begin
+      busy_seen <= 1'b1;
+    end
+  end
+
   always_ff @(posedge core_clk) begin
     if (take) begin
-      snapshot <= {vector_high, vector_low, drop_high, drop_byte1, drop_byte0};
+      snapshot <= {~(busy_seen | busy), vector_high, vector_low, drop_high, drop_byte1, drop_byte0};
     end
   end
 
diff -ruN a/rtl/top/tone_dealer.sv b/rtl/top/tone_dealer.sv
--- a/rtl/top/tone_dealer.sv
+++ b/rtl/top/tone_dealer.sv
@@ -10,10 +10,12 @@
   input  logic [2:0] head_tile,
   output logic       head_taken,
   output logic [7:0] issue_valid,
-  input  logic       credit_release
+  input  logic       credit_release,
+  output logic       busy
 );
 
   localparam logic [4:0] CREDITS = 5'd24;
+  localparam logic [2:0] WRITE_CYCLES = 3'd4;
 
   logic [2:0] slot_phase;
   logic [2:0] slot_tile;
@@ -22,6 +24,7 @@
   logic       vector_go;
   logic       issue;
   logic       reserve;
+  logic [2:0] write_wait;
 
   // 56-cycle slot counter, count = 7 * slot_tile + slot_phase. A vector
   // leaves here at count 7j and reaches tile j three stages later, together
@@ -62,4 +65,27 @@
     end
   end
 
+  // Items on their way. An issued item reaches its tile's channel store
+  // five edges after it leaves here, and a vector holds a credit until its
+  // result has left on the LLR stream.
+  always_ff @(posedge core_clk) begin
+    if (!reset_n) begin
+      write_wait <= 3'd0;
+    end else if (issue) begin
+      write_wait <= WRITE_CYCLES;
+    end else if (write_wait != 3'd0) begin
+      write_wait <= write_wait - 3'd1;
+    end
+  end
+
+  // The flag is registered here, since the status counters lie some 400 um
+  // along the strip.
+  always_ff @(posedge core_clk) begin
+    if (!reset_n) begin
+      busy <= 1'b0;
+    end else begin
+      busy <= head_valid | (write_wait != 3'd0) | (credit_count != CREDITS);
+    end
+  end
+
 endmodule
