// Transaction entries of one sub-bank, with their acknowledgment counts and unblock match.
module sb_txn
  import home_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // ALLOCATION AT LOOKUP
  input  logic alloc_valid,
  input  logic [ENTRY_W-1:0] alloc_entry,
  input  logic [SET_W-1:0] alloc_set,
  input  logic [TAG_W-1:0] alloc_tag,
  input  logic [2:0] alloc_way,
  input  logic [NODE_W-1:0] alloc_requester,
  input  logic [3:0] alloc_data_op,
  input  logic alloc_need_data,
  input  logic alloc_wait_memdata,
  input  logic alloc_victim,
  input  logic [TAG_W-1:0] alloc_victim_tag,
  input  logic alloc_wait_memwrack,
  input  logic alloc_need_writeback,
  input  logic alloc_recall,
  input  logic [NODE_W-1:0] alloc_recall_core,
  input  logic alloc_recall_victim,

  // ACKNOWLEDGMENT COUNT
  input  logic count_valid,
  input  logic [ENTRY_W-1:0] count_entry,
  input  logic [NODE_W-1:0] count_value,

  // UPDATES AT LOOKUP
  input  logic update_valid,
  input  logic [ENTRY_W-1:0] update_entry,
  input  logic update_recall_data,
  input  logic update_put,
  input  logic update_memdata,
  input  logic update_sent_data,
  input  logic update_sent_writeback,

  // UNBLOCK NETWORK
  input  logic unblock_valid,
  input  logic [3:0] unblock_opcode,
  input  logic [ENTRY_W-1:0] unblock_entry,

  // ENTRY STATE
  output logic [TXN_ENTRIES-1:0] entry_open,
  output logic [TXN_ENTRIES-1:0] entry_close,
  output logic [TXN_ENTRIES-1:0] victim_blocked,
  output logic [TXN_ENTRIES-1:0] recall_pending,
  output logic [TXN_ENTRIES-1:0] recall_on_victim,
  output logic [TXN_ENTRIES-1:0][SET_W-1:0] entry_set,
  output logic [TXN_ENTRIES-1:0][TAG_W-1:0] entry_tag,
  output logic [TXN_ENTRIES-1:0][TAG_W-1:0] entry_victim_tag,
  output logic [TXN_ENTRIES-1:0][2:0] entry_way,
  output logic [TXN_ENTRIES-1:0][NODE_W-1:0] entry_recall_core,
  output logic [TXN_ENTRIES-1:0] send_ready,
  output logic [TXN_ENTRIES-1:0] send_writeback,

  // ENTRY READ FOR THE LOOKUP STAGE
  input  logic [ENTRY_W-1:0] read_entry,
  output logic [SET_W-1:0] read_set,
  output logic [TAG_W-1:0] read_tag,
  output logic [TAG_W-1:0] read_victim_tag,
  output logic [2:0] read_way,
  output logic [NODE_W-1:0] read_requester,
  output logic [3:0] read_data_op
);

  // STORAGE
  logic [TXN_ENTRIES-1:0][NODE_W-1:0] requester;
  logic [TXN_ENTRIES-1:0][3:0] data_op;
  logic [TXN_ENTRIES-1:0][NODE_W-1:0] ack_count;
  logic [TXN_ENTRIES-1:0] has_victim;
  logic [TXN_ENTRIES-1:0] wait_unblock;
  logic [TXN_ENTRIES-1:0] wait_memdata;
  logic [TXN_ENTRIES-1:0] wait_memwrack;
  logic [TXN_ENTRIES-1:0] need_data;
  logic [TXN_ENTRIES-1:0] need_writeback;
  logic [TXN_ENTRIES-1:0] recall_wait;
  logic [TXN_ENTRIES-1:0] got_absent;
  logic [TXN_ENTRIES-1:0] got_put;

  // PER-ENTRY STROBES
  logic [TXN_ENTRIES-1:0] alloc_hit;
  logic [TXN_ENTRIES-1:0] update_hit;
  logic [TXN_ENTRIES-1:0] unblock_hit;
  logic [TXN_ENTRIES-1:0] count_hit;
  logic [TXN_ENTRIES-1:0] absent_seen;
  logic [TXN_ENTRIES-1:0] put_seen;
  logic [TXN_ENTRIES-1:0] recall_done;

  always_comb begin
    for (int i = 0; i < TXN_ENTRIES; i++) begin
      alloc_hit[i] = alloc_valid && alloc_entry == ENTRY_W'(i);
      update_hit[i] = update_valid && update_entry == ENTRY_W'(i);
      unblock_hit[i] = unblock_valid && unblock_entry == ENTRY_W'(i);
      count_hit[i] = count_valid && count_entry == ENTRY_W'(i);
      absent_seen[i] = got_absent[i] || (unblock_hit[i] && unblock_opcode == OP_RECALLABSENT);
      put_seen[i] = got_put[i] || (update_hit[i] && update_put);
      recall_done[i] = (update_hit[i] && update_recall_data) || (absent_seen[i] && put_seen[i]);
    end
  end

  // STATUS
  // An entry whose InvAck count is still being written counts as waiting for acknowledgments.
  always_comb begin
    for (int i = 0; i < TXN_ENTRIES; i++) begin
      entry_close[i] = entry_open[i]
                       && !wait_unblock[i]
                       && !wait_memdata[i]
                       && !wait_memwrack[i]
                       && !recall_wait[i]
                       && !need_data[i]
                       && !need_writeback[i]
                       && !count_hit[i]
                       && ack_count[i] == '0;
      victim_blocked[i] = entry_open[i]
                          && has_victim[i]
                          && (ack_count[i] != '0 || count_hit[i] || wait_memwrack[i] || recall_wait[i]);
      recall_pending[i] = entry_open[i] && recall_wait[i] && !got_put[i];
      send_ready[i] = entry_open[i]
                      && !recall_wait[i]
                      && !count_hit[i]
                      && (need_writeback[i] || (need_data[i] && !wait_memdata[i] && ack_count[i] == '0));
      send_writeback[i] = need_writeback[i];
    end
  end

  // CONTROL FLAGS
  always_ff @(posedge clk) begin
    for (int i = 0; i < TXN_ENTRIES; i++) begin
      if (reset) begin
        entry_open[i] <= 1'b0;
        wait_unblock[i] <= 1'b0;
        wait_memdata[i] <= 1'b0;
        wait_memwrack[i] <= 1'b0;
        need_data[i] <= 1'b0;
        need_writeback[i] <= 1'b0;
        recall_wait[i] <= 1'b0;
        got_absent[i] <= 1'b0;
        got_put[i] <= 1'b0;
        ack_count[i] <= '0;
      end else if (alloc_hit[i]) begin
        entry_open[i] <= 1'b1;
        wait_unblock[i] <= 1'b1;
        wait_memdata[i] <= alloc_wait_memdata;
        wait_memwrack[i] <= alloc_wait_memwrack;
        need_data[i] <= alloc_need_data;
        need_writeback[i] <= alloc_need_writeback;
        recall_wait[i] <= alloc_recall;
        got_absent[i] <= 1'b0;
        got_put[i] <= 1'b0;
      end else begin
        if (entry_close[i]) begin
          entry_open[i] <= 1'b0;
        end
        if (unblock_hit[i] && unblock_opcode == OP_UNBLOCK) begin
          wait_unblock[i] <= 1'b0;
        end
        if (unblock_hit[i] && unblock_opcode == OP_MEMWRACK) begin
          wait_memwrack[i] <= 1'b0;
        end
        if (update_hit[i] && update_memdata) begin
          wait_memdata[i] <= 1'b0;
        end
        if (update_hit[i] && update_sent_data) begin
          need_data[i] <= 1'b0;
        end
        if (update_hit[i] && update_sent_writeback) begin
          need_writeback[i] <= 1'b0;
        end
        if (recall_done[i]) begin
          recall_wait[i] <= 1'b0;
        end
        got_absent[i] <= absent_seen[i];
        got_put[i] <= put_seen[i];
        if (count_hit[i]) begin
          ack_count[i] <= count_value;
        end else if (unblock_hit[i] && unblock_opcode == OP_INVACK) begin
          ack_count[i] <= ack_count[i] - 1'b1;
        end
      end
    end
  end

  // LINE FIELDS
  always_ff @(posedge clk) begin
    for (int i = 0; i < TXN_ENTRIES; i++) begin
      if (alloc_hit[i]) begin
        entry_set[i] <= alloc_set;
        entry_tag[i] <= alloc_tag;
        entry_way[i] <= alloc_way;
        requester[i] <= alloc_requester;
        data_op[i] <= alloc_data_op;
        has_victim[i] <= alloc_victim;
        entry_victim_tag[i] <= alloc_victim_tag;
        entry_recall_core[i] <= alloc_recall_core;
        recall_on_victim[i] <= alloc_recall_victim;
      end
    end
  end

  // READ PORT
  always_comb begin
    read_set = '0;
    read_tag = '0;
    read_victim_tag = '0;
    read_way = '0;
    read_requester = '0;
    read_data_op = '0;
    for (int i = 0; i < TXN_ENTRIES; i++) begin
      if (read_entry == ENTRY_W'(i)) begin
        read_set = entry_set[i];
        read_tag = entry_tag[i];
        read_victim_tag = entry_victim_tag[i];
        read_way = entry_way[i];
        read_requester = requester[i];
        read_data_op = data_op[i];
      end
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
      for (int i = 0; i < TXN_ENTRIES; i++) begin
        assert (!(alloc_hit[i] && entry_open[i]));
        assert (!(unblock_hit[i] && !entry_open[i]));
        assert (!(unblock_hit[i] && unblock_opcode == OP_INVACK && ack_count[i] == '0));
      end
    end
  end

endmodule
