// Port control and valid bits of the trained table.
module trn_table
  import trn_pkg::*;
(
  input  logic                  ck_quarter,
  input  logic                  rst_n,
  input  logic                  rst_cold_n,

  // SEARCH, NEVER STALLED
  input  logic                  search_read,
  input  logic                  search_write,
  input  logic [TABLE_ADDR-1:0] search_entry,
  input  logic [TABLE_WORD-1:0] search_word,

  // REGISTER ACCESS
  input  logic                  reg_access,   // held until reg_done
  input  logic                  reg_write,
  input  logic [TABLE_ADDR-1:0] reg_entry,
  input  logic [TABLE_WORD-1:0] reg_word,
  output logic                  reg_done,
  output logic                  reg_written,  // the TRAINED copy goes out at this edge

  output logic [63:0]           valid,

  // SRAM
  output logic [TABLE_ADDR-1:0] ram_addr,
  output logic                  ram_we,
  output logic [TABLE_WORD-1:0] ram_wd,
  output logic                  ram_ce
);

  logic search_use;
  logic reg_issue;
  logic done_q;

  // PORT PRIORITY
  assign search_use  = search_read | search_write;
  assign reg_issue   = reg_access & ~done_q & ~search_use;
  assign reg_written = reg_issue & reg_write;

  always_ff @(posedge ck_quarter) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= reg_issue;
    end
  end

  assign reg_done = done_q;

  // SRAM PINS
  // rst_n gates the write at the same edge as trn_cfg_bus drops the TRAINED transfer that goes
  // with it, so a reset never keeps one without the other.
  assign ram_ce   = search_use | reg_issue;
  assign ram_we   = rst_n & (search_use ? search_write : reg_write);
  assign ram_addr = search_use ? search_entry : reg_entry;
  assign ram_wd   = search_use ? search_word : reg_word;

  // VALID BITS
  // Only a cold reset clears them, so a warm reset keeps every channel trained.
  always_ff @(posedge ck_quarter) begin
    if (!rst_cold_n) begin
      valid <= '0;
    end else if (rst_n) begin
      if (search_write) begin
        valid[search_entry] <= 1'b1;
      end
      if (reg_issue && reg_write) begin
        valid[reg_entry] <= 1'b1;
      end
    end
  end

endmodule
