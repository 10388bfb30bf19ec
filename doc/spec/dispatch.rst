Dispatch, CPU path and egress
=============================

The dispatcher takes the retired packets of the lookup unit in ingress order
and hands each one to the reorder, which keeps the egress order protocol and
decides the packet's path. Bypass frames stay in the frame store until egress
reads them. CPU frames are copied into the to-host queue of the packet buffer,
sent to the host as CPU frame messages and come back, as returns, into the
returned-frame area of the same buffer. Egress reads frames from either
memory. The protocol itself is given in the chapter on the egress order
protocol. This chapter gives its implementation.

The units run on core_clk and reset with the core domain reset. Their streams
follow the conventions of the section "Core units and their interfaces".

==============  ==============================================================
Module          Contents
==============  ==============================================================
dispatch        arrival register, free queue, copy queue, the reorder
reorder         read-modify-write pipeline, domain state, hold entries, links,
                free list of slots, timeout FIFO, release queue, charges
sa_fifo         show-ahead FIFO in block RAM with four output registers, used
                for the free lists and the timeout FIFO
cpu_path        copy engine, to-host reader, return writer, packet buffer
pktbuf          packet buffer memory and its port arbitration, returned-frame
                cells with their links, free list and free walk
egress          per-port descriptor queues, egress bus, frame reads, frees
egress_rewrite  DSCP rewrite of remark frames between the reads and the
                transmit bridges
fstore          frame store
==============  ==============================================================

Dispatcher
----------

A packet taken from the dispatch stream leaves the in-flight share of the
frame store at once and waits in the arrival register until the reorder
issues it. Arrivals have the highest issue priority, so the register is
normally free again in the next cycle. An arrival is offered only when the
free queue (8 chains) and the copy queue (4 jobs) have room for every arrival
still in the pipeline, because the pipeline's write stage cannot wait. Both
queues are registers. The free queue holds the chains of dropped packets, and
the copy queue the CPU packets that the copy engine has not taken yet.

Frame-store chains are freed in this order: egress completions, the free
queue, then frames that the copy engine has copied.

Every packet's outcome is reported by the reorder in its write stage, three
cycles after issue. The outcome carries the packet's trace fields, its path,
its drop reason and, for a CPU packet, its hold slot. It drives the packet
trace record and the counters below. The rule counter is counted at
the dispatch handshake.

Reorder
-------

Pipeline
~~~~~~~~

The reorder is the read-modify-write pipeline of the order protocol, with
the read stage split in two because the block RAM clock-to-output time
(5 ns) and the decision logic do not fit in one cycle at the timing target.

=========  ==================================================================
Stage      Work
=========  ==================================================================
read       issue; the addresses go to the memories, or the write stage's
           data is captured when it writes the address in this cycle
latch      the memory words are registered, or the write stage's data when it
           writes the address in this cycle; the limits less the packet's
           cells and the conditions on the words (head, tail, hold limit,
           tag match, live timeout entry) are computed
modify     the write stage's words and their conditions replace the latched
           ones when the operation one ahead writes the address; decision,
           allocation from the free list, charges, release request
write      memory writes, free-list push, timeout FIFO push, results
=========  ==================================================================

An operation therefore sees every earlier operation: three or more cycles
ahead through the memory, two ahead through the latch capture, one ahead
through the modify replacement. Whether the operation one ahead writes the
address is decided in the latch stage and registered, so the modify stage
only selects. The read capture also keeps the memories free of a read and a
write of one address in one cycle.

The issue order is an arrival, a release step, an expiry, a host message.
Host messages and expiries are issued only while the release queue is empty
and no operation in the latch or modify stage can request a release step, so
a release walk always runs ahead of them. The release queue then never holds
more than one request, and it has two places.

Memories
~~~~~~~~

==================  ===========  ============================================
Memory              Words        Contents
==================  ===========  ============================================
domain state        4,096 x 46   tail drops 17, tail 10, head 10, list valid,
                                 held cells 8
