Lookup unit
===========

The lookup unit takes the context stream from the ingress unit, looks every
packet up in the two tree walkers and the two hash probes, merges the engine
results with the action table and hands the packets to the dispatcher in
ingress order. It also owns the table write port, on which the update engine
applies a transaction between lookups, and collects the ECC write-back
requests of all engines.

The unit runs on core_clk and resets with the core domain reset. Its streams
follow the conventions of the section "Core units and their interfaces". The
top level is lookup_top.

=================  ============================================================
Module             Contents
=================  ============================================================
lookup_ring        context ring of 128 contexts, intake, read port arbiter
lookup_issue       issue register, walker alternation, probe selection
lookup_probe       hash probe with its table, one instance for the flow table
                   and one for the destination table
tree_walker        two instances, both reading one node memory
lookup_merge       result FIFOs, action table, merge, dispatch register
lookup_window      commit window, table writes, readback, generation
lookup_writeback   ECC write-back requests toward the update engine
lookup_fifo        register FIFO for engine results
=================  ============================================================

Packet flow
-----------

Context ring
~~~~~~~~~~~~

A context (context_t, 576 bits) is stored as four rows of 144 bits in one
512 x 144 memory (tw_ram_sdp, 4 EBR). Row r of ring index i is at address
4i + r and holds context bits [144r+143:144r]. The ring index of a packet is
its tag on the walker interface.

The ring accepts a context when it holds fewer than 128 and its write port is
free. Row 0 is written in the cycle of the transfer and rows 1 to 3 in the
three cycles after it, so ctx_ready is low for three cycles after every
transfer and the ring takes at most one context every four cycles. A context
becomes visible to issue after its last row is written. A slot is released
when the merge decides its packet, after the merge has read its four rows.

The read port serves four-row bursts for issue and for the merge, alternating
when both wait. When issue is empty and waits for exactly the context being
written, it takes the rows from the write side instead (snooping), so in
steady state the read port carries only the merge's four rows per packet.
Issue reads the ring only while a backlog of contexts waits.

Issue
~~~~~

Issue holds one packet in a register of the key and parse flags. It offers
the packet to walker 0 when the tag is even and walker 1 when it is odd, which
is ingress order alternately. An offer is made only while no commit window is
requested and fewer than 8 packets are between issue and the merge decision.
Once made, the offer stays until the walker takes it.

In the cycle the walker takes the packet, both probes take it too. The flow
probe is enabled when parse flags 1 (IPv4, well-formed) and 3 (L4 ports
present) are set, which covers TCP and UDP without non-first fragments. The
destination probe is enabled for every packet with flag 1. IPv6 and other
packets pass the probes disabled, and a disabled probe returns neither valid
nor error.

======================  =======================================================
Probe key               Source
======================  =======================================================
flow key (104 bits)     slot 8, slot 12, slot 5 [15:0], slot 6 [15:0],
                        slot 3 [7:0], most significant first
destination key         slot 12
======================  =======================================================

Tree walkers
~~~~~~~~~~~~

Both walkers read one node memory of 2,048 rows of 144 bits (tw_ram_dp,
16 EBR in the 2048 x 9 mode, so that a read needs no output multiplexer).
Walker 0 reads port A and walker 1 reads port B. Port A also takes the row
writes and the tree readback of the commit window, which walker 0 passes to
the port (lend) while it is held idle.

A walk reads the header and then one row a level. In the cycle after a row is
read, the walker forms both tests of that row and sends the child address back
to the memory. In the same cycle it registers, for the child's tests, the key
slots that the row names, their prefix masks and the kind of each test. The
operand of a test is the registered slot ANDed with its mask after the
registers, so the slot multiplexer and the mask decode stay out of the walk
loop. A range test is an unsigned compare of the operand against the row's
threshold. A prefix test adds a compare the other way round (threshold +
~operand + 1 with a carry out), and both are true exactly when the two are
equal. The walk loop therefore holds the EBR clock-to-output time, the carry
chains, one LUT that joins them with the kind of test, and the address
multiplexer.

A check stage registers every row read with its two syndromes one cycle
later. A leaf, a double error or an inner node at the depth limit ends the
walk there. A single error cancels the step taken from the raw row, and the
walker takes the step again from the corrected row and the operands that the
check stage holds, with the same tests. Reading the row again would return the
same error. The slots and masks of the replayed step are loaded one cycle
later, with the replayed read, so their multiplexer stays off the paths from
the EBR. The corrected row is offered as a write-back request.

