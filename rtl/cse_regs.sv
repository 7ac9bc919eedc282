// Register file in the core clock domain. A request from the AXI slave is a
// level held with a stable payload. We serve it on the first clk edge that sees
// it, raise ack with the response, and drop ack once req has fallen. The
// handshake side is cleared by either reset, and the registers by the core reset.
module cse_regs
  import cse_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                axi_rst_n,
  input  logic                req,
  input  logic                req_write,
  input  logic [9:0]          req_addr,
  input  logic [31:0]         req_wdata,
  input  logic [3:0]          req_wstrb,
  output logic                ack,
  output logic [31:0]         ack_rdata,
  output logic                ack_error,
  output logic [CONTEXTS-1:0] root,
  output logic [CONTEXTS-1:0] ctx_clear,
  input  logic [ERR_KINDS-1:0] err_set,
  input  logic [3:0]          err_kind,
  input  logic [3:0]          err_source,
  input  logic [3:0]          err_ctx,
  input  logic [CONTEXTS-1:0] ctx_stopped,
  input  logic [CONTEXTS-1:0] ctx_busy
);

  // Request decode
  logic access;
  logic write_access;
  logic mapped;
  logic [31:0] byte_mask;
  logic [31:0] write_bits;
  logic root_write;
  logic clear_write;
  logic status_write;

  assign access = req && !ack;
  assign write_access = access && req_write;

  always_comb begin
    case (req_addr)
      REG_ID,
      REG_ROOT,
      REG_CTX_CLEAR,
      REG_ERR_STATUS,
      REG_ERR_FIRST,
      REG_CTX_STOPPED,
      REG_CTX_BUSY: mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      byte_mask[8*lane +: 8] = {8{req_wstrb[lane]}};
    end
  end

  assign write_bits = req_wdata & byte_mask;
  assign root_write = write_access && req_addr == REG_ROOT;
  assign clear_write = write_access && req_addr == REG_CTX_CLEAR;
  assign status_write = write_access && req_addr == REG_ERR_STATUS;

  // Error capture
  logic [ERR_KINDS-1:0] err_status;
  logic [ERR_KINDS-1:0] status_kept;
  logic first_valid;
  logic [3:0] first_kind;
  logic [3:0] first_source;
  logic [3:0] first_ctx;
  logic first_free;

  // A write that clears every old bit frees ERR_FIRST in the same cycle, so an
  // error arriving with that write is captured and ERR_FIRST matches ERR_STATUS.
  assign status_kept = status_write ? err_status & ~write_bits[ERR_KINDS-1:0] : err_status;
  assign first_free = !first_valid || (status_write && status_kept == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_status <= '0;
      first_valid <= 1'b0;
      first_kind <= '0;
      first_source <= '0;
      first_ctx <= '0;
    end else begin
      err_status <= status_kept | err_set;
      if (first_free) begin
        first_valid <= |err_set;
      end
      if (first_free && |err_set) begin
        first_kind <= err_kind;
        first_source <= err_source;
        first_ctx <= err_ctx;
      end
    end
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root <= '0;
      ctx_clear <= '0;
    end else begin
      if (root_write) begin
        root <= (root & ~byte_mask[CONTEXTS-1:0]) | write_bits[CONTEXTS-1:0];
      end
      ctx_clear <= clear_write ? write_bits[CONTEXTS-1:0] : '0;
    end
  end

  // Read mux
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (req_addr)
      REG_ID: read_value = ID_VALUE;
      REG_ROOT: read_value[CONTEXTS-1:0] = root;
      REG_ERR_STATUS: read_value[ERR_KINDS-1:0] = err_status;
      REG_ERR_FIRST: read_value = first_valid ? {1'b1, 11'd0, first_kind, 4'd0, first_source, 4'd0, first_ctx} : '0;
      REG_CTX_STOPPED: read_value[CONTEXTS-1:0] = ctx_stopped;
      REG_CTX_BUSY: read_value[CONTEXTS-1:0] = ctx_busy;
      default: read_value = '0;
    endcase
  end

  // Handshake
  always_ff @(posedge clk) begin
    if (!rst_n || !axi_rst_n) begin
      ack <= 1'b0;
      ack_error <= 1'b0;
      ack_rdata <= '0;
    end else if (access) begin
      ack <= 1'b1;
      ack_error <= !mapped;
      ack_rdata <= read_value;
    end else if (!req) begin
      ack <= 1'b0;
    end
  end

  logic unused_write_bits;
  assign unused_write_bits = ^write_bits[31:CONTEXTS];

endmodule
