Clocks and resets
=================

The image runs on ten clocks in eight reset domains. A PLL makes the transmit,
core and memory clocks from the 25 MHz oscillator. Each PHY supplies its own
receive clock, and the USB FIFO chip supplies the bridge clock. No two of
these clocks are timed against each other, so every crossing is asynchronous
by design and goes through one of the synchronizers listed below.

Clocks
------

=====================  ==========  ====================================  ==========================================
Clock                  Frequency   Source                                Contents
=====================  ==========  ====================================  ==========================================
rx_clk[0]              125 MHz     rgmii0_rxc, PCLKT7_0 (N6)             receive I/O cells, receive MAC, bridge
                                                                         write side of port 0
rx_clk[1]              125 MHz     rgmii1_rxc, PCLKT7_1 (K4)             as port 0
rx_clk[2]              125 MHz     rgmii2_rxc, PCLKT6_0 (H2)             as port 0
rx_clk[3]              125 MHz     rgmii3_rxc, PCLKT6_1 (H3)             as port 0
tx_clk                 125 MHz     PLL CLKOP                             transmit I/O cells of all ports, transmit
                                                                         MACs, bridge read sides
core_clk               50 MHz      PLL CLKOS through tw_clk_div          the slice core
mem_clk                100 MHz     PLL CLKOS2                            SDRAM controller, trace write and readout
sdram_clk_shifted      100 MHz     PLL CLKOS3, 6 ns after mem_clk        the ODDRX1F that drives sdram_clk
usb_clk                60 MHz      usb_clkout, PCLKT2_1 (K23)            USB FIFO bridge
osc_25m                25 MHz      oscillator on URC_GPLL0T_IN (C25)     PLL reference, board reset counter
=====================  ==========  ====================================  ==========================================

The architecture names PCLKT6_0, PCLKT6_1, PCLKT7_0 and PCLKT7_1 as the
receive clocks of ports 0 to 3 and also places ports 0 and 1 in bank 7. The
Trellis I/O database puts PCLKT6_0 and PCLKT6_1 in bank 6 and PCLKT7_0 and
PCLKT7_1 in bank 7, so the two statements cannot both hold. The database is
followed: ports 0 and 1 take the bank 7 clock pins and ports 2 and 3 the bank
6 ones, as in the table. Every clock input uses the true pin of its PCLK pair,
which tools/pinplan.py checks.

In the ASIC the core clock is mem_clk divided by two in tw_clk_div. The
prototype version of that wrapper passes the PLL's CLKOS through instead. Both
outputs come from one VCO with zero phase, so rising edges of core_clk fall on
rising edges of mem_clk as they would behind the divider.

PLL
~~~

The oscillator sits on the dedicated input of the upper right PLL. CLKOP is
the feedback, so the VCO runs at 25 MHz x CLKFB_DIV x CLKOP_DIV = 500 MHz.

=======  ======  =======  ======  ==========================
Output   Clock   Divider  CPHASE  Phase
=======  ======  =======  ======  ==========================
CLKOP    125     4        3       0
CLKOS    50      10       9       0
CLKOS2   100     5        4       0
CLKOS3   100     5        7       3 VCO periods, 6 ns (216°)
=======  ======  =======  ======  ==========================

CLKI_DIV is 1 and CLKFB_DIV is 5. A CPHASE of the divider minus one gives zero
phase, and each further step delays the output by one VCO period (2 ns). The
choice of the CLKOS3 phase is derived under SDRAM clock below.

Resets
------

Board reset
~~~~~~~~~~~

The board reset is asserted at once while the PLL is out of lock or the
button is pressed. It is released 2^16 oscillator cycles (2.6 ms) after both
have cleared, counted in the oscillator domain from a synchronized release, so
button bounce restarts the count. The PHYs' phy_reset_n follows the board reset
only, so no domain reset takes the links down.

Configuration reset
~~~~~~~~~~~~~~~~~~~

