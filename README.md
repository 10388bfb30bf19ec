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
| `make synth` | Yosys synthesis of the image (`synth_ecp5`) |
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

Figures come from the commits and runs named in each row; the run records
are in runs/. The RTL of the image is that of commit 23bcf33, and the
release run (runs/release-1.0.md) was made on that commit from a clean
checkout with an empty build folder. Later commits change the compiler's
search, documents and tests, not the RTL.

### Met

| Target | Figure | Source |
|---|---|---|
| Every clock met on the committed seed and on one of three others, hold too, all four reported | all four seeds meet every clock with no hold violation; core_clk 52.7 to 57.1 MHz, tx_clk 156.8 to 167.0, receive clocks 165.4 to 192.2, mem_clk 137.1 to 147.8, usb_clk 153.5 to 169.6 against 120; all eleven clock networks routed | release run on 23bcf33, runs/release-1.0.md |
| Tree walk loop in one 50 MHz cycle on the full device | every core_clk path of all four seeds under 18.98 ns; the worst are receive bridge reads crossing the core boundary and the staging RAM to the destination table address, not the walk loop | runs/release-1.0.md |
| Every clock crossing listed, synchronized and bounded in the routed delays | 23 pairs met, the longest 5.70 ns (board reset release into rgmii2_rxc) against 8 ns | doc/spec/clocks.rst, tools/crossings.py, runs/release-1.0.md |
| Each external interface has a timing budget, its assumed figures marked | smallest margins on seed 1: USB outputs 1.32 ns (0.17 before), USB inputs 1.46, SDRAM read 2.37 and 2.63, RGMII receive 0.34 and 0.33 on the assumed 25 ps tap, MDIO read 83.0 | tools/io_timing.py in `make pnr`, doc/spec/clocks.rst, runs/io-timing.md, runs/release-1.0.md |
| Bypass at line rate on four ports, and the mission run | every long case passes: 13 of 13, the mission run 80,000 of 80,000 minimum frames delivered, 806,105 checks, 1,405 CPU frames returned, 134 commits, 80,000 trace records equal to the model with none lost | `make sim-long` in the release run, runs/mission.md |
| Per-flow order across bypass and CPU paths, timeouts, late returns and hold limits | every decision, queue write and timeout of the image equal to the model's reorder replayed cycle by cycle; review rows R1 to R4, S1, S3, S4 pass on the image and the model | tests/top, runs/top-sim.md |
| Every table change atomic, whatever its size | a change of 1,053 words (1,307 written, the tree rebuilt, 75 hash entries moved) under line-rate traffic on four ports, each packet equal to the old or the new image as its generation says; a held change; the same change in plain batches is caught | tests/top/test_atomic_update.py, runs/atomic-update.md |
| A few thousand updates a second at no line-rate cost | 10,966 commits a second through the mission run, three tree rebuilds among them, at least 8 in every 1 ms; no frame lost to an update | runs/mission.md |
| Reset of each domain alone in traffic, with a transfer in the first cycle after its release | all eight domains under line-rate traffic on four ports with a busy host port; aimed transfers land in cycle 1 (receive, core, USB), 2 and 7 (memory) | tests/top/test_resets.py, doc/spec/clocks.rst, runs/resets.md |
| Host message alignment restored without a board reset | after a USB, host port or core reset with bytes in flight both ways, and after a lost byte each way, the sync exchange realigns both streams and a commit and a readback succeed | tests/top/test_resync.py, host/tests/test_sync.py, doc/interface.rst (Host port, Alignment) |
| A port whose PHY reports another speed or half duplex is taken as link down | 100 and 10 Mb/s, half duplex and a link bit cleared on one port: its frames are cut and counted, the other three run at line rate | tests/top/test_inband.py, doc/spec/mac.rst |
| Reset in a commit's write phase leaves no partial transaction (review S5) | a board reset at the first word of a 220-word commit: all 220 words written again after the core's release, plain and held | tests/top/test_resets.py, runs/resets.md |
| MDIO master | clause 22 at 2.083 MHz, PHY registers read and written through the host port, reset in mid-transfer as specified | tests/top/test_mdio.py, tests/unit/mdio, runs/mdio.md |
| Trace triggers, readout after the stop, gap on overflow, refresh during capture | rule, port and sequence-fault triggers, a wrapped ring read by the host and an overflow gap record equal to the trace model; a full 2^20 ring wrapped at line rate | tests/top/test_trace.py, runs/trace-top.md |
| Tables carry ECC | every lookup table (72,64) SECDED; the reorder's tables eight check bits each | doc/spec/order.rst, runs/reorder-ecc.md |
| Tree walker out of context, 67 MHz | 75.9 to 78.6 MHz on three seeds, both walkers on one node memory | runs/walker-ooc.md |
| Tree capacity bars | ipv6-dst 568 (bar 219), acl-ipv4 93 (bar 48), random 52 (bar 48), least of five seeds; acl-ipv6 63, above the earlier acl-ipv4 figure of 24 (see Open) | runs/tree-capacity.md |
| Order protocol model-checked before its RTL | two Rumur models, no error: messages 3,456,319 states in 231 s, pipeline 3,603,964 states in 102 s | `make model` in the release run, runs/model-checking.md |
| Every pin with its pin and I/O standard | 129 pins, checked against the device database; USB CLKOUT on the PLL input W25 | tools/pinplan.py, doc/interface_pins.rst |
| Rule compiler equal to a linear matcher | every capacity class at its capacity, 20,000 keys a class, and the review's IPv4/IPv6 and absent-port cases on every build attempt, no mismatch; the RTL walkers equal to the matcher on a compiled set of every class at its capacity | tests/python, tests/unit/walker, runs/tree-capacity.md |
| Line coverage of 90% by the top-level testbench | 97.3% of the RTL lines with coverage points (3,376 of 3,469), 99 short cases | `make sim-coverage` in the release run |
| CI from a clean checkout within about 20 minutes | `.ci/run` in a new clone with an empty HOME: 1,090 passed, 0 failed in 9 min 24 s on eight workers | commit a12663b |
| CI plants faults and catches each | four rows, one in the constraints, each caught | runs/mutants.md |
| Core domain cycle-equivalent to the RTL with behavioural memories | every core output bit compared each cycle between the core RTL and the napier_core module of the image's synthesis (the netlist that is placed): 108 recordings of every short case and every long run but the full ring wrap, 6,218,560 cycles, none differs; a longer read latency, swapped 36-bit halves and an inverted netlist flip-flop are caught | `make sim-equiv`, tests/flow/test_equivalence.py, runs/equivalence.md |
| Smoke test on the synthesized netlist | all 99 short top-level cases pass on the image's core netlist, probed nets read from an RTL copy beside it | `make sim-netlist` in the release run, runs/netlist-and-fourstate.md |
| Four-state run shows no unknown control output after reset | 157,472 checks over 40 us in Icarus, no X or Z, on the image's core netlist with yosys's ECP5 cell models and every core flip-flop starting unknown; a planted X is caught | `make sim-fourstate` in the release run, runs/netlist-and-fourstate.md |
| The bitstream packs | 1,325,375 bytes compressed for a master SPI boot at 38.8 MHz, 13,294 frames decoded again | `make bitstream` in the release run, the specification (Configuration) |

