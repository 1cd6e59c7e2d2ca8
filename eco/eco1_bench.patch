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
@@ -78,6 +78,7 @@
   localparam int CFG_DWELL = 8'h0A;
   localparam int CFG_SETTLE = 8'h0B;
   localparam int CFG_STEPS = 8'h0C;
+  localparam int CFG_TRAINED = 8'h10;
   localparam int BROADCAST = 8;
 
   // DUT PINS
@@ -324,6 +325,7 @@
   logic [CODE_WIDTH-1:0] expected_code [CHANNELS];
   bit accept_any_code [CHANNELS];
   longint last_code_change [CHANNELS];
+  longint valid_rise [CHANNELS];
   bit chain_open [CHANNELS];
   longint chain_end [CHANNELS];
 
@@ -332,6 +334,11 @@
   logic [31:0] expected_table [0:63];
   logic [31:0] expected_fail [CHANNELS];
 
+  // CODES WRITTEN OVER LANE_CFG TRAINED
+
+  logic [21:0] stray_code [CHANNELS][DQ_COUNT];
+  bit stray_armed [CHANNELS][DQ_COUNT];
+
   // REGISTER PORT MONITOR AND MASTER
 
   bit ack_seen = 1'b0;
@@ -346,6 +353,7 @@
   logic [31:0] access_result = '0;
   bit access_completed = 1'b0;
   real request_time = 0.0;
+  longint request_cycle = 0;
   real ack_time = 0.0;
   longint ack_cycle = 0;
   longint map_first_ack = 0;
@@ -702,6 +710,15 @@
     chain_open[c] = 1'b0;
   endfunction
 
+  // The table is the only path to a lane's trained codes, so a code written over LANE_CFG TRAINED
+  // must never reach the pins.
+  function automatic void check_stray(input int c);
+    for (int dq = 0; dq < dq_count; dq++)
+      if (stray_armed[c][dq] && code_seen[c][dq*22 +: 22] == stray_code[c][dq])
+        fail($sformatf("channel %0d DQ %0d: phy_code took %06h, which was written over LANE_CFG TRAINED", c, dq,
+                       stray_code[c][dq]));
+  endfunction
+
   function automatic void check_codes(input int c);
     if (phy_code[c*CODE_WIDTH +: CODE_WIDTH] != code_seen[c]) begin
       if (judging && !reset_excused(cycle)) begin
@@ -712,6 +729,7 @@
       end
       code_seen[c] = phy_code[c*CODE_WIDTH +: CODE_WIDTH];
       last_code_change[c] = cycle;
+      check_stray(c);
     end
     if (judging && chain_open[c] && cycle >= chain_end[c])
       close_chain(c);
@@ -722,6 +740,8 @@
       if (judging && phase_known && !in_transition() && !on_half(cycle))
         fail($sformatf("channel %0d: ctl_slot_valid changed off the ck_half phase", c));
       valid_seen[c] = ctl_slot_valid[c];
+      if (valid_seen[c])
+        valid_rise[c] = cycle;
     end
   endfunction
 
@@ -1007,6 +1027,7 @@
       reg_wdata = access_data;
       reg_req = 1'b1;
       request_time = $realtime;
+      request_cycle = cycle;
       waited = 0;
       do begin
         @(negedge ck_reg);
