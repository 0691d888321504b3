diff --git a/rtl/bie_pipe.sv b/rtl/bie_pipe.sv
index 423ed9f..4a2501b 100644
--- a/rtl/bie_pipe.sv
+++ b/rtl/bie_pipe.sv
@@ -253,6 +253,7 @@ module bie_pipe
   bie_table_port #(.LANES(LANES)) u_table (
     .clk          (clk),
     .rst_n        (rst_n),
+    .mbist_mode   (mbist_mode),
     .cmd_valid    (cmd_valid),
     .cmd_write    (cmd_write),
     .cmd_addr     (cmd_addr),
diff --git a/rtl/bie_reg_bridge.sv b/rtl/bie_reg_bridge.sv
index 8cc1672..fc06eb2 100644
--- a/rtl/bie_reg_bridge.sv
+++ b/rtl/bie_reg_bridge.sv
@@ -58,9 +58,12 @@ module bie_reg_bridge (
     .q    (ack_seen)
   );
 
+  // Not cleared by the AHB reset, which would read the core as out of reset for
+  // two cycles after that reset ends, whatever core_reset is. The AHB reset ends
+  // two hclk edges after hresetn rises, so both stages hold core_reset by then.
   bie_sync u_core_reset_sync (
     .clk  (hclk),
-    .rst_n(hrst_n),
+    .rst_n(1'b1),
     .d    (core_reset),
     .q    (core_reset_seen)
   );
diff --git a/rtl/bie_table_port.sv b/rtl/bie_table_port.sv
index 11f46d7..9af374b 100644
--- a/rtl/bie_table_port.sv
+++ b/rtl/bie_table_port.sv
@@ -6,6 +6,7 @@ module bie_table_port
 ) (
   input  logic                   clk,
   input  logic                   rst_n,
+  input  logic                   mbist_mode,      // the memory test owns the SRAMs
 
   // COMMANDS
   input  logic                   cmd_valid,
@@ -193,19 +194,23 @@ module bie_table_port
   end
 
   // TABLE REQUESTS
+  // The memory test masks every grant, so a request that meets mbist_mode ends
+  // without its SRAM cycle and answers ERROR.
   logic [RAMS-1:0] request;
   logic [RAMS-1:0] grant;
   logic            granted;
+  logic            cut;
 
   assign grant = {bitmap_grant, bift_grant, list_grant, flow_grant};
   assign granted = (request & grant) != '0;
+  assign cut = (state == ACCESS) && !granted && mbist_mode;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       request <= '0;
     end else if (state == CHECK && needs_ram) begin
       request <= target;
-    end else if (granted) begin
+    end else if (granted || cut) begin
       request <= '0;
     end
   end
@@ -256,6 +261,8 @@ module bie_table_port
         ACCESS: begin
           if (granted) begin
             state <= write ? IDLE : CAPTURE;
+          end else if (cut) begin
+            state <= IDLE;
           end
         end
         CAPTURE: begin
@@ -296,8 +303,9 @@ module bie_table_port
     end else begin
       rsp_valid <= (state == CHECK && !is_table)
                    || (state == ACCESS && granted && write)
+                   || cut
                    || (state == REPLY);
-      rsp_error <= state == CHECK && !is_table && !is_register;
+      rsp_error <= (state == CHECK && !is_table && !is_register) || cut;
       snapshot <= state == CHECK && write && is_snapshot;
       drain_start <= state == CHECK && write && is_drain;
     end
diff --git a/tb/smilax_bie_tb.sv b/tb/smilax_bie_tb.sv
index 993f209..d5d91bc 100644
--- a/tb/smilax_bie_tb.sv
+++ b/tb/smilax_bie_tb.sv
@@ -2869,6 +2869,76 @@ module smilax_bie_tb;
     hresetn = 1'b1;
   endtask
 
+  // Each case writes PIPE_ENABLE or a pipe-A BIFT entry while both resets are
+  // low. Its address phase completes at the second hclk edge after hresetn
+  // rises, inside the AHB domain's internal reset, and rst_n follows hresetn by
+  // 0 to 16 quarter hclk cycles. An ERROR must leave the word as it was.
+  task automatic close_releases();
+    string names [2] = '{"PIPE_ENABLE", "BIFT entry 250"};
+    bit [17:0] address;
+    bit [31:0] value;
+    bit [31:0] expected;
+    bit [31:0] read_value;
+    bit [31:0] bift_value;
+    longint rise_hcycle;
+    real delay;
+    int refused [2] = '{0, 0};
+    int kind;
+    int status;
+    int id;
+
+    bift_value = model.bift[0][250];
+    for (int index = 0; index < 102; index++) begin
+      kind = index % 2;
+      address = kind == 0 ? global_address(PIPE_ENABLE_OFFSET) : bift_address(0, 250);
+      value = kind == 0 ? 32'h10 : $urandom;
+      expected = kind == 0 ? 32'd0 : bift_value;
+      delay = HCLK_PERIOD / 4.0 * (index / 2 % 17);
+
+      // BOTH RESETS
+      @(posedge hclk);
+      #(HCLK_PERIOD * 0.6);
+      core_reset_now();
+      hresetn = 1'b0;
+      ahb_reset_event = 1;
+      hcycles(3);
+      id = host.push(host.raw(1'b1, address, value, EITHER));
+      @(posedge hclk);
+      #(0.7 + 0.6 * (index / 34));
+      hresetn = 1'b1;
+      rise_hcycle = hcycle;
+      #(delay);
+      rst_n = 1'b1;
+      wait_request(id);
+      if (host.address_hcycle[id] != rise_hcycle + 2) begin
+        fail("bench missed the second hclk cycle after hresetn rose");
+      end
+
+      // WORD AFTERWARDS
+      if (host.status[id] == OKAY) begin
+        expected = value;
+      end else begin
+        refused[kind]++;
+      end
+      hcycles(10);
+      raw_read(address, read_value, status);
+      if (status != OKAY) begin
+        fail($sformatf("%s read after both resets answered ERROR", names[kind]));
+      end else if (read_value != expected) begin
+        fail($sformatf("%s write %h answered %s with rst_n %0.3f ns after hresetn, then reads %h, expected %h",
+                       names[kind], value, host.status[id] == OKAY ? "OKAY" : "ERROR", delay, read_value, expected));
+      end
+      if (kind == 0) begin
+        model.pass_expired = read_value[5:4];
+      end else begin
+        bift_value = read_value;
+      end
+    end
+    model.bift[0][250] = bift_value;
+    $display("Both resets released close together: %0d of 51 PIPE_ENABLE and %0d of 51 BIFT writes answered ERROR",
+             refused[0], refused[1]);
+  endtask
+
   task automatic run_reset_ahb();
     int flows [$] = '{0, 1, 2, 3};
     request_t request;
@@ -2937,6 +3007,9 @@ module smilax_bie_tb;
     stop_source(1);
     check_quiet_pipe(0);
     check_quiet_pipe(1);
+
+    // BOTH RESETS RELEASED CLOSE TOGETHER
+    close_releases();
     finish_run();
   endtask
 
@@ -3466,6 +3539,103 @@ module smilax_bie_tb;
     end
   endtask
 
+  // A table access meets the rise of mbist_mode the given number of cycles after
+  // its address phase, with both pipes idle. The memory test is not started, so
+  // the tables keep their words and a read of the entry shows whether a write was
+  // performed. The kind picks a read (0) or write (1) of BIFT entry 200, or a read
+  // of word 0 of flow entry 2 (2) or of row 2 in bitmap bank 1 (3).
+  task automatic access_meets_mbist(int pipe, int kind, int delay, inout int refused, inout int hangs);
+    bit [17:0] address;
+    request_t request;
+    bit [31:0] value;
+    bit [31:0] read_value;
+    int waited;
+    int status;
+    int id;
+
+    ahb_flush();
+    hcycles(4);
+    case (kind)
+      0, 1: address = bift_address(pipe, 200);
+      2: address = flow_address(pipe, 2, 0);
+      default: address = bitmap_address(pipe, 1, 2, 0);
+    endcase
+    if (kind == 1) begin
+      value = $urandom;
+      request = host.raw(1'b1, address, value, EITHER);
+    end else begin
+      request = host.predicted(1'b0, address, 32'd0);
+      request.expect_status = EITHER;
+    end
+
+    // ALIGNED START
+    hclk_align_cycle = cycle + 8;
+    wait (hclk_align_cycle < 0);
+    id = host.push(request);
+    @(posedge hclk);
+    cycles(delay);
+    #(clk_period * 0.5);
+    mbist_mode = 1'b1;
+    model.mbist = 1;
+
+    // BOUNDED WAIT
+    // A transfer still waiting is reported, and mbist_mode falls to free the bus.
+    waited = 0;
+    while (host.status[id] == PENDING && waited < 200) begin
+      @(posedge hclk);
+      waited++;
+    end
+    if (host.status[id] == PENDING) begin
+      fail($sformatf("AHB %s %h not answered in 200 hclk cycles, mbist_mode high from %0d cycles after the address phase",
+                     request.write ? "write" : "read", request.address, delay));
+      hangs++;
+    end
+    mbist_mode = 1'b0;
+    model.mbist = 0;
+    wait_request(id);
+    refused += host.status[id] == ERROR;
+
+    // ENTRY AFTERWARDS
+    if (request.write) begin
+      if (host.status[id] == OKAY) begin
+        model.bift[pipe][200] = value;
+      end
+      raw_read(address, read_value, status);
+      if (status != OKAY || read_value != model.bift[pipe][200]) begin
+        fail($sformatf("BIFT write %h to %h answered %s with mbist_mode rising %0d cycles after it, then reads %h, expected %h",
+                       value, address, host.status[id] == OKAY ? "OKAY" : "ERROR", delay, read_value,
+                       model.bift[pipe][200]));
+      end
+    end
+  endtask
+
+  // Pipe A takes every kind of access 0 to 24 cycles ahead of mbist_mode, and
+  // pipe B then takes BIFT reads and writes. Pipe B is off after the core reset
+  // that ends the memory test, so it is turned on and its entry loaded first.
+  task automatic access_into_mbist();
+    int refused;
+    int hangs;
+
+    refused = 0;
+    hangs = 0;
+    for (int index = 0; index < 100; index++) begin
+      access_meets_mbist(0, index / 25, index % 25, refused, hangs);
+    end
+    $display("mbist_mode rose under 100 table accesses: %0d answered ERROR, %0d waited past the bound", refused, hangs);
+
+    // PIPE B BIFT
+    power_b_on();
+    host.load_bift(1, 200, 12'($urandom), 20'($urandom));
+    ahb_flush();
+    refused = 0;
+    hangs = 0;
+    for (int index = 0; index < 50; index++) begin
+      access_meets_mbist(1, index / 25, index % 25, refused, hangs);
+    end
+    $display("mbist_mode rose under 50 pipe B BIFT accesses: %0d answered ERROR, %0d waited past the bound", refused,
+             hangs);
+  endtask
+
   task automatic run_mbist();
     longint start;
     longint restart;
@@ -3555,6 +3725,9 @@ module smilax_bie_tb;
     start_source(0, flows, 0, 40, 20);
     enable_pipes(2'b01);
     check_quiet_pipe(0);
+
+    // MBIST_MODE UNDER A TABLE ACCESS
+    access_into_mbist();
     finish_run();
   endtask
 
