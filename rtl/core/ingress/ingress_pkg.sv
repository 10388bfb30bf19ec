package ingress_pkg;

  import np_pkg::*;

  // context before the tagger, with absent slots folded into the flags
  typedef struct packed {
    logic [CELL_W-1:0] head;
    logic [LEN_W-1:0]  length;
    logic [1:0]        port;
    logic [6:0]        flags;
    logic              tcp_flags_present;
    logic [11:0]       vid;
    logic [15:0]       ethertype;
    logic [7:0]        protocol;
    logic [5:0]        dscp;
    logic [15:0]       source_port;
    logic [15:0]       destination_port;
    logic [7:0]        tcp_flags;
    logic [127:0]      source;
    logic [127:0]      destination;
  } summary_t;

  function automatic context_t expand(summary_t summary, logic [DOMAIN_W-1:0] domain,
                                      logic [SEQ_W-1:0] seq);
    context_t context_out;
    logic     ip;

    ip = summary.flags[PF_IPV4] || summary.flags[PF_IPV6];
    context_out           = '0;
    context_out.head_cell = summary.head;
    context_out.seq       = seq;
    context_out.domain    = domain;
    context_out.flags     = {1'b0, summary.flags};
    context_out.length    = summary.length;
    context_out.port      = summary.port;

    context_out.key[32 * SLOT_PORT +: 32]      = {30'd0, summary.port};
    context_out.key[32 * SLOT_VLAN +: 32]      = summary.flags[PF_VLAN] ?
                                                 {20'd0, summary.vid} : ABSENT;
    context_out.key[32 * SLOT_ETHERTYPE +: 32] = {16'd0, summary.ethertype};
    context_out.key[32 * SLOT_PROTO +: 32]     = ip ? {24'd0, summary.protocol} : ABSENT;
    context_out.key[32 * SLOT_DSCP +: 32]      = ip ? {26'd0, summary.dscp} : ABSENT;
    context_out.key[32 * SLOT_SPORT +: 32]     = summary.flags[PF_L4] ?
                                                 {16'd0, summary.source_port} : ABSENT;
    context_out.key[32 * SLOT_DPORT +: 32]     = summary.flags[PF_L4] ?
                                                 {16'd0, summary.destination_port} : ABSENT;
    context_out.key[32 * SLOT_TCPFLAGS +: 32]  = summary.tcp_flags_present ?
                                                 {24'd0, summary.tcp_flags} : ABSENT;
    for (int i = 0; i < 4; i++) begin
      context_out.key[32 * (SLOT_SRC + i) +: 32] = summary.source[127 - 32 * i -: 32];
      context_out.key[32 * (SLOT_DST + i) +: 32] = summary.destination[127 - 32 * i -: 32];
    end
    return context_out;
  endfunction

endpackage
