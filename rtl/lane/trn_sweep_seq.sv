// Sweep point order, one slot request per training read, and update windows between sweeps.
module trn_sweep_seq
  import trn_pkg::*;
(
  input  logic                ck_quarter,
  input  logic                rst_n,
  input  logic                sweep_start,
  input  logic                sweep_type,
  input  logic [7:0]          dwell,
  input  logic [3:0]          delay_step,
  input  logic [3:0]          ref_step,
  input  logic                update_pending,
  input  logic                grant_seen,
  input  logic                window_busy,
  input  logic                quarter_last,
  output logic                sweep_active,
  output logic                request,
  output logic                request_update,
  output logic                apply_update,
  output logic                sweep_select,
  output logic                point_load,
  output logic signed [7:0]   delay_offset,
  output logic signed [7:0]   ref_offset,
  output logic                accumulate_clear,
  output logic                point_end,
  output logic [MAP_ADDR-1:0] point_address,
  output logic                sweep_done,
  output logic                sweep_done_type
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_START,
    STATE_POINT,
    STATE_REQUEST,
    STATE_GRANT,
    STATE_WINDOW,
    STATE_COUNT,
    STATE_DONE
  } state_t;

  state_t     state;
  logic       sweep_start_q;
  logic       sweep_type_q;
  logic       phase_sweep;
  logic [3:0] delay_index;
  logic [3:0] ref_index;
  logic [8:0] reads_left;
  logic       last_point;
  logic       last_read;
  logic       window_end;
  logic       read_counted;
  logic       next_point;

  assign last_point = delay_index == 4'd15 && (phase_sweep || ref_index == 4'd15);
  assign last_read  = reads_left == 9'd0;
  assign window_end = state == STATE_WINDOW && !window_busy;

  // WINDOW CONTROL
  assign apply_update     = state == STATE_GRANT && grant_seen && request_update;
  assign sweep_select     = (state == STATE_GRANT && grant_seen && !request_update)
                         || (state == STATE_WINDOW && window_busy);
  assign point_load       = state == STATE_POINT || next_point;
  assign accumulate_clear = state == STATE_IDLE || point_load;
  assign point_address    = {ref_index, delay_index};

  // END OF POINT
  // quarter_last rises 9 to 12 ck_phy cycles after the receive flops take the last burst cycle:
  // three compare and count stages, the ck_phy pair sum, then the ck_half and ck_quarter captures,
  // whose place in that range depends on the divider phase. The accumulator takes those counts at
  // the next ck_quarter edge (13 to 16 cycles in all), so point_counts holds the complete point
  // while read_counted is high.
  //
  // The next request leaves at window_end, while the read is still in the count path. Its counts
  // arrive three ck_quarter edges later, one edge before the earliest grant can select sweep codes.
  // The offsets therefore move at window_end of a point's last read, and the next point's codes
  // load in the edge that takes the map word.
  assign read_counted = quarter_last && sweep_active;
  assign point_end    = read_counted && last_read;
  assign next_point   = point_end && !last_point;

  // PORT REGISTERS
  always_ff @(posedge ck_quarter) begin
    if (!rst_n) begin
      sweep_start_q <= 1'b0;
      sweep_type_q  <= 1'b0;
    end else begin
      sweep_start_q <= sweep_start;
      sweep_type_q  <= sweep_type;
    end
  end

  // SWEEP ACCEPTANCE
  // A start that finds a sweep running is dropped. A start while an update window is pending
  // is kept, and the update goes first.
  always_ff @(posedge ck_quarter) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      phase_sweep  <= 1'b0;
    end else if (sweep_start_q && !sweep_active) begin
      sweep_active <= 1'b1;
      phase_sweep  <= sweep_type_q;
    end else if (state == STATE_DONE) begin
      sweep_active <= 1'b0;
    end
  end

  // SEQUENCE
  always_ff @(posedge ck_quarter) begin
    if (!rst_n) begin
      state          <= STATE_IDLE;
      request        <= 1'b0;
      request_update <= 1'b0;
    end else begin
      request <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (update_pending) begin
            request        <= 1'b1;
            request_update <= 1'b1;
            state          <= STATE_GRANT;
          end else if (sweep_active) begin
            state <= STATE_START;
          end
        end
        STATE_START: begin
          state <= STATE_POINT;
        end
        STATE_POINT: begin
          state <= STATE_REQUEST;
        end
        STATE_REQUEST: begin
          request        <= 1'b1;
          request_update <= 1'b0;
          state          <= STATE_GRANT;
        end
        STATE_GRANT: begin
          if (grant_seen && request_update) begin
            state <= STATE_IDLE;
          end else if (grant_seen) begin
            state <= STATE_WINDOW;
          end
        end
        STATE_WINDOW: begin
          if (window_end && last_read && last_point) begin
            state <= STATE_COUNT;
          end else if (window_end) begin
            request <= 1'b1;
            state   <= STATE_GRANT;
          end
        end
        STATE_COUNT: begin
          if (point_end) begin
            state <= STATE_DONE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // POINT ORDER
  always_ff @(posedge ck_quarter) begin
    if (state == STATE_START) begin
      delay_index  <= 4'd0;
      delay_offset <= -$signed({1'b0, delay_step, 3'b000});
      ref_index    <= phase_sweep ? 4'd8 : 4'd0;
      ref_offset   <= phase_sweep ? 8'sd0 : -$signed({1'b0, ref_step, 3'b000});
    end else begin
      if (window_end && last_read && !last_point) begin
        if (delay_index == 4'd15) begin
          delay_offset <= -$signed({1'b0, delay_step, 3'b000});
          ref_offset   <= ref_offset + $signed({4'b0000, ref_step});
        end else begin
          delay_offset <= delay_offset + $signed({4'b0000, delay_step});
        end
      end

      if (next_point) begin
        if (delay_index == 4'd15) begin
          delay_index <= 4'd0;
          ref_index   <= ref_index + 4'd1;
        end else begin
          delay_index <= delay_index + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge ck_quarter) begin
    if (point_load) begin
      reads_left <= 9'(dwell) * 9'(READ_MULT) - 9'd1;
    end else if (read_counted && reads_left != 9'd0) begin
      reads_left <= reads_left - 9'd1;
    end
  end

  // SWEEP DONE
  // sweep_done follows the map write of the last point by one cycle.
  always_ff @(posedge ck_quarter) begin
    if (!rst_n) begin
      sweep_done      <= 1'b0;
      sweep_done_type <= 1'b0;
    end else begin
      sweep_done <= state == STATE_DONE;
      if (state == STATE_DONE) begin
        sweep_done_type <= phase_sweep;
      end
    end
  end

endmodule
