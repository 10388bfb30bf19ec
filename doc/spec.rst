Specification
=============

The napier-np slice classifies every packet from four gigabit Ethernet ports
and sends it down exactly one of three paths: bypass to an egress port, to
the CPU, or drop. The CPU is stood in for by software on a host behind a USB
FIFO bridge, which also carries register access, rule-table updates and trace
readout. Within a flow, packets leave in the order they arrived, across both
the bypass and the CPU path.

The prototype is one image for an LFE5U-85F-7 in the CABGA554 package. The
slice core is written for an ASIC and runs on one 50 MHz clock. Memories,
clock gates and dividers go through technology wrappers that the prototype
maps to block RAM, clock enables and PLL outputs. The bridges around the core
(four RGMII MACs, the USB bridge and the SDRAM controller) are specific to
the prototype. The core domain is cycle-equivalent to the slice RTL simulated
with behavioural memories.

The formats seen at the pins, the host port, the registers and the tables
are in the interface document. This specification gives the behaviour.

Data path
---------

A frame arrives on an RGMII port and is checked by the receive MAC in its own
125 MHz receive clock. The receive bridge stores it whole and commits it only
at a good end of frame, so a frame with a bad FCS, a runt, an oversize frame
or a frame cut short by loss of link never reaches the core. The ingress unit
reads committed frames from the four bridges in round-robin order, one whole
frame at a time, onto the 128-bit ingress bus. It writes each frame into the
frame store in 64-byte cells while the parser reads the first six beats and
builds the packet context. The tagger gives the packet its order domain and
the next sequence number of that domain.

Every packet is looked up in four engines at once. The two tree walkers take
packets alternately. The flow probe matches the IPv4 5-tuple and the
destination probe the IPv4 destination address. IPv6 packets are classified
by the trees alone. The merge reads the action words of the engines' rules
and retires packets in ingress order. The dispatcher sends each packet down
one path, and the egress reorder releases packets in order within their
domain to the per-port egress queues. The egress bus interleaves beats of up
to four frames, one per port, into the transmit bridges, and each transmit
MAC starts a frame only when the whole frame is in its bridge.

Frames are stored and forwarded with their FCS. A frame leaves as it was
received, unless its packet's rule is a remark rule, in which case egress
rewrites its DSCP (and the IPv4 header checksum) and corrects its FCS on the
way to the transmit bridge (interface, Remarked frames). A frame
is counted in 64-byte cells wherever it is stored, so a 65-byte frame takes
two cells.

.. include:: spec/units.rst

Rates
-----

Line rate is 1.488 Mpps per port of 64-byte frames, each of which occupies
84 byte times on the wire with its preamble and minimum gap (672 ns). Four
ports give 5.95 Mpps. Line rate is sustained whenever the load offered to
each egress port is within that port's transmit rate. Load above it is
dropped at the egress queue and counted.

================================  ===========================================
Quantity                          Derivation
================================  ===========================================
core bus                          128 bits x 50 MHz = 6.4 Gb/s
beats for 64-byte frames          4 beats x 5.95 Mpps = 23.8 M beats/s
core cycles per packet            50 MHz / 5.95 Mpps = 8.4
beats for 65-byte frames          5 beats x 4 x 1.471 Mpps = 29.4 M beats/s
64-bit bridge read side           64 bits x 50 MHz = 400 MB/s, against
                                  4 x 1.471 Mpps x 72 bytes = 423 MB/s
                                  for 65-byte frames in whole 64-bit words,
                                  so the receive bridge is 128 bits wide
walker cycles per packet          (12 levels + 2) / 2 walkers = 7, against
                                  8.4, a margin of 17%
================================  ===========================================

A 65-byte frame has an 85-byte wire time, 1.471 Mpps per port. The rates
hold for receive clocks within 100 ppm of 125 MHz.

Rule updates cost the lookup drain and one cycle per staged word. With 5,000
transactions of 16 words a second and the drain bound D of the lookup
chapter, the cost is 5,000 x (D + 16) cycles a second. For D = 40 that is
280,000 cycles, 0.56% of the core's cycles, which the walkers' 17% margin
absorbs. The context ring of 128 packets holds the packets that arrive during
one window. A transaction is limited to 256 words, so one window lasts at
most D + 256 cycles, during which 5.95 Mpps bring at most
(D + 256) / 8.4 packets. For D = 40 that is 36 packets.