The update engine keeps its staging RAM and its transaction and commit state
under a reset of its own, core_config_rst_n, which nothing after configuration
asserts. It is released through a tw_sync on core_clk from one flip-flop in the
oscillator domain (started) that has no reset and an initial value of 0. The
flip-flop is set when the first board reset ends, so after configuration
core_config_rst_n is released in the same core cycle as the core reset and
never falls again. A later board reset, by the button or a loss of PLL lock,
therefore leaves an accepted commit in place (Table changes during resets
below). core_por_n, the power-on reset of the trace memory, still follows the
board reset.

Only configuration loads the initial value. yosys maps it to the flip-flop's
REGSET (RESET, with LSR tied low) and nextpnr writes that REGSET into the
bitstream configuration, and the device loads every flip-flop with its REGSET
value while it is configured. The mapping was read from the synthesized netlist
of clock_reset and from nextpnr's configuration text for a small design. No
device has been configured with it.

Domain resets
~~~~~~~~~~~~~

Each domain has its own active-low reset. It is asserted asynchronously when
the board reset is asserted or the host requests a reset of that domain, and
it is released through a two-stage tw_sync clocked by the domain's own clock.
A domain whose clock is missing (a receive port without a PHY clock) stays in
reset until the clock returns.

The host requests a reset by writing the domain reset register. The core turns
each written bit into a one-cycle pulse on domain_reset_req, and clock_reset
stretches every pulse to 16 core cycles (320 ns) in flops that only the board
reset clears.

===  ==========  =======================  ===========================
Bit  Domain      Own cycles in the        Reset output
                 stretch, at least
===  ==========  =======================  ===========================
0-3  receive     40                       rx_rst_n[3:0]
4    transmit    40                       tx_rst_n
5    core        16                       core_rst_n
6    memory      32                       mem_rst_n
7    USB         19                       usb_rst_n
===  ==========  =======================  ===========================

Every domain then sees two more of its own cycles in reset while the release
passes its synchronizer. The clock and reset testbench (tests/unit/clock_reset)
counts 42, 42, 18, 34 and 21 cycles for the five kinds of domain, in that
order. A request for the core domain resets the core,
including the register that issued the request, but the stretch flops are
outside the core reset, so the request is neither lost nor repeated. Bit 8 of
the domain reset register (host port) stays inside the core and is not a clock
domain.

The core sees the state of every domain reset through an 8-bit tw_sync
(domain_in_reset) and the PLL lock through another, and the host reads both in
the status register.

Receive clock monitor
~~~~~~~~~~~~~~~~~~~~~

Each receive domain toggles bit 2 of a free-running counter, a level that
changes every 32 ns. The core synchronizes it and counts core cycles without a
change. rx_clk_alive[p] falls after 64 core cycles (1.28 us) without one and
rises again at the next change. A host reset of a receive domain stops the
toggle for at most 18 core cycles, so it never reads as a lost clock.

Clock crossings
---------------

Every crossing, with its synchronizer and the property that bounds it. A
routed delay bound is the delay from the launching flop to the first
synchronizer stage, which must stay below one period of the faster of the two
clocks. nextpnr does not constrain these paths, so the bounds are read from
the routed design.

=======================  ==========================  ============================================
From, to                 Signal                      Synchronizer and bound
=======================  ==========================  ============================================
rx_clk[p] to core        frames                      receive bridge FIFO of the MAC (its own
                                                     Gray pointers and flush)
core to tx_clk           frames                      transmit bridge FIFO of the MAC
usb_clk to core          host bytes                  tw_async_fifo, 32 x 8, 6-bit Gray pointers
core to usb_clk          device bytes                tw_async_fifo, 32 x 8, 6-bit Gray pointers
both ways, per FIFO      flush state                 2-bit Gray state in tw_sync, one bit
                                                     changes per step