Hash probes
~~~~~~~~~~~

Each probe is a fixed pipeline that takes one packet a cycle and never
stalls. Its table is split into the two choices, each a memory per codeword
of the row, so both candidate rows are read in the same cycle.

=======  ======================================================================
Stage    Work
=======  ======================================================================
1        key registered
2        h0 and h1 (CRC-32 and CRC-32C over the key, most significant bit first,
         initial value zero), each bit the parity of a constant set of key bits
3        rows (3h) >> (32 - k), registered as the table read address
4        table read
5        raw codewords registered
6        single errors corrected, double errors flagged, counts and write-back
7        key compare in registered pieces (flow 4 x 26 bits, destination
         2 x 16 bits), valid bit and rule registered
8        result: error if either row had a double error, else choice 0 if it
         matches, else choice 1 if it matches
=======  ======================================================================

================  =============  =====  ==========================  ==========
Probe             Memories       k      Row in half                 EBR
================  =============  =====  ==========================  ==========
flow              4 x 1536 x 72  9      (3 x h) >> 23, 0 to 1,535   24
destination       2 x 3072 x 72  10     (3 x h) >> 22, 0 to 3,071   24
================  =============  =====  ==========================  ==========

A row hits when its valid bit is set, its key equals the packet's and neither
of its codewords has a double error. The result reaches the merge's probe FIFO
eight cycles after issue.

Merge
~~~~~

Walker results enter one FIFO per walker and probe results one common FIFO,
each in the order of issue, so the head packet of the ring finds its tree
result at the head of the FIFO of walker tag[0] and its probe results at the
head of the probe FIFO. At most 8 packets are between issue and decision, so
the FIFOs (8 entries) never overflow and the walkers need no backpressure.

When the head packet has all its results, the merge takes a ring burst for
its context and, in the same cycles, reads the action words of its valid
results from the action table (2,048 x 72, 8 EBR) in the tie order flow,
tree, destination. A result on rule 0 is not read, and no action word is read
when any engine reported an error. Each word is registered, then corrected,
and the decision follows when the fourth context row is in.

=================================================  ===========================
Condition, first that applies                      Dispatch
=================================================  ===========================
any engine error                                   CPU, error, rule 0
a valid result on rule 0, or whose action word     CPU, error, rule 0
has a double error or the valid bit clear
no valid result                                    CPU, no match, rule 0
otherwise                                          action of the highest
                                                   priority, ties to flow, then
                                                   tree, then destination
=================================================  ===========================

A remark is dispatched on the bypass path. disp_port is the action word's
port for a bypass or a remark and 0 otherwise. For a remark, disp_rewrite
carries the action word's DSCP and the rewrite kind taken from the parse
flags (1 for well-formed IPv4, 2 for well-formed IPv6). A remark on any other
packet has kind 0 and raises disp_remark_plain, which counts it in counter
0x0041 at the dispatch handshake. disp_rewrite is zero for every other
action. The merge
decides six cycles after its ring grant and loads the dispatch register, or
waits until the register is free. It can take the next grant one cycle after
the decision, so it retires at most one packet every seven cycles. disp_gen is the
generation at the decision, which equals the generation at issue because no
window opens while a packet is between issue and decision. disp_engines holds
engine_result_t for the tree in [13:0], the flow probe in [27:14] and the
destination probe in [41:28].

Commit window
-------------

================  =============================================================
State             Behaviour
================  =============================================================
open              lookups run, upd_grant low
drain             entered the cycle after upd_req is seen, no new offer to a
                  walker, packets already issued run to their decision
grant             entered when no packet is between issue and decision, no
                  offer is pending and both walkers are idle, upd_grant high
================  =============================================================

While upd_grant is high, every cycle with upd_we writes one codeword. The flow
table takes word address 2 x row + word, the destination table the row, and
the action table the rule number. The window ends in the first granted cycle
with upd_req low. The generation is incremented at that edge if upd_bump_gen
was high with any word of the window, and issue reopens in the next cycle.
No decision can occur inside a window, so every packet reads the action words
of the same generation as its engine results.

