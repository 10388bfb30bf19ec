Clocks and resets
=================

The image runs on eleven clocks in eight reset domains. A PLL makes the
transmit, core and memory clocks from the 25 MHz oscillator. Each PHY supplies
its own receive clock, and a second PLL locks the bridge clock to the CLKOUT
of the USB FIFO chip. No two of these domains are timed against each other, so
every crossing is asynchronous by design and goes through one of the
synchronizers listed below.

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
usb_clk                60 MHz      USB PLL CLKOS, 1.25 ns after          USB FIFO bridge and its I/O registers
                                   usb_clkout
usb_clkout             60 MHz      chip CLKOUT on LRC_GPLL0T_IN (W25)    USB PLL reference only
osc_25m                25 MHz      oscillator on URC_GPLL0T_IN (C25)     PLL reference, board reset counter
=====================  ==========  ====================================  ==========================================

The architecture names PCLKT6_0, PCLKT6_1, PCLKT7_0 and PCLKT7_1 as the
receive clocks of ports 0 to 3 and also places ports 0 and 1 in bank 7. The
Trellis I/O database puts PCLKT6_0 and PCLKT6_1 in bank 6 and PCLKT7_0 and
PCLKT7_1 in bank 7, so the two statements cannot both hold. The database is
followed: ports 0 and 1 take the bank 7 clock pins and ports 2 and 3 the bank
6 ones, as in the table. Every clock input uses the true pin of its PCLK pair,
or the true input pin of its PLL, which tools/pinplan.py checks.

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
choice of the CLKOS3 phase is derived under Interface timing, SDRAM clock.

USB PLL
~~~~~~~

The chip's CLKOUT enters on the dedicated input of the lower right PLL and
drives nothing else, so the reference reaches the PLL without the primary
clock network. CLKOP is the feedback and CLKOS clocks the bridge, both at
60 MHz from a VCO of 600 MHz (CLKI_DIV 1, CLKFB_DIV 1, both dividers 10).

=======  ========  ======  ======  ====================================
Output   Clock     CPHASE  FPHASE  Phase
=======  ========  ======  ======  ====================================
CLKOP    feedback  9       0       aligned with CLKOUT at the PLL
CLKOS    usb_clk   9       6       six eighths of a VCO period, 1.25 ns
=======  ========  ======  ======  ====================================

Each output reaches the primary clock network through a DCCA instantiated in
clock_reset, and CLKFB is taken from the feedback output's buffer. The PLL
therefore aligns the clock on the network, not the output of the PLL, with
CLKOUT, and the network delay to the bridge's I/O registers is compensated.
nextpnr feeds CLKFB from the PLL output itself when the buffer is left to
its global promotion, which compensates nothing. It also leaves a clock
buffer's net unrouted, without an error, when no flop is clocked from it, so
the feedback clock drives the counter that qualifies the lock (Domain
resets). tools/io_timing.py checks in the routed design that CLKFB comes from
the buffer and that its route reaches the PLL. The CLKOS phase is derived
under Interface timing.

Primary clock networks
~~~~~~~~~~~~~~~~~~~~~~

Every clock reaches its loads on one of the 16 primary networks, through a
DCCA. Only the first eight networks reach block RAM clocks, PLL inputs and
logic inputs, and nextpnr 0.11.1 gives one of them to every clock with such a
load, in the order in which it handles the buffers, and leaves a clock that
finds all eight taken without a route and without an error. It handles the
buffers that it inserts itself first and the DCCAs of the RTL after them in
reverse name order. The image therefore instantiates the buffers of every
clock that needs none of the eight, and the USB PLL feedback buffer's name
sorts last, so that the eight go to the clocks that need them.

=======================  ==============  ===========================
Network                  Buffer          Loads that need the eight
=======================  ==============  ===========================
rx_clk[0..3]             nextpnr's own   receive FIFO block RAMs
tx_clk                   nextpnr's own   transmit FIFO block RAMs
core_clk                 nextpnr's own   block RAMs
mem_clk                  nextpnr's own   trace FIFO block RAMs
USB PLL feedback         RTL, last       CLKFB of the USB PLL
usb_clk                  RTL             none
sdram_clk_shifted        RTL             none
oscillator logic         RTL             none
=======================  ==============  ===========================