@@ -1145,6 +1166,45 @@
     reg_write_word(REG_TABLE + 16'(entry * 4), word);
   endtask
 
+  // A code that the lane neither holds nor is given, and that no sweep around its trained codes
+  // reaches: a sweep point moves both references by the same step, and this code moves them apart.
+  function automatic bit stray_fits(input int c, input int dq, input logic [21:0] value);
+    logic [21:0] trained;
+    trained = home_code[c][dq*22 +: 22];
+    return value != trained && value != expected_code[c][dq*22 +: 22] &&
+           7'(value[14:8] - trained[14:8]) != 7'(value[21:15] - trained[21:15]);
+  endfunction
+
+  function automatic logic [21:0] stray_value(input int lane, input int dq);
+    logic [21:0] trained;
+    logic [21:0] value;
+    int step;
+    bit fits;
+    trained = home_code[(lane == BROADCAST) ? 0 : lane][dq*22 +: 22];
+    step = 32;
+    do begin
+      value = {7'(trained[21:15] - 7'(step)), 7'(trained[14:8] + 7'(step)), trained[7:0] ^ 8'h5A};
+      fits = 1'b1;
+      for (int c = 0; c < channel_count; c++)
+        if ((lane == BROADCAST || lane == c) && !stray_fits(c, dq, value))
+          fits = 1'b0;
+      step++;
+    end while (!fits && step < 64);
+    return value;
+  endfunction
+
+  // Writes such a code to TRAINED[dq] of one lane or all of them, and watches phy_code for it.
+  task automatic trained_cfg_write(input int lane, input int dq);
+    logic [21:0] value;
+    value = stray_value(lane, dq);
+    for (int c = 0; c < channel_count; c++)
+      if (lane == BROADCAST || lane == c) begin
+        stray_code[c][dq] = value;
+        stray_armed[c][dq] = 1'b1;
+      end
+    lane_cfg(lane, CFG_TRAINED + dq, 32'(value));
+  endtask
+
   // BENCH STATE AT RESET
 
   function automatic void default_lane_cfg();
@@ -1592,6 +1652,109 @@
     check_training(8'hFF, map_words, 1'b1);
   endtask
 
+  // LANE_CFG TRAINED WRITES
+
+  // A table write to another DQ of each lane written to opens its next update window. Every lane's
+  // codes must then be the trained ones, and every TABLE word as expected unless a check of all
+  // channels has just read them.
+  task automatic check_trained_kept(input int lane, input int dq, input bit read_table);
+    int e;
+    for (int c = 0; c < channel_count; c++)
+      if (lane == BROADCAST || lane == c) begin
+        e = c * DQ_COUNT + (dq + 1) % DQ_COUNT;
+        table_write(e, {expected_table[e][31:8], expected_table[e][7:0] ^ 8'h01});
+      end
+    wait_codes(20000);
+    for (int c = 0; c < channel_count; c++) begin
+      if (read_table)
+        check_channel_table(c);
+      for (int d = 0; d < dq_count; d++)
+        stray_armed[c][d] = 1'b0;
+    end
+  endtask
+
+  // Puts the case's start codes back on channel c and starts a phase sweep from them, whose search
+  // gives the case's result. The first table write times reg_req to the lane's window request.
+  task automatic resweep_from_start(input int c, output longint reg_delay);
+    longint request;
+    int e;
+    reg_delay = NEVER;
+    for (int dq = 0; dq < dq_count; dq++) begin
+      e = c * DQ_COUNT + dq;
+      table_write(e, case_start[e]);
+      if (dq == 0) begin
+        request = request_cycle;
+        for (int i = 0; i < 400 && valid_rise[c] <= request; i++)
+          @(negedge ck_phy);
+        if (valid_rise[c] <= request)
+          fail($sformatf("channel %0d: no update window requested after TABLE[%0d] was written", c, e));
+        reg_delay = valid_rise[c] - request;
+      end
+    end
+    wait_channel_codes(c, 20000);
+    start_sweeps(8'(1 << c), 1'b1, EXPECT_CASE);
+  endtask
+
+  // Returns the ck_phy cycles from the end of channel c's sweep to the window request of its search.
+  task automatic search_delay(input int c, output longint delay);
+    wait_sweeps_ended(8'(1 << c), 40000);
+    for (int i = 0; i < 4 * (SEARCH_LIMIT + 2 * PIPELINE_ALLOWANCE) && valid_rise[c] <= sweep_end[c]; i++)
+      @(negedge ck_phy);
+    if (valid_rise[c] <= sweep_end[c])
+      fail($sformatf("channel %0d: no update window requested after its search", c));
+    delay = valid_rise[c] - sweep_end[c];
+  endtask
+
+  // The register master raises reg_req at the first ck_reg falling edge after it is asked, so the
+  // write is asked for in the ck_reg period before the target cycle, and its request lands within
+  // half a period of it.
+  task automatic aimed_trained_write(input int c, input int lane, input int dq, input longint offset);
+    longint target;
+    wait (sweep_end[c] != NEVER);
+    target = sweep_end[c] + offset;
+    if (cycle + 16 > target)
+      fail($sformatf("channel %0d: LANE_CFG TRAINED write asked for %0d ck_phy cycles too late", c,
+                     cycle + 16 - target));
+    do
+      @(negedge ck_reg);
+    while (cycle + 16 < target);
+    trained_cfg_write(lane, dq);
+    note($sformatf("LANE_CFG TRAINED write to lane %0d DQ %0d requested %0d ck_phy cycles from its aim", lane, dq,
+                   request_cycle - target));
+  endtask
+
+  // The search of a one-channel phase sweep sends its eight TRAINED updates, one a ck_quarter cycle,
+  // a fixed time after the sweep ends, and the lane requests its window after the first. A first
+  // sweep measures that time, and the first table write of each sweep the time from reg_req to the
+  // request, so that the LANE_CFG writes of the next two sweeps can be aimed at the updates.
+  task automatic trained_writes_in_search(input int c);
+    longint reg_delay;
+    longint delay;
+    logic [7:0] mask;
+    mask = 8'(1 << c);
+
+    // search timing
+    resweep_from_start(c, reg_delay);
+    search_delay(c, delay);
+    wait_channel_codes(c, 20000);
+    note($sformatf("channel %0d: window request %0d ck_phy cycles after a table write, %0d after the sweep", c,
+                   reg_delay, delay));
+
+    // Broadcast among the updates. A LANE_CFG write is served about 12 ck_phy cycles sooner after
+    // reg_req than a table write sends its codes, so an aim 26 cycles after the first update lands
+    // among the updates of DQ 3 to 5.
+    resweep_from_start(c, reg_delay);
+    aimed_trained_write(c, BROADCAST, 3, delay - reg_delay + 26);
+    check_training(mask, 1, 1'b1);
+    check_trained_kept(BROADCAST, 3, 1'b0);
+
+    // the searched lane alone
+    resweep_from_start(c, reg_delay);
+    aimed_trained_write(c, c, 4, delay - reg_delay + 26);
+    check_training(mask, 1, 1'b1);
+    check_trained_kept(c, 4, 1'b0);
+  endtask
+
   // RUNS
 
   task automatic run_two_d_case(input string name, input int traffic, input int first_mode);
@@ -1736,6 +1899,9 @@
     // eyes moved by 3 delay steps
     set_traffic(5, 3);
     train_case("phase_moved", 1);
+
+    // LANE_CFG TRAINED writes among a search's TRAINED updates
+    trained_writes_in_search(5);
   endtask
 
   task automatic run_slot_handshake();
@@ -1909,6 +2075,15 @@
     end
     check_training(8'hFF, 1, 1'b1);
 
+    // LANE_CFG TRAINED write as the first access after rst_reg_n. The reset ends just after a ck_reg
+    // rising edge, so the first rising edge after it samples the request.
+    @(posedge ck_reg);
+    #0.5;
+    register_reset(30.0);
+    trained_cfg_write(2, 6);
+    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID read after a LANE_CFG TRAINED write");
+    check_trained_kept(2, 6, 1'b1);
+
     // latency of a plain read
     longest = 0.0;
     for (int i = 0; i < 4; i++) begin
@@ -2149,6 +2324,11 @@
     reg_read_word(REG_STATUS, value);
     if (value[7:0] != 8'hFF)
       fail($sformatf("STATUS busy %02h after START of 2-D 89 and phase 82 with channels 0 to 6 busy", value[7:0]));
+
+    // LANE_CFG TRAINED writes while every channel sweeps
+    trained_cfg_write(7, 3);
+    trained_cfg_write(BROADCAST, 5);
+
     reg_write_word(REG_PASS_THRESHOLD, 32'(case_threshold));
     reg_expect(REG_PASS_THRESHOLD, 32'(case_threshold), 32'hFF, "PASS_THRESHOLD");
 
@@ -2183,6 +2363,7 @@
       fail($sformatf("TABLE[1] during the searches is %08h, neither old nor new", value));
 
     check_training(8'hFF, 1, 1'b1);
+    check_trained_kept(BROADCAST, 5, 1'b0);
 
     // The configuration written during the sweep applies to the next one. The device's seeds differ from
     // the lanes' here, so the counts take every value and not only multiples of 4.
@@ -2271,9 +2452,14 @@
       expected_code[c] = '0;
       accept_any_code[c] = 1'b0;
       last_code_change[c] = NEVER;
+      valid_rise[c] = NEVER;
       chain_open[c] = 1'b0;
       chain_end[c] = NEVER;
       expected_fail[c] = '0;
+      for (int dq = 0; dq < dq_count; dq++) begin
+        stray_code[c][dq] = '0;
+        stray_armed[c][dq] = 1'b0;
+      end
     end
     for (int e = 0; e < entry_count; e++)
       expected_table[e] = '0;