core to mem_clk          trace records               trace FIFO of the trace unit, Gray
                                                     pointers (trace chapter)
osc_25m to all           board reset                 asserted asynchronously, released through
                                                     tw_sync in each domain
osc_25m to core          configuration reset         asserted by configuration only, released
                                                     through tw_sync
core to all              host reset requests         registered, asserted asynchronously,
                                                     released through tw_sync in each domain
all to core              domain in reset             tw_sync per bit, each bit a slow level
PLL to core              lock                        tw_sync, slow level
rx_clk[p] to core        clock alive toggle          tw_sync, one bit changing every 4 receive
                                                     cycles (32 ns, 1.6 core cycles)
mdio pin to core         MDIO read data              tw_sync, taken 400 ns after MDC rises,
                                                     away from every change of a PHY within
                                                     its delay (PHY management)
=======================  ==========================  ============================================

Multi-bit values cross only as Gray codes. A Gray pointer or flush state is
seen correctly as long as the skew between its bits, from the source flops to
the first stage, stays under one destination period.

nextpnr reports the longest path between every pair of clocks, which bounds
every crossing of that pair. tools/crossings.py compares each with one period
of the faster clock. The figures below come from the committed seed of the
third full-device run (place-and-route record, third run).

==================  =================  ==========  ==========
From                To                 Longest     Bound
==================  =================  ==========  ==========
core_clk            mem_clk            3.40 ns     10.00 ns
core_clk            rx_clk[0..3]       1.91 ns     8.00 ns
core_clk            tx_clk             1.95 ns     8.00 ns
core_clk            usb_clk            1.77 ns     16.67 ns
mem_clk             core_clk           1.36 ns     10.00 ns
rx_clk[0..3]        core_clk           1.63 ns     8.00 ns
tx_clk              core_clk           1.47 ns     8.00 ns
usb_clk             core_clk           1.46 ns     16.67 ns
osc_25m             rx_clk[0..3]       7.04 ns     8.00 ns
osc_25m             any other domain   6.03 ns     8.00 ns
==================  =================  ==========  ==========

Every crossing of data or a Gray pointer is under a quarter of its bound. The
longest paths, from the oscillator domain, carry the board reset release,
which is asserted asynchronously and released through a synchronizer in each
domain.

Bridge FIFO flush
-----------------

tw_async_fifo keeps its read and write pointers out of both domain resets.
They are cleared only by a flush, which both sides run together. Each side
steps through four states, Gray ordered so that the far side never sees a
mixed value. The state crosses to the far side through a two-stage tw_sync.

=======  =============  ================================================  ==========================
State    {stop, done}   The side                                          Leaves when the far side
=======  =============  ================================================  ==========================
RUN      00             transfers, its port is open                       shows stop (to STOP)
STOP     10             stops and closes its port, pointer unchanged      shows stop (to CLEAR)
CLEAR    11             clears its pointer on entry, holds it at zero     shows done (to LEAVE)
LEAVE    01             waits with its pointer at zero                    shows neither (to RUN),
                                                                          or stop alone (to STOP)
=======  =============  ================================================  ==========================

A domain reset puts its side into STOP at once and holds it there. The far
side follows into STOP within its synchronizer delay. A side clears its
pointer only when it sees the far side stopped, so neither side ever reads a
pointer that is being cleared, and a side returns to RUN only after seeing the
far side leave CLEAR, when both pointers are zero. The in-reset flag of each
port (wr_in_reset, rd_in_reset) is high in every state but RUN.

A reset that hits a side in LEAVE moves it straight to STOP, which changes
both state bits. The far side can then see 11 or 00 for one sample. Seeing 11
only advances a side that is already waiting for the far side's done bit, and
it returns to STOP at the next sample. Seeing 00 lets a waiting side enter RUN
for a few cycles before it sees STOP. Both pointers are zero at that moment
and stay so, so nothing stale is delivered.

