// Address, flit and data helpers shared by the home slice testbench.

package bench_pkg;

  import home_pkg::*;

  typedef logic [LINE_ADDR_W-1:0] line_t;
  typedef logic [LINE_W-1:0] data_t;

  // NETWORKS
  localparam int NET_REQ = 0;
  localparam int NET_RSP = 1;
  localparam int NET_UNB = 2;
  localparam int REQ_DEPTH = 8;
  localparam int RSP_DEPTH = 4;
  localparam int UNB_DEPTH = 8;
  localparam int STOP_DEPTH = 8;

  // PRIVATE CACHE STATES
  localparam logic [1:0] CORE_I = 2'd0;
  localparam logic [1:0] CORE_S = 2'd1;
  localparam logic [1:0] CORE_E = 2'd2;
  localparam logic [1:0] CORE_M = 2'd3;

  // REGISTER MAP
  localparam logic [31:0] REG_WAY_MASK = 32'h00;
  localparam logic [31:0] REG_HASH_SELECT = 32'h04;
  localparam logic [31:0] REG_HASH_ACTIVE = 32'h08;
  localparam logic [31:0] REG_EVT_REQUESTS = 32'h10;
  localparam logic [31:0] REG_EVT_RESPONSES = 32'h14;
  localparam logic [31:0] REG_EVT_HITS = 32'h18;
  localparam logic [31:0] REG_EVT_MISSES = 32'h1C;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ADDRESS FIELDS
  function automatic logic [2:0] fold(line_t line);
    logic [2:0] folded;
    folded = '0;
    for (int group = 0; group < 8; group++) folded ^= line[14 + 3 * group +: 3];
    return folded;
  endfunction

  function automatic logic [2:0] subbank_of(line_t line, bit hashed);
    return hashed ? line[7:5] ^ fold(line) : line[7:5];
  endfunction

  function automatic logic [5:0] set_of(line_t line);
    return line[13:8];
  endfunction

  function automatic line_t make_line(int subbank, int set, logic [23:0] upper, logic [4:0] slice, bit hashed);
    line_t line;
    line[37:14] = upper;
    line[13:8] = set[5:0];
    line[4:0] = slice;
    line[7:5] = subbank[2:0];
    if (hashed) line[7:5] = subbank[2:0] ^ fold(line);
    return line;
  endfunction

  // Every line starts with contents derived from its address, so a stale or misplaced line shows.
  function automatic data_t initial_data(line_t line);
    data_t value;
    for (int word = 0; word < 16; word++)
      value[32 * word +: 32] = line[31:0] * 32'h9E3779B1 + word * 32'h7F4A7C15 ^ {line[37:32], 26'h2A5A5A5};
    return value;
  endfunction

  // REQUEST FLITS
  function automatic logic [REQ_W-1:0] request_flit(logic [3:0] opcode, int node, logic [7:0] hid, line_t line, logic [7:0] low);
    return {opcode, node[5:0], hid, line, low};
  endfunction

  function automatic logic [3:0] request_opcode(logic [REQ_W-1:0] flit);
    return flit[63:60];
  endfunction

  function automatic int request_node(logic [REQ_W-1:0] flit);
    return int'(flit[59:54]);
  endfunction

  function automatic logic [7:0] request_hid(logic [REQ_W-1:0] flit);
    return flit[53:46];
  endfunction

  function automatic line_t request_line(logic [REQ_W-1:0] flit);
    return flit[45:8];
  endfunction

  // RESPONSE FLITS
  function automatic logic [RSP_W-1:0] response_flit(logic [3:0] opcode, int node, logic [7:0] hid, line_t line,
                                                      logic [7:0] low, data_t data);
    return {opcode, node[5:0], hid, line, low, data};
  endfunction

  function automatic logic [3:0] response_opcode(logic [RSP_W-1:0] flit);
    return flit[575:572];
  endfunction

  function automatic int response_node(logic [RSP_W-1:0] flit);
    return int'(flit[571:566]);
  endfunction

  function automatic logic [7:0] response_hid(logic [RSP_W-1:0] flit);
    return flit[565:558];
  endfunction

  function automatic line_t response_line(logic [RSP_W-1:0] flit);
    return flit[557:520];
  endfunction

  function automatic data_t response_data(logic [RSP_W-1:0] flit);
    return flit[511:0];
  endfunction

  // UNBLOCK FLITS
  function automatic logic [UNB_W-1:0] unblock_flit(logic [3:0] opcode, int node, logic [7:0] hid, logic [13:0] low);
    return {opcode, node[5:0], hid, low};
  endfunction

  function automatic logic [3:0] unblock_opcode(logic [UNB_W-1:0] flit);
    return flit[31:28];
  endfunction

  function automatic int unblock_node(logic [UNB_W-1:0] flit);
    return int'(flit[27:22]);
  endfunction

  function automatic logic [7:0] unblock_hid(logic [UNB_W-1:0] flit);
    return flit[21:14];
  endfunction

  // NAMES FOR MESSAGES
  function automatic string request_name(logic [3:0] opcode);
    case (opcode)
      OP_GETS: return "GetS";
      OP_GETM: return "GetM";
      OP_INV: return "Inv";
      OP_RECALLS: return "RecallS";
      OP_RECALLI: return "RecallI";
      OP_MEMREAD: return "MemRead";
      default: return $sformatf("req%0d", opcode);
    endcase
  endfunction

  function automatic string response_name(logic [3:0] opcode);
    case (opcode)
      OP_PUTM: return "PutM";
      OP_PUTE: return "PutE";
      OP_RECALLDATA: return "RecallData";
      OP_MEMDATA: return "MemData";
      OP_DATAS: return "DataS";
      OP_DATAE: return "DataE";
      OP_DATAM: return "DataM";
      OP_RETRY: return "Retry";
      OP_WBDATA: return "WbData";
      default: return $sformatf("rsp%0d", opcode);
    endcase
  endfunction

endpackage
