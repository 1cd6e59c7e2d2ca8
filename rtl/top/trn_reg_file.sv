// Register map of the block: control and status, lane configuration, table and map access.
module trn_reg_file
  import trn_pkg::*;
(
  input  logic                        ck_quarter,
  input  logic                        rst_n,

  // ACCESS FROM THE REGISTER PORT
  input  logic                        access_valid,
  input  logic                        access_write,
  input  logic [15:0]                 access_addr,
  input  logic [31:0]                 access_wdata,
  output logic                        access_done,
  output logic [31:0]                 access_rdata,

  // CONTROL
  output logic [NUM_LANES-1:0]        retrain_mask,
  output logic                        retrain_run,
  output logic [23:0]                 retrain_interval,
  output logic [15:0]                 retrain_stagger,
  output logic                        start_write,
  output logic [15:0]                 start_mask,
  output logic [7:0]                  slot_spacing,     // larger of SLOT_SPACING and WINDOW
  output logic [7:0]                  refresh_limit,
  output logic [COUNT_BITS-1:0]       pass_threshold,

  // STATUS
  input  logic [NUM_LANES-1:0]        channel_busy,
  input  logic                        search_busy,
  input  logic [NUM_LANES-1:0][8:0]   fail,
  input  logic [9:0]                  search_cycles,

  // LANE CONFIGURATION
  output logic                        cfg_write,        // held until cfg_done
  output logic [3:0]                  cfg_lane,
  output logic [7:0]                  cfg_addr,
  output logic [31:0]                 cfg_data,
  input  logic                        cfg_done,

  // TABLE
  output logic                        table_access,     // held until table_done
  output logic                        table_write,
  output logic [TABLE_ADDR-1:0]       table_entry,
  output logic [TABLE_WORD-1:0]       table_word,
  input  logic                        table_done,
  input  logic [TABLE_WORD-1:0]       table_rd,
  input  logic [63:0]                 table_valid,

  // MAPS
  output logic [NUM_LANES-1:0]        map_read,         // held until map_done
  output logic [MAP_ADDR-1:0]         map_addr,
  output logic [2:0]                  map_channel,
  input  logic [NUM_LANES-1:0]        map_done,
  input  logic [MAP_WORD-1:0]         map_word
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_TABLE,
    STATE_MAP,
    STATE_CFG,
    STATE_DONE
  } state_t;

  state_t      state;
  logic [1:0]  map_part;
  logic [5:0]  word_index;
  logic        is_low;
  logic        is_lane;
  logic        is_table;
  logic        is_map;
  logic        is_trained;
  logic [31:0] low_rdata;
  logic [7:0]  spacing;
  logic [5:0]  window;
  logic [NUM_LANES-1:0] fail_any;

  // DECODE
  assign word_index = access_addr[7:2];
  assign is_low     = access_addr[15:8] == 8'h00;
  assign is_lane    = (access_addr[15:12] == 4'h1) && (access_addr[11:8] <= 4'd8);
  assign is_table   = access_addr[15:8] == 8'h40;
  assign is_map     = access_addr[15];

  // Revision 2: the table is the only path to a lane's TRAINED codes. A LANE_CFG write to TRAINED
  // (lane configuration address 0x10 to 0x17, any lane or L = 8) is acknowledged as any other
  // write and reaches no lane. The lane configuration address is access_addr[7:2], whose two high
  // bits are 0 for CFG_TRAINED, so access_addr[7:5] tells TRAINED from the other addresses.
  assign is_trained = access_addr[7:5] == CFG_TRAINED[5:3];

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      fail_any[lane] = |fail[lane];
    end
  end

  // LOW REGISTER READ
  always_comb begin
    low_rdata = 32'd0;
    if (word_index[5:3] == REG_FAIL[7:5]) begin
      low_rdata = {23'd0, fail[word_index[2:0]]};
    end else begin
      case (word_index)
        REG_ID[7:2]:               low_rdata = ID_VALUE;
        REG_CONTROL[7:2]:          low_rdata = {23'd0, retrain_run, retrain_mask};
        REG_STATUS[7:2]:           low_rdata = {15'd0, search_busy, fail_any, channel_busy};
        REG_SEARCH_CYCLES[7:2]:    low_rdata = {22'd0, search_cycles};
        REG_RETRAIN_INTERVAL[7:2]: low_rdata = {8'd0, retrain_interval};
        REG_RETRAIN_STAGGER[7:2]:  low_rdata = {16'd0, retrain_stagger};
        REG_SLOT_SPACING[7:2]:     low_rdata = {16'd0, refresh_limit, spacing};
        REG_WINDOW[7:2]:           low_rdata = {26'd0, window};
        REG_PASS_THRESHOLD[7:2]:   low_rdata = {24'd0, pass_threshold};
        default:                   low_rdata = 32'd0;
      endcase
    end
  end

  // ACCESS SEQUENCE
  always_ff @(posedge ck_quarter) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (access_valid) begin
            if (is_table) begin
              state <= STATE_TABLE;
            end else if (is_map && !access_write) begin
              state <= STATE_MAP;
            end else if (is_lane && access_write && !is_trained) begin
              state <= STATE_CFG;
            end else begin
              state <= STATE_DONE;
            end
          end
        end
        STATE_TABLE: begin
          if (table_done) begin
            state <= STATE_DONE;
          end
        end
        STATE_MAP: begin
          // A register-port reset withdraws the request while the read waits for a search, and
          // the read is dropped so that the next request is served.
          if (!access_valid) begin
            state <= STATE_IDLE;
          end else if (map_done[map_channel]) begin
            state <= STATE_DONE;
          end
        end
        STATE_CFG: begin
          if (cfg_done) begin
            state <= STATE_DONE;
          end
        end
        STATE_DONE: begin
          if (!access_valid) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign access_done  = state == STATE_DONE;
  assign table_access = state == STATE_TABLE;
  assign cfg_write    = state == STATE_CFG;
  assign map_read     = (state == STATE_MAP) ? (NUM_LANES'(1) << map_channel) : '0;

  // ACCESS OPERANDS
  // A table write also sends its codes to the lane as TRAINED, in the cycle in which the table
  // takes it, so the cfg operands are set for both kinds of write when the access is decoded.
  always_ff @(posedge ck_quarter) begin
    if (state == STATE_IDLE && access_valid) begin
      table_write <= access_write;
      table_entry <= access_addr[7:2];
      table_word  <= access_wdata[TABLE_WORD-1:0];
      map_channel <= access_addr[14:12];
      map_addr    <= access_addr[11:4];
      map_part    <= access_addr[3:2];
      if (is_table) begin
        cfg_lane <= {1'b0, access_addr[7:5]};
        cfg_addr <= CFG_TRAINED + {5'd0, access_addr[4:2]};
        cfg_data <= {10'd0, access_wdata[21:0]};
      end else begin
        cfg_lane <= access_addr[11:8];
        cfg_addr <= {2'd0, access_addr[7:2]};
        cfg_data <= access_wdata;
      end
    end
  end

  // READ DATA
  // An entry that was never written reads 0, not the SRAM's power-up contents.
  always_ff @(posedge ck_quarter) begin
    if (!rst_n) begin
      access_rdata <= 32'd0;
    end else if (state == STATE_IDLE && access_valid) begin
      access_rdata <= (is_low && !access_write) ? low_rdata : 32'd0;
    end else if (state == STATE_TABLE && table_done && !table_write) begin
      access_rdata <= table_valid[table_entry] ? {1'b1, 3'd0, table_rd} : 32'd0;
    end else if (state == STATE_MAP && map_done[map_channel]) begin
      access_rdata <= map_word[map_part * 32 +: 32];
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge ck_quarter) begin
    if (!rst_n) begin
      retrain_mask     <= '0;
      retrain_run      <= 1'b0;
      retrain_interval <= RESET_RETRAIN_INTERVAL;
      retrain_stagger  <= RESET_RETRAIN_STAGGER;
      spacing          <= RESET_SLOT_SPACING;
      refresh_limit    <= 8'd0;
      window           <= RESET_WINDOW;
      pass_threshold   <= '0;
    end else if (state == STATE_IDLE && access_valid && access_write && is_low) begin
      case (word_index)
        REG_CONTROL[7:2]: begin
          retrain_mask <= access_wdata[7:0];
          retrain_run  <= access_wdata[8];
        end
        REG_RETRAIN_INTERVAL[7:2]: begin
          retrain_interval <= access_wdata[23:0];
        end
        REG_RETRAIN_STAGGER[7:2]: begin
          retrain_stagger <= access_wdata[15:0];
        end
        REG_SLOT_SPACING[7:2]: begin
          spacing       <= access_wdata[7:0];
          refresh_limit <= access_wdata[15:8];
        end
        REG_WINDOW[7:2]: begin
          window <= access_wdata[5:0];
        end
        REG_PASS_THRESHOLD[7:2]: begin
          pass_threshold <= access_wdata[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  logic start_access;

  assign start_access = state == STATE_IDLE && access_valid && access_write && is_low && word_index == REG_START[7:2];

  always_ff @(posedge ck_quarter) begin
    if (!rst_n) begin
      start_write  <= 1'b0;
      slot_spacing <= RESET_SLOT_SPACING;
    end else begin
      start_write  <= start_access;
      slot_spacing <= (spacing > {2'd0, window}) ? spacing : {2'd0, window};
    end
  end

  // The write data crosses from ck_reg, so it is loaded only in the access that writes START.
  always_ff @(posedge ck_quarter) begin
    if (start_access) begin
      start_mask <= access_wdata[15:0];
    end
  end

endmodule
