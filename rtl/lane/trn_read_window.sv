// Read-latency timer that marks the training burst on the receive pins.
module trn_read_window (
  input  logic       ck_phy,
  input  logic       rst_n,
  input  logic       read_start,     // beat0 goes out at the next edge
  input  logic [7:0] read_latency,   // never 0
  input  logic [3:0] burst,
  output logic       seed_load,
  output logic       rx_valid,
  output logic       rx_last,
  output logic       capture_load,   // training beat on the pins in this cycle
  output logic       window_busy     // command out and burst not yet past the pins
);

  logic       waiting;
  logic [7:0] latency_count;
  logic       pin_valid;
  logic [3:0] burst_left;
  logic       burst_due;
  logic       pin_last;

  assign burst_due    = waiting && latency_count == 8'd1;
  assign pin_last     = pin_valid && burst_left == 4'd0;
  assign capture_load = pin_valid;

  // LATENCY TIMER
  // With beat0 on the pins in the cycle that starts at edge E, the count is RL in that cycle and
  // reaches 1 in the cycle before E+RL, so the burst flag rises exactly at E+RL.
  always_ff @(posedge ck_phy) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (read_start) begin
      waiting <= 1'b1;
    end else if (burst_due) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge ck_phy) begin
    if (read_start) begin
      latency_count <= read_latency;
    end else if (waiting) begin
      latency_count <= latency_count - 8'd1;
    end
  end

  // BURST ON THE PINS
  always_ff @(posedge ck_phy) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      seed_load <= 1'b0;
    end else begin
      seed_load <= burst_due;
      if (burst_due) begin
        pin_valid <= 1'b1;
      end else if (pin_last) begin
        pin_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge ck_phy) begin
    if (burst_due) begin
      burst_left <= burst - 4'd1;
    end else if (pin_valid) begin
      burst_left <= burst_left - 4'd1;
    end
  end

  // ALIGNED WITH THE RECEIVE FLOPS
  always_ff @(posedge ck_phy) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_last  <= 1'b0;
    end else begin
      rx_valid <= pin_valid;
      rx_last  <= pin_last;
    end
  end

  // CODE WINDOW
  always_ff @(posedge ck_phy) begin
    if (!rst_n) begin
      window_busy <= 1'b0;
    end else if (read_start) begin
      window_busy <= 1'b1;
    end else if (pin_last) begin
      window_busy <= 1'b0;
    end
  end

endmodule
