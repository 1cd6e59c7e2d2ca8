// Count-path testbench of trn_top: short bursts, last beats, resets inside a burst and restarts.
`timescale 1ns/1ps

module trn_gating_tb;

  // SIZES AND ENCODINGS

  localparam int CHANNELS = 8;
  localparam int DQ_COUNT = 8;
  localparam int SYMBOLS = 20;
  localparam int RX_WIDTH = 320;
  localparam int CODE_WIDTH = 176;
  localparam int MAX_BURST = 15;
  localparam int ACCESS_LIMIT = 400;            // ck_reg cycles
  localparam int SETTLE_LIMIT = 20000;          // ck_phy cycles
  localparam int MAX_ERRORS = 20;
  localparam longint NEVER = -1000000;
  localparam logic [39:0] LOWER_BITS = 40'h55_5555_5555;
  localparam logic [31:0] TABLE_BITS = 32'h8FFF_FFFF;
  localparam logic [31:0] ID_VALUE = 32'h5452_4E02;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_START = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] REG_WINDOW = 16'h0020;
  localparam logic [15:0] REG_PASS_THRESHOLD = 16'h0024;
  localparam logic [15:0] REG_FAIL = 16'h0040;
  localparam logic [15:0] REG_LANE_CFG = 16'h1000;
  localparam logic [15:0] REG_TABLE = 16'h4000;
  localparam logic [15:0] REG_MAP = 16'h8000;

  localparam int CFG_READ_LATENCY = 8'h08;
  localparam int CFG_BURST = 8'h09;
  localparam int CFG_DWELL = 8'h0A;
  localparam int BROADCAST = 8;

  localparam int ERRORS_EYE = 0;                // eye rule in every beat
  localparam int ERRORS_LAST_BEAT = 1;          // eye rule in the last beat of a point's first read only
  localparam int ERRORS_ALL = 2;                // every slicer bit inverted

  // DUT PINS

  logic ck_phy = 1'b0;
  logic ck_reg = 1'b0;
  logic phy_sync = 1'b0;
  logic rst_phy_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic [CHANNELS*RX_WIDTH-1:0] phy_rx_data = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [CHANNELS-1:0] ctl_slot_ready = '1;

  wire [CHANNELS*CODE_WIDTH-1:0] phy_code;
  wire [CHANNELS*8-1:0] phy_cmd;
  wire phase_quarter;
  wire phase_half;
  wire [CHANNELS-1:0] ctl_slot_valid;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [35:0] scan_out;

  trn_top dut (
    .phy_rx_data    (phy_rx_data),
    .phy_code       (phy_code),
    .phy_cmd        (phy_cmd),
    .ck_phy         (ck_phy),
    .phy_sync       (phy_sync),
    .phase_quarter  (phase_quarter),
    .phase_half     (phase_half),
    .ctl_slot_valid (ctl_slot_valid),
    .ctl_slot_ready (ctl_slot_ready),
    .ctl_refresh    (8'h00),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .ck_reg         (ck_reg),
    .rst_phy_n      (rst_phy_n),
    .rst_reg_n      (rst_reg_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (36'h0),
    .scan_out       (scan_out)
  );

  // CLOCKS

  real period_ns = 0.94118;
  longint cycle = 0;

  initial begin
    int high_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.94118;
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps / 1000.0);
      ck_phy = 1'b1;
      #(high_ps / 1000.0);
      ck_phy = 1'b0;
    end
  end

  initial begin
    #3.217;
    forever begin
      ck_reg = 1'b1;
      #5.0;
      ck_reg = 1'b0;
      #5.0;
    end
  end

  always @(posedge ck_phy)
    cycle <= cycle + 1;

  // RUN STATE

  string test_name = "";
  int error_count = 0;
  bit judging = 1'b0;
  bit run_finished = 1'b0;

  function automatic void fail(input string message);
    if (run_finished)
      return;
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR %0.3f ns, ck_phy cycle %0d: %s", $realtime, cycle, message);
    if (error_count == MAX_ERRORS) begin
      run_finished = 1'b1;
      $display("BENCH FAIL: %s stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("NOTE %0.3f ns: %s", $realtime, message);
  endfunction

  // CASE DATA

  logic [31:0] case_cfg [0:7];
  logic [47:0] case_eye [0:127];
  logic [31:0] case_start [0:63];
  logic [31:0] case_table [0:63];
  logic [127:0] case_map [0:2047];
  logic [31:0] case_fail [0:7];
  string case_name = "";

  // PHY MODEL
  // Reads of one channel never overlap, so each channel keeps only its latest burst.

  logic [39:0] pattern [DQ_COUNT][MAX_BURST];
  logic [63:0] noise_state [CHANNELS];
  int read_latency [CHANNELS];
  int reads_per_point = 1;
  int error_mode = ERRORS_EYE;
  bit beat1_due [CHANNELS];
  longint burst_first [CHANNELS];
  int burst_length [CHANNELS];
  int burst_read [CHANNELS];
  int read_count [CHANNELS];

  // Pattern of the reset seeds, 15'h0001 + dq * 15'h0111, restarted at every burst.
  function automatic void build_pattern();
    logic [14:0] state;
    logic b1;
    logic b0;
    for (int dq = 0; dq < DQ_COUNT; dq++) begin
      state = 15'h0001 + 15'(dq) * 15'h0111;
      for (int k = 0; k < MAX_BURST; k++)
        for (int s = 0; s < SYMBOLS; s++) begin
          b1 = state[14];
          state = {state[13:0], state[14] ^ state[13]};
          b0 = state[14];
          state = {state[13:0], state[14] ^ state[13]};
          pattern[dq][k][2*s] = b1 | b0;
          pattern[dq][k][2*s+1] = b1 & b0;
        end
    end
  endfunction

  function automatic int eye_distance(input logic [47:0] eye, input int delay, input int reference);
    int shift;
    int outside_delay;
    int outside_reference;
    shift = ($signed(eye[15:8]) * (delay - int'(eye[47:40]))) >>> 3;
    outside_delay = int'(eye[47:40]) - delay;
    if (delay - int'(eye[39:32]) > outside_delay)
      outside_delay = delay - int'(eye[39:32]);
    outside_reference = int'(eye[31:24]) + shift - reference;
    if (reference - int'(eye[23:16]) - shift > outside_reference)
      outside_reference = reference - int'(eye[23:16]) - shift;
    return ((outside_delay > 0) ? outside_delay : 0) + ((outside_reference > 0) ? outside_reference : 0);
  endfunction

  function automatic logic [39:0] symbol_bits(input logic [39:0] eye_bits, input int distance);
    int errors;
    errors = (4 * distance < SYMBOLS) ? 4 * distance : SYMBOLS;
    return eye_bits & 40'((64'h1 << (2 * errors)) - 1);
  endfunction

  function automatic logic [39:0] error_bits(input int c, input int dq, input int beat);
    logic [21:0] code;
    if (error_mode == ERRORS_ALL)
      return '1;
    if (error_mode == ERRORS_LAST_BEAT && (beat != burst_length[c] - 1 || burst_read[c] % reads_per_point != 0))
      return '0;
    code = phy_code[c*CODE_WIDTH + dq*22 +: 22];
    return symbol_bits(LOWER_BITS, eye_distance(case_eye[c*16 + dq*2], code[7:0], code[21:15])) |
           symbol_bits(~LOWER_BITS, eye_distance(case_eye[c*16 + dq*2 + 1], code[7:0], code[14:8]));
  endfunction

  // Live traffic between bursts is random data.
  function automatic void drive_noise(input int c);
    logic [63:0] x;
    x = noise_state[c];
    for (int i = 0; i < 5; i++) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 7);
      x = x ^ (x << 17);
      phy_rx_data[c*RX_WIDTH + i*64 +: 64] = x;
    end
    noise_state[c] = x;
  endfunction

  function automatic void phy_channel(input int c);
    logic [7:0] command;
    longint beat;
    command = phy_cmd[c*8 +: 8];
    if (beat1_due[c]) begin
      beat1_due[c] = 1'b0;
      if (judging && command[7:4] != ~command[3:0])
        fail($sformatf("channel %0d: beat1 %02h", c, command));
      burst_first[c] = cycle - 1 + read_latency[c];
      burst_length[c] = (command[3:0] == 0) ? 1 : int'(command[3:0]);
      burst_read[c] = read_count[c];
      read_count[c]++;
    end else if (command == 8'hC5)
      beat1_due[c] = 1'b1;
    else if (judging && command != 8'h00)
      fail($sformatf("channel %0d: phy_cmd %02h is neither idle nor beat0", c, command));

    beat = cycle - burst_first[c];
    if (beat >= 0 && beat < burst_length[c]) begin
      for (int dq = 0; dq < DQ_COUNT; dq++)
        phy_rx_data[c*RX_WIDTH + dq*40 +: 40] = pattern[dq][beat] ^ error_bits(c, dq, int'(beat));
    end else
      drive_noise(c);
  endfunction

  // CONTROLLER MODEL
  // The controller issues no live reads and grants every request at once. With aligned_grants it
  // waits until every channel of the mask asks, and grants them together.

  logic [CHANNELS-1:0] aligned_grants = '0;

  function automatic void drive_ready();
    if (aligned_grants != 0 && (ctl_slot_valid & aligned_grants) != aligned_grants)
      ctl_slot_ready = '0;
    else
      ctl_slot_ready = '1;
  endfunction

  // Beat k of a burst whose beat0 command is in cycle n is driven in cycle n + RL + k and taken
  // at the edge that ends it. Everything is sampled and driven at the falling edge.
  always @(negedge ck_phy) begin
    for (int c = 0; c < CHANNELS; c++)
      phy_channel(c);
    drive_ready();
  end

  function automatic bit in_burst(input int c);
    return cycle >= burst_first[c] && cycle < burst_first[c] + burst_length[c];
  endfunction

  // REGISTER MASTER

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int waited;
    result = '0;
    @(negedge ck_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    for (waited = 0; !reg_ack && waited < ACCESS_LIMIT; waited++)
      @(negedge ck_reg);
    if (!reg_ack)
      fail($sformatf("no reg_ack for address %04h", address));
    result = reg_rdata;
    reg_req = 1'b0;
    for (waited = 0; reg_ack && waited < ACCESS_LIMIT; waited++)
      @(negedge ck_reg);
    if (reg_ack)
      fail($sformatf("reg_ack stuck high after address %04h", address));
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read_word(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic lane_cfg(input int lane, input int address, input logic [31:0] data);
    reg_write_word(REG_LANE_CFG + 16'(lane * 16'h100 + address * 4), data);
  endtask

  // RESETS
  // Every reset of the ck_phy family returns the lanes' READ_LATENCY to 32, and the PHY must pulse
  // phy_sync while rst_phy_n is low.

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge ck_phy);
  endtask

  task automatic pulse_sync();
    @(negedge ck_phy);
    phy_sync = 1'b1;
    @(negedge ck_phy);
    phy_sync = 1'b0;
  endtask

  task automatic phy_reset(input bit cold);
    #0.173;
    rst_phy_n = 1'b0;
    if (cold)
      rst_reg_n = 1'b0;
    for (int c = 0; c < CHANNELS; c++)
      read_latency[c] = 32;
    wait_cycles(6);
    pulse_sync();
    wait_cycles(10);
    rst_reg_n = 1'b1;
    #0.211;
    rst_phy_n = 1'b1;
    wait_cycles(12);
  endtask

  // CASES

  task automatic load_case(input string name);
    string base;
    int handle;
    base = {"tests/cases/", name};
    handle = $fopen({base, ".map.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("missing case files %s.*", base));
      return;
    end
    $fclose(handle);
    $readmemh({base, ".cfg.hex"}, case_cfg);
    $readmemh({base, ".eye.hex"}, case_eye);
    $readmemh({base, ".start.hex"}, case_start);
    $readmemh({base, ".table.hex"}, case_table);
    $readmemh({base, ".map.hex"}, case_map);
    $readmemh({base, ".fail.hex"}, case_fail);
    case_name = name;
  endtask

  // Lane c reads with the case's READ_LATENCY plus c plus shift, so that the lanes' bursts
  // start in each of the four ck_phy cycles of a ck_quarter period.
  task automatic configure(input logic [7:0] mask, input int burst, input int dwell, input int shift);
    int settle;
    settle = case_cfg[7];
    lane_cfg(BROADCAST, CFG_BURST, 32'(burst));
    lane_cfg(BROADCAST, CFG_DWELL, 32'(dwell));
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c]) begin
        read_latency[c] = case_cfg[6] + c + shift;
        lane_cfg(c, CFG_READ_LATENCY, 32'(read_latency[c]));
      end
    reg_write_word(REG_PASS_THRESHOLD, case_cfg[4]);
    reg_write_word(REG_WINDOW, 32'(3 + (burst + 1) / 2 + 2 * settle + 2));
    reads_per_point = dwell;
  endtask

  task automatic configure_case(input logic [7:0] mask, input int shift);
    configure(mask, case_cfg[1], case_cfg[0], shift);
  endtask

  function automatic logic [CODE_WIDTH-1:0] table_codes(input int c, input bit after);
    logic [CODE_WIDTH-1:0] codes;
    for (int dq = 0; dq < DQ_COUNT; dq++)
      codes[dq*22 +: 22] = after ? case_table[c*8 + dq][21:0] : case_start[c*8 + dq][21:0];
    return codes;
  endfunction

  task automatic wait_codes(input logic [7:0] mask, input bit after);
    bit settled;
    for (int i = 0; i < SETTLE_LIMIT; i++) begin
      settled = 1'b1;
      for (int c = 0; c < CHANNELS; c++)
        if (mask[c] && phy_code[c*CODE_WIDTH +: CODE_WIDTH] != table_codes(c, after))
          settled = 1'b0;
      if (settled)
        return;
      @(negedge ck_phy);
    end
    fail($sformatf("%s: phy_code of channels %02h never took the %s codes", case_name, mask,
                   after ? "trained" : "start"));
  endtask

  task automatic write_start(input logic [7:0] mask);
    for (int e = 0; e < 64; e++)
      if (mask[e / 8])
        reg_write_word(REG_TABLE + 16'(e * 4), case_start[e]);
    wait_codes(mask, 1'b0);
  endtask

  // A channel is busy in STATUS from the START that reaches it to the end of its search.
  task automatic start_phase(input logic [7:0] mask);
    logic [31:0] status;
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c])
        read_count[c] = 0;
    reg_write_word(REG_START, {16'h0, mask, 8'h00});
    reg_read_word(REG_STATUS, status);
    if ((status[7:0] & mask) != mask)
      fail($sformatf("%s: STATUS busy %02h right after START of %02h", case_name, status[7:0], mask));
  endtask

  task automatic wait_searches(input logic [7:0] mask);
    logic [31:0] status;
    for (int polls = 0; polls < 400; polls++) begin
      #200.0;
      reg_read_word(REG_STATUS, status);
      if ((status[7:0] & mask) == 0 && !status[16])
        return;
    end
    fail($sformatf("%s: STATUS %05h, channels %02h still busy", case_name, status[16:0], mask));
  endtask

  task automatic check_map_word(input int c, input int address);
    logic [127:0] word;
    logic [31:0] part;
    for (int p = 0; p < 4; p++) begin
      reg_read_word(REG_MAP + 16'(c * 16'h1000 + address * 16 + p * 4), part);
      word[p*32 +: 32] = part;
    end
    if (word !== case_map[c*256 + address])
      fail($sformatf("%s: MAP[%0d][%02h] is %032h, expected %032h", case_name, c, address, word,
                     case_map[c*256 + address]));
  endtask

  // FAIL, the table words and row 8 of the map of each channel, against the model.
  task automatic check_results(input logic [7:0] mask);
    logic [31:0] value;
    for (int c = 0; c < CHANNELS; c++) begin
      if (!mask[c])
        continue;
      reg_read_word(REG_FAIL + 16'(c * 4), value);
      if (value[8:0] != case_fail[c][8:0])
        fail($sformatf("%s: FAIL[%0d] is %03h, expected %03h", case_name, c, value[8:0], case_fail[c][8:0]));
      for (int dq = 0; dq < DQ_COUNT; dq++) begin
        reg_read_word(REG_TABLE + 16'((c * 8 + dq) * 4), value);
        if ((value & TABLE_BITS) != (case_table[c*8 + dq] & TABLE_BITS))
          fail($sformatf("%s: TABLE[%0d] is %08h, expected %08h", case_name, c * 8 + dq, value,
                         case_table[c*8 + dq]));
      end
      for (int d = 0; d < 16; d++)
        check_map_word(c, 8'h80 + d);
    end
  endtask

  task automatic train(input logic [7:0] mask);
    start_phase(mask);
    wait_searches(mask);
    check_results(mask);
  endtask

  // RUNS

  // One-beat bursts. The second sweep moves every lane's burst by one ck_phy cycle, so that each
  // lane sees its burst in both cycles of a ck_half period.
  task automatic run_one_beat();
    load_case("gating_one_beat");
    configure_case(8'h0F, 0);
    write_start(8'h0F);
    train(8'h0F);
    load_case("gating_one_beat_again");
    configure_case(8'h0F, 0);
    train(8'h0F);
  endtask

  task automatic run_last_beat();
    load_case("gating_last_beat");
    configure_case(8'h0F, 0);
    error_mode = ERRORS_LAST_BEAT;
    write_start(8'h0F);
    train(8'h0F);
  endtask

  // The four lanes read together, each with a burst of 15 beats in which every slicer bit is
  // wrong, and rst_phy_n falls in beat 4 of channel 0's third read. Lane c's burst starts c
  // cycles later, and the lanes' count paths take the reset about three cycles after the pin.
  task automatic run_reset_in_burst();
    int lanes_in_burst;
    load_case("gating_reset");
    configure(8'h0F, 15, 1, 0);
    write_start(8'h0F);
    error_mode = ERRORS_ALL;
    aligned_grants = 8'h0F;
    start_phase(8'h0F);
    while (!(read_count[0] == 3 && cycle == burst_first[0] + 4))
      @(negedge ck_phy);
    lanes_in_burst = 0;
    for (int c = 0; c < 4; c++)
      lanes_in_burst += in_burst(c);
    if (lanes_in_burst != 4)
      fail($sformatf("rst_phy_n falls with only %0d of 4 lanes inside a burst", lanes_in_burst));
    phy_reset(1'b0);
    aligned_grants = '0;
    error_mode = ERRORS_EYE;
    configure_case(8'h0F, 0);
    wait_codes(8'h0F, 1'b0);
    train(8'h0F);
  endtask

  // The second START of channel 5 follows its completed search, while the lane still holds the
  // search's codes as pending.
  task automatic run_start_twice();
    load_case("gating_restart");
    configure_case(8'h20, 0);
    write_start(8'h20);
    train(8'h20);
    load_case("gating_restart_again");
    train(8'h20);
    wait_codes(8'h20, 1'b1);
  endtask

  // MAIN

  initial begin
    logic [31:0] value;
    build_pattern();
    for (int c = 0; c < CHANNELS; c++) begin
      noise_state[c] = {32'h9E37_79B9, 32'(c + 1) * 32'h85EB_CA6B};
      read_latency[c] = 32;
      beat1_due[c] = 1'b0;
      burst_first[c] = NEVER;
      burst_length[c] = 0;
      burst_read[c] = 0;
      read_count[c] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test given");
      $finish;
    end

    phy_reset(1'b1);
    judging = 1'b1;
    reg_read_word(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID %08h", value));

    if (test_name == "one_beat")
      run_one_beat();
    else if (test_name == "last_beat")
      run_last_beat();
    else if (test_name == "reset_in_burst")
      run_reset_in_burst();
    else if (test_name == "start_twice")
      run_start_twice();
    else
      fail($sformatf("unknown test %s", test_name));

    if (!run_finished) begin
      run_finished = 1'b1;
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %s with %0d errors", test_name, error_count);
      $finish;
    end
  end

  // WATCHDOG

  initial begin
    #200_000.0;
    fail("watchdog: the run took more than 200 us of simulated time");
    $display("BENCH FAIL: %s timed out", test_name);
    $finish;
  end

endmodule
