Ingress unit
============

The ingress unit takes whole frames from the four receive bridges, writes
them into the frame store and hands one packet context per frame to the
lookup unit. It runs on core_clk alone and holds four blocks in a pipeline:

* the receive arbiter, which reads one frame at a time onto the 128-bit
  ingress bus and writes each beat into a frame-store cell;
* the parser, which builds the key slots and parse flags from the first six
  beats;
* the domain hash, which reduces the domain key to one of 4,096 order
  domains;
* the tagger, which gives the packet the next sequence number of its domain
  and queues the finished context.

A beat moves on every cycle while a frame is being read, and the arbiter
starts the next frame in the cycle after the last beat of the previous one.
A 64-byte frame therefore takes four cycles of the bus, against the 8.4
cycles per packet that four ports at 1.488 Mpps leave at 50 MHz.

Ports
-----

The receive signals are packed arrays indexed by port ([3:0]).

===============  ===========  ===  ================================================
Signal           Width        Dir  Meaning
===============  ===========  ===  ================================================
rx_avail         4            in   the bridge shows the beat at its head
rx_rd            4            out  the beat at the head is taken in this cycle
rx_data          4 x 128      in   the head beat, byte i in bits [8i+7:8i]
rx_sop, rx_eop   4 each       in   first and last beat of a frame
rx_bytes         4 x 4        in   valid bytes of the last beat, 0 for 16
rx_len           4 x 11       in   frame length with FCS, valid with rx_sop
rx_in_reset      4            in   the receive domain is in reset or flushing
rx_link_up       4            in   link up
rx_clk_alive     4            in   receive clock present
rx_frame_taken   4            out  one-cycle pulse per frame read whole
fs_*             see below    --   frame store port, with fs_abort_head (9)
                                   and fs_abort_cells (6) beside fs_abort
ctx_valid        1            out  context stream, valid/ready
ctx_ready        1            in   the lookup unit takes the context
ctx              576          out  np_pkg::context_t
===============  ===========  ===  ================================================

The bridge shows its head beat first-word-fall-through: rx_data, rx_sop,
rx_eop, rx_bytes and rx_len are valid while rx_avail is high, and rx_rd takes
the beat in the same cycle. rx_rd is never high without rx_avail. It depends
on rx_avail, rx_in_reset, rx_link_up and rx_clk_alive of all four ports
through a few levels of logic, so the bridges should drive these from
registers.

Receive arbiter
---------------

A port may start a frame when rx_avail, rx_link_up and rx_clk_alive are high
and rx_in_reset is low. Among such ports the arbiter takes the first after
the port that started the previous frame, in the order 0, 1, 2, 3, 0. The
choice and the read of the first beat happen in one cycle, so there is no
idle cycle between frames. Once a frame has started the arbiter reads only
that port until its rx_eop beat, whatever the link and clock flags do,
because the bridge commits a frame only when it is whole.

Three further conditions hold the start of a frame:

* the tag sweep after reset has not finished (below);
* four frames are already between their start and the hand-over of their
  context (below);
* no free cell is held by the arbiter.

Inside a frame a beat is read when rx_avail is high and rx_in_reset is low
and, for a beat that opens a new cell, a free cell is held. Every read beat is registered and
written to the frame store in the next cycle.

Frame store writes
------------------

A frame is stored with its FCS in 64-byte cells of four beats. The arbiter
keeps up to two free cells taken from the in-flight share through
fs_alloc_valid and fs_alloc_ready. These two cells count against the share.
The first beat of a frame and every fourth beat after it use the next free
cell. fs_waddr carries the cell in bits [10:2] and the beat within the cell
in bits [1:0]. Bytes of the last beat beyond the frame are written as they
arrive from the bridge.

A link from the previous cell of the frame to the new one is written with
fs_link_we in the same cycle as the first beat of the new cell. The last cell
of a frame has no link. The context carries the head cell, and the chain
length follows from the frame length.

If rx_in_reset of the port being read rises before the last beat, the frame
is abandoned. The arbiter stops reading the port, and in the next cycle, after
the last beat read has been written, asserts fs_abort for one cycle with the
head cell on fs_abort_head and the number of cells taken for the frame on
fs_abort_cells. The cells are linked from the head, and the frame store
frees that chain. The abandoned frame gives no context, takes no sequence
number and raises no rx_frame_taken pulse. The bridge's flush handshake
ensures that the rest of the frame is never offered.

Parser
------

The first six beats (96 bytes) of the frame are written into a window as
they pass. In the cycle after the last beat of the frame is written, the
window is copied into the parse register, and the three parse stages below
work on that copy while the next frame fills the window.

======  ==================================================================
Stage   Work
======  ==================================================================
1       802.1Q tag test on bytes 12 and 13, EtherType, VLAN identifier,
        the 40 bytes of the network header at byte 14 or 18, and the
        largest header end that still fits the frame and the window
2       IPv4 and IPv6 checks, protocol, DSCP, fragment and L4 tests,
        transport header position, source and destination slots
3       transport ports and TCP flags from the parse register, flags,
        domain key
