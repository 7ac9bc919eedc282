// Parent link: totals queue and totals up, offset buffer down
//
// Totals of non-root contexts enter a 16-beat queue and leave on par_tx as
// parent credits allow. An empty queue passes a total straight to the link
// register when a credit is held, so the queue never grows while a credit is
// held, and the scheduler counts the held credits as room. Offsets from the parent wait in an 8-slot
// receive buffer for the scheduler's D1 stage.
module cse_parent_link
  import cse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  push,
  input  logic [FLIT_WIDTH-1:0] push_data,
  input  logic [CTX_WIDTH-1:0]  push_ctx,
  input  logic [BEAT_WIDTH-1:0] push_beat,
  input  logic                  push_last,
  input  logic [2:0]            push_op,
  output logic                  total_sent_valid,
  output logic [CTX_WIDTH-1:0]  total_sent_ctx,
  output logic [CREDIT_WIDTH-1:0] credit_count,
  output logic                  credit_error,

  output logic                  offset_valid,
  output logic [FLIT_WIDTH-1:0] offset_data,
  output logic [CTX_WIDTH-1:0]  offset_ctx,
  output logic [BEAT_WIDTH-1:0] offset_beat,
  input  logic                  offset_pop,
  output logic                  overflow,
  output logic [CTX_WIDTH-1:0]  overflow_ctx,

  input  logic                  rx_valid,
  input  logic [FLIT_WIDTH-1:0] rx_data,
  input  logic [CTX_WIDTH-1:0]  rx_ctx,
  input  logic [BEAT_WIDTH-1:0] rx_beat,
  input  logic                  rx_last,
  input  logic [OP_WIDTH-1:0]   rx_op,
  output logic                  rx_credit,
  output logic                  tx_valid,
  output logic [FLIT_WIDTH-1:0] tx_data,
  output logic [CTX_WIDTH-1:0]  tx_ctx,
  output logic [BEAT_WIDTH-1:0] tx_beat,
  output logic                  tx_last,
  output logic [OP_WIDTH-1:0]   tx_op,
  input  logic                  tx_credit
);

  localparam int SLOTS = TOTALS_QUEUE_SLOTS;
  localparam int POINTER_WIDTH = $clog2(SLOTS);
  localparam int COUNT_WIDTH = $clog2(SLOTS + 1);

  // Totals queue
  logic [FLIT_WIDTH-1:0]    queue_data [SLOTS];
  logic [CTX_WIDTH-1:0]     queue_ctx [SLOTS];
  logic [BEAT_WIDTH-1:0]    queue_beat [SLOTS];
  logic                     queue_last [SLOTS];
  logic [2:0]               queue_op [SLOTS];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     queued;
  logic                     has_credit;
  logic                     send;
  logic                     store;
  logic                     pop;

  assign queued = count != '0;
  assign send = has_credit && (queued || push);
  assign store = push && (queued || !has_credit);
  assign pop = send && queued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_WIDTH'(store) - COUNT_WIDTH'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      queue_data[write_pointer] <= push_data;
      queue_ctx[write_pointer] <= push_ctx;
      queue_beat[write_pointer] <= push_beat;
      queue_last[write_pointer] <= push_last;
      queue_op[write_pointer] <= push_op;
    end
  end

  // Totals up, with op bit 3 set
  logic [FLIT_WIDTH-1:0] send_data;
  logic [CTX_WIDTH-1:0]  send_ctx;
  logic [BEAT_WIDTH-1:0] send_beat;
  logic                  send_last;
  logic [2:0]            send_op;

  assign send_data = queued ? queue_data[read_pointer] : push_data;
  assign send_ctx = queued ? queue_ctx[read_pointer] : push_ctx;
  assign send_beat = queued ? queue_beat[read_pointer] : push_beat;
  assign send_last = queued ? queue_last[read_pointer] : push_last;
  assign send_op = queued ? queue_op[read_pointer] : push_op;

  assign total_sent_valid = send;
  assign total_sent_ctx = send_ctx;

  cse_egress u_totals (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .load(send),
    .data(send_data),
    .ctx(send_ctx),
    .beat(send_beat),
    .last(send_last),
    .op({1'b1, send_op}),
    .credit_take(send),
    .has_credit(has_credit),
    .credit_count(credit_count),
    .credit_error(credit_error),
    .tx_valid(tx_valid),
    .tx_data(tx_data),
    .tx_ctx(tx_ctx),
    .tx_beat(tx_beat),
    .tx_last(tx_last),
    .tx_op(tx_op),
    .tx_credit(tx_credit)
  );

  // Offsets down
  logic                  offset_last;
  logic [OP_WIDTH-1:0]   offset_op;

  cse_ingress #(
    .SLOTS(PARENT_RX_SLOTS),
    .KEEP_LAST_OP(1'b0)
  ) u_offsets (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .rx_ctx(rx_ctx),
    .rx_beat(rx_beat),
    .rx_last(rx_last),
    .rx_op(rx_op),
    .rx_credit(rx_credit),
    .head_valid(offset_valid),
    .head_data(offset_data),
    .head_ctx(offset_ctx),
    .head_beat(offset_beat),
    .head_last(offset_last),
    .head_op(offset_op),
    .head_pop(offset_pop),
    .overflow(overflow),
    .overflow_ctx(overflow_ctx)
  );

endmodule
