// Port control of one channel's error map: search reads, lane writes and register reads.
module trn_map_ctl
  import trn_pkg::*;
(
  input  logic                ck_quarter,
  input  logic                rst_n,

  // LANE MAP BUS
  input  logic                map_wr,
  input  logic [MAP_ADDR-1:0] map_addr,
  input  logic [MAP_WORD-1:0] map_data,

  // SEARCH
  input  logic                search_read,
  input  logic [MAP_ADDR-1:0] search_addr,
  input  logic                search_idle,

  // REGISTER READ
  input  logic                reg_read,     // held until reg_read_done
  input  logic [MAP_ADDR-1:0] reg_addr,
  output logic                reg_read_done,
  output logic                reg_read_wait, // read held back, no search may start

  // SRAM
  output logic [MAP_ADDR-1:0] ram_addr,
  output logic                ram_we,
  output logic [MAP_WORD-1:0] ram_wd,
  output logic                ram_ce
);

  logic                write_pending;
  logic [MAP_ADDR-1:0] write_addr;
  logic [MAP_WORD-1:0] write_data;
  logic                write_issue;
  logic                read_issue;
  logic                read_done_q;

  // LANE WRITE BUFFER
  // The entry register is also the one-entry buffer. A lane writes at most once a sweep point,
  // and never to a map under search, so the entry is always drained before the next word.
  always_ff @(posedge ck_quarter) begin
    if (map_wr) begin
      write_addr <= map_addr;
      write_data <= map_data;
    end
  end

  always_ff @(posedge ck_quarter) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (map_wr) begin
      write_pending <= 1'b1;
    end else if (write_issue) begin
      write_pending <= 1'b0;
    end
  end

  // PORT PRIORITY
  // Register reads also wait for an idle search engine, because its read data shares the
  // channel select of the map word multiplexer. The engine holds its next start while a read
  // is held back, so a read waits for the running search alone and not for the queue behind it.
  assign write_issue   = write_pending & ~search_read;
  assign read_issue    = reg_read & ~read_done_q & ~search_read & ~write_pending & search_idle;
  assign reg_read_wait = reg_read & ~read_done_q & ~read_issue;

  always_ff @(posedge ck_quarter) begin
    if (!rst_n) begin
      read_done_q <= 1'b0;
    end else begin
      read_done_q <= read_issue;
    end
  end

  assign reg_read_done = read_done_q;

  // SRAM PINS
  always_comb begin
    if (search_read) begin
      ram_addr = search_addr;
    end else if (write_pending) begin
      ram_addr = write_addr;
    end else begin
      ram_addr = reg_addr;
    end
  end

  assign ram_ce = search_read | write_pending | read_issue;
  assign ram_we = write_issue;
  assign ram_wd = write_data;

endmodule
