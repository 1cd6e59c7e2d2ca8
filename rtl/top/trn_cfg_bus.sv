// Lane configuration bus, shared by register writes and trained-code writes of the search.
module trn_cfg_bus
  import trn_pkg::*;
(
  input  logic                 ck_quarter,
  input  logic                 rst_n,

  // SEARCH, NEVER STALLED
  input  logic                 search_write,
  input  logic [2:0]           search_lane,
  input  logic [7:0]           search_addr,
  input  logic [31:0]          search_data,

  // REGISTER WRITE
  input  logic                 reg_write,     // held until reg_done
  input  logic [3:0]           reg_lane,      // 8 writes every lane
  input  logic [7:0]           reg_addr,
  input  logic [31:0]          reg_data,
  output logic                 reg_done,
  input  logic                 table_copy,    // TRAINED copy of a register TABLE write

  // STEP SIZES SEEN BY EACH LANE'S SWEEP
  input  logic [NUM_LANES-1:0] sweep_launch,
  output logic [NUM_LANES-1:0][7:0] sweep_steps,

  // LANE PORTS
  output logic [NUM_LANES-1:0] cfg_wr,
  output logic [7:0]           cfg_addr,
  output logic [31:0]          cfg_data
);

  localparam logic [7:0] RESET_STEPS = {RESET_REF_STEP, RESET_DELAY_STEP};

  logic                             reg_issue;
  logic                             done_q;
  logic [NUM_LANES-1:0]             reg_lanes;
  logic [NUM_LANES-1:0][7:0]        steps_shadow;

  // ARBITRATION
  // A register TABLE write sends its TRAINED copy in the cycle in which trn_table writes the word.
  // The table serves the search first and the search raises its table and bus writes together,
  // so the copy never meets a search transfer and both writers keep one order in TABLE and lane.
  assign reg_issue = reg_write & ~done_q & ~search_write;
  assign reg_lanes = reg_lane[3] ? '1 : (NUM_LANES'(1) << reg_lane[2:0]);

  always_ff @(posedge ck_quarter) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      cfg_wr <= '0;
    end else begin
      done_q <= reg_issue;
      if (search_write) begin
        cfg_wr <= NUM_LANES'(1) << search_lane;
      end else if (reg_issue || table_copy) begin
        cfg_wr <= reg_lanes;
      end else begin
        cfg_wr <= '0;
      end
    end
  end

  assign reg_done = done_q;

  always_ff @(posedge ck_quarter) begin
    if (search_write) begin
      cfg_addr <= search_addr;
      cfg_data <= search_data;
    end else begin
      cfg_addr <= reg_addr;
      cfg_data <= reg_data;
    end
  end

  // STEP SIZE SHADOW
  // The lane freezes its copy of STEPS one cycle after sweep_start reaches it, before a cfg
  // write issued in the same cycle as the start arrives. Taking the copy at the edge that
  // launches sweep_start leaves that write out here as well.
  always_ff @(posedge ck_quarter) begin
    if (!rst_n) begin
      steps_shadow <= {NUM_LANES{RESET_STEPS}};
      sweep_steps  <= {NUM_LANES{RESET_STEPS}};
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (reg_issue && reg_lanes[lane] && reg_addr == CFG_STEPS) begin
          steps_shadow[lane] <= reg_data[7:0];
        end
        if (sweep_launch[lane]) begin
          sweep_steps[lane] <= steps_shadow[lane];
        end
      end
    end
  end

endmodule
