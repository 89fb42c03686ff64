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
  input  logic wait_no_place,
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
  output logic wait_needed,
  output logic wait_push,
  output logic [TXN_ENTRIES-1:0] wait_push_mask,
  output logic release_rsp,
  output logic [1:0] release_req,

  // DATA SRAM ACCESS, ONE SET PER WAY GROUP
  output logic [1:0] data_enable,
  output logic [1:0] data_write,
  output logic [1:0][7:0] data_address,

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
  logic [2:0] rotate_way;
  logic [TXN_ENTRIES-1:0] lookup_set_open;
  logic [2:0] lookup_rotate_way;
  logic [WAYS-1:0] lookup_rotate_vector;        // zero when every allowed way is held

  assign rotate_way = rotate_pointer + rotate_offset;

  always_ff @(posedge clk) begin
    lookup_set_open <= set_open;
    lookup_rotate_way <= rotate_way;
    lookup_rotate_vector <= |free_allowed ? WAYS'(1) << rotate_way : '0;
  end

  // TAG SRAMS
  logic [1:0] tag_enable;
  logic [1:0] tag_write_enable;
  logic [SET_W-1:0] tag_address;
  logic [WAYS-1:0][63:0] tag_row;
  logic [WAYS-1:0][63:0] tag_row_new;
  logic [WAYS-1:0] way_write;

  always_comb begin
    tag_address = issue_set;
    if (clearing) begin
      tag_address = clear_row;
    end else if (lookup_valid) begin
      tag_address = lookup_set;
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_tag
    assign tag_write_enable[g] = clearing || |way_write[4*g +: 4];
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

  // OPERATION FLAGS
  logic request_now;
  logic is_gets;
  logic is_put;
  logic is_recall_data;
  logic is_memdata;
  logic put_check;
  logic [CORES-1:0] requester_bit;

  assign request_now = lookup_valid && lookup_request;
  assign is_gets = lookup_opcode == OP_GETS;
  assign is_put = lookup_response && (lookup_opcode == OP_PUTM || lookup_opcode == OP_PUTE);
  assign is_recall_data = lookup_opcode == OP_RECALLDATA;
  assign is_memdata = lookup_opcode == OP_MEMDATA;
  assign put_check = lookup_valid && lookup_response && is_put && !lookup_recall_hit;
  assign requester_bit = CORES'(1) << lookup_node[4:0];

  // PER-WAY DECODE
  // Every way is compared and decoded as if it were the hit or the victim, and the
  // results are selected with one-hot vectors. The data SRAM controls and the tag
  // write then sit a few gates behind the compare.
  tag_entry_t [WAYS-1:0] way_entry;
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] hit_vector;
  logic [WAYS-1:0] way_shared;
  logic [WAYS-1:0] way_owned;
  logic [WAYS-1:0] way_requester;               // requester is in the sharer vector
  logic [WAYS-1:0] way_others;                  // another core is in the sharer vector
  logic [WAYS-1:0] way_new_shared;
  logic [WAYS-1:0] way_data_now;
  logic [WAYS-1:0] way_inv;
  logic [WAYS-1:0] way_written_back;
  logic [WAYS-1:0] way_owner_put;
  logic [WAYS-1:0][NODE_W-1:0] way_owner;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_entry[w] = tag_row[w];
      way_valid[w] = way_entry[w].state != DIR_I;
      hit_vector[w] = way_valid[w] && way_entry[w].tag == lookup_tag;
      way_shared[w] = way_entry[w].state == DIR_S;
      way_owned[w] = way_entry[w].state == DIR_O;
      way_requester[w] = |(way_entry[w].sharers & requester_bit);
      way_others[w] = |(way_entry[w].sharers & ~requester_bit);
      way_new_shared[w] = is_gets && (way_shared[w] || (way_owned[w] && !way_requester[w]));
      way_data_now[w] = way_entry[w].state == DIR_V || (way_shared[w] && (is_gets || !way_others[w]));
      way_inv[w] = way_shared[w] && !is_gets && way_others[w];
      way_written_back[w] = way_entry[w].dirty && (way_entry[w].state == DIR_V || way_shared[w]);
      way_owner_put[w] = put_check && hit_vector[w] && way_owned[w] && way_requester[w];
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_owner
    logic [CORES-1:0] sharers;
    logic [NODE_W-1:0] owner;

    assign sharers = way_entry[w].sharers;
    assign way_owner[w] = owner;

    always_comb begin
      owner = '0;
      for (int c = 0; c < CORES; c++) begin
        if (sharers[c]) begin
          owner = owner | NODE_W'(c);
        end
      end
    end
  end

  // VICTIM CHOICE
  logic [WAYS-1:0] invalid_allowed;
  logic [WAYS-1:0] invalid_first;
  logic invalid_any;
  logic victim_found;
  logic [WAYS-1:0] victim_vector;               // zero when no way can be taken

  assign invalid_allowed = way_allowed & ~way_valid;
  assign invalid_first = invalid_allowed & ~(invalid_allowed - 1'b1);
  assign invalid_any = |invalid_allowed;
  assign victim_found = invalid_any || |lookup_rotate_vector;
  assign victim_vector = invalid_any ? invalid_first : lookup_rotate_vector;

  // SELECTED WAY
  logic hit;
  logic [WAYS-1:0] way_select;
  logic [2:0] select_way;
  logic data_now;
  logic new_shared;
  logic hit_inv;
  logic hit_recall;
  logic owner_is_requester;
  logic [CORES-1:0] hit_sharers;
  logic [NODE_W-1:0] hit_owner;
  logic victim_written_back;
  logic victim_shared;
  logic victim_owned;
  logic [CORES-1:0] victim_sharers;
  logic [NODE_W-1:0] victim_owner;
  logic [TAG_W-1:0] victim_tag;

  assign hit = |hit_vector;
  assign way_select = hit ? hit_vector : victim_vector;
  assign data_now = |(hit_vector & way_data_now);
  assign new_shared = |(hit_vector & way_new_shared);
  assign hit_inv = |(hit_vector & way_inv);
  assign hit_recall = |(hit_vector & way_owned);
  assign owner_is_requester = |(hit_vector & way_requester);
  assign victim_written_back = |(victim_vector & way_written_back);
  assign victim_shared = |(victim_vector & way_shared);
  assign victim_owned = |(victim_vector & way_owned);

  always_comb begin
    select_way = '0;
    hit_sharers = '0;
    hit_owner = '0;
    victim_sharers = '0;
    victim_owner = '0;
    victim_tag = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (way_select[w]) begin
        select_way = select_way | 3'(w);
      end
      if (hit_vector[w]) begin
        hit_sharers = hit_sharers | way_entry[w].sharers;
        hit_owner = hit_owner | way_owner[w];
      end
      if (victim_vector[w]) begin
        victim_sharers = victim_sharers | way_entry[w].sharers;
        victim_owner = victim_owner | way_owner[w];
        victim_tag = victim_tag | way_entry[w].tag;
      end
    end
  end

  // REQUEST DECISION
  logic [CORES-1:0] other_sharers;
  logic request_served;
  logic request_waits;

  assign other_sharers = hit_sharers & ~requester_bit;
  assign request_served = lookup_request && (hit || victim_found);
  assign request_waits = lookup_request && !hit && !victim_found;

  // NEW TAG ROW
  // A way is written when the request selects it or when its owner puts it back.
  tag_entry_t [WAYS-1:0] way_new;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_write[w] = (request_now && way_select[w]) || way_owner_put[w];
      way_new[w] = {lookup_tag, DIR_O, 1'b1, requester_bit};
      if (way_owner_put[w]) begin
        way_new[w] = {lookup_tag, DIR_V, 1'b1, CORES'(0)};
      end else if (hit_vector[w] && way_new_shared[w]) begin
        way_new[w] = {lookup_tag, DIR_S, way_entry[w].dirty, way_entry[w].sharers | requester_bit};
      end
      tag_row_new[w] = way_write[w] ? way_new[w] : tag_row[w];
      if (clearing) begin
        tag_row_new[w] = '0;
      end
    end
  end

  // ENTRY ALLOCATION
  always_comb begin
    alloc_valid = lookup_valid && request_served;
    alloc_way = select_way;
    alloc_data_op = is_gets ? (new_shared ? OP_DATAS : OP_DATAE) : OP_DATAM;
    alloc_need_data = !hit || !data_now;
    alloc_wait_memdata = !hit;
    alloc_victim = !hit && (victim_written_back || victim_shared || victim_owned);
    alloc_victim_tag = victim_tag;
    alloc_wait_memwrack = !hit && (victim_written_back || victim_owned);
    alloc_need_writeback = !hit && victim_owned;
    alloc_recall = hit ? hit_recall : victim_owned;
    alloc_recall_core = hit ? hit_owner : victim_owner;
    alloc_recall_victim = !hit;
  end

  // ENTRY UPDATE
  always_comb begin
    update_valid = lookup_valid && (lookup_send || (lookup_response && (lookup_recall_hit || is_recall_data || is_memdata)));
    update_recall_data = lookup_response && is_recall_data;
    update_put = lookup_response && lookup_recall_hit;
    update_memdata = lookup_response && is_memdata;
    update_sent_data = lookup_send && !lookup_send_writeback;
    update_sent_writeback = lookup_send && lookup_send_writeback;
  end

  // DATA SRAM ACCESS
  // Requests and owner puts use the selected way. Send operations and the other
  // responses use their entry's way, which needs no tag data. A send operation
  // carries the opcode of the waiting request, so the put check is qualified.
  logic entry_way_used;
  logic entry_read;
  logic entry_write;
  logic [SET_W-1:0] data_set;
  logic [WAYS-1:0] way_read;
  logic [WAYS-1:0] way_put_data;

  assign entry_way_used = !lookup_request && !(lookup_response && is_put && !lookup_recall_hit);
  assign entry_read = lookup_valid && lookup_send;
  assign entry_write = lookup_valid
                       && lookup_response
                       && (is_recall_data || is_memdata || (lookup_opcode == OP_PUTM && lookup_recall_hit));
  assign data_set = (lookup_send || (lookup_response && !is_put)) ? read_set : lookup_set;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_read[w] = request_now
                    && ((hit_vector[w] && way_data_now[w]) || (!hit && victim_vector[w] && way_written_back[w]));
      way_put_data[w] = lookup_opcode == OP_PUTM && way_owner_put[w];
    end
  end

  // A group is enabled for a request only by a hit or a victim in its own ways,
  // so its row bits are encoded from those four ways alone.
  for (genvar g = 0; g < 2; g++) begin : g_access
    logic [3:0] group_hit;
    logic [3:1] group_way;
    logic [1:0] group_row;
    logic entry_group;

    assign group_hit = hit_vector[4*g +: 4];
    assign group_way = |group_hit ? group_hit[3:1] : victim_vector[4*g+1 +: 3];
    assign group_row = {group_way[3] || group_way[2], group_way[3] || group_way[1]};
    assign entry_group = read_way[2] == 1'(g);
    assign data_enable[g] = |way_read[4*g +: 4] || |way_put_data[4*g +: 4] || ((entry_read || entry_write) && entry_group);
    assign data_write[g] = |way_put_data[4*g +: 4] || (entry_write && entry_group);
    assign data_address[g] = {data_set, entry_way_used ? read_way[1:0] : group_row};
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

    // No way and no wait buffer place
    if (lookup_request && !request_served) begin
      rsp_next = wait_no_place;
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
      rsp_header_next.tag = victim_tag;
      req_a_next = victim_shared || victim_owned;
      req_a_next_flit.hdr.tag = victim_tag;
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

  assign wait_needed = lookup_valid && request_waits;
  assign wait_push = wait_needed && !wait_no_place;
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
      if (alloc_valid && !hit && !invalid_any) begin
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
