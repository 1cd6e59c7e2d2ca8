// Four-state reset testbench: every output of trn_top must be known once the power-on reset has been applied.
`timescale 1ns/1ps

module reset_x_tb;

  localparam real PHY_PERIOD_NS = 0.94118;
  localparam real REG_PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 40;            // ck_phy cycles before the phy_sync pulse
  localparam int SYNC_TO_RELEASE = 8;          // ck_phy cycles from the pulse to the rst_reg_n release
  localparam int CHECK_CYCLES = 400;           // ck_phy cycles checked after the rst_phy_n release
  localparam int READ_AT = 100;                // ck_phy cycle of the ID read after the release
  localparam logic [31:0] ID_VALUE = 32'h5452_4E02;

  // DUT PINS

  logic ck_phy = 1'b0;
  logic ck_reg = 1'b0;
  logic phy_sync = 1'b0;
  logic rst_phy_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [2559:0] phy_rx_data = '0;
  logic [7:0] ctl_slot_ready = '0;
  logic [7:0] ctl_refresh = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  wire [1407:0] phy_code;
  wire [63:0] phy_cmd;
  wire phase_quarter;
  wire phase_half;
  wire [7:0] ctl_slot_valid;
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
  // ck_reg starts at an odd offset so that its edges fall anywhere in the ck_phy cycle.

  initial begin
    forever begin
      #(PHY_PERIOD_NS / 2);
      ck_phy = 1'b1;
      #(PHY_PERIOD_NS / 2);
      ck_phy = 1'b0;
    end
  end

  initial begin
    #3.217;
    forever begin
      ck_reg = 1'b1;
      #(REG_PERIOD_NS / 2);
      ck_reg = 1'b0;
      #(REG_PERIOD_NS / 2);
    end
  end

  // OUTPUT CLASSES
  // Control outputs start or steer an action outside the block, so an unknown value there is
  // never acceptable. The data outputs have reset values in the interface and are held to them
  // too, but are reported apart. scan_out shows the last flop of each chain, which in functional
  // mode is a data flop without a reset, so it is defined only in shift: it is reported and not
  // judged.

  localparam int PORTS = 8;
  string port_name [PORTS] = '{"ctl_slot_valid", "phy_cmd", "reg_ack", "phase_half", "phase_quarter",
                               "scan_out", "phy_code", "reg_rdata"};
  string port_class [PORTS] = '{"control", "control", "control", "control", "control",
                                "test", "data", "data"};
  int unknown_samples [PORTS];
  int first_unknown [PORTS];
  string first_bits [PORTS];

  function automatic logic [1407:0] port_value(input int p);
    case (p)
      0: return ctl_slot_valid;
      1: return phy_cmd;
      2: return reg_ack;
      3: return phase_half;
      4: return phase_quarter;
      5: return scan_out;
      6: return phy_code;
      default: return reg_rdata;
    endcase
  endfunction

  // Bit indices that are X or Z, as a list.
  function automatic string unknown_bits(input int p);
    logic [1407:0] value;
    string text;
    int count;
    value = port_value(p);
    text = "";
    count = 0;
    for (int i = 0; i < 1408; i++) begin
      if ($isunknown(value[i])) begin
        count++;
        if (count <= 40)
          text = {text, $sformatf(" %0d", i)};
      end
    end
    if (count > 40)
      text = {text, " ..."};
    return $sformatf("%0d bits:%s", count, text);
  endfunction

  // RESET SEQUENCE
  // Both resets are low from time 0. The PHY pulses phy_sync while they are held, rst_reg_n is
  // released first and rst_phy_n follows in a ck_phy cycle release_phase cycles after the start of
  // a ck_quarter period, as the PHY sees it on phase_quarter.

  int release_phase = 0;
  int cycle = 0;
  int error_count = 0;
  bit checking = 1'b0;
  bit read_done = 1'b0;
  logic [31:0] read_value;

  always @(posedge ck_phy)
    cycle <= cycle + 1;

  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge ck_phy);
  endtask

  initial begin
    if (!$value$plusargs("release_phase=%d", release_phase))
      release_phase = 0;
    for (int p = 0; p < PORTS; p++) begin
      unknown_samples[p] = 0;
      first_unknown[p] = -1;
    end

    wait_cycles(RESET_CYCLES);
    phy_sync = 1'b1;
    wait_cycles(1);
    phy_sync = 1'b0;
    wait_cycles(SYNC_TO_RELEASE);
    rst_reg_n = 1'b1;
    do
      wait_cycles(1);
    while (phase_quarter !== 1'b1);
    wait_cycles(release_phase);
    rst_phy_n = 1'b1;
    $display("rst_phy_n released in ck_phy cycle %0d, %0d after a ck_quarter edge", cycle, release_phase);

    // CHECK WINDOW
    checking = 1'b1;
    for (int c = 0; c < CHECK_CYCLES; c++) begin
      wait_cycles(1);
      for (int p = 0; p < PORTS; p++) begin
        if ($isunknown(port_value(p))) begin
          if (unknown_samples[p] == 0) begin
            first_unknown[p] = c;
            first_bits[p] = unknown_bits(p);
          end
          unknown_samples[p]++;
        end
      end
    end
    checking = 1'b0;

    // RESULTS
    if (!read_done) begin
      $display("ID read after the reset did not complete");
      error_count++;
    end else if (read_value !== ID_VALUE) begin
      $display("ID read after the reset returned %h", read_value);
      error_count++;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (unknown_samples[p] == 0) begin
        $display("OUTPUT %s %s unknown 0 of %0d PASS", port_name[p], port_class[p], CHECK_CYCLES);
      end else if (port_class[p] == "test") begin
        $display("OUTPUT %s %s unknown %0d of %0d, first %0d cycles after the release, %s NOT JUDGED", port_name[p],
                 port_class[p], unknown_samples[p], CHECK_CYCLES, first_unknown[p], first_bits[p]);
      end else begin
        error_count++;
        $display("OUTPUT %s %s unknown %0d of %0d, first %0d cycles after the release, %s FAIL", port_name[p],
                 port_class[p], unknown_samples[p], CHECK_CYCLES, first_unknown[p], first_bits[p]);
      end
    end
    if (error_count == 0)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL");
    $finish;
  end

  // REGISTER READ
  // One read of ID in the window, so that the port's handshake and read data move once. reg_rdata
  // is taken half a ck_reg cycle after reg_ack rises: both change on one edge, and in a zero-delay
  // netlist reg_ack can arrive first.
  initial begin
    wait (checking);
    wait_cycles(READ_AT);
    @(posedge ck_reg);
    #1.0;
    reg_addr = 16'h0000;
    reg_write = 1'b0;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    @(negedge ck_reg);
    read_value = reg_rdata;
    @(posedge ck_reg);
    #1.0;
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
    read_done = 1'b1;
  end

  // WATCHDOG
  initial begin
    #20_000.0;
    $display("RESET X FAIL: watchdog");
    $finish;
  end

endmodule
