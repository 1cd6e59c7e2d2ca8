// Error counts summed over two ck_phy cycles into ck_half, then two ck_half cycles into ck_quarter.
module trn_count_gearbox
  import trn_pkg::*;
#(
  localparam int ERROR_BITS   = $clog2(SYMBOLS_CHECKED + 1),
  localparam int PAIR_BITS    = ERROR_BITS + 1,
  localparam int QUARTER_BITS = ERROR_BITS + 2
) (
  input  logic                              ck_phy,
  input  logic                              ck_half,
  input  logic                              ck_quarter,
  input  logic                              rst_n,
  input  logic [EYES-1:0][ERROR_BITS-1:0]   error_count,
  input  logic                              count_valid,
  input  logic                              count_last,
  output logic [EYES-1:0][QUARTER_BITS-1:0] quarter_count,
  output logic                              quarter_last     // quarter_count holds the last cycle of a burst
);

  // Every sum below is a running sum of the last two values of its own clock. The slower clock
  // samples it on every other edge of the faster one, so each ck_phy cycle is counted exactly
  // once without any phase input, and the crossing paths carry flop outputs only.
  //
  // The ck_phy stage loads while a burst's counts pass through it and for the cycles that flush
  // them back to zero, so between bursts its clock is gated. Its registers are read without a
  // valid, so reset clears them. The ck_half and ck_quarter stages see only zeros between bursts
  // and run free.

  logic [1:0]                        flush;
  logic                              previous_load;
  logic                              pair_load;
  logic [EYES-1:0][ERROR_BITS-1:0]   error_previous;
  logic                              last_previous;
  logic [EYES-1:0][PAIR_BITS-1:0]    pair_sum;
  logic                              pair_last;
  logic [EYES-1:0][PAIR_BITS-1:0]    half_count;
  logic [EYES-1:0][PAIR_BITS-1:0]    half_previous;
  logic                              half_last;
  logic                              half_last_previous;
  logic [EYES-1:0][QUARTER_BITS-1:0] quad_sum;
  logic                              quad_last;

  // CK_PHY LOAD WINDOW
  // error_previous is nonzero for one cycle after the counts, pair_sum for two.
  always_ff @(posedge ck_phy) begin
    if (!rst_n) begin
      flush <= '0;
    end else begin
      flush <= {flush[0], count_valid};
    end
  end

  assign previous_load = !rst_n || count_valid || flush[0];
  assign pair_load     = previous_load || flush[1];

  // CK_PHY PAIRS
  always_ff @(posedge ck_phy) begin
    if (previous_load) begin
      error_previous <= rst_n ? error_count : '0;
    end
  end

  for (genvar eye = 0; eye < EYES; eye++) begin : g_pair
    always_ff @(posedge ck_phy) begin
      if (pair_load) begin
        pair_sum[eye] <= rst_n ? PAIR_BITS'(error_count[eye]) + PAIR_BITS'(error_previous[eye]) : '0;
      end
    end
  end

  always_ff @(posedge ck_phy) begin
    if (!rst_n) begin
      last_previous <= 1'b0;
      pair_last     <= 1'b0;
    end else begin
      last_previous <= count_last;
      pair_last     <= count_last || last_previous;
    end
  end

  // CK_HALF QUADS
  always_ff @(posedge ck_half) begin
    half_count    <= pair_sum;
    half_previous <= half_count;
  end

  for (genvar eye = 0; eye < EYES; eye++) begin : g_quad
    always_ff @(posedge ck_half) begin
      quad_sum[eye] <= QUARTER_BITS'(half_count[eye]) + QUARTER_BITS'(half_previous[eye]);
    end
  end

  always_ff @(posedge ck_half) begin
    if (!rst_n) begin
      half_last          <= 1'b0;
      half_last_previous <= 1'b0;
      quad_last          <= 1'b0;
    end else begin
      half_last          <= pair_last;
      half_last_previous <= half_last;
      quad_last          <= half_last || half_last_previous;
    end
  end

  // CK_QUARTER CAPTURE
  always_ff @(posedge ck_quarter) begin
    quarter_count <= quad_sum;
  end

  always_ff @(posedge ck_quarter) begin
    if (!rst_n) begin
      quarter_last <= 1'b0;
    end else begin
      quarter_last <= quad_last;
    end
  end

endmodule
