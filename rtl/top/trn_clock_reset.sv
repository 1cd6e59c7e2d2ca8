// Clock roots, alignment pulse and reset distribution of the top level.
module trn_clock_reset (
  input  logic ck_phy,
  input  logic ck_reg,
  input  logic phy_sync,
  input  logic rst_phy_n,
  input  logic rst_reg_n,
  input  logic test_mode,
  output logic ck_half,
  output logic ck_quarter,
  output logic ck_reg_root,
  output logic phase_half,
  output logic phase_quarter,
  output logic div_sync,            // to every lane divider
  output logic lane_rst_n,
  output logic lane_rst_cold_n,
  output logic rst_n,               // top logic, one flop behind the lane copy
  output logic rst_cold_n,
  output logic rst_reg_core_n,      // register port, ck_quarter side
  output logic rst_reg_port_n       // register port, ck_reg side
);

  logic ck_phy_root;
  logic sync_a;
  logic sync_b;
  logic sync_c;
  logic sync_d;
  logic sync_seen;
  logic phy_reset_n;
  logic reg_reset_n;
  logic lane_rst_q;
  logic lane_cold_q;
  logic top_rst_q;
  logic top_cold_q;
  logic quarter_cold_q;             // rst_cold_n one ck_phy cycle late
  logic cold_taken;
  logic lane_rst_next;

  // ALIGNMENT PULSE
  // No reset on these flops: the pulse has to reach the dividers while everything else is held.
  always_ff @(posedge ck_phy_root) begin
    sync_a <= phy_sync;
    sync_b <= sync_a;
    sync_c <= sync_b;
    sync_d <= sync_c;
  end

  assign div_sync = sync_c;

  trn_divider u_divider (
    .ck_phy        (ck_phy),
    .div_sync      (sync_c),
    .test_mode     (test_mode),
    .ck_phy_root   (ck_phy_root),
    .ck_half       (ck_half),
    .ck_quarter    (ck_quarter),
    .phase_half    (phase_half),
    .phase_quarter (phase_quarter)
  );

  // REGISTER CLOCK
  trn_clock_mux u_reg_clock_mux (
    .clk_func  (ck_reg),
    .clk_test  (ck_phy),
    .test_mode (test_mode),
    .clk_out   (ck_reg_root)
  );

  // RESET SYNCHRONIZERS
  trn_reset_sync u_phy_reset_sync (
    .clk         (ck_phy_root),
    .rst_async_n (rst_phy_n),
    .rst_sync_n  (phy_reset_n)
  );

  trn_reset_sync u_reg_reset_sync (
    .clk         (ck_phy_root),
    .rst_async_n (rst_reg_n),
    .rst_sync_n  (reg_reset_n)
  );

  trn_reset_sync u_port_reset_sync (
    .clk         (ck_reg_root),
    .rst_async_n (rst_reg_n),
    .rst_sync_n  (rst_reg_port_n)
  );

  // RELEASE AT A QUARTER BOUNDARY
  // sync_d matches the divider's own pulse flop, so sync_seen is first used in the cycle after
  // the counter load, when phase_quarter already follows the new phase. phase_quarter is high
  // in the ck_phy cycle that starts at a ck_quarter edge, so the release comes one ck_phy
  // cycle after that edge.
  always_ff @(posedge ck_phy_root) begin
    if (lane_rst_q) begin
      sync_seen <= 1'b0;
    end else if (sync_d) begin
      sync_seen <= 1'b1;
    end
  end

  // DISTRIBUTION
  // A cold reset starts at any ck_phy edge at which both synchronized resets are low, however short
  // the rst_reg_n pulse, and holds until the ck_phy family leaves reset. The ck_quarter registers
  // take rst_cold_n two ck_phy cycles late, so the release also waits for a quarter edge at which
  // they have taken it.
  assign cold_taken    = lane_cold_q | !quarter_cold_q;
  assign lane_rst_next = phy_reset_n & (lane_rst_q | (sync_seen & phase_quarter & cold_taken));

  always_ff @(posedge ck_phy_root) begin
    lane_rst_q     <= lane_rst_next;
    lane_cold_q    <= (phy_reset_n | reg_reset_n) & (lane_cold_q | lane_rst_next);
    top_rst_q      <= lane_rst_q;
    top_cold_q     <= lane_cold_q;
    quarter_cold_q <= top_cold_q;
  end

  assign lane_rst_n      = lane_rst_q;
  assign lane_rst_cold_n = lane_cold_q;
  assign rst_n           = top_rst_q;
  assign rst_cold_n      = top_cold_q;

  // REGISTER PORT CORE RESET
  // rst_reg_n clears this synchronizer at once, and it samples the ck_reg side's reset, so the core
  // side stays in reset until the ck_reg side has cleared its request flop. A pulse shorter than a
  // ck_reg period would otherwise free the core while the old request is still raised. The clear
  // may end at any point of the ck_quarter cycle, because the ck_reg side's reset is still low then.
  trn_sync u_core_reset_sync (
    .clk      (ck_quarter),
    .clear_n  (rst_reg_n),
    .async_in (rst_reg_port_n),
    .sync_out (rst_reg_core_n)
  );

endmodule
