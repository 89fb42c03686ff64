// Field widths, opcodes and partition flit layouts shared by the home slice units.

`ifndef HOME_TXN_ENTRIES
`define HOME_TXN_ENTRIES 16
`endif

package home_pkg;

  // SIZES
  localparam int TXN_ENTRIES = `HOME_TXN_ENTRIES;
  localparam int ENTRY_W = 5;
  localparam int NODE_W = 6;
  localparam int TAG_W = 29;
  localparam int SET_W = 6;
  localparam int LINE_ADDR_W = 38;
  localparam int LINE_W = 512;
  localparam int WAYS = 8;
  localparam int CORES = 32;
  localparam logic [NODE_W-1:0] MEMORY_NODE = 6'd32;

  // MESH FLITS
  localparam int REQ_W = 64;
  localparam int RSP_W = 576;
  localparam int UNB_W = 32;

  // PARTITION FLITS
  localparam int SB_REQ_W = 4 + NODE_W + TAG_W + SET_W;
  localparam int SB_HDR_W = 4 + NODE_W + ENTRY_W + TAG_W + SET_W;
  localparam int SB_RSP_W = SB_HDR_W + LINE_W;
  localparam int SB_UNB_W = 4 + NODE_W + ENTRY_W;
  localparam int SB_OREQ_W = SB_HDR_W + CORES;

  // REQUEST OPCODES
  localparam logic [3:0] OP_GETS = 4'd1;
  localparam logic [3:0] OP_GETM = 4'd2;
  localparam logic [3:0] OP_INV = 4'd8;
  localparam logic [3:0] OP_RECALLS = 4'd9;
  localparam logic [3:0] OP_RECALLI = 4'd10;
  localparam logic [3:0] OP_MEMREAD = 4'd12;

  // RESPONSE OPCODES
  localparam logic [3:0] OP_PUTM = 4'd1;
  localparam logic [3:0] OP_PUTE = 4'd2;
  localparam logic [3:0] OP_RECALLDATA = 4'd3;
  localparam logic [3:0] OP_MEMDATA = 4'd4;
  localparam logic [3:0] OP_DATAS = 4'd8;
  localparam logic [3:0] OP_DATAE = 4'd9;
  localparam logic [3:0] OP_DATAM = 4'd10;
  localparam logic [3:0] OP_RETRY = 4'd11;
  localparam logic [3:0] OP_WBDATA = 4'd12;

  // UNBLOCK OPCODES
  localparam logic [3:0] OP_UNBLOCK = 4'd1;
  localparam logic [3:0] OP_INVACK = 4'd2;
  localparam logic [3:0] OP_RECALLABSENT = 4'd3;
  localparam logic [3:0] OP_MEMWRACK = 4'd4;

  // DIRECTORY STATES
  localparam logic [1:0] DIR_I = 2'd0;
  localparam logic [1:0] DIR_V = 2'd1;
  localparam logic [1:0] DIR_S = 2'd2;
  localparam logic [1:0] DIR_O = 2'd3;

  // Partition request: {opcode, node, tag, set}
  typedef struct packed {
    logic [3:0] opcode;
    logic [NODE_W-1:0] node;
    logic [TAG_W-1:0] tag;
    logic [SET_W-1:0] set;
  } sb_req_t;

  // Partition response header: {opcode, node, entry, tag, set}
  typedef struct packed {
    logic [3:0] opcode;
    logic [NODE_W-1:0] node;
    logic [ENTRY_W-1:0] entry;
    logic [TAG_W-1:0] tag;
    logic [SET_W-1:0] set;
  } sb_hdr_t;

  typedef struct packed {
    sb_hdr_t hdr;
    logic [LINE_W-1:0] line;
  } sb_rsp_t;

  typedef struct packed {
    logic [3:0] opcode;
    logic [NODE_W-1:0] node;
    logic [ENTRY_W-1:0] entry;
  } sb_unb_t;

  // Partition request out: header plus the sharers of an Inv
  typedef struct packed {
    sb_hdr_t hdr;
    logic [CORES-1:0] sharers;
  } sb_oreq_t;

  // Tag entry as stored
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [1:0] state;
    logic dirty;
    logic [CORES-1:0] sharers;
  } tag_entry_t;

endpackage
