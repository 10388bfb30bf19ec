Interface
=========

This document gives what is seen at the pins, at the host port and in the
registers and tables of the napier-np classification and path-dispatch slice.
It is the reference for software and for verification. The behaviour behind
these interfaces is described in the specification.

Bit fields are numbered from the least significant bit. Multi-byte fields in
host messages are little-endian. Frames are carried as bytes in wire order,
with their frame check sequence (FCS).

Pins
----

.. include:: interface_pins.rst

Error-correcting code
---------------------

Every table word is a (72,64) SECDED codeword. Bits [63:0] hold the data and
bits [71:64] the check bits c0 to c7.

The code is an extended Hamming code. Data bit j (0 to 63) sits at the j-th
position, counted upward, among the Hamming positions 1 to 71 that are not a
power of two (3, 5, 6, 7, 9 and so on). Check bit ci (i from 0 to 6) is the XOR
of the data bits whose position has bit i set. Check bit c7 is the XOR of all
64 data bits and c0 to c6, so every codeword has even parity.

A reader computes the syndrome s (the stored c0 to c6 XOR the recomputed
ones) and the parity p of all 72 bits.

=====  ===========  ===============================================================
p      s            Result
=====  ===========  ===============================================================
0      0            no error
1      0            single error in c7, corrected
1      2^i          single error in ci, corrected
1      other, <=71  single error in the data bit at position s, corrected
1      >71          uncorrectable, reported as a double error
0      non-zero     double error, uncorrectable
=====  ===========  ===============================================================

The all-zero word is a valid codeword, so a table that powers up to zero
reads as empty.

Packet key
----------

The parser fills sixteen 32-bit key slots from the first 96 bytes of a frame.
A field that the frame does not carry holds the absent value 0x0001_0000,
which lies outside the range of every 16-bit or 8-bit field, so a rule on
such a field never matches an absent one by accident.

======  ================================  ==========================================
Slot    Field                             Value
======  ================================  ==========================================
0       ingress port                      0 to 3
1       VLAN identifier                   [11:0] of the outer 802.1Q tag, absent if
                                          untagged
2       EtherType                         after at most one 802.1Q tag
3       IP protocol or IPv6 next header   [7:0], absent for non-IP or malformed IP
4       DSCP                              [5:0], absent for non-IP or malformed IP
5       L4 source port                    [15:0], absent unless present (below)
6       L4 destination port               [15:0], absent unless present
7       TCP flags                         [7:0] of the flags byte, absent unless
                                          TCP with L4 present
8-11    source address                    IPv4 in slot 8 and zero in 9 to 11;
                                          IPv6 bits [127:96] in slot 8 down to
                                          [31:0] in slot 11; zero for non-IP
12-15   destination address               as the source address, slots 12 to 15
======  ================================  ==========================================

L4 ports are present when the packet is well-formed IPv4 or IPv6, the
protocol (IPv4) or next header (IPv6) is TCP (6) or UDP (17), the packet is
not a non-first fragment, and the ports lie within the frame. Within the
frame means before the FCS and within the first 96 bytes. TCP flags are
present when, in addition, the flags byte lies within the frame. IPv6 extension
headers are not followed: a packet whose next header is not TCP or UDP has
its ports absent. An IPv4 packet is a fragment when MF is set or the fragment
offset is non-zero, and a non-first fragment when the offset is non-zero.

An IPv4 packet is malformed when its version is not 4, IHL is under 5, the
total length is under 4 x IHL, or the header runs past the frame or past the
96 parsed bytes. An IPv6 packet is malformed when its version is not 6 or its
fixed header runs past the frame. A malformed packet keeps slots 0 to 2 and
has slots 3 to 7 absent and 8 to 15 zero. Its order domain uses kind 0x00.

The parse flags travel with the key in the packet context.

===  ==========================================================
Bit  Flag
===  ==========================================================
0    802.1Q tag present
1    IPv4, well-formed
2    IPv6, well-formed
3    L4 ports present
4    TCP (well-formed IP with protocol 6, fragments included)
5    IPv4 fragment (first or not)
6    malformed IP header
7    reserved, zero
===  ==========================================================

Order domain
------------

