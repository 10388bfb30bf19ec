PHY management
--------------

The MDIO master (mdio_master) manages the four PHYs over the IEEE 802.3
clause 22 interface. It sits in the core domain beside the host port and runs
on core_clk. MDC is the output of a register that a phase counter sets and
clears, so the design has no divided clock for it. Only the MDIO pad cell (a
BB) lies outside the core, in napier_top. The host starts a transfer by
writing the MDIO command register and polls the MDIO status register until
busy clears. The requirements name no PHY part and no PHY addresses, so the
board is assumed to strap the PHY of port p to address p (0 to 3).

Frame
~~~~~

Every transfer is one clause 22 frame, most significant bit first, followed
by one idle bit.

================  ====  ================================================
Field             Bits  Driven by
================  ====  ================================================
preamble          32    master, all ones
start             2     master, 01
opcode            2     master, 10 read or 01 write
PHY address       5     master
register address  5     master
turnaround        2     master (10) in a write. In a read, nobody for the
                        first bit and the PHY (0) for the second.
data              16    master in a write, PHY in a read
idle              1     nobody, MDC stays low
================  ====  ================================================

A bit lasts 24 core cycles. MDC is low for the first 12 and high for the last
12, and the master changes MDIO on the core_clk edge that lowers MDC. A
transfer takes 65 bits (31.2 us). The idle bit keeps the master from driving
until the PHY has released the bus after a read, which a PHY may do up to
300 ns after the last rising edge of MDC, while the next falling edge comes
after 240 ns.

A command is taken only while the master is idle. A command written while
busy is set, or with opcode 0 or 3, is ignored. Busy is set two core cycles
after the command register is written, so every later status read shows it.
The read data in the status register changes only at the end of a read.

The master samples the second turnaround bit of a read. A PHY drives it low,
so a high bit means that no PHY has the address. The status then shows no
response, and the data reads 0xFFFF from the pull-up. The board must carry
an external pull-up on MDIO (assumed), because the weak pull-up of the FPGA
pin cannot be relied on to raise a loaded bus within a bit.

MDC
~~~

MDC runs at 50 MHz / 24 = 2.083 MHz, 17% below the 2.5 MHz limit of clause 22,
and is high and low for 240 ns each against the 160 ns minimum. The pad
buffer has equal rising and falling delays in the device database, so the
pin keeps these times. MDC rests low between transfers, which clause 22
allows. MDC and MDIO leave core registers on the same core_clk edge, so the PHY
sees MDIO settle 240 ns before the rising edge of MDC and hold for 240 ns after
it, less the difference between the two paths to the pins and across the
board, against the 10 ns setup and hold of clause 22.

Read sampling
~~~~~~~~~~~~~

MDIO enters the core through a two-stage tw_sync. The first stage takes the
pin 20 core cycles (400 ns) after the core_clk edge that raises MDC, which is
8 cycles into the low half of the next bit, and the master takes the bit from
the second stage one cycle later. The PHY drives each bit after a rising edge
of MDC, and the bit must be in the first stage by 400 ns and stay there until
the PHY's next change after the following rising edge at 480 ns.

A read bit reaches the first stage after the MDC path to the PHY, the PHY's
output delay and the MDIO path back. The paths in the FPGA are the flop's
clock-to-output, the fabric route and the pad buffer on the way out, and the
pad buffer and the fabric route on the way in. The routes come from the
routed design, the cell delays from the device database, and the board
traces (0.5 to 2.0 ns each way) and the PHY's output delay (up to the 300 ns
of clause 22) are assumed (Clocks and resets, Interface timing). Every
setup and hold margin of MDC and MDIO is listed there under Results, from
tools/io_timing.py on the committed seed. The synchronizer covers a bus that
changes at other times, such as a PHY outside its delay or no PHY at all. The
unit testbench places the sample point exactly: with no board delays, a PHY
output that settles 399 ns after the MDC edge is read right and one that
settles at 401 ns is not (MDIO run record).

RGMII delay setting
~~~~~~~~~~~~~~~~~~~

Every RGMII budget assumes that the PHY delays the clock in both directions
(Interface timing). On most PHYs that delay is enabled in a vendor-specific
register (clause 22 registers 16 to 31). The register is assumed at address
0x14 with bit 0 enabling the receive clock delay and bit 1 the transmit clock
delay, both clear at reset. The host must set both bits on every PHY after
each board reset, since phy_reset_n follows the board reset, and before it
relies on the receive and transmit timing. The address and bits must be
taken from the data sheet of the part once it is chosen.

Reset
~~~~~

A reset of the core domain (the board reset, or bit 5 of the domain reset
register) clears the master asynchronously. MDC falls at once and MDIO is
released, and busy, no response and the read data clear. A high phase of MDC
that the reset cuts is shorter than the 160 ns of clause 22, which does not
matter to the PHY because a PHY acts on the rising edge. A reset of the host
port (bit 8) leaves the master running.

A PHY that had seen the start bits keeps its place in the cut frame and goes
on at the next rising edge of MDC. The first transfer after every reset of
the core domain therefore begins with 32 extra bits in which MDC runs and
MDIO is released, so the pull-up gives ones. A frame has at most 31 bits left
once its start bits have begun, so these bits finish any cut frame, and a PHY
that was driving read data drives the rest into a released bus. The normal
preamble then follows and every PHY starts the new frame. This first
transfer takes 97 bits (46.6 us).

A cut frame is finished with ones in every bit that was not sent.

=====================================  ==========================================
Reset during                           Outcome at the PHYs
=====================================  ==========================================
preamble or the extra bits             nothing
a read, after its preamble             the opcode becomes 11, or a PHY sends
                                       read data into the released bus and no
                                       register changes (a register that clears
                                       on a read loses its value)
a write, start bits or first opcode    opcode 11, or 01 to PHY 31, so nothing
bit                                    changes on a board with PHYs at 0 to 3
a write, PHY address                   0xFFFF is written to register 31 of the
                                       PHY at the address with its unsent low
                                       bits set, which can be PHY 1 or 3
a write, register address              0xFFFF is written to the register of the
                                       addressed PHY with its unsent low bits set
a write, turnaround or data            the register is written with the data
                                       sent and ones in the data bits not sent
=====================================  ==========================================

The turnaround of a write completed in this way reads 11 unless the cut fell
in the data, so a PHY that checks the turnaround refuses every such write
except one cut in its data. The testbench PHY model does not check it.

To avoid these writes, the host waits for busy to clear before it requests a
core reset. After a core reset that cut a write, the PHY registers are
unknown and must be written again, the RGMII delay setting included.

Verification
~~~~~~~~~~~~

The unit testbench (tests/unit/mdio) runs the master against four clause 22
PHY models with different output delays, 200 random transfers a seed on three
seeds, and resets in the extra bits, the preamble, the start bits, the PHY
address, the turnaround, the read data, the write data and the last bit. It
checks the MDC period and high and low times, setup and hold at the PHYs,
bus contention, the number of MDC edges of every transfer and every register
against a reference. The top-level cases (tests/top/test_mdio.py) use the
same PHY model at addresses 0 to 3 and reach it through the host port with
nphost, with line-rate traffic on all four ports in the first case and core
resets in a write's data, a write's preamble and a read's data in the second.