Tree words are written as whole rows on port A of the node memory, because
the memory has no word enable. The unit holds one tree word until its partner
arrives. Word 0 and word 1 of one row must be consecutive tree writes (idle
cycles may come between them), in either order. A tree word whose partner is
not the next tree write, or that is still held when another table is written
or the window ends, is dropped and pulses count_tree_lone. The row is written
in the cycle after its second word, which always falls inside the window,
because the window ends only in a cycle without upd_req.

A readback (rb_req with rb_table and rb_addr) is accepted in any granted
cycle without upd_we. rb_valid is high three cycles later with the codeword
as stored. A readback of table 0 reads the row on port A in the cycle after
the request and returns the addressed word of that row.

======================  =============================================================
Request pair            Outcome
======================  =============================================================
upd_we and rb_req in    not allowed, the write takes the shared address
one cycle
tree row write and      never in one cycle, because both reach port A one cycle
tree readback           after their request, and their requests are never in one
                        cycle
port A write and port   never, because port A is written only while both walkers
B read of one row       are held idle
two writes to one word  the later write stands
write-back and staged   a write-back request still held by the unit when upd_grant
write of one word       rises is discarded and counted lost, so a corrected old word
                        never lands after a newer write
======================  =============================================================

Drain bound
~~~~~~~~~~~

A 12-level walk takes 14 cycles from its start to the start of the next walk
(13 node reads and the check stage), and its result follows one cycle later.
Each corrected node adds 2 cycles of replay. With r corrected nodes a walk
takes W = 14 + 2r cycles.

When the drain starts, walker w can hold an active walk and a pending packet,
and issue can hold an offer to it that cannot be withdrawn. These three run in
series, so the last result is ready within 3W + 1 cycles. The merge then needs
one cycle from the FIFO, up to 4 cycles behind the one issue burst that may
hold the ring read port, and at most 7 cycles to its decision. The merge also
retires in order at 7 cycles a packet, and at most 8 packets are in flight.
The grant follows two cycles after the last decision.

    T_drain <= max(3W + 1 + 1 + 4 + 7, 8 x 7 + 4) + 2

Without ECC errors (W = 14) the bound is max(55, 60) + 2 = 62 cycles. With
every node of the three walks corrected (r = 13, W = 40) it is 135 cycles. The
testbench fails a window whose upd_grant is seen more than 137 cycles after it
raised upd_req, which adds the cycle before the unit samples upd_req and the
cycle in which the testbench samples upd_grant. The probes finish eight cycles
after issue and never set the bound. The longest drain seen in the unit
testbench runs (seeds 1 to 5, work tree on top of 426f271) was 37 cycles.

A window of n words therefore takes at most T_drain + n + 1 cycles, and a
256-word transaction at most 392 cycles with every node corrected or 319
without errors. At 5.95 Mpps that is 47 or 38 packets, well inside the
128-context ring.

Changes of any size
~~~~~~~~~~~~~~~~~~~

Every change of the tables is atomic: each packet sees the whole old set or
the whole new one, and its generation tells which. A change that fits one
transaction is atomic by itself. A larger change is written in three parts:

* staged words, which no lookup of the old tables reads, in ordinary
  transactions;
* the switch, one transaction that makes the new tables reachable;
* cleanup words, which no lookup of the new tables reads, in ordinary
  transactions.

The generation made by the switch is the first generation of the new
tables, so a packet with an earlier generation saw the old set. The host
library plans the three parts from the image in the device and the new
image.

A word can be staged or cleaned up only where no lookup reaches it. The
table formats and the engines give the following rules.

============  ==================================================================
Table         What a lookup reads
============  ==================================================================
tree          The header (row 0) and the rows on walks from it. Every child of
              an inner node read within 12 node reads counts, whatever the key.
              Any other row is never read.
flow, dest    Only the two rows of the packet's key. A row hits only when its
              valid bit is set and the whole stored key equals the packet's
              key, as the probe compares the corrected words in full. A write
              to a row can therefore change the result of at most two keys,
              the valid key stored before the write and the one stored after
              it, and only where that key hashes to the row.
action        Only the words of rules that an engine returns.
============  ==================================================================

The new tree is placed in row groups (the four rows of one child base) that
no walk of the old tree reads, apart from groups whose content, child
pointers included, equals a group of the old tree, which are shared. The
switch then rewrites the header alone (row 0, two words), and the old rows
are cleared afterwards. The tree memory has 511 groups besides the header's,
so the old and the new tree must fit in them together.

