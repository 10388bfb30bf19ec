package dispatch_pkg;
  import np_pkg::*;

  // drop reasons of the trace record
  localparam logic [3:0] REASON_NONE = 4'd0, REASON_RULE = 4'd1, REASON_CPU_QUEUE = 4'd2,
                         REASON_HOLD_OVERFLOW = 4'd3, REASON_EGRESS_FULL = 4'd4,
                         REASON_LINK_DOWN = 4'd5, REASON_RETURN_ROOM = 4'd6,
                         REASON_TX_RESET = 4'd7;

  typedef enum logic [1:0] {
    DESC_DIRECT   = 2'd0,
    DESC_HELD     = 2'd1,
    DESC_RETURNED = 2'd2
  } desc_kind_e;

  // egress descriptor; a returned frame lives in the packet buffer
  typedef struct packed {
    desc_kind_e        kind;
    rewrite_t          rewrite;
    logic [CELL_W-1:0] head;
    logic [LEN_W-1:0]  length;
  } desc_t;

  // a dispatched packet as the reorder sees it
  typedef struct packed {
    path_e               path;
    logic [1:0]          port;
    logic [1:0]          in_port;
    logic [DOMAIN_W-1:0] domain;
    logic [SEQ_W-1:0]    seq;
    logic [CELL_W-1:0]   head;
    logic [LEN_W-1:0]    length;
    logic [RULE_W-1:0]   rule;
    logic [GEN_W-1:0]    gen;
    logic                error;
    logic                no_match;
    logic [7:0]          flags;
    logic [41:0]         engines;
    rewrite_t            rewrite;
  } arrival_t;

  // a return or discard; head is the first returned-frame cell
  typedef struct packed {
    logic              discard;
    cpu_tag_t          tag;
    logic [1:0]        port;
    logic [LEN_W-1:0]  length;
    logic              has_head;
    logic [7:0]        head;
  } host_msg_t;

  typedef struct packed {
    cpu_tag_t          tag;
    logic [RULE_W-1:0] rule;
    logic [CELL_W-1:0] head;
    logic [LEN_W-1:0]  length;
  } copy_job_t;

  typedef struct packed {
    arrival_t          arrival;
    path_e             path;
    logic [3:0]        reason;
    logic [SLOT_W-1:0] slot;
  } outcome_t;

  typedef struct packed {
    logic                late;
    logic [1:0]          port;
    logic [3:0]          reason;
    logic [GEN_W-1:0]    gen;
    logic [DOMAIN_W-1:0] domain;
    logic [SEQ_W-1:0]    seq;
    logic [SLOT_W-1:0]   slot;
    logic [LEN_W-1:0]    length;
  } fault_t;

  typedef struct packed {
    logic             bypass;
    logic             cpu;
    logic             rule_drop;
    logic             cpu_queue_drop;
    logic             hold_overflow;
    logic             timeout;
    logic             late;
    logic             late_discard;
    logic             returned;
    logic             discarded;
    logic             return_drop;
    logic [PORTS-1:0] queue_full;
    logic [PORTS-1:0] link_down;
    logic [PORTS-1:0] in_reset;
  } order_events_t;

endpackage