A transfer accepted in the few cycles before a side sees the far side's stop
is lost in the flush, because the far side was already in reset. This is the
only case in which a port accepts a transfer while the logic behind it is in
reset, and it lasts at most the synchronizer delay (three cycles of the port's
own clock). The write port accepts a transfer in its first cycle in RUN. The
read port offers its first word in its second cycle in RUN at the earliest,
because the memory read is registered.

What each reset does
--------------------

=========  =============================================  =================================================
Domain     Inside the domain                              At the ports of the other domains
=========  =============================================  =================================================
receive p  receive MAC and bridge write side cleared,     core sees rx_in_reset[p] and no frame from the
           an uncommitted frame is discarded              port until the flush ends
transmit   transmit MACs cleared, TX_CTL and TXD held     core sees tx_in_reset and flushes the egress
           low, TXC keeps running                         queues; the PHY stays out of reset
core       the whole core, its register bus and           each bridge flushes from the core side, the
           counters                                       MACs and the USB bridge see the far side in
                                                          reset and stop
memory     SDRAM controller and the memory side of the     the trace unit drops records and reports them
           trace FIFO; the ring index and contents kept    in one gap record; a cut burst is written again
USB        bridge bus logic cleared, RD#, WR#, OE# and    core sees usb_in_reset, discards a partial host
           SIWU# high, data bus released                  message; the chip keeps its buffered data
=========  =============================================  =================================================

A core reset also stops an MDIO transfer. mdc falls low at once and mdio is
released, and the first transfer after the reset finishes any frame that the
PHYs saw cut (PHY management).

A receive reset also clears the port's link state, which is learned again from
the first in-band status byte after the release. The port therefore reads link
down from the start of the reset, which counts one loss-of-link event, and its
egress queue drops frames as for a lost link until the status byte arrives.
The PHY itself is not reset. The reset cases below send no frames to the
egress of a port whose receive domain they reset.

A frame that the flush of a receive bridge drops is counted in no receive
counter. That is every committed frame the core has not yet read whole and
every frame that begins on the wire while the bridge is stopped. The good
frame event of a frame is raised when the core reads its last row, so the
receive frame and byte counters of a port count exactly the frames the core
has taken, and the receive frame counters of the four ports add up to the
packets read (0x003C) after any reset.

After a core reset the core reads no frame until the tagger's sweep of 4,096
cycles (82 us) has ended (ingress chapter). Each receive bridge holds 512 rows,
128 minimum frames or 86 us at line rate, so a port at line rate does not
overflow its bridge in that time.

A reset of the USB or core domain discards the bytes that the bridge has
already read ahead of the host port (its FIFO holds 32), and these resets and a
reset of the host port cut a message that is crossing to the host. A host that
requests such a reset therefore sends nothing more until the reset is over
(20 us is enough) and then restores alignment with the sync exchange
(interface, Host port, Alignment). A transaction that is open without an
accepted commit is discarded by any of these resets. A USB or host port reset
counts it as aborted, while a core reset clears the counters with it.

Reset cases
~~~~~~~~~~~

Every reset domain has a top-level case in tests/top/test_resets.py. It resets
that domain alone, through its bit of the domain reset register, while all four
ports receive minimum frames at line rate and 24 register reads are in flight
on the host port, and the checker then compares
every packet, every frame on the wire and every counter with the model. On a
port that a reset cuts, the frames that the reset drops are matched as lost,
and a frame cut on the wire by a transmit reset is allowed. The receive frame
and byte counters must equal the frames that the core read from each port.

The testbench places the first transfer of a port that it drives (a frame on
RXD, a byte from the USB chip) in the first cycle after the release, and the
run fails if it is not there. A port whose first transfer comes from the
design is checked for the cycle in which the transfer lands. Cycles are those
of the port's own clock, counted from the release, the first being 1.

