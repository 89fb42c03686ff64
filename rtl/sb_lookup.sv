// Same-line check, tag read and compare, victim choice and directory update of one sub-bank.
module sb_lookup
  import home_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [WAYS-1:0] way_allowed,
  output logic clear_done,

  // ISSUE CYCLE
  input  logic issue_read,
  input  logic [SET_W-1:0] issue_set,
  input  logic [TAG_W-1:0] check_tag,
  input  logic [SET_W-1:0] check_set,
  input  logic [NODE_W-1:0] check_node,
  output logic [TXN_ENTRIES-1:0] check_block,
  output logic [TXN_ENTRIES-1:0] check_recall,

  // ENTRIES
  input  logic [TXN_ENTRIES-1:0] entry_open,
  input  logic [TXN_ENTRIES-1:0] entry_close,
  input  logic [TXN_ENTRIES-1:0] victim_blocked,
  input  logic [TXN_ENTRIES-1:0] recall_pending,
  input  logic [TXN_ENTRIES-1:0] recall_on_victim,
  input  logic [TXN_ENTRIES-1:0][SET_W-1:0] entry_set,
  input  logic [TXN_ENTRIES-1:0][TAG_W-1:0] entry_tag,
  input  logic [TXN_ENTRIES-1:0][TAG_W-1:0] entry_victim_tag,
  input  logic [TXN_ENTRIES-1:0][2:0] entry_way,
  input  logic [TXN_ENTRIES-1:0][NODE_W-1:0] entry_recall_core,

  // LOOKUP STAGE
  input  logic lookup_valid,
  input  logic lookup_request,
  input  logic lookup_response,
  input  logic lookup_send,
  input  logic [3:0] lookup_opcode,
  input  logic [NODE_W-1:0] lookup_node,
  input  logic [TAG_W-1:0] lookup_tag,
  input  logic [SET_W-1:0] lookup_set,
  input  logic [ENTRY_W-1:0] lookup_entry,
  input  logic lookup_recall_hit,
  input  logic lookup_send_writeback,
  input  logic wait_full,
  input  logic [SET_W-1:0] read_set,
  input  logic [TAG_W-1:0] read_tag,
  input  logic [TAG_W-1:0] read_victim_tag,
  input  logic [2:0] read_way,
  input  logic [NODE_W-1:0] read_requester,
  input  logic [3:0] read_data_op,

  // ENTRY ALLOCATION AND UPDATE
  output logic alloc_valid,
  output logic [2:0] alloc_way,
  output logic [3:0] alloc_data_op,
  output logic alloc_need_data,
  output logic alloc_wait_memdata,
  output logic alloc_victim,
  output logic [TAG_W-1:0] alloc_victim_tag,
  output logic alloc_wait_memwrack,
  output logic alloc_need_writeback,
  output logic alloc_recall,
  output logic [NODE_W-1:0] alloc_recall_core,
  output logic alloc_recall_victim,
  output logic count_valid,
  output logic [ENTRY_W-1:0] count_entry,
  output logic [NODE_W-1:0] count_value,
  output logic update_valid,
  output logic update_recall_data,
  output logic update_put,
  output logic update_memdata,
  output logic update_sent_data,
  output logic update_sent_writeback,

  // WAIT BUFFER AND OUTPUT SPACE
  output logic wait_push,
  output logic [TXN_ENTRIES-1:0] wait_push_mask,
  output logic release_rsp,
  output logic [1:0] release_req,

  // DATA SRAM ACCESS
  output logic data_read,
  output logic data_write,
  output logic [SET_W-1:0] data_set,
  output logic [2:0] data_way,

  // MESSAGES
  output logic rsp_valid,
  output sb_hdr_t rsp_header,
  output logic rsp_has_data,
  output logic req_a_valid,
  output sb_oreq_t req_a,
  output logic req_b_valid,
  output sb_oreq_t req_b,
  output logic evt_hit,
  output logic evt_miss
);

  // TAG CLEARING
  logic [SET_W-1:0] clear_row;
  logic clearing;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_row <= '0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_row <= clear_row + 1'b1;
      clear_done <= clear_row == '1;
    end
  end

  assign clearing = !clear_done;

  // SAME-LINE CHECK
  logic [TXN_ENTRIES-1:0] set_match;
  logic [TXN_ENTRIES-1:0] line_match;
  logic [TXN_ENTRIES-1:0] victim_match;
  logic [TXN_ENTRIES-1:0] set_open;
  logic [WAYS-1:0] held_ways;

  always_comb begin
    held_ways = '0;
    for (int i = 0; i < TXN_ENTRIES; i++) begin
      set_match[i] = entry_set[i] == check_set;
      line_match[i] = set_match[i] && entry_tag[i] == check_tag;
      victim_match[i] = set_match[i] && entry_victim_tag[i] == check_tag;
      set_open[i] = entry_open[i] && set_match[i];
      check_block[i] = (entry_open[i] && line_match[i]) || (victim_blocked[i] && victim_match[i]);
      check_recall[i] = recall_pending[i]
                        && entry_recall_core[i] == check_node
                        && (recall_on_victim[i] ? victim_match[i] : line_match[i]);
      if (set_open[i]) begin
        held_ways[entry_way[i]] = 1'b1;
      end
    end
  end

  // ROUND-ROBIN VICTIM
  // The choice among unblocked ways needs no tag data, so it is made in the issue cycle.
  logic [WAYS-1:0] free_allowed;
  logic [WAYS-1:0] free_rotated;
  logic [2:0] rotate_offset;
  logic [2:0] rotate_pointer;

  assign free_allowed = way_allowed & ~held_ways;
  assign free_rotated = WAYS'({free_allowed, free_allowed} >> rotate_pointer);

  always_comb begin
    rotate_offset = '0;
    for (int k = WAYS - 1; k >= 0; k--) begin
      if (free_rotated[k]) begin
        rotate_offset = 3'(k);
      end
    end
  end

  // Issue-cycle results for the lookup
  logic [TXN_ENTRIES-1:0] lookup_set_open;
  logic lookup_rotate_found;
  logic [2:0] lookup_rotate_way;

  always_ff @(posedge clk) begin
    lookup_set_open <= set_open;
    lookup_rotate_found <= |free_allowed;
    lookup_rotate_way <= rotate_pointer + rotate_offset;
  end

  // TAG SRAMS
  logic tag_write;
  logic [2:0] tag_way;
  tag_entry_t tag_new;
  logic [1:0] tag_enable;
  logic [1:0] tag_write_enable;
  logic [SET_W-1:0] tag_address;
  logic [WAYS-1:0][63:0] tag_row;
  logic [WAYS-1:0][63:0] tag_row_new;

  always_comb begin
    tag_address = issue_set;
    if (clearing) begin
      tag_address = clear_row;
    end else if (lookup_valid) begin
      tag_address = lookup_set;
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      tag_row_new[w] = tag_way == 3'(w) ? tag_new : tag_row[w];
      if (clearing) begin
        tag_row_new[w] = '0;
      end
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_tag
    assign tag_write_enable[g] = clearing || (tag_write && tag_way[2] == 1'(g));
    assign tag_enable[g] = tag_write_enable[g] || (!lookup_valid && issue_read);

    ram_64x256 u_tag (
      .clk(clk),
      .enable(tag_enable[g]),
      .write(tag_write_enable[g]),
      .address(tag_address),
      .write_data(tag_row_new[4*g +: 4]),
      .read_data(tag_row[4*g +: 4])
    );
  end

  // TAG COMPARE
  tag_entry_t [WAYS-1:0] way_entry;
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] hit_vector;
  logic hit;
  logic [2:0] hit_way;
  tag_entry_t hit_entry;

  always_comb begin
    hit_way = '0;
    hit_entry = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_entry[w] = tag_row[w];
      way_valid[w] = way_entry[w].state != DIR_I;
      hit_vector[w] = way_valid[w] && way_entry[w].tag == lookup_tag;
      if (hit_vector[w]) begin
        hit_way = hit_way | 3'(w);
        hit_entry = hit_entry | way_entry[w];
      end
    end
    hit = |hit_vector;
  end

  // VICTIM CHOICE
  logic [WAYS-1:0] invalid_allowed;
  logic [2:0] invalid_way;
  logic victim_found;
  logic [2:0] victim_way;
  tag_entry_t victim_entry;

  assign invalid_allowed = way_allowed & ~way_valid;
  assign victim_found = |invalid_allowed || lookup_rotate_found;

  always_comb begin
    invalid_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (invalid_allowed[w]) begin
        invalid_way = 3'(w);
      end
    end
  end

  assign victim_way = |invalid_allowed ? invalid_way : lookup_rotate_way;
  assign victim_entry = way_entry[victim_way];

  // REQUEST DECISION
  logic is_gets;
  logic [CORES-1:0] requester_bit;
  logic [CORES-1:0] hit_sharers;
  logic [CORES-1:0] victim_sharers;
  logic [CORES-1:0] other_sharers;
  logic owner_is_requester;
  logic [NODE_W-1:0] hit_owner;
  logic [NODE_W-1:0] victim_owner;
  logic new_shared;
  logic data_now;
  logic hit_inv;
  logic hit_recall;
  logic victim_written_back;
  logic victim_shared;
  logic victim_owned;
  logic request_served;
  logic request_waits;

  assign is_gets = lookup_opcode == OP_GETS;
  assign requester_bit = CORES'(1) << lookup_node[4:0];
  assign hit_sharers = hit_entry.sharers;
  assign victim_sharers = victim_entry.sharers;
  assign other_sharers = hit_sharers & ~requester_bit;
  assign owner_is_requester = |(hit_sharers & requester_bit);

  always_comb begin
    hit_owner = '0;
    victim_owner = '0;
    for (int c = 0; c < CORES; c++) begin
      if (hit_sharers[c]) begin
        hit_owner = hit_owner | NODE_W'(c);
      end
      if (victim_sharers[c]) begin
        victim_owner = victim_owner | NODE_W'(c);
      end
    end
  end

  assign new_shared = is_gets
                      && (hit_entry.state == DIR_S || (hit_entry.state == DIR_O && !owner_is_requester));
  assign data_now = hit_entry.state == DIR_V
                    || (hit_entry.state == DIR_S && (is_gets || other_sharers == '0));
  assign hit_inv = hit_entry.state == DIR_S && !is_gets && other_sharers != '0;
  assign hit_recall = hit_entry.state == DIR_O;
  assign victim_written_back = victim_entry.dirty && (victim_entry.state == DIR_V || victim_entry.state == DIR_S);
  assign victim_shared = victim_entry.state == DIR_S;
  assign victim_owned = victim_entry.state == DIR_O;
  assign request_served = lookup_request && (hit || victim_found);
  assign request_waits = lookup_request && !hit && !victim_found;

  // RESPONSE DECISION
  logic is_put;
  logic owner_put;

  assign is_put = lookup_opcode == OP_PUTM || lookup_opcode == OP_PUTE;
  assign owner_put = lookup_response
                     && is_put
                     && !lookup_recall_hit
                     && hit
                     && hit_entry.state == DIR_O
                     && hit_sharers[lookup_node[4:0]];

  // NEW TAG ENTRY
  always_comb begin
    tag_write = lookup_valid && (request_served || owner_put);
    tag_way = hit ? hit_way : victim_way;
    tag_new.tag = lookup_tag;
    tag_new.state = DIR_O;
    tag_new.dirty = 1'b1;
    tag_new.sharers = requester_bit;
    if (owner_put) begin
      tag_new.state = DIR_V;
      tag_new.sharers = '0;
    end else if (new_shared && hit) begin
      tag_new.state = DIR_S;
      tag_new.dirty = hit_entry.dirty;
      tag_new.sharers = hit_sharers | requester_bit;
    end
  end

  // ENTRY ALLOCATION
  always_comb begin
    alloc_valid = lookup_valid && request_served;
    alloc_way = tag_way;
    alloc_data_op = is_gets ? (new_shared && hit ? OP_DATAS : OP_DATAE) : OP_DATAM;
    alloc_need_data = !hit || !data_now;
    alloc_wait_memdata = !hit;
    alloc_victim = !hit && (victim_written_back || victim_shared || victim_owned);
    alloc_victim_tag = victim_entry.tag;
    alloc_wait_memwrack = !hit && (victim_written_back || victim_owned);
    alloc_need_writeback = !hit && victim_owned;
    alloc_recall = hit ? hit_recall : victim_owned;
    alloc_recall_core = hit ? hit_owner : victim_owner;
    alloc_recall_victim = !hit;
  end

  // ENTRY UPDATE
  logic is_recall_data;
  logic is_memdata;

  assign is_recall_data = lookup_opcode == OP_RECALLDATA;
  assign is_memdata = lookup_opcode == OP_MEMDATA;

  always_comb begin
    update_valid = lookup_valid && (lookup_send || (lookup_response && (lookup_recall_hit || is_recall_data || is_memdata)));
    update_recall_data = lookup_response && is_recall_data;
    update_put = lookup_response && lookup_recall_hit;
    update_memdata = lookup_response && is_memdata;
    update_sent_data = lookup_send && !lookup_send_writeback;
    update_sent_writeback = lookup_send && lookup_send_writeback;
  end

  // DATA SRAM ACCESS
  logic put_with_data;

  assign put_with_data = lookup_opcode == OP_PUTM && (lookup_recall_hit || owner_put);

  always_comb begin
    data_read = lookup_valid
                && (lookup_send || (request_served && (hit ? data_now : victim_written_back)));
    data_write = lookup_valid && lookup_response && (put_with_data || is_recall_data || is_memdata);
    data_set = lookup_set;
    data_way = read_way;
    if (lookup_request || (is_put && !lookup_recall_hit)) begin
      data_way = tag_way;
    end
    if (lookup_send || (lookup_response && !is_put)) begin
      data_set = read_set;
    end
  end

  // MESSAGES
  logic rsp_next;
  logic rsp_data_next;
  sb_hdr_t rsp_header_next;
  logic req_a_next;
  logic req_b_next;
  sb_oreq_t req_a_next_flit;
  sb_oreq_t req_b_next_flit;
  logic count_next;
  logic [CORES-1:0] count_sharers_next;
  logic [CORES-1:0] count_sharers;

  always_comb begin
    rsp_next = 1'b0;
    rsp_data_next = 1'b0;
    rsp_header_next.opcode = OP_RETRY;
    rsp_header_next.node = lookup_node;
    rsp_header_next.entry = lookup_entry;
    rsp_header_next.tag = lookup_tag;
    rsp_header_next.set = lookup_set;
    req_a_next = 1'b0;
    req_a_next_flit.hdr.opcode = OP_INV;
    req_a_next_flit.hdr.node = '0;
    req_a_next_flit.hdr.entry = lookup_entry;
    req_a_next_flit.hdr.tag = lookup_tag;
    req_a_next_flit.hdr.set = lookup_set;
    req_a_next_flit.sharers = '0;
    req_b_next = 1'b0;
    req_b_next_flit.hdr.opcode = OP_MEMREAD;
    req_b_next_flit.hdr.node = MEMORY_NODE;
    req_b_next_flit.hdr.entry = lookup_entry;
    req_b_next_flit.hdr.tag = lookup_tag;
    req_b_next_flit.hdr.set = lookup_set;
    req_b_next_flit.sharers = '0;
    count_next = 1'b0;
    count_sharers_next = other_sharers;

    // No way and a full wait buffer
    if (lookup_request && !request_served) begin
      rsp_next = wait_full;
      rsp_header_next.entry = '0;
    end

    // Hits
    if (lookup_request && hit) begin
      rsp_next = data_now;
      rsp_data_next = 1'b1;
      rsp_header_next.opcode = alloc_data_op;
      req_a_next = hit_inv || hit_recall;
      req_a_next_flit.sharers = other_sharers;
      count_next = hit_inv;
      if (hit_recall) begin
        req_a_next_flit.hdr.opcode = is_gets && !owner_is_requester ? OP_RECALLS : OP_RECALLI;
        req_a_next_flit.hdr.node = hit_owner;
        req_a_next_flit.sharers = '0;
      end
    end

    // Misses and their victims
    if (lookup_request && !hit && victim_found) begin
      rsp_next = victim_written_back;
      rsp_data_next = 1'b1;
      rsp_header_next.opcode = OP_WBDATA;
      rsp_header_next.node = MEMORY_NODE;
      rsp_header_next.tag = victim_entry.tag;
      req_a_next = victim_shared || victim_owned;
      req_a_next_flit.hdr.tag = victim_entry.tag;
      req_a_next_flit.sharers = victim_sharers;
      count_next = victim_shared;
      count_sharers_next = victim_sharers;
      if (victim_owned) begin
        req_a_next_flit.hdr.opcode = OP_RECALLI;
        req_a_next_flit.hdr.node = victim_owner;
        req_a_next_flit.sharers = '0;
      end
      req_b_next = !victim_owned;
    end

    // Send operations
    if (lookup_send) begin
      rsp_next = 1'b1;
      rsp_data_next = 1'b1;
      rsp_header_next.opcode = read_data_op;
      rsp_header_next.node = read_requester;
      rsp_header_next.tag = read_tag;
      rsp_header_next.set = read_set;
      req_b_next = lookup_send_writeback;
      req_b_next_flit.hdr.tag = read_tag;
      req_b_next_flit.hdr.set = read_set;
      if (lookup_send_writeback) begin
        rsp_header_next.opcode = OP_WBDATA;
        rsp_header_next.node = MEMORY_NODE;
        rsp_header_next.tag = read_victim_tag;
      end
    end

    // Retry decided at issue
    if (!lookup_request && !lookup_response && !lookup_send) begin
      rsp_next = 1'b1;
      rsp_header_next.entry = '0;
    end

    if (!lookup_valid) begin
      rsp_next = 1'b0;
      req_a_next = 1'b0;
      req_b_next = 1'b0;
      count_next = 1'b0;
    end
  end

  // Unused reservation
  always_comb begin
    release_rsp = lookup_valid && lookup_request && !rsp_next;
    release_req = '0;
    if (lookup_valid && lookup_request) begin
      release_req = 2'd2 - 2'(req_a_next) - 2'(req_b_next);
    end
  end

  assign wait_push = lookup_valid && request_waits && !wait_full;
  assign wait_push_mask = lookup_set_open & entry_open & ~entry_close;

  // STAGE REGISTERS
  logic [2:0] rotate_next;

  assign rotate_next = lookup_rotate_way + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      req_a_valid <= 1'b0;
      req_b_valid <= 1'b0;
      count_valid <= 1'b0;
      evt_hit <= 1'b0;
      evt_miss <= 1'b0;
      rotate_pointer <= '0;
    end else begin
      rsp_valid <= rsp_next;
      req_a_valid <= req_a_next;
      req_b_valid <= req_b_next;
      count_valid <= count_next;
      evt_hit <= lookup_valid && lookup_request && hit;
      evt_miss <= lookup_valid && lookup_request && !hit;
      if (alloc_valid && !hit && !(|invalid_allowed)) begin
        rotate_pointer <= rotate_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    rsp_header <= rsp_header_next;
    rsp_has_data <= rsp_data_next;
    req_a <= req_a_next_flit;
    req_b <= req_b_next_flit;
    count_entry <= lookup_entry;
    count_sharers <= count_sharers_next;
  end

  // INVACK COUNT
  // The count is added one cycle after lookup, which keeps the population count out of the tag path.
  logic [15:0][1:0] count_pairs;
  logic [7:0][2:0] count_fours;
  logic [3:0][3:0] count_eights;
  logic [1:0][4:0] count_halves;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      count_pairs[k] = 2'(count_sharers[2*k]) + 2'(count_sharers[2*k+1]);
    end
    for (int k = 0; k < 8; k++) begin
      count_fours[k] = 3'(count_pairs[2*k]) + 3'(count_pairs[2*k+1]);
    end
    for (int k = 0; k < 4; k++) begin
      count_eights[k] = 4'(count_fours[2*k]) + 4'(count_fours[2*k+1]);
    end
    for (int k = 0; k < 2; k++) begin
      count_halves[k] = 5'(count_eights[2*k]) + 5'(count_eights[2*k+1]);
    end
    count_value = NODE_W'(count_halves[0]) + NODE_W'(count_halves[1]);
  end

endmodule
