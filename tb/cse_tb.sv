// Self-checking top-level testbench of the collective scan engine

`timescale 1ns / 1ps

`define CHECK(cond, msg) \
  begin \
    checks++; \
    if (!(cond)) begin \
      failures++; \
      if (failures <= max_prints) $display("FAIL cycle %0d: %s", cycle, $sformatf msg); \
    end \
  end

`define CHILD_PORTS(n) \
  .ch``n``_rx_valid(ch_rx_valid[n]), \
  .ch``n``_rx_data(ch_rx_data[n]), \
  .ch``n``_rx_ctx(ch_rx_ctx[n]), \
  .ch``n``_rx_beat(ch_rx_beat[n]), \
  .ch``n``_rx_last(ch_rx_last[n]), \
  .ch``n``_rx_op(ch_rx_op[n]), \
  .ch``n``_rx_credit(ch_rx_credit[n]), \
  .ch``n``_tx_valid(ch_tx_valid[n]), \
  .ch``n``_tx_data(ch_tx_data[n]), \
  .ch``n``_tx_ctx(ch_tx_ctx[n]), \
  .ch``n``_tx_beat(ch_tx_beat[n]), \
  .ch``n``_tx_last(ch_tx_last[n]), \
  .ch``n``_tx_op(ch_tx_op[n]), \
  .ch``n``_tx_credit(ch_tx_credit[n]),

module cse_tb;

  import cse_pkg::*;

  localparam int LINKS = CHILDREN + 1;
  localparam int PARENT = CHILDREN;
  localparam int HISTORY = 256;

  localparam int TAG_NONE = 0;
  localparam int TAG_SCAN = 1;
  localparam int TAG_RAW = 2;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_ROOT = 12'h004;
  localparam logic [11:0] ADDR_CTX_CLEAR = 12'h008;
  localparam logic [11:0] ADDR_ERR_STATUS = 12'h00c;
  localparam logic [11:0] ADDR_ERR_FIRST = 12'h010;
  localparam logic [11:0] ADDR_CTX_STOPPED = 12'h014;
  localparam logic [11:0] ADDR_CTX_BUSY = 12'h018;

  // A link partner waits this long after its own reset before it returns its buffer.
  localparam int PARTNER_CREDIT_WAIT = 12;

  // Reset edges within the clock period
  localparam int PHASE_FALLING = 0;
  localparam int PHASE_BEFORE_CLK = 1;
  localparam int PHASE_BEFORE_AXI = 2;
  localparam int PHASE_AFTER_CLK = 3;
  localparam int PHASE_RANDOM = 4;
  localparam int PHASE_LATE_CAPTURE = 5;
  localparam int PHASES = 6;
  localparam real EDGE_MARGIN_NS = 0.003;

  // A stored scan crosses the network in 16 cycles with two lanes and 32 with
  // one, and its totals then leave every cycle or every other cycle.
  localparam int CROSSING_CYCLES = BEATS * 2 / LANES;
  localparam int TOTALS_SPAN = (LANES == 2) ? BEATS : 2 * BEATS - 1;

  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_ABORTED = -1;
  localparam int RESP_TIMEOUT = -2;

  typedef struct packed {
    logic [1:0] tag;
    logic [127:0] data;
    logic [3:0] ctx;
    logic [3:0] beat;
    logic last;
    logic [3:0] op;
  } flit_t;

  typedef struct packed {
    flit_t flit;
    int due;
  } timed_flit_t;

  typedef struct packed {
    int ctx;
    int beat;
    int at;
    bit credit_ok;
    bit backlog_ok;
    bit done;
    int done_at;
    bit late_reported;
  } downsweep_t;

  // Pins
  logic clk;
  logic rst_n;
  logic axi_aclk;
  logic axi_aresetn;

  logic ch_rx_valid [LINKS];
  logic [127:0] ch_rx_data [LINKS];
  logic [3:0] ch_rx_ctx [LINKS];
  logic [3:0] ch_rx_beat [LINKS];
  logic ch_rx_last [LINKS];
  logic [3:0] ch_rx_op [LINKS];
  logic ch_rx_credit [LINKS];
  logic ch_tx_valid [LINKS];
  logic [127:0] ch_tx_data [LINKS];
  logic [3:0] ch_tx_ctx [LINKS];
  logic [3:0] ch_tx_beat [LINKS];
  logic ch_tx_last [LINKS];
  logic [3:0] ch_tx_op [LINKS];
  logic ch_tx_credit [LINKS];
  logic [1:0] ch_rx_tag [LINKS];

  logic [511:0] bus_in_data;
  logic bus_in_valid;
  logic [511:0] bus_out_data;
  logic bus_out_valid;

  logic [11:0] axi_awaddr;
  logic axi_awvalid;
  logic axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [11:0] axi_araddr;
  logic axi_arvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready;

  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic scan_en;

  cse_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_aclk(axi_aclk),
    .axi_aresetn(axi_aresetn),
    `CHILD_PORTS(0)
    `CHILD_PORTS(1)
    `CHILD_PORTS(2)
    `CHILD_PORTS(3)
    `CHILD_PORTS(4)
    `CHILD_PORTS(5)
    `CHILD_PORTS(6)
    `CHILD_PORTS(7)
    .par_rx_valid(ch_rx_valid[PARENT]),
    .par_rx_data(ch_rx_data[PARENT]),
    .par_rx_ctx(ch_rx_ctx[PARENT]),
    .par_rx_beat(ch_rx_beat[PARENT]),
    .par_rx_last(ch_rx_last[PARENT]),
    .par_rx_op(ch_rx_op[PARENT]),
    .par_rx_credit(ch_rx_credit[PARENT]),
    .par_tx_valid(ch_tx_valid[PARENT]),
    .par_tx_data(ch_tx_data[PARENT]),
    .par_tx_ctx(ch_tx_ctx[PARENT]),
    .par_tx_beat(ch_tx_beat[PARENT]),
    .par_tx_last(ch_tx_last[PARENT]),
    .par_tx_op(ch_tx_op[PARENT]),
    .par_tx_credit(ch_tx_credit[PARENT]),
    .bus_in_data(bus_in_data),
    .bus_in_valid(bus_in_valid),
    .bus_out_data(bus_out_data),
    .bus_out_valid(bus_out_valid),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en)
  );

  // Loop bounds are held in variables, because Verilator unrolls loops with
  // constant bounds inside every inlined copy of a task.
  int n_children = CHILDREN;
  int n_contexts = CONTEXTS;
  int n_beats = BEATS;
  int n_links = LINKS;
  int n_elements = 2;

  // Run control
  string test_name;
  int seed;
  real period_ns;
  int checks;
  int failures;
  int max_prints = 40;
  int cycle;
  int axi_cycle;

  task automatic finish_bench();
    $display("BENCH %s: %0d checks, %0d failures, %0d cycles", test_name, checks, failures, cycle);
    if (failures == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Ops and values
  function automatic logic [63:0] combine(input logic [2:0] op, input logic [63:0] a, input logic [63:0] b);
    case (op)
      OP_SUM: combine = a + b;
      OP_MIN: combine = ($signed(a) < $signed(b)) ? a : b;
      OP_MAX: combine = ($signed(a) > $signed(b)) ? a : b;
      OP_AND: combine = a & b;
      OP_OR: combine = a | b;
      default: combine = a ^ b;
    endcase
  endfunction

  function automatic logic [63:0] rand64();
    case ($urandom_range(11))
      0: rand64 = 64'h0;
      1: rand64 = '1;
      2: rand64 = 64'h8000_0000_0000_0000;
      3: rand64 = 64'h7fff_ffff_ffff_ffff;
      4: rand64 = 64'h1;
      5: rand64 = 64'(signed'($urandom_range(31)) - 16);
      6: rand64 = 64'h7fff_ffff_ffff_fff0 + 64'($urandom_range(31));
      default: rand64 = {$urandom, $urandom};
    endcase
  endfunction

  function automatic logic [127:0] rand128();
    rand128 = {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Reference of the scan on each context
  logic [63:0] contribution_word [CONTEXTS][CHILDREN][BEATS][2];
  logic [63:0] expected_total [CONTEXTS][BEATS][2];
  logic [63:0] offset_value [CONTEXTS][BEATS][2];
  logic [63:0] planned_offset [CONTEXTS][BEATS][2];
  logic [63:0] case_total [CONTEXTS][BEATS][2];
  logic [63:0] case_result [CONTEXTS][CHILDREN][BEATS][2];
  bit use_planned_offset [CONTEXTS];
  bit use_case_words [CONTEXTS];
  bit offset_known [CONTEXTS][BEATS];
  bit context_busy [CONTEXTS];
  bit context_root [CONTEXTS];
  bit context_stopped [CONTEXTS];
  bit in_upsweep [CONTEXTS];
  int context_length [CONTEXTS];
  logic [3:0] child_op [CONTEXTS][CHILDREN];
  int children_done [CONTEXTS];
  int totals_seen [CONTEXTS];
  int results_seen [CONTEXTS][CHILDREN];
  int result_cycle [CONTEXTS][BEATS];
  int first_total_cycle [CONTEXTS];
  int complete_cycle [CONTEXTS];
  int beats_queued [CONTEXTS][CHILDREN];
  int scans_started;
  int scans_done;
  int first_total_times [$];
  int scan_cycles_max;
  int totals_checked;
  int results_checked;

  // Child models (index PARENT is the parent)
  flit_t child_queue [CHILDREN][CONTEXTS][$];
  int child_stamp [CHILDREN][CONTEXTS];
  int stamp_counter;
  int child_credits [LINKS];
  int child_credit_pending [LINKS][$];
  int child_answer [LINKS];
  int child_extra_allow [LINKS];
  int child_rate [LINKS];
  bit child_random_order [CHILDREN];
  bit child_pause [LINKS];
  int child_starved [LINKS];
  int child_sends [LINKS];
  int child_first_send [LINKS];
  int child_last_send [LINKS];
  int partner_slots [LINKS];
  int partner_loop [LINKS];
  bit partner_hold_credits [LINKS];
  int partner_grant_due [LINKS][$];
  bit partner_rst [LINKS];
  int partner_release_at [LINKS];
  int partner_offset_fixed;
  int partner_latency_fixed;
  int engine_credit [LINKS];
  int granted_total [LINKS];
  int granted_d1 [LINKS];
  int granted_d2 [LINKS];
  int results_total [LINKS];
  int traffic_ok_cycle;

  // Parent offsets
  timed_flit_t parent_queue [$];
  bit parent_auto;
  bit parent_hold;
  int parent_delay_max;

  // Parent credits held back, and what the engine held
  bit parent_gate;
  int parent_quota;
  int parent_withheld;
  int parent_credit_history [HISTORY];
  int last_flit_cycle;

  // Bus source and reference
  int bus_mode;
  logic [511:0] bus_hist_data [4];
  logic bus_hist_valid [4];
  logic [511:0] bus_last_valid_data;
  bit bus_known;
  int bus_words;
  int bus_walk;

  // Reset tracking, in sample cycles
  int core_fall;
  int core_rise;
  bit core_low;
  int axi_fall;
  int axi_rise;
  bit axi_low;
  int grant_first [LINKS];
  int grant_count [LINKS];
  int grant_last [LINKS];
  bit grant_window;

  // Downsweep bound
  downsweep_t downsweep_beats [$];
  bit upsweep_history [HISTORY];
  int downsweep_max_latency;
  int downsweep_uncontended;

  // Feeder
  bit feed_on;
  int feed_target;
  int feed_started;
  int feed_len_mode;
  int feed_max_busy;
  int feed_next_ctx;
  logic [15:0] feed_skip;

  // Register shadow
  logic [15:0] root_shadow;

  // Release 5.046 of Verilator pushes into a stale temporary when push_back or
  // pop_front is applied to an element of an array of queues with a variable
  // index, so every update below copies the element out and back.
  task automatic credit_push(input int l, input int due);
    int copy [$];
    copy = child_credit_pending[l];
    copy.push_back(due);
    child_credit_pending[l] = copy;
  endtask

  task automatic credit_pop(input int l);
    int copy [$];
    copy = child_credit_pending[l];
    void'(copy.pop_front());
    child_credit_pending[l] = copy;
  endtask

  task automatic grant_push(input int l, input int due);
    int copy [$];
    copy = partner_grant_due[l];
    copy.push_back(due);
    partner_grant_due[l] = copy;
  endtask

  task automatic grant_pop(input int l);
    int copy [$];
    copy = partner_grant_due[l];
    void'(copy.pop_front());
    partner_grant_due[l] = copy;
  endtask

  task automatic flit_push(input int i, input int c, input flit_t f);
    flit_t copy [$];
    copy = child_queue[i][c];
    copy.push_back(f);
    child_queue[i][c] = copy;
  endtask

  task automatic flit_pop(input int i, input int c, output flit_t f);
    flit_t copy [$];
    copy = child_queue[i][c];
    f = copy.pop_front();
    child_queue[i][c] = copy;
  endtask

  task automatic reset_bench_state();
    for (int c = 0; c < n_contexts; c++) begin
      context_busy[c] = 0;
      context_root[c] = 0;
      context_stopped[c] = 0;
      in_upsweep[c] = 0;
      use_planned_offset[c] = 0;
      use_case_words[c] = 0;
      context_length[c] = 0;
      children_done[c] = 0;
      totals_seen[c] = 0;
      first_total_cycle[c] = -1;
      complete_cycle[c] = -1;
      for (int b = 0; b < n_beats; b++) begin
        offset_known[c][b] = 0;
        result_cycle[c][b] = -1;
      end
      for (int i = 0; i < n_children; i++) begin
        results_seen[c][i] = 0;
        beats_queued[c][i] = 0;
        child_queue[i][c] = {};
      end
    end
    for (int l = 0; l < n_links; l++) begin
      child_credits[l] = 0;
      child_credit_pending[l] = {};
      partner_grant_due[l] = {};
      engine_credit[l] = 0;
      granted_total[l] = 0;
      granted_d1[l] = 0;
      granted_d2[l] = 0;
      results_total[l] = 0;
      child_extra_allow[l] = 0;
    end
    parent_queue.delete();
    downsweep_beats.delete();
  endtask

  initial begin
    test_name = "workload";
    seed = 1;
    checks = 0;
    failures = 0;
    cycle = 0;
    axi_cycle = 0;
    stamp_counter = 0;
    scans_started = 0;
    scans_done = 0;
    scan_cycles_max = 0;
    totals_checked = 0;
    results_checked = 0;
    traffic_ok_cycle = 0;
    bus_known = 0;
    bus_words = 0;
    bus_walk = 0;
    bus_last_valid_data = '0;
    for (int k = 0; k < 4; k++) begin
      bus_hist_data[k] = '0;
      bus_hist_valid[k] = 0;
    end
    core_fall = 0;
    core_rise = -1000;
    core_low = 1;
    axi_fall = 0;
    axi_rise = -1000;
    axi_low = 1;
    grant_window = 0;
    downsweep_max_latency = 0;
    downsweep_uncontended = 0;
    for (int k = 0; k < HISTORY; k++) begin
      upsweep_history[k] = 1;
      parent_credit_history[k] = 0;
    end
    last_flit_cycle = 0;
    root_shadow = '0;
    for (int l = 0; l < n_links; l++) begin
      partner_rst[l] = 1;
      partner_release_at[l] = -1;
      grant_first[l] = -1;
      grant_count[l] = 0;
      grant_last[l] = -1;
    end
    for (int i = 0; i < n_children; i++) begin
      for (int c = 0; c < n_contexts; c++) child_stamp[i][c] = 0;
    end
    bench_defaults();
    reset_bench_state();
  end

  // Link partners, parent and feeder as a test finds them
  task automatic bench_defaults();
    parent_auto = 1;
    parent_hold = 0;
    parent_delay_max = 0;
    parent_gate = 0;
    parent_quota = 0;
    parent_withheld = 0;
    bus_mode = 1;
    feed_on = 0;
    feed_target = 0;
    feed_started = 0;
    feed_len_mode = 0;
    feed_max_busy = CONTEXTS;
    feed_next_ctx = 0;
    feed_skip = '0;
    partner_offset_fixed = 99;
    partner_latency_fixed = 99;
    for (int l = 0; l < n_links; l++) begin
      child_answer[l] = 0;
      child_rate[l] = 100;
      child_pause[l] = 0;
      child_starved[l] = 0;
      child_sends[l] = 0;
      child_first_send[l] = -1;
      child_last_send[l] = -1;
      partner_slots[l] = (l == PARENT) ? 15 : 8;
      partner_loop[l] = 1;
      partner_hold_credits[l] = 0;
    end
    for (int i = 0; i < n_children; i++) child_random_order[i] = 0;
  endtask

  // Pin defaults at time zero
  initial begin
    rst_n = 0;
    axi_aresetn = 0;
    clk = 0;
    axi_aclk = 0;
    bus_in_valid = 0;
    bus_in_data = '0;
    scan_in = '0;
    scan_en = 0;
    axi_awaddr = '0;
    axi_awvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 0;
    axi_bready = 0;
    axi_araddr = '0;
    axi_arvalid = 0;
    axi_rready = 0;
    for (int l = 0; l < n_links; l++) begin
      ch_rx_valid[l] = 0;
      ch_rx_data[l] = '0;
      ch_rx_ctx[l] = '0;
      ch_rx_beat[l] = '0;
      ch_rx_last[l] = 0;
      ch_rx_op[l] = '0;
      ch_rx_tag[l] = TAG_NONE;
      ch_tx_credit[l] = 0;
    end
  end

  // Scan setup
  function automatic logic [63:0] expected_result(input int c, input int i, input int b, input int e);
    logic [63:0] acc;
    int upto;
    acc = offset_value[c][b][e];
    upto = child_op[c][i][3] ? i : i + 1;
    for (int k = 0; k < upto; k++) acc = combine(child_op[c][0][2:0], acc, contribution_word[c][k][b][e]);
    return acc;
  endfunction

  task automatic prepare_random_scan(input int c, input int len, input logic [2:0] op, input logic [7:0] exclusive, input bit root);
    context_length[c] = len;
    context_root[c] = root;
    use_planned_offset[c] = 0;
    use_case_words[c] = 0;
    for (int i = 0; i < n_children; i++) begin
      child_op[c][i] = {exclusive[i], op};
      for (int b = 0; b < n_beats; b++) begin
        contribution_word[c][i][b][0] = rand64();
        contribution_word[c][i][b][1] = rand64();
      end
    end
  endtask

  // Pushes the first beats of every child's contribution; the rest follow
  // with push_beats.
  task automatic launch_scan(input int c, input int first_beats, input logic [7:0] child_mask = 8'hff);
    logic [63:0] acc;
    `CHECK(!context_busy[c], ("scan launched on busy context %0d", c))
    context_busy[c] = 1;
    context_stopped[c] = 0;
    in_upsweep[c] = 0;
    children_done[c] = 0;
    totals_seen[c] = 0;
    first_total_cycle[c] = -1;
    complete_cycle[c] = -1;
    for (int b = 0; b < n_beats; b++) begin
      result_cycle[c][b] = -1;
      for (int e = 0; e < n_elements; e++) begin
        acc = contribution_word[c][0][b][e];
        for (int i = 1; i < n_children; i++) acc = combine(child_op[c][0][2:0], acc, contribution_word[c][i][b][e]);
        expected_total[c][b][e] = acc;
        if (context_root[c]) offset_value[c][b][e] = identity(child_op[c][0][2:0]);
      end
      offset_known[c][b] = context_root[c];
    end
    for (int i = 0; i < n_children; i++) begin
      results_seen[c][i] = 0;
      beats_queued[c][i] = 0;
    end
    scans_started++;
    for (int i = 0; i < n_children; i++) begin
      if (child_mask[i]) push_beats(c, i, first_beats);
    end
  endtask

  task automatic push_beats(input int c, input int i, input int count);
    flit_t f;
    if (child_queue[i][c].size() == 0) begin
      stamp_counter++;
      child_stamp[i][c] = stamp_counter;
    end
    for (int k = 0; k < count && beats_queued[c][i] < context_length[c]; k++) begin
      f.tag = TAG_SCAN;
      f.ctx = 4'(c);
      f.beat = 4'(beats_queued[c][i]);
      f.last = (beats_queued[c][i] == context_length[c] - 1);
      f.op = child_op[c][i];
      f.data = {contribution_word[c][i][beats_queued[c][i]][1], contribution_word[c][i][beats_queued[c][i]][0]};
      flit_push(i, c, f);
      beats_queued[c][i]++;
    end
  endtask

  task automatic push_raw(input int i, input int c, input int beat, input bit last, input logic [3:0] op);
    flit_t f;
    if (child_queue[i][c].size() == 0) begin
      stamp_counter++;
      child_stamp[i][c] = stamp_counter;
    end
    f.tag = TAG_RAW;
    f.ctx = 4'(c);
    f.beat = 4'(beat);
    f.last = last;
    f.op = op;
    f.data = rand128();
    flit_push(i, c, f);
  endtask

  task automatic push_offset(input int c, input int b, input int due, input bit tracked);
    timed_flit_t t;
    logic [63:0] v0;
    logic [63:0] v1;
    if (tracked && use_planned_offset[c]) begin
      v0 = planned_offset[c][b][0];
      v1 = planned_offset[c][b][1];
    end else begin
      v0 = rand64();
      v1 = rand64();
    end
    if (tracked) begin
      offset_value[c][b][0] = v0;
      offset_value[c][b][1] = v1;
      offset_known[c][b] = 1;
    end
    t.flit.tag = tracked ? TAG_SCAN : TAG_RAW;
    t.flit.ctx = 4'(c);
    t.flit.beat = 4'(b);
    t.flit.last = tracked ? (b == context_length[c] - 1) : 1'b0;
    t.flit.op = tracked ? {1'b1, child_op[c][0][2:0]} : 4'($urandom_range(15));
    t.flit.data = {v1, v0};
    t.due = due;
    parent_queue.push_back(t);
  endtask

  function automatic bit child_queues_empty();
    for (int i = 0; i < n_children; i++) begin
      for (int c = 0; c < n_contexts; c++) begin
        if (child_queue[i][c].size() != 0) return 0;
      end
    end
    return 1;
  endfunction

  function automatic int busy_count();
    int n;
    n = 0;
    for (int c = 0; c < n_contexts; c++) n += context_busy[c];
    return n;
  endfunction

  // Checks of the engine's outputs
  task automatic scan_finished(input int c);
    context_busy[c] = 0;
    in_upsweep[c] = 0;
    scans_done++;
  endtask

  task automatic check_result(input int i, input flit_t f);
    int c;
    int b;
    c = f.ctx;
    if (!context_busy[c] || context_stopped[c]) begin
      `CHECK(0, ("child %0d result on context %0d beat %0d that owes no results", i, c, f.beat))
      return;
    end
    b = results_seen[c][i];
    `CHECK(b < context_length[c], ("child %0d extra result beat on context %0d", i, c))
    if (b >= context_length[c]) return;
    `CHECK(f.beat == 4'(b), ("child %0d context %0d beat %0d, expected beat %0d", i, c, f.beat, b))
    `CHECK(offset_known[c][b], ("child %0d context %0d beat %0d result before its offset was sent", i, c, b))
    `CHECK(f.last == (b == context_length[c] - 1), ("child %0d context %0d beat %0d last %0d", i, c, b, f.last))
    `CHECK(f.op == child_op[c][i], ("child %0d context %0d beat %0d op %h, expected %h", i, c, b, f.op, child_op[c][i]))
    for (int e = 0; e < n_elements; e++) begin
      logic [63:0] want;
      logic [63:0] seen;
      want = expected_result(c, i, b, e);
      seen = f.data[64*e +: 64];
      `CHECK(seen == want, ("child %0d context %0d beat %0d element %0d result %h, expected %h", i, c, b, e, seen, want))
      if (use_case_words[c]) begin
        `CHECK(want == case_result[c][i][b][e], ("reference disagrees with the case file: child %0d context %0d beat %0d element %0d %h against %h", i, c, b, e, want, case_result[c][i][b][e]))
      end
    end
    if (result_cycle[c][b] < 0) begin
      result_cycle[c][b] = cycle;
      downsweep_done(c, b);
    end else begin
      `CHECK(result_cycle[c][b] == cycle, ("context %0d beat %0d reached child %0d in cycle %0d, others in %0d", c, b, i, cycle, result_cycle[c][b]))
    end
    results_checked++;
    results_seen[c][i]++;
    begin
      bit all_done;
      all_done = 1;
      for (int k = 0; k < n_children; k++) if (results_seen[c][k] < context_length[c]) all_done = 0;
      if (all_done) scan_finished(c);
    end
  endtask

  task automatic check_total(input flit_t f);
    int c;
    int b;
    c = f.ctx;
    if (!context_busy[c] || context_root[c]) begin
      `CHECK(0, ("total on context %0d beat %0d that owes no totals", c, f.beat))
      return;
    end
    b = totals_seen[c];
    `CHECK(b < context_length[c], ("extra total beat on context %0d", c))
    if (b >= context_length[c]) return;
    `CHECK(f.beat == 4'(b), ("total context %0d beat %0d, expected beat %0d", c, f.beat, b))
    `CHECK(f.last == (b == context_length[c] - 1), ("total context %0d beat %0d last %0d", c, b, f.last))
    `CHECK(f.op == {1'b1, child_op[c][0][2:0]}, ("total context %0d beat %0d op %h", c, b, f.op))
    for (int e = 0; e < n_elements; e++) begin
      `CHECK(f.data[64*e +: 64] == expected_total[c][b][e], ("total context %0d beat %0d element %0d %h, expected %h", c, b, e, f.data[64*e +: 64], expected_total[c][b][e]))
      if (use_case_words[c]) begin
        `CHECK(expected_total[c][b][e] == case_total[c][b][e], ("reference disagrees with the case file: total context %0d beat %0d element %0d", c, b, e))
      end
    end
    totals_checked++;
    if (b == 0) begin
      first_total_cycle[c] = cycle;
      first_total_times.push_back(cycle);
      for (int d = 0; d < n_contexts; d++) begin
        if (d != c && context_busy[d] && !context_root[d] && !context_stopped[d] && totals_seen[d] == 0 && complete_cycle[d] >= 0 && complete_cycle[d] + CROSSING_CYCLES < complete_cycle[c]) begin
          `CHECK(0, ("context %0d, complete in cycle %0d, entered the network before context %0d, complete in cycle %0d", c, complete_cycle[c], d, complete_cycle[d]))
        end
      end
    end
    if (b == context_length[c] - 1) begin
      if (cycle - first_total_cycle[c] + 1 > scan_cycles_max) scan_cycles_max = cycle - first_total_cycle[c] + 1;
      in_upsweep[c] = 0;
    end
    totals_seen[c]++;
    if (parent_auto && !context_stopped[c]) push_offset(c, b, cycle + 1 + $urandom_range(parent_delay_max), 1);
  endtask

  // Downsweep bound at the pins. An offset beat at the par_rx pins in the
  // cycle sampled by edge m is uncontended when no scan is in its upsweep in
  // any cycle from m-2 to m+5 (a scan is in its upsweep from the cycle in
  // which the last contribution beat of all eight children is at the chN_rx
  // pins until its last total is at the par_tx pins, or for a root scan until
  // its last result is at the chN_tx pins), when every child had granted the
  // engine more credits by edge m-2 than the engine has used or owes to
  // earlier offset beats, and when no earlier offset beat that is still
  // outstanding was contended. Its result beats must then be at the chN_tx
  // pins by edge m+5.
  function automatic bit upsweep_quiet(input int from, input int upto);
    for (int t = from; t <= upto; t++) begin
      if (upsweep_history[t % HISTORY]) return 0;
    end
    return 1;
  endfunction

  task automatic downsweep_arrival(input int c, input int b);
    downsweep_t d;
    int owed;
    d.ctx = c;
    d.beat = b;
    d.at = cycle;
    d.done = 0;
    d.done_at = -1;
    d.late_reported = 0;
    d.backlog_ok = 1;
    owed = 0;
    foreach (downsweep_beats[k]) begin
      if (!downsweep_beats[k].done) begin
        owed++;
        if (!(downsweep_beats[k].credit_ok && downsweep_beats[k].backlog_ok && upsweep_quiet(downsweep_beats[k].at - 2, cycle - 1))) d.backlog_ok = 0;
      end
    end
    d.credit_ok = 1;
    for (int i = 0; i < n_children; i++) begin
      if (granted_d2[i] - results_total[i] - owed < 1) d.credit_ok = 0;
    end
    downsweep_beats.push_back(d);
  endtask

  task automatic downsweep_done(input int c, input int b);
    foreach (downsweep_beats[k]) begin
      if (!downsweep_beats[k].done && downsweep_beats[k].ctx == c && downsweep_beats[k].beat == b) begin
        downsweep_beats[k].done = 1;
        downsweep_beats[k].done_at = cycle;
        return;
      end
    end
  endtask

  task automatic downsweep_monitor();
    int k;
    k = 0;
    while (k < downsweep_beats.size()) begin
      downsweep_t d;
      bit free_run;
      d = downsweep_beats[k];
      free_run = d.credit_ok && d.backlog_ok;
      if (d.done) begin
        if (free_run && upsweep_quiet(d.at - 2, d.done_at)) begin
          downsweep_uncontended++;
          if (d.done_at - d.at > downsweep_max_latency) downsweep_max_latency = d.done_at - d.at;
          `CHECK(d.done_at - d.at <= 5, ("uncontended offset context %0d beat %0d took %0d cycles", d.ctx, d.beat, d.done_at - d.at))
        end
        downsweep_beats.delete(k);
      end else begin
        if (cycle >= d.at + 5 && !d.late_reported && free_run && upsweep_quiet(d.at - 2, d.at + 5)) begin
          `CHECK(0, ("uncontended offset context %0d beat %0d at the pins in cycle %0d has no result after 5 cycles", d.ctx, d.beat, d.at))
          downsweep_beats[k].late_reported = 1;
        end
        k++;
      end
    end
  endtask

  task automatic downsweep_forget(input int c);
    int k;
    k = 0;
    while (k < downsweep_beats.size()) begin
      if (downsweep_beats[k].ctx == c) downsweep_beats.delete(k);
      else k++;
    end
  endtask

  // Clocks
  task automatic clock_loop();
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_aclk = ~axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  endtask

  // Drivers, between clock edges
  function automatic int pick_context(input int i);
    int best;
    int n;
    int choice;
    best = -1;
    if (child_random_order[i]) begin
      n = 0;
      for (int c = 0; c < n_contexts; c++) if (child_queue[i][c].size() != 0) n++;
      if (n == 0) return -1;
      choice = $urandom_range(n - 1);
      for (int c = 0; c < n_contexts; c++) begin
        if (child_queue[i][c].size() != 0) begin
          if (choice == 0) return c;
          choice--;
        end
      end
      return -1;
    end
    for (int c = 0; c < n_contexts; c++) begin
      if (child_queue[i][c].size() != 0 && (best < 0 || child_stamp[i][c] < child_stamp[i][best])) best = c;
    end
    return best;
  endfunction

  task automatic drive_idle_link(input int l);
    ch_rx_valid[l] = 0;
    ch_rx_tag[l] = TAG_NONE;
    ch_rx_data[l] = rand128();
    ch_rx_ctx[l] = 4'($urandom);
    ch_rx_beat[l] = 4'($urandom);
    ch_rx_last[l] = 1'($urandom);
    ch_rx_op[l] = 4'($urandom);
  endtask

  task automatic drive_flit(input int l, input flit_t f);
    ch_rx_valid[l] = 1;
    ch_rx_tag[l] = f.tag;
    ch_rx_data[l] = f.data;
    ch_rx_ctx[l] = f.ctx;
    ch_rx_beat[l] = f.beat;
    ch_rx_last[l] = f.last;
    ch_rx_op[l] = f.op;
    child_credits[l]--;
    child_sends[l]++;
    if (child_first_send[l] < 0) child_first_send[l] = cycle + 1;
    child_last_send[l] = cycle + 1;
  endtask

  task automatic mature_credits(input int l);
    while (child_credit_pending[l].size() != 0 && child_credit_pending[l][0] <= cycle) begin
      credit_pop(l);
      child_credits[l]++;
    end
  endtask

  task automatic drive_links();
    for (int l = 0; l < n_links; l++) begin
      if (partner_rst[l] && partner_release_at[l] >= 0 && cycle >= partner_release_at[l]) begin
        partner_rst[l] = 0;
        partner_release_at[l] = -1;
        for (int k = 0; k < partner_slots[l]; k++) grant_push(l, cycle + 1 + PARTNER_CREDIT_WAIT + k);
      end
    end
    for (int i = 0; i < n_children; i++) begin
      int c;
      drive_idle_link(i);
      if (partner_rst[i]) continue;
      mature_credits(i);
      c = pick_context(i);
      if (c < 0 || child_pause[i] || cycle + 1 < traffic_ok_cycle) continue;
      if (child_credits[i] <= 0) begin
        if (child_sends[i] > 0) child_starved[i]++;
        continue;
      end
      if ($urandom_range(99) >= child_rate[i]) continue;
      begin
        flit_t f;
        flit_pop(i, c, f);
        drive_flit(i, f);
      end
    end
    drive_idle_link(PARENT);
    if (!partner_rst[PARENT]) begin
      mature_credits(PARENT);
      if (parent_queue.size() != 0 && parent_queue[0].due <= cycle + 1 && !parent_hold && !child_pause[PARENT] && cycle + 1 >= traffic_ok_cycle) begin
        if (child_credits[PARENT] > 0) begin
          timed_flit_t head;
          head = parent_queue.pop_front();
          drive_flit(PARENT, head.flit);
        end else begin
          child_starved[PARENT]++;
        end
      end
    end
    for (int l = 0; l < n_links; l++) begin
      ch_tx_credit[l] = 0;
      if (partner_rst[l] || partner_hold_credits[l]) continue;
      if (partner_grant_due[l].size() != 0 && partner_grant_due[l][0] <= cycle + 1) begin
        grant_pop(l);
        ch_tx_credit[l] = 1;
      end
    end
  endtask

  task automatic drive_bus();
    if (cycle < 4) begin
      bus_in_valid = 0;
      return;
    end
    case (bus_mode)
      0: begin
        bus_in_valid = 0;
        bus_in_data = {16{$urandom}};
      end
      1: begin
        bus_in_valid = ($urandom_range(1) == 1);
        for (int k = 0; k < 16; k++) bus_in_data[32*k +: 32] = $urandom;
      end
      2: begin
        bus_in_valid = 1;
        bus_in_data = '0;
        bus_in_data[bus_walk % 512] = 1'b1;
        if (bus_walk >= 512) bus_in_data = ~bus_in_data;
        bus_walk = (bus_walk + 1) % 1024;
      end
      default: begin
        bus_in_valid = 1;
        for (int k = 0; k < 16; k++) bus_in_data[32*k +: 32] = $urandom;
      end
    endcase
  endtask

  always @(negedge clk) begin
    drive_links();
    drive_bus();
    feeder_step();
  end

  // Samplers, on the rising edge
  task automatic sample_contributions();
    for (int i = 0; i < n_children; i++) begin
      int c;
      if (!ch_rx_valid[i] || partner_rst[i]) continue;
      c = ch_rx_ctx[i];
      if (ch_rx_tag[i] == TAG_SCAN && context_busy[c] && ch_rx_last[i]) begin
        children_done[c]++;
        if (children_done[c] == CHILDREN && !context_stopped[c]) begin
          in_upsweep[c] = 1;
          complete_cycle[c] = cycle;
        end
      end
    end
  endtask

  task automatic sample_offsets();
    int c;
    if (!ch_rx_valid[PARENT] || partner_rst[PARENT]) return;
    c = ch_rx_ctx[PARENT];
    if (ch_rx_tag[PARENT] == TAG_SCAN && context_busy[c] && !context_stopped[c] && !context_root[c]) downsweep_arrival(c, ch_rx_beat[PARENT]);
  endtask

  task automatic sample_engine_flits();
    flit_t f;
    for (int l = 0; l < n_links; l++) begin
      if (partner_rst[l]) continue;
      if (!ch_tx_valid[l]) continue;
      f.tag = TAG_NONE;
      f.data = ch_tx_data[l];
      f.ctx = ch_tx_ctx[l];
      f.beat = ch_tx_beat[l];
      f.last = ch_tx_last[l];
      f.op = ch_tx_op[l];
      `CHECK(engine_credit[l] > 0, ("engine sent on link %0d without a credit", l))
      engine_credit[l]--;
      results_total[l]++;
      last_flit_cycle = cycle;
      if (l == PARENT) check_total(f);
      else check_result(l, f);
      if (l == PARENT && parent_gate) begin
        if (parent_quota > 0) begin
          parent_quota--;
          grant_push(l, cycle + partner_loop[l]);
        end else begin
          parent_withheld++;
        end
      end else begin
        grant_push(l, cycle + partner_loop[l]);
      end
    end

    // Taken before this edge's credit pulses, which the engine counts at this
    // edge, and a total that it loads at this edge is seen one edge later, so
    // this is what the engine held in the cycle that ends here.
    parent_credit_history[cycle % HISTORY] = engine_credit[PARENT];
    for (int l = 0; l < n_links; l++) begin
      if (ch_tx_credit[l] && !partner_rst[l]) begin
        engine_credit[l]++;
        granted_total[l]++;
        if (l == PARENT) last_flit_cycle = cycle;
      end
    end
  endtask

  task automatic sample_engine_credits();
    int slots;
    for (int l = 0; l < n_links; l++) begin
      slots = (l == PARENT) ? PARENT_RX_SLOTS : CHILD_RX_SLOTS;
      if (grant_window && cycle > core_rise && cycle <= core_rise + 26) begin
        int k;
        k = cycle - core_rise - 1;
        if (ch_rx_credit[l]) begin
          `CHECK(k >= 14, ("link %0d credit %0d cycles after the core reset rose", l, k))
          if (grant_count[l] > 0) begin
            `CHECK(grant_last[l] == k - 1, ("link %0d reset credits not in consecutive cycles (%0d after %0d)", l, k, grant_last[l]))
          end else begin
            grant_first[l] = k;
          end
          grant_count[l]++;
          grant_last[l] = k;
        end
        if (cycle == core_rise + 26) begin
          `CHECK(grant_first[l] >= 14 && grant_first[l] <= 17, ("link %0d first credit after reset in cycle %0d, expected 14 to 17", l, grant_first[l]))
          `CHECK(grant_count[l] == slots, ("link %0d returned %0d credits after reset, expected %0d", l, grant_count[l], slots))
        end
      end
      if (partner_rst[l]) begin
        `CHECK(core_low || !ch_rx_credit[l], ("link %0d credit %0d cycles after the core reset rose, while its partner is still in reset", l, cycle - core_rise - 1))
        continue;
      end
      if (ch_rx_credit[l]) begin
        credit_push(l, cycle + child_answer[l]);
        `CHECK(child_credits[l] + child_credit_pending[l].size() <= slots + child_extra_allow[l], ("link %0d holds %0d credits, more than the %0d slots", l, child_credits[l] + child_credit_pending[l].size(), slots))
      end
    end
    if (grant_window && cycle == core_rise + 26) grant_window = 0;
  endtask

  task automatic sample_reset_outputs();
    if (core_low && cycle >= core_fall + 5 || !core_low && cycle <= core_rise + 2 && cycle >= core_fall + 5) begin
      for (int l = 0; l < n_links; l++) begin
        `CHECK(!ch_tx_valid[l], ("link %0d transmits during the core reset", l))
        `CHECK(!ch_rx_credit[l], ("link %0d returns a credit during the core reset", l))
      end
    end
    if (!core_low && cycle > core_rise + 2 && cycle < core_rise + 10) begin
      for (int l = 0; l < n_links; l++) begin
        `CHECK(!ch_rx_credit[l], ("link %0d returns a credit %0d cycles after the core reset", l, cycle - core_rise - 1))
      end
    end
  endtask

  task automatic sample_bus();
    for (int k = 3; k > 0; k--) begin
      bus_hist_data[k] = bus_hist_data[k-1];
      bus_hist_valid[k] = bus_hist_valid[k-1];
    end
    bus_hist_data[0] = bus_in_data;
    bus_hist_valid[0] = bus_in_valid;
    if (cycle < 4) return;
    `CHECK(bus_out_valid === bus_hist_valid[2], ("bus_out_valid %b, bus_in_valid two cycles earlier %b", bus_out_valid, bus_hist_valid[2]))
    if (bus_hist_valid[2]) begin
      bus_last_valid_data = bus_hist_data[2];
      bus_known = 1;
      bus_words++;
    end
    if (bus_known) begin
      `CHECK(bus_out_data === bus_last_valid_data, ("bus_out_data differs from the bus word two cycles earlier in %0d bits", $countones(bus_out_data ^ bus_last_valid_data)))
    end
  endtask

  always @(posedge clk) begin
    bit active;
    cycle++;
    for (int l = 0; l < n_links; l++) begin
      granted_d2[l] = granted_d1[l];
      granted_d1[l] = granted_total[l];
    end
    active = 0;
    for (int c = 0; c < n_contexts; c++) if (in_upsweep[c]) active = 1;
    sample_contributions();
    for (int c = 0; c < n_contexts; c++) if (in_upsweep[c]) active = 1;
    sample_engine_flits();
    sample_offsets();
    sample_engine_credits();
    sample_reset_outputs();
    upsweep_history[cycle % HISTORY] = active;
    downsweep_monitor();
    sample_bus();
  end

  // Register port
  int axi_write_open;
  int axi_read_open;
  bit axi_unanswered;
  logic axi_bvalid_q;
  logic [1:0] axi_bresp_q;
  logic axi_rvalid_q;
  logic [31:0] axi_rdata_q;
  logic [1:0] axi_rresp_q;
  bit axi_bready_q;
  bit axi_rready_q;
  initial begin
    axi_write_open = 0;
    axi_read_open = 0;
    axi_unanswered = 0;
    axi_bvalid_q = 0;
    axi_rvalid_q = 0;
    axi_bresp_q = 0;
    axi_rresp_q = 0;
    axi_rdata_q = 0;
    axi_bready_q = 0;
    axi_rready_q = 0;
  end

  // A domain's internal reset asserts up to three of its edges after the pin
  // falls and clears the outputs on the next, so the register port is checked
  // from five axi_aclk edges (10 clk cycles) after its pin falls, and its ready
  // outputs from 4 clk cycles after the core reset asserts.
  always @(posedge axi_aclk) begin
    axi_cycle++;
    if (axi_low && cycle >= axi_fall + 10 || !axi_low && cycle <= axi_rise + 2 && cycle >= axi_fall + 10) begin
      `CHECK(!axi_awready && !axi_wready && !axi_arready && !axi_bvalid && !axi_rvalid, ("register port outputs active during its reset (awready %b wready %b arready %b bvalid %b rvalid %b, reset fell in cycle %0d)", axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_fall))
    end
    if (core_low && cycle >= core_fall + 9 || !core_low && cycle <= core_rise + 2 && cycle >= core_fall + 9) begin
      `CHECK(!axi_awready && !axi_wready && !axi_arready, ("register port ready during the core reset"))
    end
    if (!axi_low && cycle > axi_rise + 2) begin
      if (axi_bvalid_q && !axi_bready_q) begin
        `CHECK(axi_bvalid && axi_bresp == axi_bresp_q, ("write response dropped or changed before it was taken"))
      end
      if (axi_rvalid_q && !axi_rready_q) begin
        `CHECK(axi_rvalid && axi_rdata == axi_rdata_q && axi_rresp == axi_rresp_q, ("read data dropped or changed before it was taken"))
      end
      if (axi_bvalid && !axi_bvalid_q) begin
        `CHECK(axi_write_open > 0, ("write response without a write"))
        axi_unanswered = 0;
      end
      if (axi_rvalid && !axi_rvalid_q) begin
        `CHECK(axi_read_open > 0, ("read response without a read"))
        axi_unanswered = 0;
      end
      if (axi_awvalid && axi_awready || axi_arvalid && axi_arready) begin
        `CHECK(!axi_unanswered && axi_write_open == 0 && axi_read_open == 0, ("register port accepted a request with another one open"))
        `CHECK(!(axi_awvalid && axi_awready && axi_arvalid && axi_arready), ("register port accepted a read and a write in one cycle"))
        axi_unanswered = 1;
      end
      if (axi_awvalid && axi_awready) axi_write_open++;
      if (axi_arvalid && axi_arready) axi_read_open++;
      if (axi_bvalid && axi_bready) axi_write_open--;
      if (axi_rvalid && axi_rready) axi_read_open--;
    end else begin
      axi_write_open = 0;
      axi_read_open = 0;
      axi_unanswered = 0;
    end
    axi_bvalid_q = axi_bvalid;
    axi_bresp_q = axi_bresp;
    axi_rvalid_q = axi_rvalid;
    axi_rdata_q = axi_rdata;
    axi_rresp_q = axi_rresp;
    axi_bready_q = axi_bready;
    axi_rready_q = axi_rready;
  end

  // Master, one access at a time, served by its own process so that the many
  // callers stay small after Verilator inlines them.
  typedef struct packed {
    int kind;
    logic [11:0] waddr;
    logic [31:0] wdata;
    logic [3:0] strb;
    logic [11:0] raddr;
    int lead;
    int resp_wait;
  } axi_request_t;

  localparam int AXI_READ = 0;
  localparam int AXI_WRITE = 1;
  localparam int AXI_BOTH = 2;

  axi_request_t axi_requests [$];
  int axi_issued;
  int axi_served;
  int axi_result_write;
  int axi_result_read;
  logic [31:0] axi_result_data;

  task automatic axi_idle();
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    axi_bready = 0;
    axi_rready = 0;
  endtask

  task automatic axi_transfer(input axi_request_t r);
    bit writing;
    bit reading;
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    int aw_wait;
    int w_wait;
    int aw_at;
    int w_at;
    int b_count;
    int r_count;
    int guard;
    writing = (r.kind != AXI_READ);
    reading = (r.kind != AXI_WRITE);
    aw_done = !writing;
    w_done = !writing;
    b_done = !writing;
    ar_done = !reading;
    r_done = !reading;
    aw_wait = (r.lead < 0) ? -r.lead : 0;
    w_wait = (r.lead > 0) ? r.lead : 0;
    aw_at = -1;
    w_at = -1;
    b_count = 0;
    r_count = 0;
    guard = 0;
    axi_result_write = RESP_TIMEOUT;
    axi_result_read = RESP_TIMEOUT;
    axi_result_data = '0;
    @(posedge axi_aclk);
    @(negedge clk);
    axi_awaddr = r.waddr;
    axi_wdata = r.wdata;
    axi_wstrb = r.strb;
    axi_araddr = r.raddr;
    forever begin
      axi_awvalid = !aw_done && aw_wait == 0;
      axi_wvalid = !w_done && w_wait == 0;
      axi_arvalid = !ar_done;
      axi_bready = aw_done && w_done && !b_done && b_count >= r.resp_wait;
      axi_rready = ar_done && !r_done && r_count >= r.resp_wait;
      @(posedge axi_aclk);
      if (!axi_aresetn) begin
        if (!b_done) axi_result_write = RESP_ABORTED;
        if (!r_done) axi_result_read = RESP_ABORTED;
        @(negedge clk);
        axi_idle();
        return;
      end
      if (axi_awvalid && axi_awready) begin
        aw_done = 1;
        aw_at = axi_cycle;
      end
      if (axi_wvalid && axi_wready) begin
        w_done = 1;
        w_at = axi_cycle;
      end
      if (axi_arvalid && axi_arready) ar_done = 1;
      if (axi_bready && axi_bvalid) begin
        b_done = 1;
        axi_result_write = axi_bresp;
      end
      if (axi_rready && axi_rvalid) begin
        r_done = 1;
        axi_result_read = axi_rresp;
        axi_result_data = axi_rdata;
      end
      if (aw_wait > 0) aw_wait--;
      if (w_wait > 0) w_wait--;
      if (aw_done && w_done) b_count++;
      if (ar_done) r_count++;
      guard++;
      @(negedge clk);
      if (b_done && r_done) break;
      if (guard > 400) begin
        `CHECK(0, ("register access (write %h, read %h) not finished", r.waddr, r.raddr))
        break;
      end
    end
    axi_idle();
    axi_awaddr = 12'($urandom);
    axi_araddr = 12'($urandom);
    axi_wdata = $urandom;
    if (writing) begin
      `CHECK(aw_at == w_at, ("write to %h: AW accepted in cycle %0d and W in %0d", r.waddr, aw_at, w_at))
    end
  endtask

  initial begin
    axi_issued = 0;
    axi_served = 0;
    forever begin
      axi_request_t r;
      wait (axi_requests.size() != 0);
      r = axi_requests[0];
      axi_transfer(r);
      void'(axi_requests.pop_front());
      axi_served++;
    end
  end

  task automatic axi_call(input axi_request_t r, output int write_status, output int read_status, output logic [31:0] data);
    int id;
    axi_requests.push_back(r);
    axi_issued++;
    id = axi_issued;
    wait (axi_served >= id);
    write_status = axi_result_write;
    read_status = axi_result_read;
    data = axi_result_data;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, output int status, input int aw_lead = 0, input int b_wait = 0);
    axi_request_t r;
    int unused;
    logic [31:0] ignored;
    r.kind = AXI_WRITE;
    r.waddr = addr;
    r.wdata = data;
    r.strb = strb;
    r.raddr = '0;
    r.lead = aw_lead;
    r.resp_wait = b_wait;
    axi_call(r, status, unused, ignored);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output int status, input int r_wait = 0);
    axi_request_t r;
    int unused;
    r.kind = AXI_READ;
    r.waddr = '0;
    r.wdata = '0;
    r.strb = '0;
    r.raddr = addr;
    r.lead = 0;
    r.resp_wait = r_wait;
    axi_call(r, unused, status, data);
  endtask

  task automatic axi_write_read(input logic [11:0] waddr, input logic [31:0] wdata, input logic [11:0] raddr, output int write_status, output int read_status, output logic [31:0] data);
    axi_request_t r;
    r.kind = AXI_BOTH;
    r.waddr = waddr;
    r.wdata = wdata;
    r.strb = 4'hf;
    r.raddr = raddr;
    r.lead = 0;
    r.resp_wait = 0;
    axi_call(r, write_status, read_status, data);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hf);
    int status;
    axi_write(addr, data, strb, status);
    `CHECK(status == RESP_OKAY, ("write %h to %h responded %0d", data, addr, status))
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int status;
    axi_read(addr, data, status);
    `CHECK(status == RESP_OKAY, ("read of %h responded %0d", addr, status))
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] want, input string what);
    logic [31:0] seen;
    reg_read(addr, seen);
    `CHECK(seen === want, ("%s: register %h reads %h, expected %h", what, addr, seen, want))
  endtask

  task automatic set_root(input logic [15:0] value);
    root_shadow = value;
    reg_write(ADDR_ROOT, {16'h0, value});
  endtask

  // Feeder of random scans
  task automatic feeder_step();
    int c;
    int len;
    if (!feed_on || feed_started >= feed_target || busy_count() >= feed_max_busy) return;
    c = -1;
    for (int k = 0; k < n_contexts; k++) begin
      int probe;
      probe = (feed_next_ctx + k) % CONTEXTS;
      if (!context_busy[probe] && !feed_skip[probe]) begin
        c = probe;
        break;
      end
    end
    if (c < 0) return;
    feed_next_ctx = (c + 1) % CONTEXTS;
    case (feed_len_mode)
      0: len = BEATS;
      1: len = ($urandom_range(1) == 1) ? BEATS : 1;
      default: len = $urandom_range(BEATS, 1);
    endcase
    prepare_random_scan(c, len, 3'($urandom_range(5)), 8'($urandom), root_shadow[c]);
    launch_scan(c, BEATS);
    feed_started++;
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_all_done(input int limit, input string what);
    int waited;
    waited = 0;
    while ((busy_count() != 0 || !child_queues_empty() || parent_queue.size() != 0 || feed_on && feed_started < feed_target) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    `CHECK(waited < limit, ("%s: %0d scans still open after %0d cycles", what, busy_count(), limit))
    if (waited >= limit) begin
      for (int c = 0; c < n_contexts; c++) begin
        if (context_busy[c]) $display("  context %0d: length %0d, root %0d, totals %0d, results of child 0 %0d, children done %0d, stopped %0d",
          c, context_length[c], context_root[c], totals_seen[c], results_seen[c][0], children_done[c], context_stopped[c]);
      end
    end
  endtask

  task automatic wait_totals(input int c, input int limit);
    int waited;
    waited = 0;
    while (totals_seen[c] < context_length[c] && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    `CHECK(waited < limit, ("context %0d sent %0d of %0d totals", c, totals_seen[c], context_length[c]))
  endtask

  task automatic wait_queues_empty(input int limit);
    int waited;
    waited = 0;
    while ((!child_queues_empty() || parent_queue.size() != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    `CHECK(waited < limit, ("link partners still hold flits after %0d cycles", limit))
  endtask

  // Resets
  function automatic int pick_phase(input int phase);
    if (phase >= 0) return phase;
    return $urandom_range(PHASES - 1);
  endfunction

  // Both edges of a reset take the same place in the clock period, so that a
  // reset of the minimum length is exactly that long. A pin that moves just
  // before a rising edge may take one edge more to pass the synchronizer,
  // which zero-delay simulation never shows. The late capture place stands in
  // for it: the pin moves 3 ps after an axi_aclk rising edge and every check
  // counts from 3 ps before that edge, one clk cycle earlier.
  task automatic reset_phase_wait(input int length, input int phase, output int booked_back);
    real shift;
    shift = 0.0;
    booked_back = 0;
    @(negedge clk);
    case (phase)
      PHASE_FALLING: shift = 0.0;
      PHASE_BEFORE_CLK: shift = period_ns / 2.0 - EDGE_MARGIN_NS;
      PHASE_BEFORE_AXI: begin
        if ((axi_aclk == 1'b0) != (length % 2 == 0)) @(negedge clk);
        shift = period_ns / 2.0 - EDGE_MARGIN_NS;
      end
      PHASE_AFTER_CLK: shift = period_ns / 2.0 + EDGE_MARGIN_NS;
      PHASE_LATE_CAPTURE: begin
        if ((axi_aclk == 1'b0) != (length % 2 == 0)) @(negedge clk);
        shift = period_ns / 2.0 + EDGE_MARGIN_NS;
        booked_back = 1;
      end
      PHASE_RANDOM: begin
        shift = EDGE_MARGIN_NS + (period_ns / 2.0 - 2.0 * EDGE_MARGIN_NS) * real'($urandom_range(1000)) / 1000.0;
        if ($urandom_range(1) == 1) shift += period_ns / 2.0;
      end
      default: `CHECK(0, ("unknown reset placement %0d", phase))
    endcase
    if (shift > 0.0) #(shift);
  endtask

  task automatic core_reset(input int length, input int spread, input int phase = -1);
    int booked_back;
    reset_phase_wait(length, pick_phase(phase), booked_back);
    rst_n = 0;
    core_low = 1;
    core_fall = cycle - booked_back;
    for (int l = 0; l < n_links; l++) begin
      partner_rst[l] = 1;
      partner_release_at[l] = -1;
    end
    reset_bench_state();
    root_shadow = '0;
    // Partners leave reset up to spread cycles before or after the engine's pin,
    // and each one stays in reset for at least the minimum length itself. A
    // partner's own synchronizer then holds its logic for up to 3 more cycles.
    for (int l = 0; l < n_links; l++) begin
      int early;
      int offset;
      int latency;
      early = (spread < length - 8) ? spread : length - 8;
      offset = (spread > 0) ? $urandom_range(early + spread) - early : 0;
      if (partner_offset_fixed != 99) offset = (partner_offset_fixed < -early) ? -early : partner_offset_fixed;
      latency = (spread > 0) ? $urandom_range(3) : 0;
      if (partner_latency_fixed != 99) latency = partner_latency_fixed;
      partner_release_at[l] = core_fall + length + offset + latency;
    end
    #(length * period_ns);
    rst_n = 1;
    core_low = 0;
    core_rise = cycle - booked_back;
    traffic_ok_cycle = cycle + 32;
    grant_window = 1;
    for (int l = 0; l < n_links; l++) begin
      grant_first[l] = -1;
      grant_count[l] = 0;
      grant_last[l] = -1;
    end
  endtask

  task automatic axi_reset(input int length, input int phase = -1);
    int booked_back;
    reset_phase_wait(length, pick_phase(phase), booked_back);
    axi_aresetn = 0;
    axi_low = 1;
    axi_fall = cycle - booked_back;
    #(length * period_ns);
    axi_aresetn = 1;
    axi_low = 0;
    axi_rise = cycle - booked_back;
  endtask

  task automatic power_up(input int spread = 0);
    fork
      axi_reset(16);
      core_reset(16, spread);
    join
    wait_cycles(30);
  endtask

  task automatic both_resets(input int length, input int phase = -1);
    fork
      axi_reset(length, phase);
      core_reset(length, 7, phase);
    join
  endtask

  task automatic expect_clean_registers(input string what);
    expect_reg(ADDR_ERR_STATUS, 32'h0, what);
    expect_reg(ADDR_ERR_FIRST, 32'h0, what);
    expect_reg(ADDR_CTX_STOPPED, 32'h0, what);
  endtask

  task automatic expect_reset_registers(input string what);
    expect_reg(ADDR_ID, ID_VALUE, what);
    expect_reg(ADDR_ROOT, 32'h0, what);
    expect_reg(ADDR_CTX_CLEAR, 32'h0, what);
    expect_clean_registers(what);
    expect_reg(ADDR_CTX_BUSY, 32'h0, what);
  endtask

  task automatic quiet_links();
    for (int l = 0; l < n_links; l++) begin
      child_answer[l] = 0;
      child_rate[l] = 100;
      child_pause[l] = 0;
      partner_loop[l] = 1;
      partner_hold_credits[l] = 0;
    end
    for (int i = 0; i < n_children; i++) child_random_order[i] = 0;
  endtask

  task automatic random_links();
    for (int l = 0; l < n_links; l++) begin
      child_answer[l] = $urandom_range(2);
      child_rate[l] = $urandom_range(100, 60);
      partner_loop[l] = $urandom_range(3, 1);
    end
    for (int i = 0; i < n_children; i++) child_random_order[i] = 1;
  endtask

  task automatic run_random_scans(input int count, input int len_mode, input int limit, input string what);
    feed_len_mode = len_mode;
    feed_target = count;
    feed_started = 0;
    feed_on = 1;
    wait_all_done(limit, what);
    feed_on = 0;
  endtask

  task automatic start_scan(input int c, input int len, input logic [2:0] op, input logic [7:0] exclusive, input int first_beats = BEATS);
    prepare_random_scan(c, len, op, exclusive, root_shadow[c]);
    launch_scan(c, first_beats);
  endtask

  // Errors and their registers
  task automatic expect_error(input logic [8:0] required, input logic [8:0] allowed, input int kind, input int source, input int ctx, input logic [15:0] stopped, input string what);
    logic [31:0] status;
    logic [31:0] first;
    logic [31:0] want_first;
    reg_read(ADDR_ERR_STATUS, status);
    `CHECK((status[8:0] & required) == required && (status & ~{23'h0, allowed | required}) == 0, ("%s: ERR_STATUS %h, expected bits %h (allowed %h)", what, status, required, allowed))
    want_first = 32'h8000_0000 | (32'(kind) << 16) | (32'(source) << 8) | 32'(ctx);
    reg_read(ADDR_ERR_FIRST, first);
    `CHECK(first == want_first, ("%s: ERR_FIRST %h, expected %h", what, first, want_first))
    expect_reg(ADDR_CTX_STOPPED, {16'h0, stopped}, what);
  endtask

  task automatic clear_errors(input logic [15:0] contexts, input string what);
    reg_write(ADDR_ERR_STATUS, 32'h1ff);
    if (contexts != 0) reg_write(ADDR_CTX_CLEAR, {16'h0, contexts});
    wait_cycles(4);
    expect_clean_registers(what);
    begin
      logic [31:0] busy;
      reg_read(ADDR_CTX_BUSY, busy);
      `CHECK((busy[15:0] & contexts) == 0, ("%s: CTX_BUSY %h after the clear", what, busy))
    end
  endtask

  task automatic inject_credits(input int l, input int count);
    for (int k = 0; k < count; k++) grant_push(l, cycle + 2 + k);
  endtask

  task automatic check_one_scan(input int c, input int len, input string what);
    bit saved;
    saved = parent_auto;
    parent_auto = 1;
    start_scan(c, len, 3'($urandom_range(5)), 8'($urandom));
    wait_all_done(3000, what);
    parent_auto = saved;
  endtask

  // Every receive buffer is returned in full once the links are quiet.
  task automatic check_links_at_rest();
    wait_queues_empty(2000);
    wait_cycles(20);
    for (int l = 0; l < n_links; l++) begin
      int slots;
      slots = (l == PARENT) ? PARENT_RX_SLOTS : CHILD_RX_SLOTS;
      `CHECK(partner_rst[l] || child_credits[l] + child_credit_pending[l].size() == slots, ("link %0d holds %0d credits at the end, expected %0d", l, child_credits[l] + child_credit_pending[l].size(), slots))
    end
  endtask

  // With every partner holding back its credits, the engine must send exactly
  // as many flits on each link as it was granted, so none was lost in its reset.
  task automatic check_credit_census(input int root_ctx, input int plain_ctx, input string what);
    int held [LINKS];
    int sent [LINKS];
    logic [15:0] saved_root;
    wait_all_done(4000, what);
    wait_cycles(10);
    saved_root = root_shadow;
    set_root((saved_root & ~16'(1 << plain_ctx)) | 16'(1 << root_ctx));
    for (int l = 0; l < n_links; l++) begin
      partner_hold_credits[l] = 1;
      held[l] = engine_credit[l];
      sent[l] = results_total[l];
    end
    start_scan(root_ctx, BEATS, 3'($urandom_range(5)), 8'($urandom));
    start_scan(plain_ctx, BEATS, 3'($urandom_range(5)), 8'($urandom));
    wait_cycles(200);
    for (int l = 0; l < n_links; l++) begin
      int owed;
      int want;
      owed = (l == PARENT) ? BEATS : 2 * BEATS;
      want = (held[l] < owed) ? held[l] : owed;
      `CHECK(results_total[l] - sent[l] == want, ("%s: link %0d sent %0d flits on %0d granted credits", what, l, results_total[l] - sent[l], held[l]))
    end
    for (int l = 0; l < n_links; l++) partner_hold_credits[l] = 0;
    wait_all_done(4000, what);
    set_root(saved_root);
  endtask

  // Runs
  task automatic test_workload();
    partner_slots[PARENT] = 15;
    power_up();
    run_random_scans(180, 0, 20000, "workload");
    begin
      int count;
      longint span;
      count = first_total_times.size();
      `CHECK(scans_done == 180, ("workload finished %0d of 180 scans", scans_done))
      `CHECK(count > 20, ("workload saw %0d first totals", count))
      `CHECK(scan_cycles_max <= TOTALS_SPAN, ("totals of one scan took %0d cycles on par_tx with %0d lanes", scan_cycles_max, LANES))
      if (count > 20) begin
        span = first_total_times[count-1] - first_total_times[16];
        $display("FIGURE scan_cycles %0d", scan_cycles_max);
        $display("FIGURE sustained_cycles %0d", (span + (count - 17) / 2) / (count - 17));
      end
      $display("workload: %0d scans, %0d totals and %0d results checked", scans_done, totals_checked, results_checked);
    end
    expect_clean_registers("after the workload");
    expect_reg(ADDR_CTX_BUSY, 32'h0, "after the workload");
  endtask

  // Stored scans back to back
  // The parent grants no credits at first, so context 0's totals fill the
  // totals queue while contexts 1 to 3 are stored and wait for room. Each of
  // them needs only its own reads, and should enter the network right behind
  // the one before it once the credits come.
  task automatic test_stored_burst();
    partner_slots[PARENT] = 0;
    power_up();
    for (int c = 0; c < 4; c++) start_scan(c, BEATS, 3'($urandom_range(5)), 8'($urandom));
    wait_stored(2000, "stored burst");
    wait_cycles(20);
    `CHECK(totals_checked == 0, ("stored burst: %0d totals left before the parent granted a credit", totals_checked))

    inject_credits(PARENT, CREDIT_MAX);
    wait_all_done(4000, "stored burst");
    for (int c = 2; c < 4; c++) begin
      `CHECK(first_total_cycle[c] - first_total_cycle[c-1] == CROSSING_CYCLES,
        ("stored context %0d sent its first total %0d cycles after context %0d, expected %0d", c, first_total_cycle[c] - first_total_cycle[c-1], c - 1, CROSSING_CYCLES))
    end
    $display("stored burst: first totals in cycles %0d, %0d, %0d and %0d", first_total_cycle[0], first_total_cycle[1], first_total_cycle[2], first_total_cycle[3]);
    expect_clean_registers("after the stored burst");
  endtask

  // Stored scans enter in the order in which they turned ready. A 16-beat scan
  // with no parent credit fills the totals queue, so the one-beat scans behind
  // it are stored until credits come. Every child grants 15 credits, so each
  // child transmit counter rests at its maximum.
  task automatic age_round(input int order [$], input string what);
    int totals_before;
    power_up();
    totals_before = totals_checked;
    start_scan(order[0], BEATS, 3'($urandom_range(5)), 8'($urandom));
    for (int k = 1; k < order.size(); k++) start_scan(order[k], 1, 3'($urandom_range(5)), 8'($urandom));
    wait_stored(2000, what);
    wait_cycles(20);
    `CHECK(totals_checked == totals_before, ("%s: %0d totals left before the parent granted a credit", what, totals_checked - totals_before))

    inject_credits(PARENT, CREDIT_MAX);
    wait_all_done(4000, what);
    for (int k = 1; k < order.size(); k++) begin
      `CHECK(first_total_cycle[order[k]] > first_total_cycle[order[k-1]],
        ("%s: context %0d, ready after context %0d, sent its total in cycle %0d, before cycle %0d", what, order[k], order[k-1], first_total_cycle[order[k]], first_total_cycle[order[k-1]]))
    end
    expect_clean_registers(what);
  endtask

  task automatic test_age_order();
    int order [$];
    for (int i = 0; i < n_children; i++) partner_slots[i] = CREDIT_MAX;
    partner_slots[PARENT] = 0;

    // Rising and falling orders from two starts
    for (int round = 0; round < 4; round++) begin
      order = {};
      for (int k = 0; k < n_contexts; k++) begin
        case (round)
          0: order.push_back(k);
          1: order.push_back((k + 8) % CONTEXTS);
          2: order.push_back(CONTEXTS - 1 - k);
          default: order.push_back((CONTEXTS + 7 - k) % CONTEXTS);
        endcase
      end
      age_round(order, $sformatf("age order round %0d", round));
    end

    // Shuffled orders
    for (int round = 4; round < 10; round++) begin
      order = {};
      for (int k = 0; k < n_contexts; k++) order.push_back(k);
      order.shuffle();
      age_round(order, $sformatf("age order round %0d", round));
    end

    // Every pair j < c once as an older j followed directly by c. Only then
    // does the order rest on that one bit of the age matrix, because the
    // higher number wins between two contexts that do not beat each other.
    begin
      bit covered [CONTEXTS][CONTEXTS];
      int left;
      int round;
      left = 0;
      for (int j = 0; j < n_contexts; j++) begin
        for (int c = 0; c < n_contexts; c++) begin
          covered[j][c] = (c <= j);
          if (c > j) left++;
        end
      end
      round = 10;
      while (left > 0) begin
        bit used [CONTEXTS];
        int blocker;
        int fewest;
        blocker = 0;
        fewest = CONTEXTS;
        for (int k = 0; k < n_contexts; k++) begin
          int open;
          open = 0;
          for (int m = 0; m < n_contexts; m++) if (!covered[k < m ? k : m][k < m ? m : k] && k != m) open++;
          if (open < fewest) begin
            fewest = open;
            blocker = k;
          end
          used[k] = 0;
        end
        order = {};
        order.push_back(blocker);
        used[blocker] = 1;
        for (int j = 0; j < n_contexts; j++) begin
          for (int c = j + 1; c < n_contexts; c++) begin
            if (!covered[j][c] && !used[j] && !used[c]) begin
              order.push_back(j);
              order.push_back(c);
              used[j] = 1;
              used[c] = 1;
              covered[j][c] = 1;
              left--;
            end
          end
        end
        age_round(order, $sformatf("age order round %0d", round));
        round++;
      end
      $display("age order: %0d rounds", round);
    end
  endtask

  // Every beat sent so far has left the receive buffers
  task automatic wait_stored(input int limit, input string what);
    int waited;
    bit drained;
    waited = 0;
    drained = 0;
    while (!drained && waited < limit) begin
      @(negedge clk);
      waited++;
      drained = child_queues_empty();
      for (int i = 0; i < n_children; i++) begin
        if (child_credits[i] + child_credit_pending[i].size() != CHILD_RX_SLOTS) drained = 0;
      end
    end
    `CHECK(drained, ("%s: receive buffers still hold beats after %0d cycles", what, waited))
  endtask

  // Room for totals behind a parent that holds its credits back

  // A stored scan that waits behind a stream is picked in the stream's last U1
  // cycle, which comes this many cycles after the stream's first total is on
  // par_tx, and the stream's last HANDOVER_RESERVED totals are then still
  // reserved.
  localparam int HANDOVER_AFTER_FIRST_TOTAL = (LANES == 2) ? 10 : 25;
  localparam int HANDOVER_RESERVED = (LANES == 2) ? 5 : 3;

  int chain_ctx [$];
  int chain_length [$];
  bit chain_root [$];
  int chain_sent_base;
  int chain_granted_base;
  int room_exact_grants;
  int room_exact_seen;
  int room_short_grants;
  int room_full_queues;
  int room_largest_queue;

  task automatic release_parent_credits(input int count);
    for (int k = 0; k < count && parent_withheld > 0; k++) begin
      parent_withheld--;
      grant_push(PARENT, cycle + 1 + k);
    end
  endtask

  task automatic wait_quiet(input int quiet, input int limit, input string what);
    int waited;
    waited = 0;
    while ((cycle - last_flit_cycle < quiet || partner_grant_due[PARENT].size() != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    `CHECK(waited < limit, ("%s: links still busy after %0d cycles", what, limit))
  endtask

  // Every scan answered and every parent credit back with the engine
  task automatic wait_parent_settled(input string what);
    int waited;
    wait_all_done(4000, what);
    waited = 0;
    while ((engine_credit[PARENT] != partner_slots[PARENT] || partner_grant_due[PARENT].size() != 0) && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    `CHECK(waited < 100, ("%s: the engine holds %0d of the parent's %0d credits", what, engine_credit[PARENT], partner_slots[PARENT]))
  endtask

  // Two stored 16-beat scans, the second ready one cycle after the first, so
  // that it is picked in the first scan's last U1 cycle if there is room. The
  // engine starts with every credit, and the parent returns the credits of the
  // first scan's earliest totals only, so that the engine holds
  // HANDOVER_RESERVED - 1 + early credits at the handover. The parent then
  // returns the rest, or withholds them while a one-beat root scan behind the
  // second one shows whether it entered.
  task automatic room_handover(input int first, input int second, input int marker, input int early, input bit withhold);
    int waited;
    int handover;
    int held;
    int sent_base;
    string what;
    what = $sformatf("handover with %0d credits returned early%s", early, withhold ? " and the rest withheld" : "");
    set_root(16'(1 << marker));
    wait_parent_settled(what);
    sent_base = results_total[PARENT];
    parent_gate = 1;
    parent_quota = early;
    parent_withheld = 0;
    prepare_random_scan(first, BEATS, 3'($urandom_range(5)), 8'($urandom), 0);
    launch_scan(first, BEATS - 1);
    prepare_random_scan(second, BEATS, 3'($urandom_range(5)), 8'($urandom), 0);
    launch_scan(second, BEATS - 1);
    wait_stored(400, what);
    for (int i = 0; i < n_children; i++) push_beats(first, i, 1);
    for (int i = 0; i < n_children; i++) push_beats(second, i, 1);

    waited = 0;
    while (first_total_cycle[first] < 0 && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    `CHECK(waited < 400, ("%s: no total of the first scan", what))
    handover = first_total_cycle[first] + HANDOVER_AFTER_FIRST_TOTAL;
    while (cycle < handover - 1) @(negedge clk);

    // Credits released here reach the engine at the end of the handover cycle
    // at the earliest, too late for its pick.
    if (withhold) begin
      prepare_random_scan(marker, 1, 3'($urandom_range(5)), 8'($urandom), 1);
      launch_scan(marker, 1);
    end else begin
      release_parent_credits(parent_withheld);
      parent_gate = 0;
    end
    wait_cycles(2);
    held = parent_credit_history[handover % HISTORY];
    `CHECK(held == HANDOVER_RESERVED - 1 + early, ("%s: the engine held %0d credits at the handover, expected %0d", what, held, HANDOVER_RESERVED - 1 + early))

    if (!withhold) begin
      int gap;
      waited = 0;
      while (first_total_cycle[second] < 0 && waited < 400) begin
        @(negedge clk);
        waited++;
      end
      gap = first_total_cycle[second] - first_total_cycle[first];
      if (held >= HANDOVER_RESERVED) begin
        `CHECK(gap == CROSSING_CYCLES, ("%s: with %0d credits held the second scan sent its first total %0d cycles after the first's, expected %0d", what, held, gap, CROSSING_CYCLES))
      end else begin
        `CHECK(gap > CROSSING_CYCLES, ("%s: with %0d credits held the second scan followed at once (%0d cycles), though %0d totals were reserved", what, held, gap, HANDOVER_RESERVED))
      end
      $display("room handover: %0d credits held, first totals %0d cycles apart", held, gap);
    end else begin
      bit entered;
      int sent;
      int want_sent;
      int occupancy;
      wait_quiet(100, 1000, what);
      entered = !context_busy[marker] || totals_seen[second] > 0;
      sent = results_total[PARENT] - sent_base;
      want_sent = CREDIT_MAX + early;
      if (want_sent > (entered ? 2 : 1) * BEATS) want_sent = (entered ? 2 : 1) * BEATS;
      `CHECK(entered == (held >= HANDOVER_RESERVED), ("%s: with %0d credits held the second scan %s", what, held, entered ? "entered the network though its totals did not fit" : "did not enter the network, though its totals fit"))
      `CHECK(sent == want_sent, ("%s: %0d totals left, expected %0d", what, sent, want_sent))
      occupancy = (entered ? 2 : 1) * BEATS - sent;
      `CHECK(occupancy <= TOTALS_QUEUE_SLOTS && (occupancy == 0 || engine_credit[PARENT] == 0), ("%s: %0d totals wait in the engine with %0d credits held", what, occupancy, engine_credit[PARENT]))
      if (occupancy == TOTALS_QUEUE_SLOTS) room_full_queues++;
      $display("room handover: %0d credits held, parent withholding, second scan %s, %0d totals queued", held, entered ? "entered" : "waits", occupancy);
      release_parent_credits(parent_withheld);
      parent_gate = 0;
    end
    wait_all_done(4000, what);
  endtask

  // Scans of the chain that the room rule lets in with this many credits
  // granted since the chain began. Summed over the scans that entered,
  // reserved + length <= 16 + credits becomes lengths <= 16 + credits granted.
  function automatic int chain_entered(input int granted);
    int lengths;
    lengths = 0;
    foreach (chain_ctx[k]) begin
      if (!chain_root[k]) begin
        lengths += chain_length[k];
        if (lengths > TOTALS_QUEUE_SLOTS + granted) return k;
      end
    end
    return chain_ctx.size();
  endfunction

  // Scans of the chain seen to have entered, by their own output or by the
  // output of a scan behind them, since no scan passes an older one
  function automatic int chain_seen();
    int seen;
    seen = 0;
    foreach (chain_ctx[k]) begin
      if (!context_busy[chain_ctx[k]] || totals_seen[chain_ctx[k]] > 0 || results_seen[chain_ctx[k]][0] > 0) seen = k + 1;
    end
    return seen;
  endfunction

  // With the links quiet nothing is left in the network, so every total that
  // entered and has not left is in the totals queue.
  task automatic chain_check(input string what);
    int granted;
    int sent;
    int entered;
    int seen;
    int lengths_in;
    int lengths_seen;
    int want_sent;
    int earlier;
    int occupancy;
    granted = CREDIT_MAX + granted_total[PARENT] - chain_granted_base;
    sent = results_total[PARENT] - chain_sent_base;
    entered = chain_entered(granted);
    seen = chain_seen();
    lengths_in = 0;
    lengths_seen = 0;
    foreach (chain_ctx[k]) begin
      if (!chain_root[k] && k < entered) lengths_in += chain_length[k];
      if (!chain_root[k] && k < seen) lengths_seen += chain_length[k];
    end
    want_sent = (granted < lengths_in) ? granted : lengths_in;
    if (seen > entered) begin
      int lengths;
      lengths = lengths_in;
      if (!chain_root[entered]) lengths += chain_length[entered];
      `CHECK(0, ("%s: scan %0d of the chain (context %0d) entered the network with %0d credits granted, %0d short of its room", what, entered, chain_ctx[entered], granted, lengths - TOTALS_QUEUE_SLOTS - granted))
    end
    `CHECK(sent == want_sent, ("%s: %0d totals left on %0d credits granted, expected %0d", what, sent, granted, want_sent))
    earlier = 0;
    foreach (chain_ctx[k]) begin
      int c;
      int want;
      c = chain_ctx[k];
      if (k >= entered) break;
      if (chain_root[k]) begin
        `CHECK(!context_busy[c], ("%s: root scan %0d of the chain (context %0d) entered but has not finished", what, k, c))
      end else begin
        want = want_sent - earlier;
        if (want < 0) want = 0;
        if (want > chain_length[k]) want = chain_length[k];
        `CHECK(totals_seen[c] == want, ("%s: scan %0d of the chain (context %0d) sent %0d totals, expected %0d", what, k, c, totals_seen[c], want))
        earlier += chain_length[k];
      end
    end
    occupancy = lengths_seen - sent;
    `CHECK(occupancy <= TOTALS_QUEUE_SLOTS && (occupancy == 0 || engine_credit[PARENT] == 0), ("%s: %0d totals wait in the engine with %0d credits held", what, occupancy, engine_credit[PARENT]))
    if (occupancy > room_largest_queue) room_largest_queue = occupancy;
    if (occupancy == TOTALS_QUEUE_SLOTS) room_full_queues++;
  endtask

  // A chain of stored scans of one or 16 beats, root or not, on a parent that
  // withholds every credit and grants them a few at a time: one short of the
  // next scan's room and then the last one, or a small random number. The
  // first chain is fixed, with a root scan behind every 16-beat one after the
  // first, and its grants always stop one short and then give exactly the
  // room.
  task automatic room_chain(input int count, input int round);
    int order [CONTEXTS];
    logic [15:0] roots;
    string what;
    what = $sformatf("chain %0d", round);
    wait_parent_settled(what);
    for (int c = 0; c < n_contexts; c++) order[c] = c;
    for (int c = n_contexts - 1; c > 0; c--) begin
      int other;
      int swap;
      other = $urandom_range(c);
      swap = order[c];
      order[c] = order[other];
      order[other] = swap;
    end
    chain_ctx.delete();
    chain_length.delete();
    chain_root.delete();
    roots = '0;
    for (int k = 0; k < count; k++) begin
      bit root;
      int length;
      if (round == 0) begin
        root = (k > 1 && !chain_root[k - 1] && chain_length[k - 1] == BEATS);
        length = (root || k % 4 == 3) ? 1 : BEATS;
      end else begin
        root = (k > 0 && !chain_root[k - 1] && $urandom_range(1) == 1);
        length = (root || $urandom_range(2) == 0) ? 1 : BEATS;
      end
      chain_ctx.push_back(order[k]);
      chain_length.push_back(length);
      chain_root.push_back(root);
      roots[order[k]] = root;
    end
    set_root(roots);
    chain_sent_base = results_total[PARENT];
    chain_granted_base = granted_total[PARENT];
    parent_gate = 1;
    parent_quota = 0;
    parent_withheld = 0;

    foreach (chain_ctx[k]) begin
      prepare_random_scan(chain_ctx[k], chain_length[k], 3'($urandom_range(5)), 8'($urandom), chain_root[k]);
      launch_scan(chain_ctx[k], BEATS);
      wait_stored(600, what);
    end
    wait_quiet(100, 2000, what);

    begin
      bit short_last;
      short_last = 0;
      for (int step = 0; step < 40; step++) begin
        int granted;
        int entered;
        int lengths;
        int need;
        int grant;
        chain_check($sformatf("%s, step %0d", what, step));
        granted = CREDIT_MAX + granted_total[PARENT] - chain_granted_base;
        entered = chain_entered(granted);
        if (entered == chain_ctx.size()) break;
        lengths = 0;
        for (int k = 0; k <= entered; k++) if (!chain_root[k]) lengths += chain_length[k];
        need = lengths - TOTALS_QUEUE_SLOTS - granted;
        if (short_last || round == 0 && need == 1) grant = need;
        else if (need > 1 && (round == 0 || $urandom_range(1) == 1)) grant = need - 1;
        else grant = $urandom_range(5, 1);
        if (grant > parent_withheld) grant = parent_withheld;
        `CHECK(grant > 0, ("%s: the parent holds no credit to grant, %0d needed", what, need))
        short_last = (grant == need - 1);
        if (short_last) room_short_grants++;
        release_parent_credits(grant);
        wait_quiet(100, 2000, what);

        // A scan let in at exactly its room shows only by the output of the
        // scans behind it.
        if (grant == need) begin
          room_exact_grants++;
          if (chain_seen() > entered) room_exact_seen++;
        end
      end
    end
    chain_check($sformatf("%s, last step", what));
    release_parent_credits(parent_withheld);
    parent_gate = 0;
    wait_all_done(6000, what);
  endtask

  task automatic test_room_credits();
    power_up();
    room_exact_grants = 0;
    room_exact_seen = 0;
    room_short_grants = 0;
    room_full_queues = 0;
    room_largest_queue = 0;

    // The pick behind a stream, with credits one short of its room, exactly
    // its room and up to nine more, so that every bit of the credit count
    // takes part
    for (int early = 0; early < 10; early++) begin
      for (int withhold = 0; withhold < 2; withhold++) begin
        int first;
        int second;
        int marker;
        first = $urandom_range(CONTEXTS - 3);
        second = first + 1 + $urandom_range(CONTEXTS - 3 - first);
        marker = second + 1 + $urandom_range(CONTEXTS - 2 - second);
        room_handover(first, second, marker, early, withhold);
      end
    end

    for (int round = 0; round < 6; round++) room_chain((round == 0) ? 10 : $urandom_range(12, 4), round);
    set_root(16'h0);
    $display("room credits: %0d grants of exactly the room (%0d seen to let a scan in), %0d one credit short, %0d full queues, largest %0d",
      room_exact_grants, room_exact_seen, room_short_grants, room_full_queues, room_largest_queue);
    `CHECK(room_exact_seen > 0 && room_short_grants > 0, ("room credits: %0d grants of exactly the room seen to let a scan in, %0d one credit short", room_exact_seen, room_short_grants))
    `CHECK(room_full_queues > 0, ("room credits: the totals queue never filled"))
    expect_clean_registers("after the room cases");
    expect_reg(ADDR_CTX_BUSY, 32'h0, "after the room cases");
  endtask

  task automatic send_offsets(input int c, input int gap_min, input int gap_max);
    int due;
    due = cycle + 2;
    for (int b = 0; b < context_length[c]; b++) begin
      push_offset(c, b, due, 1);
      due += 1 + $urandom_range(gap_max, gap_min);
    end
  endtask

  task automatic test_downsweep();
    partner_slots[PARENT] = 15;
    power_up();
    for (int round = 0; round < 3; round++) begin
      parent_auto = 0;
      for (int c = 0; c < 8; c++) start_scan(c, BEATS, 3'($urandom_range(5)), 8'($urandom));
      for (int c = 0; c < 8; c++) wait_totals(c, 2000);
      wait_cycles(8);
      send_offsets(0, 7, 7);
      wait_cycles(130);
      send_offsets(1, 0, 0);
      wait_cycles(30);
      send_offsets(2, 0, 3);
      wait_cycles(60);
      send_offsets(3, 0, 0);
      send_offsets(4, 0, 0);
      wait_cycles(50);
      for (int b = 0; b < n_beats; b++) begin
        push_offset(5, b, cycle + 2 + 2 * b, 1);
        push_offset(6, b, cycle + 2 + 2 * b, 1);
        push_offset(7, b, cycle + 2 + 2 * b, 1);
      end
      wait_all_done(3000, "downsweep offsets held back");
    end
    parent_auto = 1;
    set_root(16'hc000);
    run_random_scans(40, 1, 6000, "downsweep with offsets at once");
    $display("FIGURE downsweep_cycles %0d", downsweep_max_latency);
    $display("downsweep: %0d uncontended offset beats, largest latency %0d cycles", downsweep_uncontended, downsweep_max_latency);
    `CHECK(downsweep_uncontended >= 300, ("only %0d uncontended offset beats were measured", downsweep_uncontended))
    expect_clean_registers("after the downsweep run");
  endtask

  // The parent has four slots and returns each credit 7 cycles after the total
  // was at its pins.
  task automatic test_mixed();
    logic [31:0] busy;
    partner_slots[PARENT] = 4;
    partner_loop[PARENT] = 7;
    power_up();
    random_links();
    partner_loop[PARENT] = 7;
    set_root(16'hf000);
    expect_reg(ADDR_ROOT, 32'h0000_f000, "ROOT written");
    parent_hold = 1;
    for (int c = 0; c < n_contexts; c++) start_scan(c, ($urandom_range(1) == 1) ? BEATS : 1, 3'($urandom_range(5)), 8'($urandom));
    for (int c = 0; c < 12; c++) wait_totals(c, 3000);
    reg_read(ADDR_CTX_BUSY, busy);
    `CHECK(busy[11:0] == 12'hfff, ("CTX_BUSY %h while twelve contexts wait for offsets", busy))
    parent_hold = 0;
    wait_all_done(4000, "all sixteen contexts");
    for (int round = 0; round < 3; round++) begin
      set_root(16'($urandom) & 16'hf0f0);
      run_random_scans(48, 1, 8000, "mixed traffic");
    end
    parent_delay_max = 12;
    run_random_scans(48, 2, 8000, "mixed traffic with slow offsets");
    expect_clean_registers("after mixed traffic");
    expect_reg(ADDR_CTX_BUSY, 32'h0, "after mixed traffic");
  endtask

  task automatic test_credit_loop();
    power_up();

    // Children 0 and 5 use each credit three cycles after it is at the pins, two
    // cycles later than a partner that registers the credit and the flit, as
    // child 2 does.
    child_answer[0] = 3;
    child_answer[5] = 3;
    child_answer[2] = 1;
    for (int c = 0; c < 4; c++) begin
      prepare_random_scan(c, BEATS, 3'($urandom_range(5)), 8'($urandom), 0);
      launch_scan(c, BEATS, 8'h25);
    end
    for (int i = 0; i < n_children; i++) begin
      child_starved[i] = 0;
      child_first_send[i] = -1;
    end
    wait_queues_empty(400);
    `CHECK(child_last_send[0] - child_first_send[0] + 1 == 64, ("child 0 answering late took %0d cycles for 64 beats", child_last_send[0] - child_first_send[0] + 1))
    `CHECK(child_last_send[5] - child_first_send[5] + 1 == 64, ("child 5 answering late took %0d cycles for 64 beats", child_last_send[5] - child_first_send[5] + 1))
    `CHECK(child_last_send[2] - child_first_send[2] + 1 == 64, ("child 2 took %0d cycles for 64 beats", child_last_send[2] - child_first_send[2] + 1))
    `CHECK(child_starved[0] == 0 && child_starved[5] == 0 && child_starved[2] == 0, ("children 0, 5 and 2 waited %0d, %0d and %0d cycles for credits", child_starved[0], child_starved[5], child_starved[2]))
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < n_children; i++) if (i != 0 && i != 5 && i != 2) push_beats(c, i, BEATS);
    end
    wait_all_done(3000, "late answering children");
    child_answer[0] = 0;
    child_answer[5] = 0;
    child_answer[2] = 0;
    run_random_scans(16, 1, 3000, "traffic after the late answering children");
  endtask

  task automatic test_credits();
    logic [31:0] status;
    power_up();

    // Over-credited child
    prepare_random_scan(4, BEATS, OP_SUM, 8'h00, 0);
    launch_scan(4, BEATS, 8'hfe);
    push_beats(4, 0, BEATS - 1);
    wait_queues_empty(400);
    wait_cycles(20);
    child_credits[0]++;
    child_extra_allow[0] = 1;
    push_beats(4, 0, 1);
    for (int b = 0; b < n_beats; b++) push_raw(0, 5, b, b == BEATS - 1, {1'b0, OP_SUM});
    wait_all_done(3000, "scan beside the over-credited child");
    wait_cycles(20);
    child_extra_allow[0] = 0;
    `CHECK(child_credits[0] + child_credit_pending[0].size() == CHILD_RX_SLOTS, ("over-credited child holds %0d credits after the overflow", child_credits[0] + child_credit_pending[0].size()))
    expect_error(9'h080, 9'h028, ERR_OVERFLOW, 0, 5, 16'h0020, "over-credited child");
    clear_errors(16'h0020, "after the overflow");
    prepare_random_scan(4, BEATS, OP_XOR, 8'h0f, 0);
    launch_scan(4, BEATS, 8'hfe);
    push_beats(4, 0, BEATS - 1);
    wait_queues_empty(400);
    wait_cycles(20);
    prepare_random_scan(5, BEATS, OP_MAX, 8'hf0, 0);
    launch_scan(5, BEATS, 8'h00);
    push_beats(4, 0, 1);
    push_beats(5, 0, BEATS);
    for (int i = 1; i < n_children; i++) push_beats(5, i, BEATS);
    wait_all_done(3000, "child link after the overflow");
    `CHECK(child_credits[0] + child_credit_pending[0].size() == CHILD_RX_SLOTS, ("child 0 holds %0d credits", child_credits[0] + child_credit_pending[0].size()))
    expect_clean_registers("after the overflow was cleared");

    // Slow credit loops everywhere
    for (int l = 0; l < n_links; l++) partner_loop[l] = 3;
    child_answer[PARENT] = 2;
    run_random_scans(32, 1, 6000, "slow credit loops");
    for (int l = 0; l < n_links; l++) begin
      int slots;
      slots = (l == PARENT) ? PARENT_RX_SLOTS : CHILD_RX_SLOTS;
      `CHECK(child_credits[l] + child_credit_pending[l].size() == slots, ("link %0d holds %0d credits at rest", l, child_credits[l] + child_credit_pending[l].size()))
    end
    reg_read(ADDR_ERR_STATUS, status);
    `CHECK(status == 0, ("ERR_STATUS %h after credit traffic", status))
  endtask

  task automatic test_errors();
    logic [31:0] value;
    power_up();
    parent_auto = 0;

    // Illegal ops
    for (int k = 0; k < 4; k++) begin
      logic [3:0] op;
      op = (k < 2) ? 4'(6 + k) : 4'(12 + k);
      push_raw(k, 3 + k, 0, 1, op);
      wait_cycles(30);
      expect_error(9'h001, 9'h000, ERR_ILLEGAL_OP, k, 3 + k, 16'(1 << (3 + k)), $sformatf("illegal op %0d", op));
      clear_errors(16'(1 << (3 + k)), "after an illegal op");
    end
    check_one_scan(5, BEATS, "scan after the illegal ops");

    // Op mismatch, in bits 2:0 and in one child's bit 3
    push_raw(0, 2, 0, 0, {1'b0, OP_MIN});
    wait_cycles(20);
    push_raw(1, 2, 0, 0, {1'b0, OP_MAX});
    wait_cycles(30);
    expect_error(9'h002, 9'h000, ERR_OP_MISMATCH, 1, 2, 16'h0004, "op mismatch between children");
    clear_errors(16'h0004, "after the op mismatch");
    push_raw(2, 9, 0, 0, {1'b0, OP_AND});
    push_raw(2, 9, 1, 1, {1'b1, OP_AND});
    wait_cycles(30);
    expect_error(9'h002, 9'h000, ERR_OP_MISMATCH, 2, 9, 16'h0200, "op bit 3 changed within a contribution");
    clear_errors(16'h0200, "after the op bit 3 mismatch");

    // Length
    push_raw(0, 7, 0, 0, {1'b0, OP_OR});
    push_raw(0, 7, 1, 1, {1'b0, OP_OR});
    wait_cycles(20);
    push_raw(1, 7, 0, 1, {1'b0, OP_OR});
    wait_cycles(30);
    expect_error(9'h004, 9'h000, ERR_LENGTH, 1, 7, 16'h0080, "contribution shorter than the first");
    clear_errors(16'h0080, "after the length error");
    push_raw(3, 8, 0, 0, {1'b0, OP_OR});
    push_raw(3, 8, 1, 1, {1'b0, OP_OR});
    wait_cycles(20);
    push_raw(6, 8, 0, 0, {1'b0, OP_OR});
    push_raw(6, 8, 1, 0, {1'b0, OP_OR});
    push_raw(6, 8, 2, 1, {1'b0, OP_OR});
    wait_cycles(30);
    expect_error(9'h004, 9'h000, ERR_LENGTH, 6, 8, 16'h0100, "contribution longer than the first");
    clear_errors(16'h0100, "after the second length error");
    // A contribution that runs past the known length without a last beat is
    // stopped at the first beat beyond it, not at beat 15, for every child
    for (int i = 0; i < n_children; i++) begin
      int other;
      int c;
      other = (i + 3) % n_children;
      c = (10 + i) % n_contexts;
      push_raw(other, c, 0, 0, {1'b0, OP_XOR});
      push_raw(other, c, 1, 1, {1'b0, OP_XOR});
      wait_cycles(20);
      push_raw(i, c, 0, 0, {1'b0, OP_XOR});
      push_raw(i, c, 1, 0, {1'b0, OP_XOR});
      wait_cycles(20);
      expect_reg(ADDR_ERR_STATUS, 32'h0, $sformatf("child %0d's beat at the known length without a last beat", i));
      push_raw(i, c, 2, 0, {1'b0, OP_XOR});
      wait_cycles(30);
      expect_error(9'h004, 9'h000, ERR_LENGTH, i, c, 16'(1 << c),
        $sformatf("child %0d's beat beyond the known length without a last beat", i));
      clear_errors(16'(1 << c), "after the beat beyond the known length");
    end

    // Length on every context
    for (int c = 0; c < n_contexts; c++) begin
      push_raw(0, c, 0, 0, {1'b0, OP_SUM});
      push_raw(0, c, 1, 1, {1'b0, OP_SUM});
    end
    wait_cycles(60);
    for (int c = 0; c < n_contexts; c++) begin
      for (int b = 0; b < 3; b++) push_raw(1, c, b, b == 2, {1'b0, OP_SUM});
    end
    wait_cycles(80);
    expect_error(9'h004, 9'h000, ERR_LENGTH, 1, 0, 16'hffff, "contributions longer than the first on every context");
    clear_errors(16'hffff, "after the length errors on every context");

    // First beats of one cycle on a free context. The lowest child sets the
    // op, and every higher child that differs is an op mismatch.
    // Each op of the lowest child differs from the others' OP_SUM in one bit.
    for (int step = 0; step < 3 * (n_children - 1); step++) begin
      logic [31:0] first;
      logic [2:0] lowest_op;
      int j;
      j = step % (n_children - 1);
      lowest_op = (step < n_children - 1) ? OP_MIN : (step < 2 * (n_children - 1)) ? OP_MAX : OP_OR;
      for (int i = j; i < n_children; i++) push_raw(i, j + 2, 0, 0, {1'b0, (i == j) ? lowest_op : OP_SUM});
      wait_cycles(30);
      expect_reg(ADDR_ERR_STATUS, 32'h002, $sformatf("first beats of one cycle from child %0d up", j));
      expect_reg(ADDR_CTX_STOPPED, 32'(1 << (j + 2)), $sformatf("first beats of one cycle from child %0d up", j));
      reg_read(ADDR_ERR_FIRST, first);
      `CHECK(first[31] && first[19:16] == 4'(ERR_OP_MISMATCH) && first[11:8] > 4'(j) && first[3:0] == 4'(j + 2),
        ("first beats of one cycle from child %0d up: ERR_FIRST %h", j, first))
      clear_errors(16'(1 << (j + 2)), "after the first beats of one cycle");
    end

    // Op mismatch between two first beats of one cycle, for every pair j < i
    // Only j and i send, so child i is checked against child j alone. On the
    // gathering context a third child set the op earlier and j repeats it.
    begin
      int pair;
      pair = 0;
      for (int i = 1; i < n_children; i++) begin
        for (int j = 0; j < i; j++) begin
          logic [2:0] reference_op;
          logic [2:0] other_op;
          int earlier;
          int free_ctx;
          int gathering_ctx;
          reference_op = ((pair / 3) % 2 == 1) ? OP_MIN : OP_SUM;
          other_op = reference_op ^ 3'(1 << (pair % 3));
          free_ctx = pair % CONTEXTS;
          gathering_ctx = (pair + 8) % CONTEXTS;
          earlier = (i + 1) % n_children;
          if (earlier == j) earlier = (earlier + 1) % n_children;

          push_raw(j, free_ctx, 0, 0, {1'b0, reference_op});
          push_raw(i, free_ctx, 0, 0, {1'b0, other_op});
          wait_cycles(10);
          expect_error(9'h002, 9'h000, ERR_OP_MISMATCH, i, free_ctx, 16'(1 << free_ctx),
            $sformatf("first beats of children %0d and %0d on a free context", j, i));
          reg_write(ADDR_ERR_STATUS, 32'h1ff);
          reg_write(ADDR_CTX_CLEAR, 32'(1 << free_ctx));

          push_raw(earlier, gathering_ctx, 0, 0, {1'b0, reference_op});
          wait_cycles(6);
          push_raw(j, gathering_ctx, 0, 0, {1'b0, reference_op});
          push_raw(i, gathering_ctx, 0, 0, {1'b0, other_op});
          wait_cycles(10);
          expect_error(9'h002, 9'h000, ERR_OP_MISMATCH, i, gathering_ctx, 16'(1 << gathering_ctx),
            $sformatf("first beats of children %0d and %0d after child %0d", j, i, earlier));
          reg_write(ADDR_ERR_STATUS, 32'h1ff);
          reg_write(ADDR_CTX_CLEAR, 32'(1 << gathering_ctx));
          pair++;
        end
      end
      wait_cycles(4);
      expect_clean_registers("after the first beats of two children");
      expect_reg(ADDR_CTX_BUSY, 32'h0, "after the first beats of two children");
    end

    // Order
    push_raw(3, 10, 0, 0, {1'b1, OP_SUM});
    push_raw(3, 10, 2, 1, {1'b1, OP_SUM});
    wait_cycles(30);
    expect_error(9'h008, 9'h000, ERR_ORDER, 3, 10, 16'h0400, "beat out of order");
    clear_errors(16'h0400, "after the order error");

    // Beat 15 without last
    for (int b = 0; b < n_beats; b++) push_raw(4, 11, b, 0, {1'b0, OP_XOR});
    wait_cycles(60);
    expect_error(9'h010, 9'h000, ERR_NO_LAST, 4, 11, 16'h0800, "beat 15 without last");
    clear_errors(16'h0800, "after the missing last");
    check_one_scan(11, BEATS, "scan after the missing last");

    // Not gathering: a second contribution from a child that is done
    push_raw(5, 12, 0, 1, {1'b0, OP_SUM});
    wait_cycles(20);
    push_raw(5, 12, 0, 1, {1'b0, OP_SUM});
    wait_cycles(30);
    expect_error(9'h020, 9'h000, ERR_NOT_GATHERING, 5, 12, 16'h1000, "second contribution from one child");
    clear_errors(16'h1000, "after the second contribution");

    // Not gathering on a context that waits for offsets, whose clear waits for them
    start_scan(13, BEATS, OP_MIN, 8'h55);
    wait_totals(13, 2000);
    push_raw(6, 13, 0, 1, {1'b0, OP_MIN});
    wait_cycles(30);
    context_stopped[13] = 1;
    expect_error(9'h020, 9'h000, ERR_NOT_GATHERING, 6, 13, 16'h2000, "beat on a context that waits for offsets");
    reg_write(ADDR_ERR_STATUS, 32'h1ff);
    reg_write(ADDR_CTX_CLEAR, 32'h2000);
    wait_cycles(10);
    expect_reg(ADDR_CTX_STOPPED, 32'h2000, "cleared context that still owes 16 offsets");
    for (int b = 0; b < 6; b++) push_offset(13, b, cycle + 1, 0);
    wait_cycles(40);
    expect_reg(ADDR_CTX_STOPPED, 32'h2000, "cleared context that still owes 10 offsets");
    expect_reg(ADDR_CTX_BUSY, 32'h2000, "cleared context that still owes 10 offsets");
    for (int b = 6; b < n_beats; b++) push_offset(13, b, cycle + 1, 0);
    wait_cycles(40);
    expect_reg(ADDR_CTX_STOPPED, 32'h0, "cleared context after its owed offsets");
    expect_reg(ADDR_CTX_BUSY, 32'h0, "cleared context after its owed offsets");
    expect_clean_registers("offsets of a cleared context discarded");
    scan_finished(13);
    parent_auto = 1;
    check_one_scan(13, BEATS, "scan after the owed offsets");
    parent_auto = 0;

    // Early offsets: free context, gathering context, root context, out of order
    push_offset(14, 0, cycle + 1, 0);
    wait_cycles(30);
    expect_error(9'h040, 9'h000, ERR_EARLY_OFFSET, SOURCE_PARENT, 14, 16'h4000, "offset for a free context");
    clear_errors(16'h4000, "after the offset for a free context");
    push_raw(2, 15, 0, 0, {1'b0, OP_SUM});
    wait_cycles(20);
    push_offset(15, 0, cycle + 1, 0);
    wait_cycles(30);
    expect_error(9'h040, 9'h000, ERR_EARLY_OFFSET, SOURCE_PARENT, 15, 16'h8000, "offset for a gathering context");
    clear_errors(16'h8000, "after the offset for a gathering context");
    set_root(16'h0001);
    prepare_random_scan(0, 4, OP_AND, 8'h0, 1);
    launch_scan(0, 4, 8'h7f);
    wait_cycles(30);
    push_offset(0, 0, cycle + 1, 0);
    wait_cycles(30);
    context_stopped[0] = 1;
    expect_error(9'h040, 9'h000, ERR_EARLY_OFFSET, SOURCE_PARENT, 0, 16'h0001, "offset for a root context");
    reg_write(ADDR_ERR_STATUS, 32'h1ff);
    reg_write(ADDR_CTX_CLEAR, 32'h0001);
    wait_cycles(10);
    scan_finished(0);
    expect_clean_registers("after the offset for a root context");
    expect_reg(ADDR_CTX_BUSY, 32'h0, "after the offset for a root context");
    set_root(16'h0000);
    start_scan(1, 2, OP_SUM, 8'h0);
    wait_totals(1, 2000);
    push_offset(1, 1, cycle + 1, 0);
    wait_cycles(30);
    context_stopped[1] = 1;
    expect_error(9'h040, 9'h000, ERR_EARLY_OFFSET, SOURCE_PARENT, 1, 16'h0002, "offset out of order");
    for (int b = 0; b < 2; b++) push_offset(1, b, cycle + 1, 0);
    wait_cycles(30);
    reg_write(ADDR_ERR_STATUS, 32'h1ff);
    reg_write(ADDR_CTX_CLEAR, 32'h0002);
    wait_cycles(10);
    scan_finished(1);
    expect_reg(ADDR_CTX_STOPPED, 32'h0, "after the offset out of order and the clear");
    expect_reg(ADDR_CTX_BUSY, 32'h0, "after the offset out of order and the clear");

    // Credit beyond the counter, from a child and from the parent
    reg_write(ADDR_ERR_STATUS, 32'h1ff);
    inject_credits(3, 8);
    wait_cycles(20);
    expect_error(9'h100, 9'h000, ERR_CREDIT, 3, 0, 16'h0000, "child credit beyond 15");
    clear_errors(16'h0, "after the child credit error");
    inject_credits(PARENT, 1);
    wait_cycles(20);
    expect_error(9'h100, 9'h000, ERR_CREDIT, SOURCE_PARENT, 0, 16'h0000, "parent credit beyond 15");

    // ERR_FIRST keeps the first error, and wstrb selects the bytes a clear acts on
    push_raw(0, 4, 0, 1, 4'd7);
    wait_cycles(30);
    reg_read(ADDR_ERR_STATUS, value);
    `CHECK(value == 32'h101, ("ERR_STATUS %h with a credit and an illegal op error", value))
    expect_reg(ADDR_ERR_FIRST, 32'h8000_0000 | (ERR_CREDIT << 16) | (SOURCE_PARENT << 8), "first of two errors");
    reg_write(ADDR_ERR_STATUS, 32'h1ff, 4'b0001);
    expect_reg(ADDR_ERR_STATUS, 32'h100, "clear of byte 0 only");
    expect_reg(ADDR_ERR_FIRST, 32'h8000_0000 | (ERR_CREDIT << 16) | (SOURCE_PARENT << 8), "ERR_FIRST with a bit still set");
    reg_write(ADDR_ERR_STATUS, 32'h0, 4'b1111);
    expect_reg(ADDR_ERR_STATUS, 32'h100, "write of zeros to ERR_STATUS");
    reg_write(ADDR_ERR_STATUS, 32'h1ff, 4'b0010);
    expect_reg(ADDR_ERR_STATUS, 32'h0, "clear of byte 1");
    expect_reg(ADDR_ERR_FIRST, 32'h0, "ERR_FIRST after every bit is clear");
    reg_write(ADDR_CTX_CLEAR, 32'h0010, 4'b0010);
    expect_reg(ADDR_CTX_STOPPED, 32'h0010, "CTX_CLEAR with the wrong byte strobe");
    reg_write(ADDR_CTX_CLEAR, 32'h0010, 4'b0001);
    wait_cycles(4);
    expect_reg(ADDR_CTX_STOPPED, 32'h0, "CTX_CLEAR of context 4");

    // Offsets of a stopped context do not wait for child credits or block others
    parent_auto = 0;
    start_scan(6, BEATS, OP_SUM, 8'h0f);
    start_scan(7, BEATS, OP_XOR, 8'hf0);
    wait_totals(6, 2000);
    wait_totals(7, 2000);
    push_raw(7, 6, 0, 1, {1'b0, OP_SUM});
    wait_cycles(30);
    context_stopped[6] = 1;
    for (int i = 0; i < n_children; i++) partner_hold_credits[i] = 1;
    set_root(16'h0100);
    start_scan(8, BEATS, OP_OR, 8'h00);
    wait_cycles(80);
    `CHECK(results_seen[8][0] == 8, ("root scan used %0d child credits, expected the 8 granted", results_seen[8][0]))
    for (int b = 0; b < n_beats; b++) push_offset(6, b, cycle + 1, 0);
    wait_cycles(60);
    `CHECK(parent_queue.size() == 0 && child_credits[PARENT] + child_credit_pending[PARENT].size() == PARENT_RX_SLOTS, ("offsets of a stopped context not consumed without child credits: %0d queued, %0d credits", parent_queue.size(), child_credits[PARENT]))
    send_offsets(7, 0, 0);
    wait_cycles(10);
    for (int i = 0; i < n_children; i++) partner_hold_credits[i] = 0;
    wait_cycles(100);
    reg_write(ADDR_CTX_CLEAR, 32'h0040);
    wait_cycles(10);
    scan_finished(6);
    wait_all_done(2000, "context beside a stopped one");
    expect_error(9'h020, 9'h000, ERR_NOT_GATHERING, 7, 6, 16'h0000, "stopped context with its offsets");
    set_root(16'h0000);
    clear_errors(16'h0, "after the stopped context");

    // ROOT written during a scan, both ways, and a clear of a healthy scan
    start_scan(9, BEATS, OP_MAX, 8'h81, 1);
    wait_cycles(20);
    set_root(16'h0200);
    for (int i = 0; i < n_children; i++) push_beats(9, i, BEATS);
    parent_auto = 1;
    wait_all_done(2000, "ROOT set during a scan");
    `CHECK(totals_seen[9] == BEATS, ("scan that started without ROOT sent %0d totals", totals_seen[9]))
    prepare_random_scan(10, BEATS, OP_MIN, 8'h18, 1);
    root_shadow = 16'h0400;
    reg_write(ADDR_ROOT, 32'h0400);
    launch_scan(10, 1);
    wait_cycles(20);
    set_root(16'h0000);
    for (int i = 0; i < n_children; i++) push_beats(10, i, BEATS);
    wait_cycles(5);
    reg_write(ADDR_CTX_CLEAR, 32'h0400);
    wait_all_done(2000, "ROOT cleared during a scan");
    expect_clean_registers("after ROOT writes during scans");

    // Every child stops every context once, eight contexts a round
    for (int round = 0; round < CONTEXTS; round++) begin
      logic [15:0] mask;
      mask = '0;
      for (int i = 0; i < n_children; i++) begin
        push_raw(i, (i + round) % CONTEXTS, 0, 1, 4'(6 + (i % 2)));
        mask[(i + round) % CONTEXTS] = 1'b1;
      end
      wait_cycles(24);
      expect_reg(ADDR_ERR_STATUS, 32'h001, $sformatf("illegal ops of round %0d", round));
      expect_reg(ADDR_CTX_STOPPED, {16'h0, mask}, $sformatf("illegal ops of round %0d", round));
      clear_errors(mask, $sformatf("after the illegal ops of round %0d", round));
    end

    // Parent overflow: with no child credits the offsets stay in the parent
    // buffer, and one credit too many sends a ninth. The beats after the
    // dropped one are out of order, which may also raise EARLY_OFFSET, and the
    // context owes an offset that never comes, so a core reset recovers.
    parent_auto = 0;
    start_scan(12, BEATS, OP_AND, 8'h3c);
    wait_totals(12, 2000);
    for (int i = 0; i < n_children; i++) partner_hold_credits[i] = 1;
    set_root(16'h0800);
    start_scan(11, BEATS, OP_XOR, 8'h00);
    wait_cycles(80);
    context_stopped[12] = 1;
    for (int b = 0; b < BEATS; b++) push_offset(12, b, cycle + 1, 0);
    wait_cycles(30);
    `CHECK(child_credits[PARENT] == 0 && parent_queue.size() == 8, ("parent holds %0d credits and %0d offsets before the overflow", child_credits[PARENT], parent_queue.size()))
    child_credits[PARENT]++;
    child_extra_allow[PARENT] = 1;
    wait_cycles(20);
    expect_error(9'h080, 9'h040, ERR_OVERFLOW, SOURCE_PARENT, 12, 16'h1000, "offset into a full parent buffer");
    for (int i = 0; i < n_children; i++) partner_hold_credits[i] = 0;
    wait_cycles(100);
    `CHECK(results_seen[11][0] == BEATS, ("root scan beside the parent overflow gave %0d results", results_seen[11][0]))
    `CHECK(child_credits[PARENT] + child_credit_pending[PARENT].size() == PARENT_RX_SLOTS, ("parent holds %0d credits after the overflow", child_credits[PARENT] + child_credit_pending[PARENT].size()))
    child_extra_allow[PARENT] = 0;
    core_reset(8, 7);
    wait_cycles(30);
    parent_auto = 1;
    run_random_scans(16, 1, 3000, "traffic after the error cases");
    expect_clean_registers("at the end of the error cases");
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int status;
    power_up(7);
    random_links();
    for (int round = 0; round < 6; round++) begin
      int length;
      int spread;
      length = (round % 2 == 0) ? 8 : $urandom_range(40, 9);
      spread = (round == 1) ? 0 : 8;
      set_root(16'($urandom));
      push_offset(round + 2, 0, cycle + 1, 0);
      feed_skip = 16'(1 << (round + 2));
      feed_len_mode = 1;
      feed_target = 1000;
      feed_started = 0;
      feed_on = 1;
      wait_cycles($urandom_range(300, 100));
      feed_on = 0;
      fork
        axi_read(ADDR_ROOT, value, status);
        begin
          wait_cycles($urandom_range(6));
          core_reset(length, spread, round % PHASES);
        end
      join
      `CHECK(status == RESP_OKAY || status == RESP_SLVERR, ("read across a core reset responded %0d", status))
      wait_cycles(30);
      expect_reset_registers($sformatf("after core reset %0d", round));
      run_random_scans(24, 1, 4000, "traffic after a core reset");
    end

    // Partners at both ends of the reset window: all 8 cycles before with no
    // synchronizer of their own, then all 8 after with 3 cycles in theirs, with
    // the engine's pin rising just before a clk edge, then with a late capture
    // and just before an axi_aclk edge
    for (int round = 0; round < 4; round++) begin
      partner_offset_fixed = (round % 2 == 0) ? -8 : 8;
      partner_latency_fixed = (round % 2 == 0) ? 0 : 3;
      core_reset(16, 8, (round < 2) ? PHASE_BEFORE_CLK : (round == 2) ? PHASE_LATE_CAPTURE : PHASE_BEFORE_AXI);
      partner_offset_fixed = 99;
      partner_latency_fixed = 99;
      wait_cycles(40);
      check_credit_census(round, round + 4, $sformatf("credits granted after partner window round %0d", round));
      run_random_scans(24, 1, 4000, "traffic after partners released at the window's end");
    end

    // AXI reset alone in mid-traffic keeps the engine and its registers
    set_root(16'h0f0f);
    push_offset(3, 0, cycle + 1, 0);
    feed_skip = 16'h0008;
    wait_cycles(30);
    feed_len_mode = 1;
    feed_target = 40;
    feed_started = 0;
    feed_on = 1;
    wait_cycles(150);
    fork
      axi_read(ADDR_ERR_FIRST, value, status);
      begin
        wait_cycles(2);
        axi_reset(8, PHASE_BEFORE_AXI);
      end
    join
    `CHECK(status == RESP_ABORTED || status == RESP_OKAY, ("read across the register port reset responded %0d", status))
    wait_all_done(6000, "traffic through a register port reset");
    feed_on = 0;
    expect_reg(ADDR_ROOT, 32'h0f0f, "ROOT after a register port reset");
    expect_reg(ADDR_ERR_STATUS, 32'h040, "ERR_STATUS after a register port reset");
    expect_reg(ADDR_CTX_STOPPED, 32'h0008, "CTX_STOPPED after a register port reset");
    clear_errors(16'h0008, "after the register port reset");
    feed_skip = '0;

    // Both resets at their minimum length, from random traffic, together and apart
    for (int round = 0; round < 4; round++) begin
      feed_len_mode = 2;
      feed_target = 1000;
      feed_started = 0;
      feed_on = 1;
      wait_cycles($urandom_range(250, 60));
      feed_on = 0;
      case (round)
        0: both_resets(8, PHASE_BEFORE_AXI);
        1: fork
             core_reset(8, 7, PHASE_BEFORE_CLK);
             begin
               wait_cycles(3);
               axi_reset(8, PHASE_BEFORE_AXI);
             end
           join
        2: fork
             axi_reset(8, PHASE_LATE_CAPTURE);
             begin
               wait_cycles(5);
               core_reset(8, 7, PHASE_BEFORE_AXI);
             end
           join
        default: fork
             core_reset(8, 7, PHASE_RANDOM);
             begin
               wait_cycles(8);
               axi_reset(8, PHASE_RANDOM);
             end
           join
      endcase
      wait_cycles(30);
      expect_reset_registers($sformatf("after both resets, case %0d", round));
      run_random_scans(16, 1, 3000, "traffic after both resets");
    end

    // The pass-through bus keeps running through all of it
    `CHECK(bus_words > 1000, ("only %0d bus words passed", bus_words))
  endtask

  task automatic test_reset_access();
    logic [31:0] value;
    int status;
    int edge_phase [3];
    int slverr_reads;
    power_up();
    slverr_reads = 0;

    // A core reset in each cycle of an access, at every place in the clock
    // period, then at the places next to a rising edge
    edge_phase[0] = PHASE_BEFORE_CLK;
    edge_phase[1] = PHASE_BEFORE_AXI;
    edge_phase[2] = PHASE_LATE_CAPTURE;
    for (int step = 0; step < 32; step++) begin
      bit is_write;
      int offset;
      int phase;
      offset = step % 16;
      phase = (step < 16) ? offset % PHASES : edge_phase[(offset / 2) % 3];
      is_write = offset % 2;
      set_root(16'h00ff);
      fork
        if (is_write) axi_write(ADDR_ROOT, 32'h0000_1234, 4'hf, status);
        else axi_read(ADDR_ID, value, status);
        begin
          wait_cycles(offset);
          core_reset(8, 7, phase);
        end
      join
      `CHECK(status == RESP_OKAY || status == RESP_SLVERR, ("access across a core reset at offset %0d responded %0d", offset, status))
      if (!is_write && status == RESP_OKAY) begin
        `CHECK(value == ID_VALUE, ("ID read across a core reset gave %h", value))
      end
      if (!is_write && status == RESP_SLVERR) begin
        slverr_reads++;
        `CHECK(value == 32'h0, ("ID read ended with SLVERR by a core reset at offset %0d gave %h", offset, value))
      end
      wait_cycles(30);
      reg_read(ADDR_ROOT, value);
      `CHECK(value == 32'h0 || value == 32'h1234 && is_write && status == RESP_OKAY, ("ROOT %h after a core reset at offset %0d", value, offset))
      expect_reg(ADDR_ID, ID_VALUE, "ID after a core reset");
      reg_write(ADDR_ROOT, 32'h0);
    end

    // Reads in every cycle next to a core reset, after a read that left the
    // ID in the read data register. A read taken as the core enters reset is
    // answered at once, and its data must not be the previous read's.
    for (int offset = 0; offset < 12; offset++) begin
      for (int round = 0; round < 2; round++) begin
        expect_reg(ADDR_ID, ID_VALUE, "ID before a read across a core reset");
        fork
          axi_read(ADDR_ID, value, status);
          begin
            wait_cycles(offset);
            core_reset(8, 7, (round == 0) ? PHASE_BEFORE_CLK : PHASE_FALLING);
          end
        join
        `CHECK(status == RESP_OKAY && value == ID_VALUE || status == RESP_SLVERR && value == 32'h0,
          ("ID read across a core reset at offset %0d: response %0d, data %h", offset, status, value))
        if (status == RESP_SLVERR) slverr_reads++;
        wait_cycles(30);
      end
    end
    $display("reset access: %0d reads ended with SLVERR by a core reset", slverr_reads);
    `CHECK(slverr_reads > 0, ("no read across a core reset ended with SLVERR"))

    // A register port reset in each cycle of an access, placed the same way
    for (int step = 0; step < 32; step++) begin
      bit is_write;
      int offset;
      int phase;
      offset = step % 16;
      phase = (step < 16) ? offset % PHASES : edge_phase[(offset / 2) % 3];
      is_write = offset % 2;
      set_root(16'h00ff);
      fork
        if (is_write) axi_write(ADDR_ROOT, 32'h0000_5678, 4'hf, status);
        else axi_read(ADDR_ROOT, value, status);
        begin
          wait_cycles(offset);
          axi_reset(8, phase);
        end
      join
      `CHECK(status == RESP_OKAY || status == RESP_ABORTED, ("access across a register port reset at offset %0d responded %0d", offset, status))
      if (!is_write && status == RESP_OKAY) begin
        `CHECK(value == 32'h00ff, ("ROOT read across a register port reset gave %h", value))
      end
      wait_cycles(12);
      reg_read(ADDR_ROOT, value);
      `CHECK(value == 32'h00ff && !(is_write && status == RESP_OKAY) || value == 32'h5678 && is_write, ("ROOT %h after a register port reset at offset %0d", value, offset))
      expect_reg(ADDR_ID, ID_VALUE, "ID after a register port reset");
    end

    // Both resets in each cycle of an access
    for (int offset = 0; offset < 12; offset++) begin
      fork
        axi_read(ADDR_ID, value, status);
        begin
          wait_cycles(offset);
          both_resets(8, offset % PHASES);
        end
      join
      `CHECK(status == RESP_OKAY || status == RESP_ABORTED || status == RESP_SLVERR, ("read across both resets at offset %0d responded %0d", offset, status))
      wait_cycles(30);
      expect_reset_registers($sformatf("after both resets at offset %0d", offset));
    end

    // An access in the first cycle after each reset ends, with the pins
    // rising just before an axi_aclk edge, then with a late capture
    for (int round = 0; round < 2; round++) begin
      int phase;
      phase = (round == 0) ? PHASE_BEFORE_AXI : PHASE_LATE_CAPTURE;
      set_root(16'h0003);
      core_reset(8, 0, phase);
      axi_write(ADDR_ROOT, 32'h0000_0042, 4'hf, status);
      `CHECK(status == RESP_OKAY, ("write right after a core reset responded %0d", status))
      expect_reg(ADDR_ROOT, 32'h0042, "write right after a core reset");
      axi_reset(8, phase);
      axi_read(ADDR_ROOT, value, status);
      `CHECK(status == RESP_OKAY && value == 32'h0042, ("read right after a register port reset: %0d, %h", status, value))
      both_resets(8, phase);
      axi_read(ADDR_ID, value, status);
      `CHECK(status == RESP_OKAY && value == ID_VALUE, ("read right after both resets: %0d, %h", status, value))
      wait_cycles(30);
    end
    wait_cycles(30);
    root_shadow = 16'h0;
    reg_write(ADDR_ROOT, 32'h0);
    run_random_scans(16, 1, 3000, "traffic after the reset accesses");
    expect_clean_registers("after the reset accesses");
  endtask

  task automatic test_bus();
    power_up();
    bus_mode = 2;
    wait_cycles(1100);
    bus_mode = 0;
    wait_cycles(20);
    bus_mode = 1;
    feed_len_mode = 1;
    feed_target = 1000;
    feed_started = 0;
    feed_on = 1;
    wait_cycles(200);
    feed_on = 0;
    core_reset(8, 7);
    wait_cycles(50);
    bus_mode = 3;
    fork
      core_reset(20, 3);
      begin
        wait_cycles(4);
        axi_reset(12);
      end
    join
    wait_cycles(40);
    bus_mode = 1;
    run_random_scans(16, 1, 3000, "traffic beside the bus");
    `CHECK(bus_words > 1200, ("only %0d bus words passed", bus_words))
  endtask

  task automatic test_axi();
    logic [31:0] value;
    int status;
    power_up();
    expect_reset_registers("after power-up");

    expect_reg(ADDR_ID | 12'h3, ID_VALUE, "ID with byte address bits set");
    reg_write(ADDR_ROOT, 32'hffff_ffff);
    expect_reg(ADDR_ROOT, 32'h0000_ffff, "ROOT written with ones");
    reg_write(ADDR_ROOT, 32'h0000_a5c3, 4'b0001);
    expect_reg(ADDR_ROOT, 32'h0000_ffc3, "ROOT with byte 0 strobed");
    reg_write(ADDR_ROOT, 32'h0000_1200, 4'b0010);
    expect_reg(ADDR_ROOT, 32'h0000_12c3, "ROOT with byte 1 strobed");
    reg_write(ADDR_ROOT, 32'h0000_0000, 4'b1100);
    expect_reg(ADDR_ROOT, 32'h0000_12c3, "ROOT with bytes 2 and 3 strobed");
    reg_write(ADDR_ROOT | 12'h2, 32'h0000_0081);
    expect_reg(ADDR_ROOT, 32'h0000_0081, "ROOT written with byte address bits set");

    // Read-only registers ignore writes
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_ERR_FIRST, 32'hffff_ffff);
    reg_write(ADDR_CTX_STOPPED, 32'hffff_ffff);
    reg_write(ADDR_CTX_BUSY, 32'hffff_ffff);
    expect_reg(ADDR_ID, ID_VALUE, "ID after a write");
    expect_reg(ADDR_ERR_FIRST, 32'h0, "ERR_FIRST after a write");
    expect_reg(ADDR_CTX_STOPPED, 32'h0, "CTX_STOPPED after a write");
    expect_reg(ADDR_CTX_BUSY, 32'h0, "CTX_BUSY after a write");
    reg_write(ADDR_CTX_CLEAR, 32'hffff);
    expect_reg(ADDR_CTX_CLEAR, 32'h0, "CTX_CLEAR reads zero");
    reg_write(ADDR_ERR_STATUS, 32'hffff_ffff);
    expect_reg(ADDR_ERR_STATUS, 32'h0, "ERR_STATUS after writing ones");

    // Unmapped addresses
    begin
      logic [11:0] unmapped [6];
      unmapped[0] = 12'h01c;
      unmapped[1] = 12'h020;
      unmapped[2] = 12'h104;
      unmapped[3] = 12'h404;
      unmapped[4] = 12'h804;
      unmapped[5] = 12'hffc;
      for (int k = 0; k < 6; k++) begin
        axi_read(unmapped[k], value, status);
        `CHECK(status == RESP_SLVERR && value == 0, ("read of unmapped %h: response %0d, data %h", unmapped[k], status, value))
        axi_write(unmapped[k], 32'hffff_ffff, 4'hf, status);
        `CHECK(status == RESP_SLVERR, ("write of unmapped %h responded %0d", unmapped[k], status))
      end
      expect_reg(ADDR_ROOT, 32'h0000_0081, "ROOT after writes to unmapped addresses");
    end

    // AW before W, W before AW, slow response takers
    for (int lead = -4; lead <= 4; lead++) begin
      axi_write(ADDR_ROOT, 32'(16'h0100 + lead + 4), 4'hf, status, lead, (lead + 4) % 3);
      `CHECK(status == RESP_OKAY, ("write with AW lead %0d responded %0d", lead, status))
      axi_read(ADDR_ROOT, value, status, (lead + 4) % 4);
      `CHECK(status == RESP_OKAY && value == 32'(16'h0100 + lead + 4), ("read after a write with AW lead %0d: %0d, %h", lead, status, value))
    end

    // A read and a write in the same cycle: the write is served first
    for (int k = 0; k < 4; k++) begin
      int write_status;
      logic [31:0] data;
      data = 32'(16'($urandom));
      axi_write_read(ADDR_ROOT, data, ADDR_ROOT, write_status, status, value);
      `CHECK(write_status == RESP_OKAY && status == RESP_OKAY, ("read and write together responded %0d and %0d", status, write_status))
      `CHECK(value == data, ("read beside a write returned %h, expected the new %h", value, data))
    end

    // Registers against traffic
    root_shadow = 16'h0;
    reg_write(ADDR_ROOT, 32'h0);
    feed_len_mode = 1;
    feed_target = 24;
    feed_started = 0;
    feed_on = 1;
    for (int k = 0; k < 20; k++) begin
      reg_read(ADDR_CTX_BUSY, value);
      `CHECK(value[31:16] == 0, ("CTX_BUSY upper bits %h", value[31:16]))
      reg_read(ADDR_ERR_STATUS, value);
      `CHECK(value == 0, ("ERR_STATUS %h during traffic", value))
    end
    wait_all_done(4000, "traffic beside register reads");
    feed_on = 0;
    expect_reg(ADDR_CTX_BUSY, 32'h0, "CTX_BUSY at rest");
  endtask

  // Directed cases from the reference model
  logic [63:0] case_words [0:262143];

  task automatic test_cases();
    int handle;
    int count;
    int at;
    handle = $fopen("tests/cases/scan_cases.mem", "r");
    `CHECK(handle != 0, ("tests/cases/scan_cases.mem cannot be opened"))
    if (handle == 0) return;
    $fclose(handle);
    for (int k = 0; k < 262144; k++) case_words[k] = 64'hdead_dead_dead_dead;
    $readmemh("tests/cases/scan_cases.mem", case_words);
    count = int'(case_words[0]);
    `CHECK(count > 0 && count < 4096, ("case file holds %0d cases", count))
    if (count <= 0 || count >= 4096) return;
    power_up();
    parent_auto = 1;
    at = 1;
    for (int n = 0; n < count; n++) begin
      logic [63:0] header;
      int c;
      int len;
      bit root;
      header = case_words[at];
      at++;
      len = int'(header[39:32]);
      root = header[40];
      `CHECK(header[63:56] == 8'hca && len >= 1 && len <= 16, ("case %0d header %h", n, header))
      if (header[63:56] != 8'hca || len < 1 || len > 16) return;
      c = n % CONTEXTS;
      while (context_busy[c]) @(negedge clk);
      if (root_shadow[c] != root) begin
        logic [15:0] value;
        value = root_shadow;
        value[c] = root;
        set_root(value);
      end
      context_length[c] = len;
      context_root[c] = root;
      for (int i = 0; i < n_children; i++) child_op[c][i] = header[4*i +: 4];
      for (int i = 0; i < n_children; i++) begin
        for (int b = 0; b < len; b++) begin
          contribution_word[c][i][b][0] = case_words[at];
          contribution_word[c][i][b][1] = case_words[at + 1];
          at += 2;
        end
      end
      for (int b = 0; b < len; b++) begin
        planned_offset[c][b][0] = case_words[at];
        planned_offset[c][b][1] = case_words[at + 1];
        at += 2;
      end
      for (int b = 0; b < len; b++) begin
        case_total[c][b][0] = case_words[at];
        case_total[c][b][1] = case_words[at + 1];
        at += 2;
      end
      for (int i = 0; i < n_children; i++) begin
        for (int b = 0; b < len; b++) begin
          case_result[c][i][b][0] = case_words[at];
          case_result[c][i][b][1] = case_words[at + 1];
          at += 2;
        end
      end
      use_planned_offset[c] = 1;
      use_case_words[c] = 1;
      launch_scan(c, BEATS);
      if (root) begin
        for (int b = 0; b < len; b++) begin
          `CHECK(planned_offset[c][b][0] == offset_value[c][b][0] && planned_offset[c][b][1] == offset_value[c][b][1], ("case %0d root offset words are not the identity", n))
        end
      end
    end
    wait_all_done(20000, "directed cases");
    `CHECK(case_words[at] === 64'hdead_dead_dead_dead, ("case file has words after its last case"))
    $display("cases: %0d directed cases, %0d totals and %0d results checked", count, totals_checked, results_checked);
    expect_clean_registers("after the directed cases");
  endtask

  // Beats dropped for an error in the same cycle as other children's beats on
  // the same context (Mahogany-CSE interface, Errors and Requests that meet).
  // Child j's beat breaks a rule; every higher child sends a beat that breaks
  // none, in the same cycle. A dropped beat sets neither the op nor the
  // length that the others are checked against, so only child j's error may
  // be reported. Cases 0 to 3 are on a gathering context whose length is not
  // known yet, after beats 0 to 5 of every child; cases 4 and 5 are on a free
  // context.
  task automatic test_same_cycle_drops();
    int cases;
    power_up();
    parent_auto = 0;
    cases = 0;
    for (int kind = 0; kind < 6; kind++) begin
      for (int j = 0; j < n_children - 1; j++) begin
        int c;
        int want_kind;
        logic [8:0] want_bit;
        logic [3:0] bad_op;
        int bad_beat;
        bit bad_last;
        logic [3:0] good_op;
        int good_beat;
        c = (kind * (n_children - 1) + j) % n_contexts;
        good_op = {1'b0, (kind % 2 == 0) ? OP_SUM : OP_MAX};
        if (kind < 4) begin
          for (int i = 0; i < n_children; i++) begin
            for (int b = 0; b < 6; b++) push_raw(i, c, b, 0, good_op);
          end
          wait_cycles(40);
          expect_reg(ADDR_ERR_STATUS, 32'h0, $sformatf("beats 0 to 5 on context %0d", c));
          good_beat = 6;
        end else begin
          good_beat = 0;
        end
        case (kind)
          0: begin  // an illegal op on a last beat
            bad_op = 4'(6 + j % 2) | 4'(8 * (j / 2 % 2));
            bad_beat = 2; bad_last = 1;
            want_kind = ERR_ILLEGAL_OP; want_bit = 9'h001;
          end
          1: begin  // a last beat out of order
            bad_op = good_op;
            bad_beat = 2 + j % 3; bad_last = 1;
            want_kind = ERR_ORDER; want_bit = 9'h008;
          end
          2: begin  // a last beat whose op bits 2:0 differ from the context's
            bad_op = good_op ^ 4'(1 << (j % 3));
            bad_beat = 2; bad_last = 1;
            want_kind = ERR_OP_MISMATCH; want_bit = 9'h002;
          end
          3: begin  // a last beat whose op bit 3 differs from its earlier beats
            bad_op = good_op ^ 4'h8;
            bad_beat = 2 + j % 3; bad_last = 1;
            want_kind = ERR_OP_MISMATCH; want_bit = 9'h002;
          end
          4: begin  // a first beat with an illegal op
            bad_op = 4'(6 + j % 2);
            bad_beat = 0; bad_last = j % 2;
            want_kind = ERR_ILLEGAL_OP; want_bit = 9'h001;
          end
          default: begin  // a first beat out of order
            bad_op = {1'b0, OP_MIN};
            bad_beat = 1 + j % 4; bad_last = 0;
            want_kind = ERR_ORDER; want_bit = 9'h008;
          end
        endcase
        push_raw(j, c, bad_beat, bad_last, bad_op);
        for (int i = j + 1; i < n_children; i++) push_raw(i, c, good_beat, 0, good_op);
        wait_cycles(30);
        for (int i = j + 1; i < n_children; i++) begin
          `CHECK(child_last_send[i] == child_last_send[j], ("case %0d, child %0d: child %0d sent in cycle %0d, child %0d in %0d, not one cycle", kind, j, i, child_last_send[i], j, child_last_send[j]))
        end
        expect_error(want_bit, 9'h000, want_kind, j, c, 16'(1 << c),
          $sformatf("case %0d: child %0d's beat dropped beside higher children's beats on context %0d", kind, j, c));
        clear_errors(16'(1 << c), "after a dropped beat beside other children's beats");
        cases++;
      end
    end
    // The lowest child's accepted last beat sets the length that higher
    // children's beats of its cycle are checked against. Every child has
    // beats 0 to 5 on a gathering context with no length, and the children
    // above j one more; in one cycle child j ends at beat 6 and each higher
    // child sends beat 7, which runs past that length. Each child keeps its
    // own op bit 3, so that both settings of every child's bit are checked.
    for (int j = 0; j < n_children - 1; j++) begin
      int c;
      logic [2:0] base_op;
      c = (6 * (n_children - 1) + j) % n_contexts;
      base_op = (j % 2 == 0) ? OP_AND : OP_MIN;
      for (int i = 0; i < n_children; i++) begin
        for (int b = 0; b < ((i > j) ? 7 : 6); b++) push_raw(i, c, b, 0, {1'((i + j) % 2), base_op});
      end
      wait_cycles(40);
      expect_reg(ADDR_ERR_STATUS, 32'h0, $sformatf("beats before the length on context %0d", c));
      push_raw(j, c, 6, 1, {1'((j + j) % 2), base_op});
      for (int i = j + 1; i < n_children; i++) push_raw(i, c, 7, 0, {1'((i + j) % 2), base_op});
      wait_cycles(30);
      for (int i = j + 1; i < n_children; i++) begin
        `CHECK(child_last_send[i] == child_last_send[j], ("length case, child %0d: child %0d sent in cycle %0d, child %0d in %0d, not one cycle", j, i, child_last_send[i], j, child_last_send[j]))
      end
      expect_error(9'h004, 9'h000, ERR_LENGTH, j + 1, c, 16'(1 << c),
        $sformatf("child %0d's last beat sets the length for higher children's beats on context %0d", j, c));
      clear_errors(16'(1 << c), "after a length set in the same cycle");
      cases++;
    end
    $display("same-cycle drops: %0d cases checked", cases);
    check_one_scan(3, BEATS, "scan after the dropped beats");
    expect_clean_registers("after the dropped beats");
  endtask

  // A register access whose valids fall with axi_aresetn before its handshake
  // (AXI4, Handshake process and Reset; Mahogany-CSE interface, Clocks and
  // resets). The slave raises ready at edge E0; before E1 the pin falls and the
  // master drops its valids at once, while its payload lines carry a write of
  // another value to ROOT. No transfer took place, so ROOT keeps its value and
  // no response may rise. The fall is placed in the first and in the second
  // clk cycle of that axi_aclk cycle, for a write and for a read, with resets
  // of 9 to 11 clk cycles.
  task automatic test_axi_reset_valids();
    logic [31:0] value;
    int accesses;
    power_up();
    accesses = 0;
    for (int step = 0; step < 12; step++) begin
      bit is_write;
      bit second_cycle;
      int length;
      bit responded;
      logic [15:0] kept;
      is_write = (step % 4) < 2;
      second_cycle = step % 2;
      length = 9 + step % 3;
      kept = 16'h8ba5 ^ 16'(step);
      set_root(kept);
      wait (axi_requests.size() == 0 && axi_served == axi_issued);
      @(posedge axi_aclk);
      @(negedge clk);
      if (is_write) begin
        axi_awaddr = ADDR_ID;
        axi_wdata = 32'h0000_0000;
        axi_wstrb = 4'hf;
        axi_awvalid = 1;
        axi_wvalid = 1;
      end else begin
        axi_araddr = ADDR_ID;
        axi_arvalid = 1;
      end
      axi_bready = 1;
      axi_rready = 1;
      // E0: the edge at which the slave raises ready
      forever begin
        @(posedge axi_aclk);
        #(EDGE_MARGIN_NS);
        if (is_write ? (axi_awready && axi_wready) : axi_arready) break;
        `CHECK(!(axi_awready || axi_wready || axi_arready), ("register port gave only part of the ready pair"))
      end
      @(negedge clk);
      if (second_cycle) begin
        @(posedge clk);
        @(negedge clk);
      end
      `CHECK(is_write ? (axi_awready && axi_wready) : axi_arready, ("ready fell before the register port reset"))
      axi_aresetn = 0;
      axi_low = 1;
      axi_fall = cycle;
      axi_awvalid = 0;
      axi_wvalid = 0;
      axi_arvalid = 0;
      axi_awaddr = ADDR_ROOT;
      axi_wdata = 32'h0000_745a;
      axi_wstrb = 4'hf;
      axi_araddr = ADDR_ROOT;
      responded = 0;
      // The inner fork is wrapped so that disable fork ends only its watcher
      fork
        begin
          fork
            #(length * period_ns);
            forever begin
              @(posedge axi_aclk);
              if (axi_bvalid || axi_rvalid) responded = 1;
              axi_bready = 1'($urandom);
              axi_rready = 1'($urandom);
            end
          join_any
          disable fork;
        end
      join
      axi_aresetn = 1;
      axi_low = 0;
      axi_rise = cycle;
      axi_idle();
      repeat (8) begin
        @(posedge axi_aclk);
        if (axi_bvalid || axi_rvalid) responded = 1;
      end
      `CHECK(!responded, ("step %0d: the register port answered a %s that was never accepted", step, is_write ? "write" : "read"))
      reg_read(ADDR_ROOT, value);
      `CHECK(value == {16'h0, kept}, ("step %0d: ROOT reads %h after a %s whose valids fell with the register port reset, expected %h", step, value, is_write ? "write" : "read", kept))
      expect_reg(ADDR_ID, ID_VALUE, "ID after a register port reset before a handshake");
      accesses++;
    end
    $display("register port reset before a handshake: %0d accesses checked", accesses);
    root_shadow = 16'h0;
    reg_write(ADDR_ROOT, 32'h0);
    expect_clean_registers("after the register port resets before a handshake");
  endtask

  // Main
  initial begin
    int max_cycles;
    period_ns = 0.98;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("prints=%d", max_prints));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    $display("BENCH %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    fork
      clock_loop();
    join_none
    max_cycles = 60000;
    fork
      begin
        while (cycle < max_cycles) @(posedge clk);
        `CHECK(0, ("watchdog: %s still running after %0d cycles", test_name, max_cycles))
        finish_bench();
      end
    join_none
    // The sign-off takes at most twelve runs, so a run may chain tests
    // (+test=bus+axi), each from its own power-up.
    begin
      string tests [$];
      int from;
      from = 0;
      for (int k = 0; k <= test_name.len(); k++) begin
        if (k == test_name.len() || test_name.getc(k) == "+") begin
          tests.push_back(test_name.substr(from, k - 1));
          from = k + 1;
        end
      end
      foreach (tests[n]) begin
        if (n > 0) $display("next test %s", tests[n]);
        bench_defaults();
        case (tests[n])
          "workload": test_workload();
          "downsweep": test_downsweep();
          "mixed": test_mixed();
          "credits": test_credits();
          "credit_loop": test_credit_loop();
          "errors": test_errors();
          "resets": test_resets();
          "reset_access": test_reset_access();
          "bus": test_bus();
          "axi": test_axi();
          "cases": test_cases();
          "stored_burst": test_stored_burst();
          "room_credits": test_room_credits();
          "age_order": test_age_order();
          "same_cycle_drops": test_same_cycle_drops();
          "axi_reset_valids": test_axi_reset_valids();
          default: `CHECK(0, ("unknown test %s", tests[n]))
        endcase
        check_links_at_rest();
      end
    end
    finish_bench();
  end

endmodule