==========  ================  ===========================================  ==============  ================================
Domain      Reset alone by    First transfer after the release             Cycle           Case
==========  ================  ===========================================  ==============  ================================
receive 0   bit 0             start of a frame on port 0 after rx_rst_n    1, byte 0 in    test_receive_reset[0]
                              rises                                        the bridge 13
receive 1   bit 1             as port 0                                    1, 13           test_receive_reset[1]
receive 2   bit 2             as port 0                                    1, 13           test_receive_reset[2]
receive 3   bit 3, and the    as port 0, and after a release that waits    1, 13           test_receive_reset[3],
            receive clock     for the clock to return                                      test_receive_clock_stop
            stopped
transmit    bit 4             the core's first write into each transmit    8 to 31         test_transmit_reset
                              bridge after tx_in_reset falls
core        bit 5             start of a frame on port 0 after its         1, 13 and 1, 4  test_core_reset
                              bridge's write side reopens, and a host
                              message offered by the USB chip after the
                              host FIFO's write side reopens
memory      bit 6             the gap record into the trace record FIFO,   2 and 7         test_memory_reset
                              and the first SDRAM command (a precharge)
USB         bit 7             a host message offered by the USB chip       1, 4            test_usb_reset
                              after usb_rst_n rises
==========  ================  ===========================================  ==============  ================================

The cycles are those of the reset run record. A receive bridge's write side
reopens three cycles after its domain's release.
The frame's first byte after the SFD then enters the bridge in cycle 13,
since preamble and SFD take eight. The USB bridge's host FIFO reopens eight
cycles after usb_rst_n rises, and the bridge reads the first byte in the fourth
cycle after that, because RXF# is sampled on the falling edge and a read turn
opens with a cycle of OE#. The record FIFO's ready flag is registered, so the
gap record is written in the second cycle, and the SDRAM controller's warm
start issues its precharge in cycle 7.

The transmit domain has no transfer that the testbench can place. The core
flushes every egress queue while a transmit bridge is in reset, so no frame is
waiting at the release, and the first write into each bridge comes with the
next frame dispatched to that port. The case checks that the frames that leave
are whole and in the model's order.

Table changes during resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of the core or USB domain requested by a message queued directly
behind a commit cannot reach the commit's write phase. The host port parses no
message while a commit waits for its window, so the reset lands after the last
word is written (test_reset_behind_commit). A board reset can reach the
window. It resets the host port, the core and the USB bridge, but not the
update engine's configuration-reset state, and a transaction then ends as
follows.

=======================================  ==================================================
Transaction at the board reset           After the board reset
=======================================  ==================================================
open, no commit accepted                 discarded, because the USB bridge reports its
                                         core side in reset until its flush ends. A later
                                         commit of it is refused (status 4).
commit accepted, window not yet closed   written again whole in one window after the
                                         core's release, before lookups reopen. The
                                         generation, cleared with the core, moves to 1.
                                         No status message is sent.
held commit accepted                     written again as above, then the window stays
                                         granted until a commit without the hold bit
window held between commits              released, as by a core reset
=======================================  ==================================================

An accepted commit ignores every message until its window closes, and only
configuration clears it. The rewrite needs nothing but the window, which the
lookup unit grants as soon as the packets in flight have drained, and after a
reset none are. A host that loses a status message to a board reset reads the
generation register and the changed words to learn the outcome. A window held
after the reset is ended by a commit without the hold bit, an empty
transaction being enough, or by a core reset through the domain reset
register, so no state of the engine needs reconfiguration to be cleared.

The board reset cases press the button at the first table write that the
testbench reports. test_board_reset_in_commit_write_phase checks that all 220
words of the commit are written again after the core's release, in its one
window, and that the generation reads 1. test_board_reset_in_held_commit does
the same for a held commit, checks that the hold cycles register counts until
an empty commit ends the hold, and reads the generation 0 before and 1 after.
test_board_reset_discards_open_transaction leaves 40 words open across the
reset and expects status 4 and the old words.

