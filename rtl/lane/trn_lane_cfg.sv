// Configuration registers of the lane and their working copies for the running sweep.
module trn_lane_cfg
  import trn_pkg::*;
(
  input  logic                             ck_quarter,
  input  logic                             rst_n,
  input  logic                             rst_cold_n,
  input  logic                             cfg_wr,
  input  logic [7:0]                       cfg_addr,
  input  logic [31:0]                      cfg_data,
  input  logic                             sweep_active,    // freezes the working copies
  output logic [NUM_DQ-1:0][LFSR_BITS-1:0] seed,
  output logic [7:0]                       read_latency,
  output logic [3:0]                       burst,
  output logic [7:0]                       dwell,
  output logic [3:0]                       delay_step,
  output logic [3:0]                       ref_step,
  output logic                             trained_write,
  output logic [2:0]                       trained_dq,
  output logic [21:0]                      trained_code
);

  logic        cfg_wr_q;
  logic [7:0]  cfg_addr_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] cfg_data_q;       // no lane register is wider than 22 bits
  /* verilator lint_on UNUSEDSIGNAL */

  logic [NUM_DQ-1:0][LFSR_BITS-1:0] seed_reg;
  logic [7:0]                       read_latency_reg;
  logic [3:0]                       burst_reg;
  logic [7:0]                       dwell_reg;
  logic [7:0]                       steps_reg;

  // PORT REGISTERS
  // Only a cold reset clears cfg_wr_q. A TRAINED transfer leaves the top in the cycle of its table
  // write, so a warm reset that meets it in this stage must not drop it. The top sends no transfer
  // while it is in reset.
  always_ff @(posedge ck_quarter) begin
    if (!rst_cold_n) begin
      cfg_wr_q <= 1'b0;
    end else begin
      cfg_wr_q <= cfg_wr;
    end
  end

  always_ff @(posedge ck_quarter) begin
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  // REGISTERS
  for (genvar dq = 0; dq < NUM_DQ; dq++) begin : g_seed
    always_ff @(posedge ck_quarter) begin
      if (!rst_n) begin
        seed_reg[dq] <= LFSR_BITS'(15'h0001 + dq * 15'h0111);
      end else if (cfg_wr_q && cfg_addr_q == CFG_SEED + 8'(dq)) begin
        seed_reg[dq] <= cfg_data_q[LFSR_BITS-1:0];
      end
    end
  end

  always_ff @(posedge ck_quarter) begin
    if (!rst_n) begin
      read_latency_reg <= RESET_READ_LATENCY;
      burst_reg        <= RESET_BURST;
      dwell_reg        <= RESET_DWELL;
      steps_reg        <= {RESET_REF_STEP, RESET_DELAY_STEP};
    end else if (cfg_wr_q) begin
      if (cfg_addr_q == CFG_READ_LATENCY) begin
        read_latency_reg <= cfg_data_q[7:0];
      end
      if (cfg_addr_q == CFG_BURST) begin
        burst_reg <= cfg_data_q[3:0];
      end
      if (cfg_addr_q == CFG_DWELL) begin
        dwell_reg <= cfg_data_q[7:0];
      end
      if (cfg_addr_q == CFG_STEPS) begin
        steps_reg <= cfg_data_q[7:0];
      end
    end
  end

  // TRAINED CODES
  assign trained_write = cfg_wr_q && cfg_addr_q[7:3] == CFG_TRAINED[7:3];
  assign trained_dq    = cfg_addr_q[2:0];
  assign trained_code  = cfg_data_q[21:0];

  // WORKING COPIES
  // The copies follow the registers while no sweep runs and hold from the sweep start on.
  // A read latency, burst or dwell of 0 is taken as 1.
  always_ff @(posedge ck_quarter) begin
    if (!sweep_active) begin
      seed         <= seed_reg;
      read_latency <= (read_latency_reg == 8'd0) ? 8'd1 : read_latency_reg;
      burst        <= (burst_reg == 4'd0) ? 4'd1 : burst_reg;
      dwell        <= (dwell_reg == 8'd0) ? 8'd1 : dwell_reg;
      delay_step   <= steps_reg[3:0];
      ref_step     <= steps_reg[7:4];
    end
  end

endmodule