Frame store
-----------

The frame store holds 512 cells of 64 bytes (2,048 rows of 128 bits). It is
shared by fixed shares, each counted in cells.

=============================  =======  =========================================
Share                          Cells    Use
=============================  =======  =========================================
in flight                      64       frames between ingress and dispatch
holds                          192      bypass frames held behind an outstanding
                                        CPU packet, and released held frames
                                        until egress reads them
egress queues                  4 x 64   frames that were never held, per port
=============================  =======  =========================================

A hold on a fully loaded port ends in a standing backlog in that port's
egress queue or in counted egress drops, because the port has no spare
transmit rate to drain the released frames.

Order is kept without loss while each flow's rate times its CPU round trip
stays under the domain hold limit of 128 cells. For 64-byte frames that is
86 us for a flow at line rate (128 / 1.488 Mpps) and 1.28 ms for a flow at
100 kpps. The timeout resets to 1 ms. Test traffic for exact order checks
stays inside these limits, and separate tests drive past each one and check
the counters.

.. include:: spec/order.rst

CPU path and host port
----------------------

The USB bridge runs at up to 60 MB/s raw and about 40 MB/s in practice. The
CPU path is given 16 MB/s in each direction, message framing and tags
included. Test traffic sends at most 2% of packets to the CPU, 119 kpps at
5.95 Mpps, which leaves 134 bytes a packet. A CPU frame message to the host
adds 13 bytes (type, length, tag and rule number) and a return 12, so frames
up to 121 bytes fit in both directions. Test traffic for exact checks keeps
CPU frames at 118 bytes or less. The remaining 8 MB/s carries updates: 5,000
transactions a second of 16 table writes (14 bytes each) with a begin and a
commit need about 1.2 MB/s.

The to-host queue holds 16 KB (256 cells), about 1 ms of the CPU budget. A
CPU packet that finds it full, or finds no return cells to reserve, is
dropped and counted as a CPU-queue drop. The returned-frame area holds
another 256 cells. The bridge keeps at least a quarter of its bus turns for
host-to-device traffic, so commits and returns are never starved by the
to-host stream.

Rule updates
------------

The host opens a transaction with a begin message that carries a
transaction number, sends up to 256 table writes, and closes it with a commit
that repeats the number and gives the word count. The update engine stages
the words in its own RAM and computes the check bits of each. On a matching
commit it asks the lookup unit for a window. The lookup unit stops issuing
new lookups and waits until every issued packet has passed the merge's
action-table reads. The engine then writes the staged words through the
write ports of the tables, one a cycle, and the generation is incremented as
the window closes. A packet therefore sees the whole old set of tables or
the whole new one, and its generation travels in its context, its trace
record and its CPU tag.

The drain waits for the merge's action reads and not only for the walkers
because a packet whose tree result comes from the old table must also take
the old action word. The drain bound is derived in the lookup chapter.

=======================================  =====================================
Event                                    Outcome
=======================================  =====================================
commit with another transaction number   refused (status 1), staging discarded
commit with another word count           refused (status 2), staging discarded
more than 256 writes                     staging overflow, refused at commit
                                         (status 3)
commit without an open transaction       refused (status 4)
abort                                    staging discarded, counted
begin while a transaction is open        the open one is discarded, counted
USB or host port reset before the        staging discarded; a later commit is
commit is accepted                       refused (status 4 or 1)
USB or host port reset after the         the write phase completes; the
commit is accepted                       status message is lost with the
                                         reset, and the host reads the
                                         generation register instead
core reset during the write phase        the staging RAM and the
                                         commit-in-progress flag are kept; the
                                         whole transaction is written again
                                         before lookups reopen
board reset (button or loss of PLL       before the commit is accepted, as a
lock)                                    USB reset. After it, as a core reset,
                                         because only configuration clears the
                                         update engine's state (Clocks and
                                         resets)
=======================================  =====================================