Every packet belongs to one of 4,096 order domains. Order is kept per domain.
The domain is the low 12 bits of the CRC-32 (below) of a 264-bit domain key.

==================  =========  ==============================================
Packet              Kind byte  Fields (256 bits, most significant first)
==================  =========  ==============================================
IPv4, well-formed   0x01       source address, destination address, then zero
IPv6, well-formed   0x02       source address, destination address
any other           0x00       destination MAC, source MAC, EtherType, then
                                zero
==================  =========  ==============================================

The domain key is the kind byte followed by the 256 field bits. The address
pair alone selects the domain of an IP packet, so all fragments of a datagram
and all flows between two hosts share a domain.

Hash functions
--------------

Both hash tables use two-choice buckets with two CRCs over the key taken as
a bit string, most significant bit first, with an initial value of zero and
no final inversion or reflection.

=====  ===========  ============
Name   Polynomial   Use
=====  ===========  ============
h0     0x04C11DB7   choice 0, order domain
h1     0x1EDC6F41   choice 1
=====  ===========  ============

The row within a half of N = 3 x 2^k rows is (3 x h) >> (32 - k), which
spreads h evenly over 0 to N - 1 without a divider.

Table images
------------

The host writes tables as 64-bit data words. The update engine adds the
check bits. A word is addressed by table number and word address.

=====  =====================  ==========  =====================================
Table  Name                   Words       Word address
=====  =====================  ==========  =====================================
0      tree nodes             4,096       2 x row + word (row 0 to 2,047)
1      flow table             6,144       2 x row + word (row 0 to 3,071)
2      destination table      6,144       row (0 to 6,143)
3      action table           2,048       rule number (0 to 2,047)
=====  =====================  ==========  =====================================

Tree node
~~~~~~~~~

A node row holds two words. Both walkers read the same 2,048 rows. The key
slot and the kind of test that a node makes are chosen by its parent, so the
slot select and the test decode stay out of the walk loop.

=========  ===========  =========================================================
Word       Bits         Field
=========  ===========  =========================================================
0          [31:0]       threshold a
0          [63:32]      threshold b
1          [8:0]        child base; the children are rows 4 x base + 0 to 3
1          [12:9]       slot tested by every child against its threshold a
1          [16:13]      slot tested by every child against its threshold b
1          [22:17]      length of the test a of every child
1          [28:23]      length of the test b of every child
1          [29]         leaf
1          [30]         match (leaf only)
1          [42:31]      rule number (leaf with match only)
1          [63:43]      zero
=========  ===========  =========================================================

A test of length 0 is a range test, and a = (key[slot a] >= threshold a) as
an unsigned compare. A test of length L from 1 to 63 is a prefix test. It
keeps the first min(L, 32) bits of the slot, counted from the most
significant, clears the others and gives a = 1 when the result equals
threshold a. A threshold with a bit set below the prefix therefore never
gives a = 1. Test b is formed in the same way from slot b, its length and
threshold b. A step goes to row 4 x child base + 2b + a.

Row 0 is the header. Only its child base, slots, lengths and leaf bit are
used. If the header's leaf bit is set the tree is empty and every walk ends in
no match. Otherwise the root is row 4 x child base, tested with the header's
slots and lengths. A walk ends at the first leaf. A walk that reads 12 nodes
after the header without reaching a leaf ends with the error bit set, as does
a double ECC error in any node read. A zero table therefore gives error
results until the first commit.

The two words of a tree row are written together: word 0 and word 1 of one
row follow each other in a transaction, in either order. A tree word whose
partner is not the next table write of the transaction, of any table, is
dropped and counted (counter 0x003D). The host library always writes tree rows whole.

Flow entry
~~~~~~~~~~

The flow table matches the IPv4 5-tuple. The 104-bit flow key is the source
address, destination address, source port, destination port and protocol,
most significant first. A row holds two words.

=====  ============  ==========================================
Word   Bits          Field
=====  ============  ==========================================
0      [31:0]        destination address
0      [63:32]       source address
1      [7:0]         protocol
1      [23:8]        destination port
1      [39:24]       source port
1      [40]          valid
1      [52:41]       rule number
1      [63:53]       zero
=====  ============  ==========================================

