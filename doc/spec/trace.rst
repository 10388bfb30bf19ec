Trace
=====

The trace unit records what the slice did with every packet. It builds one
32-byte record per dispatched packet, per sequence fault and per late return
in the core clock, passes the records to the memory domain through a FIFO of
512 records and writes them to a ring of up to 1,048,576 records in the 32 MB
SDR SDRAM. Triggers mark one record and end the capture a programmed number of
records later. The host reads the ring after the stop with trace read
messages. The record format and the registers are in the interface document.

The unit never holds up the datapath. Its inputs are pulses without a ready,
and a record that finds no room is dropped and counted. The next record
written is then a gap record that carries the count, so the host can see
where records are missing and how many.

The unit is built from four blocks.

==============  =========  ======================================================
Block           Clock      Work
==============  =========  ======================================================
trace_capture   core_clk   record builder, triggers, post-trigger count, gap
                           records, ring index and status
trace_readout   core_clk   trace read requests from the host port, trace data
                           messages
trace_mem       both       record FIFO, readout request and word FIFOs, SDRAM
                           controller (sdram_ctrl)
sdram_phy       mem_clk    I/O registers and pads of the SDRAM interface
==============  =========  ======================================================

Records
-------

A record is written for each of the following events.

============================  ====  =====================================================
Event                         Kind  Source
============================  ====  =====================================================
packet taken by the           0     dispatch stream handshake, with the outcome the
dispatcher                          dispatcher decides for it
timeout of a CPU packet       1     reorder, the skipped slot
late return                   2     reorder, the return that found its slot released
records lost                  3     trace unit, see Gaps
ECC error counted             4     lookup unit, the single and double error strobes
============================  ====  =====================================================

The timestamp is a free-running count of core cycles that the core reset
clears. It is taken in the cycle of the event, so records of different kinds
can be ordered by it even when they are written in another order.

A packet record carries the context, rule, generation and engine results of
the dispatch stream. The path is the path the packet took, so a bypass packet
that is dropped at its egress queue has path 2 and its drop reason. The hold
slot is the slot a CPU packet took and zero otherwise.

=====  ==================================================
Drop   Reason
=====  ==================================================
0      not dropped
1      drop action of the winning rule
2      CPU queue full or no return cells
3      hold limit of the domain or of all domains
4      egress queue full
5      egress port without link
6      returned frame without room (late return)
7      transmit domain in reset
8-15   reserved
=====  ==================================================

A sequence-fault or late-return record carries the port, domain, sequence
number, hold slot, generation and length of the packet that the fault
concerns, its path and its drop reason. The rule and engine fields are zero.
For a late return the port is the egress port that the host named.

An ECC event record has every field zero except the timestamp, the kind and
the parse flags field, which holds the tables that reported an error in that
cycle.

===  ====================================
Bit  Parse flags field of an ECC record
===  ====================================
0    single error, tree walker
1    single error, flow table
2    single error, destination table
3    single error, action table
4    double error, tree walker
5    double error, flow table
6    double error, destination table
7    double error, action table
===  ====================================

A gap record has every field zero except the timestamp, the kind and the gap
count. Its timestamp is the cycle in which it is written. No real gap record has a count of zero, which the readout uses to mark
records it could not fetch (see Readout).

Capture and triggers
--------------------

A capture starts when the run bit of the trace control register is set while
the stop bit is clear. The start clears the write index, the gap count and the
triggered, stopped and wrapped status bits. The capture runs until the run bit
is cleared, the stop bit is written, or the post-trigger count is reached, and
then the status shows stopped. Events while no capture runs are ignored and
not counted.

A trigger is armed by one or more of the enable bits. The first record
written in a capture that matches an enabled condition fires it. That record
has bit 127 set and no other record of the capture has.

=================  ============================================================
Enable             A record matches when
=================  ============================================================
trigger on rule    kind 0 and its rule equals the trace rule register
trigger on port    kind 0, 1 or 2 and its port equals trace control [7:6]
trigger on         kind 1 or 2
sequence fault
trigger on ECC     kind 4
event
=================  ============================================================

A record that is dropped cannot fire the trigger. After the firing record the
capture writes exactly the post count of further records, gap records
included, and stops. A post count of zero stops the capture on the firing
record itself.

The ring holds 2^n records at indices 0 to 2^n - 1, where n is the trace ring
size register (6 to 20, and 20 after reset). The size is taken at the start of
a capture, so a write while a capture runs applies to the next one. A smaller
ring keeps only the last 2^n records of a capture and lets a test wrap it in
a short run.

