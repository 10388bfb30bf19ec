# napier-np

A pre-silicon prototype of a network processor's classification and
path-dispatch slice on an ECP5 LFE5U-85F-7 in the CABGA554 package. Four
gigabit RGMII ports feed a core that parses each frame, looks it up in two
tree walkers and two hash probes, and sends it down exactly one path: bypass
to an egress port, to the CPU (a host behind a USB FIFO bridge), or drop.
Order within a flow is restored at egress. The core is written in ASIC style
behind technology wrappers and runs on one 50 MHz clock.

The specification is doc/spec.rst, the pins, messages, registers and table
formats are in doc/interface.rst, and the review table is
doc/design_review.rst.

## Test command

    make test

This runs `tests/run.py`, which runs pytest over `tests/` and `host/tests/`
and closes with a line `N passed, N failed`. A skipped test counts as failed.
With pytest-xdist installed the tests run on up to eight workers
(`TEST_WORKERS` sets the number). `.ci/run` runs `.ci/install` and then the
same command.

On a new machine, run `.ci/install` once as root (or with sudo) before
`make test` or `make release`. It installs what the tests and the release
run or import and is missing: rumur, the compilers, make, git, and pytest,
pytest-xdist, docutils and PyYAML for `python3` (through pip, or through apt
for the distribution's own interpreter). Yosys with read_slang, nextpnr-ecp5,
Project Trellis, Verilator 5 and Icarus Verilog must already be installed;
it checks for them. `.ci/install --check` installs nothing, and
`make release` refuses to start while it reports anything missing.

## Layout

| Folder | Contents |
|---|---|
| rtl/core | the slice core: ingress, lookup, tree walker, dispatch and egress, host port, statistics |
| rtl/mac | RGMII MAC with receive and transmit speed bridges |
| rtl/top | FPGA top level, clocks and resets, RGMII I/O cells, USB FIFO bridge |
| rtl/mem | trace record FIFO, SDRAM controller and its pin cells |
| rtl/tech | technology wrappers, behavioural (`behav`) and ECP5 (`ecp5`), and the dual-clock FIFO that both use (`common`) |
| sim | simulation models of the ECP5 primitives used by the top level and of the block RAM cells of the mapped core |
| tb | the top-level Verilator testbench, the core equivalence replay and the Icarus four-state bench |
| constraints | pin plan inputs and the generated LPF |
| model | the bit-exact Python reference model (`npmodel`) |
| host | the host library, rule compiler and linear matcher (`nphost`) |
| formal | the Rumur models of the order protocol (`make model`, outside CI) |
| syn | synthesis file lists and out-of-context flows |
| tools | pin plan generator and checker, flow stage runner, place-and-route summary, tree capacity measurement |
| tests | pytest suites, unit testbenches, top-level testbench driver, test inputs in tests/cases |
| runs | records of runs that decided something |

## Flows

| Target | What it does |
|---|---|
| `make test` | the CI suite |
| `make lint` | Verilator lint of the whole image with the simulation models |
| `make synth` | Yosys synthesis of the image (`synth_ecp5`), then the check that every synchronizer's first stage is fed from a flip-flop, a constant or a pin (tools/sync_inputs.py) |
| `make pack` | nextpnr-ecp5 packing for the device |
| `make pnr` | place and route on four seeds side by side, then the summary, the crossing bounds and the interface budgets of seed 1 |
| `make model` | the Rumur order-protocol models |
| `make sim-long` | the full-length line-rate runs of the top-level testbench |
| `make sim-coverage` | line coverage of the short top-level cases |
| `make sim-netlist` | the short top-level cases on the core's netlist from the image's synthesis, with the probed nets read from an RTL copy of the core |
| `make sim-equiv` | every top-level case and long run replayed on the core RTL and on the core's netlist from the image's synthesis, compared cycle by cycle |
| `make sim-fourstate` | the four-state reset run in Icarus on the core's netlist from the image, every core flip-flop starting unknown, and its planted X |
| `make bitstream` | ecppack of the committed seed's routed configuration into build/bitstream/napier.bit, compressed, for a master SPI boot at 38.8 MHz, with the id register's value as USERCODE, then decoded again with ecpunpack and its USERCODE checked |
| `make release` | every full-size target from a clean checkout and an empty build folder, side by side on `RELEASE_JOBS` cores (12), with one summary in build/release; it stops first if `.ci/install --check` finds a tool or module missing, and its summary gives the USERCODE decoded from the bitstream against the id register's reset value |

Stages are redone when the content of their inputs changes. `build/` holds
every result and is not committed.

## Status

Release 1.2 is commit ddbae8a. Its release run (runs/release-1.2.md) was made
on that commit from a new clone with an empty build folder, and every figure
below names the run that made it. Release 1.2 mends four faults of release
1.1 (commit 2d61046, runs/release-1.1.md): a receive clock that stopped was
not held as a receive reset, two drops of one port in one cycle counted once,
the receive delay hold crossed into the receive clock through logic, and the
USB data enable sat in the fabric outside every interface budget. The id
register and USERCODE read 0x4E500102. Commits after ddbae8a change run
records and documents, not the RTL, constraints, flows or tests that the
release ran.

### Sign-off list, release 1.2

| Target | State | Figure | Run |
|---|---|---|---|
| CI lints, runs the self-checking top-level testbench against the model (short frames, stalls, errors, resets, drifting clocks), synthesizes the whole design and packs it | met | 1,241 passed, 0 failed in 20 min 17 s on four workers | `.ci/run` in a new clone with an empty HOME on ddbae8a |
| Full-length runs in Verilator show the stated rates | met | 23 long cases pass, among them line rate on four ports, the remark and byte counter runs and the full trace ring wrap; the mission run: 80,000 minimum frames over IPv4 and IPv6, tagged and untagged, TCP and UDP, from four generator seeds, USB stalls and 40 us FIFO holds, 1,397 CPU packets (1.75%) with 88 timeouts returned late, 157 commits (10,966 a second, three tree rebuilds), remark and byte counters in use; 79,864 frames delivered and 136 drops as the model predicts, 806,450 checks, 80,176 trace records with none lost | sim-long in the release run, runs/mission.md |
| Every clock met, hold too, on the committed seed and at least one of three others, all four reported, no allow-fail option | met | all four seeds meet every clock with no hold violation: core_clk 57.2 to 62.0 MHz, mem_clk 131.6 to 137.9, tx_clk 141.3 to 157.0, receive clocks 143.8 to 194.1, usb_clk 155.2 to 162.9 against 120; 37,836 LUT4, 23,904 flip-flops and 188 block RAMs placed | pnr in the release run |
| Every port has its pin and I/O standard | met | 129 pins in five banks, each with ball, bank, standard, drive, slew and pull, checked against the Trellis I/O and tile databases; a bitstream of every pin decoded again with its settings | tools/pinplan.py, tests/flow/test_pin_settings.py, doc/interface_pins.rst |
| Every clock crossing listed, synchronized and bounded in the routed delays | met | 23 pairs met, the tightest 7.05 of 8 ns (board reset release into rgmii2_rxc); 108 synchronizers, each first stage fed from a flip-flop, a constant or a pin; the receive delay's DIRECTION and MOVE nets the longest core_clk to receive clock paths, 4.47 to 5.23 ns | pnr and synth in the release run, doc/spec/clocks.rst (Clock crossings) |
| Each external interface has a timing budget, its assumed figures marked | met | smallest margins on seed 1: RGMII receive 0.34 and 0.33 ns on the assumed 25 ps tap, USB first write byte behind the data enable 1.18, USB outputs 1.32, USB inputs 1.46, SDRAM read 2.37 and 2.63, MDIO read 81.60 | tools/io_timing.py in the release run, doc/spec/clocks.rst (Interface timing) |
| The testbench covers 90% of the RTL's lines | met | 96.8% of the RTL lines with coverage points (3,618 of 3,739), 126 short cases | sim-coverage in the release run |
| Its smoke test passes on the synthesized netlist | met | all 126 short top-level cases pass on the image's core netlist, probed nets read from an RTL copy beside it | sim-netlist in the release run |
| A short four-state run shows no unknown control output after reset | met | 157,406 checks over 40 us in Icarus on the image's core netlist, every core flip-flop starting unknown, no X or Z; a planted X caught | sim-fourstate in the release run |
| The bitstream packs | met | 1,376,849 bytes compressed for a master SPI boot at 38.8 MHz, 13,294 frames decoded again, USERCODE 0x4E500102 equal to the id register | bitstream in the release run |
| Hand-off: pin and bank plan, clock and reset plan, floorplan | met | see Hand-off below | doc/interface_pins.rst, doc/spec/clocks.rst (Clock and reset plan), doc/spec.rst (Floorplan) |
| What is seen at the ports and registers specified fully enough to verify from, with the outcome wherever requests meet on one address or resource | met | ports, messages, registers, table formats, the action word and the remark, and the collision table | doc/interface.rst, doc/interface_registers.rst, doc/interface_collisions.rst |
| CI plants at least three faults, one in constraints or flow settings, and catches each | met | 12 rows drawn, 9 caught (two in the LPF), 3 shown equivalent and kept | tests/flow/test_mutants.py, runs/mutants.md |
| Order protocol model-checked before its RTL | met | two Rumur models, no error: messages 3,456,319 states in 237 s, pipeline 3,603,964 states in 96 s | model in the release run, runs/model-checking.md |
| Core domain cycle-equivalent to the RTL with behavioural memories | met | every core output bit compared each cycle between the core RTL and the napier_core module of the image's synthesis: 140 recordings of every short case and every long run but the full ring wrap, 9,571,637 cycles, none differs | sim-equiv in the release run, runs/equivalence.md |
| Every packet takes exactly one path, order within a flow across both paths, timeouts released and counted | met | every packet's path, hold, release and egress order equal to the model in every top-level case; the mission run with 88 timeouts returned late and 87 discards | tests/top, sim-long in the release run |
| Every table change atomic, a few thousand updates a second at no line-rate cost | met | a 1,053-word change under line-rate traffic; 10,966 commits a second through the mission run with three tree rebuilds, none losing a frame | tests/top/test_atomic_update.py, runs/atomic-update.md, runs/mission.md |
| Tables carry ECC, 64 data and 8 check bits | met | every lookup table (72,64) SECDED, the reorder's tables eight check bits each | doc/spec/order.rst, runs/reorder-ecc.md |
| Reset of each domain alone in traffic, with a transfer in the first cycle after its release | met | all eight domains under line-rate traffic with a busy host port; a receive clock that stops in mid-frame holds its domain in reset until it returns, with the other ports at line rate | tests/top/test_resets.py, tests/top/test_clock_loss.py, runs/resets.md |
| Tree walk loop in one 50 MHz cycle on a full device | met | every core_clk path of all four seeds under 17.48 ns; the worst are a transmit bridge's write-busy flag into the frame store's read address (seeds 1 and 2), the staging RAM to the destination table's address (seed 3) and a receive link flag into a receive bridge's address (seed 4), not the walk loop | pnr in the release run |
| Later change: per-rule byte counters | met | 36-bit packet and byte counters for rules 0 to 2,047, read as a consistent pair; four ports of minimum frames on one rule, mixed lengths, reads in traffic, a wrap, statistics and core resets; every rule's counters compared with the model at the end of every top-level case | tests/top/test_byte_counters.py, doc/interface_registers.rst |
| Later change: DSCP remark | met | IPv4 with and without options, checksum edge values, IPv6, single-tagged IPv4 and IPv6, non-IP frames counted in 0x0041, remarked frames held behind a CPU packet, DSCP commits in traffic, frame-store damage leaving a wrong FCS; every frame on the wire equal to the model's bytes | tests/top/test_remark.py, tests/unit/rewrite, doc/interface.rst (Action word, Remarked frames) |
| Receive delays set from the host | met in simulation | each port's delay cells moved through 0x001C to 0x001F with the port held, the other three at line rate; the bring-up sweep in nphost.bringup; the hold crosses into the receive clock from a flip-flop; no board run | tests/top/test_receive_delay.py, tests/top/test_rx_delay_dev.py, doc/spec/mac.rst (Receive delay) |
| Review of the later change | done | 11 rows (X1 to X11), each with its case | doc/design_review.rst |
| Every drop counted once | met | two drops of one port in one cycle, by the reorder and by egress, each counted: 60 transmit resets under fan-in line-rate traffic on two seeds and held frames to a port without link, with same-cycle pairs seen in the cycle probe | tests/top/test_drop_counts.py |

### Open

| Target | State |
|---|---|
| acl-ipv6 tree capacity at least the acl-ipv4 figure after the change | 63 against 93, least of five seeds; both ACL classes run out of rows (runs/tree-capacity.md) |
| Units out of context, a third above their clocks | met by the walker (75.9 to 78.6 MHz), lookup (70.7 to 74.3), ingress, the dispatch path with the remark rewrite (68.9 to 72.8), the MAC and the statistics unit with the byte counters (89.5 to 90.3); missed by the trace unit's mem_clk, 114.6 to 126.2 MHz against 133, limited at the write port of the word FIFO in tw_async_fifo (known issue 27), while the full device meets 100 MHz at 131.6 to 137.9 (runs/*-ooc.md, runs/release-1.2.md) |
| Block RAM within the plan's 167 | the image uses 188 of 208, against 148 in the requirements' estimate; the byte counters add four and the widened egress descriptor one to release 1.0's 183 (doc/utilization.rst, doc/spec/memories.rst) |

### Units

Per-unit figures from `make utilization` on the RTL of this release,
generated into doc/utilization_table.rst by tools/utilization.py. LUTs count
two for every carry cell. The per-unit synthesis keeps every unit as a module,
so it holds more logic than the image, whose own synthesis gives 30,362
LUT4, 2,338 carry cells, 24,054 flip-flops and 188 block RAMs.

| Unit | Count | LUTs, estimate | LUTs | Flip-flops | Block RAM, estimate | Block RAM |
|---|---|---|---|---|---|---|
| RGMII MAC with speed bridge | 4 | 8,000 | 3,372 | 3,912 | 16 | 24 |
| Parser and packet context | 1 | 4,500 | 3,001 | 3,583 | 4 | 6 |
| Tree walker | 2 | 7,000 | 6,300 | 3,514 | 16 | 16 |
| Hash probe | 2 | 6,000 | 5,242 | 2,311 | 48 | 48 |
| Result merge, dispatch queues, packet buffer | 1 | 5,000 | 7,580 | 5,836 | 16 | 48 |
| Ingress tagger and egress reorder | 1 | 6,000 | 4,062 | 2,054 | 24 | 26 |
| Trace capture with SDRAM controller | 1 | 4,500 | 2,087 | 1,721 | 8 | 8 |
| Host port, register bus, table-update engine | 1 | 4,000 | 2,239 | 1,044 | 8 | 3 |
| Rule and port statistics | 1 | 3,000 | 4,704 | 1,152 | 8 | 9 |
| Clocks and resets | | | 254 | 178 | | 0 |
| Top level and core glue | | | 438 | 183 | | 0 |
| Total | | 48,000 | 39,279 | 25,488 | 148 | 188 |

### Hand-off

| Document | Contents |
|---|---|
| doc/interface_pins.rst | pin and bank plan: each bank's VCCIO, every pin's ball, bank, standard, drive, slew and pull with the reason, the unused balls of the used banks, and the board connections of the PHYs, SDRAM, USB chip, oscillator and configuration flash |
| doc/spec/clocks.rst | clock and reset plan (every clock's source, frequency, PLL settings, phase and network, every reset's source, synchronizer and release order), clock crossings and interface budgets |
| doc/spec.rst (Floorplan), runs/placement.png | where each unit is placed on the committed seed of the release run, with the picture's legend |
| doc/utilization.rst | LUTs, flip-flops and block RAMs of each unit against the requirements' estimate |
| doc/spec/memories.rst | every memory of the image with its blocks, generated from the image's netlist |
| doc/bringup.rst | building and programming the image, the first host session, and what to read when a port shows no traffic |

### Release 1.1 beside 1.2

| Figure | Release 1.1 (2d61046) | Release 1.2 (ddbae8a) |
|---|---|---|
| Release run, wall time | 3 h 25 min | 2 h 0 min |
| core_clk, four seeds | 56.8 to 59.1 MHz | 57.2 to 62.0 MHz |
| tx_clk, mem_clk, usb_clk | 142.6 to 158.5, 130.8 to 149.6, 137.9 to 168.1 MHz | 141.3 to 157.0, 131.6 to 137.9, 155.2 to 162.9 MHz |
| LUT4, flip-flops, block RAM placed | 37,523, 23,837, 188 | 37,836, 23,904, 188 |
| tightest crossing | 6.65 of 8 ns | 7.05 of 8 ns |
| smallest interface margins | RGMII 0.34 and 0.33, USB 1.32 ns, the USB data enable not checked | RGMII 0.34 and 0.33, USB 1.18 ns behind the data enable |
| short cases, line coverage | 122, 96.8% (3,612 of 3,732) | 126, 96.8% (3,618 of 3,739) |
| netlist smoke test | 122 passed | 126 passed |
| equivalence replay | 136 recordings, 9,399,727 cycles, none differs | 140 recordings, 9,571,637 cycles, none differs |
| mission run | 80,000 minimum frames of eight kinds from four seeds, USB stalls, timeouts, three rebuilds, remark; 157 commits | the same figures |
| bitstream | 1,372,793 bytes, USERCODE 0x4E500101 | 1,376,849 bytes, USERCODE 0x4E500102 |
| CI | 1,226 passed in 18 min 47 s on eight workers | 1,241 passed in 20 min 17 s on four workers |

## Known issues

1. The IPv6 ACL class fits 63 rules (least of five seeds, median 102)
   against 93 for the IPv4 ACL class, so the bar that asks for at least the
   IPv4 ACL figure is missed; both classes run out of the 2,048 rows
   (runs/tree-capacity.md, the specification, Lookup unit, Tree capacity).
   A tree near the row limit cannot be replaced by an unrelated one without a
   held switch, whose hold loses frames past about 97 us (review row T3).
2. A table change whose switch needs more than one transaction holds lookups
   closed while the rest of the switch crosses the bridge. At line rate,
   frames are lost at the receive bridges past about 97 us, counted as
   receive FIFO overflows; the hold cycles register (0x000E) counts the time.
   A host that stops inside a hold leaves lookups closed until a commit
   without the hold bit or a core reset.
3. The interface budgets take the I/O-cell and pad delays from the Trellis
   speed-7 timing database, because nextpnr 0.11.1 reports none. The clock
   network delay, the USB PLL's residual, the delay tap step and every chip
   and board figure are assumed (the specification, Interface timing).
   nextpnr times the bridge's falling-edge input registers as rising-edge
   ones, which the 120 MHz usb_clk constraint covers, and drops one MDIO net
   from its report, so that enable path is bounded by the worst core-to-pin
   path.
4. In the 36-bit block RAM mode every block of the image (66 of 188) is
   wired as yosys has wired it since the mode was added, with the half
   written on DIA read on DOA; a third-party board measurement agrees, but no
   vendor document or board run of this project confirms it. A PDPW16KD
   instantiated by hand would be lowered by nextpnr the other way round; the
   image has none. Removing the mode would have taken 228 blocks against the
   device's 208 at release 1.0 (runs/block-ram-order.md).
5. The RGMII receive margins (0.34 and 0.33 ns) hold only for the assumed
   25 ps tap step and a clock network delay of 1.6 to 2.6 ns, which no data
   sheet at hand gives. Each port's delay is now set by the host (registers
   0x001C to 0x001F, 81 taps after a board reset), and `nphost.bringup`
   sweeps it under traffic and sets the middle of the good window, but no
   board has run the sweep, so the window and the covered range of 51 to 127
   taps rest on the same assumptions (the specification, Interface timing,
   RGMII receive). The PHY delay register is assumed at address 0x14 because
   the requirements name no PHY.
