// Directory slice message format, opcodes and sizes
package dir_pkg;

  // sizes
  // The table depth was set from the placed cell count, within the accepted 24 to 40.
  localparam int DEFAULT_TABLE_DEPTH = 40;
  localparam int MSG_BITS      = 64;
  localparam int CHECK_BITS    = 8;
  localparam int CHAN_BITS     = MSG_BITS + CHECK_BITS;
  localparam int CMD_BITS      = 112;
  localparam int INDEX_BITS    = 6;
  localparam int LOCAL_ADDR_BITS = 29;
  localparam int SLICE_LINE_BITS = 31;
  localparam int WAYS          = 4;
  localparam int SOCKETS       = 4;
  localparam int QUEUE_DEPTH   = 8;

  // payload fields
  localparam int OPCODE_LSB    = 60;
  localparam int NODE_LSB      = 54;
  localparam int SOCKET_LSB    = 52;
  localparam int TAG_LSB       = 42;
  localparam int ADDR_LSB      = 7;
  localparam int AUX_LSB       = 0;

  // line address fields, relative to the 35-bit line address
  localparam int LINE_SLICE_LSB = 0;
  localparam int LINE_BANK_LSB  = 4;
  localparam int LINE_SET_LSB   = 6;
  localparam int LINE_TAG_LSB   = 14;
  localparam int LINE_SET_BITS  = LINE_TAG_LSB - LINE_SET_LSB;
  localparam int LINE_TAG_BITS  = 35 - LINE_TAG_LSB;

  // command extension fields, bank to proxy
  localparam int CMD_ENTRY_A_LSB  = 64;
  localparam int CMD_ENTRY_B_LSB  = 70;
  localparam int CMD_INV_MASK_LSB = 76;
  localparam int CMD_VIC_MASK_LSB = 80;
  localparam int CMD_VIC_TAG_LSB  = 84;

  typedef struct packed {
    logic [3:0]  opcode;
    logic [5:0]  node;
    logic [1:0]  socket;
    logic [9:0]  tag;
    logic [34:0] addr;
    logic [6:0]  aux;
  } msg_t;

  // inbound opcodes, local fabric
  localparam logic [3:0] OP_RD_SHD    = 4'h1;
  localparam logic [3:0] OP_RD_OWN    = 4'h2;
  localparam logic [3:0] OP_UPGRADE   = 4'h3;
  localparam logic [3:0] OP_EVICT     = 4'h4;
  localparam logic [3:0] OP_INV_ACK   = 4'h5;

  // inbound opcodes, remote link
  localparam logic [3:0] OP_SNP_INV   = 4'h8;
  localparam logic [3:0] OP_SNP_SHD   = 4'h9;
  localparam logic [3:0] OP_FILL_SHD  = 4'hA;
  localparam logic [3:0] OP_FILL_EXC  = 4'hB;
  localparam logic [3:0] OP_EVICT_ACK = 4'hC;

  // outbound opcodes, local fabric
  localparam logic [3:0] OP_FORWARD   = 4'h1;
  localparam logic [3:0] OP_BACK_INV  = 4'h2;
  localparam logic [3:0] OP_GRANT     = 4'h3;
  localparam logic [3:0] OP_RETRY     = 4'h4;

  // outbound opcodes, remote link
  localparam logic [3:0] OP_LINK_READ  = 4'h8;
  localparam logic [3:0] OP_LINK_EVICT = 4'h9;
  localparam logic [3:0] OP_SNP_ACK    = 4'hA;
  localparam logic [3:0] OP_LINK_RETRY = 4'hB;

  // replay opcodes, proxy to bank
  localparam logic [3:0] OP_RP_FILL_SHD = 4'h1;
  localparam logic [3:0] OP_RP_FILL_EXC = 4'h2;
  localparam logic [3:0] OP_RP_EVICT    = 4'h3;
  localparam logic [3:0] OP_RP_SNOOP    = 4'h4;
  localparam logic [3:0] OP_RP_SNP_INV  = 4'h5;
  localparam logic [3:0] OP_RP_SNP_SHD  = 4'h6;

  // command opcodes, bank to proxy
  localparam logic [3:0] CMD_READ        = 4'h1;
  localparam logic [3:0] CMD_READ_EVICT  = 4'h2;
  localparam logic [3:0] CMD_LOCAL_EVICT = 4'h3;
  localparam logic [3:0] CMD_SNOOP       = 4'h4;
  localparam logic [3:0] CMD_MERGE       = 4'h5;
  localparam logic [3:0] CMD_DEFER       = 4'h6;

  // grant kinds, in aux
  localparam logic [1:0] GRANT_SHARED    = 2'd0;
  localparam logic [1:0] GRANT_EXCLUSIVE = 2'd1;
  localparam logic [1:0] GRANT_EVICTED   = 2'd2;

  // response sinks
  localparam logic [1:0] SINK_LF  = 2'd0;
  localparam logic [1:0] SINK_RL  = 2'd1;
  localparam logic [1:0] SINK_PRX = 2'd2;

  // table entry kinds
  localparam logic [1:0] KIND_READ    = 2'd0;
  localparam logic [1:0] KIND_UPGRADE = 2'd1;
  localparam logic [1:0] KIND_EVICT   = 2'd2;
  localparam logic [1:0] KIND_SNOOP   = 2'd3;

  // proxy entry roles
  localparam logic [1:0] ROLE_READ   = 2'd0;
  localparam logic [1:0] ROLE_VICTIM = 2'd1;
  localparam logic [1:0] ROLE_LOCAL  = 2'd2;
  localparam logic [1:0] ROLE_SNOOP  = 2'd3;

  // directory way states
  localparam logic [2:0] STATE_INV = 3'd0;
  localparam logic [2:0] STATE_SHD = 3'd1;
  localparam logic [2:0] STATE_EXC = 3'd2;
  localparam logic [2:0] STATE_PND = 3'd3;

endpackage
