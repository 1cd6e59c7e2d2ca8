// Lane partition for one channel of eight DQ.
module trn_lane
  import trn_pkg::*;
(
  input  logic                 ck_phy,
  input  logic                 div_sync,
  input  logic                 rst_n,
  input  logic                 rst_cold_n,
  input  logic [RX_BITS-1:0]   phy_rx_data,
  input  logic                 slot_grant,
  input  logic                 sweep_start,
  input  logic                 sweep_type,
  input  logic                 cfg_wr,
  input  logic [7:0]           cfg_addr,
  input  logic [31:0]          cfg_data,
  input  logic                 test_mode,
  // Scan chains are stitched by the flow, so scan_en and scan_in have no load in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CODE_BITS-1:0] phy_code,
  output logic [CMD_BITS-1:0]  phy_cmd,
  output logic                 slot_req,
  output logic                 map_wr,
  output logic [MAP_ADDR-1:0]  map_addr,
  output logic [MAP_WORD-1:0]  map_data,
  output logic                 sweep_done,
  output logic                 sweep_done_type,
  output logic [3:0]           scan_out
);

  localparam int ERROR_BITS   = $clog2(SYMBOLS_CHECKED + 1);
  localparam int QUARTER_BITS = ERROR_BITS + 2;

  logic ck_phy_root;
  logic ck_half;
  logic ck_quarter;
  logic phase_half;
  /* verilator lint_off UNUSEDSIGNAL */
  logic phase_quarter;
  /* verilator lint_on UNUSEDSIGNAL */

  logic lane_rst_n;
  logic lane_rst_cold_n;

  logic [NUM_DQ-1:0][LFSR_BITS-1:0] seed;
  logic [7:0]                       read_latency;
  logic [3:0]                       burst;
  logic [7:0]                       dwell;
  logic [3:0]                       delay_step;
  logic [3:0]                       ref_step;
  logic                             trained_write;
  logic [2:0]                       trained_dq;
  logic [21:0]                      trained_code;

  logic                sweep_active;
  logic                request;
  logic                request_update;
  logic                apply_update;
  logic                sweep_select;
  logic                point_load;
  logic signed [7:0]   delay_offset;
  logic signed [7:0]   ref_offset;
  logic                accumulate_clear;
  logic                point_end;
  logic [MAP_ADDR-1:0] point_address;
  logic                update_pending;
  logic [EYES-1:0]     eye_force;

  logic grant_seen;
  logic read_start;
  logic seed_load;
  logic rx_valid;
  logic rx_last;
  logic capture_load;
  logic window_busy;

  logic [RX_BITS-1:0]                rx_data;
  logic [RX_BITS-1:0]                expected;
  logic [EYES-1:0][ERROR_BITS-1:0]   error_count;
  logic                              count_valid;
  logic                              count_last;
  logic [EYES-1:0][QUARTER_BITS-1:0] quarter_count;
  logic                              quarter_last;
  logic [EYES-1:0][COUNT_BITS-1:0]   point_counts;

  // CLOCKS
  trn_divider u_divider (
    .ck_phy        (ck_phy),
    .div_sync      (div_sync),
    .test_mode     (test_mode),
    .ck_phy_root   (ck_phy_root),
    .ck_half       (ck_half),
    .ck_quarter    (ck_quarter),
    .phase_half    (phase_half),
    .phase_quarter (phase_quarter)
  );

  // RESETS
  always_ff @(posedge ck_phy_root) begin
    lane_rst_n      <= rst_n;
    lane_rst_cold_n <= rst_cold_n;
  end

  // CONFIGURATION
  trn_lane_cfg u_lane_cfg (
    .ck_quarter    (ck_quarter),
    .rst_n         (lane_rst_n),
    .rst_cold_n    (lane_rst_cold_n),
    .cfg_wr        (cfg_wr),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .sweep_active  (sweep_active),
    .seed          (seed),
    .read_latency  (read_latency),
    .burst         (burst),
    .dwell         (dwell),
    .delay_step    (delay_step),
    .ref_step      (ref_step),
    .trained_write (trained_write),
    .trained_dq    (trained_dq),
    .trained_code  (trained_code)
  );

  // SWEEP CONTROL
  trn_sweep_seq u_sweep_seq (
    .ck_quarter       (ck_quarter),
    .rst_n            (lane_rst_n),
    .sweep_start      (sweep_start),
    .sweep_type       (sweep_type),
    .dwell            (dwell),
    .delay_step       (delay_step),
    .ref_step         (ref_step),
    .update_pending   (update_pending),
    .grant_seen       (grant_seen),
    .window_busy      (window_busy),
    .quarter_last     (quarter_last),
    .sweep_active     (sweep_active),
    .request          (request),
    .request_update   (request_update),
    .apply_update     (apply_update),
    .sweep_select     (sweep_select),
    .point_load       (point_load),
    .delay_offset     (delay_offset),
    .ref_offset       (ref_offset),
    .accumulate_clear (accumulate_clear),
    .point_end        (point_end),
    .point_address    (point_address),
    .sweep_done       (sweep_done),
    .sweep_done_type  (sweep_done_type)
  );

  trn_code_out u_code_out (
    .ck_quarter     (ck_quarter),
    .rst_n          (lane_rst_n),
    .rst_cold_n     (lane_rst_cold_n),
    .trained_write  (trained_write),
    .trained_dq     (trained_dq),
    .trained_code   (trained_code),
    .apply_update   (apply_update),
    .point_load     (point_load),
    .delay_offset   (delay_offset),
    .ref_offset     (ref_offset),
    .sweep_select   (sweep_select),
    .update_pending (update_pending),
    .eye_force      (eye_force),
    .phy_code       (phy_code)
  );

  // COMMAND PATH
  trn_cmd_serializer u_cmd_serializer (
    .ck_phy         (ck_phy_root),
    .ck_half        (ck_half),
    .rst_n          (lane_rst_n),
    .phase_half     (phase_half),
    .request        (request),
    .request_update (request_update),
    .burst          (burst),
    .slot_grant     (slot_grant),
    .slot_req       (slot_req),
    .grant_seen     (grant_seen),
    .read_start     (read_start),
    .phy_cmd        (phy_cmd)
  );

  trn_read_window u_read_window (
    .ck_phy       (ck_phy_root),
    .rst_n        (lane_rst_n),
    .read_start   (read_start),
    .read_latency (read_latency),
    .burst        (burst),
    .seed_load    (seed_load),
    .rx_valid     (rx_valid),
    .rx_last      (rx_last),
    .capture_load (capture_load),
    .window_busy  (window_busy)
  );

  // RECEIVE PATH
  trn_rx_capture u_rx_capture (
    .ck_phy      (ck_phy_root),
    .load        (capture_load),
    .phy_rx_data (phy_rx_data),
    .rx_data     (rx_data)
  );

  for (genvar dq = 0; dq < NUM_DQ; dq++) begin : g_pattern
    trn_pattern_gen u_pattern (
      .ck_phy    (ck_phy_root),
      .seed_load (seed_load),
      .advance   (rx_valid),
      .seed      (seed[dq]),
      .expected  (expected[dq*2*SYMBOLS +: 2*SYMBOLS])
    );
  end

  trn_compare_count u_compare_count (
    .ck_phy      (ck_phy_root),
    .rst_n       (lane_rst_n),
    .rx_data     (rx_data),
    .expected    (expected),
    .rx_valid    (rx_valid),
    .rx_last     (rx_last),
    .error_count (error_count),
    .count_valid (count_valid),
    .count_last  (count_last)
  );

  trn_count_gearbox u_count_gearbox (
    .ck_phy        (ck_phy_root),
    .ck_half       (ck_half),
    .ck_quarter    (ck_quarter),
    .rst_n         (lane_rst_n),
    .error_count   (error_count),
    .count_valid   (count_valid),
    .count_last    (count_last),
    .quarter_count (quarter_count),
    .quarter_last  (quarter_last)
  );

  trn_accumulator u_accumulator (
    .ck_quarter    (ck_quarter),
    .clear         (accumulate_clear),
    .quarter_count (quarter_count),
    .eye_force     (eye_force),
    .point_counts  (point_counts)
  );

  trn_map_xfer u_map_xfer (
    .ck_quarter    (ck_quarter),
    .rst_n         (lane_rst_n),
    .point_end     (point_end),
    .point_address (point_address),
    .point_counts  (point_counts),
    .map_wr        (map_wr),
    .map_addr      (map_addr),
    .map_data      (map_data)
  );

  // SCAN
  assign scan_out = 4'h0;

endmodule
