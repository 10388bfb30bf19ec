Every counter is 36 bits wide and wraps. A read of a counter returns bits
[31:0] and latches bits [35:32] into the counter high register, so the two
halves always come from one value. A core domain reset clears every counter.
Unused addresses read as zero and ignore writes. Bits outside a register's
fields read as zero and ignore writes.

Control and status
~~~~~~~~~~~~~~~~~~

=======  ==================  ====  ===========  ====================================
Address  Name                Type  Reset        Description
=======  ==================  ====  ===========  ====================================
0x0000   id                  RO    0x4E500102   identifies the image: [31:16]
                                                0x4E50, [15:8] major and [7:0]
                                                minor release; the bitstream's
                                                USERCODE holds the same value
0x0001   status              RO    --           [3:0] link up per port, [7:4] receive
                                                clock present per port, [8] PLL lock,
                                                [16:9] domain in reset (as
                                                domain reset bits 7 to 0), a
                                                receive domain also while its
                                                clock is missing
0x0002   generation          RO    0            [7:0] table generation, incremented
                                                by every applied commit that does
                                                not hold (Transactions)
0x0003   domain reset        WO    --           writing 1 to a bit resets one domain
                                                alone: [3:0] receive ports 0 to 3,
                                                [4] transmit, [5] core, [6] memory,
                                                [7] USB, [8] host port; [9]
                                                clears the counters (Statistics
                                                reset)
0x0004   timeout             RW    50,000       CPU hold timeout in core cycles
                                                (1 ms), 1 to 275,000; larger
                                                writes are clamped to 275,000
                                                and 0 is taken as 1
0x0005   domain hold limit   RW    128          cells one domain may hold, 0 to
                                                128; larger writes are clamped to
                                                128
0x0006   total hold limit    RW    192          cells all domains may hold, 0 to
                                                192; larger writes are clamped to
                                                192
0x0007   egress cap          RW    64           cells of never-held frames in each
                                                port's egress queue, 0 to 64;
                                                larger writes are clamped to 64
0x0008   inject control      RW    0            [0] arm; the first table write of
                                                the next applied commit is stored
                                                XOR the inject pattern (a tree row
                                                with that word flipped), then [0]
                                                clears
0x0009   inject pattern 0    RW    0            codeword bits [31:0] to flip
0x000A   inject pattern 1    RW    0            codeword bits [63:32] to flip
0x000B   inject pattern 2    RW    0            [7:0] codeword bits [71:64] to flip
0x000C   counter high        RO    0            [3:0] bits [35:32] of the last
                                                counter read
0x000E   hold cycles         RO    0            core cycles in which a held change
                                                kept lookups stopped, from the first
                                                held commit's status to the end of
                                                its window; wraps, cleared by a core
                                                domain reset
0x000F   paired byte count   RO    0            [31:0] of the byte counter latched by
                                                the last read of a rule packet
                                                counter; latches its [35:32] into
                                                the counter high register
0x0010   trace control       RW    0            [0] run, [1] stop (write 1), [2]
                                                trigger on rule, [3] trigger on port,
                                                [4] trigger on sequence fault, [5]
                                                trigger on ECC event, [7:6] port
0x0011   trace rule          RW    0            [11:0] trigger rule
0x0012   trace post count    RW    0            records written after the trigger
0x0013   trace status        RO    0            [0] running, [1] triggered, [2]
                                                stopped, [3] wrapped
0x0014   trace write index   RO    0            record index of the next write
0x0015   trace ring size     RW    20           [4:0] log2 of the records in the
                                                ring, 6 to 20, taken at the start of
                                                a capture; smaller writes are taken
                                                as 6 and larger ones as 20, and
                                                read back as taken
0x0018   MDIO command        WO    --           [31:30] clause 22 opcode, 1 write,
                                                2 read, [29:25] PHY address,
                                                [24:20] register, [15:0] write
                                                data. A write while busy, or with
                                                opcode 0 or 3, is ignored.
0x0019   MDIO status         RO    0            [17] no response (the last read
                                                found the turnaround undriven),
                                                [16] busy, [15:0] data of the
                                                last read
