// East landing registers, round-robin arbiters, invalidation fan-out and output registers.

module egress
  import home_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hash_active,
  input  logic ready,

  input  logic [7:0] sb_req_valid,
  input  logic [7:0][SB_OREQ_W-1:0] sb_req_data,
  output logic [7:0] sb_req_credit,
  input  logic [7:0] sb_rsp_valid,
  input  logic [7:0][SB_RSP_W-1:0] sb_rsp_data,
  output logic [7:0] sb_rsp_credit,

  output logic req_out_valid,
  output logic [REQ_W-1:0] req_out_data,
  input  logic req_out_credit,
  output logic rsp_out_valid,
  output logic [RSP_W-1:0] rsp_out_data,
  input  logic rsp_out_credit
);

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

  // Tag bits 28:5 are L[37:14], so the fold of the hashed index is undone
  // from the stored tag alone.
  function automatic logic [LINE_ADDR_W-1:0] line_of(input logic [TAG_W-1:0] tag, input logic [SET_W-1:0] set,
                                                      input logic [2:0] subbank, input logic hashed);
    logic [2:0] fold;
    fold = 3'd0;
    for (int group = 0; group < 8; group++) begin
      fold = fold ^ tag[5 + 3 * group +: 3];
    end
    return {tag[TAG_W-1:5], set, subbank ^ (fold & {3{hashed}}), tag[4:0]};
  endfunction

  // First requester at or after the pointer. The requesters at or above the
  // pointer are masked out first, so no adder stands in the choice.
  function automatic logic [2:0] round_robin(input logic [7:0] requests, input logic [2:0] pointer);
    logic [7:0] upper;
    logic [2:0] choice;
    upper = requests & ~((8'd1 << pointer) - 8'd1);
    choice = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (upper != 8'd0 ? upper[index] : requests[index]) begin
        choice = 3'(index);
      end
    end
    return choice;
  endfunction

  function automatic logic [4:0] lowest_set(input logic [CORES-1:0] bits);
    logic [4:0] index;
    index = 5'd0;
    for (int core = CORES - 1; core >= 0; core--) begin
      if (bits[core]) begin
        index = 5'(core);
      end
    end
    return index;
  endfunction

  // HASH SELECT
  // A copy of HASH_ACTIVE near its use, as in the ingress. This one has a
  // reset, so that synthesis does not merge the two copies into one.
  logic hash_east;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_east <= 1'b0;
    end else begin
      hash_east <= hash_active;
    end
  end

  // START-UP
  // Each landing register returns its one credit once the partitions are out
  // of reset, which they show by returning their own credits to the ingress.
  // ready comes from the west strip, so it is registered here before use and
  // crosses the slice in a cycle of its own. The copy has no reset, so that
  // no reset gate stands between the two strips: ready is low in reset, and
  // the copy follows one cycle later.
  logic ready_east;
  logic started;
  logic first_credit;

  always_ff @(posedge clk) begin
    ready_east <= ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= ready_east;
    end
  end

  assign first_credit = ready_east && !started;

  // RESPONSE LANDING
  logic [7:0] rsp_landed;
  sb_rsp_t rsp_landing [8];
  logic [7:0] rsp_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_landed <= 8'd0;
    end else begin
      rsp_landed <= (rsp_landed & ~rsp_grant) | sb_rsp_valid;
    end
  end

  // An empty landing register loads every cycle, so that the incoming valid
  // drives only its own flop and the crossing ends at the register without
  // gates. A partition sends only on a credit, so no flit meets a full one.
  always_ff @(posedge clk) begin
    for (int subbank = 0; subbank < 8; subbank++) begin
      if (!rsp_landed[subbank]) begin
        rsp_landing[subbank] <= sb_rsp_data[subbank];
      end
    end
  end

  // RESPONSE ARBITER
  logic [2:0] rsp_pointer;
  logic [2:0] rsp_choice;
  logic rsp_send;
  sb_rsp_t rsp_chosen;
  mesh_hdr_t rsp_header;
  logic rsp_credit_returned;
  logic [3:0] rsp_credits;

  assign rsp_choice = round_robin(rsp_landed, rsp_pointer);
  assign rsp_send = rsp_landed != 8'd0 && rsp_credits != 4'd0;
  assign rsp_grant = {8{rsp_send}} & (8'd1 << rsp_choice);
  assign rsp_chosen = rsp_landing[rsp_choice];

  assign rsp_header.opcode = rsp_chosen.hdr.opcode;
  assign rsp_header.node = rsp_chosen.hdr.node;
  assign rsp_header.hid.subbank = rsp_choice;
  assign rsp_header.hid.entry = rsp_chosen.hdr.entry;
  assign rsp_header.line = line_of(rsp_chosen.hdr.tag, rsp_chosen.hdr.set, rsp_choice, hash_east);
  assign rsp_header.spare = 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_pointer <= 3'd0;
      rsp_credit_returned <= 1'b0;
      rsp_credits <= 4'd0;
      rsp_out_valid <= 1'b0;
      sb_rsp_credit <= 8'd0;
    end else begin
      if (rsp_send) begin
        rsp_pointer <= rsp_choice + 3'd1;
      end
      rsp_credit_returned <= rsp_out_credit;
      rsp_credits <= rsp_credits + 4'(rsp_credit_returned) - 4'(rsp_send);
      rsp_out_valid <= rsp_send;
      sb_rsp_credit <= rsp_grant | {8{first_credit}};
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_send) begin
      rsp_out_data <= {rsp_header, rsp_chosen.line};
    end
  end

  // REQUEST LANDING
  logic [7:0] req_landed;
  sb_hdr_t req_landing [8];
  logic [CORES-1:0] req_sharers [8];
  logic [7:0] req_grant;
  logic [7:0] req_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_landed <= 8'd0;
    end else begin
      req_landed <= (req_landed & ~req_free) | sb_req_valid;
    end
  end

  // An Inv stays in its landing register while sharers remain, losing the
  // lowest one with each flit sent. Each landing register works out its next
  // sharers, whether any remain and its lowest sharer ahead of the choice,
  // which then only selects them.
  logic [CORES-1:0] req_left [8];
  logic [7:0] req_more;
  logic [4:0] req_lowest [8];

  for (genvar subbank = 0; subbank < 8; subbank++) begin : g_req_landing
    assign req_left[subbank] = req_sharers[subbank] & (req_sharers[subbank] - 32'd1);
    assign req_more[subbank] = req_left[subbank] != 32'd0;
    assign req_lowest[subbank] = lowest_set(req_sharers[subbank]);

    always_ff @(posedge clk) begin
      if (!req_landed[subbank]) begin
        req_landing[subbank] <= sb_req_data[subbank][SB_OREQ_W-1:CORES];
        req_sharers[subbank] <= sb_req_data[subbank][CORES-1:0];
      end else if (req_grant[subbank]) begin
        req_sharers[subbank] <= req_left[subbank];
      end
    end
  end

  // REQUEST ARBITER
  logic [2:0] req_pointer;
  logic [2:0] req_choice;
  logic req_send;
  logic req_fan_out;
  sb_hdr_t req_chosen;
  mesh_hdr_t req_header;
  logic req_credit_returned;
  logic [3:0] req_credits;

  assign req_choice = round_robin(req_landed, req_pointer);
  assign req_send = req_landed != 8'd0 && req_credits != 4'd0;
  assign req_chosen = req_landing[req_choice];
  assign req_fan_out = req_chosen.opcode == OP_INV && req_more[req_choice];
  assign req_grant = {8{req_send}} & (8'd1 << req_choice);
  assign req_free = req_grant & {8{!req_fan_out}};

  assign req_header.opcode = req_chosen.opcode;
  assign req_header.node = req_chosen.opcode == OP_INV ? {1'b0, req_lowest[req_choice]} : req_chosen.node;
  assign req_header.hid.subbank = req_choice;
  assign req_header.hid.entry = req_chosen.entry;
  assign req_header.line = line_of(req_chosen.tag, req_chosen.set, req_choice, hash_east);
  assign req_header.spare = 8'd0;

  // The pointer stays on a fanning-out Inv so that its flits leave back to back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_pointer <= 3'd0;
      req_credit_returned <= 1'b0;
      req_credits <= 4'd0;
      req_out_valid <= 1'b0;
      sb_req_credit <= 8'd0;
    end else begin
      if (req_send) begin
        req_pointer <= req_choice + 3'(!req_fan_out);
      end
      req_credit_returned <= req_out_credit;
      req_credits <= req_credits + 4'(req_credit_returned) - 4'(req_send);
      req_out_valid <= req_send;
      sb_req_credit <= req_free | {8{first_credit}};
    end
  end

  always_ff @(posedge clk) begin
    if (req_send) begin
      req_out_data <= req_header;
    end
  end

  // CHECKS
  // Gate simulation starts from random register states, so the checks wait
  // until the reset has been seen once.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert ((sb_req_valid & req_landed) == 8'd0);
      assert ((sb_rsp_valid & rsp_landed) == 8'd0);
    end
  end

endmodule