That is eight clocks on the eight networks, so a further clock that reaches a
block RAM, a PLL input or logic needs another to give its network up. The
main PLL takes its reference from the oscillator's PLL input pin rather than
from the oscillator's network, which would otherwise count as a ninth.
tools/io_timing.py fails a routed design in which a DCCA drives a net without
a route.

Clock constraints
~~~~~~~~~~~~~~~~~

The LPF constrains every clock at its frequency except the one below, which
tools/check_constraints.py reads from this table.

=======  ===============  =====================================================
Clock    Constrained at   Reason
=======  ===============  =====================================================
usb_clk  120 MHz          The bridge's input registers in the I/O cells run on
                          the falling edge, and nextpnr times paths from them
                          as if they started on the rising edge. At twice the
                          frequency every bridge path is held within the half
                          period that these paths really have.
=======  ===============  =====================================================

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
A receive domain is also held in reset while the receive clock monitor finds
its clock missing (rx_clk_alive[p] low), so a frame cut by a stopped RXC is
flushed and reported as cut when the clock returns. The USB domain is also
held in reset while the USB PLL is out of lock, as it is when the chip stops
CLKOUT, and for 16 cycles of the PLL's feedback clock after it locks, and the
core sees that in bit 7 of domain_in_reset. The clock and reset testbench
stops CLKOUT and checks that the USB domain alone goes into reset and leaves it
only after the PLL has locked again. It also stops one receive clock and checks
that its receive domain alone is held until the clock returns.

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
rises again at the next change. An RXC slower than 3.125 MHz (four cycles in
1.28 us) therefore reads as missing part of the time. A PHY at 10 Mb/s (RXC
2.5 MHz) has its receive domain reset every 1.6 us, and its change to 10 Mb/s
is not counted in port counter 14. rx_clk_alive[p] starts low at the board
reset and holds rx_rst_n[p] while it is low. The counter has a reset of its
own, the board reset released through a tw_sync on the receive clock, so
neither a host reset nor the hold it causes stops the toggle that ends the
hold.

Clock and reset plan
--------------------

Every clock of the image, as clock_reset and rgmii_io build it. The PLL
settings are the EHXPLLL parameters of clock_reset. Both PLLs are set with
ICP_CURRENT 12, LPF_RESISTOR 8, MFG_ENABLE_FILTEROPAMP 1 and MFG_GMCREF_SEL 2,
take their reference on the dedicated input pin of their PLL, feed back from
CLKOP, and have no phase stepping, standby or reset input in use.

=================  =========  ============================  ================================  =============  ====================
Clock              Frequency  Source                        PLL settings                      Phase          Network
=================  =========  ============================  ================================  =============  ====================
osc_25m            25 MHz     oscillator, pin C25           upper right PLL reference         reference      none, PLL pin only
osc_logic_clk      25 MHz     osc_25m through a DCCA        none                              as the pin     primary, RTL buffer
tx_clk             125 MHz    upper right PLL CLKOP         CLKI_DIV 1, CLKFB_DIV 5, VCO      0              primary, one of the
                                                            500 MHz, CLKOP_DIV 4, CPHASE 3                   eight
core_clk           50 MHz     upper right PLL CLKOS         CLKOS_DIV 10, CPHASE 9            0              primary, one of the
                                                                                                             eight
mem_clk            100 MHz    upper right PLL CLKOS2        CLKOS2_DIV 5, CPHASE 4            0              primary, one of the
                                                                                                             eight
sdram_clk_shifted  100 MHz    upper right PLL CLKOS3        CLKOS3_DIV 5, CPHASE 7            6 ns after     primary, RTL buffer
                                                                                              mem_clk
usb_clkout         60 MHz     USB chip CLKOUT, pin W25      lower right PLL reference         reference      none, PLL pin only
USB PLL feedback   60 MHz     lower right PLL CLKOP         CLKI_DIV 1, CLKFB_DIV 1, VCO      aligned with   primary, RTL buffer,
                                                            600 MHz, CLKOP_DIV 10, CPHASE 9   usb_clkout     one of the eight
usb_clk            60 MHz     lower right PLL CLKOS         CLKOS_DIV 10, CPHASE 9, FPHASE 6  1.25 ns after  primary, RTL buffer
                                                                                              feedback
