// Four-phase register port between ck_reg and the ck_quarter register file.
module trn_reg_port (
  // CK_REG SIDE
  input  logic        ck_reg,
  input  logic        rst_port_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CK_QUARTER SIDE
  input  logic        ck_quarter,
  input  logic        rst_core_n,
  output logic        access_valid,   // held until access_done
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic        req_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic        ack_seen;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        req_seen;
  logic        core_access;
  logic        core_ack;
  logic [31:0] core_rdata;

  // REQUEST CAPTURE
  // Address, direction and write data are loaded with the request's rising edge and then held
  // until the next request, so the core side may read them once it sees the request. They have
  // no reset, because rst_reg_n can reach this side while the core side still decodes them.
  always_ff @(posedge ck_reg) begin
    if (!rst_port_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge ck_reg) begin
    if (rst_port_n && reg_req && !req_q) begin
      write_q <= reg_write;
      addr_q  <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // ACKNOWLEDGE
  // Read data is taken from the core's held register when the synchronized ack rises, so
  // reg_rdata and reg_ack change on the same ck_reg edge.
  trn_sync u_ack_sync (
    .clk      (ck_reg),
    .clear_n  (rst_port_n),
    .async_in (core_ack),
    .sync_out (ack_seen)
  );

  always_ff @(posedge ck_reg) begin
    if (!rst_port_n) begin
      ack_q   <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      ack_q <= ack_seen;
      if (ack_seen && !ack_q) begin
        rdata_q <= core_rdata;
      end
    end
  end

  assign reg_ack   = ack_q;
  assign reg_rdata = rdata_q;

  // CORE HANDSHAKE
  // Reset by the register reset alone: a core reset holds the access in the register file,
  // which serves it once the core is released.
  trn_sync u_req_sync (
    .clk      (ck_quarter),
    .clear_n  (rst_core_n),
    .async_in (req_q),
    .sync_out (req_seen)
  );

  always_ff @(posedge ck_quarter) begin
    if (!rst_core_n) begin
      core_access <= 1'b0;
      core_ack    <= 1'b0;
      core_rdata  <= 32'd0;
    end else begin
      if (!core_access && !core_ack && req_seen) begin
        core_access <= 1'b1;
      end else if (core_access && access_done) begin
        core_access <= 1'b0;
        core_ack    <= 1'b1;
        core_rdata  <= access_rdata;
      end else if (core_ack && !req_seen) begin
        core_ack <= 1'b0;
      end
    end
  end

  assign access_valid = core_access;
  assign access_write = write_q;
  assign access_addr  = addr_q;
  assign access_wdata = wdata_q;

endmodule
