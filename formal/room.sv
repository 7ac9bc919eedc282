// Formal harness of the totals queue room rule, wired as in cse_top

module room_harness
  import cse_pkg::*;
(
  // Free inputs
  // Everything that the context table, the children and the parent drive is a
  // port, because the solver takes top-level inputs as free in every cycle.
  // read_slang ignores (* anyseq *) on a net inside the harness, which would
  // leave the scheduler idle and every proof vacuous.
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     tx_credit,

  input  logic [CONTEXTS-1:0]                      is_ready,
  input  logic [CONTEXTS-1:0]                      is_waiting,
  input  logic [CONTEXTS-1:0]                      in_network,
  input  logic [CONTEXTS-1:0]                      become_ready,
  input  logic [CONTEXTS-1:0]                      stopped,
  input  logic [CONTEXTS-1:0]                      root,
  input  logic [CONTEXTS-1:0][2:0]                 op,
  input  logic [CONTEXTS-1:0][BEAT_WIDTH-1:0]      length,
  input  logic [CONTEXTS-1:0][CHILDREN-1:0]        exclusive,
  input  logic [CONTEXTS-1:0][BEAT_WIDTH:0]        sent,
  input  logic [CONTEXTS-1:0][BEAT_WIDTH:0]        taken,

  input  logic [CHILDREN-1:0]                      partial_write,
  input  logic [CHILDREN-1:0][BANK_ADDR_WIDTH-1:0] partial_write_addr,
  input  logic [CHILDREN-1:0]                      child_has_credit,
  input  logic [CHILDREN-1:0][FLIT_WIDTH-1:0]      bank_data,

  input  logic                                     rx_valid,
  input  logic [FLIT_WIDTH-1:0]                    rx_data,
  input  logic [CTX_WIDTH-1:0]                     rx_ctx,
  input  logic [BEAT_WIDTH-1:0]                    rx_beat,
  input  logic                                     rx_last,
  input  logic [OP_WIDTH-1:0]                      rx_op
);

  // Reset in the first cycle, free after it
  logic init = 1'b1;

  always_ff @(posedge clk) begin
    init <= 1'b0;
  end

  always_comb begin
    if (init) assume (!rst_n);
  end

  // Ready contexts
  // The deep searches let only context 0 turn ready. Nothing then reads the
  // age order, which takes its 240 registers out of the model.
  logic [CONTEXTS-1:0] ready;

`ifdef ONE_CONTEXT
  assign ready = CONTEXTS'(is_ready[0]);
`else
  assign ready = is_ready;