6. nextpnr gives the clocks that reach block RAM, PLL or logic inputs eight
   clock networks and skips further ones without an error. Images before
   commit 2fc19f9 had no route on core_clk and mem_clk (shown on two earlier
   routed images), so the place-and-route figures of the earlier run records
   were taken with those networks unrouted. clock_reset now orders the
   buffers so that all eleven are routed, which depends on nextpnr's order of
   promotion, and tools/io_timing.py fails a routed image with an unrouted
   clock network.
7. Keeping napier_core as a module costs 388 LUT4, 121 flip-flops and two
   block RAMs against flat synthesis, and the worst core paths now cross the
   core boundary; core_clk is 57.2 to 62.0 MHz in release 1.2 (56.8 to 59.1
   in release 1.1) against 56.5 to 64.6 on the flat sixth run
   (runs/core-hierarchy.md). yosys's read_slang marks
   --keep-hierarchy as experimental.
8. The message model of the order protocol runs in 231 to 276 s against a
   five-minute limit, so the release runs it alone first. The pipeline model
   does not explore a host message or expiry issued while a release step is
   pending, which the RTL forbids.
9. The host port does not enforce the 16 MB/s CPU budget; the 16 KB to-host
   queue alone bounds the CPU stream.
10. The top-level checker replays the reorder cycle by cycle but takes from
    the image the cycles at which the reorder takes arrivals and is offered
    host returns, and at which egress ends frames; these are checked for
    order only (tb/top/README.md, Checks).
