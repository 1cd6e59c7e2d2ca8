// Testbench of trn_top for resets, register accesses and schedules that meet a search.
`timescale 1ns/1ps

module trn_repair_tb;

  // SIZES AND ENCODINGS

  localparam int CHANNELS = 8;
  localparam int DQ_COUNT = 8;
  localparam int SYMBOLS = 20;
  localparam int RX_WIDTH = 320;
  localparam int CODE_WIDTH = 176;
  localparam int MAX_BURST = 15;
  localparam int ACCESS_LIMIT = 600;            // ck_reg cycles
  localparam int SETTLE_LIMIT = 20000;          // ck_phy cycles
  localparam int MAX_ERRORS = 60;
  localparam longint NEVER = -1000000;
  localparam logic [31:0] ID_VALUE = 32'h5452_4E02;
  localparam logic [31:0] VALID = 32'h8000_0000;
  localparam int SEARCH_LIMIT = 272;            // ck_quarter cycles of a 2-D search
  localparam real SLOTS_PER_READ = 26.0;
  localparam real SLOT_TOLERANCE = 0.5;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_START = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] REG_SEARCH_CYCLES = 16'h0010;
  localparam logic [15:0] REG_RETRAIN_INTERVAL = 16'h0014;
  localparam logic [15:0] REG_RETRAIN_STAGGER = 16'h0018;
  localparam logic [15:0] REG_SLOT_SPACING = 16'h001C;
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

  // Short sweeps: one read of one beat per point, READ_LATENCY 4 and a PHY that settles in one
  // ck_quarter cycle, so W = 3 + 1 + 2 + 2 = 8 slots.
  localparam int SHORT_LATENCY = 4;
  localparam int SHORT_WINDOW = 8;

  localparam int ERRORS_NONE = 0;               // every point passes at threshold 0
  localparam int ERRORS_TWO = 1;                // every count of the map is 2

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

  function automatic real quarter_ns();
    return 4.0 * period_ns;
  endfunction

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

  // PHY MODEL
  // Each burst carries the reset seeds' pattern. ERRORS_TWO inverts both slicer bits of symbols 0
  // and 1 in the first beat, which with DWELL 1 gives every eye a count of 2 at every point.

  logic [39:0] pattern [DQ_COUNT][MAX_BURST];
  logic [63:0] noise_state [CHANNELS];
  int read_latency [CHANNELS];
  int error_mode [CHANNELS];
  bit beat1_due [CHANNELS];
  longint burst_first [CHANNELS];
  int burst_length [CHANNELS];
  longint window_close [CHANNELS];              // first cycle after the latest burst
  int read_count [CHANNELS];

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
      window_close[c] = burst_first[c] + burst_length[c];
      read_count[c]++;
    end else if (command == 8'hC5)
      beat1_due[c] = 1'b1;
    else if (judging && command != 8'h00)
      fail($sformatf("channel %0d: phy_cmd %02h is neither idle nor beat0", c, command));

    beat = cycle - burst_first[c];
    if (beat >= 0 && beat < burst_length[c]) begin
      for (int dq = 0; dq < DQ_COUNT; dq++)
        phy_rx_data[c*RX_WIDTH + dq*40 +: 40] =
          pattern[dq][beat] ^ ((error_mode[c] == ERRORS_TWO && beat == 0) ? 40'hF : 40'h0);
    end else
      drive_noise(c);
  endfunction

  // CONTROLLER MODEL
  // No live reads and no refresh. A channel whose bit of ready_mask is set is granted at once.

  logic [CHANNELS-1:0] ready_mask = '1;

  always @(negedge ck_phy) begin
    for (int c = 0; c < CHANNELS; c++)
      phy_channel(c);
    ctl_slot_ready = ready_mask;
  end

  // Sets ready from this falling edge on, whichever of the two processes runs first.
  task automatic set_ready(input int c, input bit ready);
    ready_mask[c] = ready;
    ctl_slot_ready[c] = ready;
  endtask

  // HANDSHAKE MONITOR
  // ctl_slot_valid stays high until its handshake and is low in slot H0, so each fall is a
  // handshake at the ck_half edge that starts the cycle.

  logic [CHANNELS-1:0] valid_before = '0;
  longint valid_rise [CHANNELS];                // first rise since clear_marks
  int handshake_count [CHANNELS];
  longint handshake_first [CHANNELS];
  longint handshake_last [CHANNELS];

  always @(negedge ck_phy) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (ctl_slot_valid[c] && !valid_before[c] && valid_rise[c] == NEVER)
        valid_rise[c] = cycle;
      if (!ctl_slot_valid[c] && valid_before[c] && rst_phy_n) begin
        if (handshake_count[c] == 0)
          handshake_first[c] = cycle;
        handshake_last[c] = cycle;
        handshake_count[c]++;
      end
    end
    valid_before = ctl_slot_valid;
  end

  function automatic void clear_marks();
    for (int c = 0; c < CHANNELS; c++) begin
      valid_rise[c] = NEVER;
      handshake_count[c] = 0;
      handshake_first[c] = NEVER;
      handshake_last[c] = NEVER;
    end
  endfunction

  // ACKNOWLEDGE WITHOUT REQUEST
  // reg_ack may rise only while reg_req is high.

  always @(posedge reg_ack)
    if (judging && !reg_req)
      fail("reg_ack rose with no request");

  // REGISTER MASTER

  real access_latency_ns = 0.0;                 // reg_req rise to reg_ack seen, latest access

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int waited;
    real requested;
    result = '0;
    @(negedge ck_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    requested = $realtime;
    for (waited = 0; !reg_ack && waited < ACCESS_LIMIT; waited++)
      @(negedge ck_reg);
    access_latency_ns = $realtime - requested;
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

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string label);
    logic [31:0] value;
    reg_read_word(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %04h is %08h, expected %08h", label, address, value, expected));
  endtask

  // RESETS
  // Every reset of the ck_phy family returns the lanes' READ_LATENCY to 32, and the PHY must pulse
  // phy_sync while rst_phy_n is low.

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge ck_phy);
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target)
      @(negedge ck_phy);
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

  // SETUP

  function automatic logic [21:0] dq_codes(input int c, input int dq);
    return phy_code[c*CODE_WIDTH + dq*22 +: 22];
  endfunction

  // Start words: width 16, references and delays well inside their ranges for a sweep of 8 steps
  // either way.
  function automatic logic [31:0] start_word(input int c, input int dq);
    logic [7:0] delay;
    logic [6:0] upper;
    logic [6:0] lower;
    delay = 8'(120 + 2 * dq + c);
    upper = 7'(70 - dq);
    lower = 7'(50 + dq);
    return {4'd0, 6'd16, lower, upper, delay};
  endfunction

  function automatic logic [21:0] start_codes(input int c, input int dq);
    logic [31:0] word;
    word = start_word(c, dq);
    return word[21:0];
  endfunction

  // The word that a 2-D search writes when every point passes: column 7 and row 7 of a
  // full opening, so every code moves one step down and the width is 16.
  function automatic logic [31:0] all_pass_word(input logic [31:0] center);
    return {4'd0, 6'd16, center[21:15] - 7'd1, center[14:8] - 7'd1, center[7:0] - 8'd1};
  endfunction

  task automatic configure_short(input logic [7:0] mask);
    lane_cfg(BROADCAST, CFG_READ_LATENCY, SHORT_LATENCY);
    lane_cfg(BROADCAST, CFG_BURST, 1);
    lane_cfg(BROADCAST, CFG_DWELL, 1);
    for (int c = 0; c < CHANNELS; c++)
      read_latency[c] = SHORT_LATENCY;
    reg_write_word(REG_WINDOW, SHORT_WINDOW);
    reg_write_word(REG_SLOT_SPACING, 1);
  endtask

  task automatic wait_codes(input int c, input int dq, input logic [21:0] codes, input string label);
    for (int i = 0; i < SETTLE_LIMIT; i++) begin
      if (dq_codes(c, dq) == codes)
        return;
      @(negedge ck_phy);
    end
    fail($sformatf("%s: phy_code of channel %0d DQ %0d is %06h, never took %06h", label, c, dq,
                   dq_codes(c, dq), codes));
  endtask

  task automatic write_start(input logic [7:0] mask);
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c])
        for (int dq = 0; dq < DQ_COUNT; dq++)
          reg_write_word(REG_TABLE + 16'((c * 8 + dq) * 4), start_word(c, dq));
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c])
        for (int dq = 0; dq < DQ_COUNT; dq++)
          wait_codes(c, dq, start_word(c, dq), "start table");
  endtask

  task automatic start_sweeps(input logic [7:0] two_d, input logic [7:0] phase);
    for (int c = 0; c < CHANNELS; c++)
      if (two_d[c] || phase[c])
        read_count[c] = 0;
    reg_write_word(REG_START, {16'h0, phase, two_d});
  endtask

  task automatic wait_idle(input logic [7:0] mask, input string label);
    logic [31:0] status;
    for (int polls = 0; polls < 2000; polls++) begin
      reg_read_word(REG_STATUS, status);
      if ((status[7:0] & mask) == 0 && !status[16])
        return;
      #50.0;
    end
    fail($sformatf("%s: STATUS %05h, channels %02h still busy", label, status[16:0], mask));
  endtask

  // TABLE[c*8 + dq] and the lane's codes agree once the lane has had its update window.
  task automatic check_agree(input int c, input int dq, input string label);
    logic [31:0] word;
    reg_read_word(REG_TABLE + 16'((c * 8 + dq) * 4), word);
    if (!word[31])
      fail($sformatf("%s: TABLE[%0d] lost its valid bit", label, c * 8 + dq));
    else if (word[21:0] != dq_codes(c, dq)) begin
      fail($sformatf("%s: TABLE[%0d] is %08h, phy_code of channel %0d DQ %0d is %06h", label,
                     c * 8 + dq, word, c, dq, dq_codes(c, dq)));
      reg_write_word(REG_TABLE + 16'((c * 8 + dq) * 4), word);
      wait_codes(c, dq, word[21:0], "resync");
    end
  endtask

  // The same for the eight DQ of channel c, with one error line.
  task automatic check_channel(input int c, input string label);
    logic [31:0] word;
    logic [7:0] wrong;
    string detail;
    wrong = '0;
    detail = "";
    for (int dq = 0; dq < DQ_COUNT; dq++) begin
      reg_read_word(REG_TABLE + 16'((c * 8 + dq) * 4), word);
      if (!word[31] || word[21:0] != dq_codes(c, dq)) begin
        if (wrong == 0)
          detail = $sformatf("TABLE[%0d] is %08h, phy_code of DQ %0d is %06h", c * 8 + dq, word, dq, dq_codes(c, dq));
        wrong[dq] = 1'b1;
        reg_write_word(REG_TABLE + 16'((c * 8 + dq) * 4), word);
        wait_codes(c, dq, word[21:0], "resync");
      end
    end
    if (wrong != 0)
      fail($sformatf("%s: TABLE and lane differ for DQ %02h of channel %0d, first %s", label, wrong, c, detail));
  endtask

  // CK_HALF PHASE
  // 0 for a ck_half edge that is also a ck_quarter edge, 1 for the other. phase_quarter marks the
  // ck_phy cycle that begins a ck_quarter period.
  longint quarter_start = NEVER;

  always @(negedge ck_phy)
    if (phase_quarter)
      quarter_start = cycle;

  function automatic int phase_quarter_of(input longint edge_cycle);
    return int'(((edge_cycle - quarter_start) % 4 + 4) % 4) / 2;
  endfunction

  // SEARCH TIMING
  // Runs aim at cycles counted from the last read window of a sweep. A search that finds the
  // engine idle starts a fixed time after that window, and searches queued together follow one
  // ck_quarter cycle apart. A 2-D search reads map address a in its cycle a + 1 (a phase search
  // address 80 + a), and its last eight cycles write the table, DQ 0 first. The lane asks for an
  // update window SEARCH_END_LAG cycles before a search that wrote DQ 0 ends, so a calibration
  // search gives the start from ctl_slot_valid and SEARCH_CYCLES.
  localparam int SEARCH_END_LAG = 8;            // ck_phy cycles
  localparam int SEARCH_OVERHEAD = 14;          // ck_quarter cycles besides the map reads
  localparam int AIM_MARGIN = 3;                // a reset this close to a table write may meet it

  // ck_phy cycles from a handshake to the lane's map write, by ck_half phase
  localparam int MAP_WRITE_LAG [2] = '{24, 26};

  longint search_start [2];                     // ck_phy cycles after the last window, by two_d
  int search_length [2];                        // SEARCH_CYCLES

  function automatic int sweep_reads(input bit two_d);
    return two_d ? 256 : 16;
  endfunction

  function automatic longint queued_start(input bit two_d, input int k);
    return search_start[two_d] + 4 * k * (search_length[two_d] + 1);
  endfunction

  function automatic longint search_read_cycle(input bit two_d, input int k, input logic [7:0] address);
    return queued_start(two_d, k) + 4 * ((two_d ? int'(address) : int'(address) - 8'h80) + 1);
  endfunction

  function automatic longint search_write_cycle(input bit two_d, input int k, input int dq);
    return queued_start(two_d, k) + 4 * (search_length[two_d] - 8 + dq);
  endfunction

  task automatic wait_sweep_end(input int c, input bit two_d);
    for (int i = 0; i < 40000 && read_count[c] < sweep_reads(two_d); i++)
      @(negedge ck_phy);
    if (read_count[c] < sweep_reads(two_d))
      fail($sformatf("channel %0d: %0d reads of %0d", c, read_count[c], sweep_reads(two_d)));
  endtask

  // The sweep of channel 0 must give a search that writes TABLE for DQ 0.
  task automatic calibrate_search(input bit two_d);
    logic [31:0] length;
    longint close;
    longint request;
    string label;
    label = two_d ? "2-D" : "phase";
    start_sweeps(two_d ? 8'h01 : 8'h00, two_d ? 8'h00 : 8'h01);
    wait_sweep_end(0, two_d);
    close = window_close[0];
    request = NEVER;
    for (int i = 0; i < 4000 && request == NEVER; i++) begin
      @(negedge ck_phy);
      if (ctl_slot_valid[0])
        request = cycle;
    end
    wait_idle(8'h01, label);
    reg_read_word(REG_SEARCH_CYCLES, length);
    search_length[two_d] = int'(length[9:0]);
    if (request == NEVER) begin
      fail($sformatf("%s calibration search: channel 0 never asked for an update window", label));
      request = close;
    end
    search_start[two_d] = request - close + SEARCH_END_LAG - 4 * search_length[two_d];
    note($sformatf("%s calibration search: %0d ck_quarter cycles from ck_phy cycle %0d after the last window",
                   label, search_length[two_d], search_start[two_d]));
    if (search_length[two_d] != SEARCH_OVERHEAD + sweep_reads(two_d) || search_start[two_d] < 0)
      fail($sformatf("%s calibration search: SEARCH_CYCLES %0d, start %0d cycles after the last window",
                     label, search_length[two_d], search_start[two_d]));
  endtask

  // Sweeps started together end together, so their searches run in channel order.
  task automatic check_closes(input longint close);
    for (int c = 0; c < CHANNELS; c++)
      if (window_close[c] != close)
        fail($sformatf("channel %0d's last window closed at cycle %0d, channel 0's at %0d", c, window_close[c], close));
  endtask

  // RUNS

  // A warm reset swept over the table writes of a search: a 2-D search at its first and last
  // write, a phase search in steps of one ck_phy cycle. The lane's codes before and after each
  // trial show how many DQ the cut search updated, which checks the aim at both ends.
  task automatic reset_sweep(input bit two_d, input int extra_before, input int extra_after, input int stride);
    longint first_write;
    longint last_write;
    logic [21:0] previous [DQ_COUNT];
    int moved;
    string label;
    label = two_d ? "2-D" : "phase";
    calibrate_search(two_d);
    first_write = search_write_cycle(two_d, 0, 0);
    last_write = search_write_cycle(two_d, 0, 7);
    note($sformatf("%s search: table writes %0d to %0d ck_phy cycles after the last window", label,
                   first_write, last_write));
    wait_cycles(300);
    check_channel(0, $sformatf("%s calibration", label));

    for (longint n = first_write - extra_before; n <= last_write + extra_after; n += stride) begin
      for (int dq = 0; dq < DQ_COUNT; dq++)
        previous[dq] = dq_codes(0, dq);
      start_sweeps(two_d ? 8'h01 : 8'h00, two_d ? 8'h00 : 8'h01);
      wait_sweep_end(0, two_d);
      wait_until(window_close[0] + n);
      phy_reset(1'b0);
      configure_short(8'h01);
      wait_cycles(300);
      check_channel(0, $sformatf("%s, reset %0d cycles after the last window", label, n));
      moved = 0;
      for (int dq = 0; dq < DQ_COUNT; dq++)
        moved += dq_codes(0, dq) != previous[dq];
      if ((n <= first_write - AIM_MARGIN && moved != 0) || (n >= last_write + AIM_MARGIN && moved != DQ_COUNT))
        fail($sformatf("%s, reset %0d cycles after the last window: the search updated %0d DQ, so the table writes are not at cycles %0d to %0d",
                       label, n, moved, first_write, last_write));
    end
  endtask

  task automatic run_reset_table();
    configure_short(8'h01);
    write_start(8'h01);
    reset_sweep(1'b1, -1, 0, 27);
    reset_sweep(1'b0, 3, 3, 1);
  endtask

  // PASS_THRESHOLD 0 fails every point and 2 passes every point. A write during a search must
  // leave that search with the value of its start.
  task automatic run_threshold();
    logic [31:0] value;
    int order [CHANNELS];
    int channel;
    longint close;
    bit passes [CHANNELS];
    logic [31:0] expected;
    logic [7:0] moved;
    logic [7:0] wrong;
    logic [31:0] first_word;

    for (int c = 0; c < CHANNELS; c++)
      error_mode[c] = ERRORS_TWO;
    configure_short(8'hFF);
    write_start(8'hFF);
    reg_write_word(REG_PASS_THRESHOLD, 2);
    calibrate_search(1'b0);
    calibrate_search(1'b1);
    write_start(8'h01);

    // Phase searches of channel 0, the write 0 to 96 ns after the search's first map read.
    for (int step = 0; step <= 16; step++) begin
      reg_write_word(REG_PASS_THRESHOLD, 0);
      start_sweeps(8'h00, 8'h01);
      wait_sweep_end(0, 1'b0);
      wait_until(window_close[0] + search_read_cycle(1'b0, 0, 8'h80));
      #(6.0 * step);
      reg_write_word(REG_PASS_THRESHOLD, 2);
      wait_idle(8'h01, "phase");
      reg_read_word(REG_FAIL, value);
      moved = '0;
      for (int dq = 0; dq < DQ_COUNT; dq++)
        moved[dq] = dq_codes(0, dq) != start_codes(0, dq);
      if (value[8:0] != 9'h100 || moved != 0)
        fail($sformatf("phase search, threshold 2 written %0d ns after its first read: FAIL[0] is %03h, expected 100; DQ %02h moved (DQ 0 codes %06h, start %06h)",
                       6 * step, value[8:0], moved, dq_codes(0, 0), start_codes(0, 0)));
      for (int dq = 0; dq < DQ_COUNT; dq++)
        if (moved[dq]) begin
          reg_write_word(REG_TABLE + 16'(dq * 4), start_word(0, dq));
          wait_codes(0, dq, start_word(0, dq), "resync");
        end
    end
    for (int dq = 0; dq < DQ_COUNT; dq++)
      expect_register(REG_TABLE + 16'(dq * 4), start_word(0, dq) | VALID, "after the phase searches");

    // 2-D searches of all channels, one after another. Search k starts with threshold 0 for even
    // k and 2 for odd k, and the next value is written 30 + 120 k ns after its first map read.
    reg_write_word(REG_PASS_THRESHOLD, 0);
    start_sweeps(8'hFF, 8'h00);
    wait_sweep_end(0, 1'b1);
    close = window_close[0];
    check_closes(close);
    for (int k = 0; k < CHANNELS; k++) begin
      channel = k;
      wait_until(close + search_read_cycle(1'b1, k, 8'h00));
      order[k] = channel;
      passes[channel] = k % 2 == 1;
      #(30.0 + 120.0 * k);
      reg_write_word(REG_PASS_THRESHOLD, (k % 2 == 1) ? 0 : 2);
    end
    wait_idle(8'hFF, "2-D");
    wait_cycles(400);
    for (int k = 0; k < CHANNELS; k++) begin
      channel = order[k];
      reg_read_word(REG_FAIL + 16'(channel * 4), value);
      if (value[8:0] != (passes[channel] ? 9'h000 : 9'h0FF))
        fail($sformatf("2-D search %0d (channel %0d, threshold %0d at its start, new value %0d ns after): FAIL is %03h",
                       k, channel, passes[channel] ? 2 : 0, 30 + 120 * k, value[8:0]));
      wrong = '0;
      first_word = '0;
      for (int dq = 0; dq < DQ_COUNT; dq++) begin
        expected = passes[channel] ? all_pass_word(start_word(channel, dq)) : start_word(channel, dq);
        reg_read_word(REG_TABLE + 16'((channel * 8 + dq) * 4), value);
        if (value != (expected | VALID) || dq_codes(channel, dq) != expected[21:0]) begin
          if (wrong == 0)
            first_word = value;
          wrong[dq] = 1'b1;
        end
      end
      if (wrong != 0)
        fail($sformatf("2-D search %0d (channel %0d, threshold %0d at its start, new value %0d ns after): TABLE or codes wrong for DQ %02h, first TABLE word %08h",
                       k, channel, passes[channel] ? 2 : 0, 30 + 120 * k, wrong, first_word));
    end
  endtask

  // A register write of TABLE[c*8] at times around the search's own write of that entry. The
  // lane's codes must equal the table afterwards, whichever write came later.
  task automatic run_table_write();
    longint close;
    logic [31:0] word;
    real offset;

    configure_short(8'hFF);
    write_start(8'hFF);
    calibrate_search(1'b0);
    calibrate_search(1'b1);

    // Phase searches of channel 0, the write 20 to 110 ns after the first map read.
    for (int step = 0; step <= 30; step++) begin
      word = {4'd0, 6'd9, 7'(40 + step % 8), 7'd80, 8'(100 + step)};
      start_sweeps(8'h00, 8'h01);
      wait_sweep_end(0, 1'b0);
      wait_until(window_close[0] + search_read_cycle(1'b0, 0, 8'h80));
      #(20.0 + 3.0 * step);
      reg_write_word(REG_TABLE, word);
      wait_idle(8'h01, "phase");
      wait_cycles(300);
      check_agree(0, 0, $sformatf("phase search, TABLE[0] written %0d ns after its first read", 20 + 3 * step));
    end

    // 2-D searches of all channels, twice. The write to TABLE[c*8] goes out at a time after the
    // search's read of map address F0 that moves by 3.3 ns from one search to the next.
    for (int round = 0; round < 2; round++) begin
      start_sweeps(8'hFF, 8'h00);
      wait_sweep_end(0, 1'b1);
      close = window_close[0];
      check_closes(close);
      for (int k = 0; k < CHANNELS; k++) begin
        wait_until(close + search_read_cycle(1'b1, k, 8'hF0));
        offset = 20.0 + 3.3 * (round * CHANNELS + k);
        word = {4'd0, 6'd7, 7'(30 + k), 7'(90 - k), 8'(60 + 8 * round + k)};
        #(offset);
        reg_write_word(REG_TABLE + 16'(k * 32), word);
      end
      wait_idle(8'hFF, "2-D");
      wait_cycles(300);
      for (int c = 0; c < CHANNELS; c++)
        check_agree(c, 0, $sformatf("2-D search round %0d of channel %0d", round, c));
    end
  endtask

  // A MAP read issued during a search must be served within 272 ck_quarter cycles of waiting,
  // with the next search queued and a lane map write in the cycle in which the search ends.
  // The first channel's search ends first, the tested channel's follows, and the queued
  // channel's waits behind it. The first channel's update request gives the end of its search,
  // and the tested channel's ends SEARCH_CYCLES + 1 ck_quarter cycles later. The held channel's
  // request waits, and its one grant puts its map write in the last cycle of the tested search.
  // The MAP read is of the held channel.
  task automatic map_read_case(input int first, input int tested, input int queued, input int held,
                               input real bound, input real idle_latency);
    logic [31:0] value;
    logic [15:0] address;
    longint first_end;
    longint target;
    longint handshake;
    int length;
    real latency;
    string label;

    label = $sformatf("MAP read of channel %0d during channel %0d's search", held, tested);
    address = REG_MAP + 16'(held * 16'h1000) + 16'h0200;
    set_ready(held, 1'b0);
    start_sweeps(8'(1 << first) | 8'(1 << held), 8'h00);
    #500.0;
    start_sweeps(8'(1 << tested), 8'h00);
    #1000.0;
    start_sweeps(8'(1 << queued), 8'h00);

    wait_sweep_end(first, 1'b1);
    first_end = NEVER;
    for (int i = 0; i < 4000 && first_end == NEVER; i++) begin
      @(negedge ck_phy);
      if (ctl_slot_valid[first])
        first_end = cycle + SEARCH_END_LAG;
    end
    if (first_end == NEVER) begin
      fail($sformatf("%s: channel %0d never asked for an update window after its search", label, first));
      return;
    end
    wait_until(first_end);
    reg_read_word(REG_SEARCH_CYCLES, value);
    length = int'(value[9:0]);
    target = first_end + 4 * (length + 1) - 4;
    note($sformatf("channel %0d's search: %0d ck_quarter cycles, ended at ck_phy cycle %0d", first, length, first_end));

    handshake = NEVER;
    for (int p = 0; p < 2; p++)
      if (target - MAP_WRITE_LAG[p] > cycle + 2 && phase_quarter_of(target - MAP_WRITE_LAG[p]) == p)
        handshake = target - MAP_WRITE_LAG[p];
    if (handshake == NEVER) begin
      fail($sformatf("%s: no ck_half edge puts the map write at the end of the search", label));
      return;
    end
    fork
      begin
        wait_until(handshake - 1);
        set_ready(held, 1'b1);
        @(negedge ck_phy);
        set_ready(held, 1'b0);
      end
    join_none

    // The read goes out at the tested search's read of map address C0.
    wait_until(target + 4 - 4 * (length - 8'hC1));
    reg_read_word(address, value);
    latency = access_latency_ns;
    note($sformatf("%s: reg_ack after %0.1f ns", label, latency));
    if (latency > bound)
      fail($sformatf("%s waited %0.1f ns, bound %0.1f ns (%0d ck_quarter cycles and %0.1f ns)",
                     label, latency, bound, SEARCH_LIMIT, idle_latency));
    ready_mask = '1;
    wait_idle(8'hFF, label);
  endtask

  task automatic run_map_read();
    logic [31:0] value;
    real idle_latency;
    real bound;

    configure_short(8'hFF);

    reg_read_word(REG_MAP + 16'h2000 + 16'h0200, value);
    idle_latency = access_latency_ns;
    bound = idle_latency + SEARCH_LIMIT * quarter_ns() + 10.0;
    note($sformatf("MAP read with the engine idle: %0.1f ns, bound %0.1f ns", idle_latency, bound));

    map_read_case(0, 1, 3, 2, bound, idle_latency);
    map_read_case(4, 5, 7, 6, bound, idle_latency);
  endtask

  // Retrain rounds: enabled idle channels start RETRAIN_STAGGER ck_quarter cycles apart, and
  // together with RETRAIN_STAGGER 0. Each start shows as the lane's first ctl_slot_valid.
  task automatic stagger_round(input int stagger, input logic [7:0] enable, input logic [7:0] busy);
    logic [7:0] expected;
    longint previous;
    int previous_channel;
    string label;
    label = $sformatf("RETRAIN_STAGGER %0d, CONTROL %03h, busy %02h", stagger, {1'b1, enable}, busy);
    phy_reset(1'b0);
    reg_write_word(REG_RETRAIN_STAGGER, stagger);
    reg_write_word(REG_RETRAIN_INTERVAL, 4);
    if (busy != 0)
      start_sweeps(busy, 8'h00);
    wait_cycles(60);
    clear_marks();
    reg_write_word(REG_CONTROL, {23'd0, 1'b1, enable});
    wait_cycles(4 * (64 + 8 * (stagger + 2) + 60));
    reg_write_word(REG_CONTROL, 0);

    expected = enable & ~busy;
    previous = NEVER;
    previous_channel = -1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (busy[c])
        continue;
      if (!expected[c]) begin
        if (valid_rise[c] != NEVER)
          fail($sformatf("%s: channel %0d is not enabled and started", label, c));
        continue;
      end
      if (valid_rise[c] == NEVER) begin
        fail($sformatf("%s: channel %0d never started", label, c));
        continue;
      end
      if (previous != NEVER && valid_rise[c] - previous != 4 * stagger)
        fail($sformatf("%s: channel %0d started %0d ck_phy cycles after channel %0d, expected %0d",
                       label, c, valid_rise[c] - previous, previous_channel, 4 * stagger));
      previous = valid_rise[c];
      previous_channel = c;
    end
  endtask

  task automatic run_stagger();
    stagger_round(20, 8'h81, 8'h00);
    stagger_round(37, 8'hA5, 8'h00);
    stagger_round(45, 8'hFF, 8'h18);
    stagger_round(0, 8'hFF, 8'h00);
    stagger_round(0, 8'hB7, 8'h04);
  endtask

  // At reset settings with ready high, a phase sweep's 64 reads come 26 slots apart (the
  // specification's dwell and sweep time), within SLOT_TOLERANCE on the mean.
  task automatic run_slot_rate();
    real mean;
    clear_marks();
    start_sweeps(8'h00, 8'h04);
    for (int i = 0; i < 40000 && handshake_count[2] < 64; i++)
      @(negedge ck_phy);
    if (handshake_count[2] < 64) begin
      fail($sformatf("phase sweep of channel 2: %0d handshakes", handshake_count[2]));
      return;
    end
    mean = real'(handshake_last[2] - handshake_first[2]) / (2.0 * 63.0);
    note($sformatf("phase sweep of channel 2: 64 handshakes in %0d ck_phy cycles, %0.2f slots a read, %0.2f us a sweep",
                   handshake_last[2] - handshake_first[2], mean, 64.0 * mean * 2.0 * period_ns / 1000.0));
    if (mean > SLOTS_PER_READ + SLOT_TOLERANCE)
      fail($sformatf("phase sweep: %0.2f slots a read, at most %0.1f allowed", mean, SLOTS_PER_READ + SLOT_TOLERANCE));
    wait_idle(8'h04, "slot rate");
  endtask

  // rst_reg_n alone meets a TABLE write to entry 1 at times from 0.3 to 11 ns after the core
  // side has raised access_valid, which is the third ck_quarter edge after the ck_reg edge that
  // takes reg_req (two synchronizer flops and the access flop). The write is performed once or
  // not at all, and nothing else is written. The operands' hold is asserted in the RTL.
  task automatic run_reg_reset_access();
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] value;
    int edges;

    old_word = 32'h0123_4567;
    new_word = 32'h0000_01FF;
    reg_write_word(REG_TABLE, start_word(0, 0));
    reg_write_word(REG_TABLE + 16'h0008, start_word(0, 2));
    for (int step = 0; step < 24; step++) begin
      reg_write_word(REG_TABLE + 16'h0004, old_word);
      @(negedge ck_reg);
      reg_write = 1'b1;
      reg_addr = REG_TABLE + 16'h0004;
      reg_wdata = new_word;
      reg_req = 1'b1;
      @(posedge ck_reg);
      @(posedge ck_phy);
      edges = 0;
      while (edges < 3) begin
        @(negedge ck_phy);
        if (phase_quarter)
          edges++;
      end
      #(0.3 + 0.47 * step);
      rst_reg_n = 1'b0;
      reg_req = 1'b0;
      #(6.0 + 3.1 * (step % 3));
      rst_reg_n = 1'b1;
      #150.0;
      reg_read_word(REG_TABLE + 16'h0004, value);
      if (value != (old_word | VALID) && value != (new_word | VALID))
        fail($sformatf("reset %0.2f ns into the access: TABLE[1] is %08h", 0.3 + 0.47 * step, value));
      expect_register(REG_CONTROL, 0, $sformatf("reset %0.2f ns into the access", 0.3 + 0.47 * step));
      expect_register(REG_TABLE, start_word(0, 0) | VALID, $sformatf("reset %0.2f ns into the access", 0.3 + 0.47 * step));
      expect_register(REG_TABLE + 16'h0008, start_word(0, 2) | VALID,
                      $sformatf("reset %0.2f ns into the access", 0.3 + 0.47 * step));
    end
    expect_register(REG_RETRAIN_STAGGER, 256, "after the resets");
    expect_register(REG_PASS_THRESHOLD, 0, "after the resets");
    expect_register(REG_WINDOW, 16, "after the resets");
    wait_cycles(300);
    check_agree(0, 1, "after the resets");
  endtask

  // Short rst_reg_n pulses. (a) rst_phy_n with a pulse 0 to 3 ck_phy cycles later is a cold
  // reset. (b) A MAP read waits for a 2-D search when the pulse drops it, and a write 30 to 60
  // ck_phy cycles later is served at once and reads back.
  task automatic run_reg_reset_pulse();
    logic [31:0] value;
    real idle_latency;
    real width;

    for (int trial = 0; trial < 16; trial++) begin
      width = 0.3 + 0.0867 * trial;
      reg_write_word(REG_TABLE, start_word(0, 0));
      reg_write_word(REG_TABLE + 16'(13 * 4), start_word(1, 5));
      wait_codes(0, 0, start_word(0, 0), "cold");
      wait_codes(1, 5, start_word(1, 5), "cold");
      @(negedge ck_phy);
      #(0.29 * (trial % 3));
      rst_phy_n = 1'b0;
      for (int c = 0; c < CHANNELS; c++)
        read_latency[c] = 32;
      #((trial % 4) * period_ns + 0.13 * (trial / 4));
      rst_reg_n = 1'b0;
      #(width);
      rst_reg_n = 1'b1;
      wait_cycles(6);
      pulse_sync();
      wait_cycles(10);
      #0.211;
      rst_phy_n = 1'b1;
      wait_cycles(12);
      if (phy_code != '0)
        fail($sformatf("rst_phy_n and a %0.2f ns rst_reg_n pulse %0d cycles later: phy_code is not 0",
                       width, trial % 4));
      expect_register(REG_TABLE, 0, $sformatf("cold reset, pulse of %0.2f ns %0d cycles later", width, trial % 4));
      expect_register(REG_TABLE + 16'(13 * 4), 0,
                      $sformatf("cold reset, pulse of %0.2f ns %0d cycles later", width, trial % 4));
    end

    // A core side that misses a pulse keeps the dropped read, and the next request then changes
    // the operands under it, which the RTL's assertion stops at once. The run therefore ends here
    // when the cold resets already failed, so that it reports them.
    if (error_count > 0)
      return;

    configure_short(8'hFF);
    reg_write_word(REG_RETRAIN_STAGGER, 16'h0055);
    idle_latency = access_latency_ns;
    note($sformatf("register write with the engine idle: %0.1f ns", idle_latency));

    start_sweeps(8'hFF, 8'h00);
    wait_sweep_end(0, 1'b1);
    clear_marks();
    for (int k = 1; k < CHANNELS; k++) begin
      for (int i = 0; i < 4000 && valid_rise[k - 1] == NEVER; i++)
        @(negedge ck_phy);
      if (valid_rise[k - 1] == NEVER) begin
        fail($sformatf("pulses: channel %0d never asked for an update window after its search", k - 1));
        break;
      end
      wait_until(valid_rise[k - 1] + SEARCH_END_LAG + 8);
      @(negedge ck_reg);
      reg_write = 1'b0;
      reg_addr = REG_MAP + 16'(((k + 1) % CHANNELS) * 16'h1000) + 16'h0400;
      reg_wdata = '0;
      reg_req = 1'b1;
      #(60.0 + 1.37 * k);
      width = 0.3 + 0.2167 * (k - 1);
      if (reg_ack)
        fail($sformatf("pulse of %0.2f ns: the MAP read was served before the pulse", width));
      rst_reg_n = 1'b0;
      reg_req = 1'b0;
      #(width);
      rst_reg_n = 1'b1;
      wait_cycles(30 + (k * 11) % 31);
      reg_write_word(REG_RETRAIN_STAGGER, 32'(16'h0100 + k));
      if (access_latency_ns > idle_latency + 80.0)
        fail($sformatf("pulse of %0.2f ns: the write was acknowledged after %0.1f ns", width, access_latency_ns));
      expect_register(REG_RETRAIN_STAGGER, 32'(16'h0100 + k), $sformatf("pulse of %0.2f ns", width));
    end
    wait_idle(8'hFF, "pulses");
  endtask

  // MAIN

  initial begin
    logic [31:0] value;
    build_pattern();
    clear_marks();
    for (int c = 0; c < CHANNELS; c++) begin
      noise_state[c] = {32'h9E37_79B9, 32'(c + 1) * 32'h85EB_CA6B};
      read_latency[c] = 32;
      error_mode[c] = ERRORS_NONE;
      beat1_due[c] = 1'b0;
      burst_first[c] = NEVER;
      burst_length[c] = 0;
      window_close[c] = NEVER;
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

    if (test_name == "reset_table")
      run_reset_table();
    else if (test_name == "threshold")
      run_threshold();
    else if (test_name == "table_write")
      run_table_write();
    else if (test_name == "map_read")
      run_map_read();
    else if (test_name == "stagger")
      run_stagger();
    else if (test_name == "slot_rate")
      run_slot_rate();
    else if (test_name == "reg_reset_access")
      run_reg_reset_access();
    else if (test_name == "reg_reset_pulse")
      run_reg_reset_pulse();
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
    #400_000.0;
    fail("watchdog: the run took more than 400 us of simulated time");
    $display("BENCH FAIL: %s timed out", test_name);
    $finish;
  end

endmodule