`endif

  // Scheduler
  logic                                 pick_valid;
  logic [CTX_WIDTH-1:0]                 pick_ctx;
  logic                                 total_sent_valid;
  logic [CREDIT_WIDTH-1:0]              credit_count;
  logic                                 net_valid;
  logic                                 net_phase;
  logic [CTX_WIDTH-1:0]                 net_ctx;
  logic [BEAT_WIDTH-1:0]                net_beat;
  logic                                 net_last;
  logic [2:0]                           net_op;
  logic [CHILDREN-1:0]                  net_exclusive;
  logic                                 net_root;
  logic                                 parent_valid;
  logic [FLIT_WIDTH-1:0]                parent_data;
  logic [CTX_WIDTH-1:0]                 parent_ctx;
  logic [BEAT_WIDTH-1:0]                parent_beat;
  logic                                 parent_pop;
  logic                                 write_next;
  logic                                 write_valid;
  logic [BANK_ADDR_WIDTH-1:0]           write_addr;
  logic [CHILDREN-1:0][FLIT_WIDTH-1:0]  write_data;
  logic                                 write_last;
  logic                                 write_root;
  logic [CTX_WIDTH-1:0]                 write_ctx;
  logic [BEAT_WIDTH-1:0]                write_beat;
  logic [2:0]                           write_op;

  cse_scheduler u_scheduler (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .is_ready(ready),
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
    .offset_take_valid(),
    .offset_take_ctx(),
    .offset_take_last(),
    .early_offset_valid(),
    .early_offset_ctx(),
    .total_sent_valid(total_sent_valid),
    .parent_credit_count(credit_count),
    .partial_read(),
    .partial_write(partial_write),
    .partial_write_addr(partial_write_addr),
    .partial_ce(),
    .partial_we(),
    .partial_addr(),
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
    .offset_ce(),
    .offset_we(),
    .offset_addr(),
    .parent_valid(parent_valid),
    .parent_data(parent_data),
    .parent_ctx(parent_ctx),
    .parent_beat(parent_beat),
    .parent_pop(parent_pop),
    .child_has_credit(child_has_credit),
    .child_credit_take(),
    .result_valid(),
    .result_ctx(),
    .result_beat(),
    .result_last(),
    .result_exclusive(),
    .result_op(),
    .result_offset()
  );

  // Prefix network
  cse_prefix_network u_network (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .in_valid(net_valid),
    .in_phase(net_phase),
    .in_ctx(net_ctx),
    .in_beat(net_beat),
    .in_last(net_last),
    .in_op(net_op),
    .in_exclusive(net_exclusive),
    .in_root(net_root),
    .bank_data(bank_data),
    .write_next(write_next),
    .write_valid(write_valid),
    .write_addr(write_addr),
    .write_data(write_data),
    .write_last(write_last),
    .write_root(write_root),
    .write_ctx(write_ctx),
    .write_beat(write_beat),
    .write_op(write_op),
    .total()
  );

  // Parent link, with sequence numbers for data
  logic                  push;
  logic [7:0]            pushed;
  logic [7:0]            sent_count;
  logic                  tx_valid;
  logic [FLIT_WIDTH-1:0] tx_data;

  assign push = write_valid && !write_root;

  cse_parent_link u_link (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .push(push),
    .push_data(FLIT_WIDTH'(pushed)),
    .push_ctx(write_ctx),
    .push_beat(write_beat),
    .push_last(write_last),
    .push_op(write_op),
    .total_sent_valid(total_sent_valid),
    .total_sent_ctx(),
    .credit_count(credit_count),
    .credit_error(),
    .offset_valid(parent_valid),
    .offset_data(parent_data),
    .offset_ctx(parent_ctx),
    .offset_beat(parent_beat),
    .offset_pop(parent_pop),
    .overflow(),
    .overflow_ctx(),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .rx_ctx(rx_ctx),
    .rx_beat(rx_beat),
    .rx_last(rx_last),
    .rx_op(rx_op),
    .rx_credit(),
    .tx_valid(tx_valid),
    .tx_data(tx_data),
    .tx_ctx(),
    .tx_beat(),
    .tx_last(),
    .tx_op(),
    .tx_credit(tx_credit)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pushed <= '0;
      sent_count <= '0;
    end else begin
      pushed <= pushed + 8'(push);
      sent_count <= sent_count + 8'(tx_valid);
    end
  end

  // Parent within the link rules
  // It never returns a credit that would take the engine past 15 held.
`ifdef LINK_RULES
  always_comb begin
    assume (!(tx_credit && credit_count == CREDIT_WIDTH'(CREDIT_MAX) && !total_sent_valid));
  end
`endif

  // Totals in the queue and in the network
  // A total loaded into the link register shows on par_tx in the next cycle,
  // so it has left the queue one cycle before sent_count counts it.
  logic [7:0] queued;
  logic [7:0] reserved;
  logic [7:0] network_totals;

  assign queued = pushed - sent_count - 8'(tx_valid);
  assign reserved = 8'(u_scheduler.reserved);

  always_comb begin
    network_totals = '0;
    if (u_scheduler.stream_active && !u_scheduler.stream_root) begin
      network_totals = network_totals + 8'(u_scheduler.stream_length) - 8'(u_scheduler.stream_beat) + 8'd1;
    end
    if (u_scheduler.net_valid && (LANES == 2 || u_scheduler.net_phase) && !u_scheduler.net_root) begin
      network_totals = network_totals + 8'd1;
    end
    if (u_network.valid_1 && (LANES == 2 || u_network.phase_1) && !u_network.root_1) begin
      network_totals = network_totals + 8'd1;
    end
    if (u_network.valid_2 && (LANES == 2 || u_network.phase_2) && !u_network.root_2) begin
      network_totals = network_totals + 8'd1;
    end
    if (push) begin
      network_totals = network_totals + 8'd1;
    end
  end

  // Pick of a 16-beat scan in the last beat of a 16-beat stream
  localparam logic [BEAT_WIDTH-1:0] LONGEST = BEAT_WIDTH'(BEATS - 1);
  localparam logic [CREDIT_WIDTH-1:0] GAPLESS_CREDITS = LANES == 2 ? 5 : 3;

  logic stored_pick;
  logic gapless_pick;

  assign stored_pick = pick_valid && !root[pick_ctx];
  assign gapless_pick = stored_pick && length[pick_ctx] == LONGEST
                     && u_scheduler.stream_final && !u_scheduler.stream_root
                     && u_scheduler.stream_length == LONGEST && u_link.count == '0;

  // Goals
  always_comb begin
    if (!init) begin
      queue_depth: assert (queued <= 8'(TOTALS_QUEUE_SLOTS));
      queue_store: assert (!(u_link.store && !u_link.pop && u_link.count == 5'(TOTALS_QUEUE_SLOTS)));
      send_order: assert (!tx_valid || tx_data == FLIT_WIDTH'(sent_count));
    end
  end

  // Lemmas and bounds
  // The mutant runs leave them out, so that a mutant fails on a goal.
`ifndef GOALS_ONLY
  always_comb begin
    if (!init) begin
      stream_beat: assert (!u_scheduler.stream_active || u_scheduler.stream_beat <= u_scheduler.stream_length);
      queue_count: assert (8'(u_link.count) == queued);
      queue_pointers: assert (u_link.write_pointer == u_link.read_pointer + 4'(u_link.count));
      reserved_totals: assert (reserved == queued + network_totals);
      reserved_room: assert (reserved <= 8'(TOTALS_QUEUE_SLOTS) + 8'(credit_count));
      reserved_bound: assert (reserved <= 8'd21);
      queue_credits: assert (u_link.count == '0 || credit_count <= CREDIT_WIDTH'(1));
      gapless_reserved: assert (!gapless_pick || reserved == 8'(GAPLESS_CREDITS));
      gapless_credits: assert (!gapless_pick || credit_count >= GAPLESS_CREDITS);
      for (int i = 0; i < TOTALS_QUEUE_SLOTS; i++) begin
        if (i < u_link.count) begin
          assert (u_link.queue_data[4'(u_link.read_pointer + 4'(i))]
                  == FLIT_WIDTH'(sent_count + 8'(tx_valid) + 8'(i)));
        end
      end
    end
  end
`endif

  // Reachable states
`ifdef COVERS
  always_comb begin
    if (!init) begin
`ifdef ONE_CONTEXT
      gapless_at_bound: cover (gapless_pick && credit_count == GAPLESS_CREDITS);
      full_without_credits: cover (queued == 8'(TOTALS_QUEUE_SLOTS) && credit_count == '0);
`else
      pick: cover (stored_pick);
      credit_pick: cover (stored_pick && reserved + 8'(length[pick_ctx]) >= 8'(TOTALS_QUEUE_SLOTS));
      store: cover (u_link.store);
      bypass: cover (u_link.send && !u_link.queued);
`endif
    end
  end
`endif

endmodule

// Clock gate of the kit, as its ungated clock
// Only data registers sit on gated clocks in these modules. Of those, the
// checks read only the link register's data, with tx_valid, in the cycle after
// its load, when the gated and the ungated register hold the same value.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
