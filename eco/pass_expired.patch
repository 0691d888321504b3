diff --git a/rtl/bie_flow_lookup.sv b/rtl/bie_flow_lookup.sv
index ea14dad..6ef585c 100644
--- a/rtl/bie_flow_lookup.sv
+++ b/rtl/bie_flow_lookup.sv
@@ -5,6 +5,7 @@ module bie_flow_lookup
   input  logic        clk,
   input  logic        rst_n,
   input  logic        mbist_mode,
+  input  logic        pass_expired,
 
   input  logic        in_valid,
   input  desc_t       in_desc,
@@ -37,7 +38,7 @@ module bie_flow_lookup
   logic        entry_valid;        // flow entry on the SRAM output
   flow_entry_t entry;
   logic        entry_empty;
-  logic        expired;            // TTL 0 in the flow register
+  logic        expired;            // TTL 0 in the flow register, not let pass
 
   // SRAM PORT
   assign table_grant = table_req & ~in_valid & ~mbist_mode;
@@ -69,9 +70,10 @@ module bie_flow_lookup
   assign entry = ram_rdata;
   assign entry_empty = entry.count == '0;
 
-  // An expired descriptor is dropped whatever its entry holds. Its TTL is already in the flow
-  // register, so the test stays off the SRAM output path.
-  assign expired = out_walk.packet.ttl == '0;
+  // An expired descriptor is dropped whatever its entry holds, unless the pipe's pass bit is
+  // set in the cycle its entry is read, two cycles after its handshake. Its TTL is already in
+  // the flow register, so the test stays off the SRAM output path.
+  assign expired = (out_walk.packet.ttl == '0) & ~pass_expired;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff --git a/rtl/bie_pipe.sv b/rtl/bie_pipe.sv
index 9ec6622..423ed9f 100644
--- a/rtl/bie_pipe.sv
+++ b/rtl/bie_pipe.sv
@@ -10,6 +10,7 @@ module bie_pipe
   input  logic                  enable,          // descriptor accept enable
   input  logic                  force_drain,     // discard copies at the output queues
   input  logic                  mbist_mode,
+  input  logic                  pass_expired,    // expired descriptors pass as any other
 
   // DESCRIPTORS
   input  logic                  desc_valid,
@@ -85,6 +86,7 @@ module bie_pipe
     .clk         (clk),
     .rst_n       (rst_n),
     .mbist_mode  (mbist_mode),
+    .pass_expired(pass_expired),
     .in_valid    (front_valid),
     .in_desc     (front_desc),
     .out_valid   (walk_valid),
diff --git a/rtl/bie_regs.sv b/rtl/bie_regs.sv
index c19ed32..574c47a 100644
--- a/rtl/bie_regs.sv
+++ b/rtl/bie_regs.sv
@@ -25,6 +25,7 @@ module bie_regs #(
   input  logic [1:0][31:0]     pipe_rsp_rdata,
   input  logic [1:0]           pipe_rsp_error,
   output logic [1:0]           pipe_enable,
+  output logic [1:0]           pass_expired,
 
   // PIPE-B POWER
   output logic                 power_on_req,
@@ -167,7 +168,7 @@ module bie_regs #(
         global_error = cmd_write;
       end
       PIPE_ENABLE: begin
-        global_rdata = {30'd0, pipe_enable};
+        global_rdata = {26'd0, pass_expired, 2'd0, pipe_enable};
       end
       POWER_CTRL: begin
         global_rdata = {30'd0, power_force, power_on_req};
@@ -220,6 +221,18 @@ module bie_regs #(
     end
   end
 
+  // PASS BITS
+  // PIPE_ENABLE bits 5:4 let each pipe's expired descriptors pass. They are
+  // writable at any time, pipe B's too, and only rst_n clears them, so pipe B
+  // keeps its bit through its turn-off. The clear is synchronous.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pass_expired <= '0;
+    end else if (global_write && (offset == PIPE_ENABLE)) begin
+      pass_expired <= cmd_wdata[5:4];
+    end
+  end
+
   // FORCED DROPS
   // The drop count is registered first, which keeps the clamp outputs off the
   // adder path.
diff --git a/rtl/smilax_bie.sv b/rtl/smilax_bie.sv
index 28e31c6..cf260da 100644
--- a/rtl/smilax_bie.sv
+++ b/rtl/smilax_bie.sv
@@ -155,6 +155,7 @@ module smilax_bie #(
   logic [1:0][31:0]   pipe_rsp_rdata;
   logic [1:0]         pipe_rsp_error;
   logic [1:0]         pipe_enable;
+  logic [1:0]         pass_expired;
   logic [1:0]         bist_start;
   logic [1:0]         bist_done;
   logic [1:0]         bist_pass;
@@ -209,6 +210,7 @@ module smilax_bie #(
     .pipe_rsp_rdata(pipe_rsp_rdata),
     .pipe_rsp_error(pipe_rsp_error),
     .pipe_enable   (pipe_enable),
+    .pass_expired  (pass_expired),
     .power_on_req  (power_on_req),
     .power_force   (power_force),
     .power_state   (power_state),
@@ -253,6 +255,7 @@ module smilax_bie #(
     .enable     (pipe_enable[0]),
     .force_drain(1'b0),
     .mbist_mode (mbist_mode),
+    .pass_expired(pass_expired[0]),
     .desc_valid (desc_a_valid),
     .desc_ready (desc_a_ready),
     .desc       ({desc_a_flow, desc_a_entropy, desc_a_ttl, desc_a_tc, desc_a_handle}),
@@ -281,6 +284,7 @@ module smilax_bie #(
     .enable     (pipe_enable[1]),
     .force_drain(b_force),
     .mbist_mode (mbist_mode),
+    .pass_expired(pass_expired[1]),
     .desc_valid (desc_b_valid),
     .desc_ready (b_desc_ready),
     .desc       ({desc_b_flow, desc_b_entropy, desc_b_ttl, desc_b_tc, desc_b_handle}),
