--- a/rtl/cmd_decoder.sv
+++ b/rtl/cmd_decoder.sv
@@ -86,6 +86,7 @@
   logic        arrival;
 
   logic        load_refused;
+  logic        code_loaded;
   logic        base_bad;
   logic [4:0]  flags;
   logic [4:0]  flag_events;
@@ -204,9 +205,9 @@
   end
 
   // commands
-  assign start_refused = start_data && (busy || base_bad);
-  assign start_late = start_data && !busy && !base_bad && late;
-  assign start_request = start_data && !busy && !base_bad && !late;
+  assign start_refused = start_data && (busy || base_bad || !code_loaded);
+  assign start_late = start_data && !busy && !base_bad && code_loaded && late;
+  assign start_request = start_data && !busy && !base_bad && code_loaded && !late;
   assign start_count = word;
   assign abort_request = abort_header;
   assign dump_request = dump_header && !busy;
@@ -227,6 +228,16 @@
   assign code_write = code_data_word && !load_refused;
   assign code_data = word;
 
+  // no reset clears the code memory, so a START is refused until a code word
+  // has been written after the core reset
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      code_loaded <= 1'b0;
+    end else if (code_write) begin
+      code_loaded <= 1'b1;
+    end
+  end
+
   // status and flags
   assign status_load = status_header && !status_busy;
   assign status_flags = flags;
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -77,6 +77,7 @@
   logic                      in_dwell;
   logic                      abort_now;
   logic                      fe_abort;
+  logic                      front_end_seen;
   logic                      ending;
 
   logic [31:0]               first_count;
@@ -130,9 +131,19 @@
   // aborts, and the end of a dwell by a front-end reset
   assign in_dwell = (state == WAITING) || (state == ACCUMULATING) || (state == SEARCHING);
   assign abort_now = abort_request && (state != ABORTING);
-  assign fe_abort = !abort_request && !fe_running && in_dwell;
+  assign fe_abort = !abort_request && !fe_running && in_dwell && front_end_seen;
   assign ending = abort_now || fe_abort;
 
+  // A front-end reset already held when a START is decided has cut none of the dwell's samples, so the
+  // dwell waits for its first sample and only a front-end reset seen after the START ends it.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      front_end_seen <= 1'b0;
+    end else begin
+      front_end_seen <= fe_running || (busy && front_end_seen);
+    end
+  end
+
   // main state
   always_comb begin
     state_next = state;
