// Context table: scan state, arrival checks and error capture for 16 contexts
//
// Every child's buffer head is checked here in the cycle in which the partial
// banks are free, and an accepted beat advances that child's arrival count.
// A context gathers until every child has delivered its last beat, is then
// ready for the scheduler, streams through the network and waits for its
// offsets. Errors stop the context they name, and a stopped context is freed
// by CTX_CLEAR once no offset is owed for totals that have left.
module cse_context_table
  import cse_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_enable,

  input  logic [CONTEXTS-1:0]                    root_setting,
  input  logic [CONTEXTS-1:0]                    ctx_clear,

  input  logic [CHILDREN-1:0]                    head_valid,
  input  logic [CHILDREN-1:0][CTX_WIDTH-1:0]     head_ctx,
  input  logic [CHILDREN-1:0][BEAT_WIDTH-1:0]    head_beat,
  input  logic [CHILDREN-1:0]                    head_last,
  input  logic [CHILDREN-1:0][OP_WIDTH-1:0]      head_op,
  input  logic                                   head_enable,
  output logic [CHILDREN-1:0]                    head_accept,

  input  logic [CHILDREN-1:0]                    child_overflow,
  input  logic [CHILDREN-1:0][CTX_WIDTH-1:0]     child_overflow_ctx,
  input  logic                                   parent_overflow,
  input  logic [CTX_WIDTH-1:0]                   parent_overflow_ctx,
  input  logic [CHILDREN-1:0]                    child_credit_error,
  input  logic                                   parent_credit_error,

  input  logic                                   pick_valid,
  input  logic [CTX_WIDTH-1:0]                   pick_ctx,
  input  logic                                   network_done_valid,
  input  logic [CTX_WIDTH-1:0]                   network_done_ctx,
  input  logic                                   total_sent_valid,
  input  logic [CTX_WIDTH-1:0]                   total_sent_ctx,
  input  logic                                   offset_take_valid,
  input  logic [CTX_WIDTH-1:0]                   offset_take_ctx,
  input  logic                                   offset_take_last,
  input  logic                                   early_offset_valid,
  input  logic [CTX_WIDTH-1:0]                   early_offset_ctx,

  output logic [CONTEXTS-1:0]                    is_ready,
  output logic [CONTEXTS-1:0]                    is_waiting,
  output logic [CONTEXTS-1:0]                    in_network,
  output logic [CONTEXTS-1:0]                    become_ready,
  output logic [CONTEXTS-1:0]                    stopped,
  output logic [CONTEXTS-1:0]                    root,
  output logic [CONTEXTS-1:0][2:0]               op,
  output logic [CONTEXTS-1:0][BEAT_WIDTH-1:0]    length,
  output logic [CONTEXTS-1:0][CHILDREN-1:0]      exclusive,
  output logic [CONTEXTS-1:0][BEAT_WIDTH:0]      sent,
  output logic [CONTEXTS-1:0][BEAT_WIDTH:0]      taken,

  output logic [CONTEXTS-1:0]                    ctx_stopped,
  output logic [CONTEXTS-1:0]                    ctx_busy,
  output logic [ERR_KINDS-1:0]                   err_set,
  output logic [3:0]                             err_kind,
  output logic [3:0]                             err_source,
  output logic [3:0]                             err_ctx
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] GATHERING = 3'd1;
  localparam logic [2:0] READY = 3'd2;
  localparam logic [2:0] NETWORK = 3'd3;
  localparam logic [2:0] WAITING = 3'd4;

  logic [CONTEXTS-1:0][2:0]                          state;
  logic [CONTEXTS-1:0]                               clear_pending;
  logic [CONTEXTS-1:0]                               length_valid;
  logic [CONTEXTS-1:0][CHILDREN-1:0][BEAT_WIDTH-1:0] arrival;
  logic [CONTEXTS-1:0][CHILDREN-1:0]                 done;

  // Beat checks
  //
  // A beat is checked against the context's stored op and length and against
  // its own child's count, done flag and op bit 3. Beats of lower-numbered
  // children on the same context in this cycle count as earlier, but only
  // those that are accepted: the lowest such beat sets the op of a free
  // context, and the lowest accepted last beat sets the length of a context
  // whose length is not known yet. A stop applies from the next cycle, so
  // every beat of this cycle sees the context as it stood before it.
  logic [CHILDREN-1:0]       own_error;
  logic [CHILDREN-1:0]       own_illegal;
  logic [CHILDREN-1:0]       own_not_gathering;
  logic [CHILDREN-1:0]       own_mismatch;
  logic [CHILDREN-1:0]       own_order;
  logic [CHILDREN-1:0]       own_no_last;
  logic [CHILDREN-1:0]       own_bad_length;
  logic [CHILDREN-1:0]       same_mismatch;
  logic [CHILDREN-1:0]       same_bad_length;
  logic [CHILDREN-1:0]       check_error;
  logic [CHILDREN-1:0][3:0]  check_kind;

  // Checks that need no other child's beat of this cycle
  always_comb begin
    for (int i = 0; i < CHILDREN; i++) begin
      logic [CTX_WIDTH-1:0]  ctx;
      logic [BEAT_WIDTH-1:0] count;
      ctx = head_ctx[i];
      count = arrival[ctx][i];
      own_illegal[i] = head_op[i][2:1] == 2'b11;
      own_not_gathering[i] = stopped[ctx] || !(state[ctx] == FREE || state[ctx] == GATHERING) || done[ctx][i];
      own_mismatch[i] = (state[ctx] != FREE && head_op[i][2:0] != op[ctx])
                     || (count != '0 && head_op[i][3] != exclusive[ctx][i]);
      own_order[i] = head_beat[i] != count;
      own_no_last[i] = head_beat[i] == BEAT_WIDTH'(BEATS - 1) && !head_last[i];
      own_bad_length[i] = length_valid[ctx]
                       && (head_beat[i] > length[ctx] || (head_last[i] && head_beat[i] != length[ctx]));
      own_error[i] = own_illegal[i] || own_not_gathering[i] || own_mismatch[i]
                  || own_order[i] || own_no_last[i] || own_bad_length[i];
    end
  end

  // The references of this cycle rest on what a context holds in each state.
  // A free context has no arrivals, no done flags and no length, since reset
  // and freeing clear them and only an accepted beat sets them, which takes
  // the context out of free in the same cycle; and a done flag is set only
  // with the length. A stopped context, or one that is not gathering, drops
  // every beat as not gathering, which outranks the kinds below, so the
  // references may leave those cases out. Hence:
  // - on a free context, a beat passes its own checks exactly when its op is
  //   legal and its beat is 0; the lowest such beat meets no reference, so it
  //   is accepted and sets the op;
  // - a length reference acts only on a gathering context with no length,
  //   since on a free context every beat but beat 0 is already out of order.
  //   There a last beat is accepted exactly when its op is legal, its op
  //   matches the context's (bit 3 too once the child has a beat) and its
  //   beat is its child's count, and no lower accepted last beat differs;
  //   so the lowest last beat that passes those checks is accepted and sets
  //   the length.
  logic [CHILDREN-1:0][CHILDREN-1:0] same_context;
  logic [CHILDREN-1:0]               first_candidate;
  logic [CHILDREN-1:0]               length_candidate;
  logic [CHILDREN-1:0]               length_reference;

  always_comb begin
    for (int i = 0; i < CHILDREN; i++) begin
      logic [CTX_WIDTH-1:0] ctx;
      ctx = head_ctx[i];
      for (int j = 0; j < CHILDREN; j++) begin
        same_context[i][j] = j < i && head_valid[j] && head_ctx[j] == ctx;
      end
      first_candidate[i] = head_op[i][2:1] != 2'b11 && head_beat[i] == '0;
      length_candidate[i] = head_last[i] && !own_illegal[i] && !own_order[i]
                         && head_op[i][2:0] == op[ctx]
                         && (arrival[ctx][i] == '0 || head_op[i][3] == exclusive[ctx][i]);
    end
  end

  always_comb begin
    for (int i = 0; i < CHILDREN; i++) begin
      logic       reference_valid;
      logic [2:0] reference_op;
      reference_valid = 1'b0;
      reference_op = '0;
      for (int j = CHILDREN - 1; j >= 0; j--) begin
        if (same_context[i][j] && first_candidate[j]) begin
          reference_valid = 1'b1;
          reference_op = head_op[j][2:0];
        end
      end
      same_mismatch[i] = state[head_ctx[i]] == FREE && reference_valid && head_op[i][2:0] != reference_op;
    end
  end

  // A lower last beat sets the length only if no last beat below it on the
  // context passes the same checks; each beat is compared with every lower
  // one at once, so that the candidates' checks are the only ones in series.
  always_comb begin
    for (int j = 0; j < CHILDREN; j++) begin
      length_reference[j] = length_candidate[j];
      for (int k = 0; k < CHILDREN; k++) begin
        if (same_context[j][k] && length_candidate[k]) begin
          length_reference[j] = 1'b0;
        end
      end
    end
    for (int i = 0; i < CHILDREN; i++) begin
      logic conflict;
      conflict = 1'b0;
      for (int j = 0; j < CHILDREN; j++) begin
        if (same_context[i][j] && length_reference[j]
            && (head_beat[i] > head_beat[j] || (head_last[i] && head_beat[i] != head_beat[j]))) begin
          conflict = 1'b1;
        end
      end
      same_bad_length[i] = !length_valid[head_ctx[i]] && conflict;
    end
  end

  always_comb begin
    for (int i = 0; i < CHILDREN; i++) begin
      check_error[i] = own_error[i] || same_mismatch[i] || same_bad_length[i];
      if (own_illegal[i]) begin
        check_kind[i] = 4'(ERR_ILLEGAL_OP);
      end else if (own_not_gathering[i]) begin
        check_kind[i] = 4'(ERR_NOT_GATHERING);
      end else if (own_mismatch[i] || same_mismatch[i]) begin
        check_kind[i] = 4'(ERR_OP_MISMATCH);
      end else if (own_order[i]) begin
        check_kind[i] = 4'(ERR_ORDER);
      end else if (own_no_last[i]) begin
        check_kind[i] = 4'(ERR_NO_LAST);
      end else begin
        check_kind[i] = 4'(ERR_LENGTH);
      end
    end
  end

  logic [CHILDREN-1:0] checked;

  assign checked = head_valid & {CHILDREN{head_enable}};
  assign head_accept = checked & ~check_error;

  // Events of each context in this cycle
  logic [CONTEXTS-1:0]                 accepted_any;
  logic [CONTEXTS-1:0][2:0]            first_op;
  logic [CONTEXTS-1:0]                 ended_any;
  logic [CONTEXTS-1:0][BEAT_WIDTH-1:0] ended_length;
  logic [CONTEXTS-1:0][CHILDREN-1:0]   accepted;
  logic [CONTEXTS-1:0]                 stop;
  logic [CONTEXTS-1:0]                 free;
  logic [CONTEXTS-1:0]                 touch;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      accepted_any[c] = 1'b0;
      first_op[c] = '0;
      ended_any[c] = 1'b0;
      ended_length[c] = '0;
      stop[c] = 1'b0;
      for (int i = CHILDREN - 1; i >= 0; i--) begin
        accepted[c][i] = head_accept[i] && head_ctx[i] == CTX_WIDTH'(c);
        if (accepted[c][i]) begin
          accepted_any[c] = 1'b1;
          first_op[c] = head_op[i][2:0];
          if (head_last[i]) begin
            ended_any[c] = 1'b1;
            ended_length[c] = head_beat[i];
          end
        end
        if (checked[i] && check_error[i] && head_ctx[i] == CTX_WIDTH'(c)) begin
          stop[c] = 1'b1;
        end
        if (child_overflow[i] && child_overflow_ctx[i] == CTX_WIDTH'(c)) begin
          stop[c] = 1'b1;
        end
      end
      if (parent_overflow && parent_overflow_ctx == CTX_WIDTH'(c)) begin
        stop[c] = 1'b1;
      end
      if (early_offset_valid && early_offset_ctx == CTX_WIDTH'(c)) begin
        stop[c] = 1'b1;
      end

      // A stopped context that was cleared is freed once nothing is owed
      free[c] = offset_take_valid && offset_take_last && offset_take_ctx == CTX_WIDTH'(c) && !stopped[c];
      if (stopped[c] && clear_pending[c]) begin
        if (state[c] == FREE || state[c] == GATHERING || state[c] == READY) begin
          free[c] = 1'b1;
        end
        if (state[c] == WAITING && (root[c] || taken[c] == {1'b0, length[c]} + 1'b1)) begin
          free[c] = 1'b1;
        end
      end

      become_ready[c] = state[c] == GATHERING && (&done[c]);

      touch[c] = !rst_n || accepted_any[c] || stop[c] || free[c] || become_ready[c]
              || (ctx_clear[c] && stopped[c])
              || (pick_valid && pick_ctx == CTX_WIDTH'(c))
              || (network_done_valid && network_done_ctx == CTX_WIDTH'(c))
              || (total_sent_valid && total_sent_ctx == CTX_WIDTH'(c))
              || (offset_take_valid && offset_take_ctx == CTX_WIDTH'(c));
    end
  end

  // Context registers, one clock gate per context
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic                                 context_clk;
    logic [2:0]                           state_reg;
    logic                                 stopped_reg;
    logic                                 clear_pending_reg;
    logic                                 length_valid_reg;
    logic [BEAT_WIDTH:0]                  sent_reg;
    logic [BEAT_WIDTH:0]                  taken_reg;
    logic [CHILDREN-1:0][BEAT_WIDTH-1:0]  arrival_reg;
    logic [CHILDREN-1:0]                  done_reg;
    logic                                 root_reg;
    logic [2:0]                           op_reg;
    logic [BEAT_WIDTH-1:0]                length_reg;
    logic [CHILDREN-1:0]                  exclusive_reg;

    cse_clock_gate u_gate (
      .clk(clk),
      .enable(touch[c]),
      .test_enable(test_enable),
      .gated_clk(context_clk)
    );

    always_ff @(posedge context_clk) begin
      if (!rst_n) begin
        state_reg <= FREE;
        stopped_reg <= 1'b0;
        clear_pending_reg <= 1'b0;
        length_valid_reg <= 1'b0;
        sent_reg <= '0;
        taken_reg <= '0;
        arrival_reg <= '0;
        done_reg <= '0;
      end else begin
        if (accepted_any[c] && state_reg == FREE) begin
          state_reg <= GATHERING;
        end
        if (become_ready[c]) begin
          state_reg <= READY;
        end
        if (pick_valid && pick_ctx == CTX_WIDTH'(c)) begin
          state_reg <= NETWORK;
        end
        if (network_done_valid && network_done_ctx == CTX_WIDTH'(c)) begin
          state_reg <= WAITING;
        end
        if (ended_any[c] && !length_valid_reg) begin
          length_valid_reg <= 1'b1;
        end
        if (total_sent_valid && total_sent_ctx == CTX_WIDTH'(c)) begin
          sent_reg <= sent_reg + 1'b1;
        end
        if (offset_take_valid && offset_take_ctx == CTX_WIDTH'(c)) begin
          taken_reg <= taken_reg + 1'b1;
        end
        for (int i = 0; i < CHILDREN; i++) begin
          if (accepted[c][i]) begin
            arrival_reg[i] <= arrival_reg[i] + 1'b1;
            if (head_last[i]) begin
              done_reg[i] <= 1'b1;
            end
          end
        end
        if (ctx_clear[c] && stopped_reg) begin
          clear_pending_reg <= 1'b1;
        end

        if (free[c]) begin
          state_reg <= FREE;
          stopped_reg <= 1'b0;
          clear_pending_reg <= 1'b0;
          length_valid_reg <= 1'b0;
          sent_reg <= '0;
          taken_reg <= '0;
          arrival_reg <= '0;
          done_reg <= '0;
        end
        if (stop[c]) begin
          stopped_reg <= 1'b1;
        end
      end
    end

    // Fields that are always written before they are read need no reset
    always_ff @(posedge context_clk) begin
      if (accepted_any[c] && state_reg == FREE) begin
        root_reg <= root_setting[c];
        op_reg <= first_op[c];
      end
      if (ended_any[c] && !length_valid_reg) begin
        length_reg <= ended_length[c];
      end
      for (int i = 0; i < CHILDREN; i++) begin
        if (accepted[c][i] && arrival_reg[i] == '0) begin
          exclusive_reg[i] <= head_op[i][3];
        end
      end
    end

    assign state[c] = state_reg;
    assign stopped[c] = stopped_reg;
    assign clear_pending[c] = clear_pending_reg;
    assign length_valid[c] = length_valid_reg;
    assign sent[c] = sent_reg;
    assign taken[c] = taken_reg;
    assign arrival[c] = arrival_reg;
    assign done[c] = done_reg;
    assign root[c] = root_reg;
    assign op[c] = op_reg;
    assign length[c] = length_reg;
    assign exclusive[c] = exclusive_reg;

    assign is_ready[c] = state_reg == READY;
    assign is_waiting[c] = state_reg == WAITING;
    assign in_network[c] = state_reg == NETWORK;
    assign ctx_busy[c] = state_reg != FREE || stopped_reg;
  end

  assign ctx_stopped = stopped;

  // Error capture for the registers, one cycle after the event
  logic [ERR_KINDS-1:0] kinds_now;
  logic                 any_now;
  logic [3:0]           kind_now;
  logic [3:0]           source_now;
  logic [3:0]           ctx_now;

  always_comb begin
    kinds_now = '0;
    any_now = 1'b0;
    kind_now = '0;
    source_now = '0;
    ctx_now = '0;
    if (parent_credit_error) begin
      kinds_now[ERR_CREDIT] = 1'b1;
      any_now = 1'b1;
      kind_now = 4'(ERR_CREDIT);
      source_now = SOURCE_PARENT;
      ctx_now = '0;
    end
    for (int i = CHILDREN - 1; i >= 0; i--) begin
      if (child_credit_error[i]) begin
        kinds_now[ERR_CREDIT] = 1'b1;
        any_now = 1'b1;
        kind_now = 4'(ERR_CREDIT);
        source_now = 4'(i);
        ctx_now = '0;
      end
    end
    if (parent_overflow) begin
      kinds_now[ERR_OVERFLOW] = 1'b1;
      any_now = 1'b1;
      kind_now = 4'(ERR_OVERFLOW);
      source_now = SOURCE_PARENT;
      ctx_now = parent_overflow_ctx;
    end
    for (int i = CHILDREN - 1; i >= 0; i--) begin
      if (child_overflow[i]) begin
        kinds_now[ERR_OVERFLOW] = 1'b1;
        any_now = 1'b1;
        kind_now = 4'(ERR_OVERFLOW);
        source_now = 4'(i);
        ctx_now = child_overflow_ctx[i];
      end
    end
    if (early_offset_valid) begin
      kinds_now[ERR_EARLY_OFFSET] = 1'b1;
      any_now = 1'b1;
      kind_now = 4'(ERR_EARLY_OFFSET);
      source_now = SOURCE_PARENT;
      ctx_now = early_offset_ctx;
    end
    for (int i = CHILDREN - 1; i >= 0; i--) begin
      if (checked[i] && check_error[i]) begin
        for (int k = 0; k < ERR_KINDS; k++) begin
          if (check_kind[i] == 4'(k)) begin
            kinds_now[k] = 1'b1;
          end
        end
        any_now = 1'b1;
        kind_now = check_kind[i];
        source_now = 4'(i);
        ctx_now = head_ctx[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_set <= '0;
    end else begin
      err_set <= kinds_now;
    end
  end

  always_ff @(posedge clk) begin
    if (any_now) begin
      err_kind <= kind_now;
      err_source <= source_now;
      err_ctx <= ctx_now;
    end
  end

endmodule
