diff --git a/rtl/files.f b/rtl/files.f
index 2de4a2d..9c61f83 100644
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -20,6 +20,7 @@ rtl/p2p_hold_queue.sv
 rtl/p2p_release.sv
 rtl/p2p_token_timer.sv
 rtl/p2p_egress.sv
+rtl/p2p_permission.sv
 rtl/p2p_pipe_config.sv
 rtl/p2p_pipe.sv
 rtl/p2p_apb_slave.sv
diff --git a/rtl/p2p_counter.sv b/rtl/p2p_counter.sv
index dec2b29..2cf4814 100644
--- a/rtl/p2p_counter.sv
+++ b/rtl/p2p_counter.sv
@@ -5,17 +5,28 @@ module p2p_counter #(
 ) (
   input  logic              clk,
   input  logic              reset,
+  input  logic              scan_en,
   input  logic              clear,
   input  logic [STEP_W-1:0] step,
   output logic [WIDTH-1:0]  value
 );
 
+  // CLOCK GATE
+  logic count_clock;
+
+  p2p_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (reset || clear || |step),
+    .test_enable (scan_en),
+    .gated_clk   (count_clock)
+  );
+
   if (WIDTH <= 16 || STEP_W != 1) begin : g_single
     logic [WIDTH:0] sum;
 
     assign sum = {1'b0, value} + (WIDTH + 1)'(step);
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge count_clock) begin
       if (reset || clear) begin
         value <= '0;
       end
@@ -40,7 +51,7 @@ module p2p_counter #(
     logic              low_full;
     logic              high_full;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge count_clock) begin
       if (reset || clear) begin
         low <= '0;
         high <= '0;
diff --git a/rtl/p2p_counters.sv b/rtl/p2p_counters.sv
index 90980ec..c82c675 100644
--- a/rtl/p2p_counters.sv
+++ b/rtl/p2p_counters.sv
@@ -4,6 +4,7 @@ module p2p_counters
 (
   input  logic              clk,
   input  logic              reset,
+  input  logic              scan_en,
   input  logic              count_host,
   input  logic              count_peer,
   input  logic              count_token,
@@ -12,6 +13,7 @@ module p2p_counters
   input  logic [LINKS-1:0]  count_unexpected,
   input  logic              count_parity,
   input  logic              count_held,
+  input  logic              count_refused,
   input  logic [HOLD_W:0]   occupancy,
   input  logic              clear,
   input  logic [7:0]        index,
@@ -31,6 +33,7 @@ module p2p_counters
   logic [2:0]       unexpected_step;
   logic             parity_step;
   logic             held_step;
+  logic             refused_step;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -42,6 +45,7 @@ module p2p_counters
       unexpected_links <= '0;
       parity_step <= 1'b0;
       held_step <= 1'b0;
+      refused_step <= 1'b0;
     end
     else begin
       host_step <= count_host;
@@ -52,6 +56,7 @@ module p2p_counters
       unexpected_links <= count_unexpected;
       parity_step <= count_parity;
       held_step <= count_held;
+      refused_step <= count_refused;
     end
   end
 
@@ -68,20 +73,22 @@ module p2p_counters
   logic [15:0]         parity;
   logic [31:0]         held;
   logic [HOLD_W:0]     high_water;
+  logic [15:0]         refused;
 
   for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_clear
     assign clear_one[counter] = clear && index == 8'(counter);
   end
 
   // COUNTERS
-  p2p_counter #(.WIDTH (32), .STEP_W (1)) u_host       (.clk (clk), .reset (reset), .clear (clear_one[0]), .step (host_step),       .value (host));
-  p2p_counter #(.WIDTH (32), .STEP_W (1)) u_peer       (.clk (clk), .reset (reset), .clear (clear_one[1]), .step (peer_step),       .value (peer));
-  p2p_counter #(.WIDTH (16), .STEP_W (1)) u_tokens     (.clk (clk), .reset (reset), .clear (clear_one[2]), .step (token_step),      .value (tokens));
-  p2p_counter #(.WIDTH (16), .STEP_W (3)) u_returns    (.clk (clk), .reset (reset), .clear (clear_one[3]), .step (returns_step),    .value (returns));
-  p2p_counter #(.WIDTH (16), .STEP_W (1)) u_resends    (.clk (clk), .reset (reset), .clear (clear_one[4]), .step (resend_step),     .value (resends));
-  p2p_counter #(.WIDTH (16), .STEP_W (3)) u_unexpected (.clk (clk), .reset (reset), .clear (clear_one[5]), .step (unexpected_step), .value (unexpected));
-  p2p_counter #(.WIDTH (16), .STEP_W (1)) u_parity     (.clk (clk), .reset (reset), .clear (clear_one[6]), .step (parity_step),     .value (parity));
-  p2p_counter #(.WIDTH (32), .STEP_W (1)) u_held       (.clk (clk), .reset (reset), .clear (clear_one[7]), .step (held_step),       .value (held));
+  p2p_counter #(.WIDTH (32), .STEP_W (1)) u_host       (.clk (clk), .reset (reset), .scan_en (scan_en), .clear (clear_one[0]), .step (host_step),       .value (host));
+  p2p_counter #(.WIDTH (32), .STEP_W (1)) u_peer       (.clk (clk), .reset (reset), .scan_en (scan_en), .clear (clear_one[1]), .step (peer_step),       .value (peer));
+  p2p_counter #(.WIDTH (16), .STEP_W (1)) u_tokens     (.clk (clk), .reset (reset), .scan_en (scan_en), .clear (clear_one[2]), .step (token_step),      .value (tokens));
+  p2p_counter #(.WIDTH (16), .STEP_W (3)) u_returns    (.clk (clk), .reset (reset), .scan_en (scan_en), .clear (clear_one[3]), .step (returns_step),    .value (returns));
+  p2p_counter #(.WIDTH (16), .STEP_W (1)) u_resends    (.clk (clk), .reset (reset), .scan_en (scan_en), .clear (clear_one[4]), .step (resend_step),     .value (resends));
+  p2p_counter #(.WIDTH (16), .STEP_W (3)) u_unexpected (.clk (clk), .reset (reset), .scan_en (scan_en), .clear (clear_one[5]), .step (unexpected_step), .value (unexpected));
+  p2p_counter #(.WIDTH (16), .STEP_W (1)) u_parity     (.clk (clk), .reset (reset), .scan_en (scan_en), .clear (clear_one[6]), .step (parity_step),     .value (parity));
+  p2p_counter #(.WIDTH (32), .STEP_W (1)) u_held       (.clk (clk), .reset (reset), .scan_en (scan_en), .clear (clear_one[7]), .step (held_step),       .value (held));
+  p2p_counter #(.WIDTH (16), .STEP_W (1)) u_refused    (.clk (clk), .reset (reset), .scan_en (scan_en), .clear (clear_one[9]), .step (refused_step),    .value (refused));
 
   // HIGH WATER
   always_ff @(posedge clk) begin
@@ -105,6 +112,7 @@ module p2p_counters
       8'd6: value = {16'd0, parity};
       8'd7: value = held;
       8'd8: value = {25'd0, high_water};
