// Mahogany-CSE collective prefix-scan engine
module cse_top
  import cse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ch0_rx_valid,
  input  logic [127:0] ch0_rx_data,
  input  logic [3:0]   ch0_rx_ctx,
  input  logic [3:0]   ch0_rx_beat,
  input  logic         ch0_rx_last,
  input  logic [3:0]   ch0_rx_op,
  output logic         ch0_rx_credit,
  output logic         ch0_tx_valid,
  output logic [127:0] ch0_tx_data,
  output logic [3:0]   ch0_tx_ctx,
  output logic [3:0]   ch0_tx_beat,
  output logic         ch0_tx_last,
  output logic [3:0]   ch0_tx_op,
  input  logic         ch0_tx_credit,
  input  logic         ch1_rx_valid,
  input  logic [127:0] ch1_rx_data,
  input  logic [3:0]   ch1_rx_ctx,
  input  logic [3:0]   ch1_rx_beat,
  input  logic         ch1_rx_last,
  input  logic [3:0]   ch1_rx_op,
  output logic         ch1_rx_credit,
  output logic         ch1_tx_valid,
  output logic [127:0] ch1_tx_data,
  output logic [3:0]   ch1_tx_ctx,
  output logic [3:0]   ch1_tx_beat,
  output logic         ch1_tx_last,
  output logic [3:0]   ch1_tx_op,
  input  logic         ch1_tx_credit,
  input  logic         ch2_rx_valid,
  input  logic [127:0] ch2_rx_data,
  input  logic [3:0]   ch2_rx_ctx,
  input  logic [3:0]   ch2_rx_beat,
  input  logic         ch2_rx_last,
  input  logic [3:0]   ch2_rx_op,
  output logic         ch2_rx_credit,
  output logic         ch2_tx_valid,
  output logic [127:0] ch2_tx_data,
  output logic [3:0]   ch2_tx_ctx,
  output logic [3:0]   ch2_tx_beat,
  output logic         ch2_tx_last,
  output logic [3:0]   ch2_tx_op,
  input  logic         ch2_tx_credit,
  input  logic         ch3_rx_valid,
  input  logic [127:0] ch3_rx_data,
  input  logic [3:0]   ch3_rx_ctx,
  input  logic [3:0]   ch3_rx_beat,
  input  logic         ch3_rx_last,
  input  logic [3:0]   ch3_rx_op,
  output logic         ch3_rx_credit,
  output logic         ch3_tx_valid,
  output logic [127:0] ch3_tx_data,
  output logic [3:0]   ch3_tx_ctx,
  output logic [3:0]   ch3_tx_beat,
  output logic         ch3_tx_last,
  output logic [3:0]   ch3_tx_op,
  input  logic         ch3_tx_credit,
  input  logic         ch4_rx_valid,
  input  logic [127:0] ch4_rx_data,
  input  logic [3:0]   ch4_rx_ctx,
  input  logic [3:0]   ch4_rx_beat,
  input  logic         ch4_rx_last,
  input  logic [3:0]   ch4_rx_op,
  output logic         ch4_rx_credit,
  output logic         ch4_tx_valid,
  output logic [127:0] ch4_tx_data,
  output logic [3:0]   ch4_tx_ctx,
  output logic [3:0]   ch4_tx_beat,
  output logic         ch4_tx_last,
  output logic [3:0]   ch4_tx_op,
  input  logic         ch4_tx_credit,
  input  logic         ch5_rx_valid,
  input  logic [127:0] ch5_rx_data,
  input  logic [3:0]   ch5_rx_ctx,
  input  logic [3:0]   ch5_rx_beat,
  input  logic         ch5_rx_last,
  input  logic [3:0]   ch5_rx_op,
  output logic         ch5_rx_credit,
  output logic         ch5_tx_valid,
  output logic [127:0] ch5_tx_data,
  output logic [3:0]   ch5_tx_ctx,
  output logic [3:0]   ch5_tx_beat,
  output logic         ch5_tx_last,
  output logic [3:0]   ch5_tx_op,
  input  logic         ch5_tx_credit,
  input  logic         ch6_rx_valid,
  input  logic [127:0] ch6_rx_data,
  input  logic [3:0]   ch6_rx_ctx,
  input  logic [3:0]   ch6_rx_beat,
  input  logic         ch6_rx_last,
  input  logic [3:0]   ch6_rx_op,
  output logic         ch6_rx_credit,
  output logic         ch6_tx_valid,
  output logic [127:0] ch6_tx_data,
  output logic [3:0]   ch6_tx_ctx,
  output logic [3:0]   ch6_tx_beat,
  output logic         ch6_tx_last,
  output logic [3:0]   ch6_tx_op,
  input  logic         ch6_tx_credit,
  input  logic         ch7_rx_valid,
  input  logic [127:0] ch7_rx_data,
  input  logic [3:0]   ch7_rx_ctx,
  input  logic [3:0]   ch7_rx_beat,
  input  logic         ch7_rx_last,
  input  logic [3:0]   ch7_rx_op,
  output logic         ch7_rx_credit,
  output logic         ch7_tx_valid,
  output logic [127:0] ch7_tx_data,
  output logic [3:0]   ch7_tx_ctx,
  output logic [3:0]   ch7_tx_beat,
  output logic         ch7_tx_last,
  output logic [3:0]   ch7_tx_op,
  input  logic         ch7_tx_credit,
  input  logic         par_rx_valid,
  input  logic [127:0] par_rx_data,
  input  logic [3:0]   par_rx_ctx,
  input  logic [3:0]   par_rx_beat,
  input  logic         par_rx_last,
  input  logic [3:0]   par_rx_op,
  output logic         par_rx_credit,
  output logic         par_tx_valid,
  output logic [127:0] par_tx_data,
  output logic [3:0]   par_tx_ctx,
  output logic [3:0]   par_tx_beat,
  output logic         par_tx_last,
  output logic [3:0]   par_tx_op,
  input  logic         par_tx_credit,
  input  logic [511:0] bus_in_data,
  input  logic         bus_in_valid,
  output logic [511:0] bus_out_data,
  output logic         bus_out_valid,
  input  logic         axi_aclk,
  input  logic         axi_aresetn,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic axi_rst_n;

  cse_reset_sync u_core_reset (
    .clk(clk),
    .arst_n(rst_n),
    .rst_n(core_rst_n)
  );

  cse_reset_sync u_axi_reset (
    .clk(axi_aclk),
    .arst_n(axi_aresetn),
    .rst_n(axi_rst_n)
  );

  // Child links
  logic [CHILDREN-1:0]                  child_rx_valid;
  logic [CHILDREN-1:0][FLIT_WIDTH-1:0]  child_rx_data;
  logic [CHILDREN-1:0][CTX_WIDTH-1:0]   child_rx_ctx;
  logic [CHILDREN-1:0][BEAT_WIDTH-1:0]  child_rx_beat;
  logic [CHILDREN-1:0]                  child_rx_last;
  logic [CHILDREN-1:0][OP_WIDTH-1:0]    child_rx_op;
  logic [CHILDREN-1:0]                  child_rx_credit;
  logic [CHILDREN-1:0]                  child_tx_valid;
  logic [CHILDREN-1:0][FLIT_WIDTH-1:0]  child_tx_data;
  logic [CHILDREN-1:0][CTX_WIDTH-1:0]   child_tx_ctx;
  logic [CHILDREN-1:0][BEAT_WIDTH-1:0]  child_tx_beat;
  logic [CHILDREN-1:0]                  child_tx_last;
  logic [CHILDREN-1:0][OP_WIDTH-1:0]    child_tx_op;
  logic [CHILDREN-1:0]                  child_tx_credit;

  assign child_rx_valid[0] = ch0_rx_valid;
  assign child_rx_valid[1] = ch1_rx_valid;
  assign child_rx_valid[2] = ch2_rx_valid;
  assign child_rx_valid[3] = ch3_rx_valid;
  assign child_rx_valid[4] = ch4_rx_valid;
  assign child_rx_valid[5] = ch5_rx_valid;
  assign child_rx_valid[6] = ch6_rx_valid;
  assign child_rx_valid[7] = ch7_rx_valid;

  assign child_rx_data[0] = ch0_rx_data;
  assign child_rx_data[1] = ch1_rx_data;
  assign child_rx_data[2] = ch2_rx_data;
  assign child_rx_data[3] = ch3_rx_data;
  assign child_rx_data[4] = ch4_rx_data;
  assign child_rx_data[5] = ch5_rx_data;
  assign child_rx_data[6] = ch6_rx_data;
  assign child_rx_data[7] = ch7_rx_data;

  assign child_rx_ctx[0] = ch0_rx_ctx;
  assign child_rx_ctx[1] = ch1_rx_ctx;
  assign child_rx_ctx[2] = ch2_rx_ctx;
  assign child_rx_ctx[3] = ch3_rx_ctx;
  assign child_rx_ctx[4] = ch4_rx_ctx;
  assign child_rx_ctx[5] = ch5_rx_ctx;
  assign child_rx_ctx[6] = ch6_rx_ctx;
  assign child_rx_ctx[7] = ch7_rx_ctx;

  assign child_rx_beat[0] = ch0_rx_beat;
  assign child_rx_beat[1] = ch1_rx_beat;
  assign child_rx_beat[2] = ch2_rx_beat;
  assign child_rx_beat[3] = ch3_rx_beat;
  assign child_rx_beat[4] = ch4_rx_beat;
  assign child_rx_beat[5] = ch5_rx_beat;
  assign child_rx_beat[6] = ch6_rx_beat;
  assign child_rx_beat[7] = ch7_rx_beat;

  assign child_rx_last[0] = ch0_rx_last;
  assign child_rx_last[1] = ch1_rx_last;
  assign child_rx_last[2] = ch2_rx_last;
  assign child_rx_last[3] = ch3_rx_last;
  assign child_rx_last[4] = ch4_rx_last;
  assign child_rx_last[5] = ch5_rx_last;
  assign child_rx_last[6] = ch6_rx_last;
  assign child_rx_last[7] = ch7_rx_last;

  assign child_rx_op[0] = ch0_rx_op;
  assign child_rx_op[1] = ch1_rx_op;
  assign child_rx_op[2] = ch2_rx_op;
  assign child_rx_op[3] = ch3_rx_op;
  assign child_rx_op[4] = ch4_rx_op;
  assign child_rx_op[5] = ch5_rx_op;
  assign child_rx_op[6] = ch6_rx_op;
  assign child_rx_op[7] = ch7_rx_op;

  assign child_tx_credit[0] = ch0_tx_credit;
  assign child_tx_credit[1] = ch1_tx_credit;
  assign child_tx_credit[2] = ch2_tx_credit;
  assign child_tx_credit[3] = ch3_tx_credit;
  assign child_tx_credit[4] = ch4_tx_credit;
  assign child_tx_credit[5] = ch5_tx_credit;
  assign child_tx_credit[6] = ch6_tx_credit;
  assign child_tx_credit[7] = ch7_tx_credit;

  assign ch0_rx_credit = child_rx_credit[0];
  assign ch1_rx_credit = child_rx_credit[1];
  assign ch2_rx_credit = child_rx_credit[2];
  assign ch3_rx_credit = child_rx_credit[3];
  assign ch4_rx_credit = child_rx_credit[4];
  assign ch5_rx_credit = child_rx_credit[5];
  assign ch6_rx_credit = child_rx_credit[6];
  assign ch7_rx_credit = child_rx_credit[7];

  assign ch0_tx_valid = child_tx_valid[0];
  assign ch1_tx_valid = child_tx_valid[1];
  assign ch2_tx_valid = child_tx_valid[2];
  assign ch3_tx_valid = child_tx_valid[3];
  assign ch4_tx_valid = child_tx_valid[4];
  assign ch5_tx_valid = child_tx_valid[5];
  assign ch6_tx_valid = child_tx_valid[6];
  assign ch7_tx_valid = child_tx_valid[7];

  assign ch0_tx_data = child_tx_data[0];
  assign ch1_tx_data = child_tx_data[1];
  assign ch2_tx_data = child_tx_data[2];
  assign ch3_tx_data = child_tx_data[3];
  assign ch4_tx_data = child_tx_data[4];
  assign ch5_tx_data = child_tx_data[5];
  assign ch6_tx_data = child_tx_data[6];
  assign ch7_tx_data = child_tx_data[7];

  assign ch0_tx_ctx = child_tx_ctx[0];
  assign ch1_tx_ctx = child_tx_ctx[1];
  assign ch2_tx_ctx = child_tx_ctx[2];
  assign ch3_tx_ctx = child_tx_ctx[3];
  assign ch4_tx_ctx = child_tx_ctx[4];
  assign ch5_tx_ctx = child_tx_ctx[5];
  assign ch6_tx_ctx = child_tx_ctx[6];
  assign ch7_tx_ctx = child_tx_ctx[7];

  assign ch0_tx_beat = child_tx_beat[0];
  assign ch1_tx_beat = child_tx_beat[1];
  assign ch2_tx_beat = child_tx_beat[2];
  assign ch3_tx_beat = child_tx_beat[3];
  assign ch4_tx_beat = child_tx_beat[4];
  assign ch5_tx_beat = child_tx_beat[5];
  assign ch6_tx_beat = child_tx_beat[6];
  assign ch7_tx_beat = child_tx_beat[7];

  assign ch0_tx_last = child_tx_last[0];
  assign ch1_tx_last = child_tx_last[1];
  assign ch2_tx_last = child_tx_last[2];
  assign ch3_tx_last = child_tx_last[3];
  assign ch4_tx_last = child_tx_last[4];
  assign ch5_tx_last = child_tx_last[5];
  assign ch6_tx_last = child_tx_last[6];
  assign ch7_tx_last = child_tx_last[7];

  assign ch0_tx_op = child_tx_op[0];
  assign ch1_tx_op = child_tx_op[1];
  assign ch2_tx_op = child_tx_op[2];
  assign ch3_tx_op = child_tx_op[3];
  assign ch4_tx_op = child_tx_op[4];
  assign ch5_tx_op = child_tx_op[5];
  assign ch6_tx_op = child_tx_op[6];
  assign ch7_tx_op = child_tx_op[7];

  // Buffer heads and checks
  logic [CHILDREN-1:0]                       head_valid;
  logic [CHILDREN-1:0][FLIT_WIDTH-1:0]       head_data;
  logic [CHILDREN-1:0][CTX_WIDTH-1:0]        head_ctx;
  logic [CHILDREN-1:0][BEAT_WIDTH-1:0]       head_beat;
  logic [CHILDREN-1:0]                       head_last;
  logic [CHILDREN-1:0][OP_WIDTH-1:0]         head_op;
  logic [CHILDREN-1:0]                       head_accept;
  logic [CHILDREN-1:0][BANK_ADDR_WIDTH-1:0]  head_addr;
  logic [CHILDREN-1:0]                       child_overflow;
  logic [CHILDREN-1:0][CTX_WIDTH-1:0]        child_overflow_ctx;
  logic                                      partial_read;

  // Bank ports
  logic [CHILDREN-1:0]                       partial_ce;
  logic [CHILDREN-1:0]                       partial_we;
  logic [CHILDREN-1:0][BANK_ADDR_WIDTH-1:0]  partial_addr;
  logic [CHILDREN-1:0][FLIT_WIDTH-1:0]       partial_rdata;
  logic                                      offset_ce;
  logic                                      offset_we;
  logic [BANK_ADDR_WIDTH-1:0]                offset_addr;
  logic [CHILDREN-1:0][FLIT_WIDTH-1:0]       offset_rdata;

  // Downsweep
  logic                                      result_valid;
  logic [CTX_WIDTH-1:0]                      result_ctx;
  logic [BEAT_WIDTH-1:0]                     result_beat;
  logic                                      result_last;
  logic [CHILDREN-1:0][2:0]                  result_op;
  logic [CHILDREN-1:0]                       result_exclusive;
  logic [CHILDREN-1:0][FLIT_WIDTH-1:0]       result_offset;
  logic [CHILDREN-1:0]                       child_has_credit;
  logic [CHILDREN-1:0]                       child_credit_error;
  logic                                      child_credit_take;

  // Network output
  logic                                      write_next;
  logic                                      write_valid;
  logic [BANK_ADDR_WIDTH-1:0]                write_addr;
  logic [CHILDREN-1:0][FLIT_WIDTH-1:0]       write_data;
  logic                                      write_last;
  logic                                      write_root;
  logic [CTX_WIDTH-1:0]                      write_ctx;
  logic [BEAT_WIDTH-1:0]                     write_beat;
  logic [2:0]                                write_op;
  logic [FLIT_WIDTH-1:0]                     total;

  for (genvar i = 0; i < CHILDREN; i++) begin : g_child
    logic [FLIT_WIDTH-1:0] result;
    logic                  write_clk;
    logic [FLIT_WIDTH-1:0] partial_wdata;

    cse_ingress u_ingress (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_enable(scan_en),
      .rx_valid(child_rx_valid[i]),
      .rx_data(child_rx_data[i]),
      .rx_ctx(child_rx_ctx[i]),
      .rx_beat(child_rx_beat[i]),
      .rx_last(child_rx_last[i]),
      .rx_op(child_rx_op[i]),
      .rx_credit(child_rx_credit[i]),
      .head_valid(head_valid[i]),
      .head_data(head_data[i]),
      .head_ctx(head_ctx[i]),
      .head_beat(head_beat[i]),
      .head_last(head_last[i]),
      .head_op(head_op[i]),
      .head_pop(!partial_read),
      .overflow(child_overflow[i]),
      .overflow_ctx(child_overflow_ctx[i])
    );

    assign head_addr[i] = {head_ctx[i], head_beat[i]};

    // Bank write data, taken from every popped head
    cse_clock_gate u_write_gate (
      .clk(clk),
      .enable(head_valid[i] && !partial_read),
      .test_enable(scan_en),
      .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk) begin
      partial_wdata <= head_data[i];
    end

    cse_sram_256x128 u_partial_bank (
      .clk(clk),
      .ce(partial_ce[i]),
      .we(partial_we[i]),
      .addr(partial_addr[i]),
      .wdata(partial_wdata),
      .rdata(partial_rdata[i])
    );

    cse_sram_256x128 u_offset_bank (
      .clk(clk),
      .ce(offset_ce),
      .we(offset_we),
      .addr(offset_addr),
      .wdata(write_data[i]),
      .rdata(offset_rdata[i])
    );

    cse_downsweep u_downsweep (
      .op(result_op[i]),
      .offset(result_offset[i]),
      .prefix(offset_rdata[i]),
      .result(result)
    );

    cse_egress u_egress (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_enable(scan_en),
      .load(result_valid),
      .data(result),
      .ctx(result_ctx),
      .beat(result_beat),
      .last(result_last),
      .op({result_exclusive[i], result_op[i]}),
      .credit_take(child_credit_take),
      .has_credit(child_has_credit[i]),
      .credit_count(),
      .credit_error(child_credit_error[i]),
      .tx_valid(child_tx_valid[i]),
      .tx_data(child_tx_data[i]),
      .tx_ctx(child_tx_ctx[i]),
      .tx_beat(child_tx_beat[i]),
      .tx_last(child_tx_last[i]),
      .tx_op(child_tx_op[i]),
      .tx_credit(child_tx_credit[i])
    );
  end

  // Context table
  logic [CONTEXTS-1:0]                 root_setting;
  logic [CONTEXTS-1:0]                 ctx_clear;
  logic [CONTEXTS-1:0]                 is_ready;
  logic [CONTEXTS-1:0]                 is_waiting;
  logic [CONTEXTS-1:0]                 in_network;
  logic [CONTEXTS-1:0]                 become_ready;
  logic [CONTEXTS-1:0]                 stopped;
  logic [CONTEXTS-1:0]                 root;
  logic [CONTEXTS-1:0][2:0]            op;
  logic [CONTEXTS-1:0][BEAT_WIDTH-1:0] length;
  logic [CONTEXTS-1:0][CHILDREN-1:0]   exclusive;
  logic [CONTEXTS-1:0][BEAT_WIDTH:0]   sent;
  logic [CONTEXTS-1:0][BEAT_WIDTH:0]   taken;
  logic [CONTEXTS-1:0]                 ctx_stopped;
  logic [CONTEXTS-1:0]                 ctx_busy;
  logic [ERR_KINDS-1:0]                err_set;
  logic [3:0]                          err_kind;
  logic [3:0]                          err_source;
  logic [3:0]                          err_ctx;
  logic                                pick_valid;
  logic [CTX_WIDTH-1:0]                pick_ctx;
  logic                                offset_take_valid;
  logic [CTX_WIDTH-1:0]                offset_take_ctx;
  logic                                offset_take_last;
  logic                                early_offset_valid;
  logic [CTX_WIDTH-1:0]                early_offset_ctx;
  logic                                total_sent_valid;
  logic [CTX_WIDTH-1:0]                total_sent_ctx;
  logic [CREDIT_WIDTH-1:0]             parent_credit_count;
  logic                                parent_overflow;
  logic [CTX_WIDTH-1:0]                parent_overflow_ctx;
  logic                                parent_credit_error;

  cse_context_table u_context_table (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .root_setting(root_setting),
    .ctx_clear(ctx_clear),
    .head_valid(head_valid),
    .head_ctx(head_ctx),
    .head_beat(head_beat),
    .head_last(head_last),
    .head_op(head_op),
    .head_enable(!partial_read),
    .head_accept(head_accept),
    .child_overflow(child_overflow),
    .child_overflow_ctx(child_overflow_ctx),
    .parent_overflow(parent_overflow),
    .parent_overflow_ctx(parent_overflow_ctx),
    .child_credit_error(child_credit_error),
    .parent_credit_error(parent_credit_error),
    .pick_valid(pick_valid),
    .pick_ctx(pick_ctx),
    .network_done_valid(write_valid && write_last),
    .network_done_ctx(write_ctx),
    .total_sent_valid(total_sent_valid),
    .total_sent_ctx(total_sent_ctx),
    .offset_take_valid(offset_take_valid),
    .offset_take_ctx(offset_take_ctx),
    .offset_take_last(offset_take_last),
    .early_offset_valid(early_offset_valid),
    .early_offset_ctx(early_offset_ctx),
    .is_ready(is_ready),
    .is_waiting(is_waiting),
    .in_network(in_network),
    .become_ready(become_ready),
    .stopped(stopped),
    .root(root),
    .op(op),
    .length(length),
    .exclusive(exclusive),
    .sent(sent),
    .taken(taken),
    .ctx_stopped(ctx_stopped),
    .ctx_busy(ctx_busy),
    .err_set(err_set),
    .err_kind(err_kind),
    .err_source(err_source),
    .err_ctx(err_ctx)
  );

  // Scheduler
  logic                                net_valid;
  logic                                net_phase;
  logic [CTX_WIDTH-1:0]                net_ctx;
  logic [BEAT_WIDTH-1:0]               net_beat;
  logic                                net_last;
  logic [2:0]                          net_op;
  logic [CHILDREN-1:0]                 net_exclusive;
  logic                                net_root;
  logic                                parent_valid;
  logic [FLIT_WIDTH-1:0]               parent_data;
  logic [CTX_WIDTH-1:0]                parent_ctx;
  logic [BEAT_WIDTH-1:0]               parent_beat;
  logic                                parent_pop;

  cse_scheduler u_scheduler (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .is_ready(is_ready),
    .is_waiting(is_waiting),
    .in_network(in_network),
    .become_ready(become_ready),
    .stopped(stopped),
    .root(root),
    .op(op),
    .length(length),
    .exclusive(exclusive),
    .sent(sent),
    .taken(taken),
    .pick_valid(pick_valid),
    .pick_ctx(pick_ctx),
    .offset_take_valid(offset_take_valid),
    .offset_take_ctx(offset_take_ctx),
    .offset_take_last(offset_take_last),
    .early_offset_valid(early_offset_valid),
    .early_offset_ctx(early_offset_ctx),
    .total_sent_valid(total_sent_valid),
    .parent_credit_count(parent_credit_count),
    .partial_read(partial_read),
    .partial_write(head_accept),
    .partial_write_addr(head_addr),
    .partial_ce(partial_ce),
    .partial_we(partial_we),
    .partial_addr(partial_addr),
    .net_valid(net_valid),
    .net_phase(net_phase),
    .net_ctx(net_ctx),
    .net_beat(net_beat),
    .net_last(net_last),
    .net_op(net_op),
    .net_exclusive(net_exclusive),
    .net_root(net_root),
    .offset_write(write_valid),
    .offset_write_addr(write_addr),
    .offset_write_next(write_next),
    .offset_ce(offset_ce),
    .offset_we(offset_we),
    .offset_addr(offset_addr),
    .parent_valid(parent_valid),
    .parent_data(parent_data),
    .parent_ctx(parent_ctx),
    .parent_beat(parent_beat),
    .parent_pop(parent_pop),
    .child_has_credit(child_has_credit),
    .child_credit_take(child_credit_take),
    .result_valid(result_valid),
    .result_ctx(result_ctx),
    .result_beat(result_beat),
    .result_last(result_last),
    .result_exclusive(result_exclusive),
    .result_op(result_op),
    .result_offset(result_offset)
  );

  // Prefix network
  cse_prefix_network u_prefix_network (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .in_valid(net_valid),
    .in_phase(net_phase),
    .in_ctx(net_ctx),
    .in_beat(net_beat),
    .in_last(net_last),
    .in_op(net_op),
    .in_exclusive(net_exclusive),
    .in_root(net_root),
    .bank_data(partial_rdata),
    .write_next(write_next),
    .write_valid(write_valid),
    .write_addr(write_addr),
    .write_data(write_data),
    .write_last(write_last),
    .write_root(write_root),
    .write_ctx(write_ctx),
    .write_beat(write_beat),
    .write_op(write_op),
    .total(total)
  );

  // Parent link
  cse_parent_link u_parent_link (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .push(write_valid && !write_root),
    .push_data(total),
    .push_ctx(write_ctx),
    .push_beat(write_beat),
    .push_last(write_last),
    .push_op(write_op),
    .total_sent_valid(total_sent_valid),
    .total_sent_ctx(total_sent_ctx),
    .credit_count(parent_credit_count),
    .credit_error(parent_credit_error),
    .offset_valid(parent_valid),
    .offset_data(parent_data),
    .offset_ctx(parent_ctx),
    .offset_beat(parent_beat),
    .offset_pop(parent_pop),
    .overflow(parent_overflow),
    .overflow_ctx(parent_overflow_ctx),
    .rx_valid(par_rx_valid),
    .rx_data(par_rx_data),
    .rx_ctx(par_rx_ctx),
    .rx_beat(par_rx_beat),
    .rx_last(par_rx_last),
    .rx_op(par_rx_op),
    .rx_credit(par_rx_credit),
    .tx_valid(par_tx_valid),
    .tx_data(par_tx_data),
    .tx_ctx(par_tx_ctx),
    .tx_beat(par_tx_beat),
    .tx_last(par_tx_last),
    .tx_op(par_tx_op),
    .tx_credit(par_tx_credit)
  );

  // Pass-through bus
  cse_bus_pipe u_bus_pipe (
    .clk(clk),
    .test_enable(scan_en),
    .in_data(bus_in_data),
    .in_valid(bus_in_valid),
    .out_data(bus_out_data),
    .out_valid(bus_out_valid)
  );

  // Register port
  logic        req;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;

  cse_axi_slave u_axi_slave (
    .aclk(axi_aclk),
    .aresetn(axi_rst_n),
    .core_rst_n(core_rst_n),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .awaddr(axi_awaddr),
    .wvalid(axi_wvalid),
    .wready(axi_wready),
    .wdata(axi_wdata),
    .wstrb(axi_wstrb),
    .bvalid(axi_bvalid),
    .bready(axi_bready),
    .bresp(axi_bresp),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .araddr(axi_araddr),
    .rvalid(axi_rvalid),
    .rready(axi_rready),
    .rdata(axi_rdata),
    .rresp(axi_rresp),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_wstrb(req_wstrb),
    .ack(ack),
    .ack_rdata(ack_rdata),
    .ack_error(ack_error)
  );

  cse_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_wstrb(req_wstrb),
    .ack(ack),
    .ack_rdata(ack_rdata),
    .ack_error(ack_error),
    .root(root_setting),
    .ctx_clear(ctx_clear),
    .err_set(err_set),
    .err_kind(err_kind),
    .err_source(err_source),
    .err_ctx(err_ctx),
    .ctx_stopped(ctx_stopped),
    .ctx_busy(ctx_busy)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;


endmodule
