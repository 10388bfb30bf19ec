The image uses 129 pins in five banks. The PHYs and their management lines
sit at 2.5 V in banks 6 and 7 on the left edge, the SDRAM and the USB FIFO
chip at 3.3 V in banks 2 and 3 on the right, and the button and the LEDs at
3.3 V in bank 1. tools/pinplan.py checks the plan against the Trellis I/O
database and writes the LPF and the tables below from constraints/pins.csv
(pins), constraints/io_settings.csv (drive, slew and pull of each class of
pin, with its reason and board connection) and constraints/banks.csv (VCCIO).

Every pin sets its pull, and every pin that drives sets its slew. nextpnr
0.11.1 writes the drive of 3.3 V pins only and warns "Trellis limitation:
DRIVE can only be set on 3V3 IO pins" on any other, so the 2.5 V outputs
carry no drive setting and the plan rejects one. It leaves their drive bits
clear, which the bitstream database maps to none of its drive values, and the
interface budgets give those pins an assumed spread (Interface timing,
Assumed figures). No pin has on-die termination. nextpnr accepts TERMINATION
only in banks at 1.35 to 1.8 V and stops with "TERMINATION is not supported
with Vcc = 3V3" on any setting, OFF included, so the LPF carries none and
every line that needs termination gets it on the board. nextpnr turns the
input hysteresis on by itself for every input and bidirectional pin.

nextpnr also accepts values that the bitstream cannot hold (PULLMODE=KEEPER,
SLEWRATE=MED, DRIVE=6) and writes them into the configuration, where ecppack
stops. tools/pinplan.py therefore checks every value against the PIO settings
of the Trellis tile database. tests/flow/test_pin_settings.py places every pin
of the plan in a small design with the image's ports, packs the configuration
with ecppack, decodes it again with ecpunpack, and checks that each pin's
drive, slew and pull are those of the plan in both, the decoded form omitting
the cleared values (slow, pull-down).

Banks and unused balls
~~~~~~~~~~~~~~~~~~~~~~

nextpnr derives each bank's VCCIO from the I/O standards placed in it and
writes it only for the banks that hold a pin. It writes no setting for a ball
that holds no pin, so its bits stay clear. The Trellis database reads cleared
bits as no input or output buffer (BASE_TYPE NONE) with the pull-down on, and
ecpunpack decodes the 71 unused balls of banks 1, 2, 3, 6 and 7 of the test
design so (top-edge balls show CLAMP OFF besides). The device's behaviour in
that state is not in any document on this machine, so the board must not
drive an unused ball. Banks 0 and 4 hold no signal.

Bank 8 holds the configuration port and no signal of the image. The board
connects a serial NOR flash to it for a master SPI boot (specification,
Configuration): chip select to CSSPIN (AA2), flash data input to MOSI (AE2),
flash data output to MISO (AD2), and the flash clock to the dedicated
configuration clock pin, which the Trellis I/O database does not list, so its
ball comes from the package pinout. Boot uses the standard read command on
one data line, so the flash's write-protect and hold inputs are pulled high
on the board. The mode pins are strapped for master SPI and bank 8's VCCIO is
that of the flash (3.3 V assumed). Both depend on parts not chosen here.

.. include:: interface_pin_tables.rst