A table readback is served inside a window, so it never returns half of a
transaction.

Memories and ECC
----------------

Every memory goes through the technology wrapper tw_ram_sdp (one write port
and one read port registered at the address) or tw_ram_2c (the same with the
two ports on different clocks). The behavioural versions are used in RTL
simulation, and the ECP5 versions map to DP16KD or PDPW16KD block RAM. Both
power up to zero, which is an empty table. A read and a write to the same
address in one cycle are not allowed, and the behavioural model stops the
simulation on one.

The table below is counted in the image's synthesized netlist by
tools/utilization.py (``make utilization``), whose block RAM cells keep the
path of their memory in their names. It is generated and names its commit.

.. include:: spec/memories.rst

The image uses 188 of the device's 208 blocks (90%), against 148 in the
requirements' estimate. The plan's own table summed to 167 while its text gave
181, the count of the flat image of the third full-device run. The image keeps
the core as a module for the equivalence runs, which keeps two blocks that
flat synthesis drops (core hierarchy run record), hence 183 before the later
change. The later change adds the rule byte counters, 2,048 words of 36 bits
(4 blocks) beside the packet counters, and widens the egress descriptor
queue from 22 to 30 bits (one more block), hence 188. The lookup unit
keeps a second copy of the context ring so that issue and merge each have a
read port, because one port shared by both fell to 9.5 cycles a packet once a
backlog formed. Both copies together take 6 blocks, since synthesis drops the
bits of the ring rows that no reader uses. The reorder's tables take 22 blocks
where the plan gave 14 with the tagger's sequence table, mostly the domain
state of 4,096 words of 46 bits (12 blocks), and the dispatch chapter gives the
breakdown. The reorder's domain state, hold entries, links and timeout FIFO
carry eight check bits each in those same blocks. Its free list of slots
carries none, because one more bit would take a second block.

Every table word is a (72,64) SECDED codeword. The hash probes correct a
single error in a pipeline stage before the key compare. The walkers use the
raw node and check its syndrome in parallel, so ECC stays out of the walk
loop. On a single error the walker computes the step again from the
registered, corrected node outside the loop and feeds the result in as a
third source of the next address, which costs two cycles. The corrected row
is handed to the update engine, which asks for a window as soon as it holds
a corrected word and writes it back there.
Reading the memory again would return the same error, so the walker never
replays a read. A double error sets the engine's error bit, and the merge
sends the packet to the CPU with the error flag. Both kinds are counted per
table and can fire a trace trigger. The inject registers make the update
engine store one chosen word with flipped bits.

Statistics
----------

Port, global and rule counters are 36 bits wide and are kept in block RAM.
Each counter is incremented by a read-modify-write, and increments that
arrive in one cycle for one counter memory are queued in the order they
arrive. A host read of a counter is served in a cycle without a pending
increment to that memory, so it returns the value before or after an
increment, never a torn value, and no increment is lost outside a statistics
reset. The addresses are in the interface document.

Each rule has a packet counter and a byte counter of 36 bits, in two
memories of 2,048 words that are read and written at the same address in
the same cycles. A host read of a packet counter reads both, which gives the
paired byte count of the interface document. A direct read of a byte counter
is served in the same way and latches no pair.

A rule is counted when the dispatcher takes a packet without an engine
error, with the frame length from the packet's context. The increment reads
both memories in one cycle and writes them back in the next. Packets of one
rule in consecutive cycles are merged into one increment of at most 16
packets, so the merged byte sum takes 15 bits (16 x 2,047, the largest
length field). When the merge cap splits a run, the next increment of that
rule reads in the cycle of the previous write, so both written values are
forwarded to it instead. The merge unit of the lookup issues a packet at most
every seven cycles (a start, five steps and the decision), so in the core
the merge never holds more than one packet. A host read of a rule counter
takes a cycle in which no increment reads the rule memories.

Both adds of the rule memories are 36 bits wide and run from the block RAM
output to its write data in one cycle.

=============================================  ==============  ===========
Load on one rule                               Increment       Wrap
=============================================  ==============  ===========
packets, four ports of 64-byte frames          5.95 Mpps       11,545 s
bytes, four ports of 64-byte frames            381.0 MB/s      180.4 s
bytes, four ports of 1,522-byte frames         493.5 MB/s      139.2 s
=============================================  ==============  ===========