Choice 0 is row (3 x h0(key)) >> 23 in the range 0 to 1,535. Choice 1 is row
1,536 + ((3 x h1(key)) >> 23). The probe reads both rows, corrects single
errors, and matches a valid entry whose key equals the packet's. The compiler
never places one key in both choices. If both match, choice 0 wins. The flow
table is probed only for IPv4 packets with L4 ports present and protocol TCP
or UDP.

Destination entry
~~~~~~~~~~~~~~~~~

The destination table matches the IPv4 destination address. A row holds one
word.

=========  ==================
Bits       Field
=========  ==================
[31:0]     destination address
[32]       valid
[44:33]    rule number
[63:45]    zero
=========  ==================

Choice 0 is row (3 x h0(address)) >> 22 in the range 0 to 3,071. Choice 1 is
row 3,072 + ((3 x h1(address)) >> 22). The destination table is probed for
every well-formed IPv4 packet, fragments included.

Action word
~~~~~~~~~~~

The action table holds one word per rule number. Rule 0 is reserved for no
match and its word is never read.

=========  ==============  ==================================================
Bits       Field           Values
=========  ==============  ==================================================
[1:0]      action          0 bypass, 1 CPU, 2 drop, 3 remark
[3:2]      egress port     used by bypass and remark
[11:4]     priority        higher wins
[17:12]    DSCP            new DSCP of the remark action
[18]       valid           a hit on a rule whose word is not valid is an error
[63:19]    zero
=========  ==============  ==================================================

A remark packet takes the bypass path to its egress port. Order, holds,
timeouts, drops and every counter treat it as a bypass packet. Its DSCP is
replaced when it leaves (Remarked frames, below). The DSCP field is read
with the rest of the word in the lookup, so a packet carries the value of
the generation it was looked up in.

Remarked frames
~~~~~~~~~~~~~~~

A remark packet is rewritten only when its parse flags mark it as
well-formed IPv4 or well-formed IPv6. Any other packet on a remark rule
leaves unchanged and is counted (counter 0x0041) when the dispatcher takes
it, whatever its path turns out to be. The offset h of the IP
header is 14, or 18 with an 802.1Q tag (parse flag 0).

=====  ======================  ================================================
Kind   Bytes changed           New value
=====  ======================  ================================================
IPv4   h + 1                   DSCP in bits [7:2], the ECN bits [1:0] kept
IPv4   h + 10, h + 11          header checksum, updated as below
IPv6   h                       bits [3:0] = DSCP [5:2], the version kept
IPv6   h + 1                   bits [7:6] = DSCP [1:0], the traffic class's
                               ECN bits and the flow label kept
=====  ======================  ================================================

The IPv4 header checksum is updated from the old one whatever the header
length. With m the 16-bit word at offset h before the change, m' the word
after it and HC the checksum as received (all taken most significant byte
first), the new checksum is HC' = ~(~HC + ~m + m'), where + is the
one's-complement sum with end-around carry and ~ the bitwise complement.
The update is made even when the DSCP does not change. For a header whose
checksum was right, HC' equals a full recomputation over the new header. A
header that fails the receiver's check (the one's-complement sum of all its
words, the checksum included, is not 0xFFFF) still fails it.

