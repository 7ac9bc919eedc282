// AXI4-Lite slave in the axi_clk domain. It takes one access at a time. Once
// AW and W (or AR alone) are valid it raises ready for one cycle. The access
// is accepted only if its valids are still high at the edge that ends that
// cycle, since a master drops them without a transfer when axi_aresetn falls;
// it then holds req to the register file until ack comes back and returns the
// response. A core reset seen while the access is in flight ends it with
// SLVERR.
module cse_axi_slave
  import cse_pkg::*;
(
  input  logic                      aclk,
  input  logic                      aresetn,
  input  logic                      core_rst_n,

  input  logic                      awvalid,
  output logic                      awready,
  input  logic [AXI_ADDR_WIDTH-1:0] awaddr,
  input  logic                      wvalid,
  output logic                      wready,
  input  logic [AXI_DATA_WIDTH-1:0] wdata,
  input  logic [3:0]                wstrb,
  output logic                      bvalid,
  input  logic                      bready,
  output logic [1:0]                bresp,
  input  logic                      arvalid,
  output logic                      arready,
  input  logic [AXI_ADDR_WIDTH-1:0] araddr,
  output logic                      rvalid,
  input  logic                      rready,
  output logic [AXI_DATA_WIDTH-1:0] rdata,
  output logic [1:0]                rresp,

  output logic                      req,
  output logic                      req_write,
  output logic [9:0]                req_addr,
  output logic [31:0]               req_wdata,
  output logic [3:0]                req_wstrb,
  input  logic                      ack,
  input  logic [31:0]               ack_rdata,
  input  logic                      ack_error
);

  typedef enum logic [1:0] {
    IDLE,
    ACCEPT,
    REQUEST,
    RESPOND
  } state_t;

  state_t state;

  // AW and W are always taken together, and B and R never overlap, so one
  // ready register and one error register serve both channels. The response
  // is OKAY (00) or SLVERR (10).
  logic write_ready;
  logic slave_error;

  assign awready = write_ready;
  assign wready = write_ready;
  assign bresp = {slave_error, 1'b0};
  assign rresp = {slave_error, 1'b0};

  // A pending write (AW or W valid) is served ahead of a read, and a new
  // access starts only after ack from the previous one has fallen.
  logic write_pending;
  logic start_write;
  logic start_read;
  logic accepted;
  logic response_taken;

  assign write_pending = awvalid || wvalid;
  assign start_write = core_rst_n && !ack && awvalid && wvalid;
  assign start_read = core_rst_n && !ack && !write_pending && arvalid;
  // A write is taken only with both of its handshakes at one edge: AW and W
  // have one ready, and a master that dropped only one valid broke AXI's rule
  // that a valid stays high until ready.
  assign accepted = req_write ? (awvalid && wvalid) : arvalid;
  assign response_taken = (bvalid && bready) || (rvalid && rready);

  // Access sequence
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      state <= IDLE;
      write_ready <= 1'b0;
      arready <= 1'b0;
      req <= 1'b0;
      req_write <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      slave_error <= 1'b0;
      rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start_write) begin
            write_ready <= 1'b1;
            req_write <= 1'b1;
            state <= ACCEPT;
          end else if (start_read) begin
            arready <= 1'b1;
            req_write <= 1'b0;
            state <= ACCEPT;
          end
        end

        // The handshake completes at the edge that ends this cycle if the
        // valids are still high; without them nothing was transferred and the
        // slave goes back to idle. An access taken while the core has entered
        // reset is answered at once with SLVERR.
        ACCEPT: begin
          write_ready <= 1'b0;
          arready <= 1'b0;
          if (!accepted) begin
            state <= IDLE;
          end else if (core_rst_n) begin
            req <= 1'b1;
            state <= REQUEST;
          end else begin
            bvalid <= req_write;
            rvalid <= !req_write;
            slave_error <= 1'b1;
            rdata <= '0;
            state <= RESPOND;
          end
        end

        REQUEST: begin
          if (!core_rst_n || ack) begin
            req <= 1'b0;
            bvalid <= req_write;
            rvalid <= !req_write;
            slave_error <= !core_rst_n || ack_error;
            rdata <= core_rst_n ? ack_rdata : '0;
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if (response_taken) begin
            bvalid <= 1'b0;
            rvalid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Request payload, captured at acceptance
  always_ff @(posedge aclk) begin
    if (state == ACCEPT && accepted) begin
      req_addr <= req_write ? awaddr[11:2] : araddr[11:2];
      req_wdata <= req_write ? wdata : '0;
      req_wstrb <= req_write ? wstrb : '0;
    end
  end

  logic unused_byte_address;
  assign unused_byte_address = ^{awaddr[1:0], araddr[1:0]};

endmodule