rx_clk[0..3]       125 MHz    PHY RXC, pins N6, K4, H2, H3  none                              PHY's, RXC     primary, one of the
                                                                                              delayed        eight
=================  =========  ============================  ================================  =============  ====================

nextpnr chooses the number of each primary network and writes it in its log
(``routing clock net ... using global``). In the third routed run of the I/O
timing record the RTL buffers took networks 7 to 10 and core_clk network 6.

Every reset of the image, with its source and the synchronizer that releases
it. Every reset is asserted asynchronously and released on the clock that it
resets.

=================  ====================================  ==============================  ===============================
Reset              Asserted by                           Released through                Released
=================  ====================================  ==============================  ===============================
board reset        PLL out of lock, button_n low         tw_sync on osc_logic_clk, then  first, 2^16 oscillator cycles
(board_ready)                                            a 2^16-cycle counter            after lock and button
phy_reset_n        board reset                           board_ready itself              with board_ready
rx_rst_n[p]        board reset, host request bit p,      tw_sync on rx_clk[p]            2 receive cycles after
                   receive clock p missing                                               board_ready, once the monitor
                                                                                         sees RXC run
tx_rst_n           board reset, host request bit 4       tw_sync on tx_clk               2 tx_clk cycles after
                                                                                         board_ready
mem_rst_n          board reset, host request bit 6       tw_sync on mem_clk              2 mem_clk cycles after
                                                                                         board_ready
core_rst_n         board reset, host request bit 5       tw_sync on core_clk             2 core cycles after
                                                                                         board_ready
core_por_n         board reset                           tw_sync on core_clk             with core_rst_n at board reset
core_config_rst_n  configuration only                    tw_sync on core_clk             with core_rst_n after the first
                                                                                         board reset, never again
usb_rst_n          board reset, host request bit 7, USB  tw_sync on usb_clk, after 16    2 usb_clk cycles after
                   PLL out of lock                       feedback cycles of lock         board_ready and the USB lock
=================  ====================================  ==============================  ===============================

All domain resets start their release from the same rising edge of
board_ready, so the transmit domain leaves reset first (16 ns), then memory
(20 ns), USB (33 ns, or later while the USB PLL is still locking) and the core
(40 ns). A receive domain leaves last, once the clock monitor has seen its RXC
run (about 140 ns). Apart from that wait no domain waits for another, because
every crossing stops and flushes while either side is in reset (Bridge FIFO
flush). A host request (Domain resets) releases one domain alone, through the
same synchronizer, after its stretch.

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
core to rx_clk[p]        receive clock missing       rx_clk_alive[p], registered, asserted
                                                     asynchronously, released through tw_sync
                                                     in the receive domain
all to core              domain in reset             tw_sync per bit, each bit a slow level
PLL to core              lock                        tw_sync, slow level
USB PLL feedback to      lock qualifier              asserted asynchronously, released through
usb_clk                                              tw_sync in the USB domain
rx_clk[p] to core        clock alive toggle          tw_sync, one bit changing every 4 receive
                                                     cycles (32 ns, 1.6 core cycles)
core to rx_clk[p]        receive delay hold          tw_sync in the receive MAC, a level held
                                                     for at least 272 core cycles (Receive
                                                     delay)
core to delay cells      DIRECTION, MOVE, LOADN      none, the DELAYF cells take them without a
                                                     clock and only while the port is held;
                                                     DIRECTION settles 2 core cycles before
                                                     MOVE rises, and MOVE is high for 4
                                                     (Receive delay)
mdio pin to core         MDIO read data              tw_sync, taken 400 ns after MDC rises,
                                                     away from every change of a PHY within
                                                     its delay (PHY management)
=======================  ==========================  ============================================

Multi-bit values cross only as Gray codes. A Gray pointer or flush state is
seen correctly as long as the skew between its bits, from the source flops to
the first stage, stays under one destination period.

Every level that crosses leaves a flip-flop and reaches the first stage with
no logic between, because a gate over several flops can pulse when two of
them change together and the far clock can take the pulse. tools/sync_inputs.py
checks this on the image's synthesis in ``make synth``. It traces the D input
of every tw_sync and mac_sync first stage to its driver and fails unless that
is a flip-flop, an I/O register, a constant, a PLL or clock buffer output, or
a pin.

