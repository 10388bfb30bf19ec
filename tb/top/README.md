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

## Core port recording

With `TBTOP_RECORD` set, the harness passes `+core_record=PATH` and `core_recorder.sv` writes
every input and output of `napier_core` on every rising edge of core_clk to `core.rec` in the
case folder. The equivalence bench in tb/equiv replays these files. The recorder is bound to the
core by a bind statement that `tb/equiv/core_ports.py` writes into the build folder from the port
list of `napier_core.sv`, so a port added to the core is recorded without a change here. Without
the plusarg the recorder opens no file and writes nothing.

The writes of the `flip` and `preload` commands change core memories without a port, so
`core_backdoor.sv` writes each one to `core.rec.backdoor` beside the recording, one line per
write: the time of the edge that makes it in ps, the command kind (1 flip, 2 and 3 preload), the
address and the value in hex. The replay makes the same writes at the same edges on both of its
cores and fails a recording without this file.

| Part | Contents |
|---|---|
| first line | `napier_core ports P I O`: the number of ports besides clk, the input bits and the output bits |
| `names` line | the input names, a `\|`, then the output names, each in port order |
| `widths` line | the width of every port in the same order |
| `records` line | end of the header |
| each record | the time in ps (64 bits), the inputs, then the outputs |

Each part of a record is written in 32-bit little-endian words, least significant word first.
The ports of one direction are concatenated in port order, the first port at the most
significant end. Outputs are sampled before the edge, together with the inputs that the edge
takes.

## Models

| Model | Behaviour |
|---|---|
| receive PHY | RGMII with the clock delay inside the PHY, so every data change lies midway between two RXC edges; 125 MHz with its own offset, moving linearly between two values within ±100 ppm; preamble of seven 0x55 and the SFD; frames as given, with their FCS; at least 12 byte times of gap; in-band status between frames 0xD (link, 1000 Mb/s, full duplex) or the nibble set by `inband`, on both edges, and 0x0 while the link is down; frames are sent at gigabit timing whatever the nibble, and a frame is `cut` in rx.txt when the first byte after it is a status other than 0xD, as the MAC then cuts it; link loss and clock stop on command, at once or 30 bytes into the next frame |
| receive clock network | RXC reaches the receive I/O registers 2.1 ns after the PHY's edge, within the 1.6 to 2.6 ns that the interface budget assumes; `tb_top.sv` lays the delay on the RXC pin, which has no other load |
| receive delay cells | `DELAYF` of `sim/ecp5_models.sv`: a tap count of 0 to 127, DEL_VALUE at the start and while LOADN is low, one step as MOVE falls (DIRECTION 0 adds a tap, 1 removes one, taken at that edge), CFLAG at the end of the range and no wrap; the input delayed by 25 ps a tap; the control sequence of the specification (Receive delay) checked with its times 5% short, any violation an error line followed by the end of the run |
| receive sampling | `IDDRX1F` of `sim/ecp5_models.sv`: a data change within 1.153 ns before or 1.015 ns after an RXC edge gives a random bit; the window is the cell's setup and hold (0.353, 0.215) widened by the 0.8 ns either way that an RGMII source may place its changes off the middle, which the PHY model does not do. With the clock network delay above, a port samples correctly from 45 to 117 taps, whose middle is the start value of 81 |
| transmit monitor | samples TXD and TX_CTL on both TXC edges, checks seven 0x55, the SFD, TX_ER never set, the FCS and a gap of at least 12 byte times, and writes every frame with its port and start time |
| USB chip | synchronous 245 FIFO mode at 60 MHz (offset on command): RXF#, TXE# and D change 5 ns after CLKOUT rises; a byte is read on a rising edge with RD# and OE# low while RXF# is low, and written with WR# low while TXE# is low; D is driven only while OE# is low; random stalls of RXF# and TXE# on command; one byte lost in either direction on command; reports RD# without OE#, a read of an empty FIFO and both sides driving the bus |
| SDRAM | `sdram_model` of the SDRAM unit tests (256 Mbit x32, CAS latency 3, burst of eight), which checks every command timing, setup and hold at its pins, the initialization sequence and the refresh interval; the board adds 3.0 ns of clock-to-pad and 0.5 ns of trace to every FPGA output, the clock pin included, and 0.5 ns to the read data; any timing fault of the model, bus contention at either end or a lost clock edge ends the run with an error; `+sdram_report=FILE` writes its refresh figures at the end of the run and `+sdram_dump=FILE +sdram_dump_words=N` its memory from word 0 (record r of the trace ring is words 8r to 8r + 7) |
| dispatch probe | every packet taken by the dispatcher: time, ingress port, length, domain, sequence, head cell, path, egress port, rule, error, no match, generation, engine results, parse flags |
| answer probe | the tag of every host return or discard as the reorder takes it |
| cycle probe | one line per event, `CYCLE NAME VALUES`, the cycle counted on core_clk from the start of the run; the lines are listed below |

