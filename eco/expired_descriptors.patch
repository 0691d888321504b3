diff --git a/model/bie_model.sv b/model/bie_model.sv
index be67b08..b4e10a1 100644
--- a/model/bie_model.sv
+++ b/model/bie_model.sv
@@ -7,7 +7,7 @@ package bie_model_pkg;
   localparam int LIST_WORDS = 256;
   localparam int SUBDOMAINS = 256;
   localparam int ROWS = 256;
-  localparam int COUNTERS = 4 + 2 * LANES;
+  localparam int COUNTERS = 5 + 2 * LANES;
   localparam bit [31:0] ID_VALUE = 32'h5B1E0100 + LANES;
 
   // COUNTER INDEX
@@ -15,13 +15,15 @@ package bie_model_pkg;
   localparam int DROPPED_INVALID = 1;
   localparam int DROPPED_EMPTY = 2;
   localparam int PACKETS_DONE = 3;
-  localparam int COPIES = 4;             // plus the lane
-  localparam int STALLS = 4 + LANES;     // plus the lane
+  localparam int DROPPED_TTL = 4;
+  localparam int COPIES = 5;             // plus the lane
+  localparam int STALLS = 5 + LANES;     // plus the lane
 
   // PACKET OUTCOME
   localparam int OUTCOME_COPIES = 0;
   localparam int OUTCOME_INVALID = 1;
   localparam int OUTCOME_EMPTY = 2;