+      8'd9: value = {16'd0, refused};
       default: value = '0;
     endcase
   end
diff --git a/rtl/p2p_egress.sv b/rtl/p2p_egress.sv
index e078fd9..f1c7bce 100644
--- a/rtl/p2p_egress.sv
+++ b/rtl/p2p_egress.sv
@@ -44,6 +44,7 @@ module p2p_egress
   // COUNTS
   output logic                count_host,
   output logic                count_peer,
+  output logic                count_refused,
   output logic                count_token,
   output logic                count_resend
 );
@@ -111,6 +112,7 @@ module p2p_egress
   assign push_path = release_valid ? release_path : s4_word[TAG_PATH_LSB +: PATH_W];
   assign count_host = push_desc && push_path == PATH_HOST;
   assign count_peer = push_desc && push_path != PATH_HOST;
+  assign count_refused = push_desc && push_word[TAG_REASON_LSB +: 4] == REASON_HOST_REFUSED;
   assign count_token = (release_valid && release_token) || (!release_valid && s4_push && s4_token);
   assign count_resend = resend_push;
 
diff --git a/rtl/p2p_lookup.sv b/rtl/p2p_lookup.sv
index 651af21..595c11e 100644
--- a/rtl/p2p_lookup.sv
+++ b/rtl/p2p_lookup.sv
@@ -1,4 +1,4 @@
-// Lookup stages S1 to S3: decode, route table, map and the final path.
+// Lookup stages S1 to S3: decode, route table, map, permission and the final path.
 module p2p_lookup
   import p2p_pkg::*;
 #(
@@ -19,6 +19,7 @@ module p2p_lookup
   input  logic              [1:0]        head_entry_select,
   input  logic                           head_slotted,
   input  logic              [SLOT_W-1:0] head_slot,
