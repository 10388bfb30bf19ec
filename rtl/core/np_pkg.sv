package np_pkg;

  // sizes
  localparam int PORTS        = 4;
  localparam int SLOTS        = 16;
  localparam int KEY_W        = 32 * SLOTS;
  localparam int BEAT_W       = 128;
  localparam int CTX_W        = 7;       // 128 contexts in flight
  localparam int RULE_W       = 12;
  localparam int GEN_W        = 8;
  localparam int DOMAIN_W     = 12;
  localparam int SEQ_W        = 16;
  localparam int SLOT_W       = 10;      // hold slots
  localparam int EPOCH_W      = 8;
  localparam int CELL_W       = 9;       // 512 frame-store cells
  localparam int LEN_W        = 11;
  localparam int TREE_ROWS    = 2048;
  localparam int FLOW_HALF    = 1536;
  localparam int DEST_HALF    = 3072;
  localparam int RULES        = 2048;
  localparam int MAX_DEPTH    = 12;
  localparam logic [31:0] ABSENT = 32'h0001_0000;

  // host tables
  localparam logic [7:0] TABLE_TREE   = 8'd0;
  localparam logic [7:0] TABLE_FLOW   = 8'd1;
  localparam logic [7:0] TABLE_DEST   = 8'd2;
  localparam logic [7:0] TABLE_ACTION = 8'd3;

  // key slots
  localparam int SLOT_PORT      = 0;
  localparam int SLOT_VLAN      = 1;
  localparam int SLOT_ETHERTYPE = 2;
  localparam int SLOT_PROTO     = 3;
  localparam int SLOT_DSCP      = 4;
  localparam int SLOT_SPORT     = 5;
  localparam int SLOT_DPORT     = 6;
  localparam int SLOT_TCPFLAGS  = 7;
  localparam int SLOT_SRC       = 8;
  localparam int SLOT_DST       = 12;

  // parse flags
  localparam int PF_VLAN = 0, PF_IPV4 = 1, PF_IPV6 = 2, PF_L4 = 3, PF_TCP = 4,
                 PF_FRAG = 5, PF_MALFORMED = 6;

  typedef enum logic [1:0] {
    ACT_BYPASS = 2'd0,
    ACT_CPU    = 2'd1,
    ACT_DROP   = 2'd2,
    ACT_REMARK = 2'd3
  } action_e;

  // egress rewrite of a remark packet, carried from the lookup to egress
  typedef enum logic [1:0] {
    REWRITE_NONE = 2'd0,
    REWRITE_IPV4 = 2'd1,
    REWRITE_IPV6 = 2'd2
  } rewrite_kind_e;

  typedef struct packed {
    rewrite_kind_e kind;
    logic [5:0]    dscp;
  } rewrite_t;

  typedef enum logic [1:0] {
    PATH_BYPASS = 2'd0,
    PATH_CPU    = 2'd1,
    PATH_DROP   = 2'd2
  } path_e;

  // table data words (without check bits)
  typedef struct packed {
    logic [20:0] zero;
    logic [11:0] rule;
    logic        match;
    logic        leaf;
    logic [5:0]  child_length_b;
    logic [5:0]  child_length_a;
    logic [3:0]  child_slot_b;
    logic [3:0]  child_slot_a;
    logic [8:0]  child_base;
  } node_word1_t;

  typedef struct packed {
    logic [31:0] thr_b;
    logic [31:0] thr_a;
  } node_word0_t;

  typedef struct packed {
    logic [10:0] zero;
    logic [11:0] rule;
    logic        valid;
    logic [15:0] sport;
    logic [15:0] dport;
    logic [7:0]  proto;
  } flow_word1_t;

  typedef struct packed {
    logic [31:0] src;
    logic [31:0] dst;
  } flow_word0_t;

  typedef struct packed {
    logic [18:0] zero;
    logic [11:0] rule;
    logic        valid;
    logic [31:0] dst;
  } dest_word_t;

  typedef struct packed {
    logic [44:0] zero;
    logic        valid;
    logic [5:0]  dscp;
    logic [7:0]  priority_;
    logic [1:0]  port;
    action_e     action;
  } action_word_t;

  // packet context: 576 bits, four 144-bit rows of the context FIFO
  typedef struct packed {
    logic [5:0]          spare;
    logic [CELL_W-1:0]   head_cell;
    logic [SEQ_W-1:0]    seq;
    logic [DOMAIN_W-1:0] domain;
    logic [7:0]          flags;
    logic [LEN_W-1:0]    length;
    logic [1:0]          port;
    logic [KEY_W-1:0]    key;
  } context_t;

  // one engine's answer
  typedef struct packed {
    logic              valid;
    logic              error;
    logic [RULE_W-1:0] rule;
  } engine_result_t;

  typedef struct packed {
    logic [5:0]          zero;
    logic                no_match;
    logic                error;
    logic [1:0]          port;
    logic [GEN_W-1:0]    generation;
    logic [SEQ_W-1:0]    seq;
    logic [DOMAIN_W-1:0] domain;
    logic [EPOCH_W-1:0]  epoch;
    logic [SLOT_W-1:0]   slot;
  } cpu_tag_t;

  typedef struct packed {
    logic [59:0]         zero;
    logic [31:0]         gap_count;
    logic [RULE_W-1:0]   dest_rule;
    logic [RULE_W-1:0]   flow_rule;
    logic [RULE_W-1:0]   tree_rule;
    logic                trigger;
    logic [3:0]          drop_reason;
    logic [2:0]          engine_error;
    logic [2:0]          engine_valid;
    logic [7:0]          flags;
    logic [SLOT_W-1:0]   slot;
    logic [LEN_W-1:0]    length;
    logic [SEQ_W-1:0]    seq;
    logic [DOMAIN_W-1:0] domain;
    logic [GEN_W-1:0]    generation;
    logic [RULE_W-1:0]   rule;
    path_e               path;
    logic [1:0]          port;
    logic [3:0]          kind;
    logic [31:0]         timestamp;
  } trace_record_t;

endpackage