======  ==================================================================

The key slots, the absent value and the parse flags are those of the
interface document (Packet key). A header end is 14 + 4m bytes for a whole
number m, because the network header starts at byte 14 or 18 and its length
is a multiple of four. Stage one finds the largest m that keeps a header end,
and separately the TCP flags byte at 28 + 4m, inside the frame without its
FCS and inside the window. Stage two then compares five-bit values, and the
transport header position becomes one of twelve (byte 34 + 4k), selected by a
registered index in stage three.

The parser fixes these points, which the interface document leaves open:

* The frame against which a header or the ports are checked is the frame
  without its FCS, cut at 96 bytes.
* The TCP flags slot is present when the L4 ports are present, the protocol
  is TCP and the flags byte also lies in that frame. Otherwise it is absent.
* Parse flag 4 (TCP) is set for every well-formed IPv4 or IPv6 packet whose
  protocol or next header is 6, fragments included.
* Slot i of the key is bits [32i+31:32i] of context_t.key. A 32-bit address
  word holds its first byte on the wire in bits [31:24].
* A malformed IP packet takes the domain kind 0x00, like non-IP traffic.

Domain hash
-----------

The CRC of the interface document (Order domain and Hash functions) is
linear in the key because it starts from zero and has no final inversion.
Each of the 12 domain bits is therefore the XOR of a fixed set of key bits,
found at elaboration from the polynomial. The first hash stage registers
four partial XORs over 66 key bits each, and the second XORs the four
partial results and drives the sequence table read address directly.

Tagger
------

The sequence table holds the next sequence number of every domain,
4,096 x 16 bits in one tw_ram_sdp. The table is read in the cycle after the
domain key is registered. In the next cycle the read value becomes the
packet's sequence number, and the value plus one, modulo 2^16, is written
back. Frames are at least four beats long, so two packets reach the tagger
at least four cycles apart, and a read never meets an outstanding write.
No bypass path is needed, and a simulation assertion in the tagger checks
the spacing.

After a core reset the tagger writes zero into all 4,096 entries, one a
cycle, before the arbiter may start a frame. During these 4,096 cycles rx_rd
and ctx_valid stay low, and fs_alloc_ready is low while the reset is
asserted and in the first cycle after it. The first frame is read 4,096 cycles
after the reset is released (unit testbench, seed 1). The reorder clears its own
expected-sequence table by the same kind of sweep.

Context hand-over
-----------------

The tagger writes the finished context into a queue of four entries, and
ctx_valid is high while the queue holds one. A frame reserves a queue entry
when its first beat is read and gives it back when its context is taken or
the frame is abandoned. The queue can therefore never overflow, and
ctx_ready low stops the bus only at the start of a frame.

A context is offered at the earliest nine cycles after the last beat of its
frame was read, eight cycles after that beat was written. A
64-byte frame holds its entry for 13 cycles, which four entries cover at one
frame every four cycles.

=====  ==========================================================
Cycle  Work for a frame whose last beat is read in cycle 0
=====  ==========================================================
1      last beat written to the frame store
2      parse register loaded
3      parse stage one
4      parse stage two
5      parse stage three
6      hash partial sums
7      final XOR, sequence table read
8      sequence number written back, context written to the queue
9      context offered, at the earliest
=====  ==========================================================

The queue is a small register file without a reset of its data, and yosys
maps it to distributed RAM.

Reset
-----

A core reset clears every frame in the unit. A frame being read, frames
being parsed and contexts in the queue are lost, and the cells they hold are
recovered by the frame store's own reset. The sequence table sweep then
restarts every domain at sequence number 0.

Counter
-------

rx_frame_taken[p] pulses for one cycle, in the cycle after the last beat of
a frame of port p was read. It feeds the global count of packets read from
the receive bridges.

Verification
------------

The unit testbench (tests/unit/ingress) drives the four ports from a file of
random frames whose expected slots, flags and domain come from the model's
packet.parse. The frames mix untagged and 802.1Q frames, IPv4 with IHL 5 to
15, IPv6, TCP, UDP and other protocols, first and later fragments, malformed
headers, headers cut short by the end of the frame, non-IP EtherTypes, a
second 802.1Q tag and lengths from 64 to 1,522 bytes, and repeat earlier
frames so that domains see runs of packets. A run that draws every frame
from two distinct 64-byte frames makes one domain follow itself at one
packet every four cycles. Ports have different random availability, link
and clock flags drop now and then, rx_in_reset rises in the middle of
frames, ctx_ready and fs_alloc_valid stall at random, and a core reset is
applied in mid-traffic.

The testbench checks every context field against the expected values and a
sequence number kept per domain, the written beats and links of every frame
against what was read, the abort fields, the round-robin order, the reset
and sweep behaviour, and that the bus has no idle cycle in a saturated phase
with every port full.

With line coverage on (Verilator, seed 1), every line of the unit's RTL runs
except the seven lines of the CRC column function, which is evaluated when
the design is elaborated. Line coverage says nothing about the conditions
inside a line.
