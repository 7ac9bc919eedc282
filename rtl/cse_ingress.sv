// Link receive buffer with credit return
module cse_ingress
  import cse_pkg::*;
#(
  parameter int SLOTS = CHILD_RX_SLOTS,
  parameter bit KEEP_LAST_OP = 1'b1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  rx_valid,
  input  logic [FLIT_WIDTH-1:0] rx_data,
  input  logic [CTX_WIDTH-1:0]  rx_ctx,
  input  logic [BEAT_WIDTH-1:0] rx_beat,
  input  logic                  rx_last,
  input  logic [OP_WIDTH-1:0]   rx_op,
  output logic                  rx_credit,

  output logic                  head_valid,
  output logic [FLIT_WIDTH-1:0] head_data,
  output logic [CTX_WIDTH-1:0]  head_ctx,
  output logic [BEAT_WIDTH-1:0] head_beat,
  output logic                  head_last,
  output logic [OP_WIDTH-1:0]   head_op,
  input  logic                  head_pop,

  output logic                  overflow,
  output logic [CTX_WIDTH-1:0]  overflow_ctx
);

  localparam int POINTER_WIDTH = $clog2(SLOTS);
  localparam int COUNT_WIDTH = $clog2(SLOTS + 1);
  localparam int DELAY_WIDTH = $clog2(CREDIT_START_DELAY + 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     full;
  logic                     write;
  logic                     pop;

  assign full = count == COUNT_WIDTH'(SLOTS);
  assign write = rst_n && rx_valid && !full;
  assign pop = head_pop && head_valid;

  // Buffer slots, each on its own gated clock
  logic [FLIT_WIDTH-1:0] slot_data [SLOTS];
  logic [CTX_WIDTH-1:0]  slot_ctx [SLOTS];
  logic [BEAT_WIDTH-1:0] slot_beat [SLOTS];
  logic                  slot_last [SLOTS];
  logic [OP_WIDTH-1:0]   slot_op [SLOTS];

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic                  slot_clk;
    logic [FLIT_WIDTH-1:0] data;
    logic [CTX_WIDTH-1:0]  ctx;
    logic [BEAT_WIDTH-1:0] beat;

    cse_clock_gate u_gate (
      .clk(clk),
      .enable(write && write_pointer == POINTER_WIDTH'(k)),
      .test_enable(test_enable),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= rx_data;
      ctx <= rx_ctx;
      beat <= rx_beat;
    end

    assign slot_data[k] = data;
    assign slot_ctx[k] = ctx;
    assign slot_beat[k] = beat;

    // The parent link does not check op and last of its offsets
    if (KEEP_LAST_OP) begin : g_last_op
      logic                last;
      logic [OP_WIDTH-1:0] op;

      always_ff @(posedge slot_clk) begin
        last <= rx_last;
        op <= rx_op;
      end

      assign slot_last[k] = last;
      assign slot_op[k] = op;
    end else begin : g_no_last_op
      assign slot_last[k] = 1'b0;
      assign slot_op[k] = '0;
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer == POINTER_WIDTH'(SLOTS - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_WIDTH'(SLOTS - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_WIDTH'(write) - COUNT_WIDTH'(pop);
    end
  end

  assign head_valid = count != '0;
  assign head_data = slot_data[read_pointer];
  assign head_ctx = slot_ctx[read_pointer];
  assign head_beat = slot_beat[read_pointer];
  assign head_last = slot_last[read_pointer];
  assign head_op = slot_op[read_pointer];

  // Overflow, reported one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= rx_valid && full;
    end
  end

  always_ff @(posedge clk) begin
    overflow_ctx <= rx_ctx;
  end

  // Credit return
  // After reset the whole buffer is owed to the sender, and it is returned
  // one pulse a cycle once the start delay has run out.
  logic [DELAY_WIDTH-1:0] delay_count;
  logic [COUNT_WIDTH-1:0] owed;
  logic                   started;
  logic                   send;

  // A slot popped in this cycle is returned at once when nothing else is owed,
  // so an uncontended credit reaches the pin two cycles after its flit.
  assign started = delay_count == DELAY_WIDTH'(CREDIT_START_DELAY);
  assign send = started && (owed != '0 || pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_count <= '0;
      owed <= COUNT_WIDTH'(SLOTS);
      rx_credit <= 1'b0;
    end else begin
      if (!started) begin
        delay_count <= delay_count + 1'b1;
      end
      owed <= owed + COUNT_WIDTH'(pop) - COUNT_WIDTH'(send);
      rx_credit <= send;
    end
  end

endmodule
