// Scheduler: network picks, downsweep issue and the ports of all sixteen banks
//
// The oldest ready context streams one beat position a cycle (every other
// cycle with one lane) out of the partial banks. A non-root context starts only
// when the totals queue has room for all of its beats, counting each parent
// credit held as a slot, so the network never waits once a stream has begun. Offset beats from the parent, and the beats
// of root contexts, issue at D1 into a cycle without a network write on the
// offset banks and only when every child holds a transmit credit.
module cse_scheduler
  import cse_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_enable,

  input  logic [CONTEXTS-1:0]                    is_ready,
  input  logic [CONTEXTS-1:0]                    is_waiting,
  input  logic [CONTEXTS-1:0]                    in_network,
  input  logic [CONTEXTS-1:0]                    become_ready,
  input  logic [CONTEXTS-1:0]                    stopped,
  input  logic [CONTEXTS-1:0]                    root,
  input  logic [CONTEXTS-1:0][2:0]               op,
  input  logic [CONTEXTS-1:0][BEAT_WIDTH-1:0]    length,
  input  logic [CONTEXTS-1:0][CHILDREN-1:0]      exclusive,
  input  logic [CONTEXTS-1:0][BEAT_WIDTH:0]      sent,
  input  logic [CONTEXTS-1:0][BEAT_WIDTH:0]      taken,

  output logic                                   pick_valid,
  output logic [CTX_WIDTH-1:0]                   pick_ctx,
  output logic                                   offset_take_valid,
  output logic [CTX_WIDTH-1:0]                   offset_take_ctx,
  output logic                                   offset_take_last,
  output logic                                   early_offset_valid,
  output logic [CTX_WIDTH-1:0]                   early_offset_ctx,
  input  logic                                   total_sent_valid,
  input  logic [CREDIT_WIDTH-1:0]                parent_credit_count,

  output logic                                   partial_read,
  input  logic [CHILDREN-1:0]                    partial_write,
  input  logic [CHILDREN-1:0][BANK_ADDR_WIDTH-1:0] partial_write_addr,
  output logic [CHILDREN-1:0]                    partial_ce,
  output logic [CHILDREN-1:0]                    partial_we,
  output logic [CHILDREN-1:0][BANK_ADDR_WIDTH-1:0] partial_addr,

  output logic                                   net_valid,
  output logic                                   net_phase,
  output logic [CTX_WIDTH-1:0]                   net_ctx,
  output logic [BEAT_WIDTH-1:0]                  net_beat,
  output logic                                   net_last,
  output logic [2:0]                             net_op,
  output logic [CHILDREN-1:0]                    net_exclusive,
  output logic                                   net_root,

  input  logic                                   offset_write,
  input  logic [BANK_ADDR_WIDTH-1:0]             offset_write_addr,
  input  logic                                   offset_write_next,
  output logic                                   offset_ce,
  output logic                                   offset_we,
  output logic [BANK_ADDR_WIDTH-1:0]             offset_addr,

  input  logic                                   parent_valid,
  input  logic [FLIT_WIDTH-1:0]                  parent_data,
  input  logic [CTX_WIDTH-1:0]                   parent_ctx,
  input  logic [BEAT_WIDTH-1:0]                  parent_beat,
  output logic                                   parent_pop,

  input  logic [CHILDREN-1:0]                    child_has_credit,
  output logic                                   child_credit_take,

  output logic                                   result_valid,
  output logic [CTX_WIDTH-1:0]                   result_ctx,
  output logic [BEAT_WIDTH-1:0]                  result_beat,
  output logic                                   result_last,
  output logic [CHILDREN-1:0]                    result_exclusive,
  output logic [CHILDREN-1:0][2:0]               result_op,
  output logic [CHILDREN-1:0][FLIT_WIDTH-1:0]    result_offset
);

  localparam int RESERVE_WIDTH = $clog2(TOTALS_QUEUE_SLOTS + CREDIT_MAX + 1);

  // Stream register, the partial bank read address in U1
  logic                  stream_active;
  logic [CTX_WIDTH-1:0]  stream_ctx;
  logic [BEAT_WIDTH-1:0] stream_beat;
  logic                  stream_phase;
  logic [BEAT_WIDTH-1:0] stream_length;
  logic [2:0]            stream_op;
  logic [CHILDREN-1:0]   stream_exclusive;
  logic                  stream_root;
  logic                  stream_final;

  assign stream_final = stream_active && stream_beat == stream_length && (LANES == 2 || stream_phase);

  // Age order of ready contexts
  // older[j][c] is set when context j turned ready before context c. Both
  // halves of a pair are written whenever either turns ready, so entries left
  // from an earlier scan are never read.
  logic [CONTEXTS-1:0][CONTEXTS-1:0] older;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int j = 0; j < CONTEXTS; j++) begin
        if (j != c) begin
          if (become_ready[c]) begin
            older[j][c] <= is_ready[j] || (become_ready[j] && j < c);
          end else if (become_ready[j]) begin
            older[j][c] <= !is_ready[c];
          end
        end
      end
    end
  end

  // Oldest eligible context
  logic [CONTEXTS-1:0]   eligible;
  logic [CONTEXTS-1:0]   oldest;
  logic                  candidate;
  logic [CTX_WIDTH-1:0]  candidate_ctx;
  logic [RESERVE_WIDTH-1:0] reserved;
  logic signed [RESERVE_WIDTH+1:0] allowance;
  logic                  room;

  assign eligible = is_ready & ~stopped;

  always_comb begin
    candidate = 1'b0;
    candidate_ctx = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      logic beaten;
      beaten = 1'b0;
      for (int j = 0; j < CONTEXTS; j++) begin
        if (j != c && eligible[j] && older[j][c]) begin
          beaten = 1'b1;
        end
      end
      oldest[c] = eligible[c] && !beaten;
      if (oldest[c]) begin
        candidate = 1'b1;
        candidate_ctx = CTX_WIDTH'(c);
      end
    end
  end

  // Room for the totals of a pick
  // A held parent credit sends a total in every cycle in which one is queued
  // or pushed, so the queue grows only once the credits are used up. Each
  // held credit therefore counts as a free slot, and reserved may exceed the
  // queue depth by the credits held.
  assign allowance = (RESERVE_WIDTH + 2)'(TOTALS_QUEUE_SLOTS)
                   + (RESERVE_WIDTH + 2)'(parent_credit_count)
                   - (RESERVE_WIDTH + 2)'(reserved);
  assign room = root[candidate_ctx] || $signed((RESERVE_WIDTH + 2)'(length[candidate_ctx])) < allowance;

  // A bank write that lost its port to the current stream holds the pick
  // back one cycle, so it lands before the next stream can read its beat.
  logic                  write_held;

  assign pick_valid = candidate && room && (!stream_active || stream_final) && !write_held;
  assign pick_ctx = candidate_ctx;

  // Totals queue reservation, released as each total leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved
                + (pick_valid && !root[candidate_ctx] ? RESERVE_WIDTH'(length[candidate_ctx]) + 1'b1 : '0)
                - RESERVE_WIDTH'(total_sent_valid);
    end
  end

  // Stream advance
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
    end else if (pick_valid) begin
      stream_active <= 1'b1;
    end else if (stream_final) begin
      stream_active <= 1'b0;
    end
  end

  logic [CTX_WIDTH-1:0]  stream_ctx_next;
  logic [BEAT_WIDTH-1:0] stream_beat_next;
  logic                  stream_phase_next;
  logic                  stream_active_next;

  always_comb begin
    stream_ctx_next = stream_ctx;
    stream_beat_next = stream_beat;
    stream_phase_next = stream_phase;
    if (pick_valid) begin
      stream_ctx_next = candidate_ctx;
      stream_beat_next = '0;
      stream_phase_next = 1'b0;
    end else if (stream_active) begin
      if (LANES == 1 && !stream_phase) begin
        stream_phase_next = 1'b1;
      end else begin
        stream_phase_next = 1'b0;
        stream_beat_next = stream_beat + 1'b1;
      end
    end
  end

  assign stream_active_next = pick_valid || (stream_active && !stream_final);

  always_ff @(posedge clk) begin
    stream_ctx <= stream_ctx_next;
    stream_beat <= stream_beat_next;
    stream_phase <= stream_phase_next;
    if (pick_valid) begin
      stream_length <= length[candidate_ctx];
      stream_op <= op[candidate_ctx];
      stream_exclusive <= exclusive[candidate_ctx];
      stream_root <= root[candidate_ctx];
    end
  end

  // Partial bank ports
  // The network read owns the port, and the context table only checks buffer
  // heads in a cycle without it. Every bank pin is driven from a register
  // that is loaded one cycle ahead. An accepted head is written in the next
  // cycle, unless a stream read starts then, in which case the write is held
  // until the read lets the port go.
  logic                  read_next;
  logic [CHILDREN-1:0]   held;

  assign partial_read = stream_active && !stream_phase;
  assign read_next = stream_active_next && !stream_phase_next;
  assign write_held = |held;

  for (genvar i = 0; i < CHILDREN; i++) begin : g_partial_port
    logic                       write_any;
    logic [BANK_ADDR_WIDTH-1:0] write_addr;
    logic [BANK_ADDR_WIDTH-1:0] held_addr;

    // No head is popped while a write is held, so the address of the last
    // pop is the held one.
    assign write_any = partial_write[i] || held[i];
    assign write_addr = partial_read ? held_addr : partial_write_addr[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held[i] <= 1'b0;
        partial_ce[i] <= 1'b0;
        partial_we[i] <= 1'b0;
      end else begin
        held[i] <= read_next && write_any;
        partial_ce[i] <= read_next || write_any;
        partial_we[i] <= !read_next && write_any;
      end
    end

    always_ff @(posedge clk) begin
      if (!partial_read) begin
        held_addr <= partial_write_addr[i];
      end
      partial_addr[i] <= read_next ? {stream_ctx_next, stream_beat_next} : write_addr;
    end
  end

  // Network input stage, U2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      net_valid <= 1'b0;
    end else begin
      net_valid <= stream_active;
    end
  end

  always_ff @(posedge clk) begin
    net_phase <= stream_phase;
    net_ctx <= stream_ctx;
    net_beat <= stream_beat;
    net_last <= stream_beat == stream_length;
    net_op <= stream_op;
    net_exclusive <= stream_exclusive;
    net_root <= stream_root;
  end

  // D1: offset checks and issue
  logic                  banks_free;
  logic                  credits;
  logic                  early;
  logic                  issue;
  logic [CTX_WIDTH-1:0]  issue_ctx;
  logic [BEAT_WIDTH-1:0] issue_beat;
  logic                  issue_root;
  logic [CONTEXTS-1:0]   root_pending;
  logic                  root_candidate;
  logic [CTX_WIDTH-1:0]  root_ctx;

  assign banks_free = !offset_write_next;
  assign credits = &child_has_credit;
  assign early = !(in_network[parent_ctx] || is_waiting[parent_ctx])
              || root[parent_ctx]
              || {1'b0, parent_beat} != taken[parent_ctx]
              || {1'b0, parent_beat} >= sent[parent_ctx];

  assign root_pending = is_waiting & root & ~stopped;

  always_comb begin
    root_candidate = 1'b0;
    root_ctx = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (root_pending[c]) begin
        root_candidate = 1'b1;
        root_ctx = CTX_WIDTH'(c);
      end
    end
  end

  // Root beats issue only while the parent buffer is empty
  always_comb begin
    parent_pop = 1'b0;
    early_offset_valid = 1'b0;
    offset_take_valid = 1'b0;
    issue = 1'b0;
    issue_root = 1'b0;
    if (parent_valid) begin
      if (early) begin
        parent_pop = 1'b1;
        early_offset_valid = 1'b1;
      end else if (stopped[parent_ctx]) begin
        parent_pop = 1'b1;
        offset_take_valid = 1'b1;
      end else if (banks_free && credits) begin
        parent_pop = 1'b1;
        offset_take_valid = 1'b1;
        issue = 1'b1;
      end
    end else if (root_candidate && banks_free && credits) begin
      offset_take_valid = 1'b1;
      issue = 1'b1;
      issue_root = 1'b1;
    end
  end

  assign issue_ctx = parent_valid ? parent_ctx : root_ctx;
  assign issue_beat = parent_valid ? parent_beat : taken[root_ctx][BEAT_WIDTH-1:0];
  assign early_offset_ctx = parent_ctx;
  assign offset_take_ctx = issue_ctx;
  assign offset_take_last = issue_beat == length[issue_ctx];
  assign child_credit_take = issue;

  // D2: offset bank read address, offset copied to both sides
  logic                  read_valid;
  logic [CTX_WIDTH-1:0]  read_ctx;
  logic [BEAT_WIDTH-1:0] read_beat;
  logic                  read_last;
  logic [2:0]            read_op;
  logic [CHILDREN-1:0]   read_exclusive;
  logic [FLIT_WIDTH-1:0] read_offset;
  logic                  read_clk;
  logic                  copy_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_ctx <= issue_ctx;
      read_beat <= issue_beat;
      read_last <= offset_take_last;
      read_op <= op[issue_ctx];
      read_exclusive <= exclusive[issue_ctx];
    end
  end

  cse_clock_gate u_read_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_offset <= issue_root ? {identity(op[issue_ctx]), identity(op[issue_ctx])} : parent_data;
  end

  // Offset bank ports
  // D1 only issues into a cycle without a network write, so the two never meet.
  assign offset_ce = offset_write || read_valid;
  assign offset_we = offset_write;
  assign offset_addr = offset_write ? offset_write_addr : {read_ctx, read_beat};

  // D3: copies for the combine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      result_ctx <= read_ctx;
      result_beat <= read_beat;
      result_last <= read_last;
      result_exclusive <= read_exclusive;
    end
  end

  cse_clock_gate u_copy_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(test_enable),
    .gated_clk(copy_clk)
  );

  // One op and offset copy per child, placed beside its combine units
  always_ff @(posedge copy_clk) begin
    for (int i = 0; i < CHILDREN; i++) begin
      result_op[i] <= read_op;
      result_offset[i] <= read_offset;
    end
  end

endmodule