The write index register gives the ring index of the next record, counted
from zero at the start and wrapping at the ring size. The wrapped status bit is
set when the index wraps, after which the whole ring holds records of the
current capture. Before the wrap the records of the capture are at indices 0
to the write index minus one. After a stop on a wrapped ring the oldest record
is at the write index. The readout's indices wrap only at 1,048,576, so a host
reading a smaller ring splits its requests at the end of the ring.

Gaps
----

Each source (packets, faults, ECC events) has one record register. A record is
written from a register in the cycle after its event, with packets first, then
faults, then ECC events, one record a cycle. A record is dropped in two cases:

* the event arrives while its source register still holds an unwritten record,
* the record FIFO refuses in that cycle, which drops every record waiting in
  the registers.

The record FIFO refuses when it is full and while the memory domain is in
reset. Every dropped record adds one to the gap count and pulses the lost
output, which the core counts in the global counter trace records lost. While
the gap count is not zero, the next record the FIFO accepts is a gap record
with that count, and records dropped in the same cycle start the next count.
The count saturates at 2^32 - 1.

Record FIFO
-----------

The FIFO carries each record with its 20-bit ring index, 276 bits a row, in a
tw_ram_2c of 512 rows (six EBR after synthesis removes the 60 bits that are
always zero). The controller writes each record at the index it carries, so
the ring position of a record is decided in the core when the FIFO accepts it
and a reset of the memory domain cannot move it.

The write pointer (core_clk) and the commit pointer (mem_clk) cross as Gray
codes through two-stage tw_sync. The commit pointer moves only after the last
word of a record's burst has left the pins, so the FIFO holds every record
until it is in the SDRAM. Both pointers are cleared by the power-on reset and
by nothing else. The FIFO therefore needs no flush handshake: a domain reset
of either side never changes a pointer that the other side reads. The
controller fetches ahead of the commit pointer into its own registers, and a
memory reset restarts the fetch from the commit pointer, so a burst cut by
the reset is written again.

The FIFO accepts a record when the core side is out of reset, the memory side
has been out of reset for the synchronizer delay, and a row is free. Its ready
output is registered, and the decoded commit pointer is one cycle older than
the synchronizer output, so the full flag can show full up to three core
cycles after a row has been freed.

The core reaches the memory domain through these ports of trace_mem, all on
core_clk.

===============  =====  ==========  ==============================================
Signal           Width  Direction   Meaning
===============  =====  ==========  ==============================================
trace_valid      1      to memory   a record is offered
trace_ready      1      to core     the FIFO takes it in this cycle; a record
                                    offered while it is low is dropped
trace_data       256    to memory   the record
trace_index      20     to memory   its ring index
req_valid        1      to memory   a readout request is offered
req_ready        1      to core     the request FIFO takes it
req_data         36     to memory   record count [35:20], first record [19:0]
req_in_reset     1      to core     the request FIFO is in its flush
word_valid       1      to core     a record word is offered, eight a record,
                                    bits [31:0] first
word_ready       1      to memory   the readout takes it
word_data        32     to core     the word
word_in_reset    1      to core     the word FIFO is in its flush
===============  =====  ==========  ==============================================

SDRAM and ring
--------------

The controller is built for a common 256 Mbit x32 SDR SDRAM organized as four
banks of 4,096 rows of 512 columns. The board has 13 address lines, which also
fit a 512 Mbit part with 8,192 rows. A 13-row-bit, 9-column-bit, 4-bank x32
device holds 2^13 x 2^9 x 4 x 4 bytes = 64 MB, against the 32 MB the
requirements give, so the external figure of 32 MB is kept. The controller
drives A12 low and uses 32 MB of either part.

Record r of the ring is at bank r[19:18], row r[17:6] and columns 8 x r[5:0]
to 8 x r[5:0] + 7. A row holds 64 consecutive records, so the ring is written
as long sequential runs in one bank.

All timing figures are those of a common 143 MHz part and are assumed, since no
part is fixed yet. At 100 MHz they give these counts.

=====================================  ==============  ======  =======
Figure                                 Value           Cycles  Source
=====================================  ==============  ======  =======
CAS latency                            3               3       assumed
tRCD, ACTIVE to READ or WRITE          18 ns           2       assumed
tRP, PRECHARGE to ACTIVE or REFRESH    18 ns           2       assumed
tRAS, ACTIVE to PRECHARGE              42 ns, 100 us   5       assumed
                                       at most
