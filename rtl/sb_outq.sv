// Output queues of one sub-bank, with space reserved at issue and credits from the egress.
module sb_outq
  import home_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // RESERVATION
  input  logic reserve_rsp,
  input  logic [1:0] reserve_req,
  input  logic release_rsp,
  input  logic [1:0] release_req,
  output logic [1:0] rsp_free,
  output logic [2:0] req_free,

  // QUEUE WRITES
  input  logic rsp_push,
  input  sb_rsp_t rsp_flit,
  input  logic req_a_push,
  input  sb_oreq_t req_a,
  input  logic req_b_push,
  input  sb_oreq_t req_b,

  // EAST PORTS
  output logic rsp_out_valid,
  output sb_rsp_t rsp_out_data,
  input  logic rsp_out_credit,
  output logic req_out_valid,
  output sb_oreq_t req_out_data,
  input  logic req_out_credit
);

  localparam int RSP_DEPTH = 3;
  localparam int REQ_DEPTH = 4;

  sb_rsp_t rsp_queue [RSP_DEPTH];
  logic [1:0] rsp_count;
  logic rsp_credit;
  sb_oreq_t req_queue [REQ_DEPTH];
  logic [2:0] req_count;
  logic req_credit;
  logic rsp_pop;
  logic req_pop;

  // PORTS
  // The egress landing register holds one flit, so one credit flag per network is enough.
  assign rsp_pop = rsp_count != '0 && rsp_credit;
  assign req_pop = req_count != '0 && req_credit;
  assign rsp_out_valid = rsp_pop;
  assign req_out_valid = req_pop;
  assign rsp_out_data = rsp_queue[0];
  assign req_out_data = req_queue[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_credit <= 1'b0;
      req_credit <= 1'b0;
    end else begin
      rsp_credit <= (rsp_credit && !rsp_pop) || rsp_out_credit;
      req_credit <= (req_credit && !req_pop) || req_out_credit;
    end
  end

  // FREE SPACE
  // Reservations come from the issue cycle and releases from the lookup cycle, which never
  // coincide. Both arrive late, so every result is formed first and they only select.
  logic [1:0] rsp_base;
  logic [2:0] req_base_free;
  logic [1:0] rsp_free_next;
  logic [2:0] req_free_next;

  assign rsp_base = rsp_free + 2'(rsp_pop);
  assign req_base_free = req_free + 3'(req_pop);

  always_comb begin
    rsp_free_next = rsp_base;
    if (reserve_rsp) begin
      rsp_free_next = rsp_base - 1'b1;
    end else if (release_rsp) begin
      rsp_free_next = rsp_base + 1'b1;
    end
    case ({reserve_req, release_req})
      4'b0100: req_free_next = req_base_free - 3'd1;
      4'b1000: req_free_next = req_base_free - 3'd2;
      4'b0001: req_free_next = req_base_free + 3'd1;
      4'b0010: req_free_next = req_base_free + 3'd2;
      default: req_free_next = req_base_free;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_free <= 2'(RSP_DEPTH);
      req_free <= 3'(REQ_DEPTH);
    end else begin
      rsp_free <= rsp_free_next;
      req_free <= req_free_next;
    end
  end

  // RESPONSE QUEUE
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_count <= '0;
    end else begin
      rsp_count <= rsp_count + 2'(rsp_push) - 2'(rsp_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < RSP_DEPTH; k++) begin
      if (rsp_pop && k < RSP_DEPTH - 1) begin
        rsp_queue[k] <= rsp_queue[(k + 1) % RSP_DEPTH];
      end
      if (rsp_push && 2'(k) == rsp_count - 2'(rsp_pop)) begin
        rsp_queue[k] <= rsp_flit;
      end
    end
  end

  // REQUEST QUEUE
  logic [2:0] req_base;

  assign req_base = req_count - 3'(req_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      req_count <= '0;
    end else begin
      req_count <= req_count + 3'(req_a_push) + 3'(req_b_push) - 3'(req_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < REQ_DEPTH; k++) begin
      if (req_pop && k < REQ_DEPTH - 1) begin
        req_queue[k] <= req_queue[(k + 1) % REQ_DEPTH];
      end
      if (req_a_push && 3'(k) == req_base) begin
        req_queue[k] <= req_a;
      end
      if (req_b_push && 3'(k) == req_base + 3'(req_a_push)) begin
        req_queue[k] <= req_b;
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
      assert (!(rsp_out_credit && rsp_credit && !rsp_pop));
      assert (!(req_out_credit && req_credit && !req_pop));
      assert (req_free <= 3'(REQ_DEPTH));
      assert (!((reserve_rsp || reserve_req != '0) && (release_rsp || release_req != '0)));
      assert (!(rsp_push && !rsp_pop && rsp_count == 2'(RSP_DEPTH)));
    end
  end

endmodule