hold entry          1,024 x 90   kind 3, domain 12, sequence 16, epoch 8,
                                 dispatch time 15, frame 9, length 11, port 2,
                                 generation or rewrite 8, cells 6
link                1,024 x 27   next 10, drops 17
free list           1,024 x 18   slot 10, epoch of its next use 8
timeout FIFO        1,024 x 45   slot 10, epoch 8, domain 12, dispatch time 15
==================  ===========  ============================================

The expected sequence number of the domain state is not stored, because no
decision reads it. The order is kept by the lists alone.

The hold entry keeps the frame's length in bytes, which egress needs, and
for an outstanding packet its ingress port (in the port field), generation
and length, which its sequence-fault record carries. A held frame keeps its
rewrite (kind and DSCP) in the generation field, because only an outstanding
packet's fault record reads the generation. The cells field is the
reservation of an outstanding packet and the charge of a held or returned
frame.

Slots that have never been used are handed out by a counter with epoch 0.
A freed slot is pushed with its epoch plus one, so an allocation needs no
read of the slot. After a core reset the domain state and the hold entries
are cleared by a sweep of 4,096 cycles, during which nothing is issued.

Timeout
~~~~~~~

The dispatch time is a 15-bit count of 64-cycle units, and age is counted
from the end of the dispatch unit: the head entry is due in the first cycle
in which the current cycle count less 64 x (dispatch unit + 1) reaches the
timeout register. An entry is therefore due 1 to 64 cycles after its
packet's age reaches the timeout, never earlier. The compare is registered,
so the expiry is requested in the cycle after, and the request is ignored in
the cycle after an expiry is issued. A due entry is popped when its expiry
is issued, and the operation finds it live or stale.

Charges
~~~~~~~

======================  ============================  ==========================
Charge                  Added                         Removed
======================  ============================  ==========================
held cells (total)      bypass appended               egress read or dropped
held cells (domain)     bypass appended               release of the entry
return cells            CPU dispatch (reservation),   discard, expiry, egress
                        late return stored            read or dropped
to-host rows            CPU dispatch                  message sent to the host
egress cap (per port)   bypass sent at once           egress read or dropped
======================  ============================  ==========================

A matched return whose frame needs more cells than its reservation takes the
difference if the area has it and is otherwise dropped, and a smaller frame
gives back the rest of its reservation at once. The cap check adds a direct
frame that the write stage enqueues in the same cycle to the port's charge.

CPU path
--------

Packet buffer
~~~~~~~~~~~~~

The packet buffer is one tw_ram_sdp of 2,048 x 128 (32 KB). Rows 0 to 1,023
are the to-host queue, a ring of rows. Rows 1,024 to 2,047 are the
returned-frame area, 256 cells of four rows. Its write port serves the copy
engine first and the return writer in the other cycles, and its read port
serves egress first and the to-host reader in the other cycles.

Returned-frame cells are linked like frame-store cells. The area has two
256 x 8 link memories (one read by egress, one by the free walk) and a free
list of 256 x 8. Egress frees a returned frame's chain through the free walk,
one cell a cycle.

To-host queue and CPU frame messages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A message takes one header row and the frame's rows, 1 + ceil(length / 16)
rows in all, and the queue's room is counted in rows (1,024). The header row
holds the first 13 bytes of the CPU frame message as they are sent, and the
frame length in bytes 13 and 14.

=========  ===========================================
Bytes      Header row
=========  ===========================================
0          0xA0
1, 2       message length, 10 + frame length
3 to 10    CPU tag
11, 12     rule number
13, 14     frame length (read by the to-host reader)
=========  ===========================================

The copy engine takes a job from the copy queue, writes the header row, then
reads the frame's beats from the frame store in cycles in which no egress
port is eligible for a beat, writes them to the following rows and frees the
frame-store chain. A port is eligible at most every other cycle, so one busy
port leaves the copy every second cycle. The to-host reader streams each
copied message to the host port a byte at a time and gives back its rows when
the last byte is taken. A reset of
the host port or of the USB domain restarts the message in progress from its
first byte.

