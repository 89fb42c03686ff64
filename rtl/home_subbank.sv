// Sub-bank partition of the home slice, holding 32 KB of lines and their directory.
module home_subbank
  import home_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic [WAYS-1:0] way_mask,

  // WEST
  input  logic req_in_valid,
  input  logic [SB_REQ_W-1:0] req_in_data,
  output logic req_in_credit,
  input  logic rsp_in_valid,
  input  logic [SB_RSP_W-1:0] rsp_in_data,
  output logic rsp_in_credit,
  input  logic unb_in_valid,
  input  logic [SB_UNB_W-1:0] unb_in_data,
  output logic unb_in_credit,

  // EAST
  output logic req_out_valid,
  output logic [SB_OREQ_W-1:0] req_out_data,
  input  logic req_out_credit,
  output logic rsp_out_valid,
  output logic [SB_RSP_W-1:0] rsp_out_data,
  input  logic rsp_out_credit,
  output logic evt_hit,
  output logic evt_miss
);

  // RESET AND CONFIGURATION
  // The reset arrives synchronized and is registered once more at the partition edge.
  // The way mask is registered as it arrives, like every other input, and
  // decoded a cycle later.
  logic reset;
  logic [WAYS-1:0] way_mask_edge;
  logic [WAYS-1:0] way_allowed;                 // a zero mask allows every way

  always_ff @(posedge clk) begin
    reset <= !rst_n;
    way_mask_edge <= way_mask;
    way_allowed <= way_mask_edge == '0 ? '1 : way_mask_edge;
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // UNIT WIRING
  logic clear_done;
  logic unblock_valid;
  logic [3:0] unblock_opcode;
  logic [ENTRY_W-1:0] unblock_entry;
  logic [TXN_ENTRIES-1:0] entry_open;
  logic [TXN_ENTRIES-1:0] entry_close;
  logic [TXN_ENTRIES-1:0] victim_blocked;
  logic [TXN_ENTRIES-1:0] recall_pending;
  logic [TXN_ENTRIES-1:0] recall_on_victim;
  logic [TXN_ENTRIES-1:0][SET_W-1:0] entry_set;
  logic [TXN_ENTRIES-1:0][TAG_W-1:0] entry_tag;
  logic [TXN_ENTRIES-1:0][TAG_W-1:0] entry_victim_tag;
  logic [TXN_ENTRIES-1:0][2:0] entry_way;
  logic [TXN_ENTRIES-1:0][NODE_W-1:0] entry_recall_core;
  logic [TXN_ENTRIES-1:0] send_ready;
  logic [TXN_ENTRIES-1:0] send_writeback;
  logic [TAG_W-1:0] check_tag;
  logic [SET_W-1:0] check_set;
  logic [NODE_W-1:0] check_node;
  logic [TXN_ENTRIES-1:0] check_block;
  logic [TXN_ENTRIES-1:0] check_recall;
  logic [1:0] rsp_free;
  logic [2:0] req_free;
  logic reserve_rsp;
  logic [1:0] reserve_req;
  logic release_rsp;
  logic [1:0] release_req;
  logic issue_read;
  logic [SET_W-1:0] issue_set;
  logic lookup_valid;
  logic lookup_request;
  logic lookup_response;
  logic lookup_send;
  logic [3:0] lookup_opcode;
  logic [NODE_W-1:0] lookup_node;
  logic [TAG_W-1:0] lookup_tag;
  logic [SET_W-1:0] lookup_set;
  logic [ENTRY_W-1:0] lookup_entry;
  logic lookup_recall_hit;
  logic lookup_send_writeback;
  logic [LINE_W-1:0] response_line;
  logic wait_push;
  logic [TXN_ENTRIES-1:0] wait_push_mask;
  logic wait_needed;
  logic wait_no_place;
  logic [SET_W-1:0] read_set;
  logic [TAG_W-1:0] read_tag;
  logic [TAG_W-1:0] read_victim_tag;
  logic [2:0] read_way;
  logic [NODE_W-1:0] read_requester;
  logic [3:0] read_data_op;
  logic alloc_valid;
  logic [2:0] alloc_way;
  logic [3:0] alloc_data_op;
  logic alloc_need_data;
  logic alloc_wait_memdata;
  logic alloc_victim;
  logic [TAG_W-1:0] alloc_victim_tag;
  logic alloc_wait_memwrack;
  logic alloc_need_writeback;
  logic alloc_recall;
  logic [NODE_W-1:0] alloc_recall_core;
  logic alloc_recall_victim;
  logic count_valid;
  logic [ENTRY_W-1:0] count_entry;
  logic [NODE_W-1:0] count_value;
  logic update_valid;
  logic update_recall_data;
  logic update_put;
  logic update_memdata;
  logic update_sent_data;
  logic update_sent_writeback;
  logic [1:0] data_enable;
  logic [1:0] data_write;
  logic [1:0][7:0] data_address;
  logic rsp_valid;
  sb_hdr_t rsp_header;
  logic rsp_has_data;
  logic req_a_valid;
  sb_oreq_t req_a;
  logic req_b_valid;
  sb_oreq_t req_b;
  logic rsp_push;
  sb_rsp_t rsp_flit;
  sb_rsp_t rsp_out_flit;
  sb_oreq_t req_out_flit;

  // INPUT QUEUES AND ISSUE
  sb_inq u_inq (
    .clk(clk),
    .reset(reset),
    .clear_done(clear_done),
    .req_in_valid(req_in_valid),
    .req_in_data(sb_req_t'(req_in_data)),
    .req_in_credit(req_in_credit),
    .rsp_in_valid(rsp_in_valid),
    .rsp_in_data(sb_rsp_t'(rsp_in_data)),
    .rsp_in_credit(rsp_in_credit),
    .unb_in_valid(unb_in_valid),
    .unb_in_data(sb_unb_t'(unb_in_data)),
    .unb_in_credit(unb_in_credit),
    .unblock_valid(unblock_valid),
    .unblock_opcode(unblock_opcode),
    .unblock_entry(unblock_entry),
    .entry_open(entry_open),
    .entry_close(entry_close),
    .send_ready(send_ready),
    .send_writeback(send_writeback),
    .check_tag(check_tag),
    .check_set(check_set),
    .check_node(check_node),
    .check_block(check_block),
    .check_recall(check_recall),
    .rsp_free(rsp_free),
    .req_free(req_free),
    .reserve_rsp(reserve_rsp),
    .reserve_req(reserve_req),
    .issue_read(issue_read),
    .issue_set(issue_set),
    .lookup_valid(lookup_valid),
    .lookup_request(lookup_request),
    .lookup_response(lookup_response),
    .lookup_send(lookup_send),
    .lookup_opcode(lookup_opcode),
    .lookup_node(lookup_node),
    .lookup_tag(lookup_tag),
    .lookup_set(lookup_set),
    .lookup_entry(lookup_entry),
    .lookup_recall_hit(lookup_recall_hit),
    .lookup_send_writeback(lookup_send_writeback),
    .response_line(response_line),
    .wait_needed(wait_needed),
    .wait_push(wait_push),
    .wait_push_mask(wait_push_mask),
    .wait_no_place(wait_no_place)
  );

  // TAGS AND DIRECTORY
  sb_lookup u_lookup (
    .clk(clk),
    .reset(reset),
    .way_allowed(way_allowed),
    .clear_done(clear_done),
    .issue_read(issue_read),
    .issue_set(issue_set),
    .check_tag(check_tag),
    .check_set(check_set),
    .check_node(check_node),
    .check_block(check_block),
    .check_recall(check_recall),
    .entry_open(entry_open),
    .entry_close(entry_close),
    .victim_blocked(victim_blocked),
    .recall_pending(recall_pending),
    .recall_on_victim(recall_on_victim),
    .entry_set(entry_set),
    .entry_tag(entry_tag),
    .entry_victim_tag(entry_victim_tag),
    .entry_way(entry_way),
    .entry_recall_core(entry_recall_core),
    .lookup_valid(lookup_valid),
    .lookup_request(lookup_request),
    .lookup_response(lookup_response),
    .lookup_send(lookup_send),
    .lookup_opcode(lookup_opcode),
    .lookup_node(lookup_node),
    .lookup_tag(lookup_tag),
    .lookup_set(lookup_set),
    .lookup_entry(lookup_entry),
    .lookup_recall_hit(lookup_recall_hit),
    .lookup_send_writeback(lookup_send_writeback),
    .wait_no_place(wait_no_place),
    .read_set(read_set),
    .read_tag(read_tag),
    .read_victim_tag(read_victim_tag),
    .read_way(read_way),
    .read_requester(read_requester),
    .read_data_op(read_data_op),
    .alloc_valid(alloc_valid),
    .alloc_way(alloc_way),
    .alloc_data_op(alloc_data_op),
    .alloc_need_data(alloc_need_data),
    .alloc_wait_memdata(alloc_wait_memdata),
    .alloc_victim(alloc_victim),
    .alloc_victim_tag(alloc_victim_tag),
    .alloc_wait_memwrack(alloc_wait_memwrack),
    .alloc_need_writeback(alloc_need_writeback),
    .alloc_recall(alloc_recall),
    .alloc_recall_core(alloc_recall_core),
    .alloc_recall_victim(alloc_recall_victim),
    .count_valid(count_valid),
    .count_entry(count_entry),
    .count_value(count_value),
    .update_valid(update_valid),
    .update_recall_data(update_recall_data),
    .update_put(update_put),
    .update_memdata(update_memdata),
    .update_sent_data(update_sent_data),
    .update_sent_writeback(update_sent_writeback),
    .wait_needed(wait_needed),
    .wait_push(wait_push),
    .wait_push_mask(wait_push_mask),
    .release_rsp(release_rsp),
    .release_req(release_req),
    .data_enable(data_enable),
    .data_write(data_write),
    .data_address(data_address),
    .rsp_valid(rsp_valid),
    .rsp_header(rsp_header),
    .rsp_has_data(rsp_has_data),
    .req_a_valid(req_a_valid),
    .req_a(req_a),
    .req_b_valid(req_b_valid),
    .req_b(req_b),
    .evt_hit(evt_hit),
    .evt_miss(evt_miss)
  );

  // TRANSACTION ENTRIES
  sb_txn u_txn (
    .clk(clk),
    .reset(reset),
    .alloc_valid(alloc_valid),
    .alloc_entry(lookup_entry),
    .alloc_set(lookup_set),
    .alloc_tag(lookup_tag),
    .alloc_way(alloc_way),
    .alloc_requester(lookup_node),
    .alloc_data_op(alloc_data_op),
    .alloc_need_data(alloc_need_data),
    .alloc_wait_memdata(alloc_wait_memdata),
    .alloc_victim(alloc_victim),
    .alloc_victim_tag(alloc_victim_tag),
    .alloc_wait_memwrack(alloc_wait_memwrack),
    .alloc_need_writeback(alloc_need_writeback),
    .alloc_recall(alloc_recall),
    .alloc_recall_core(alloc_recall_core),
    .alloc_recall_victim(alloc_recall_victim),
    .count_valid(count_valid),
    .count_entry(count_entry),
    .count_value(count_value),
    .update_valid(update_valid),
    .update_entry(lookup_entry),
    .update_recall_data(update_recall_data),
    .update_put(update_put),
    .update_memdata(update_memdata),
    .update_sent_data(update_sent_data),
    .update_sent_writeback(update_sent_writeback),
    .unblock_valid(unblock_valid),
    .unblock_opcode(unblock_opcode),
    .unblock_entry(unblock_entry),
    .entry_open(entry_open),
    .entry_close(entry_close),
    .victim_blocked(victim_blocked),
    .recall_pending(recall_pending),
    .recall_on_victim(recall_on_victim),
    .entry_set(entry_set),
    .entry_tag(entry_tag),
    .entry_victim_tag(entry_victim_tag),
    .entry_way(entry_way),
    .entry_recall_core(entry_recall_core),
    .send_ready(send_ready),
    .send_writeback(send_writeback),
    .read_entry(lookup_entry),
    .read_set(read_set),
    .read_tag(read_tag),
    .read_victim_tag(read_victim_tag),
    .read_way(read_way),
    .read_requester(read_requester),
    .read_data_op(read_data_op)
  );

  // DATA
  sb_data u_data (
    .clk(clk),
    .reset(reset),
    .data_enable(data_enable),
    .data_write(data_write),
    .data_address(data_address),
    .write_line(response_line),
    .rsp_valid(rsp_valid),
    .rsp_header(rsp_header),
    .rsp_has_data(rsp_has_data),
    .rsp_push(rsp_push),
    .rsp_flit(rsp_flit)
  );

  // OUTPUT QUEUES
  sb_outq u_outq (
    .clk(clk),
    .reset(reset),
    .reserve_rsp(reserve_rsp),
    .reserve_req(reserve_req),
    .release_rsp(release_rsp),
    .release_req(release_req),
    .rsp_free(rsp_free),
    .req_free(req_free),
    .rsp_push(rsp_push),
    .rsp_flit(rsp_flit),
    .req_a_push(req_a_valid),
    .req_a(req_a),
    .req_b_push(req_b_valid),
    .req_b(req_b),
    .rsp_out_valid(rsp_out_valid),
    .rsp_out_data(rsp_out_flit),
    .rsp_out_credit(rsp_out_credit),
    .req_out_valid(req_out_valid),
    .req_out_data(req_out_flit),
    .req_out_credit(req_out_credit)
  );

  assign rsp_out_data = rsp_out_flit;
  assign req_out_data = req_out_flit;

endmodule
