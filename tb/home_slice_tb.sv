// Self-checking top-level testbench of the home slice: mesh, cores, memory and configuration bus.

// Loops carry /*verilator unroll_disable*/ so that Verilator does not unroll them into one huge function.
module home_slice_tb;

  import home_pkg::*;
  import bench_pkg::*;

  // CLOCK
  real period_ns = 1.25;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DESIGN
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  logic lite_phase;
  logic req_in_valid = 1'b0;
  logic [REQ_W-1:0] req_in_data = '0;
  logic req_in_credit;
  logic rsp_in_valid = 1'b0;
  logic [RSP_W-1:0] rsp_in_data = '0;
  logic rsp_in_credit;
  logic unb_in_valid = 1'b0;
  logic [UNB_W-1:0] unb_in_data = '0;
  logic unb_in_credit;
  logic req_out_valid;
  logic [REQ_W-1:0] req_out_data;
  logic req_out_credit = 1'b0;
  logic rsp_out_valid;
  logic [RSP_W-1:0] rsp_out_data;
  logic rsp_out_credit = 1'b0;
  logic [31:0] s_axil_awaddr;
  logic [2:0] s_axil_awprot;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [31:0] s_axil_araddr;
  logic [2:0] s_axil_arprot;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  home_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lite_rst_n     (lite_rst_n),
    .lite_phase     (lite_phase),
    .req_in_valid   (req_in_valid),
    .req_in_data    (req_in_data),
    .req_in_credit  (req_in_credit),
    .rsp_in_valid   (rsp_in_valid),
    .rsp_in_data    (rsp_in_data),
    .rsp_in_credit  (rsp_in_credit),
    .unb_in_valid   (unb_in_valid),
    .unb_in_data    (unb_in_data),
    .unb_in_credit  (unb_in_credit),
    .req_out_valid  (req_out_valid),
    .req_out_data   (req_out_data),
    .req_out_credit (req_out_credit),
    .rsp_out_valid  (rsp_out_valid),
    .rsp_out_data   (rsp_out_data),
    .rsp_out_credit (rsp_out_credit),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  axil_master u_axil (
    .clk        (clk),
    .lite_phase (lite_phase),
    .bus_reset  (!rst_n || !lite_rst_n),
    .awaddr     (s_axil_awaddr),
    .awprot     (s_axil_awprot),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready),
    .wdata      (s_axil_wdata),
    .wstrb      (s_axil_wstrb),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready),
    .bresp      (s_axil_bresp),
    .bvalid     (s_axil_bvalid),
    .bready     (s_axil_bready),
    .araddr     (s_axil_araddr),
    .arprot     (s_axil_arprot),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready),
    .rdata      (s_axil_rdata),
    .rresp      (s_axil_rresp),
    .rvalid     (s_axil_rvalid),
    .rready     (s_axil_rready)
  );

  // RUN CONTROL
  longint cycle = 0;
  longint cycle_limit = 40000;
  int errors = 0;
  string test_name = "directed";
  event stepped;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    errors += u_axil.protocol_errors;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  endtask

  // RANDOM NUMBERS
  // A bench-owned xorshift keeps every run the same whatever seeds the simulator uses.
  logic [63:0] random_state = 64'h2545F4914F6CDD1D;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return limit <= 0 ? 0 : int'(random_word() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic data_t random_data();
    data_t value;
    /*verilator unroll_disable*/
    for (int word = 0; word < 16; word++) value[32 * word +: 32] = random_word();
    return value;
  endfunction

  // MODEL STATE
  typedef struct {
    longint ready;
    longint order;
    int net;
    int path;
    logic [RSP_W-1:0] flit;
  } transit_t;

  typedef struct {
    longint cycle;
    int net;
    logic [3:0] opcode;
    int node;
    logic [7:0] hid;
    line_t line;
  } message_t;

  typedef struct {
    longint due;
    line_t line;
    data_t data;
    logic [7:0] hid;
    int path;
  } write_t;

  // mesh into the slice, mesh stop queues, mesh out to the agents
  transit_t to_slice[$];
  transit_t stop_queue[$];
  transit_t to_agents[$];
  longint transit_order = 0;
  longint path_ready[int];

  // credits
  int in_credits[3] = '{0, 0, 0};
  int in_depth[3] = '{REQ_DEPTH, RSP_DEPTH, UNB_DEPTH};
  int in_stall[3] = '{0, 0, 0};
  bit watch_stall[3] = '{0, 0, 0};
  int out_granted[2] = '{0, 0};
  int out_used[2] = '{0, 0};
  int stop_received[2] = '{0, 0};
  bit hold_output[2] = '{0, 0};
  bit stop_in_reset = 1'b1;
  longint stop_release_cycle = 0;
  int stop_credit_wait = 5;
  int stop_grants_left[2] = '{0, 0};

  // delays, in cycles
  int into_slice_max[3] = '{0, 0, 0};
  int stop_delay_max = 0;
  int transit_max = 0;
  int memory_read_min = 2;
  int memory_read_max = 2;
  int memory_write_min = 2;
  int memory_write_max = 2;
  int answer_min = 0;
  int answer_max = 0;
  int answer_fixed[int];
  int unblock_min = 0;
  int unblock_max = 0;
  bit junk_fields = 1'b1;

  // cores, keyed by {core, line}
  logic [1:0] core_state[logic [43:0]];
  data_t core_data[logic [43:0]];
  logic [3:0] pending_op[logic [43:0]];
  longint pending_issue[logic [43:0]];
  logic [3:0] result_op[logic [43:0]];
  longint latency_of[logic [43:0]];
  int core_pending[32];
  bit drop_shared = 1'b0;

  // memory and the latest value of each line
  data_t memory[line_t];
  data_t latest[line_t];
  write_t memory_writes[$];

  // transactions, by HID
  int owed[256];
  bit unblock_owed[256];
  longint unblock_issue[256];
  int last_inv_node[256];
  line_t writeback_line[256];
  bit writeback_open[line_t];
  bit probe_line[line_t];
  bit check_unblock_delay = 1'b0;

  // Data for a line waits for every answer to the Invs and the recall that its transaction sent for that
  // line, and after a RecallAbsent also for the owner's eviction.
  int answers_due[256];
  line_t answers_line[256];
  int recall_core[256];
  bit recall_absent[256];
  logic [31:0] inv_nodes[256];
  int puts_in_flight[logic [43:0]];

  // Unblocks that a test holds back, so that their transaction entries stay open
  typedef struct {
    int core;
    line_t line;
    logic [UNB_W-1:0] flit;
  } held_t;

  bit hold_unblock[line_t];
  held_t held_unblocks[$];
  bit held_hid[256];

  // what crossed the ports
  message_t seen[$];
  message_t sent[$];
  bit keep_log = 1'b1;

  // configuration as the bench expects it
  logic [7:0] way_mask_model = 8'hFF;
  bit hash_select_model = 1'b0;
  bit hash_active_model = 1'b0;
  bit hash_active_pending = 1'b1;
  logic [4:0] slice_id = 5'd11;

  // event counters as the bench counts them since the core reset
  longint count_requests = 0;
  longint count_responses = 0;

  // reset observation
  int reset_age = 0;
  longint rise_cycle = 0;
  longint credit_allowed_cycle = 0;
  int lite_edges_after_reset = 0;
  bit phase_restart_pending = 1'b0;
  longint phase_restart_delay = -1;
  bit phase_running = 1'b0;
  logic last_phase = 1'b0;
  bit first_credit_seen = 1'b0;

  // traffic
  bit random_traffic = 1'b0;
  line_t pool[$];
  int request_percent = 30;
  int getm_percent = 40;
  int evict_percent = 10;
  int write_percent = 20;
  int core_limit = 3;
  int outstanding_limit = 40;

  // one line kept busy by cores 8 to 31
  bit stream_on = 1'b0;
  line_t stream_line;
  logic [3:0] stream_opcode = OP_GETS;
  int stream_period = 3;
  int stream_core = 8;
  longint stream_next = 0;
  bit resend_retry = 1'b0;
  bit returns_owned[32];

  // Retries answered late, keyed by {core, line}. A negative delay leaves the resend to the test.
  int resend_after[logic [43:0]];
  longint resend_due[logic [43:0]];
  logic [3:0] resend_opcode[logic [43:0]];

  // reads of other lines by one core
  bit side_on = 1'b0;
  int side_core = 5;
  line_t side_lines[$];
  int side_period = 16;
  int side_index = 0;
  longint side_next = 0;

  // reads of its own set by one core, a fixed number kept open
  bit own_on = 1'b0;
  line_t own_lines[$];
  int own_open = 6;
  int own_index = 0;

  // waits of every request, from the core's first send to its data
  typedef struct {
    logic [3:0] opcode;
    longint first_send;
    longint last_send;
    bit waiting;                  // sent, no answer yet
    int retries;
    bit silent_reported;
    bit late_reported;
  } watched_t;

  localparam int SILENT_LIMIT = 600;
  localparam int DATA_LIMIT = 4000;
  bit watch_waits = 1'b0;
  string watch_name = "";
  watched_t watched[logic [43:0]];
  int silent_breaches = 0;
  int late_breaches = 0;
  longint longest_silent = 0;
  longint longest_data = 0;
  int most_retries = 0;

  initial begin
    /*verilator unroll_disable*/
    for (int hid = 0; hid < 256; hid++) begin
      owed[hid] = 0;
      unblock_owed[hid] = 1'b0;
      unblock_issue[hid] = 0;
      held_hid[hid] = 1'b0;
      last_inv_node[hid] = -1;
      writeback_line[hid] = '0;
      answers_due[hid] = 0;
      answers_line[hid] = '0;
      recall_core[hid] = -1;
      recall_absent[hid] = 1'b0;
      inv_nodes[hid] = '0;
    end
    /*verilator unroll_disable*/
    for (int core = 0; core < 32; core++) begin
      core_pending[core] = 0;
      returns_owned[core] = 1'b0;
    end
  end

  // HELPERS
  // A read of a missing key creates that entry of an associative array under Verilator, even in the arm
  // of a ?: or && that is not taken. Every such read here therefore sits behind an if statement.
  function automatic logic [43:0] key(int core, line_t line);
    return {core[5:0], line};
  endfunction

  function automatic data_t memory_value(line_t line);
    if (memory.exists(line)) return memory[line];
    return initial_data(line);
  endfunction

  function automatic data_t expected_data(line_t line);
    if (latest.exists(line)) return latest[line];
    return memory_value(line);
  endfunction

  function automatic logic [1:0] state_of(int core, line_t line);
    logic [43:0] index;
    index = key(core, line);
    if (core_state.exists(index)) return core_state[index];
    return CORE_I;
  endfunction

  function automatic int outstanding();
    int total;
    total = 0;
    /*verilator unroll_disable*/
    for (int core = 0; core < 32; core++) total += core_pending[core];
    return total;
  endfunction

  function automatic int answer_delay(int core);
    if (answer_fixed.exists(core)) return answer_fixed[core];
    return random_range(answer_min, answer_max);
  endfunction

  function automatic void check_coherence(line_t line);
    int owners;
    int sharers;
    owners = 0;
    sharers = 0;
    /*verilator unroll_disable*/
    for (int core = 0; core < 32; core++) begin
      case (state_of(core, line))
        CORE_S: sharers++;
        CORE_E, CORE_M: owners++;
        default: ;
      endcase
    end
    if (owners > 1 || owners == 1 && sharers > 0)
      fail($sformatf("line %h has %0d owners and %0d sharers", line, owners, sharers));
  endfunction

  function automatic void set_state(int core, line_t line, logic [1:0] state);
    if (state == CORE_I) begin
      core_state.delete(key(core, line));
      core_data.delete(key(core, line));
    end
    else begin
      core_state[key(core, line)] = state;
    end
    check_coherence(line);
  endfunction

  function automatic void log_message(ref message_t log[$], input int net, logic [3:0] opcode, int node, logic [7:0] hid, line_t line);
    message_t entry;
    if (!keep_log) return;
    entry.cycle = cycle;
    entry.net = net;
    entry.opcode = opcode;
    entry.node = node;
    entry.hid = hid;
    entry.line = line;
    log.push_back(entry);
  endfunction

  // MESH INTO THE SLICE
  // Each path (network and source) keeps its order, and paths overtake each other by their random delays.
  function automatic void send_to_slice(int net, int source, logic [RSP_W-1:0] flit, int delay);
    transit_t entry;
    int path;
    path = net * 256 + source;
    entry.ready = cycle + delay;
    if (path_ready.exists(path)) begin
      if (path_ready[path] > entry.ready) entry.ready = path_ready[path];
    end
    path_ready[path] = entry.ready;
    entry.order = transit_order;
    transit_order++;
    entry.net = net;
    entry.path = path;
    entry.flit = flit;
    to_slice.push_back(entry);
    if (net == NET_RSP && response_opcode(flit) inside {OP_PUTM, OP_PUTE}) begin
      if (puts_in_flight.exists(key(source, response_line(flit)))) puts_in_flight[key(source, response_line(flit))]++;
      else puts_in_flight[key(source, response_line(flit))] = 1;
    end
  endfunction

  function automatic int into_delay(int net);
    return random_below(into_slice_max[net] + 1);
  endfunction

  function automatic logic [7:0] junk8();
    return junk_fields ? 8'(random_word()) : 8'h00;
  endfunction

  // CORE AGENTS
  function automatic void core_request(int core, line_t line, logic [3:0] opcode, int delay);
    logic [43:0] index;
    index = key(core, line);
    if (pending_op.exists(index)) begin
      fail($sformatf("bench: core %0d already waits on line %h", core, line));
      return;
    end
    pending_op[index] = opcode;
    pending_issue[index] = -1;
    result_op.delete(index);
    core_pending[core]++;
    if (watch_waits) watch_send(index, opcode);
    send_to_slice(NET_REQ, core, RSP_W'(request_flit(opcode, core, junk8(), line, junk8())), delay);
  endfunction

  function automatic void core_write(int core, line_t line);
    data_t value;
    if (!(state_of(core, line) inside {CORE_E, CORE_M})) return;
    value = random_data();
    core_data[key(core, line)] = value;
    latest[line] = value;
    set_state(core, line, CORE_M);
  endfunction

  function automatic void core_evict(int core, line_t line, int delay);
    case (state_of(core, line))
      CORE_M: send_to_slice(NET_RSP, core, response_flit(OP_PUTM, core, junk8(), line, junk8(), core_data[key(core, line)]), delay);
      CORE_E: send_to_slice(NET_RSP, core, response_flit(OP_PUTE, core, junk8(), line, junk8(), random_data()), delay);
      default: ;
    endcase
    set_state(core, line, CORE_I);
  endfunction

  function automatic void core_receive_request(int core, logic [REQ_W-1:0] flit);
    logic [3:0] opcode;
    logic [7:0] hid;
    line_t line;
    logic [1:0] state;
    opcode = request_opcode(flit);
    hid = request_hid(flit);
    line = request_line(flit);
    state = state_of(core, line);
    case (opcode)
      OP_INV: begin
        if (state inside {CORE_E, CORE_M}) fail($sformatf("Inv to core %0d, which owns line %h", core, line));
        if (state == CORE_S) set_state(core, line, CORE_I);
        send_to_slice(NET_UNB, core, RSP_W'(unblock_flit(OP_INVACK, core, hid, 14'(random_word()))), answer_delay(core));
      end
      OP_RECALLS, OP_RECALLI: begin
        if (state == CORE_S) fail($sformatf("%s to core %0d, which shares line %h", request_name(opcode), core, line));
        if (state inside {CORE_E, CORE_M}) begin
          send_to_slice(NET_RSP, core, response_flit(OP_RECALLDATA, core, hid, line, junk8(), core_data[key(core, line)]),
                        answer_delay(core));
          set_state(core, line, opcode == OP_RECALLS ? CORE_S : CORE_I);
        end
        else begin
          send_to_slice(NET_UNB, core, RSP_W'(unblock_flit(OP_RECALLABSENT, core, hid, 14'(random_word()))), answer_delay(core));
        end
      end
      default: fail($sformatf("core %0d received %s", core, request_name(opcode)));
    endcase
  endfunction

  function automatic void core_receive_response(int core, logic [RSP_W-1:0] flit);
    logic [3:0] opcode;
    logic [7:0] hid;
    line_t line;
    logic [43:0] index;
    logic [3:0] asked;
    opcode = response_opcode(flit);
    hid = response_hid(flit);
    line = response_line(flit);
    index = key(core, line);
    if (!pending_op.exists(index)) begin
      fail($sformatf("core %0d received %s for line %h with no request open", core, response_name(opcode), line));
      return;
    end
    asked = pending_op[index];
    pending_op.delete(index);
    core_pending[core]--;
    result_op[index] = opcode;
    if (watch_waits) watch_answer(core, line, opcode);
    if (opcode == OP_RETRY) begin
      if (!resend_retry) return;
      if (!resend_after.exists(index)) begin
        core_request(core, line, asked, 0);
      end
      else if (resend_after[index] >= 0) begin
        resend_due[index] = cycle + resend_after[index];
        resend_opcode[index] = asked;
      end
      return;
    end
    if (asked == OP_GETS && !(opcode inside {OP_DATAS, OP_DATAE}) || asked == OP_GETM && opcode != OP_DATAM)
      fail($sformatf("core %0d asked %s for line %h and received %s", core, request_name(asked), line, response_name(opcode)));
    if (state_of(core, line) inside {CORE_E, CORE_M}) fail($sformatf("core %0d received %s for line %h that it owns", core,
                                                                      response_name(opcode), line));
    core_data[index] = response_data(flit);
    case (opcode)
      OP_DATAS: set_state(core, line, CORE_S);
      OP_DATAE: set_state(core, line, CORE_E);
      default: set_state(core, line, CORE_M);
    endcase
    if (hold_unblock.exists(line)) begin
      held_t held;
      held.core = core;
      held.line = line;
      held.flit = unblock_flit(OP_UNBLOCK, core, hid, 14'(random_word()));
      held_unblocks.push_back(held);
      held_hid[hid] = 1'b1;
    end
    else begin
      send_to_slice(NET_UNB, core, RSP_W'(unblock_flit(OP_UNBLOCK, core, hid, 14'(random_word()))), unblock_delay(hid));
    end
    if (drop_shared && opcode == OP_DATAS) set_state(core, line, CORE_I);
    if (returns_owned[core] && opcode == OP_DATAM) begin
      core_write(core, line);
      core_evict(core, line, 0);
    end
  endfunction

  // In the workload every Unblock is queued between 24 and 31 cycles after its request was issued.
  function automatic int unblock_delay(logic [7:0] hid);
    longint target;
    if (!check_unblock_delay) return random_range(unblock_min, unblock_max);
    target = unblock_issue[hid] + 24 + random_below(8);
    return target > cycle ? int'(target - cycle) : 0;
  endfunction

  // MEMORY AGENT
  // A write takes effect only when it is acknowledged, so a read that overtakes it would return stale data.
  function automatic void memory_receive(logic [REQ_W-1:0] request, logic [RSP_W-1:0] response, int net);
    write_t entry;
    if (net == NET_REQ) begin
      if (request_opcode(request) != OP_MEMREAD) begin
        fail($sformatf("memory received %s", request_name(request_opcode(request))));
        return;
      end
      send_to_slice(NET_RSP, 32 + int'(request_line(request) % 4),
                    response_flit(OP_MEMDATA, 32, request_hid(request), request_line(request), junk8(),
                                  memory_value(request_line(request))),
                    random_range(memory_read_min, memory_read_max));
    end
    else begin
      if (response_opcode(response) != OP_WBDATA) begin
        fail($sformatf("memory received %s", response_name(response_opcode(response))));
        return;
      end
      entry.due = cycle + random_range(memory_write_min, memory_write_max);
      entry.line = response_line(response);
      entry.data = response_data(response);
      entry.hid = response_hid(response);
      entry.path = 32 + int'(entry.line % 4);
      memory_writes.push_back(entry);
    end
  endfunction

  function automatic void memory_step();
    write_t keep[$];
    foreach (memory_writes[index]) begin
      if (memory_writes[index].due <= cycle) begin
        memory[memory_writes[index].line] = memory_writes[index].data;
        send_to_slice(NET_UNB, memory_writes[index].path,
                      RSP_W'(unblock_flit(OP_MEMWRACK, 32, memory_writes[index].hid, 14'(random_word()))), 0);
      end
      else begin
        keep.push_back(memory_writes[index]);
      end
    end
    memory_writes = keep;
  endfunction

  // MONITORS OF THE SLICE OUTPUTS
  function automatic logic [3:0] quarters_differing(data_t seen_data, data_t expected);
    logic [3:0] differing;
    for (int quarter = 0; quarter < 4; quarter++) differing[quarter] = seen_data[128 * quarter +: 128] != expected[128 * quarter +: 128];
    return differing;
  endfunction

  function automatic void check_hid(logic [7:0] hid, line_t line, string what);
    if (hid[7:5] != subbank_of(line, hash_active_model))
      fail($sformatf("%s for line %h carries HID %h, sub-bank %0d, expected %0d", what, line, hid, hid[7:5],
                     subbank_of(line, hash_active_model)));
    if (unblock_owed[hid]) fail($sformatf("%s for line %h reuses HID %h before its Unblock", what, line, hid));
  endfunction

  function automatic void monitor_request(logic [REQ_W-1:0] flit);
    logic [3:0] opcode;
    int node;
    logic [7:0] hid;
    line_t line;
    opcode = request_opcode(flit);
    node = request_node(flit);
    hid = request_hid(flit);
    line = request_line(flit);
    log_message(seen, NET_REQ, opcode, node, hid, line);
    if (flit[7:0] != 8'h00) fail($sformatf("req_out %s with low bits %h", request_name(opcode), flit[7:0]));
    if (probe_line.exists(line)) fail($sformatf("req_out %s for line %h of a dropped flit", request_name(opcode), line));
    case (opcode)
      OP_INV, OP_RECALLS, OP_RECALLI: begin
        if (node >= 32) fail($sformatf("%s to node %0d", request_name(opcode), node));
        if (opcode == OP_INV) begin
          if (node <= last_inv_node[hid]) fail($sformatf("Inv to core %0d after core %0d for HID %h", node, last_inv_node[hid], hid));
          last_inv_node[hid] = node;
          if (node < 32) inv_nodes[hid][node] = 1'b1;
        end
        else begin
          recall_core[hid] = node;
          recall_absent[hid] = 1'b0;
        end
        answers_due[hid]++;
        answers_line[hid] = line;
      end
      OP_MEMREAD: begin
        if (node != 32) fail($sformatf("MemRead to node %0d", node));
        if (writeback_open.exists(line)) fail($sformatf("MemRead of line %h before MemWrAck of its WbData", line));
      end
      default: begin
        fail($sformatf("req_out opcode %0d", opcode));
        return;
      end
    endcase
    check_hid(hid, line, request_name(opcode));
    owed[hid]++;
  endfunction

  function automatic void monitor_response(logic [RSP_W-1:0] flit);
    logic [3:0] opcode;
    int node;
    logic [7:0] hid;
    line_t line;
    data_t data;
    logic [43:0] index;
    opcode = response_opcode(flit);
    node = response_node(flit);
    hid = response_hid(flit);
    line = response_line(flit);
    data = response_data(flit);
    index = key(node, line);
    log_message(seen, NET_RSP, opcode, node, hid, line);
    count_responses++;
    if (flit[519:512] != 8'h00) fail($sformatf("rsp_out %s with low header bits %h", response_name(opcode), flit[519:512]));
    if (probe_line.exists(line)) fail($sformatf("rsp_out %s for line %h of a dropped flit", response_name(opcode), line));
    case (opcode)
      OP_DATAS, OP_DATAE, OP_DATAM: begin
        if (node >= 32) fail($sformatf("%s to node %0d", response_name(opcode), node));
        check_hid(hid, line, response_name(opcode));
        if (data != expected_data(line))
          fail($sformatf("%s to core %0d for line %h holds stale data, quarters %b differ", response_name(opcode), node, line,
                         quarters_differing(data, expected_data(line))));
        if (answers_line[hid] == line && answers_due[hid] != 0)
          fail($sformatf("%s to core %0d for line %h before %0d answers to its Invs or recall", response_name(opcode), node, line,
                         answers_due[hid]));
        if (answers_line[hid] == line && recall_absent[hid] && puts_in_flight.exists(key(recall_core[hid], line))) begin
          if (puts_in_flight[key(recall_core[hid], line)] != 0)
            fail($sformatf("%s to core %0d for line %h after RecallAbsent, before core %0d's eviction arrived", response_name(opcode),
                           node, line, recall_core[hid]));
        end
        if (answers_line[hid] == line && node < 32 && inv_nodes[hid][node])
          fail($sformatf("%s to core %0d for line %h, which also got an Inv of that transaction", response_name(opcode), node, line));
        recall_absent[hid] = 1'b0;
        inv_nodes[hid] = '0;
        if (pending_op.exists(index)) begin
          latency_of[index] = cycle - pending_issue[index];
          unblock_issue[hid] = pending_issue[index];
        end
        unblock_owed[hid] = 1'b1;
        last_inv_node[hid] = -1;
      end
      OP_RETRY: begin
        if (node >= 32) fail($sformatf("Retry to node %0d", node));
        if (data != '0) fail($sformatf("Retry to core %0d carries data", node));
        if (pending_op.exists(index)) latency_of[index] = cycle - pending_issue[index];
      end
      OP_WBDATA: begin
        if (node != 32) fail($sformatf("WbData to node %0d", node));
        check_hid(hid, line, "WbData");
        if (data != expected_data(line))
          fail($sformatf("WbData of line %h holds stale data, quarters %b differ", line, quarters_differing(data, expected_data(line))));
        if (writeback_open.exists(line)) fail($sformatf("second WbData of line %h before MemWrAck", line));
        writeback_open[line] = 1'b1;
        writeback_line[hid] = line;
        owed[hid]++;
      end
      default: fail($sformatf("rsp_out opcode %0d", opcode));
    endcase
  endfunction

  // What the slice is owed shrinks as the mesh hands it each answer.
  function automatic void on_sent(int net, logic [RSP_W-1:0] flit);
    logic [43:0] index;
    logic [7:0] hid;
    case (net)
      NET_REQ: begin
        log_message(sent, net, request_opcode(flit[REQ_W-1:0]), request_node(flit[REQ_W-1:0]), 8'h00, request_line(flit[REQ_W-1:0]));
        if (request_opcode(flit[REQ_W-1:0]) inside {OP_GETS, OP_GETM}) begin
          count_requests++;
          index = key(request_node(flit[REQ_W-1:0]), request_line(flit[REQ_W-1:0]));
          if (pending_op.exists(index)) begin
            if (pending_issue[index] < 0) pending_issue[index] = cycle;
          end
        end
      end
      NET_RSP: begin
        hid = response_hid(flit);
        log_message(sent, net, response_opcode(flit), response_node(flit), hid, response_line(flit));
        if (response_opcode(flit) inside {OP_RECALLDATA, OP_MEMDATA} && !probe_line.exists(response_line(flit))) owed[hid]--;
        if (response_opcode(flit) == OP_RECALLDATA && answers_due[hid] > 0) answers_due[hid]--;
        if (response_opcode(flit) inside {OP_PUTM, OP_PUTE} && puts_in_flight.exists(key(response_node(flit), response_line(flit)))) begin
          if (puts_in_flight[key(response_node(flit), response_line(flit))] > 0) puts_in_flight[key(response_node(flit), response_line(flit))]--;
        end
      end
      default: begin
        hid = unblock_hid(flit[UNB_W-1:0]);
        log_message(sent, net, unblock_opcode(flit[UNB_W-1:0]), unblock_node(flit[UNB_W-1:0]), hid, '0);
        case (unblock_opcode(flit[UNB_W-1:0]))
          OP_UNBLOCK: begin
            if (check_unblock_delay && cycle - unblock_issue[hid] > 40)
              fail($sformatf("Unblock for HID %h sent %0d cycles after its request", hid, cycle - unblock_issue[hid]));
            unblock_owed[hid] = 1'b0;
          end
          OP_INVACK, OP_RECALLABSENT: begin
            owed[hid]--;
            if (answers_due[hid] > 0) answers_due[hid]--;
            if (unblock_opcode(flit[UNB_W-1:0]) == OP_RECALLABSENT) recall_absent[hid] = 1'b1;
          end
          OP_MEMWRACK: begin
            owed[hid]--;
            writeback_open.delete(writeback_line[hid]);
          end
          default: ;
        endcase
      end
    endcase
  endfunction

  // TILE RESET
  // The core reset is the tile reset, so cores, mesh stop and in-flight messages restart with the slice.
  function automatic void tile_reset();
    to_slice.delete();
    stop_queue.delete();
    to_agents.delete();
    path_ready.delete();
    memory_writes.delete();
    core_state.delete();
    core_data.delete();
    pending_op.delete();
    pending_issue.delete();
    result_op.delete();
    latest.delete();
    writeback_open.delete();
    watched.delete();
    stream_on = 1'b0;
    side_on = 1'b0;
    own_on = 1'b0;
    resend_due.delete();
    resend_opcode.delete();
    /*verilator unroll_disable*/
    for (int core = 0; core < 32; core++) core_pending[core] = 0;
    /*verilator unroll_disable*/
    for (int hid = 0; hid < 256; hid++) begin
      owed[hid] = 0;
      unblock_owed[hid] = 1'b0;
      last_inv_node[hid] = -1;
      held_hid[hid] = 1'b0;
      answers_due[hid] = 0;
      recall_absent[hid] = 1'b0;
      inv_nodes[hid] = '0;
    end
    puts_in_flight.delete();
    held_unblocks.delete();
    hold_unblock.delete();
    /*verilator unroll_disable*/
    for (int net = 0; net < 3; net++) in_credits[net] = 0;
    /*verilator unroll_disable*/
    for (int net = 0; net < 2; net++) begin
      out_granted[net] = 0;
      out_used[net] = 0;
      stop_grants_left[net] = 0;
    end
    stop_in_reset = 1'b1;
    stop_release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    count_requests = 0;
    count_responses = 0;
    first_credit_seen = 1'b0;
  endfunction

  // CYCLE STEP
  // Everything is sampled and driven at the falling clk edge, half a cycle away from every design edge.
  function automatic void sample_credits();
    logic credit[3];
    credit[NET_REQ] = req_in_credit;
    credit[NET_RSP] = rsp_in_credit;
    credit[NET_UNB] = unb_in_credit;
    /*verilator unroll_disable*/
    for (int net = 0; net < 3; net++) begin
      if (!credit[net]) continue;
      if (!rst_n && reset_age >= 1) fail($sformatf("input credit %0d during the core reset", net));
      else if (cycle < credit_allowed_cycle)
        fail($sformatf("input credit %0d only %0d cycles after the core reset", net, cycle - rise_cycle));
      if (stop_in_reset) continue;
      if (!first_credit_seen) begin
        first_credit_seen = 1'b1;
        if (hash_active_pending) begin
          hash_active_model = hash_select_model;
          hash_active_pending = 1'b0;
        end
      end
      in_credits[net]++;
      if (in_credits[net] > in_depth[net]) fail($sformatf("input network %0d returned more credits than its %0d entries", net, in_depth[net]));
    end
  endfunction

  function automatic void sample_outputs();
    transit_t entry;
    logic valid[2];
    logic [RSP_W-1:0] flit[2];
    valid[NET_REQ] = req_out_valid;
    valid[NET_RSP] = rsp_out_valid;
    flit[NET_REQ] = RSP_W'(req_out_data);
    flit[NET_RSP] = rsp_out_data;
    /*verilator unroll_disable*/
    for (int net = 0; net < 2; net++) begin
      if (!valid[net]) continue;
      if (!rst_n) begin
        if (reset_age >= 3) fail($sformatf("output network %0d valid %0d cycles into the core reset", net, reset_age));
        continue;
      end
      out_used[net]++;
      if (out_used[net] > out_granted[net]) fail($sformatf("output network %0d sent a flit without a credit", net));
      if (net == NET_REQ) monitor_request(flit[net][REQ_W-1:0]);
      else monitor_response(flit[net]);
      if (stop_in_reset) continue;
      entry.ready = cycle + random_below(stop_delay_max + 1);
      entry.order = transit_order;
      transit_order++;
      entry.net = net;
      entry.path = 0;
      entry.flit = flit[net];
      stop_queue.push_back(entry);
      stop_received[net]++;
    end
  endfunction

  // The mesh stop returns a credit for each flit that leaves its queue, one a cycle per network.
  function automatic void drain_stop();
    logic pulse[2];
    int node;
    int path;
    transit_t entry;
    pulse[0] = 1'b0;
    pulse[1] = 1'b0;
    // A mesh stop released ahead of the slice is seen here in the first step with rst_n high, and its
    // grants still start from its own release cycle.
    if (stop_in_reset && rst_n && cycle >= stop_release_cycle) begin
      stop_in_reset = 1'b0;
      stop_grants_left[0] = STOP_DEPTH;
      stop_grants_left[1] = STOP_DEPTH;
    end
    /*verilator unroll_disable*/
    for (int net = 0; net < 2; net++) begin
      if (stop_in_reset) break;
      if (stop_grants_left[net] > 0) begin
        if (cycle >= stop_release_cycle + stop_credit_wait) begin
          stop_grants_left[net]--;
          pulse[net] = 1'b1;
        end
        continue;
      end
      if (hold_output[net]) continue;
      foreach (stop_queue[index]) begin
        if (stop_queue[index].net != net) continue;
        if (stop_queue[index].ready <= cycle) begin
          entry = stop_queue[index];
          stop_queue.delete(index);
          node = net == NET_REQ ? request_node(entry.flit[REQ_W-1:0]) : response_node(entry.flit);
          path = node == 32 ? 32 + int'((net == NET_REQ ? request_line(entry.flit[REQ_W-1:0]) : response_line(entry.flit)) % 4) : node;
          path = 1000 + net * 256 + path;
          entry.ready = cycle + random_below(transit_max + 1);
          if (path_ready.exists(path)) begin
            if (path_ready[path] > entry.ready) entry.ready = path_ready[path];
          end
          path_ready[path] = entry.ready;
          entry.path = node;
          to_agents.push_back(entry);
          pulse[net] = 1'b1;
        end
        break;
      end
    end
    req_out_credit = pulse[NET_REQ];
    rsp_out_credit = pulse[NET_RSP];
    /*verilator unroll_disable*/
    for (int net = 0; net < 2; net++) if (pulse[net]) out_granted[net]++;
  endfunction

  function automatic void deliver_to_agents();
    transit_t keep[$];
    transit_t entry;
    foreach (to_agents[index]) begin
      entry = to_agents[index];
      if (entry.ready > cycle) begin
        keep.push_back(entry);
        continue;
      end
      if (entry.path == 32) memory_receive(entry.flit[REQ_W-1:0], entry.flit, entry.net);
      else if (entry.path < 32 && entry.net == NET_REQ) core_receive_request(entry.path, entry.flit[REQ_W-1:0]);
      else if (entry.path < 32) core_receive_response(entry.path, entry.flit);
      else fail($sformatf("flit to node %0d", entry.path));
    end
    to_agents = keep;
  endfunction

  function automatic void drive_inputs();
    logic valid[3];
    logic [RSP_W-1:0] flit[3];
    int best;
    /*verilator unroll_disable*/
    for (int net = 0; net < 3; net++) begin
      valid[net] = 1'b0;
      flit[net] = '0;
      best = -1;
      if (!stop_in_reset && in_credits[net] > 0) begin
        foreach (to_slice[index]) begin
          if (to_slice[index].net != net || to_slice[index].ready > cycle) continue;
          if (best < 0 || to_slice[index].ready < to_slice[best].ready
              || to_slice[index].ready == to_slice[best].ready && to_slice[index].order < to_slice[best].order)
            best = index;
        end
      end
      if (best >= 0) begin
        valid[net] = 1'b1;
        flit[net] = to_slice[best].flit;
        to_slice.delete(best);
        in_credits[net]--;
        in_stall[net] = 0;
        on_sent(net, flit[net]);
      end
      else if (in_credits[net] == 0 && waiting_for(net)) begin
        in_stall[net]++;
        if (watch_stall[net] && in_stall[net] == 60) fail($sformatf("input network %0d returned no credit for 60 cycles", net));
      end
      else begin
        in_stall[net] = 0;
      end
    end
    req_in_valid = valid[NET_REQ];
    req_in_data = flit[NET_REQ][REQ_W-1:0];
    rsp_in_valid = valid[NET_RSP];
    rsp_in_data = flit[NET_RSP];
    unb_in_valid = valid[NET_UNB];
    unb_in_data = flit[NET_UNB][UNB_W-1:0];
  endfunction

  function automatic bit waiting_for(int net);
    foreach (to_slice[index]) if (to_slice[index].net == net && to_slice[index].ready <= cycle) return 1'b1;
    return 1'b0;
  endfunction

  // RESET AND CLOCK OBSERVATION
  function automatic bit axil_outputs_quiet();
    return !s_axil_awready && !s_axil_wready && !s_axil_arready && !s_axil_bvalid && !s_axil_rvalid;
  endfunction

  // The reset pins change only after this step, so the pins seen now are those of the edge that has just
  // passed, and that edge was a lite_clk edge when lite_phase was high one step earlier.
  function automatic void observe_resets();
    bit lite_edge_passed;
    lite_edge_passed = last_phase && rst_n && lite_rst_n;
    if (!rst_n) begin
      reset_age++;
      if (reset_age >= 3 && lite_phase) fail("lite_phase toggles during the core reset");
      phase_running = 1'b0;
    end
    else if (phase_restart_pending && lite_phase) begin
      phase_restart_pending = 1'b0;
      phase_running = 1'b1;
      if (phase_restart_delay < 0) phase_restart_delay = cycle - rise_cycle;
      else if (cycle - rise_cycle != phase_restart_delay)
        fail($sformatf("lite_clk restarted %0d cycles after the core reset, before %0d", cycle - rise_cycle, phase_restart_delay));
    end
    else if (phase_running && lite_phase == last_phase) begin
      fail("lite_phase does not alternate");
    end
    last_phase = lite_phase;
    if (!rst_n || !lite_rst_n) begin
      lite_edges_after_reset = 0;
      if (!axil_outputs_quiet()) fail("AXI4-Lite ready or valid high during a reset");
    end
    else if (lite_edges_after_reset < 3) begin
      if (lite_edge_passed) lite_edges_after_reset++;
      if (lite_edges_after_reset < 3 && !axil_outputs_quiet())
        fail($sformatf("AXI4-Lite ready or valid high before lite_clk edge 3 after reset, %0d edges so far", lite_edges_after_reset));
    end
  endfunction

  // TRAFFIC
  function automatic void generate_traffic();
    int core;
    line_t line;
    logic [1:0] state;
    if (!random_traffic || pool.size() == 0 || stop_in_reset) return;
    if (chance(request_percent) && outstanding() < outstanding_limit) begin
      core = random_below(32);
      line = pool[random_below(pool.size())];
      state = state_of(core, line);
      if (!pending_op.exists(key(core, line)) && core_pending[core] < core_limit) begin
        if (state == CORE_I) core_request(core, line, chance(getm_percent) ? OP_GETM : OP_GETS, into_delay(NET_REQ));
        else if (state == CORE_S && chance(getm_percent)) core_request(core, line, OP_GETM, into_delay(NET_REQ));
      end
    end
    if (chance(write_percent)) begin
      core = random_below(32);
      line = pool[random_below(pool.size())];
      core_write(core, line);
    end
    if (chance(evict_percent)) begin
      core = random_below(32);
      line = pool[random_below(pool.size())];
      if (state_of(core, line) != CORE_I && !(pending_op.exists(key(core, line)) && state_of(core, line) != CORE_S))
        core_evict(core, line, into_delay(NET_RSP));
    end
  endfunction

  // The next core in turn that neither waits on the line nor holds it sends one request. A slot with no
  // such core passes.
  function automatic void generate_stream();
    int core;
    if (!stream_on || stop_in_reset || cycle < stream_next) return;
    stream_next = cycle + stream_period;
    /*verilator unroll_disable*/
    for (int step = 0; step < 24; step++) begin
      core = 8 + (stream_core - 8 + step) % 24;
      if (pending_op.exists(key(core, stream_line)) || state_of(core, stream_line) != CORE_I) continue;
      core_request(core, stream_line, stream_opcode, 0);
      stream_core = 8 + (core - 7) % 24;
      return;
    end
  endfunction

  // The side core reads the next of its lines in every slot, unless that line's read is still open.
  function automatic void generate_side_reads();
    line_t line;
    if (!side_on || stop_in_reset || cycle < side_next || side_lines.size() == 0) return;
    side_next = cycle + side_period;
    line = side_lines[side_index];
    side_index = (side_index + 1) % side_lines.size();
    if (pending_op.exists(key(side_core, line)) || state_of(side_core, line) != CORE_I) return;
    core_request(side_core, line, OP_GETS, 0);
  endfunction

  // Whenever fewer than own_open of its reads are open, the side core reads the next of its lines that it
  // neither holds nor waits on.
  function automatic void generate_own_reads();
    int open;
    line_t line;
    if (!own_on || stop_in_reset || own_lines.size() == 0) return;
    open = 0;
    foreach (own_lines[index]) if (pending_op.exists(key(side_core, own_lines[index]))) open++;
    /*verilator unroll_disable*/
    for (int step = 0; step < own_lines.size() && open < own_open; step++) begin
      line = own_lines[own_index];
      own_index = (own_index + 1) % own_lines.size();
      if (pending_op.exists(key(side_core, line)) || state_of(side_core, line) != CORE_I) continue;
      core_request(side_core, line, OP_GETS, 0);
      open++;
    end
  endfunction

  function automatic void resend_late_retries();
    logic [43:0] due[$];
    foreach (resend_due[index]) if (resend_due[index] <= cycle) due.push_back(index);
    foreach (due[index]) begin
      core_request(int'(due[index][43:LINE_ADDR_W]), line_t'(due[index]), resend_opcode[due[index]], 0);
      resend_due.delete(due[index]);
      resend_opcode.delete(due[index]);
    end
  endfunction

  // WAIT WATCH
  // A send counts from the cycle in which the core issues its request, so that a wait for a request credit
  // counts too.
  function automatic void watch_send(logic [43:0] index, logic [3:0] opcode);
    watched_t entry;
    if (watched.exists(index)) begin
      entry = watched[index];
    end
    else begin
      entry.opcode = opcode;
      entry.first_send = cycle;
      entry.retries = 0;
      entry.silent_reported = 1'b0;
      entry.late_reported = 1'b0;
    end
    entry.last_send = cycle;
    entry.waiting = 1'b1;
    watched[index] = entry;
  endfunction

  function automatic string watched_request(int core, line_t line, watched_t entry);
    return $sformatf("waitorder case %s: core %0d %s for line %h", watch_name, core, request_name(entry.opcode), line);
  endfunction

  // The first request of a case past each bound fails the run, and later ones are listed after it, so
  // that every case still runs to its end.
  function automatic watched_t judge_wait(int core, line_t line, watched_t entry);
    string message;
    if (entry.waiting && cycle - entry.last_send > SILENT_LIMIT && !entry.silent_reported) begin
      entry.silent_reported = 1'b1;
      message = $sformatf("%s has had neither data nor Retry for %0d cycles since its send in cycle %0d",
                          watched_request(core, line, entry), cycle - entry.last_send, entry.last_send);
      if (silent_breaches == 0) fail(message);
      else $display("- cycle %0d: %s", cycle, message);
      silent_breaches++;
    end
    if (cycle - entry.first_send > DATA_LIMIT && !entry.late_reported) begin
      entry.late_reported = 1'b1;
      message = $sformatf("%s has no data %0d cycles after its first send in cycle %0d, after %0d Retries",
                          watched_request(core, line, entry), cycle - entry.first_send, entry.first_send, entry.retries);
      if (late_breaches == 0) fail(message);
      else $display("- cycle %0d: %s", cycle, message);
      late_breaches++;
    end
    return entry;
  endfunction

  function automatic void watch_answer(int core, line_t line, logic [3:0] opcode);
    logic [43:0] index;
    watched_t entry;
    index = key(core, line);
    if (!watched.exists(index)) return;
    entry = judge_wait(core, line, watched[index]);
    if (cycle - entry.last_send > longest_silent) longest_silent = cycle - entry.last_send;
    if (opcode == OP_RETRY) begin
      entry.retries++;
      entry.waiting = 1'b0;
      if (entry.retries > most_retries) most_retries = entry.retries;
      watched[index] = entry;
      return;
    end
    if (cycle - entry.first_send > longest_data) longest_data = cycle - entry.first_send;
    watched.delete(index);
  endfunction

  function automatic void check_waits();
    if (!watch_waits) return;
    foreach (watched[index]) watched[index] = judge_wait(int'(index[43:LINE_ADDR_W]), line_t'(index), watched[index]);
  endfunction

  function automatic void start_watch(string name);
    watch_name = name;
    watched.delete();
    silent_breaches = 0;
    late_breaches = 0;
    longest_silent = 0;
    longest_data = 0;
    most_retries = 0;
    watch_waits = 1'b1;
  endfunction

  // Requests still open count with their waits so far.
  function automatic void stop_watch();
    foreach (watched[index]) begin
      $display("- waitorder case %s: core %0d %s for line %h still open, first sent in cycle %0d", watch_name,
               int'(index[43:LINE_ADDR_W]), request_name(watched[index].opcode), line_t'(index), watched[index].first_send);
      if (cycle - watched[index].first_send > longest_data) longest_data = cycle - watched[index].first_send;
      if (watched[index].waiting && cycle - watched[index].last_send > longest_silent) longest_silent = cycle - watched[index].last_send;
      if (watched[index].retries > most_retries) most_retries = watched[index].retries;
    end
    watch_waits = 1'b0;
    watched.delete();
  endfunction

  function automatic void finish_watch(longint misses);
    stop_watch();
    $display("FIGURE waitorder_%s_silent_cycles %0d", watch_name, longest_silent);
    $display("FIGURE waitorder_%s_data_cycles %0d", watch_name, longest_data);
    $display("FIGURE waitorder_%s_retries %0d", watch_name, most_retries);
    $display("FIGURE waitorder_%s_misses %0d", watch_name, misses);
  endfunction

  always @(negedge clk) begin
    observe_resets();
    sample_credits();
    sample_outputs();
    drain_stop();
    deliver_to_agents();
    memory_step();
    generate_traffic();
    generate_stream();
    generate_side_reads();
    generate_own_reads();
    resend_late_retries();
    check_waits();
    drive_inputs();
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end
    if (errors >= 10) finish_run();
    -> stepped;
  end

  // TEST HELPERS
  task automatic cycles(int count);
    repeat (count) @(stepped);
  endtask

  task automatic check_axil_quiet(string what);
    #(period_ns / 4.0);
    if (!axil_outputs_quiet()) fail($sformatf("AXI4-Lite ready or valid still high just after %s asserted", what));
  endtask

  // Called just after a step; the reset pins change half a cycle before the next rising edge.
  task automatic assert_core_reset();
    rst_n = 1'b0;
    reset_age = 0;
    tile_reset();
    check_axil_quiet("rst_n");
  endtask

  // stop_offset is how many cycles the mesh stop's own synchronizer releases after the slice's.
  task automatic release_core_reset(int stop_offset);
    rst_n = 1'b1;
    rise_cycle = cycle;
    stop_release_cycle = cycle + 2 + stop_offset;
    credit_allowed_cycle = cycle + 70;
    hash_active_pending = 1'b1;
    phase_restart_pending = 1'b1;
  endtask

  task automatic assert_lite_reset();
    lite_rst_n = 1'b0;
    way_mask_model = 8'hFF;
    hash_select_model = 1'b0;
    check_axil_quiet("lite_rst_n");
  endtask

  task automatic release_lite_reset();
    lite_rst_n = 1'b1;
  endtask

  task automatic core_reset(int length, int stop_offset);
    @(stepped);
    assert_core_reset();
    cycles(length);
    release_core_reset(stop_offset);
  endtask

  task automatic lite_reset(int length);
    @(stepped);
    assert_lite_reset();
    cycles(length);
    release_lite_reset();
  endtask

  task automatic wait_ready();
    /*verilator unroll_disable*/
    for (int wait_cycle = 0; wait_cycle < 300; wait_cycle++) begin
      if (!stop_in_reset && in_credits[0] == REQ_DEPTH && in_credits[1] == RSP_DEPTH && in_credits[2] == UNB_DEPTH
          && stop_grants_left[0] == 0 && stop_grants_left[1] == 0) return;
      @(stepped);
    end
    fail($sformatf("credits after reset: %0d %0d %0d", in_credits[0], in_credits[1], in_credits[2]));
  endtask

  task automatic bring_up();
    cycles(3);
    assert_core_reset();
    assert_lite_reset();
    cycles(10);
    release_lite_reset();
    release_core_reset(0);
    wait_ready();
  endtask

  function automatic void release_unblocks();
    foreach (held_unblocks[index]) send_to_slice(NET_UNB, held_unblocks[index].core, RSP_W'(held_unblocks[index].flit), 0);
    held_unblocks.delete();
    hold_unblock.delete();
    /*verilator unroll_disable*/
    for (int hid = 0; hid < 256; hid++) held_hid[hid] = 1'b0;
  endfunction

  function automatic void release_line(line_t line, int delay);
    held_t keep[$];
    foreach (held_unblocks[index]) begin
      if (held_unblocks[index].line == line) begin
        send_to_slice(NET_UNB, held_unblocks[index].core, RSP_W'(held_unblocks[index].flit), delay);
        held_hid[unblock_hid(held_unblocks[index].flit)] = 1'b0;
      end
      else begin
        keep.push_back(held_unblocks[index]);
      end
    end
    held_unblocks = keep;
    hold_unblock.delete(line);
  endfunction

  // Nothing in flight or owed, apart from the Unblocks that are held back.
  function automatic bit settled();
    if (outstanding() != 0 || to_slice.size() != 0 || stop_queue.size() != 0 || to_agents.size() != 0 || memory_writes.size() != 0)
      return 1'b0;
    /*verilator unroll_disable*/
    for (int hid = 0; hid < 256; hid++) if (owed[hid] != 0 || unblock_owed[hid] && !held_hid[hid]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic settle(int limit, string what);
    int wait_cycle;
    /*verilator unroll_disable*/
    for (wait_cycle = 0; wait_cycle < limit && !settled(); wait_cycle++) @(stepped);
    if (!settled()) fail($sformatf("%s: traffic still open after %0d cycles", what, limit));
    cycles(4);
  endtask

  function automatic bit idle();
    if (outstanding() != 0 || to_slice.size() != 0 || stop_queue.size() != 0 || to_agents.size() != 0 || memory_writes.size() != 0)
      return 1'b0;
    /*verilator unroll_disable*/
    for (int hid = 0; hid < 256; hid++) if (owed[hid] != 0 || unblock_owed[hid]) return 1'b0;
    return in_credits[0] == REQ_DEPTH && in_credits[1] == RSP_DEPTH && in_credits[2] == UNB_DEPTH;
  endfunction

  // Every request answered, every message acknowledged and every credit back where it started.
  task automatic drain(int limit);
    int wait_cycle;
    random_traffic = 1'b0;
    /*verilator unroll_disable*/
    for (wait_cycle = 0; wait_cycle < limit && !idle(); wait_cycle++) @(stepped);
    if (!idle()) begin
      fail($sformatf("no drain after %0d cycles: %0d requests open, %0d flits to the slice, %0d in the mesh stop, credits %0d %0d %0d",
                     limit, outstanding(), to_slice.size(), stop_queue.size(), in_credits[0], in_credits[1], in_credits[2]));
      /*verilator unroll_disable*/
      for (int hid = 0; hid < 256; hid++)
        if (owed[hid] != 0 || unblock_owed[hid]) $display("  HID %h owed %0d unblock %0d", hid, owed[hid], unblock_owed[hid]);
      return;
    end
    cycles(4);
    if (out_granted[0] - out_used[0] != STOP_DEPTH || out_granted[1] - out_used[1] != STOP_DEPTH)
      fail($sformatf("slice holds %0d and %0d output credits after drain", out_granted[0] - out_used[0], out_granted[1] - out_used[1]));
    if (req_out_valid || rsp_out_valid) fail("output valid after drain");
  endtask

  task automatic wait_answer(int core, line_t line, int limit);
    /*verilator unroll_disable*/
    for (int wait_cycle = 0; wait_cycle < limit && pending_op.exists(key(core, line)); wait_cycle++) @(stepped);
    if (pending_op.exists(key(core, line))) fail($sformatf("core %0d has no answer for line %h after %0d cycles", core, line, limit));
  endtask

  task automatic serve(int core, line_t line, logic [3:0] opcode, output logic [3:0] answer);
    answer = 4'h0;
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 8; attempt++) begin
      core_request(core, line, opcode, 0);
      wait_answer(core, line, 600);
      if (!result_op.exists(key(core, line))) return;
      answer = result_op[key(core, line)];
      if (answer != OP_RETRY) return;
      cycles(random_range(4, 30));
    end
  endtask

  task automatic expect_answer(int core, line_t line, logic [3:0] opcode, string what);
    logic [3:0] answer;
    serve(core, line, opcode == OP_DATAM ? OP_GETM : OP_GETS, answer);
    if (answer != opcode) fail($sformatf("%s: core %0d received %s, expected %s", what, core, response_name(answer), response_name(opcode)));
  endtask

  function automatic int count_seen(int mark, int net, logic [3:0] opcode, int node, line_t line);
    int total;
    total = 0;
    /*verilator unroll_disable*/
    for (int index = mark; index < seen.size(); index++)
      if (seen[index].net == net && seen[index].opcode == opcode && (node < 0 || seen[index].node == node) && seen[index].line == line)
        total++;
    return total;
  endfunction

  function automatic longint first_seen(int mark, int net, logic [3:0] opcode, line_t line);
    /*verilator unroll_disable*/
    for (int index = mark; index < seen.size(); index++)
      if (seen[index].net == net && seen[index].opcode == opcode && seen[index].line == line) return seen[index].cycle;
    return -1;
  endfunction

  function automatic longint last_retry(int mark, int node, line_t line);
    longint found;
    found = -1;
    /*verilator unroll_disable*/
    for (int index = mark; index < seen.size(); index++)
      if (seen[index].net == NET_RSP && seen[index].opcode == OP_RETRY && seen[index].node == node && seen[index].line == line)
        found = seen[index].cycle;
    return found;
  endfunction

  function automatic longint last_sent(int mark, int net, logic [3:0] opcode, int node);
    longint found;
    found = -1;
    /*verilator unroll_disable*/
    for (int index = mark; index < sent.size(); index++)
      if (sent[index].net == net && sent[index].opcode == opcode && (node < 0 || sent[index].node == node)) found = sent[index].cycle;
    return found;
  endfunction

  function automatic void expect_seen(int mark, int net, logic [3:0] opcode, int node, line_t line, int count, string what);
    int found;
    found = count_seen(mark, net, opcode, node, line);
    if (found != count)
      fail($sformatf("%s: %0d %s for line %h, expected %0d", what, found, net == NET_REQ ? request_name(opcode) : response_name(opcode),
                     line, count));
  endfunction

  function automatic void expect_no_requests(int mark, line_t line, string what);
    /*verilator unroll_disable*/
    for (int index = mark; index < seen.size(); index++)
      if (seen[index].net == NET_REQ && seen[index].line == line)
        fail($sformatf("%s: unexpected %s to node %0d", what, request_name(seen[index].opcode), seen[index].node));
  endfunction

  function automatic void expect_hit_latency(int core, line_t line, string what);
    longint latency;
    latency = -1;
    if (latency_of.exists(key(core, line))) latency = latency_of[key(core, line)];
    if (latency < 0 || latency > 10) fail($sformatf("%s: hit latency %0d cycles", what, latency));
  endfunction

  function automatic void expect_result(int core, line_t line, logic [3:0] opcode, string what);
    logic [3:0] answer;
    answer = 4'h0;
    if (result_op.exists(key(core, line))) answer = result_op[key(core, line)];
    if (answer != opcode)
      fail($sformatf("%s: core %0d received %s for line %h, expected %s", what, core, response_name(answer), line, response_name(opcode)));
  endfunction

  function automatic longint sent_cycle(int mark, int net, logic [3:0] opcode, line_t line);
    longint found;
    found = -1;
    /*verilator unroll_disable*/
    for (int index = mark; index < sent.size(); index++)
      if (sent[index].net == net && sent[index].opcode == opcode && sent[index].line == line) found = sent[index].cycle;
    return found;
  endfunction

  task automatic wait_all(int core, line_t lines[8], int limit);
    /*verilator unroll_disable*/
    for (int subbank = 0; subbank < 8; subbank++) wait_answer(core, lines[subbank], limit);
  endtask

  // REGISTER ACCESS
  task automatic register_write(logic [31:0] address, logic [31:0] data, logic [3:0] strobe, int order, logic [1:0] expected);
    logic [1:0] response;
    bit completed;
    u_axil.write(address, data, strobe, order, response, completed);
    if (!completed) begin
      fail($sformatf("write to %h did not complete", address));
      return;
    end
    if (response != expected) fail($sformatf("write to %h answered %b, expected %b", address, response, expected));
    if (strobe[0] && address == REG_WAY_MASK) way_mask_model = data[7:0];
    if (strobe[0] && address == REG_HASH_SELECT) hash_select_model = data[0];
  endtask

  task automatic register_read(logic [31:0] address, output logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    bit completed;
    u_axil.read(address, data, response, completed);
    if (!completed) fail($sformatf("read of %h did not complete", address));
    else if (response != expected) fail($sformatf("read of %h answered %b, expected %b", address, response, expected));
  endtask

  task automatic register_check(logic [31:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    register_read(address, data, RESP_OKAY);
    if (data != expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic set_way_mask(logic [7:0] mask);
    register_write(REG_WAY_MASK, {24'h0, mask}, 4'hF, 0, RESP_OKAY);
    cycles(10);
  endtask

  // LINES
  int next_upper = 1;

  function automatic line_t fresh_line(int subbank, int set);
    line_t line;
    line = make_line(subbank, set, 24'(next_upper * 24'h5A3 + 24'h1), slice_id, hash_active_model);
    next_upper++;
    return line;
  endfunction

  // Sets 32 and up are left to the cases that need an empty set.
  int next_set = 32;

  function automatic int empty_set();
    next_set++;
    return next_set - 1;
  endfunction

  // SETUPS
  task automatic make_owned(int core, line_t line, bit modified);
    expect_answer(core, line, modified ? OP_DATAM : OP_DATAE, "setup of an owned line");
    if (modified) core_write(core, line);
  endtask

  task automatic make_valid(int core, line_t line);
    make_owned(core, line, 1'b1);
    core_evict(core, line, 0);
    cycles(20);
  endtask

  task automatic make_shared(int first, int second, int third, line_t line);
    expect_answer(first, line, OP_DATAE, "setup of a shared line");
    expect_answer(second, line, OP_DATAS, "setup of a shared line");
    if (third >= 0) expect_answer(third, line, OP_DATAS, "setup of a shared line");
  endtask

  // DIRECTED CASES
  task automatic test_directed();
    line_t line;
    line_t other;
    line_t contended[8];
    line_t upgrades[32][8];
    int mark;
    logic [3:0] answer;
    longint data_cycle;
    bring_up();

    // GetS on V
    line = fresh_line(0, 1);
    make_valid(1, line);
    mark = seen.size();
    expect_answer(2, line, OP_DATAE, "GetS on V");
    expect_no_requests(mark, line, "GetS on V");
    expect_hit_latency(2, line, "GetS on V");

    // GetS on S, once the last sharer's Unblock has closed its transaction
    line = fresh_line(1, 2);
    make_shared(3, 4, -1, line);
    cycles(20);
    mark = seen.size();
    expect_answer(5, line, OP_DATAS, "GetS on S");
    expect_no_requests(mark, line, "GetS on S");
    expect_hit_latency(5, line, "GetS on S");

    // GetS on O
    line = fresh_line(2, 3);
    make_owned(6, line, 1'b1);
    mark = seen.size();
    expect_answer(7, line, OP_DATAS, "GetS on O");
    expect_seen(mark, NET_REQ, OP_RECALLS, 6, line, 1, "GetS on O");
    if (state_of(6, line) != CORE_S) fail("GetS on O: the owner does not keep a shared copy");

    // GetM on V
    line = fresh_line(3, 4);
    make_valid(8, line);
    mark = seen.size();
    expect_answer(9, line, OP_DATAM, "GetM on V");
    expect_no_requests(mark, line, "GetM on V");

    // GetM on S from a sharer
    line = fresh_line(4, 5);
    make_shared(10, 12, 11, line);
    answer_fixed[10] = 25;
    answer_fixed[11] = 3;
    mark = seen.size();
    expect_answer(12, line, OP_DATAM, "GetM on S from a sharer");
    expect_seen(mark, NET_REQ, OP_INV, 10, line, 1, "GetM on S from a sharer");
    expect_seen(mark, NET_REQ, OP_INV, 11, line, 1, "GetM on S from a sharer");
    expect_seen(mark, NET_REQ, OP_INV, 12, line, 0, "GetM on S from a sharer");
    data_cycle = first_seen(mark, NET_RSP, OP_DATAM, line);
    if (data_cycle <= last_sent(mark, NET_UNB, OP_INVACK, 10)) fail("GetM on S: DataM before the last InvAck");
    answer_fixed.delete();

    // GetM on S from another core
    line = fresh_line(5, 6);
    make_shared(13, 14, -1, line);
    mark = seen.size();
    expect_answer(15, line, OP_DATAM, "GetM on S from another core");
    expect_seen(mark, NET_REQ, OP_INV, 13, line, 1, "GetM on S from another core");
    expect_seen(mark, NET_REQ, OP_INV, 14, line, 1, "GetM on S from another core");

    // GetM on O
    line = fresh_line(6, 7);
    make_owned(16, line, 1'b1);
    mark = seen.size();
    expect_answer(17, line, OP_DATAM, "GetM on O");
    expect_seen(mark, NET_REQ, OP_RECALLI, 16, line, 1, "GetM on O");
    if (state_of(16, line) != CORE_I) fail("GetM on O: the owner keeps a copy");

    // GetS on O owned by the requester, whose PutM is late
    line = fresh_line(7, 8);
    make_owned(18, line, 1'b1);
    core_evict(18, line, 30);
    mark = seen.size();
    expect_answer(18, line, OP_DATAE, "GetS on O owned by the requester");
    expect_seen(mark, NET_REQ, OP_RECALLI, 18, line, 1, "GetS on O owned by the requester");
    if (first_seen(mark, NET_RSP, OP_DATAE, line) <= last_sent(mark, NET_RSP, OP_PUTM, 18)) fail("GetS on O: DataE before the PutM");

    // GetM on O owned by the requester, whose PutE is late
    line = fresh_line(0, 9);
    make_owned(19, line, 1'b0);
    core_evict(19, line, 30);
    mark = seen.size();
    expect_answer(19, line, OP_DATAM, "GetM on O owned by the requester");
    expect_seen(mark, NET_REQ, OP_RECALLI, 19, line, 1, "GetM on O owned by the requester");

    // misses
    line = fresh_line(1, 10);
    memory[line] = random_data();
    mark = seen.size();
    expect_answer(20, line, OP_DATAE, "GetS miss");
    expect_seen(mark, NET_REQ, OP_MEMREAD, 32, line, 1, "GetS miss");
    line = fresh_line(2, 10);
    mark = seen.size();
    expect_answer(21, line, OP_DATAM, "GetM miss");
    expect_seen(mark, NET_REQ, OP_MEMREAD, 32, line, 1, "GetM miss");

    // VICTIMS
    // One allowed way makes every second miss in an empty set evict the first line.
    set_way_mask(8'h01);
    memory_write_min = 30;
    memory_write_max = 30;

    // V dirty, requested again at once
    line = fresh_line(3, empty_set());
    other = make_line(3, set_of(line), 24'(next_upper * 24'h5A3 + 24'h1), slice_id, 1'b0);
    next_upper++;
    make_valid(22, line);
    memory[other] = ~expected_data(line);
    mark = seen.size();
    core_request(23, other, OP_GETS, 0);
    cycles(2);
    core_request(24, line, OP_GETS, 0);
    wait_answer(23, other, 400);
    wait_answer(24, line, 600);
    expect_seen(mark, NET_RSP, OP_WBDATA, 32, line, 1, "victim V dirty");
    expect_seen(mark, NET_REQ, OP_MEMREAD, 32, other, 1, "victim V dirty");
    expect_seen(mark, NET_REQ, OP_MEMREAD, 32, line, 1, "victim V dirty requested again");

    // S
    line = fresh_line(4, empty_set());
    other = make_line(4, set_of(line), 24'(next_upper * 24'h5A3 + 24'h1), slice_id, 1'b0);
    next_upper++;
    make_shared(25, 26, -1, line);
    mark = seen.size();
    expect_answer(27, other, OP_DATAE, "victim S");
    expect_seen(mark, NET_REQ, OP_INV, 25, line, 1, "victim S");
    expect_seen(mark, NET_REQ, OP_INV, 26, line, 1, "victim S");
    expect_seen(mark, NET_RSP, OP_WBDATA, 32, line, 1, "victim S");
    expect_seen(mark, NET_REQ, OP_MEMREAD, 32, other, 1, "victim S");

    // O, refilled with the complement of the victim's data
    line = fresh_line(5, empty_set());
    other = make_line(5, set_of(line), 24'(next_upper * 24'h5A3 + 24'h1), slice_id, 1'b0);
    next_upper++;
    make_owned(28, line, 1'b1);
    memory[other] = ~expected_data(line);
    answer_fixed[28] = 12;
    mark = seen.size();
    expect_answer(29, other, OP_DATAE, "victim O");
    answer_fixed.delete();
    expect_seen(mark, NET_REQ, OP_RECALLI, 28, line, 1, "victim O");
    expect_seen(mark, NET_RSP, OP_WBDATA, 32, line, 1, "victim O");
    expect_seen(mark, NET_REQ, OP_MEMREAD, 32, other, 1, "victim O");
    if (first_seen(mark, NET_REQ, OP_MEMREAD, other) <= last_sent(mark, NET_RSP, OP_RECALLDATA, 28))
      fail("victim O: MemRead before the recall completed");
    set_way_mask(8'hFF);
    memory_write_min = 2;
    memory_write_max = 2;

    // EVICTIONS BY CORES
    line = fresh_line(6, 11);
    make_owned(30, line, 1'b1);
    core_evict(30, line, 0);
    cycles(15);
    mark = seen.size();
    expect_answer(31, line, OP_DATAE, "PutM by the owner");
    expect_no_requests(mark, line, "PutM by the owner");

    line = fresh_line(7, 11);
    make_owned(0, line, 1'b0);
    core_evict(0, line, 0);
    cycles(15);
    mark = seen.size();
    expect_answer(1, line, OP_DATAM, "PutE by the owner");
    expect_no_requests(mark, line, "PutE by the owner");

    // a PutM from a core that is not the owner is dropped
    line = fresh_line(0, 12);
    make_shared(2, 3, -1, line);
    send_to_slice(NET_RSP, 4, response_flit(OP_PUTM, 4, 8'h00, line, 8'h00, random_data()), 0);
    cycles(15);
    mark = seen.size();
    expect_answer(5, line, OP_DATAS, "PutM from a sharer");
    expect_no_requests(mark, line, "PutM from a sharer");

    // a PutE from a core that is not the owner is dropped
    line = fresh_line(1, 12);
    make_owned(6, line, 1'b0);
    send_to_slice(NET_RSP, 7, response_flit(OP_PUTE, 7, 8'h00, line, 8'h00, '0), 0);
    cycles(15);
    mark = seen.size();
    expect_answer(8, line, OP_DATAS, "PutE from another core");
    expect_seen(mark, NET_REQ, OP_RECALLS, 6, line, 1, "PutE from another core");

    // RETRY
    // A GetM waits on slow InvAcks while more requests for its line than the wait buffer holds arrive.
    line = fresh_line(2, 13);
    make_shared(9, 10, -1, line);
    answer_fixed[9] = 150;
    answer_fixed[10] = 150;
    mark = seen.size();
    core_request(11, line, OP_GETM, 0);
    cycles(8);
    /*verilator unroll_disable*/
    for (int core = 12; core < 20; core++) core_request(core, line, OP_GETS, 0);
    /*verilator unroll_disable*/
    for (int core = 11; core < 20; core++) wait_answer(core, line, 600);
    answer_fixed.delete();
    if (count_seen(mark, NET_RSP, OP_RETRY, -1, line) == 0) fail("no Retry with eight requests waiting on one line");
    /*verilator unroll_disable*/
    for (int core = 12; core < 20; core++) begin
      if (count_seen(mark, NET_RSP, OP_RETRY, core, line) + count_seen(mark, NET_RSP, OP_DATAS, core, line)
          + count_seen(mark, NET_RSP, OP_DATAE, core, line) != 1)
        fail($sformatf("Retry case: core %0d did not receive exactly one answer", core));
    end

    // Refused cores send again until served, so that no record of theirs is left to hold the
    // wait buffer's places in later cases.
    /*verilator unroll_disable*/
    for (int core = 12; core < 20; core++) begin
      if (result_op[key(core, line)] != OP_RETRY) continue;
      serve(core, line, OP_GETS, answer);
      if (!(answer inside {OP_DATAS, OP_DATAE}))
        fail($sformatf("Retry case: core %0d received %s when it sent its request again", core, response_name(answer)));
    end

    // Four requests blocked on one line fill the wait buffer of its sub-bank, and a fifth is retried.
    /*verilator unroll_disable*/
    for (int subbank = 0; subbank < 8; subbank++) begin
      contended[subbank] = fresh_line(subbank, 15);
      core_request(0, contended[subbank], OP_GETS, 0);
      @(stepped);
    end
    drain(300);
    /*verilator unroll_disable*/
    for (int subbank = 0; subbank < 8; subbank++) begin
      core_request(1, contended[subbank], OP_GETS, 0);
      @(stepped);
    end
    drain(300);
    answer_fixed[0] = 150;
    answer_fixed[1] = 150;
    /*verilator unroll_disable*/
    for (int subbank = 0; subbank < 8; subbank++) begin
      core_request(2, contended[subbank], OP_GETM, 0);
      @(stepped);
    end
    cycles(8);
    /*verilator unroll_disable*/
    for (int core = 3; core < 7; core++)
      for (int subbank = 0; subbank < 8; subbank++) begin
        core_request(core, contended[subbank], OP_GETS, 0);
        @(stepped);
      end
    cycles(12);
    /*verilator unroll_disable*/
    for (int subbank = 0; subbank < 8; subbank++) begin
      core_request(7, contended[subbank], OP_GETS, 0);
      @(stepped);
    end
    /*verilator unroll_disable*/
    for (int core = 2; core < 8; core++) wait_all(core, contended, 600);
    answer_fixed.delete();
    /*verilator unroll_disable*/
    for (int subbank = 0; subbank < 8; subbank++) begin
      expect_result(2, contended[subbank], OP_DATAM, "GetM ahead of a full wait buffer");
      /*verilator unroll_disable*/
      for (int core = 3; core < 7; core++) expect_result(core, contended[subbank], OP_DATAS, "request in a full wait buffer");
      expect_result(7, contended[subbank], OP_RETRY, "request beyond a full wait buffer");
    end
    drain(400);

    // DROPPED OPCODES
    line = fresh_line(3, 14);
    probe_line[line] = 1'b1;
    /*verilator unroll_disable*/
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (!(opcode inside {OP_GETS, OP_GETM}))
        send_to_slice(NET_REQ, 33, RSP_W'(request_flit(4'(opcode), 13, 8'h00, line, 8'h00)), 0);
      if (!(opcode inside {OP_PUTM, OP_PUTE, OP_RECALLDATA, OP_MEMDATA}))
        send_to_slice(NET_RSP, 33, response_flit(4'(opcode), 13, 8'(random_word()), line, 8'h00, random_data()), 0);
      if (!(opcode inside {OP_UNBLOCK, OP_INVACK, OP_RECALLABSENT, OP_MEMWRACK}))
        send_to_slice(NET_UNB, 33, RSP_W'(unblock_flit(4'(opcode), 13, 8'(random_word()), 14'h0)), 0);
    end
    drain(300);
    probe_line.delete();
    mark = seen.size();
    expect_answer(14, line, OP_DATAE, "line after dropped flits");
    expect_seen(mark, NET_REQ, OP_MEMREAD, 32, line, 1, "line after dropped flits");
    drain(400);

    // UPGRADES
    // In every sub-bank each core asks GetM for a line that it shares with the next core, which alone gets
    // an Inv. A request every other cycle leaves the request network room for the MemReads, recalls and
    // Invs, which would otherwise fill the output queues and bring Retry.
    /*verilator unroll_disable*/
    for (int core = 0; core < 32; core++)
      for (int subbank = 0; subbank < 8; subbank++) begin
        upgrades[core][subbank] = fresh_line(subbank, 16 + core / 8);
        core_request(core, upgrades[core][subbank], OP_GETS, 0);
        cycles(2);
      end
    drain(800);
    /*verilator unroll_disable*/
    for (int core = 0; core < 32; core++)
      for (int subbank = 0; subbank < 8; subbank++) begin
        core_request((core + 1) % 32, upgrades[core][subbank], OP_GETS, 0);
        cycles(2);
      end
    drain(800);
    mark = seen.size();
    /*verilator unroll_disable*/
    for (int core = 0; core < 32; core++)
      for (int subbank = 0; subbank < 8; subbank++) begin
        core_request(core, upgrades[core][subbank], OP_GETM, 0);
        cycles(2);
      end
    drain(800);
    /*verilator unroll_disable*/
    for (int core = 0; core < 32; core++)
      for (int subbank = 0; subbank < 8; subbank++) begin
        expect_result(core, upgrades[core][subbank], OP_DATAM, "upgrade");
        expect_seen(mark, NET_REQ, OP_INV, (core + 1) % 32, upgrades[core][subbank], 1, "upgrade");
        expect_seen(mark, NET_REQ, OP_INV, core, upgrades[core][subbank], 0, "upgrade");
      end
  endtask

  // RANDOM TRAFFIC
  task automatic test_random(int seed);
    int sets;
    int tags;
    int mask;
    int hashed;
    int length;
    sets = 4;
    tags = 6;
    mask = 255;
    hashed = 0;
    length = 2500;
    void'($value$plusargs("sets=%d", sets));
    void'($value$plusargs("tags=%d", tags));
    void'($value$plusargs("mask=%h", mask));
    void'($value$plusargs("hash=%d", hashed));
    void'($value$plusargs("length=%d", length));
    random_state ^= 64'(seed) * 64'h9E3779B97F4A7C15;
    if (hashed != 0) begin
      bring_up();
      register_write(REG_HASH_SELECT, 32'h1, 4'hF, 0, RESP_OKAY);
      core_reset(8, 0);
      wait_ready();
    end
    else begin
      bring_up();
    end
    if (mask != 255) set_way_mask(8'(mask));
    /*verilator unroll_disable*/
    for (int subbank = 0; subbank < 8; subbank++)
      for (int set = 0; set < sets; set++)
        for (int tag = 0; tag < tags; tag++) pool.push_back(fresh_line(subbank, set * 9 + 1));
    into_slice_max = '{6, 10, 10};
    stop_delay_max = 2;
    transit_max = 12;
    memory_read_min = 4;
    memory_read_max = 30;
    memory_write_min = 4;
    memory_write_max = 60;
    answer_min = 0;
    answer_max = 20;
    unblock_min = 0;
    unblock_max = 15;
    request_percent = 45;
    random_traffic = 1'b1;
    cycles(length);
    drain(3000);
    closing_sweep();
  endtask

  // A line left blocked by a transaction that never closed would hang its request here.
  task automatic closing_sweep();
    int core;
    core = 0;
    foreach (pool[index]) begin
      /*verilator unroll_disable*/
      for (int tries = 0; tries < 32 && (state_of(core, pool[index]) != CORE_I || pending_op.exists(key(core, pool[index]))); tries++)
        core = (core + 1) % 32;
      if (state_of(core, pool[index]) == CORE_I && !pending_op.exists(key(core, pool[index])))
        core_request(core, pool[index], OP_GETM, random_below(4));
      core = (core + 1) % 32;
      if (index % 4 == 3) cycles(2);
    end
    drain(3000);
  endtask

  // WORKLOAD
  task automatic test_workload();
    line_t lines[8][$];
    int order[8];
    int previous;
    int next_line[8];
    int core;
    line_t line;
    longint window_start;
    longint window_cycles;
    longint requests_start;
    longint responses_start;
    longint requests_in_window;
    longint responses_in_window;
    longint latency;
    real rsp_gbps;
    real req_mps;
    logic [31:0] value;
    int misses;

    bring_up();
    register_write(REG_HASH_SELECT, 32'h1, 4'hF, 0, RESP_OKAY);
    core_reset(8, 0);
    wait_ready();
    register_check(REG_HASH_ACTIVE, 32'h1, "workload hash select");
    keep_log = 1'b0;

    // warm-up: eight lines in state S per sub-bank
    /*verilator unroll_disable*/
    for (int subbank = 0; subbank < 8; subbank++)
      for (int index = 0; index < 8; index++) lines[subbank].push_back(fresh_line(subbank, index * 7 + subbank));
    /*verilator unroll_disable*/
    for (int subbank = 0; subbank < 8; subbank++)
      for (int index = 0; index < 8; index++) begin
        core_request((subbank * 8 + index) % 32, lines[subbank][index], OP_GETS, 0);
        cycles(1);
      end
    drain(800);
    /*verilator unroll_disable*/
    for (int subbank = 0; subbank < 8; subbank++)
      for (int index = 0; index < 8; index++) begin
        core_request((subbank * 8 + index + 1) % 32, lines[subbank][index], OP_GETS, 0);
        cycles(1);
      end
    drain(800);
    misses = 64;

    // Every core then drops its shared copies silently, and keeps dropping them after each Unblock.
    /*verilator unroll_disable*/
    for (int subbank = 0; subbank < 8; subbank++)
      for (int index = 0; index < 8; index++)
        for (int each = 0; each < 32; each++)
          if (state_of(each, lines[subbank][index]) == CORE_S) set_state(each, lines[subbank][index], CORE_I);
    drop_shared = 1'b1;

    // hit latency with the slice idle
    line = lines[3][0];
    core_request(5, line, OP_GETS, 0);
    wait_answer(5, line, 100);
    latency = -1;
    if (latency_of.exists(key(5, line))) latency = latency_of[key(5, line)];
    if (latency < 0 || latency > 10) fail($sformatf("hit latency %0d cycles", latency));
    drain(200);

    // stream: one GetS a cycle, each group of eight visiting every sub-bank once
    check_unblock_delay = 1'b1;
    /*verilator unroll_disable*/
    for (int subbank = 0; subbank < 8; subbank++) next_line[subbank] = 1;
    previous = -1;
    core = 0;
    window_start = 0;
    requests_start = 0;
    responses_start = 0;
    window_cycles = 3000;
    /*verilator unroll_disable*/
    for (int group = 0; group < 430; group++) begin
      /*verilator unroll_disable*/
      for (int index = 0; index < 8; index++) order[index] = index;
      // The first sub-bank of a group differs from the last of the one before, because a sub-bank takes a
      // request only every other cycle.
      do begin
        /*verilator unroll_disable*/
        for (int index = 7; index > 0; index--) begin
          int other;
          int swap;
          other = random_below(index + 1);
          swap = order[index];
          order[index] = order[other];
          order[other] = swap;
        end
      end while (order[0] == previous);
      previous = order[7];
      /*verilator unroll_disable*/
      for (int index = 0; index < 8; index++) begin
        line = lines[order[index]][next_line[order[index]]];
        next_line[order[index]] = (next_line[order[index]] + 1) % 8;
        while (state_of(core, line) != CORE_I || pending_op.exists(key(core, line))) core = (core + 1) % 32;
        core_request(core, line, OP_GETS, 0);
        core = (core + 1) % 32;
        if (group == 30 && index == 0) begin
          window_start = cycle + 1;
          requests_start = count_requests;
          responses_start = count_responses;
        end
        if (window_start > 0 && cycle + 1 == window_start + window_cycles) begin
          requests_in_window = count_requests - requests_start;
          responses_in_window = count_responses - responses_start;
        end
        @(stepped);
      end
    end
    drain(600);
    check_unblock_delay = 1'b0;
    rsp_gbps = real'(responses_in_window) * 64.0 / (real'(window_cycles) * period_ns);
    req_mps = real'(requests_in_window) * 1000.0 / (real'(window_cycles) * period_ns);

    // counters after the stream
    register_check(REG_EVT_REQUESTS, 32'(count_requests), "EVT_REQUESTS after the workload");
    register_check(REG_EVT_RESPONSES, 32'(count_responses), "EVT_RESPONSES after the workload");
    register_check(REG_EVT_MISSES, 32'(misses), "EVT_MISSES after the workload");
    register_check(REG_EVT_HITS, 32'(count_requests - misses), "EVT_HITS after the workload");

    $display("workload: %0d requests and %0d responses in %0d cycles, HASH_SELECT 1, Unblock at most 40 cycles after issue",
             requests_in_window, responses_in_window, window_cycles);
    $display("FIGURE rsp_gbps %.2f", rsp_gbps);
    $display("FIGURE req_mps %.1f", req_mps);
    $display("FIGURE hit_latency_cycles %0d", latency);
  endtask

  // CONFIGURATION REGISTERS
  task automatic test_axil();
    logic [31:0] data;
    logic [31:0] unlisted[8];
    line_t lines[5];
    longint count_before;
    bit together;
    bring_up();

    // reset values
    register_check(REG_WAY_MASK, 32'hFF, "WAY_MASK after reset");
    register_check(REG_HASH_SELECT, 32'h0, "HASH_SELECT after reset");
    register_check(REG_HASH_ACTIVE, 32'h0, "HASH_ACTIVE after reset");
    register_check(REG_EVT_REQUESTS, 32'h0, "EVT_REQUESTS after reset");
    register_check(REG_EVT_RESPONSES, 32'h0, "EVT_RESPONSES after reset");
    register_check(REG_EVT_HITS, 32'h0, "EVT_HITS after reset");
    register_check(REG_EVT_MISSES, 32'h0, "EVT_MISSES after reset");

    // addresses outside the map
    unlisted = '{32'h0C, 32'h20, 32'h24, 32'h40, 32'h100, 32'h1000_0000, 32'h8000_0000, 32'hFFFF_FFFC};
    foreach (unlisted[index]) begin
      register_read(unlisted[index], data, RESP_SLVERR);
      if (data != 32'h0) fail($sformatf("read of unlisted address %h returns %h", unlisted[index], data));
      register_write(unlisted[index], 32'hFFFF_FFFF, 4'hF, index % 3, RESP_SLVERR);
    end
    register_check(REG_WAY_MASK, 32'hFF, "WAY_MASK after writes elsewhere");

    // address and data in each order, unused bits
    register_write(REG_WAY_MASK, 32'hFFFF_FF5A, 4'hF, 0, RESP_OKAY);
    register_check(REG_WAY_MASK, 32'h5A, "WAY_MASK written together");
    register_write(REG_WAY_MASK, 32'hA5, 4'hF, 1, RESP_OKAY);
    register_check(REG_WAY_MASK, 32'hA5, "WAY_MASK written address first");
    register_write(REG_WAY_MASK, 32'h3C, 4'hF, 2, RESP_OKAY);
    register_check(REG_WAY_MASK, 32'h3C, "WAY_MASK written data first");

    // byte strobes
    register_write(REG_WAY_MASK, 32'h11, 4'hE, 0, RESP_OKAY);
    way_mask_model = 8'h3C;
    register_check(REG_WAY_MASK, 32'h3C, "WAY_MASK with wstrb[0] low");
    register_write(REG_WAY_MASK, 32'hFFFF_FF12, 4'h1, 0, RESP_OKAY);
    register_check(REG_WAY_MASK, 32'h12, "WAY_MASK with wstrb 0001");
    register_write(REG_HASH_SELECT, 32'hFFFF_FFFF, 4'hE, 1, RESP_OKAY);
    hash_select_model = 1'b0;
    register_check(REG_HASH_SELECT, 32'h0, "HASH_SELECT with wstrb[0] low");
    register_write(REG_HASH_SELECT, 32'hFFFF_FFFF, 4'hF, 2, RESP_OKAY);
    register_check(REG_HASH_SELECT, 32'h1, "HASH_SELECT written");
    register_check(REG_HASH_ACTIVE, 32'h0, "HASH_ACTIVE before the core reset");

    // a second write address waits until the first write has its response
    begin
      logic [1:0] first_response;
      logic [1:0] second_response;
      bit second_early;
      bit completed;
      u_axil.write_pair(REG_WAY_MASK, 32'h66, 32'h20, 32'h99, 3, first_response, second_response, second_early, completed);
      if (!completed) fail("overlapped writes did not complete");
      if (second_early) fail("second write address taken before the first write's response");
      if (first_response != RESP_OKAY || second_response != RESP_SLVERR)
        fail($sformatf("overlapped writes answered %b and %b, expected OKAY and SLVERR", first_response, second_response));
      way_mask_model = 8'h66;
      register_check(REG_WAY_MASK, 32'h66, "WAY_MASK after overlapped writes");
    end

    // read-only registers take writes and keep their values
    register_write(REG_HASH_ACTIVE, 32'h1, 4'hF, 0, RESP_OKAY);
    register_check(REG_HASH_ACTIVE, 32'h0, "HASH_ACTIVE after a write");
    register_write(REG_EVT_REQUESTS, 32'h1234, 4'hF, 0, RESP_OKAY);
    register_check(REG_EVT_REQUESTS, 32'h0, "EVT_REQUESTS after a write");

    // read and write of one register in the same lite_clk cycle
    together = 1'b0;
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 4; attempt++) begin
      logic [31:0] old_value;
      logic [31:0] address;
      address = attempt % 2 == 0 ? REG_WAY_MASK : REG_HASH_SELECT;
      old_value = address == REG_WAY_MASK ? {24'h0, way_mask_model} : {31'h0, hash_select_model};
      fork
        register_write(address, address == REG_WAY_MASK ? 32'(8'h40 + attempt) : 32'(attempt % 4 == 0), 4'hF, attempt % 3, RESP_OKAY);
        register_read(address, data, RESP_OKAY);
      join
      if (u_axil.ar_edge == u_axil.aw_edge && u_axil.ar_edge == u_axil.w_edge) begin
        together = 1'b1;
        if (data != old_value) fail($sformatf("read with a write in the same cycle returns %h, expected the old %h", data, old_value));
      end
      cycles(random_range(0, 3));
    end
    if (!together) $display("note: no read and write were taken in the same lite_clk cycle");
    set_way_mask(8'hFF);
    register_write(REG_HASH_SELECT, 32'h0, 4'hF, 0, RESP_OKAY);

    // event counters over a quiet sequence of five misses and five hits
    /*verilator unroll_disable*/
    for (int index = 0; index < 5; index++) begin
      lines[index] = fresh_line(index, 20 + index);
      expect_answer(1, lines[index], OP_DATAE, "counted miss");
    end
    /*verilator unroll_disable*/
    for (int index = 0; index < 5; index++) expect_answer(2, lines[index], OP_DATAS, "counted hit");
    drain(200);
    register_check(REG_EVT_REQUESTS, 32'd10, "EVT_REQUESTS");
    register_check(REG_EVT_RESPONSES, 32'd10, "EVT_RESPONSES");
    register_check(REG_EVT_HITS, 32'd5, "EVT_HITS");
    register_check(REG_EVT_MISSES, 32'd5, "EVT_MISSES");

    // a counter read while requests arrive
    /*verilator unroll_disable*/
    for (int subbank = 0; subbank < 8; subbank++)
      for (int tag = 0; tag < 4; tag++) pool.push_back(fresh_line(subbank, 30 + tag));
    request_percent = 80;
    getm_percent = 30;
    random_traffic = 1'b1;
    cycles(60);
    count_before = count_requests;
    register_read(REG_EVT_REQUESTS, data, RESP_OKAY);
    if (longint'(data) + 4 < count_before || longint'(data) > count_requests)
      fail($sformatf("EVT_REQUESTS reads %0d during traffic, bench counted %0d to %0d", data, count_before, count_requests));
    drain(2000);
    register_check(REG_EVT_REQUESTS, 32'(count_requests), "EVT_REQUESTS after traffic");
    register_check(REG_EVT_RESPONSES, 32'(count_responses), "EVT_RESPONSES after traffic");
  endtask

  // HASH SELECT
  // Lines whose direct and hashed sub-banks differ, two per sub-bank, each read once. Their owners then give
  // them back, one with PutM and one with PutE, which find the line by address alone, and another core reads
  // each line again without a recall.
  task automatic hash_lines(string what);
    line_t lines[16];
    bit used[8];
    logic [3:0] answer;
    int mark;
    /*verilator unroll_disable*/
    for (int subbank = 0; subbank < 8; subbank++) used[subbank] = 1'b0;
    mark = seen.size();
    /*verilator unroll_disable*/
    for (int subbank = 0; subbank < 8; subbank++)
      for (int copy = 0; copy < 2; copy++) begin
        do lines[subbank * 2 + copy] = fresh_line(subbank, 40 + copy); while (fold(lines[subbank * 2 + copy]) == 3'd0);
        core_request(subbank * 2 + copy, lines[subbank * 2 + copy], OP_GETS, 0);
        cycles(1);
      end
    drain(400);
    /*verilator unroll_disable*/
    for (int index = mark; index < seen.size(); index++) if (seen[index].opcode == OP_DATAE) used[seen[index].hid[7:5]] = 1'b1;
    /*verilator unroll_disable*/
    for (int subbank = 0; subbank < 8; subbank++) if (!used[subbank]) fail($sformatf("%s: no HID names sub-bank %0d", what, subbank));

    // evictions by address
    foreach (lines[index]) begin
      if (index % 2 == 0) core_write(index, lines[index]);
      core_evict(index, lines[index], 0);
      cycles(1);
    end
    drain(400);
    mark = seen.size();
    foreach (lines[index]) begin
      core_request(16 + index, lines[index], OP_GETS, 0);
      cycles(1);
    end
    drain(400);
    foreach (lines[index]) begin
      expect_result(16 + index, lines[index], OP_DATAE, $sformatf("%s, read after %s", what, index % 2 == 0 ? "PutM" : "PutE"));
      expect_no_requests(mark, lines[index], $sformatf("%s, read after %s", what, index % 2 == 0 ? "PutM" : "PutE"));
    end
  endtask

  task automatic test_hash();
    bit values[3];
    bring_up();
    hash_lines("hash select 0");
    values = '{1'b1, 1'b0, 1'b1};
    foreach (values[index]) begin
      register_write(REG_HASH_SELECT, 32'(values[index]), 4'hF, index, RESP_OKAY);
      register_check(REG_HASH_ACTIVE, 32'(hash_active_model), "HASH_ACTIVE before the core reset");
      hash_lines("hash select written, core not reset");
      core_reset(8, 0);
      wait_ready();
      register_check(REG_HASH_ACTIVE, 32'(values[index]), "HASH_ACTIVE after the core reset");
      register_check(REG_HASH_SELECT, 32'(values[index]), "HASH_SELECT kept through the core reset");
      hash_lines($sformatf("hash select %0d", values[index]));
    end

    // lite reset over the core reset, released first
    @(stepped);
    assert_lite_reset();
    cycles(3);
    assert_core_reset();
    cycles(6);
    release_lite_reset();
    cycles(5);
    release_core_reset(0);
    wait_ready();
    register_check(REG_HASH_ACTIVE, 32'h0, "HASH_ACTIVE after overlapping resets, lite released first");
    hash_lines("overlapping resets, lite released first");

    // core reset over the lite reset, core released first
    register_write(REG_HASH_SELECT, 32'h1, 4'hF, 0, RESP_OKAY);
    @(stepped);
    assert_core_reset();
    cycles(2);
    assert_lite_reset();
    cycles(8);
    release_core_reset(0);
    cycles(3);
    release_lite_reset();
    wait_ready();
    register_check(REG_HASH_ACTIVE, 32'h0, "HASH_ACTIVE after overlapping resets, core released first");
    register_check(REG_HASH_SELECT, 32'h0, "HASH_SELECT after overlapping resets");
    hash_lines("overlapping resets, core released first");
  endtask

  // FULL SETS
  // Eight lines fill each of seven sets in every sub-bank. Sets 0, 9, 10, 12, 24 and 40 differ from set 8 in
  // one address bit each. Every line is given back by its owner, and then read by another core, which must
  // hit. In each set of every sub-bank the lines alternate between PutM and PutE by way, so that the data
  // that a PutM writes is read back beside lines that kept their own. The lines of ways 0 to 3 are read
  // with only ways 4 to 7 allowed and the others the other way round, so that the way that a miss would
  // take is always in the other SRAM group.
  task automatic full_sets();
    int sets[7] = '{8, 0, 9, 10, 12, 24, 40};
    line_t lines[$];
    bit filled[line_t];
    int mark;
    /*verilator unroll_disable*/
    for (int way = 0; way < 8; way++)
      for (int set = 0; set < 7; set++)
        for (int subbank = 0; subbank < 8; subbank++) lines.push_back(fresh_line(subbank, sets[set]));
    foreach (lines[index]) begin
      core_request(index % 32, lines[index], (index + index / 8) % 2 == 0 ? OP_GETM : OP_GETS, 0);
      filled[lines[index]] = 1'b1;
      @(stepped);
    end
    drain(1500);
    foreach (lines[index]) begin
      if ((index + index / 8) % 2 == 0) core_write(index % 32, lines[index]);
      core_evict(index % 32, lines[index], 0);
    end
    drain(1500);
    mark = seen.size();
    /*verilator unroll_disable*/
    for (int group = 0; group < 2; group++) begin
      set_way_mask(group == 0 ? 8'hF0 : 8'h0F);
      foreach (lines[index]) begin
        if (index / 224 != group) continue;
        core_request((index + 1) % 32, lines[index], OP_GETS, 0);
        @(stepped);
      end
      drain(1500);
    end
    set_way_mask(8'hFF);
    foreach (lines[index]) expect_result((index + 1) % 32, lines[index], OP_DATAE, "full set read again");
    /*verilator unroll_disable*/
    for (int index = mark; index < seen.size(); index++)
      if (seen[index].net == NET_REQ && filled.exists(seen[index].line))
        fail($sformatf("full set read again: %s to node %0d for line %h", request_name(seen[index].opcode), seen[index].node,
                       seen[index].line));
  endtask

  // WAY MASK
  // Victims are counted by line, because a victim in O shows as a RecallI and then a WbData.
  function automatic int victims_since(int mark);
    bit victim_line[line_t];
    /*verilator unroll_disable*/
    for (int index = mark; index < seen.size(); index++)
      if (seen[index].net == NET_REQ && seen[index].opcode inside {OP_RECALLI, OP_INV} || seen[index].net == NET_RSP
          && seen[index].opcode == OP_WBDATA)
        victim_line[seen[index].line] = 1'b1;
    return victim_line.num();
  endfunction

  task automatic test_waymask();
    line_t lines[$];
    int set;
    int mark;
    line_t line;
    line_t first[8];
    line_t second[8];
    bring_up();

    full_sets();

    // one allowed way at a time in every sub-bank, where the second miss of a set evicts the first
    /*verilator unroll_disable*/
    for (int way = 0; way < 8; way++) begin
      set_way_mask(8'(1 << way));
      /*verilator unroll_disable*/
      for (int subbank = 0; subbank < 8; subbank++) begin
        first[subbank] = fresh_line(subbank, 48 + way);
        second[subbank] = fresh_line(subbank, 48 + way);
        core_request(1, first[subbank], OP_GETS, 0);
        @(stepped);
      end
      drain(400);
      mark = seen.size();
      /*verilator unroll_disable*/
      for (int subbank = 0; subbank < 8; subbank++) begin
        core_request(2, second[subbank], OP_GETS, 0);
        @(stepped);
      end
      drain(400);
      /*verilator unroll_disable*/
      for (int subbank = 0; subbank < 8; subbank++)
        expect_seen(mark, NET_REQ, OP_RECALLI, 1, first[subbank], 1, $sformatf("mask %h, second miss of a set", 8'(1 << way)));
    end
    set_way_mask(8'hFF);

    // a zero mask allocates from all eight ways
    set_way_mask(8'h00);
    set = empty_set();
    /*verilator unroll_disable*/
    for (int index = 0; index < 20; index++) lines.push_back(fresh_line(2, set));
    mark = seen.size();
    /*verilator unroll_disable*/
    for (int index = 0; index < 8; index++) begin
      core_request(index, lines[index], OP_GETS, 0);
      cycles(3);
    end
    drain(400);
    if (victims_since(mark) != 0) fail($sformatf("zero mask: %0d victims among the first eight lines of a set", victims_since(mark)));
    mark = seen.size();
    /*verilator unroll_disable*/
    for (int index = 8; index < 20; index++) begin
      core_request(index, lines[index], OP_GETS, 0);
      cycles(3);
    end
    drain(1500);
    if (victims_since(mark) < 12) fail($sformatf("zero mask: %0d victims for twelve misses in a full set", victims_since(mark)));

    // a stream of misses, one a cycle, with a zero mask
    lines.delete();
    /*verilator unroll_disable*/
    for (int index = 0; index < 48; index++) lines.push_back(fresh_line(index % 8, 2 + index / 8));
    foreach (lines[index]) begin
      core_request(index % 32, lines[index], chance(50) ? OP_GETM : OP_GETS, 0);
      cycles(1);
    end
    drain(1500);

    // one allowed way, then two
    set_way_mask(8'h01);
    set = empty_set();
    lines.delete();
    /*verilator unroll_disable*/
    for (int index = 0; index < 5; index++) lines.push_back(fresh_line(6, set));
    mark = seen.size();
    expect_answer(1, lines[0], OP_DATAE, "mask 01, first line");
    if (victims_since(mark) != 0) fail("mask 01: victim for the first line of an empty set");
    mark = seen.size();
    expect_answer(2, lines[1], OP_DATAE, "mask 01, second line");
    expect_seen(mark, NET_REQ, OP_RECALLI, 1, lines[0], 1, "mask 01, second line");
    set_way_mask(8'h03);
    mark = seen.size();
    expect_answer(3, lines[2], OP_DATAE, "mask 03, third line");
    if (victims_since(mark) != 0) fail("mask 03: victim while way 1 is free");
    mark = seen.size();
    expect_answer(4, lines[3], OP_DATAE, "mask 03, fourth line");
    if (victims_since(mark) != 1) fail($sformatf("mask 03: %0d victims for a miss in a full pair of ways", victims_since(mark)));

    // the lite reset gives every way back
    lite_reset(8);
    cycles(16);
    register_check(REG_WAY_MASK, 32'hFF, "WAY_MASK after the lite reset");
    mark = seen.size();
    expect_answer(5, lines[4], OP_DATAE, "mask after lite reset");
    if (victims_since(mark) != 0) fail("victim after the lite reset restored every way");
    drain(400);
  endtask

  // DEADLOCK
  // The mesh stop stops draining, so the slice runs out of output credits while answers keep arriving.
  task automatic test_deadlock();
    line_t shared_lines[4];
    line_t miss_lines[8];
    line_t owned_lines[4];
    bring_up();
    /*verilator unroll_disable*/
    for (int index = 0; index < 4; index++) begin
      shared_lines[index] = fresh_line(index * 2, 3);
      make_shared(index, index + 4, index + 8, shared_lines[index]);
      owned_lines[index] = fresh_line(index * 2 + 1, 4);
      make_owned(20 + index, owned_lines[index], 1'b1);
    end
    /*verilator unroll_disable*/
    for (int index = 0; index < 8; index++) miss_lines[index] = fresh_line(index, 5);
    memory_read_min = 40;
    memory_read_max = 60;
    answer_min = 30;
    answer_max = 50;

    // GetM on shared lines, misses and contended reads
    /*verilator unroll_disable*/
    for (int index = 0; index < 4; index++) core_request(12 + index, shared_lines[index], OP_GETM, 0);
    /*verilator unroll_disable*/
    for (int index = 0; index < 8; index++) core_request(16 + index % 4, miss_lines[index], index % 2 ? OP_GETM : OP_GETS, index);
    /*verilator unroll_disable*/
    for (int index = 0; index < 4; index++) core_request(24 + index, shared_lines[index], OP_GETS, 2 + index);
    cycles(14);
    hold_output = '{1'b1, 1'b1};
    watch_stall[NET_RSP] = 1'b1;
    watch_stall[NET_UNB] = 1'b1;
    cycles(40);
    /*verilator unroll_disable*/
    for (int index = 0; index < 4; index++) core_evict(20 + index, owned_lines[index], index * 3);
    /*verilator unroll_disable*/
    for (int index = 0; index < 4; index++) core_request(28 + index, owned_lines[index], OP_GETS, 0);
    cycles(250);
    if (in_credits[NET_RSP] != RSP_DEPTH || in_credits[NET_UNB] != UNB_DEPTH)
      fail($sformatf("with no output credits the slice holds %0d response and %0d unblock credits", RSP_DEPTH - in_credits[NET_RSP],
                     UNB_DEPTH - in_credits[NET_UNB]));
    if (stop_received[NET_REQ] == 0 || stop_received[NET_RSP] == 0) fail("deadlock case sent nothing before the hold");
    watch_stall[NET_RSP] = 1'b0;
    watch_stall[NET_UNB] = 1'b0;
    hold_output = '{1'b0, 1'b0};
    memory_read_min = 2;
    memory_read_max = 10;
    answer_min = 0;
    answer_max = 5;
    drain(2000);

    output_queues_full();
    entry_holes();
  endtask

  // ENTRY HOLES
  // With all 16 entries of every sub-bank held, two of them are freed and two new requests must take
  // exactly those two. The pairs are all 55 in which the OR of the two entry numbers names a third entry,
  // which stays held.
  task automatic entry_holes();
    line_t holding[8][16];
    line_t first_lines[8];
    line_t second_lines[8];
    int pair;
    string what;

    // every entry held by a miss
    /*verilator unroll_disable*/
    for (int index = 0; index < 16; index++)
      for (int subbank = 0; subbank < 8; subbank++) begin
        holding[subbank][index] = fresh_line(subbank, 62 + index / 8);
        hold_unblock[holding[subbank][index]] = 1'b1;
        core_request(16 + index, holding[subbank][index], OP_GETS, 0);
        @(stepped);
      end
    settle(800, "entry holes");

    pair = 0;
    /*verilator unroll_disable*/
    for (int second = 1; second < 16; second++)
      for (int first = 0; first < second; first++) begin
        if ((first & ~second) == 0) continue;
        what = $sformatf("entries %0d and %0d freed", first, second);
        /*verilator unroll_disable*/
        for (int subbank = 0; subbank < 8; subbank++) begin
          release_line(holding[subbank][first], 0);
          release_line(holding[subbank][second], 0);
        end
        settle(400, what);
        /*verilator unroll_disable*/
        for (int subbank = 0; subbank < 8; subbank++) begin
          first_lines[subbank] = fresh_line(subbank, 46 + pair / 4);
          second_lines[subbank] = fresh_line(subbank, 46 + pair / 4);
          hold_unblock[first_lines[subbank]] = 1'b1;
          hold_unblock[second_lines[subbank]] = 1'b1;
          core_request(0, first_lines[subbank], OP_GETS, 0);
          @(stepped);
        end
        /*verilator unroll_disable*/
        for (int subbank = 0; subbank < 8; subbank++) begin
          core_request(1, second_lines[subbank], OP_GETS, 0);
          @(stepped);
        end
        wait_all(0, first_lines, 200);
        wait_all(1, second_lines, 200);
        /*verilator unroll_disable*/
        for (int subbank = 0; subbank < 8; subbank++) begin
          expect_result(0, first_lines[subbank], OP_DATAE, what);
          expect_result(1, second_lines[subbank], OP_DATAE, what);
          holding[subbank][first] = first_lines[subbank];
          holding[subbank][second] = second_lines[subbank];
        end
        settle(400, what);
        pair++;
      end
    if (pair != 55) fail($sformatf("entry holes: %0d pairs", pair));

    release_unblocks();
    drain(800);
  endtask

  // OUTPUT QUEUES
  // While the mesh stop holds one network, every sub-bank fills its landing register and output queue
  // on that network. Each request must still get exactly one intact answer once the network drains.
  task automatic output_queues_full();
    line_t cached[8][6];
    line_t shared_lines[8][2];
    line_t requests[8][6];
    line_t waiting[4][8];
    line_t kept[8];
    int sent_before;

    // six dirty valid lines per sub-bank, read again while responses are held
    /*verilator unroll_disable*/
    for (int index = 0; index < 6; index++)
      for (int subbank = 0; subbank < 8; subbank++) begin
        cached[subbank][index] = fresh_line(subbank, 8 + index);
        core_request(index, cached[subbank][index], OP_GETM, 0);
        @(stepped);
      end
    drain(800);
    /*verilator unroll_disable*/
    for (int index = 0; index < 6; index++)
      for (int subbank = 0; subbank < 8; subbank++) begin
        core_write(index, cached[subbank][index]);
        core_evict(index, cached[subbank][index], 0);
      end
    drain(800);

    // four requests per sub-bank wait, one in each wait buffer slot, behind open transactions on their lines
    /*verilator unroll_disable*/
    for (int subbank = 0; subbank < 8; subbank++) begin
      /*verilator unroll_disable*/
      for (int slot = 0; slot < 4; slot++) begin
        waiting[slot][subbank] = fresh_line(subbank, 14 + slot);
        hold_unblock[waiting[slot][subbank]] = 1'b1;
        core_request(14, waiting[slot][subbank], OP_GETS, 0);
      end
      kept[subbank] = fresh_line(subbank, 18);
      hold_unblock[kept[subbank]] = 1'b1;
      core_request(15, kept[subbank], OP_GETS, 0);
      @(stepped);
    end
    settle(400, "waiting requests");
    /*verilator unroll_disable*/
    for (int slot = 0; slot < 4; slot++)
      for (int subbank = 0; subbank < 8; subbank++) begin
        core_request(16, waiting[slot][subbank], OP_GETS, 0);
        @(stepped);
      end
    cycles(20);

    hold_output[NET_RSP] = 1'b1;
    sent_before = stop_received[NET_RSP];
    /*verilator unroll_disable*/
    for (int index = 0; index < 6; index++)
      for (int subbank = 0; subbank < 8; subbank++) begin
        core_request(8 + index, cached[subbank][index], OP_GETS, 0);
        @(stepped);
      end
    cycles(150);
    if (stop_received[NET_RSP] - sent_before != STOP_DEPTH)
      fail($sformatf("%0d responses left with %0d credits", stop_received[NET_RSP] - sent_before, STOP_DEPTH));

    // The waiting requests are set free from the last slot to the first, so that each in turn is the
    // first one ready. It has no response space while a PutE for a line whose transaction stays open is
    // looked up, and that PutE must not hold it up once space returns.
    /*verilator unroll_disable*/
    for (int slot = 3; slot >= 0; slot--) begin
      /*verilator unroll_disable*/
      for (int subbank = 0; subbank < 8; subbank++) release_line(waiting[slot][subbank], 0);
      cycles(20);
      /*verilator unroll_disable*/
      for (int subbank = 0; subbank < 8; subbank++)
        send_to_slice(NET_RSP, 17, response_flit(OP_PUTE, 17, junk8(), kept[subbank], junk8(), '0), 0);
      cycles(20);
    end
    hold_output[NET_RSP] = 1'b0;
    /*verilator unroll_disable*/
    for (int slot = 0; slot < 4; slot++) begin
      wait_all(16, waiting[slot], 400);
      /*verilator unroll_disable*/
      for (int subbank = 0; subbank < 8; subbank++)
        expect_result(16, waiting[slot][subbank], OP_DATAS, "request made ready while responses are held");
    end
    release_unblocks();
    drain(800);

    // Misses, some evicting a shared line with an Inv and a MemRead together, while requests are held.
    // Each round puts the pairs at other places in the queues.
    set_way_mask(8'h01);
    /*verilator unroll_disable*/
    for (int round = 0; round < 3; round++) begin
      /*verilator unroll_disable*/
      for (int sharer = 0; sharer < 2; sharer++) begin
        /*verilator unroll_disable*/
        for (int subbank = 0; subbank < 8; subbank++)
          for (int pair = 0; pair < 2; pair++) begin
            if (sharer == 0) shared_lines[subbank][pair] = fresh_line(subbank, 20 + 2 * round + pair);
            core_request(sharer, shared_lines[subbank][pair], OP_GETS, 0);
            @(stepped);
          end
        drain(600);
      end
      /*verilator unroll_disable*/
      for (int subbank = 0; subbank < 8; subbank++)
        for (int index = 0; index < 6; index++) begin
          int position;
          position = (index + round + subbank) % 6;
          if (position < 2) requests[subbank][index] = fresh_line(subbank, set_of(shared_lines[subbank][position]));
          else requests[subbank][index] = fresh_line(subbank, 30 + 4 * round + position - 2);
        end
      hold_output[NET_REQ] = 1'b1;
      sent_before = stop_received[NET_REQ];
      /*verilator unroll_disable*/
      for (int index = 0; index < 6; index++)
        for (int subbank = 0; subbank < 8; subbank++) begin
          core_request(2, requests[subbank][index], OP_GETS, 0);
          @(stepped);
        end
      cycles(150);
      if (stop_received[NET_REQ] - sent_before != STOP_DEPTH)
        fail($sformatf("round %0d: %0d requests left with %0d credits", round, stop_received[NET_REQ] - sent_before, STOP_DEPTH));
      hold_output[NET_REQ] = 1'b0;
      drain(1000);
    end
    set_way_mask(8'hFF);
  endtask

  // RACES
  task automatic test_races();
    line_t line;
    line_t other;
    line_t hits[6];
    int mark;
    longint data_cycle;
    // The answer sweep makes this run about 33,000 cycles long.
    if (!$test$plusargs("cycles=")) cycle_limit = 80000;
    bring_up();

    // a writeback in each cycle around a competing request
    /*verilator unroll_disable*/
    for (int offset = -3; offset <= 3; offset++) begin
      /*verilator unroll_disable*/
      for (int variant = 0; variant < 2; variant++) begin
        line = fresh_line((offset + 3) % 8, 2 + variant);
        make_owned(1, line, variant == 0);
        @(stepped);
        if (offset < 0) begin
          core_evict(1, line, 0);
          cycles(-offset);
          core_request(2, line, variant == 0 ? OP_GETM : OP_GETS, 0);
        end
        else begin
          core_request(2, line, variant == 0 ? OP_GETM : OP_GETS, 0);
          cycles(offset);
          core_evict(1, line, 0);
        end
        wait_answer(2, line, 300);
        drain(300);
      end
    end

    // RecallAbsent before and after the writeback
    /*verilator unroll_disable*/
    for (int variant = 0; variant < 4; variant++) begin
      line = fresh_line(variant, 6);
      make_owned(3, line, variant < 2);
      answer_fixed[3] = variant % 2 == 0 ? 0 : 40;
      mark = seen.size();
      core_evict(3, line, variant % 2 == 0 ? 40 : 6);
      core_request(4, line, OP_GETM, 0);
      wait_answer(4, line, 400);
      expect_seen(mark, NET_REQ, OP_RECALLI, 3, line, 1, "RecallAbsent race");
      data_cycle = first_seen(mark, NET_RSP, OP_DATAM, line);
      if (data_cycle <= last_sent(mark, NET_RSP, variant < 2 ? OP_PUTM : OP_PUTE, 3)
          || data_cycle <= last_sent(mark, NET_UNB, OP_RECALLABSENT, 3))
        fail("DataM before both RecallAbsent and the writeback arrived");
      answer_fixed.delete();
      drain(300);
    end

    // a dirty victim requested again in the next cycles, memory serving reads ahead of writes
    set_way_mask(8'h01);
    memory_read_min = 1;
    memory_read_max = 2;
    memory_write_min = 40;
    memory_write_max = 50;
    /*verilator unroll_disable*/
    for (int gap = 1; gap <= 4; gap++) begin
      line = fresh_line(gap, empty_set());
      other = make_line(gap, set_of(line), 24'(next_upper * 24'h5A3 + 24'h1), slice_id, 1'b0);
      next_upper++;
      make_valid(5, line);
      mark = seen.size();
      @(stepped);
      core_request(6, other, OP_GETS, 0);
      cycles(gap);
      core_request(7, line, OP_GETM, 0);
      wait_answer(6, other, 400);
      wait_answer(7, line, 600);
      expect_seen(mark, NET_RSP, OP_WBDATA, 32, line, 1, "dirty victim requested again");
      expect_seen(mark, NET_REQ, OP_MEMREAD, 32, line, 1, "dirty victim requested again");
      drain(400);
    end
    set_way_mask(8'hFF);
    memory_write_min = 2;
    memory_write_max = 2;

    // read hits in one sub-bank behind a GetM that waits for InvAcks
    line = fresh_line(4, 12);
    make_shared(8, 9, 10, line);
    /*verilator unroll_disable*/
    for (int index = 0; index < 6; index++) begin
      hits[index] = fresh_line(4, 13 + index);
      make_shared(11, 12, -1, hits[index]);
    end
    drain(200);
    answer_fixed[8] = 120;
    answer_fixed[9] = 120;
    answer_fixed[10] = 120;
    mark = seen.size();
    core_request(13, line, OP_GETM, 0);
    cycles(6);
    /*verilator unroll_disable*/
    for (int index = 0; index < 6; index++) begin
      core_request(14 + index, hits[index], OP_GETS, 0);
      cycles(4);
    end
    /*verilator unroll_disable*/
    for (int index = 0; index < 6; index++) begin
      wait_answer(14 + index, hits[index], 100);
      expect_hit_latency(14 + index, hits[index], "read hit behind a GetM on a shared line");
    end
    wait_answer(13, line, 400);
    if (first_seen(mark, NET_RSP, OP_DATAM, line) <= last_sent(mark, NET_UNB, OP_INVACK, 10)) fail("DataM before the last InvAck");
    answer_fixed.delete();
    drain(400);

    entry_sweep();
    core_reset(8, 0);
    wait_ready();
    answer_sweep();
  endtask

  // ENTRY SWEEP
  // Read hits whose Unblocks are held keep a growing number of entries open in every sub-bank, so that the
  // cases of each round run on other transaction entries. Sets 0 to 61 take the cases and sets 62 and 63
  // the held lines.
  task automatic entry_sweep();
    line_t holders[8][15];
    line_t evicted[8];
    line_t filler[8];
    line_t recalled[8];
    line_t incoming[8];
    line_t returning[8];
    line_t alike[8];
    line_t waiting[8];
    logic [23:0] upper;
    int mark;
    string what;

    // held lines, valid and clean
    /*verilator unroll_disable*/
    for (int index = 0; index < 15; index++)
      for (int subbank = 0; subbank < 8; subbank++) begin
        holders[subbank][index] = fresh_line(subbank, 62 + index / 8);
        core_request(16 + index, holders[subbank][index], OP_GETS, 0);
        @(stepped);
      end
    drain(800);
    /*verilator unroll_disable*/
    for (int index = 0; index < 15; index++)
      for (int subbank = 0; subbank < 8; subbank++) core_evict(16 + index, holders[subbank][index], 0);
    drain(800);
    set_way_mask(8'h01);

    /*verilator unroll_disable*/
    for (int round = 0; round < 16; round++) begin
      what = $sformatf("entry sweep round %0d", round);

      // dirty valid lines to evict, owned lines to recall
      /*verilator unroll_disable*/
      for (int subbank = 0; subbank < 8; subbank++) begin
        evicted[subbank] = fresh_line(subbank, round);
        filler[subbank] = fresh_line(subbank, round);
        recalled[subbank] = fresh_line(subbank, 16 + round);
        incoming[subbank] = fresh_line(subbank, 16 + round);
        returning[subbank] = fresh_line(subbank, 32 + round);
        core_request(3, evicted[subbank], OP_GETM, 0);
        core_request(4, recalled[subbank], OP_GETM, 0);
        core_request(6, returning[subbank], OP_GETM, 0);
      end

      // lines of one tag across the sub-banks, and lines to wait on
      if (round < 14) begin
        upper = 24'(next_upper * 24'h5A3 + 24'h1);
        next_upper++;
        /*verilator unroll_disable*/
        for (int subbank = 0; subbank < 8; subbank++) begin
          alike[subbank] = make_line(subbank, 48 + round, upper, slice_id, hash_active_model);
          waiting[subbank] = fresh_line(subbank, 48 + round);
          core_request(7, alike[subbank], OP_GETM, 0);
        end
      end
      drain(600);
      /*verilator unroll_disable*/
      for (int subbank = 0; subbank < 8; subbank++) begin
        core_write(3, evicted[subbank]);
        core_evict(3, evicted[subbank], 0);
        core_write(4, recalled[subbank]);
        core_write(6, returning[subbank]);
        if (round < 14) begin
          core_write(7, alike[subbank]);
          core_evict(7, alike[subbank], 0);
        end
      end
      drain(600);

      // hold the lowest entries
      /*verilator unroll_disable*/
      for (int index = 0; index < round; index++)
        for (int subbank = 0; subbank < 8; subbank++) begin
          hold_unblock[holders[subbank][index]] = 1'b1;
          core_request(16 + index, holders[subbank][index], OP_GETS, 0);
          @(stepped);
        end
      settle(800, what);

      // A dirty victim requested again while its WbData waits for MemWrAck. In the last round the filler
      // takes the sixteenth entry, and a request that finds no entry for 16 cycles may be answered with
      // Retry, so that round leaves this case out.
      if (round < 15) begin
        memory_write_min = 80;
        memory_write_max = 80;
        mark = seen.size();
        /*verilator unroll_disable*/
        for (int subbank = 0; subbank < 8; subbank++) begin
          core_request(1, filler[subbank], OP_GETS, 0);
          @(stepped);
        end
        set_way_mask(8'h03);
        /*verilator unroll_disable*/
        for (int subbank = 0; subbank < 8; subbank++) core_request(2, evicted[subbank], OP_GETM, 0);
        memory_write_min = 2;
        memory_write_max = 2;
        wait_all(1, filler, 300);
        wait_all(2, evicted, 400);
        /*verilator unroll_disable*/
        for (int subbank = 0; subbank < 8; subbank++) begin
          expect_result(1, filler[subbank], OP_DATAE, what);
          expect_result(2, evicted[subbank], OP_DATAM, what);
          expect_seen(mark, NET_RSP, OP_WBDATA, 32, evicted[subbank], 1, what);
          expect_seen(mark, NET_REQ, OP_MEMREAD, 32, evicted[subbank], 1, what);
        end
        set_way_mask(8'h01);
        settle(400, what);
      end

      // An owned victim whose owner's PutM crosses the RecallI. Read hits to the lines of one tag follow
      // the misses, so that in every sub-bank the last lookup before the PutM arrives is a hit.
      mark = seen.size();
      /*verilator unroll_disable*/
      for (int subbank = 0; subbank < 8; subbank++) begin
        core_evict(4, recalled[subbank], 25);
        core_request(5, incoming[subbank], OP_GETS, 0);
        @(stepped);
      end
      if (round < 14) begin
        cycles(2);
        /*verilator unroll_disable*/
        for (int subbank = 0; subbank < 8; subbank++) begin
          hold_unblock[alike[subbank]] = 1'b1;
          core_request(8, alike[subbank], OP_GETS, 0);
          @(stepped);
        end
      end
      wait_all(5, incoming, 400);
      /*verilator unroll_disable*/
      for (int subbank = 0; subbank < 8; subbank++) begin
        expect_result(5, incoming[subbank], OP_DATAE, what);
        expect_seen(mark, NET_REQ, OP_RECALLI, 4, recalled[subbank], 1, what);
        expect_seen(mark, NET_RSP, OP_WBDATA, 32, recalled[subbank], 1, what);
        expect_seen(mark, NET_REQ, OP_MEMREAD, 32, incoming[subbank], 1, what);
        if (first_seen(mark, NET_REQ, OP_MEMREAD, incoming[subbank]) <= sent_cycle(mark, NET_RSP, OP_PUTM, recalled[subbank]))
          fail($sformatf("%s: MemRead of line %h before the victim's PutM arrived", what, incoming[subbank]));
      end
      settle(400, what);

      // the requester's own line, with its PutM late
      mark = seen.size();
      /*verilator unroll_disable*/
      for (int subbank = 0; subbank < 8; subbank++) begin
        core_evict(6, returning[subbank], 25);
        core_request(6, returning[subbank], OP_GETS, 0);
        @(stepped);
      end
      wait_all(6, returning, 400);
      /*verilator unroll_disable*/
      for (int subbank = 0; subbank < 8; subbank++) begin
        expect_result(6, returning[subbank], OP_DATAE, what);
        expect_seen(mark, NET_REQ, OP_RECALLI, 6, returning[subbank], 1, what);
        if (first_seen(mark, NET_RSP, OP_DATAE, returning[subbank]) <= sent_cycle(mark, NET_RSP, OP_PUTM, returning[subbank]))
          fail($sformatf("%s: DataE of line %h before its PutM arrived", what, returning[subbank]));
      end
      settle(400, what);

      // A miss that finds the set's only allowed way held waits for that transaction, in the third wait
      // buffer slot behind two requests for a line whose transaction stays open. With a second way
      // allowed, another core's request for the missing line opens a transaction, whose Unblock is
      // released one cycle after the first one, so that it closes in the cycle the waiting miss is replayed.
      if (round < 14) begin
        /*verilator unroll_disable*/
        for (int subbank = 0; subbank < 8; subbank++) begin
          hold_unblock[returning[subbank]] = 1'b1;
          core_request(11, returning[subbank], OP_GETS, 0);
          @(stepped);
        end
        wait_all(11, returning, 300);
        /*verilator unroll_disable*/
        for (int subbank = 0; subbank < 8; subbank++) begin
          core_request(12, returning[subbank], OP_GETS, 0);
          core_request(13, returning[subbank], OP_GETS, 4);
          core_request(9, waiting[subbank], OP_GETS, 10);
          @(stepped);
        end
        cycles(20);
        set_way_mask(8'h03);
        /*verilator unroll_disable*/
        for (int subbank = 0; subbank < 8; subbank++) begin
          hold_unblock[waiting[subbank]] = 1'b1;
          core_request(10, waiting[subbank], OP_GETS, 0);
          @(stepped);
        end
        wait_all(10, waiting, 300);
        cycles(10);
        /*verilator unroll_disable*/
        for (int subbank = 0; subbank < 8; subbank++) begin
          release_line(alike[subbank], 4 * subbank);
          release_line(waiting[subbank], 4 * subbank + 1);
        end
        wait_all(9, waiting, 400);
        /*verilator unroll_disable*/
        for (int subbank = 0; subbank < 8; subbank++) begin
          expect_result(10, waiting[subbank], OP_DATAE, what);
          expect_result(9, waiting[subbank], OP_DATAS, what);
          release_line(returning[subbank], 0);
        end
        wait_all(12, returning, 300);
        wait_all(13, returning, 300);
        set_way_mask(8'h01);
        settle(400, what);
      end

      // give the held entries back
      release_unblocks();
      drain(400);
      /*verilator unroll_disable*/
      for (int index = 0; index < round; index++)
        for (int subbank = 0; subbank < 8; subbank++) core_evict(16 + index, holders[subbank][index], 0);
      drain(800);
    end
    set_way_mask(8'hFF);
  endtask

  // ANSWER SWEEP
  // A second sweep of the transaction entries, started after a core reset so that every set is empty and the
  // misses of round r fill set r from way 0: a valid line, a line shared by cores 1 to 31, a line that core 31
  // owns and a line that core 30 owns. Held read hits keep the lowest r entries open, so that the cases of
  // round r run on entry r.
  task automatic answer_sweep();
    line_t holders[8][15];
    line_t valid[16][8];
    line_t shared[16][8];
    line_t owned[16][8];
    line_t partner[16][8];
    line_t incoming[16][8];
    line_t round_lines[8];
    line_t partner_lines[8];
    bit read_done[8];
    int reads_left;
    longint next_read;
    longint latency;
    int mark;
    string what;
    set_way_mask(8'hFF);

    // held lines, valid and clean
    /*verilator unroll_disable*/
    for (int index = 0; index < 15; index++)
      for (int subbank = 0; subbank < 8; subbank++) begin
        holders[subbank][index] = fresh_line(subbank, 62 + index / 8);
        core_request(16 + index, holders[subbank][index], OP_GETS, 0);
        @(stepped);
      end
    drain(800);
    /*verilator unroll_disable*/
    for (int index = 0; index < 15; index++)
      for (int subbank = 0; subbank < 8; subbank++) core_evict(16 + index, holders[subbank][index], 0);
    drain(800);

    // The sharers ask one line a cycle, so each line sees a request every 128 cycles and none waits.
    /*verilator unroll_disable*/
    for (int round = 0; round < 16; round++)
      for (int subbank = 0; subbank < 8; subbank++) begin
        valid[round][subbank] = fresh_line(subbank, round);
        shared[round][subbank] = fresh_line(subbank, round);
        owned[round][subbank] = fresh_line(subbank, round);
        partner[round][subbank] = fresh_line(subbank, round);
        incoming[round][subbank] = fresh_line(subbank, round);
        core_request(0, valid[round][subbank], OP_GETS, 0);
        @(stepped);
      end
    drain(800);
    /*verilator unroll_disable*/
    for (int core = 1; core < 32; core++)
      for (int round = 0; round < 16; round++)
        for (int subbank = 0; subbank < 8; subbank++) begin
          if (core == 1) core_evict(0, valid[round][subbank], 0);
          core_request(core, shared[round][subbank], OP_GETS, 0);
          @(stepped);
        end
    drain(800);
    /*verilator unroll_disable*/
    for (int round = 0; round < 16; round++)
      for (int subbank = 0; subbank < 8; subbank++) begin
        core_request(31, owned[round][subbank], OP_GETM, 0);
        @(stepped);
        core_request(30, partner[round][subbank], OP_GETM, 0);
        @(stepped);
      end
    drain(800);
    /*verilator unroll_disable*/
    for (int round = 0; round < 16; round++)
      for (int subbank = 0; subbank < 8; subbank++) begin
        core_write(31, owned[round][subbank]);
        core_write(30, partner[round][subbank]);
      end

    /*verilator unroll_disable*/
    for (int round = 0; round < 16; round++) begin
      what = $sformatf("answer sweep round %0d", round);

      // hold the lowest entries
      /*verilator unroll_disable*/
      for (int index = 0; index < round; index++)
        for (int subbank = 0; subbank < 8; subbank++) begin
          hold_unblock[holders[subbank][index]] = 1'b1;
          core_request(16 + index, holders[subbank][index], OP_GETS, 0);
          @(stepped);
        end
      settle(800, what);

      // A GetM on the shared line sends 31 Invs, whose InvAcks come 60 cycles late. A read hit to the valid
      // line of the same set, made once the last Inv has left, must not wait for them, and the DataM must.
      // In round 15 no entry is left for the read, which is answered with Retry after 16 cycles, so 16
      // cycles later than a read hit.
      set_way_mask(8'h01);
      /*verilator unroll_disable*/
      for (int core = 1; core < 32; core++) answer_fixed[core] = 60;
      mark = seen.size();
      /*verilator unroll_disable*/
      for (int subbank = 0; subbank < 8; subbank++) begin
        round_lines[subbank] = shared[round][subbank];
        read_done[subbank] = 1'b0;
        core_request(0, shared[round][subbank], OP_GETM, 0);
        @(stepped);
      end
      reads_left = 8;
      next_read = cycle;
      /*verilator unroll_disable*/
      for (int wait_cycle = 0; wait_cycle < 400 && reads_left > 0; wait_cycle++) begin
        @(stepped);
        /*verilator unroll_disable*/
        for (int subbank = 0; subbank < 8; subbank++)
          if (!read_done[subbank] && cycle >= next_read && count_seen(mark, NET_REQ, OP_INV, -1, shared[round][subbank]) == 31) begin
            core_request(16, valid[round][subbank], OP_GETS, 0);
            read_done[subbank] = 1'b1;
            reads_left--;
            next_read = cycle + 2;
          end
      end
      /*verilator unroll_disable*/
      for (int subbank = 0; subbank < 8; subbank++) begin
        expect_seen(mark, NET_REQ, OP_INV, -1, shared[round][subbank], 31, what);
        wait_answer(16, valid[round][subbank], 100);
        if (round < 15) begin
          expect_result(16, valid[round][subbank], OP_DATAE, what);
          expect_hit_latency(16, valid[round][subbank], $sformatf("%s, read hit beside a GetM waiting for InvAcks", what));
        end
        else begin
          expect_result(16, valid[round][subbank], OP_RETRY, what);
          latency = -1;
          if (latency_of.exists(key(16, valid[round][subbank]))) latency = latency_of[key(16, valid[round][subbank])];
          if (latency < 25 || latency > 26)
            fail($sformatf("%s: Retry beside a GetM waiting for InvAcks after %0d cycles, expected 25", what, latency));
        end
      end
      wait_all(0, round_lines, 400);
      /*verilator unroll_disable*/
      for (int subbank = 0; subbank < 8; subbank++) expect_result(0, shared[round][subbank], OP_DATAM, what);
      answer_fixed.delete();
      settle(400, what);

      // Two recalls at once. The first one's RecallAbsent comes 60 cycles after its owner's PutM, the
      // second one's RecallAbsent arrives in between. In round 15 the second recall takes entry 14,
      // whose held read is given back first.
      if (round == 15) begin
        /*verilator unroll_disable*/
        for (int subbank = 0; subbank < 8; subbank++) release_line(holders[subbank][14], 0);
        settle(400, what);
      end
      answer_fixed[31] = 60;
      answer_fixed[30] = 20;
      mark = seen.size();
      /*verilator unroll_disable*/
      for (int subbank = 0; subbank < 8; subbank++) begin
        round_lines[subbank] = owned[round][subbank];
        partner_lines[subbank] = partner[round][subbank];
        if (round == 15) begin
          core_evict(30, partner[round][subbank], 30);
          core_request(3, partner[round][subbank], OP_GETM, 0);
          @(stepped);
        end
        core_evict(31, owned[round][subbank], 8);
        core_request(0, owned[round][subbank], OP_GETM, 0);
        @(stepped);
      end
      if (round < 15) begin
        /*verilator unroll_disable*/
        for (int subbank = 0; subbank < 8; subbank++) begin
          core_evict(30, partner[round][subbank], 30);
          core_request(3, partner[round][subbank], OP_GETM, 0);
          @(stepped);
        end
      end
      wait_all(0, round_lines, 400);
      wait_all(3, partner_lines, 400);
      /*verilator unroll_disable*/
      for (int subbank = 0; subbank < 8; subbank++) begin
        expect_result(0, owned[round][subbank], OP_DATAM, what);
        expect_result(3, partner[round][subbank], OP_DATAM, what);
        expect_seen(mark, NET_REQ, OP_RECALLI, 31, owned[round][subbank], 1, what);
        expect_seen(mark, NET_REQ, OP_RECALLI, 30, partner[round][subbank], 1, what);
      end
      answer_fixed.delete();
      settle(400, what);
      if (round == 15) begin
        /*verilator unroll_disable*/
        for (int subbank = 0; subbank < 8; subbank++) core_evict(30, holders[subbank][14], 0);
        settle(400, what);
        /*verilator unroll_disable*/
        for (int subbank = 0; subbank < 8; subbank++) begin
          hold_unblock[holders[subbank][14]] = 1'b1;
          core_request(30, holders[subbank][14], OP_GETS, 0);
          @(stepped);
        end
        settle(400, what);
      end

      // The first recalled line, now valid and dirty, is the victim of a miss and is requested again while
      // its WbData waits 80 cycles for MemWrAck.
      /*verilator unroll_disable*/
      for (int subbank = 0; subbank < 8; subbank++) begin
        core_write(0, owned[round][subbank]);
        core_evict(0, owned[round][subbank], 0);
      end
      settle(400, what);
      set_way_mask(8'h04);
      memory_write_min = 80;
      memory_write_max = 80;
      mark = seen.size();
      /*verilator unroll_disable*/
      for (int subbank = 0; subbank < 8; subbank++) begin
        round_lines[subbank] = incoming[round][subbank];
        core_request(1, incoming[round][subbank], OP_GETS, 0);
        @(stepped);
      end
      set_way_mask(8'h24);
      /*verilator unroll_disable*/
      for (int subbank = 0; subbank < 8; subbank++) core_request(2, owned[round][subbank], OP_GETM, 0);
      memory_write_min = 2;
      memory_write_max = 2;
      wait_all(1, round_lines, 300);
      /*verilator unroll_disable*/
      for (int subbank = 0; subbank < 8; subbank++) begin
        round_lines[subbank] = owned[round][subbank];
        expect_result(1, incoming[round][subbank], OP_DATAE, what);
      end
      wait_all(2, round_lines, 400);
      /*verilator unroll_disable*/
      for (int subbank = 0; subbank < 8; subbank++) begin
        expect_result(2, owned[round][subbank], OP_DATAM, what);
        expect_seen(mark, NET_RSP, OP_WBDATA, 32, owned[round][subbank], 1, what);
        expect_seen(mark, NET_REQ, OP_MEMREAD, 32, owned[round][subbank], 1, what);
      end
      settle(400, what);

      // give the held entries back
      release_unblocks();
      drain(400);
      /*verilator unroll_disable*/
      for (int index = 0; index < round; index++)
        for (int subbank = 0; subbank < 8; subbank++) core_evict(16 + index, holders[subbank][index], 0);
      drain(800);
    end
    set_way_mask(8'hFF);
  endtask

  // CREDITS
  // The slice and the mesh stop leave the tile reset up to four cycles apart. Each must still see every credit.
  task automatic test_credits();
    line_t lines[10];
    logic [3:0] answer;
    bring_up();
    /*verilator unroll_disable*/
    for (int offset = -4; offset <= 4; offset++) begin
      core_reset(8 + random_below(4), offset);
      wait_ready();
      if (offset % 4 != 0) begin
        /*verilator unroll_disable*/
        for (int index = 0; index < 3; index++) expect_answer(index, fresh_line(index, 1), OP_DATAE, "after reset");
        continue;
      end

      // only eight MemReads leave while the mesh stop holds its queue
      hold_output = '{1'b1, 1'b1};
      stop_received = '{0, 0};
      /*verilator unroll_disable*/
      for (int index = 0; index < 10; index++) begin
        lines[index] = fresh_line(index % 8, 2 + index / 8);
        core_request(index, lines[index], OP_GETS, 0);
      end
      cycles(80);
      if (stop_received[NET_REQ] != STOP_DEPTH) fail($sformatf("offset %0d: %0d MemReads with eight credits", offset, stop_received[NET_REQ]));

      // and only eight DataE
      hold_output[NET_REQ] = 1'b0;
      cycles(120);
      if (stop_received[NET_RSP] != STOP_DEPTH) fail($sformatf("offset %0d: %0d DataE with eight credits", offset, stop_received[NET_RSP]));
      hold_output[NET_RSP] = 1'b0;
      drain(600);
    end
  endtask

  // RESETS
  task automatic check_recovered(string what);
    line_t line;
    /*verilator unroll_disable*/
    for (int index = 0; index < 4; index++) begin
      line = fresh_line(random_below(8), 50 + index);
      expect_answer(random_below(32), line, OP_DATAE, what);
    end
  endtask

  task automatic start_traffic();
    into_slice_max = '{4, 8, 8};
    transit_max = 6;
    memory_read_min = 4;
    memory_read_max = 20;
    memory_write_min = 4;
    memory_write_max = 30;
    answer_max = 10;
    unblock_max = 10;
    request_percent = 50;
    random_traffic = 1'b1;
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    line_t cached[$];
    int mark;
    bring_up();
    /*verilator unroll_disable*/
    for (int subbank = 0; subbank < 8; subbank++)
      for (int tag = 0; tag < 4; tag++) pool.push_back(fresh_line(subbank, 2 + tag));
    register_write(REG_WAY_MASK, 32'h7E, 4'hF, 0, RESP_OKAY);
    register_write(REG_HASH_SELECT, 32'h0, 4'hF, 0, RESP_OKAY);

    // core reset alone in mid-traffic, with a register read under way
    start_traffic();
    cycles(150);
    foreach (pool[index]) if (state_of(0, pool[index]) != CORE_I || state_of(1, pool[index]) != CORE_I) cached.push_back(pool[index]);
    fork
      u_axil.read(REG_EVT_REQUESTS, data, response, completed);
      begin
        cycles(1 + random_below(3));
        assert_core_reset();
        random_traffic = 1'b0;
      end
    join
    if (completed) fail("a register read completed across the core reset");
    cycles(8 + random_below(8));
    release_core_reset(0);

    // a register access in the first cycle after the reset
    fork
      register_check(REG_WAY_MASK, 32'h7E, "WAY_MASK kept through the core reset");
      wait_ready();
    join
    register_check(REG_EVT_REQUESTS, 32'h0, "EVT_REQUESTS after the core reset");

    // a request in the first cycle with a credit, to a line that was cached before the reset
    if (cached.size() == 0) cached.push_back(pool[0]);
    mark = seen.size();
    expect_answer(2, cached[0], OP_DATAE, "first request after the core reset");
    expect_seen(mark, NET_REQ, OP_MEMREAD, 32, cached[0], 1, "line cached before the core reset");
    drain(400);

    // lite reset alone in mid-traffic, with a register write under way
    start_traffic();
    cycles(100);
    fork
      u_axil.write(REG_WAY_MASK, 32'h0F, 4'hF, 1, response, completed);
      begin
        cycles(1);
        assert_lite_reset();
      end
    join
    cycles(8 + random_below(8));
    release_lite_reset();
    register_check(REG_WAY_MASK, 32'hFF, "WAY_MASK after the lite reset");
    register_check(REG_HASH_ACTIVE, 32'(hash_active_model), "HASH_ACTIVE kept through the lite reset");
    cycles(100);
    drain(2000);

    // minimum lengths from a random start, alone and together
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 6; trial++) begin
      start_traffic();
      cycles(random_range(20, 120));
      @(stepped);
      if (trial % 3 != 1) begin
        assert_core_reset();
        random_traffic = 1'b0;
      end
      if (trial % 3 != 0) assert_lite_reset();
      cycles(8);
      if (trial % 3 != 1) release_core_reset(0);
      if (trial % 3 != 0) release_lite_reset();
      if (trial % 3 == 1) begin
        cycles(60);
        drain(2000);
      end
      else begin
        wait_ready();
      end
      check_recovered("after minimum resets");
    end

    // a reset in each cycle of a counter read, the clk to lite_clk transfer
    /*verilator unroll_disable*/
    for (int kind = 0; kind < 3; kind++)
      for (int delay = 0; delay < 6; delay++) begin
        longint edge_before;
        edge_before = u_axil.ar_edge;
        fork
          u_axil.read(REG_EVT_RESPONSES, data, response, completed);
          begin
            while (u_axil.ar_edge == edge_before && u_axil.arvalid) @(stepped);
            cycles(delay);
            if (kind != 1) assert_core_reset();
            if (kind != 0) assert_lite_reset();
          end
        join
        cycles(8);
        if (kind != 1) release_core_reset(0);
        if (kind != 0) release_lite_reset();
        if (kind != 1) wait_ready();
        else cycles(12);
        register_check(REG_EVT_RESPONSES, 32'(count_responses), "EVT_RESPONSES after a reset during a read");
        check_recovered("after a reset during a register read");
        drain(300);
      end
    drain(600);
  endtask

  // WAIT ORDER
  // Cores 8 to 31 keep one line blocked, so that its requests are parked in the sub-bank's wait buffer or
  // refused with Retry while the buffer is full. Core 5 asks for ownership of that line, or in case 2 for
  // another line of its set, which can take only the busy line's way.
  task automatic wait_case(string name, logic [3:0] opcode, int period, bit other_line, int getm_delay);
    line_t line;
    line_t target;
    int set;
    longint stream_end;
    logic [31:0] misses_start;
    logic [31:0] misses_end;
    set = empty_set();
    line = fresh_line(2, set);
    target = other_line ? fresh_line(2, set) : line;
    if (other_line) set_way_mask(8'h01);
    /*verilator unroll_disable*/
    for (int core = 0; core < 32; core++) returns_owned[core] = opcode == OP_GETM && core >= 8;
    start_watch(name);

    // shared by cores 0 and 1
    core_request(0, line, OP_GETS, 0);
    wait_answer(0, line, 600);
    expect_result(0, line, OP_DATAE, $sformatf("waitorder case %s, first reader", name));
    core_request(1, line, OP_GETS, 0);
    wait_answer(1, line, 600);
    expect_result(1, line, OP_DATAS, $sformatf("waitorder case %s, second reader", name));
    register_read(REG_EVT_MISSES, misses_start, RESP_OKAY);

    // stream, with core 5 joining it
    stream_line = line;
    stream_opcode = opcode;
    stream_period = period;
    stream_core = 8;
    stream_next = cycle;
    stream_on = 1'b1;
    stream_end = cycle + 8200;
    cycles(getm_delay);
    core_request(5, target, OP_GETM, 0);
    while (cycle < stream_end) @(stepped);
    stream_on = 1'b0;

    // every request answered with data
    drain(2000);
    register_read(REG_EVT_MISSES, misses_end, RESP_OKAY);
    finish_watch(longint'(misses_end - misses_start));
    register_check(REG_EVT_REQUESTS, 32'(count_requests), $sformatf("EVT_REQUESTS after waitorder case %s", name));
    register_check(REG_EVT_RESPONSES, 32'(count_responses), $sformatf("EVT_RESPONSES after waitorder case %s", name));
    /*verilator unroll_disable*/
    for (int core = 0; core < 32; core++) returns_owned[core] = 1'b0;
    if (other_line) set_way_mask(8'hFF);
  endtask

  // ROUNDS OF REFUSED REQUESTS
  // Cores 0 and 1 keep two lines of one sub-bank blocked by holding their Unblocks, cores 10 to 13 fill the
  // wait buffer behind them, and core 20 is refused. Nobody sends a refused request again by itself. Each
  // case runs in every sub-bank.
  function automatic void expect_waiting(int core, line_t line, string what);
    if (!pending_op.exists(key(core, line)))
      fail($sformatf("%s: core %0d received %s for line %h, expected no answer yet", what, core,
                     result_op.exists(key(core, line)) ? response_name(result_op[key(core, line)]) : "nothing", line));
  endfunction

  function automatic void expect_data(int core, line_t line, string what);
    logic [3:0] answer;
    answer = 4'h0;
    if (result_op.exists(key(core, line))) answer = result_op[key(core, line)];
    if (!(answer inside {OP_DATAS, OP_DATAE, OP_DATAM}))
      fail($sformatf("%s: core %0d received %s for line %h, expected data", what, core, response_name(answer), line));
  endfunction

  // A recall leaves only after its request was looked up, so the replay has given up its place by then.
  task automatic wait_recall(int mark, int core, line_t line, int limit);
    int wait_cycle;
    /*verilator unroll_disable*/
    for (wait_cycle = 0; wait_cycle < limit; wait_cycle++) begin
      if (count_seen(mark, NET_REQ, OP_RECALLS, core, line) + count_seen(mark, NET_REQ, OP_RECALLI, core, line) != 0) return;
      @(stepped);
    end
    fail($sformatf("no recall to core %0d for line %h after %0d cycles", core, line, limit));
  endtask

  task automatic fill_wait_buffer(line_t line, line_t other, string what);
    hold_unblock[line] = 1'b1;
    hold_unblock[other] = 1'b1;
    expect_answer(0, line, OP_DATAM, $sformatf("%s, owner of the blocked line", what));
    expect_answer(1, other, OP_DATAM, $sformatf("%s, owner of the other line", what));
    /*verilator unroll_disable*/
    for (int core = 10; core < 13; core++) begin
      core_request(core, line, OP_GETS, 0);
      cycles(4);
    end
    core_request(13, other, OP_GETS, 0);
    cycles(30);
    /*verilator unroll_disable*/
    for (int core = 10; core < 13; core++) expect_waiting(core, line, $sformatf("%s, parked", what));
    expect_waiting(13, other, $sformatf("%s, parked", what));
  endtask

  task automatic refuse_core(int core, line_t line, string what);
    core_request(core, line, OP_GETS, 0);
    wait_answer(core, line, 200);
    expect_result(core, line, OP_RETRY, what);
  endtask

  task automatic refuse_beyond_buffer(int subbank, string what, output line_t line, output line_t other);
    line = fresh_line(subbank, empty_set());
    other = fresh_line(subbank, empty_set());
    fill_wait_buffer(line, other, what);
    refuse_core(20, line, $sformatf("%s, beyond a full wait buffer", what));
  endtask

  // Core 20's read of a free line is served while its request for the blocked line is recorded. Only the
  // refused request's own parking or service ends the record, so core 21's blocked request is refused
  // although a place has freed, and core 20's resend takes the kept place.
  task automatic standing_kept(int subbank);
    line_t line;
    line_t other;
    line_t free_line;
    int mark;
    string what;
    what = $sformatf("waitorder case standing kept, sub-bank %0d", subbank);
    refuse_beyond_buffer(subbank, what, line, other);

    free_line = fresh_line(subbank, empty_set());
    core_request(20, free_line, OP_GETS, 0);
    wait_answer(20, free_line, 200);
    expect_result(20, free_line, OP_DATAE, $sformatf("%s, refused core on a free line", what));

    mark = seen.size();
    release_line(other, 0);
    wait_recall(mark, 1, other, 200);
    refuse_core(21, line, $sformatf("%s, blocked request while the kept place waits", what));
    core_request(20, line, OP_GETS, 0);
    cycles(40);
    expect_waiting(20, line, $sformatf("%s, refused core in its kept place", what));

    release_line(line, 0);
    /*verilator unroll_disable*/
    for (int core = 10; core < 13; core++) wait_answer(core, line, 400);
    wait_answer(20, line, 400);
    wait_answer(13, other, 400);
    /*verilator unroll_disable*/
    for (int core = 10; core < 13; core++) expect_data(core, line, $sformatf("%s, parked request", what));
    expect_data(20, line, $sformatf("%s, refused core", what));
    expect_data(13, other, $sformatf("%s, parked request", what));
    drain(600);
  endtask

  // Core 20's blocked request is refused at issue, which opens a round, so core 21's blocked request is
  // refused although a place has freed, and core 20 then takes the kept place.
  task automatic round_kept(int subbank);
    line_t line;
    line_t other;
    int mark;
    string what;
    what = $sformatf("waitorder case round kept, sub-bank %0d", subbank);
    refuse_beyond_buffer(subbank, what, line, other);

    mark = seen.size();
    release_line(other, 0);
    wait_recall(mark, 1, other, 200);
    refuse_core(21, line, $sformatf("%s, blocked request outside the open round", what));
    core_request(20, line, OP_GETS, 0);
    cycles(40);
    expect_waiting(20, line, $sformatf("%s, refused core in its kept place", what));

    release_line(line, 0);
    /*verilator unroll_disable*/
    for (int core = 10; core < 13; core++) wait_answer(core, line, 400);
    wait_answer(20, line, 400);
    wait_answer(13, other, 400);
    /*verilator unroll_disable*/
    for (int core = 10; core < 13; core++) expect_data(core, line, $sformatf("%s, parked request", what));
    expect_data(20, line, $sformatf("%s, refused core", what));
    expect_data(13, other, $sformatf("%s, parked request", what));
    drain(600);
  endtask

  // The requests of cores 11 and 12 are replayed behind core 10's and parked again while core 20's round is
  // open. That must not put them into a round, so once core 20 is parked no round is left.
  task automatic replay_outside_round(int subbank);
    line_t line;
    line_t other;
    int mark;
    string what;
    what = $sformatf("waitorder case parked again, sub-bank %0d", subbank);
    refuse_beyond_buffer(subbank, what, line, other);

    mark = seen.size();
    release_line(line, 0);
    hold_unblock[line] = 1'b1;
    wait_recall(mark, 0, line, 200);
    core_request(20, line, OP_GETS, 0);
    wait_answer(10, line, 200);
    expect_data(10, line, $sformatf("%s, first replay", what));
    cycles(40);
    /*verilator unroll_disable*/
    for (int core = 11; core < 13; core++) expect_waiting(core, line, $sformatf("%s, replay behind a new transaction", what));
    expect_waiting(20, line, $sformatf("%s, refused core in its kept place", what));

    mark = seen.size();
    release_line(other, 0);
    wait_recall(mark, 1, other, 200);
    core_request(21, line, OP_GETS, 0);
    cycles(40);
    expect_waiting(21, line, $sformatf("%s, blocked request with a place free and no round", what));

    release_line(line, 0);
    /*verilator unroll_disable*/
    for (int core = 11; core < 13; core++) wait_answer(core, line, 400);
    wait_answer(20, line, 400);
    wait_answer(21, line, 400);
    wait_answer(13, other, 400);
    /*verilator unroll_disable*/
    for (int core = 11; core < 13; core++) expect_data(core, line, $sformatf("%s, request parked twice", what));
    expect_data(20, line, $sformatf("%s, refused core", what));
    expect_data(21, line, $sformatf("%s, request parked after the round", what));
    expect_data(13, other, $sformatf("%s, parked request", what));
    drain(600);
  endtask

  // With one way allowed and that way held, core 20's miss finds no way and no place. Its Retry opens a
  // round, so core 21's blocked request is refused although a place has freed.
  task automatic no_way_round(int subbank);
    line_t line;
    line_t other;
    line_t missing;
    int set;
    int mark;
    string what;
    what = $sformatf("waitorder case no way, sub-bank %0d", subbank);
    set_way_mask(8'h01);
    set = empty_set();
    line = fresh_line(subbank, set);
    missing = fresh_line(subbank, set);
    other = fresh_line(subbank, empty_set());
    fill_wait_buffer(line, other, what);
    refuse_core(20, missing, $sformatf("%s, miss with no way and no place", what));

    mark = seen.size();
    release_line(other, 0);
    wait_recall(mark, 1, other, 200);
    refuse_core(21, line, $sformatf("%s, blocked request outside the open round", what));

    release_line(line, 0);
    /*verilator unroll_disable*/
    for (int core = 10; core < 13; core++) wait_answer(core, line, 400);
    wait_answer(13, other, 400);
    /*verilator unroll_disable*/
    for (int core = 10; core < 13; core++) expect_data(core, line, $sformatf("%s, parked request", what));
    expect_data(13, other, $sformatf("%s, parked request", what));
    drain(600);
    set_way_mask(8'hFF);
  endtask

  // ENTRIES HELD
  // Core 3 holds every transaction entry but one. With one way allowed, core 0's miss takes the last one and
  // evicts the line that core 2 owns, whose recall answer is slowed so that core 11's request for it is
  // parked behind that entry, after core 10's request for core 0's line. When the entry closes, the older
  // request takes it, so core 11's request must get the 16-cycle Retry, or data when another entry comes
  // back with it.
  task automatic entries_held(int subbank, bit entry_back);
    line_t line;
    line_t victim;
    line_t fill;
    line_t filled[$];
    int set;
    int mark;
    longint retried;
    longint unblocked;
    string what;
    what = $sformatf("waitorder case entries held, sub-bank %0d", subbank);
    if (entry_back) what = $sformatf("waitorder case entry back, sub-bank %0d", subbank);
    set = empty_set();
    line = fresh_line(subbank, set);
    victim = fresh_line(subbank, set);
    make_owned(2, victim, 1'b1);

    // every entry but one held
    /*verilator unroll_disable*/
    for (int entry = 1; entry < TXN_ENTRIES; entry++) begin
      fill = fresh_line(subbank, empty_set());
      filled.push_back(fill);
      hold_unblock[fill] = 1'b1;
      core_request(3, fill, OP_GETS, 0);
    end
    foreach (filled[index]) wait_answer(3, filled[index], 400);
    foreach (filled[index]) expect_data(3, filled[index], $sformatf("%s, held entry", what));
    settle(400, what);

    // last entry, and two requests parked behind it
    set_way_mask(8'h01);
    answer_fixed[2] = 40;
    hold_unblock[line] = 1'b1;
    mark = seen.size();
    core_request(0, line, OP_GETM, 0);
    wait_recall(mark, 2, victim, 200);
    answer_fixed.delete(2);
    core_request(10, line, OP_GETS, 0);
    cycles(4);
    core_request(11, victim, OP_GETS, 0);
    set_way_mask(8'hFF);
    wait_answer(0, line, 400);
    expect_result(0, line, OP_DATAM, $sformatf("%s, last entry", what));
    cycles(40);
    expect_waiting(10, line, $sformatf("%s, request for the line of the last entry", what));
    expect_waiting(11, victim, $sformatf("%s, request for the victim of the last entry", what));

    // blocking entry closes
    mark = seen.size();
    release_line(line, 0);
    hold_unblock[line] = 1'b1;
    if (entry_back) release_line(filled[0], 0);
    wait_answer(10, line, 200);
    expect_data(10, line, $sformatf("%s, older replay", what));
    wait_answer(11, victim, 200);
    cycles(40);
    expect_seen(mark, NET_RSP, OP_RETRY, 11, victim, entry_back ? 0 : 1, what);
    expect_seen(mark, NET_RSP, OP_DATAE, 11, victim, entry_back ? 1 : 0, what);
    retried = first_seen(mark, NET_RSP, OP_RETRY, victim);
    unblocked = last_sent(mark, NET_UNB, OP_UNBLOCK, 0);
    if (retried >= 0 && retried - unblocked < 16)
      fail($sformatf("%s: Retry to core 11 %0d cycles after the blocking entry's Unblock, before 16 cycles without an entry", what,
                     retried - unblocked));

    // entries released, request sent again
    release_unblocks();
    if (!entry_back) begin
      settle(400, what);
      core_request(11, victim, OP_GETS, 0);
      wait_answer(11, victim, 400);
      expect_data(11, victim, $sformatf("%s, request sent again", what));
    end
    drain(600);
  endtask

  // LATE RESENDS
  // A refused core drives its request 200 cycles after the step in which its Retry is sampled. A record has
  // no time limit, and far fewer than 32 requests are refused meanwhile, so the kept place must wait for it.
  localparam int RESEND_DELAY = 200;

  task automatic resend_late(int core, line_t line, longint retried, string what);
    while (cycle < retried + RESEND_DELAY - 1) @(stepped);
    core_request(core, line, OP_GETS, 0);
    cycles(1);
    if (pending_issue[key(core, line)] < 0 || pending_issue[key(core, line)] - retried > RESEND_DELAY)
      fail($sformatf("bench: %s: core %0d did not send again %0d cycles after its Retry", what, core, RESEND_DELAY));
  endtask

  // A new core asks for the line two cycles ahead of the late resend. It must be refused, because the
  // free place is kept for the refused core. Its own Retry cycle is returned.
  task automatic rival_of_resend(int core, int rival, line_t line, longint retried, string what, output longint rival_retried);
    int mark;
    mark = seen.size();
    while (cycle < retried + RESEND_DELAY - 3) @(stepped);
    core_request(rival, line, OP_GETS, 0);
    resend_late(core, line, retried, what);
    wait_answer(rival, line, 200);
    expect_result(rival, line, OP_RETRY, $sformatf("%s, new core ahead of a late resend", what));
    rival_retried = first_seen(mark, NET_RSP, OP_RETRY, line);
  endtask

  // Core 20 is refused, and its late request takes the place that has been free for most of its delay. Core
  // 21, refused as its rival, takes the next place in the second round, and core 22, refused as the rival of
  // core 21, gets its data once the line is free.
  task automatic round_late(int subbank);
    line_t line;
    line_t other;
    longint retried;
    int mark;
    string what;
    what = $sformatf("waitorder case late resend, sub-bank %0d", subbank);
    mark = seen.size();
    refuse_beyond_buffer(subbank, what, line, other);
    retried = first_seen(mark, NET_RSP, OP_RETRY, line);

    // first round
    release_line(other, 0);
    rival_of_resend(20, 21, line, retried, what, retried);

    // second round
    release_line(line, 0);
    hold_unblock[line] = 1'b1;
    rival_of_resend(21, 22, line, retried, what, retried);
    wait_answer(10, line, 200);
    expect_data(10, line, $sformatf("%s, first replay", what));
    cycles(10);
    /*verilator unroll_disable*/
    for (int core = 11; core < 13; core++) expect_waiting(core, line, $sformatf("%s, replay behind a new transaction", what));
    expect_waiting(20, line, $sformatf("%s, first round in its kept place", what));
    expect_waiting(21, line, $sformatf("%s, second round in its kept place", what));

    // line free
    release_unblocks();
    resend_late(22, line, retried, what);
    /*verilator unroll_disable*/
    for (int core = 11; core < 13; core++) wait_answer(core, line, 400);
    /*verilator unroll_disable*/
    for (int core = 20; core < 23; core++) wait_answer(core, line, 400);
    wait_answer(13, other, 400);
    /*verilator unroll_disable*/
    for (int core = 11; core < 13; core++) expect_data(core, line, $sformatf("%s, parked request", what));
    /*verilator unroll_disable*/
    for (int core = 20; core < 23; core++) expect_data(core, line, $sformatf("%s, refused core", what));
    expect_data(13, other, $sformatf("%s, parked request", what));
    drain(600);
  endtask

  // RECORDS RENEWED AND KEPT
  // Cores 21 to 27 are refused in turn for the blocked line A, one at a time, so that the Retries between
  // two of core 20's own are set exactly. Each rival is refused again every seventh turn and keeps its
  // record in the round after core 20's.
  localparam int RECORD_SLOTS = 32;
  localparam int RIVALS = 7;

  function automatic int retries_between(longint first, longint last, int subbank, int core, line_t line);
    int total;
    total = 0;
    /*verilator unroll_disable*/
    for (int index = 0; index < seen.size(); index++) begin
      if (seen[index].net != NET_RSP || seen[index].opcode != OP_RETRY) continue;
      if (seen[index].cycle <= first || seen[index].cycle >= last) continue;
      if (seen[index].node == core && seen[index].line == line) continue;
      if (subbank_of(seen[index].line, hash_active_model) == subbank) total++;
    end
    return total;
  endfunction

  task automatic refuse_rivals(line_t line, int count, inout int turn, input string what);
    /*verilator unroll_disable*/
    for (int index = 0; index < count; index++) begin
      refuse_core(21 + turn % RIVALS, line, $sformatf("%s, rival beyond a full wait buffer", what));
      turn++;
    end
  endtask

  function automatic string outcome(int mark, int core, line_t line);
    if (count_seen(mark, NET_RSP, OP_RETRY, core, line) != 0) return $sformatf("refused in cycle %0d", last_retry(mark, core, line));
    if (pending_op.exists(key(core, line))) return "parked";
    return "served";
  endfunction

  // Core 21 asks for A two cycles ahead of core 20's return, once a place has freed. Only core 20 is in
  // the current round, so core 21 must be refused and core 20 parked.
  task automatic place_to_record(line_t line, line_t other, line_t target, string what, output longint returned);
    int mark;
    longint rival_sent;
    mark = seen.size();
    release_line(other, 0);
    wait_recall(mark, 1, other, 200);
    mark = seen.size();
    core_request(21, line, OP_GETS, 0);
    cycles(2);
    core_request(20, target, OP_GETS, 0);
    cycles(40);
    expect_refused(mark, 21, line, $sformatf("%s, rival at the place kept for core 20", what));
    expect_parked(mark, 20, target, $sformatf("%s, core 20 in the place kept for its round", what));
    rival_sent = -1;
    if (pending_issue.exists(key(21, line))) rival_sent = pending_issue[key(21, line)];
    returned = -1;
    if (pending_issue.exists(key(20, target))) returned = pending_issue[key(20, target)];
    $display("- %s: core 21 sent in cycle %0d and %s, core 20 sent in cycle %0d and %s", what, rival_sent, outcome(mark, 21, line),
             returned, outcome(mark, 20, target));
  endtask

  // The next place goes to the rivals' round, and core 21 takes it.
  task automatic place_to_rival(line_t line, string what);
    int mark;
    release_line(line, 0);
    hold_unblock[line] = 1'b1;
    wait_answer(10, line, 200);
    expect_data(10, line, $sformatf("%s, first replay", what));
    // Core 21 is still parked here only if it took the place kept for core 20.
    mark = seen.size();
    if (!pending_op.exists(key(21, line))) core_request(21, line, OP_GETS, 0);
    cycles(40);
    expect_parked(mark, 21, line, $sformatf("%s, rival in the next place", what));
  endtask

  // Core 20 is refused for line B, which core 2 holds. B is then freed and its entry taken at once by core
  // 3, which holds every other entry, so core 20's return gets the 16-cycle Retry. The rivals take 20
  // Retries before that one and 14 after it, and core 20's record and round must last through all of them
  // until it returns to the place that frees.
  localparam int RENEW_BEFORE = 20;
  localparam int RENEW_AFTER = 14;

  task automatic record_renewed(int subbank);
    line_t line;
    line_t other;
    line_t target;
    line_t fill;
    line_t filled[$];
    int turn;
    int mark;
    int earlier;
    int later;
    longint first_retry;
    longint renewed;
    longint returned;
    longint latency;
    string what;
    what = $sformatf("waitorder case renewed by the 16-cycle Retry, sub-bank %0d", subbank);
    line = fresh_line(subbank, empty_set());
    other = fresh_line(subbank, empty_set());
    target = fresh_line(subbank, empty_set());

    // every entry held
    hold_unblock[target] = 1'b1;
    expect_answer(2, target, OP_DATAM, $sformatf("%s, owner of line B", what));
    /*verilator unroll_disable*/
    for (int entry = 3; entry < TXN_ENTRIES; entry++) begin
      fill = fresh_line(subbank, empty_set());
      filled.push_back(fill);
      hold_unblock[fill] = 1'b1;
      core_request(3, fill, OP_GETS, 0);
    end
    foreach (filled[index]) wait_answer(3, filled[index], 400);
    foreach (filled[index]) expect_data(3, filled[index], $sformatf("%s, held entry", what));
    settle(400, what);
    fill_wait_buffer(line, other, what);

    // first refusal, then rivals
    mark = seen.size();
    refuse_core(20, target, $sformatf("%s, line B beyond a full wait buffer", what));
    first_retry = last_retry(mark, 20, target);
    turn = 0;
    refuse_rivals(line, RENEW_BEFORE, turn, what);

    // B free, its entry taken again
    release_line(target, 0);
    cycles(4);
    fill = fresh_line(subbank, empty_set());
    filled.push_back(fill);
    hold_unblock[fill] = 1'b1;
    core_request(3, fill, OP_GETS, 0);
    wait_answer(3, fill, 200);
    expect_data(3, fill, $sformatf("%s, entry freed by line B", what));

    // 16-cycle Retry
    refuse_core(20, target, $sformatf("%s, line B free with every entry held", what));
    renewed = last_retry(mark, 20, target);
    latency = -1;
    if (latency_of.exists(key(20, target))) latency = latency_of[key(20, target)];
    if (latency < 16)
      fail($sformatf("%s: core 20 Retry for free line B %0d cycles after its send, expected the 16-cycle Retry", what, latency));

    // entries back, B held by core 4, more rivals
    foreach (filled[index]) release_line(filled[index], 0);
    cycles(20);
    hold_unblock[target] = 1'b1;
    expect_answer(4, target, OP_DATAM, $sformatf("%s, new owner of line B", what));
    refuse_rivals(line, RENEW_AFTER, turn, what);

    // kept place
    place_to_record(line, other, target, what, returned);
    earlier = retries_between(first_retry, renewed, subbank, 20, target);
    later = retries_between(renewed, returned, subbank, 20, target);
    $display("- %s: other Retries at the east port, %0d between core 20's in cycles %0d and %0d, %0d more to its return, %0d in all",
             what, earlier, first_retry, renewed, later, earlier + later);
    $display("- %s: core 20 Retry for free line B %0d cycles after its send", what, latency);
    if (earlier >= RECORD_SLOTS || later >= RECORD_SLOTS || earlier + later < RECORD_SLOTS)
      fail($sformatf("bench: %s: %0d and %0d other Retries, expected each under %0d and %0d or more in all", what, earlier, later,
                     RECORD_SLOTS, RECORD_SLOTS));
    place_to_rival(line, what);

    // lines free, every request served
    release_unblocks();
    /*verilator unroll_disable*/
    for (int core = 11; core < 13; core++) wait_answer(core, line, 400);
    wait_answer(21, line, 400);
    wait_answer(20, target, 400);
    /*verilator unroll_disable*/
    for (int core = 11; core < 13; core++) expect_data(core, line, $sformatf("%s, parked request", what));
    expect_data(21, line, $sformatf("%s, rival", what));
    expect_data(20, target, $sformatf("%s, line B", what));
    expect_data(13, other, $sformatf("%s, parked request", what));
    drain(600);
  endtask

  // Core 20 is refused for A, the rivals take exactly 31 Retries, and core 20 is refused again as the 32nd
  // Retry after its own. Its record must keep its round through them.
  task automatic record_own_slot(int subbank);
    line_t line;
    line_t other;
    int turn;
    int mark;
    int between;
    longint first_retry;
    longint second_retry;
    longint returned;
    string what;
    what = $sformatf("waitorder case own slot, sub-bank %0d", subbank);
    line = fresh_line(subbank, empty_set());
    other = fresh_line(subbank, empty_set());
    fill_wait_buffer(line, other, what);

    // refused, 31 rivals, refused again
    mark = seen.size();
    refuse_core(20, line, $sformatf("%s, first refusal beyond a full wait buffer", what));
    first_retry = last_retry(mark, 20, line);
    turn = 0;
    refuse_rivals(line, RECORD_SLOTS - 1, turn, what);
    refuse_core(20, line, $sformatf("%s, second refusal beyond a full wait buffer", what));
    second_retry = last_retry(mark, 20, line);
    between = retries_between(first_retry, second_retry, subbank, 20, line);
    if (between != RECORD_SLOTS - 1)
      fail($sformatf("bench: %s: %0d other Retries between core 20's two, expected %0d", what, between, RECORD_SLOTS - 1));

    // kept place
    place_to_record(line, other, line, what, returned);
    $display("- %s: other Retries at the east port, %0d between core 20's in cycles %0d and %0d, %0d more to its return",
             what, between, first_retry, second_retry, retries_between(second_retry, returned, subbank, 20, line));
    place_to_rival(line, what);

    // lines free, every request served
    release_unblocks();
    /*verilator unroll_disable*/
    for (int core = 11; core < 13; core++) wait_answer(core, line, 400);
    wait_answer(20, line, 400);
    wait_answer(21, line, 400);
    /*verilator unroll_disable*/
    for (int core = 11; core < 13; core++) expect_data(core, line, $sformatf("%s, parked request", what));
    expect_data(20, line, $sformatf("%s, refused core", what));
    expect_data(21, line, $sformatf("%s, rival", what));
    expect_data(13, other, $sformatf("%s, parked request", what));
    drain(600);
  endtask

  // STANDING THROUGH OTHER READS
  // Cores 8 to 31 keep line X blocked as in case 1, so that the wait buffer stays full, while core 5 reads
  // lines of other sets of the same sub-bank, which are all hits. Core 5's GetM, for X itself or in case no
  // way found for a line of X's set that can take only X's way, must keep its record through those reads.
  // Two rounds hold at most 48 requests besides the GetM, since each of cores 8 to 31 has at most one request
  // open, and at most three parked requests are older than it. Each of these takes one transaction on X,
  // about 18 cycles long here, so with its own wait at the input and its Invs the GetM must have data within
  // 1,200 cycles of its send.
  int standing_limit = 1200;

  task automatic standing_case(int subbank, bit no_way, int getm_delay);
    line_t line;
    line_t target;
    line_t lines[$];
    int set;
    int mark;
    int sent_mark;
    int retries;
    longint sent_at;
    longint retried;
    longint resent;
    longint resend_gap;
    string what;
    what = $sformatf("%s, sub-bank %0d", no_way ? "no way found" : "blocked line", subbank);
    if (no_way) set_way_mask(8'h01);
    set = empty_set();
    line = fresh_line(subbank, set);
    target = no_way ? fresh_line(subbank, set) : line;
    side_lines.delete();
    /*verilator unroll_disable*/
    for (int index = 0; index < 8; index++) side_lines.push_back(fresh_line(subbank, empty_set()));
    lines = side_lines;
    lines.push_front(line);
    start_watch(what);

    // every line shared by cores 0 and 1
    foreach (lines[index]) begin
      core_request(0, lines[index], OP_GETS, 0);
      wait_answer(0, lines[index], 600);
      expect_result(0, lines[index], OP_DATAE, $sformatf("waitorder case %s, first reader", what));
      core_request(1, lines[index], OP_GETS, 0);
      wait_answer(1, lines[index], 600);
      expect_result(1, lines[index], OP_DATAS, $sformatf("waitorder case %s, second reader", what));
    end

    // stream on X and core 5's reads
    stream_line = line;
    stream_opcode = OP_GETS;
    stream_period = 3;
    stream_core = 8;
    stream_next = cycle;
    stream_on = 1'b1;
    side_core = 5;
    side_index = 0;
    side_next = cycle;
    side_on = 1'b1;
    cycles(getm_delay);
    mark = seen.size();
    sent_mark = sent.size();
    core_request(5, target, OP_GETM, 0);
    sent_at = cycle;

    // GetM served within the bound
    /*verilator unroll_disable*/
    while (cycle - sent_at < standing_limit && pending_op.exists(key(5, target))) @(stepped);
    retries = count_seen(mark, NET_RSP, OP_RETRY, 5, target);
    if (pending_op.exists(key(5, target)))
      fail($sformatf("waitorder case %s: core 5 GetM for line %h has no data %0d cycles after its send, after %0d Retries",
                     what, target, cycle - sent_at, retries));
    else
      expect_result(5, target, OP_DATAM, $sformatf("waitorder case %s, GetM behind the stream", what));

    // resend delays
    resend_gap = 0;
    /*verilator unroll_disable*/
    for (int index = mark; index < seen.size(); index++) begin
      if (seen[index].net != NET_RSP || seen[index].opcode != OP_RETRY || seen[index].node != 5 || seen[index].line != target)
        continue;
      retried = seen[index].cycle;
      resent = -1;
      /*verilator unroll_disable*/
      for (int later = sent_mark; later < sent.size() && resent < 0; later++)
        if (sent[later].net == NET_REQ && sent[later].node == 5 && sent[later].line == target && sent[later].cycle > retried)
          resent = sent[later].cycle;
      if (resent >= 0 && resent - retried > resend_gap) resend_gap = resent - retried;
    end
    $display("- waitorder case %s: GetM open %0d cycles, %0d Retries, %0d reads of X served, resends up to %0d cycles after Retry",
             what, cycle - sent_at, retries, count_seen(mark, NET_RSP, OP_DATAS, -1, line), resend_gap);

    // load stopped, every request answered
    stream_on = 1'b0;
    side_on = 1'b0;
    drain(2000);
    stop_watch();
    register_check(REG_EVT_REQUESTS, 32'(count_requests), $sformatf("EVT_REQUESTS after waitorder case %s", what));
    register_check(REG_EVT_RESPONSES, 32'(count_responses), $sformatf("EVT_RESPONSES after waitorder case %s", what));
    if (no_way) set_way_mask(8'hFF);
  endtask

  // ONE CORE, TWO LINES
  // Core 20 is refused for line A and then for line B of the same sub-bank, and core 21 for A after them.
  // Every Retry is answered at once unless the case holds it, so a request that has had no Retry for 40
  // cycles while still open is parked. Each refused request has a record of its own, so B is recorded at
  // its first refusal in the round after A, together with core 21. While core 21 holds back its resend, B
  // must take the second place.
  localparam int PARKED_QUIET = 40;

  function automatic bit parked_since(int mark, int core, line_t line);
    return pending_op.exists(key(core, line)) && count_seen(mark, NET_RSP, OP_RETRY, core, line) == 0;
  endfunction

  function automatic void expect_parked(int mark, int core, line_t line, string what);
    if (!parked_since(mark, core, line))
      fail($sformatf("%s: core %0d GetS for line %h is not parked, %0d Retries in the last %0d cycles", what, core, line,
                     count_seen(mark, NET_RSP, OP_RETRY, core, line), PARKED_QUIET));
  endfunction

  function automatic void expect_refused(int mark, int core, line_t line, string what);
    if (count_seen(mark, NET_RSP, OP_RETRY, core, line) == 0)
      fail($sformatf("%s: core %0d GetS for line %h had no Retry in the last %0d cycles, expected it refused", what, core, line,
                     PARKED_QUIET));
  endfunction

  // The replays have settled 20 cycles after a place frees, and the next 40 cycles show which requests are
  // parked.
  task automatic quiet_window(output int mark);
    cycles(20);
    mark = seen.size();
    cycles(PARKED_QUIET);
  endtask

  task automatic one_core_two_lines(int subbank);
    line_t line;
    line_t other;
    int start;
    int mark;
    string what;
    what = $sformatf("one core, two lines, sub-bank %0d", subbank);
    line = fresh_line(subbank, empty_set());
    other = fresh_line(subbank, empty_set());
    start_watch(what);
    fill_wait_buffer(line, other, $sformatf("waitorder case %s", what));

    // refused beyond the full buffer
    start = seen.size();
    core_request(20, line, OP_GETS, 0);
    cycles(4);
    core_request(20, other, OP_GETS, 0);
    cycles(4);
    core_request(21, line, OP_GETS, 0);
    quiet_window(mark);
    expect_refused(mark, 20, line, $sformatf("waitorder case %s, first line beyond a full wait buffer", what));
    expect_refused(mark, 20, other, $sformatf("waitorder case %s, second line beyond a full wait buffer", what));
    expect_refused(mark, 21, line, $sformatf("waitorder case %s, other core beyond a full wait buffer", what));

    // first place, to core 20's first line
    mark = seen.size();
    release_line(other, 0);
    hold_unblock[other] = 1'b1;
    wait_recall(mark, 1, other, 200);
    wait_answer(13, other, 200);
    expect_data(13, other, $sformatf("waitorder case %s, replay on the second line", what));
    quiet_window(mark);
    expect_parked(mark, 20, line, $sformatf("waitorder case %s, first line in the first kept place", what));
    expect_refused(mark, 20, other, $sformatf("waitorder case %s, second line in the round after the first", what));
    expect_refused(mark, 21, line, $sformatf("waitorder case %s, other core while the first round is open", what));

    // core 21 holds its resend
    resend_after[key(21, line)] = -1;
    /*verilator unroll_disable*/
    for (int wait_cycle = 0; wait_cycle < 200 && pending_op.exists(key(21, line)); wait_cycle++) @(stepped);
    expect_result(21, line, OP_RETRY, $sformatf("waitorder case %s, other core before it holds its resend", what));

    // second place, to core 20's second line
    release_line(line, 0);
    hold_unblock[line] = 1'b1;
    wait_answer(10, line, 200);
    expect_data(10, line, $sformatf("waitorder case %s, first replay", what));
    quiet_window(mark);
    expect_parked(mark, 20, line, $sformatf("waitorder case %s, first line behind a new transaction", what));
    expect_parked(mark, 20, other, $sformatf("waitorder case %s, second line in the second kept place", what));

    // third place, to core 21
    resend_after.delete(key(21, line));
    core_request(21, line, OP_GETS, 0);
    release_line(line, 0);
    hold_unblock[line] = 1'b1;
    wait_answer(11, line, 200);
    expect_data(11, line, $sformatf("waitorder case %s, second replay", what));
    quiet_window(mark);
    expect_parked(mark, 21, line, $sformatf("waitorder case %s, other core in the third kept place", what));
    expect_parked(mark, 20, line, $sformatf("waitorder case %s, first line behind a new transaction", what));
    expect_parked(mark, 20, other, $sformatf("waitorder case %s, second line behind a new transaction", what));
    $display("- waitorder case %s: Retries to core 20 for A %0d and B %0d, to core 21 for A %0d", what,
             count_seen(start, NET_RSP, OP_RETRY, 20, line), count_seen(start, NET_RSP, OP_RETRY, 20, other),
             count_seen(start, NET_RSP, OP_RETRY, 21, line));

    // lines free, every request served
    release_unblocks();
    wait_answer(12, line, 400);
    wait_answer(20, line, 400);
    wait_answer(21, line, 400);
    wait_answer(20, other, 400);
    expect_data(12, line, $sformatf("waitorder case %s, parked request", what));
    expect_data(20, line, $sformatf("waitorder case %s, first line", what));
    expect_data(21, line, $sformatf("waitorder case %s, other core", what));
    expect_data(20, other, $sformatf("waitorder case %s, second line", what));
    drain(600);
    stop_watch();
    register_check(REG_EVT_REQUESTS, 32'(count_requests), $sformatf("EVT_REQUESTS after waitorder case %s", what));
    register_check(REG_EVT_RESPONSES, 32'(count_responses), $sformatf("EVT_RESPONSES after waitorder case %s", what));
  endtask

  // STANDING ENDED BY SERVICE
  // Core 2 holds line A blocked with nothing parked on it, and the wait buffer is full on lines B and C. Core
  // 20 is refused for A and core 21 for B after it, in the next round. A then closes, so core 20's resend is
  // served at lookup, which must end its record and its round. Once core 13's replay frees a place, core 21
  // must park within 40 cycles. Otherwise core 20's record would last until 32 more refusals, and core 21
  // alone is refused only about once in 25 cycles here.
  localparam int SERVED_BOUND = 40;

  task automatic standing_served(int subbank);
    line_t line;
    line_t blocked;
    line_t other;
    int mark;
    longint freed;
    string what;
    what = $sformatf("waitorder case standing served, sub-bank %0d", subbank);
    line = fresh_line(subbank, empty_set());
    blocked = fresh_line(subbank, empty_set());
    other = fresh_line(subbank, empty_set());
    start_watch(what);
    hold_unblock[line] = 1'b1;
    expect_answer(2, line, OP_DATAM, $sformatf("%s, owner of line A", what));
    fill_wait_buffer(blocked, other, what);

    // both refused beyond the full buffer
    core_request(20, line, OP_GETS, 0);
    cycles(4);
    core_request(21, blocked, OP_GETS, 0);
    quiet_window(mark);
    expect_refused(mark, 20, line, $sformatf("%s, line A beyond a full wait buffer", what));
    expect_refused(mark, 21, blocked, $sformatf("%s, line B beyond a full wait buffer", what));

    // A served at lookup with no place free
    release_line(line, 0);
    wait_answer(20, line, 200);
    expect_data(20, line, $sformatf("%s, line A served at lookup", what));

    // place freed, core 21 parked
    mark = seen.size();
    release_line(other, 0);
    wait_recall(mark, 1, other, 200);
    freed = cycle;
    cycles(SERVED_BOUND);
    mark = seen.size();
    cycles(PARKED_QUIET);
    expect_parked(mark, 21, blocked, $sformatf("%s, line B %0d cycles after a place freed", what, SERVED_BOUND));
    $display("- %s: last Retry to core 21 %0d cycles from the recall that freed the place", what,
             last_retry(0, 21, blocked) - freed);

    // lines free, every request served
    release_unblocks();
    /*verilator unroll_disable*/
    for (int core = 10; core < 13; core++) wait_answer(core, blocked, 400);
    wait_answer(21, blocked, 400);
    wait_answer(13, other, 400);
    /*verilator unroll_disable*/
    for (int core = 10; core < 13; core++) expect_data(core, blocked, $sformatf("%s, parked request", what));
    expect_data(21, blocked, $sformatf("%s, line B", what));
    expect_data(13, other, $sformatf("%s, parked request", what));
    drain(600);
    stop_watch();
    register_check(REG_EVT_REQUESTS, 32'(count_requests), $sformatf("EVT_REQUESTS after %s", what));
    register_check(REG_EVT_RESPONSES, 32'(count_responses), $sformatf("EVT_RESPONSES after %s", what));
  endtask

  // OWN READS
  // With one way allowed, line X holds way 0 of set S and cores 8 to 31 keep it blocked as in case 1. Core 5
  // keeps own_open reads of ten other lines of S open. Each is a miss that must wait for the way, so its own
  // reads are refused again and again beside its GetM for line N of S, which it sends again own_resend cycles
  // after each Retry while the reads go again at once. The GetM must still take a place within two rounds.
  // That is guaranteed only while, at each of its Retries, fewer than 32 other requests of the sub-bank have
  // Retry as their latest answer, and fewer than 64 other Retries for lines of the sub-bank leave between two of
  // its Retries in a row. The case checks both counts at the port and fails as not applicable above them.
  // With these settings the GetM had data 783 cycles after its send, after 5 Retries. Over 36 settings
  // (3, 5 or 8 reads, resends 0, 15 or 30 cycles late, GetM sent 100 to 250 cycles in) the worst was 1,101
  // cycles and 12 Retries. The bounds leave more than 25% over those.
  int own_resend = 20;
  int own_start = 200;
  int own_limit = 2000;
  int own_retry_limit = 18;
  bit own_getm_x = 1'b0;

  task automatic own_reads(int subbank);
    line_t line;
    line_t target;
    int set;
    int mark;
    int retries;
    int between;
    int most_between;
    int most_waiting;
    int stream_mark;
    bit waiting[logic [43:0]];
    bit counting;
    longint sent_at;
    longint open_cycles;
    longint last_retried;
    string what;
    what = $sformatf("waitorder case own reads, sub-bank %0d", subbank);
    set_way_mask(8'h01);
    set = empty_set();
    line = fresh_line(subbank, set);
    target = own_getm_x ? line : fresh_line(subbank, set);
    own_lines.delete();
    /*verilator unroll_disable*/
    for (int index = 0; index < 10; index++) own_lines.push_back(fresh_line(subbank, set));
    start_watch(what);

    // X in way 0
    core_request(0, line, OP_GETS, 0);
    wait_answer(0, line, 600);
    expect_result(0, line, OP_DATAE, $sformatf("%s, first reader", what));
    core_request(1, line, OP_GETS, 0);
    wait_answer(1, line, 600);
    expect_result(1, line, OP_DATAS, $sformatf("%s, second reader", what));

    // stream on X and core 5's reads of S
    stream_mark = seen.size();
    stream_line = line;
    stream_opcode = OP_GETS;
    stream_period = 3;
    stream_core = 8;
    stream_next = cycle;
    stream_on = 1'b1;
    side_core = 5;
    own_index = 0;
    own_on = 1'b1;
    cycles(own_start);

    // GetM for N, sent again late
    mark = seen.size();
    resend_after[key(5, target)] = own_resend;
    core_request(5, target, OP_GETM, 0);
    sent_at = cycle;
    /*verilator unroll_disable*/
    while (cycle - sent_at < own_limit && (pending_op.exists(key(5, target)) || resend_due.exists(key(5, target)))) @(stepped);
    open_cycles = cycle - sent_at;
    retries = count_seen(mark, NET_RSP, OP_RETRY, 5, target);
    last_retried = last_retry(mark, 5, target) - sent_at;

    // other Retries of the sub-bank between two of the GetM's, and requests left at Retry at each of them
    most_between = 0;
    most_waiting = 0;
    between = 0;
    counting = 1'b0;
    waiting.delete();
    /*verilator unroll_disable*/
    for (int index = stream_mark; index < seen.size(); index++) begin
      if (seen[index].net != NET_RSP || seen[index].node >= 32) continue;
      if (subbank_of(seen[index].line, hash_active_model) != 3'(subbank)) continue;
      if (seen[index].opcode inside {OP_DATAS, OP_DATAE, OP_DATAM}) begin
        waiting.delete(key(seen[index].node, seen[index].line));
        continue;
      end
      if (seen[index].opcode != OP_RETRY) continue;
      if (seen[index].node == 5 && seen[index].line == target) begin
        if (counting && between > most_between) most_between = between;
        if (waiting.size() - int'(waiting.exists(key(5, target))) > most_waiting)
          most_waiting = waiting.size() - int'(waiting.exists(key(5, target)));
        between = 0;
        counting = 1'b1;
      end
      else if (index >= mark) begin
        between++;
      end
      waiting[key(seen[index].node, seen[index].line)] = 1'b1;
    end
    $display("- %s: GetM open %0d cycles, %0d Retries, the last at %0d cycles, at most %0d other Retries of the sub-bank between two, at most %0d other requests at Retry",
             what, open_cycles, retries, last_retried, most_between, most_waiting);

    // GetM served within the bounds, where the guarantee applies
    if (most_between >= 64 || most_waiting >= 32)
      fail($sformatf("%s does not apply: %0d other Retries of sub-bank %0d between two Retries of core 5's GetM, %0d other requests at Retry",
                     what, most_between, subbank, most_waiting));
    else if (pending_op.exists(key(5, target)) || resend_due.exists(key(5, target)))
      fail($sformatf("%s: core 5 GetM for line %h has no data %0d cycles after its send, after %0d Retries", what, target,
                     open_cycles, retries));
    else
      expect_result(5, target, OP_DATAM, $sformatf("%s, GetM beside its own reads", what));
    if (retries > own_retry_limit)
      fail($sformatf("%s: core 5 GetM for line %h had %0d Retries, more than %0d", what, target, retries, own_retry_limit));

    // load stopped, every request answered
    stream_on = 1'b0;
    own_on = 1'b0;
    drain(2000);
    resend_after.delete();
    stop_watch();
    register_check(REG_EVT_REQUESTS, 32'(count_requests), $sformatf("EVT_REQUESTS after %s", what));
    register_check(REG_EVT_RESPONSES, 32'(count_responses), $sformatf("EVT_RESPONSES after %s", what));
    set_way_mask(8'hFF);
  endtask

  // ROUNDS GIVEN UP
  // A round is given up at the 64th refusal for lack of a place made while a place was free, provided that
  // none of its own requests comes back meanwhile. The cases below send only one request again at once, so
  // its Retries at the port are exactly the counted refusals.
  localparam int GIVEUP_REFUSALS = 64;
  localparam int RECORDS = 32;

  // A request is taken as parked once it has gone PARKED_QUIET cycles without a Retry while still open.
  task automatic wait_parked(int mark, int core, line_t line, int limit, output int retries);
    longint quiet_from;
    longint retried;
    quiet_from = cycle;
    /*verilator unroll_disable*/
    for (int wait_cycle = 0; wait_cycle < limit; wait_cycle++) begin
      if (!pending_op.exists(key(core, line))) break;
      retried = last_retry(mark, core, line);
      if (retried > quiet_from) quiet_from = retried;
      if (cycle - quiet_from >= PARKED_QUIET) break;
      @(stepped);
    end
    retries = count_seen(mark, NET_RSP, OP_RETRY, core, line);
  endtask

  // Core 20 is refused beyond the full wait buffer and never sends its request again, so its round holds the
  // place that core 13's replay frees. Core 21's request must be refused until its own 64th refusal gives
  // that round up, and must be parked at its next send.
  task automatic never_sent_again(int subbank);
    line_t line;
    line_t other;
    int mark;
    int retries;
    longint sent_at;
    longint last_retried;
    string outcome;
    string what;
    what = $sformatf("waitorder case never sent again, sub-bank %0d", subbank);
    line = fresh_line(subbank, empty_set());
    other = fresh_line(subbank, empty_set());
    fill_wait_buffer(line, other, what);

    // core 20 recorded and gone
    resend_after[key(20, line)] = -1;
    refuse_core(20, line, $sformatf("%s, beyond a full wait buffer", what));

    // one place freed
    mark = seen.size();
    release_line(other, 0);
    wait_recall(mark, 1, other, 200);
    wait_answer(13, other, 200);
    expect_data(13, other, $sformatf("%s, replay that frees a place", what));
    cycles(20);

    // core 21 sent again at once
    mark = seen.size();
    core_request(21, line, OP_GETS, 0);
    sent_at = cycle;
    wait_parked(mark, 21, line, 4000, retries);
    last_retried = last_retry(mark, 21, line);
    outcome = "then answered";
    if (pending_op.exists(key(21, line))) outcome = "then parked";
    $display("- %s: core 21 refused %0d times with a place free, the last Retry %0d cycles after its send, %s",
             what, retries, last_retried < 0 ? 0 : last_retried - sent_at, outcome);
    if (!pending_op.exists(key(21, line)))
      expect_waiting(21, line, $sformatf("%s, request beside a round that is given up", what));
    else if (retries < GIVEUP_REFUSALS)
      fail($sformatf("%s: core 21 GetS for line %h parked after %0d Retries, before core 20's round is given up at %0d refusals with a place free",
                     what, line, retries, GIVEUP_REFUSALS));
    else if (retries > GIVEUP_REFUSALS || cycle - last_retry(mark, 21, line) < PARKED_QUIET)
      fail($sformatf("%s: core 21 GetS for line %h had %0d Retries in %0d cycles, no place after %0d refusals with a place free",
                     what, line, retries, cycle - sent_at, GIVEUP_REFUSALS));

    // lines free, every request served
    release_unblocks();
    /*verilator unroll_disable*/
    for (int core = 10; core < 13; core++) wait_answer(core, line, 400);
    wait_answer(21, line, 400);
    /*verilator unroll_disable*/
    for (int core = 10; core < 13; core++) expect_data(core, line, $sformatf("%s, parked request", what));
    expect_data(21, line, $sformatf("%s, request parked after the give-up", what));
    resend_after.delete();
    drain(600);
    register_check(REG_EVT_REQUESTS, 32'(count_requests), $sformatf("EVT_REQUESTS after %s", what));
    register_check(REG_EVT_RESPONSES, 32'(count_responses), $sformatf("EVT_RESPONSES after %s", what));
  endtask

  // As in never sent again, core 20's round holds the freed place, but core 21's record comes after ahead
  // others, among 32 records whose other 30 requests, for A and B, are never sent again. Core 21 must again be refused exactly
  // until the 64th refusal gives core 20's round up, and then be parked as a request of the next round. A
  // request whose record were not found would find the table full, get none, and wait for that round too.
  task automatic late_slot(int subbank, int ahead);
    line_t line;
    line_t other;
    line_t lines[2];
    int cores[$];
    int taken;
    int mark;
    int retries;
    longint sent_at;
    string what;
    what = $sformatf("waitorder case late slot, record %0d, sub-bank %0d", ahead + 2, subbank);
    line = fresh_line(subbank, empty_set());
    other = fresh_line(subbank, empty_set());
    fill_wait_buffer(line, other, what);
    lines[0] = other;
    lines[1] = line;
    cores = {2, 3, 4, 5, 6, 7, 8, 9, 14, 15, 16, 17, 18, 19, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31};

    // core 20 alone in the current round, then the records ahead, core 21 and the rest, none sent again
    resend_after[key(20, line)] = -1;
    refuse_core(20, line, $sformatf("%s, first record", what));
    taken = 0;
    /*verilator unroll_disable*/
    for (int index = 0; index < 2 * cores.size() && taken < 30; index++) begin
      if (taken == ahead) begin
        resend_after[key(21, line)] = -1;
        refuse_core(21, line, $sformatf("%s, record 21", what));
      end
      resend_after[key(cores[index % cores.size()], lines[index / cores.size()])] = -1;
      refuse_core(cores[index % cores.size()], lines[index / cores.size()], $sformatf("%s, record beside", what));
      taken++;
    end

    // one place freed
    mark = seen.size();
    release_line(other, 0);
    wait_recall(mark, 1, other, 200);
    wait_answer(13, other, 200);
    expect_data(13, other, $sformatf("%s, replay that frees a place", what));
    cycles(20);

    // core 21 sent again at once
    resend_after.delete(key(21, line));
    mark = seen.size();
    core_request(21, line, OP_GETS, 0);
    sent_at = cycle;
    wait_parked(mark, 21, line, 8000, retries);
    $display("- %s: core 21 refused %0d times with a place free, %0d cycles after its send", what, retries, cycle - sent_at);
    if (!pending_op.exists(key(21, line)))
      expect_waiting(21, line, $sformatf("%s, request of the next round", what));
    else if (retries != GIVEUP_REFUSALS || cycle - last_retry(mark, 21, line) < PARKED_QUIET)
      fail($sformatf("%s: core 21 GetS for line %h had %0d Retries in %0d cycles, expected a place after exactly %0d",
                     what, line, retries, cycle - sent_at, GIVEUP_REFUSALS));

    // lines free, every request served
    release_unblocks();
    /*verilator unroll_disable*/
    for (int core = 10; core < 13; core++) wait_answer(core, line, 400);
    wait_answer(21, line, 400);
    /*verilator unroll_disable*/
    for (int core = 10; core < 13; core++) expect_data(core, line, $sformatf("%s, parked request", what));
    expect_data(21, line, $sformatf("%s, request of the next round", what));
    resend_after.delete();
    drain(600);
  endtask

  // Cores 10 to 13 fill the wait buffer on line A, and lines A and B stay blocked. Cores 14 to 29 are refused
  // once for B and once for A and never send again, which takes all 32 records: core 14's B request alone in
  // the current round, the others in the next. Core 30's request for A, sent again at once, is refused with
  // no record. Serving the B requests frees 16 records, and core 30 must take one at its next Retry, in
  // the round after the A requests. Core 31 is recorded after it in the same round and never sends again.
  // Once a place is free, core 30 must be refused until the A requests' round is given up, and then take the
  // place ahead of core 31, where a request left without a record would wait for core 31's round too.
  task automatic full_table(int subbank);
    line_t line;
    line_t other;
    int start;
    int mark;
    int serve_mark;
    int resumed;
    int retries;
    int full_retries;
    int full_fewest;
    int recorded_count;
    int most_after;
    int others;
    longint recorded_at;
    longint sent_at;
    bit waiting[logic [43:0]];
    string what;
    what = $sformatf("waitorder case full table, sub-bank %0d", subbank);
    line = fresh_line(subbank, empty_set());
    other = fresh_line(subbank, empty_set());
    start = seen.size();

    // A and B blocked, wait buffer full on A
    hold_unblock[line] = 1'b1;
    hold_unblock[other] = 1'b1;
    expect_answer(0, line, OP_DATAM, $sformatf("%s, owner of line A", what));
    expect_answer(1, other, OP_DATAM, $sformatf("%s, owner of line B", what));
    /*verilator unroll_disable*/
    for (int core = 10; core < 14; core++) begin
      core_request(core, line, OP_GETS, 0);
      cycles(4);
    end
    cycles(30);
    /*verilator unroll_disable*/
    for (int core = 10; core < 14; core++) expect_waiting(core, line, $sformatf("%s, parked", what));

    // 32 records, none sent again
    /*verilator unroll_disable*/
    for (int core = 14; core < 30; core++) begin
      resend_after[key(core, other)] = -1;
      refuse_core(core, other, $sformatf("%s, line B beyond a full wait buffer", what));
    end
    /*verilator unroll_disable*/
    for (int core = 14; core < 30; core++) begin
      resend_after[key(core, line)] = -1;
      refuse_core(core, line, $sformatf("%s, line A beyond a full wait buffer", what));
    end

    // 33rd request, with every record taken
    core_request(30, line, OP_GETS, 0);
    cycles(100);
    mark = seen.size();
    cycles(PARKED_QUIET);
    expect_refused(mark, 30, line, $sformatf("%s, request with every record taken", what));

    // B served, records freed
    serve_mark = seen.size();
    release_line(other, 0);
    /*verilator unroll_disable*/
    for (int core = 14; core < 30; core++) begin
      resend_after.delete(key(core, other));
      core_request(core, other, OP_GETS, 0);
      wait_answer(core, other, 400);
      expect_data(core, other, $sformatf("%s, line B served", what));
      cycles(4);
    end
    resend_after[key(31, line)] = -1;
    refuse_core(31, line, $sformatf("%s, line A after the records freed", what));

    // core 30 held while core 10's replay frees a place
    resend_after[key(30, line)] = -1;
    /*verilator unroll_disable*/
    for (int wait_cycle = 0; wait_cycle < 200 && pending_op.exists(key(30, line)); wait_cycle++) @(stepped);
    expect_result(30, line, OP_RETRY, $sformatf("%s, request held before a place frees", what));
    release_line(line, 0);
    hold_unblock[line] = 1'b1;
    wait_answer(10, line, 200);
    expect_data(10, line, $sformatf("%s, replay that frees a place", what));
    cycles(40);
    /*verilator unroll_disable*/
    for (int core = 11; core < 14; core++) expect_waiting(core, line, $sformatf("%s, replay behind a new transaction", what));

    // core 30 sent again at once
    resend_after.delete(key(30, line));
    resumed = seen.size();
    core_request(30, line, OP_GETS, 0);
    sent_at = cycle;
    wait_parked(resumed, 30, line, 4000, retries);

    // requests of the sub-bank left at Retry at each Retry of core 30
    full_retries = 0;
    full_fewest = RECORDS * 2;
    recorded_count = -1;
    recorded_at = -1;
    most_after = 0;
    waiting.delete();
    /*verilator unroll_disable*/
    for (int index = start; index < seen.size(); index++) begin
      if (seen[index].net != NET_RSP || seen[index].node >= 32) continue;
      if (subbank_of(seen[index].line, hash_active_model) != 3'(subbank)) continue;
      if (seen[index].opcode inside {OP_DATAS, OP_DATAE, OP_DATAM}) begin
        waiting.delete(key(seen[index].node, seen[index].line));
        continue;
      end
      if (seen[index].opcode != OP_RETRY) continue;
      if (seen[index].node == 30 && seen[index].line == line) begin
        others = waiting.size() - int'(waiting.exists(key(30, line)));
        if (index < serve_mark) begin
          full_retries++;
          if (others < full_fewest) full_fewest = others;
        end
        else if (recorded_at < 0 && others < RECORDS) begin
          recorded_count = others;
          recorded_at = seen[index].cycle;
        end
        else if (recorded_at >= 0 && others > most_after) begin
          most_after = others;
        end
      end
      waiting[key(seen[index].node, seen[index].line)] = 1'b1;
    end
    $display("- %s: core 30 refused %0d times with at least %0d other requests at Retry, first Retry with %0d others in cycle %0d, at most %0d others later",
             what, full_retries, full_fewest, recorded_count, recorded_at, most_after);
    $display("- %s: core 30 refused %0d times with a place free, the last Retry %0d cycles after its send", what, retries,
             last_retry(resumed, 30, line) < 0 ? 0 : last_retry(resumed, 30, line) - sent_at);

    // table full, then a record free at a later Retry
    if (full_retries == 0 || full_fewest < RECORDS)
      fail($sformatf("%s does not apply: %0d Retries of core 30 with every record taken, as few as %0d other requests at Retry",
                     what, full_retries, full_fewest));
    if (recorded_at < 0 || most_after >= RECORDS)
      fail($sformatf("%s does not apply: no Retry of core 30 with fewer than %0d other requests at Retry after B was served, or %0d later",
                     what, RECORDS, most_after));

    // place taken at the give-up of the round ahead
    if (!pending_op.exists(key(30, line)))
      expect_waiting(30, line, $sformatf("%s, recorded request beside a round that is given up", what));
    else if (retries < GIVEUP_REFUSALS)
      fail($sformatf("%s: core 30 GetS for line %h parked after %0d Retries, before the round of the A requests is given up at %0d",
                     what, line, retries, GIVEUP_REFUSALS));
    else if (retries > GIVEUP_REFUSALS || cycle - last_retry(resumed, 30, line) < PARKED_QUIET)
      fail($sformatf("%s: core 30 GetS for line %h had %0d Retries in %0d cycles with a place free, no place within two rounds",
                     what, line, retries, cycle - sent_at));

    // lines free, every request served
    release_unblocks();
    /*verilator unroll_disable*/
    for (int core = 11; core < 14; core++) wait_answer(core, line, 400);
    wait_answer(30, line, 400);
    /*verilator unroll_disable*/
    for (int core = 11; core < 14; core++) expect_data(core, line, $sformatf("%s, parked request", what));
    expect_data(30, line, $sformatf("%s, recorded request", what));
    resend_after.delete();
    drain(600);
    register_check(REG_EVT_REQUESTS, 32'(count_requests), $sformatf("EVT_REQUESTS after %s", what));
    register_check(REG_EVT_RESPONSES, 32'(count_responses), $sformatf("EVT_RESPONSES after %s", what));
  endtask

  // The sets are taken again after each core reset, which clears the tags.
  task automatic restart_case();
    core_reset(8, 0);
    wait_ready();
    next_set = 32;
  endtask

  // Every agent answers at once, and a Retry is followed at once by the same request. The Unblock is queued
  // with a delay of one cycle, because a delay of zero would put it on the port within the data's own cycle.
  // +group=streams, rounds, entries, records, standing or giveup runs one group of cases, +group=own only the
  // case own reads, and +subbank=N one sub-bank.
  task automatic test_waitorder();
    int getm_delay;
    string group;
    int only_subbank;
    getm_delay = 200;
    group = "all";
    only_subbank = -1;
    void'($value$plusargs("getm_delay=%d", getm_delay));
    void'($value$plusargs("group=%s", group));
    void'($value$plusargs("subbank=%d", only_subbank));
    if (!$test$plusargs("cycles=")) cycle_limit = 150000;
    memory_read_min = 0;
    memory_read_max = 0;
    memory_write_min = 0;
    memory_write_max = 0;
    unblock_min = 1;
    unblock_max = 1;
    drop_shared = 1'b1;
    resend_retry = 1'b1;
    keep_log = 1'b0;
    bring_up();
    if (group inside {"all", "streams"}) begin
      wait_case("1", OP_GETS, 3, 1'b0, getm_delay);
      core_reset(8, 0);
      wait_ready();
      wait_case("1b", OP_GETM, 3, 1'b0, getm_delay);
      core_reset(8, 0);
      wait_ready();
      wait_case("2", OP_GETS, 2, 1'b1, getm_delay);
    end

    // rounds, with every Retry left unanswered
    resend_retry = 1'b0;
    keep_log = 1'b1;
    /*verilator unroll_disable*/
    for (int subbank = 0; subbank < 8; subbank++) begin
      if (!(group inside {"all", "rounds"}) || only_subbank >= 0 && subbank != only_subbank) continue;
      restart_case();
      standing_kept(subbank);
      restart_case();
      round_kept(subbank);
      restart_case();
      replay_outside_round(subbank);
      restart_case();
      no_way_round(subbank);
    end

    // entries held, and refused requests sent again late
    /*verilator unroll_disable*/
    for (int subbank = 0; subbank < 8; subbank++) begin
      if (!(group inside {"all", "entries"}) || only_subbank >= 0 && subbank != only_subbank) continue;
      restart_case();
      entries_held(subbank, 1'b0);
      restart_case();
      entries_held(subbank, 1'b1);
      restart_case();
      round_late(subbank);
    end

    // records kept through a 16-cycle Retry and through 31 Retries to others
    /*verilator unroll_disable*/
    for (int subbank = 0; subbank < 8; subbank++) begin
      if (!(group inside {"all", "records"}) || only_subbank >= 0 && subbank != only_subbank) continue;
      restart_case();
      record_renewed(subbank);
      restart_case();
      record_own_slot(subbank);
    end

    // records kept through core 5's reads and core 20's second line, ended by service, and a GetM beside its
    // core's own reads of its set, with every Retry answered at once unless a case holds it
    void'($value$plusargs("side_period=%d", side_period));
    void'($value$plusargs("standing_limit=%d", standing_limit));
    void'($value$plusargs("own_open=%d", own_open));
    void'($value$plusargs("own_resend=%d", own_resend));
    void'($value$plusargs("own_start=%d", own_start));
    void'($value$plusargs("own_limit=%d", own_limit));
    own_getm_x = $test$plusargs("own_getm_x");
    resend_retry = 1'b1;
    /*verilator unroll_disable*/
    for (int subbank = 0; subbank < 8; subbank++) begin
      if (!(group inside {"all", "standing", "own"}) || only_subbank >= 0 && subbank != only_subbank) continue;
      if (group != "own") begin
        restart_case();
        standing_case(subbank, 1'b0, getm_delay);
        restart_case();
        standing_case(subbank, 1'b1, getm_delay);
        restart_case();
        one_core_two_lines(subbank);
        restart_case();
        standing_served(subbank);
      end
      restart_case();
      own_reads(subbank);
    end

    // rounds given up, and the table of records full
    if (group inside {"all", "giveup"} && !$test$plusargs("cycles=")) cycle_limit += 60000;
    /*verilator unroll_disable*/
    for (int subbank = 0; subbank < 8; subbank++) begin
      if (!(group inside {"all", "giveup"}) || only_subbank >= 0 && subbank != only_subbank) continue;
      restart_case();
      never_sent_again(subbank);
      restart_case();
      late_slot(subbank, 19);
      restart_case();
      late_slot(subbank, 3);
      restart_case();
      full_table(subbank);
    end
  endtask

  // MAIN
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycle_limit));
    case (test_name)
      "directed": test_directed();
      "random": test_random(seed);
      "workload": test_workload();
      "axil": test_axil();
      "hash": test_hash();
      "waymask": test_waymask();
      "deadlock": test_deadlock();
      "races": test_races();
      "credits": test_credits();
      "resets": begin
        test_resets();
        test_credits();
      end
      "waitorder": test_waitorder();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
