diff --git a/rtl/p2p_apb_slave.sv b/rtl/p2p_apb_slave.sv
index 40c0eb2..caf7960 100644
--- a/rtl/p2p_apb_slave.sv
+++ b/rtl/p2p_apb_slave.sv
@@ -6,6 +6,7 @@ module p2p_apb_slave
 ) (
   input  logic                       pclk,
   input  logic                       reset,           // APB reset
+  input  logic                       sync_reset,      // APB reset without the test bypass
   input  logic                       core_reset,      // core reset seen in pclk
   input  logic                       cancel_active,   // APB reset still seen in the core
   input  logic                       scan_en,
@@ -85,6 +86,7 @@ module p2p_apb_slave
   logic [PIPES-1:0] done_event;
   logic [PIPES-1:0] running;
   logic [PIPES-1:0] command_error;
+  logic [PIPES-1:0] result_void;    // the core reset ended the pipe's last command
   logic [PIPES-1:0] pipe_busy;
 
   for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_done
@@ -104,7 +106,8 @@ module p2p_apb_slave
 
   assign done_event = done_delay ^ done_seen;
 
-  // Ready comes from a register, so that the reset bypass of test mode never reaches a port.
+  // The ready register lags the reset by one edge, so the port also takes the synchronizer's
+  // own output, which is a flop as well. The reset bypass of test mode never reaches the port.
   logic ready;
 
   always_ff @(posedge pclk) begin
@@ -126,7 +129,7 @@ module p2p_apb_slave
   logic data_accept;
   logic command_accept;
 
-  assign apb_pready = ready;
+  assign apb_pready = ready && !sync_reset;
   assign access = apb_psel && apb_penable && apb_pready;
   assign capture = apb_psel && !access;
   assign all_strobes = &apb_pstrb;
@@ -194,19 +197,24 @@ module p2p_apb_slave
   end
 
   // BUSY AND ERROR BITS
+  // A command that the core reset ends reads as an error with a result of zero, whether or not
+  // the pipe finished it just before the reset, because the pipe keeps its result.
   always_ff @(posedge pclk) begin
     if (reset) begin
       running <= '0;
       command_error <= '0;
+      result_void <= '0;
     end
     else if (core_reset) begin
       running <= '0;
       command_error <= command_error | running;
+      result_void <= result_void | running;
     end
     else begin
       for (int pipe = 0; pipe < PIPES; pipe++) begin
         if (command_accept && apb_pwdata[2:0] == 3'(pipe)) begin
           running[pipe] <= 1'b1;
+          result_void[pipe] <= 1'b0;
         end
         else if (running[pipe] && done_event[pipe]) begin
           running[pipe] <= 1'b0;
@@ -229,7 +237,8 @@ module p2p_apb_slave
 
   // A pipe's result crosses from the core only while the pipe is idle, so it is stable here.
   for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_result
-    assign result_enable[pipe] = select_result && result_pipe == pipe && !pipe_busy[pipe] && !core_reset;
+    assign result_enable[pipe] = select_result && result_pipe == pipe && !pipe_busy[pipe] && !core_reset
+                                 && !result_void[pipe];
   end
 
   always_comb begin
diff --git a/rtl/p2p_egress.sv b/rtl/p2p_egress.sv
index 2f4fb50..e078fd9 100644
--- a/rtl/p2p_egress.sv
+++ b/rtl/p2p_egress.sv
@@ -6,6 +6,7 @@ module p2p_egress
 ) (
   input  logic                clk,
   input  logic                reset,
+  input  logic                reset_early,    // the pipe's reset one edge ahead
   input  logic                scan_en,
   output logic                egress_valid,
   input  logic                egress_ready,
@@ -62,7 +63,8 @@ module p2p_egress
   // MERGE
   // At most one source pushes a word in a cycle. A released word stalls the pipe, and a
   // resend takes only a cycle that nothing else uses and in which the output register is
-  // empty, so that a return can still cancel it during back-pressure.
+  // empty, so that a return can still cancel it during back-pressure. The pipe makes such a
+  // cycle by lowering ingress ready while a resend waits.
   // The hold memory's read data sits behind one AND-OR level, with a select registered at the
   // edge of the read.
   logic                     s4_push;
@@ -167,7 +169,8 @@ module p2p_egress
   );
 
   // OUTPUT REGISTER
-  // egress_ready is the last select of every register here.
+  // egress_ready is the last select of every register here. Valid falls one edge ahead of the
+  // pipe's reset, so that no word leaves at the first edge of the reset.
   logic output_clock;
 
   assign output_free = !egress_valid || egress_ready;
@@ -191,7 +194,7 @@ module p2p_egress
       skid_write <= SKID'(1);
     end
     else begin
-      egress_valid <= output_free ? loaded : egress_valid;
+      egress_valid <= !reset_early && (output_free ? loaded : egress_valid);
       skid_count <= output_free ? skid_count_free : skid_count_held;
       skid_read <= output_free ? skid_read_free : skid_read;
       if (push) begin
diff --git a/rtl/p2p_hold_queue.sv b/rtl/p2p_hold_queue.sv
index bd8e6b6..c5c990c 100644
--- a/rtl/p2p_hold_queue.sv
+++ b/rtl/p2p_hold_queue.sv
@@ -1,4 +1,4 @@
-// Hold queue control: entry flops, free list and the front stall.
+// Hold queue control: entry flops, free list and the room for admitted descriptors.
 module p2p_hold_queue
   import p2p_pkg::*;
 (
@@ -28,7 +28,7 @@ module p2p_hold_queue
 
   // OCCUPANCY
   output logic [HOLD_W:0]         occupancy,
-  output logic                    front_stall_next,
+  output logic                    queue_room,
   output logic                    free_found
 );
 
@@ -58,19 +58,13 @@ module p2p_hold_queue
   assign allocate_onehot = free_first & {HOLD_ENTRIES{allocate}};
   assign occupancy_next = occupancy + (HOLD_W + 1)'(allocate) - (HOLD_W + 1)'(release_entry_valid);
 
-  // Fewer than two free entries after this edge stops S0 to S3 from the next cycle on, so at
-  // most one allocation follows the edge that leaves a single entry free. The compare is made
-  // on the registered count, because the allocation is the late S4 decision.
-  logic above_one_less;   // occupancy after an allocation alone passes the limit
-  logic above;
-  logic above_one_more;
-
-  assign above_one_less = occupancy >= (HOLD_W + 1)'(HOLD_ENTRIES - 2);
-  assign above = occupancy >= (HOLD_W + 1)'(HOLD_ENTRIES - 1);
-  assign above_one_more = occupancy >= (HOLD_W + 1)'(HOLD_ENTRIES);
-  assign front_stall_next = (allocate && !release_entry_valid) ? above_one_less
-                          : (!allocate && release_entry_valid) ? above_one_more
-                          : above;
+  // Up to five admitted descriptors can be ahead of the decision stage (ingress register, skid,
+  // S1 to S3), and each may need an entry. Ready admits one more only while eight entries are
+  // free before this edge's allocation, so every admitted descriptor finds an entry and the
+  // decision stage never waits for one. The compare uses the registered count alone.
+  localparam int ROOM = 8;
+
+  assign queue_room = occupancy <= (HOLD_W + 1)'(HOLD_ENTRIES - ROOM);
 
   always_ff @(posedge clk) begin
     if (reset) begin
diff --git a/rtl/p2p_ingress.sv b/rtl/p2p_ingress.sv
index d7448c0..06a7d75 100644
--- a/rtl/p2p_ingress.sv
+++ b/rtl/p2p_ingress.sv
@@ -1,4 +1,4 @@
-// Ingress register at the pins and the two-entry skid behind it.
+// Ingress register at the pins and the skid entry behind it.
 module p2p_ingress
   import p2p_pkg::*;
 #(
@@ -6,12 +6,14 @@ module p2p_ingress
 ) (
   input  logic              clk,
   input  logic              reset,
+  input  logic              reset_early,  // the pipe's reset one edge ahead
   input  logic              scan_en,
   input  logic              ingress_valid,
   output logic              ingress_ready,
   input  logic [DESC_W-1:0] ingress_desc,
   input  logic              advance,      // stages S0 to S3 move at this edge
-  input  logic              hold_ready,   // table access or release in progress
+  input  logic              hold_ready,   // table access or drain in progress
+  input  logic              queue_room,   // the hold queue has an entry for every admitted word
   output logic              head_valid,
   output logic [DESC_W-1:0] head_desc,
 
@@ -72,77 +74,65 @@ module p2p_ingress
           head_slotted, head_slot} = head_info;
 
   // SKID