Core domain equivalence
-----------------------

Everything between the bridges runs on core_clk, so the core is checked cycle
by cycle. The core RTL with the behavioural wrappers and the napier_core
module of the image's synthesis, the netlist that is placed and routed, must
give the same value on every output bit in every core cycle when both are
given the inputs that the core saw in a top-level run. The image's synthesis
keeps napier_core as a module of its own for this, and nextpnr flattens it. The top-level testbench records those inputs and outputs, and
the bench in tb/equiv replays them on both cores and compares each with the
other and with the recording. The first differing cycle and signal is the
result. The cases and figures are in runs/equivalence.md.

The comparison starts in the cycle after the first edge that takes rst_n and
por_n low together, because flip-flops start at zero in the RTL simulation and
at their reset value in the ECP5 cell model. A register without reset can
still reach an output. The bench therefore runs two copies of both cores, one
with every uninitialized variable at zero and one at all ones, and an output
bit on which the two RTL copies differ is not compared in that cycle. The
trace record (trace_data) is such an output while no record is offered,
because the packet, fault and ECC record registers of the trace capture have
no reset.

==============================================  ===============================================
Not covered                                     Reason
==============================================  ===============================================
the bridges and every other clock domain        their outputs enter as recorded inputs
cycles before the first reset edge              the two sides start from different values
output bits that depend on unreset registers    the RTL leaves them undefined
unknown values (X)                              both sides are simulated with two states
a block RAM read of a row written on the        undefined in the device, the model returns the
same edge                                       old word and reports the event
the 36-bit block RAM output bit order           taken from yosys's mapping, not from the device
                                                (a known issue)
==============================================  ===============================================

USB FIFO bridge
---------------

The chip runs in synchronous FIFO mode. The bridge drives RD#, WR#, OE#, SIWU#
and the output data from output registers in the I/O cells (OFS1P3BX and
OFS1P3DX), clocked on the rising edge of usb_clk. It samples D, RXF# and TXE#
on the falling edge, in fabric flops next to the pins, because the flow
offers no inverted-clock input register in the I/O cell. A byte read in one
cycle is counted only if RD# was low in that cycle and RXF# was low in the
same sample, and a byte written is retired only if WR# was low and TXE# was
low, so the bridge never reads a byte twice or drops one at a FIFO boundary.

The bus is shared in turns. A read turn opens with one cycle of OE# low
before RD# falls and lasts up to 32 cycles. A write turn lasts up to 64
cycles. Two released cycles follow each turn. While both directions have
work, turns alternate, so reads get at least 32 of every 102 cycles (31%), and
more when the writes stall. The bridge testbench measured 42 to 44% with both
directions saturated (three seeds). The bridge keeps reading
while the host FIFO has at least four free entries, which covers the two bytes
that can still arrive after RD# rises. After a write turn that empties the
to-host FIFO, SIWU# is pulsed low for one cycle so the chip sends the short
packet at once.

SDRAM clock
-----------

The controller launches commands and write data from I/O registers on
mem_clk, and sdram_clk leaves through an ODDRX1F on CLKOS3. The commands leave
through OFS1P3DX and OFS1P3BX cells and the clock through the ODDRX1F, both
in the I/O cell next to the pad, so at the SDRAM pins the clock lags
the command by the PLL phase φ plus a skew s. The SDRAM figures are those of a
common 143 MHz part and are assumed, as are the FPGA and board figures.

=============================================  =========  ==========
Figure                                         Value      Source
=============================================  =========  ==========
SDRAM input setup tIS, hold tIH                1.5, 0.8   assumed
SDRAM access time tAC (CL 3), output hold tOH  5.4, 2.7   assumed
skew between the two output paths s            ±0.5       assumed
FPGA clock-to-pad delay tCO                    4.5        assumed
board trace, each way                          0.5        assumed
FPGA input register setup, hold at the pin     0.0, 1.5   assumed
=============================================  =========  ==========

