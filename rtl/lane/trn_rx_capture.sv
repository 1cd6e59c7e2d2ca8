// Port registers for the slicer bits of all eight DQ.
module trn_rx_capture
  import trn_pkg::*;
(
  input  logic               ck_phy,
  input  logic               load,          // training beats on the pins in this cycle
  input  logic [RX_BITS-1:0] phy_rx_data,
  output logic [RX_BITS-1:0] rx_data
);

  // Live traffic between bursts is never captured, so synthesis gives these flops a gated clock
  // that runs only in burst cycles.
  always_ff @(posedge ck_phy) begin
    if (load) begin
      rx_data <= phy_rx_data;
    end
  end

endmodule
