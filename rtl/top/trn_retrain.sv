// Sweep starts from the START register and from the periodic retrain schedule.
module trn_retrain
  import trn_pkg::*;
(
  input  logic                 ck_quarter,
  input  logic                 rst_n,

  // CONTROL REGISTERS
  input  logic [NUM_LANES-1:0] enable_mask,
  input  logic                 run,
  input  logic [23:0]          interval,      // units of 16 ck_quarter cycles
  input  logic [15:0]          stagger,       // ck_quarter cycles between channel starts

  // START REGISTER
  input  logic                 start_write,
  input  logic [15:0]          start_mask,

  // SEARCH COMPLETION
  input  logic                 search_done,
  input  logic [2:0]           search_channel,

  output logic [NUM_LANES-1:0] sweep_launch,   // starts that go out at the next edge
  output logic [NUM_LANES-1:0] sweep_start,
  output logic [NUM_LANES-1:0] sweep_type,
  output logic [NUM_LANES-1:0] busy
);

  logic [3:0]           prescale;
  logic [23:0]          interval_count;
  logic                 round_trigger;
  logic                 round_active;
  logic [2:0]           round_channel;
  logic [15:0]          stagger_count;
  logic                 round_turn;
  logic [NUM_LANES-1:0] round_ready;     // enabled idle channels not yet visited
  logic [NUM_LANES-1:0] round_first;
  logic [2:0]           round_first_index;
  logic [NUM_LANES-1:0] round_start;
  logic [NUM_LANES-1:0] start_2d;
  logic [NUM_LANES-1:0] start_phase;
  logic [NUM_LANES-1:0] start_any;
  logic [NUM_LANES-1:0] done_clear;

  // INTERVAL
  // An interval of 0 stops the rounds. A trigger that finds the last round still running is dropped.
  assign round_trigger = run & (interval != 24'd0) & (prescale == 4'hF)
                       & ({1'b0, interval_count} + 25'd1 >= {1'b0, interval});

  always_ff @(posedge ck_quarter) begin
    if (!rst_n || !run) begin
      prescale       <= 4'd0;
      interval_count <= 24'd0;
    end else begin
      prescale <= prescale + 4'd1;
      if (round_trigger) begin
        interval_count <= 24'd0;
      end else if (prescale == 4'hF) begin
        interval_count <= interval_count + 24'd1;
      end
    end
  end

  // ROUND OVER THE CHANNELS
  // Each turn starts the lowest enabled idle channel from round_channel up, and the disabled and
  // busy ones below it are passed over in the same cycle. With a stagger of 0 the one turn starts
  // every enabled idle channel.
  assign round_turn  = round_active & (stagger_count == 16'd0);
  assign round_ready = enable_mask & ~busy & (NUM_LANES'('1) << round_channel);
  assign round_first = round_ready & (~round_ready + NUM_LANES'(1));

  always_comb begin
    round_first_index = 3'd0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (round_first[lane]) begin
        round_first_index = 3'(lane);
      end
    end
  end

  always_comb begin
    if (!round_turn) begin
      round_start = '0;
    end else if (stagger == 16'd0) begin
      round_start = round_ready;
    end else begin
      round_start = round_first;
    end
  end

  always_ff @(posedge ck_quarter) begin
    if (!rst_n || !run) begin
      round_active  <= 1'b0;
      round_channel <= 3'd0;
      stagger_count <= 16'd0;
    end else if (!round_active) begin
      if (round_trigger) begin
        round_active  <= 1'b1;
        round_channel <= 3'd0;
        stagger_count <= 16'd0;
      end
    end else if (round_turn) begin
      if (round_first == '0 || round_first[NUM_LANES-1] || stagger == 16'd0) begin
        round_active <= 1'b0;
      end else begin
        round_channel <= round_first_index + 3'd1;
        stagger_count <= stagger - 16'd1;
      end
    end else begin
      stagger_count <= stagger_count - 16'd1;
    end
  end

  // STARTS
  // The START register wins over the schedule for the sweep type, and 2-D wins over phase.
  assign start_2d    = start_write ? start_mask[7:0] : '0;
  assign start_phase = start_write ? (start_mask[15:8] & ~start_mask[7:0]) : '0;
  assign start_any   = (start_2d | start_phase | round_start) & ~busy;
  assign done_clear  = search_done ? (NUM_LANES'(1) << search_channel) : '0;

  assign sweep_launch = start_any;

  always_ff @(posedge ck_quarter) begin
    if (!rst_n) begin
      sweep_start <= '0;
      sweep_type  <= '0;
      busy        <= '0;
    end else begin
      sweep_start <= start_any;
      sweep_type  <= start_any & start_phase;
      busy        <= (busy | start_any) & ~done_clear;
    end
  end

endmodule