-  logic [1:0]             skid_count;
-  logic                   skid_read;
-  logic                   skid_write;
-  logic [1:0][DESC_W-1:0] skid_desc;
-  logic [1:0][INFO_W-1:0] skid_info;
-  logic                   take;
-  logic                   from_skid;
-  logic                   from_input;
-  logic                   input_to_skid;
-  logic                   input_stays;
-  logic [1:0]             skid_count_next;
-
-  assign head_valid = skid_count != 2'd0 || input_valid;
-  assign head_desc = skid_count != 2'd0 ? skid_desc[skid_read] : input_desc;
-  assign head_info = skid_count != 2'd0 ? skid_info[skid_read] : input_info;
+  // A word that is not taken moves to the skid only when ready admits a new one behind it, and
+  // otherwise stays in the ingress register. Ready is low while the skid holds a word, so one
+  // skid entry covers the registered ready, and a stall of n cycles costs n cycles of ingress.
+  logic              skid_valid;
+  logic              skid_valid_next;
+  logic [DESC_W-1:0] skid_desc;
+  logic [INFO_W-1:0] skid_info;
+  logic              take;
+  logic              from_skid;
+  logic              from_input;
+  logic              input_to_skid;
+  logic              input_stays;
+  logic              skid_clock;
+
+  assign head_valid = skid_valid || input_valid;
+  assign head_desc = skid_valid ? skid_desc : input_desc;
+  assign head_info = skid_valid ? skid_info : input_info;
 
   assign take = advance && head_valid;
