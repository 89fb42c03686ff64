// West input queues, sub-bank steering and the row broadcast registers.

module ingress
  import home_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hash_active,
  input  logic hash_copied,

  input  logic req_in_valid,
  input  logic [REQ_W-1:0] req_in_data,
  output logic req_in_credit,
  input  logic rsp_in_valid,
  input  logic [RSP_W-1:0] rsp_in_data,
  output logic rsp_in_credit,
  input  logic unb_in_valid,
  input  logic [UNB_W-1:0] unb_in_data,
  output logic unb_in_credit,

  output logic [7:0] sb_req_valid,
  output logic [1:0][SB_REQ_W-1:0] sb_req_data,     // one register per partition row
  input  logic [7:0] sb_req_credit,
  output logic [7:0] sb_rsp_valid,
  output logic [1:0][SB_RSP_W-1:0] sb_rsp_data,
  input  logic [7:0] sb_rsp_credit,
  output logic [7:0] sb_unb_valid,
  output logic [1:0][SB_UNB_W-1:0] sb_unb_data,
  input  logic [7:0] sb_unb_credit,

  output logic ready,           // every partition has returned all its credits
  output logic request_event
);

  // HASH SELECT
  // HASH_ACTIVE is held in the north band and changes only after a core
  // reset, long before the first credit. A copy here keeps its wire out of
  // the steering paths.
  logic hash_west;

  always_ff @(posedge clk) begin
    hash_west <= hash_active;
  end

  // MESH FLITS
  typedef struct packed {
    logic [2:0] subbank;
    logic [ENTRY_W-1:0] entry;
  } hid_t;

  typedef struct packed {
    logic [3:0] opcode;
    logic [NODE_W-1:0] node;
    hid_t hid;
    logic [LINE_ADDR_W-1:0] line;
    logic [7:0] spare;
  } mesh_hdr_t;

  typedef struct packed {
    mesh_hdr_t hdr;
    logic [LINE_W-1:0] line;
  } mesh_rsp_t;

  typedef struct packed {
    logic [3:0] opcode;
    logic [NODE_W-1:0] node;
    hid_t hid;
    logic [13:0] spare;
  } mesh_unb_t;

  // QUEUE ENTRIES
  typedef struct packed {
    logic known;
    logic [2:0] subbank;
    sb_req_t flit;
  } req_entry_t;

  typedef struct packed {
    logic known;
    logic [2:0] subbank;
    sb_rsp_t flit;
  } rsp_entry_t;

  typedef struct packed {
    logic known;
    logic [2:0] subbank;
    sb_unb_t flit;
  } unb_entry_t;

  function automatic logic [2:0] subbank_of(input logic [LINE_ADDR_W-1:0] line, input logic hashed);
    logic [2:0] fold;
    fold = 3'd0;
    for (int group = 0; group < 8; group++) begin
      fold = fold ^ line[14 + 3 * group +: 3];
    end
    return line[7:5] ^ (fold & {3{hashed}});
  endfunction

  logic start;
  logic credits_full;
  logic [2:0] req_credits [8];
  logic [1:0] rsp_credits [8];
  logic [2:0] unb_credits [8];

  // REQUEST NETWORK

  // The HID and spare fields are ignored on req_in.
  /* verilator lint_off UNUSEDSIGNAL */
  mesh_hdr_t req_flit;
  /* verilator lint_on UNUSEDSIGNAL */
  logic req_flit_valid;
  req_entry_t req_arrival;
  req_entry_t req_entry;
  req_entry_t req_queue [8];
  logic [3:0] req_write_pointer;
  logic [3:0] req_read_pointer;
  logic req_empty;
  req_entry_t req_head;
  logic req_head_valid;
  logic req_send;
  logic req_pop;
  logic req_write;
  logic [7:0] req_sent;
  logic [3:0] req_owed;
  logic [7:0] req_credit_returned;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_flit_valid <= 1'b0;
    end else begin
      req_flit_valid <= req_in_valid;
    end
  end

  assign request_event = req_flit_valid;

  // CONVERSION
  // Opcode decode and steering are done ahead of the input register, so that
  // the queue's send decision starts from registered values.
  assign req_flit = req_in_data;
  assign req_arrival.known = req_flit.opcode == OP_GETS || req_flit.opcode == OP_GETM;
  assign req_arrival.subbank = subbank_of(req_flit.line, hash_west);
  assign req_arrival.flit.opcode = req_flit.opcode;
  assign req_arrival.flit.node = req_flit.node;
  assign req_arrival.flit.tag = {req_flit.line[37:14], req_flit.line[4:0]};
  assign req_arrival.flit.set = req_flit.line[13:8];

  always_ff @(posedge clk) begin
    if (req_in_valid) begin
      req_entry <= req_arrival;
    end
  end

  // QUEUE
  // An empty queue passes the input register straight to its head, which
  // keeps the partition input register in cycle 2.
  assign req_empty = req_write_pointer == req_read_pointer;
  assign req_head = req_empty ? req_entry : req_queue[req_read_pointer[2:0]];
  assign req_head_valid = req_flit_valid || !req_empty;
  assign req_send = req_head_valid && req_head.known && req_credits[req_head.subbank] != 3'd0;
  assign req_pop = req_send || (req_head_valid && !req_head.known);
  assign req_write = req_flit_valid && !(req_empty && req_pop);
  assign req_sent = {8{req_send}} & (8'd1 << req_head.subbank);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_write_pointer <= 4'd0;
      req_read_pointer <= 4'd0;
    end else begin
      req_write_pointer <= req_write_pointer + 4'(req_write);
      req_read_pointer <= req_read_pointer + 4'(req_pop && !req_empty);
    end
  end

  always_ff @(posedge clk) begin
    if (req_write) begin
      req_queue[req_write_pointer[2:0]] <= req_entry;
    end
  end

  // MESH CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_owed <= 4'd0;
      req_in_credit <= 1'b0;
    end else begin
      req_in_credit <= req_pop || req_owed != 4'd0;
      if (start) begin
        req_owed <= 4'd8;
      end else if (req_owed != 4'd0 && !req_pop) begin
        req_owed <= req_owed - 4'd1;
      end
    end
  end

  // PARTITION CREDITS
  // The returned credits are registered without a reset, so that no reset
  // gate stands beside the partition pins. A partition returns no credit
  // while it is in reset, and the counters stay cleared for the whole reset.
  always_ff @(posedge clk) begin
    req_credit_returned <= sb_req_credit;
  end

  always_ff @(posedge clk) begin
    for (int subbank = 0; subbank < 8; subbank++) begin
      if (!rst_n) begin
        req_credits[subbank] <= 3'd0;
      end else begin
        req_credits[subbank] <= req_credits[subbank] + 3'(req_credit_returned[subbank]) - 3'(req_sent[subbank]);
      end
    end
  end

  // BROADCAST REGISTERS
  // A row's data register takes the head whenever it is valid, also while it
  // waits for a credit, because a partition reads the register only in the
  // cycle after a send. Its clock gates then need no credit decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_req_valid <= 8'd0;
    end else begin
      sb_req_valid <= req_sent;
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      if (req_head_valid && req_head.subbank[2] == row[0]) begin
        sb_req_data[row] <= req_head.flit;
      end
    end
  end

  // RESPONSE NETWORK

  mesh_rsp_t rsp_flit;
  logic rsp_flit_valid;
  logic rsp_by_address;
  rsp_entry_t rsp_arrival;
  rsp_entry_t rsp_entry;
  rsp_entry_t rsp_queue [4];
  logic [2:0] rsp_write_pointer;
  logic [2:0] rsp_read_pointer;
  logic rsp_empty;
  rsp_entry_t rsp_head;
  logic rsp_head_valid;
  logic rsp_send;
  logic rsp_pop;
  logic rsp_write;
  logic [7:0] rsp_sent;
  logic [2:0] rsp_owed;
  logic [7:0] rsp_credit_returned;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_flit_valid <= 1'b0;
    end else begin
      rsp_flit_valid <= rsp_in_valid;
    end
  end

  // CONVERSION
  // Evictions find their sub-bank by address, answers to the home by HID.
  assign rsp_flit = rsp_in_data;
  assign rsp_by_address = rsp_flit.hdr.opcode == OP_PUTM || rsp_flit.hdr.opcode == OP_PUTE;
  assign rsp_arrival.known = rsp_by_address || rsp_flit.hdr.opcode == OP_RECALLDATA || rsp_flit.hdr.opcode == OP_MEMDATA;
  assign rsp_arrival.subbank = rsp_by_address ? subbank_of(rsp_flit.hdr.line, hash_west) : rsp_flit.hdr.hid.subbank;
  assign rsp_arrival.flit.hdr.opcode = rsp_flit.hdr.opcode;
  assign rsp_arrival.flit.hdr.node = rsp_flit.hdr.node;
  assign rsp_arrival.flit.hdr.entry = rsp_flit.hdr.hid.entry;
  assign rsp_arrival.flit.hdr.tag = {rsp_flit.hdr.line[37:14], rsp_flit.hdr.line[4:0]};
  assign rsp_arrival.flit.hdr.set = rsp_flit.hdr.line[13:8];
  assign rsp_arrival.flit.line = rsp_flit.line;

  always_ff @(posedge clk) begin
    if (rsp_in_valid) begin
      rsp_entry <= rsp_arrival;
    end
  end

  // QUEUE
  assign rsp_empty = rsp_write_pointer == rsp_read_pointer;
  assign rsp_head = rsp_empty ? rsp_entry : rsp_queue[rsp_read_pointer[1:0]];
  assign rsp_head_valid = rsp_flit_valid || !rsp_empty;
  assign rsp_send = rsp_head_valid && rsp_head.known && rsp_credits[rsp_head.subbank] != 2'd0;
  assign rsp_pop = rsp_send || (rsp_head_valid && !rsp_head.known);
  assign rsp_write = rsp_flit_valid && !(rsp_empty && rsp_pop);
  assign rsp_sent = {8{rsp_send}} & (8'd1 << rsp_head.subbank);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_write_pointer <= 3'd0;
      rsp_read_pointer <= 3'd0;
    end else begin
      rsp_write_pointer <= rsp_write_pointer + 3'(rsp_write);
      rsp_read_pointer <= rsp_read_pointer + 3'(rsp_pop && !rsp_empty);
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_write) begin
      rsp_queue[rsp_write_pointer[1:0]] <= rsp_entry;
    end
  end

  // MESH CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_owed <= 3'd0;
      rsp_in_credit <= 1'b0;
    end else begin
      rsp_in_credit <= rsp_pop || rsp_owed != 3'd0;
      if (start) begin
        rsp_owed <= 3'd4;
      end else if (rsp_owed != 3'd0 && !rsp_pop) begin
        rsp_owed <= rsp_owed - 3'd1;
      end
    end
  end

  // PARTITION CREDITS
  always_ff @(posedge clk) begin
    rsp_credit_returned <= sb_rsp_credit;
  end

  always_ff @(posedge clk) begin
    for (int subbank = 0; subbank < 8; subbank++) begin
      if (!rst_n) begin
        rsp_credits[subbank] <= 2'd0;
      end else begin
        rsp_credits[subbank] <= rsp_credits[subbank] + 2'(rsp_credit_returned[subbank]) - 2'(rsp_sent[subbank]);
      end
    end
  end

  // BROADCAST REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_rsp_valid <= 8'd0;
    end else begin
      sb_rsp_valid <= rsp_sent;
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      if (rsp_head_valid && rsp_head.subbank[2] == row[0]) begin
        sb_rsp_data[row] <= rsp_head.flit;
      end
    end
  end

  // UNBLOCK NETWORK

  /* verilator lint_off UNUSEDSIGNAL */
  mesh_unb_t unb_flit;
  /* verilator lint_on UNUSEDSIGNAL */
  logic unb_flit_valid;
  unb_entry_t unb_arrival;
  unb_entry_t unb_entry;
  unb_entry_t unb_queue [8];
  logic [3:0] unb_write_pointer;
  logic [3:0] unb_read_pointer;
  logic unb_empty;
  unb_entry_t unb_head;
  logic unb_head_valid;
  logic unb_send;
  logic unb_pop;
  logic unb_write;
  logic [7:0] unb_sent;
  logic [3:0] unb_owed;
  logic [7:0] unb_credit_returned;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unb_flit_valid <= 1'b0;
    end else begin
      unb_flit_valid <= unb_in_valid;
    end
  end

  // CONVERSION
  assign unb_flit = unb_in_data;
  assign unb_arrival.known = unb_flit.opcode >= OP_UNBLOCK && unb_flit.opcode <= OP_MEMWRACK;
  assign unb_arrival.subbank = unb_flit.hid.subbank;
  assign unb_arrival.flit.opcode = unb_flit.opcode;
  assign unb_arrival.flit.node = unb_flit.node;
  assign unb_arrival.flit.entry = unb_flit.hid.entry;

  always_ff @(posedge clk) begin
    if (unb_in_valid) begin
      unb_entry <= unb_arrival;
    end
  end

  // QUEUE
  assign unb_empty = unb_write_pointer == unb_read_pointer;
  assign unb_head = unb_empty ? unb_entry : unb_queue[unb_read_pointer[2:0]];
  assign unb_head_valid = unb_flit_valid || !unb_empty;
  assign unb_send = unb_head_valid && unb_head.known && unb_credits[unb_head.subbank] != 3'd0;
  assign unb_pop = unb_send || (unb_head_valid && !unb_head.known);
  assign unb_write = unb_flit_valid && !(unb_empty && unb_pop);
  assign unb_sent = {8{unb_send}} & (8'd1 << unb_head.subbank);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unb_write_pointer <= 4'd0;
      unb_read_pointer <= 4'd0;
    end else begin
      unb_write_pointer <= unb_write_pointer + 4'(unb_write);
      unb_read_pointer <= unb_read_pointer + 4'(unb_pop && !unb_empty);
    end
  end

  always_ff @(posedge clk) begin
    if (unb_write) begin
      unb_queue[unb_write_pointer[2:0]] <= unb_entry;
    end
  end

  // MESH CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unb_owed <= 4'd0;
      unb_in_credit <= 1'b0;
    end else begin
      unb_in_credit <= unb_pop || unb_owed != 4'd0;
      if (start) begin
        unb_owed <= 4'd8;
      end else if (unb_owed != 4'd0 && !unb_pop) begin
        unb_owed <= unb_owed - 4'd1;
      end
    end
  end

  // PARTITION CREDITS
  always_ff @(posedge clk) begin
    unb_credit_returned <= sb_unb_credit;
  end

  always_ff @(posedge clk) begin
    for (int subbank = 0; subbank < 8; subbank++) begin
      if (!rst_n) begin
        unb_credits[subbank] <= 3'd0;
      end else begin
        unb_credits[subbank] <= unb_credits[subbank] + 3'(unb_credit_returned[subbank]) - 3'(unb_sent[subbank]);
      end
    end
  end

  // BROADCAST REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_unb_valid <= 8'd0;
    end else begin
      sb_unb_valid <= unb_sent;
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      if (unb_head_valid && unb_head.subbank[2] == row[0]) begin
        sb_unb_data[row] <= unb_head.flit;
      end
    end
  end

  // START-UP

  // The mesh gets its credits only once every partition has cleared its tags
  // and returned all of its own, and the hash select has been copied.
  always_comb begin
    credits_full = 1'b1;
    for (int subbank = 0; subbank < 8; subbank++) begin
      credits_full = credits_full && req_credits[subbank] == 3'd4 && rsp_credits[subbank] == 2'd2 && unb_credits[subbank] == 3'd4;
    end
  end

  assign start = !ready && credits_full && hash_copied;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ready || start;
    end
  end

endmodule