tRC, ACTIVE to ACTIVE                  60 ns           6       assumed
tRRD, ACTIVE to ACTIVE, other bank     12 ns           2       assumed
tWR, last write data to PRECHARGE      12 ns           2       assumed
tRFC, REFRESH to any command           66 ns           7       assumed
tMRD, MODE REGISTER SET to command     2 cycles        2       assumed
refresh                                8,192 in 64 ms  750     assumed
power-up wait before the first         100 us          20,000  assumed
command
=====================================  ==============  ======  =======

The refresh figure is that of an 8,192-row part. A 4,096-row part needs half as
many refreshes, so the same interval serves both.

Controller
~~~~~~~~~~

After the power-on reset the controller holds CKE low for a cycle, then keeps
the device deselected for 200 us, twice the assumed wait. It then issues
PRECHARGE ALL, eight AUTO REFRESH commands and a MODE REGISTER SET for bursts
of eight, sequential order and CAS latency 3 (0x033), and starts work.

Commands leave every other cycle. In one cycle the controller chooses a
command from settled state and in the next it issues it and updates its
timers and bank state. The timers count the cycles left before each class of
command is allowed, and a new command only lengthens them. A write burst is
eight cycles and tRP and tRCD are two, so bursts still follow each other
without a gap and nothing is lost to the slotting except one cycle per
refresh.

One row is open at a time. A write waits in a staging register that the FIFO
refills while the burst before it goes out. When the staged record lies in the
open row the controller issues WRITE with the first word, then drives the
other seven words. Otherwise it precharges the open row and activates the
record's row. Reads of the readout are served the same way when no record
waits, so a read during a capture can be delayed by writes. Every 750 cycles
(7.5 us) a refresh is due. The open row is precharged and AUTO REFRESH issued
before any further burst.

The refresh interval leaves 2.56 ms of the 64 ms for late refreshes, which
covers the longest delay of a due refresh (one burst and tWR) and the restart
after a memory reset. After a reset of the memory domain alone the device is
still powered and holds the ring. The controller knows this from a flag that
only the power-on reset clears, skips the 200 us wait, and initializes the
device again at once (precharge, eight refreshes, mode register), which takes
about 80 cycles. Waiting 200 us instead would keep a row open past tRAS max and
leave the device without refresh for 26 intervals.

Write bandwidth
~~~~~~~~~~~~~~~

Records arrive at up to 5.95 Mpps x 32 bytes = 190.4 MB/s, one record every
8.4 core cycles. The controller's own rate at 100 MHz is derived below.

===========================================  =========================================
Quantity                                     Derivation
===========================================  =========================================
peak                                         4 bytes x 100 MHz = 400 MB/s
data cycles per row                          64 records x 8 words = 512
lost at a row change                         PRECHARGE after tWR, ACTIVE after tRP,
                                             WRITE after tRCD: 5 cycles
lost at a refresh                            tWR, tRP, tRFC rounded to the slot,
                                             tRCD: 13 cycles in 750
efficiency                                   512 / 517 x (1 - 13 / 750) = 97.3%
sustained                                    0.973 x 400 MB/s = 389 MB/s,
                                             12.2 M records/s
needed                                       190.4 / 400 = 47.6% of the cycles
===========================================  =========================================

The trace memory testbench measured 97.1% (19,418 words in 20,000 cycles) with
the FIFO kept full (tests/unit/sdram/run.sh, core period 20 ns, seed 1). The
requirement's 70% (280 MB/s) is met with a margin of 27 points, and the
specified record rate uses half of what the controller sustains. The ring of
1,048,576 records holds 176 ms at the worst-case rate.

Interface timing
~~~~~~~~~~~~~~~~

Commands, addresses, masks and write data leave from the I/O output registers
on mem_clk, and sdram_clk leaves through an ODDRX1F on CLKOS3, 6 ns later. The
DQ output enable and the read capture are registers of the I/O cells too. The
budget, with the routed figures of the committed seed and the assumed ones of
the device, is in Clocks and resets, Interface timing and SDRAM clock, and
tools/io_timing.py checks it on every routed image.

The read capture counts from the mem_clk edge that launches READ from the I/O
register. The device samples it φ later, drives the first word tAC after its
edge two cycles later, and the phy captures it on the fourth mem_clk edge after
the launch, which is the second mem_clk edge after the device's driving edge.
The controller counts CAS latency plus two cycles from the issue of READ to
the first captured word.

The I/O registers take no reset. A memory reset reaches the pins one cycle
later as the controller's reset state (CKE low, deselected, DQM high, data
released), always on a mem_clk edge, so the device never sees a command change
inside its setup and hold window.

Readout
-------