11. After a transmit reset, the frames that leave that port are checked as an
    in-order subsequence of the replay's, and after a core reset the number
    of frames caught inside the core is not bounded by the checker.
12. ECC counters of top-level cases with injected errors are checked against
    ranges, because the RTL writes a corrected word back only in its next
    window, and both walkers can report the same row.
13. The generation is 8 bits and the checker requires it never to decrease,
    so one top-level run takes at most 255 commits after a core reset.
14. No top-level case injects an error into the reorder's tables: the inject
    registers reach only words that a commit writes. Reorder errors write no
    trace record, and no top-level case compares trace records with ECC
    errors injected.
15. That a loss of PLL lock leaves the update engine's configuration-reset
    state intact is not shown, since the PLL model cannot lose lock. The
    DELAYF model delays its input by the assumed 25 ps a tap and the IDDRX1F
    model takes a random bit inside the cell's setup and hold, so the
    simulated capture window rests on the same assumed figures as the
    receive budget.
16. The trace unit takes each packet's outcome cycle from the simulation, and
    top-level overflow is reached only by holding the SDRAM controller in
    refresh from the testbench.
17. A receive reset reads the port's link as down until the next in-band
    status byte; the in-band status is read from the rising-edge nibble only,
    and a change from one wrong speed to another raises no second event.