-  assign from_skid = take && skid_count != 2'd0;
-  assign from_input = take && skid_count == 2'd0;
-  assign input_to_skid = input_valid && !from_input && (skid_count - 2'(from_skid)) != 2'd2;
-  assign input_stays = input_valid && !from_input && !input_to_skid;
-  assign skid_count_next = skid_count - 2'(from_skid) + 2'(input_to_skid);
-
-  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
-    logic              skid_clock;
-    logic [DESC_W-1:0] stored;
-    logic [INFO_W-1:0] stored_info;
-
-    p2p_clock_gate u_skid_gate (
-      .clk         (clk),
-      .enable      (input_to_skid && skid_write == 1'(entry)),
-      .test_enable (scan_en),
-      .gated_clk   (skid_clock)
-    );
-
-    always_ff @(posedge skid_clock) begin
-      stored <= input_desc;
-      stored_info <= input_info;
-    end
+  assign from_skid = take && skid_valid;
+  assign from_input = take && !skid_valid;
+  assign input_to_skid = input_valid && !from_input && ingress_ready;
+  assign input_stays = input_valid && !from_input && !ingress_ready;
+  assign skid_valid_next = (skid_valid && !from_skid) || input_to_skid;
+
+  p2p_clock_gate u_skid_gate (
+    .clk         (clk),
+    .enable      (input_to_skid),
+    .test_enable (scan_en),
+    .gated_clk   (skid_clock)
+  );
 
-    assign skid_desc[entry] = stored;
-    assign skid_info[entry] = stored_info;
+  always_ff @(posedge skid_clock) begin
+    skid_desc <= input_desc;
+    skid_info <= input_info;
   end
 
   // READY
-  // Ready stays low while the skid holds a word, so that a stall leaves no lasting extra
-  // cycle of latency behind it at full rate. The skid then has room for what ready admits.
+  // Ready falls one edge ahead of the pipe's reset, so that no descriptor is taken at the first
+  // edge of the reset.
 
   always_ff @(posedge clk) begin
     if (reset) begin
       input_valid <= 1'b0;
-      skid_count <= 2'd0;
-      skid_read <= 1'b0;
-      skid_write <= 1'b0;
+      skid_valid <= 1'b0;
       ingress_ready <= 1'b0;
     end
     else begin
       input_valid <= ingress_ready ? ingress_valid : input_stays;
-      skid_count <= skid_count_next;
-      skid_read <= skid_read ^ from_skid;
-      skid_write <= skid_write ^ input_to_skid;
-      ingress_ready <= !hold_ready && skid_count_next == 2'd0;
+      skid_valid <= skid_valid_next;
+      ingress_ready <= !reset_early && !hold_ready && queue_room && !skid_valid_next;
     end
   end
 
   // ASSERTIONS
-  // The word in the ingress register must have left it whenever ready admits a new one.
   always_ff @(posedge clk) begin
     if (!reset) begin
-      assert (!(ingress_ready && input_stays))
-        else $error("ingress register overwritten while it still holds a descriptor");
+      assert (!(input_to_skid && skid_valid && !from_skid))
+        else $error("ingress skid overwritten while it still holds a descriptor");
     end
   end
 
diff --git a/rtl/p2p_pipe.sv b/rtl/p2p_pipe.sv
index 474dca1..61ab38f 100644
--- a/rtl/p2p_pipe.sv
+++ b/rtl/p2p_pipe.sv
@@ -7,6 +7,7 @@ module p2p_pipe
 ) (
   input  logic                             clk,
   input  logic                             reset,
+  input  logic                             reset_early,   // reset one edge ahead, for the ports
   input  logic                             scan_en,
   input  logic                             ingress_valid,
   output logic                             ingress_ready,
@@ -33,9 +34,9 @@ module p2p_pipe
   // Each stall is registered and copied, one flop per group of readers, to keep the nets short.
   logic       egress_stall_next;
   logic       release_stall_next;
-  logic       front_stall_next;
+  logic       resend_valid;
   logic       access_hold;
-  logic [3:0] front_hold;      // S0 to S3 hold for back-pressure, a first release, a full queue or an access
+  logic [3:0] front_hold;      // S0 to S3 hold for back-pressure, a first release or an access
   logic [2:0] pipe_stall;      // S4 holds too
   logic [1:0] egress_stall;
 
@@ -46,7 +47,7 @@ module p2p_pipe
       egress_stall <= '0;
     end
     else begin
-      front_hold <= {4{egress_stall_next || release_stall_next || front_stall_next || access_hold}};
+      front_hold <= {4{egress_stall_next || release_stall_next || access_hold}};
       pipe_stall <= {3{egress_stall_next || release_stall_next}};
       egress_stall <= {2{egress_stall_next}};
     end
@@ -108,7 +109,9 @@ module p2p_pipe
   logic [1:0]        head_entry_select;
   logic              head_slotted;
   logic [SLOT_W-1:0] head_slot;
-  logic              release_busy;
+  logic              draining;
+  logic              queue_room;
+  logic [SLOTS-1:0]  slot_resend;
   logic [LINKS-1:0]  accept;
 
   p2p_ingress #(
@@ -116,12 +119,14 @@ module p2p_pipe
   ) u_ingress (
     .clk               (clk),
     .reset             (reset),
+    .reset_early       (reset_early),
     .scan_en           (scan_en),
     .ingress_valid     (ingress_valid),
     .ingress_ready     (ingress_ready),
     .ingress_desc      (ingress_desc),
     .advance           (!front_hold[0]),
-    .hold_ready        (route_request || map_request || release_busy || |accept),
+    .hold_ready        (route_request || map_request || draining || |slot_resend),
+    .queue_room        (queue_room),
     .head_valid        (head_valid),
     .head_desc         (head_desc),
     .head_posted       (head_posted),
@@ -223,6 +228,7 @@ module p2p_pipe
   logic [SLOTS-1:0]              drain_onehot;
   logic                          drain_valid;
   logic [SLOTS-1:0]              pick_onehot;
+  logic                          info_claim;
   logic [SLOTS-1:0]              info_select;
   logic [GEN_W-1:0]              info_gen;
   logic [PATH_W-1:0]             info_path;
@@ -231,7 +237,6 @@ module p2p_pipe
   logic [SLOTS-1:0][GEN_W-1:0]   slot_gen;
   logic [SLOTS-1:0]              slot_token;
   logic [SLOTS-1:0][HOLD_W-1:0]  slot_head;
-  logic [SLOTS-1:0]              slot_resend;
   logic [EGRESS_W-1:0]           s4_word;
   logic                          s4_send;
   logic                          s4_token;
@@ -241,7 +246,7 @@ module p2p_pipe
   logic                          s4_write;
   logic [HOLD_W-1:0]             s4_entry;
 
-  assign info_select = drain_valid ? drain_onehot : pick_onehot;
+  assign info_select = (drain_valid && !info_claim) ? drain_onehot : pick_onehot;
 
   p2p_slot_state #(
     .SLOTS (SLOTS)
@@ -352,7 +357,7 @@ module p2p_pipe
     .commit_next         (commit_next),
     .commit_linked       (commit_linked),
     .occupancy           (occupancy),
-    .front_stall_next    (front_stall_next),
+    .queue_room          (queue_room),
     .free_found          (free_found)
   );
 
@@ -385,6 +390,7 @@ module p2p_pipe
     .egress_stall       (egress_stall[0]),
     .pipe_stall         (pipe_stall[1]),
     .front_hold         (front_hold[3]),
+    .drain_hold         (info_claim || resend_valid),
     .s3_valid           (s3_valid),
     .s3_onehot          (s3_onehot),
     .s4_send            (s4_send),
@@ -423,7 +429,7 @@ module p2p_pipe
     .drain_onehot       (drain_onehot),
     .drain_valid        (drain_valid),
     .release_stall_next (release_stall_next),
-    .busy               (release_busy)
+    .draining           (draining)
   );
 
   // RELEASED WORD
