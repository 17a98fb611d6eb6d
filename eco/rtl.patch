--- a/rtl/fmc_apb_regs.sv
+++ b/rtl/fmc_apb_regs.sv
@@ -60,7 +60,7 @@
   localparam logic [31:0] BLOCK_ID = 32'hB0A5_F3C1;
   localparam logic [7:0]  RELEASE_MAJOR = 8'd1;
   localparam logic [7:0]  RELEASE_MINOR = 8'd2;
-  localparam logic [3:0]  METAL_REVISION = 4'd0;
+  localparam logic [3:0]  METAL_REVISION = 4'd1;
 
   // register reset values
   localparam logic             SWAP_ENABLE_RESET = 1'b1;
--- a/rtl/fmc_reg_core.sv
+++ b/rtl/fmc_reg_core.sv
@@ -43,6 +43,7 @@
   logic [3:0]       event_pulse;
   logic [3:0][31:0] event_count;
   logic [31:0]      status;
+  logic             swap_cancel_seen;
 
   fmc_sync u_request_sync (
     .clk     (clk),
@@ -112,8 +113,17 @@
     end
   end
 
+  // sticky until the next core reset
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      swap_cancel_seen <= 1'b0;
+    end else if (swap_cancelled) begin
+      swap_cancel_seen <= 1'b1;
+    end
+  end
+
   // read data, held until the next request
-  assign status = {28'd0, core_ready, swap_active, link_up, init_busy};
+  assign status = {27'd0, swap_cancel_seen, core_ready, swap_active, link_up, init_busy};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
