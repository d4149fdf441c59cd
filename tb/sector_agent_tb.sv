// Self-checking top-level testbench of the sector agent slice.
module sector_agent_tb;
  import sector_agent_pkg::*;
  import sector_agent_ref::*;

  // TIMING AND RESET FIGURES
  localparam real APB_PERIOD_NS    = 10.0;
  localparam int  CORE_SYNC        = 3;      // edges after rst_n falls at which a transfer may still complete
  localparam real CORE_RESET_NS    = 40.0;
  localparam real APB_RESET_NS     = 40.0;
  localparam real BOTH_RESET_NS    = 80.0;
  localparam int  READY_EDGE       = 259;    // latest edge after rst_n rises at which st_ready rises
  localparam int  H2D_AFTER_RESET  = 3;      // first edge after rst_n rises that may carry an H2D message
  localparam int  APB_SYNC         = 3;      // edges after apb_rst_n falls at which an access may still end
  localparam int  RSP_LIMIT        = 6;
  localparam int  DATA_LIMIT       = 4;
  localparam int  APB_LOCAL_WAIT   = 5;      // access-phase cycles, with two of margin
  localparam int  APB_CORE_WAIT    = 13;

  // REGISTER MAP
  localparam bit [11:0] REG_ID        = 12'h000;
  localparam bit [11:0] REG_CORE      = 12'h004;
  localparam bit [11:0] REG_STATUS    = 12'h010;
  localparam bit [11:0] REG_COMMAND   = 12'h014;
  localparam bit [11:0] REG_AFFECTED  = 12'h018;
  localparam bit [11:0] REG_FIRST_ERR = 12'h01C;
  localparam bit [11:0] REG_ERR_COUNT = 12'h020;
  localparam bit [11:0] REG_SH_BASE   = 12'h100;  // window i at +16i: base, limit, control
  localparam bit [11:0] REG_AC_BASE   = 12'h200;
  localparam bit [31:0] ID_VALUE      = 32'h5341_0001;
  localparam bit [31:0] CMD_VALIDATE  = 32'h1;
  localparam bit [31:0] CMD_COMMIT    = 32'h2;
  localparam bit [31:0] CMD_ABORT     = 32'h4;
  localparam bit [31:0] CMD_CLEAR     = 32'h8;

  // DUT PORTS
  logic         clk = 0;
  logic         rst_n = 0;
  logic         apb_clk = 0;
  logic         apb_rst_n = 0;
  logic         h2d_req_valid = 0;
  logic [1:0]   h2d_req_opcode = 0;
  logic [43:6]  h2d_req_addr = 0;
  logic [11:0]  h2d_req_uqid = 0;
  logic         h2d_req_credit;
  logic         h2d_rsp_valid = 0;
  logic [1:0]   h2d_rsp_opcode = 0;
  logic [1:0]   h2d_rsp_state = 0;
  logic [11:0]  h2d_rsp_cqid = 0;
  logic         h2d_rsp_credit;
  logic         h2d_data_valid = 0;
  logic [11:0]  h2d_data_cqid = 0;
  logic [511:0] h2d_data_payload = 0;
  logic         h2d_data_poison = 0;
  logic         h2d_data_credit;
  logic         d2h_req_valid;
  logic [1:0]   d2h_req_opcode;
  logic [43:6]  d2h_req_addr;
  logic [11:0]  d2h_req_cqid;
  logic         d2h_req_credit = 0;
  logic         d2h_rsp_valid;
  logic [2:0]   d2h_rsp_opcode;
  logic [11:0]  d2h_rsp_uqid;
  logic         d2h_rsp_credit = 0;
  logic         d2h_data_valid;
  logic [11:0]  d2h_data_id;
  logic         d2h_data_snoop;
  logic [511:0] d2h_data_payload;
  logic         d2h_data_poison;
  logic         d2h_data_bogus;
  logic         d2h_data_credit = 0;
  logic         st_valid = 0;
  logic         st_ready;
  logic [43:0]  st_addr = 0;
  logic [255:0] st_data = 0;
  logic [31:0]  st_byte_en = 0;
  logic         own_req_valid = 0;
  logic         own_req_ready;
  logic [43:6]  own_req_addr = 0;
  logic [7:0]   own_req_id = 0;
  logic         own_req_nodata = 0;
  logic         own_rsp_valid;
  logic [7:0]   own_rsp_id;
  logic         own_rsp_error;
  logic         l2_write_valid;
  logic         l2_write_ready = 0;
  logic         l2_write_invalidate;
  logic [43:5]  l2_write_addr;
  logic [255:0] l2_write_data;
  logic [31:0]  l2_write_mask;
  logic         l2_write_poison;
  logic         l2_read_valid;
  logic         l2_read_ready = 0;
  logic [43:5]  l2_read_addr;
  logic [3:0]   l2_read_tag;
  logic         l2_return_valid = 0;
  logic [3:0]   l2_return_tag = 0;
  logic [255:0] l2_return_data = 0;
  logic         l2_return_poison = 0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = 0;
  logic [31:0]  apb_pwdata = 0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [16:0]  scan_in = 0;
  logic [16:0]  scan_out;

  sector_agent dut (.*);

  // POWER-UP
  // The slice's flip-flops start at arbitrary values and its resets reach them only through the synchronizers, so
  // until edge 3 of the first low level of each reset its assertions would judge that arbitrary state.
  initial begin
    $assertoff(0, dut);
    fork
      for (int edges = 0; edges < 3; ) begin
        @(posedge clk);
        if (!rst_n)
          edges++;
      end
      for (int edges = 0; edges < 3; ) begin
        @(posedge apb_clk);
        if (!apb_rst_n)
          edges++;
      end
    join
    @(negedge clk);
    $asserton(0, dut);
  end

  // CLOCKS
  real period_ns = 1.176;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;

  // RUN STATE
  sector_agent_model model = new();
  string  test = "workload";
  int     seed = 1;
  longint cycle = 0;
  bit     finished = 0;

  // ROUNDS
  // A run may hold several rounds (a list of tests, seeds or SnpInv shares), each from both resets and a fresh model.
  // A round starts where both clocks are in their starting phase, so that it repeats the run of its settings alone.
  localparam real ROUND_ALIGN_NS = 1470.0;   // common multiple of the two clock periods
  localparam int  STOP_TAIL      = 1000;     // cycles a stopping round goes on after its first error
  typedef struct {
    string test;
    int    seed;
    int    inv_pct;
  } round_t;
  round_t round_list[$];
  round_t round_now;
  longint round_start = 0;
  bit     stop_on_error = 0;       // set by the random, crowded and stream tests
  int     total_errors = 0;
  int     total_stores = 0, total_owns = 0, total_snoops = 0, total_rdowns = 0, total_evictions = 0, total_forwards = 0;
  string  round_lines[$];

  // DRIVER QUEUES
  typedef struct {
    bit [43:0]  addr;
    bit [255:0] data;
    bit [31:0]  byte_en;
    int         seq;
    bit         with_snoop;     // a snoop of the same half leaves in the cycle the store is first presented
    bit [1:0]   snoop_opcode;
  } store_item_t;

  typedef struct {
    bit [43:6]  addr;
    int         id;
    bit         nodata;
  } own_item_t;

  typedef struct {
    bit [1:0]   opcode;
    bit [43:6]  addr;
    longint     not_before;
    int         after_store;   // store sequence number that releases it, or -1
    int         delay;
  } snoop_item_t;

  typedef struct {
    longint     due;
    bit [1:0]   opcode;
    bit [1:0]   state;
    bit [11:0]  cqid;
    bit [43:6]  addr;       // the RdOwn's line, zero for other responses
    bit         hold;       // a pull that waits while a snoop of the half lacks its answer
    bit         delayed;
  } rsp_item_t;

  typedef struct {
    longint     due;
    bit [11:0]  cqid;
    bit [43:6]  addr;
    bit [511:0] payload;    // used when addr is zero, else the host's line when the beat leaves
    bit         poison;
  } data_item_t;

  typedef struct {
    longint     due;
    bit [3:0]   tag;
    bit [255:0] data;
    bit         poison;
    bit [43:5]  addr;
    bit         late;       // a read accepted before a core reset, returned after it
  } return_item_t;

  store_item_t  store_queue[$];
  own_item_t    own_queue[$];
  snoop_item_t  snoop_queue[$];
  rsp_item_t    rsp_queue[$];
  data_item_t   data_queue[$];
  return_item_t return_queue[$];
  return_item_t late_returns[$];    // held over a core reset until a test releases them
  longint       credit_due[3][$];   // bench credit returns: request, response, data

  // DIRECTED HOOKS
  bit [43:6]    working_set[$];
  bit           snoop_on_evict = 0;
  bit           store_on_evict = 0;
  bit [8:0]     watch_bank_set = '1;          // evictions of this {set, bank} are counted
  bit [43:7]    watch_line;
  int           watch_evictions;
  bit           watch_line_evicted;
  bit [1:0]     snoop_on_evict_opcode = SNP_INV;
  bit [43:5]    snoop_on_drain = '1;
  bit           trace = 0;
  bit           measure_latency = 0;    // set while the latency run sends uncontended snoops
  bit           count_writes = 0;
  int           sector_writes[bit [43:5]];
  bit [31:0]    sector_mask[bit [43:5]];
  bit [43:6]    evict_hook_half = '1;      // the eviction request of this half starts the hooks below
  bit           store_on_hook = 0;         // a store to the half at once
  bit           beat_on_evict = 0;         // an H2D data beat with the eviction's CQID at once

  // LAST TRANSFERS OF EACH HALF
  bit [2:0]     rsp_of_half[bit [43:6]];
  bit [511:0]   beat_of_half[bit [43:6]];  // snoop data
  bit           bogus_of_half[bit [43:6]]; // eviction data
  longint       snooped_at[bit [43:6]];
  longint       evicted_at[bit [43:6]];
  bit [1:0]     evict_op_of_half[bit [43:6]];
  longint       pulled_at[bit [43:6]];     // GO_WritePull or GO_WritePull_Drop
  longint       evict_beat_at[bit [43:6]];
  int           rdowns_of_half[bit [43:6]]; // RdOwn and RdOwnNoData
  longint       requested_at[bit [43:6]];  // the last of them
  longint       granted_at[bit [43:6]];    // GO of a RdOwn

  // HOST AND L2 KNOBS
  int  go_min = 4, go_max = 40;
  int  data_min = 4, data_max = 40;
  int  pull_min = 2, pull_max = 20;
  int  grant_m_pct = 25;
  int  credit_delay_max = 3;
  int  write_ready_pct = 90;
  int  read_ready_pct = 90;
  int  return_min = 2, return_max = 12;
  bit  hold_credits[3] = '{default: 0};             // D2H request, response, data
  bit  hold_host_data = 0;
  bit  poison_next_fill = 0;
  bit  refuse_next_go = 0;
  bit  l2_poison_returns = 0;
  bit  random_snoop_policy = 1;
  int  store_gap_pct = 0;
  bit  store_after_fill = 0;    // each fill beat is followed by two stores to its half, 0 to 23 cycles later
  bit  pull_after_snoops = 0;   // GO_WritePull and the drop wait while a snoop of the half is outstanding
  bit [43:6] pull_hold_half = '1;   // the pull of this half waits until a snoop of it has been answered
  int  pull_rule_pct = 0;       // share of evictions whose pull waits while a snoop of the half lacks its answer
  int unsigned pull_rule_draw = 0;
  int  pulls_ruled = 0;
  int  pulls_held = 0;
  bit  keep_returns = 0;        // reads outstanding at a core reset return after it, when a test releases them

  // HOST AND SLICE CREDITS
  int  host_credit[3] = '{default: 0};              // H2D request, response, data
  int  slice_credit[3] = '{default: 0};             // D2H request, response, data

  // DRIVER STATE
  store_item_t store_current = '{default: 0};
  bit          store_busy = 0;
  own_item_t   own_current = '{default: 0};
  bit          own_busy = 0;
  int          store_seq = 0;
  int          stores_accepted = 0;
  int          own_accepted = 0;
  int          last_store_accepted = -1;
  longint      store_accepted_at[int];
  longint      last_store_cycle = 0;
  longint      last_own_cycle = 0;
  longint      ready_cycle = 0;
  int          next_uqid = 0;
  int          next_own_id = 0;
  bit          own_id_busy[256] = '{default: 0};
  bit          uqid_busy[4096] = '{default: 0};
  bit          tag_busy[16] = '{default: 0};
  int          reads_outstanding = 0;
  int          bank_snoops[2] = '{default: 0};   // snoops sampled by each bank since the core reset
  int          bank_requests[2] = '{default: 0}; // stores and own_reqs accepted for each bank since the core reset

  // RESET TRACKING
  int          reset_low_cycles = 0;
  longint      release_cycle = -1;
  bit          ready_seen = 0;
  int          ready_edge = 0;
  int          apb_last_wait = 0;
  int          apb_reset_edges = 0;
  bit          window_valid[16] = '{default: 0};
  int          epoch = 0;

  // MEASUREMENT
  bit          window_on = 0;
  longint      window_cycles = 0;
  longint      window_accepts = 0;
  longint      window_h2d_beats = 0;
  longint      window_d2h_beats = 0;
  longint      last_activity = 0;
  real         h2d_burst_rate = -1.0;
  real         d2h_burst_rate = -1.0;
  longint      d2h_beat_cycles[$];
  longint      h2d_beat_cycles[$];

  // PREVIOUS CYCLE, FOR HANDSHAKE STABILITY
  logic         prev_wv = '0, prev_wr = '0, prev_rv = '0, prev_rr = '0, prev_ov = '0, prev_or = '0;
  logic [43:5]  prev_waddr = '0, prev_raddr = '0;
  logic [255:0] prev_wdata = '0;
  logic [31:0]  prev_wmask = '0;
  logic         prev_winv = '0, prev_wpois = '0;
  logic [3:0]   prev_rtag = '0;

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  function automatic int urange(int low, int high);
    return (high <= low) ? low : low + int'($urandom % (high - low + 1));
  endfunction

  // ADDRESSES
  localparam int UPPER_TAG = 32'h0100_0000;   // tag bit 24, address bit 43
  function automatic bit [43:0] line_addr(int tag, int set, int bank, int half, int sector);
    return {tag[24:0], set[7:0], bank[0], 3'b000, half[0], sector[0], 5'b0};
  endfunction

  function automatic bit [43:6] half_of(int tag, int set, int bank, int half);
    bit [43:0] a = line_addr(tag, set, bank, half, 0);
    return a[43:6];
  endfunction

  // DRIVER CALLS FROM TESTS
  function automatic int put_store(bit [43:0] addr, bit [255:0] data, bit [31:0] byte_en, bit with_snoop = 0,
                                   bit [1:0] snoop_opcode = SNP_DATA);
    store_item_t item;
    item.addr = addr;
    item.data = data;
    item.byte_en = byte_en;
    item.seq = store_seq++;
    item.with_snoop = with_snoop;
    item.snoop_opcode = snoop_opcode;
    store_queue.push_back(item);
    return item.seq;
  endfunction

  function automatic void put_random_store(bit [43:0] addr);
    bit [31:0] byte_en;
    case ($urandom % 4)
      0: byte_en = '1;
      1: byte_en = 32'hFF << (8 * ($urandom % 4));
      2: byte_en = $urandom;
      default: byte_en = 32'h1 << ($urandom % 32);
    endcase
    void'(put_store(addr, {8{$urandom}}, byte_en));
  endfunction

  function automatic void put_own(bit [43:6] addr, bit nodata);
    own_item_t item;
    item.addr = addr;
    item.nodata = nodata;
    item.id = -1;
    own_queue.push_back(item);
  endfunction

  function automatic void put_snoop(bit [1:0] opcode, bit [43:6] addr, int after_store = -1, int delay = 0);
    snoop_item_t item;
    item.opcode = opcode;
    item.addr = addr;
    item.not_before = (after_store >= 0) ? 64'h7FFF_FFFF_FFFF_FFFF : 0;
    item.after_store = after_store;
    item.delay = delay;
    snoop_queue.push_back(item);
  endfunction

  // HOST MODEL: ANSWERS TO D2H REQUESTS
  function automatic void host_answer(bit [1:0] opcode, bit [43:6] addr, bit [11:0] cqid);
    rsp_item_t  rsp;
    data_item_t data;
    rsp.cqid = cqid;
    rsp.addr = 0;
    case (opcode)
      D2H_RDOWN, D2H_RDOWN_NODATA: begin
        rsp.opcode = H2D_GO;
        rsp.state = (urange(0, 99) < grant_m_pct && opcode == D2H_RDOWN) ? STATE_M : STATE_E;
        if (refuse_next_go) begin
          rsp.state = STATE_I;
          refuse_next_go = 0;
        end
        rsp.due = cycle + urange(go_min, go_max);
        rsp.addr = addr;
        rsp_queue.push_back(rsp);
        if (opcode == D2H_RDOWN && rsp.state != STATE_I) begin
          data.cqid = cqid;
          data.addr = addr;
          data.poison = poison_next_fill;
          poison_next_fill = 0;
          data.due = cycle + urange(data_min, data_max);
          data_queue.push_back(data);
        end
      end
      D2H_DIRTY_EVICT: begin
        rsp.opcode = H2D_GO_WRITEPULL;
        rsp.due = cycle + urange(pull_min, pull_max);
        choose_pull_rule(rsp);
        rsp_queue.push_back(rsp);
      end
      default: begin
        rsp.opcode = ($urandom % 2) ? H2D_GO_WRITEPULL : H2D_GO_WRITEPULL_DROP;
        rsp.due = cycle + urange(pull_min, pull_max);
        choose_pull_rule(rsp);
        rsp_queue.push_back(rsp);
      end
    endcase
  endfunction

  // A share of the evictions keeps the host's pull rule, for snoops sent before and after the request. The choice has
  // a generator of its own, so that the draws of a seed's traffic stay as they were.
  function automatic void choose_pull_rule(ref rsp_item_t rsp);
    if (pull_rule_pct == 0)
      return;
    pull_rule_draw = pull_rule_draw * 32'd1664525 + 32'd1013904223;
    if (pull_rule_draw[31:16] % 100 < pull_rule_pct) begin
      rsp.hold = 1;
      pulls_ruled++;
    end
  endfunction

  // The host grants a line, with the first of GO and data, only once the data of its eviction of that line has come
  // back and no snoop of the line is unanswered or owes data. The second message of the pair then follows freely.
  bit granted[bit [11:0]];

  function automatic bit data_queued(bit [11:0] cqid);
    foreach (data_queue[i])
      if (data_queue[i].cqid == cqid)
        return 1;
    return 0;
  endfunction

  function automatic void pair_sent(bit [11:0] cqid, bit [43:6] addr, bit second_follows);
    if (granted.exists(cqid))
      granted.delete(cqid);
    else if (addr != 0 && second_follows)
      granted[cqid] = 1;
  endfunction

  function automatic bit may_grant(bit [11:0] cqid, bit [43:6] addr);
    if (addr == 0 || granted.exists(cqid))
      return 1;
    if (model.halves.exists(addr) && model.halves[addr].evicting)
      return 0;
    foreach (model.snoops[u])
      if (model.snoops[u].half == addr)
        return 0;
    return 1;
  endfunction

  // A CXL.cache host sends no GO_WritePull for an eviction while a snoop of that half lacks its answer or data, and the
  // bench holds GO_WritePull_Drop in the same way.
  function automatic bit pull_allowed(rsp_item_t rsp);
    bit [43:6] half;
    if (rsp.opcode == H2D_GO || !model.reqs.exists(rsp.cqid))
      return 1;
    half = model.reqs[rsp.cqid].half;
    if (half == pull_hold_half && !rsp_of_half.exists(half))
      return 0;
    if (pull_after_snoops || rsp.hold || half == pull_hold_half)
      foreach (model.snoops[u])
        if (model.snoops[u].half == half)
          return 0;
    return 1;
  endfunction

  // Like the host, the bench keeps one snoop outstanding for a host line.
  function automatic bit snoop_allowed(bit [43:6] addr);
    if (!random_snoop_policy)
      return 1;
    foreach (model.snoops[u])
      if (model.snoops[u].half == addr)
        return 0;
    return 1;
  endfunction

  // An unknown control output counts as active, so a four-state run fails on it.
  function automatic bit outputs_quiet();
    logic [10:0] controls = {st_ready, own_req_ready, d2h_req_valid, d2h_rsp_valid, d2h_data_valid, own_rsp_valid,
                             l2_write_valid, l2_read_valid, h2d_req_credit, h2d_rsp_credit, h2d_data_credit};
    return !$isunknown(controls) && controls == '0;
  endfunction

  function automatic bit outputs_known();
    logic [10:0] controls = {st_ready, own_req_ready, d2h_req_valid, d2h_rsp_valid, d2h_data_valid, own_rsp_valid,
                             l2_write_valid, l2_read_valid, h2d_req_credit, h2d_rsp_credit, h2d_data_credit};
    if ($isunknown(controls))
      return 0;
    if (d2h_req_valid && $isunknown({d2h_req_opcode, d2h_req_addr, d2h_req_cqid}))
      return 0;
    if (d2h_rsp_valid && $isunknown({d2h_rsp_opcode, d2h_rsp_uqid}))
      return 0;
    if (d2h_data_valid && $isunknown({d2h_data_id, d2h_data_snoop, d2h_data_poison, d2h_data_bogus}))
      return 0;
    if (own_rsp_valid && $isunknown({own_rsp_id, own_rsp_error}))
      return 0;
    if (l2_write_valid && $isunknown({l2_write_invalidate, l2_write_addr, l2_write_mask, l2_write_poison}))
      return 0;
    if (l2_read_valid && $isunknown({l2_read_addr, l2_read_tag}))
      return 0;
    return 1;
  endfunction

  // Everything the bench keeps about the link restarts with a core reset, because the link controller resets with rst_n.
  function automatic void bench_core_reset();
    model.core_reset();
    rsp_queue.delete();
    data_queue.delete();
    granted.delete();
    foreach (return_queue[i])
      return_queue[i].due = cycle;
    if (keep_returns) begin
      foreach (return_queue[i]) begin
        return_queue[i].late = 1;
        late_returns.push_back(return_queue[i]);
      end
      return_queue.delete();
    end
    for (int c = 0; c < 3; c++) begin
      credit_due[c].delete();
      host_credit[c] = H2D_REQ_DEPTH;
      slice_credit[c] = D2H_REQ_CREDITS;
    end
    foreach (tag_busy[t])
      tag_busy[t] = 0;
    foreach (late_returns[i])
      tag_busy[late_returns[i].tag] = 1;
    foreach (uqid_busy[u])
      uqid_busy[u] = 0;
    foreach (own_id_busy[i])
      own_id_busy[i] = 0;
    reads_outstanding = 0;
    bank_snoops = '{default: 0};
    bank_requests = '{default: 0};
    own_busy = 0;
    foreach (window_valid[i])
      window_valid[i] = 0;
    prev_wv = 0;
    prev_rv = 0;
    prev_ov = 0;
    own_queue.delete();
    snoop_queue.delete();
  endfunction

  // CYCLE MONITOR, MODEL AND DRIVERS
  always @(posedge clk) begin
    cycle++;
    model.cycle = cycle;
    if (window_on)
      window_cycles++;

    // RESET
    if (!rst_n) begin
      reset_low_cycles++;
      if (reset_low_cycles > CORE_SYNC && !outputs_quiet())
        fail("a core output is active while rst_n is low");
      if (reset_low_cycles == 1) begin
        bench_core_reset();
        if (trace)
          $display("TRACE %0d rst_n low", cycle);
      end
      ready_seen = 0;
      release_cycle = -1;
    end else begin
      if (reset_low_cycles != 0) begin
        release_cycle = cycle;
        if (trace)
          $display("TRACE %0d rst_n high", cycle);
      end
      reset_low_cycles = 0;
    end

    if (rst_n && !ready_seen) begin
      if (st_ready) begin
        ready_seen = 1;
        ready_cycle = cycle;
        ready_edge = int'(cycle - release_cycle);
        if (ready_edge > READY_EDGE || ready_edge < 256)
          fail($sformatf("st_ready rose at edge %0d after rst_n rose, expected 256 to %0d", ready_edge, READY_EDGE));
      end else if (!outputs_quiet()) begin
        fail("a core output is active before the tag sweep ended");
      end
    end

    if (trace && rst_n)
      trace_transfers();
    if (rst_n && ready_seen)
      monitor_outputs();
    if (rst_n)
      monitor_inputs();
    drive_inputs();
  end

  // TRANSFER TRACE (+trace)

  task automatic trace_transfers();
    if (d2h_req_valid) $display("TRACE %0d d2h_req op=%0d addr=%h cqid=%h", cycle, d2h_req_opcode, {d2h_req_addr, 6'b0}, d2h_req_cqid);
    if (d2h_rsp_valid) $display("TRACE %0d d2h_rsp op=%0d uqid=%h", cycle, d2h_rsp_opcode, d2h_rsp_uqid);
    if (d2h_data_valid) $display("TRACE %0d d2h_data id=%h snoop=%0d poison=%0d bogus=%0d data=%h", cycle, d2h_data_id, d2h_data_snoop, d2h_data_poison, d2h_data_bogus, d2h_data_payload[63:0]);
    if (own_rsp_valid) $display("TRACE %0d own_rsp id=%0d error=%0d", cycle, own_rsp_id, own_rsp_error);
    if (l2_write_valid && l2_write_ready) $display("TRACE %0d l2_write addr=%h inv=%0d mask=%h poison=%0d data=%h", cycle, {l2_write_addr, 5'b0}, l2_write_invalidate, l2_write_mask, l2_write_poison, l2_write_data[63:0]);
    if (l2_read_valid && l2_read_ready) $display("TRACE %0d l2_read addr=%h tag=%0d", cycle, {l2_read_addr, 5'b0}, l2_read_tag);
    if (l2_return_valid) $display("TRACE %0d l2_return tag=%0d poison=%0d data=%h", cycle, l2_return_tag, l2_return_poison, l2_return_data[63:0]);
    if (st_valid && st_ready) $display("TRACE %0d store addr=%h be=%h data=%h", cycle, st_addr, st_byte_en, st_data[63:0]);
    if (own_req_valid && own_req_ready) $display("TRACE %0d own_req addr=%h id=%0d nodata=%0d", cycle, {own_req_addr, 6'b0}, own_req_id, own_req_nodata);
    if (h2d_req_valid) $display("TRACE %0d snoop op=%0d addr=%h uqid=%h", cycle, h2d_req_opcode, {h2d_req_addr, 6'b0}, h2d_req_uqid);
    if (h2d_rsp_valid) $display("TRACE %0d h2d_rsp op=%0d state=%0d cqid=%h", cycle, h2d_rsp_opcode, h2d_rsp_state, h2d_rsp_cqid);
    if (h2d_data_valid) $display("TRACE %0d h2d_data cqid=%h poison=%0d data=%h", cycle, h2d_data_cqid, h2d_data_poison, h2d_data_payload[63:0]);
  endtask

  task automatic monitor_outputs();
    if (!outputs_known())
      fail("a control output or the header of a valid message is unknown");
    // credits returned by the slice
    if (h2d_req_credit) host_credit[0]++;
    if (h2d_rsp_credit) host_credit[1]++;
    if (h2d_data_credit) host_credit[2]++;
    for (int c = 0; c < 3; c++)
      if (host_credit[c] > 4)
        fail($sformatf("H2D channel %0d got more credits back than it used", c));

    // D2H request
    if (d2h_req_valid) begin
      if (slice_credit[0] == 0)
        fail("d2h_req sent without a credit");
      slice_credit[0]--;
      if (hold_credits[0])
        credit_due[0].push_back(64'h7FFF_FFFF_FFFF_FFFF);
      else
        credit_due[0].push_back(cycle + urange(1, credit_delay_max));
      model.d2h_request(d2h_req_opcode, d2h_req_addr, d2h_req_cqid);
      host_answer(d2h_req_opcode, d2h_req_addr, d2h_req_cqid);
      if (d2h_req_opcode inside {D2H_RDOWN, D2H_RDOWN_NODATA}) begin
        rdowns_of_half[d2h_req_addr] = rdowns_of_half.exists(d2h_req_addr) ? rdowns_of_half[d2h_req_addr] + 1 : 1;
        requested_at[d2h_req_addr] = cycle;
      end
      if ((d2h_req_opcode == D2H_DIRTY_EVICT || d2h_req_opcode == D2H_CLEAN_EVICT) && d2h_req_addr[18:10] == watch_bank_set) begin
        watch_evictions++;
        if (d2h_req_addr[43:7] == watch_line)
          watch_line_evicted = 1;
      end
      if (store_on_evict && (d2h_req_opcode == D2H_DIRTY_EVICT || d2h_req_opcode == D2H_CLEAN_EVICT)) begin
        void'(put_store({d2h_req_addr, 6'b100000}, {8{32'h5E5E_0000 | 32'(cycle)}}, 32'hF0F0_F0F0));
        store_on_evict = 0;
      end
      if (snoop_on_evict && (d2h_req_opcode == D2H_DIRTY_EVICT || d2h_req_opcode == D2H_CLEAN_EVICT)) begin
        snoop_item_t item;
        item.opcode = snoop_on_evict_opcode;
        item.addr = d2h_req_addr;
        item.not_before = 0;
        item.after_store = -1;
        snoop_queue.push_front(item);
      end
      if (d2h_req_opcode == D2H_DIRTY_EVICT || d2h_req_opcode == D2H_CLEAN_EVICT) begin
        evicted_at[d2h_req_addr] = cycle;
        evict_op_of_half[d2h_req_addr] = d2h_req_opcode;
        if (store_on_hook && d2h_req_addr == evict_hook_half) begin
          void'(put_store({d2h_req_addr, 6'b0}, {8{32'h3A3A_0000 | 32'(cycle)}}, 32'h0000_00FF));
          store_on_hook = 0;
        end
        if (beat_on_evict && d2h_req_addr == evict_hook_half) begin
          data_item_t beat;
          beat.due = cycle;
          beat.cqid = d2h_req_cqid;
          beat.addr = 0;
          beat.payload = {16{32'hBEA7_0000 | 32'(cycle)}};
          beat.poison = 0;
          data_queue.push_back(beat);
          beat_on_evict = 0;
        end
      end
      last_activity = cycle;
    end

    // D2H response
    if (d2h_rsp_valid) begin
      if (slice_credit[1] == 0)
        fail("d2h_rsp sent without a credit");
      slice_credit[1]--;
      if (hold_credits[1])
        credit_due[1].push_back(64'h7FFF_FFFF_FFFF_FFFF);
      else
        credit_due[1].push_back(cycle + urange(1, credit_delay_max));
      if (model.snoops.exists(d2h_rsp_uqid)) begin
        snoop_c s = model.snoops[d2h_rsp_uqid];
        int latency = int'(cycle - s.cycle);
        bit forward = d2h_rsp_opcode inside {RSP_I_FWD_M, RSP_S_FWD_M, RSP_V_FWD_V};
        if (measure_latency && !forward && latency > model.worst_rsp)
          model.worst_rsp = latency;
        if (measure_latency && !forward && latency > RSP_LIMIT)
          fail($sformatf("data-less snoop UQID %h answered after %0d cycles, limit %0d", d2h_rsp_uqid, latency, RSP_LIMIT));
      end
      // A SnpInv ordered before a GO may leave the L2 to the fill, so only the others owe invalidates.
      if (model.snoops.exists(d2h_rsp_uqid) && d2h_rsp_opcode inside {RSP_I_HIT_SE, RSP_I_FWD_M}) begin
        snoop_c s = model.snoops[d2h_rsp_uqid];
        if (s.opcode == SNP_INV && !s.before_go && !s.during_evict && !s.post_fill)
          model.l2.expect_invalidate(s.half, s.cycle);
      end
      if (model.snoops.exists(d2h_rsp_uqid))
        rsp_of_half[model.snoops[d2h_rsp_uqid].half] = d2h_rsp_opcode;
      model.snoop_response(d2h_rsp_opcode, d2h_rsp_uqid);
      if (!model.snoops.exists(d2h_rsp_uqid))
        uqid_busy[d2h_rsp_uqid] = 0;
      last_activity = cycle;
    end

    // D2H data
    if (d2h_data_valid) begin
      if (slice_credit[2] == 0)
        fail("d2h_data sent without a credit");
      slice_credit[2]--;
      if (hold_credits[2])
        credit_due[2].push_back(64'h7FFF_FFFF_FFFF_FFFF);
      else
        credit_due[2].push_back(cycle + urange(1, credit_delay_max));
      d2h_beat_cycles.push_back(cycle);
      if (window_on)
        window_d2h_beats++;
      if (d2h_data_snoop && model.snoops.exists(d2h_data_id)) begin
        snoop_c s = model.snoops[d2h_data_id];
        if (s.last_return >= 0) begin
          int latency = int'(cycle - s.last_return);
          if (measure_latency && latency > model.worst_data)
            model.worst_data = latency;
          if (measure_latency && latency > DATA_LIMIT)
            fail($sformatf("snoop data UQID %h left %0d cycles after the last L2 sector, limit %0d", d2h_data_id, latency, DATA_LIMIT));
        end
      end
      if (d2h_data_snoop && model.snoops.exists(d2h_data_id))
        beat_of_half[model.snoops[d2h_data_id].half] = d2h_data_payload;
      if (!d2h_data_snoop && model.reqs.exists(d2h_data_id)) begin
        bogus_of_half[model.reqs[d2h_data_id].half] = d2h_data_bogus;
        evict_beat_at[model.reqs[d2h_data_id].half] = cycle;
      end
      model.d2h_data(d2h_data_id, d2h_data_snoop, d2h_data_payload, d2h_data_poison, d2h_data_bogus);
      if (d2h_data_snoop && !model.snoops.exists(d2h_data_id))
        uqid_busy[d2h_data_id] = 0;
      last_activity = cycle;
    end

    // ownership responses
    if (own_rsp_valid) begin
      model.own_response(own_rsp_id, own_rsp_error);
      own_id_busy[own_rsp_id] = 0;
      last_activity = cycle;
    end

    // L2 write channel
    if (prev_wv && !prev_wr &&
        (!l2_write_valid || l2_write_addr != prev_waddr || l2_write_data != prev_wdata || l2_write_mask != prev_wmask ||
         l2_write_invalidate != prev_winv || l2_write_poison != prev_wpois))
      fail("l2_write dropped or changed before it was accepted");
    if (l2_write_valid && l2_read_valid && l2_write_addr == l2_read_addr)
      fail($sformatf("read and write of sector %h presented in one cycle", {l2_write_addr, 5'b0}));
    if (l2_write_valid && l2_write_ready) begin
      model.l2.write(l2_write_addr, l2_write_invalidate, l2_write_data, l2_write_mask, l2_write_poison, cycle);
      if (count_writes && !l2_write_invalidate) begin
        sector_writes[l2_write_addr] = sector_writes.exists(l2_write_addr) ? sector_writes[l2_write_addr] + 1 : 1;
        sector_mask[l2_write_addr] = l2_write_mask;
      end
      if (l2_write_addr == snoop_on_drain && !l2_write_invalidate) begin
        snoop_item_t item;
        item.opcode = SNP_DATA;
        item.addr = l2_write_addr[43:6];
        item.not_before = 0;
        item.after_store = -1;
        snoop_queue.push_front(item);
        snoop_on_drain = '1;
      end
      last_activity = cycle;
    end

    // L2 read channel
    if (prev_rv && !prev_rr && (!l2_read_valid || l2_read_addr != prev_raddr || l2_read_tag != prev_rtag))
      fail("l2_read dropped or changed before it was accepted");
    if (l2_read_valid && l2_read_ready) begin
      return_item_t item;
      bit           poison;
      if (tag_busy[l2_read_tag])
        fail($sformatf("l2_read tag %0d reused while outstanding", l2_read_tag));
      tag_busy[l2_read_tag] = 1;
      reads_outstanding++;
      item.tag = l2_read_tag;
      item.addr = l2_read_addr;
      item.data = model.l2.read(l2_read_addr, poison);
      item.poison = poison | l2_poison_returns;
      item.due = cycle + urange(return_min, return_max);
      return_queue.push_back(item);
      last_activity = cycle;
    end

    // ownership request handshake stability
    if (prev_ov && !prev_or && !own_req_valid)
      fail("bench dropped own_req_valid");

    prev_wv = l2_write_valid;
    prev_wr = l2_write_ready;
    prev_waddr = l2_write_addr;
    prev_wdata = l2_write_data;
    prev_wmask = l2_write_mask;
    prev_winv = l2_write_invalidate;
    prev_wpois = l2_write_poison;
    prev_rv = l2_read_valid;
    prev_rr = l2_read_ready;
    prev_raddr = l2_read_addr;
    prev_rtag = l2_read_tag;
    prev_ov = own_req_valid;
    prev_or = own_req_ready;
  endtask

  task automatic monitor_inputs();
    // credits returned by the bench reach the slice
    if (d2h_req_credit) slice_credit[0]++;
    if (d2h_rsp_credit) slice_credit[1]++;
    if (d2h_data_credit) slice_credit[2]++;

    // stores, then ownership requests, then snoops, as the ordering rules take them
    if (st_valid && st_ready) begin
      if (!ready_seen)
        fail("store accepted during reset or the tag sweep");
      model.store(st_addr, st_data, st_byte_en);
      stores_accepted++;
      bank_requests[st_addr[10]]++;
      last_store_accepted = store_current.seq;
      last_store_cycle = cycle;
      store_accepted_at[store_current.seq] = cycle;
      store_busy = 0;
      if (window_on)
        window_accepts++;
      foreach (snoop_queue[i])
        if (snoop_queue[i].after_store == store_current.seq)
          snoop_queue[i].not_before = cycle + snoop_queue[i].delay;
      last_activity = cycle;
    end
    if (own_req_valid && own_req_ready) begin
      if (!ready_seen)
        fail("own_req accepted during reset or the tag sweep");
      model.own_request(own_req_id, own_req_addr, own_req_nodata);
      own_accepted++;
      bank_requests[own_req_addr[10]]++;
      last_own_cycle = cycle;
      own_busy = 0;
      last_activity = cycle;
    end
    if (h2d_rsp_valid && h2d_rsp_opcode inside {H2D_GO_WRITEPULL, H2D_GO_WRITEPULL_DROP} && model.reqs.exists(h2d_rsp_cqid))
      pulled_at[model.reqs[h2d_rsp_cqid].half] = cycle;
    if (h2d_rsp_valid && h2d_rsp_opcode == H2D_GO && model.reqs.exists(h2d_rsp_cqid))
      granted_at[model.reqs[h2d_rsp_cqid].half] = cycle;
    if (h2d_rsp_valid)
      model.host_response(h2d_rsp_opcode, h2d_rsp_state, h2d_rsp_cqid);
    if (h2d_req_valid) begin
      snooped_at[h2d_req_addr] = cycle;
      model.snoop(h2d_req_uqid, h2d_req_opcode, h2d_req_addr);
      bank_snoops[h2d_req_addr[10]]++;
      if (window_on)
        window_accepts++;
      last_activity = cycle;
    end
    if (h2d_data_valid) begin
      model.host_data(h2d_data_cqid, h2d_data_payload, h2d_data_poison);
      h2d_beat_cycles.push_back(cycle);
      if (window_on)
        window_h2d_beats++;
    end
    if (l2_return_valid && return_late) begin
      tag_busy[l2_return_tag] = 0;
    end else if (l2_return_valid) begin
      foreach (model.snoops[u])
        if (model.snoops[u].half == l2_return_addr_of(l2_return_tag))
          model.snoops[u].last_return = cycle;
      tag_busy[l2_return_tag] = 0;
      reads_outstanding--;
    end
  endtask

  bit [43:6] returned_half[16] = '{default: 0};
  bit        return_late = 0;      // the return now on the port was read before a core reset

  function automatic bit [43:6] l2_return_addr_of(bit [3:0] tag);
    return returned_half[tag];
  endfunction

  // The value driven now is sampled at the next edge, which must be edge H2D_AFTER_RESET or later.
  function automatic bit h2d_open();
    return rst_n && release_cycle >= 0 && cycle + 1 - release_cycle + 1 >= H2D_AFTER_RESET;
  endfunction

  longint    fill_store_due[$];
  bit [43:6] fill_store_half[$];

  task automatic drive_inputs();
    // stores that follow a fill
    for (int i = fill_store_due.size() - 1; i >= 0; i--)
      if (fill_store_due[i] <= cycle) begin
        void'(put_store({fill_store_half[i], 1'($urandom), 5'b0}, {8{$urandom}}, $urandom | 32'h1));
        fill_store_due.delete(i);
        fill_store_half.delete(i);
      end

    // store port
    if (!store_busy && store_queue.size() != 0 && urange(0, 99) >= store_gap_pct) begin
      store_current = store_queue.pop_front();
      store_busy = 1;
      if (store_current.with_snoop) begin
        snoop_item_t item;
        item.opcode = store_current.snoop_opcode;
        item.addr = store_current.addr[43:6];
        item.not_before = 0;
        item.after_store = -1;
        snoop_queue.push_front(item);
      end
    end
    st_valid <= store_busy;
    st_addr <= store_current.addr;
    st_data <= store_current.data;
    st_byte_en <= store_current.byte_en;

    // ownership request port
    if (!own_busy && own_queue.size() != 0 && rst_n) begin
      own_current = own_queue.pop_front();
      for (int i = 0; i < 256; i++) begin
        int id = (next_own_id + i) % 256;
        if (!own_id_busy[id]) begin
          own_current.id = id;
          next_own_id = id + 1;
          break;
        end
      end
      own_id_busy[own_current.id] = 1;
      own_busy = 1;
    end
    own_req_valid <= own_busy;
    own_req_addr <= own_current.addr;
    own_req_id <= 8'(own_current.id);
    own_req_nodata <= own_current.nodata;

    // snoops, one per cycle while the host holds a credit
    h2d_req_valid <= 0;
    if (h2d_open() && host_credit[0] > 0 && snoop_queue.size() != 0 && snoop_queue[0].not_before <= cycle &&
        snoop_allowed(snoop_queue[0].addr)) begin
      snoop_item_t item = snoop_queue.pop_front();
      int uqid = -1;
      for (int i = 0; i < 4096; i++)
        if (!uqid_busy[(next_uqid + i) % 4096]) begin
          uqid = (next_uqid + i) % 4096;
          break;
        end
      next_uqid = uqid + 1;
      uqid_busy[uqid] = 1;
      host_credit[0]--;
      h2d_req_valid <= 1;
      h2d_req_opcode <= item.opcode;
      h2d_req_addr <= item.addr;
      h2d_req_uqid <= 12'(uqid);
    end

    // host responses
    h2d_rsp_valid <= 0;
    if (h2d_open() && host_credit[1] > 0)
      foreach (rsp_queue[i])
        if (rsp_queue[i].due <= cycle && rsp_queue[i].hold && !rsp_queue[i].delayed && !pull_allowed(rsp_queue[i])) begin
          rsp_queue[i].delayed = 1;
          pulls_held++;
        end else if (rsp_queue[i].due <= cycle && may_grant(rsp_queue[i].cqid, rsp_queue[i].addr) &&
                     pull_allowed(rsp_queue[i])) begin
          pair_sent(rsp_queue[i].cqid, rsp_queue[i].addr, data_queued(rsp_queue[i].cqid));
          h2d_rsp_valid <= 1;
          h2d_rsp_opcode <= rsp_queue[i].opcode;
          h2d_rsp_state <= rsp_queue[i].state;
          h2d_rsp_cqid <= rsp_queue[i].cqid;
          rsp_queue.delete(i);
          host_credit[1]--;
          break;
        end

    // host data
    h2d_data_valid <= 0;
    if (h2d_open() && host_credit[2] > 0 && !hold_host_data)
      foreach (data_queue[i])
        if (data_queue[i].due <= cycle && may_grant(data_queue[i].cqid, data_queue[i].addr)) begin
          pair_sent(data_queue[i].cqid, data_queue[i].addr, 1);
          h2d_data_valid <= 1;
          h2d_data_cqid <= data_queue[i].cqid;
          h2d_data_payload <= (data_queue[i].addr != 0) ? model.host_line(data_queue[i].addr) : data_queue[i].payload;
          h2d_data_poison <= data_queue[i].poison;
          if (store_after_fill && data_queue[i].addr != 0)
            for (int k = 0; k < 2; k++) begin
              fill_store_due.push_back(cycle + urange(0, 23));
              fill_store_half.push_back(data_queue[i].addr);
            end
          data_queue.delete(i);
          host_credit[2]--;
          break;
        end

    // credit returns to the slice, one per cycle per channel
    d2h_req_credit <= 0;
    d2h_rsp_credit <= 0;
    d2h_data_credit <= 0;
    if (rst_n) begin
      if (credit_due[0].size() != 0 && credit_due[0][0] <= cycle) begin
        void'(credit_due[0].pop_front());
        d2h_req_credit <= 1;
      end
      if (credit_due[1].size() != 0 && credit_due[1][0] <= cycle) begin
        void'(credit_due[1].pop_front());
        d2h_rsp_credit <= 1;
      end
      if (credit_due[2].size() != 0 && credit_due[2][0] <= cycle) begin
        void'(credit_due[2].pop_front());
        d2h_data_credit <= 1;
      end
    end

    // L2 model
    l2_write_ready <= rst_n && (urange(0, 99) < write_ready_pct);
    l2_read_ready <= rst_n && (urange(0, 99) < read_ready_pct);
    l2_return_valid <= 0;
    if (return_queue.size() != 0) begin
      int due[$];
      foreach (return_queue[i])
        if (return_queue[i].due <= cycle)
          due.push_back(i);
      if (due.size() != 0) begin
        int pick = due[$urandom % due.size()];
        l2_return_valid <= 1;
        l2_return_tag <= return_queue[pick].tag;
        l2_return_data <= return_queue[pick].data;
        l2_return_poison <= return_queue[pick].poison;
        returned_half[return_queue[pick].tag] = return_queue[pick].addr[43:6];
        return_late = return_queue[pick].late;
        return_queue.delete(pick);
      end
    end
  endtask

  // APB DRIVER
  bit        apb_end_seen = 0;
  bit [31:0] apb_end_rdata = 0;
  bit        apb_end_error = 0;
  int        apb_phase_cycles = 0;
  int        apb_release_edges = 0;

  // Inputs change at the falling edge, away from the edge that samples them, and the monitor ends the access.
  task automatic apb_access(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata, output bit error);
    @(negedge apb_clk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge apb_clk);
    apb_penable = 1;
    apb_end_seen = 0;
    apb_phase_cycles = 0;
    do
      @(negedge apb_clk);
    while (!apb_end_seen && apb_phase_cycles < 200 && apb_rst_n);
    apb_last_wait = apb_phase_cycles;
    rdata = apb_end_rdata;
    error = apb_end_error;
    if (!apb_end_seen) begin
      apb_psel = 0;
      apb_penable = 0;
      if (apb_rst_n)
        fail($sformatf("APB access to %h never ended", addr));
      error = 1;
    end
  endtask

  task automatic apb_write(bit [11:0] addr, bit [31:0] wdata, bit expect_error = 0);
    bit [31:0] rdata;
    bit        error;
    apb_access(1, addr, wdata, rdata, error);
    if (error != expect_error)
      fail($sformatf("APB write of %h to %h ended with pslverr %0d, expected %0d", wdata, addr, error, expect_error));
  endtask

  task automatic apb_read(bit [11:0] addr, output bit [31:0] rdata, output bit error);
    apb_access(0, addr, 0, rdata, error);
  endtask

  // APB MONITOR
  // The access ends here rather than in the driver task, so that pready is judged as sampled at the edge.

  always @(posedge apb_clk) begin
    if (apb_psel && apb_penable) begin
      apb_phase_cycles++;
      if (apb_pready && apb_rst_n) begin
        apb_end_seen = 1;
        last_activity = cycle;
        apb_end_rdata = apb_prdata;
        apb_end_error = apb_pslverr;
        apb_psel <= 0;
        apb_penable <= 0;
      end
    end
    apb_release_edges = apb_rst_n ? apb_release_edges + 1 : 0;
    if (!apb_rst_n) begin
      apb_reset_edges++;
      if (apb_reset_edges > APB_SYNC && (apb_prdata != 0 || apb_pready || apb_pslverr))
        fail("an APB output is active during apb_rst_n");
    end else begin
      apb_reset_edges = 0;
      if (!apb_pready && apb_prdata != 0)
        fail("apb_prdata is not zero outside the cycle of apb_pready");
      if (apb_pready && !(apb_psel && apb_penable))
        fail("apb_pready high outside an access phase");
    end
  end

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ready(int bound = 2000);
    int count = 0;
    while (!(rst_n && ready_seen) && count < bound) begin
      @(posedge clk);
      count++;
    end
    if (!ready_seen)
      fail("the slice never became ready after reset");
  endtask

  function automatic bit settled();
    if (store_queue.size() != 0 || store_busy || own_queue.size() != 0 || own_busy || snoop_queue.size() != 0)
      return 0;
    if (rsp_queue.size() != 0 || data_queue.size() != 0 || return_queue.size() != 0 || reads_outstanding != 0)
      return 0;
    if (h2d_req_valid || h2d_rsp_valid || h2d_data_valid)
      return 0;
    if (model.snoops.size() != 0 || model.reqs.size() != 0 || model.owns.size() != 0)
      return 0;
    foreach (model.halves[a])
      if (model.halves[a].waiting.size() != 0 || model.halves[a].install_deferred)
        return 0;
    return 1;
  endfunction

  function automatic string outstanding_text();
    string text = "";
    foreach (model.owns[i])
      text = {text, $sformatf("own_req %0d to %h; ", i, {model.owns[i].half, 6'b0})};
    foreach (model.snoops[u])
      text = {text, $sformatf("snoop %h to %h; ", u, {model.snoops[u].half, 6'b0})};
    foreach (model.reqs[c])
      text = {text, $sformatf("D2H request %h op %0d to %h; ", c, model.reqs[c].opcode, {model.reqs[c].half, 6'b0})};
    foreach (model.halves[a])
      if (model.halves[a].waiting.size() != 0)
        text = {text, $sformatf("%0d stores waiting on %h; ", model.halves[a].waiting.size(), {a, 6'b0})};
    if (store_busy || store_queue.size() != 0)
      text = {text, $sformatf("%0d stores not taken; ", store_queue.size() + store_busy)};
    if (own_busy || own_queue.size() != 0)
      text = {text, $sformatf("%0d own_reqs not taken; ", own_queue.size() + own_busy)};
    if (snoop_queue.size() != 0)
      text = {text, $sformatf("%0d snoops not sent; ", snoop_queue.size())};
    if (reads_outstanding != 0)
      text = {text, $sformatf("%0d L2 reads outstanding; ", reads_outstanding)};
    return (text.len() > 400) ? {text.substr(0, 399), "..."} : text;
  endfunction

  task automatic wait_settled(int bound, string what);
    int count = 0;
    while (!settled() && count < bound && !stopping()) begin
      @(posedge clk);
      count++;
    end
    if (stopping())
      return;
    if (!settled())
      fail($sformatf("%s did not complete within %0d cycles: %s", what, bound, outstanding_text()));
    wait_cycles(20);
  endtask

  // RESETS
  // Resets are asserted and released away from either clock edge, as the pins allow.
  task automatic core_reset(real length_ns);
    #(0.3);
    rst_n = 0;
    #(length_ns);
    rst_n = 1;
  endtask

  // The task returns after edge 2 following the release, so that the next access has its setup phase sampled at edge
  // 3, the first that the slave takes.
  task automatic apb_reset(real length_ns);
    #(0.7);
    apb_rst_n = 0;
    #(length_ns);
    apb_rst_n = 1;
    do
      @(negedge apb_clk);
    while (apb_release_edges < 2);
  endtask

  // WINDOWS
  task automatic set_window(int index, bit [43:20] base, bit [43:20] limit, bit writable, bit valid = 1, bit expect_error = 0);
    apb_write(REG_SH_BASE + 12'(16 * index), 32'(base), expect_error);
    apb_write(REG_SH_BASE + 12'(16 * index) + 4, 32'(limit), expect_error);
    apb_write(REG_SH_BASE + 12'(16 * index) + 8, {30'b0, writable, valid}, expect_error);
    if (!expect_error)
      window_valid[index] = valid;
  endtask

  function automatic bit [31:0] status_epoch(bit [31:0] status);
    return {24'b0, status[23:16]};
  endfunction

  task automatic validate_and_commit();
    bit [31:0] status;
    bit        error;
    apb_write(REG_COMMAND, CMD_VALIDATE);
    apb_read(REG_STATUS, status, error);
    if (error || !status[4])
      fail($sformatf("shadow windows failed validation, STATUS %h", status));
    epoch = status[23:16];
    apb_write(REG_COMMAND, CMD_COMMIT);
  endtask

  // Polls STATUS until PENDING clears, and returns the core cycles the commit took.
  task automatic wait_commit(int bound, output int taken);
    bit [31:0] status;
    bit        error;
    longint    start = cycle;
    do
      apb_read(REG_STATUS, status, error);
    while (!error && status[0] && cycle - start < bound);
    taken = int'(cycle - start);
    if (error || status[0])
      fail($sformatf("window commit still pending after %0d cycles, STATUS %h", taken, status));
    else if (!status[1])
      fail($sformatf("window commit ended without DONE, STATUS %h", status));
    else if (status[23:16] != 8'(epoch + 1))
      fail($sformatf("commit moved EPOCH from %0d to %0d", epoch, status[23:16]));
  endtask

  task automatic commit_windows(int bound = 4000);
    int taken;
    validate_and_commit();
    wait_commit(bound, taken);
  endtask

  // Window 0 covers every address and is writable, every other window is invalid.
  task automatic open_all_windows();
    for (int i = 1; i < 16; i++)
      if (window_valid[i])
        set_window(i, '0, '0, 0, 0);
    set_window(0, '0, '1, 1);
    commit_windows();
  endtask

  // OWNERSHIP HELPERS
  task automatic take_ownership(bit [43:6] halves[$], int bound = 4000);
    foreach (halves[i])
      put_own(halves[i], 0);
    wait_settled(bound, "taking ownership");
  endtask

  function automatic void dirty_half(bit [43:6] half, bit [255:0] data, bit [31:0] byte_en);
    void'(put_store({half, 6'b0}, data, byte_en));
    void'(put_store({half, 6'b100000}, ~data, byte_en));
  endfunction

  // FINAL SWEEP: EVERY TOUCHED HALF IS SNOOPED WITH SNPDATA, THEN THE L2 IS COMPARED
  task automatic final_sweep();
    bit [43:6] list[$];
    if (stopping())
      return;
    foreach (model.halves[a])
      if (model.halves[a].state != STATE_I)
        list.push_back(a);
    foreach (list[i])
      put_snoop(SNP_DATA, list[i]);
    wait_settled(20000, "final snoop sweep");
    wait_cycles(400);
    model.final_check(1);
    foreach (model.l2.owed[a])
      fail($sformatf("sector %h was never invalidated after the SnpInv sampled in cycle %0d", {a, 5'b0}, model.l2.owed[a]));
    begin
      bit [31:0] count;
      bit        error;
      apb_read(REG_ERR_COUNT + 12'(4 * ERR_TAG_PARITY), count, error);
      if (error || count != 0)
        fail($sformatf("tag parity errors counted without a fault: %0d, pslverr %0d", count, error));
    end
  endtask

  // Returns the held credits of a D2H channel one every gap cycles. Each channel's queue is named with a constant
  // index, because Verilator drops element writes through a variable first index of the queue array.
  task automatic release_credits(int channel, int gap);
    for (int i = 0; i < credit_due[channel].size(); i++)
      case (channel)
        0:       credit_due[0][i] = cycle + 1 + gap * i;
        1:       credit_due[1][i] = cycle + 1 + gap * i;
        default: credit_due[2][i] = cycle + 1 + gap * i;
      endcase
    hold_credits[channel] = 0;
  endtask

  task automatic finish_run();
    string verdict;
    if (finished)
      return;
    finished = 1;
    if (!round_done)
      close_round();
    foreach (round_lines[i])
      if (round_list.size() > 1)
        $display("%s", round_lines[i]);
    verdict = (total_errors == 0) ? "BENCH PASS" : "BENCH FAIL";
    $display("SUMMARY test=%s seed=%s cycles=%0d stores=%0d own_reqs=%0d snoops=%0d rdowns=%0d evictions=%0d forwards=%0d errors=%0d",
             test, seed_text, cycle, total_stores, total_owns, total_snoops, total_rdowns, total_evictions,
             total_forwards, total_errors);
    $display("%s", verdict);
    $finish;
  endtask

  // A round stops once STOP_TAIL cycles have passed since its first error, in the tests that allow it.
  function automatic bit stopping();
    return stop_on_error && model.errors != 0 && cycle > model.first_error_cycle + STOP_TAIL;
  endfunction

  // ROUND RESULTS
  bit    round_done = 1;
  string seed_text = "1";

  function automatic void close_round();
    string settings;
    string verdict;
    round_done = 1;
    for (int c = 0; c < 3; c++)
      if (host_credit[c] != 4 && rst_n && !stopping())
        fail($sformatf("H2D channel %0d ended with %0d of 4 credits", c, host_credit[c]));
    total_errors += model.errors;
    total_stores += stores_accepted;
    total_owns += own_accepted;
    total_snoops += model.snoop_count;
    total_rdowns += model.rdowns;
    total_evictions += model.evictions;
    total_forwards += model.fwd_data;
    settings = $sformatf("test=%s seed=%0d", round_now.test, round_now.seed);
    if (round_now.test == "crowded")
      settings = $sformatf("%s inv_pct=%0d", settings, round_now.inv_pct);
    if (model.errors == 0)
      verdict = $sformatf("pass, %0d cycles", cycle - round_start);
    else
      verdict = $sformatf("FAIL, %0d errors, the first in round cycle %0d: %s", model.errors,
                          model.first_error_cycle - round_start, model.first_error);
    round_lines.push_back($sformatf("ROUND %0d of %0d %s: %s", round_lines.size() + 1, round_list.size(), settings,
                                    verdict));
  endfunction

  // WATCHDOGS
  longint watchdog_cycles = 200000;

  // The random, crowded and stream tests let a round stop on its own after an error, so the watchdogs only fail it
  // there, and end the run only if the round has not stopped long after.
  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle > 0);
    while (!finished) begin
      @(posedge clk);
      if (finished)
        break;
      if (ready_seen && cycle - last_activity > 5000 && !settled()) begin
        fail({"no port activity for 5000 cycles while work is outstanding: ", outstanding_text()});
        last_activity = cycle;
        if (!stop_on_error)
          finish_run();
      end
      if (cycle - round_start == watchdog_cycles) begin
        fail($sformatf("watchdog: round of test %s passed %0d cycles", round_now.test, watchdog_cycles));
        if (!stop_on_error)
          finish_run();
      end
      if (stop_on_error && model.errors != 0 && cycle > model.first_error_cycle + 30 * STOP_TAIL) begin
        fail("the round did not stop after its first error");
        finish_run();
      end
    end
  end

  // RUNS
  // TEST HELPERS

  function automatic bit [43:6] pick(bit [43:6] list[$]);
    return list[$urandom % list.size()];
  endfunction

  function automatic bit [1:0] random_snoop_opcode();
    int roll = urange(0, 99);
    return (roll < 40) ? SNP_DATA : (roll < 70) ? SNP_CUR : (roll < 98) ? SNP_INV : 2'd3;
  endfunction

  // Waits for every snoop now outstanding or queued to be answered, and fails past the bound.
  task automatic snoops_within(int bound, string what);
    int count = 0;
    while ((model.snoops.size() != 0 || snoop_queue.size() != 0 || h2d_req_valid) && count < bound) begin
      @(posedge clk);
      count++;
    end
    if (model.snoops.size() != 0 || snoop_queue.size() != 0)
      fail($sformatf("%s: snoop not answered within %0d cycles", what, bound));
  endtask

  task automatic build_working_set(int lines, int first_tag);
    working_set.delete();
    for (int i = 0; i < lines; i++)
      for (int half = 0; half < 2; half++)
        working_set.push_back(half_of(first_tag + i / 64, (i * 37) % 256, i % 2, half));
    take_ownership(working_set, 20000);
  endtask

  // WORKLOAD
  task automatic run_workload();
    int        steady = 6000;
    bit [43:6] dirty_list[$];
    int        miss_tag = 4000;
    real       bank_rate, h2d_gbps, d2h_gbps, beat_rate;
    bit [43:0] stream_sector[2];
    int        stream_left[2] = '{0, 0};
    int        d2h_first;

    void'($value$plusargs("steady=%d", steady));
    go_min = 10;
    go_max = 40;
    data_min = 10;
    data_max = 40;
    write_ready_pct = 100;
    read_ready_pct = 100;
    credit_delay_max = 2;
    build_working_set(128, 16);

    // steady window: one store stream per bank, each writing a sector in four 8-byte stores before it moves on
    for (int t = 0; t < steady + 200; t++) begin
      if (t == 200)
        window_on = 1;
      while (store_queue.size() < 8) begin
        int bank = store_seq % 2;
        if (stream_left[bank] == 0) begin
          if (urange(0, 99) < 6) begin
            stream_sector[bank] = line_addr(miss_tag, urange(0, 3), bank, urange(0, 1), urange(0, 1));
            miss_tag++;
          end else begin
            bit [43:6] half;
            do
              half = pick(working_set);
            while (half[10] != bank[0]);
            stream_sector[bank] = {half, 1'($urandom), 5'b0};
          end
          stream_left[bank] = 4;
        end
        void'(put_store(stream_sector[bank], {8{$urandom}}, 32'hFF << (8 * (4 - stream_left[bank]))));
        stream_left[bank]--;
      end
      if (t % 10 == 0 && snoop_queue.size() < 3)
        put_snoop(random_snoop_opcode(), pick(working_set));
      if (t % 97 == 0)
        put_own(pick(working_set), 0);
      @(posedge clk);
    end
    window_on = 0;

    // host link bursts
    store_queue.delete();
    wait_settled(20000, "workload traffic");
    for (int i = 0; i < 16; i++) begin
      dirty_list.push_back(working_set[2 * i]);
      dirty_half(working_set[2 * i], {8{$urandom}}, '1);
    end
    wait_settled(4000, "burst set-up stores");
    hold_credits[2] = 1;
    foreach (dirty_list[i])
      put_snoop(SNP_DATA, dirty_list[i]);
    wait_cycles(600);
    d2h_first = d2h_beat_cycles.size();
    release_credits(2, 1);
    wait_cycles(100);
    if (d2h_beat_cycles.size() - d2h_first >= 4)
      d2h_burst_rate = 4.0 / real'(d2h_beat_cycles[d2h_first + 3] - d2h_beat_cycles[d2h_first] + 1);
    else
      fail("the D2H data burst did not reach four beats");
    wait_settled(8000, "D2H burst");

    hold_host_data = 1;
    for (int i = 0; i < 6; i++)
      put_random_store(line_addr(miss_tag + i, 100 + i, i % 2, 0, 0));
    while (!(data_queue.size() >= 4 && host_credit[2] == 4)) @(posedge clk);
    wait_cycles(50);
    begin
      int h2d_first = h2d_beat_cycles.size();
      hold_host_data = 0;
      wait_cycles(40);
      if (h2d_beat_cycles.size() - h2d_first >= 4)
        h2d_burst_rate = 4.0 / real'(h2d_beat_cycles[h2d_first + 3] - h2d_beat_cycles[h2d_first] + 1);
      else
        fail("the H2D data burst did not reach four beats");
    end
    wait_settled(8000, "H2D burst");
    final_sweep();

    // FIGURES
    bank_rate = real'(window_accepts) / real'(window_cycles);
    h2d_gbps = real'(window_h2d_beats) * 64.0 / (real'(window_cycles) * period_ns);
    d2h_gbps = real'(window_d2h_beats) * 64.0 / (real'(window_cycles) * period_ns);
    beat_rate = (h2d_burst_rate < d2h_burst_rate) ? h2d_burst_rate : d2h_burst_rate;
    $display("FIGURE bank_accept_rate %0.3f", bank_rate);
    $display("FIGURE link_beat_rate %0.3f", beat_rate);
    $display("FIGURE h2d_gbps %0.2f", h2d_gbps);
    $display("FIGURE d2h_gbps %0.2f", d2h_gbps);
    $display("workload window=%0d cycles accepts=%0d h2d_beats=%0d d2h_beats=%0d h2d_burst=%0.3f d2h_burst=%0.3f",
             window_cycles, window_accepts, window_h2d_beats, window_d2h_beats, h2d_burst_rate, d2h_burst_rate);
    // The specification's goal for the steady window: at least 0.9 stores and snoops accepted per cycle
    if (window_cycles == 0)
      fail("the workload's steady window counted no cycles");
    else if (window_accepts * 10 < window_cycles * 9)
      fail($sformatf("bank accept rate %0.3f (%0d accepts in %0d cycles) is under the goal of 0.9",
                     bank_rate, window_accepts, window_cycles));
  endtask

  // LATENCY
  task automatic run_latency();
    bit [43:6] clean_list[$];
    bit [43:6] dirty_list[$];
    grant_m_pct = 0;
    write_ready_pct = 100;
    read_ready_pct = 100;
    credit_delay_max = 1;
    return_min = 3;
    return_max = 9;
    for (int i = 0; i < 12; i++) begin
      clean_list.push_back(half_of(300 + i, 20 + i, i % 2, i % 2));
      dirty_list.push_back(half_of(400 + i, 40 + i, i % 2, i % 2));
    end
    take_ownership(clean_list);
    take_ownership(dirty_list);

    // data-less: E halves, then S halves, then I halves
    measure_latency = 1;
    for (int i = 0; i < 12; i++) begin
      put_snoop((i % 3 == 0) ? SNP_CUR : (i % 3 == 1) ? SNP_DATA : SNP_INV, clean_list[i]);
      snoops_within(40, "data-less snoop");
      wait_cycles(30);
    end
    for (int i = 0; i < 12; i++) begin
      put_snoop(i % 2 ? SNP_INV : SNP_DATA, half_of(900 + i, 60 + i, i % 2, 0));
      snoops_within(40, "snoop to an untracked line");
      wait_cycles(30);
    end

    // forwarding: dirty halves with buffered bytes, and after they drained
    foreach (dirty_list[i]) begin
      dirty_half(dirty_list[i], {8{$urandom}}, (i % 2) ? 32'h0F0F_0F0F : '1);
      wait_cycles((i % 3 == 0) ? 700 : 30);
      put_snoop((i % 3 == 0) ? SNP_DATA : (i % 3 == 1) ? SNP_INV : SNP_CUR, dirty_list[i]);
      snoops_within(80, "forwarding snoop");
      wait_cycles(30);
    end
    measure_latency = 0;
    wait_settled(4000, "latency run");
    final_sweep();
    if (model.worst_rsp == 0)
      fail("no data-less snoop response was measured");
    if (model.worst_data == 0)
      fail("no snoop data was measured after an L2 return");
    $display("FIGURE snoop_rsp_cycles %0d", model.worst_rsp);
    $display("FIGURE snoop_data_cycles %0d", model.worst_data);
  endtask

  // RESETS
  task automatic traffic_burst(int cycles, int tag);
    for (int t = 0; t < cycles; t++) begin
      if (store_queue.size() < 3)
        put_random_store(($urandom % 3 == 0) ? line_addr(tag + t, urange(0, 7), urange(0, 1), urange(0, 1), urange(0, 1))
                                             : {pick(working_set), 1'($urandom), 5'b0});
      if (t % 7 == 0 && snoop_queue.size() < 2)
        put_snoop(random_snoop_opcode(), pick(working_set));
      @(posedge clk);
    end
  endtask

  task automatic reopen_after_core_reset();
    wait_ready();
    open_all_windows();
    model.windows_closed = 0;
  endtask

  // A store and an ownership request wait at the ports through the reset, and a snoop goes out on the first edge that may carry one.
  task automatic reset_with_first_access(real core_ns, real apb_ns, int tag);
    fork
      core_reset(core_ns);
      if (apb_ns > 0)
        apb_reset(apb_ns);
      begin
        while (rst_n) @(posedge clk);
        wait_cycles(3);
        void'(put_store(line_addr(tag, 7, 0, 0, 0), {8{32'hF1F2_F3F4}}, '1));
        put_own(half_of(tag + 1, 8, 1, 1), 0);
        put_snoop(SNP_DATA, half_of(tag, 7, 0, 0));
      end
    join
    wait_ready();
    if (last_store_cycle != ready_cycle)
      fail($sformatf("store waiting through the reset was taken at cycle %0d, first ready edge %0d", last_store_cycle, ready_cycle));
    if (last_own_cycle != ready_cycle)
      fail($sformatf("own_req waiting through the reset was taken at cycle %0d, first ready edge %0d", last_own_cycle, ready_cycle));
    wait_settled(1000, "accesses in the first cycles after a core reset");
  endtask

  task automatic run_reset();
    bit [31:0] rdata;
    bit [31:0] status;
    bit        error;
    bit        seen_down;

    build_working_set(16, 40);
    apb_read(REG_ID, rdata, error);
    if (error || rdata != ID_VALUE || apb_last_wait > APB_LOCAL_WAIT)
      fail($sformatf("ID read %h error %0d after %0d access cycles", rdata, error, apb_last_wait));
    apb_read(REG_STATUS, status, error);
    if (error || !status[8] || apb_last_wait > APB_CORE_WAIT)
      fail($sformatf("STATUS read %h error %0d after %0d access cycles", status, error, apb_last_wait));

    // core reset alone in mid-traffic, with a RdOwn outstanding and a snoop queued
    go_min = 300;
    go_max = 300;
    put_own(half_of(7000, 3, 0, 0), 0);
    traffic_burst(300, 5000);
    put_snoop(SNP_INV, pick(working_set));
    go_min = 4;
    go_max = 40;
    reset_with_first_access(CORE_RESET_NS, 0, 7100);
    reopen_after_core_reset();
    build_working_set(16, 40);
    traffic_burst(300, 5200);
    wait_settled(8000, "traffic after a core reset");

    // APB reset alone in mid-traffic, then an access in the first cycle after it
    fork
      traffic_burst(300, 5400);
      begin
        wait_cycles(100);
        apb_reset(APB_RESET_NS);
        apb_read(REG_ID, rdata, error);
        if (error || rdata != ID_VALUE)
          fail($sformatf("first APB read after apb_rst_n gave %h error %0d", rdata, error));
        apb_read(REG_STATUS, status, error);
        if (error || !status[8])
          fail($sformatf("first core register read after apb_rst_n gave %h error %0d", status, error));
      end
    join
    wait_settled(8000, "traffic across an APB reset");

    // APB reset that cuts a shadow write on its way to the core
    fork
      apb_access(1, REG_SH_BASE + 12'h50, 32'h0000_0ABC, rdata, error);
      begin
        repeat (4) @(posedge apb_clk);
        apb_reset(APB_RESET_NS);
      end
    join
    apb_read(REG_SH_BASE + 12'h50, rdata, error);
    if (error || (rdata != 0 && rdata != 32'h0000_0ABC))
      fail($sformatf("shadow write cut by apb_rst_n left %h error %0d", rdata, error));

    // both resets together at their shared minimum length
    reset_with_first_access(BOTH_RESET_NS, BOTH_RESET_NS, 7200);
    reopen_after_core_reset();

    // APB read of a core register cut by a core reset at each core-cycle offset
    for (int offset = 0; offset < 150; offset += 2) begin
      bit [31:0] value = 32'h0000_0A00 | offset;
      apb_write(REG_SH_BASE + 12'h10, value);
      fork
        apb_read(REG_SH_BASE + 12'h10, rdata, error);
        begin
          @(posedge apb_clk);
          wait_cycles(offset);
          core_reset(CORE_RESET_NS);
        end
      join
      if (!error && rdata != value)
        fail($sformatf("APB read cut by a core reset at offset %0d returned %h with OKAY, written %h", offset, rdata, value));
      wait_ready();
    end

    // An APB reset that takes effect at six points around the end of a core reset, after an odd and an even number
    // of shadow writes. The request toggle may then change while the core leaves reset, and the shadow register must
    // still read zero.
    for (int round = 0; round < 12; round++) begin
      for (int k = 0; k <= round % 2; k++)
        apb_write(REG_SH_BASE + 12'h60, 32'h0055_0000 | round);
      fork
        core_reset(100.0);
        begin
          #(70.0 + 4.0 * (round / 2));
          apb_reset(APB_RESET_NS);
        end
      join
      wait_ready();
      apb_read(REG_SH_BASE + 12'h60, rdata, error);
      if (error || rdata != 0)
        fail($sformatf("shadow base 6 reads %h error %0d after an APB reset at the end of a core reset, round %0d",
                       rdata, error, round));
    end
    reopen_after_core_reset();

    // APB accesses while the core is in reset
    fork
      core_reset(600.0);
      begin
        #(60.0);
        for (int i = 0; i < 8; i++) begin
          apb_read(REG_CORE, rdata, error);
          if (!error && !rdata[0])
            seen_down = 1;
        end
        apb_read(REG_STATUS, status, error);
        if (!error)
          fail("STATUS read during a core reset ended with OKAY");
        apb_write(REG_SH_BASE, 32'h1, 1);
      end
    join
    if (!seen_down)
      fail("CORE.ACTIVE never read low during a 600 ns core reset");
    reopen_after_core_reset();
    apb_read(REG_CORE, rdata, error);
    if (error || !rdata[0])
      fail("CORE.ACTIVE low after the core left reset");
    build_working_set(16, 40);
    traffic_burst(300, 5600);
    wait_settled(8000, "traffic after the reset tests");
    final_sweep();
  endtask

  // REVIEW FINDINGS
  task automatic run_review();
    bit [43:6] list[$];
    int        seq;

    // 1: waiting stores fill the tracker while GO is late, and a snoop still completes
    for (int i = 0; i < 32; i++)
      list.push_back(half_of(600 + i, 100 + i / 2, i % 2, 0));
    take_ownership(list);
    foreach (list[i])
      put_snoop(SNP_DATA, list[i]);
    snoops_within(2000, "finding 1 downgrade");
    go_min = 200;
    go_max = 200;
    foreach (list[i]) begin
      void'(put_store({list[i], 6'b0}, {8{$urandom}}, 32'h0000_00FF));
      void'(put_store({list[i], 6'b100000}, {8{$urandom}}, 32'hFF00_0000));
    end
    void'(put_store(line_addr(700, 150, 0, 0, 0), {8{$urandom}}, '1));
    working_set = list;
    wait_cycles(40);
    put_snoop(SNP_CUR, half_of(650, 160, 1, 0));
    snoops_within(150, "finding 1 snoop behind blocked stores");
    wait_settled(6000, "finding 1 stores");
    go_min = 4;
    go_max = 40;

    // 4: GO 30 cycles before the data, with a store and a snoop in the gap
    random_snoop_policy = 0;
    go_min = 5;
    go_max = 5;
    data_min = 35;
    data_max = 35;
    put_own(half_of(710, 170, 0, 1), 0);
    wait_cycles(20);
    void'(put_store(line_addr(710, 170, 0, 1, 1), {8{32'h4444_0004}}, 32'hF0F0_F0F0));
    wait_cycles(4);
    put_snoop(SNP_DATA, half_of(710, 170, 0, 1));
    wait_settled(3000, "finding 4");
    data_min = 4;
    data_max = 40;
    go_min = 4;
    go_max = 40;
    random_snoop_policy = 1;

    // 5: store, SnpData, store to the same sector; then the same with SnpInv
    list.delete();
    list.push_back(half_of(720, 180, 1, 0));
    list.push_back(half_of(721, 181, 0, 1));
    take_ownership(list);
    for (int k = 0; k < 2; k++) begin
      seq = put_store({list[k], 6'b0}, {8{32'h5555_0000 | k}}, 32'h0000_FFFF);
      put_snoop(k ? SNP_INV : SNP_DATA, list[k], seq, 2);
      void'(put_store({list[k], 6'b0}, {8{32'h6666_0000 | k}}, 32'hFFFF_0000));
      wait_settled(3000, "finding 5");
    end

    // 6: two back-to-back stores and an own_req to one S half give one RdOwn
    list.delete();
    list.push_back(half_of(730, 190, 0, 0));
    take_ownership(list);
    put_snoop(SNP_DATA, list[0]);
    snoops_within(200, "finding 6 downgrade");
    void'(put_store({list[0], 6'b0}, {8{32'h6060_6060}}, 32'h00FF_00FF));
    void'(put_store({list[0], 6'b100000}, {8{32'h0606_0606}}, 32'hFF00_FF00));
    put_own(list[0], 0);
    wait_settled(3000, "finding 6");

    // 7: a snoop that hits buffered entries, then a same-set store two cycles later
    list.delete();
    for (int i = 0; i < 4; i++)
      list.push_back(half_of(740 + i, 200, 1, i % 2));
    take_ownership(list);
    for (int gap = 0; gap < 4; gap++) begin
      seq = put_store({list[0], 6'b0}, {8{$urandom}}, 32'h00FF_FF00);
      put_snoop(SNP_DATA, list[0], seq, 0);
      void'(put_store({list[1 + gap % 3], 6'b100000}, {8{$urandom}}, 32'hFFFF_FFFF));
      void'(put_store({list[1 + (gap + 1) % 3], 6'b0}, {8{$urandom}}, 32'h0000_00FF));
      wait_settled(3000, "finding 7");
      take_ownership(list);
    end

    // 8: entries are reused by partial stores to other sectors
    list.delete();
    for (int i = 0; i < 40; i++)
      list.push_back(half_of(760 + i, 210 + i % 8, i % 2, i % 2));
    take_ownership(list);
    for (int round = 0; round < 3; round++) begin
      foreach (list[i])
        void'(put_store({list[i], 1'(round), 5'b0}, {8{$urandom}}, round[0] ? 32'h0000_FFFF : 32'hFFFF_0000));
      wait_settled(3000, "finding 8 stores");
      foreach (list[i])
        put_snoop(SNP_DATA, list[i]);
      wait_settled(3000, "finding 8 snoops");
      take_ownership(list);
    end

    // 10: store in cycle n and a partial snoop in cycle n+1, then both in cycle n, in both phases
    list.delete();
    list.push_back(half_of(800, 220, 0, 0));
    list.push_back(half_of(801, 221, 1, 1));
    take_ownership(list);
    for (int k = 0; k < 8; k++) begin
      wait_cycles(k % 2);
      seq = put_store({list[k % 2], 1'(k / 2), 5'b0}, {8{$urandom}}, 32'h0000_0F00 << (k % 4));
      put_snoop((k % 4 < 2) ? SNP_CUR : SNP_DATA, list[k % 2], seq, 0);
      wait_settled(2000, "finding 10");
      if (k % 4 == 3)
        take_ownership(list);
    end
    for (int k = 0; k < 8; k++) begin
      wait_cycles(k % 2);
      void'(put_store({list[k % 2], 1'(k / 2), 5'b0}, {8{$urandom}}, 32'h00F0_0000 >> (k % 4), 1,
                      (k % 4 == 0) ? SNP_INV : (k % 4 == 1) ? SNP_CUR : SNP_DATA));
      wait_settled(2000, "finding 10, same cycle");
      take_ownership(list);
    end

    review_corners();
    final_sweep();
  endtask

  // CORNER CASES OF THE REVIEW RUN
  task automatic review_corners();
    bit [43:6] list[$];
    bit [43:6] pair[$];
    bit [31:0] count;
    bit        error;
    int        seq;
    int        saved_ready;

    // one dirty sector keeps its half dirty through a snoop of the other half, for each sector of each bank
    for (int k = 0; k < 24; k++) begin
      int sector = k % 4;
      pair.delete();
      pair.push_back(half_of(820 + k, 230 + k % 8, k / 4 % 2, 0));
      pair.push_back(half_of(820 + k, 230 + k % 8, k / 4 % 2, 1));
      take_ownership(pair);
      void'(put_store({pair[sector / 2], 1'(sector % 2), 5'b0}, {8{$urandom}}, 32'h0FF0_0FF0));
      wait_cycles(80);
      put_snoop((k / 8 == 0) ? SNP_DATA : (k / 8 == 1) ? SNP_INV : SNP_CUR, pair[1 - sector / 2]);
      snoops_within(300, "snoop of the clean half");
      put_snoop(SNP_DATA, pair[sector / 2]);
      wait_settled(2000, "dirty sector after a snoop of the other half");
    end

    // every way of a set in each bank, each with buffered bytes under a snoop in the next cycle
    for (int bank = 0; bank < 2; bank++) begin
      list.delete();
      for (int way = 0; way < 8; way++)
        list.push_back(half_of(850 + way, 240, bank, way % 2));
      take_ownership(list);
      foreach (list[i]) begin
        seq = put_store({list[i], 1'(i / 2), 5'b0}, {8{$urandom}}, $urandom | 32'h1);
        put_snoop((i % 3 == 0) ? SNP_CUR : (i % 3 == 1) ? SNP_DATA : SNP_INV, list[i], seq, 0);
        wait_settled(2000, "snoop of buffered bytes in a full set");
      end
    end

    // the same set with every way buffered at once while the L2 takes no writes, then a snoop of each way
    saved_ready = write_ready_pct;
    for (int round = 0; round < 4; round++) begin
      list.delete();
      for (int way = 0; way < 8; way++)
        list.push_back(half_of(860 + way, 241 + round, round % 2, (way + round / 2) % 2));
      take_ownership(list);
      write_ready_pct = 0;
      foreach (list[i]) begin
        void'(put_store({list[i], 1'b0, 5'b0}, {8{$urandom}}, $urandom | 32'h1));
        void'(put_store({list[i], 1'b1, 5'b0}, {8{$urandom}}, $urandom | 32'h1));
      end
      wait_cycles(60);
      foreach (list[i])
        put_snoop((i % 3 == round % 3) ? SNP_DATA : SNP_INV, list[i]);
      wait_cycles(200);
      write_ready_pct = saved_ready;
      wait_settled(3000, "snoops of a set buffered in every way");
    end

    // the merge buffer fills while the L2 takes no writes
    list.delete();
    for (int i = 0; i < 48; i++)
      list.push_back(half_of(870 + i, 10 + i, i % 2, i % 2));
    take_ownership(list);
    saved_ready = write_ready_pct;
    write_ready_pct = 0;
    foreach (list[i]) begin
      void'(put_store({list[i], 1'b0, 5'b0}, {8{$urandom}}, 32'h00FF_FF00));
      void'(put_store({list[i], 1'b1, 5'b0}, {8{$urandom}}, 32'hFF00_00FF));
    end
    wait_cycles(800);
    write_ready_pct = saved_ready;
    wait_settled(6000, "stores into a full merge buffer");

    // tags with every high bit set, taken by stores and by ownership requests in both banks
    list.delete();
    for (int i = 0; i < 8; i++)
      list.push_back(half_of(32'h01FF_FFFF - 32'h111 * i, 250 + i % 4, i % 2, i / 4));
    foreach (list[i])
      if (i % 2)
        put_own(list[i], 0);
      else
        void'(put_store({list[i], 1'b1, 5'b0}, {8{$urandom}}, 32'hFFFF_0000));
    wait_settled(3000, "high tags");
    foreach (list[i])
      put_snoop(SNP_INV, list[i]);
    wait_settled(2000, "snoops of high tags");
    take_ownership(list);
    apb_read(REG_ERR_COUNT + 12'(4 * ERR_TAG_PARITY), count, error);
    if (error || count != 0)
      fail($sformatf("high tags gave %0d tag parity errors", count));

    // D2H requests and responses queued while the host holds their credits
    list.delete();
    for (int i = 0; i < 16; i++)
      list.push_back(half_of(930, 20 + i, i % 2, 0));
    take_ownership(list);
    hold_credits[1] = 1;
    foreach (list[i])
      put_snoop((i % 2) ? SNP_CUR : SNP_DATA, list[i]);
    wait_cycles(300);
    release_credits(1, 3);
    wait_settled(3000, "responses behind held credits");
    hold_credits[0] = 1;
    for (int i = 0; i < 16; i++)
      put_own(half_of(931, 20 + i, i % 2, 1), 0);
    wait_cycles(300);
    release_credits(0, 3);
    wait_settled(3000, "requests behind held credits");

    // stores that meet a fill up to 23 cycles after the beat, with GO and data at fixed times
    store_after_fill = 1;
    go_min = 12;
    go_max = 12;
    data_min = 12;
    data_max = 12;
    for (int round = 0; round < 8; round++) begin
      for (int i = 0; i < 24; i++)
        put_own(half_of(940 + round, 64 + i, i % 2, round % 2), 0);
      wait_settled(4000, "stores that meet an install");
    end
    store_after_fill = 0;

    // snoops held for an install
    // The snoop is sampled after the GO, so it is answered right after the install. Up to 15 stores wait for RdOwns of
    // their own ahead of it, and every tag has its top bit set.
    go_min = 40;
    go_max = 40;
    data_min = 60;
    data_max = 60;
    saved_ready = write_ready_pct;
    write_ready_pct = 100;
    for (int round = 0; round < 48; round++) begin
      int        tag = 32'h0100_0000 + 960 + round;
      bit [43:6] target = half_of(tag, 16 * (round % 16) + 15, round / 8 % 2, round % 2);
      for (int i = 0; i < round % 16; i++)
        void'(put_store(line_addr(tag, 16 * (round % 16) + i, i % 2, 0, 0), {8{$urandom}}, 32'h0000_00FF));
      if (round / 16 == 1)
        void'(put_store({target, 1'(round / 2), 5'b0}, {8{$urandom}}, 32'h0F0F_0F0F));
      else
        put_own(target, 0);
      while (!(model.halves.exists(target) && model.halves[target].got_go))
        @(posedge clk);
      wait_cycles(round % 5);
      put_snoop((round / 16 == 2) ? SNP_DATA : SNP_INV, target);
      wait_settled(3000, "snoop held for an install");
    end
    write_ready_pct = saved_ready;
    go_min = 4;
    go_max = 40;
    data_min = 4;
    data_max = 40;

    // late grants in random order, with the tracker near its reservation limit
    go_min = 100;
    go_max = 400;
    data_min = 100;
    data_max = 400;
    for (int i = 0; i < 160; i++)
      void'(put_store(line_addr(1000, 128 + i / 2, i % 2, i / 2 % 2, 0), {8{$urandom}}, 32'hF000_000F));
    wait_settled(8000, "stores behind late grants");
    go_min = 4;
    go_max = 40;
    data_min = 4;
    data_max = 40;

    // coalescing in a quiet slice
    list.delete();
    for (int i = 0; i < 16; i++)
      list.push_back(half_of(962, 30 + i, i % 2, i / 2 % 2));
    take_ownership(list);
    wait_cycles(600);
    sector_writes.delete();
    sector_mask.delete();
    count_writes = 1;
    foreach (list[i])
      for (int sector = 0; sector < 2; sector++)
        for (int part = 0; part < 4; part++)
          void'(put_store({list[i], 1'(sector), 5'b0}, {8{$urandom}}, 32'hFF << (8 * part)));
    wait_settled(3000, "stores to coalesce");
    wait_cycles(600);
    count_writes = 0;
    foreach (list[i])
      for (int sector = 0; sector < 2; sector++) begin
        bit [43:5] addr = {list[i], 1'(sector)};
        if (!sector_writes.exists(addr) || sector_writes[addr] != 1 || sector_mask[addr] != '1)
          fail($sformatf("four 8-byte stores to sector %h reached the L2 as %0d writes, last mask %h", {addr, 5'b0},
                         sector_writes.exists(addr) ? sector_writes[addr] : 0,
                         sector_mask.exists(addr) ? sector_mask[addr] : 32'h0));
      end
  endtask

  // TRACKER AND RETRY CORNERS OF THE CASES RUN
  // Both banks have a set whose eight lines are owned in both halves and dirty. Stores to new lines of those sets,
  // alternating between the banks, each take an ownership entry and two eviction entries, while the host answers late,
  // so allocations meet in back-to-back cycles near the reservation limit. Every way of both sets is snooped meanwhile,
  // with slow L2 returns that keep the forwarding snoops in data assembly while victims are chosen. The lines lie in
  // the upper half of the address space, so that every tracker entry carries address bit 43 at least once.
  task automatic full_sets_at_tracker_limit();
    bit [43:6] list[$];
    for (int round = 0; round < 4; round++) begin
      list.delete();
      for (int bank = 0; bank < 2; bank++)
        for (int way = 0; way < 8; way++)
          for (int half = 0; half < 2; half++)
            list.push_back(half_of(UPPER_TAG + 1950 + 16 * round + way, 180 + round, bank, half));
      take_ownership(list);
      foreach (list[i])
        void'(put_store({list[i], 1'(i % 2), 5'b0}, {8{$urandom}}, '1));
      wait_cycles(150);
      go_min = 100 + 50 * round;
      go_max = 200 + 50 * round;
      data_min = 100;
      data_max = 200;
      pull_min = 150;
      pull_max = 300;
      return_min = 10;
      return_max = 40;
      for (int i = 0; i < 8; i++)
        void'(put_store(line_addr(UPPER_TAG + 1958 + 16 * round + i / 2, 180 + round, i % 2, i / 2 % 2, 0), {8{$urandom}},
                         32'hFF00_FF00));
      wait_cycles(8 * round);
      foreach (list[i])
        put_snoop((i % 4 == 3) ? SNP_CUR : (i % 4 == 1 && round % 2) ? SNP_INV : SNP_DATA, list[(i * 5) % list.size()]);
      wait_settled(6000, "full sets at the tracker limit");
      go_min = 4;
      go_max = 40;
      data_min = 4;
      data_max = 40;
      pull_min = 2;
      pull_max = 20;
      return_min = 2;
      return_max = 12;
    end
  endtask

  // A retry head whose two victim candidates both have stores queued behind it, while the queue head is free to pass,
  // must not evict either line. Six stores to other sets of the bank go first, so that the stores to the set's eight
  // lines are queued when the head first misses. Each of them is followed by a SnpData of its half one cycle later,
  // whose data must carry its bytes.
  task automatic retry_with_passing_queue();
    bit [43:6] list[$];
    bit [43:6] others[$];
    int        seq;
    for (int round = 0; round < 6; round++) begin
      int bank = (round == 5);
      list.delete();
      others.delete();
      for (int way = 0; way < 8; way++)
        list.push_back(half_of(2050 + 16 * round + way, 190 + round, bank, round % 2));
      for (int i = 0; i < 6; i++)
        others.push_back(half_of(2049, 200 + 8 * round + i, bank, i % 2));
      take_ownership(list);
      take_ownership(others);
      wait_cycles(50);
      foreach (others[i])
        void'(put_store({others[i], 1'b0, 5'b0}, {8{$urandom}}, 32'h0000_FF00));
      void'(put_store(line_addr(2058 + 16 * round, 190 + round, bank, round % 2, 0), {8{$urandom}}, '1));
      for (int i = 7; i >= 0; i--) begin
        seq = put_store({list[i], 1'(i % 2), 5'b0}, {8{$urandom}}, 32'h00FF_FF00);
        put_snoop(SNP_DATA, list[i], seq, 1);
      end
      wait_settled(4000, "retry head with stores queued to both victim candidates");
    end
  endtask

  // A set of bank 0 has seven ways locked by ownership requests that the host answers late and one unlocked way that
  // holds a drained dirty line. A store to a new line of the set finds that way as its only candidate while a store to
  // it waits in the queue, so it must retry and evict nothing. The other half of the line is snooped afterwards.
  task automatic only_candidate_with_store_queued();
    bit [43:6] line[$];
    bit [43:6] others[$];
    for (int round = 0; round < 3; round++) begin
      int set = 222 + round;
      line.delete();
      others.delete();
      line.push_back(half_of(2180 + 16 * round, set, 0, 0));
      line.push_back(half_of(2180 + 16 * round, set, 0, 1));
      for (int i = 0; i < 4; i++)
        others.push_back(half_of(2179, 240 + 4 * round + i, 0, i % 2));
      take_ownership(line);
      take_ownership(others);
      foreach (line[i])
        dirty_half(line[i], {8{$urandom}}, 32'h0F0F_0F0F);
      wait_cycles(700);
      go_min = 400;
      go_max = 400;
      for (int way = 1; way < 8; way++)
        put_own(half_of(2180 + 16 * round + way, set, 0, way % 2), 0);
      wait_cycles(60);
      void'(put_store(line_addr(2188 + 16 * round, set, 0, 0, 0), {8{$urandom}}, '1));
      for (int i = 0; i < 2 + round; i++)
        void'(put_store({others[i], 6'b0}, {8{$urandom}}, 32'h0000_FF00));
      void'(put_store({line[0], 6'b0}, {8{$urandom}}, 32'h00F0_0F00));
      wait_cycles(20);
      put_snoop(SNP_DATA, line[1]);
      go_min = 4;
      go_max = 40;
      wait_settled(6000, "the only victim candidate with a store queued");
    end
  endtask

  // A bank 0 set holds eight lines, each with one dirty half, so its first two lines sit in ways 0 and 1. One of them
  // is snooped while the L2 answers 150 cycles late, which keeps the snoop in data assembly, and a store to a ninth
  // line of the set follows. The snooped way stays locked until its data has left, so the ninth line must evict one
  // of the other seven lines, even where the snoop has left the snooped way with both halves in I.
  task automatic snooped_way_stays_locked();
    bit [43:6] list[$];
    bit [1:0]  opcodes[3] = '{SNP_INV, SNP_DATA, SNP_CUR};
    for (int round = 0; round < 4; round++) begin
      int        way = round % 2;
      int        set = 120 + round;
      bit [1:0]  opcode = (round < 2) ? SNP_INV : opcodes[round - 1];
      list.delete();
      for (int line = 0; line < 8; line++) begin
        bit [43:6] one[$];
        one.push_back(half_of(2300 + 16 * round + line, set, 0, line % 2));
        take_ownership(one);
        list.push_back(one[0]);
      end
      foreach (list[i])
        dirty_half(list[i], {8{$urandom}}, 32'h00FF_0FF0);
      wait_cycles(200);
      watch_bank_set = {8'(set), 1'b0};
      watch_line = list[way][43:7];
      watch_evictions = 0;
      watch_line_evicted = 0;
      return_min = 150;
      return_max = 150;
      put_snoop(opcode, list[way]);
      wait_cycles(10);
      void'(put_store(line_addr(2308 + 16 * round, set, 0, round % 2, 0), {8{$urandom}}, 32'h0FF0_0FF0));
      wait_settled(3000, "a ninth line while a snooped way assembles its data");
      return_min = 2;
      return_max = 12;
      if (watch_evictions != 1)
        fail($sformatf("a ninth line of bank 0 set %0d made %0d evictions while way %0d's snoop owed its data", set,
                       watch_evictions, way));
      if (watch_line_evicted)
        fail($sformatf("a ninth line of bank 0 set %0d evicted the line in way %0d while its snoop owed its data", set,
                       way));
      watch_bank_set = '1;
    end
  endtask

  // A set holds two lines, in ways 0 and 1, each with one dirty half, and the other six ways wait for ownership that
  // the host answers late. Way 0 is snooped while the L2 answers 150 cycles late, so the ninth line of the set has way
  // 1 as its only candidate and must evict that line, never the snooped one. Rounds alternate between the banks.
  task automatic snooped_way_beside_one_candidate();
    bit [43:6] list[$];
    for (int round = 0; round < 4; round++) begin
      int set = 130 + round;
      int bank = round % 2;
      list.delete();
      for (int line = 0; line < 2; line++) begin
        bit [43:6] one[$];
        one.push_back(half_of(2400 + 16 * round + line, set, bank, line));
        take_ownership(one);
        list.push_back(one[0]);
      end
      foreach (list[i])
        dirty_half(list[i], {8{$urandom}}, 32'h0FF0_00FF);
      wait_cycles(700);
      go_min = 400;
      go_max = 400;
      for (int way = 2; way < 8; way++)
        put_own(half_of(2400 + 16 * round + way, set, bank, way % 2), 0);
      wait_cycles(60);
      watch_bank_set = {8'(set), 1'(bank)};
      watch_line = list[0][43:7];
      watch_evictions = 0;
      watch_line_evicted = 0;
      return_min = 150;
      return_max = 150;
      put_snoop(SNP_DATA, list[0]);
      wait_cycles(20 + 20 * (round / 2));
      void'(put_store(line_addr(2408 + 16 * round, set, bank, 0, 0), {8{$urandom}}, 32'hF00F_0FF0));
      wait_settled(3000, "a ninth line beside a snooped way with one other candidate");
      go_min = 4;
      go_max = 40;
      return_min = 2;
      return_max = 12;
      if (watch_evictions != 1)
        fail($sformatf("a ninth line of bank %0d set %0d made %0d evictions with one candidate beside the snooped way",
                       bank, set, watch_evictions));
      if (watch_line_evicted)
        fail($sformatf("a ninth line of bank %0d set %0d evicted the snooped line in way 0 while its snoop owed its data",
                       bank, set));
      watch_bank_set = '1;
    end
  endtask

  // Four SnpData of dirty bank 1 halves fill every data assembly slot while the L2 returns reads 200 cycles late, so
  // two more bank 1 snoops wait before B0 and keep the older stores of the bank from being picked. Stores and
  // ownership requests to owned halves of bank 1 then arrive together. Ownership requests take no pool slot, so the
  // room of bank 1's store queue must hold the ready outputs low before the queue overflows.
  task automatic bank_queue_behind_snoops();
    bit [43:6] dirty[$];
    bit [43:6] owned[$];
    for (int round = 0; round < 6; round++) begin
      int bank = (round < 4) ? 1 : 0;
      dirty.delete();
      owned.delete();
      for (int i = 0; i < 6; i++)
        dirty.push_back(half_of(2600 + round, 60 + i, bank, i % 2));
      for (int i = 0; i < 12; i++)
        owned.push_back(half_of(2610 + round, 70 + i, bank, i % 2));
      take_ownership(dirty);
      take_ownership(owned);
      foreach (dirty[i])
        dirty_half(dirty[i], {8{$urandom}}, 32'hFF00_00FF);
      wait_cycles(100);
      return_min = 200;
      return_max = 200;
      foreach (dirty[i])
        put_snoop(SNP_DATA, dirty[i]);
      wait_cycles(8 + round);
      for (int i = 0; i < 12; i++) begin
        if (i % 3 != 2)
          put_own(owned[i], 0);
        void'(put_store({owned[(i * 5) % 12], 1'(i % 2), 5'b0}, {8{$urandom}}, 32'h0F00_00F0 << (i % 4)));
      end
      wait_settled(3000, "a bank store queue behind waiting snoops");
      return_min = 2;
      return_max = 12;
    end
  endtask

  // A set holds eight lines owned in half 1 only, so a store to a ninth line evicts one half with an idle tracker, and
  // that eviction takes the third free entry. The set lies in the bank whose snoop count the other bank leads by at
  // most 100 (modulo 256), and a stream of SnpData to absent halves of the other bank, whose tags share the evicted
  // line's upper bits, runs across the allocation. The eviction waits only for earlier snoops of its own bank, which
  // are all decided, so it must reach the host while no snoop of its bank is sent.
  task automatic eviction_beside_other_bank_snoops(int round);
    int        set = 90 + round;
    int        lead = (bank_snoops[1] - bank_snoops[0]) & 255;
    int        bank = (lead <= 100) ? 0 : 1;
    bit [43:6] list[$];
    int        seq;
    if (bank == 1)
      lead = (256 - lead) & 255;
    for (int way = 0; way < 8; way++)
      list.push_back(half_of(3008 + 16 * round + way, set, bank, 1));
    take_ownership(list);
    for (int pad = lead - 100; pad > 0; pad--)
      put_snoop(SNP_DATA, half_of(3000, pad, bank, 0));
    wait_settled(3000, "snoops that bring the other bank's lead into range");
    watch_bank_set = {8'(set), 1'(bank)};
    watch_line = '1;
    watch_evictions = 0;
    seq = put_store(line_addr(3016 + 16 * round, set, bank, 0, 0), {8{$urandom}}, 32'h0000_FFFF);
    for (int k = 0; k < 16; k++)
      put_snoop(SNP_DATA, half_of(3009 + 16 * round + k % 8, 100 + k, 1 - bank, 1), seq, round + k);
    wait_settled(3000, "an eviction beside a stream of snoops of the other bank");
    if (watch_evictions != 1)
      fail($sformatf("a ninth line of bank %0d set %0d made %0d evictions with no snoop of its bank outstanding", bank,
                     set, watch_evictions));
    watch_bank_set = '1;
  endtask

  // An owned dirty half is the only victim candidate of its set, and the D2H request credits are held, so its
  // DirtyEvict stays unsent. A SnpCur of the half sampled after the choice forwards from the eviction entry, a SnpInv of
  // an E half in the other bank follows one cycle later, and a full-sector store to the evicted half two cycles after
  // the SnpCur. The other bank's invalidates then take the L2 queue in the cycle in which the SnpCur's reads are ready,
  // and the store's drain must still not reach the L2 ahead of those reads, because the SnpCur was sampled first.
  task automatic store_behind_forwarded_eviction(int round, int snoop_delay, int store_delay);
    int        bank = round % 2;
    int        set = 150 + round;
    bit [43:6] victim = half_of(2700 + 16 * round, set, bank, round / 2 % 2);
    bit [43:6] other = half_of(2699, 160 + round, 1 - bank, round % 2);
    bit [43:6] list[$];
    int        seq;
    list.push_back(victim);
    list.push_back(other);
    grant_m_pct = 0;
    take_ownership(list);
    grant_m_pct = 25;
    void'(put_store({victim, 6'b0}, {8{$urandom}}, '1));
    void'(put_store({victim, 6'b100000}, {8{$urandom}}, '1));
    wait_cycles(40);
    go_min = 100;
    go_max = 100;
    hold_credits[0] = 1;
    for (int way = 1; way < 8; way++)
      put_own(half_of(2700 + 16 * round + way, set, bank, way % 2), 0);
    put_own(half_of(2699, 170 + round, bank, 0), 0);
    wait_cycles(40);
    seq = put_store(line_addr(2708 + 16 * round, set, bank, 0, 0), {8{$urandom}}, 32'h00FF_FF00);
    put_snoop(SNP_CUR, victim, seq, snoop_delay);
    put_snoop(SNP_INV, other, seq, snoop_delay + 1);
    while (last_store_accepted != seq)
      @(posedge clk);
    wait_cycles(store_delay);
    void'(put_store({victim, 1'(round), 5'b0}, {8{32'h3670_0000 | round}}, '1));
    wait_cycles(30);
    go_min = 4;
    go_max = 40;
    release_credits(0, 3);
    wait_settled(3000, "a store behind a snoop forwarded from an unsent eviction");
  endtask

  // SECOND-REVIEW CASES
  task automatic run_cases();
    bit [43:6] list[$];
    bit [43:6] target;
    int        seq;

    random_snoop_policy = 0;

    // C1: GO arrives, data late, then SnpInv; and the same with the L2 write port held low
    target = half_of(1000, 10, 0, 0);
    go_min = 3;
    go_max = 3;
    data_min = 60;
    data_max = 60;
    put_own(target, 0);
    while (rsp_queue.size() == 0) @(posedge clk);
    while (rsp_queue.size() != 0) @(posedge clk);
    wait_cycles(5);
    put_snoop(SNP_INV, target);
    wait_settled(3000, "C1 late data");
    target = half_of(1001, 11, 1, 1);
    data_min = 3;
    data_max = 3;
    put_own(target, 0);
    while (rsp_queue.size() == 0) @(posedge clk);
    write_ready_pct = 0;
    while (rsp_queue.size() != 0) @(posedge clk);
    wait_cycles(5);
    put_snoop(SNP_INV, target);
    wait_cycles(60);
    write_ready_pct = 90;
    wait_settled(3000, "C1 L2 write held");
    go_min = 4;
    go_max = 40;
    data_min = 4;
    data_max = 40;

    // C2: half in S, store waiting with RdOwn out, SnpInv before the GO
    target = half_of(1010, 12, 0, 1);
    list.delete();
    list.push_back(target);
    take_ownership(list);
    put_snoop(SNP_DATA, target);
    snoops_within(200, "C2 downgrade");
    go_min = 120;
    go_max = 120;
    seq = put_store({target, 6'b100000}, {8{32'hC2C2_0001}}, 32'h00FF_FF00);
    put_snoop(SNP_INV, target, seq, 20);
    wait_settled(3000, "C2");
    go_min = 4;
    go_max = 40;

    // C3: full set, a store to a new line evicts a dirty half, snooped before the host handles the eviction
    list.delete();
    for (int way = 0; way < 8; way++)
      for (int half = 0; half < 2; half++)
        list.push_back(half_of(1100 + way, 30, 1, half));
    take_ownership(list);
    foreach (list[i])
      dirty_half(list[i], {8{$urandom}}, 32'hFFFF_FFFF);
    wait_cycles(1200);
    pull_min = 150;
    pull_max = 150;
    snoop_on_evict = 1;
    snoop_on_evict_opcode = SNP_INV;
    void'(put_store(line_addr(1200, 30, 1, 0, 0), {8{32'hC3C3_C3C3}}, '1));
    wait_settled(4000, "C3");
    snoop_on_evict = 1;
    snoop_on_evict_opcode = SNP_DATA;
    void'(put_store(line_addr(1201, 30, 1, 1, 1), {8{32'hC3C3_0002}}, '1));
    wait_settled(4000, "C3 with SnpData");
    snoop_on_evict = 0;
    pull_min = 2;
    pull_max = 20;

    // C3 without the snoop: a store to the evicted half waits for the eviction, and its new fill must outlive the
    // eviction's invalidates in the L2
    for (int round = 0; round < 4; round++) begin
      list.delete();
      for (int way = 0; way < 8; way++)
        list.push_back(half_of(1220 + 16 * round + way, 32 + round, 1, 0));
      take_ownership(list);
      foreach (list[i])
        dirty_half(list[i], {8{$urandom}}, 32'h00FF_00FF);
      wait_cycles(1200);
      pull_min = 2;
      pull_max = 2;
      go_min = 1;
      go_max = 1 + round;
      data_min = 1;
      data_max = 1 + round;
      store_on_evict = 1;
      void'(put_store(line_addr(1236 + 16 * round, 32 + round, 1, 0, 0), {8{32'hC3C3_0100 | round}}, '1));
      wait_settled(4000, "C3 with a store to the evicted half");
      store_on_evict = 0;
      final_sweep();
    end
    pull_min = 2;
    pull_max = 20;
    go_min = 4;
    go_max = 40;
    data_min = 4;
    data_max = 40;

    // snoops behind a store queue held by a retry
    // The host pulls the evicted dirty line 300 cycles late, and a store to it waits in the retry list meanwhile. A store
    // to another owned half queued behind it must still be in the data of a snoop of its half sampled just after.
    for (int round = 0; round < 8; round++) begin
      bit [43:6] owned_half;
      list.delete();
      for (int way = 0; way < 8; way++)
        for (int half = 0; half < 2; half++)
          list.push_back(half_of(1500 + 16 * round + way, 48 + round, round / 2 % 2, half));
      owned_half = half_of(1499, 56 + round, round / 2 % 2, round % 2);
      list.push_back(owned_half);
      take_ownership(list);
      for (int i = 0; i < 16; i++)
        dirty_half(list[i], {8{$urandom}}, 32'h0000_FFFF);
      wait_cycles(600);
      pull_min = 300;
      pull_max = 300;
      store_on_evict = 1;
      void'(put_store(line_addr(1508 + 16 * round, 48 + round, round / 2 % 2, 0, 0), {8{$urandom}}, '1));
      while (store_on_evict)
        @(posedge clk);
      wait_cycles(20);
      seq = put_store({owned_half, 1'(round / 2), 5'b0}, {8{$urandom}}, 32'h00FF_FF00);
      put_snoop((round < 4) ? SNP_DATA : SNP_INV, owned_half, seq, round % 3);
      wait_settled(4000, "snoop behind a store held by a retry");
    end
    pull_min = 2;
    pull_max = 20;

    // C4: a sector drains, then a snoop reads it; also with the write port slow
    list.delete();
    list.push_back(half_of(1300, 40, 0, 0));
    list.push_back(half_of(1301, 41, 1, 0));
    take_ownership(list);
    for (int k = 0; k < 4; k++) begin
      write_ready_pct = (k < 2) ? 100 : 30;
      snoop_on_drain = {list[k % 2], 1'b0};
      void'(put_store({list[k % 2], 6'b0}, {8{$urandom}}, '1));
      void'(put_store({list[k % 2], 6'b100000}, {8{$urandom}}, 32'h0F0F_0F0F));
      wait_settled(3000, "C4");
      snoop_on_drain = '1;
      take_ownership(list);
    end
    write_ready_pct = 90;

    // C6: store A finds every way locked, store B hits an M half, snoop sampled the cycle after B and later
    target = half_of(1500, 51, 0, 1);
    for (int round = 0; round < 4; round++) begin
      bit [43:6] one[$];
      list.delete();
      for (int way = 0; way < 8; way++)
        list.push_back(half_of(1400 + 16 * round + way, 50 + round, 0, 0));
      one.push_back(target);
      take_ownership(one);
      void'(put_store({target, 6'b0}, {8{32'hB0B0_0000 | round}}, 32'h0000_000F));
      wait_cycles(40);
      go_min = 400;
      go_max = 400;
      foreach (list[i])
        put_own(list[i], 0);
      wait_cycles(60);
      void'(put_store(line_addr(1408 + 16 * round, 50 + round, 0, 1, 0), {8{32'hA0A0_A0A0}}, '1));
      seq = put_store({target, 6'b0}, {8{32'hB1B1_B1B1 ^ round}}, 32'hF000_0F00);
      put_snoop(SNP_DATA, target, seq, (round == 0) ? 0 : 20 * round);
      snoops_within(300, "C6 snoop behind a retried store");
      go_min = 4;
      go_max = 40;
      wait_settled(6000, "C6");
    end

    // C6 with B's half in the set that A retries on: one way holds B's M half with a buffered entry, seven are locked
    for (int round = 0; round < 3; round++) begin
      bit [43:6] one[$];
      target = half_of(1600 + 16 * round, 60 + round, 1, 0);
      one.push_back(target);
      take_ownership(one);
      void'(put_store({target, 6'b100000}, {8{32'hB2B2_0000 | round}}, 32'h0000_00F0));
      go_min = 400;
      go_max = 400;
      for (int way = 1; way < 8; way++)
        put_own(half_of(1600 + 16 * round + way, 60 + round, 1, 1), 0);
      wait_cycles(60);
      void'(put_store(line_addr(1608 + 16 * round, 60 + round, 1, 0, 0), {8{32'hA1A1_A1A1}}, '1));
      void'(put_store(line_addr(1609 + 16 * round, 60 + round, 1, 1, 1), {8{32'hA2A2_A2A2}}, 32'h0000_FFFF));
      seq = put_store({target, 6'b0}, {8{32'hB3B3_B3B3 ^ round}}, 32'h0F00_F000);
      put_snoop((round == 1) ? SNP_INV : SNP_DATA, target, seq, 1 + 25 * round);
      snoops_within(300, "C6 snoop to a half in the retried set");
      go_min = 4;
      go_max = 40;
      wait_settled(6000, "C6 in the retried set");
    end

    // C2 with the GO close behind the snoop: its invalidates must reach the L2 before the fill
    for (int delay = 2; delay < 14; delay += 2) begin
      target = half_of(1020 + delay, 13, 1, 0);
      list.delete();
      list.push_back(target);
      take_ownership(list);
      put_snoop(SNP_DATA, target);
      snoops_within(200, "C2 downgrade");
      go_min = delay + 6;
      go_max = delay + 6;
      data_min = 2;
      data_max = 2;
      seq = put_store({target, 6'b100000}, {8{32'hC2C2_0100 | delay}}, 32'h0000_FF00);
      put_snoop(SNP_INV, target, seq, delay);
      wait_settled(3000, "C2 with an early fill");
    end
    go_min = 4;
    go_max = 40;
    data_min = 4;
    data_max = 40;

    random_snoop_policy = 1;
    full_sets_at_tracker_limit();
    retry_with_passing_queue();
    only_candidate_with_store_queued();
    snooped_way_stays_locked();
    snooped_way_beside_one_candidate();
    bank_queue_behind_snoops();
    for (int round = 0; round < 4; round++)
      store_behind_forwarded_eviction(round, 3 + round / 2, 4 + round / 2);
    for (int round = 0; round < 4; round++)
      eviction_beside_other_bank_snoops(round);
    final_sweep();
  endtask

  // WINDOW TABLE
  task automatic expect_error_count(int event_index, string what);
    bit [31:0] count;
    bit        error;
    apb_read(REG_ERR_COUNT + 12'(4 * event_index), count, error);
    if (error || count == 0)
      fail($sformatf("%s did not count error event %0d (count %0d, pslverr %0d)", what, event_index, count, error));
  endtask

  task automatic clear_errors();
    apb_write(REG_COMMAND, CMD_CLEAR);
  endtask

  task automatic run_window();
    bit [31:0] status;
    bit [31:0] rdata;
    bit        error;
    bit [43:6] target;
    int        taken;

    build_working_set(16, 60);

    // register map edges
    apb_read(REG_STATUS, status, error);
    if (apb_last_wait > APB_CORE_WAIT)
      fail($sformatf("idle core register read took %0d access cycles", apb_last_wait));
    apb_read(12'h00C, rdata, error);
    if (!error || rdata != 0)
      fail("unmapped address 0x00C did not end with PSLVERR and zero");
    apb_read(12'h10C, rdata, error);
    if (!error)
      fail("unmapped address 0x10C did not end with PSLVERR");
    apb_read(12'h102, rdata, error);
    if (!error)
      fail("misaligned address did not end with PSLVERR");
    apb_write(REG_STATUS, 32'h1, 1);
    apb_write(REG_COMMAND, 32'h3, 1);
    apb_write(REG_COMMAND, 32'h0, 1);
    apb_read(REG_AC_BASE + 12'h8, rdata, error);
    if (error || rdata[1:0] != 2'b11)
      fail($sformatf("active window 0 control reads %h", rdata));

    // a store and an ownership request outside every window, and a store to a read-only window
    clear_errors();
    set_window(0, 24'h00_0000, 24'h00_0FFF, 1);
    set_window(1, 24'h00_1000, 24'h00_1FFF, 0);
    commit_windows();
    apb_read(REG_AC_BASE + 12'h10, rdata, error);
    if (rdata != 32'h1000)
      fail($sformatf("active window 1 base reads %h after the commit", rdata));
    apb_read(REG_AC_BASE + 12'h18, rdata, error);
    if (rdata != 32'h1)
      fail($sformatf("active window 1 control reads %h after the commit", rdata));
    target = half_of(0, 5, 0, 0);
    target[43:20] = 24'h00_2000;
    model.window_miss_own[target] = 1;
    model.window_drop_store[target] = 1;
    put_own(target, 0);
    void'(put_store({target, 6'b0}, {8{32'hDEAD_BEEF}}, '1));
    target[43:20] = 24'h00_1000;
    model.window_drop_store[target] = 1;
    void'(put_store({target, 6'b0}, {8{32'hDEAD_BEEF}}, '1));
    wait_settled(2000, "window misses");
    put_own(target, 0);
    wait_settled(2000, "ownership request in a read-only window");
    expect_error_count(ERR_STORE_WINDOW, "store outside the windows");
    expect_error_count(ERR_OWN_WINDOW, "ownership request outside the windows");
    model.window_miss_own.delete();
    model.window_drop_store.delete();

    // an overlapping shadow fails validation, and COMMIT is then refused
    set_window(2, 24'h00_0800, 24'h00_0900, 1);
    apb_write(REG_COMMAND, CMD_VALIDATE);
    apb_read(REG_STATUS, status, error);
    if (status[4])
      fail("overlapping windows passed validation");
    apb_write(REG_COMMAND, CMD_COMMIT, 1);
    apb_read(REG_STATUS, status, error);
    if (!status[3] || status[0])
      fail($sformatf("COMMIT without validation not shown as refused, STATUS %h", status));
    set_window(2, 24'h00_0900, 24'h00_0800, 1);
    apb_write(REG_COMMAND, CMD_VALIDATE);
    apb_read(REG_STATUS, status, error);
    if (status[4])
      fail("a window with base above limit passed validation");
    set_window(2, '0, '0, 0, 0);
    open_all_windows();

    // 11: shadow writes and commands at each cycle offset while a commit is held
    go_min = 4000;
    go_max = 4000;
    put_own(half_of(1600, 70, 0, 0), 0);
    wait_cycles(40);
    set_window(0, '0, 24'hFF_FFFE, 1);
    validate_and_commit();
    for (int offset = 0; offset < 12; offset++) begin
      wait_cycles(offset);
      apb_write(REG_SH_BASE + 12'h30, 32'h100 + offset, 1);
      if (offset % 4 == 0) begin
        apb_write(REG_COMMAND, CMD_VALIDATE, 1);
        apb_write(REG_COMMAND, CMD_COMMIT, 1);
      end
      apb_read(REG_STATUS, status, error);
      if (!status[0])
        fail($sformatf("commit not pending at offset %0d while a request of an affected window is live", offset));
      if (st_ready || own_req_ready)
        fail("st_ready or own_req_ready high while a commit waits to drain");
    end
    wait_commit(6000, taken);
    apb_read(REG_AFFECTED, rdata, error);
    if (rdata[15:0] != 16'h0001)
      fail($sformatf("AFFECTED reads %h, expected window 0 alone", rdata));
    apb_read(REG_SH_BASE + 12'h30, rdata, error);
    if (rdata != 0)
      fail("a shadow write refused during the commit took effect");
    go_min = 4;
    go_max = 40;
    wait_settled(3000, "finding 11");

    // 14 and C5: a commit under sustained ownership misses and steady store hits ends within a bound
    fork
      for (int t = 0; t < 3000; t++) begin
        if (store_queue.size() < 4)
          put_random_store((t % 3 == 0) ? line_addr(1700 + t, t % 16, t % 2, 0, 0) : {pick(working_set), 1'($urandom), 5'b0});
        if (t % 50 == 0)
          put_own(half_of(2700 + t, t % 32, 1, 1), 0);
        @(posedge clk);
      end
      begin
        wait_cycles(300);
        set_window(0, '0, '1, 1);
        validate_and_commit();
        wait_commit(3000, taken);
        $display("window commit under miss traffic took %0d cycles", taken);
      end
    join
    wait_settled(8000, "finding 14 traffic");

    // abort of a pending commit keeps the active windows and EPOCH, and the same commit can follow
    go_min = 3000;
    go_max = 3000;
    put_own(half_of(1800, 80, 1, 0), 0);
    wait_cycles(40);
    set_window(0, '0, 24'hFF_FFFE, 1);
    validate_and_commit();
    apb_write(REG_COMMAND, CMD_ABORT);
    apb_read(REG_STATUS, status, error);
    if (status[0] || !status[2] || status[23:16] != 8'(epoch))
      fail($sformatf("ABORT left STATUS %h", status));
    apb_read(REG_AC_BASE + 12'h4, rdata, error);
    if (rdata[23:0] != 24'hFF_FFFF)
      fail($sformatf("aborted commit changed active window 0 limit to %h", rdata));
    apb_write(REG_COMMAND, CMD_COMMIT);
    wait_commit(5000, taken);
    go_min = 4;
    go_max = 40;
    wait_settled(3000, "commit after an abort");
    window_bounds(0);
    window_bounds(1);
    open_all_windows();
    final_sweep();
  endtask

  // Every window is one granule, and the granules differ in at least two bits, so a probe one bit away from a
  // granule misses every window. Both polarities together test each BASE and LIMIT bit of every window stuck either
  // way, and each window's VALID and WRITABLE.
  task automatic window_bounds(bit inverted);
    bit [23:0] granule[16];
    bit [43:6] probe;
    for (int i = 0; i < 16; i++) begin
      granule[i] = inverted ? {~4'(i), 4'(i), 16'hFFFF} : {4'(i), ~4'(i), 16'h0000};
      set_window(i, granule[i], granule[i], 1'(i) ^ inverted);
    end
    commit_windows();
    for (int i = 0; i < 16; i++)
      for (int field = 0; field < 3; field++) begin
        bit [31:0] expected = (field == 2) ? {30'b0, 1'(i) ^ inverted, 1'b1} : 32'(granule[i]);
        bit [31:0] rdata;
        bit        error;
        apb_read(REG_AC_BASE + 12'(16 * i + 4 * field), rdata, error);
        if (error || rdata != expected)
          fail($sformatf("active window %0d register %0d reads %h error %0d, expected %h", i, field, rdata, error, expected));
      end
    for (int i = 0; i < 16; i++) begin
      probe = half_of(0, 30 + i, i % 2, inverted);
      probe[43:20] = granule[i];
      if (!(1'(i) ^ inverted))
        model.window_drop_store[probe] = 1;
      put_own(probe, 0);
      void'(put_store({probe, 1'b1, 5'b0}, {8{$urandom}}, 32'h00FF_00FF));
      for (int b = 0; b < 24; b++) begin
        probe[43:20] = granule[i] ^ (24'h1 << b);
        model.window_miss_own[probe] = 1;
        model.window_drop_store[probe] = 1;
        put_own(probe, 0);
        if (b % 4 == i % 4)
          void'(put_store({probe, 6'b0}, {8{$urandom}}, 32'h1));
      end
    end
    wait_settled(20000, "window bound probes");
    model.window_miss_own.delete();
    model.window_drop_store.delete();
  endtask

  // ERRORS AND POISON
  task automatic run_errors();
    bit [43:6] list[$];
    bit [43:6] target;
    bit [11:0] old_cqid;

    build_working_set(8, 70);
    clear_errors();

    // poisoned fill
    target = half_of(2000, 90, 0, 0);
    poison_next_fill = 1;
    put_own(target, 0);
    wait_settled(3000, "poisoned fill");
    expect_error_count(ERR_POISON_FILL, "poisoned fill");
    begin
      bit [31:0] first;
      bit        error;
      apb_read(REG_FIRST_ERR, first, error);
      if (error || !first[ERR_POISON_FILL])
        fail($sformatf("FIRST_ERR reads %h after a poisoned fill as the first error", first));
    end
    begin
      bit p0, p1;
      void'(model.l2.read({target, 1'b0}, p0));
      void'(model.l2.read({target, 1'b1}, p1));
      if (!(p0 && p1))
        fail("poisoned fill was written to the L2 without poison");
    end
    put_snoop(SNP_INV, target);
    wait_settled(2000, "snoop of a poisoned half");

    // refused grant
    target = half_of(2001, 91, 1, 1);
    refuse_next_go = 1;
    put_own(target, 0);
    wait_settled(3000, "refused grant");

    // stale GO and data after the entry was freed
    target = half_of(2002, 92, 0, 1);
    put_own(target, 0);
    while (model.reqs.size() == 0) @(posedge clk);
    foreach (model.reqs[c])
      old_cqid = c;
    wait_settled(3000, "entry for the stale test");
    go_min = 100;
    go_max = 100;
    put_own(half_of(2003, 93, 0, 0), 0);
    wait_cycles(30);
    begin
      rsp_item_t  rsp;
      data_item_t data;
      rsp.due = cycle;
      rsp.opcode = H2D_GO;
      rsp.state = STATE_E;
      rsp.cqid = old_cqid;
      rsp_queue.push_back(rsp);
      data.due = cycle;
      data.cqid = old_cqid;
      data.payload = '1;
      data.poison = 0;
      data_queue.push_back(data);
    end
    go_min = 4;
    go_max = 40;
    wait_settled(3000, "stale CQID");
    expect_error_count(ERR_STALE_ID, "stale GO and data");

    // reserved snoop opcode is answered as SnpCur
    put_snoop(2'd3, working_set[0]);
    put_snoop(2'd3, half_of(2100, 94, 1, 0));
    wait_settled(2000, "reserved snoop opcode");
    expect_error_count(ERR_UNEXPECTED, "reserved snoop opcode");

    // poisoned L2 return under snoop data
    dirty_half(working_set[2], {8{32'h7777_0000}}, 32'h0000_FFFF);
    wait_cycles(50);
    l2_poison_returns = 1;
    model.halves[working_set[2]].poisoned = 1;
    put_snoop(SNP_DATA, working_set[2]);
    snoops_within(300, "snoop with a poisoned L2 return");
    wait_settled(2000, "poisoned L2 return");
    l2_poison_returns = 0;
    expect_error_count(ERR_L2_POISON, "poisoned L2 return");
    final_sweep();
  endtask

  // MERGE PARITY (run with +flip_bit, which corrupts the first merge entry written)
  task automatic run_parity();
    bit [43:6] list[$];
    begin
      bit [43:6] target = half_of(2200, 95, 1, 0);
      list.push_back(target);
      take_ownership(list);
      void'(put_store({target, 6'b0}, {8{32'h1234_5678}}, '1));
      wait_cycles(4);
      model.halves[target].poisoned = 1;
      put_snoop(SNP_DATA, target);
      wait_settled(2000, "parity snoop");
      expect_error_count(ERR_MERGE_PARITY, "merge parity error");
    end
    final_sweep();
  endtask

  // PORT-LEVEL FAULTS
  // A sub-case that leaves the slice hung has failed already, and a core reset then clears the slice so that the next
  // sub-case starts from a clean one.
  task automatic clear_slice();
    core_reset(CORE_RESET_NS);
    reopen_after_core_reset();
  endtask

  function automatic bit answers_due();
    return model.snoops.size() != 0 || model.owns.size() != 0 || snoop_queue.size() != 0 || own_queue.size() != 0 ||
           own_busy || h2d_req_valid;
  endfunction

  function automatic string unanswered_text();
    string text = "";
    foreach (model.snoops[u])
      text = {text, $sformatf("snoop UQID %h to %h sampled in cycle %0d; ", u, {model.snoops[u].half, 6'b0},
                              model.snoops[u].cycle)};
    foreach (model.owns[i])
      text = {text, $sformatf("own_req id %0d to %h accepted in cycle %0d; ", i, {model.owns[i].half, 6'b0},
                              model.owns[i].cycle)};
    if (snoop_queue.size() != 0 || own_queue.size() != 0 || own_busy)
      text = {text, "requests not yet taken by the slice; "};
    return text;
  endfunction

  // Every snoop sent and every accepted own_req must be answered within the bound.
  task automatic answered_within(int bound, string what);
    int count = 0;
    while (answers_due() && count < bound) begin
      @(posedge clk);
      count++;
    end
    if (answers_due()) begin
      fail($sformatf("%s: not answered within %0d cycles: %s", what, bound, unanswered_text()));
      clear_slice();
    end
  endtask

  task automatic settle_or_clear(int bound, string what);
    int count = 0;
    while (!settled() && count < bound) begin
      @(posedge clk);
      count++;
    end
    if (!settled()) begin
      fail($sformatf("%s did not complete within %0d cycles: %s", what, bound, outstanding_text()));
      clear_slice();
    end
    wait_cycles(20);
  endtask

  task automatic expect_log(int event_index, int expected, string what);
    bit [31:0] count;
    bit        error;
    apb_read(REG_ERR_COUNT + 12'(4 * event_index), count, error);
    if (error || count != expected)
      fail($sformatf("%s: ERR_COUNT[%0d] reads %0d (pslverr %0d), expected %0d", what, event_index, count, error, expected));
  endtask

  function automatic string snoop_name(bit [1:0] opcode);
    string names[4] = '{"SnpData", "SnpInv", "SnpCur", "reserved snoop"};
    return names[opcode];
  endfunction

  function automatic string rsp_name(bit [2:0] opcode);
    string names[8] = '{"RspIHitI", "RspIHitSE", "RspSHitSE", "RspVHitV", "RspIFwdM", "RspSFwdM", "RspVFwdV", "reserved"};
    return names[opcode];
  endfunction

  // The half's line is owned in way 0 of an empty set and made dirty by two full-sector stores, which drain at once.
  // The other seven ways are locked by stores to new lines that wait for grants the host sends late, so a store to a
  // ninth line of the set must evict that half with DirtyEvict. Stores lock the ways rather than ownership requests,
  // because seven unanswered ownership requests would hold own_req_ready low. The fill data is as late as the GO, so
  // that it holds no H2D data credit meanwhile.
  task automatic lone_victim(bit [43:6] victim, int first_tag, int set, int bank, int late);
    bit [43:6] one[$];
    one.push_back(victim);
    grant_m_pct = 0;
    take_ownership(one);
    grant_m_pct = 25;
    void'(put_store({victim, 6'b0}, {8{$urandom}}, '1));
    void'(put_store({victim, 6'b100000}, {8{$urandom}}, '1));
    wait_cycles(60);
    go_min = late;
    go_max = late;
    data_min = late;
    data_max = late;
    for (int way = 1; way < 8; way++)
      void'(put_store(line_addr(first_tag + way, set, bank, way % 2, 0), {8{$urandom}}, 32'h0000_FF00));
    wait_cycles(60);
    go_min = 4;
    go_max = 40;
    data_min = 4;
    data_max = 40;
  endtask

  // A GO with state I leaves the half in I, whatever it held before and whatever stores waited for the grant, so the
  // next snoop gets RspIHitI. Two rounds start from S and one from a line the slice does not hold.
  task automatic refused_grant_leaves_invalid();
    bit [1:0] opcodes[3] = '{SNP_INV, SNP_DATA, SNP_DATA};
    for (int round = 0; round < 3; round++) begin
      bit [43:6] half = half_of(4000 + round, 20 + round, round % 2, 1);
      bit [43:6] one[$];
      string     name = snoop_name(opcodes[round]);
      one.push_back(half);
      if (round < 2) begin
        grant_m_pct = 0;
        take_ownership(one);
        grant_m_pct = 25;
        put_snoop(SNP_DATA, half);
        answered_within(200, "SnpData of an E half");
      end
      refuse_next_go = 1;
      void'(put_store({half, 6'b100000}, {8{32'h5EC7_0000 | round}}, '1));
      settle_or_clear(2000, "a store whose grant is refused");
      rsp_of_half.delete(half);
      put_snoop(opcodes[round], half);
      answered_within(200, "snoop after a refused grant");
      if (!rsp_of_half.exists(half))
        fail($sformatf("refused grant: %s of %h got no response", name, {half, 6'b0}));
      else if (rsp_of_half[half] != RSP_I_HIT_I)
        fail($sformatf("refused grant: %s of %h after GO with state I answered %s, expected RspIHitI", name,
                       {half, 6'b0}, rsp_name(rsp_of_half[half])));
    end
  endtask

  // A snoop sampled in the cycle in which the eviction request enters its output register, the cycle before it is on
  // d2h_req, is answered from the eviction entry, and the eviction data must then be bogus. The first round of each
  // bank measures the delay from the ninth line's store to the DirtyEvict, and the others place the snoop around it.
  task automatic snoop_beside_eviction_request();
    int        aligned[2] = '{0, 0};
    bit [1:0]  opcodes[2] = '{SNP_INV, SNP_DATA};
    pull_after_snoops = 1;
    for (int bank = 0; bank < 2; bank++) begin
      int delay = -1;
      for (int round = 0; round < 9; round++) begin
        int        index = 9 * bank + round;
        int        set = 30 + index;
        int        tag = 4100 + 16 * index;
        bit [43:6] victim = half_of(tag, set, bank, 0);
        int        opcode = (round - 1) / 4;
        int        offset = (round - 1) % 4 - 2;
        int        seq;
        longint    accepted;
        if (round > 0 && delay < 0)
          break;
        lone_victim(victim, tag, set, bank, 150);
        seq = put_store(line_addr(tag + 8, set, bank, 0, 0), {8{$urandom}}, '1);
        if (round > 0)
          put_snoop(opcodes[opcode], victim, seq, delay - 2 + offset);
        while (last_store_accepted != seq)
          @(posedge clk);
        accepted = last_store_cycle;
        settle_or_clear(3000, "a DirtyEvict beside a snoop of its half");
        if (round == 0) begin
          if (evicted_at.exists(victim))
            delay = int'(evicted_at[victim] - accepted);
          else
            fail($sformatf("the ninth line of bank %0d set %0d evicted nothing", bank, set));
        end else if (evicted_at.exists(victim) && snooped_at.exists(victim) &&
                     evicted_at[victim] == snooped_at[victim] + 1) begin
          bit [2:0] forward = (opcodes[opcode] == SNP_INV) ? RSP_I_FWD_M : RSP_S_FWD_M;
          aligned[opcode]++;
          if (!rsp_of_half.exists(victim) || rsp_of_half[victim] != forward)
            fail($sformatf("snoop of %h sampled in cycle %0d, one cycle before its DirtyEvict, answered %s, expected %s",
                           {victim, 6'b0}, snooped_at[victim],
                           rsp_of_half.exists(victim) ? rsp_name(rsp_of_half[victim]) : "nothing", rsp_name(forward)));
          if (!bogus_of_half.exists(victim))
            fail($sformatf("DirtyEvict of %h after a snoop one cycle before it sent no data", {victim, 6'b0}));
          else if (!bogus_of_half[victim])
            fail($sformatf("eviction data of %h lacks d2h_data_bogus after a %s sampled in cycle %0d, one cycle before the DirtyEvict",
                           {victim, 6'b0}, snoop_name(opcodes[opcode]), snooped_at[victim]));
        end
      end
    end
    pull_after_snoops = 0;
    for (int opcode = 0; opcode < 2; opcode++)
      if (aligned[opcode] == 0)
        fail($sformatf("no %s was sampled in the cycle before the DirtyEvict of its half", snoop_name(opcodes[opcode])));
  endtask

  // A dirty half is evicted, the host pulls at once, and a SnpInv or SnpData of the half is sampled after the pull.
  // The D2H response credits are held and twelve data-less snoops fill the slice's response queue before the eviction,
  // so the snoop stays in its queue and is decided only after the eviction data has left. The credits come back after
  // the data beat or 400 cycles. The other ways' grants are 400 cycles late to leave room for the data-less snoops.
  // The first six rounds place the beat later by returning the eviction's L2 reads 2, 8 or 14 cycles after they are
  // issued, and their evictions take tracker entry 8 or 9. The last two return after 2 cycles and first hold four or
  // three more entries with own_reqs whose grants are late, so that the eviction takes entry 12, where the sign-off
  // mutant of the arrival-time mark sits.
  task automatic eviction_data_ahead_of_snoop();
    int       landed[2] = '{0, 0};
    bit [1:0] opcodes[2] = '{SNP_INV, SNP_DATA};
    for (int round = 0; round < 8; round++) begin
      int        opcode = round % 2;
      int        bank = round / 2 % 2;
      int        set = 110 + round;
      int        tag = 5000 + 16 * round;
      bit [43:6] victim = half_of(tag, set, bank, round % 2);
      int        fillers = D2H_RSP_CREDITS + 4;  // the slice's credits and the depth of its response queue
      int        answered;
      int        count;
      int        entry = -1;

      lone_victim(victim, tag, set, bank, 400);

      // response queue full
      hold_credits[1] = 1;
      for (int k = 0; k < fillers; k++)
        put_snoop(SNP_DATA, half_of(5200 + 16 * round + k, 210 + k, k % 2, 0));
      count = 0;
      do begin
        @(posedge clk);
        count++;
        answered = 0;
        for (int k = 0; k < fillers; k++)
          answered += rsp_of_half.exists(half_of(5200 + 16 * round + k, 210 + k, k % 2, 0));
      end while ((snoop_queue.size() != 0 || answered < D2H_RSP_CREDITS) && count < 1000);
      wait_cycles(40);
      if (answered != D2H_RSP_CREDITS)
        fail($sformatf("with the D2H response credits held, %0d of %0d data-less snoops were answered, expected %0d",
                       answered, fillers, D2H_RSP_CREDITS));

      // tracker entries held
      if (round >= 6) begin
        int owns_before = own_accepted;
        go_min = 200;
        go_max = 200;
        data_min = 200;
        data_max = 200;
        for (int k = 0; k < 4 - round % 2; k++)
          put_own(half_of(5400 + 16 * round + k, 230 + k, k % 2, 0), 0);
        count = 0;
        while (own_accepted < owns_before + 4 - round % 2 && count < 200) begin
          @(posedge clk);
          count++;
        end
        wait_cycles(20);
        go_min = 4;
        go_max = 40;
        data_min = 4;
        data_max = 40;
      end

      // eviction with a quick pull
      pull_min = 2;
      pull_max = 2;
      return_min = 2 + 6 * (round / 2 % 3);
      return_max = return_min;
      void'(put_store(line_addr(tag + 8, set, bank, 0, 0), {8{$urandom}}, '1));
      count = 0;
      while (!pulled_at.exists(victim) && count < 2000) begin
        @(posedge clk);
        count++;
      end
      if (pulled_at.exists(victim)) begin
        entry = model.halves[victim].evict_cqid[4:0];
        put_snoop(opcodes[opcode], victim);
        count = 0;
        while (!evict_beat_at.exists(victim) && count < 400) begin
          @(posedge clk);
          count++;
        end
      end
      release_credits(1, 1);
      pull_min = 2;
      pull_max = 20;
      return_min = 2;
      return_max = 12;
      settle_or_clear(3000, "eviction data ahead of a queued snoop of its half");

      if (!pulled_at.exists(victim) || !evict_beat_at.exists(victim) || !snooped_at.exists(victim))
        fail($sformatf("round %0d: the eviction of %h was not pulled, sent and snooped (%0d %0d %0d)", round,
                       {victim, 6'b0}, pulled_at.exists(victim), evict_beat_at.exists(victim), snooped_at.exists(victim)));
      else if (round >= 6 && entry != 12)
        fail($sformatf("round %0d: the eviction of %h took tracker entry %0d, expected 12", round, {victim, 6'b0}, entry));
      else if (snooped_at[victim] > pulled_at[victim] && evict_beat_at[victim] >= snooped_at[victim] + 3) begin
        landed[opcode]++;
        if (!bogus_of_half[victim])
          fail($sformatf("eviction data of %h presented in cycle %0d lacks d2h_data_bogus after a %s sampled in cycle %0d, before the snoop was answered",
                         {victim, 6'b0}, evict_beat_at[victim], snoop_name(opcodes[opcode]), snooped_at[victim]));
      end
    end
    for (int opcode = 0; opcode < 2; opcode++)
      if (landed[opcode] == 0)
        fail($sformatf("no eviction data beat was presented three or more cycles after a %s of its half was sampled",
                       snoop_name(opcodes[opcode])));
  endtask

  // A half in M is evicted, and a store to it accepted in the cycle after the DirtyEvict waits in the retry list for
  // the host to finish. An own_req to the half then waits in the store queue behind it, and a SnpData of the half
  // follows. The host pulls only once the snoop is answered, so the snoop must be answered from the eviction entry
  // without waiting for the older own_req. The own_req is taken 2 to 9 cycles after the DirtyEvict.
  task automatic snoop_behind_requests_to_evicted_half();
    pull_after_snoops = 1;
    pull_min = 30;
    pull_max = 30;
    for (int round = 0; round < 6; round++) begin
      int        bank = round / 3;
      int        set = 50 + round;
      int        tag = 4400 + 16 * round;
      bit [43:6] victim = half_of(tag, set, bank, 0);
      int        count = 0;
      int        owns_before;
      lone_victim(victim, tag, set, bank, 150);
      evict_hook_half = victim;
      store_on_hook = 1;
      void'(put_store(line_addr(tag + 8, set, bank, 0, 0), {8{$urandom}}, '1));
      while (!evicted_at.exists(victim) && count < 400) begin
        @(posedge clk);
        count++;
      end
      if (!evicted_at.exists(victim)) begin
        fail($sformatf("the ninth line of bank %0d set %0d evicted nothing", bank, set));
      end else begin
        wait_cycles(3 * (round % 3));
        owns_before = own_accepted;
        put_own(victim, 0);
        count = 0;
        while (own_accepted == owns_before && count < 100) begin
          @(posedge clk);
          count++;
        end
        put_snoop(SNP_DATA, victim);
      end
      answered_within(800, $sformatf("SnpData of %h behind an own_req queued while its DirtyEvict is out",
                                      {victim, 6'b0}));
      settle_or_clear(2000, "requests to an evicted half");
      store_on_hook = 0;
      evict_hook_half = '1;
    end
    pull_after_snoops = 0;
    pull_min = 2;
    pull_max = 20;
  endtask

  // Stores with no byte enable outside every writable window are accepted and ignored, so nothing is logged.
  task automatic empty_stores_outside_windows();
    bit [31:0] first;
    bit        error;
    set_window(0, '0, '1, 0);
    commit_windows();
    clear_errors();
    for (int i = 0; i < 12; i++)
      void'(put_store(line_addr(4500 + i, 60 + i, i % 2, i / 2 % 2, i / 4 % 2), {8{$urandom}}, 32'h0));
    settle_or_clear(1000, "stores with no byte enable");
    wait_cycles(20);
    expect_log(ERR_STORE_WINDOW, 0, "twelve stores with no byte enable outside every writable window");
    apb_read(REG_FIRST_ERR, first, error);
    if (error || first != 0)
      fail($sformatf("twelve stores with no byte enable: FIRST_ERR reads %h (pslverr %0d), expected 0", first, error));
    open_all_windows();
  endtask

  // A data beat with the CQID of a live entry that expects none is UNEXPECTED, not STALE_ID: first a live DirtyEvict
  // before the host answers it, then a second beat for a RdOwn whose beat has arrived and whose GO is late.
  task automatic beats_no_entry_expects();
    bit [43:6] victim = half_of(4600, 80, 1, 1);
    bit [43:6] target = half_of(4620, 81, 0, 0);
    bit [11:0] cqid;
    int        count = 0;
    clear_errors();
    lone_victim(victim, 4600, 80, 1, 200);
    pull_min = 40;
    pull_max = 40;
    evict_hook_half = victim;
    beat_on_evict = 1;
    void'(put_store(line_addr(4608, 80, 1, 0, 0), {8{$urandom}}, '1));
    while (!(evicted_at.exists(victim) && !data_queued(model.halves[victim].evict_cqid)) && count < 400) begin
      @(posedge clk);
      count++;
    end
    if (!(model.halves.exists(victim) && model.halves[victim].evicting))
      fail($sformatf("the data beat for the eviction of %h was not sent while the eviction was outstanding", {victim, 6'b0}));
    settle_or_clear(3000, "an eviction with a stray data beat");
    beat_on_evict = 0;
    evict_hook_half = '1;
    pull_min = 2;
    pull_max = 20;
    if (!evicted_at.exists(victim))
      fail("the ninth line of bank 1 set 80 evicted nothing");
    expect_log(ERR_UNEXPECTED, 1, "an H2D data beat with the CQID of a live eviction");
    expect_log(ERR_STALE_ID, 0, "an H2D data beat with the CQID of a live eviction");

    clear_errors();
    go_min = 100;
    go_max = 100;
    data_min = 2;
    data_max = 2;
    count = 0;
    put_own(target, 0);
    while (!(model.halves.exists(target) && model.halves[target].live && model.halves[target].got_data) && count < 200) begin
      @(posedge clk);
      count++;
    end
    if (!(model.halves.exists(target) && model.halves[target].live && model.halves[target].got_data))
      fail($sformatf("the RdOwn of %h got no data beat ahead of its late GO", {target, 6'b0}));
    cqid = model.halves.exists(target) ? model.halves[target].cqid : 0;
    go_min = 4;
    go_max = 40;
    data_min = 4;
    data_max = 40;
    begin
      data_item_t beat;
      beat.due = cycle;
      beat.cqid = cqid;
      beat.addr = 0;
      beat.payload = {16{32'hBEA7_5EC0}};
      beat.poison = 0;
      data_queue.push_back(beat);
    end
    settle_or_clear(3000, "a RdOwn with a second data beat");
    expect_log(ERR_UNEXPECTED, 1, "a second H2D data beat for a filled RdOwn");
    expect_log(ERR_STALE_ID, 0, "a second H2D data beat for a filled RdOwn");
  endtask

  // Two L2 reads of a forwarding snoop are outstanding at a core reset of the minimum length and return only while a
  // new snoop's reads are outstanding. The new snoop's data must carry its own line.
  task automatic returns_across_core_reset();
    bit [43:6]  old_half = half_of(4700, 90, 0, 0);
    bit [43:6]  new_half = half_of(4701, 91, 0, 0);
    bit [43:6]  one[$];
    bit [511:0] expected;
    bit [63:0]  known;
    int         count = 0;
    one.push_back(old_half);
    take_ownership(one);
    void'(put_store({old_half, 6'b0}, {8{32'hA6A6_A6A6}}, 32'h0000_FFFF));
    void'(put_store({old_half, 6'b100000}, {8{32'hA7A7_A7A7}}, 32'h0000_FFFF));
    wait_cycles(20);
    return_min = 1000000;
    return_max = 1000000;
    put_snoop(SNP_DATA, old_half);
    while (reads_outstanding < 2 && count < 200) begin
      @(posedge clk);
      count++;
    end
    if (reads_outstanding < 2)
      fail($sformatf("SnpData of %h read %0d L2 sectors, expected 2", {old_half, 6'b0}, reads_outstanding));
    keep_returns = 1;
    clear_slice();
    keep_returns = 0;
    return_min = 40;
    return_max = 40;

    one.delete();
    one.push_back(new_half);
    take_ownership(one);
    void'(put_store({new_half, 6'b0}, {8{32'h9090_9090}}, 32'hFFFF_0000));
    void'(put_store({new_half, 6'b100000}, {8{32'h9191_9191}}, 32'hFFFF_0000));
    wait_cycles(20);
    expected = model.halves[new_half].image;
    known = model.halves[new_half].known;
    beat_of_half.delete(new_half);
    put_snoop(SNP_DATA, new_half);
    count = 0;
    while (reads_outstanding < 2 && count < 60) begin
      @(posedge clk);
      count++;
    end
    foreach (late_returns[i]) begin
      late_returns[i].due = cycle;
      return_queue.push_back(late_returns[i]);
    end
    late_returns.delete();
    answered_within(300, "SnpData with the returns of reads before a core reset on the L2 port");
    if (!beat_of_half.exists(new_half))
      fail($sformatf("SnpData of %h after a core reset sent no data", {new_half, 6'b0}));
    else
      for (int b = 0; b < 64; b++)
        if (known[b] && beat_of_half[new_half][8*b +: 8] != expected[8*b +: 8]) begin
          fail($sformatf("snoop data of %h after a core reset: byte %0d is %h, expected %h", {new_half, 6'b0}, b,
                         beat_of_half[new_half][8*b +: 8], expected[8*b +: 8]));
          break;
        end
    return_min = 2;
    return_max = 12;
    settle_or_clear(2000, "a snoop after a core reset");
  endtask

  // Eight lines fill set 150 of bank 1, and the half in way 0 is taken to S. With the D2H request credits used up,
  // an own_req to a ninth line evicts that half, and an own_req to the half then waits in the retry list for the
  // unsent CleanEvict. A store to a tenth line heads the store queue, with stores to the lines of ways 1 and 7, its
  // victim candidates, behind it. A SnpData of the store's half and then one of the evicted half make the eviction
  // wait for both snoops, and the first snoop waits for the older store. The case starts from a core reset, so that
  // the victim pointer is at way 0.
  task automatic queue_head_hang();
    bit [43:6] lines[$];
    bit [43:6] evicted = half_of(4900, 150, 1, 0);
    bit [43:6] head = half_of(4909, 150, 1, 0);
    int        seq;
    clear_slice();
    for (int way = 0; way < 8; way++)
      lines.push_back(half_of(4900 + way, 150, 1, 0));
    grant_m_pct = 0;
    take_ownership(lines);
    grant_m_pct = 25;
    put_snoop(SNP_DATA, evicted);
    answered_within(200, "SnpData of an E half");

    // request credits used up
    hold_credits[0] = 1;
    for (int k = 0; k < D2H_REQ_CREDITS; k++)
      put_own(half_of(4920 + k, 160 + k, 0, 0), 0);
    settle_or_clear(2000, "ownership requests that use up the D2H request credits");
    if (slice_credit[0] != 0)
      fail($sformatf("the slice holds %0d D2H request credits, expected none", slice_credit[0]));

    // eviction and the own_req behind it
    put_own(half_of(4908, 150, 1, 0), 0);
    wait_cycles(30);
    put_own(evicted, 0);
    wait_cycles(30);

    // queue head, the stores behind it and the snoops
    seq = put_store({head, 6'b0}, {8{32'h4EAD_0000}}, 32'h0000_00FF);
    void'(put_store(line_addr(4901, 150, 1, 0, 0), {8{32'h4EAD_0001}}, 32'h0000_FF00));
    void'(put_store(line_addr(4907, 150, 1, 0, 0), {8{32'h4EAD_0007}}, 32'h00FF_0000));
    put_snoop(SNP_DATA, head, seq, 2);
    put_snoop(SNP_DATA, evicted, seq, 4);
    wait_cycles(40);
    release_credits(0, 1);
    answered_within(1000, "queue-head hang");
    settle_or_clear(2000, "requests after the queue-head hang");
  endtask

  task automatic run_queue_head();
    queue_head_hang();
    final_sweep();
  endtask

  // An own_req waits in the retry list for the unsent CleanEvict of its half. A later store heads the store queue, to
  // the line of that own_req (round 0) or to the line of a store that missed the tags and joined the list right
  // behind it (round 1), so the head may take no pass. A SnpData of the head's half and then one of the evicted half
  // make the eviction wait for the first snoop, which waits for the older store. Each round starts from a core reset,
  // so that the victim pointer is at way 0.
  task automatic retry_line_hang(int round);
    bit [43:6] lines[$];
    bit [43:6] evicted = half_of(5200, 170, 1, 0);
    bit [43:6] head = (round == 0) ? half_of(5200, 170, 1, 1) : half_of(5210, 171, 1, 0);
    int        seq;
    clear_slice();
    for (int way = 0; way < 8; way++)
      lines.push_back(half_of(5200 + way, 170, 1, 0));
    grant_m_pct = 0;
    take_ownership(lines);
    grant_m_pct = 25;
    put_snoop(SNP_DATA, evicted);
    answered_within(200, "SnpData of an E half");

    // request credits used up
    hold_credits[0] = 1;
    for (int k = 0; k < D2H_REQ_CREDITS; k++)
      put_own(half_of(5220 + k, 180 + k, 0, 0), 0);
    settle_or_clear(2000, "ownership requests that use up the D2H request credits");
    if (slice_credit[0] != 0)
      fail($sformatf("the slice holds %0d D2H request credits, expected none", slice_credit[0]));

    // eviction and the own_req behind it
    put_own(half_of(5208, 170, 1, 0), 0);
    wait_cycles(30);
    put_own(evicted, 0);

    // A store presented 2 cycles later is picked on the next slot of the bank, before the own_req has joined the
    // list, and then misses the tags behind it.
    if (round == 1) begin
      wait_cycles(2);
      void'(put_store({head, 6'b0}, {8{32'h5EC0_0001}}, 32'h0000_00FF));
    end
    wait_cycles(30);

    // queue head and the snoops
    seq = put_store({head, 6'b0}, {8{32'h5EC0_0002}}, 32'h0000_FF00);
    put_snoop(SNP_DATA, head, seq, 2);
    put_snoop(SNP_DATA, evicted, seq, 4);
    wait_cycles(40);
    release_credits(0, 1);
    answered_within(1000, $sformatf("store to the line of retry entry %0d", round));
    settle_or_clear(2000, "requests after the store to a retried line");
  endtask

  task automatic run_retry_line();
    retry_line_hang(0);
    retry_line_hang(1);
    final_sweep();
  endtask

  // RETRY HEAD BEHIND A HELD PULL
  // In both forms the host holds the pull of an eviction until a snoop of the evicted half has been answered, and
  // that snoop is queued behind a snoop that waits for a store held behind the retry head, which waits for the
  // eviction. A form fails when any step of its state is missed at the ports, so that a drift in timing cannot pass.
  function automatic void expect_order(bit [43:6] half, string first, longint first_cycle, string second,
                                       longint second_cycle, int gap = 1);
    if (first_cycle < 0 || second_cycle < 0 || second_cycle < first_cycle + gap)
      fail($sformatf("retry form of %h not reached: %s in cycle %0d, %s in cycle %0d, expected at least %0d apart",
                     {half, 6'b0}, first, first_cycle, second, second_cycle, gap));
  endfunction

  function automatic longint store_cycle_of(int seq);
    return store_accepted_at.exists(seq) ? store_accepted_at[seq] : -1;
  endfunction

  task automatic wait_store(int seq, int bound);
    int count = 0;
    while (!store_accepted_at.exists(seq) && count < bound) begin
      @(posedge clk);
      count++;
    end
  endtask

  task automatic wait_snooped(bit [43:6] half, int bound);
    int count = 0;
    while (!snooped_at.exists(half) && count < bound) begin
      @(posedge clk);
      count++;
    end
  endtask

  // Form B, in bank 0. The DirtyEvict of H has left, an own_req to H waits for it at the retry head, and a store to H
  // heads the store queue, where it may take no pass. A store to L is queued behind it, a SnpInv of L waits for that
  // store, and a SnpData of H is queued behind the SnpInv.
  task automatic pull_behind_queue_head();
    bit [43:6] held = half_of(5400, 73, 0, 0);
    bit [43:6] other = half_of(5420, 75, 0, 1);
    bit [43:6] one[$];
    int        seq_held, seq_other;
    int        count = 0;
    longint    own_at;
    clear_slice();
    snooped_at.delete(held);
    snooped_at.delete(other);
    pulled_at.delete(held);
    one.push_back(other);
    grant_m_pct = 0;
    take_ownership(one);
    grant_m_pct = 25;
    lone_victim(held, 5400, 73, 0, 300);
    pull_hold_half = held;
    rsp_of_half.delete(held);
    void'(put_store(line_addr(5408, 73, 0, 0, 0), {8{$urandom}}, '1));
    while (!evicted_at.exists(held) && count < 400) begin
      @(posedge clk);
      count++;
    end
    if (!evicted_at.exists(held) || evict_op_of_half[held] != D2H_DIRTY_EVICT) begin
      fail($sformatf("retry form B: the ninth line of bank 0 set 73 did not evict %h with DirtyEvict", {held, 6'b0}));
      pull_hold_half = '1;
      settle_or_clear(2000, "requests of retry form B");
      return;
    end

    // own_req at the retry head, then the two stores
    put_own(held, 0);
    count = 0;
    while (!own_busy && own_queue.size() != 0) @(posedge clk);
    while (own_busy && count < 100) begin
      @(posedge clk);
      count++;
    end
    own_at = last_own_cycle;
    wait_cycles(50);
    seq_held = put_store({held, 6'b0}, {8{32'h0B0B_0000}}, 32'h0000_0FF0);
    seq_other = put_store({other, 6'b100000}, {8{32'h0B0B_1111}}, 32'h00FF_FF00);
    put_snoop(SNP_INV, other, seq_other, 19);
    put_snoop(SNP_DATA, held, seq_other, 23);
    wait_store(seq_held, 200);
    wait_store(seq_other, 200);
    wait_snooped(held, 200);

    // the state at the ports when the SnpData of H is sampled
    expect_order(held, "DirtyEvict", evicted_at[held], "own_req", own_at);
    expect_order(held, "own_req", own_at, "store to H", store_cycle_of(seq_held), 30);
    expect_order(held, "store to H", store_cycle_of(seq_held), "store to L",
                 store_cycle_of(seq_other));
    expect_order(held, "store to L", store_cycle_of(seq_other), "SnpInv of L",
                 snooped_at.exists(other) ? snooped_at[other] : -1);
    expect_order(held, "SnpInv of L", snooped_at.exists(other) ? snooped_at[other] : -1, "SnpData of H",
                 snooped_at.exists(held) ? snooped_at[held] : -1);
    if (pulled_at.exists(held))
      fail($sformatf("retry form B not reached: the host answered the eviction of %h in cycle %0d", {held, 6'b0},
                     pulled_at[held]));
    if (model.owns.size() == 0)
      fail($sformatf("retry form B not reached: the own_req to %h was answered before its eviction ended", {held, 6'b0}));

    answered_within(1000, "retry form B, a SnpData behind a SnpInv held by the store-queue head");
    pull_hold_half = '1;
    settle_or_clear(3000, "requests of retry form B");
  endtask

  // Form C, in bank 1. Two lines of an empty set are owned in E, in ways 0 and 1, and the other six ways are locked by
  // stores to new lines whose grants are late. The D2H request credits are held with two left, so a ninth line evicts
  // one of the two halves (H1) with a CleanEvict that leaves, and a tenth line then evicts the other (H2) with a
  // request that cannot leave. A full-sector store to H1 goes to the retry list for the eviction, and a store to H2
  // accepted in the next cycle joins the list behind it, to be written into the evicted half. A SnpCur of H2 waits
  // for that store, and a SnpData of H1 is queued behind it.
  task automatic pull_behind_marked_store();
    bit [43:6] lines[$];
    bit [43:6] first, second;
    bit [43:6] ninth = half_of(5508, 77, 1, 0);
    bit [43:6] tenth = half_of(5509, 77, 1, 0);
    int        seq_first, seq_second;
    int        count = 0;
    int        errors;
    longint    ninth_done;
    clear_slice();
    lines.push_back(half_of(5500, 77, 1, 0));
    lines.push_back(half_of(5501, 77, 1, 0));
    foreach (lines[i]) begin
      snooped_at.delete(lines[i]);
      pulled_at.delete(lines[i]);
    end
    grant_m_pct = 0;
    take_ownership(lines);
    grant_m_pct = 25;
    go_min = 500;
    go_max = 500;
    data_min = 500;
    data_max = 500;
    for (int way = 2; way < 8; way++)
      void'(put_store(line_addr(5500 + way, 77, 1, way % 2, 0), {8{$urandom}}, 32'h0000_FF00));
    wait_cycles(60);
    go_min = 4;
    go_max = 40;
    data_min = 4;
    data_max = 40;

    // two request credits left
    hold_credits[0] = 1;
    for (int k = 2; k < slice_credit[0]; k++)
      put_own(half_of(5530 + k, 190 + k, 0, 0), 0);
    while ((slice_credit[0] != 2 || model.owns.size() != 0) && count < 2000) begin
      @(posedge clk);
      count++;
    end
    if (slice_credit[0] != 2)
      fail($sformatf("retry form C: the slice holds %0d D2H request credits, expected 2", slice_credit[0]));

    // the ninth line's eviction leaves, the tenth's stays
    put_own(ninth, 0);
    count = 0;
    while (!(evicted_at.exists(lines[0]) || evicted_at.exists(lines[1])) && count < 400) begin
      @(posedge clk);
      count++;
    end
    if (!(evicted_at.exists(lines[0]) || evicted_at.exists(lines[1]))) begin
      fail("retry form C: the ninth line of bank 1 set 77 evicted neither owned half");
      release_credits(0, 1);
      settle_or_clear(3000, "requests of retry form C");
      return;
    end
    first = evicted_at.exists(lines[0]) ? lines[0] : lines[1];
    second = evicted_at.exists(lines[0]) ? lines[1] : lines[0];
    pull_hold_half = first;
    rsp_of_half.delete(first);

    // The store to H2 must be picked on the bank's slot after the store to H1, so no install may come between them:
    // the ninth line is installed first, and the six late grants must still be due when the snoops arrive.
    count = 0;
    while ((slice_credit[0] != 0 || model.owns.size() != 0) && count < 400) begin
      @(posedge clk);
      count++;
    end
    ninth_done = (model.owns.size() == 0) ? cycle : -1;
    put_own(tenth, 0);
    wait_cycles(40);

    // the retry head, the store to the evicted half behind it, and the snoops
    seq_first = put_store({first, 6'b0}, {8{32'h0C0C_0000}}, '1);
    void'(put_store({second, 6'b100000}, {8{32'h0C0C_2222}}, 32'h0FF0_0000));
    seq_second = seq_first + 1;
    put_snoop(SNP_CUR, second, seq_second, 8);
    put_snoop(SNP_DATA, first, seq_second, 18);
    wait_store(seq_first, 200);
    wait_store(seq_second, 200);
    wait_snooped(first, 200);

    // the state at the ports when the SnpData of H1 is sampled
    if (evict_op_of_half[first] != D2H_CLEAN_EVICT)
      fail($sformatf("retry form C not reached: the eviction of %h is not a CleanEvict", {first, 6'b0}));
    expect_order(first, "CleanEvict of H1", evicted_at[first], "store to H1", store_cycle_of(seq_first));
    expect_order(first, "store to H1", store_cycle_of(seq_first), "store to H2",
                 store_cycle_of(seq_second));
    expect_order(first, "store to H2", store_cycle_of(seq_second), "SnpCur of H2",
                 snooped_at.exists(second) ? snooped_at[second] : -1);
    expect_order(first, "SnpCur of H2", snooped_at.exists(second) ? snooped_at[second] : -1, "SnpData of H1",
                 snooped_at.exists(first) ? snooped_at[first] : -1);
    expect_order(first, "ninth line installed", ninth_done, "store to H1", store_cycle_of(seq_first));
    if (store_cycle_of(seq_second) < 0 || store_cycle_of(seq_second) > store_cycle_of(seq_first) + 2)
      fail($sformatf("retry form C not reached: the store to H2 in cycle %0d, more than 2 cycles after the store to H1 in cycle %0d",
                     store_cycle_of(seq_second), store_cycle_of(seq_first)));
    if (slice_credit[0] != 0 || evicted_at.exists(second) || pulled_at.exists(first))
      fail($sformatf("retry form C not reached: %0d request credits, eviction of H2 %h sent %0d, H1 %h answered %0d",
                     slice_credit[0], {second, 6'b0}, evicted_at.exists(second), {first, 6'b0}, pulled_at.exists(first)));
    for (int way = 2; way < 8; way++) begin
      bit [43:6] locked = half_of(5500 + way, 77, 1, way % 2);
      if (model.halves.exists(locked) && (model.halves[locked].got_go || model.halves[locked].got_data))
        fail($sformatf("retry form C not reached: the grant of %h, which locks way %0d, came before the snoops",
                       {locked, 6'b0}, way));
    end
    wait_cycles(40);
    release_credits(0, 1);

    errors = model.errors;
    answered_within(1000, "retry form C, a SnpData behind a SnpCur held by a store to an evicted half");
    pull_hold_half = '1;
    settle_or_clear(3000, "requests of retry form C");

    // The store to H2 must have been written into the evicted half, which then leaves as DirtyEvict.
    if (model.errors != errors)
      return;
    if (!evicted_at.exists(second))
      fail($sformatf("retry form C not reached: the tenth line did not evict %h", {second, 6'b0}));
    else if (evict_op_of_half[second] != D2H_DIRTY_EVICT)
      fail($sformatf("retry form C: the eviction of %h, written by a store, is not a DirtyEvict", {second, 6'b0}));
  endtask

  task automatic run_retry_forms();
    pull_behind_queue_head();
    final_sweep();
    pull_behind_marked_store();
    final_sweep();
  endtask

  // SAME-HALF ORDER ACROSS THE QUEUE WRAP
  // An own_req waits in the retry list of bank 1 for an unsent CleanEvict, as in the queue-head case, and two stores
  // to the same bytes of an owned half then take slots 7 and 0 of the bank's store queue. The queue has offered no
  // pass since the core reset, so its offers start at slot 0, and the younger store must still wait for the older.
  // Ownership requests fill the slots before, because a store skips an empty queue.
  task automatic order_across_queue_wrap();
    bit [43:6]  lines[$];
    bit [43:6]  one[$];
    bit [43:6]  evicted = half_of(5800, 200, 1, 0);
    bit [43:6]  target = half_of(5803, 200, 1, 1);
    bit [255:0] older_data = {8{32'hA1A2_A3A4}};
    bit [255:0] younger_data = {8{32'hB1B2_B3B4}};
    int         seq_older, seq_younger;
    clear_slice();
    evicted_at.delete(evicted);
    beat_of_half.delete(target);

    // slots 0 to 7 and 0 to 4
    for (int way = 0; way < 8; way++)
      lines.push_back(half_of(5800 + way, 200, 1, 0));
    one.push_back(target);
    grant_m_pct = 0;
    take_ownership(lines);
    take_ownership(one);
    grant_m_pct = 25;
    for (int k = 0; k < 4; k++)
      put_own(target, 0);
    put_snoop(SNP_DATA, evicted);
    answered_within(200, "SnpData of an E half");

    // request credits used up
    hold_credits[0] = 1;
    for (int k = 0; k < D2H_REQ_CREDITS; k++)
      put_own(half_of(5820 + k, 210 + k, 0, 0), 0);
    settle_or_clear(2000, "ownership requests that use up the D2H request credits");

    // slots 5 and 6, the eviction and the own_req behind it
    put_own(half_of(5808, 200, 1, 0), 0);
    wait_cycles(30);
    put_own(evicted, 0);
    wait_cycles(30);
    if (bank_requests[1] != 15)
      fail($sformatf("queue wrap not reached: %0d requests of bank 1 since the core reset, expected 15", bank_requests[1]));

    // slots 7 and 0
    seq_older = put_store({target, 6'b0}, older_data, 32'h0000_00FF);
    seq_younger = put_store({target, 6'b0}, younger_data, 32'h0000_00FF);
    wait_store(seq_younger, 200);
    if (store_cycle_of(seq_older) < 0 || store_cycle_of(seq_younger) != store_cycle_of(seq_older) + 1)
      fail($sformatf("queue wrap not reached: stores to %h accepted in cycles %0d and %0d, expected consecutive",
                     {target, 6'b0}, store_cycle_of(seq_older), store_cycle_of(seq_younger)));
    if (bank_requests[1] != 17 || slice_credit[0] != 0 || evicted_at.exists(evicted) || model.owns.size() != 2)
      fail($sformatf("queue wrap not reached: %0d requests of bank 1, %0d request credits, CleanEvict of %h sent %0d, %0d own_reqs unanswered, expected 2",
                     bank_requests[1], slice_credit[0], {evicted, 6'b0}, evicted_at.exists(evicted), model.owns.size()));
    wait_cycles(40);
    release_credits(0, 1);
    answered_within(1000, "own_req behind the CleanEvict");
    settle_or_clear(2000, "requests of the queue wrap");

    // the younger store's bytes in the snoop data
    put_snoop(SNP_DATA, target);
    answered_within(300, "SnpData of the half written across the queue wrap");
    if (!beat_of_half.exists(target))
      fail($sformatf("SnpData of %h after the queue wrap sent no data", {target, 6'b0}));
    else if (beat_of_half[target][63:0] != younger_data[63:0])
      fail($sformatf("snoop data of %h after the queue wrap: bytes 0 to 7 are %h, expected %h", {target, 6'b0},
                     beat_of_half[target][63:0], younger_data[63:0]));
    settle_or_clear(2000, "SnpData after the queue wrap");
  endtask

  task automatic run_queue_wrap();
    order_across_queue_wrap();
    final_sweep();
  endtask

  // FULL ALLOCATIONS IN CONSECUTIVE CYCLES
  // Three pairs of stores to new lines of full sets, each a store of bank 0 and one of bank 1 in the next cycle, so
  // that the two banks allocate tracker entries in consecutive cycles. Each miss evicts a line with both halves owned
  // and takes three entries, except the second of bank 1, whose victim holds its lower half alone. The host answers
  // nothing until every request has left, so no entry is freed in between. With 32 entries the upper half of the last
  // victim then takes the third free entry from the top, and every CQID must still be used once.
  task automatic allocations_in_pairs();
    int        late = 400;
    int        set_of[3] = '{120, 121, 122};     // bank 0, bank 1, bank 1 with lower halves alone
    int        expected[3] = '{6, 4, 1};         // halves evicted from each set
    int        evicted[3] = '{0, 0, 0};
    bit [43:6] list[$];
    int        seqs[6];
    int        rdowns;
    longint    first_cycle, last_cycle;

    // sets of owned lines
    for (int way = 0; way < 8; way++)
      for (int half = 0; half < 2; half++) begin
        list.push_back(half_of(6000 + way, set_of[0], 0, half));
        list.push_back(half_of(6010 + way, set_of[1], 1, half));
      end
    for (int way = 0; way < 8; way++)
      list.push_back(half_of(6020 + way, set_of[2], 1, 0));
    take_ownership(list);

    // three pairs of misses
    go_min = late;
    go_max = late;
    data_min = late;
    data_max = late;
    pull_min = late;
    pull_max = late;
    evicted_at.delete();
    rdowns = model.rdowns;
    for (int pair = 0; pair < 3; pair++) begin
      seqs[2 * pair] = put_store(line_addr(6030 + pair, set_of[0], 0, 0, 0), {8{$urandom}}, '1);
      seqs[2 * pair + 1] = put_store(line_addr(6040 + pair, set_of[(pair == 1) ? 2 : 1], 1, 0, 0), {8{$urandom}}, '1);
      wait_store(seqs[2 * pair + 1], 200);
      wait_cycles(20);
    end
    wait_cycles(40);

    // the pairs as planned
    for (int pair = 0; pair < 3; pair++)
      if (store_cycle_of(seqs[2 * pair]) < 0 || store_cycle_of(seqs[2 * pair + 1]) != store_cycle_of(seqs[2 * pair]) + 1)
        fail($sformatf("allocation pairs not reached: stores of pair %0d accepted in cycles %0d and %0d, expected consecutive",
                       pair, store_cycle_of(seqs[2 * pair]), store_cycle_of(seqs[2 * pair + 1])));
    first_cycle = store_cycle_of(seqs[0]);
    last_cycle = first_cycle;
    foreach (evicted_at[half]) begin
      for (int index = 0; index < 3; index++)
        if (half[18:11] == 8'(set_of[index]) && half[10] == (index != 0))
          evicted[index]++;
      if (evicted_at[half] > last_cycle)
        last_cycle = evicted_at[half];
    end
    if (model.rdowns - rdowns != 6 || evicted != expected)
      fail($sformatf("allocation pairs not reached: %0d RdOwns and %0d, %0d and %0d evicted halves, expected 6 and 6, 4 and 1",
                     model.rdowns - rdowns, evicted[0], evicted[1], evicted[2]));
    if (last_cycle - first_cycle >= late)
      fail($sformatf("allocation pairs not reached: requests left until cycle %0d, %0d cycles after the first store",
                     last_cycle, last_cycle - first_cycle));

    go_min = 4;
    go_max = 40;
    data_min = 4;
    data_max = 40;
    pull_min = 2;
    pull_max = 20;
    settle_or_clear(3000, "misses allocated in pairs");
  endtask

  task automatic run_free_entries();
    allocations_in_pairs();
    final_sweep();
  endtask

  // STORES IN THE RETRY LIST BEHIND A GRANT
  // Two full-sector stores A and B to sectors 0 and 1 of a half X wait in the retry list of bank 1, B behind A. In the
  // first form eight RdOwns take every way of set 86 and the host holds their grants, so A and B find no victim. The
  // grant of the line in way 0 frees a way, and A takes it. In the second form X is dirty in way 0 of set 87 and the
  // seven other ways wait for held grants, so a ninth line N evicts X with DirtyEvict, and A and B wait for the pull
  // that the host holds. Once the eviction ends, A evicts N and asks for X afresh. In both forms A sends the RdOwn of X,
  // and SnpCurs of 16 halves of other sets of the bank, held in E, keep the bank's pick busy from then on. A snoop of X
  // sampled after its GO must carry the fill with the bytes of A and B, and X must get no second RdOwn.
  localparam int GRANT_HELD = 100000;   // cycles to a grant that the round releases itself

  function automatic bit own_pending(bit [43:6] half);
    foreach (model.owns[i])
      if (model.owns[i].half == half)
        return 1;
    return 0;
  endfunction

  function automatic int snoops_outstanding(bit [43:6] halves[$]);
    int count = 0;
    foreach (model.snoops[u])
      foreach (halves[i])
        if (model.snoops[u].half == halves[i])
          count++;
    return count;
  endfunction

  task automatic stores_behind_grant(int part, bit [1:0] opcode, bit behind_eviction);
    int         first_tag = 6400 + 40 * part;
    int         set = behind_eviction ? 87 : 86;
    bit [43:6]  lines[$];
    bit [43:6]  others[$];
    bit [43:6]  line_x = half_of(first_tag + (behind_eviction ? 0 : 8), set, 1, 0);
    bit [43:6]  line_n = half_of(first_tag + 8, set, 1, 0);
    bit [43:6]  freed;            // the line whose way A takes
    bit [255:0] data_a = {8{32'hA5A5_0000 | 32'($urandom_range(16'hFFFF))}};
    bit [255:0] data_b = {8{32'h9E9E_0000 | 32'($urandom_range(16'hFFFF))}};
    bit [511:0] fill;
    int         seq_a, seq_b;
    bit         snoop_sent = 0;
    int         rdowns;
    int         count = 0;
    int         gap = 0;
    int         longest_gap = 0;      // cycles without a SnpCur of the stream outstanding
    int         evicted = 0;
    longint     stream_first, request_x, snoop_x;
    string      what = {"stores behind a grant, ", snoop_name(opcode), " of X"};
    if (behind_eviction)
      what = {"stores behind an eviction, ", snoop_name(opcode), " of X"};
    clear_slice();
    write_ready_pct = 100;
    read_ready_pct = 100;

    // halves in E for the snoop stream
    for (int i = 0; i < 16; i++)
      others.push_back(half_of(first_tag + 20 + i, 90 + i, 1, i % 2));
    grant_m_pct = 0;
    take_ownership(others);
    rdowns_of_half.delete();
    requested_at.delete();
    granted_at.delete();
    evicted_at.delete();
    snooped_at.delete();
    beat_of_half.delete();

    if (!behind_eviction) begin
      // eight held RdOwns, then A and B
      go_min = GRANT_HELD;
      go_max = GRANT_HELD;
      data_min = GRANT_HELD;
      data_max = GRANT_HELD;
      rdowns = model.rdowns;
      for (int way = 0; way < 8; way++) begin
        lines.push_back(half_of(first_tag + way, set, 1, 0));
        put_own(lines[way], 0);
      end
      freed = lines[0];
      while ((model.rdowns - rdowns != 8 || own_busy || own_queue.size() != 0) && count < 400) begin
        @(posedge clk);
        count++;
      end
      wait_cycles(10);
      seq_a = put_store({line_x, 6'b000000}, data_a, '1);
      seq_b = put_store({line_x, 6'b100000}, data_b, '1);
      wait_store(seq_b, 200);
      wait_cycles(40);
      if (model.rdowns - rdowns != 8 || granted_at.size() != 0 || rdowns_of_half.exists(line_x))
        fail($sformatf("%s not reached: %0d RdOwns of set %0d, %0d grants and %0d RdOwns of X before the grant of way 0, expected 8, 0 and 0",
                       what, model.rdowns - rdowns, set, granted_at.size(), rdowns_of_half.exists(line_x)));

      // grant of way 0, with prompt grants from here on
      go_min = 3;
      go_max = 3;
      data_min = 3;
      data_max = 3;
      foreach (rsp_queue[i])
        if (rsp_queue[i].addr == lines[0])
          rsp_queue[i].due = cycle;
      foreach (data_queue[i])
        if (data_queue[i].addr == lines[0])
          data_queue[i].due = cycle;
    end else begin
      // X dirty in way 0, N installed in its way, the DirtyEvict of X held, then A and B
      lone_victim(line_x, first_tag, set, 1, GRANT_HELD);
      grant_m_pct = 0;
      rdowns_of_half.delete();
      requested_at.delete();
      granted_at.delete();
      pull_min = GRANT_HELD;
      pull_max = GRANT_HELD;
      put_own(line_n, 0);
      while ((!evicted_at.exists(line_x) || own_pending(line_n) || own_busy || own_queue.size() != 0) && count < 400) begin
        @(posedge clk);
        count++;
      end
      freed = line_n;
      wait_cycles(10);
      seq_a = put_store({line_x, 6'b000000}, data_a, '1);
      seq_b = put_store({line_x, 6'b100000}, data_b, '1);
      wait_store(seq_b, 200);
      wait_cycles(40);
      if (!evicted_at.exists(line_x) || evict_op_of_half[line_x] != D2H_DIRTY_EVICT || pulled_at.exists(line_x) ||
          own_pending(line_n) || granted_at.size() != 1 || rdowns_of_half.exists(line_x))
        fail($sformatf("%s not reached: DirtyEvict of X sent %0d, pulled %0d, %0d grants and %0d RdOwns of X before the pull, expected 1, 0, 1 and 0",
                       what, evicted_at.exists(line_x) && evict_op_of_half[line_x] == D2H_DIRTY_EVICT,
                       pulled_at.exists(line_x), granted_at.size(), rdowns_of_half.exists(line_x)));

      // the pull of X, with prompt grants from here on
      go_min = 3;
      go_max = 3;
      data_min = 3;
      data_max = 3;
      pull_min = 2;
      pull_max = 20;
      foreach (rsp_queue[i])
        if (rsp_queue[i].opcode == H2D_GO_WRITEPULL && model.reqs.exists(rsp_queue[i].cqid) &&
            model.reqs[rsp_queue[i].cqid].half == line_x)
          rsp_queue[i].due = cycle;
    end
    if (store_cycle_of(seq_a) < 0 || store_cycle_of(seq_b) != store_cycle_of(seq_a) + 1)
      fail($sformatf("%s not reached: A and B accepted in cycles %0d and %0d, expected consecutive", what,
                     store_cycle_of(seq_a), store_cycle_of(seq_b)));

    // The stream must reach the bank after A's pass is picked and before A has left the pipeline, a window of a few
    // cycles that opens as the own_req of way 0 is answered, or as the eviction data of X leaves. Earlier it holds A
    // back as well, later B passes first, and the checks of the stream below fail in either case.
    count = 0;
    while ((behind_eviction ? !evict_beat_at.exists(line_x) : own_pending(lines[0])) && count < 200) begin
      @(posedge clk);
      count++;
    end
    fill = model.host_line(line_x);
    if (fill[255:0] == data_a || fill[511:256] == data_b)
      fail($sformatf("%s not reached: a store writes the bytes that the fill of X already holds", what));
    foreach (others[i])
      put_snoop(SNP_CUR, others[i]);

    // the snoop of X once its GO has been sent
    count = 0;
    while (!snooped_at.exists(line_x) && count < 600) begin
      @(posedge clk);
      if (granted_at.exists(line_x) && !snoop_sent) begin
        put_snoop(opcode, line_x);
        snoop_sent = 1;
      end
      gap = (rdowns_of_half.exists(line_x) && snoops_outstanding(others) == 0) ? gap + 1 : 0;
      if (gap > longest_gap)
        longest_gap = gap;
      count++;
    end
    snoop_x = snooped_at.exists(line_x) ? snooped_at[line_x] : -1;
    stream_first = snooped_at.exists(others[0]) ? snooped_at[others[0]] : -1;
    request_x = requested_at.exists(line_x) ? requested_at[line_x] : -1;
    snoops_within(1000, what);

    // the case at the ports
    foreach (evicted_at[half])
      if (half[18:10] == {8'(set), 1'b1})
        evicted++;
    if (!evicted_at.exists(freed) || evicted != 1 + behind_eviction)
      fail($sformatf("%s not reached: %0d evictions in set %0d, expected %0d with one of %h", what, evicted, set,
                     1 + behind_eviction, {freed, 6'b0}));
    if (!granted_at.exists(line_x) || stream_first < 0 || snoop_x < 0 || request_x < 0)
      fail($sformatf("%s not reached: RdOwn of X in cycle %0d, GO of X sent %0d, first SnpCur of the stream in cycle %0d, snoop of X in cycle %0d",
                     what, request_x, granted_at.exists(line_x), stream_first, snoop_x));
    else if (stream_first >= request_x || longest_gap > 2 || snoop_x <= granted_at[line_x])
      fail($sformatf("%s not reached: stream from cycle %0d, RdOwn of X in cycle %0d, GO in cycle %0d, snoop in cycle %0d, %0d cycles in a row with no SnpCur of the stream outstanding",
                     what, stream_first, request_x, granted_at[line_x], snoop_x, longest_gap));
    if (granted_at.size() != 2)
      fail($sformatf("%s not reached: %0d grants before the snoop of X was answered, expected 2", what, granted_at.size()));

    // the snoop data and the requests of X
    if (!beat_of_half.exists(line_x))
      fail($sformatf("%s: no snoop data for X %h", what, {line_x, 6'b0}));
    else if (beat_of_half[line_x] != {data_b, data_a})
      fail($sformatf("%s: snoop data of X, byte 0 is %h and byte 32 is %h, expected %h from A and %h from B, fill %h and %h",
                     what, beat_of_half[line_x][7:0], beat_of_half[line_x][263:256], data_a[7:0], data_b[7:0],
                     fill[7:0], fill[263:256]));

    // the seven held grants
    foreach (rsp_queue[i])
      if (rsp_queue[i].due > cycle + GRANT_HELD / 2)
        rsp_queue[i].due = cycle + urange(4, 40);
    foreach (data_queue[i])
      if (data_queue[i].due > cycle + GRANT_HELD / 2)
        data_queue[i].due = cycle + urange(4, 40);
    go_min = 4;
    go_max = 40;
    data_min = 4;
    data_max = 40;
    grant_m_pct = 25;
    write_ready_pct = 90;
    read_ready_pct = 90;
    settle_or_clear(3000, what);
    if (!rdowns_of_half.exists(line_x) || rdowns_of_half[line_x] != 1)
      fail($sformatf("%s: X %h got %0d RdOwns, expected 1", what, {line_x, 6'b0},
                     rdowns_of_half.exists(line_x) ? rdowns_of_half[line_x] : 0));
  endtask

  task automatic run_grant_retry();
    stores_behind_grant(0, SNP_CUR, 0);
    final_sweep();
    stores_behind_grant(1, SNP_DATA, 0);
    final_sweep();
    stores_behind_grant(2, SNP_INV, 0);
    final_sweep();
    stores_behind_grant(3, SNP_CUR, 1);
    final_sweep();
    stores_behind_grant(4, SNP_DATA, 1);
    final_sweep();
  endtask

  // CORE RESET SOON AFTER AN APB RESET
  // Two L2 reads of a forwarding SnpData are held in the L2. An APB reset of 40 ns rises at the given offset after an
  // apb_clk edge, and a core reset of 40 ns falls the given gap later, so the two never overlap at the pins. After the
  // sweep a second half is snooped, and the held reads return while its reads may be out. Its reads must not reuse a
  // held tag and its data must carry its own bytes.
  task automatic reset_after_apb_reset(real gap_ns, real phase_ns, int index);
    bit [43:6]  old_half = half_of(5600 + 2 * index, 100 + index % 64, index % 2, 0);
    bit [43:6]  new_half = half_of(5601 + 2 * index, 100 + index % 64, index % 2, 1);
    bit [43:6]  one[$];
    bit [511:0] expected;
    bit [63:0]  known;
    int         count = 0;
    string      what = $sformatf("core reset %0.1f ns after an APB reset rising %0.1f ns after apb_clk", gap_ns, phase_ns);
    one.push_back(old_half);
    take_ownership(one);
    void'(put_store({old_half, 6'b0}, {8{32'hA6A6_A6A6}}, 32'h0000_FFFF));
    void'(put_store({old_half, 6'b100000}, {8{32'hA7A7_A7A7}}, 32'h0000_FFFF));
    wait_cycles(20);
    return_min = 1000000;
    return_max = 1000000;
    put_snoop(SNP_DATA, old_half);
    while (reads_outstanding < 2 && count < 200) begin
      @(posedge clk);
      count++;
    end
    if (reads_outstanding < 2)
      fail($sformatf("%s: SnpData of %h read %0d L2 sectors, expected 2", what, {old_half, 6'b0}, reads_outstanding));

    // the two resets, apart at the pins
    keep_returns = 1;
    @(posedge apb_clk);
    #(phase_ns);
    apb_rst_n = 0;
    #(APB_RESET_NS);
    apb_rst_n = 1;
    #(gap_ns);
    rst_n = 0;
    #(CORE_RESET_NS);
    rst_n = 1;
    reopen_after_core_reset();
    keep_returns = 0;
    return_min = 40;
    return_max = 40;

    one.delete();
    one.push_back(new_half);
    take_ownership(one);
    void'(put_store({new_half, 6'b0}, {8{32'hD9D9_D9D9}}, 32'hFFFF_0000));
    void'(put_store({new_half, 6'b100000}, {8{32'hDADA_DADA}}, 32'hFFFF_0000));
    wait_cycles(20);
    expected = model.halves[new_half].image;
    known = model.halves[new_half].known;
    beat_of_half.delete(new_half);
    put_snoop(SNP_DATA, new_half);
    count = 0;
    while (reads_outstanding < 2 && count < 60) begin
      @(posedge clk);
      count++;
    end
    foreach (late_returns[i]) begin
      late_returns[i].due = cycle;
      return_queue.push_back(late_returns[i]);
    end
    late_returns.delete();
    answered_within(300, what);
    if (!beat_of_half.exists(new_half))
      fail($sformatf("%s: SnpData of %h sent no data", what, {new_half, 6'b0}));
    else
      for (int b = 0; b < 64; b++)
        if (known[b] && beat_of_half[new_half][8*b +: 8] != expected[8*b +: 8]) begin
          fail($sformatf("%s: snoop data of %h byte %0d is %h, expected %h", what, {new_half, 6'b0}, b,
                         beat_of_half[new_half][8*b +: 8], expected[8*b +: 8]));
          break;
        end
    return_min = 2;
    return_max = 12;
    settle_or_clear(2000, what);
  endtask

  // Gaps in ns from the rise of apb_rst_n to the fall of rst_n (+gaps), each at every APB phase (+apb_phases, ns
  // from an apb_clk rising edge to the rise of apb_rst_n).
  task automatic run_reset_gap();
    string gaps[$];
    string phases[$];
    string gap_text = "2.5,3,5.7,9,13,17";
    string phase_text = "0.7,3.2,5.7,8.2";
    int    index = 0;
    void'($value$plusargs("gaps=%s", gap_text));
    void'($value$plusargs("apb_phases=%s", phase_text));
    split_list(gap_text, gaps);
    split_list(phase_text, phases);
    if (gaps.size() == 0 || phases.size() == 0)
      fail($sformatf("unreadable reset gaps %s or APB phases %s", gap_text, phase_text));
    foreach (gaps[g])
      foreach (phases[p]) begin
        int errors = model.errors;
        if (gaps[g].atoreal() <= 0.0 || phases[p].atoreal() <= 0.0 || phases[p].atoreal() >= APB_PERIOD_NS) begin
          fail($sformatf("reset gap %s ns or APB phase %s ns out of range", gaps[g], phases[p]));
          continue;
        end
        reset_after_apb_reset(gaps[g].atoreal(), phases[p].atoreal(), index++);
        $display("GAP %s ns, APB phase %s ns: %s", gaps[g], phases[p], (model.errors == errors) ? "pass" : "FAIL");
      end
    final_sweep();
  endtask

  task automatic run_ports();
    refused_grant_leaves_invalid();
    snoop_beside_eviction_request();
    eviction_data_ahead_of_snoop();
    snoop_behind_requests_to_evicted_half();
    empty_stores_outside_windows();
    beats_no_entry_expects();
    returns_across_core_reset();
    final_sweep();
    // The last case starts from a core reset, so the halves of the others are swept first
    queue_head_hang();
    final_sweep();
  endtask

  // SIXTEEN LINES OF ONE SET
  // Stores, ownership requests and snoops to twice as many lines as a set has ways, with a host that keeps one snoop
  // per line and grants no line while its earlier snoop is unanswered. Every snoop and every accepted own_req must be
  // answered within the bound. The round goes on after other errors and ends at the first late answer, because the
  // slice is then hung.
  function automatic string overdue_text(int bound);
    foreach (model.snoops[u])
      if (cycle - model.snoops[u].cycle > bound)
        return $sformatf("snoop UQID %h to %h sampled in cycle %0d not answered within %0d cycles", u,
                         {model.snoops[u].half, 6'b0}, model.snoops[u].cycle, bound);
    foreach (model.owns[i])
      if (cycle - model.owns[i].cycle > bound)
        return $sformatf("own_req id %0d to %h accepted in cycle %0d not answered within %0d cycles", i,
                         {model.owns[i].half, 6'b0}, model.owns[i].cycle, bound);
    return "";
  endfunction

  task automatic run_overfull();
    int        cycles = 12000;
    int        bound = 4000;
    bit [43:6] pool[$];
    string     overdue = "";
    int        count = 0;
    bit [1:0]  opcodes[3] = '{SNP_DATA, SNP_INV, SNP_CUR};
    void'($value$plusargs("cycles=%d", cycles));
    go_min = 1;
    go_max = urange(0, 1) ? 5 : 60;
    data_min = 1;
    data_max = go_max;
    pull_min = 1;
    pull_max = urange(0, 1) ? 5 : 120;
    write_ready_pct = 100;
    read_ready_pct = 100;
    credit_delay_max = 1;
    for (int tag = 0; tag < 16; tag++)
      for (int half = 0; half < 2; half++)
        pool.push_back(half_of(4800 + tag, 140, 1, half));
    working_set = pool;

    for (int t = 0; t < cycles && overdue == ""; t++) begin
      if (store_queue.size() < 4 && urange(0, 99) < 70)
        void'(put_store({pick(pool), 1'($urandom), 5'b0}, {8{$urandom}}, $urandom));
      if (urange(0, 99) < 10 && own_queue.size() < 2)
        put_own(pick(pool), 0);
      if (urange(0, 99) < 25 && snoop_queue.size() == 0) begin
        bit [43:6] free[$];
        foreach (pool[i])
          if (snoop_allowed(pool[i]))
            free.push_back(pool[i]);
        if (free.size() != 0)
          put_snoop(opcodes[urange(0, 2)], pick(free));
      end
      overdue = overdue_text(bound);
      @(posedge clk);
    end
    while (!settled() && overdue == "" && count < 20000) begin
      overdue = overdue_text(bound);
      @(posedge clk);
      count++;
    end
    if (overdue != "") begin
      fail(overdue);
      return;
    end
    wait_settled(1000, "sixteen lines of one set");
    final_sweep();
  endtask

  // CROWDED SET (outside the run list)
  // Eleven lines of one set in bank 0 under stores and snoops (+inv_pct SnpInv, else SnpData), with slow L2 returns.
  task automatic run_crowded();
    bit [43:6] pool[$];
    int        inv_pct = round_now.inv_pct;
    stop_on_error = 1;
    return_min = 20;
    return_max = 60;
    grant_m_pct = 50;
    for (int tag = 0; tag < 11; tag++)
      for (int half = 0; half < 2; half++)
        pool.push_back(half_of(1700 + tag, 120, 0, half));
    working_set = pool;
    for (int t = 0; t < 8000 && !stopping(); t++) begin
      if (store_queue.size() < 2 && urange(0, 99) < 30)
        put_random_store({pick(pool), 1'($urandom), 5'b0});
      if (urange(0, 99) < 10 && snoop_queue.size() < 4)
        put_snoop((urange(0, 99) < inv_pct) ? SNP_INV : SNP_DATA, pick(pool));
      @(posedge clk);
    end
    wait_settled(20000, "crowded set");
    final_sweep();
  endtask

  // CONSTRAINED RANDOM
  task automatic run_random();
    int        cycles = 30000;
    bit [43:6] pool[$];
    void'($value$plusargs("cycles=%d", cycles));
    stop_on_error = 1;
    go_min = 2;
    go_max = urange(20, 120);
    data_min = 2;
    data_max = urange(20, 120);
    grant_m_pct = urange(0, 50);
    write_ready_pct = urange(50, 100);
    read_ready_pct = urange(50, 100);
    credit_delay_max = urange(1, 12);
    return_max = urange(2, 40);
    store_gap_pct = urange(0, 40);
    pull_rule_pct = 50;
    pull_rule_draw = seed;

    // a pool that overfills a few sets, so evictions and locked sets occur
    for (int tag = 0; tag < 12; tag++)
      for (int set = 0; set < 3; set++)
        for (int bank = 0; bank < 2; bank++)
          for (int half = 0; half < 2; half++)
            pool.push_back(half_of(3000 + tag, 120 + set, bank, half));
    for (int i = 0; i < 64; i++)
      pool.push_back(half_of(3100 + i, urange(0, 255), urange(0, 1), urange(0, 1)));
    working_set = pool;

    for (int t = 0; t < cycles && !stopping(); t++) begin
      if (store_queue.size() < 4 && urange(0, 99) < 70) begin
        bit [43:6] half = pick(pool);
        put_random_store({half, 1'($urandom), 5'b0});
      end
      if (urange(0, 99) < 8 && snoop_queue.size() < 4)
        put_snoop(random_snoop_opcode(), pick(pool));
      if (urange(0, 99) < 3 && own_queue.size() < 2)
        put_own(pick(pool), urange(0, 9) == 0);
      if (t % 3000 == 2999)
        write_ready_pct = urange(30, 100);
      @(posedge clk);
    end
    write_ready_pct = 100;
    read_ready_pct = 100;
    wait_settled(20000, "random traffic");
    final_sweep();
    $display("PULLS %0d of %0d evictions kept the pull rule, %0d pulls held for a snoop", pulls_ruled, model.evictions, pulls_held);
  endtask

  // SATURATING HOST DATA
  // Fills alone (+direction=h2d), forwarding snoops alone (d2h) or both together, each as fast as the slice takes them.
  // Consecutive halves alternate between the banks, and the two halves of a line are 512 apart.
  function automatic bit [43:6] stream_half(int first_tag, int index);
    return half_of(first_tag + index / 1024, (index / 2) % 256, index % 2, (index / 512) % 2);
  endfunction

  task automatic run_stream();
    string     direction = "both";
    int        steady = 1500;
    bit        fills;
    bit        snoops;
    bit [43:6] dirty_list[$];
    int        next_fill = 0;
    int        next_snoop = 0;
    real       h2d_gbps, d2h_gbps;

    void'($value$plusargs("direction=%s", direction));
    void'($value$plusargs("steady=%d", steady));
    fills = direction != "d2h";
    snoops = direction != "h2d";
    if (direction != "h2d" && direction != "d2h" && direction != "both")
      fail($sformatf("unknown stream direction %s", direction));
    stop_on_error = 1;
    go_min = 4;
    go_max = 8;
    data_min = 4;
    data_max = 8;
    grant_m_pct = 0;
    credit_delay_max = 1;
    write_ready_pct = 100;
    read_ready_pct = 100;
    return_min = 2;
    return_max = 3;

    // dirty halves, one drained full sector each
    // The L2 read port gives at most one forward every two cycles, so half the window plus the lead-in is enough.
    if (snoops) begin
      for (int i = 0; i < steady / 2 + 200; i++)
        dirty_list.push_back(stream_half(5200, i));
      take_ownership(dirty_list, 20000);
      foreach (dirty_list[i])
        void'(put_store({dirty_list[i], 1'(i / 8), 5'b0}, {8{$urandom}}, '1));
      wait_settled(20000, "stores that make the snooped halves dirty");
    end

    // steady window
    for (int t = 0; t < steady + 200 && !stopping(); t++) begin
      if (t == 200)
        window_on = 1;
      while (fills && own_queue.size() < 4)
        put_own(stream_half(5400, next_fill++), 0);
      while (snoops && snoop_queue.size() < 4 && next_snoop < dirty_list.size())
        put_snoop(SNP_DATA, dirty_list[next_snoop++]);
      @(posedge clk);
    end
    window_on = 0;
    if (snoops && next_snoop == dirty_list.size())
      fail("the saturating window ran out of dirty halves to snoop");
    wait_settled(20000, "saturating traffic");
    final_sweep();

    // FIGURES
    h2d_gbps = real'(window_h2d_beats) * 64.0 / (real'(window_cycles) * period_ns);
    d2h_gbps = real'(window_d2h_beats) * 64.0 / (real'(window_cycles) * period_ns);
    $display("FIGURE h2d_gbps %0.2f", h2d_gbps);
    $display("FIGURE d2h_gbps %0.2f", d2h_gbps);
    $display("stream direction=%s window=%0d cycles h2d_beats=%0d d2h_beats=%0d total_gbps=%0.2f", direction,
             window_cycles, window_h2d_beats, window_d2h_beats, h2d_gbps + d2h_gbps);
  endtask

  // Splits a plusarg list such as "1,2,6,7".
  function automatic void split_list(string text, ref string items[$]);
    int start = 0;
    items.delete();
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text.getc(i) == ",") begin
        if (i > start)
          items.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // Everything the bench drives or keeps goes back to its starting value, as at time zero.
  function automatic void restart_bench();
    store_queue.delete();
    own_queue.delete();
    snoop_queue.delete();
    rsp_queue.delete();
    data_queue.delete();
    return_queue.delete();
    late_returns.delete();
    for (int c = 0; c < 3; c++)
      credit_due[c].delete();
    working_set.delete();
    snoop_on_evict = 0;
    store_on_evict = 0;
    snoop_on_evict_opcode = SNP_INV;
    snoop_on_drain = '1;
    measure_latency = 0;
    count_writes = 0;
    sector_writes.delete();
    sector_mask.delete();
    evict_hook_half = '1;
    store_on_hook = 0;
    beat_on_evict = 0;
    rsp_of_half.delete();
    beat_of_half.delete();
    bogus_of_half.delete();
    snooped_at.delete();
    evicted_at.delete();
    evict_op_of_half.delete();
    rdowns_of_half.delete();
    requested_at.delete();
    granted_at.delete();
    go_min = 4;
    go_max = 40;
    data_min = 4;
    data_max = 40;
    pull_min = 2;
    pull_max = 20;
    grant_m_pct = 25;
    credit_delay_max = 3;
    write_ready_pct = 90;
    read_ready_pct = 90;
    return_min = 2;
    return_max = 12;
    hold_credits = '{default: 0};
    hold_host_data = 0;
    poison_next_fill = 0;
    refuse_next_go = 0;
    l2_poison_returns = 0;
    random_snoop_policy = 1;
    store_gap_pct = 0;
    store_after_fill = 0;
    pull_after_snoops = 0;
    pull_hold_half = '1;
    pull_rule_pct = 0;
    pull_rule_draw = 0;
    pulls_ruled = 0;
    pulls_held = 0;
    keep_returns = 0;
    store_current = '{default: 0};
    store_busy = 0;
    own_current = '{default: 0};
    own_busy = 0;
    store_seq = 0;
    stores_accepted = 0;
    own_accepted = 0;
    last_store_accepted = -1;
    last_store_cycle = 0;
    last_own_cycle = 0;
    ready_cycle = 0;
    next_uqid = 0;
    next_own_id = 0;
    own_id_busy = '{default: 0};
    uqid_busy = '{default: 0};
    tag_busy = '{default: 0};
    reads_outstanding = 0;
    ready_edge = 0;
    apb_last_wait = 0;
    window_valid = '{default: 0};
    epoch = 0;
    window_on = 0;
    window_cycles = 0;
    window_accepts = 0;
    window_h2d_beats = 0;
    window_d2h_beats = 0;
    last_activity = cycle;
    h2d_burst_rate = -1.0;
    d2h_burst_rate = -1.0;
    d2h_beat_cycles.delete();
    h2d_beat_cycles.delete();
    prev_wv = 0;
    prev_wr = 0;
    prev_rv = 0;
    prev_rr = 0;
    prev_ov = 0;
    prev_or = 0;
    prev_waddr = 0;
    prev_raddr = 0;
    prev_wdata = 0;
    prev_wmask = 0;
    prev_winv = 0;
    prev_wpois = 0;
    prev_rtag = 0;
    granted.delete();
    store_accepted_at.delete();
    pulled_at.delete();
    returned_half = '{default: 0};
    return_late = 0;
    fill_store_due.delete();
    fill_store_half.delete();
    apb_end_seen = 0;
    apb_end_rdata = 0;
    apb_end_error = 0;
    apb_phase_cycles = 0;
    stop_on_error = 0;
  endfunction

  // DUT inputs as at time zero
  task automatic clear_inputs();
    h2d_req_valid = 0;
    h2d_req_opcode = 0;
    h2d_req_addr = 0;
    h2d_req_uqid = 0;
    h2d_rsp_valid = 0;
    h2d_rsp_opcode = 0;
    h2d_rsp_state = 0;
    h2d_rsp_cqid = 0;
    h2d_data_valid = 0;
    h2d_data_cqid = 0;
    h2d_data_payload = 0;
    h2d_data_poison = 0;
    d2h_req_credit = 0;
    d2h_rsp_credit = 0;
    d2h_data_credit = 0;
    st_valid = 0;
    st_addr = 0;
    st_data = 0;
    st_byte_en = 0;
    own_req_valid = 0;
    own_req_addr = 0;
    own_req_id = 0;
    own_req_nodata = 0;
    l2_write_ready = 0;
    l2_read_ready = 0;
    l2_return_valid = 0;
    l2_return_tag = 0;
    l2_return_data = 0;
    l2_return_poison = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
  endtask

  task automatic run_round(round_t settings);
    round_now = settings;
    round_done = 0;
    seed = settings.seed;
    void'($urandom(seed));
    model.test_name = settings.test;
    for (int c = 0; c < 3; c++) begin
      host_credit[c] = 4;
      slice_credit[c] = 8;
    end
    apb_rst_n = 0;
    rst_n = 0;
    #(BOTH_RESET_NS);
    apb_rst_n = 1;
    rst_n = 1;
    wait_ready();
    if (model.errors == 0) begin
      open_all_windows();
      model.windows_closed = 0;
      case (settings.test)
        "workload": run_workload();
        "latency":  run_latency();
        "reset":    run_reset();
        "review":   run_review();
        "cases":    run_cases();
        "window":   run_window();
        "errors":   run_errors();
        "random":   run_random();
        "parity":   run_parity();
        "crowded":  run_crowded();
        "stream":   run_stream();
        "ports":    run_ports();
        "overfull": run_overfull();
        "queue_head": run_queue_head();
        "retry_line": run_retry_line();
        "retry_forms": run_retry_forms();
        "reset_gap": run_reset_gap();
        "queue_wrap": run_queue_wrap();
        "free_entries": run_free_entries();
        "grant_retry": run_grant_retry();
        default:    fail($sformatf("unknown test %s", settings.test));
      endcase
    end
    close_round();
  endtask

  // RUN AND ROUNDS
  initial begin
    string tests[$];
    string seeds[$];
    string shares[$];
    string share_text = "60";
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seeds=%s", seed_text) == 0 && $value$plusargs("seed=%d", seed))
      seed_text = $sformatf("%0d", seed);
    void'($value$plusargs("inv_pct=%s", share_text));
    trace = $test$plusargs("trace");
    split_list(test, tests);
    split_list(seed_text, seeds);
    split_list(share_text, shares);
    if (tests.size() == 0 || seeds.size() == 0 || shares.size() == 0) begin
      fail($sformatf("unreadable run settings: test %s, seeds %s, inv_pct %s", test, seed_text, share_text));
      total_errors = model.errors;
      finish_run();
    end
    foreach (tests[t])
      foreach (seeds[k])
        foreach (shares[p])
          if (p == 0 || tests[t] == "crowded")
            round_list.push_back('{test: tests[t], seed: seeds[k].atoi(), inv_pct: shares[p].atoi()});

    foreach (round_list[r]) begin
      if (r > 0) begin
        #(ROUND_ALIGN_NS - $realtime + ROUND_ALIGN_NS * $floor($realtime / ROUND_ALIGN_NS));
        rst_n = 0;
        apb_rst_n = 0;
        clear_inputs();
        restart_bench();
        model = new();
        round_start = cycle;
      end
      run_round(round_list[r]);
    end
    finish_run();
  end

endmodule