@@ -437,7 +443,6 @@ module p2p_pipe
 
   // TOKEN TIME-OUT
   logic              resend_push;
-  logic              resend_valid;
   logic [SLOT_W-1:0] resend_slot;
   logic [GEN_W-1:0]  resend_gen;
   logic [PATH_W-1:0] resend_path;
@@ -451,7 +456,7 @@ module p2p_pipe
     .tick_period    (tick_period),
     .tick           (tick),
     .slot_resend    (slot_resend),
-    .info_busy      (drain_valid),
+    .info_claim     (info_claim),
     .pick_onehot    (pick_onehot),
     .info_gen       (info_gen),
     .info_path      (info_path),
@@ -465,7 +470,10 @@ module p2p_pipe
   );
 
   // S5 EGRESS
-  // A resend waits while returns are on the links, since one of them may cancel it.
+  // While any slot is due, ingress ready is low, and drain steps wait while a resend is staged,
+  // so the pipe soon leaves each resend an empty cycle. A resend pushed in the cycle in which
+  // its return is matched still leaves, and the return of the resent copy then counts as
+  // unexpected.
   logic count_host;
   logic count_peer;
   logic count_token;
@@ -476,6 +484,7 @@ module p2p_pipe
   ) u_egress (
     .clk               (clk),
     .reset             (reset),
+    .reset_early       (reset_early),
     .scan_en           (scan_en),
     .egress_valid      (egress_valid),
     .egress_ready      (egress_ready),
@@ -498,7 +507,7 @@ module p2p_pipe
     .s4_token_slot     (s4_token_slot),
     .s4_token_gen      (s4_token_gen),
     .s4_token_path     (s4_token_path),
-    .resend_valid      (resend_valid && !(|ret_valid)),
+    .resend_valid      (resend_valid),
     .resend_slot       (resend_slot),
     .resend_gen        (resend_gen),
     .resend_path       (resend_path),
diff --git a/rtl/p2p_pipe_config.sv b/rtl/p2p_pipe_config.sv
index 0896003..b0e244e 100644
--- a/rtl/p2p_pipe_config.sv
+++ b/rtl/p2p_pipe_config.sv
@@ -94,22 +94,16 @@ module p2p_pipe_config
     end
   end
 
-  // The result and error change only when a command ends or is cancelled, and the toggle
-  // tells the APB side at the same edge.
   always_ff @(posedge clk) begin
     if (reset) begin
       command_valid <= 1'b0;
       access_done <= 1'b0;
       cfg_done_toggle <= 1'b0;
-      cfg_error <= 1'b0;
-      cfg_result <= '0;
     end
     else if (cfg_cancel) begin
       command_valid <= 1'b0;
       access_done <= 1'b0;
       cfg_done_toggle <= cfg_done_toggle ^ command_valid;
-      cfg_error <= 1'b0;
-      cfg_result <= '0;
     end
     else begin
       if (cfg_valid) begin
@@ -126,12 +120,24 @@ module p2p_pipe_config
       end
       if (finish) begin
         cfg_done_toggle <= !cfg_done_toggle;
-        cfg_error <= command_error;
-        cfg_result <= read_value;
       end
     end
   end
 
+  // The result and error change only when a command ends, with the toggle that tells the APB
+  // side, or at a cancel. The core reset leaves them, because the APB side may take them in
+  // the pclk cycles before it sees that reset.
+  always_ff @(posedge clk) begin
+    if (cfg_cancel) begin
+      cfg_error <= 1'b0;
+      cfg_result <= '0;
+    end
+    else if (finish && !reset) begin
+      cfg_error <= command_error;
+      cfg_result <= read_value;
+    end
+  end
+
   // CONTROL REGISTER
   always_ff @(posedge clk) begin
     if (reset) begin
diff --git a/rtl/p2p_release.sv b/rtl/p2p_release.sv
index 97a7318..84de480 100644
--- a/rtl/p2p_release.sv
+++ b/rtl/p2p_release.sv
@@ -9,6 +9,7 @@ module p2p_release
   input  logic                                egress_stall,
   input  logic                                pipe_stall,
   input  logic                                front_hold,
+  input  logic                                drain_hold,    // a resend or its staging takes this cycle
   input  logic                                s3_valid,
   input  logic                    [SLOTS-1:0] s3_onehot,
   input  logic                                s4_send,
@@ -57,7 +58,7 @@ module p2p_release
   output logic                    [SLOTS-1:0] drain_onehot,
   output logic                                drain_valid,
   output logic                                release_stall_next,
-  output logic                                busy
+  output logic                                draining
 );
 
   // FIRST ENTRIES
