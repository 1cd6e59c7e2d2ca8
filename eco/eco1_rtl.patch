ECO 1 on release 1.0, RTL: revision 2 of the register file.
A LANE_CFG write to TRAINED (lane configuration address 0x10 to 0x17, one lane or L = 8) is
acknowledged and reaches no lane; ID reads 32'h5452_4E02. make applies this patch (patch -p1) to a
copy of rtl/ under build/eco1/src; the released RTL stays as it is.

--- a/rtl/top/trn_reg_file.sv
+++ b/rtl/top/trn_reg_file.sv
@@ -69,6 +69,7 @@
   logic        is_lane;
   logic        is_table;
   logic        is_map;
+  logic        is_trained;
   logic [31:0] low_rdata;
   logic [7:0]  spacing;
   logic [5:0]  window;
@@ -81,6 +82,12 @@
   assign is_table   = access_addr[15:8] == 8'h40;
   assign is_map     = access_addr[15];
 
+  // Revision 2: the table is the only path to a lane's TRAINED codes. A LANE_CFG write to TRAINED
+  // (lane configuration address 0x10 to 0x17, any lane or L = 8) is acknowledged as any other
+  // write and reaches no lane. The lane configuration address is access_addr[7:2], whose two high
+  // bits are 0 for CFG_TRAINED, so access_addr[7:5] tells TRAINED from the other addresses.
+  assign is_trained = access_addr[7:5] == CFG_TRAINED[5:3];
+
   always_comb begin
     for (int lane = 0; lane < NUM_LANES; lane++) begin
       fail_any[lane] = |fail[lane];
@@ -120,7 +127,7 @@
               state <= STATE_TABLE;
             end else if (is_map && !access_write) begin
               state <= STATE_MAP;
-            end else if (is_lane && access_write) begin
+            end else if (is_lane && access_write && !is_trained) begin
               state <= STATE_CFG;
             end else begin
               state <= STATE_DONE;
--- a/rtl/trn_pkg.sv
+++ b/rtl/trn_pkg.sv
@@ -59,7 +59,7 @@
   localparam logic [15:0] REG_LANE_CFG         = 16'h1000;   // 0x1000 + 0x100 * lane + 4 * cfg address
   localparam logic [15:0] REG_TABLE            = 16'h4000;   // 0x4000 + 4 * entry
   localparam logic [15:0] REG_MAP              = 16'h8000;   // 0x8000 + 0x1000 * channel + 16 * word + 4 * part
-  localparam logic [31:0] ID_VALUE             = 32'h5452_4E01;
+  localparam logic [31:0] ID_VALUE             = 32'h5452_4E02;   // revision 2
 
   // TOP REGISTER RESET VALUES
   localparam logic [23:0] RESET_RETRAIN_INTERVAL = 24'h00_1000;
