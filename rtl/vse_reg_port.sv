// Register port with a four-phase handshake on reg_clk and the access performed in the core domain.
module vse_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_up,          // register port reset pipeline released
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic        req_in;
  logic        we_in;
  logic [15:0] addr_in;
  logic [31:0] wdata_in;
  logic        request;
  logic        op_write;
  logic [15:0] op_addr;
  logic [31:0] op_wdata;
  logic        ack_seen;
  logic        begin_request;

  logic        request_seen;
  logic        core_busy;
  logic        core_ack;
  logic        begin_access;
  logic [1:0]  access_stage;

  // REGISTER CLOCK SIDE
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      req_in <= 1'b0;
    end else begin
      req_in <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    we_in    <= reg_we;
    addr_in  <= reg_addr;
    wdata_in <= reg_wdata;
  end

  // A new request waits until the core has dropped the acknowledge of the last one.
  assign begin_request = req_in && !request && !reg_ack && !ack_seen;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (begin_request) begin
        request <= 1'b1;
      end else if (request && ack_seen) begin
        request <= 1'b0;
      end
      if (request && ack_seen) begin
        reg_ack <= reg_up;
      end else if (!req_in || !reg_up) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // The operation is held through a register port reset, so that the core can finish an
  // access in flight with stable data.
  always_ff @(posedge reg_clk) begin
    if (begin_request && reg_rst_n) begin
      op_write <= we_in;
      op_addr  <= addr_in;
      op_wdata <= wdata_in;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (request && ack_seen) begin
      reg_rdata <= access_rdata;
    end
  end

  vse_sync u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_seen)
  );

  // CORE SIDE
  vse_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  assign begin_access = request_seen && !core_busy;

  // The register file takes three cycles for a read, from the decoded select to
  // access_rdata, so the acknowledge waits for the last.
  // A core reset keeps an acknowledge that the register side still requests, because
  // its synchronizer may already hold it. Carrying the access out again would change
  // access_rdata under that capture.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_stage <= '0;
      core_busy    <= core_ack && request_seen;
      core_ack     <= core_ack && request_seen;
    end else begin
      access_valid <= begin_access;
      access_stage <= {access_stage[0], access_valid};
      if (begin_access) begin
        core_busy <= 1'b1;
      end else if (core_ack && !request_seen) begin
        core_busy <= 1'b0;
      end
      if (access_stage[1]) begin
        core_ack <= 1'b1;
      end else if (!request_seen) begin
        core_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_access) begin
      access_write <= op_write;
      access_addr  <= op_addr;
      access_wdata <= op_wdata;
    end
  end

endmodule