@@ -248,7 +249,7 @@ module p2p_release
   // for the engine.
   assign port_free = !next_valid && !(|ret_valid);
   assign drain_free = !egress_stall && (pipe_stall ? !s4_send : !(s3_valid && !front_hold));
-  assign engine_ready = drain_valid && candidate_valid && port_free && drain_free;
+  assign engine_ready = drain_valid && candidate_valid && port_free && drain_free && !drain_hold;
   assign drain_commit_pending = pop_valid && !pop_first;
   assign engine_flush = engine_ready && engine_mark && !drain_commit_pending;
   assign drain_read = engine_ready && !engine_mark;
@@ -348,7 +349,7 @@ module p2p_release
   end
 
   assign release_valid = pop_valid || release_token;
-  assign busy = next_valid || |first_pending || |drain_pending || drain_valid || pop_valid;
+  assign draining = |drain_pending || drain_valid;
 
   // ASSERTIONS
   always_ff @(posedge clk) begin
diff --git a/rtl/p2p_reset_pipe.sv b/rtl/p2p_reset_pipe.sv
index bd32432..8b31b2f 100644
--- a/rtl/p2p_reset_pipe.sv
+++ b/rtl/p2p_reset_pipe.sv
@@ -3,7 +3,8 @@ module p2p_reset_pipe (
   input  logic clk,
   input  logic reset_in,
   input  logic test_mode,
-  output logic reset_out
+  output logic reset_out,
+  output logic reset_early    // one edge ahead of reset_out
 );
 
   logic reset_stage1;