### Open

| Target | State |
|---|---|
| acl-ipv6 tree capacity at least the acl-ipv4 figure after the change | 63 against 93, least of five seeds; both ACL classes run out of rows (runs/tree-capacity.md) |
| Units out of context, a third above their clocks | met by the walker (75.9 to 78.6 MHz) and lookup (70.7 to 74.3), ingress, dispatch and reorder, the MAC and the counters; missed by the trace unit's mem_clk, 114.6 to 126.2 MHz against 133, limited in the SDRAM controller, while the full device meets 100 MHz at 137.1 to 147.8 (runs/*-ooc.md, runs/release-1.0.md) |
| Later change: per-rule byte counters and DSCP remark | not built |
| Block RAM within the plan's 167 | the image uses 183 of 208 (181 flat; the core kept as a module keeps two trace memory blocks that flat synthesis drops) |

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
4. In the 36-bit block RAM mode every block of the image (64 of 183) is
   wired as yosys has wired it since the mode was added, with the half
   written on DIA read on DOA; a third-party board measurement agrees, but no
   vendor document or board run of this project confirms it. A PDPW16KD
   instantiated by hand would be lowered by nextpnr the other way round; the
   image has none. Removing the mode would take 228 blocks against the
   device's 208 (runs/block-ram-order.md).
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
   core boundary; core_clk is 52.7 to 57.1 MHz against 56.5 to 64.6 on the
   flat sixth run (runs/core-hierarchy.md). yosys's read_slang marks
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