18. The mission run's frames are all well-formed and of the least size, its
    tree rebuilds switch without a hold, and its 8-bit generation limits it to
    about 250 commits. A TXE# hold of the USB chip is counted by the chip
    model but not seen at the core. At line rate an egress port whose input
    runs faster than its transmit clock drops CPU returns and released frames
    at the egress cap (49 of 80,000 frames in the run, runs/mission.md).
19. The netlist smoke test checks the image's core netlist at its ports; the
    testbench's internal probes read an RTL copy beside it, because many
    probed nets do not survive the image's synthesis. The testbench's
    counter reads, counter preloads and frame-store bit flips reach the
    netlist's block RAM cells and the RTL copy together, which must agree
    word for word (tb/top/README.md). One short case, the planted delay
    control fault, builds a simulator of its own and runs on the RTL only.
    The four-state run
    checks the core's outputs only. The equivalence replay simulates two
    states without timing, leaves out the full ring wrap (about 9 million
    cycles, run by sim-long), and costs CI about nine minutes cold on one
    worker. The core RTL does not parse in Icarus 13.
20. Bytes read out of alignment can form a valid message, such as a register
    write, because host messages carry no check sequence; the sync exchange
    costs at least 546 us, in which CPU frames wait.
21. A core reset during an MDIO write can leave ones in a PHY register, so the
    host waits for busy to clear before a core reset.