@@ -16,5 +17,6 @@ module p2p_reset_pipe (
 
   // TEST BYPASS
   assign reset_out = test_mode ? reset_in : reset_stage2;
+  assign reset_early = test_mode ? reset_in : reset_stage1;
 
 endmodule
diff --git a/rtl/p2p_reset_sync.sv b/rtl/p2p_reset_sync.sv
index 7203767..50d138f 100644
--- a/rtl/p2p_reset_sync.sv
+++ b/rtl/p2p_reset_sync.sv
@@ -4,7 +4,8 @@ module p2p_reset_sync (
   input  logic reset_n_in,    // asynchronous, active low
   input  logic test_mode,
   input  logic test_reset_n,  // reset pin that drives the reset in test mode
-  output logic reset
+  output logic reset,
+  output logic sync_reset     // the synchronizer alone, without the bypass
 );
 
   logic reset_n_sync;
@@ -24,4 +25,6 @@ module p2p_reset_sync (
     .selected         (reset)
   );
 
+  assign sync_reset = !reset_n_sync;
+
 endmodule
diff --git a/rtl/p2p_token_timer.sv b/rtl/p2p_token_timer.sv
index c7e4c99..8c4329f 100644
--- a/rtl/p2p_token_timer.sv
+++ b/rtl/p2p_token_timer.sv
@@ -10,7 +10,7 @@ module p2p_token_timer
   input  logic                       [15:0] tick_period,
   output logic                              tick,
   input  logic                  [SLOTS-1:0] slot_resend,
-  input  logic                              info_busy,     // the release engine uses the info read
+  output logic                              info_claim,    // the shared info read serves the pick
   output logic                  [SLOTS-1:0] pick_onehot,
   input  logic                  [GEN_W-1:0] info_gen,
   input  logic                 [PATH_W-1:0] info_path,
@@ -46,39 +46,75 @@ module p2p_token_timer
   // egress cycle that nothing else uses. The slot stays overdue until the word is pushed,
   // and its age restarts then. A return of that token cancels it.
 
-  // The pick is registered so that the shared info read has a registered select. A pick
-  // whose slot was returned meanwhile is passed over.
+  // The pick is registered so that the shared info read has a registered select, and it takes
+  // that read from the release engine in the cycle of staging. Overdue slots are picked in
+  // turn from the one after the last staged, so that every slot is served within SLOTS picks.
+  // A pick whose slot was returned meanwhile is passed over.
   logic [SLOTS-1:0]  pick_next;
   logic [SLOT_W-1:0] pick_slot_next;
   logic [SLOT_W-1:0] pick_slot;
+  logic [SLOTS-1:0]  after_last;
+  logic [SLOTS-1:0]  due_after;
+  logic [SLOTS-1:0]  first_after;
+  logic [SLOT_W-1:0] first_after_slot;
+  logic              found_after;
+  logic [SLOTS-1:0]  first_any;
+  logic [SLOT_W-1:0] first_any_slot;
+  logic [SLOT_W-1:0] last_slot;
   logic              stage;
   logic              resend_returned;
   logic              pick_returned;
   logic [SLOTS-1:0]  resend_onehot;
 
+  assign after_last[0] = 1'b0;
+
+  for (genvar slot = 1; slot < SLOTS; slot++) begin : g_after
+    assign after_last[slot] = SLOT_W'(slot) > last_slot;
+  end
+
+  assign due_after = slot_resend & after_last;
+
   /* verilator lint_off PINCONNECTEMPTY */
   p2p_find_first #(
     .WIDTH   (SLOTS),
     .INDEX_W (SLOT_W)
-  ) u_pick (
+  ) u_pick_after (
+    .request (due_after),
+    .first   (first_after),
+    .index   (first_after_slot),
+    .found   (found_after)
+  );
+
+  p2p_find_first #(
+    .WIDTH   (SLOTS),
+    .INDEX_W (SLOT_W)
+  ) u_pick_any (
     .request (slot_resend),
-    .first   (pick_next),
-    .index   (pick_slot_next),
+    .first   (first_any),
+    .index   (first_any_slot),
     .found   ()
   );
   /* verilator lint_on PINCONNECTEMPTY */
 
