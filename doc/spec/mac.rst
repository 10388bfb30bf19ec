RGMII MAC and speed bridges
===========================

Each RGMII port has one ``rgmii_mac_port``. It contains a receive MAC and a
receive bridge on the port's own receive clock, a transmit bridge and a
transmit MAC on the shared transmit clock, and the core side of both bridges
on ``core_clk``. The top level instantiates it four times and supplies the
IDDRX1F and ODDRX1F registers at the pins. Frames are stored and forwarded
with their FCS. The receive side checks the FCS and keeps it in the frame,
and the transmit side sends frames exactly as the core wrote them and
appends nothing.

Only gigabit operation is supported. Both bridges are store-and-forward, so
a frame reaches the core only when it has passed every receive check, and
the transmit MAC starts a frame only when the whole frame is in its bridge.

Ports
-----

The DDR inputs and outputs carry one byte per clock. The rising-edge nibble
is bits 3:0 and the falling-edge nibble bits 7:4. On the control lines the
rising edge carries the enable (RX_DV, TX_EN) and the falling edge the enable
exclusive-or the error.

=================  =====  ===  ==========  ==================================================
Signal             Width  Dir  Clock       Meaning
=================  =====  ===  ==========  ==================================================
rx_clk             1      in               receive clock from the PHY, 125 MHz
rx_rst_n           1      in   rx_clk      receive domain reset, asserted asynchronously
rxd_ddr_rise       4      in   rx_clk      RXD on the rising edge (byte bits 3:0)
rxd_ddr_fall       4      in   rx_clk      RXD on the falling edge (byte bits 7:4)
rxctl_rise         1      in   rx_clk      RX_DV
rxctl_fall         1      in   rx_clk      RX_DV xor RX_ER
tx_clk             1      in               transmit clock, 125 MHz
tx_rst_n           1      in   tx_clk      transmit domain reset, asserted asynchronously
txd_rise           4      out  tx_clk      TXD on the rising edge (byte bits 3:0)
txd_fall           4      out  tx_clk      TXD on the falling edge (byte bits 7:4)
txctl_rise         1      out  tx_clk      TX_EN
txctl_fall         1      out  tx_clk      TX_EN xor TX_ER
core_clk           1      in               core clock, 50 MHz
core_rst_n         1      in   core_clk    core domain reset, asserted asynchronously
rx_avail           1      out  core_clk    a committed frame is ready, its current beat shown
rx_rd              1      in   core_clk    pops the current beat
rx_data            128    out  core_clk    current beat, byte i in bits 8i+7:8i
rx_sop             1      out  core_clk    current beat is the first of its frame
rx_eop             1      out  core_clk    current beat is the last of its frame
rx_bytes           4      out  core_clk    valid bytes in the beat, 0 meaning 16
rx_len             11     out  core_clk    frame length with FCS, valid with rx_sop
rx_in_reset        1      out  core_clk    receive bridge flushing, no pop allowed
rx_link_up         1      out  core_clk    in-band link up and receive clock present
rx_event_valid     1      out  core_clk    one pulse per receive event
rx_event_code      3      out  core_clk    event code, valid with rx_event_valid
tx_wr              1      in   core_clk    writes one beat
tx_data            128    in   core_clk    beat, byte i in bits 8i+7:8i
tx_eop             1      in   core_clk    last beat of a frame
tx_bytes           4      in   core_clk    valid bytes in the eop beat, 0 meaning 16
tx_free            10     out  core_clk    free 64-bit rows in the transmit bridge
tx_in_reset        1      out  core_clk    transmit bridge flushing, no write allowed
tx_link_up         1      out  core_clk    same as rx_link_up
=================  =====  ===  ==========  ==================================================

Receive path
------------

Receive MAC
~~~~~~~~~~~

