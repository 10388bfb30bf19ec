# Top-level testbench

The testbench runs the whole image, `napier_top` with the behavioural technology wrappers and the
ECP5 primitive models of `sim/ecp5_models.sv`, in Verilator with `--timing`. The PLL model makes
the transmit, core and memory clocks from the 25 MHz oscillator. The oscillator, the four receive
clocks and the USB chip clock are driven from C++ (`tb_main.cpp`), which also holds the PHY
models, the transmit monitors and the USB chip model. `tb_top.sv` wraps the image, resolves the
USB data bus, places the SDRAM model behind the memory pins and reports every packet taken by
the dispatcher through DPI.

The simulator is a separate process stepped by the Python test over a pipe, so the test uses
`nphost.device.Host` on the USB port exactly as a real host would, and the run is repeatable:
simulated time moves only when the test asks for it. `tests/top/harness.py` holds the Python side
and the checks against `npmodel`, and `tests/top/test_top.py` the cases.

## Build

`tb/top/build.sh [overlay folder]` builds the simulator into `build/tbtop/obj-KEY` and prints its
path. KEY is a hash of the Verilator version, every RTL file of `RTL_SIM` in `syn/files.mk` and the
testbench files, so an unchanged tree reuses the last build. A fresh build takes about 20 s on
three cores. Files in the overlay folder (or `TBTOP_OVERLAY`) replace the RTL files of the same
name. This is for trying a fix to a file of another unit and is never used by `make test`.

The board reset hold of 2^16 oscillator cycles is cut short by forcing the hold counter once it
has started, which saves 2.6 ms of simulated time per run.

## Models

| Model | Behaviour |
|---|---|
| receive PHY | RGMII with the clock delay inside the PHY, so every data change lies midway between two RXC edges; 125 MHz with its own offset, moving linearly between two values within ±100 ppm; preamble of seven 0x55 and the SFD; frames as given, with their FCS; at least 12 byte times of gap; in-band status 0xD (link, 1000 Mb/s, full duplex) between frames, 0x0 while the link is down; link loss and clock stop on command, at once or 30 bytes into the next frame |
| transmit monitor | samples TXD and TX_CTL on both TXC edges, checks seven 0x55, the SFD, TX_ER never set, the FCS and a gap of at least 12 byte times, and writes every frame with its port and start time |
| USB chip | synchronous 245 FIFO mode at 60 MHz (offset on command): RXF#, TXE# and D change 5 ns after CLKOUT rises; a byte is read on a rising edge with RD# and OE# low while RXF# is low, and written with WR# low while TXE# is low; D is driven only while OE# is low; random stalls of RXF# and TXE# on command; reports RD# without OE#, a read of an empty FIFO and both sides driving the bus |
| SDRAM | `sdram_model` of the SDRAM unit tests (256 Mbit x32, CAS latency 3, burst of eight), which checks every command timing, setup and hold at its pins, the initialization sequence and the refresh interval; the board adds 4.5 ns of clock-to-pad and 0.5 ns of trace to every FPGA output, the clock pin included, and 0.5 ns to the read data; any timing fault of the model, bus contention at either end or a lost clock edge ends the run with an error |
| dispatch probe | every packet taken by the dispatcher: time, ingress port, length, domain, sequence, head cell, path, egress port, rule, error, no match, generation, engine results, parse flags |
| answer probe | the tag of every host return or discard as the reorder takes it |

## Command protocol

Each command is one line on the simulator's standard input and is answered by one line. Times are
in picoseconds.

| Command | Action |
|---|---|
| `run T` | runs to time T; answers `ok TIME ERRORS HEX`, HEX being the bytes the device sent to the host (`-` for none) |
| `usb HEX` | bytes from the host into the chip |
| `frame P T E HEX` | queues a frame (with its FCS) on port P, not sent before time T; E is the frame byte sent with RX_ER, or -1 |
| `load PATH` | a file of `frame` lines |
| `ppm WHICH START END RAMP` | frequency offset of port 0 to 3, `osc` or `usb`, moving from START to END over RAMP |
| `phase P T` | first receive clock edge of port P |
| `link P 0/1`, `clock P 0/1` | link down or up, receive clock stopped or running |
| `cut P link/clock` | loses the link or the clock 30 bytes into the next frame of port P |
| `usbgap R W` | chance per cycle of a stall of RXF# (R) or TXE# (W) |
| `status` | frames queued and frames transmitted per port, chip buffer, errors, core cycles, frame-store cells free and in flight |
| `quit` | closes the output files |

The output folder (`--out`) receives `rx.txt` (every frame sent, with its outcome), `tx.txt`,
`dispatch.txt`, `events.txt` (table writes, write-backs, ingress aborts, receive errors, core
reset releases, host answers at the reorder) and
`errors.txt`.

## Checks

For every packet taken by the dispatcher, in dispatch order, the checker parses the matching
frame with `npmodel` and looks it up with the tables of the generation the packet reports, on
walker copy `index mod 2`. Path, egress port, rule, error and no-match flags, engine results,
domain, sequence number, parse flags and length must match, and the generation must never
decrease, so a packet sees the old or the new tables and the switch happens once in ingress
order. Every bypass frame must leave its egress port bit for bit in dispatch order, which is
ingress order within each flow. After the run the frame store must hold every cell but the
spares of ingress, and every global, port and rule counter read over the host port must equal
the count derived from the model's decisions. ECC counters of cases with injected errors are
checked against a range, because the RTL writes a corrected word back only in its next window.

A case whose rules send packets to the CPU path runs host software on the USB port
(`Bench.attach_cpu` with a policy from `tests/top/cpu_host.py`). It takes every CPU frame as
the simulation runs and returns or discards it after the delay that the policy gives. The
checker then replays the model's reorder (`npmodel.order`) with the lookups found above, the
run's dispatch times, the times at which the host read each CPU frame and the times at which
each answer reached the reorder. Every CPU packet of the replay must reach the host once, bit
for bit, with the generation, ingress port, error and no-match flags and rule of its packet.
On each port the frames on the wire must be the replay's frames bit for bit, in the replay's
order within every order domain, and in exactly the replay's order among the domains that sent
no packet to the CPU. Frames of different domains may otherwise interleave differently,
because a returned frame enters the egress queue only after its bytes have crossed the bridge.
The CPU, CPU-queue, hold-overflow, timeout, late-return, matched-answer, returned-frame-drop
and bypass counters and the transmit and egress-drop counters of every port are taken from
the replay. A case that drives the CPU path far past its share of the bridge lets the image
decide which CPU packets found the to-host queue or the returned-frame area full, and the
replay follows it (`follow_cpu_drops`), because that occupancy depends on bridge timing that
the model does not keep.

Cases that reset a domain or overload a port relax exactly what the reset or the overload
allows. On a port whose receive domain or the core was reset, a frame may be lost but never
duplicated, changed or cut into fragments, so each packet is matched to the next frame sent
with the same length, domain and parse flags, and the receive counters are checked against a
range. On a port whose transmit domain was reset or whose egress queue overflowed, the frames
that leave must be whole and in the model's order, at most the given number may be cut on the
wire, and frames sent plus egress drops must equal the model's bypass frames. A core reset
starts a new epoch in which the generation, the sequence numbers and the walker alternation
start again and only the counters of the last epoch are compared.

`make sim-long` (`TBTOP_LONG=1`, mark `long`) sends 10,000 minimum frames on each port at line
rate with drifting clocks, and 2,000 frames of mixed sizes on each port. `make sim-coverage`
builds with line coverage, runs the short cases and prints the share of covered lines per RTL
file (`tb/top/coverage_summary.py`).