+  assign pick_next = found_after ? first_after : first_any;
+  assign pick_slot_next = found_after ? first_after_slot : first_any_slot;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       pick_onehot <= '0;
+      last_slot <= '0;
     end
     else begin
       pick_onehot <= pick_next;
+      if (stage) begin
+        last_slot <= pick_slot;
+      end
     end
     pick_slot <= pick_slot_next;
   end
 
-  assign stage = !resend_valid && |(pick_onehot & slot_resend) && !info_busy;
+  assign stage = !resend_valid && |(pick_onehot & slot_resend);
+  assign info_claim = stage;
 
   assign sent_onehot = resend_onehot & {SLOTS{resend_push}};
   assign resend_returned = |(return_vector & resend_onehot);
diff --git a/rtl/planet_p2p.sv b/rtl/planet_p2p.sv
index 8c2319c..aa754c7 100644
--- a/rtl/planet_p2p.sv
+++ b/rtl/planet_p2p.sv
@@ -116,6 +116,7 @@ module planet_p2p
   // domain come from flip-flops alone, so that no reset pin reaches logic beyond a flip-flop.
   logic core_reset;         // clk
   logic apb_reset;          // pclk
+  logic apb_sync_reset;     // pclk, without the test bypass
   logic core_reset_apb;     // core reset seen in pclk
   logic apb_reset_core;     // APB reset seen in clk
   logic apb_reset_return;   // APB reset seen in clk, seen back in pclk
