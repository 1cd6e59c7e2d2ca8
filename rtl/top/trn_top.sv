// Training engine top level: eight lane partitions, nine SRAMs and the shared control.
module trn_top
  import trn_pkg::*;
(
  // PHY
  input  logic [NUM_LANES*RX_BITS-1:0]   phy_rx_data,
  output logic [NUM_LANES*CODE_BITS-1:0] phy_code,
  output logic [NUM_LANES*CMD_BITS-1:0]  phy_cmd,
  input  logic                           ck_phy,
  input  logic                           phy_sync,
  output logic                           phase_quarter,
  output logic                           phase_half,

  // CONTROLLER
  output logic [NUM_LANES-1:0]           ctl_slot_valid,
  input  logic [NUM_LANES-1:0]           ctl_slot_ready,
  input  logic [NUM_LANES-1:0]           ctl_refresh,

  // REGISTER PORT
  input  logic                           reg_req,
  input  logic                           reg_write,
  input  logic [15:0]                    reg_addr,
  input  logic [31:0]                    reg_wdata,
  output logic                           reg_ack,
  output logic [31:0]                    reg_rdata,
  input  logic                           ck_reg,

  // RESET AND TEST
  input  logic                           rst_phy_n,
  input  logic                           rst_reg_n,
  input  logic                           test_mode,
  input  logic                           scan_en,
  input  logic [35:0]                    scan_in,
  output logic [35:0]                    scan_out
);

  // CLOCKS AND RESETS
  logic ck_half;
  logic ck_quarter;
  logic ck_reg_root;
  logic div_sync;
  logic lane_rst_n;
  logic lane_rst_cold_n;
  logic rst_n;
  logic rst_cold_n;
  logic rst_reg_core_n;
  logic rst_reg_port_n;

  // LANE PORTS
  logic [NUM_LANES-1:0]                slot_req;
  logic [NUM_LANES-1:0]                slot_grant;
  logic [NUM_LANES-1:0]                sweep_launch;
  logic [NUM_LANES-1:0]                sweep_start;
  logic [NUM_LANES-1:0]                sweep_type;
  logic [NUM_LANES-1:0]                sweep_done;
  logic [NUM_LANES-1:0]                sweep_done_type;
  logic [NUM_LANES-1:0]                map_wr;
  logic [NUM_LANES-1:0][MAP_ADDR-1:0]  map_addr;
  logic [NUM_LANES-1:0][MAP_WORD-1:0]  map_data;
  logic [NUM_LANES-1:0]                cfg_wr;
  logic [7:0]                          cfg_addr;
  logic [31:0]                         cfg_data;

  // MAPS
  logic [NUM_LANES-1:0][MAP_ADDR-1:0]  map_ram_addr;
  logic [NUM_LANES-1:0]                map_ram_we;
  logic [NUM_LANES-1:0][MAP_WORD-1:0]  map_ram_wd;
  logic [NUM_LANES-1:0]                map_ram_ce;
  logic [NUM_LANES-1:0][MAP_WORD-1:0]  map_ram_rd;
  logic [NUM_LANES-1:0]                search_map_read;
  logic [MAP_ADDR-1:0]                 search_map_addr;
  logic                                search_idle;
  logic [MAP_WORD-1:0]                 map_word;
  logic [NUM_LANES-1:0]                reg_map_read;
  logic [MAP_ADDR-1:0]                 reg_map_addr;
  logic [2:0]                          reg_map_channel;
  logic [NUM_LANES-1:0]                reg_map_done;
  logic [NUM_LANES-1:0]                reg_map_wait;

  // TABLE
  logic                                search_table_read;
  logic                                search_table_write;
  logic [TABLE_ADDR-1:0]               search_table_entry;
  logic [TABLE_WORD-1:0]               search_table_word;
  logic                                reg_table_access;
  logic                                reg_table_write;
  logic [TABLE_ADDR-1:0]               reg_table_entry;
  logic [TABLE_WORD-1:0]               reg_table_word;
  logic                                reg_table_done;
  logic                                reg_table_written;
  logic [63:0]                         table_valid;
  logic [TABLE_ADDR-1:0]               table_ram_addr;
  logic                                table_ram_we;
  logic [TABLE_WORD-1:0]               table_ram_wd;
  logic                                table_ram_ce;
  logic [TABLE_WORD-1:0]               table_ram_rd;

  // CONFIGURATION BUS
  logic                                search_cfg_write;
  logic [2:0]                          search_cfg_lane;
  logic [7:0]                          search_cfg_addr;
  logic [31:0]                         search_cfg_data;
  logic                                reg_cfg_write;
  logic [3:0]                          reg_cfg_lane;
  logic [7:0]                          reg_cfg_addr;
  logic [31:0]                         reg_cfg_data;
  logic                                reg_cfg_done;
  logic [NUM_LANES-1:0][7:0]           sweep_steps;

  // REGISTERS
  logic                                access_valid;
  logic                                access_write;
  logic [15:0]                         access_addr;
  logic [31:0]                         access_wdata;
  logic                                access_done;
  logic [31:0]                         access_rdata;
  logic [NUM_LANES-1:0]                retrain_mask;
  logic                                retrain_run;
  logic [23:0]                         retrain_interval;
  logic [15:0]                         retrain_stagger;
  logic                                start_write;
  logic [15:0]                         start_mask;
  logic [7:0]                          slot_spacing;
  logic [7:0]                          refresh_limit;
  logic [COUNT_BITS-1:0]               pass_threshold;
  logic [NUM_LANES-1:0]                channel_busy;
  logic                                search_done;
  logic [2:0]                          search_channel;
  logic [NUM_LANES-1:0][8:0]           fail;
  logic [9:0]                          search_cycles;

  // ---------------------------------------------------------------------------------------------
  // CLOCKS AND RESETS
  // ---------------------------------------------------------------------------------------------

  trn_clock_reset u_clock_reset (
    .ck_phy          (ck_phy),
    .ck_reg          (ck_reg),
    .phy_sync        (phy_sync),
    .rst_phy_n       (rst_phy_n),
    .rst_reg_n       (rst_reg_n),
    .test_mode       (test_mode),
    .ck_half         (ck_half),
    .ck_quarter      (ck_quarter),
    .ck_reg_root     (ck_reg_root),
    .phase_half      (phase_half),
    .phase_quarter   (phase_quarter),
    .div_sync        (div_sync),
    .lane_rst_n      (lane_rst_n),
    .lane_rst_cold_n (lane_rst_cold_n),
    .rst_n           (rst_n),
    .rst_cold_n      (rst_cold_n),
    .rst_reg_core_n  (rst_reg_core_n),
    .rst_reg_port_n  (rst_reg_port_n)
  );

  // ---------------------------------------------------------------------------------------------
  // LANE PARTITIONS
  // ---------------------------------------------------------------------------------------------

  trn_lane u_lane_0 (
    .ck_phy          (ck_phy),
    .div_sync        (div_sync),
    .rst_n           (lane_rst_n),
    .rst_cold_n      (lane_rst_cold_n),
    .phy_rx_data     (phy_rx_data[0*RX_BITS +: RX_BITS]),
    .slot_grant      (slot_grant[0]),
    .sweep_start     (sweep_start[0]),
    .sweep_type      (sweep_type[0]),
    .cfg_wr          (cfg_wr[0]),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .phy_code        (phy_code[0*CODE_BITS +: CODE_BITS]),
    .phy_cmd         (phy_cmd[0*CMD_BITS +: CMD_BITS]),
    .slot_req        (slot_req[0]),
    .map_wr          (map_wr[0]),
    .map_addr        (map_addr[0]),
    .map_data        (map_data[0]),
    .sweep_done      (sweep_done[0]),
    .sweep_done_type (sweep_done_type[0]),
    .scan_out        (scan_out[3:0])
  );

  trn_lane u_lane_1 (
    .ck_phy          (ck_phy),
    .div_sync        (div_sync),
    .rst_n           (lane_rst_n),
    .rst_cold_n      (lane_rst_cold_n),
    .phy_rx_data     (phy_rx_data[1*RX_BITS +: RX_BITS]),
    .slot_grant      (slot_grant[1]),
    .sweep_start     (sweep_start[1]),
    .sweep_type      (sweep_type[1]),
    .cfg_wr          (cfg_wr[1]),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .phy_code        (phy_code[1*CODE_BITS +: CODE_BITS]),
    .phy_cmd         (phy_cmd[1*CMD_BITS +: CMD_BITS]),
    .slot_req        (slot_req[1]),
    .map_wr          (map_wr[1]),
    .map_addr        (map_addr[1]),
    .map_data        (map_data[1]),
    .sweep_done      (sweep_done[1]),
    .sweep_done_type (sweep_done_type[1]),
    .scan_out        (scan_out[7:4])
  );

  trn_lane u_lane_2 (
    .ck_phy          (ck_phy),
    .div_sync        (div_sync),
    .rst_n           (lane_rst_n),
    .rst_cold_n      (lane_rst_cold_n),
    .phy_rx_data     (phy_rx_data[2*RX_BITS +: RX_BITS]),
    .slot_grant      (slot_grant[2]),
    .sweep_start     (sweep_start[2]),
    .sweep_type      (sweep_type[2]),
    .cfg_wr          (cfg_wr[2]),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .phy_code        (phy_code[2*CODE_BITS +: CODE_BITS]),
    .phy_cmd         (phy_cmd[2*CMD_BITS +: CMD_BITS]),
    .slot_req        (slot_req[2]),
    .map_wr          (map_wr[2]),
    .map_addr        (map_addr[2]),
    .map_data        (map_data[2]),
    .sweep_done      (sweep_done[2]),
    .sweep_done_type (sweep_done_type[2]),
    .scan_out        (scan_out[11:8])
  );

  trn_lane u_lane_3 (
    .ck_phy          (ck_phy),
    .div_sync        (div_sync),
    .rst_n           (lane_rst_n),
    .rst_cold_n      (lane_rst_cold_n),
    .phy_rx_data     (phy_rx_data[3*RX_BITS +: RX_BITS]),
    .slot_grant      (slot_grant[3]),
    .sweep_start     (sweep_start[3]),
    .sweep_type      (sweep_type[3]),
    .cfg_wr          (cfg_wr[3]),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .phy_code        (phy_code[3*CODE_BITS +: CODE_BITS]),
    .phy_cmd         (phy_cmd[3*CMD_BITS +: CMD_BITS]),
    .slot_req        (slot_req[3]),
    .map_wr          (map_wr[3]),
    .map_addr        (map_addr[3]),
    .map_data        (map_data[3]),
    .sweep_done      (sweep_done[3]),
    .sweep_done_type (sweep_done_type[3]),
    .scan_out        (scan_out[15:12])
  );

  trn_lane u_lane_4 (
    .ck_phy          (ck_phy),
    .div_sync        (div_sync),
    .rst_n           (lane_rst_n),
    .rst_cold_n      (lane_rst_cold_n),
    .phy_rx_data     (phy_rx_data[4*RX_BITS +: RX_BITS]),
    .slot_grant      (slot_grant[4]),
    .sweep_start     (sweep_start[4]),
    .sweep_type      (sweep_type[4]),
    .cfg_wr          (cfg_wr[4]),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .phy_code        (phy_code[4*CODE_BITS +: CODE_BITS]),
    .phy_cmd         (phy_cmd[4*CMD_BITS +: CMD_BITS]),
    .slot_req        (slot_req[4]),
    .map_wr          (map_wr[4]),
    .map_addr        (map_addr[4]),
    .map_data        (map_data[4]),
    .sweep_done      (sweep_done[4]),
    .sweep_done_type (sweep_done_type[4]),
    .scan_out        (scan_out[19:16])
  );

  trn_lane u_lane_5 (
    .ck_phy          (ck_phy),
    .div_sync        (div_sync),
    .rst_n           (lane_rst_n),
    .rst_cold_n      (lane_rst_cold_n),
    .phy_rx_data     (phy_rx_data[5*RX_BITS +: RX_BITS]),
    .slot_grant      (slot_grant[5]),
    .sweep_start     (sweep_start[5]),
    .sweep_type      (sweep_type[5]),
    .cfg_wr          (cfg_wr[5]),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .phy_code        (phy_code[5*CODE_BITS +: CODE_BITS]),
    .phy_cmd         (phy_cmd[5*CMD_BITS +: CMD_BITS]),
    .slot_req        (slot_req[5]),
    .map_wr          (map_wr[5]),
    .map_addr        (map_addr[5]),
    .map_data        (map_data[5]),
    .sweep_done      (sweep_done[5]),
    .sweep_done_type (sweep_done_type[5]),
    .scan_out        (scan_out[23:20])
  );

  trn_lane u_lane_6 (
    .ck_phy          (ck_phy),
    .div_sync        (div_sync),
    .rst_n           (lane_rst_n),
    .rst_cold_n      (lane_rst_cold_n),
    .phy_rx_data     (phy_rx_data[6*RX_BITS +: RX_BITS]),
    .slot_grant      (slot_grant[6]),
    .sweep_start     (sweep_start[6]),
    .sweep_type      (sweep_type[6]),
    .cfg_wr          (cfg_wr[6]),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:24]),
    .phy_code        (phy_code[6*CODE_BITS +: CODE_BITS]),
    .phy_cmd         (phy_cmd[6*CMD_BITS +: CMD_BITS]),
    .slot_req        (slot_req[6]),
    .map_wr          (map_wr[6]),
    .map_addr        (map_addr[6]),
    .map_data        (map_data[6]),
    .sweep_done      (sweep_done[6]),
    .sweep_done_type (sweep_done_type[6]),
    .scan_out        (scan_out[27:24])
  );

  trn_lane u_lane_7 (
    .ck_phy          (ck_phy),
    .div_sync        (div_sync),
    .rst_n           (lane_rst_n),
    .rst_cold_n      (lane_rst_cold_n),
    .phy_rx_data     (phy_rx_data[7*RX_BITS +: RX_BITS]),
    .slot_grant      (slot_grant[7]),
    .sweep_start     (sweep_start[7]),
    .sweep_type      (sweep_type[7]),
    .cfg_wr          (cfg_wr[7]),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:28]),
    .phy_code        (phy_code[7*CODE_BITS +: CODE_BITS]),
    .phy_cmd         (phy_cmd[7*CMD_BITS +: CMD_BITS]),
    .slot_req        (slot_req[7]),
    .map_wr          (map_wr[7]),
    .map_addr        (map_addr[7]),
    .map_data        (map_data[7]),
    .sweep_done      (sweep_done[7]),
    .sweep_done_type (sweep_done_type[7]),
    .scan_out        (scan_out[31:28])
  );

  // Top scan bits have no chain in RTL: the flow stitches them.
  assign scan_out[35:32] = 4'd0;

  // ---------------------------------------------------------------------------------------------
  // SLOT SCHEDULERS
  // ---------------------------------------------------------------------------------------------

  trn_slot_sched u_slot_0 (
    .ck_half        (ck_half),
    .rst_n          (rst_n),
    .spacing        (slot_spacing),
    .refresh_limit  (refresh_limit),
    .slot_req       (slot_req[0]),
    .ctl_slot_ready (ctl_slot_ready[0]),
    .ctl_refresh    (ctl_refresh[0]),
    .ctl_slot_valid (ctl_slot_valid[0]),
    .slot_grant     (slot_grant[0])
  );

  trn_slot_sched u_slot_1 (
    .ck_half        (ck_half),
    .rst_n          (rst_n),
    .spacing        (slot_spacing),
    .refresh_limit  (refresh_limit),
    .slot_req       (slot_req[1]),
    .ctl_slot_ready (ctl_slot_ready[1]),
    .ctl_refresh    (ctl_refresh[1]),
    .ctl_slot_valid (ctl_slot_valid[1]),
    .slot_grant     (slot_grant[1])
  );

  trn_slot_sched u_slot_2 (
    .ck_half        (ck_half),
    .rst_n          (rst_n),
    .spacing        (slot_spacing),
    .refresh_limit  (refresh_limit),
    .slot_req       (slot_req[2]),
    .ctl_slot_ready (ctl_slot_ready[2]),
    .ctl_refresh    (ctl_refresh[2]),
    .ctl_slot_valid (ctl_slot_valid[2]),
    .slot_grant     (slot_grant[2])
  );

  trn_slot_sched u_slot_3 (
    .ck_half        (ck_half),
    .rst_n          (rst_n),
    .spacing        (slot_spacing),
    .refresh_limit  (refresh_limit),
    .slot_req       (slot_req[3]),
    .ctl_slot_ready (ctl_slot_ready[3]),
    .ctl_refresh    (ctl_refresh[3]),
    .ctl_slot_valid (ctl_slot_valid[3]),
    .slot_grant     (slot_grant[3])
  );

  trn_slot_sched u_slot_4 (
    .ck_half        (ck_half),
    .rst_n          (rst_n),
    .spacing        (slot_spacing),
    .refresh_limit  (refresh_limit),
    .slot_req       (slot_req[4]),
    .ctl_slot_ready (ctl_slot_ready[4]),
    .ctl_refresh    (ctl_refresh[4]),
    .ctl_slot_valid (ctl_slot_valid[4]),
    .slot_grant     (slot_grant[4])
  );

  trn_slot_sched u_slot_5 (
    .ck_half        (ck_half),
    .rst_n          (rst_n),
    .spacing        (slot_spacing),
    .refresh_limit  (refresh_limit),
    .slot_req       (slot_req[5]),
    .ctl_slot_ready (ctl_slot_ready[5]),
    .ctl_refresh    (ctl_refresh[5]),
    .ctl_slot_valid (ctl_slot_valid[5]),
    .slot_grant     (slot_grant[5])
  );

  trn_slot_sched u_slot_6 (
    .ck_half        (ck_half),
    .rst_n          (rst_n),
    .spacing        (slot_spacing),
    .refresh_limit  (refresh_limit),
    .slot_req       (slot_req[6]),
    .ctl_slot_ready (ctl_slot_ready[6]),
    .ctl_refresh    (ctl_refresh[6]),
    .ctl_slot_valid (ctl_slot_valid[6]),
    .slot_grant     (slot_grant[6])
  );

  trn_slot_sched u_slot_7 (
    .ck_half        (ck_half),
    .rst_n          (rst_n),
    .spacing        (slot_spacing),
    .refresh_limit  (refresh_limit),
    .slot_req       (slot_req[7]),
    .ctl_slot_ready (ctl_slot_ready[7]),
    .ctl_refresh    (ctl_refresh[7]),
    .ctl_slot_valid (ctl_slot_valid[7]),
    .slot_grant     (slot_grant[7])
  );

  // ---------------------------------------------------------------------------------------------
  // MAPS
  // ---------------------------------------------------------------------------------------------

  trn_map_ctl u_map_ctl_0 (
    .ck_quarter    (ck_quarter),
    .rst_n         (rst_n),
    .map_wr        (map_wr[0]),
    .map_addr      (map_addr[0]),
    .map_data      (map_data[0]),
    .search_read   (search_map_read[0]),
    .search_addr   (search_map_addr),
    .search_idle   (search_idle),
    .reg_read      (reg_map_read[0]),
    .reg_addr      (reg_map_addr),
    .reg_read_done (reg_map_done[0]),
    .reg_read_wait (reg_map_wait[0]),
    .ram_addr      (map_ram_addr[0]),
    .ram_we        (map_ram_we[0]),
    .ram_wd        (map_ram_wd[0]),
    .ram_ce        (map_ram_ce[0])
  );

  trn_map_ram u_map_0 (
    .clk       (ck_quarter),
    .test_mode (test_mode),
    .addr      (map_ram_addr[0]),
    .we        (map_ram_we[0]),
    .wd        (map_ram_wd[0]),
    .ce        (map_ram_ce[0]),
    .rd        (map_ram_rd[0])
  );

  trn_map_ctl u_map_ctl_1 (
    .ck_quarter    (ck_quarter),
    .rst_n         (rst_n),
    .map_wr        (map_wr[1]),
    .map_addr      (map_addr[1]),
    .map_data      (map_data[1]),
    .search_read   (search_map_read[1]),
    .search_addr   (search_map_addr),
    .search_idle   (search_idle),
    .reg_read      (reg_map_read[1]),
    .reg_addr      (reg_map_addr),
    .reg_read_done (reg_map_done[1]),
    .reg_read_wait (reg_map_wait[1]),
    .ram_addr      (map_ram_addr[1]),
    .ram_we        (map_ram_we[1]),
    .ram_wd        (map_ram_wd[1]),
    .ram_ce        (map_ram_ce[1])
  );

  trn_map_ram u_map_1 (
    .clk       (ck_quarter),
    .test_mode (test_mode),
    .addr      (map_ram_addr[1]),
    .we        (map_ram_we[1]),
    .wd        (map_ram_wd[1]),
    .ce        (map_ram_ce[1]),
    .rd        (map_ram_rd[1])
  );

  trn_map_ctl u_map_ctl_2 (
    .ck_quarter    (ck_quarter),
    .rst_n         (rst_n),
    .map_wr        (map_wr[2]),
    .map_addr      (map_addr[2]),
    .map_data      (map_data[2]),
    .search_read   (search_map_read[2]),
    .search_addr   (search_map_addr),
    .search_idle   (search_idle),
    .reg_read      (reg_map_read[2]),
    .reg_addr      (reg_map_addr),
    .reg_read_done (reg_map_done[2]),
    .reg_read_wait (reg_map_wait[2]),
    .ram_addr      (map_ram_addr[2]),
    .ram_we        (map_ram_we[2]),
    .ram_wd        (map_ram_wd[2]),
    .ram_ce        (map_ram_ce[2])
  );

  trn_map_ram u_map_2 (
    .clk       (ck_quarter),
    .test_mode (test_mode),
    .addr      (map_ram_addr[2]),
    .we        (map_ram_we[2]),
    .wd        (map_ram_wd[2]),
    .ce        (map_ram_ce[2]),
    .rd        (map_ram_rd[2])
  );

  trn_map_ctl u_map_ctl_3 (
    .ck_quarter    (ck_quarter),
    .rst_n         (rst_n),
    .map_wr        (map_wr[3]),
    .map_addr      (map_addr[3]),
    .map_data      (map_data[3]),
    .search_read   (search_map_read[3]),
    .search_addr   (search_map_addr),
    .search_idle   (search_idle),
    .reg_read      (reg_map_read[3]),
    .reg_addr      (reg_map_addr),
    .reg_read_done (reg_map_done[3]),
    .reg_read_wait (reg_map_wait[3]),
    .ram_addr      (map_ram_addr[3]),
    .ram_we        (map_ram_we[3]),
    .ram_wd        (map_ram_wd[3]),
    .ram_ce        (map_ram_ce[3])
  );

  trn_map_ram u_map_3 (
    .clk       (ck_quarter),
    .test_mode (test_mode),
    .addr      (map_ram_addr[3]),
    .we        (map_ram_we[3]),
    .wd        (map_ram_wd[3]),
    .ce        (map_ram_ce[3]),
    .rd        (map_ram_rd[3])
  );

  trn_map_ctl u_map_ctl_4 (
    .ck_quarter    (ck_quarter),
    .rst_n         (rst_n),
    .map_wr        (map_wr[4]),
    .map_addr      (map_addr[4]),
    .map_data      (map_data[4]),
    .search_read   (search_map_read[4]),
    .search_addr   (search_map_addr),
    .search_idle   (search_idle),
    .reg_read      (reg_map_read[4]),
    .reg_addr      (reg_map_addr),
    .reg_read_done (reg_map_done[4]),
    .reg_read_wait (reg_map_wait[4]),
    .ram_addr      (map_ram_addr[4]),
    .ram_we        (map_ram_we[4]),
    .ram_wd        (map_ram_wd[4]),
    .ram_ce        (map_ram_ce[4])
  );

  trn_map_ram u_map_4 (
    .clk       (ck_quarter),
    .test_mode (test_mode),
    .addr      (map_ram_addr[4]),
    .we        (map_ram_we[4]),
    .wd        (map_ram_wd[4]),
    .ce        (map_ram_ce[4]),
    .rd        (map_ram_rd[4])
  );

  trn_map_ctl u_map_ctl_5 (
    .ck_quarter    (ck_quarter),
    .rst_n         (rst_n),
    .map_wr        (map_wr[5]),
    .map_addr      (map_addr[5]),
    .map_data      (map_data[5]),
    .search_read   (search_map_read[5]),
    .search_addr   (search_map_addr),
    .search_idle   (search_idle),
    .reg_read      (reg_map_read[5]),
    .reg_addr      (reg_map_addr),
    .reg_read_done (reg_map_done[5]),
    .reg_read_wait (reg_map_wait[5]),
    .ram_addr      (map_ram_addr[5]),
    .ram_we        (map_ram_we[5]),
    .ram_wd        (map_ram_wd[5]),
    .ram_ce        (map_ram_ce[5])
  );

  trn_map_ram u_map_5 (
    .clk       (ck_quarter),
    .test_mode (test_mode),
    .addr      (map_ram_addr[5]),
    .we        (map_ram_we[5]),
    .wd        (map_ram_wd[5]),
    .ce        (map_ram_ce[5]),
    .rd        (map_ram_rd[5])
  );

  trn_map_ctl u_map_ctl_6 (
    .ck_quarter    (ck_quarter),
    .rst_n         (rst_n),
    .map_wr        (map_wr[6]),
    .map_addr      (map_addr[6]),
    .map_data      (map_data[6]),
    .search_read   (search_map_read[6]),
    .search_addr   (search_map_addr),
    .search_idle   (search_idle),
    .reg_read      (reg_map_read[6]),
    .reg_addr      (reg_map_addr),
    .reg_read_done (reg_map_done[6]),
    .reg_read_wait (reg_map_wait[6]),
    .ram_addr      (map_ram_addr[6]),
    .ram_we        (map_ram_we[6]),
    .ram_wd        (map_ram_wd[6]),
    .ram_ce        (map_ram_ce[6])
  );

  trn_map_ram u_map_6 (
    .clk       (ck_quarter),
    .test_mode (test_mode),
    .addr      (map_ram_addr[6]),
    .we        (map_ram_we[6]),
    .wd        (map_ram_wd[6]),
    .ce        (map_ram_ce[6]),
    .rd        (map_ram_rd[6])
  );

  trn_map_ctl u_map_ctl_7 (
    .ck_quarter    (ck_quarter),
    .rst_n         (rst_n),
    .map_wr        (map_wr[7]),
    .map_addr      (map_addr[7]),
    .map_data      (map_data[7]),
    .search_read   (search_map_read[7]),
    .search_addr   (search_map_addr),
    .search_idle   (search_idle),
    .reg_read      (reg_map_read[7]),
    .reg_addr      (reg_map_addr),
    .reg_read_done (reg_map_done[7]),
    .reg_read_wait (reg_map_wait[7]),
    .ram_addr      (map_ram_addr[7]),
    .ram_we        (map_ram_we[7]),
    .ram_wd        (map_ram_wd[7]),
    .ram_ce        (map_ram_ce[7])
  );

  trn_map_ram u_map_7 (
    .clk       (ck_quarter),
    .test_mode (test_mode),
    .addr      (map_ram_addr[7]),
    .we        (map_ram_we[7]),
    .wd        (map_ram_wd[7]),
    .ce        (map_ram_ce[7]),
    .rd        (map_ram_rd[7])
  );

  // ---------------------------------------------------------------------------------------------
  // CONTOUR SEARCH
  // ---------------------------------------------------------------------------------------------

  trn_search u_search (
    .ck_quarter      (ck_quarter),
    .test_mode       (test_mode),
    .rst_n           (rst_n),
    .pass_threshold  (pass_threshold),
    .sweep_steps     (sweep_steps),
    .sweep_done      (sweep_done),
    .sweep_done_type (sweep_done_type),
    .map_read        (search_map_read),
    .map_addr        (search_map_addr),
    .map_rd          (map_ram_rd),
    .reg_map_channel (reg_map_channel),
    .reg_map_wait    (|reg_map_wait),
    .map_word        (map_word),
    .idle            (search_idle),
    .table_read      (search_table_read),
    .table_write     (search_table_write),
    .table_entry     (search_table_entry),
    .table_word      (search_table_word),
    .table_rd        (table_ram_rd),
    .table_valid     (table_valid),
    .cfg_write       (search_cfg_write),
    .cfg_lane        (search_cfg_lane),
    .cfg_addr        (search_cfg_addr),
    .cfg_data        (search_cfg_data),
    .done            (search_done),
    .done_channel    (search_channel),
    .fail            (fail),
    .search_cycles   (search_cycles)
  );

  // ---------------------------------------------------------------------------------------------
  // TRAINED TABLE
  // ---------------------------------------------------------------------------------------------

  trn_table u_table_ctl (
    .ck_quarter   (ck_quarter),
    .rst_n        (rst_n),
    .rst_cold_n   (rst_cold_n),
    .search_read  (search_table_read),
    .search_write (search_table_write),
    .search_entry (search_table_entry),
    .search_word  (search_table_word),
    .reg_access   (reg_table_access),
    .reg_write    (reg_table_write),
    .reg_entry    (reg_table_entry),
    .reg_word     (reg_table_word),
    .reg_done     (reg_table_done),
    .reg_written  (reg_table_written),
    .valid        (table_valid),
    .ram_addr     (table_ram_addr),
    .ram_we       (table_ram_we),
    .ram_wd       (table_ram_wd),
    .ram_ce       (table_ram_ce)
  );

  trn_table_ram u_table (
    .clk       (ck_quarter),
    .test_mode (test_mode),
    .addr      (table_ram_addr),
    .we        (table_ram_we),
    .wd        (table_ram_wd),
    .ce        (table_ram_ce),
    .rd        (table_ram_rd)
  );

  // ---------------------------------------------------------------------------------------------
  // CONFIGURATION BUS
  // ---------------------------------------------------------------------------------------------

  trn_cfg_bus u_cfg_bus (
    .ck_quarter   (ck_quarter),
    .rst_n        (rst_n),
    .search_write (search_cfg_write),
    .search_lane  (search_cfg_lane),
    .search_addr  (search_cfg_addr),
    .search_data  (search_cfg_data),
    .reg_write    (reg_cfg_write),
    .reg_lane     (reg_cfg_lane),
    .reg_addr     (reg_cfg_addr),
    .reg_data     (reg_cfg_data),
    .reg_done     (reg_cfg_done),
    .table_copy   (reg_table_written),
    .sweep_launch (sweep_launch),
    .sweep_steps  (sweep_steps),
    .cfg_wr       (cfg_wr),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data)
  );

  // ---------------------------------------------------------------------------------------------
  // RETRAIN AND SWEEP STARTS
  // ---------------------------------------------------------------------------------------------

  trn_retrain u_retrain (
    .ck_quarter     (ck_quarter),
    .rst_n          (rst_n),
    .enable_mask    (retrain_mask),
    .run            (retrain_run),
    .interval       (retrain_interval),
    .stagger        (retrain_stagger),
    .start_write    (start_write),
    .start_mask     (start_mask),
    .search_done    (search_done),
    .search_channel (search_channel),
    .sweep_launch   (sweep_launch),
    .sweep_start    (sweep_start),
    .sweep_type     (sweep_type),
    .busy           (channel_busy)
  );

  // ---------------------------------------------------------------------------------------------
  // REGISTER PORT AND REGISTER FILE
  // ---------------------------------------------------------------------------------------------

  trn_reg_port u_reg_port (
    .ck_reg       (ck_reg_root),
    .rst_port_n   (rst_reg_port_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .ck_quarter   (ck_quarter),
    .rst_core_n   (rst_reg_core_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  trn_reg_file u_reg_file (
    .ck_quarter       (ck_quarter),
    .rst_n            (rst_n),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .retrain_mask     (retrain_mask),
    .retrain_run      (retrain_run),
    .retrain_interval (retrain_interval),
    .retrain_stagger  (retrain_stagger),
    .start_write      (start_write),
    .start_mask       (start_mask),
    .slot_spacing     (slot_spacing),
    .refresh_limit    (refresh_limit),
    .pass_threshold   (pass_threshold),
    .channel_busy     (channel_busy),
    .search_busy      (~search_idle),
    .fail             (fail),
    .search_cycles    (search_cycles),
    .cfg_write        (reg_cfg_write),
    .cfg_lane         (reg_cfg_lane),
    .cfg_addr         (reg_cfg_addr),
    .cfg_data         (reg_cfg_data),
    .cfg_done         (reg_cfg_done),
    .table_access     (reg_table_access),
    .table_write      (reg_table_write),
    .table_entry      (reg_table_entry),
    .table_word       (reg_table_word),
    .table_done       (reg_table_done),
    .table_rd         (table_ram_rd),
    .table_valid      (table_valid),
    .map_read         (reg_map_read),
    .map_addr         (reg_map_addr),
    .map_channel      (reg_map_channel),
    .map_done         (reg_map_done),
    .map_word         (map_word)
  );

  // ---------------------------------------------------------------------------------------------
  // PHASE ASSERTIONS
  // ---------------------------------------------------------------------------------------------

  // The lane views time every lane pin against ck_phy, and the constraints give the pins that
  // carry ck_half or ck_quarter data multicycle paths. That holds only while each such pin changes
  // in the ck_phy cycle that begins with its own clock's edge, in the top and in every lane. The
  // checks rest while either ck_phy-family reset is asserted, because before the first reset the
  // flops hold their start values, and in test mode, where the divided clocks run at the ck_phy
  // rate and the constraints drop the multicycles.
  half_pins_in_phase : assert property (
    @(posedge ck_phy) disable iff (!rst_n || !rst_phy_n || test_mode)
    $changed({slot_grant, slot_req}) |-> phase_half
  );

  quarter_inputs_in_phase : assert property (
    @(posedge ck_phy) disable iff (!rst_n || !rst_phy_n || test_mode)
    $changed({sweep_start, sweep_type, cfg_wr, cfg_addr, cfg_data}) |-> phase_quarter
  );

  quarter_outputs_in_phase : assert property (
    @(posedge ck_phy) disable iff (!rst_n || !rst_phy_n || test_mode)
    $changed({map_wr, map_addr, map_data, sweep_done, sweep_done_type, phy_code}) |-> phase_quarter
  );

  // The register crossing's max delay and its qualified-bus exception rest on the operands holding
  // from the request to the acknowledge, also when rst_reg_n meets the access.
  operands_held_in_access : assert property (
    @(posedge ck_quarter) disable iff (test_mode)
    access_valid && $past(access_valid) |-> $stable({access_write, access_addr, access_wdata})
  );

endmodule
