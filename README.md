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
`.ci/run` installs what the tests need and calls the same command.

## Layout

| Folder | Contents |
|---|---|
| rtl/core | the slice core: ingress, lookup, tree walker, dispatch and egress, host port, statistics |
| rtl/mac | RGMII MAC with receive and transmit speed bridges |
| rtl/top | FPGA top level, clocks and resets, RGMII I/O cells, USB FIFO bridge |
| rtl/mem | trace record FIFO, SDRAM controller and its pin cells |
| rtl/tech | technology wrappers, behavioural (`behav`) and ECP5 (`ecp5`), and the dual-clock FIFO that both use (`common`) |
| sim | simulation models of the ECP5 primitives used by the top level |
| tb | the top-level Verilator testbench and the Icarus four-state bench |
| constraints | pin plan inputs and the generated LPF |
| model | the bit-exact Python reference model (`npmodel`) |
| host | the host library, rule compiler and linear matcher (`nphost`) |
| formal | the Rumur models of the order protocol (`make model`, outside CI) |
| syn | synthesis file lists and out-of-context flows |
| tools | pin plan generator and checker, flow stage runner, place-and-route summary |
| tests | pytest suites, unit testbenches, top-level testbench driver, test inputs in tests/cases |
| runs | records of runs that decided something |

## Flows

| Target | What it does |
|---|---|
| `make test` | the CI suite |
| `make lint` | Verilator lint of the whole image with the simulation models |
| `make synth` | Yosys synthesis of the image (`synth_ecp5`) |
| `make pack` | nextpnr-ecp5 packing for the device |
| `make pnr` | place and route on four seeds side by side, then a summary |
| `make model` | the Rumur order-protocol models |
| `make sim-long` | the full-length line-rate runs of the top-level testbench |
| `make sim-coverage` | line coverage of the short top-level cases |
| `make sim-netlist` | the short top-level cases on the core's synthesized netlist |
| `make sim-fourstate` | the four-state reset run in Icarus, and its planted X |

Stages are redone when the content of their inputs changes. `build/` holds
every result and is not committed.

## Status

Figures come from the commits and runs named in each row; the run records
are in runs/.

### Met

| Target | Figure | Source |
|---|---|---|
| Every clock met on the committed seed and on one of three others, hold too, all four reported | seeds 1, 3 and 4 meet every clock with no hold violation; core_clk 54.8 to 62.1 MHz, tx_clk 142.9 to 157.5, receive clocks 122.6 to 180.2, mem_clk 120.8 to 137.2, usb 103.2 to 114.5 | third place and route, RTL of 7668b71, runs/pnr-final.md |
| Tree walk loop in one 50 MHz cycle on the full device | 16.35 ns on the committed seed, the worst core path | runs/pnr-final.md |
| Every clock crossing listed, synchronized and bounded in the routed delays | every pair under one period of the faster clock, the longest data crossing 3.40 ns against 10 ns | doc/spec/clocks.rst, tools/crossings.py |
| Bypass at line rate on four ports | 10,000 minimum frames a port, 40,000 of 40,000 delivered, every packet and frame equal to the model, receive clocks drifting within 100 ppm | `make sim-long`, runs/top-sim.md |
| Per-flow order across bypass and CPU paths, timeouts, late returns and hold limits | all order cases and review rows R1 to R4, S1, S3, S4 pass on the image and the model | tests/top/test_cpu_path.py, tests/python/test_order_cases.py |
| Tree walker out of context, 67 MHz | 91.1, 92.5, 92.8 MHz on three seeds | runs/walker-ooc.md |
| Units out of context, a third above their clocks | ingress 101.5 to 107.3 MHz, lookup 73.4 to 78.3, dispatch and reorder 71.1 to 77.5, MAC rx 179 to 192 / tx 178 to 195 / core 157 to 160, trace core 78.7 to 87 and mem 134.8 to 141.4, counters 94 | runs/*-ooc.md |
| Order protocol model-checked before its RTL | two Rumur models, no error, seven planted faults caught | runs/model-checking.md |
| Every pin with its pin and I/O standard | 129 pins in banks 2, 3, 6 and 7, checked against the device database | tools/pinplan.py, doc/interface_pins.rst |
| Rule compiler equal to a linear matcher | three sets of about 2,000 rules, 20,000 frames each, no mismatch | tests/python/test_compiler.py |
| Line coverage of 90% by the top-level testbench | 96.2% of the lines Verilator instruments (3,298 of 3,429), 56 short cases | `make sim-coverage` on 7668b71, runs/top-sim.md |
| CI from a clean checkout | `.ci/run` with an empty HOME: 559 passed, 0 failed in 15 min 10 s | commit b1329ea |
| CI plants faults and catches each | four rows, one in the constraints, each caught | runs/mutants.md |
| Smoke test on the synthesized netlist | all 56 short top-level cases pass on the core's generic yosys netlist (not the ECP5-mapped one, whose block RAM cells have no simulation model here) | `make sim-netlist`, runs/netlist-and-fourstate.md |
| Four-state run shows no unknown control output after reset | 211,089 checks over 40 us in Icarus, no X or Z; a planted X is caught | `make sim-fourstate`, runs/netlist-and-fourstate.md |

### Open

| Target | State |
|---|---|
| Four-state reset run of the core RTL in Icarus | the core RTL does not parse in Icarus 13 (52 lines in 17 files, listed in runs/netlist-and-fourstate.md), so the four-state run takes the core as its generic yosys netlist |
| Cycle equivalence of the core against the RTL with behavioural memories | not built |
| Reset during a commit's write phase at the top level (S5) | covered by the host unit bench only; the window cannot be reached through the host port |
| MDIO master | not built; MDC rests low and MDIO is released |
| Later change: per-rule byte counters and DSCP remark | not built |
| Block RAM within the plan's 167 | the image uses 181 of 208 (the specification, Memories and ECC) |

## Known issues

1. The tree compiler fits about 20 random multi-field rules in 1,024 rows
   of twelve levels; rule sets with more tree rules are refused with an
   error (host/README.md).
2. An image change of more than 256 words is written in several
   transactions, and packets between them can see a mix of tables.
3. The flush of a receive bridge drops committed frames whose good-frame
   events were already counted, so after a reset the receive counters can
   exceed the packets read by the core.
4. The SDRAM read capture uses fabric flip-flops next to the pads, so the
   read window margins are not shown until routed delays are extracted.
5. The hand-placed DP16KD blocks of the transmit FIFO were checked against a
   written cell model and against yosys's own mapping, not against a vendor
   model; yosys and nextpnr disagree on the output bit order of PDPW16KD.
6. The RGMII receive and USB output timing budgets rest on assumed figures
   (doc/spec/clocks.rst); the clock network delay from a PCLK pin is not in
   the device database.
7. The message model of the order protocol runs in 240 to 255 s against a
   five-minute limit.
8. Seed 2 of the third place and route misses rgmii3_rxc by 2.4 MHz (a
   receive MAC to bridge path with 6.5 ns of routing), and routing takes up
   to 1,445 s a seed.
9. The reorder pipeline has a fourth stage and a third forwarding path that
   the Rumur pipeline model does not cover; the reorder bench checks them,
   and the order chapter lists every rule the RTL added.
10. The reorder's tables carry no ECC.
11. The host port does not enforce the 16 MB/s CPU budget; the 16 KB to-host
    queue alone bounds the CPU stream.
12. The model counts to-host queue room in 64-byte cells and the RTL in
    16-byte rows, so the two differ on which CPU packets find the queue full
    under overload; the top-level checker follows the image's choice there.
