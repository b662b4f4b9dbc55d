--- a/rtl/prx.sv
+++ b/rtl/prx.sv
@@ -134,6 +134,7 @@
   logic [31:0]  map_rdata;
   logic         idle;
   logic [127:0] drain_ptr;
+  logic [7:0]   no_credit;
   logic [7:0]   drop_dup;
   logic [7:0]   drop_late;
 
@@ -495,6 +496,7 @@
     .base_load   (base_load),
     .ras_credits (ras_credits),
     .drain_ptr   (drain_ptr[15:0]),
+    .no_credit   (no_credit[0]),
     .idle        (rob_idle[0]),
     .ras_valid   (ras_valid[0]),
     .ras_data    (ras_data[0]),
@@ -517,6 +519,7 @@
     .base_load   (base_load),
     .ras_credits (ras_credits),
     .drain_ptr   (drain_ptr[31:16]),
+    .no_credit   (no_credit[1]),
     .idle        (rob_idle[1]),
     .ras_valid   (ras_valid[1]),
     .ras_data    (ras_data[1]),
@@ -539,6 +542,7 @@
     .base_load   (base_load),
     .ras_credits (ras_credits),
     .drain_ptr   (drain_ptr[47:32]),
+    .no_credit   (no_credit[2]),
     .idle        (rob_idle[2]),
     .ras_valid   (ras_valid[2]),
     .ras_data    (ras_data[2]),
@@ -561,6 +565,7 @@
     .base_load   (base_load),
     .ras_credits (ras_credits),
     .drain_ptr   (drain_ptr[63:48]),
+    .no_credit   (no_credit[3]),
     .idle        (rob_idle[3]),
     .ras_valid   (ras_valid[3]),
     .ras_data    (ras_data[3]),
@@ -583,6 +588,7 @@
     .base_load   (base_load),
     .ras_credits (ras_credits),
     .drain_ptr   (drain_ptr[79:64]),
+    .no_credit   (no_credit[4]),
     .idle        (rob_idle[4]),
     .ras_valid   (ras_valid[4]),
     .ras_data    (ras_data[4]),
@@ -605,6 +611,7 @@
     .base_load   (base_load),
     .ras_credits (ras_credits),
     .drain_ptr   (drain_ptr[95:80]),
+    .no_credit   (no_credit[5]),
     .idle        (rob_idle[5]),
     .ras_valid   (ras_valid[5]),
     .ras_data    (ras_data[5]),
@@ -627,6 +634,7 @@
     .base_load   (base_load),
     .ras_credits (ras_credits),
     .drain_ptr   (drain_ptr[111:96]),
+    .no_credit   (no_credit[6]),
     .idle        (rob_idle[6]),
     .ras_valid   (ras_valid[6]),
     .ras_data    (ras_data[6]),
@@ -649,6 +657,7 @@
     .base_load   (base_load),
     .ras_credits (ras_credits),
     .drain_ptr   (drain_ptr[127:112]),
+    .no_credit   (no_credit[7]),
     .idle        (rob_idle[7]),
     .ras_valid   (ras_valid[7]),
     .ras_data    (ras_data[7]),
@@ -695,6 +704,7 @@
     .map_rdata   (map_rdata),
     .idle        (idle),
     .drain_ptr   (drain_ptr),
+    .no_credit   (no_credit),
     .drop_dup    (drop_dup),
     .drop_late   (drop_late)
   );
--- a/rtl/prx_regs.sv
+++ b/rtl/prx_regs.sv
@@ -33,6 +33,7 @@
 
   input  logic         idle,
   input  logic [127:0] drain_ptr,
+  input  logic [7:0]   no_credit,
   input  logic [7:0]   drop_dup,
   input  logic [7:0]   drop_late
 );
@@ -47,6 +48,7 @@
   localparam logic [9:0] ADDR_RAS_CREDITS = 10'h004;
   localparam logic [9:0] ADDR_ERROR       = 10'h005;
   localparam logic [9:0] ADDR_MAP_PERIOD  = 10'h006;
+  localparam logic [9:0] ADDR_CREDIT_STATUS = 10'h007;
   localparam logic [6:0] PAGE_DRAIN_PTR   = 7'b0000001;
   localparam logic [4:0] PAGE_MAP         = 5'b00010;
 
@@ -271,6 +273,7 @@
       ADDR_RAS_CREDITS: read_data[5:0]  = ras_credits;
       ADDR_ERROR:       read_data[15:0] = {drop_source, 4'b0, error_flags};
       ADDR_MAP_PERIOD:  read_data[4:0]  = 5'(MAP_PERIOD);
+      ADDR_CREDIT_STATUS: read_data[8:0] = {1'b1, no_credit};
       default:          ;
     endcase
   end
--- a/rtl/prx_rob.sv
+++ b/rtl/prx_rob.sv
@@ -15,6 +15,7 @@
   input  logic         base_load,
   input  logic [5:0]   ras_credits,
   output logic [15:0]  drain_ptr,
+  output logic         no_credit,
   output logic         idle,
   output logic         ras_valid,
   output logic [127:0] ras_data,
@@ -298,6 +299,9 @@
     end
   end
 
+  // Credit status for the register port
+  assign no_credit = ~credit_ok;
+
   // Register the read of the started slot
   always_ff @(posedge clk) begin
     if (!rst_n) begin