nextpnr reports the longest path between every pair of clocks, which bounds
every crossing of that pair. tools/crossings.py compares each with one period
of the faster clock, as constrained, so pairs with usb_clk are held to
8.33 ns. The figures below come from the committed seed of the release 1.2
run (release 1.2 record).

==================  =================  ==========  ==========
From                To                 Longest     Bound
==================  =================  ==========  ==========
core_clk            mem_clk            6.63 ns     10.00 ns
core_clk            rx_clk[0..3]       5.23 ns     8.00 ns
core_clk            tx_clk             1.91 ns     8.00 ns
core_clk            usb_clk            1.97 ns     8.33 ns
mem_clk             core_clk           1.59 ns     10.00 ns
rx_clk[0..3]        core_clk           1.83 ns     8.00 ns
tx_clk              core_clk           1.36 ns     8.00 ns
usb_clk             core_clk           1.30 ns     8.33 ns
USB PLL feedback    usb_clk            2.59 ns     8.33 ns
osc_25m             rx_clk[0..3]       7.05 ns     8.00 ns
osc_25m             tx_clk             5.65 ns     8.00 ns
osc_25m             mem_clk            7.07 ns     10.00 ns
osc_25m             core_clk           6.81 ns     20.00 ns
osc_25m             usb_clk            2.79 ns     8.33 ns
==================  =================  ==========  ==========

Every pair is within its bound. The paths from the oscillator domain carry
the board reset release, which is asserted asynchronously and released
through a synchronizer in each domain. The path from the USB PLL feedback to
usb_clk is the release of the USB domain reset after the PLL has locked. In
nextpnr's reports the oscillator domain is named clocks.osc_logic_clk, after
its clock buffer. The longest core_clk to mem_clk path is core_por_n into the
asynchronous reset of the trace FIFO's power-on reset synchronizer.

Each core_clk to rx_clk pair holds the receive hold of its port (the MAC's
hold flop to its synchronizer), the clock monitor's rx_clk_alive into the
port's reset synchronizer, and the DIRECTION and MOVE inputs of the port's
delay cells, which nextpnr times against the clock of their I/O cell. On the
committed seed the longest path of every such pair is a DIRECTION or MOVE
net, 4.47 to 5.23 ns, so these bound the other two from above. The cells take
DIRECTION and MOVE without that clock, while the port is held, so they need
no bound of their own.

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
every frame that begins on the wire while the bridge is stopped, except one
whose first byte arrives in the cycle after the flush ends, which is counted
as an overflow. The good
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
on the falling edge, in the input registers of the same I/O cells. These
registers are written as falling-edge flops with the syn_useioff attribute,
which nextpnr places in the I/O cell with an inverted clock. They share the
reset of the output registers, because an I/O cell has a single one. A byte
read in one cycle is counted only if RD# was low in that cycle and RXF# was low
in the same sample, and a byte written is retired only if WR# was low and TXE#
was low, so the bridge never reads a byte twice or drops one at a FIFO
boundary.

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

Interface timing
----------------

Every external interface but MDIO is registered in the I/O cells, so its pin
timing depends on cell delays and clock network delays and on no fabric route.
The budgets below take their figures from three sources.

=========  =================================================================
Source     Figures
=========  =================================================================
routed     the structure of the routed design (which register sits in which
           I/O cell and on which clock, PLL phases and feedback, input delay
           taps), the fabric routes of MDC and MDIO, and the Fmax of usb_clk
device     delays of the I/O buffers, I/O registers and slices of speed grade
           7 from the Trellis timing database, minimum and maximum
assumed    the table below, each standing for a data sheet figure of a part
           not yet chosen, or for a clock network delay that neither the
           database nor nextpnr gives
=========  =================================================================

nextpnr 0.11.1 reports no pad or I/O cell delay. Its timing report holds the
routed delays of fabric nets, a fixed 0.5 ns clock-to-output and 0.1 ns setup
for every I/O cell register, and zero delay on the primary clock network.
tools/io_timing.py reads the routed design and nextpnr's report of one run,
the database in place and the table below, checks the structure, computes
every margin listed under Results and fails on a negative margin or a figure
that it cannot find. All values are in ns, and times are measured from the
clock edge named in each derivation.

Assumed figures
~~~~~~~~~~~~~~~