The frame check sequence is corrected, not recomputed. With D the frame
without its FCS as it is read from the frame store, D' the rewritten frame
and FCS(x) the Ethernet FCS of x, the frame leaves with the stored FCS XOR
FCS(D) XOR FCS(D'). A frame that was intact in the frame store therefore
leaves with the right FCS, and a frame changed in any other way after the
receive check leaves with a wrong FCS exactly when it would have without the
rewrite.

A frame returned by the host is sent as the host wrote it and is never
rewritten, whatever the rule of its packet.

Lookup result and merge
-----------------------

Each engine returns a valid bit, an error bit and a rule number for every
packet. An engine that is not probed for a packet returns neither. A packet
with any error bit goes to the CPU with the error flag. Otherwise the valid
result whose action word has the highest priority wins. Ties go to the flow
table, then the tree, then the destination table. A packet without a valid
result goes to the CPU with rule 0. A result on a rule whose action word has
the valid bit clear, or a single or double ECC error that cannot be
corrected in the action word, counts as an error.

Host port
---------

The host port is a byte stream in each direction over the USB FIFO bridge.
Every message is a type byte, a 16-bit payload length and the payload. The
tables below give the payload length that each type allows. A type byte of
0x00 is an idle byte. It has no length or payload, is ignored in both
directions and is not counted.

A message with an unknown type or a length that its type does not allow is
discarded and counted (counter 0x002F). Its payload is discarded with it when
the length is at most the longest payload of its direction, 1,531 bytes
toward the device and 32,772 toward the host. Otherwise only its three header
bytes are discarded and the next byte is read as a type byte. A table write
or table readback whose table number or word address lies outside the
tables, and a table write without an open transaction, are discarded with
their payload and counted in the same way. The host library reads the
device's stream by the same rules.

Every discarded message raises an event. Up to four events wait to be sent
in a queue of their own, outside the to-host queue, and the port goes on
reading while they wait. An event raised while four wait is dropped and
counted (counter 0x0040), so misaligned bytes read as headers never hold up
the host's messages or flood the to-host stream. A reset of the USB domain or
the host port drops the waiting events that have not started and counts
them in the same way. Between two such resets, counter 0x002F therefore
equals the events sent plus counter 0x0040.

Host to device
~~~~~~~~~~~~~~

======  ==================  ============  ========================================
Type    Message             Length        Payload
======  ==================  ============  ========================================
0x01    register write      6             address (2), data (4)
0x02    register read       3             address (2), tag (1)
0x03    sync                4             tag (4)
0x10    begin               2             transaction number (2)
0x11    table write         11            table (1), word address (2), data (8)
0x12    commit              4             transaction number (2), word count (2,
                                          bit 15 holds, below)
0x13    abort               2             transaction number (2)
0x14    table readback      4             table (1), word address (2), tag (1)
0x20    CPU return          10 to 1,531   CPU tag (8), egress port (1), frame
0x21    CPU discard         8             CPU tag (8)
0x30    trace read          6             first record (4), record count (2)
======  ==================  ============  ========================================

Device to host
~~~~~~~~~~~~~~

======  ==================  ============  ========================================
Type    Message             Length        Payload
======  ==================  ============  ========================================
0x81    register data       5             tag (1), data (4)
0x83    sync reply          4             tag (4)
0x90    commit status       4             transaction number (2), status (1),
                                          generation (1)
0x94    table data          11            tag (1), codeword (9: data 8, check
                                          bits 1), status (1)
0xA0    CPU frame           11 to 1,532   CPU tag (8), rule number (2), frame
0xB0    trace data          4 + 32 n,     first record (4), records (32 each)
                            n 0 to 1,024
0xC0    event               5             code (1), argument (4)
======  ==================  ============  ========================================

Commit status is 0 applied, 1 transaction number mismatch, 2 word count
mismatch, 3 staging overflow, 4 no open transaction. Table data status is 0
clean, 1 single error (the codeword as stored), 2 double error. An event
carries code 1 for a discarded message and code 2 for a message that this
release does not serve, with the message type in bits [7:0] of the argument
and its payload length in bits [23:8].

A message that has started owns the to-host stream until its last byte. A
reply to a host message goes out as soon as the stream is free. Waiting
events and CPU frame messages take turns after that, one message each, so an
event can arrive after the replies to later messages.

Alignment
~~~~~~~~~

A lost byte, or a reset of the USB domain, the host port or the core while
bytes are in flight, can leave either side reading payload bytes as a header.
The host restores alignment in both directions without a board reset.

1. The host sends at least 1,534 idle bytes and then a sync message with a
   tag that it has not used before.
2. When the device reads the sync message, it completes the message that it
   is sending and then sends the waiting events. It then sends 32,776 idle
   bytes and a sync reply with the same tag. It reads no message and starts
   no CPU frame message until the reply has been sent.
3. The host reads the stream by the rules above, discarding what it cannot
   parse, until it reads the sync reply with its tag. A reply with another
   tag belongs to an earlier sync and is ignored.

A run of 1,534 idle bytes ends any message that the device can be reading,
because no payload that it reads is longer than 1,531 bytes, and every byte
after the run is read as an idle byte or a type byte. The run of 32,776 does
the same for the host, whose longest payload is the 32,772 bytes of a trace
data message. Bytes read out of alignment can form a valid message, such as a
register write, because messages carry no check sequence.

The port reads no message while it sends the answer to a trace read. A sync
that follows a trace read is therefore read after the whole answer, and the
run never splits it. A sync whose length is not 4 is discarded like any other
message. A reset of the USB domain or the host port during the run ends the
sync without a reply, and the host sends a new one.

The run takes at least 546 us at the bridge's 60 MB/s. No CPU frame leaves
and no return is read in that time, so CPU packets can be dropped for a full
to-host queue and holds behind CPU packets can time out. Both are counted as
usual.

CPU tag
~~~~~~~

The tag goes out with every CPU frame and comes back with its return or
discard. The host must not change it.

=========  ============  =================================================
Bits       Field         Use
=========  ============  =================================================
[9:0]      hold slot     slot of the outstanding packet
[17:10]    slot epoch    incremented at every reuse of the slot
[29:18]    domain        order domain
[45:30]    sequence      sequence number within the domain
[53:46]    generation    table generation seen by the lookup
[55:54]    ingress port
[56]       error         a lookup engine reported an error
[57]       no match      the packet matched no rule
[63:58]    zero
=========  ============  =================================================

A return or discard is matched to its slot only when the slot is still
outstanding with the same epoch, domain and sequence number. Any other
return is a late return: it is forwarded at once to the port it names,
flagged in its trace record and counted.

Transactions
~~~~~~~~~~~~

A transaction is a begin, up to 256 table writes and a commit that repeats
the transaction number and gives the number of table writes staged, which
leaves out a discarded write. The update engine stages
the writes and applies them in one window between lookups, so every packet
sees the whole old or the whole new set of tables. A begin while a
transaction is open discards the open one and counts it as aborted.

A commit with bit 15 of its word count set holds the change. The engine
applies the transaction and keeps lookups stopped until it has applied a
commit without the bit, so that several transactions act as one. A held
commit answers status 0 with the generation from before the change, and the
generation moves once, with the last commit. Inside a hold a refused commit,
an abort and a reset of the USB domain or the host port leave lookups
stopped. A core domain reset ends a hold that waits for its next
transaction, with the words applied so far. A held commit that a core reset
cuts in its write phase is written again, without a status message, and the
hold resumes.
The hold cycles register (0x000E) counts the core cycles that holds have
stopped lookups.

A change larger than one transaction is atomic when it is written as the
specification describes (lookup unit, section Changes of any size): staged
words that no lookup of the old tables reads, one switch, held if it needs
more than one transaction, and cleanup words that no lookup of the new tables
reads. Packets with a generation before the switch's saw the old tables.

Trace record
------------

A trace record is 32 bytes, sent as bytes 0 to 31 of the 256-bit word below.

===========  =================  ===============================================
Bits         Field              Use
===========  =================  ===============================================
[31:0]       timestamp          core cycles, free running
[35:32]      kind               0 packet, 1 sequence fault (timeout), 2 late
                                return, 3 gap, 4 ECC event
[37:36]      port               ingress port (egress port for a return)
[39:38]      path               0 bypass, 1 CPU, 2 drop
[51:40]      rule               winning rule, 0 for no match
[59:52]      generation         table generation seen by the lookup
[71:60]      domain
[87:72]      sequence
[98:88]      length             frame length in bytes with FCS
[108:99]     hold slot          CPU path and sequence faults
[116:109]    parse flags
[119:117]    engine valid       bit 0 tree, 1 flow, 2 destination
[122:120]    engine error       as engine valid
[126:123]    drop reason        0 not dropped, 1 rule, 2 CPU queue, 3 hold
                                overflow, 4 egress queue full, 5 link down,
                                6 returned frame without room, 7 transmit
                                domain in reset
[127]        trigger            the record that fired the trigger
[139:128]    tree rule
[151:140]    flow rule
[163:152]    destination rule
[195:164]    gap count          records lost before this gap record
[255:196]    zero
===========  =================  ===============================================

Registers
---------

Registers are 32 bits wide at 16-bit word addresses.

.. include:: interface_registers.rst

Collisions
----------

The table below gives the outcome wherever two requests can meet on one
address or resource.

.. include:: interface_collisions.rst