| Line | Seen at | Values |
|---|---|---|
| `reset`, `resetin` | core ports | core reset released, asserted |
| `rx`, `rxend` | core ports | first and last beat taken from a receive bridge: port, with `rx` the length and the first beat, with `rxend` a hash of the frame (each 16-byte beat folded to 64 bits and xored into the hash rotated left by one) |
| `rxe` | core ports | receive event of a MAC: port, code (7 for a change of the in-band status to a wrong speed or duplex) |
| `txs` | core ports | change of a transmit port's state: port, link up, in reset |
| `usbi`, `usbo` | core ports | byte accepted from, taken by the USB bridge |
| `usbr` | host port | host port in reset (USB domain or its own reset) |
| `arr` | reorder | arrival taken: domain, sequence, path, egress port, length, head cell, the reorder's time count |
| `msg` | reorder | return or discard offered: discard, tag, port, length, has a cell, head cell |
| `iss` | reorder | operation issued: kind, domain, slot |
| `out`, `fault` | reorder | outcome of an arrival: path, drop reason, slot, domain, sequence; sequence fault or late return: late, domain, sequence, slot |
| `enq` | reorder | egress queue write: port, kind, head, length |
| `done` | egress | frame ended: port, kind, cells, flushed, link down, head |
| `sent` | CPU path | to-host rows given back to the reorder |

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
| `link P 0/1`, `clock P 0/1 [D]` | link down or up, receive clock stopped or running; a clock that comes back first sends D status bytes of link down (16 unless given, 0 for a link that stayed up) |
| `cut P link/clock [N]` | loses the link or the clock 30 bytes into the next frame of port P, preamble included, or N bytes after the SFD of the next frame longer than N bytes |
| `usbgap R W` | chance per cycle of a stall of RXF# (R) or TXE# (W) |
| `usbhold E F` | holds RXF# high (FIFO empty toward the device) for E cycles of CLKOUT and TXE# high (FIFO full toward the host) for F cycles, from the next cycle; 0 leaves a flag alone |
| `usbdrop todevice N` | the chip lets the device read N more bytes, counted from the command and including those already queued, and then loses the next one, which the FPGA never sees |
| `usbdrop tohost N` | the chip keeps the next N bytes that the device writes and loses the one after them, which the device sees taken; one loss waits in each direction, and a later command replaces it |
| `inband P NIBBLE` | port P sends NIBBLE (0 to 15, decimal or 0x hex) as its in-band status while its link is up, from the next status byte on |
| `arm frame P POINT` | port P starts no frame once reset point POINT enters reset, cuts the frame then on the wire, and starts its next frame in the first cycle after the point's release; an error if the port has no frame then |
| `arm usb POINT` | the bytes sent after the command wait in the chip, and RXF# falls for them in the first cycle after reset point POINT releases; an error if there are none |
| `counters PATH` | writes every rule's packet and byte counter (`rule packets bytes`) from the counter memories into PATH at the next core clock |
| `flip ROW BIT` | inverts one bit (0 to 127) of frame-store row ROW (4 x cell + beat) at the next core clock |
| `preload packets\|bytes RULE VALUE` | loads a rule's packet or byte counter memory word at the next core clock, while no packet of that rule is counted |
| `status` | frames queued and frames transmitted per port, chip buffer, errors, core cycles, frame-store cells free and in flight |
| `taps P` | answers `ok` and the tap counts of port P's RXD0 to RXD3 and RX_CTL delay cells |
| `quit` | closes the output files |

