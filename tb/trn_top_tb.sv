// Self-checking top-level testbench of trn_top with PHY, controller and register-master models.
`timescale 1ns/1ps

module trn_top_tb;

  // SIZES AND ENCODINGS

  localparam int CHANNELS = 8;
  localparam int DQ_COUNT = 8;
  localparam int SYMBOLS = 20;
  localparam int SYMBOLS_CHECKED = 20;
  localparam int READ_MULT = 1;
  localparam int RX_WIDTH = 320;
  localparam int CODE_WIDTH = 176;
  localparam int MAX_BURST = 15;
  localparam int RING_SIZE = 512;
  localparam int GRANT_HISTORY = 4;
  localparam int GRANT_LATENCY = 3;             // ck_half cycles, handshake to beat0
  localparam int SEARCH_LIMIT = 272;            // ck_quarter cycles
  localparam int PIPELINE_ALLOWANCE = 16;       // ck_quarter cycles of count, transfer and request pipelines
  localparam int ACCESS_TIMEOUT = 2000;         // ck_reg cycles
  localparam real PROMPT_NS = 200.0;            // request to acknowledge of an access that waits for nothing
  localparam real SEARCH_WAIT_NS = 272 * 4 * 0.94118;   // a map read may wait out one search of another channel
  localparam real TEST_ACCESS_NS = 20.0;        // functional mode needs three ck_reg edges for the acknowledge alone
  localparam int MAX_ERRORS = 40;
  localparam logic [39:0] CHECKED_BITS = 40'((64'h1 << (2 * SYMBOLS_CHECKED)) - 1);
  localparam logic [39:0] LOWER_BITS = 40'h55_5555_5555;
  localparam int RETRAIN_QUIET = 2048;          // ck_quarter cycles watched with RETRAIN_INTERVAL at 0
  localparam int RETRAIN_SHORT = 4;             // RETRAIN_INTERVAL that ends the quiet span
  localparam int SPACING_LONG = 48;             // ck_half cycles, longer than one training read
  localparam longint NEVER = -1000000;
  localparam longint FAR = 64'h3FFF_FFFF_FFFF_FFFF;

  localparam logic [7:0] COMMAND_IDLE = 8'h00;
  localparam logic [7:0] COMMAND_READ = 8'hC5;

  localparam int BURST_NONE = 0;
  localparam int BURST_TRAINING = 1;
  localparam int BURST_LIVE = 2;

  localparam int HOLD_ONE = 0;
  localparam int HOLD_TWO = 1;
  localparam int HOLD_FIVE = 2;
  localparam int HOLD_RANDOM = 3;
  localparam int HOLD_PARKED = 4;              // ready high whenever the channel is read-silent

  localparam int EXPECT_KEEP = 0;              // codes must not change
  localparam int EXPECT_CASE = 1;              // case files give the result
  localparam int EXPECT_ANY = 2;               // result read back from TABLE afterwards

  localparam int STATE_IDLE = 0;
  localparam int STATE_DRAIN = 1;
  localparam int STATE_HOLD = 2;

  // REGISTER MAP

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

  localparam logic [31:0] ID_VALUE = 32'h5452_4E02;
  localparam logic [31:0] TABLE_BITS = 32'h8FFF_FFFF;  // valid and table word

  localparam int CFG_SEED = 8'h00;
  localparam int CFG_READ_LATENCY = 8'h08;
  localparam int CFG_BURST = 8'h09;
  localparam int CFG_DWELL = 8'h0A;
  localparam int CFG_SETTLE = 8'h0B;
  localparam int CFG_STEPS = 8'h0C;
  localparam int CFG_TRAINED = 8'h10;
  localparam int BROADCAST = 8;

  // DUT PINS

  logic ck_phy = 1'b0;
  logic ck_reg = 1'b0;
  logic phy_sync = 1'b0;
  logic rst_phy_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [CHANNELS*RX_WIDTH-1:0] phy_rx_data = '0;
  logic [CHANNELS-1:0] ctl_slot_ready = '0;
  logic [CHANNELS-1:0] ctl_refresh = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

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
    .ctl_refresh    (ctl_refresh),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .ck_reg         (ck_reg),
    .rst_phy_n      (rst_phy_n),
    .rst_reg_n      (rst_reg_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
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

  // ck_reg starts at an odd offset so that its edges wander across the ck_phy cycle.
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

  // LOOP BOUNDS
  // Bench loops run to these variables rather than to the constants. Verilator inlines every task and
  // function where it is called and unrolls loops with constant bounds, and the unrolled copies made the
  // generated C++ too large to compile.

  int channel_count = CHANNELS;
  int dq_count = DQ_COUNT;
  int entry_count = 64;
  int eye_count = 128;
  int burst_cycles = MAX_BURST;
  int symbol_count = SYMBOLS;
  int ring_size = RING_SIZE;
  int grant_count = GRANT_HISTORY;

  // RUN STATE

  string test_name = "";
  int error_count = 0;
  bit judging = 1'b0;
  bit run_finished = 1'b0;

  // CASE DATA

  logic [31:0] case_cfg [0:7];
  logic [47:0] case_eye [0:127];
  logic [31:0] case_start [0:63];
  logic [31:0] case_table [0:63];
  logic [127:0] case_map [0:2047];
  logic [31:0] case_fail [0:7];
  string case_name = "";
  int case_dwell = 1;
  int case_burst = 2;
  int case_delay_step = 1;
  int case_ref_step = 1;
  int case_threshold = 0;
  int case_sweep_type = 0;
  int case_read_latency = 32;
  int case_settle = 5;

  // PHASE TRACKING
  // phase_origin is the ck_phy edge of a ck_quarter rise in the PHY's phase; ck_half rises on the same parity.

  bit phase_known = 1'b0;
  longint phase_origin = 0;
  bit sync_request = 1'b0;
  int sync_shift = 0;
  bit sync_pending = 1'b0;
  longint sync_capture = NEVER;
  longint sync_origin_next = NEVER;
  longint last_quarter_mark = NEVER;
  longint last_half_mark = NEVER;

  // RESET TRACKING

  bit phy_reset_active = 1'b0;
  longint reset_excuse_from = NEVER;
  longint reset_excuse_until = NEVER;
  longint reset_assert_cycle = NEVER;
  longint valid_low_from = FAR;
  longint reg_check_from = FAR;
  longint release_cycle = NEVER;             // ck_phy cycle in which rst_phy_n last rose

  // LANE CONFIGURATION AS WRITTEN, AND AS LATCHED BY THE RUNNING SWEEP

  logic [14:0] cfg_seed [CHANNELS][DQ_COUNT];
  int cfg_read_latency [CHANNELS];
  int cfg_burst [CHANNELS];
  int cfg_dwell [CHANNELS];
  int cfg_settle [CHANNELS];
  int cfg_steps [CHANNELS];

  logic [14:0] seed_active [CHANNELS][DQ_COUNT];
  int rl_active [CHANNELS];
  int bl_active [CHANNELS];
  int dwell_active [CHANNELS];
  int steps_active [CHANNELS];
  logic [CODE_WIDTH-1:0] sweep_center [CHANNELS];

  // TOP REGISTERS AS WRITTEN

  int spacing_value = 16;
  int window_value = 16;
  int refresh_limit_value = 0;
  int spacing_check = 16;

  // PHY MODEL
  // The device's pattern is the lane's unless seed_skew is set, which gives it another seed.

  logic [47:0] eye_active [0:127];
  logic [39:0] pattern [CHANNELS][DQ_COUNT][MAX_BURST];
  logic [39:0] lane_pattern [CHANNELS][DQ_COUNT][MAX_BURST];
  logic [14:0] seed_skew [CHANNELS][DQ_COUNT];
  bit pattern_stale [CHANNELS];
  int ring_kind [CHANNELS][RING_SIZE];
  int ring_beat [CHANNELS][RING_SIZE];
  longint ring_start [CHANNELS][RING_SIZE];
  longint ring_command [CHANNELS][RING_SIZE];
  logic [63:0] noise_state [CHANNELS];
  int settle_cycles = 20;
  int live_burst = 2;

  // CONTROLLER MODEL

  int ready_mode [CHANNELS];
  int traffic_percent [CHANNELS];             // live reads in any free slot
  int window_burst_percent [CHANNELS];        // live reads in the first free slots after a window
  int window_burst_slots = 4;
  int controller_window [CHANNELS];
  int controller_silence [CHANNELS];
  int controller_state [CHANNELS];
  int hold_left [CHANNELS];
  bit draining [CHANNELS];
  longint last_live_start [CHANNELS];
  longint live_allowed_from [CHANNELS];
  bit refresh_enabled = 1'b0;
  int refresh_gap_min = 60;
  int refresh_gap_max = 120;
  int refresh_left [CHANNELS];
  int refresh_guard [CHANNELS];
  longint next_refresh [CHANNELS];
  bit refresh_prev [CHANNELS];
  bit valid_prev [CHANNELS];
  bit valid_seen [CHANNELS];
  bit handshake_prev [CHANNELS];
  longint last_handshake [CHANNELS];
  int grants_since_refresh [CHANNELS];
  bit controller_hold = 1'b1;
  int spacing_bound = 0;                      // handshakes within two slots of the spacing
  int limit_reached = 0;                      // handshakes that used up the refresh limit
  int exact_spacing [CHANNELS];               // handshakes exactly the spacing after the one before

  // COMMANDS AND SWEEPS

  bit beat0_due [CHANNELS];
  longint beat0_cycle [CHANNELS];
  bit beat1_due [CHANNELS];
  longint grant_edge [CHANNELS][GRANT_HISTORY];
  bit grant_training [CHANNELS][GRANT_HISTORY];
  int grant_burst [CHANNELS][GRANT_HISTORY];
  int grant_latency [CHANNELS][GRANT_HISTORY];
  int grant_head [CHANNELS];
  bit sweep_running [CHANNELS];
  bit sweep_phase [CHANNELS];
  int command_count [CHANNELS];
  int command_total [CHANNELS];
  longint first_command [CHANNELS];
  longint sweep_end [CHANNELS];
  longint update_request [CHANNELS];
  int worst_latency = 0;

  // CODES

  logic [CODE_WIDTH-1:0] code_seen [CHANNELS];
  logic [CODE_WIDTH-1:0] home_code [CHANNELS];
  logic [CODE_WIDTH-1:0] expected_code [CHANNELS];
  bit accept_any_code [CHANNELS];
  longint last_code_change [CHANNELS];
  longint valid_rise [CHANNELS];
  bit chain_open [CHANNELS];
  longint chain_end [CHANNELS];

  // EXPECTED REGISTERS

  logic [31:0] expected_table [0:63];
  logic [31:0] expected_fail [CHANNELS];

  // CODES WRITTEN OVER LANE_CFG TRAINED

  logic [21:0] stray_code [CHANNELS][DQ_COUNT];
  bit stray_armed [CHANNELS][DQ_COUNT];

  // REGISTER PORT MONITOR AND MASTER

  bit ack_seen = 1'b0;
  bit req_seen = 1'b0;
  bit request_is_read = 1'b0;
  int acks_in_request = 0;
  logic [31:0] read_data_at_ack = '0;
  bit access_pending = 1'b0;
  bit access_write = 1'b0;
  logic [15:0] access_address = '0;
  logic [31:0] access_data = '0;
  logic [31:0] access_result = '0;
  bit access_completed = 1'b0;
  real request_time = 0.0;
  longint request_cycle = 0;
  real ack_time = 0.0;
  longint ack_cycle = 0;
  longint map_first_ack = 0;

  // REPORTING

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

  function automatic int max_of(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int min_of(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  function automatic longint max_long(input longint a, input longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic int channels_in(input logic [7:0] mask);
    int count;
    count = 0;
    for (int c = 0; c < channel_count; c++)
      count += mask[c];
    return (count == 0) ? 1 : count;
  endfunction

  function automatic bit on_quarter(input longint m);
    return ((m - phase_origin) & 3) == 0;
  endfunction

  function automatic bit on_half(input longint m);
    return ((m - phase_origin) & 1) == 0;
  endfunction

  function automatic bit in_transition();
    return sync_pending && cycle >= sync_capture;
  endfunction

  function automatic bit reset_excused(input longint m);
    return m >= reset_excuse_from && m <= reset_excuse_until;
  endfunction

  // PATTERN AND EYES

  function automatic void build_pattern(input int c);
    logic [14:0] state;
    logic [39:0] bits;
    logic b1;
    logic b0;
    for (int dq = 0; dq < dq_count; dq++) begin
      for (int device = 0; device < 2; device++) begin
        state = device ? seed_active[c][dq] ^ seed_skew[c][dq] : seed_active[c][dq];
        for (int k = 0; k < burst_cycles; k++) begin
          for (int s = 0; s < symbol_count; s++) begin
            b1 = state[14];
            state = {state[13:0], state[14] ^ state[13]};
            b0 = state[14];
            state = {state[13:0], state[14] ^ state[13]};
            bits[s*2] = b1 | b0;
            bits[s*2+1] = b1 & b0;
          end
          if (device)
            pattern[c][dq][k] = bits;
          else
            lane_pattern[c][dq][k] = bits;
        end
      end
    end
  endfunction

  function automatic int eye_distance(input logic [47:0] eye, input int delay, input int reference);
    int delay_low;
    int delay_high;
    int shift;
    int low;
    int high;
    int outside_delay;
    int outside_reference;
    delay_low = eye[47:40];
    delay_high = eye[39:32];
    shift = ($signed(eye[15:8]) * (delay - delay_low)) >>> 3;
    low = int'(eye[31:24]) + shift;
    high = int'(eye[23:16]) + shift;
    outside_delay = max_of(0, max_of(delay_low - delay, delay - delay_high));
    outside_reference = max_of(0, max_of(low - reference, reference - high));
    return outside_delay + outside_reference;
  endfunction

  function automatic logic [39:0] error_mask(input int c, input int dq, input logic [21:0] code);
    logic [39:0] mask;
    int lower_errors;
    int upper_errors;
    lower_errors = min_of(SYMBOLS, 4 * eye_distance(eye_active[c*16 + dq*2], code[7:0], code[21:15]));
    upper_errors = min_of(SYMBOLS, 4 * eye_distance(eye_active[c*16 + dq*2 + 1], code[7:0], code[14:8]));
    mask = 40'h55_5555_5555 & 40'((64'h1 << (2 * lower_errors)) - 1);
    mask = mask | (40'hAA_AAAA_AAAA & 40'((64'h1 << (2 * upper_errors)) - 1));
    return mask;
  endfunction

  // Map word from the PHY error rule. Each checked slicer bit that differs from the lane's own pattern
  // counts, so a device seed other than the lane's gives counts that are not multiples of 4.
  function automatic logic [127:0] point_word(input int c, input int address);
    logic [127:0] word;
    logic [21:0] center;
    logic [21:0] code;
    logic [39:0] mask;
    logic [39:0] eye_bits;
    int d;
    int r;
    int delay;
    int reference [2];
    int errors;
    d = address & 15;
    r = address >> 4;
    for (int dq = 0; dq < dq_count; dq++) begin
      center = sweep_center[c][dq*22 +: 22];
      delay = int'(center[7:0]) + (d - 8) * (steps_active[c] & 15);
      reference[0] = int'(center[21:15]) + (r - 8) * ((steps_active[c] >> 4) & 15);
      reference[1] = int'(center[14:8]) + (r - 8) * ((steps_active[c] >> 4) & 15);
      code = {7'(reference[0]), 7'(reference[1]), 8'(delay)};
      mask = error_mask(c, dq, code);
      for (int upper = 0; upper < 2; upper++) begin
        eye_bits = CHECKED_BITS & (upper ? ~LOWER_BITS : LOWER_BITS);
        errors = 0;
        for (int k = 0; k < bl_active[c]; k++)
          errors += $countones((pattern[c][dq][k] ^ mask ^ lane_pattern[c][dq][k]) & eye_bits);
        if (delay < 0 || delay > 255 || reference[upper] < 0 || reference[upper] > 127)
          word[(dq*2 + upper)*8 +: 8] = 8'hFF;
        else
          word[(dq*2 + upper)*8 +: 8] = 8'(min_of(255, dwell_active[c] * READ_MULT * errors));
      end
    end
    return word;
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

  function automatic bit codes_trained(input int c, input logic [CODE_WIDTH-1:0] code);
    logic [21:0] value;
    if (accept_any_code[c])
      return 1'b1;
    for (int dq = 0; dq < dq_count; dq++) begin
      value = code[dq*22 +: 22];
      if (value != home_code[c][dq*22 +: 22] && value != expected_code[c][dq*22 +: 22])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // BURST SCHEDULE

  function automatic void schedule_burst(input int c, input int kind, input longint command, input longint first,
                                         input int length);
    int index;
    for (int k = 0; k < length; k++) begin
      index = int'((first + k) & (RING_SIZE - 1));
      if (ring_kind[c][index] != BURST_NONE && judging)
        fail($sformatf("channel %0d: training and live bursts overlap at ck_phy cycle %0d", c, first + k));
      ring_kind[c][index] = kind;
      ring_beat[c][index] = k;
      ring_start[c][index] = first;
      ring_command[c][index] = command;
    end
  endfunction

  // PHY RECEIVE DATA

  function automatic void drive_receive(input int c);
    int index;
    int kind;
    int beat;
    bit orphan;
    index = int'(cycle & (RING_SIZE - 1));
    kind = ring_kind[c][index];
    beat = ring_beat[c][index];

    // A reset drops the sweep, so bursts of reads issued just before it are no longer counted.
    orphan = ring_command[c][index] <= reset_assert_cycle + 16 && cycle >= reset_assert_cycle;
    if (kind == BURST_TRAINING) begin
      if (judging && !orphan && beat == 0 && cycle - last_code_change[c] < settle_cycles) begin
        fail($sformatf("channel %0d: training burst sampled %0d ck_phy cycles after a code change", c,
                       cycle - last_code_change[c]));
      end
      if (judging && !orphan && beat > 0 && last_code_change[c] > ring_start[c][index]) begin
        fail($sformatf("channel %0d: phy_code changed during a training burst", c));
      end
      for (int dq = 0; dq < dq_count; dq++)
        phy_rx_data[c*RX_WIDTH + dq*40 +: 40] = pattern[c][dq][beat] ^ error_mask(c, dq, code_seen[c][dq*22 +: 22]);
    end else begin
      drive_noise(c);
      if (kind == BURST_LIVE && judging) begin
        if (!codes_trained(c, code_seen[c])) begin
          fail($sformatf("channel %0d: live burst sampled under phy_code %0h that is not trained", c, code_seen[c]));
        end
        if (cycle - last_code_change[c] < settle_cycles) begin
          fail($sformatf("channel %0d: live burst sampled %0d ck_phy cycles after a code change", c,
                         cycle - last_code_change[c]));
        end
      end
    end
    ring_kind[c][index] = BURST_NONE;
  endfunction

  // PHASE OUTPUTS

  function automatic void check_phase_outputs();
    bit old_quarter;
    bit old_half;
    bit new_quarter;
    bit new_half;
    if (!judging || !phase_known)
      return;
    if (phase_quarter) begin
      if (cycle - last_quarter_mark < 4)
        fail($sformatf("ck_quarter period of %0d ck_phy cycles", cycle - last_quarter_mark));
      last_quarter_mark = cycle;
    end
    if (phase_half) begin
      if (cycle - last_half_mark < 2)
        fail($sformatf("ck_half period of %0d ck_phy cycles", cycle - last_half_mark));
      last_half_mark = cycle;
    end
    old_quarter = on_quarter(cycle);
    old_half = on_half(cycle);
    if (in_transition()) begin
      new_quarter = ((cycle - sync_origin_next) & 3) == 0;
      new_half = ((cycle - sync_origin_next) & 1) == 0;
      if (phase_quarter && !new_quarter && !(old_quarter && cycle < sync_capture + 5))
        fail("phase_quarter high off both the old and the new phase after phy_sync");
      if (cycle >= sync_capture + 6) begin
        if (phase_half != new_half)
          fail($sformatf("phase_half is %0b at T0+%0d after phy_sync", phase_half, cycle - sync_capture));
      end else if (phase_half && !new_half && !(old_half && cycle < sync_capture + 5))
        fail("phase_half high off both the old and the new phase after phy_sync");
    end else begin
      if (phase_quarter != old_quarter)
        fail($sformatf("phase_quarter is %0b out of the PHY's ck_quarter phase", phase_quarter));
      if (phase_half != old_half)
        fail($sformatf("phase_half is %0b out of the PHY's ck_half phase", phase_half));
    end
  endfunction

  function automatic void step_phase();
    if (sync_pending && cycle == sync_origin_next) begin
      phase_origin = sync_origin_next;
      phase_known = 1'b1;
      sync_pending = 1'b0;
    end
  endfunction

  // A pulse driven in cycle n is captured at edge n + 1 (T0), and the new ck_quarter phase starts at T0 + 8.
  function automatic void drive_sync();
    if (phy_sync) begin
      phy_sync = 1'b0;
      return;
    end
    if (sync_request && (!phase_known || ((cycle + 9 - phase_origin) & 3) == sync_shift)) begin
      phy_sync = 1'b1;
      sync_request = 1'b0;
      sync_capture = cycle + 1;
      sync_origin_next = cycle + 9;
      sync_pending = 1'b1;
    end
  endfunction

  // REGISTER PORT

  function automatic void check_register_port();
    if (!judging || !rst_reg_n || cycle < reg_check_from) begin
      ack_seen = reg_ack;
      req_seen = reg_req;
      acks_in_request = reg_ack ? 1 : 0;
      read_data_at_ack = reg_rdata;
      return;
    end
    if (reg_req && !req_seen) begin
      acks_in_request = 0;
      request_is_read = !reg_write;
    end
    if (reg_ack && !ack_seen) begin
      if (!reg_req)
        fail("reg_ack rose while reg_req was low");
      acks_in_request++;
      if (acks_in_request > 1)
        fail("two acknowledges for one register request");
      read_data_at_ack = reg_rdata;
    end
    if (!reg_ack && ack_seen && reg_req)
      fail("reg_ack fell while reg_req was still high");
    if (reg_ack && reg_req && request_is_read && reg_rdata != read_data_at_ack)
      fail("reg_rdata changed while reg_ack was high");
    if (!reg_req && req_seen && acks_in_request != 1)
      fail("register request ended without exactly one acknowledge");
    ack_seen = reg_ack;
    req_seen = reg_req;
  endfunction

  // CODES

  function automatic bit code_change_allowed(input int c, input longint m);
    longint handshake_edge;
    longint close;
    for (int i = 0; i < grant_count; i++) begin
      handshake_edge = grant_edge[c][i];
      if (handshake_edge == NEVER)
        continue;
      if (m > handshake_edge + 2 && m <= handshake_edge + 6)
        return 1'b1;
      if (grant_training[c][i]) begin
        close = handshake_edge + 2 * GRANT_LATENCY + grant_latency[c][i] + grant_burst[c][i];
        if (m > close && m <= close + 4)
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void close_chain(input int c);
    logic [21:0] value;
    for (int dq = 0; dq < dq_count; dq++) begin
      value = code_seen[c][dq*22 +: 22];
      if (!accept_any_code[c] && value != home_code[c][dq*22 +: 22] && value != expected_code[c][dq*22 +: 22])
        fail($sformatf("channel %0d DQ %0d: phy_code %06h after the window, trained %06h, new %06h", c, dq,
                       value, home_code[c][dq*22 +: 22], expected_code[c][dq*22 +: 22]));
    end
    home_code[c] = code_seen[c];
    chain_open[c] = 1'b0;
  endfunction

  // The table is the only path to a lane's trained codes, so a code written over LANE_CFG TRAINED
  // must never reach the pins.
  function automatic void check_stray(input int c);
    for (int dq = 0; dq < dq_count; dq++)
      if (stray_armed[c][dq] && code_seen[c][dq*22 +: 22] == stray_code[c][dq])
        fail($sformatf("channel %0d DQ %0d: phy_code took %06h, which was written over LANE_CFG TRAINED", c, dq,
                       stray_code[c][dq]));
  endfunction

  function automatic void check_codes(input int c);
    if (phy_code[c*CODE_WIDTH +: CODE_WIDTH] != code_seen[c]) begin
      if (judging && !reset_excused(cycle)) begin
        if (!in_transition() && !on_quarter(cycle))
          fail($sformatf("channel %0d: phy_code changed off the ck_quarter phase", c));
        if (!code_change_allowed(c, cycle))
          fail($sformatf("channel %0d: phy_code changed outside the code steps of a window", c));
      end
      code_seen[c] = phy_code[c*CODE_WIDTH +: CODE_WIDTH];
      last_code_change[c] = cycle;
      check_stray(c);
    end
    if (judging && chain_open[c] && cycle >= chain_end[c])
      close_chain(c);
  endfunction

  function automatic void check_valid_phase(input int c);
    if (ctl_slot_valid[c] != valid_seen[c]) begin
      if (judging && phase_known && !in_transition() && !on_half(cycle))
        fail($sformatf("channel %0d: ctl_slot_valid changed off the ck_half phase", c));
      valid_seen[c] = ctl_slot_valid[c];
      if (valid_seen[c])
        valid_rise[c] = cycle;
    end
  endfunction

  // COMMANDS

  function automatic void check_command(input int c);
    logic [7:0] command;
    int latency;
    command = phy_cmd[c*8 +: 8];
    if (beat1_due[c]) begin
      beat1_due[c] = 1'b0;
      if (judging && command != {~4'(bl_active[c]), 4'(bl_active[c])})
        fail($sformatf("channel %0d: beat1 %02h after beat0, expected %02h", c, command, {~4'(bl_active[c]), 4'(bl_active[c])}));
      for (int i = 0; i < grant_count; i++)
        if (grant_edge[c][i] == cycle - 1 - 2 * GRANT_LATENCY)
          grant_burst[c][i] = (command[3:0] == 0) ? 1 : int'(command[3:0]);
      schedule_burst(c, BURST_TRAINING, cycle - 1, cycle - 1 + rl_active[c], (command[3:0] == 0) ? 1 : int'(command[3:0]));
      return;
    end

    if (command == COMMAND_READ) begin
      beat1_due[c] = 1'b1;
      if (judging) begin
        if (last_handshake[c] != NEVER) begin
          latency = int'((cycle - last_handshake[c] + 1) / 2);
          worst_latency = max_of(worst_latency, latency);
        end
        if (!(beat0_due[c] && beat0_cycle[c] == cycle))
          fail($sformatf("channel %0d: beat0 not exactly %0d ck_half cycles after a handshake", c, GRANT_LATENCY));
        if (!sweep_running[c] && !reset_excused(cycle))
          fail($sformatf("channel %0d: training read while no sweep runs", c));
      end
      for (int i = 0; i < grant_count; i++)
        if (grant_edge[c][i] == cycle - 2 * GRANT_LATENCY)
          grant_training[c][i] = 1'b1;
      beat0_due[c] = 1'b0;
      if (sweep_running[c]) begin
        command_count[c]++;
        if (command_count[c] == 1)
          first_command[c] = cycle;
        if (command_count[c] > command_total[c] && judging)
          fail($sformatf("channel %0d: training read %0d of a sweep of %0d", c, command_count[c], command_total[c]));
        if (command_count[c] == command_total[c])
          sweep_end[c] = cycle + rl_active[c] + bl_active[c];
      end
    end else if (command != COMMAND_IDLE && judging) begin
      fail($sformatf("channel %0d: phy_cmd %02h is neither idle nor beat0", c, command));
    end

    if (beat0_due[c] && cycle >= beat0_cycle[c]) begin
      beat0_due[c] = 1'b0;
      if (judging && sweep_running[c] && command_count[c] > 0 && command_count[c] < command_total[c] &&
          !reset_excused(cycle))
        fail($sformatf("channel %0d: grant without a training read in the middle of a sweep", c));
    end
  endfunction

  // CONTROLLER

  function automatic void record_handshake(input int c, input longint handshake_edge);
    int slot;
    if (judging) begin
      if (last_handshake[c] != NEVER && handshake_edge - last_handshake[c] < 2 * spacing_check)
        fail($sformatf("channel %0d: handshakes %0d ck_half cycles apart, spacing %0d", c,
                       (handshake_edge - last_handshake[c]) / 2, spacing_check));
      if (refresh_limit_value > 0 && grants_since_refresh[c] >= refresh_limit_value)
        fail($sformatf("channel %0d: handshake %0d since the last refresh, limit %0d", c,
                       grants_since_refresh[c] + 1, refresh_limit_value));
    end
    if (last_handshake[c] != NEVER && handshake_edge - last_handshake[c] <= 2 * (spacing_check + 2))
      spacing_bound++;
    if (last_handshake[c] != NEVER && handshake_edge - last_handshake[c] == 2 * spacing_check)
      exact_spacing[c]++;
    grants_since_refresh[c]++;
    if (refresh_limit_value > 0 && grants_since_refresh[c] == refresh_limit_value)
      limit_reached++;
    last_handshake[c] = handshake_edge;
    handshake_prev[c] = 1'b1;
    beat0_due[c] = 1'b1;
    beat0_cycle[c] = handshake_edge + 2 * GRANT_LATENCY;
    slot = grant_head[c];
    grant_edge[c][slot] = handshake_edge;
    grant_training[c][slot] = 1'b0;
    grant_burst[c][slot] = bl_active[c];
    grant_latency[c][slot] = rl_active[c];
    grant_head[c] = (slot + 1) % GRANT_HISTORY;
    chain_open[c] = 1'b1;
    chain_end[c] = max_long(chain_end[c], handshake_edge + 2 * GRANT_LATENCY + rl_active[c] + MAX_BURST + 5);
    live_allowed_from[c] = handshake_edge + 2 * controller_window[c];
  endfunction

  // Runs at the first ck_phy cycle of each slot: checks the valid seen in this slot and drives ready and
  // refresh for it, so that a handshake falls on the edge that ends the slot.
  function automatic void controller_slot(input int c);
    bit valid_now;
    bit just_granted;
    bit pending;
    bit refresh;
    bit blocked;
    bit silent;
    bit ready;

    valid_now = ctl_slot_valid[c];
    just_granted = handshake_prev[c];
    handshake_prev[c] = 1'b0;

    // valid rules
    if (judging) begin
      if (just_granted && valid_now)
        fail($sformatf("channel %0d: ctl_slot_valid high in the slot after its handshake", c));
      if (valid_prev[c] && !valid_now && !just_granted && !reset_excused(cycle) && !phy_reset_active)
        fail($sformatf("channel %0d: ctl_slot_valid fell without a handshake", c));
      if (valid_now && !valid_prev[c]) begin
        if (refresh_prev[c])
          fail($sformatf("channel %0d: ctl_slot_valid rose at an edge with ctl_refresh high", c));
        if (refresh_limit_value > 0 && grants_since_refresh[c] >= refresh_limit_value)
          fail($sformatf("channel %0d: ctl_slot_valid rose after %0d handshakes since the last refresh", c,
                         grants_since_refresh[c]));
      end
      if (valid_now && phy_reset_active && cycle >= valid_low_from)
        fail($sformatf("channel %0d: ctl_slot_valid high during a ck_phy-family reset", c));
    end
    if (valid_now && !valid_prev[c] && sweep_end[c] != NEVER && cycle > sweep_end[c] && update_request[c] == NEVER)
      update_request[c] = cycle;
    pending = valid_prev[c] && !just_granted;

    // refresh
    refresh = 1'b0;
    if (refresh_left[c] > 0) begin
      refresh = 1'b1;
      refresh_left[c]--;
    end else if (refresh_enabled && !controller_hold && controller_state[c] != STATE_HOLD &&
                 cycle >= next_refresh[c]) begin
      refresh = 1'b1;
      refresh_left[c] = $urandom_range(3, 1);
      next_refresh[c] = cycle + 2 * $urandom_range(refresh_gap_max, refresh_gap_min);
    end
    blocked = refresh || refresh_guard[c] > 0 || controller_hold;
    if (refresh) begin
      grants_since_refresh[c] = 0;
      refresh_guard[c] = 2;
    end else if (refresh_guard[c] > 0)
      refresh_guard[c]--;

    // ready
    silent = cycle + 2 - last_live_start[c] >= 2 * controller_silence[c];
    ready = 1'b0;
    if (ready_mode[c] == HOLD_RANDOM || ready_mode[c] == HOLD_PARKED) begin
      if (pending)
        draining[c] = 1'b1;
      ready = !blocked && silent && (ready_mode[c] == HOLD_PARKED || $urandom_range(1, 0) == 1);
    end else begin
      if (controller_state[c] == STATE_IDLE && pending)
        controller_state[c] = STATE_DRAIN;
      if (controller_state[c] == STATE_DRAIN && silent && !blocked) begin
        controller_state[c] = STATE_HOLD;
        hold_left[c] = (ready_mode[c] == HOLD_ONE) ? 1 : (ready_mode[c] == HOLD_TWO) ? 2 : 5;
      end
      if (controller_state[c] == STATE_HOLD) begin
        ready = !controller_hold;
        hold_left[c]--;
        if (hold_left[c] == 0)
          controller_state[c] = STATE_IDLE;
      end
    end

    if (valid_now && ready) begin
      record_handshake(c, cycle + 2);
      draining[c] = 1'b0;
    end

    // live read
    if (!ready && !blocked && !draining[c] && !pending && controller_state[c] == STATE_IDLE &&
        cycle >= live_allowed_from[c] &&
        $urandom_range(99, 0) < ((cycle < live_allowed_from[c] + 2 * window_burst_slots) ?
                                 window_burst_percent[c] : traffic_percent[c])) begin
      schedule_burst(c, BURST_LIVE, cycle, cycle + rl_active[c], live_burst);
      last_live_start[c] = cycle;
    end

    ctl_slot_ready[c] = ready;
    ctl_refresh[c] = refresh;
    refresh_prev[c] = refresh;
    valid_prev[c] = valid_now;
  endfunction

  // PER-CYCLE MODELS AND CHECKS
  // Everything samples and drives at the falling edge of ck_phy, half a cycle away from every DUT edge.

  always @(negedge ck_phy) begin
    for (int c = 0; c < channel_count; c++)
      if (pattern_stale[c]) begin
        build_pattern(c);
        pattern_stale[c] = 1'b0;
      end
    step_phase();
    check_phase_outputs();
    check_register_port();
    for (int c = 0; c < channel_count; c++) begin
      check_valid_phase(c);
      check_codes(c);
      check_command(c);
      if (phase_known && !in_transition() && on_half(cycle))
        controller_slot(c);
      drive_receive(c);
    end
    drive_sync();
  end

  // WAITS

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge ck_phy);
  endtask

  // Asks the PHY model for a phy_sync pulse that moves the ck_quarter phase by shift ck_phy cycles,
  // and returns once the dividers are in the new phase.
  task automatic pulse_sync(input int shift);
    sync_shift = shift;
    sync_request = 1'b1;
    wait (!sync_request);
    wait (!sync_pending);
  endtask

  // Holds the controller off so that no window is open while the divided clocks stretch.
  task automatic shift_phase(input int shift);
    bit hold_before;
    int guard;
    hold_before = controller_hold;
    controller_hold = 1'b1;
    guard = 16;
    for (int c = 0; c < channel_count; c++)
      guard = max_of(guard, 2 * GRANT_LATENCY + rl_active[c] + MAX_BURST + 8);
    wait_cycles(guard);
    pulse_sync(shift);
    wait_cycles(4);
    controller_hold = hold_before;
  endtask

  // test_mode switches while ck_phy and ck_reg are both low, so that neither the divider gates nor
  // the register clock select makes an extra edge. It falls in a ck_phy cycle that begins a ck_quarter
  // period. The clock gates that the flow adds in the lane open in test mode and can move a lane pin on
  // the last fast edge, and the phase assertions, which rest in test mode, compare the pins across that
  // edge at the first edge after it.
  task automatic set_test_mode(input bit value);
    @(negedge ck_reg);
    @(negedge ck_phy);
    while (!value && !on_quarter(cycle))
      @(negedge ck_phy);
    #0.1;
    test_mode = value;
  endtask

  // REGISTER MASTER

  // Each access is handed to the master process below, so that the tasks stay small where they are used.
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    if (access_pending)
      fail("register master asked twice at once");
    access_write = write;
    access_address = address;
    access_data = data;
    access_pending = 1'b1;
    wait (!access_pending);
    read_data = access_result;
    completed = access_completed;
  endtask

  initial begin : register_master
    int waited;
    bit aborted;
    forever begin
      wait (access_pending);
      access_completed = 1'b0;
      access_result = '0;
      aborted = 1'b0;
      @(negedge ck_reg);
      while (!rst_reg_n)
        @(negedge ck_reg);
      reg_write = access_write;
      reg_addr = access_address;
      reg_wdata = access_data;
      reg_req = 1'b1;
      request_time = $realtime;
      request_cycle = cycle;
      waited = 0;
      do begin
        @(negedge ck_reg);
        waited++;
        if (!rst_reg_n || !reg_req)
          aborted = 1'b1;
        else if (waited > ACCESS_TIMEOUT) begin
          fail($sformatf("no reg_ack for address %04h", access_address));
          aborted = 1'b1;
        end
      end while (!aborted && !reg_ack);

      if (!aborted) begin
        ack_time = $realtime;
        ack_cycle = cycle;
        access_result = reg_rdata;

        // Address and data only have to hold until the acknowledge, so they are scrambled here.
        reg_req = 1'b0;
        reg_write = 1'($urandom);
        reg_addr = 16'($urandom);
        reg_wdata = $urandom;
        waited = 0;
        do begin
          @(negedge ck_reg);
          waited++;
          if (!rst_reg_n)
            aborted = 1'b1;
          else if (waited > ACCESS_TIMEOUT) begin
            fail($sformatf("reg_ack stuck high after address %04h", access_address));
            aborted = 1'b1;
          end
        end while (!aborted && reg_ack);
      end
      reg_req = 1'b0;
      access_completed = !aborted;
      access_pending = 1'b0;
    end
  end

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    reg_access(1'b1, address, data, unused, completed);
    if (!completed)
      fail($sformatf("write of %04h did not complete", address));
  endtask

  task automatic reg_read_word(input logic [15:0] address, output logic [31:0] data);
    bit completed;
    reg_access(1'b0, address, '0, data, completed);
    if (!completed)
      fail($sformatf("read of %04h did not complete", address));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;
    reg_read_word(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: read %08h, expected %08h (mask %08h)", what, value, expected, mask));
  endtask

  // Parts from prompt_from on meet no search of their own map, and may wait out at most one search of another.
  task automatic read_map_word(input int c, input int address, input int prompt_from, output logic [127:0] word);
    logic [31:0] part;
    for (int p = 0; p < 4; p++) begin
      reg_read_word(REG_MAP + 16'(c * 16'h1000 + address * 16 + p * 4), part);
      word[p*32 +: 32] = part;
      if (p == 0)
        map_first_ack = ack_cycle;
      if (p >= prompt_from && ack_time - request_time > PROMPT_NS + SEARCH_WAIT_NS)
        fail($sformatf("MAP[%0d][%02h] part %0d took %0.1f ns with no search of its map running", c, address, p,
                       ack_time - request_time));
    end
  endtask

  // REGISTER WRITES WITH BENCH BOOKKEEPING

  function automatic void recompute_controller();
    int latency_slots;
    int burst_slots;
    for (int c = 0; c < channel_count; c++) begin
      latency_slots = (max_of(cfg_read_latency[c], rl_active[c]) + 1) / 2;
      burst_slots = (max_of(max_of(cfg_burst[c], bl_active[c]), 1) + 1) / 2;
      controller_silence[c] = latency_slots + burst_slots;
      controller_window[c] = window_value;
      live_burst = (min_of(cfg_burst[c], bl_active[c]) >= 2) ? 2 : 1;
    end
    spacing_check = max_of(spacing_value, window_value);
  endfunction

  task automatic lane_cfg(input int lane, input int address, input logic [31:0] data);
    reg_write_word(REG_LANE_CFG + 16'(lane * 16'h100 + address * 4), data);
    for (int c = 0; c < channel_count; c++) begin
      if (lane != BROADCAST && lane != c)
        continue;
      if (address < DQ_COUNT)
        cfg_seed[c][address] = data[14:0];
      else if (address == CFG_READ_LATENCY)
        cfg_read_latency[c] = data[7:0];
      else if (address == CFG_BURST)
        cfg_burst[c] = (data[3:0] == 0) ? 1 : int'(data[3:0]);
      else if (address == CFG_DWELL)
        cfg_dwell[c] = (data[7:0] == 0) ? 1 : int'(data[7:0]);
      else if (address == CFG_SETTLE)
        cfg_settle[c] = data[3:0];
      else if (address == CFG_STEPS)
        cfg_steps[c] = data[7:0];
    end
    recompute_controller();
  endtask

  task automatic write_window(input int window);
    reg_write_word(REG_WINDOW, 32'(window));
    window_value = window;
    recompute_controller();
  endtask

  task automatic write_spacing(input int spacing, input int limit);
    reg_write_word(REG_SLOT_SPACING, {16'h0, 8'(limit), 8'(spacing)});
    spacing_value = spacing;
    refresh_limit_value = limit;
    recompute_controller();
  endtask

  task automatic table_write(input int entry, input logic [31:0] word);
    int c;
    int dq;
    c = entry / DQ_COUNT;
    dq = entry % DQ_COUNT;

    // The update window can come before the acknowledge, so the expectation changes first.
    expected_table[entry] = {1'b1, 3'b000, word[27:0]};
    expected_code[c][dq*22 +: 22] = word[21:0];
    reg_write_word(REG_TABLE + 16'(entry * 4), word);
  endtask

  // A code that the lane neither holds nor is given, and that no sweep around its trained codes
  // reaches: a sweep point moves both references by the same step, and this code moves them apart.
  function automatic bit stray_fits(input int c, input int dq, input logic [21:0] value);
    logic [21:0] trained;
    trained = home_code[c][dq*22 +: 22];
    return value != trained && value != expected_code[c][dq*22 +: 22] &&
           7'(value[14:8] - trained[14:8]) != 7'(value[21:15] - trained[21:15]);
  endfunction

  function automatic logic [21:0] stray_value(input int lane, input int dq);
    logic [21:0] trained;
    logic [21:0] value;
    int step;
    bit fits;
    trained = home_code[(lane == BROADCAST) ? 0 : lane][dq*22 +: 22];
    step = 32;
    do begin
      value = {7'(trained[21:15] - 7'(step)), 7'(trained[14:8] + 7'(step)), trained[7:0] ^ 8'h5A};
      fits = 1'b1;
      for (int c = 0; c < channel_count; c++)
        if ((lane == BROADCAST || lane == c) && !stray_fits(c, dq, value))
          fits = 1'b0;
      step++;
    end while (!fits && step < 64);
    return value;
  endfunction

  // Writes such a code to TRAINED[dq] of one lane or all of them, and watches phy_code for it.
  task automatic trained_cfg_write(input int lane, input int dq);
    logic [21:0] value;
    value = stray_value(lane, dq);
    for (int c = 0; c < channel_count; c++)
      if (lane == BROADCAST || lane == c) begin
        stray_code[c][dq] = value;
        stray_armed[c][dq] = 1'b1;
      end
    lane_cfg(lane, CFG_TRAINED + dq, 32'(value));
  endtask

  // BENCH STATE AT RESET

  function automatic void default_lane_cfg();
    for (int c = 0; c < channel_count; c++) begin
      for (int dq = 0; dq < dq_count; dq++)
        cfg_seed[c][dq] = 15'h0001 + 15'(dq) * 15'h0111;
      cfg_read_latency[c] = 32;
      cfg_burst[c] = 2;
      cfg_dwell[c] = 4;
      cfg_settle[c] = 5;
      cfg_steps[c] = 8'h11;
    end
    spacing_value = 16;
    window_value = 16;
    refresh_limit_value = 0;
  endfunction

  function automatic void begin_phy_reset(input bit cold);
    phy_reset_active = 1'b1;
    reset_assert_cycle = cycle;
    reset_excuse_from = cycle;
    reset_excuse_until = cold ? FAR : cycle + 16;
    valid_low_from = cycle + 12;
    default_lane_cfg();
    recompute_controller();
    for (int c = 0; c < channel_count; c++) begin
      sweep_running[c] = 1'b0;
      last_handshake[c] = NEVER;
      grants_since_refresh[c] = 0;
      chain_open[c] = 1'b1;
      chain_end[c] = max_long(chain_end[c], cycle + 17);
      if (cold) begin
        expected_code[c] = '0;
        accept_any_code[c] = 1'b0;
        expected_fail[c] = '0;
      end
    end
    if (cold)
      for (int e = 0; e < entry_count; e++)
        expected_table[e] = '0;
  endfunction

  function automatic void end_phy_reset(input bit cold);
    phy_reset_active = 1'b0;
    valid_low_from = FAR;
    if (cold) begin
      reset_excuse_until = cycle + 16;
      for (int c = 0; c < channel_count; c++) begin
        chain_open[c] = 1'b1;
        chain_end[c] = max_long(chain_end[c], cycle + 17);
      end
    end
  endfunction

  // RESET SEQUENCES

  // Both resets together. The PHY pulses phy_sync during the reset with the given phase shift, and
  // rst_phy_n is released in the ck_phy cycle that is release_phase cycles after a ck_quarter edge.
  task automatic cold_reset(input int sync_shift, input int release_phase);
    int drain;
    controller_hold = 1'b1;
    drain = 8;
    for (int c = 0; c < channel_count; c++)
      drain = max_of(drain, rl_active[c] + 8);
    wait_cycles(drain);
    #0.137;
    begin_phy_reset(1'b1);
    rst_phy_n = 1'b0;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    reg_check_from = FAR;
    wait_cycles(12);
    pulse_sync(sync_shift);
    wait_cycles(8);
    #0.311;
    rst_reg_n = 1'b1;
    if (reg_ack)
      fail("reg_ack high at the end of the register-port reset");
    reg_check_from = cycle + 2;
    do
      @(negedge ck_phy);
    while (((cycle - phase_origin) & 3) != release_phase);
    #0.213;
    rst_phy_n = 1'b1;
    end_phy_reset(1'b1);
    controller_hold = 1'b0;
  endtask

  // A release_phase of 0 to 3 releases rst_phy_n in the ck_phy cycle that many cycles after a ck_quarter edge.
  task automatic warm_reset(input int hold_cycles, input int release_phase = -1);
    begin_phy_reset(1'b0);
    rst_phy_n = 1'b0;
    wait_cycles(hold_cycles / 2);
    pulse_sync(0);
    wait_cycles(hold_cycles / 2);
    while (release_phase >= 0 && ((cycle - phase_origin) & 3) != release_phase)
      @(negedge ck_phy);
    #0.171;
    release_cycle = cycle;
    rst_phy_n = 1'b1;
    end_phy_reset(1'b0);
    if (ctl_slot_valid != '0)
      fail("ctl_slot_valid high at the end of a warm reset");
  endtask

  task automatic register_reset(input real hold_ns);
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    reg_check_from = FAR;
    #(hold_ns);
    if (reg_ack)
      fail("reg_ack high during the register-port reset");
    rst_reg_n = 1'b1;
    reg_check_from = cycle + 1;
  endtask

  // CASES AND CONFIGURATION

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("missing case file %s", path));
      run_finished = 1'b1;
      $display("BENCH FAIL: %s cannot read %s", test_name, path);
      $finish;
    end
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string base;
    base = {"tests/cases/", name};
    require_file({base, ".cfg.hex"});
    require_file({base, ".eye.hex"});
    require_file({base, ".start.hex"});
    require_file({base, ".table.hex"});
    require_file({base, ".map.hex"});
    require_file({base, ".fail.hex"});
    $readmemh({base, ".cfg.hex"}, case_cfg);
    $readmemh({base, ".eye.hex"}, case_eye);
    $readmemh({base, ".start.hex"}, case_start);
    $readmemh({base, ".table.hex"}, case_table);
    $readmemh({base, ".map.hex"}, case_map);
    $readmemh({base, ".fail.hex"}, case_fail);
    case_name = name;
    case_dwell = case_cfg[0];
    case_burst = case_cfg[1];
    case_delay_step = case_cfg[2];
    case_ref_step = case_cfg[3];
    case_threshold = case_cfg[4];
    case_sweep_type = case_cfg[5];
    case_read_latency = case_cfg[6];
    case_settle = case_cfg[7];
    for (int i = 0; i < eye_count; i++)
      eye_active[i] = case_eye[i];
  endtask

  function automatic int window_slots(input int burst, input int settle);
    return GRANT_LATENCY + (burst + 1) / 2 + 2 * settle + 2;
  endfunction

  task automatic configure_case(input int extra_spacing, input int refresh_limit);
    int window;
    lane_cfg(BROADCAST, CFG_READ_LATENCY, 32'(case_read_latency));
    lane_cfg(BROADCAST, CFG_BURST, 32'(case_burst));
    lane_cfg(BROADCAST, CFG_DWELL, 32'(case_dwell));
    lane_cfg(BROADCAST, CFG_SETTLE, 32'(case_settle));
    lane_cfg(BROADCAST, CFG_STEPS, 32'(case_ref_step * 16 + case_delay_step));
    reg_write_word(REG_PASS_THRESHOLD, 32'(case_threshold));
    window = window_slots(case_burst, case_settle);
    write_window(window);
    write_spacing(window + extra_spacing, refresh_limit);
    for (int c = 0; c < channel_count; c++) begin
      rl_active[c] = case_read_latency;
      bl_active[c] = case_burst;
    end
    settle_cycles = 4 * case_settle;
    recompute_controller();
  endtask

  // Live reads fill the first slots after each window, where their data meets the settle limit, and
  // the given share of all other free slots.
  function automatic void set_traffic(input int percent, input int first_mode);
    for (int c = 0; c < channel_count; c++) begin
      traffic_percent[c] = percent;
      window_burst_percent[c] = 100;
      ready_mode[c] = (first_mode + c) % 5;
    end
  endfunction

  task automatic wait_codes(input int limit_cycles);
    bit settled;
    for (int i = 0; i < limit_cycles; i++) begin
      @(negedge ck_phy);
      settled = 1'b1;
      for (int c = 0; c < channel_count; c++)
        if (ctl_slot_valid[c] || chain_open[c] || (!accept_any_code[c] && code_seen[c] != expected_code[c]))
          settled = 1'b0;
      if (settled)
        return;
    end
    for (int c = 0; c < channel_count; c++)
      for (int dq = 0; dq < dq_count; dq++)
        if (!accept_any_code[c] && code_seen[c][dq*22 +: 22] != expected_code[c][dq*22 +: 22])
          fail($sformatf("channel %0d DQ %0d: phy_code %06h, expected trained codes %06h", c, dq,
                         code_seen[c][dq*22 +: 22], expected_code[c][dq*22 +: 22]));
    for (int c = 0; c < channel_count; c++)
      if (ctl_slot_valid[c])
        fail($sformatf("channel %0d: window still requested long after the last change", c));
  endtask

  // Waits until one channel's codes are the expected ones and no window of it is open or requested.
  task automatic wait_channel_codes(input int c, input int limit_cycles);
    for (int i = 0; i < limit_cycles; i++) begin
      @(negedge ck_phy);
      if (!ctl_slot_valid[c] && !chain_open[c] && code_seen[c] == expected_code[c])
        return;
    end
    fail($sformatf("channel %0d: phy_code %0h, expected trained codes %0h", c, code_seen[c], expected_code[c]));
  endtask

  function automatic logic [31:0] moved_entry(input logic [31:0] entry);
    return {4'h8, entry[27:15], 7'(entry[14:8] - 2), 8'(entry[7:0] + 5)};
  endfunction

  task automatic write_start_table();
    for (int e = 0; e < entry_count; e++) begin
      if (case_start[e][31]) begin
        if ((expected_table[e] & TABLE_BITS) != (case_start[e] & TABLE_BITS))
          table_write(e, case_start[e]);
      end else if (expected_table[e][31])
        fail($sformatf("case %s starts with entry %0d invalid, which a running table cannot give", case_name, e));
    end
    wait_codes(20000);
  endtask

  function automatic void prepare_sweep(input int c, input bit phase, input int expectation);
    rl_active[c] = cfg_read_latency[c];
    bl_active[c] = cfg_burst[c];
    dwell_active[c] = cfg_dwell[c];
    steps_active[c] = cfg_steps[c];
    for (int dq = 0; dq < dq_count; dq++)
      seed_active[c][dq] = cfg_seed[c][dq];
    pattern_stale[c] = 1'b1;
    sweep_running[c] = 1'b1;
    sweep_phase[c] = phase;
    command_count[c] = 0;
    command_total[c] = (phase ? 16 : 256) * dwell_active[c] * READ_MULT;
    first_command[c] = NEVER;
    sweep_end[c] = NEVER;
    update_request[c] = NEVER;
    sweep_center[c] = code_seen[c];
    if (expectation == EXPECT_CASE) begin
      for (int dq = 0; dq < dq_count; dq++) begin
        expected_table[c*8 + dq] = case_table[c*8 + dq];
        if (case_table[c*8 + dq][31])
          expected_code[c][dq*22 +: 22] = case_table[c*8 + dq][21:0];
      end
      expected_fail[c] = case_fail[c];
      accept_any_code[c] = 1'b0;
    end else
      accept_any_code[c] = expectation == EXPECT_ANY;
    recompute_controller();
  endfunction

  task automatic start_sweeps(input logic [7:0] mask, input bit phase, input int expectation);
    logic [31:0] status;
    for (int c = 0; c < channel_count; c++)
      if (mask[c])
        prepare_sweep(c, phase, expectation);
    reg_write_word(REG_START, phase ? {16'h0, mask, 8'h00} : {24'h0, mask});
    reg_read_word(REG_STATUS, status);
    if ((status[7:0] & mask) != mask)
      fail($sformatf("STATUS busy %02h right after START of %02h", status[7:0], mask));
  endtask

  task automatic wait_sweeps_ended(input logic [7:0] mask, input int limit_cycles);
    bit ended;
    for (int i = 0; i < limit_cycles; i++) begin
      @(negedge ck_phy);
      ended = 1'b1;
      for (int c = 0; c < channel_count; c++)
        if (mask[c] && (sweep_end[c] == NEVER || cycle < sweep_end[c]))
          ended = 1'b0;
      if (ended)
        return;
    end
    fail($sformatf("sweeps of channels %02h did not end", mask));
  endtask

  // While no sweep starts, the window requests stay low and STATUS shows no busy channel.
  task automatic check_no_round(input int quarter_cycles, output bit quiet);
    logic [31:0] status;
    longint span_end;
    bit requested;
    bit busy;
    span_end = cycle + 4 * quarter_cycles;
    requested = 1'b0;
    busy = 1'b0;
    fork
      begin
        while (cycle < span_end && !requested) begin
          @(negedge ck_phy);
          if (ctl_slot_valid != '0) begin
            fail($sformatf("ctl_slot_valid %02h with RETRAIN_INTERVAL at 0 and no START", ctl_slot_valid));
            requested = 1'b1;
          end
        end
      end
      begin
        while (cycle < span_end && !busy) begin
          reg_read_word(REG_STATUS, status);
          if (status[7:0] != 0 || status[16]) begin
            fail($sformatf("STATUS %05h: a retrain round ran with RETRAIN_INTERVAL at 0", status[16:0]));
            busy = 1'b1;
          end
        end
      end
    join
    quiet = !requested && !busy;
  endtask

  // CHECKS AFTER TRAINING

  task automatic check_commands(input logic [7:0] mask);
    for (int c = 0; c < channel_count; c++)
      if (mask[c] && command_count[c] != command_total[c])
        fail($sformatf("channel %0d: %0d training reads, the sweep has %0d", c, command_count[c], command_total[c]));
  endtask

  task automatic check_search_cycles(input bit two_d, output int length);
    logic [31:0] value;
    reg_read_word(REG_SEARCH_CYCLES, value);
    length = value[9:0];
    note($sformatf("SEARCH_CYCLES %0d", length));
    if (length > SEARCH_LIMIT)
      fail($sformatf("SEARCH_CYCLES %0d above %0d", length, SEARCH_LIMIT));
    if (two_d && length < 257)
      fail($sformatf("SEARCH_CYCLES %0d is too short for 256 map reads", length));
  endtask

  // Entries of a channel whose result has no case file are read back and become the expectation.
  task automatic check_channel_table(input int c);
    logic [31:0] value;
    int e;
    for (int dq = 0; dq < dq_count; dq++) begin
      e = c * DQ_COUNT + dq;
      reg_read_word(REG_TABLE + 16'(e * 4), value);
      if (accept_any_code[c]) begin
        if (value[31]) begin
          expected_table[e] = value & TABLE_BITS;
          expected_code[c][dq*22 +: 22] = value[21:0];
        end else if (expected_table[e][31])
          fail($sformatf("TABLE[%0d] lost its valid bit", e));
      end else if (expected_table[e][31]) begin
        if ((value & TABLE_BITS) != (expected_table[e] & TABLE_BITS))
          fail($sformatf("TABLE[%0d] (channel %0d DQ %0d) is %08h, expected %08h", e, c, dq, value,
                         expected_table[e]));
      end else if (value[31])
        fail($sformatf("TABLE[%0d] is valid (%08h), expected invalid", e, value));
    end
  endtask

  task automatic check_channel_map(input int c, input int words);
    logic [127:0] word;
    logic [127:0] expected;
    int address;
    for (int i = 0; i < words; i++) begin
      if (sweep_phase[c])
        address = (i == 0) ? 8'h80 + $urandom_range(15, 0) : 8'h88;
      else
        address = (i == 0) ? $urandom_range(255, 0) : 8'h88;
      read_map_word(c, address, 0, word);
      expected = accept_any_code[c] ? point_word(c, address) : case_map[c*256 + address];
      if (word != expected)
        fail($sformatf("MAP[%0d][%02h] is %032h, expected %032h", c, address, word, expected));
    end
  endtask

  // Checks each swept channel as soon as STATUS shows its search ended, so that the register reads
  // overlap the searches still waiting in the queue. A sweep without a case file has its table read back
  // only when a later step depends on it.
  task automatic check_training(input logic [7:0] mask, input int map_words, input bit read_back);
    logic [31:0] status;
    logic [31:0] value;
    int polls;
    int length;
    bit two_d;
    longint read_slots;

    two_d = 1'b0;
    read_slots = 0;
    for (int c = 0; c < channel_count; c++) begin
      if (!mask[c]) begin
        if (!accept_any_code[c])
          check_channel_table(c);
        continue;
      end
      two_d = two_d | !sweep_phase[c];
      polls = 0;
      reg_read_word(REG_STATUS, status);
      while (status[c] && polls < 2000) begin
        #200.0;
        reg_read_word(REG_STATUS, status);
        polls++;
      end
      if (status[c]) begin
        fail($sformatf("channel %0d still busy after its sweep", c));
        return;
      end
      reg_read_word(REG_FAIL + 16'(c * 4), value);
      if (accept_any_code[c])
        expected_fail[c] = value;
      else if (value[8:0] != expected_fail[c][8:0])
        fail($sformatf("FAIL[%0d] is %03h, expected %03h", c, value[8:0], expected_fail[c][8:0]));
      if (status[8 + c] != (value[8:0] != 0))
        fail($sformatf("STATUS failure bit of channel %0d is %0b with FAIL[%0d] %03h", c, status[8 + c], c,
                       value[8:0]));
      if (read_back || !accept_any_code[c])
        check_channel_table(c);
      check_channel_map(c, map_words);
    end

    reg_read_word(REG_STATUS, status);
    if ((status[7:0] & mask) != 0 || status[16])
      fail($sformatf("STATUS %05h after every search ended", status[16:0]));
    for (int c = 0; c < channel_count; c++)
      if (mask[c] && command_total[c] > 1 && first_command[c] != NEVER && sweep_end[c] != NEVER)
        read_slots += (sweep_end[c] - first_command[c]) / (2 * (command_total[c] - 1));
    note($sformatf("%0d ck_half cycles per training read on average", read_slots / channels_in(mask)));
    check_commands(mask);
    check_search_cycles(two_d, length);
    if (read_back)
      for (int c = 0; c < channel_count; c++)
        accept_any_code[c] = 1'b0;
    wait_codes(20000);
  endtask

  task automatic train_case(input string name, input int map_words);
    load_case(name);
    configure_case(0, 0);
    write_start_table();
    start_sweeps(8'hFF, case_sweep_type != 0, EXPECT_CASE);
    check_training(8'hFF, map_words, 1'b1);
  endtask

  // LANE_CFG TRAINED WRITES

  // A table write to another DQ of each lane written to opens its next update window. Every lane's
  // codes must then be the trained ones, and every TABLE word as expected unless a check of all
  // channels has just read them.
  task automatic check_trained_kept(input int lane, input int dq, input bit read_table);
    int e;
    for (int c = 0; c < channel_count; c++)
      if (lane == BROADCAST || lane == c) begin
        e = c * DQ_COUNT + (dq + 1) % DQ_COUNT;
        table_write(e, {expected_table[e][31:8], expected_table[e][7:0] ^ 8'h01});
      end
    wait_codes(20000);
    for (int c = 0; c < channel_count; c++) begin
      if (read_table)
        check_channel_table(c);
      for (int d = 0; d < dq_count; d++)
        stray_armed[c][d] = 1'b0;
    end
  endtask

  // Puts the case's start codes back on channel c and starts a phase sweep from them, whose search
  // gives the case's result. The first table write times reg_req to the lane's window request.
  task automatic resweep_from_start(input int c, output longint reg_delay);
    longint request;
    int e;
    reg_delay = NEVER;
    for (int dq = 0; dq < dq_count; dq++) begin
      e = c * DQ_COUNT + dq;
      table_write(e, case_start[e]);
      if (dq == 0) begin
        request = request_cycle;
        for (int i = 0; i < 400 && valid_rise[c] <= request; i++)
          @(negedge ck_phy);
        if (valid_rise[c] <= request)
          fail($sformatf("channel %0d: no update window requested after TABLE[%0d] was written", c, e));
        reg_delay = valid_rise[c] - request;
      end
    end
    wait_channel_codes(c, 20000);
    start_sweeps(8'(1 << c), 1'b1, EXPECT_CASE);
  endtask

  // Returns the ck_phy cycles from the end of channel c's sweep to the window request of its search.
  task automatic search_delay(input int c, output longint delay);
    wait_sweeps_ended(8'(1 << c), 40000);
    for (int i = 0; i < 4 * (SEARCH_LIMIT + 2 * PIPELINE_ALLOWANCE) && valid_rise[c] <= sweep_end[c]; i++)
      @(negedge ck_phy);
    if (valid_rise[c] <= sweep_end[c])
      fail($sformatf("channel %0d: no update window requested after its search", c));
    delay = valid_rise[c] - sweep_end[c];
  endtask

  // The register master raises reg_req at the first ck_reg falling edge after it is asked, so the
  // write is asked for in the ck_reg period before the target cycle, and its request lands within
  // half a period of it.
  task automatic aimed_trained_write(input int c, input int lane, input int dq, input longint offset);
    longint target;
    wait (sweep_end[c] != NEVER);
    target = sweep_end[c] + offset;
    if (cycle + 16 > target)
      fail($sformatf("channel %0d: LANE_CFG TRAINED write asked for %0d ck_phy cycles too late", c,
                     cycle + 16 - target));
    do
      @(negedge ck_reg);
    while (cycle + 16 < target);
    trained_cfg_write(lane, dq);
    note($sformatf("LANE_CFG TRAINED write to lane %0d DQ %0d requested %0d ck_phy cycles from its aim", lane, dq,
                   request_cycle - target));
  endtask

  // The search of a one-channel phase sweep sends its eight TRAINED updates, one a ck_quarter cycle,
  // a fixed time after the sweep ends, and the lane requests its window after the first. A first
  // sweep measures that time, and the first table write of each sweep the time from reg_req to the
  // request, so that the LANE_CFG writes of the next two sweeps can be aimed at the updates.
  task automatic trained_writes_in_search(input int c);
    longint reg_delay;
    longint delay;
    logic [7:0] mask;
    mask = 8'(1 << c);

    // search timing
    resweep_from_start(c, reg_delay);
    search_delay(c, delay);
    wait_channel_codes(c, 20000);
    note($sformatf("channel %0d: window request %0d ck_phy cycles after a table write, %0d after the sweep", c,
                   reg_delay, delay));

    // Broadcast among the updates. A LANE_CFG write is served about 12 ck_phy cycles sooner after
    // reg_req than a table write sends its codes, so an aim 26 cycles after the first update lands
    // among the updates of DQ 3 to 5.
    resweep_from_start(c, reg_delay);
    aimed_trained_write(c, BROADCAST, 3, delay - reg_delay + 26);
    check_training(mask, 1, 1'b1);
    check_trained_kept(BROADCAST, 3, 1'b0);

    // the searched lane alone
    resweep_from_start(c, reg_delay);
    aimed_trained_write(c, c, 4, delay - reg_delay + 26);
    check_training(mask, 1, 1'b1);
    check_trained_kept(c, 4, 1'b0);
  endtask

  // RUNS

  task automatic run_two_d_case(input string name, input int traffic, input int first_mode);
    set_traffic(traffic, first_mode);
    train_case(name, 1);
  endtask

  // Ready is parked on every channel and no live read is issued, and the spacing is longer than a training
  // read, so a request waits for the spacing alone and its handshake comes exactly the spacing after the last.
  task automatic run_saturation();
    set_traffic(0, HOLD_PARKED);
    for (int c = 0; c < channel_count; c++)
      ready_mode[c] = HOLD_PARKED;
    load_case("saturation");
    configure_case(SPACING_LONG - window_slots(case_burst, case_settle), 0);
    write_start_table();
    start_sweeps(8'hFF, case_sweep_type != 0, EXPECT_CASE);
    check_training(8'hFF, 1, 1'b1);
    for (int c = 0; c < channel_count; c++) begin
      note($sformatf("channel %0d: %0d handshakes exactly %0d ck_half cycles after the one before", c,
                     exact_spacing[c], spacing_check));
      if (exact_spacing[c] == 0)
        fail($sformatf("channel %0d: no handshake came exactly SPACING (%0d) after the one before", c,
                       spacing_check));
    end
  endtask

  task automatic run_workload();
    logic [127:0] word;
    logic [31:0] status;
    int first;
    int address;
    int length;
    int order [CHANNELS];
    int count;
    int key;
    longint map_request_cycle;
    longint map_ack_cycle;
    longint interval;
    longint last_interval;

    load_case("workload");
    configure_case(0, 0);
    set_traffic(100, 0);
    for (int c = 0; c < channel_count; c++)
      ready_mode[c] = c % 3;

    // seeds
    for (int dq = 0; dq < dq_count; dq++)
      lane_cfg(BROADCAST, CFG_SEED + dq, 32'($urandom_range(32'h7FFF, 1)));
    for (int c = 0; c < channel_count; c++)
      lane_cfg(c, CFG_SEED + c % DQ_COUNT, 32'($urandom_range(32'h7FFF, 1)));

    write_start_table();
    start_sweeps(8'hFF, 1'b0, EXPECT_CASE);

    // map read during the search of the first channel to finish
    first = -1;
    while (first < 0) begin
      @(negedge ck_phy);
      for (int c = channel_count - 1; c >= 0; c--)
        if (sweep_end[c] != NEVER && cycle >= sweep_end[c])
          first = c;
    end
    wait_cycles(4 * (PIPELINE_ALLOWANCE + 8));
    reg_read_word(REG_STATUS, status);
    if (!status[16] || !status[first])
      fail($sformatf("STATUS %05h during the search of channel %0d", status[16:0], first));
    address = $urandom_range(255, 0);
    map_request_cycle = cycle;
    read_map_word(first, address, 1, word);
    map_ack_cycle = map_first_ack;
    if (word != case_map[first*256 + address])
      fail($sformatf("MAP[%0d][%02h] read during its search is %032h, expected %032h", first, address, word,
                     case_map[first*256 + address]));
    if (map_ack_cycle < sweep_end[first] + 4 * 256)
      fail($sformatf("map read of channel %0d served %0d ck_phy cycles after its sweep, before the search could end",
                     first, map_ack_cycle - sweep_end[first]));

    check_training(8'hFF, 2, 1'b1);

    // search lengths seen at the pins
    count = 0;
    for (int c = 0; c < channel_count; c++)
      if (update_request[c] != NEVER) begin
        order[count] = c;
        count++;
      end
    for (int i = 1; i < count; i++)
      for (int j = i; j > 0 && update_request[order[j]] < update_request[order[j-1]]; j--) begin
        key = order[j];
        order[j] = order[j-1];
        order[j-1] = key;
      end
    if (count == 0)
      fail("no update window after any search");
    else if (update_request[order[0]] - sweep_end[order[0]] > 4 * (SEARCH_LIMIT + 2 * PIPELINE_ALLOWANCE))
      fail($sformatf("channel %0d: new codes requested %0d ck_quarter cycles after its sweep ended", order[0],
                     (update_request[order[0]] - sweep_end[order[0]]) / 4));
    last_interval = -1;
    for (int i = 1; i < count; i++) begin
      // A channel whose sweep ended well before the previous table write was waiting in the queue.
      if (sweep_end[order[i]] + 4 * PIPELINE_ALLOWANCE < update_request[order[i-1]] - 4 * PIPELINE_ALLOWANCE) begin
        interval = update_request[order[i]] - update_request[order[i-1]];
        last_interval = (i == count - 1) ? interval : -1;
        if (interval > 4 * (SEARCH_LIMIT + 4))
          fail($sformatf("channel %0d: %0d ck_quarter cycles between queued searches", order[i], interval / 4));
      end
    end
    // lowest-numbered waiting channel first
    for (int a = 0; a < count; a++)
      for (int b = 0; b < count; b++) begin
        if (order[a] >= order[b] || update_request[order[a]] < update_request[order[b]])
          continue;
        if (sweep_end[order[a]] + 4 * PIPELINE_ALLOWANCE <
            update_request[order[b]] - 4 * (SEARCH_LIMIT + PIPELINE_ALLOWANCE))
          fail($sformatf("channel %0d searched before channel %0d, which was already waiting", order[b], order[a]));
      end

    check_search_cycles(1'b1, length);
    if (last_interval >= 0 && (last_interval / 4 > length + 4 || last_interval / 4 + 4 < length))
      fail($sformatf("SEARCH_CYCLES %0d against %0d ck_quarter cycles seen at the pins", length, last_interval / 4));

    note($sformatf("map read of channel %0d waited %0d ck_phy cycles, last queued search %0d ck_quarter cycles at the pins",
                   first, map_ack_cycle - map_request_cycle, last_interval / 4));

    $display("FIGURE map_search_cycles %0d", length);
    $display("FIGURE grant_latency_half_cycles %0d", worst_latency);
  endtask

  task automatic run_phase_sweep();
    set_traffic(5, 1);
    train_case("phase_reset", 1);

    // cold reset clears the table and the codes
    cold_reset(2, 1);
    reg_expect(REG_TABLE + 16'h0004, 32'h0, 32'h8000_0000, "TABLE[1] valid bit after a cold reset");
    reg_expect(REG_TABLE + 16'h00F8, 32'h0, 32'h8000_0000, "TABLE[62] valid bit after a cold reset");
    set_traffic(2, 2);
    train_case("eye_basic", 1);

    // eyes moved by 3 delay steps
    set_traffic(5, 3);
    train_case("phase_moved", 1);

    // LANE_CFG TRAINED writes among a search's TRAINED updates
    trained_writes_in_search(5);
  endtask

  task automatic run_slot_handshake();
    int window;
    set_traffic(5, 0);
    refresh_gap_min = 100;
    refresh_gap_max = 140;
    load_case("eye_basic");
    configure_case(48 - window_slots(case_burst, case_settle), 2);
    write_start_table();
    spacing_bound = 0;
    limit_reached = 0;
    start_sweeps(8'hFF, 1'b0, EXPECT_CASE);
    check_training(8'hFF, 1, 1'b1);
    note($sformatf("%0d handshakes at the spacing, %0d reached the refresh limit", spacing_bound, limit_reached));
    if (spacing_bound == 0 || limit_reached == 0)
      fail("the run did not make SPACING and REFRESH_LIMIT hold back a request");

    // WINDOW above SPACING, no refresh limit, and the other ready modes
    set_traffic(30, 2);
    refresh_gap_min = 40;
    refresh_gap_max = 80;
    window = window_slots(case_burst, case_settle);
    write_spacing(window, 0);
    write_window(44);
    start_sweeps(8'hFF, 1'b1, EXPECT_ANY);
    check_training(8'hFF, 1, 1'b0);
  endtask

  // The reset synchronizer releases two ck_phy edges after rst_phy_n rises, and the block leaves reset at
  // the next ck_quarter boundary. An update window that waits over a warm reset shows the release at the
  // pins, so its request must follow the first ck_quarter edge from that second edge by the same number
  // of cycles at all four release phases. Ready stays low, so that the request stays up until it is seen.
  task automatic check_release_phases();
    int entry;
    longint boundary;
    longint rise;
    longint delay [4];
    controller_hold = 1'b1;
    for (int phase = 0; phase < 4; phase++) begin
      entry = phase * DQ_COUNT + phase;
      table_write(entry, {expected_table[entry][31:8], expected_table[entry][7:0] ^ 8'h01});
      for (int i = 0; i < 400 && !ctl_slot_valid[phase]; i++)
        @(negedge ck_phy);
      if (!ctl_slot_valid[phase])
        fail($sformatf("channel %0d: no update window requested after TABLE[%0d] was written", phase, entry));
      warm_reset(14, phase);
      boundary = release_cycle + 2;
      while (!on_quarter(boundary))
        boundary++;
      rise = NEVER;
      for (int i = 0; i < 400 && rise == NEVER; i++) begin
        @(negedge ck_phy);
        if (ctl_slot_valid[phase])
          rise = cycle;
      end
      if (rise == NEVER) begin
        fail($sformatf("channel %0d: the update window was not requested again after a warm reset", phase));
        return;
      end
      delay[phase] = rise - boundary;
      note($sformatf("rst_phy_n released %0d ck_phy cycles after a ck_quarter edge, update requested %0d cycles after the release boundary",
                     phase, delay[phase]));
    end
    for (int phase = 1; phase < 4; phase++)
      if (delay[phase] != delay[0])
        fail($sformatf("release %0d cycles after a ck_quarter edge: request %0d cycles after the boundary, %0d at phase 0",
                       phase, delay[phase], delay[0]));
    controller_hold = 1'b0;
    wait_codes(20000);
  endtask

  task automatic run_warm_reset();
    int target;
    int offset;
    longint seen;
    logic [31:0] value;
    int entry;

    set_traffic(80, 0);
    load_case("eye_basic");
    write_start_table();

    for (int step = 0; step < 16; step++) begin
      target = step % CHANNELS;
      offset = step - 2;
      start_sweeps(8'hFF, 1'b0, EXPECT_KEEP);

      // Reset at a ck_phy offset from the second training handshake of the target channel, which the
      // controller model knows two cycles before its edge.
      wait (command_count[target] > 0);
      seen = last_handshake[target];
      wait (last_handshake[target] != seen);
      seen = last_handshake[target];
      while (cycle < seen + offset)
        @(negedge ck_phy);
      #0.29;
      warm_reset(14);
      for (int c = 0; c < channel_count; c++)
        if (code_seen[c] != expected_code[c])
          fail($sformatf("channel %0d: phy_code %0h is not the trained codes after a warm reset", c, code_seen[c]));

      // access in the first ck_reg cycle after the reset
      entry = step * 4 + 1;
      if (step % 4 == 3) begin
        reg_write_word(REG_PASS_THRESHOLD, 32'(step));
        reg_expect(REG_PASS_THRESHOLD, 32'(step), 32'hFF, "PASS_THRESHOLD written right after a warm reset");
        reg_write_word(REG_PASS_THRESHOLD, 32'h0);
      end else
        reg_expect(REG_TABLE + 16'(entry * 4), expected_table[entry], TABLE_BITS,
                   $sformatf("TABLE[%0d] read right after a warm reset", entry));
      reg_read_word(REG_STATUS, value);
      if (value[7:0] != 0)
        fail($sformatf("STATUS busy %02h after a warm reset", value[7:0]));
      wait_cycles(40);
    end

    check_release_phases();

    // a sweep runs to its end after the resets
    start_sweeps(8'hFF, 1'b1, EXPECT_ANY);
    check_training(8'hFF, 1, 1'b1);
  endtask

  task automatic run_reg_reset();
    logic [31:0] data;
    logic [31:0] expected;
    logic [15:0] address;
    bit completed;
    real latency;
    real longest;
    int steps;
    int entry;
    int guard;

    // rst_reg_n alone, first before the sweeps and then while training goes on. The first access after
    // the first reset is the START of the sweeps, whose address and data are not the values that the
    // port's registers reset to, as the ID address is.
    set_traffic(20, 3);
    load_case("phase_reset");
    configure_case(0, 0);
    write_start_table();
    for (int point = 0; point < 4; point++) begin
      fork
        reg_access(1'b0, REG_ID, '0, data, completed);
        begin
          wait (reg_req);
          case (point)
            0: #3.0;
            1: #12.0;
            2: begin
              wait (reg_ack);
              #1.0;
            end
            default: begin
              wait (reg_ack);
              wait (!reg_req);
              #2.0;
            end
          endcase
          register_reset(30.0);
        end
      join
      if (completed && data != ID_VALUE)
        fail($sformatf("ID read across a register-port reset returned %08h", data));
      if (point == 0)
        start_sweeps(8'hFF, 1'b1, EXPECT_CASE);
      else
        reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID read in the first ck_reg cycle after rst_reg_n");
      #100.0;
    end
    check_training(8'hFF, 1, 1'b1);

    // LANE_CFG TRAINED write as the first access after rst_reg_n. The reset ends just after a ck_reg
    // rising edge, so the first rising edge after it samples the request.
    @(posedge ck_reg);
    #0.5;
    register_reset(30.0);
    trained_cfg_write(2, 6);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID read after a LANE_CFG TRAINED write");
    check_trained_kept(2, 6, 1'b1);

    // latency of a plain read
    longest = 0.0;
    for (int i = 0; i < 4; i++) begin
      reg_read_word(REG_ID, data);
      latency = ack_time - request_time;
      if (latency > longest)
        longest = latency;
    end
    steps = int'((longest + 2.0) * 2.0);
    note($sformatf("rst_phy_n swept from 0 to %0.1f ns after reg_req, longest read %0.1f ns", steps * 0.5, longest));

    // rst_phy_n around the core's acknowledge
    for (int step = 0; step <= steps; step++) begin
      entry = (step * 5) % 64;
      address = (step % 2) ? REG_TABLE + 16'(entry * 4) : REG_ID;
      expected = (step % 2) ? expected_table[entry] & TABLE_BITS : ID_VALUE;
      fork
        reg_access(1'b0, address, '0, data, completed);
        begin
          wait (reg_req);
          #(step * 0.5);
          warm_reset(10);
        end
      join
      if (!completed)
        fail($sformatf("read of %04h did not complete across a warm reset %0.1f ns after the request", address,
                       step * 0.5));
      else if ((data & ((step % 2) ? TABLE_BITS : 32'hFFFF_FFFF)) != expected)
        fail($sformatf("read of %04h returned %08h, expected %08h, warm reset %0.1f ns after the request",
                       address, data, expected, step * 0.5));
      wait_cycles(8);
    end

    // register clock from ck_phy in test mode
    controller_hold = 1'b1;
    guard = 0;
    while (ctl_slot_valid != '0 && guard < 2000) begin
      @(negedge ck_phy);
      guard++;
    end
    if (ctl_slot_valid != '0)
      fail($sformatf("ctl_slot_valid %02h before the test-mode access", ctl_slot_valid));

    // The ID read before and in test mode leaves the configuration bus operands as they are, so no
    // lane pin changes while the divided clocks run at the ck_phy rate.
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID read before test mode");
    set_test_mode(1'b1);
    reg_read_word(REG_ID, data);
    latency = ack_time - request_time;
    set_test_mode(1'b0);
    note($sformatf("ID read in test mode answered after %0.1f ns", latency));
    if (data != ID_VALUE)
      fail($sformatf("ID read in test mode returned %08h", data));
    if (latency > TEST_ACCESS_NS)
      fail($sformatf("ID read in test mode took %0.1f ns, so the register port did not run on ck_phy", latency));
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID read after test mode");
    controller_hold = 1'b0;
  endtask

  // rst_reg_n alone cuts a map read that waits for the search of another channel, and the next access is
  // a START in the first ck_reg cycle after the reset. The interface document has the cut read dropped and
  // the START served normally.
  task automatic run_reg_reset_map_read();
    logic [31:0] data;
    logic [31:0] status;
    bit completed;

    set_traffic(2, 0);
    load_case("eye_basic");
    configure_case(0, 0);
    write_start_table();
    start_sweeps(8'h01, 1'b0, EXPECT_CASE);
    wait_sweeps_ended(8'h01, 200000);
    wait_cycles(4 * (PIPELINE_ALLOWANCE + 8));
    reg_read_word(REG_STATUS, status);
    if (!status[16])
      fail($sformatf("STATUS %05h: the search of channel 0 is not running", status[16:0]));

    fork
      reg_access(1'b0, REG_MAP + 16'h1000 + 16'h0880, '0, data, completed);
      begin
        wait (reg_req);
        #60.0;
        register_reset(30.0);
      end
    join
    if (completed)
      fail("the map read waiting for the search completed across a register-port reset");
    start_sweeps(8'hFE, 1'b0, EXPECT_CASE);
    check_training(8'hFF, 1, 1'b1);
  endtask

  task automatic run_divider_phase();
    logic [127:0] word;
    int shifts [4] = '{1, 2, 3, 1};
    int e;
    set_traffic(20, 0);
    for (int release_phase = 0; release_phase < 4; release_phase++) begin
      cold_reset(shifts[release_phase], release_phase);
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID read in the first ck_reg cycle after reset");
      load_case("phase_reset");
      configure_case(0, 0);
      if (release_phase == 3) begin
        write_start_table();
        start_sweeps(8'hFF, 1'b1, EXPECT_CASE);

        // out-of-phase pulse during a search and during a map read that waits for a search
        wait_sweeps_ended(8'hFF, 40000);
        fork
          begin
            read_map_word(7, 8'h88, 1, word);
            if (word != case_map[7*256 + 8'h88])
              fail($sformatf("MAP[7][88] read across a phy_sync pulse is %032h", word));
          end
          begin
            wait_cycles(20);
            shift_phase(2);
          end
        join

        // out-of-phase pulse during a register read
        fork
          shift_phase(1);
          begin
            wait_cycles(40);
            reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID read across a phy_sync pulse");
          end
        join
        check_training(8'hFF, 1, 1'b1);
      end else begin
        // one trained DQ a channel moves the codes of every lane in an update window
        for (int c = 0; c < channel_count; c++) begin
          e = c * DQ_COUNT + (c + release_phase) % DQ_COUNT;
          table_write(e, case_start[e]);
        end
        wait_codes(20000);
        start_sweeps(8'hFF, 1'b1, EXPECT_ANY);
        check_training(8'hFF, 1, 1'b0);
      end
    end

    // codes and commands of all lanes in the moved phase
    for (int c = 0; c < channel_count; c++) begin
      e = c * DQ_COUNT + c;
      table_write(e, {4'h8, case_start[e][27:8], 8'(case_start[e][7:0] + 3)});
    end
    wait_codes(20000);
    start_sweeps(8'hFF, 1'b1, EXPECT_ANY);
    check_training(8'hFF, 1, 1'b0);
  endtask

  task automatic run_reg_during_training();
    logic [127:0] word;
    logic [31:0] value;
    int stagger;
    int window;
    int new_burst;
    int new_dwell;
    int new_latency;
    longint gap;
    longint due;
    bit quiet;

    set_traffic(2, 1);
    load_case("eye_basic");
    configure_case(0, 0);
    write_start_table();

    // Channel 7 starts away from its case codes, and an update window during the other sweeps brings it back.
    for (int dq = 0; dq < dq_count; dq++)
      table_write(56 + dq, moved_entry(case_start[56 + dq]));
    wait_codes(20000);

    // unlisted, write-only and read-only addresses
    reg_expect(REG_START, 32'h0, 32'hFFFF_FFFF, "START read");
    reg_expect(REG_LANE_CFG + 16'h0208, 32'h0, 32'hFFFF_FFFF, "LANE_CFG read");
    reg_expect(16'h0028, 32'h0, 32'hFFFF_FFFF, "unlisted address 0028 read");
    reg_expect(16'h2000, 32'h0, 32'hFFFF_FFFF, "unlisted address 2000 read");
    reg_write_word(REG_ID, 32'h0);
    reg_expect(REG_ID | 16'h2, ID_VALUE, 32'hFFFF_FFFF, "ID after a write, low address bits set");

    // no round while RETRAIN_INTERVAL is 0
    stagger = 32;
    reg_write_word(REG_RETRAIN_INTERVAL, 32'd0);
    reg_write_word(REG_RETRAIN_STAGGER, 32'(stagger));
    reg_expect(REG_RETRAIN_INTERVAL, 32'd0, 32'h00FF_FFFF, "RETRAIN_INTERVAL");
    reg_expect(REG_RETRAIN_STAGGER, 32'(stagger), 32'h0000_FFFF, "RETRAIN_STAGGER");
    reg_write_word(REG_CONTROL, 32'h17F);
    reg_expect(REG_CONTROL, 32'h17F, 32'h1FF, "CONTROL");
    check_no_round(RETRAIN_QUIET, quiet);
    if (!quiet)
      return;

    // retrain round starts channels 0 to 6
    for (int c = 0; c < 7; c++)
      prepare_sweep(c, 1'b0, EXPECT_CASE);
    reg_write_word(REG_RETRAIN_INTERVAL, 32'(RETRAIN_SHORT));
    due = ack_cycle + 4 * (16 * RETRAIN_SHORT + PIPELINE_ALLOWANCE);
    reg_expect(REG_RETRAIN_INTERVAL, 32'(RETRAIN_SHORT), 32'h00FF_FFFF, "RETRAIN_INTERVAL");
    while (cycle < due)
      @(negedge ck_phy);
    reg_read_word(REG_STATUS, value);
    if (!value[0]) begin
      fail($sformatf("STATUS %05h: no retrain round %0d ck_quarter cycles after RETRAIN_INTERVAL became %0d",
                     value[16:0], 16 * RETRAIN_SHORT + PIPELINE_ALLOWANCE, RETRAIN_SHORT));
      return;
    end
    for (int c = 0; c < 7; c++)
      wait (first_command[c] != NEVER);

    // the round goes on to channel 7, which is not enabled, before the rounds stop
    while (cycle < first_command[6] + 4 * (stagger + 4))
      @(negedge ck_phy);
    reg_write_word(REG_CONTROL, 32'h07F);
    for (int c = 1; c < 7; c++) begin
      gap = first_command[c] - first_command[c-1];
      if (gap < 4 * stagger - 2 * (controller_silence[c] + 8))
        fail($sformatf("retrain start of channel %0d only %0d ck_phy cycles after channel %0d", c, gap, c - 1));
    end

    // accesses during the sweeps
    reg_read_word(REG_STATUS, value);
    if (value[6:0] != 7'h7F || value[7])
      fail($sformatf("STATUS busy %02h during the retrain sweeps", value[7:0]));
    reg_write_word(REG_START, 32'h0000_0201);

    // table writes for the idle channel 7 take an update window while the others sweep
    for (int dq = 0; dq < dq_count; dq++)
      table_write(56 + dq, case_start[56 + dq]);
    wait_channel_codes(7, 20000);

    // START among other accesses: channel 7 is idle and has both bits set, so it takes the 2-D sweep, and
    // the bits of the busy channels 0, 1 and 3 are ignored.
    prepare_sweep(7, 1'b0, EXPECT_CASE);
    reg_expect(REG_TABLE + 16'(57 * 4), case_start[57], TABLE_BITS, "TABLE[57] before START");
    reg_write_word(REG_START, 32'h0000_8289);
    reg_expect(REG_TABLE + 16'(26 * 4), case_start[26], TABLE_BITS, "TABLE[26] during its channel's sweep");
    reg_read_word(REG_STATUS, value);
    if (value[7:0] != 8'hFF)
      fail($sformatf("STATUS busy %02h after START of 2-D 89 and phase 82 with channels 0 to 6 busy", value[7:0]));

    // LANE_CFG TRAINED writes while every channel sweeps
    trained_cfg_write(7, 3);
    trained_cfg_write(BROADCAST, 5);

    reg_write_word(REG_PASS_THRESHOLD, 32'(case_threshold));
    reg_expect(REG_PASS_THRESHOLD, 32'(case_threshold), 32'hFF, "PASS_THRESHOLD");

    // An odd burst length, and seeds with every bit opposite to their reset values.
    new_burst = min_of(case_burst + 1, 15);
    new_dwell = case_dwell + 1;
    new_latency = max_of(4 * case_settle, case_read_latency - 8);
    lane_cfg(BROADCAST, CFG_READ_LATENCY, 32'(new_latency));
    lane_cfg(BROADCAST, CFG_BURST, 32'(new_burst));
    lane_cfg(BROADCAST, CFG_DWELL, 32'(new_dwell));
    lane_cfg(BROADCAST, CFG_STEPS, 32'(case_ref_step * 16 + case_delay_step + 1));
    for (int dq = 0; dq < dq_count; dq++)
      lane_cfg(BROADCAST, CFG_SEED + dq, 32'(15'h7FFF ^ (15'h0001 + 15'(dq) * 15'h0111)));

    // A read of the write-only DWELL address must leave every lane's DWELL as written.
    reg_expect(REG_LANE_CFG + 16'(1 * 16'h100 + CFG_DWELL * 4), 32'h0, 32'hFFFF_FFFF, "LANE_CFG DWELL read");

    // map word of a point already written
    wait (command_count[0] >= 2 * dwell_active[0] + 2);
    read_map_word(0, 0, 0, word);
    if (word != case_map[0])
      fail($sformatf("MAP[0][00] during the sweep is %032h, expected %032h", word, case_map[0]));

    // map read of a channel whose search runs, and a table read that meets it
    wait_sweeps_ended(8'h01, 200000);
    wait_cycles(4 * (PIPELINE_ALLOWANCE + 8));
    read_map_word(0, 8'h88, 1, word);
    if (word != case_map[8'h88])
      fail($sformatf("MAP[0][88] during its search is %032h, expected %032h", word, case_map[8'h88]));
    reg_read_word(REG_TABLE + 16'(1 * 4), value);
    if ((value & TABLE_BITS) != (case_start[1] & TABLE_BITS) && (value & TABLE_BITS) != (case_table[1] & TABLE_BITS))
      fail($sformatf("TABLE[1] during the searches is %08h, neither old nor new", value));

    check_training(8'hFF, 1, 1'b1);
    check_trained_kept(BROADCAST, 5, 1'b0);

    // The configuration written during the sweep applies to the next one. The device's seeds differ from
    // the lanes' here, so the counts take every value and not only multiples of 4.
    window = window_slots(new_burst, case_settle);
    write_window(window);
    write_spacing(window, 0);
    for (int c = 0; c < channel_count; c++)
      for (int dq = 0; dq < dq_count; dq++)
        seed_skew[c][dq] = 15'h2C5A ^ 15'(c * 8 + dq);
    start_sweeps(8'hFF, 1'b1, EXPECT_ANY);
    check_training(8'hFF, 2, 1'b0);
  endtask

  // MAIN

  task automatic finish_run();
    if (run_finished)
      return;
    run_finished = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s with %0d errors", test_name, error_count);
    $finish;
  endtask

  task automatic initialize();
    default_lane_cfg();
    for (int c = 0; c < channel_count; c++) begin
      for (int dq = 0; dq < dq_count; dq++) begin
        seed_active[c][dq] = cfg_seed[c][dq];
        seed_skew[c][dq] = '0;
      end
      rl_active[c] = 32;
      bl_active[c] = 2;
      dwell_active[c] = 4;
      steps_active[c] = 8'h11;
      sweep_center[c] = '0;
      pattern_stale[c] = 1'b1;
      for (int i = 0; i < ring_size; i++) begin
        ring_kind[c][i] = BURST_NONE;
        ring_beat[c][i] = 0;
        ring_start[c][i] = NEVER;
        ring_command[c][i] = NEVER;
      end
      noise_state[c] = {32'h9E37_79B9, 32'(c + 1) * 32'h85EB_CA6B} ^ {$urandom, $urandom};
      if (noise_state[c] == 0)
        noise_state[c] = 64'h1;
      ready_mode[c] = HOLD_ONE;
      traffic_percent[c] = 0;
      window_burst_percent[c] = 0;
      controller_state[c] = STATE_IDLE;
      hold_left[c] = 0;
      draining[c] = 1'b0;
      last_live_start[c] = NEVER;
      live_allowed_from[c] = NEVER;
      refresh_left[c] = 0;
      refresh_guard[c] = 0;
      next_refresh[c] = 2 * $urandom_range(refresh_gap_max, 1);
      refresh_prev[c] = 1'b0;
      valid_prev[c] = 1'b0;
      valid_seen[c] = 1'b0;
      handshake_prev[c] = 1'b0;
      last_handshake[c] = NEVER;
      grants_since_refresh[c] = 0;
      exact_spacing[c] = 0;
      beat0_due[c] = 1'b0;
      beat0_cycle[c] = NEVER;
      beat1_due[c] = 1'b0;
      for (int i = 0; i < grant_count; i++) begin
        grant_edge[c][i] = NEVER;
        grant_training[c][i] = 1'b0;
        grant_burst[c][i] = 2;
        grant_latency[c][i] = 32;
      end
      grant_head[c] = 0;
      sweep_running[c] = 1'b0;
      sweep_phase[c] = 1'b0;
      command_count[c] = 0;
      command_total[c] = 0;
      first_command[c] = NEVER;
      sweep_end[c] = NEVER;
      update_request[c] = NEVER;
      code_seen[c] = '0;
      home_code[c] = '0;
      expected_code[c] = '0;
      accept_any_code[c] = 1'b0;
      last_code_change[c] = NEVER;
      valid_rise[c] = NEVER;
      chain_open[c] = 1'b0;
      chain_end[c] = NEVER;
      expected_fail[c] = '0;
      for (int dq = 0; dq < dq_count; dq++) begin
        stray_code[c][dq] = '0;
        stray_armed[c][dq] = 1'b0;
      end
    end
    for (int e = 0; e < entry_count; e++)
      expected_table[e] = '0;
    for (int i = 0; i < eye_count; i++)
      eye_active[i] = '0;
    recompute_controller();
  endtask

  // Power-on: both resets are low from time 0, and checking starts once they have acted.
  initial begin
    initialize();
    refresh_enabled = 1'b1;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test given");
      $finish;
    end
    cold_reset(0, $urandom_range(3, 0));
    for (int c = 0; c < channel_count; c++) begin
      code_seen[c] = phy_code[c*CODE_WIDTH +: CODE_WIDTH];
      home_code[c] = '0;
    end
    wait_cycles(2);
    judging = 1'b1;
    if (phy_cmd != '0)
      fail($sformatf("phy_cmd %016h after reset", phy_cmd));
    for (int c = 0; c < channel_count; c++)
      if (code_seen[c] != '0)
        fail($sformatf("channel %0d: phy_code %0h after a cold reset", c, code_seen[c]));
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");

    if (test_name == "workload")
      run_workload();
    else if (test_name == "eye_shapes")
      run_two_d_case("eye_shapes", 2, 0);
    else if (test_name == "no_eye")
      run_two_d_case("no_eye", 2, 1);
    else if (test_name == "range_edge")
      run_two_d_case("range_edge", 2, 2);
    else if (test_name == "saturation")
      run_saturation();
    else if (test_name == "phase_sweep")
      run_phase_sweep();
    else if (test_name == "slot_handshake")
      run_slot_handshake();
    else if (test_name == "warm_reset")
      run_warm_reset();
    else if (test_name == "reg_reset")
      run_reg_reset();
    else if (test_name == "divider_phase")
      run_divider_phase();
    else if (test_name == "reg_during_training")
      run_reg_during_training();
    else if (test_name == "reg_reset_map_read")
      run_reg_reset_map_read();
    else
      fail($sformatf("unknown test %s", test_name));
    finish_run();
  end

  // WATCHDOG

  initial begin
    #2_000_000.0;
    fail("watchdog: the run took more than 2 ms of simulated time");
    finish_run();
  end

endmodule