0x001C   receive delay 0     RW    81           [6:0] delay taps of port 0's RXD
                                                and RX_CTL inputs, 0 to 127; reads
                                                [6:0] as written, [14:8] the taps
                                                the delay cells hold now, [16]
                                                moving (Receive delay)
0x001D   receive delay 1     RW    81           as 0x001C, port 1
0x001E   receive delay 2     RW    81           as 0x001C, port 2
0x001F   receive delay 3     RW    81           as 0x001C, port 3
=======  ==================  ====  ===========  ====================================

Global counters
~~~~~~~~~~~~~~~

=======  ==========================================
Address  Counter
=======  ==========================================
0x0020   bypass packets
0x0021   CPU packets sent to the host
0x0022   drops by rule
0x0023   CPU-queue drops (queue full, no return cells, no hold slot or
         timeout FIFO full)
0x0024   hold-overflow drops
0x0025   timeouts
0x0026   late returns and late discards
0x0027   returns matched to their slot
0x0028   discards matched to their slot
0x0029   returned-frame drops (late return without room)
0x002A   packets without a match
0x002B   packets with an engine error
0x002C   commits applied
0x002D   commits refused
0x002E   transactions aborted or discarded
0x002F   host messages discarded
0x0030   single ECC errors, tree walker 0
0x0031   single ECC errors, tree walker 1
0x0032   single ECC errors, flow table
0x0033   single ECC errors, destination table
0x0034   single ECC errors, action table
0x0035   double ECC errors, tree walkers
0x0036   double ECC errors, flow table
0x0037   double ECC errors, destination table
0x0038   double ECC errors, action table
0x0039   ECC write-backs applied
0x003A   ECC write-backs lost
0x003B   trace records lost
0x003C   packets read from the receive bridges
0x003D   tree words dropped without their partner
0x003E   single ECC errors, reorder tables
0x003F   double ECC errors, reorder tables
0x0040   host port events dropped (Host port)
0x0041   remark packets that are neither well-formed IPv4 nor well-formed
         IPv6, left unchanged (Remarked frames)
=======  ==========================================

Port counters
~~~~~~~~~~~~~

The counter c of port p is at 0x0100 + 32 x p + c. A receive frame is counted
when the core reads its last row from the receive bridge, so a frame that a
flush drops is counted in no receive counter, and counter 0 of the four ports
adds up to 0x003C. Counters 8 and 9 count a frame when egress has read its
last beat. A transmit reset discards the frames then in the rewrite stage or
the transmit bridge without another count.

===  ==========================================================
c    Counter
===  ==========================================================
0    receive frames taken whole by the core
1    receive bytes of those frames
2    FCS errors
3    runts
4    oversize frames
5    frames cut by loss of link or reset
6    receive FIFO overflows
7    frames with RX_ER
8    transmit frames
9    transmit bytes
10   egress drops, queue full
11   egress drops, link down
12   egress drops, transmit domain in reset
13   loss-of-link events, those for a wrong speed or duplex included
14   changes of the in-band status to link up at a speed other than
     1000 Mb/s or at half duplex (not at 10 Mb/s, Receive clock
     monitor)
===  ==========================================================

Rule counters
~~~~~~~~~~~~~

The packet counter of rule r (0 to 2,047) is at 0x1000 + r and its byte
counter at 0x2000 + r. Rule 0 counts packets without a match. Both count
every packet that the dispatcher takes without the error flag, in the rule
that decided its action, whatever its path. A packet with the error flag (an
engine error, or a winning action word that is not valid or has a double
error) is counted in neither. The byte counter adds the
frame's length as received, destination address through FCS.

A read of a packet counter also latches the byte counter of the same rule
from the same cycle into the paired byte count (0x000F). Reading 0x1000 + r,
the counter high register, 0x000F and the counter high register again in
that order gives a consistent pair: both counts before or both after any one
packet. A read of 0x2000 + r alone returns the byte counter as it stands.

Statistics reset
~~~~~~~~~~~~~~~~

Writing bit 9 of the domain reset register clears every counter of this
section (global, port, rule packet and rule byte counters), the counter high
register and the paired byte count, without resetting any domain. The
counters are cleared by a sweep of 2,048 core cycles. Increments that occur
during the sweep are lost, a counter read waits for the end of the sweep,
and the datapath never waits for it. A core domain reset clears the counters
in the same way.