+  localparam int OUTCOME_EXPIRED = 3;
 
   // TABLES
   typedef enum int {
@@ -115,7 +117,7 @@ package bie_model_pkg;
       decoded.words = 2;
       decoded.listed = 1;
     end else begin
-      decoded.listed = offset inside {'h0000, 'h0004, 'h0008, 'h0020, 'h0024, 'h0028, 'h002C}
+      decoded.listed = offset inside {'h0000, 'h0004, 'h0008, 'h0020, 'h0024, 'h0028, 'h002C, 'h0030}
                        || (offset >= 'h0040 && offset < 'h0040 + 4 * LANES)
                        || (offset >= 'h0060 && offset < 'h0060 + 4 * LANES);
     end
@@ -157,6 +159,28 @@ package bie_model_pkg;
     return pipe_address(pipe, 'h0020 + 4 * index);
   endfunction
 
+  function automatic string counter_name(int index);
+    string names [5] = '{"ACCEPTED", "DROPPED_INVALID", "DROPPED_EMPTY", "PACKETS_DONE", "DROPPED_TTL"};
+
+    if (index >= STALLS) begin
+      return $sformatf("STALLS_%0d", index - STALLS);
+    end
+    if (index >= COPIES) begin
+      return $sformatf("COPIES_%0d", index - COPIES);
+    end
+    return names[index];
+  endfunction
+
+  // Counter of a packet's outcome, counted once it leaves the pipe
+  function automatic int outcome_counter(int outcome);
+    case (outcome)
+      OUTCOME_INVALID: return DROPPED_INVALID;
+      OUTCOME_EMPTY: return DROPPED_EMPTY;
+      OUTCOME_EXPIRED: return DROPPED_TTL;
+      default: return PACKETS_DONE;
+    endcase
+  endfunction
+
   // FIELD BUILDERS
   function automatic bit [38:0] flow_entry(bit valid, bit [7:0] list, bit [7:0] count, bit [7:0] subdomain,
                                            bit [5:0] dscp, bit [5:0] proto, bit [1:0] oam);
@@ -387,23 +411,29 @@ package bie_model_pkg;
     function void accept(int pipe, descriptor_t descriptor);
       int other;
 
+      count(pipe, ACCEPTED);
+      copies.delete();
+      alternates.delete();
+      ambiguous = 0;
+      unloaded = 0;
+
+      // An expired descriptor never uses its flow entry, so the entry may be one never loaded.
+      if (descriptor.ttl == 0) begin
+        outcome = OUTCOME_EXPIRED;
+        count_later(pipe, DROPPED_TTL);
+        return;
+      end
+
       unloaded = !flow_loaded[pipe][descriptor.flow];
       outcome = expand(pipe, descriptor, flow[pipe][descriptor.flow], copies);
       ambiguous = flow_changing[pipe][descriptor.flow] != 0;
-      alternates.delete();
       if (ambiguous) begin
         other = expand(pipe, descriptor, flow_previous[pipe][descriptor.flow], alternates);
         if (other != outcome) begin
           unloaded = 1;
         end
       end
-
-      count(pipe, ACCEPTED);
-      case (outcome)
-        OUTCOME_INVALID: count_later(pipe, DROPPED_INVALID);
-        OUTCOME_EMPTY: count_later(pipe, DROPPED_EMPTY);
-        default: count_later(pipe, PACKETS_DONE);
-      endcase
+      count_later(pipe, outcome_counter(outcome));
     endfunction
 
     // STAGING
diff --git a/rtl/bie_counters.sv b/rtl/bie_counters.sv
index 470a543..f11a68d 100644
--- a/rtl/bie_counters.sv
+++ b/rtl/bie_counters.sv
@@ -11,6 +11,7 @@ module bie_counters
   input  logic             accept,
   input  logic             drop_invalid,
   input  logic             drop_empty,
+  input  logic             drop_ttl,
   input  logic             to_walker,       // flow lookup hands a packet to the walker
   input  logic             packet_done,
   input  logic [LANES-1:0] handed,
@@ -29,11 +30,12 @@ module bie_counters
   output logic [31:0]      read_data
 );
 
-  localparam int COUNTERS = 4 + 2 * LANES;
+  localparam int COUNTERS = 5 + 2 * LANES;
   localparam int SLOT_BITS = $clog2(PACKET_SLOTS + 1);
   localparam int ENTRY_BITS = $clog2(ENTRY_DEPTH + 1);
 
   // read index of counter i
+  // The TTL drop counter came last, so it is numbered after the lane counters.
   function automatic logic [4:0] index_of(int i);
     if (i < 4) begin
       return 5'(8 + i);
@@ -41,7 +43,10 @@ module bie_counters
     if (i < 4 + LANES) begin
       return 5'(16 + i - 4);
     end
-    return 5'(24 + i - 4 - LANES);
+    if (i < 4 + 2 * LANES) begin
+      return 5'(24 + i - 4 - LANES);
+    end
+    return 5'd12;
   endfunction
 
   // STATISTICS
@@ -59,7 +64,7 @@ module bie_counters
       snapshot_low <= 1'b0;
       snapshot_high <= 1'b0;
     end else begin
-      events <= {stalled, copied, packet_done, drop_empty, drop_invalid, accept};
+      events <= {drop_ttl, stalled, copied, packet_done, drop_empty, drop_invalid, accept};
       snapshot_low <= snapshot;
       snapshot_high <= snapshot_low;
     end
@@ -121,7 +126,7 @@ module bie_counters
   logic [SLOT_BITS-1:0]  walker_next;
 
   assign walk_done = events[3];
-  assign leave = drop_invalid | drop_empty | to_walker;
+  assign leave = drop_invalid | drop_empty | drop_ttl | to_walker;
   assign front_next = front + SLOT_BITS'(accept) - SLOT_BITS'(leave);
   assign walker_next = walker + SLOT_BITS'(to_walker) - SLOT_BITS'(walk_done);
 
diff --git a/rtl/bie_flow_lookup.sv b/rtl/bie_flow_lookup.sv
index 4ba423a..ea14dad 100644
--- a/rtl/bie_flow_lookup.sv
+++ b/rtl/bie_flow_lookup.sv
@@ -13,6 +13,7 @@ module bie_flow_lookup
   output walk_t       out_walk,
   output logic        drop_invalid,
   output logic        drop_empty,
+  output logic        drop_ttl,
 
   // TABLE ACCESS
   input  logic        table_req,
@@ -36,6 +37,7 @@ module bie_flow_lookup
   logic        entry_valid;        // flow entry on the SRAM output
   flow_entry_t entry;
   logic        entry_empty;
+  logic        expired;            // TTL 0 in the flow register
 
   // SRAM PORT
   assign table_grant = table_req & ~in_valid & ~mbist_mode;
@@ -67,17 +69,23 @@ module bie_flow_lookup
   assign entry = ram_rdata;
   assign entry_empty = entry.count == '0;
 
+  // An expired descriptor is dropped whatever its entry holds. Its TTL is already in the flow
+  // register, so the test stays off the SRAM output path.
+  assign expired = out_walk.packet.ttl == '0;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       entry_valid <= 1'b0;
       out_valid <= 1'b0;
       drop_invalid <= 1'b0;
       drop_empty <= 1'b0;
+      drop_ttl <= 1'b0;
     end else begin
       entry_valid <= in_valid;
-      out_valid <= entry_valid & entry.valid & ~entry_empty;
-      drop_invalid <= entry_valid & ~entry.valid;
-      drop_empty <= entry_valid & entry.valid & entry_empty;
+      out_valid <= entry_valid & ~expired & entry.valid & ~entry_empty;
+      drop_invalid <= entry_valid & ~expired & ~entry.valid;
+      drop_empty <= entry_valid & ~expired & entry.valid & entry_empty;
+      drop_ttl <= entry_valid & expired;
     end
   end
 
diff --git a/rtl/bie_pipe.sv b/rtl/bie_pipe.sv
index 5bf3ee5..9ec6622 100644
--- a/rtl/bie_pipe.sv
+++ b/rtl/bie_pipe.sv
@@ -53,6 +53,7 @@ module bie_pipe
   logic  accept;
   logic  drop_invalid;
   logic  drop_empty;
+  logic  drop_ttl;
   logic  packet_done;
 
   bie_desc_in u_desc (
@@ -63,7 +64,7 @@ module bie_pipe
     .desc_valid  (desc_valid),
     .desc_ready  (desc_ready),
     .desc        (desc),
-    .release_drop(drop_invalid | drop_empty),
+    .release_drop(drop_invalid | drop_empty | drop_ttl),
     .release_done(packet_done),
     .out_valid   (front_valid),
     .out_desc    (front_desc),
@@ -90,6 +91,7 @@ module bie_pipe
     .out_walk    (walk),
     .drop_invalid(drop_invalid),
     .drop_empty  (drop_empty),
+    .drop_ttl    (drop_ttl),
     .table_req   (flow_req),
     .table_write (flow_write),
     .table_addr  (flow_addr),
@@ -225,6 +227,7 @@ module bie_pipe
     .accept       (accept),
     .drop_invalid (drop_invalid),
     .drop_empty   (drop_empty),
+    .drop_ttl     (drop_ttl),
     .to_walker    (walk_valid),
     .packet_done  (packet_done),
     .handed       (lane_valid),
diff --git a/rtl/bie_table_port.sv b/rtl/bie_table_port.sv
index 7d5a458..11f46d7 100644
--- a/rtl/bie_table_port.sv
+++ b/rtl/bie_table_port.sv
@@ -139,7 +139,7 @@ module bie_table_port
       is_snapshot <= aligned && (addr[15:2] == 14'h0000);
       is_drain <= aligned && (addr[15:2] == 14'h0001);
       is_status <= aligned && (addr[15:2] == 14'h0002);
-      is_counter <= aligned && ((addr[15:4] == 12'h002)
+      is_counter <= aligned && ((addr[15:4] == 12'h002) || (addr[15:2] == 14'h000C)
                     || ((addr[15:5] == 11'h002 || addr[15:5] == 11'h003) && (int'(addr[4:2]) < LANES)));
     end
   end
diff --git a/tb/smilax_bie_tb.sv b/tb/smilax_bie_tb.sv
index acbe8fa..d011dd2 100644
--- a/tb/smilax_bie_tb.sv
+++ b/tb/smilax_bie_tb.sv
@@ -170,9 +170,12 @@ module smilax_bie_tb;
   // Descriptor sources
   descriptor_t desc_current [2];
   descriptor_t desc_script [2][$];
+  descriptor_t timed_script [2][$];
+  longint      timed_cycle [2][$];
   int          source_flows [2][$];
   int          source_remaining [2] = '{0, 0};
   int          source_gap [2] = '{0, 0};
+  int          source_expired [2] = '{0, 0};   // percent of source descriptors with TTL 0
   int          ready_percent [2][LANES];
   int          ready_budget [2][LANES];     // copies a lane may still take, or -1 without limit
   int          serial = 0;
@@ -189,6 +192,7 @@ module smilax_bie_tb;
   int          pending_drop_index [2][$];
   longint      accepted_count [2] = '{0, 0};
   longint      finished_count [2] = '{0, 0};
+  longint      expired_count [2] = '{0, 0};
   longint      copies_taken [2][LANES];
   bit          log_handshakes [2] = '{1'b0, 1'b0};
   longint      handshake_log [2][$];
@@ -222,12 +226,20 @@ module smilax_bie_tb;
     serial++;
     descriptor.flow = 11'(flow);
     descriptor.entropy = 20'($urandom);
-    descriptor.ttl = 8'($urandom);
+    descriptor.ttl = 8'($urandom_range(1, 255));
     descriptor.tc = 3'($urandom);
     descriptor.handle = {7'($urandom), 1'(pipe), 24'(serial)};
     return descriptor;
   endfunction
 
+  function automatic descriptor_t expired_descriptor(int pipe, int flow);
+    descriptor_t descriptor;
+
+    descriptor = random_descriptor(pipe, flow);
+    descriptor.ttl = 8'd0;
+    return descriptor;
+  endfunction
+
   function automatic void drive_descriptor(int pipe, bit valid, descriptor_t descriptor);
     desc_valid[pipe] = valid;
     desc_current[pipe] = descriptor;
@@ -239,12 +251,17 @@ module smilax_bie_tb;
   endfunction
 
   function automatic void next_descriptor(int pipe);
+    descriptor_t descriptor;
+
     if (desc_script[pipe].size() > 0) begin
       drive_descriptor(pipe, 1'b1, desc_script[pipe].pop_front());
     end else if (source_remaining[pipe] != 0 && source_flows[pipe].size() > 0
                  && $urandom_range(99) >= source_gap[pipe]) begin
-      drive_descriptor(pipe, 1'b1,
-                       random_descriptor(pipe, source_flows[pipe][$urandom_range(source_flows[pipe].size() - 1)]));
+      descriptor = random_descriptor(pipe, source_flows[pipe][$urandom_range(source_flows[pipe].size() - 1)]);
+      if ($urandom_range(99) < source_expired[pipe]) begin
+        descriptor.ttl = 8'd0;
+      end
+      drive_descriptor(pipe, 1'b1, descriptor);
       if (source_remaining[pipe] > 0) begin
         source_remaining[pipe]--;
       end
@@ -304,9 +321,12 @@ module smilax_bie_tb;
       handshake_log[pipe].push_back(cycle);
     end
 
+    if (model.outcome == OUTCOME_EXPIRED) begin
+      expired_count[pipe]++;
+    end
     if (model.outcome != OUTCOME_COPIES) begin
       pending_drop_cycle[pipe].push_back(cycle);
-      pending_drop_index[pipe].push_back(model.outcome == OUTCOME_INVALID ? DROPPED_INVALID : DROPPED_EMPTY);
+      pending_drop_index[pipe].push_back(outcome_counter(model.outcome));
       return;
     end
 
@@ -344,6 +364,13 @@ module smilax_bie_tb;
     if (ready_budget[pipe][lane] > 0) begin
       ready_budget[pipe][lane]--;
     end
+
+    // A copy with TTL 0 belongs to no expected packet, so the lane's queue is left as it is.
+    if (data[359:352] == 8'd0) begin
+      fail($sformatf("pipe %0d lane %0d copy of an expired descriptor (TTL 0) taken: %s", pipe, lane,
+                     copy_fields(data)));
+      return;
+    end
     if (lane_queue[pipe][lane].size() == 0) begin
       fail($sformatf("pipe %0d lane %0d copy taken with none expected: %s", pipe, lane, copy_fields(data)));
       return;
@@ -401,6 +428,12 @@ module smilax_bie_tb;
 
     cycle++;
     settle_drops();
+    for (int pipe = 0; pipe < 2; pipe++) begin
+      while (timed_cycle[pipe].size() > 0 && timed_cycle[pipe][0] <= cycle) begin
+        void'(timed_cycle[pipe].pop_front());
+        desc_script[pipe].push_back(timed_script[pipe].pop_front());
+      end
+    end
 
     // EDGE
     for (int pipe = 0; pipe < 2; pipe++) begin
@@ -541,19 +574,32 @@ module smilax_bie_tb;
                      request.write ? "write" : "read", request.address, hcycle - edge_index(core_fall_time)));
     end
     if (request.expect_status != EITHER && status != request.expect_status) begin
-      fail($sformatf("AHB %s %h answered %s, expected %s", request.write ? "write" : "read", request.address,
-                     status == OKAY ? "OKAY" : "ERROR", request.expect_status == OKAY ? "OKAY" : "ERROR"));
+      fail($sformatf("AHB %s %h%s answered %s, expected %s", request.write ? "write" : "read", request.address,
+                     register_label(request.address), status == OKAY ? "OKAY" : "ERROR",
+                     request.expect_status == OKAY ? "OKAY" : "ERROR"));
       return;
     end
     if (status == OKAY && !request.write && request.expect_known
         && (data < request.expect_low || data > request.expect_high)) begin
       if (request.expect_low == request.expect_high) begin
-        fail($sformatf("AHB read %h returned %h, expected %h", request.address, data, request.expect_low));
+        fail($sformatf("AHB read %h%s returned %h, expected %h", request.address, register_label(request.address),
+                       data, request.expect_low));
       end else begin
-        fail($sformatf("AHB read %h returned %0d, expected %0d to %0d", request.address, data,
-                       request.expect_low, request.expect_high));
+        fail($sformatf("AHB read %h%s returned %0d, expected %0d to %0d", request.address,
+                       register_label(request.address), data, request.expect_low, request.expect_high));
+      end
+    end
+  endfunction
+
+  function automatic string register_label(bit [17:0] address);
+    for (int pipe = 0; pipe < 2; pipe++) begin
+      for (int index = 0; index < COUNTERS; index++) begin
+        if (counter_address(pipe, index) == address) begin
+          return $sformatf(" (pipe %s %s)", pipe == 0 ? "A" : "B", counter_name(index));
+        end
       end
     end
+    return "";
   endfunction
 
   // A selected IDLE waits until the AHB domain is out of reset, which holds hreadyout low
@@ -828,10 +874,11 @@ module smilax_bie_tb;
   endtask
 
   // SOURCES
-  task automatic start_source(int pipe, int flows [$], int gap = 0, int count = -1);
+  task automatic start_source(int pipe, int flows [$], int gap = 0, int count = -1, int expired = 0);
     source_flows[pipe] = flows;
     source_gap[pipe] = gap;
     source_remaining[pipe] = count;
+    source_expired[pipe] = expired;
   endtask
 
   task automatic stop_source(int pipe);
@@ -842,6 +889,31 @@ module smilax_bie_tb;
     desc_script[pipe].push_back(random_descriptor(pipe, flow));
   endtask
 
+  task automatic send_expired(int pipe, int flow);
+    desc_script[pipe].push_back(expired_descriptor(pipe, flow));
+  endtask
+
+  task automatic wait_handshake(int pipe);
+    int waited;
+
+    waited = 0;
+    while (handshake_log[pipe].size() == 0 && waited < 200) begin
+      @(posedge clk);
+      waited++;
+    end
+    log_handshakes[pipe] = 0;
+    if (handshake_log[pipe].size() == 0) begin
+      fail($sformatf("pipe %0d took no descriptor", pipe));
+      handshake_log[pipe].push_back(cycle);
+    end
+  endtask
+
+  // Drives a descriptor from the given cycle on, so that an idle pipe takes it a fixed number of cycles later
+  task automatic send_at(int pipe, descriptor_t descriptor, longint at_cycle);
+    timed_script[pipe].push_back(descriptor);
+    timed_cycle[pipe].push_back(at_cycle);
+  endtask
+
   task automatic set_ready(int pipe, int percent);
     for (int lane = 0; lane < LANES; lane++) begin
       ready_percent[pipe][lane] = percent;
@@ -1110,6 +1182,10 @@ module smilax_bie_tb;
     #(0.01);
     $display("%0d copies and %0d transfers checked in %0d cycles",
              copies_taken[0][0] + copies_taken[0][1] + copies_taken[1][0] + copies_taken[1][1], host.next_id, cycle);
+    if (expired_count[0] + expired_count[1] > 0) begin
+      $display("%0d expired descriptors taken, %0d on pipe A and %0d on pipe B", expired_count[0] + expired_count[1],
+               expired_count[0], expired_count[1]);
+    end
     if (switched[0] + switched[1] > 0) begin
       $display("%0d packets met a flow switch: %0d saw the new entry, %0d the old", switched[0] + switched[1],
                switched[0], switched[1]);
@@ -1122,19 +1198,41 @@ module smilax_bie_tb;
     $finish;
   endtask
 
+  task automatic log_spacing(int pipe);
+    handshake_log[pipe].delete();
+    log_handshakes[pipe] = 1;
+  endtask
+
+  // Handshakes logged since log_spacing must follow each other every second cycle
+  task automatic check_spacing(int pipe, string what);
+    log_handshakes[pipe] = 0;
+    for (int index = 1; index < handshake_log[pipe].size(); index++) begin
+      if (handshake_log[pipe][index] - handshake_log[pipe][index - 1] != 2) begin
+        fail($sformatf("pipe %0d handshakes %0d cycles apart %s", pipe,
+                       handshake_log[pipe][index] - handshake_log[pipe][index - 1], what));
+        return;
+      end
+    end
+  endtask
+
   // Measures handshake spacing of sixteen packets of one flow against the rate rule
-  task automatic measure_rate(int pipe, int flow, int expected);
+  task automatic measure_rate(int pipe, int flow, int expected, bit expired = 0);
     int measured;
 
     handshake_log[pipe].delete();
     log_handshakes[pipe] = 1;
     for (int index = 0; index < 16; index++) begin
-      send(pipe, flow);
+      if (expired) begin
+        send_expired(pipe, flow);
+      end else begin
+        send(pipe, flow);
+      end
     end
     wait_quiet(pipe);
     log_handshakes[pipe] = 0;
     measured = int'(handshake_log[pipe][15] - handshake_log[pipe][7]);
-    $display("pipe %0d flow %0d: %0d cycles per packet, rule gives %0d", pipe, flow, measured / 8, expected);
+    $display("pipe %0d flow %0d%s: %0d cycles per packet, rule gives %0d", pipe, flow, expired ? " expired" : "",
+             measured / 8, expected);
     if (measured < 8 * expected - 1 || measured > 8 * expected + 1) begin
       fail($sformatf("pipe %0d flow %0d took %0d cycles for eight packets, expected %0d", pipe, flow,
                      measured, 8 * expected));
@@ -1180,6 +1278,7 @@ module smilax_bie_tb;
       fail($sformatf("%0d copies per 1000 cycles at line rate", per_kcycle));
     end
 
+    expired_mix();
     stop_source(0);
     stop_source(1);
     check_quiet_pipe(0);
@@ -1187,6 +1286,51 @@ module smilax_bie_tb;
     finish_run();
   endtask
 
+  // A quarter of the descriptors expired, back to back at times. Each one still
+  // takes its handshake, so the links keep one handshake every second cycle and
+  // the lanes carry four copies for every live descriptor. The copy rate is then
+  // 4000 per 1000 cycles times the live share, which is why the figure above is
+  // measured on live descriptors alone.
+  task automatic expired_mix();
+    longint start_cycle;
+    longint start_copies;
+    longint start_live;
+    longint start_taken;
+    longint copies;
+    longint live;
+    longint taken;
+    int per_kcycle;
+    int live_per_kcycle;
+
+    for (int pipe = 0; pipe < 2; pipe++) begin
+      source_expired[pipe] = 25;
+      log_spacing(pipe);
+    end
+    cycles(100);
+
+    start_cycle = cycle;
+    start_copies = copies_taken[0][0] + copies_taken[0][1] + copies_taken[1][0] + copies_taken[1][1];
+    start_live = accepted_count[0] + accepted_count[1] - expired_count[0] - expired_count[1];
+    start_taken = accepted_count[0] + accepted_count[1];
+    cycles(2000);
+    copies = copies_taken[0][0] + copies_taken[0][1] + copies_taken[1][0] + copies_taken[1][1] - start_copies;
+    live = accepted_count[0] + accepted_count[1] - expired_count[0] - expired_count[1] - start_live;
+    taken = accepted_count[0] + accepted_count[1] - start_taken;
+    per_kcycle = int'(copies * 1000 / (cycle - start_cycle));
+    live_per_kcycle = int'(4 * live * 1000 / (cycle - start_cycle));
+    $display("expired mix: %0d of %0d descriptors expired in %0d cycles, %0d copies per 1000 cycles, %0d for the live",
+             taken - live, taken, cycle - start_cycle, per_kcycle, live_per_kcycle);
+    if (per_kcycle < live_per_kcycle - 10 || per_kcycle > live_per_kcycle + 10) begin
+      fail($sformatf("%0d copies per 1000 cycles with expired descriptors in the mix, live descriptors give %0d",
+                     per_kcycle, live_per_kcycle));
+    end
+
+    for (int pipe = 0; pipe < 2; pipe++) begin
+      check_spacing(pipe, "with expired descriptors in the mix");
+      source_expired[pipe] = 0;
+    end
+  endtask
+
   // LATENCY RUN
   task automatic run_latency();
     start_run();
@@ -1220,11 +1364,30 @@ module smilax_bie_tb;
       wait_quiet(0);
       wait_quiet(1);
     end
+
+    // EXPIRED DESCRIPTORS AHEAD OF AND BETWEEN PACKETS
+    // Flow 1234 was never loaded, and an expired descriptor must not care.
+    for (int pipe = 0; pipe < 2; pipe++) begin
+      send_expired(pipe, 100);
+      send(pipe, 100);
+      wait_quiet(pipe);
+      log_spacing(pipe);
+      send_expired(pipe, 101);
+      send_expired(pipe, 1234);
+      send_expired(pipe, 2047);
+      send(pipe, 101);
+      wait_quiet(pipe);
+      check_spacing(pipe, "behind expired descriptors");
+      send(pipe, 100);
+      send_expired(pipe, 100);
+      send(pipe, 100);
+      wait_quiet(pipe);
+    end
     latency_watch = 0;
     $display("FIGURE first_copy_cycles %0d", latency_worst);
 
-    check_counters(0);
-    check_counters(1);
+    check_quiet_pipe(0);
+    check_quiet_pipe(1);
     finish_run();
   endtask
 
@@ -1476,11 +1639,94 @@ module smilax_bie_tb;
     foreach (flows[index]) begin
       measure_rate(pipe, flows[index], rule_cycles(pipe, flows[index]));
     end
+    measure_rate(pipe, FLOW_SEVENTEEN, 2, 1'b1);
+  endtask
+
+  // Expired descriptors between packets of one flow and on dropped flows, behind stopped copy links
+  task automatic expired_between(int pipe);
+    set_ready(pipe, 0);
+    send(pipe, FLOW_NINE);
+    send_expired(pipe, FLOW_NINE);
+    send(pipe, FLOW_NINE);
+    send_expired(pipe, FLOW_INVALID);
+    send_expired(pipe, FLOW_EMPTY);
+    send(pipe, FLOW_MIXED);
+    send_expired(pipe, FLOW_MIXED);
+    wait_accepted(pipe, accepted_count[pipe] + 7);
+    cycles(60);
+    expect_read(pipe_address(pipe, STATUS_OFFSET), 32'd0);
+    set_ready(pipe, 40);
+    wait_quiet(pipe);
+    set_ready(pipe, 100);
+    check_quiet_pipe(pipe);
+  endtask
+
+  // DRAIN AROUND A HANDSHAKE
+  // DRAIN is written at an aligned hclk edge, so it reaches the core in a fixed
+  // cycle, while a descriptor is taken one cycle later each time. An expired
+  // descriptor is dropped three cycles after its handshake, too soon for any read
+  // to see the marker wait for it alone. It is taken once beside a packet held on
+  // the stopped lane 1, where the marker must stay pending behind the held packet
+  // and clear after it, and once alone, where the pipe must be idle and the marker
+  // clear. A live packet held on the stopped lane 1 keeps the marker pending if it
+  // was taken before the write, which places the write's cycle. It must be the
+  // cycle of a SNAPSHOT write from the same edge, or the next one, since a packet
+  // taken in the write's own cycle may count either way.
+  localparam int DRAIN_FIRST = 2;
+  localparam int DRAIN_LAST = 16;
+
+  task automatic drain_around_handshake(int pipe, int snapshot_cycle);
+    longint at_cycle;
+    int handshake;
+    int tracked [int];
+    bit [31:0] value;
+    int status;
+    int drain_cycle;
+    int id;
+
+    for (int offset = DRAIN_FIRST; offset <= DRAIN_LAST; offset++) begin
+      for (int variant = 0; variant < 3; variant++) begin
+        set_ready(pipe, 0);
+        if (variant == 1) begin
+          send(pipe, FLOW_LANE_ONE);
+          wait_accepted(pipe, accepted_count[pipe] + 1);
+        end
+        log_spacing(pipe);
+        at_cycle = cycle + 100;
+        send_at(pipe, variant == 2 ? random_descriptor(pipe, FLOW_LANE_ONE) : expired_descriptor(pipe, FLOW_INVALID),
+                at_cycle + offset);
+        aligned_access(1'b1, pipe_address(pipe, DRAIN_OFFSET), $urandom, at_cycle, id);
+        wait_handshake(pipe);
+        handshake = int'(handshake_log[pipe][0] - at_cycle);
+        if (variant == 2) begin
+          read_word(pipe_address(pipe, DRAIN_OFFSET), value, status);
+          tracked[handshake] = int'(value);
+          expect_read(pipe_address(pipe, STATUS_OFFSET), 32'd0);
+        end else begin
+          expect_read(pipe_address(pipe, DRAIN_OFFSET), 32'(variant));
+          expect_read(pipe_address(pipe, STATUS_OFFSET), 32'(variant == 0));
+        end
+        set_ready(pipe, 100);
+        wait_quiet(pipe);
+        expect_read(pipe_address(pipe, DRAIN_OFFSET), 32'd0);
+        expect_read(pipe_address(pipe, STATUS_OFFSET), 32'd1);
+      end
+    end
+
+    drain_cycle = first_clear(pipe, tracked, "DRAIN marker");
+    $display("pipe %0d: DRAIN in cycle %0d after the aligned edge, SNAPSHOT in cycle %0d", pipe, drain_cycle,
+             snapshot_cycle);
+    if (drain_cycle != snapshot_cycle && drain_cycle != snapshot_cycle + 1) begin
+      fail($sformatf("pipe %0d DRAIN marker leaves out packets taken from cycle %0d, SNAPSHOT is written in cycle %0d",
+                     pipe, drain_cycle, snapshot_cycle));
+    end
+    check_counters(pipe);
   endtask
 
   task automatic run_backpressure();
     int flows [$];
     longint taken;
+    int snapshot_cycle;
 
     start_run();
     power_b_on();
@@ -1499,8 +1745,8 @@ module smilax_bie_tb;
     for (int flow = 0; flow < SHAPES; flow++) begin
       flows.push_back(flow);
     end
-    start_source(0, flows, 20);
-    start_source(1, flows, 40);
+    start_source(0, flows, 20, -1, 10);
+    start_source(1, flows, 40, -1, 15);
     for (int phase = 0; phase < 8; phase++) begin
       for (int pipe = 0; pipe < 2; pipe++) begin
         for (int lane = 0; lane < LANES; lane++) begin
@@ -1534,8 +1780,30 @@ module smilax_bie_tb;
     set_ready(0, 100);
     check_quiet_pipe(0);
 
+    // Three held packets leave one slot, which expired descriptors pass through until a fourth packet takes it
+    set_ready(1, 0);
+    taken = accepted_count[1];
+    for (int index = 0; index < 3; index++) begin
+      send(1, FLOW_LANE_ONE);
+    end
+    for (int index = 0; index < 6; index++) begin
+      send_expired(1, FLOW_LANE_ONE);
+    end
+    send(1, FLOW_LANE_ONE);
+    send(1, FLOW_LANE_ONE);
+    wait_accepted(1, taken + 10);
+    cycles(150);
+    if (accepted_count[1] != taken + 10) begin
+      fail($sformatf("pipe B took %0d descriptors with three packets held, expected 10", accepted_count[1] - taken));
+    end
+    set_ready(1, 100);
+    check_quiet_pipe(1);
+
     // QUEUE DEPTHS AND DRAIN MARKER
     for (int pipe = 0; pipe < 2; pipe++) begin
+      expired_between(pipe);
+      snapshot_around_drop(pipe, 1'b1, FLOW_INVALID, snapshot_cycle);
+      drain_around_handshake(pipe, snapshot_cycle);
       queue_depths(pipe);
       drain_positions(pipe);
       drain_marker(pipe, 1'b0);
@@ -1706,8 +1974,8 @@ module smilax_bie_tb;
   endtask
 
   task automatic address_errors();
-    int unlisted [$] = '{'h3_0000, 'h3_FFFC, 'h0_001C, 'h0_0100, 'h0_FFFC, 'h1_000C, 'h1_0010, 'h1_0030,
-                         'h1_0048, 'h1_0068, 'h1_1000, 'h1_3FFC, 'h1_8C00, 'h2_BFFC};
+    int unlisted [$] = '{'h3_0000, 'h3_FFFC, 'h0_001C, 'h0_0100, 'h0_FFFC, 'h1_000C, 'h1_0010, 'h1_0034,
+                         'h1_0048, 'h1_0068, 'h2_0034, 'h1_1000, 'h1_3FFC, 'h1_8C00, 'h2_BFFC};
     request_t request;
 
     foreach (unlisted[index]) begin
@@ -1829,12 +2097,14 @@ module smilax_bie_tb;
     flows = '{0, 1, 2, 3, 4, 5, SWITCH_FLOW};
     start_source(0, flows);
     flows = '{0, 1, 2, 3, 4, 5};
-    start_source(1, flows);
+    start_source(1, flows, 0, -1, 10);
     cycles(100);
 
     // TABLE PORT COST
+    // Pipe A stays at line rate until the cost is measured, then expired descriptors join it.
     access_cost(1'b0);
     access_cost(1'b1);
+    source_expired[0] = 10;
 
     // LIST SWITCH UNDER TRAFFIC
     switch_list(SWITCH_FLOW, 40, 41, 8, 12, 200);
@@ -1902,8 +2172,8 @@ module smilax_bie_tb;
     load_small_tables(1);
     ahb_flush();
     enable_pipes(2'b11);
-    start_source(0, flows, 10);
-    start_source(1, flows, 10);
+    start_source(0, flows, 10, -1, 10);
+    start_source(1, flows, 10, -1, 20);
     set_ready(0, 70);
     set_ready(1, 80);
     cycles(300);
@@ -2047,8 +2317,8 @@ module smilax_bie_tb;
     host.load_bift(0, 250, 12'h123, 20'h45678);
     ahb_flush();
     enable_pipes(2'b11);
-    start_source(0, flows);
-    start_source(1, flows, 30);
+    start_source(0, flows, 0, -1, 10);
+    start_source(1, flows, 30, -1, 10);
     set_ready(1, 85);
     cycles(200);
 
@@ -2116,8 +2386,8 @@ module smilax_bie_tb;
     load_small_tables(1);
     ahb_flush();
     enable_pipes(2'b11);
-    start_source(0, flows, 10);
-    start_source(1, flows);
+    start_source(0, flows, 10, -1, 15);
+    start_source(1, flows, 0, -1, 15);
     set_ready(0, 75);
     cycles(300);
 
@@ -2269,9 +2539,13 @@ module smilax_bie_tb;
     longint taken;
 
     start_run();
+    load_small_tables(0);
+    ahb_flush();
 
     // PIPE B OFF FROM RESET
-    start_source(1, flows);
+    // Pipe A takes traffic with expired descriptors whenever test_mode is steady.
+    start_source(0, flows, 20, -1, 30);
+    start_source(1, flows, 0, -1, 20);
     enable_pipes(2'b11);
     expect_read(global_address(PIPE_ENABLE_OFFSET), 32'd1);
     void'(host.read(pipe_address(1, STATUS_OFFSET)));
@@ -2281,6 +2555,7 @@ module smilax_bie_tb;
     void'(host.read(global_address(BIST_STATUS_OFFSET)));
     ahb_flush();
     cycles(50);
+    check_counters(0);
 
     // ON, LOADED, STILL NOT ENABLED
     power_b_on();
@@ -2312,12 +2587,31 @@ module smilax_bie_tb;
     end
 
     // TEST MODE FROM STOP
+    stop_source(0);
+    wait_quiet(0);
     test_mode_in_stop();
+    start_source(0, flows, 20, -1, 30);
+
+    // EXPIRED DESCRIPTORS ON LOST TABLES AND ACROSS A TURN-OFF
+    // Pipe B's tables were lost with VDD_SW. Expired descriptors taken up to the
+    // second cycle of DRAIN are finished before STOP, which clears their counts.
+    for (int flow = 0; flow < 4; flow++) begin
+      send_expired(1, flow);
+    end
+    wait_quiet(1);
+    check_counters(1);
+    start_source(1, flows, 0, -1, 100);
+    cycles(100);
+    check_counters(1);
+    power_b_off(1'b0);
+    check_counters(0);
+    power_b_on();
     load_small_tables(1);
     ahb_flush();
+    enable_pipes(2'b11);
 
     // DRAIN HELD BY THE COPY LINKS, THEN FORCED
-    start_source(1, flows);
+    start_source(1, flows, 0, -1, 20);
     set_ready(1, 0);
     cycles(200);
     write_word(global_address(POWER_CTRL_OFFSET), 32'd0);
@@ -2346,10 +2640,11 @@ module smilax_bie_tb;
     load_small_tables(1);
     ahb_flush();
     set_ready(1, 30);
-    start_source(1, flows);
+    start_source(1, flows, 0, -1, 20);
     enable_pipes(2'b11);
     cycles(150);
     power_b_off(1'b1);
+    check_counters(0);
     read_word(global_address(FORCED_DROPS_OFFSET), value, status);
     $display("FORCED_DROPS %0d after two forced turn-offs", value);
     write_word(global_address(FORCED_DROPS_OFFSET), $urandom);
@@ -2362,9 +2657,15 @@ module smilax_bie_tb;
     power_b_on(1'b1);
     load_small_tables(1);
     ahb_flush();
-    start_source(1, flows);
+    start_source(1, flows, 0, -1, 20);
     enable_pipes(2'b11);
     cycles(200);
+
+    // FORCE discards nothing in RUN, so every copy so far must arrive.
+    stop_source(1);
+    wait_quiet(1);
+    start_source(1, flows, 0, -1, 20);
+    cycles(100);
     set_ready(1, 0);
     cycles(100);
     power_b_off(1'b1);
@@ -2384,12 +2685,103 @@ module smilax_bie_tb;
   endtask
 
   // COUNTERS RUN
-  // Empty lists at line rate, with one copy held on every lane, carry ACCEPTED, DROPPED_EMPTY and
-  // both STALLS counters of each pipe into their upper half.
+  // Descriptors at line rate on an empty list, expired on pipe A and live on pipe
+  // B, with one copy held on every lane, carry ACCEPTED, DROPPED_TTL on pipe A,
+  // DROPPED_EMPTY on pipe B and both STALLS counters into their upper half. Then
+  // packets of one set per lane carry PACKETS_DONE and both COPIES counters.
   localparam int CARRY_DESCRIPTORS = 65600;
 
+  // SNAPSHOT AROUND A DROP
+  // A dropped descriptor counts in ACCEPTED in the cycle of its handshake and as
+  // dropped three cycles later, and a snapshot leaves out an event of its own
+  // cycle. SNAPSHOT is written at an aligned hclk edge, so it reaches the core in
+  // a fixed cycle s, while the handshake moves one cycle later each time. The
+  // snapshot must hold the descriptor in both counters for handshakes before
+  // s - 3, in ACCEPTED alone from s - 3 to s - 1 and in neither from s on.
+  localparam int SNAPSHOT_FIRST = 2;
+  localparam int SNAPSHOT_LAST = 16;
+  localparam int DROP_CYCLES = 3;
+
+  // First handshake whose descriptor a snapshot or marker leaves out, from results ordered by handshake
+  function automatic int first_clear(int pipe, int held [int], string counter);
+    int edge_at;
+    int previous;
+
+    edge_at = -1000;
+    previous = -1000;
+    foreach (held[handshake]) begin
+      if (held[handshake] != 0 && held[handshake] != 1) begin
+        fail($sformatf("pipe %0d %s moved by %0d for one descriptor", pipe, counter, held[handshake]));
+        return -1000;
+      end
+      if (held[handshake] == 1 && edge_at != -1000) begin
+        fail($sformatf("pipe %0d %s holds a descriptor taken %0d cycles after the aligned edge but not an earlier one",
+                       pipe, counter, handshake));
+        return -1000;
+      end
+      if (held[handshake] == 0 && edge_at == -1000) begin
+        edge_at = handshake;
+        if (previous != handshake - 1) begin
+          fail($sformatf("pipe %0d %s: no point of the sweep with the descriptor taken in cycle %0d", pipe, counter,
+                         handshake));
+          return -1000;
+        end
+      end
+      previous = handshake;
+    end
+    if (edge_at == -1000) begin
+      fail($sformatf("pipe %0d %s holds the descriptor at every point of the sweep", pipe, counter));
+    end
+    return edge_at;
+  endfunction
+
+  task automatic snapshot_around_drop(int pipe, bit expired, int flow, output int snapshot_cycle);
+    longint at_cycle;
+    bit [31:0] base [COUNTERS];
+    int ids [COUNTERS];
+    int drop_index;
+    int handshake;
+    int accepted_held [int];
+    int dropped_held [int];
+    int accepted_edge;
+    int dropped_edge;
+    int id;
+
+    drop_index = expired ? DROPPED_TTL : DROPPED_EMPTY;
+    for (int offset = SNAPSHOT_FIRST; offset <= SNAPSHOT_LAST; offset++) begin
+      wait_quiet(pipe);
+      for (int index = 0; index < COUNTERS; index++) begin
+        base[index] = 32'(model.counted_low[pipe][index]);
+      end
+      log_spacing(pipe);
+      at_cycle = cycle + 100;
+      send_at(pipe, expired ? expired_descriptor(pipe, flow) : random_descriptor(pipe, flow), at_cycle + offset);
+      aligned_access(1'b1, pipe_address(pipe, SNAPSHOT_OFFSET), $urandom, at_cycle, id);
+      wait_handshake(pipe);
+      handshake = int'(handshake_log[pipe][0] - at_cycle);
+      for (int index = 0; index < COUNTERS; index++) begin
+        ids[index] = host.read(counter_address(pipe, index));
+      end
+      ahb_flush();
+      accepted_held[handshake] = int'(host.data[ids[ACCEPTED]] - base[ACCEPTED]);
+      dropped_held[handshake] = int'(host.data[ids[drop_index]] - base[drop_index]);
+    end
+
+    accepted_edge = first_clear(pipe, accepted_held, "ACCEPTED");
+    dropped_edge = first_clear(pipe, dropped_held, expired ? "DROPPED_TTL" : "DROPPED_EMPTY");
+    snapshot_cycle = accepted_edge;
+    $display("pipe %0d %s descriptor: SNAPSHOT in cycle %0d after the aligned edge, drop counted %0d cycles later",
+             pipe, expired ? "expired" : "empty-list", accepted_edge, accepted_edge - dropped_edge);
+    if (accepted_edge - dropped_edge != DROP_CYCLES) begin
+      fail($sformatf("pipe %0d %s drop counted %0d cycles after its handshake, expected %0d", pipe,
+                     expired ? "expired" : "empty-list", accepted_edge - dropped_edge, DROP_CYCLES));
+    end
+    check_quiet_pipe(pipe);
+  endtask
+
   task automatic run_counters();
     int flows [$] = '{2};
+    int snapshot_cycle;
 
     start_run();
     power_b_on();
@@ -2409,7 +2801,7 @@ module smilax_bie_tb;
       set_ready(pipe, 0);
       send(pipe, 0);
       send(pipe, 1);
-      start_source(pipe, flows, 0, CARRY_DESCRIPTORS);
+      start_source(pipe, flows, 0, CARRY_DESCRIPTORS, pipe == 0 ? 100 : 0);
     end
     for (int pipe = 0; pipe < 2; pipe++) begin
       wait_accepted(pipe, CARRY_DESCRIPTORS + 2, 2 * CARRY_DESCRIPTORS + 1000);
@@ -2419,11 +2811,17 @@ module smilax_bie_tb;
     check_quiet_pipe(1);
 
     for (int pipe = 0; pipe < 2; pipe++) begin
-      if (model.snapshot_low[pipe][DROPPED_EMPTY] < 32'h10000 || model.snapshot_low[pipe][STALLS] < 32'h10000
-          || model.snapshot_low[pipe][STALLS + 1] < 32'h10000) begin
+      if (model.snapshot_low[pipe][ACCEPTED] < 32'h10000
+          || model.snapshot_low[pipe][pipe == 0 ? DROPPED_TTL : DROPPED_EMPTY] < 32'h10000
+          || model.snapshot_low[pipe][STALLS] < 32'h10000 || model.snapshot_low[pipe][STALLS + 1] < 32'h10000) begin
         fail($sformatf("pipe %0d counters stayed below 65536", pipe));
       end
     end
+
+    for (int pipe = 0; pipe < 2; pipe++) begin
+      snapshot_around_drop(pipe, 1'b1, 2, snapshot_cycle);
+      snapshot_around_drop(pipe, 1'b0, 2, snapshot_cycle);
+    end
     finish_run();
   endtask
 
@@ -2561,7 +2959,7 @@ module smilax_bie_tb;
     ahb_flush();
     stop_source(1);
     flows = '{0, 1, 2, 3, 4};
-    start_source(0, flows, 0, 40);
+    start_source(0, flows, 0, 40, 20);
     enable_pipes(2'b01);
     check_quiet_pipe(0);
     finish_run();
@@ -2576,7 +2974,7 @@ module smilax_bie_tb;
       limit = 200000.0;
     end
     if (test_name == "counters") begin
-      limit = 150000.0;
+      limit = 300000.0;
     end
     fork
       begin
diff --git a/tests/netsim/netsim_tb.sv b/tests/netsim/netsim_tb.sv
index 9143b07..875bd56 100644
--- a/tests/netsim/netsim_tb.sv
+++ b/tests/netsim/netsim_tb.sv
@@ -20,6 +20,7 @@ module netsim_tb;
   localparam bit [17:0] DROPPED_INVALID = 18'h0024;
   localparam bit [17:0] DROPPED_EMPTY = 18'h0028;
   localparam bit [17:0] PACKETS_DONE = 18'h002C;
+  localparam bit [17:0] DROPPED_TTL = 18'h0030;
   localparam bit [17:0] COPIES = 18'h0040;
   localparam bit [31:0] ID_VALUE = 32'h5B1E0100 + LANES;
 
@@ -446,6 +447,12 @@ module netsim_tb;
   bit [383:0] expected_copies [LANES][$];
   int         copies_seen [LANES];
 
+  int         sent_accepted;
+  int         sent_expired;
+  int         sent_invalid;
+  int         sent_empty;
+  int         sent_walked;
+
   function automatic void expect_packet(bit [10:0] flow, bit [19:0] entropy, bit [7:0] ttl, bit [2:0] tc,
                                         bit [31:0] handle);
     bit [38:0] entry;
@@ -456,9 +463,20 @@ module netsim_tb;
     int lane;
 
     entry = flows[flow];
-    if (!entry[38] || entry[29:22] == 0) begin
+    sent_accepted++;
+    if (ttl == 0) begin
+      sent_expired++;
+      return;
+    end
+    if (!entry[38]) begin
+      sent_invalid++;
       return;
     end
+    if (entry[29:22] == 0) begin
+      sent_empty++;
+      return;
+    end
+    sent_walked++;
     base_word = bift[entry[21:14]];
     list = entry[37:30];
     for (int index = 0; index < entry[29:22]; index++) begin
@@ -488,6 +506,10 @@ module netsim_tb;
     if (watch_copies) begin
       for (int lane = 0; lane < LANES; lane++) begin
         if (copy_a_valid[lane] === 1'b1 && copy_a_ready[lane] === 1'b1) begin
+          if (copy_a_data[384 * lane + 352 +: 8] === 8'd0) begin
+            fail($sformatf("lane %0d: copy of an expired descriptor, handle %h", lane,
+                           copy_a_data[384 * lane +: 32]));
+          end
           if (expected_copies[lane].size() == 0) begin
             fail($sformatf("lane %0d: unexpected copy %h", lane, copy_a_data[384 * lane +: 384]));
           end else begin
@@ -509,7 +531,7 @@ module netsim_tb;
     copy_a_ready = ($urandom_range(3) != 0) ? '1 : 2'($urandom);
   end
 
-  task automatic send_descriptor(bit [10:0] flow);
+  task automatic send_descriptor(bit [10:0] flow, bit [7:0] ttl);
     int waits = 0;
 
     @(posedge clk);
@@ -517,7 +539,7 @@ module netsim_tb;
     desc_a_valid = 1;
     desc_a_flow = flow;
     desc_a_entropy = 20'($urandom);
-    desc_a_ttl = 8'($urandom);
+    desc_a_ttl = ttl;
     desc_a_tc = 3'($urandom);
     desc_a_handle = $urandom;
     forever begin
@@ -550,11 +572,20 @@ module netsim_tb;
   endtask
 
   // RUNS
-  // Functional traffic on pipe A with pipe B off.
+  // Functional traffic on pipe A with pipe B off. Flows 5 and 6 have sets,
+  // flow 7 is invalid and flow 8 is empty. TTL 0 marks an expired descriptor,
+  // and each of the others has a single TTL bit set, so a drop that ignores any
+  // TTL bit loses a packet.
+  typedef struct {
+    int flow;
+    int ttl;
+  } descriptor_t;
+
   task automatic run_functional();
     bit [15:0] word_10 [4] = '{{8'd0, 8'd1}, {8'd1, 8'd4}, {8'd2, 8'd2}, {8'd3, 8'd5}};
     bit [15:0] word_11 [4] = '{{8'd4, 8'd3}, {8'd7, 8'd6}, {8'd9, 8'd7}, {8'd6, 8'd8}};
-    int packets [$] = '{5, 6, 7, 8, 5, 6, 5};
+    descriptor_t packets [$] = '{'{6, 0}, '{5, 1}, '{5, 0}, '{5, 2}, '{6, 4}, '{6, 0}, '{7, 0}, '{8, 0},
+                                 '{7, 8}, '{8, 16}, '{8, 0}, '{6, 32}, '{5, 0}, '{5, 0}, '{5, 64}, '{6, 128}};
     int waits = 0;
     logic [31:0] status;
     bit error;
@@ -568,6 +599,7 @@ module netsim_tb;
     read_expect(ID, ID_VALUE);
     read_expect(POWER_STATUS, 32'h0);
     read_error(PIPE_B | STATUS);
+    read_expect(PIPE_A | DROPPED_TTL, 32'd0);
 
     load_bift(3, 12'h5A5, 20'hFFFFD);
     load_bift(9, 12'h001, 20'h00100);
@@ -591,10 +623,15 @@ module netsim_tb;
     read_expect(PIPE_ENABLE, 32'h1);
     ahb(1, PIPE_ENABLE, 32'h3, status, error);
     read_expect(PIPE_ENABLE, 32'h1);
+    // Pipe B is offered an expired descriptor too, and must not take it while off.
+    desc_b_valid = 1;
+    desc_b_flow = 11'd5;
+    desc_b_ttl = 8'd0;
     watch_copies = 1;
     foreach (packets[index]) begin
-      send_descriptor(11'(packets[index]));
+      send_descriptor(11'(packets[index].flow), 8'(packets[index].ttl));
     end
+    desc_b_valid = 0;
     while ((expected_copies[0].size() > 0 || expected_copies[1].size() > 0) && waits < 400) begin
       @(posedge clk);
       waits++;
@@ -606,15 +643,17 @@ module netsim_tb;
     repeat (20) @(posedge clk);
 
     write_expect(PIPE_A | SNAPSHOT, 32'h0);
-    read_expect(PIPE_A | ACCEPTED, 32'd7);
-    read_expect(PIPE_A | DROPPED_INVALID, 32'd1);
-    read_expect(PIPE_A | DROPPED_EMPTY, 32'd1);
-    read_expect(PIPE_A | PACKETS_DONE, 32'd5);
+    read_expect(PIPE_A | ACCEPTED, 32'(sent_accepted));
+    read_expect(PIPE_A | DROPPED_TTL, 32'(sent_expired));
+    read_expect(PIPE_A | DROPPED_INVALID, 32'(sent_invalid));
+    read_expect(PIPE_A | DROPPED_EMPTY, 32'(sent_empty));
+    read_expect(PIPE_A | PACKETS_DONE, 32'(sent_walked));
     read_expect(PIPE_A | COPIES, 32'(copies_seen[0]));
     read_expect(PIPE_A | COPIES + 4, 32'(copies_seen[1]));
     read_expect(PIPE_A | STATUS, 32'h1, 32'h1);
     read_expect(FORCED_DROPS, 32'h0);
     read_expect(BIST_STATUS, 32'h0, 32'h4);
+    $display("netsim: %0d descriptors taken, %0d of them expired", sent_accepted, sent_expired);
     $display("netsim: %0d and %0d copies on lanes 0 and 1, %0d control faults, %0d reference faults",
              copies_seen[0], copies_seen[1], control_faults, reference_faults);
   endtask
