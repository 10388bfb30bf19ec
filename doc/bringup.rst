Bring-up
========

The image is built from a clean checkout with the installed open tools, packed
into one bitstream and written to the configuration flash, from which the
device boots in master SPI mode. A host on the USB FIFO chip then checks the
image, sets the PHYs, finds each port's receive delay and loads the first rule
tables. Nothing in this document has been run on a board.

Building the image
------------------

===================  ============================================================
Step                 Result
===================  ============================================================
``make synth``       build/synth/napier.json, the image's netlist, and stat.txt
``make pnr``         seeds 1 to 4 placed and routed side by side, each in
                     build/pnr/seedN, then the summary, the crossing bounds, the
                     interface budgets and the placement picture of seed 1
``make bitstream``   build/bitstream/napier.bit, seed 1 packed with
                     ``--compress --freq 38.8``, and its decode by ecpunpack
===================  ============================================================

Seed 1 is the committed seed. ``make pnr`` passes only if seed 1 and at least
one other meet every clock, and ``make bitstream`` packs seed 1's result as it
stands, never placing again. ``make release`` runs every full-size target from
a clean checkout and an empty build folder (release record).

The tools are those installed for the release run, as they report
themselves: Yosys 0.69 (git sha1 v0.69) with its built-in read_slang,
nextpnr-ecp5 0.11.1, and ecppack and ecpunpack of Project Trellis
1.4-12-ge821bcb with its database. Verilator 5.046 builds the testbenches.

Writing the flash
-----------------

build/bitstream/napier.bit is written to the serial NOR flash on bank 8 from
address 0, byte for byte, with no header or other image before it
(specification, Configuration). The release run's file has 1,325,375 bytes,
so the flash must hold at least 2 MB (16 Mbit). Any programmer that writes a
raw file to a SPI flash at an offset will do, whether it reaches the flash
through the device's JTAG port or directly. The project carries no programming
tool and no flash has been written. After the write, the device loads the
image at power-up or on PROGRAMN in about 0.27 s.

First host session
------------------

The host reaches the image through the USB chip in synchronous FIFO mode as a
byte stream, which the chip's own driver provides, and drives it with the
host library (nphost, Host over a link with send and recv). Every step below
reads or writes a register of the interface document (Registers).

#. Align the message streams with the sync exchange (interface, Host port,
   Alignment). A timeout here means no byte crosses the bridge. Check
   CLKOUT at the USB PLL input (W25) and the USB chip's FIFO mode.
#. Read the id register (0x0000). It must return 0x4E500102.
#. Read the status register (0x0001). Bit 8 (PLL lock) must be 1 and bits
   16:9 (domains in reset) all 0. Bits 7:4 show which ports have a receive
   clock.
#. Set the clock delays of every PHY, after every board reset, because
   phy_reset_n follows it. For each PHY address 0 to 3 read register 0x14 over
   MDIO, set bits 0 and 1 and write it back (PHY management, RGMII delay
   setting). The address and bits are assumed and must be taken from the PHY
   data sheet. A read whose MDIO status shows no response (bit 17) means that
   no PHY answers at that address.
#. Wait for link. Bits 3:0 of the status register rise as each PHY reports
   link up at 1000 Mb/s full duplex in its in-band status.
#. Find each port's receive delay with the sweep of host/nphost/bringup.py.
   For one port at a time it writes a tap value to the port's receive delay
   register (0x001C to 0x001F), waits for the moving bit to clear and the link
   to return, offers frames to the port, and reads the port's receive frames
   (counter 0) and FCS errors (counter 2). The taps with frames and no errors
   form the capture window, and the sweep leaves the register at the middle
   of it. The window is expected between 51 and 127 taps (Interface timing,
   RGMII receive). A core reset sets every register back to 81.
#. Load the first rule tables. Compile a rule set with ``nphost compile``,
   write its table words and commit them. Commits applied (0x002C) and the
   generation (0x0002) each rise by one, and commits refused (0x002D) stays
   at 0.
#. Read the counters. Every counter is 36 bits wide. A read of the low word
   latches bits 35:32 into the counter high register (0x000C), which the
   library's counter read takes next. The library keeps a 64-bit total of
   every counter by adding the difference from its last read modulo 2^36, so
   each counter must be read at least once every 139 s (specification,
   Statistics).

A port without traffic
----------------------

Counter c of port p is at 0x0100 + 32 x p + c. Read in this order:

======================================  ==========================================================
Reading                                 Meaning and next step
======================================  ==========================================================
status bit 4 + p (receive clock) is 0   no RXC from the PHY for 1.28 us: the PHY is in reset,
                                        unpowered or not strapped for RGMII. It also reads 0
                                        part of the time for a PHY at 10 Mb/s, whose RXC is
                                        2.5 MHz.
status bit p (link up) is 0 with the    the in-band status is not link up at 1000 Mb/s full
clock present                           duplex. Read the PHY's status over MDIO
counter 13 rises                        the port lost link, or saw a speed or duplex other than
                                        1000 Mb/s full, that many times
counter 14 is not 0                     the PHY came up at 100 Mb/s or at half duplex, which
                                        the port treats as link down
counter 2 rises with counter 0 flat     frames arrive but fail the FCS: the receive capture is
                                        outside its window. Check the PHY's receive clock delay
                                        (step 4) and sweep the receive delay again (step 6)
counter 5 rises                         frames cut by loss of link or a reset, for example
                                        while the receive delay moves
counter 7 rises                         the PHY flags receive errors (RX_ER) on the line
receive delay register (0x001C + p)     the taps set, the taps the cells hold and the moving
                                        bit. A port that stays moving stays held down
======================================  ==========================================================

If the receive side counts frames but nothing leaves the port, the transmit
frames (counter 8) and the egress drops for a full queue, a link down and a
transmit reset (counters 10 to 12) show where frames stop, and the PHY's
transmit clock delay (step 4) is the first setting to check.