The receive MAC registers the DDR inputs and works on one byte per cycle.
Between frames, with RX_DV and RX_ER both low, RXD[3:0] of the rising edge
carries the PHY's in-band status: the link in bit 0, the speed in bits 2:1
(2'b10 for 1000 Mb/s) and the duplex in bit 3 (1 for full duplex). The link
is taken as up only for a status of 0xD, link up at 1000 Mb/s full duplex.
Any other status is taken as link down, so a PHY that has negotiated 10 or
100 Mb/s or half duplex has its port flushed as for a lost link rather than
run at the wrong rate. A frame begins at the SFD (0xD5) after any number of 0x55
bytes, including none. Any other byte with RX_DV high before the SFD makes
the MAC ignore the burst until RX_DV falls. The frame ends when RX_DV falls.

The MAC counts bytes from the one after the SFD, checks the CRC-32 residue
(0xDEBB20E3 over the frame and its FCS) and passes the bytes to the bridge.
It passes at most 1,522 bytes. The 1,523rd byte marks the frame oversize and
nothing more is stored. A frame with no byte after the SFD is ignored.

At the end of a frame one event is raised. The first condition in this table
that holds gives the code.

====  ============  ============================================================
Code  Event         Condition
====  ============  ============================================================
4     cut           the first status after the frame reports link down or a
                    speed or duplex other than 1000 Mb/s full duplex, or the
                    frame was cut by a reset of the receive domain, or the
                    bridge was stopped by a flush while the frame was written
6     RX_ER         RX_ER was high with RX_DV during the frame
3     oversize      more than 1,522 bytes
5     overflow      the frame did not fit in the bridge (only if otherwise good)
2     runt          fewer than 64 bytes
1     FCS error     CRC residue wrong
0     good          committed to the bridge, raised when the core reads the
                    frame's last row
====  ============  ============================================================

Only code 0 commits the frame. Every other frame is discarded whole, and the
write pointer never moves past it.

Event 7 belongs to no frame. It is raised once each time the status changes
to link up at a speed other than 1000 Mb/s or at half duplex, from link up
at 1000 Mb/s full duplex, from link down or from the reset of the receive
domain. A change from one wrong speed or duplex to another raises no event.

Receive bridge
~~~~~~~~~~~~~~

The receive FIFO is a ``tw_ram_2c`` of 512 rows of 144 bits (four EBR),
written on ``rx_clk`` and read on ``core_clk``. A row holds 16 frame bytes,
byte i in bits 8i+7:8i, and 16 bits of sideband.

=======  ===========================================================
Bits     Contents
=======  ===========================================================
127:0    frame bytes
138:128  frame length on the first row, valid bytes (0 meaning 16) on
         the last row, zero elsewhere
141:139  zero
142      last row of the frame
143      first row of the frame
=======  ===========================================================

The FIFO holds 8,192 bytes, which is 128 frames of 64 bytes or five frames
of 1,522 bytes (96 rows each). A frame of n bytes takes ceil(n/16) rows.

The bridge writes each row once its 16th byte has arrived, except the first
row, which it keeps in a register. When the MAC reports a good end of frame,
the bridge writes the last row again with its eop flag and byte count, then
the first row with the length, and then moves the commit pointer past the
frame. A row of a frame therefore becomes visible to the core only together
with the whole frame. The write port is registered, so each write reaches the
memory one cycle after it is decided.

Before the first byte of each row the bridge checks that the row is free.
The free count is taken from the synchronized read pointer and lags the core
by a few cycles, so it is never larger than the truth. In the one
cycle after a commit or a flush the count is stale, and a frame whose first
byte arrives in that cycle is refused and counted as an overflow (event 5).
After a commit this can only happen to a frame sent with no preamble and a
one-byte gap, and after a flush to a frame whose preamble began before the
flush ended. A frame that meets a full FIFO is not
written further and ends with event 5.

Core side
~~~~~~~~~

The core side is first-word-fall-through. ``rx_avail`` is high when the
commit pointer seen by the core is ahead of the read pointer. Because the
pointer only ever moves by whole frames, this means that at least one whole
frame is ready, and that every beat of the frame being read is ready too.
The memory is read every cycle at the address of the next beat, so a frame
can be popped at one beat per cycle without gaps, and ``rx_rd`` may be high
in the same cycle that ``rx_avail`` rises. ``rx_rd`` is ignored while
``rx_avail`` is low. The data outputs are not gated and are meaningful only
while ``rx_avail`` is high.

Popping one row a cycle gives 800 MB/s while the port holds the bus, against
125 MB/s on the line. A 64-byte frame arrives every 672 ns at line rate and
is read in 80 ns.

Events
~~~~~~

A good frame's event is raised on the core side, in the cycle after the core
reads the frame's last row, or a cycle later when an error event crosses in
the same cycle. Last rows are at least four reads apart, so one cycle of wait
is enough. A frame that a flush drops therefore raises no event.

The other events wait in a four-entry queue on the receive side and cross to
the core one at a time as a held code and a toggle. An event enters the
queue in the cycle after it is decided, which keeps the frame checks off the
queue's write enable. Event 7 comes from a status byte, which can be the
first byte after a frame, so it can meet that frame's end event. It then
waits in a flag of its own and enters the queue one cycle later. The round
trip is about three core cycles and four receive cycles (about 90 ns). A
frame with preamble, one byte and the 12-byte gap takes 168 ns, so the queue
never fills under a legal stream and no event is lost. A PHY changes its
status only when it negotiates the link again, so event 7 does not change
this. Events still queued when the receive domain is reset are lost, and so
are events that were in flight when a flush began, because the core is then
in reset or the receive side has already been reset.

Link and receive clock
~~~~~~~~~~~~~~~~~~~~~~

``rx_link_up`` is the in-band link state (up only at 1000 Mb/s full
duplex), synchronized to the core, while a receive clock watch sees the clock
running. The receive side toggles a bit
every eight receive cycles, and the core declares the clock missing after 15
core cycles (300 ns) without a change. A reset of the receive domain clears
the link state, and a PHY that still reports a wrong speed or duplex after
the reset raises event 7 again. ``tx_link_up`` is the same signal.

Receive delay
~~~~~~~~~~~~~

Every RXD and RX_CTL input of a port passes through a DELAYF cell before its
IDDRX1F register. The five cells of a port always hold the same number of
taps, which the receive delay register of the port (0x001C + port) sets.
Configuration and a board reset load each cell with 81 taps, the value that
the interface budget derives, and a core domain reset sets every register
back to 81, which moves any port that differs back to it.

The receive delay controller sits beside the I/O cells in the top level and
runs on core_clk. It moves one port at a time and at most one tap per step,
toward the register's value.

1. A write to a port's register holds that port as link down. A frame that
   overlaps the hold in any part is cut and counted in port counter 5, the
   hold counts once in port counter 13 as a loss of link, and the other
   ports run on. The transmit side of
   the port sees the link down too, so frames sent to it at once are
   dropped before they are queued and held or returned frames when they
   reach the head of its queue (port counter 11). A frame queued to be sent
   at once before the link fell still leaves.
2. At least 16 cycles after the write the controller sets DIRECTION (0 for more delay, 1 for
   less), raises MOVE 2 cycles later for 4 cycles and lowers it. The cells
   take the step as MOVE falls. DIRECTION is held from 2 cycles before MOVE
   rises to 2 cycles after it falls, and MOVE stays low for at least 4
   cycles between steps.
3. When the cells hold the register's value, the controller waits 256 cycles
   (5.12 us) and then releases the hold. The link comes up again with the
   next in-band status byte.

The controller resets with the board reset only, so a core reset never cuts
a step. LOADN is held high except in a board reset. The register reads back the
value written, the taps that the cells hold and a moving bit that is set from
the write to the release of the hold. A write while the port moves changes
the target, and the port stays held until the new value is reached.

The hold reaches the receive MAC through a two-stage synchronizer into the
port's receive clock, and the tap count and the moving bit are registers on
core_clk. A step costs 12 cycles, so the whole range of 127 taps is crossed
in about 31 us.

Transmit path
-------------

Transmit bridge
~~~~~~~~~~~~~~~

The transmit FIFO is a ``tw_ram_2c`` of 512 rows of 72 bits (two EBR) with
its output register (``OUTREG = 1``), written on ``core_clk`` and read on
``tx_clk``. A row read in one cycle is shown from the second cycle after it
and held until the second cycle after the next read. Each 128-bit beat
becomes two rows, the low half in the cycle of ``tx_wr`` and the high half in
the next cycle. An eop beat of eight bytes or fewer writes only one row. This is why
the core may write at most one beat every two cycles, which still gives
400 MB/s. The FIFO holds 4,096 bytes, and a frame of 1,522 bytes takes 191
rows.

=====  ===============================================
Bits   Contents
=====  ===============================================
63:0   frame bytes, byte i in bits 8i+7:8i
66:64  index of the last valid byte, on the last row
69:67  zero
70     last row of the frame
71     zero
=====  ===============================================

``tx_free`` is the number of rows not yet written or pending, taken from the
read pointer synchronized to the core. It counts the beat written in the
same cycle and the high row still pending, so it never exceeds the true
free space. It is zero while ``tx_in_reset`` is high. The core must write a
frame only when ``tx_free`` covers all of its rows, and must not write while
``tx_in_reset`` is high. A write offered then is ignored. The commit pointer
moves past a frame when its last row is written, and the transmit side sees
it after the same held-value crossing as on the receive side.

Transmit MAC
~~~~~~~~~~~~

The transmit MAC starts a frame when a committed frame is in the bridge and
the previous gap is over. It sends seven bytes of 0x55, the SFD 0xD5 and the
frame bytes as stored, and then holds TX_EN low for exactly 12 cycles before
the next frame can start. A 64-byte frame therefore takes 84 byte times,
which is 1.488 Mpps at 125 MHz. Rows are fetched one at a time in the cycle
after the previous row is taken, five cycles before they are needed, so the
MAC never waits for the memory within a frame.

If the bridge is stopped by a flush while a frame is being sent, the MAC
sends one byte with TX_ER and TX_EN high and ends the frame. A reset of the
transmit domain drives TX_EN low at once.

Clock crossings
---------------

Every crossing is asynchronous. The FIFO pointers that move one row at a time
cross in Gray code. The commit pointers move by whole frames, so they cross
as a held value with a toggle, and the value is stable for at least two
destination cycles before it is sampled. The routed delays in the last
column come from run 11 of the MAC out-of-context timing record, as the
worst path of each clock pair. Each is well under the bound its crossing
needs, which is one source period for a Gray pointer (skew between its bits)
and one destination period for a held value.

===================================  ==============  =========================  ===========
Signal                               Direction       Method                     Worst path
===================================  ==============  =========================  ===========
receive read pointer (10 bits)       core to rx      Gray, two flops            1.38 ns
receive commit pointer (10 bits)     rx to core      held value and toggle      1.31 ns
receive event code (3 bits)          rx to core      held value and toggle      1.31 ns
link bit, receive clock beat         rx to core      two flops each             1.31 ns
transmit commit pointer (10 bits)    core to tx      held value and toggle      1.30 ns
transmit read pointer (10 bits)      tx to core      Gray, two flops            1.41 ns
flush request and acknowledge        both ways       two flops each             1.41 ns
receive and transmit rows            through EBR     read only after commit
===================================  ==============  =========================  ===========

A row is read only after its commit has crossed, which is at least two
destination cycles after the row was written.

Flush handshake
---------------

The FIFO pointers, the toggles and the held values are not reset by either
domain reset. They are cleared only by a flush, which is one module
(``mac_flush``) used in both bridges. The write side leads (side A: the
receive domain for the receive bridge, the core for the transmit bridge) and
the read side answers (side B).

1. A reset of side A sets its request. A reset of side B sets a flush request
   of its own, which side A turns into a request.
2. Side B sees the request, stops and clears its pointers, and sets its
   acknowledge.
3. Side A sees the acknowledge, clears its pointers and its held values, and
   drops its request. Side A may write frames again from this point.
4. Side B sees the request fall, drops its acknowledge and runs again.
5. Side A sees the acknowledge fall and leaves the flush.

Each side clears its own sources only when the far side is stopped, and
holds its copies of the far side's pointer and toggles at zero while it is
stopped itself. No pointer is therefore used while it is changing across the
crossing, and no frame is delivered twice or in part. A flush empties the
FIFO, and committed frames not yet read are discarded with it, without an
event.

==============  ========================================  =====================
Flag            Set                                       Clear
==============  ========================================  =====================
rx_in_reset     core reset, or receive bridge flush seen  step 4 of the receive
                by the core                               bridge flush
tx_in_reset     core reset, or transmit bridge flush      step 5 of the transmit
                                                          bridge flush
==============  ========================================  =====================

Reset behaviour
---------------

Each domain reset is asserted asynchronously and released synchronously to
its clock. At power-up every domain is reset, and the flushes clear the
pointers before any of them is used.

================  ===================================================================
Reset             Effect
================  ===================================================================
rx_rst_n          The receive MAC and bridge write logic reset. A frame in progress
                  is discarded and reported as event 4 two cycles after the reset
                  ends. The receive bridge flushes. The write side accepts a
                  new frame as soon as step 3 is done, a few cycles after the reset
                  ends, which is within a preamble.
core_rst_n        Both bridges flush. A frame being received is discarded with event
                  4, delivered after the flush. Frames that start while the receive
                  side is stopped (step 1 to 3) are dropped without an event. A frame
                  being sent ends with TX_ER. Every frame in both FIFOs is discarded.
tx_rst_n          The transmit MAC drops TX_EN at once, cutting the frame on the
                  line. The transmit bridge flushes and its frames are discarded.
receive clock     The top level holds rx_rst_n asserted while the receive clock
lost              is missing. The frame in progress is then never committed and is
                  reported as event 4 when the clock returns and the reset ends.
                  rx_link_up falls about 350 ns after the clock stops.
================  ===================================================================

The flag that marks a frame in progress for the cut report is also outside
the domain reset. The FPGA powers it up at zero. In an ASIC it powers up
unknown, and one spurious event 4 may follow the first reset.

RGMII timing budget
-------------------

The budgets assume that the PHY adds the clock delay in both directions
(RGMII-ID). This is an assumption of the board, not something the MAC can
check. The figures of the PHY side are the RGMII specification version 2.0
values for a source with internal delay. The board and FPGA figures are
assumptions until the routed top level supplies them, because the device
database does not give the clock network delay from a PCLK pin to the I/O
registers.

Receive, at the IDDRX1F, each DDR half-period of 4 ns:

==============================================  ========  ===========
Item                                            Value     Source
==============================================  ========  ===========
data valid before RXC edge at PHY pins          1.2 ns    assumed, PHY with internal delay
data valid after RXC edge at PHY pins           1.2 ns    assumed, PHY with internal delay
RXC to RXD trace mismatch                       0.1 ns    assumed, board
setup left at the FPGA pins                     1.1 ns
hold left at the FPGA pins                      1.1 ns
IDDRX1F setup and hold with clock insertion     open      routed top level
==============================================  ========  ===========

Transmit, at the PHY pins, where the PHY expects TXC edge-aligned with TXD
within the skew limit and delays TXC itself:

==============================================  ========  ===========
Item                                            Value     Source
==============================================  ========  ===========
allowed TXD to TXC skew at the PHY              0.5 ns    assumed, RGMII version 2.0
TXC to TXD trace mismatch                       0.1 ns    assumed, board
skew left for the ODDRX1F outputs and TXC       0.4 ns
ODDRX1F data to forwarded clock skew            open      routed top level
==============================================  ========  ===========

Resources and timing
--------------------

The port was synthesized alone with yosys ``synth_ecp5`` and placed and
routed with ``nextpnr-ecp5 --85k --package CABGA554 --speed 7
--out-of-context --placer static``, with ``rx_clk`` and ``tx_clk``
constrained to 167 MHz and ``core_clk`` to 67 MHz, a third above their
operating frequencies. The figures are from run 13 of the MAC out-of-context
timing record, seeds 1 to 3, and ``make -C tests/unit/mac ooc SEED=n``
repeats one seed. The clock figures give the lowest of the three seeds.

==============  ==========  ===========  ======================================
Item            Result      Target       Note
==============  ==========  ===========  ======================================
LUT4            818         2,000        696 logic, 116 in 58 CCU2C, 6 RAM
flip-flops      954
EBR             6           6            4 receive, 2 transmit with OUTREG
rx_clk          173.7 MHz   167 MHz      met on all three seeds, up to 193.5
core_clk        133.1 MHz   67 MHz       met on all three seeds
tx_clk          176.8 MHz   167 MHz      met on all three seeds, up to 189.4
==============  ==========  ===========  ======================================

The transmit FIFO's EBR takes 5.05 ns from its clock to its data output
when its output register is unused, which left one route of the 5.99 ns
cycle and missed the target on the transmit clock (163.7 MHz in run 11). The
block's own output register now takes the row, and no clock's worst path
starts at an EBR output since run 12. The transmit clock is limited by the
transmit MAC's end-of-row decode and frame start, the receive clock by the
bridge's free-row check and the byte index into the row assembly. Both are
fabric logic with routing about two thirds of the path. The receive MAC
gives the bridge a registered first-byte flag, because the 11-bit compare of
the byte index with zero in its place missed 167 MHz on one seed in run 13.

Verification
------------

The unit testbench (``tests/unit/mac``) runs the port in Verilator with the
receive clock 100 ppm fast and the transmit clock 100 ppm slow against the
core clock, and again with both offsets reversed. A core model reads whole
frames at one beat per cycle and writes transmit frames at one beat every
two cycles when ``tx_free`` covers them. It checks every delivered frame
byte for byte against the frames sent, in order, and every frame on the
transmit line for preamble, SFD, data and gap.

======================  ==========================================================
Phase                   Checked
======================  ==========================================================
line rate               400 back-to-back 64-byte frames received with no loss;
                        200 frames sent with gaps of exactly 12 bytes
mixed lengths           47 frames of 64 to 1,522 bytes each way
random                  150 frames of random length, preambles of one to seven
                        bytes and gaps of 5 to 20 bytes, with the reader stopping
                        and starting at random between frames
receive errors          FCS error, runts of 63 and 20 bytes, oversize of 1,523 and
                        2,000 bytes, RX_ER, link down in mid-frame; exact event
                        counts and no bad frame delivered
overflow                140 frames with the reader stopped: 128 delivered, 12
                        overflow events, reading resumes cleanly
receive reset           reset in mid-frame, one cut event, a frame starting in the
                        first cycle after the reset is delivered, pops offered
                        during the flush are ignored
in-band speed and       status 0xB (100 Mb/s), 0x5 (half duplex), 0x9 (10 Mb/s)
duplex                  and 0x0 between frames: rx_link_up low for each and high
                        again at 0xD; a frame sent under 0xB and a frame
                        followed by 0x5 are cut; exactly three events 7, one
                        in the cycle of a cut event
receive clock loss      clock stopped in mid-frame with the domain in reset,
                        rx_link_up falls, one cut event, later frames delivered
core reset              reset in mid-traffic both ways; every frame committed or
                        written after the flush is delivered or sent
transmit reset          reset in mid-frame, the cut frame is seen, a stray write
                        during the flush never reaches the line, the next frame
                        is written in the first cycle allowed and sent
four-state reset        Icarus, all domains reset with the line idle: no unknown
                        control output from the end of reset, both flushes end
======================  ==========================================================

In the reset phases a frame may be missing only if it was in a FIFO when the
flush began or was on the line during a reset. Any other missing, repeated,
reordered or altered frame fails the test. The testbench must fail on a copy
of the receive MAC that takes the link bit alone as the link state, and on a
copy of the bridge that loses event 7 when it meets a frame's end event.
Only the first is built in CI (``test_mac.py``).

The memory wrapper with its output register has a testbench of its own
(``tb_ram_outreg``), run in Icarus on the behavioural wrapper and on the ECP5
wrapper with a model of the DP16KD 512 x 36 mode. It writes every row and
checks 4,000 reads with random idle cycles, each row in the second cycle
after its read and while it is held. ``bram_pins.py`` compares the data and
address pins of the hand-placed blocks with those yosys gives the inferred
memory. The MAC testbench also passes with the ECP5 wrapper and the model.

Known limits
------------

* The transmit FIFO's blocks are placed by hand in the ECP5 memory wrapper,
  because yosys does not map the EBR output register. Their pin order is that
  of the yosys mapping, checked against it and against the project's own cell
  model, but no vendor model of DP16KD was available to simulate them.
* A flush discards committed frames that the core has not read. The core
  sees ``rx_in_reset`` but no count of them.
* Frames that start while the receive side is stopped by a core reset are
  dropped without an event.
* The in-band status is read from the rising-edge nibble only. The
  falling-edge nibble of a status byte is not compared with it.
* The MAC cannot detect a stopped clock by itself. The top level holds
  ``rx_rst_n`` while the clock is missing (clocks chapter, Receive clock
  monitor).