+  input  logic              [7:0]        head_row,      // destination groups the head may reach
   input  logic                           shortcut_enable,
 
   // TABLE ACCESS
@@ -72,6 +73,7 @@ module p2p_lookup
   logic [1:0]        s1_entry_select;
   logic              s1_slotted;
   logic [SLOT_W-1:0] s1_slot;
+  logic [7:0]        s1_row;
 
   p2p_clock_gate u_s1_gate (
     .clk         (clk),
@@ -91,6 +93,7 @@ module p2p_lookup
     s1_entry_select <= head_entry_select;
     s1_slotted <= head_slotted;
     s1_slot <= head_slot;
+    s1_row <= head_row;
   end
 
   // ROUTE TABLE ADDRESS
@@ -131,6 +134,9 @@ module p2p_lookup
       if (entry_parity_error[half]) begin
         entry_reason[half] = REASON_HOST_PARITY;
       end
+      else if (kind == ENTRY_PEER && !s1_row[route_entries[half][5:3]]) begin
+        entry_reason[half] = REASON_HOST_REFUSED;
+      end
       else if (kind == ENTRY_PEER) begin
         entry_reason[half] = REASON_PEER_ROUTE;
         entry_path[half] = {1'b1, route_entries[half][2:0]};
@@ -168,6 +174,7 @@ module p2p_lookup
   logic [PATH_W-1:0] s2_path;
   logic              s2_parity_error;
   logic [3:0]        s2_entry_onehot;
+  logic [7:0]        s2_row;
 
   p2p_clock_gate u_s2_gate (
     .clk         (clk),
@@ -188,6 +195,7 @@ module p2p_lookup
     s2_entry_onehot <= 4'(1) << s1_entry_select;
     s2_map_address <= {route_read_data[3:0], s1_map_index};
     s2_map_read <= map_read;
+    s2_row <= s1_row;
   end
 
   // S3 MAP ENTRY
@@ -214,6 +222,9 @@ module p2p_lookup
       if (map_entry_parity[entry]) begin
         map_entry_reason[entry] = REASON_HOST_PARITY;
       end
+      else if (word[ENTRY_KIND_LSB +: 2] == ENTRY_PEER && !s2_row[word[5:3]]) begin
+        map_entry_reason[entry] = REASON_HOST_REFUSED;
+      end
       else if (word[ENTRY_KIND_LSB +: 2] == ENTRY_PEER) begin
         map_entry_reason[entry] = REASON_PEER_MAP;
         map_entry_path[entry] = {1'b1, word[2:0]};
diff --git a/rtl/p2p_permission.sv b/rtl/p2p_permission.sv
new file mode 100644
index 0000000..2d8ad21
--- /dev/null
+++ b/rtl/p2p_permission.sv
@@ -0,0 +1,74 @@
+// Revision B's source groups and permission matrix of one pipe.
+module p2p_permission
+  import p2p_pkg::*;
+#(
+  parameter int SLOTS = 32
+) (
+  input  logic              clk,
+  input  logic              reset,
+  input  logic              scan_en,
+  input  logic              group_write,
+  input  logic              matrix_write,
+  input  logic [7:0]        command_index,
+  input  logic [63:0]       command_data,
+  input  logic [SLOT_W-1:0] head_slot,
+  output logic [7:0]        head_row,       // destinations that the head's source may reach
+  output logic [2:0]        group_value,    // group of slot command_index, for a read
+  output logic [63:0]       matrix
+);
+
+  logic [SLOTS-1:0][2:0] group;
+
+  // REGISTERS
+  logic register_clock;
+
+  p2p_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (reset || group_write || matrix_write),
+    .test_enable (scan_en),
+    .gated_clk   (register_clock)
+  );
+
+  always_ff @(posedge register_clock) begin
+    if (reset) begin
+      group <= '0;
+      matrix <= '1;
+    end
+    else begin
+      if (matrix_write) begin
+        matrix <= command_data;
+      end
+      for (int slot = 0; slot < SLOTS; slot++) begin
+        if (group_write && command_index == 8'(slot)) begin
+          group[slot] <= command_data[2:0];
+        end
+      end
+    end
+  end
+
+  // ROW OF THE HEAD'S SOURCE
+  // An unslotted head never looks up, so its row does not matter.
+  logic [2:0] head_group;
+
+  always_comb begin
+    head_group = '0;
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      if (head_slot == SLOT_W'(slot)) begin
+        head_group = group[slot];
+      end
+    end
+  end
+
+  assign head_row = matrix[{head_group, 3'd0} +: 8];
+
+  // READ
+  always_comb begin
+    group_value = '0;
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      if (command_index == 8'(slot)) begin
+        group_value = group[slot];
+      end
+    end
+  end
+
+endmodule
diff --git a/rtl/p2p_pipe.sv b/rtl/p2p_pipe.sv
index 61ab38f..230aa60 100644
--- a/rtl/p2p_pipe.sv
+++ b/rtl/p2p_pipe.sv
@@ -68,10 +68,17 @@ module p2p_pipe
   logic [15:0]  tick_period;
   logic [127:0] route_read_data;
   logic [63:0]  map_read_data;
+  logic         group_write;
+  logic         matrix_write;
+  logic [2:0]   group_value;
+  logic [63:0]  matrix;
 
-  p2p_pipe_config u_config (
+  p2p_pipe_config #(
+    .SLOTS (SLOTS)
+  ) u_config (
     .clk             (clk),
     .reset           (reset),
+    .scan_en         (scan_en),
     .cfg_valid       (cfg_valid),
     .cfg_write       (cfg_write),
     .cfg_target      (cfg_target),
@@ -92,6 +99,10 @@ module p2p_pipe
     .command_data    (command_data),
     .counter_clear   (counter_clear),
     .counter_value   (counter_value),
+    .group_write     (group_write),
+    .matrix_write    (matrix_write),
+    .group_value     (group_value),
+    .matrix          (matrix),
     .shortcut_enable (shortcut_enable),
     .timeout_enable  (timeout_enable),
     .tick_period     (tick_period)
@@ -140,6 +151,25 @@ module p2p_pipe
     .head_slot         (head_slot)
   );
 
+  // GROUPS AND PERMISSION MATRIX
+  logic [7:0] head_row;
+
+  p2p_permission #(
+    .SLOTS (SLOTS)
+  ) u_permission (
+    .clk           (clk),
+    .reset         (reset),
+    .scan_en       (scan_en),
+    .group_write   (group_write),
+    .matrix_write  (matrix_write),
+    .command_index (command_index),
+    .command_data  (command_data[63:0]),
+    .head_slot     (head_slot),
+    .head_row      (head_row),
+    .group_value   (group_value),
+    .matrix        (matrix)
+  );
+
   // S1 TO S3 LOOKUP
   logic                route_enable;
   logic [7:0]          route_address;
@@ -171,6 +201,7 @@ module p2p_pipe
     .head_entry_select (head_entry_select),
     .head_slotted      (head_slotted),
     .head_slot         (head_slot),
+    .head_row          (head_row),
     .shortcut_enable   (shortcut_enable),
     .route_request     (route_request),
     .map_request       (map_request),
@@ -204,6 +235,7 @@ module p2p_pipe
 
   p2p_ram_map u_map_ram (
     .clk        (clk),
+    .scan_en    (scan_en),
     .enable     (map_enable),
     .write      (map_access && command_write),
     .address    (map_address),
@@ -324,6 +356,7 @@ module p2p_pipe
   );
 
   // HOLD QUEUE
+  logic                 read_window;
   logic                 read_enable;
   logic [HOLD_W-1:0]    read_address;
   logic [EGRESS_W-1:0]  hold_data;
@@ -364,6 +397,8 @@ module p2p_pipe
   for (genvar slice = 0; slice < 3; slice++) begin : g_hold_ram
     p2p_ram_hold u_hold_ram (
       .clk           (clk),
+      .scan_en       (scan_en),
+      .read_window   (read_window),
       .read_enable   (read_enable),
       .read_address  (read_address),
       .read_data     (hold_data[64 * slice +: 64]),
@@ -411,6 +446,7 @@ module p2p_pipe
     .engine_mark        (engine_mark),
     .commit_entry       (commit_entry),
     .commit_linked      (commit_linked),
+    .read_window        (read_window),
     .read_enable        (read_enable),
     .read_address       (read_address),
     .release_valid      (release_valid),
@@ -476,6 +512,7 @@ module p2p_pipe
   // unexpected.
   logic count_host;
   logic count_peer;
+  logic count_refused;
   logic count_token;
   logic count_resend;
 
@@ -514,6 +551,7 @@ module p2p_pipe
     .resend_push       (resend_push),
     .count_host        (count_host),
     .count_peer        (count_peer),
+    .count_refused     (count_refused),
     .count_token       (count_token),
     .count_resend      (count_resend)
   );
@@ -522,6 +560,7 @@ module p2p_pipe
   p2p_counters u_counters (
     .clk              (clk),
     .reset            (reset),
+    .scan_en          (scan_en),
     .count_host       (count_host),
     .count_peer       (count_peer),
     .count_token      (count_token),
@@ -530,6 +569,7 @@ module p2p_pipe
     .count_unexpected (unexpected),
     .count_parity     (parity_error),
     .count_held       (append),
+    .count_refused    (count_refused),
     .occupancy        (occupancy),
     .clear            (counter_clear),
     .index            (command_index),
diff --git a/rtl/p2p_pipe_config.sv b/rtl/p2p_pipe_config.sv
index b0e244e..090b9f8 100644
--- a/rtl/p2p_pipe_config.sv
+++ b/rtl/p2p_pipe_config.sv
@@ -1,9 +1,12 @@
 // Configuration commands, the pipe control register and command results.
 module p2p_pipe_config
   import p2p_pkg::*;
-(
+#(
+  parameter int SLOTS = 32
+) (
   input  logic          clk,
   input  logic          reset,
+  input  logic          scan_en,
   input  logic          cfg_valid,
   input  logic          cfg_write,
   input  logic [2:0]    cfg_target,
@@ -29,6 +32,12 @@ module p2p_pipe_config
   output logic          counter_clear,
   input  logic [31:0]   counter_value,
 
+  // GROUPS AND PERMISSION MATRIX
+  output logic          group_write,
+  output logic          matrix_write,
+  input  logic [2:0]    group_value,
+  input  logic [63:0]   matrix,
+
   // CONTROL
   output logic          shortcut_enable,
   output logic          timeout_enable,
@@ -52,6 +61,8 @@ module p2p_pipe_config
   logic target_map;
   logic target_control;
   logic target_counter;
+  logic target_group;
+  logic target_permission;
   logic command_error;
   logic table_command;
   logic finish;
@@ -60,15 +71,22 @@ module p2p_pipe_config
   assign target_map = command_target == TARGET_MAP;
   assign target_control = command_target == TARGET_CONTROL;
   assign target_counter = command_target == TARGET_COUNTER;
-  assign command_error = !(target_route || target_map || target_control || target_counter)
+  assign target_group = command_target == TARGET_GROUP;
+  assign target_permission = command_target == TARGET_PERMISSION;
+  assign command_error = !(target_route || target_map || target_control || target_counter
+                           || target_group || target_permission)
                          || (target_control && command_index != 8'd0)
-                         || (target_counter && command_index >= 8'(COUNTERS));
+                         || (target_counter && command_index >= 8'(COUNTERS))
+                         || (target_group && command_index >= 8'(SLOTS))
+                         || (target_permission && command_index != 8'd0);
   assign table_command = (target_route || target_map) && !command_error;
 
   assign route_request = command_valid && target_route && !command_error && !access_done && !cfg_cancel;
   assign map_request = command_valid && target_map && !command_error && !access_done && !cfg_cancel;
   assign finish = command_valid && !cfg_cancel && (!table_command || access_done);
   assign counter_clear = finish && target_counter && command_write && !command_error;
+  assign group_write = finish && target_group && command_write && !command_error;
+  assign matrix_write = finish && target_permission && command_write && !command_error;
 
   // RESULT
   logic [31:0]  control_word;
@@ -88,6 +106,12 @@ module p2p_pipe_config
       else if (target_control) begin
         read_value = {96'd0, control_word};
       end
+      else if (target_group) begin
+        read_value = {125'd0, group_value};
+      end
+      else if (target_permission) begin
+        read_value = {64'd0, matrix};
+      end
       else begin
         read_value = {96'd0, counter_value};
       end
@@ -124,10 +148,21 @@ module p2p_pipe_config
     end
   end
 
+  // RESULT AND CONTROL REGISTERS
+  // Both load only at a reset, a cancel or the end of a command, so they share one clock gate
+  logic result_clock;
+
+  p2p_clock_gate u_result_gate (
+    .clk         (clk),
+    .enable      (reset || cfg_cancel || finish),
+    .test_enable (scan_en),
+    .gated_clk   (result_clock)
+  );
+
   // The result and error change only when a command ends, with the toggle that tells the APB
   // side, or at a cancel. The core reset leaves them, because the APB side may take them in
   // the pclk cycles before it sees that reset.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge result_clock) begin
     if (cfg_cancel) begin
       cfg_error <= 1'b0;
       cfg_result <= '0;
@@ -138,8 +173,7 @@ module p2p_pipe_config
     end
   end
 
-  // CONTROL REGISTER
-  always_ff @(posedge clk) begin
+  always_ff @(posedge result_clock) begin
     if (reset) begin
       shortcut_enable <= 1'b0;
       timeout_enable <= 1'b1;
diff --git a/rtl/p2p_pkg.sv b/rtl/p2p_pkg.sv
index f4eb73a..46527b4 100644
--- a/rtl/p2p_pkg.sv
+++ b/rtl/p2p_pkg.sv
@@ -13,7 +13,7 @@ package p2p_pkg;
   localparam int GEN_W = 8;
   localparam int PATH_W = 4;
   localparam int COUNT_W = 6;
-  localparam int REVISION = 'h0A;
+  localparam int REVISION = 'h0B;
 
   // DESCRIPTOR FIELDS
   localparam int HANDLE_LSB = 128;
@@ -73,7 +73,7 @@ package p2p_pkg;
   localparam logic [2:0] TARGET_GROUP = 3'd4;
   localparam logic [2:0] TARGET_PERMISSION = 3'd5;
 
-  localparam int COUNTERS = 9;
+  localparam int COUNTERS = 10;
   localparam logic [15:0] TICK_PERIOD_RESET = 16'h0FFF;
 
 endpackage
diff --git a/rtl/p2p_ram_hold.sv b/rtl/p2p_ram_hold.sv
index d472fd7..efc2730 100644
--- a/rtl/p2p_ram_hold.sv
+++ b/rtl/p2p_ram_hold.sv
@@ -1,6 +1,8 @@
 // One 64-bit slice of a pipe's hold queue, 64 entries.
 module p2p_ram_hold (
   input  logic        clk,
+  input  logic        scan_en,
+  input  logic        read_window,    // a superset of read_enable, from registers
   input  logic        read_enable,
   input  logic [5:0]  read_address,
   output logic [63:0] read_data,
@@ -9,9 +11,29 @@ module p2p_ram_hold (
   input  logic [63:0] write_data
 );
 
+  // CLOCK GATES
+  // The read enable comes late from the return match, so the read gate opens on an earlier
+  // enable that covers every read, and the macro's own enable keeps the exact one.
+  logic read_clock;
+  logic write_clock;
+
+  p2p_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_window),
+    .test_enable (scan_en),
+    .gated_clk   (read_clock)
+  );
+
+  p2p_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_enable),
+    .test_enable (scan_en),
+    .gated_clk   (write_clock)
+  );
+
   fakeregfile_64x64 u_macro (
-    .rclk      (clk),
-    .wclk      (clk),
+    .rclk      (read_clock),
+    .wclk      (write_clock),
     .ren_in    (read_enable),
     .wen_in    (write_enable),
     .raddr_in  (read_address),
diff --git a/rtl/p2p_ram_map.sv b/rtl/p2p_ram_map.sv
index afca4d2..e63eb52 100644
--- a/rtl/p2p_ram_map.sv
+++ b/rtl/p2p_ram_map.sv
@@ -1,6 +1,7 @@
 // Map memory of one pipe, 256 words of 64 bits.
 module p2p_ram_map (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  address,
@@ -8,8 +9,17 @@ module p2p_ram_map (
   output logic [63:0] read_data
 );
 
+  logic macro_clock;
+
+  p2p_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clock)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clock),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
diff --git a/rtl/p2p_release.sv b/rtl/p2p_release.sv
index 84de480..7a8840b 100644
--- a/rtl/p2p_release.sv
+++ b/rtl/p2p_release.sv
@@ -36,6 +36,7 @@ module p2p_release
   input  logic                                commit_linked,
 
   // HOLD MEMORY READ
+  output logic                                read_window,
   output logic                                read_enable,
   output logic                   [HOLD_W-1:0] read_address,
 
@@ -313,6 +314,7 @@ module p2p_release
   // HOLD MEMORY READ
   // The address ignores the stall terms, because it is not used without a read.
   assign read_enable = first_read || drain_read;
+  assign read_window = next_valid || |ret_valid || drain_valid;
   assign read_address = next_valid ? next_head : |match ? new_head : candidate_entry;
   assign release_stall_next = first_read;
 
@@ -354,6 +356,8 @@ module p2p_release
   // ASSERTIONS
   always_ff @(posedge clk) begin
     if (!reset) begin
+      assert (!(read_enable && !read_window))
+        else $error("hold memory read outside its clock window");
       assert (!(first_read && s4_write && s4_entry == first_address))
         else $error("first entry read at the edge of its write");
       assert (!(drain_read && append))