The host reads the ring with trace read messages (first record, record count)
and gets trace data messages back. A request is answered with one message per
1,024 records, each giving the ring index of its first record, so a request of
up to 65,535 records needs up to 64 messages and the 16-bit length field never
overflows. A count of zero is answered with one message of no records. Ring
indices wrap at 1,048,576, and the first record field of a request is taken
modulo that number. The readout takes one request at a time and its answer
is sent without other messages between its messages.

The host port hands the request to trace_readout and passes the message bytes
of the answer to the USB byte stream.

===============  =====  ==========  ===============================================
Signal           Width  Direction   Meaning
===============  =====  ==========  ===============================================
read_valid       1      to trace    a trace read message was received
read_ready       1      to host     the readout is idle and takes the request
read_first       32     to trace    first record field of the message
read_count       16     to trace    record count field of the message
read_abort       1      to trace    the host port restarts (its own, USB or core
                                    reset); the answer in progress is dropped
msg_valid        1      to host     a message byte is offered
msg_data         8      to host     the byte, messages in wire order with their
                                    type and length
msg_last         1      to host     the last byte of the whole answer
msg_ready        1      to trace    the host port takes the byte
===============  =====  ==========  ===============================================

The readout sends a request of (first, count) through a small tw_async_fifo to
the controller, which reads the records in bursts of eight words and returns
the words through a tw_async_fifo of 32 words. The controller issues a read
only when the word FIFO has room for the whole burst, so no word is ever
refused. The readout turns the words into bytes at the pace of the host port.

An abort stops the bytes at once. The readout then drains the words the
controller is still sending for that request before it takes another, so no
stale word reaches a later answer. If the memory domain is reset while an
answer is in progress, the words stop. The readout completes the answer so
that the message framing holds, and each record it can no longer fetch reads
as a gap record with a zero count. A record that was cut part way is completed
with zero bytes.

Resets
------

=========  ==============================================  =================================================
Domain     Inside                                          At the other side
=========  ==============================================  =================================================
memory     controller, staging register and read request   The FIFO keeps its pointers and records. Records
           cleared; the device is initialized again at     are refused while the memory domain is in reset
           once (warm restart) and the burst that was      and for the synchronizer delay after it, counted
           cut is written again                            as lost and reported in one gap record. The ring
                                                           index and ring contents are kept. An answer in
                                                           progress is completed with gap records of count
                                                           zero.
core       capture state, index, status and gap count      The FIFO keeps its pointers, and records already
           cleared; the readout returns to idle            in it are written. The next capture starts again
                                                           at index 0.
USB and    not inside this unit                            The host port aborts the answer in progress.
host port
=========  ==============================================  =================================================

Because the capture state is cleared by a core reset, records written before
it stay in the ring but the write index and status that locate them are lost.

Clock crossings
---------------

================  ===============  ==============================================
From, to          Signal           Synchronizer
================  ===============  ==============================================
core to mem_clk   records          trace_fifo, 10-bit Gray write pointer in
                                   tw_sync
mem_clk to core   commit pointer   trace_fifo, 10-bit Gray commit pointer in
                                   tw_sync
mem_clk to core   memory running   tw_sync, a level
core to mem_clk   power-on reset   tw_sync per use, asserted asynchronously
core to mem_clk   read requests    tw_async_fifo, 4 x 36, with its flush
mem_clk to core   record words     tw_async_fifo, 32 x 32, with its flush
================  ===============  ==============================================

Timing
------

Out of context, the unit meets core_clk at 67 MHz on three seeds. mem_clk
meets 133 MHz on three seeds only when tw_async_fifo registers the decoded far
pointer, and reaches 94 to 108 MHz with the wrapper as it stands, limited by
the write port of the word FIFO (run record Trace unit out-of-context timing).

Verification
------------

Two unit testbenches and a set of top-level cases check the unit, all in
Verilator.

tests/unit/trace/run.sh runs tb_trace_capture on three seeds. It drives random
packet, fault and ECC events with a random FIFO ready and stalls of 30 cycles,
builds every expected record from the bit positions of the record format, and
checks that every event is written with the right fields or counted as lost,
that each gap record follows a loss with the exact count, that the index
advances by one a record, the trigger cases for each enable, the post count,
the stop bit, a core reset in mid-capture, the wrap after 2^20 records and the
wrap of a 64-record ring whose size register changes during the capture.