A 1,522-byte frame takes 1,542 byte times on the wire with its preamble and
gap, so a port carries 81,064 of them a second. The host library keeps a
64-bit total of every counter it reads and adds the difference to the last
read modulo 2^36, so no count is lost while every counter is read at least
once every 139 s. A later read is reported, because a whole wrap may be
missing from its total.

Statistics reset
~~~~~~~~~~~~~~~~

A core reset and bit 9 of the domain reset register start the same sweep. For
2,048 cycles every word of the two rule memories and of the port and global
memory is written with zero, with no other access to them. An increment that
reaches the statistics unit in the cycle of the clear or during the sweep is
dropped, as are the increments the unit had summed or merged but not yet
written. The first increment counted is one that reaches the unit in the
cycle after the sweep. A host read waits for the end of the sweep. The clear
also zeroes the counter high register and the paired byte count. A second
clear during a sweep starts the sweep again.

After a core reset the ingress unit reads no frame until the sweep has ended,
which the tagger's longer sweep (4,096 cycles) covers anyway. After a
statistics reset the datapath runs on. It takes nothing back from the
statistics unit, and the increments of the sweep are dropped inside the unit,
so the only effect of the clear on traffic is the count that the interface
gives up. Each per-source sum is zeroed through the sweep, so it cannot
overflow however long the sweep lasts.

Trace
-----

The trace unit writes one 32-byte record per dispatched packet and one per
sequence fault and late return into an asynchronous FIFO of 512 records.
The SDRAM controller writes the records as a ring of 1,048,576 records in
32 MB. A full FIFO drops records, and the next record written is a gap record
with the count, so the datapath never waits for the trace.

Records arrive at up to 5.95 Mpps x 32 bytes = 190 MB/s. The 32-bit SDR
SDRAM at 100 MHz moves 400 MB/s, or 280 MB/s at 70% efficiency after
refresh, activation and bus turns, which leaves a margin of 47%. The ring
holds about 176 ms at the worst-case rate.

A trigger matches a rule number, an ingress port, a sequence fault or an ECC
event. After the trigger the trace writes the post-trigger count of records
and stops. The host reads the ring after the stop with trace read messages.

Floorplan
---------

The PHYs sit at 2.5 V in banks 6 and 7 on the left edge of the device, and the
SDRAM and the USB bridge at 3.3 V in banks 2 and 3 on the right
(interface, Pins). The MACs, their I/O cells and their bridges therefore lie
along the left edge, the trace unit and the SDRAM controller along the right,
and the core between them. nextpnr's static placer places every cell but the
eight block RAMs of the transmit FIFOs, which constraints/placement.py
locates in row 70 at columns 8 to 24, beside the ports, before placement.
Left to the placer, one of those blocks was put across the device on four of
twelve routed seeds, and the read enable path from that block missed tx_clk
(runs/pnr-fourth.md, runs/pnr-fifth.md).

The placement of the committed seed of the release 1.2 run is drawn in
runs/placement.png by tools/placement_png.py, which ``make pnr`` runs on
seed 1. Each pixel square is one tile, column 0 at the left edge and row 0 at
the top, and takes the colour of the unit that owns most of its cells. White
tiles hold no cell. The table is the legend, read back from the committed
picture with ``tools/placement_png.py --legend runs/placement.png``. The
columns and rows are those of the middle 90% of each colour's tiles, so a few
stray cells do not stretch them.

==========  ===========================================  =====  ==========  ==========
Colour      Units                                        Tiles  Columns     Rows
==========  ===========================================  =====  ==========  ==========
orange      ingress: arbiter, parser, tagger             589    46 to 90    11 to 32
vermilion   tree walkers                                 953    89 to 118   15 to 51
pink        lookup: ring, probes, tree nodes, merge,     1202   47 to 104   23 to 60
            action table