22. After a statistics reset in traffic, the checker bounds the rule's packet
    count between the packets dispatched after the sweep's end and those
    dispatched after the register write, and requires the byte count to be
    exactly the bytes of that many last packets; the model does not place
    the sweep, so the packet at which counting restarts is not predicted
    (tests/top/test_byte_counters.py).
23. The host library keeps 64-bit totals across wraps and across the clears
    that it makes. A board or core reset that it does not see makes its next
    difference modulo 2^36 a large false increment unless the host calls
    `restart()` after such a reset (review row X7).
24. The 2.5 V outputs (RGMII transmit, MDC, MDIO) carry no drive setting,
    because nextpnr 0.11.1 writes the drive of 3.3 V pins only, and no pin
    has on-die termination, which nextpnr refuses in 2.5 and 3.3 V banks.
    The board terminates every line that needs it, and the budgets give
    those pins an assumed buffer spread (doc/interface_pins.rst).
25. The planted-fault pool does not reach constraints/io_settings.csv, and a
    row on the remark lines of reorder.sv, np_pkg.sv or napier_core.sv would
    be checked by the short top-level cases, whose traffic remarks no frame,
    so it could survive there (runs/mutants.md).
26. Routing time depends on the seed's placement. Seed 3 of the release 1.1
    run took 103 minutes to route against 18 to 32 for the other seeds,
    because its placement held 14% more wire (353,125 against 304,702 to
    323,791 in the placer's estimate), so the place-and-route target can take
    about two hours. The four seeds of release 1.2 routed in 12 to 17 minutes.
27. The trace unit misses mem_clk at 133 MHz out of context (114.6 and 126.2
    MHz on two seeds of the last run, runs/trace-top.md), limited at the
    write port of the word FIFO in tw_async_fifo, where the synchronized Gray
    pointer is decoded, subtracted and compared in the cycle of the write. A
    copy that registers the decoded pointer met 134.8 to 141.4 MHz but is not
    in the RTL (runs/trace-ooc.md). The full device meets 100 MHz at 131.6 to
    137.9 MHz on all four seeds of release 1.2.
28. The image takes 188 block RAMs against 148 in the requirements' estimate
    and 167 in the plan, because the frame store and packet buffer hold whole
    frames and every port has a transmit FIFO (doc/utilization.rst). 20 of
    the device's 208 blocks are left.
29. tools/sync_inputs.py checks the D input of every synchronizer's first
    stage. The asynchronous resets of the reset synchronizers are gates by
    design (the PLL lock with the button, and board_ready with the host
    requests, the USB lock and the receive clock monitors). Those of the
    domain resets are ANDs of flip-flops, which can pulse only toward
    release, as argued in clock_reset; no check reads them. The check does
    not confirm that the source flop runs on the clock that the
    specification names for the crossing.
30. The USB data enable's budget covers the turn onto the bus in the first
    cycle of a write turn. The release of D before the chip drives it after
    OE# falls is not budgeted. Neither the USB nor the SDRAM check confirms
    the I/O cell's output clock polarity or that the pad's T comes from the
    enable register.
31. The drop-count cases rest on fixed seeds (82 and 85 for transmit resets,
    4 for lost link) and assert from the cycle probe that same-cycle pairs of
    drops happened, 2 to 8 per run. The link-down case checks drops only and
    sends nothing out of the port after its link returns.
32. The receive clock loss case sends the next frame 2 us after RXC returns.
    The specification gives no bound on how soon after the clock's return a
    frame is taken, and none is tested.