=====================  ====================================================  ========  ========  ==============================================
Symbol                 Figure                                                Min (ns)  Max (ns)  Stands for
=====================  ====================================================  ========  ========  ==============================================
t_board                board trace, each way, SDRAM and USB signals          0.5       0.5       the board layout
t_board_mdio           board trace, each way, MDC and MDIO                   0.5       2.0       the board layout
t_chip_valid           USB chip output valid after CLKOUT rises (D, RXF#,    1.0       7.15      the chip's CLKOUT to RXF#, TXE# and read data
                       TXE#)                                                                     (FT232H class)
t_chip_setup           USB chip input setup before CLKOUT rises (RD#, WR#,   8.0       8.0       the chip's RD#, WR#, OE# and write data setup
                       OE#, D)
t_chip_hold            USB chip input hold after CLKOUT rises                0.0       0.0       the chip's input hold times
t_pll_residual         USB PLL residual: reference route less the feedback   -0.5      0.5       the FPGA data sheet's PLL static phase offset
                       tap route, network skew between the tap and the                           and primary clock skew
                       bridge's I/O cells, static phase offset
t_pclk_network         PCLK pin buffer to an I/O register clock through the  1.6       2.6       the FPGA data sheet's primary clock delay from
                       primary clock network                                                     a PCLK pin (tCO less the I/O cell's own delay)
t_delay_step           DELAYF delay per tap                                  0.025     0.025     the FPGA data sheet's input delay step
t_buffer_setting       output pad buffer of a pin whose drive and slew are   -1.0      1.0       the FPGA data sheet's output delay adders for
                       not 8 mA and slow, less the database's figure                             drive and slew
t_rgmii_setup          RXD and RX_CTL valid before RXC at the FPGA pins      1.2       1.2       RGMII TsetupR with the PHY's internal delay
t_rgmii_hold           RXD and RX_CTL valid after RXC at the FPGA pins       1.2       1.2       RGMII TholdR with the PHY's internal delay
t_sdram_skew           mem_clk network less sdram_clk_shifted network at     -0.5      0.5       primary clock skew between two PLL outputs
                       their I/O cells
t_sdram_is             SDRAM input setup                                     1.5       1.5       SDRAM tIS (143 MHz part)
t_sdram_ih             SDRAM input hold                                      0.8       0.8       SDRAM tIH
t_sdram_ac             SDRAM access time from the clock                      5.4       5.4       SDRAM tAC at CL 3
t_sdram_oh             SDRAM output hold after the next clock                2.7       2.7       SDRAM tOH
t_phy_out              PHY MDIO output delay after MDC rises                 0.0       300.0     the clause 22 limit, for the PHY's own figure
t_mdio_setup_hold      MDIO setup and hold at the PHY                        10.0      10.0      the clause 22 requirement
=====================  ====================================================  ========  ========  ==============================================

RGMII receive
~~~~~~~~~~~~~

The PHY delays RXC by about 2 ns (assumption of every RGMII budget), so at the
FPGA pins RXD and RX_CTL are valid from t_rgmii_setup before to t_rgmii_hold
after each RXC edge. RXC reaches the IDDRX1F cells through the primary clock
network, dclk = pad + t_pclk_network after the pin, while the data reaches
them through its pad buffer and a DELAYF of n taps, pad + n t_delay_step. With
s the clock arrival less the data arrival, capture needs

−t_rgmii_setup + tSU ≤ s ≤ t_rgmii_hold − tH,

which is −0.847 to 0.985 with the IDDRX1F setup and hold of 0.353 and 0.215.
The pad buffers of clock and data (LVCMOS25, 0.857 to 0.940) differ by up to
0.083 either way. Without the delay s lies between 1.52 and 2.68, past the
hold limit. The data is therefore delayed by about the middle of
t_pclk_network, n = 81 taps (2.025 ns), the value that configuration and a
board reset load (MAC, Receive delay), which gives s from −0.508 to 0.658.
The capture holds for any t_pclk_network from 1.26 to 2.93, which contains
the assumed 1.6 to 2.6 with 0.34 of setup margin and 0.33 of hold margin.

In general the capture holds while the data delay d = n t_delay_step lies
between t_pclk_network − 0.902 and t_pclk_network + 0.764, a window 1.666 wide
whose middle is 0.069 below t_pclk_network. The delay cell has taps 0 to 127.
Its step of 25 ps is itself an assumption, and it varies with process, voltage
and temperature. Taking a spread of 20 to 30 ps (assumption, no data sheet at
hand), the fixed 81 taps cover less than the assumed clock network range:

==========  ==============  ====================  ======================  ============
Tap step    81 taps         t_pclk_network        Taps for the middle of  Taps 0 to
                            covered by 81 taps    the window, at 1.6 and  127
                                                  at 2.6
==========  ==============  ====================  ======================  ============
20 ps       1.620           0.86 to 2.52          77 and 127              0 to 2.54
25 ps       2.025           1.26 to 2.93          61 and 101              0 to 3.18
30 ps       2.430           1.67 to 3.33          51 and 84               0 to 3.81
==========  ==============  ====================  ======================  ============

Over the whole spread the 81 taps hold for t_pclk_network from 1.67 to 2.52
only. The receive delay registers (0x001C to 0x001F) move each port's taps
while the link is held (MAC, Receive delay), so the delay is found on the
board by a sweep. For any t_pclk_network from 1.6 to 2.6 and any step from 20
to 30 ps, the middle of the window lies between 51 and 127 taps, which is 81
less 30 to 81 plus 46, inside the cell's range, and the window is at least 55
taps wide (27 taps either side at 30 ps), so a sweep from 81 down to 51 and up
to 127 finds the capture window of every port. A clock network delay beyond
2.6 at the slowest step puts the middle of its window beyond 127 taps.

RGMII transmit
~~~~~~~~~~~~~~

TXC, TX_CTL and TXD leave through ODDRX1F cells on tx_clk in one bank, so TXC
is edge-aligned with the data and the PHY adds the clock delay (assumption).
The database gives the same clock-to-pad delay to every pin within 0.006, so
the skew between them is the clock arrival difference between the I/O cells,
assumed under 0.3 against the ±0.5 that RGMII allows at the source.

USB
~~~

The bridge clock reaches its I/O registers c after CLKOUT rises at the chip,
with c = t_board + pad + t_pll_residual + φ, where pad is the CLKOUT pad buffer
(LVCMOS33, 0.956 to 1.055) and φ the CLKOS phase. The output registers launch
on the rising edge, and the chip takes RD#, WR#, OE#, SIWU# and D at its next
CLKOUT edge. The input registers take D, RXF# and TXE# on the falling edge,
half a period after the bridge's rising edge. With the I/O register figures
of the database (clock-to-pad 1.109 + 1.903 to 2.433, input setup 0.378 and
hold 0.285 behind the pad buffer) the four limits on c are

=======================  ================================  =========
Limit                    Condition                         c
=======================  ================================  =========
output setup at chip     c + 3.542 + 0.5 ≤ 16.667 − 8.0    ≤ 4.625
output enable at chip    c + 3.681 + 0.5 ≤ 16.667 − 8.0    ≤ 4.486
output hold at chip      c + 3.012 + 0.5 ≥ 0               ≥ −3.512
input setup, falling     c + 8.333 ≥ 7.15 + 0.5 + 1.433    ≥ 0.750
input hold, falling      c + 8.333 + 0.285 ≤ 19.123        ≤ 10.505
=======================  ================================  =========

so c must lie between 0.750 and 4.486, whose middle is 2.62. Without φ, c runs
from 0.96 to 2.06, and a phase of six eighths of a VCO period (φ = 1.25) moves
it to 2.21 to 3.31. The output setup then keeps 1.32 and the input setup
1.46, the other limits more.

The data enable is the tristate register of each D pin's I/O cell. It rises on
the same edge as WR# in the first cycle of a write turn, so a released pin is
driven 0.898 + 2.783 = 3.681 after that edge at the latest (tristate register
to PADDT, then PADDT to the pad), 0.139 later than the data, and the first
byte of a write turn keeps 1.18 of setup at the chip.

The falling-edge input registers leave half a period, 8.33 ns, to the logic
behind them. nextpnr times them as rising-edge registers, so usb_clk is
constrained at 120 MHz (Clock constraints), and its routed Fmax bounds those
paths.

The bridge without the USB PLL clocked its registers from CLKOUT through the
primary clock network, c = 0.5 + pad + t_pclk_network, from 3.06 to 4.16 on
the figures above. Its fabric input flops added up to 1.44 of routing in an
earlier routed image of that design, and its output setup kept 0.17 on the
figures then assumed (4.5 clock-to-pad, 3.0 clock network).

SDRAM clock
~~~~~~~~~~~

The controller launches commands and write data from output registers in the
I/O cells on mem_clk, and sdram_clk leaves through an ODDRX1F on CLKOS3, φ
after mem_clk. Read data is taken by the input registers of the same I/O
cells (IFS1P3DX) on the second mem_clk edge after the SDRAM clock edge that
drives it out, and the output enable of every DQ pin is the tristate register
of its I/O cell. Times below are measured from a mem_clk edge at the I/O
cells. The SDRAM clock leaves the pin between φ − 0.5 + 2.764 and
φ + 0.5 + 3.298 (skew, ODDRX1F and pad buffer), commands and data leave
3.012 to 3.542 after the edge, and a released pin is driven again 3.681 after
the enable register's edge at the latest. Both board traces are equal, so
they cancel in the write checks.

================================  ====================================  ===============
Check                             Condition on φ                        Holds for φ
================================  ====================================  ===============
command and write data setup      φ − 0.5 + 2.764 − 3.542 ≥ 1.5         ≥ 2.78
first write word, enable setup    φ − 0.5 + 2.764 − 3.681 ≥ 1.5         ≥ 2.92
command and write data hold       10 + 3.012 − φ − 0.5 − 3.298 ≥ 0.8    ≤ 8.41
read data setup                   φ + 0.5 + 3.298 + 0.5 + 5.4 + 0.5     ≤ 8.37
                                  + 1.055 + 0.378 ≤ 20
read data hold                    φ − 0.5 + 2.764 + 0.5 + 10 + 2.7      ≥ 3.37
                                  + 0.5 + 0.956 ≥ 20.285
================================  ====================================  ===============

The common range is 3.37 to 8.37. A shift of 6 ns, three whole VCO periods,
lies in it with 2.37 to the read setup limit and 2.63 to the read hold limit,
and needs no fine phase. The controller's read pipeline captures on the same
edge. With the enable in a fabric flop, as before, the first word of a write
burst kept 0.49, because the enable reached the pins through 3.49 of fabric
routing in an earlier routed image of that design.

Results
~~~~~~~

tools/io_timing.py on the committed seed of the release 1.2 run (release 1.2
record).

======================================  ===========================  ==========
Interface                               Check                        Margin
======================================  ===========================  ==========
USB, D, RXF#, TXE#                      setup at the falling edge    1.46 ns
USB, D, RXF#, TXE#                      hold at the falling edge     7.20 ns
USB, RD#, WR#, OE#, SIWU#, D            setup at the chip            1.32 ns
USB, first write byte                   setup behind the enable      1.18 ns
USB, RD#, WR#, OE#, SIWU#, D            hold at the chip             5.72 ns
USB, input register to bridge logic     within half a period         1.89 ns
SDRAM, commands and write data          setup at the SDRAM           3.22 ns
SDRAM, first write word                 setup behind the enable      3.08 ns
SDRAM, commands and write data          hold at the SDRAM            2.41 ns
SDRAM, read data                        setup at the capture edge    2.37 ns
SDRAM, read data                        hold at the capture edge     2.63 ns
RGMII 0 to 3, RXD and RX_CTL            setup at the IDDRX1F         0.34 ns
RGMII 0 to 3, RXD and RX_CTL            hold at the IDDRX1F          0.33 ns
MDIO, write                             setup at the PHY             222.05 ns
MDIO, write                             hold at the PHY              226.06 ns
MDIO, read                              setup at the sample          81.60 ns
MDIO, read                              hold at the sample           92.89 ns
======================================  ===========================  ==========

The routed design gives the USB PLL's CLKOS phase (1.25 ns after the
feedback), the SDRAM clock's 6 ns after mem_clk and 81 taps on every receive
input. The fabric routes of MDC and MDIO add the flop's clock-to-output and
the route to the pad, 5.71 to 5.88 ns for MDC and 5.44 to 5.60 ns for MDIO
data. nextpnr leaves the net from the MDIO enable flop to its inverter out of
its report, so the enable is bounded by the longest path from core_clk to any
pin, 9.95 ns. The route from the MDIO pad to the first synchronizer stage is
4.74 ns, and usb_clk reached 155.2 MHz against its 120 MHz constraint.