@@ -123,20 +124,24 @@ module planet_p2p
   logic apb_reset_core_n;
   logic apb_reset_return_n;
 
+  /* verilator lint_off PINCONNECTEMPTY */
   p2p_reset_sync u_reset_core (
     .clk          (clk),
     .reset_n_in   (rst_n),
     .test_mode    (test_mode),
     .test_reset_n (rst_n),
-    .reset        (core_reset)
+    .reset        (core_reset),
+    .sync_reset   ()
   );
+  /* verilator lint_on PINCONNECTEMPTY */
 
   p2p_reset_sync u_reset_apb (
     .clk          (pclk),
     .reset_n_in   (presetn),
     .test_mode    (test_mode),
     .test_reset_n (presetn),
-    .reset        (apb_reset)
+    .reset        (apb_reset),
+    .sync_reset   (apb_sync_reset)
   );
 
   p2p_sync2 u_reset_core_apb (
@@ -167,19 +172,23 @@ module planet_p2p
   logic agent_reset;
   logic token_reset;
 
+  /* verilator lint_off PINCONNECTEMPTY */
   p2p_reset_pipe u_reset_agent (
-    .clk       (clk),
-    .reset_in  (core_reset),
-    .test_mode (test_mode),
-    .reset_out (agent_reset)
+    .clk         (clk),
+    .reset_in    (core_reset),
+    .test_mode   (test_mode),
+    .reset_out   (agent_reset),
+    .reset_early ()
   );
 
   p2p_reset_pipe u_reset_token (
-    .clk       (clk),
-    .reset_in  (core_reset),
-    .test_mode (test_mode),
-    .reset_out (token_reset)
+    .clk         (clk),
+    .reset_in    (core_reset),
+    .test_mode   (test_mode),
+    .reset_out   (token_reset),
+    .reset_early ()
   );
+  /* verilator lint_on PINCONNECTEMPTY */
 
   // APB SLAVE
   logic                    request_toggle;
@@ -198,6 +207,7 @@ module planet_p2p
   ) u_apb (
     .pclk               (pclk),
     .reset              (apb_reset),
+    .sync_reset         (apb_sync_reset),
     .core_reset         (core_reset_apb),
     .cancel_active      (apb_reset_return),
     .scan_en            (scan_en),
@@ -273,12 +283,14 @@ module planet_p2p
   // PIPES
   for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
     logic pipe_reset;
+    logic pipe_reset_early;
 
     p2p_reset_pipe u_reset_pipe (
-      .clk       (clk),
-      .reset_in  (core_reset),
-      .test_mode (test_mode),
-      .reset_out (pipe_reset)
+      .clk         (clk),
+      .reset_in    (core_reset),
+      .test_mode   (test_mode),
+      .reset_out   (pipe_reset),
+      .reset_early (pipe_reset_early)
     );
 
     p2p_pipe #(
@@ -287,6 +299,7 @@ module planet_p2p
     ) u_pipe (
       .clk             (clk),
       .reset           (pipe_reset),
+      .reset_early     (pipe_reset_early),
       .scan_en         (scan_en),
       .ingress_valid   (ingress_valid[pipe]),
       .ingress_ready   (ingress_ready[pipe]),