The host port sends a CPU frame message only between its own replies, and
takes turns with waiting events (interface document, Host port). Once
started, the message owns the byte stream until its last byte, and a reply
waits for it. From a sync until its reply no CPU frame message starts, so
the to-host queue does not drain during the sync's idle run.

Returns and discards
~~~~~~~~~~~~~~~~~~~~

The host port passes a return (0x20) on after its first nine payload bytes,
the tag and the egress port. A return carries a frame of 1 to 1,522 bytes. A
shorter one is discarded with its payload, counted and answered by an event,
as is a discard (0x21) whose length is not 8. A longer one has a length over
1,531, the longest payload toward the device, so only its header is
discarded and the bytes after it are read as messages.

The return writer takes a returned-frame cell for the frame's head if the
area has a free one, and issues the return to the reorder with the tag, the
port, the frame length and the head. The reorder's answer says whether the
frame is stored. A stored frame's bytes are written as they arrive, 16 a row,
with a new cell taken and linked at every fourth row. A frame that is not
stored is read and dropped, and its head cell is freed. A discard is issued
without a cell and needs no answer.

Egress does not start a returned frame while the writer is still writing it,
so a descriptor may reach its queue before the last byte has arrived. A
reset of the host port or of the USB domain during the frame makes the
writer fill the rest of the frame with zero rows, so the frame leaves with
its announced length.

Egress
------

Each port has a descriptor queue of 512 entries, enough for every frame that
can be charged to the port at once (64 cells of direct frames, 192 of held
frames and 256 of returned frames). A descriptor holds the frame's kind
(direct, held, returned), its rewrite, head cell and length, 30 bits in all.
The rewrite is that of the arrival for a direct or held frame and zero for a
returned frame, which egress also forces to zero when the frame starts. A returned frame is read from
the packet buffer and its links from the returned-frame link memory, every
other frame from the frame store.

A frame starts when tx_free exceeds its rows, ceil(length / 8), by more than
four. tx_free lags the bridge writes by one cycle and a beat reaches its
bridge three cycles after its read, so up to two beats (four rows) of the
port's previous frame can be missing from it.

Egress grants one eligible port a beat each cycle in round-robin order, and a
port is eligible at most every other cycle. A frame's last beat is read only
when the completion register is empty, which keeps the free handshake off the
grant.

A direct frame to a port without link or in transmit reset is dropped by the
reorder before it is queued. A held or returned frame is always queued, and
egress drops it when it reaches the head of a port without link, with the
same count as a direct frame. A frame whose port goes into transmit reset
while it is read is abandoned and never resumed, even when the reset ends
before the completion register takes the abort. Egress reports the end of
every frame it reads or drops with its kind, so that the charges of held and
returned frames end there.

Rewrite stage
~~~~~~~~~~~~~

A beat read in cycle t is registered with its port, its flags and, on the
first beat of a frame, the frame's rewrite and length in cycle t + 1. It is
rewritten from that register into the output register in cycle t + 2 and
written to its transmit bridge in cycle t + 3, so no block RAM output drives
the rewrite logic or a bridge write in the cycle of its read. A beat is
dropped when its port's tx_in_reset is high in any of the cycles t + 1 to
t + 3.

Each port keeps the state of its current frame, loaded with its first beat:
the rewrite, the tag (bytes 12 and 13 equal to 0x8100, the parser's test for
parse flag 0), the word at bytes 14 and 15, the beat count, the beat b and
offset o of the FCS (L - 4 = 16b + o for a frame of L bytes) and a 32-bit CRC
register. A frame with rewrite kind 0 passes unchanged. For the others, with
h = 14 untagged and 18 tagged:

========  ====================================================================
Beat      Work
========  ====================================================================
0         untagged frame: the DSCP is written into the word at h
1         tagged frame: the DSCP is written into the word at h; IPv4: the
          header checksum at h + 10 is replaced
b         CRC register XORed into FCS bytes o to min(o + 3, 15)
b + 1     only for o of 13 or more: the rest of the register into bytes 0 to
          o - 13
========  ====================================================================

