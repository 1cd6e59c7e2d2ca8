// Contour search over one channel's error map, and the trained-code update that follows it.
module trn_search
  import trn_pkg::*;
(
  input  logic                                ck_quarter,
  input  logic                                test_mode,
  input  logic                                rst_n,
  input  logic [COUNT_BITS-1:0]               pass_threshold,
  input  logic [NUM_LANES-1:0][7:0]           sweep_steps,     // {REF_STEP, DELAY_STEP} per channel

  // LANE COMPLETION
  input  logic [NUM_LANES-1:0]                sweep_done,
  input  logic [NUM_LANES-1:0]                sweep_done_type,

  // MAP READS
  output logic [NUM_LANES-1:0]                map_read,
  output logic [MAP_ADDR-1:0]                 map_addr,
  input  logic [NUM_LANES-1:0][MAP_WORD-1:0]  map_rd,
  input  logic [2:0]                          reg_map_channel,
  input  logic                                reg_map_wait,    // a register read waits for the map port
  output logic [MAP_WORD-1:0]                 map_word,        // also the register read path
  output logic                                idle,

  // TABLE
  output logic                                table_read,
  output logic                                table_write,
  output logic [TABLE_ADDR-1:0]               table_entry,
  output logic [TABLE_WORD-1:0]               table_word,
  input  logic [TABLE_WORD-1:0]               table_rd,
  input  logic [63:0]                         table_valid,

  // TRAINED CODES TO THE LANE
  output logic                                cfg_write,
  output logic [2:0]                          cfg_lane,
  output logic [7:0]                          cfg_addr,
  output logic [31:0]                         cfg_data,

  // RESULTS
  output logic                                done,
  output logic [2:0]                          done_channel,
  output logic [NUM_LANES-1:0][8:0]           fail,
  output logic [9:0]                          search_cycles
);

  // QUEUE
  logic [NUM_LANES-1:0]              done_q;
  logic [NUM_LANES-1:0]              done_type_q;
  logic [NUM_LANES-1:0]              pending;
  logic [NUM_LANES-1:0]              pending_type;
  logic                              start;
  logic [2:0]                        next_channel;
  logic [7:0]                        next_steps;

  // SEQUENCE
  logic                              running;
  logic                              data_enable;
  logic                              ck_data;              // data path clock, gated while idle
  logic [2:0]                        channel;
  logic                              phase;                // phase sweep search
  logic [9:0]                        step;
  logic [3:0]                        delay_step;
  logic [3:0]                        ref_step;
  logic [COUNT_BITS-1:0]             threshold;            // PASS_THRESHOLD taken at the start

  // READ PIPELINE
  logic                              read_next;
  logic                              data_valid;           // map_rd holds a search word
  logic [NUM_LANES-1:0]              data_select;
  logic [NUM_LANES-1:0]              word_select;
  logic [MAP_ADDR-1:0]               data_addr;
  logic                              pass_valid;
  logic [MAP_ADDR-1:0]               pass_addr;
  logic [EYES-1:0]                   pass;
  logic                              table_data_valid;
  logic [TABLE_ADDR-1:0]             table_data_entry;

  // ROW RUNS, PER EYE
  logic [3:0]                        row;
  logic                              ring_update;
  logic [EYES-1:0][15:0][3:0]        ring_run;             // current run of passing rows
  logic [EYES-1:0][15:0][3:0]        ring_best;            // longest run so far
  logic [EYES-1:0][15:0][3:0]        ring_center;          // center row of the longest run
  logic [EYES-1:0][4:0]              best_next;

  // COLUMN RUNS, PER DQ
  logic                              column_valid;
  logic [3:0]                        column;
  logic [NUM_DQ-1:0][4:0]            joint_q;
  logic [NUM_DQ-1:0][4:0]            joint_max;
  logic [NUM_DQ-1:0][4:0]            best_len;
  logic [NUM_DQ-1:0][3:0]            best_start;
  logic                              select_q;

  // RESULTS PER DQ
  logic [NUM_DQ-1:0][3:0]            result_column;
  logic [NUM_DQ-1:0][3:0]            result_upper;
  logic [NUM_DQ-1:0][3:0]            result_lower;
  logic [NUM_DQ-1:0][4:0]            result_width;
  logic [NUM_DQ-1:0]                 result_open;
  logic [NUM_DQ-1:0][TABLE_WORD-1:0] center_word;
  logic [NUM_DQ-1:0]                 center_valid;

  // UPDATE
  logic                              update_active;
  logic [2:0]                        update_dq;
  logic                              finish_q;
  logic [NUM_DQ-1:0]                 fail_work;
  logic                              no_opening;

  // ---------------------------------------------------------------------------------------------
  // QUEUE
  // ---------------------------------------------------------------------------------------------

  always_comb begin
    next_channel = 3'd0;
    for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
      if (pending[lane]) begin
        next_channel = 3'(lane);
      end
    end
  end

  // A register read that waits for the engine is served before the next search starts.
  assign start      = ~running & (|pending) & ~reg_map_wait;
  assign next_steps = sweep_steps[next_channel];

  always_ff @(posedge ck_quarter) begin
    if (!rst_n) begin
      done_q       <= '0;
      done_type_q  <= '0;
      pending      <= '0;
      pending_type <= '0;
    end else begin
      done_q      <= sweep_done;
      done_type_q <= sweep_done_type;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (done_q[lane]) begin
          pending[lane]      <= 1'b1;
          pending_type[lane] <= done_type_q[lane];
        end else if (start && next_channel == 3'(lane)) begin
          pending[lane] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // SEQUENCE
  // ---------------------------------------------------------------------------------------------

  always_ff @(posedge ck_quarter) begin
    if (!rst_n) begin
      running <= 1'b0;
      step    <= 10'd0;
    end else if (start) begin
      running <= 1'b1;
      step    <= 10'd0;
    end else if (finish_q) begin
      running <= 1'b0;
    end else if (running) begin
      step <= step + 10'd1;
    end
  end

  assign idle = ~running;

  // DATA PATH CLOCK
  // Registers without a reset run on ck_data, open from the start cycle to the finish_q cycle. A
  // channel waiting outside a search is the start condition, so the enable is an OR of flops.
  // Registers with a reset stay on ck_quarter, so that done falls, a reset acts while idle and no
  // sweep_done is missed. A stage that loads every cycle holds while the gate is closed, and is
  // read only under a valid that is low while idle.
  assign data_enable = running | (|pending);

  trn_clock_gate u_data_gate (
    .clk         (ck_quarter),
    .enable      (data_enable),
    .test_enable (test_mode),
    .gated_clk   (ck_data)
  );

  always_ff @(posedge ck_data) begin
    if (start) begin
      channel    <= next_channel;
      phase      <= pending_type[next_channel];
      delay_step <= next_steps[3:0];
      ref_step   <= next_steps[7:4];
      threshold  <= pass_threshold;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // MAP AND TABLE READS
  // ---------------------------------------------------------------------------------------------

  // 2-D: addresses 0 to 255 in cycles 1 to 256. Phase: row 8 only, in cycles 1 to 16.
  assign read_next = running & ~finish_q & (phase ? (step < 10'd16) : (step < 10'd256));

  always_ff @(posedge ck_quarter) begin
    if (!rst_n) begin
      map_read   <= '0;
      table_read <= 1'b0;
    end else begin
      map_read   <= read_next ? (NUM_LANES'(1) << channel) : '0;
      table_read <= running & ~finish_q & (step < 10'd8);
    end
  end

  always_ff @(posedge ck_data) begin
    map_addr <= phase ? {4'h8, step[3:0]} : step[7:0];
  end

  // MAP WORD SELECT
  // The search's read data and a register read never share a cycle, so one AND-OR select
  // serves both.
  always_ff @(posedge ck_quarter) begin
    if (!rst_n) begin
      data_select <= '0;
    end else begin
      data_select <= map_read;
    end
  end

  always_ff @(posedge ck_data) begin
    data_addr <= map_addr;
  end

  assign data_valid  = |data_select;
  assign word_select = data_valid ? data_select : (NUM_LANES'(1) << reg_map_channel);

  always_comb begin
    map_word = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      map_word = map_word | (map_rd[lane] & {MAP_WORD{word_select[lane]}});
    end
  end

  // PASS TEST
  always_ff @(posedge ck_quarter) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end else begin
      pass_valid <= data_valid;
    end
  end

  always_ff @(posedge ck_data) begin
    pass_addr <= data_addr;
    for (int eye = 0; eye < EYES; eye++) begin
      pass[eye] <= (map_word[eye * COUNT_BITS +: COUNT_BITS] <= threshold);
    end
  end

  // CENTER WORDS
  // The channel's eight table words are read at the start, DQ 0 first, and shifted in. The
  // update shifts them out again in the same order, so position 0 always holds its DQ.
  always_ff @(posedge ck_quarter) begin
    if (!rst_n) begin
      table_data_valid <= 1'b0;
    end else begin
      table_data_valid <= table_read;
    end
  end

  always_ff @(posedge ck_data) begin
    table_data_entry <= table_entry;
    if (table_data_valid || update_active) begin
      center_word  <= {table_rd, center_word[NUM_DQ-1:1]};
      center_valid <= {table_valid[table_data_entry], center_valid[NUM_DQ-1:1]};
    end
  end

  // ---------------------------------------------------------------------------------------------
  // ROW RUNS
  // ---------------------------------------------------------------------------------------------

  // Each eye keeps a ring of sixteen column states that turns every search cycle, so position 0
  // holds the column whose word is in the run update. Row 0 starts from an empty state, which also
  // clears what the previous search left, wherever the idle gate stopped the ring.
  assign row         = pass_addr[7:4];
  assign ring_update = pass_valid & ~phase;

  for (genvar eye = 0; eye < EYES; eye++) begin : g_row
    logic [4:0] run_in;
    logic [4:0] best_in;
    logic [3:0] center_in;
    logic [4:0] run_next;
    logic [3:0] center_next;

    always_comb begin
      if (row == 4'd0) begin
        run_in    = 5'd0;
        best_in   = 5'd0;
        center_in = 4'd0;
      end else begin
        run_in    = {1'b0, ring_run[eye][0]};
        best_in   = {1'b0, ring_best[eye][0]};
        center_in = ring_center[eye][0];
      end

      run_next = pass[eye] ? (run_in + 5'd1) : 5'd0;

      if (pass[eye] && run_next > best_in) begin
        best_next[eye] = run_next;
        center_next    = row - run_next[4:1];
      end else begin
        best_next[eye] = best_in;
        center_next    = center_in;
      end
    end

    // A run of 16 rows truncates to 0 in the ring. That only happens in row 15, after which
    // only the center is read back.
    always_ff @(posedge ck_data) begin
      if (ring_update) begin
        ring_run[eye]    <= {run_next[3:0], ring_run[eye][15:1]};
        ring_best[eye]   <= {best_next[eye][3:0], ring_best[eye][15:1]};
        ring_center[eye] <= {center_next, ring_center[eye][15:1]};
      end else begin
        ring_run[eye]    <= {ring_run[eye][0], ring_run[eye][15:1]};
        ring_best[eye]   <= {ring_best[eye][0], ring_best[eye][15:1]};
        ring_center[eye] <= {ring_center[eye][0], ring_center[eye][15:1]};
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // COLUMN TESTS
  // ---------------------------------------------------------------------------------------------

  always_ff @(posedge ck_quarter) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      select_q     <= 1'b0;
    end else begin
      column_valid <= pass_valid & (phase | (row == 4'd15));
      select_q     <= column_valid & (column == 4'd15);
    end
  end

  always_ff @(posedge ck_data) begin
    column <= pass_addr[3:0];
  end

  for (genvar dq = 0; dq < NUM_DQ; dq++) begin : g_column
    logic [4:0] joint;
    logic [4:0] span_len;
    logic [3:0] span_start;
    logic [4:0] span_next;
    logic       restart;
    logic       level;
    logic       longer;
    logic [3:0] middle_lower;
    logic [3:0] middle_upper;

    // Joint opening: the smaller of the lower and upper eye. A phase search tests the sixteen
    // eyes together in DQ 0's column unit.
    always_comb begin
      if (phase) begin
        joint = (dq == 0) ? {4'd0, &pass} : 5'd0;
      end else if (best_next[2 * dq] < best_next[2 * dq + 1]) begin
        joint = best_next[2 * dq];
      end else begin
        joint = best_next[2 * dq + 1];
      end
    end

    always_ff @(posedge ck_data) begin
      joint_q[dq] <= joint;
    end

    // Longest run of columns at the largest joint opening. A larger opening restarts the
    // tracking, and only a strictly longer run replaces the best, so the lowest run wins ties.
    always_comb begin
      restart = (column == 4'd0) || (joint_q[dq] > joint_max[dq]);
      level   = joint_q[dq] == joint_max[dq];
      if (restart) begin
        span_next = 5'd1;
      end else if (level && span_len != 5'd0) begin
        span_next = span_len + 5'd1;
      end else if (level) begin
        span_next = 5'd1;
      end else begin
        span_next = 5'd0;
      end
      longer = restart || (level && span_next > best_len[dq]);
    end

    // The middle of a run that ends in the current column lies span / 2 columns back, at most
    // 8. Ring position 15 holds the current column in this stage.
    always_comb begin
      case (span_next[4:1])
        4'd0:    middle_lower = ring_center[2 * dq][15];
        4'd1:    middle_lower = ring_center[2 * dq][14];
        4'd2:    middle_lower = ring_center[2 * dq][13];
        4'd3:    middle_lower = ring_center[2 * dq][12];
        4'd4:    middle_lower = ring_center[2 * dq][11];
        4'd5:    middle_lower = ring_center[2 * dq][10];
        4'd6:    middle_lower = ring_center[2 * dq][9];
        4'd7:    middle_lower = ring_center[2 * dq][8];
        default: middle_lower = ring_center[2 * dq][7];
      endcase
      case (span_next[4:1])
        4'd0:    middle_upper = ring_center[2 * dq + 1][15];
        4'd1:    middle_upper = ring_center[2 * dq + 1][14];
        4'd2:    middle_upper = ring_center[2 * dq + 1][13];
        4'd3:    middle_upper = ring_center[2 * dq + 1][12];
        4'd4:    middle_upper = ring_center[2 * dq + 1][11];
        4'd5:    middle_upper = ring_center[2 * dq + 1][10];
        4'd6:    middle_upper = ring_center[2 * dq + 1][9];
        4'd7:    middle_upper = ring_center[2 * dq + 1][8];
        default: middle_upper = ring_center[2 * dq + 1][7];
      endcase
    end

    always_ff @(posedge ck_data) begin
      if (column_valid) begin
        span_len <= span_next;
        if (restart) begin
          joint_max[dq] <= joint_q[dq];
        end
        if (restart || (level && span_len == 5'd0)) begin
          span_start <= column;
        end
        if (longer) begin
          best_len[dq]     <= span_next;
          best_start[dq]   <= restart ? column : span_start;
          result_lower[dq] <= middle_lower;
          result_upper[dq] <= middle_upper;
        end
      end
    end

    // SELECTED COLUMN
    always_ff @(posedge ck_data) begin
      if (select_q) begin
        result_column[dq] <= best_start[dq] + 4'((best_len[dq] - 5'd1) >> 1);
        result_width[dq]  <= joint_max[dq];
        result_open[dq]   <= joint_max[dq] != 5'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // TRAINED CODE UPDATE
  // ---------------------------------------------------------------------------------------------

  // One DQ a cycle: the new codes go to the table and to the lane in the same cycle.
  always_ff @(posedge ck_quarter) begin
    if (!rst_n) begin
      update_active <= 1'b0;
      update_dq     <= 3'd0;
      finish_q      <= 1'b0;
    end else begin
      finish_q <= update_active & (update_dq == 3'd7);
      if (select_q) begin
        update_active <= 1'b1;
        update_dq     <= 3'd0;
      end else if (update_active) begin
        update_dq <= update_dq + 3'd1;
        if (update_dq == 3'd7) begin
          update_active <= 1'b0;
        end
      end
    end
  end

  logic [TABLE_WORD-1:0] center;
  logic [3:0]            delay_index;
  logic [3:0]            upper_index;
  logic [3:0]            lower_index;
  logic [4:0]            width_index;
  logic signed [8:0]     delay_offset;
  logic signed [8:0]     upper_offset;
  logic signed [8:0]     lower_offset;
  logic signed [9:0]     new_delay;
  logic signed [9:0]     new_upper;
  logic signed [9:0]     new_lower;
  logic [5:0]            new_width;
  logic                  in_range;
  logic                  opening;
  logic                  write_dq;
  logic                  fail_dq;

  // Offset from the sweep center, (index - 8) times the step. Index - 8 is the index with its
  // top bit inverted, read as a signed value.
  function automatic logic signed [8:0] center_offset(input logic [3:0] index, input logic [3:0] step_size);
    logic signed [8:0] index_offset;
    logic signed [8:0] step_value;
    index_offset = {{6{~index[3]}}, index[2:0]};
    step_value   = {5'd0, step_size};
    return index_offset * step_value;
  endfunction

  always_comb begin
    center      = center_valid[0] ? center_word[0] : '0;
    delay_index = phase ? result_column[0] : result_column[update_dq];
    upper_index = result_upper[update_dq];
    lower_index = result_lower[update_dq];
    width_index = result_width[update_dq];

    delay_offset = center_offset(delay_index, delay_step);
    if (phase) begin
      upper_offset = 9'sd0;
      lower_offset = 9'sd0;
      new_width    = center[27:22];
      opening      = result_open[0];
    end else begin
      upper_offset = center_offset(upper_index, ref_step);
      lower_offset = center_offset(lower_index, ref_step);
      new_width    = {1'b0, width_index};
      opening      = result_open[update_dq];
    end

    new_delay = $signed({2'b00, center[7:0]}) + $signed({delay_offset[8], delay_offset});
    new_upper = $signed({3'b000, center[14:8]}) + $signed({upper_offset[8], upper_offset});
    new_lower = $signed({3'b000, center[21:15]}) + $signed({lower_offset[8], lower_offset});
    in_range  = (new_delay >= 10'sd0) && (new_delay <= 10'sd255)
             && (new_upper >= 10'sd0) && (new_upper <= 10'sd127)
             && (new_lower >= 10'sd0) && (new_lower <= 10'sd127);
    write_dq  = opening & in_range;
    fail_dq   = phase ? (opening & ~in_range) : ~write_dq;
  end

  always_ff @(posedge ck_quarter) begin
    if (!rst_n) begin
      table_write <= 1'b0;
      cfg_write   <= 1'b0;
    end else begin
      table_write <= update_active & write_dq;
      cfg_write   <= update_active & write_dq;
    end
  end

  always_ff @(posedge ck_data) begin
    if (update_active) begin
      table_entry <= {channel, update_dq};
    end else begin
      table_entry <= {channel, step[2:0]};
    end
    table_word <= {new_width, new_lower[6:0], new_upper[6:0], new_delay[7:0]};
    cfg_lane   <= channel;
    cfg_addr   <= CFG_TRAINED + {5'd0, update_dq};
    cfg_data   <= {10'd0, new_lower[6:0], new_upper[6:0], new_delay[7:0]};
  end

  // ---------------------------------------------------------------------------------------------
  // RESULTS
  // ---------------------------------------------------------------------------------------------

  always_ff @(posedge ck_data) begin
    if (select_q) begin
      fail_work  <= '0;
      no_opening <= phase & (joint_max[0] == 5'd0);
    end else if (update_active) begin
      fail_work[update_dq] <= fail_dq;
    end
  end

  always_ff @(posedge ck_quarter) begin
    if (!rst_n) begin
      done          <= 1'b0;
      fail          <= '0;
      search_cycles <= 10'd0;
    end else begin
      done <= finish_q;
      if (finish_q) begin
        fail[channel] <= {no_opening, fail_work};
        search_cycles <= step + 10'd1;
      end
    end
  end

  assign done_channel = channel;

endmodule