A hash write is staged when neither of the keys it touches finds another
rule afterwards. Word 0 of a new flow entry goes into a row whose valid bit
is clear, and word 1 (valid bit and rule) into the switch. A key that moves
to its other row with the same rule is written there first and its old row
is cleared, and a row whose key changes is rewritten word by word only while
the key it held still hits in its other row. Every key that is added, removed
or given another rule costs one switch word: word 1 of its flow row or its
destination word. Two keys that trade the two rows of one bucket put both
rows into the switch.

An action word of a rule that the old tables never return is staged, and one
that only the old tables return is cleaned up. A changed word of a rule that
both return goes into the switch. The switch of a change therefore holds the
header, one word per changed key and one per changed action word of a rule
in use on both sides.

Held changes
~~~~~~~~~~~~

A switch of more than 256 words is sent as several transactions, and every
one but the last sets bit 15 of the commit's word count. The update engine
applies a held commit as usual but keeps upd_req high afterwards, so the
window stays granted and no lookup is issued until a commit without the bit
has been applied. upd_bump_gen is asserted only by that last commit, so the
generation moves once for the whole change. A held commit answers status 0
with the generation before the change.

===========================================  ================================
Event during a hold                          Outcome
===========================================  ================================
begin, table writes, commit                  staged and applied in the same
                                             window
refused commit, abort, begin while open      the window stays granted
USB or host port reset                       the window stays granted
table readback                               served inside the window
ECC write-back request                       none arise, since no lookup runs
core domain reset while the hold waits       the hold ends with the words
                                             applied so far
core domain reset in a held commit's write   the commit is written again and
phase                                        the hold resumes
===========================================  ================================

A hold stops the line for as long as the host takes to send the remaining
switch transactions, about 90 us for each full transaction at the bridge's
40 MB/s, and the hold cycles register counts that time. Packets wait
meanwhile in the frame store's in-flight share (64 cells) and in the receive
bridges (128 minimum frames a port), which together hold about 97 us of
line-rate minimum frames. A longer hold drops frames at the receive bridges,
counted as receive FIFO overflows. After the hold the backlog drains at
1/8 - 1/8.4 packets a cycle, about 2 ms for a full one. Small changes never
hold. In the top-level case whose held switch ends with 159 words the hold
lasted 51.7 us and no frame was lost (runs/atomic-update.md, the work tree on
top of 93d6387).

Rates
-----

=============================  ===============  ================================
Resource                       Cycles a packet  Limit at 50 MHz
=============================  ===============  ================================
ring write port                4                12.5 Mpps
ring read port, no backlog     4                12.5 Mpps
ring read port, backlog        8                6.25 Mpps
two walkers, 12 levels         7                7.14 Mpps
merge                          7                7.14 Mpps
action table read port         up to 3          16.7 Mpps
=============================  ===============  ================================

Line rate is 5.95 Mpps, one packet every 8.4 cycles. With a backlog in the
ring every packet costs eight cycles of the read port, so the backlog of a
burst or a window drains at 1/8 - 1/8.4 packets a cycle when traffic
continues at line rate. A burst of packets every four cycles is absorbed by
the ring, 128 contexts deep. In the unit testbench at line rate, with bursts
of eight packets four cycles apart and six commit windows (seeds 3 and 5,
3,000 packets each), the ring held at most 14 contexts and the source never
waited. With a source that never pauses and no dispatch stalls (seed 2, 2,000
packets) the unit retired a packet every 7.01 cycles outside the windows, with
tree rows corrected on most walks. These runs are of the work tree on top of
426f271.

Tree capacity
-------------

A tree image has 2,048 rows in 512 groups of four, and both walkers read the
same image. The header takes row 0 and the root row 4, rows 1 to 3 and 5 to 7
stay zero, and the rest of the tree is placed in groups 2 to 511. A walk
reads at most 12 nodes after the header, the leaf included, which keeps the
two walkers at 7 cycles a packet. The compiler refuses a rule set that needs more rows or more
levels with CompileError, so every image it writes keeps line rate.

The capacity of a class of rule sets is the largest number of its rules that
compiles. Only tree rules count, because exact 5-tuple and /32 destination
rules go to the hash tables, and every rule of the four classes is a tree
rule. Counts follow a ladder that starts at 4 and rises by about 10% a
step (4 to 11, then 13, 14, 15, 17, 18, 20 and so on). Each seed gives
one sequence of rules, and every step of the ladder takes a longer prefix of
it. The capacity of a seed is the last step below the first step that does
not compile, and the capacity of the class is the least over seeds 1 to 5.
Whether a set fits is not monotonic in its size, so a count between two
steps, or above the first refused step, can go either way.
tools/tree_capacity.py generates the classes and runs the search.