The checksum update adds ~HC, ~m and m' as 16-bit binary numbers, folds the
18-bit sum twice into 16 bits and inverts it. Folding a binary sum gives the
one's-complement sum with end-around carry, so the result equals the
interface document's formula for every input.

The FCS correction FCS(D) xor FCS(D') is the CRC of the difference D xor D'
with a zero initial value and no final inversion, in the bit order of the
MAC's CRC, its low byte going into the first FCS byte. The difference lies in
the word at h and, for IPv4, the checksum. Leading zero bytes leave this CRC
unchanged, so the difference of a tagged frame is taken at the untagged
positions (bytes 14 and 24) and its advance is four bytes shorter. With S the
CRC of the difference after 32 bytes and M the advance over one zero byte,
the correction is M^n S with n = L - 36 - 4 x tag. It is built in the cycles
after the frame's beats 1 to b - 1, with a = 4 + o - 4 x tag (0 to 19):

===============  =============================================================
After beat       CRC register
===============  =============================================================
1                M^(12 + a[2:0]) S, from the two difference words
2                M^(8 a[4:3]) times the register (no step for a[4:3] = 0)
3 to b - 1       M^16 times the register
===============  =============================================================

The steps add up to 12 + a + 16(b - 3) = n. A port has no beat in the cycle
after its own, so one step unit serves all four ports. The first step applies
the 32 x 32 matrix of M^12 S and then M, M^2 and M^4 as a[0], a[1] and a[2]
select. The matrices are constants computed at elaboration. Frames are at
least 64 bytes long, so b is at least 3 and the register is complete before
beat b.

Counters and trace
------------------

===========  ===================================================================
Counter      Counted when
===========  ===================================================================
0x0020       a bypass packet is sent at once, held, or dropped at its egress
             queue
0x0021       a CPU packet is sent to the host (its copy job is made)
0x0022       a packet is dropped by its rule
0x0023       a CPU packet finds no slot, no return cells, no to-host room or a
             full timeout FIFO
0x0024       a bypass packet finds no slot or no hold cells
0x0025       a live timeout entry expires
0x0026       a return or a discard finds no outstanding packet
0x0027       a return is matched, whether its frame is stored or dropped
0x0028       a discard is matched
0x0029       a returned frame finds no room
0x0041       a remark packet that is neither well-formed IPv4 nor well-formed
             IPv6 is taken from the dispatch stream
port 10-12   a direct frame is dropped at its queue (full, no link, transmit
             reset); 11 and 12 also count the held and returned frames that
             egress drops
===========  ===================================================================

Every arrival gives one packet trace record, written from the outcome.
Timeouts give sequence-fault records and late returns and late discards give
late-return records through the trace unit's fault port. A late return's
record carries the port the host named and the frame length, a late
discard's the ingress port of its tag and length 0.

The drop reason codes are those of the trace record in the interface
document: 6 for a returned frame without room and 7 for a transmit domain in
reset.

Resources
---------

The block RAM of the dispatch path, from the out-of-context synthesis in the
run record for dispatch timing:

==========================================  ====
Memory                                      EBR
==========================================  ====
packet buffer, 2,048 x 128                  15
returned-frame links and free list          3
domain state, 4,096 x 54                    12
hold entries, 1,024 x 89                    5
links, 1,024 x 35                           1
free list of slots, 1,024 x 18              1
timeout FIFO, 1,024 x 53                    3
descriptor queues, 2,048 x 30               4
frame store                                 18
==========================================  ====

The reorder takes 22 EBR against the 10 planned for it beside the tagger's
4. The domain state alone needs 12, because 4,096 words of 54 bits (eight of
them check bits) fill twelve 2,048 x 9 blocks. The widths include the check
bits of the order chapter, which were fitted into the blocks already used. The
drop counts of the domain state and the links are kept as the order chapter
gives them, but no decision reads them, since the expected sequence number is
not stored. Synthesis removes the link's count for that reason, and the domain
state's tail drops (17 bits) could go as well, which would save 2 EBR. The
descriptor queues take four 2,048 x 9 blocks because the rewrite widens a
descriptor from 22 to 30 bits, more than three blocks hold.
