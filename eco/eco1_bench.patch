ECO 1 on release 1.0, bench: the cases of revision 2. make applies this patch (patch -p1) to a copy
of tb/ and design.json under build/eco1/src; the released bench stays as it is.

--- a/tb/reset_x_tb.sv
+++ b/tb/reset_x_tb.sv
@@ -9,7 +9,7 @@
   localparam int SYNC_TO_RELEASE = 8;          // ck_phy cycles from the pulse to the rst_reg_n release
   localparam int CHECK_CYCLES = 400;           // ck_phy cycles checked after the rst_phy_n release
   localparam int READ_AT = 100;                // ck_phy cycle of the ID read after the release
-  localparam logic [31:0] ID_VALUE = 32'h5452_4E01;
+  localparam logic [31:0] ID_VALUE = 32'h5452_4E02;
 
   // DUT PINS
 
--- a/tb/trn_top_tb.sv
+++ b/tb/trn_top_tb.sv
@@ -69,7 +69,7 @@
   localparam logic [15:0] REG_TABLE = 16'h4000;
   localparam logic [15:0] REG_MAP = 16'h8000;
 
-  localparam logic [31:0] ID_VALUE = 32'h5452_4E01;
+  localparam logic [31:0] ID_VALUE = 32'h5452_4E02;
   localparam logic [31:0] TABLE_BITS = 32'h8FFF_FFFF;  // valid and table word
 
   localparam int CFG_SEED = 8'h00;