`counters`, `flip` and `preload` are served by `core_backdoor.sv`. On the core's netlist
(`make sim-netlist`) the shell writes a module of that name which serves them on the netlist's
DP16KD cells and on the RTL copy together, and reports a testbench error for every counter word
or flipped frame-store row that differs between the two.

`+sdram_refresh_from=NS +sdram_refresh_until=NS` holds the SDRAM controller's refresh request
high between the two times, so the trace FIFO fills at line rate. events.txt kinds 20 to 23 are
the trace unit's inputs: 20 the record FIFO's ready (a = level), 21 the trace control register
(a = value), 22 a packet outcome and 23 a fault handed to the unit, each with b = the unit's
cycle count. Kind 44 is a byte lost by `usbdrop`, with a = 0 toward the host or 1 toward the
device and b = the byte. Kind 45 is a tap count of a receive delay cell as it changes, with a = 8 x port
+ cell (cell 4 is RX_CTL) and b = the taps; each cell also reports its start value at time 0. Kind
46 is a `usbhold` command, with a = E and b = F.

Reset points are the eight domain resets (0 to 3 receive, 4 transmit, 5 core, 6 memory, 7 USB,
as in the domain reset register), the write sides of the four receive bridges (8 to 11), the
write side of the USB bridge's host FIFO (12), the core sides of the four transmit bridges (13 to
16), the write side of the trace record FIFO (17) and the SDRAM controller (18). events.txt
kind 40 is a point entering reset and 41 leaving it (a = point), 42 the first transfer after a
release (a = point, b = cycles of the port's own clock from the release, the first being 1) and 43
an armed frame or byte started (a = point, b = port, or 4 for the USB chip). The testbench also
reports RD# or WR# low in a USB reset, an SDRAM command in a memory reset, TX_CTL high after the
first cycle of a transmit reset and a bridge transfer on the core side while its port is in
reset.

The output folder (`--out`) receives `rx.txt` (every frame sent, with its outcome), `tx.txt`,
`dispatch.txt`, `events.txt` (table writes, write-backs, ingress aborts, receive errors, core
reset releases, host answers at the reorder), `cycles.txt` (the cycle probe) and
`errors.txt`.

## Checks

For every packet taken by the dispatcher, in dispatch order, the checker parses the matching
frame with `npmodel` and looks it up with the tables of the generation the packet reports, on
walker `index mod 2` (for its ECC counters). Path, egress port, rule, error and no-match flags, engine results,
domain, sequence number, parse flags and length must match, and the generation must never
decrease, so a packet sees the old or the new tables and the switch happens once in ingress
order. After the run the frame store must hold every cell but the spares of ingress, and every
global, port and rule counter read over the host port must equal the model's count. The rule
counters are read over the host port for the rules of the case, rule 0 and a fixed sample of 19
others, each packet counter with its paired byte count, and all 2,048 pairs are read from the
counter memories through the `counters` command (reading all 4,096 over the host port costs
2.8 ms of simulated time and about 25 s per case). A case that preloads a counter or clears the
statistics gives the value each counter started from (`Bench.counter_base`). A case that
changes a link sets the loss-of-link events (`Bench.expected_link_loss`) and the changes to a wrong
speed or duplex (`Bench.expected_wrong_mode`) that it expects on each port.

What happens to each packet after the lookup is decided by the model's reorder run cycle by
cycle (`npmodel.order.CycleReorder`), once for each core reset epoch. It is given the cycles at
which the reorder took each arrival and was offered each host return or discard, the cycles at
which egress ended each frame (which give back its cells), the cycle after the USB side took the
last byte of each CPU frame message (which gives back its to-host rows), and the link and reset
state of every transmit port at the core ports. From these it issues the release steps, expiries
and host messages itself, with the arbiter's priorities and the registered expiry compare, and
decides each operation two cycles after its issue. Its issue stream, the outcome of every
arrival (path, drop reason, hold slot), every write to an egress queue and every sequence fault
and late return must equal the image's, entry by entry and cycle for cycle. Every frame that
egress ends must be the head of the model's queue for its port, and the frames it sends must
leave that port bit for bit and in that order, whatever their order domain. A frame on a remark
rule must leave with the model's rewritten bytes (`npmodel.remark.remark_frame`), and a frame
whose bit a case flipped in the frame store (`Bench.flip`) with the model's bytes for the
damaged copy; only such frames may leave with a wrong FCS. Every CPU packet
must reach the host once, bit for bit, with the slot, epoch and other fields of the model's tag.
The order counters and the egress counters of every port are the model's.

The host port must give the rows of each CPU frame message back to the reorder in that same
cycle, and a return or discard must reach the reorder no earlier than two cycles after its tag
and port byte are accepted at the USB port. The frames that the core takes from a receive bridge
are the MAC's good frames in order, less those lost in the bridge, and each one is dispatched
unless ingress abandons it or a core reset catches it inside the core.

A case whose rules send packets to the CPU path runs host software on the USB port
(`Bench.attach_cpu` with a policy from `tests/top/cpu_host.py`, or `CpuChecker` with a
`CpuHost`). It takes every CPU frame as the simulation runs and returns or discards it after the
delay that the policy gives.

Resets are checked as follows. A core reset starts a new epoch in which the generation, the
sequence numbers, the walker alternation and the reorder start again, and only the counters of
the last epoch are compared. On a port whose receive domain or the core was reset, the frames
that the core took are known by their hashes at the core port, and each packet is matched to the
next of them with its length, domain and parse flags. A frame taken and not dispatched must be
accounted for by an ingress abort or a core reset. The receive counters follow the MAC's events
at the core port, each good frame with the length of the last frame the core finished taking
from that port. On a port whose transmit domain was reset the bridge is flushed and the frame on
the wire is cut, which the core does not see. There the frames that leave must be whole and in
the replay's order, at most the given number may be cut and the frames lost in the bridge must
fit in its 512 rows of 8 bytes.

The following is taken from the image rather than predicted, and is therefore checked only for
order and consistency. The cycle at which the reorder takes an arrival depends on the lookup
pipeline. The cycle at which a return is offered depends on the return writer, which waits for
the packet buffer's write port while the copy engine has it. The cycle at which egress ends a
frame depends on the egress bus and the transmit bridges. Whether a held or returned frame at
the head of a port's queue is sent or flushed depends on when the transmit reset reaches egress.
ECC counters of cases with injected errors are checked against a range, because the RTL writes a
corrected word back only in its next window.

`tests/top/test_checker.py` plants faults in copies of the results of two short runs and passes
only if each one is reported: a flipped bit, two frames swapped, a lost packet, a counter one
off, a model rule with another port and a testbench error line in the first run, and in the
second, a run with CPU packets, held frames and a timeout, four faults that only the exact
checks see (two frames of different order domains swapped on one port, the to-host rows of a
message given back one cycle late, an expiry issued one cycle early and a CPU packet dropped for
room that the queue had).

`make sim-long` (`TBTOP_LONG=1`, mark `long`) sends 10,000 minimum frames on each port at line
rate with drifting clocks and 2,000 frames of mixed sizes on each port, makes five table
changes in a row under 3 ms of line-rate traffic, wraps the full trace ring, runs trace cases on
three planted copies of the RTL, and makes the mission run of `test_mission.py`. The mission run sends 20,000 minimum
frames back to back on each port with the receive clocks drifting as above. Each port carries
50 flows in turn, every flow in an order domain of its own and matched by an exact rule of the
flow table. One flow a port at a time goes to the CPU, so at most 2% of the packets do, and the
host software returns every CPU frame to the flow's egress port 30 to 90 us after reading it,
so later frames of the flow are held. A commit every 100 us moves one flow between the CPU and
bypass and replaces one of sixteen flow rules for flows that are never sent, over the same USB
port. The trace capture records every packet into the full ring. Besides the checks above,
the records in the SDRAM model's memory file and the first and last 256 read over the host port
must equal the trace model's, no record may be lost, every 1 ms of traffic must hold at least
three commits, some frame must be held behind a CPU packet, and the bridge must carry CPU
frames, returns and commits while the ports run. `test_mission_short` makes the same run in CI
with 400 frames a port and a commit every 25 us. `test_mission_planted` runs it with a commit
every 400 us, with the SDRAM controller held in refresh for 100 us and with two CPU flows a
port, and each must fail.

`make sim-coverage` builds with line coverage, runs the short cases and prints the share of
covered lines per RTL file (`tb/top/coverage_summary.py`).