==========  ============================================  ========  ======
Class       Rules                                         Capacity  Median
==========  ============================================  ========  ======
ipv6-dst    IPv6 destination prefixes of /32 to /64,      568       625
            most of them in /32 allocations already
            used, priority equal to the prefix length
acl-ipv4    first-match ACL on source and destination     93        150
            prefixes, protocol, destination port or
            range and some source port ranges, all of
            one priority
acl-ipv6    the same with IPv6 prefixes of /48 to /128    63        102
random      the random tree rules of nphost generate,     52        58
            one to three fields of mixed kinds with
            random priorities
==========  ============================================  ========  ======

The figures are from the run record Tree capacity, taken on the work tree on
top of 426f271. Prefix sets and both ACL classes run out of rows, and random
multi-field rules run out of rows and depth at about the same count. A prefix
test settles an address word, a port or a protocol in one test, so a /128
address pair takes 8 tests instead of 16 and the IPv6 ACL no longer runs out
of depth first. Two seeds of each ACL class never reach a limit on the ladder,
because an early rule of their sequence matches every packet of its IP
version and hides every later rule.

A change that replaces the tree needs the old and the new tree in the 511
groups together at the switch (Changes of any size). Where they do not fit,
the host library writes the new tree in place, and the rows of it that the
old tree reads go into a held switch of 8 words a group, which loses frames
at line rate past about 97 us (Held changes). Two trees of at most 1,024 rows
(255 groups besides the header's) always fit together, so a tree compiled
within 1,024 rows can be replaced by any other such tree without a hold. The
capacity at that size, measured in the same way, is given below.

==========  ==================  ======
Class       Capacity in 1,024   Median
            rows
==========  ==================  ======
ipv6-dst    321                 321
acl-ipv4    58                  77
acl-ipv6    36                  52
random      43                  43
==========  ==================  ======

The compiler relies on these rules, which the tests of the tree check:

- A leaf holds the best tree rule for every key in its region that the
  parser can produce. Keys that the parser never produces can walk to any
  leaf.
- The region of a node, the parsed keys that reach it, is kept exactly as a
  set of values for every slot. The keys that fail a prefix test leave a hole
  inside the values of its slot. A rule is taken as covering a region only if
  it covers every value of it, and a rule is left out of a region only if it
  matches no key of it.
- A prefix test uses the block of a rule of the region, or a block of the
  same length that lies between the least and the greatest rule edge inside
  the region. Nodes whose rules are equal once clipped to their region then
  split alike, so they share one child group.
- A group can hold the children of two nodes. A test whose outcome is the
  same for every key that reaches a node can be given another threshold of
  fixed outcome, which moves the node's children into the free rows of
  another group. A range test against 0 always holds, and a range test
  against a value above every key that reaches the node and a prefix test
  with a bit set below the prefix never do. The row format and child pointers
  are unchanged, and a walk still reads one row a level.
- When a set does not fit otherwise, the compiler drops the protocol and
  EtherType tests that other fields of a rule imply. It relies on the parser
  giving L4 ports only for TCP and UDP, TCP flags only for TCP, a protocol and
  DSCP only for well-formed IPv4 and IPv6, and non-zero address words 1 to 3
  only for IPv6. The EtherType test of an IPv6 rule is therefore dropped only
  where its prefix has a one in words 1 to 3, since IPv4 and other packets
  read zero there. A parser change that breaks one of these makes such images
  wrong.
- Slots 1 and 3 to 7 range over their field and the absent value
  0x0001_0000, which passes a range test from 1024 and fails a prefix test of
  any present value. A rule on ports 1024 to 65535 therefore keeps its upper
  edge, so that a non-first fragment does not match it.
- The compiler tries 40 ways of building a tree and stops at the first that
  fits. It stops early when a build without the depth or row weights needs
  far more groups than the image has (twice as many after sharing and
  packing, or four times as many before). In the capacity run a set that
  fitted took at most 117 s and a refused set at most 219 s.

The walker unit testbench also runs one compiled set of each class at its
capacity on both walkers (make compiled in tests/unit/walker, with the sets of
tests/cases/walker and their generator), and checks every result against the
linear matcher and every walk against 14 cycles.

ECC write-back port
-------------------

Each engine that corrects a codeword asks for it to be written back. The unit
keeps one request per source (walker 0, walker 1, flow, destination, action)
and offers them one codeword at a time to the update engine, which applies
those it took in its next window before the staged words. A walker request
carries a row and is offered as word 0 then word 1, adjacent, so it follows
the pairing rule of tree writes. Both walkers can report the same row, and
every request of the two that reaches the update engine writes it. A probe
offers only the first corrected word of a packet, and the merge only the first
corrected action word. A request that finds its source's slot full, or arrives
while a window is open, is dropped, and the slots are cleared when upd_grant
rises. Every dropped request is counted by count_wb_lost. The error stays in
the table and is corrected again by the next lookup that reads it.

============  =====  ==========================================================
Signal        Width  Meaning
============  =====  ==========================================================
wb_valid      1      a corrected codeword is offered
wb_ready      1      the update engine takes it
wb_table      2      table number
wb_addr       13     word address as on the table write port
wb_word       72     corrected codeword
============  =====  ==========================================================

Counter increments
------------------

The counters of the statistics unit add these values every cycle.

=====================  =====  ===================================================
Signal                 Width  Counts
=====================  =====  ===================================================
count_single_tree      2      nodes corrected, bit w for walker w
count_double_tree      2      nodes with a double error, both walkers
count_single_flow      3      flow codewords corrected
count_double_flow      3      flow codewords with a double error
count_single_dest      2      destination codewords corrected
count_double_dest      2      destination codewords with a double error
count_single_action    2      action codewords corrected
count_double_action    2      action codewords with a double error
count_no_match         1      packets dispatched without a match
count_error            1      packets dispatched with the error flag
count_wb_lost          3      write-back requests dropped
count_tree_lone        1      tree words dropped for want of a partner
=====================  =====  ===================================================

Resources
---------

=====================  ==============  =====
Memory                 Organization    EBR
=====================  ==============  =====
context ring           512 x 144       4
flow table             4 x 1536 x 72   24
destination table      2 x 3072 x 72   24
action table           2048 x 72       8
tree nodes             2048 x 144      16
=====================  ==============  =====

Out-of-context figures are kept in the run record of the lookup unit.

Verification
------------

The unit testbench (tests/unit/lookup) drives random contexts built from
frames by the reference parser, with random gaps and dispatch stalls, and
applies seven commits through the table write port while traffic runs. The
first commit loads a random image: 2,047 action words, a breadth-first tree
with one chain that runs to the depth limit and past it, flow and destination
entries in both choices. Each later commit changes action words and flow
rules and stores one single and one double error in the flow, destination and
action tables and in a tree row. The tree uses groups spread over all 2,048
rows, prefix tests of the lengths 1, 8, 16, 24, 31, 32, 33 and 63 and others
beside range tests, and some thresholds with bits set below their prefix.

The expected result of every packet is computed by the reference model
(npmodel engines and merge) for every generation, and the testbench checks
each dispatched packet against the generation it reports, its context, the
ingress order and a generation that never decreases. It also checks the ECC
counters against the model's counts, every write-back word against the
corrected word of the generation being read, every readback, the drain bound,
that no merge decision falls inside a window and that each walker answers in
request order. After the traffic, the write-back words offered in the last
generation are applied in one window, tree rows through the pairing on port A,
and each is read back. One option adds a tree word without its partner to the
last commit and expects exactly one count_tree_lone. A wrong expected rule for
one packet (+corrupt) makes the run fail.

The testbench does not reset the unit during traffic, and it does not drive
upd_we and rb_req in one cycle.

The walker testbench (tests/unit/walker) runs both walkers on one node memory
against a reference walk written apart from the RTL, with every result and its
cycle checked. It covers random trees over all 2,048 rows with range and
prefix tests, each test of the lengths 0, 1, 31, 32, 33 and 63 at the root
with and without threshold bits below the prefix, single and double errors in
walked rows, a busy write-back port, the depth limit, readback on port A and a
reset in traffic. It also runs a compiled set of each class of
tests/cases/walker with every key on both walkers. The node memory wrapper is
checked on its own, behavioural and as synth_ecp5 maps it with the block RAM
models.