tests/unit/sdram/run.sh runs tb_trace_sdram on a 20 ns and a 19.93 ns core
clock. It connects trace_readout, trace_mem and sdram_phy to a model of the
device with the board delays of the budget above (4.5 ns clock to pad and
0.5 ns of trace). The model checks every command against the assumed figures
of the table above (tRCD, tRP, tRAS and its maximum, tRC, tRRD, tWR, tRFC,
tMRD, the power-up wait, the initialization order, the mode register), setup
and hold at its pins, and contention on the data lines. It checks refresh in
two ways. Every row must be refreshed within 64 ms, which only a run longer
than 64 ms can fail. Every refresh must also follow the one before within
64 ms / 8,192 = 7.8125 us while CKE stays high. That is stricter than the
device, but it holds every row within 64 ms and fails in the first interval
that is too long, so it works in short runs too. An interval that contains a
memory reset (CKE low) is left to the 64 ms check. The model drives read data
only inside the window that tAC and tOH give and the inverted word outside it,
so a capture on the wrong edge reads wrong data. The testbench checks every
record read back against the records the FIFO accepted, the message framing and
the first record fields, and covers the write efficiency with the FIFO full,
the specified record rate without a refused record, the ring wrap, a bank
boundary, a memory reset in mid-traffic, a core reset in mid-traffic, an abort
and a memory reset during an answer. "run.sh long" runs 72 ms of traffic at the
specified rate so that the 64 ms refresh check covers every row.

Top level
~~~~~~~~~

tests/top/test_trace.py runs the capture in the whole image, with the same
SDRAM model behind the memory pins, and reads the ring over the USB port after
the stop. The expected ring comes from the trace model (npmodel.trace), which
follows trace_capture cycle by cycle: the three record registers, the gap
count, the triggers, the post count, the ring index and the status. Its
records are the model's own, built from the checker's lookups and, where CPU
packets occur, from the order replay. The model keeps no pipeline or memory
timing, so the testbench supplies the rest as the unit sees it, each with the
unit's timestamp: the cycle of every packet outcome and fault the reorder hands
over, the FIFO's ready and the writes of the trace control register. Every
record read back, its ring index, the status, the write index and the trace
records lost counter must equal the model's, and the checker compares every
packet and frame with the model as in the other top-level cases.

=================================  ====================================  ============================  ========================================
Case                               Traffic                               Capture                       Shown
=================================  ====================================  ============================  ========================================
test_trigger_on_rule               four ports at line rate, 100          trigger on rule 30, post      the first rule 30 record fires, exactly
                                   minimum frames a port, two frames     count 57                      57 records follow and the capture stops
                                   of rule 30 and one dropped frame
test_trigger_on_port               ports 0 to 2 at line rate, port 3     trigger on port 3, post       the first port 3 record fires, 100
                                   from 20 us later                      count 100                     records follow
test_trigger_on_sequence_fault     port 0, one CPU packet answered       trigger on sequence fault,    the timeout record fires and the capture
                                   after 300 us with a 200 us timeout    post count 10                 stops before the late return arrives
test_wrapped_ring                  four ports at line rate, 80           ring of 64 records, trigger   the ring wraps four times, and the
                                   minimum frames a port, one frame of   on rule 30, post count 40     host reads all 64 records from the
                                   rule 30                                                             write index, 23 before the trigger,
                                                                                                       the trigger and 40 after it
test_overflow_gap                  four ports at line rate, 300          run until the host stops it   the records the full FIFO refused are
                                   minimum frames a port, the SDRAM                                    reported by a gap record with their
                                   controller held in refresh for                                      count, and every dispatch and every
                                   130 us                                                              transmitted frame is the same as in the
                                                                                                       run without the hold
=================================  ====================================  ============================  ========================================

The controller writes 12.2 M records/s against at most 5.95 M records/s at
line rate, so the FIFO never fills in normal operation. To reach an overflow
the testbench holds the controller's refresh request high between two times
given on the simulator's command line (+sdram_refresh_from,
+sdram_refresh_until, in ns). The controller then issues AUTO REFRESH every
eight cycles and writes nothing. This stands for a memory side that is slower
than the record rate, and the refresh timing stays legal throughout.

Every case also has the SDRAM model write its refresh figures at the end of
the run (+sdram_report) and fails on any SDRAM fault or unless the model
checked as many refresh intervals as are due in the run, less 30 for the
200 us power-up wait. The model can also write its memory to a file
(+sdram_dump, +sdram_dump_words), which long captures use in place of a
readout over the USB model. Record r of the ring is in words 8r to 8r + 7 of
that file.

With the long mark (`make sim-long`) the file also wraps the full ring of
1,048,576 records once at line rate on four ports, comparing the whole ring
with the model through the memory file and its oldest and newest 2,048 records
over the USB port. It also plants three faults in copies of the RTL and expects
a case to catch each: a refresh every 8 us, a refused record kept in its
register, and one record written past the post count.
