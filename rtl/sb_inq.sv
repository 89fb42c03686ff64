// Input queues, wait buffer and issue arbitration of one sub-bank.
module sb_inq
  import home_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic clear_done,

  // WEST PORTS
  input  logic req_in_valid,
  input  sb_req_t req_in_data,
  output logic req_in_credit,
  input  logic rsp_in_valid,
  input  sb_rsp_t rsp_in_data,
  output logic rsp_in_credit,
  input  logic unb_in_valid,
  // The source node of an unblock is not needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  sb_unb_t unb_in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic unb_in_credit,

  // UNBLOCKS TO THE ENTRIES
  output logic unblock_valid,
  output logic [3:0] unblock_opcode,
  output logic [ENTRY_W-1:0] unblock_entry,

  // ENTRIES AND SAME-LINE CHECK
  input  logic [TXN_ENTRIES-1:0] entry_open,
  input  logic [TXN_ENTRIES-1:0] entry_close,
  input  logic [TXN_ENTRIES-1:0] send_ready,
  input  logic [TXN_ENTRIES-1:0] send_writeback,
  output logic [TAG_W-1:0] check_tag,
  output logic [SET_W-1:0] check_set,
  output logic [NODE_W-1:0] check_node,
  input  logic [TXN_ENTRIES-1:0] check_block,
  input  logic [TXN_ENTRIES-1:0] check_recall,

  // OUTPUT SPACE
  input  logic [1:0] rsp_free,
  input  logic [2:0] req_free,
  output logic reserve_rsp,
  output logic [1:0] reserve_req,

  // ISSUE
  output logic issue_read,
  output logic [SET_W-1:0] issue_set,
  output logic lookup_valid,
  output logic lookup_request,
  output logic lookup_response,
  output logic lookup_send,
  output logic [3:0] lookup_opcode,
  output logic [NODE_W-1:0] lookup_node,
  output logic [TAG_W-1:0] lookup_tag,
  output logic [SET_W-1:0] lookup_set,
  output logic [ENTRY_W-1:0] lookup_entry,
  output logic lookup_recall_hit,
  output logic lookup_send_writeback,
  output logic [LINE_W-1:0] response_line,

  // WAIT BUFFER FROM LOOKUP
  input  logic wait_needed,
  input  logic wait_push,
  input  logic [TXN_ENTRIES-1:0] wait_push_mask,
  output logic wait_no_place
);

  localparam int REQ_DEPTH = 4;
  localparam int RSP_DEPTH = 2;
  localparam int UNB_DEPTH = 4;
  localparam int WAIT_DEPTH = 4;
  localparam int RETRY_CYCLES = 16;

  // INPUT REGISTERS
  logic request_input_valid;
  sb_req_t request_input;
  logic response_input_valid;
  sb_rsp_t response_input;
  logic [3:0] unblock_input_opcode;
  logic [ENTRY_W-1:0] unblock_input_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_input_valid <= 1'b0;
      response_input_valid <= 1'b0;
      unblock_valid <= 1'b0;
    end else begin
      request_input_valid <= req_in_valid;
      response_input_valid <= rsp_in_valid;
      unblock_valid <= unb_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_input <= req_in_data;
    response_input <= rsp_in_data;
    unblock_input_opcode <= unb_in_data.opcode;
    unblock_input_entry <= unb_in_data.entry;
  end

  assign unblock_opcode = unblock_input_opcode;
  assign unblock_entry = unblock_input_entry;

  // ISSUE CANDIDATES
  sb_req_t request_queue [REQ_DEPTH];
  logic [2:0] request_count;
  logic request_queued;                         // request_count is not zero
  sb_rsp_t response_queue [RSP_DEPTH];
  logic [1:0] response_count;
  logic [WAIT_DEPTH-1:0] wait_valid;
  logic [WAIT_DEPTH-1:0] wait_ready;
  sb_req_t wait_request [WAIT_DEPTH];
  logic [TXN_ENTRIES-1:0] wait_mask [WAIT_DEPTH];

  logic response_ready;
  sb_rsp_t response_head;
  logic [TXN_ENTRIES-1:0] send_eligible;
  logic send_any;
  logic [ENTRY_W-1:0] send_entry;
  logic send_entry_writeback;
  logic [WAIT_DEPTH-1:0] replay_ready;
  logic replay_any;
  logic [1:0] replay_slot;
  logic new_from_queue;
  logic new_valid;
  sb_req_t candidate;
  logic candidate_valid;

  assign response_ready = response_count != '0;
  assign response_head = response_queue[0];
  assign response_line = response_head.line;

  // Lowest eligible entry, one-hot
  logic [TXN_ENTRIES-1:0] send_first;

  always_comb begin
    send_entry = '0;
    for (int i = 0; i < TXN_ENTRIES; i++) begin
      send_eligible[i] = send_ready[i] && rsp_free != '0 && (!send_writeback[i] || req_free != '0);
    end
    for (int i = 0; i < TXN_ENTRIES; i++) begin
      send_first[i] = send_eligible[i] && (send_eligible & ((TXN_ENTRIES'(1) << i) - 1'b1)) == '0;
      if (send_first[i]) begin
        send_entry = send_entry | ENTRY_W'(i);
      end
    end
    send_entry_writeback = |(send_first & send_writeback);
    send_any = |send_eligible;
  end

  // Oldest ready slot
  logic [WAIT_DEPTH-1:0] wait_older [WAIT_DEPTH];   // [j][k]: slot j was written before slot k

  always_comb begin
    replay_slot = '0;
    for (int j = 0; j < WAIT_DEPTH; j++) begin
      replay_ready[j] = wait_ready[j];
      for (int k = 0; k < WAIT_DEPTH; k++) begin
        if (k != j && wait_ready[k] && wait_older[k][j]) begin
          replay_ready[j] = 1'b0;
        end
      end
      if (replay_ready[j]) begin
        replay_slot = 2'(j);
      end
    end
    replay_any = |wait_ready;
  end

  assign new_from_queue = request_queued;
  assign new_valid = new_from_queue || request_input_valid;
  assign candidate_valid = replay_any || new_valid;

  always_comb begin
    candidate = request_input;
    if (replay_any) begin
      candidate = wait_request[replay_slot];
    end else if (new_from_queue) begin
      candidate = request_queue[0];
    end
  end

  // A response present takes the comparators, because it wins the slot anyway.
  always_comb begin
    check_tag = candidate.tag;
    check_set = candidate.set;
    check_node = candidate.node;
    if (response_ready) begin
      check_tag = response_head.hdr.tag;
      check_set = response_head.hdr.set;
      check_node = response_head.hdr.node;
    end
  end

  // FREE ENTRY AND WAIT SLOT
  logic entry_free_any;
  logic [ENTRY_W-1:0] free_entry;
  logic wait_free_any;
  logic [1:0] wait_free_slot;
  logic [ENTRY_W-1:0] recall_entry;

  logic [TXN_ENTRIES-1:0] free_first;

  always_comb begin
    free_entry = '0;
    recall_entry = '0;
    for (int i = 0; i < TXN_ENTRIES; i++) begin
      free_first[i] = !entry_open[i] && (~entry_open & ((TXN_ENTRIES'(1) << i) - 1'b1)) == '0;
      if (free_first[i]) begin
        free_entry = free_entry | ENTRY_W'(i);
      end
      if (check_recall[i]) begin
        recall_entry = recall_entry | ENTRY_W'(i);
      end
    end
    entry_free_any = !(&entry_open);
  end

  always_comb begin
    wait_free_slot = '0;
    for (int j = WAIT_DEPTH - 1; j >= 0; j--) begin
      if (!wait_valid[j]) begin
        wait_free_slot = 2'(j);
      end
    end
    wait_free_any = !(&wait_valid);
  end

  // PLACES KEPT FOR REFUSED REQUESTS
  // A request refused for a full wait buffer is recorded by core and line, in the current
  // round if none is open and in the next one otherwise, while the table has a free record.
  // While a round is open, only its recorded requests take places. A record ends when its
  // own request is parked or served. The current round is given up after GIVE_UP_REFUSALS
  // refusals with a place free while none of its requests has come back, so that requests
  // whose cores do not send them again cannot keep the places for long.
  localparam int RECORDS = 32;
  localparam int GIVE_UP_REFUSALS = 64;

  logic [RECORDS-1:0] record_valid;
  logic [RECORDS-1:0] record_current;           // in the current round, else in the next
  logic [4:0] record_node [RECORDS];
  logic [TAG_W+SET_W-1:0] record_line [RECORDS];
  logic [5:0] round_idle;                       // refusals with a place free since the round was seen
  logic round_open;
  sb_req_t new_request;
  logic [NODE_W-1:0] event_node;
  logic [TAG_W+SET_W-1:0] event_line;
  logic [RECORDS-1:0] event_match;
  logic event_recorded;
  logic event_admitted;
  logic place_new;

  // Issue and lookup never fall in the same cycle, and a replay needs no admission,
  // so one comparison serves the new request at issue and the request at lookup.
  assign new_request = new_from_queue ? request_queue[0] : request_input;
  assign event_node = lookup_valid ? lookup_node : new_request.node;
  assign event_line = lookup_valid ? {lookup_tag, lookup_set} : {new_request.tag, new_request.set};

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      event_match[i] = record_valid[i] && record_node[i] == event_node[4:0] && record_line[i] == event_line;
    end
  end

  assign event_recorded = event_match != '0;
  assign round_open = (record_valid & record_current) != '0;
  assign event_admitted = !round_open || (event_match & record_current) != '0;
  assign place_new = wait_free_any && event_admitted;

  // A replay keeps its own slot through its lookup
  logic lookup_replay;
  logic [1:0] lookup_slot;

  assign wait_no_place = !lookup_replay && !(wait_free_any && event_admitted);

  // ARBITRATION
  logic [4:0] retry_timer;
  logic retry_due;
  logic blocked;
  logic resources;
  logic act_wait;
  logic act_lookup;
  logic issue_open;
  logic response_go;
  logic send_go;
  logic request_go;
  logic take_new;
  logic take_replay;
  logic is_put;

  // A request is taken only when every outcome of its same-line check has the space it needs,
  // so that the check result selects the action but does not decide whether the queue moves.
  logic lookup_space;
  logic wait_space;

  assign retry_due = retry_timer == 5'(RETRY_CYCLES);
  assign blocked = |check_block;
  assign resources = entry_free_any && rsp_free != '0 && req_free >= 3'd2;
  assign lookup_space = resources || (retry_due && rsp_free != '0);
  assign wait_space = replay_any || place_new || rsp_free != '0;
  assign act_wait = blocked && (replay_any || place_new);
  assign act_lookup = !blocked && resources;

  assign issue_open = clear_done && !lookup_valid;
  assign response_go = issue_open && response_ready;
  assign send_go = issue_open && !response_ready && send_any;
  assign request_go = issue_open && !response_ready && !send_any && candidate_valid && lookup_space && wait_space;
  assign take_new = request_go && !replay_any;
  assign take_replay = request_go && replay_any && !act_wait;
  assign is_put = response_head.hdr.opcode == OP_PUTM || response_head.hdr.opcode == OP_PUTE;

  assign issue_read = issue_open && (response_ready || candidate_valid);
  assign issue_set = response_ready ? response_head.hdr.set : candidate.set;

  always_comb begin
    reserve_rsp = send_go || (request_go && !act_wait);
    reserve_req = '0;
    if (send_go && send_entry_writeback) begin
      reserve_req = 2'd1;
    end
    if (request_go && act_lookup) begin
      reserve_req = 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || request_go) begin
      retry_timer <= '0;
    end else if (candidate_valid && !resources && !retry_due) begin
      retry_timer <= retry_timer + 1'b1;
    end
  end

  // LOOKUP STAGE REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= response_go || send_go || (request_go && !act_wait);
    end
  end

  always_ff @(posedge clk) begin
    lookup_request <= !response_go && !send_go && act_lookup;
    lookup_response <= response_go;
    lookup_send <= send_go;
    lookup_recall_hit <= is_put && |check_recall;
    lookup_send_writeback <= send_entry_writeback;
    lookup_opcode <= candidate.opcode;
    lookup_node <= candidate.node;
    lookup_tag <= candidate.tag;
    lookup_set <= candidate.set;
    lookup_entry <= free_entry;
    lookup_replay <= take_replay;
    lookup_slot <= replay_slot;
    if (response_go) begin
      lookup_opcode <= response_head.hdr.opcode;
      lookup_node <= response_head.hdr.node;
      lookup_tag <= response_head.hdr.tag;
      lookup_set <= response_head.hdr.set;
      lookup_entry <= is_put ? recall_entry : response_head.hdr.entry;
    end
    if (send_go) begin
      lookup_entry <= send_entry;
    end
  end

  // REQUEST QUEUE
  logic request_pop;
  logic request_push;

  assign request_pop = take_new && new_from_queue;
  assign request_push = request_input_valid && !(take_new && !new_from_queue);

  // Both counts formed ahead of the take decision
  logic [2:0] request_count_added;
  logic [2:0] request_count_taken;
  logic [2:0] request_count_next;

  assign request_count_added = request_count + 3'(request_input_valid);
  assign request_count_taken = request_count_added - 1'b1;
  assign request_count_next = take_new ? request_count_taken : request_count_added;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_count <= '0;
      request_queued <= 1'b0;
    end else begin
      request_count <= request_count_next;
      request_queued <= request_count_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < REQ_DEPTH; k++) begin
      if (request_pop && k < REQ_DEPTH - 1) begin
        request_queue[k] <= request_queue[(k + 1) % REQ_DEPTH];
      end
      if (request_push && 3'(k) == request_count - 3'(request_pop)) begin
        request_queue[k] <= request_input;
      end
    end
  end

  // RESPONSE QUEUE
  // The head stays in place through its lookup cycle and feeds the data SRAM write.
  logic response_pop;

  assign response_pop = lookup_valid && lookup_response;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_count <= '0;
    end else begin
      response_count <= response_count + 2'(response_input_valid) - 2'(response_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < RSP_DEPTH; k++) begin
      if (response_pop && k < RSP_DEPTH - 1) begin
        response_queue[k] <= response_queue[(k + 1) % RSP_DEPTH];
      end
      if (response_input_valid && 2'(k) == response_count - 2'(response_pop)) begin
        response_queue[k] <= response_input;
      end
    end
  end

  // WAIT BUFFER
  // Readiness is registered so that replay selection starts from flops. A slot written in
  // this cycle becomes ready one cycle late, which keeps the same-line check out of this path.
  // A replayed request keeps its slot and its age through its lookup in the next cycle.
  // A miss that still finds no way goes back into the same slot, so it keeps its turn.
  logic [WAIT_DEPTH-1:0] wait_valid_next;
  logic [TXN_ENTRIES-1:0] wait_mask_next [WAIT_DEPTH];
  logic [WAIT_DEPTH-1:0] wait_written;
  logic [WAIT_DEPTH-1:0] wait_new;
  logic park_new;
  logic replay_done;
  logic push_new;
  logic [1:0] push_slot;

  assign park_new = request_go && act_wait && !replay_any;
  assign replay_done = lookup_valid && lookup_replay && !wait_push;
  assign push_new = wait_push && !lookup_replay;
  assign push_slot = lookup_replay ? lookup_slot : wait_free_slot;

  always_comb begin
    for (int j = 0; j < WAIT_DEPTH; j++) begin
      wait_new[j] = (park_new || push_new) && wait_free_slot == 2'(j);
      wait_written[j] = wait_new[j]
                        || (request_go && act_wait && replay_any && replay_slot == 2'(j))
                        || (wait_push && push_slot == 2'(j));
      wait_valid_next[j] = wait_valid[j];
      wait_mask_next[j] = wait_mask[j] & ~entry_close;
      if (request_go && act_wait && replay_any && replay_slot == 2'(j)) begin
        wait_mask_next[j] = check_block & ~entry_close;
      end else if (park_new && wait_free_slot == 2'(j)) begin
        wait_valid_next[j] = 1'b1;
        wait_mask_next[j] = check_block & ~entry_close;
      end else if (wait_push && push_slot == 2'(j)) begin
        wait_valid_next[j] = 1'b1;
        wait_mask_next[j] = wait_push_mask;
      end else if (replay_done && lookup_slot == 2'(j)) begin
        wait_valid_next[j] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < WAIT_DEPTH; j++) begin
      wait_mask[j] <= wait_mask_next[j];
      if (reset) begin
        wait_valid[j] <= 1'b0;
        wait_ready[j] <= 1'b0;
      end else begin
        wait_valid[j] <= wait_valid_next[j];
        wait_ready[j] <= wait_valid_next[j] && !wait_written[j] && !(take_replay && replay_slot == 2'(j))
                         && (wait_mask[j] & ~entry_close) == '0;
      end
      if (park_new && wait_free_slot == 2'(j)) begin
        wait_request[j] <= candidate;
      end else if (push_new && wait_free_slot == 2'(j)) begin
        wait_request[j] <= {lookup_opcode, lookup_node, lookup_tag, lookup_set};
      end
    end
  end

  // A new slot is younger than every other
  always_ff @(posedge clk) begin
    for (int j = 0; j < WAIT_DEPTH; j++) begin
      for (int k = 0; k < WAIT_DEPTH; k++) begin
        if (wait_new[k]) begin
          wait_older[j][k] <= 1'b1;
        end else if (wait_new[j]) begin
          wait_older[j][k] <= 1'b0;
        end
      end
    end
  end

  // ROUNDS OF REFUSED REQUESTS
  // One request at most is refused or given its place in a cycle.
  logic lookup_new_request;
  logic refused;
  logic served;
  logic round_progress;
  logic idle_refusal;
  logic retry_issue;
  logic retried_new;
  logic round_seen;
  logic give_up;
  logic [RECORDS-1:0] record_first_free;
  logic [RECORDS-1:0] record_taken;
  logic [RECORDS-1:0] valid_after;
  logic [RECORDS-1:0] current_after;

  assign lookup_new_request = lookup_valid && lookup_request && !lookup_replay;
  assign refused = (request_go && !replay_any && blocked && !place_new)
                   || (lookup_new_request && wait_needed && wait_no_place);
  assign served = park_new || (lookup_new_request && !(wait_needed && wait_no_place));
  assign round_progress = served && (event_match & record_current) != '0;
  assign idle_refusal = refused && wait_free_any;

  // A request of the current round that comes back and gets either kind of Retry shows
  // that its core still sends it. A replay has no record, and at issue the comparison
  // holds the new request, not the replay.
  assign retry_issue = request_go && !act_wait && !act_lookup;
  assign retried_new = (lookup_new_request && wait_needed && wait_no_place) || (retry_issue && !replay_any);
  assign round_seen = retried_new && (event_match & record_current) != '0;
  assign give_up = idle_refusal && round_idle == 6'(GIVE_UP_REFUSALS - 1);

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      record_first_free[i] = !record_valid[i] && (~record_valid & ((RECORDS'(1) << i) - 1'b1)) == '0;
    end
    record_taken = refused && !event_recorded ? record_first_free : '0;
  end

  // The next round becomes the current one as soon as the current one is empty
  always_comb begin
    valid_after = record_valid | record_taken;
    if (served) begin
      valid_after = valid_after & ~event_match;
    end
    if (give_up) begin
      valid_after = valid_after & ~(record_valid & record_current);
    end
    current_after = record_current & ~record_taken;
    if (!round_open) begin
      current_after = current_after | record_taken;
    end
    if ((valid_after & current_after) == '0) begin
      current_after = valid_after;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= '0;
      round_idle <= '0;
    end else begin
      record_valid <= valid_after;
      if (!round_open || round_progress || round_seen || give_up) begin
        round_idle <= '0;
      end else if (idle_refusal) begin
        round_idle <= round_idle + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    record_current <= current_after;
    for (int i = 0; i < RECORDS; i++) begin
      if (record_taken[i]) begin
        record_node[i] <= event_node[4:0];
        record_line[i] <= event_line;
      end
    end
  end

  // CREDIT RETURN
  // Every queue entry is returned once the tags are clear, then one credit per freed entry.
  logic clear_seen;
  logic credit_start;
  logic request_freed;
  logic [2:0] req_credits;
  logic [2:0] rsp_credits;
  logic [2:0] unb_credits;
  logic [2:0] req_credits_next;
  logic [2:0] rsp_credits_next;
  logic [2:0] unb_credits_next;

  assign credit_start = clear_done && !clear_seen;
  assign req_credits_next = req_credits + 3'(request_freed) + (credit_start ? 3'(REQ_DEPTH) : 3'd0);
  assign rsp_credits_next = rsp_credits + 3'(response_pop) + (credit_start ? 3'(RSP_DEPTH) : 3'd0);
  assign unb_credits_next = unb_credits + 3'(unblock_valid) + (credit_start ? 3'(UNB_DEPTH) : 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_seen <= 1'b0;
      request_freed <= 1'b0;
      req_credits <= '0;
      rsp_credits <= '0;
      unb_credits <= '0;
      req_in_credit <= 1'b0;
      rsp_in_credit <= 1'b0;
      unb_in_credit <= 1'b0;
    end else begin
      clear_seen <= clear_done;
      request_freed <= take_new;
      req_in_credit <= req_credits_next != '0;
      rsp_in_credit <= rsp_credits_next != '0;
      unb_in_credit <= unb_credits_next != '0;
      req_credits <= req_credits_next - 3'(req_credits_next != '0);
      rsp_credits <= rsp_credits_next - 3'(rsp_credits_next != '0);
      unb_credits <= unb_credits_next - 3'(unb_credits_next != '0);
    end
  end

  // CHECKS
  // Gate simulation starts from random register states, so the checks wait
  // until the reset has been seen once.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(request_push && !request_pop && request_count == 3'(REQ_DEPTH)));
      assert (!(response_input_valid && !response_pop && response_count == 2'(RSP_DEPTH)));
      assert (!(push_new && !wait_free_any));
      assert (!(lookup_valid && lookup_replay && !lookup_request && !replay_done));
      assert (!(response_go && is_put && (check_recall & (check_recall - 1'b1)) != '0));
    end
  end

endmodule