All values in ns. Writes need tIS + s ≤ φ ≤ T − tIH − s, which is 2.0 to 8.7
ns at T = 10 ns. Read data reaches the FPGA pins between φ + tCO + 1.0 + tAC
and φ + T + tCO + 1.0 + tOH, which is φ + 10.9 to φ + 18.2 ns. Captured on the
mem_clk edge at 20 ns, this needs φ ≥ 3.3 ns for the hold time and φ ≤ 9.1 ns
for the setup time. The common range is 3.3 to 8.7 ns. A shift of 6 ns, three
whole VCO periods, sits in its middle with 2.7 ns to either limit and needs no
fine phase. The derivation captures each read word on the second mem_clk edge
after the SDRAM clock edge that drives it out, and the controller's read
pipeline must do the same.

Interface timing
----------------

The receive and USB input budgets depend on the clock network delay from a
PCLK pin to the I/O registers, dclk. The device database does not give it,
and nextpnr 0.11.1 reports register-to-register paths only, so it is an
assumed figure below. Every figure from a chip data sheet is assumed too,
since no part is fixed yet.

RGMII receive
~~~~~~~~~~~~~

The PHY delays RXC by about 2 ns (assumption of every RGMII budget), so at the
FPGA pins the data is valid from TsetupR before to TholdR after each RXC edge.
The IDDRX1F samples at a pin time of dclk − ddata after the edge, where ddata
is the pad-to-IDDRX1F delay. With tSU and tH the register's own setup and
hold, capture needs

−TsetupR + tSU ≤ dclk − ddata ≤ TholdR − tH.

With TsetupR = TholdR = 1.2 ns and tSU = tH = 0.3 ns (assumed), the window is
±0.9 ns. A global clock path from a PCLK pin is longer than a direct pad input,
so the margin is not shown. If the derived dclk − ddata falls outside the
window, a DELAYG with a fixed tap count on every RXD and RX_CTL input moves it
back, or the PHY's receive delay is reduced.

RGMII transmit
~~~~~~~~~~~~~~

TXC, TX_CTL and TXD leave through ODDRX1F cells on tx_clk in one bank, so TXC
is edge-aligned with the data and the PHY adds the clock delay (assumption).
The skew between them is the clock arrival difference between the I/O cells
plus the output pad mismatch, assumed under 0.3 ns, against the ±0.5 ns that
RGMII allows at the source.

USB
~~~

=====================================================  ==============  ========
Figure                                                 Value (ns)      Source
=====================================================  ==============  ========
CLKOUT period                                          16.67           chip
chip output valid after CLKOUT rises (D, RXF#, TXE#)   1.0 to 7.15     assumed
chip input setup (RD#, WR#, OE#, D), hold              8.0, 0          assumed
board trace, clock and data                            0.5 each        assumed
dclk, PCLK pin to the bridge registers                 3.0             assumed
FPGA clock-to-pad delay from an output register tCO    4.5             assumed
pad to the falling-edge input flops din                1.5             assumed
=====================================================  ==============  ========

Inputs are sampled at a chip time of 0.5 + dclk + 8.33 − din − 0.5 = 9.8 ns
after the chip's clock edge. The chip's data is valid from 7.15 to 17.67 ns,
which leaves 2.7 ns of setup and 7.8 ns of hold margin. Outputs reach the chip
at 0.5 + dclk + tCO + 0.5 = 8.5 ns and must be there 8.0 ns before the next edge
at 16.67 ns, which leaves 0.17 ns. This margin is the weakest in the design
and rests on assumed figures, so dclk and tCO must be derived from the routed
design and the chip's data sheet before the bridge is trusted at 60 MHz.

The falling-edge flops feed rising-edge logic, which leaves half a cycle
(8.33 ns) for the paths from RXF#, TXE# and D to the output registers and the
host FIFO.
