// Error counts per eye for the checked symbols of each burst cycle.
module trn_compare_count
  import trn_pkg::*;
#(
  localparam int ERROR_BITS = $clog2(SYMBOLS_CHECKED + 1)
) (
  input  logic                             ck_phy,
  input  logic                             rst_n,
  input  logic [RX_BITS-1:0]               rx_data,
  input  logic [RX_BITS-1:0]               expected,
  input  logic                             rx_valid,
  input  logic                             rx_last,
  output logic [EYES-1:0][ERROR_BITS-1:0]  error_count,   // zero outside the burst
  output logic                             count_valid,   // error_count holds a burst cycle
  output logic                             count_last
);

  // The popcount is spread over three ck_phy stages (3:2 counters, half sums, final add) so that
  // no stage holds more than a few adder levels at the slow corner.
  localparam int GROUP_SIZE   = 3;
  localparam int GROUPS       = (SYMBOLS_CHECKED + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int GROUPS_LOW   = (GROUPS + 1) / 2;
  localparam int SYMBOLS_LOW  = GROUPS_LOW * GROUP_SIZE;
  localparam int SYMBOLS_HIGH = SYMBOLS_CHECKED - SYMBOLS_LOW;
  localparam int LOW_BITS     = $clog2(SYMBOLS_LOW + 1);
  localparam int HIGH_BITS    = $clog2(SYMBOLS_HIGH + 1);

  logic [RX_BITS-1:0] mismatch;
  logic [1:0]         stage_valid;
  logic [1:0]         stage_last;
  logic               count_load;

  assign mismatch = rx_data ^ expected;

  // Each stage loads only while it takes a burst cycle, so synthesis gates its clock. The error
  // counts also load in the cycle after the burst, to return to zero, and are cleared by reset,
  // because the gearbox reads them without a valid.
  assign count_load = !rst_n || stage_valid[1] || count_valid;

  for (genvar eye = 0; eye < EYES; eye++) begin : g_eye
    logic [GROUPS-1:0][1:0]   group_count;
    logic [LOW_BITS-1:0]      low_next;
    logic [HIGH_BITS-1:0]     high_next;
    logic [LOW_BITS-1:0]      low_count;
    logic [HIGH_BITS-1:0]     high_count;

    // COMPARE AND 3:2 COUNT
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [GROUP_SIZE-1:0] errors;

      for (genvar k = 0; k < GROUP_SIZE; k++) begin : g_symbol
        if (group * GROUP_SIZE + k < SYMBOLS_CHECKED) begin : g_checked
          assign errors[k] = mismatch[(eye / 2) * 2 * SYMBOLS + (group * GROUP_SIZE + k) * 2 + eye % 2];
        end else begin : g_unchecked
          assign errors[k] = 1'b0;
        end
      end

      always_ff @(posedge ck_phy) begin
        if (rx_valid) begin
          group_count[group] <= {(errors[0] & errors[1]) | (errors[2] & (errors[0] | errors[1])), ^errors};
        end
      end
    end

    // HALF SUMS
    always_comb begin
      low_next  = '0;
      high_next = '0;
      for (int group = 0; group < GROUPS; group++) begin
        if (group < GROUPS_LOW) begin
          low_next = low_next + LOW_BITS'(group_count[group]);
        end else begin
          high_next = high_next + HIGH_BITS'(group_count[group]);
        end
      end
    end

    always_ff @(posedge ck_phy) begin
      if (stage_valid[0]) begin
        low_count  <= low_next;
        high_count <= high_next;
      end
    end

    // EYE COUNT
    always_ff @(posedge ck_phy) begin
      if (count_load) begin
        if (rst_n && stage_valid[1]) begin
          error_count[eye] <= ERROR_BITS'(low_count) + ERROR_BITS'(high_count);
        end else begin
          error_count[eye] <= '0;
        end
      end
    end
  end

  // BURST FLAGS
  always_ff @(posedge ck_phy) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_last  <= '0;
      count_valid <= 1'b0;
      count_last  <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[0], rx_valid};
      stage_last  <= {stage_last[0], rx_last};
      count_valid <= stage_valid[1];
      count_last  <= stage_last[1];
    end
  end

endmodule