blue        dispatcher and reorder                       756    54 to 91    65 to 91
dark blue   CPU path and packet buffer                   335    25 to 61    66 to 90
sky blue    egress queues and frame store                577    3 to 44     60 to 89
teal        host port and update engine                  342    36 to 113   52 to 76
yellow      statistics                                   100    60 to 117   60 to 82
violet      trace capture and readout                    695    28 to 104   45 to 74
grey        rest of the core (MDIO master, glue)         308    27 to 90    20 to 91
red         RGMII MACs, bridges and I/O cells            917    11 to 46    19 to 76
lilac       trace FIFO and SDRAM controller with its     304    84 to 124   51 to 74
            pins
green       USB FIFO bridge                              60     109 to 126  39 to 60
dark grey   clocks, resets and the rest of the top       182    0 to 122    35 to 80
            level
==========  ===========================================  =====  ==========  ==========

The ports take the left side of the device, most of their cells in the upper
left beside their pins, with the ingress unit across the top and the tree
walkers at the upper right. The lookup unit fills the middle, with the trace
capture and readout below it. The dispatcher and reorder take the lower
middle, with the CPU path and packet buffer to their left, and the egress
queues and frame store lie at the lower left, under the ports. The trace FIFO
and the SDRAM controller lie at the right beside banks 2 and 3, and the USB
bridge at the right edge above them. The host port, the update engine and the
statistics lie between them and the dispatcher.

Configuration
-------------

The device configures itself from a serial NOR flash in master SPI mode, with
the mode pins strapped for it on the board. ``make bitstream`` packs the
routed configuration of the committed seed (seed 1) with ecppack into
build/bitstream/napier.bit. The file is written to the flash from address 0
as it stands, so no separate flash image is made, and there is one image with
no multi-boot. Bitstreams are build products and are not committed.

================  ==========================================================
ecppack option    Reason
================  ==========================================================
``--usercode``    the id register's value (0x4E500102), so that the image
                  can be identified over JTAG without configuring it
``--compress``    the bitstream shrinks to 55%, and the load time with it
``--freq 38.8``   the master clock reads the flash at 38.8 MHz instead of
                  the default 2.4 MHz
no ``--spimode``  the standard read command (03h) on one data line, which
                  every serial NOR flash accepts
================  ==========================================================

The standard read command is assumed to be specified up to 50 MHz, since no
flash part is fixed, and 38.8 MHz is the fastest ecppack setting below it. The
tolerance of the device's master clock is not in any document on this machine,
so the margin to 50 MHz is not shown. A faster read (fast read at 62 MHz, or
dual or quad output) needs a chosen flash and its data sheet.

The image places no signal in bank 8, which holds the configuration port's SPI
pins (CSSPIN at AA2, MOSI at AE2 and MISO at AD2 in the Trellis I/O database),
so they are left to the configuration logic.

Configuration loads every flip-flop with its REGSET value (Configuration reset)
and writes every block RAM in use with zeros, so the tables start empty. The
configuration text of the committed seed of the release 1.2 place and route
holds 188 block RAM initializations, all zero.

The Makefile reads the USERCODE from the IMAGE_ID constant of the host port,
so the id register and the bitstream cannot disagree.

``make bitstream`` fails when seed 1's configuration or the stamp of its last
successful run is missing, when the IMAGE_ID constant cannot be read, when
ecppack fails, when ecpunpack cannot decode the packed file, which checks the
CRC of every frame, or when the USERCODE that ecpunpack reports differs from
the id register. It never starts place and route. The figures below are from
the configuration of seed 1 of the sixth full-device place and route (RTL of
commit c6d2335), packed with ecppack 1.4-12-ge821bcb before the USERCODE was
set. No device has been configured with it.

==========================  ============  ==============  ================
Options                     Size (bytes)  Frames decoded  Load at 38.8 MHz
==========================  ============  ==============  ================
``--compress --freq 38.8``  1,285,737     13,294          0.27 s
``--freq 38.8``             2,347,283     not decoded     0.48 s
==========================  ============  ==============  ================

.. include:: spec/ingress.rst

.. include:: spec/lookup.rst

.. include:: spec/dispatch.rst

.. include:: spec/trace.rst

.. include:: spec/mac.rst

.. include:: spec/mdio.rst

.. include:: spec/clocks.rst
