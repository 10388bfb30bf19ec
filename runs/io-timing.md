# External interfaces closed by design: I/O timing run

The SDRAM read window was not shown because read data was captured in fabric flops, the USB
outputs reached the chip with 0.17 ns to spare on assumed figures, and the RGMII receive
margin was not shown because the clock delay from a PCLK pin is unknown. This record covers
the changes that close them by design and the routed runs that gave their figures. The RTL is
that of the commit that adds this record, on 426f271. Flow as in the sixth run: `make
pnr-seed1 pnr-seed2`, nextpnr-ecp5 0.11.1, `--placer static`, the transmit FIFO blocks
located, no allow-fail or allow-unconstrained option.

## What nextpnr gives for I/O

A small design with registers in the I/O cells, a PLL on a PLL input pin and an IDDRX1F
behind a DELAYG showed what this nextpnr version reports about I/O paths. The timing report
and its detailed net timings hold routed delays of fabric nets only. An I/O cell register has
a fixed 0.5 ns clock-to-output and 0.1 ns setup, whatever its mode, the primary clock network
has zero delay in the SDF that nextpnr writes, and no pad buffer delay appears anywhere. The
budgets therefore take cell delays from the Trellis timing database of speed grade 7, read in
place, and the clock network delay stays an assumed figure. The same design showed three
behaviours that the changes below work around:

- a falling-edge flop with `syn_useioff` is placed in the I/O cell with an inverted clock
  (CLKIMUX INV in the bitstream), but nextpnr times the paths from it as starting on the
  rising edge (`posedge -> posedge` in its critical path report);
- CLKFB of a PLL is fed from the PLL output before the clock buffer unless the RTL
  instantiates the DCCA and connects CLKFB to its output;
- an I/O cell holds a single reset, so an input register without reset beside an output
  register with one fails packing (`conflicting LSR signals`).

## Changes

- SDRAM: every DQ pin holds its output, enable and capture registers in the I/O cell
  (OFS1P3DX, OFS1P3BX on T, IFS1P3DX), so the read window depends on no fabric route.
- USB: a second EHXPLLL on the lower right PLL takes CLKOUT from its dedicated input (now
  W25, LRC_GPLL0T_IN) and clocks the bridge with CLKOS 1.25 ns after CLKOUT. Its feedback
  passes through a DCCA, so the network delay to the bridge's I/O registers is compensated.
  D, RXF# and TXE# are taken on the falling edge in the I/O cells, and usb_clk is
  constrained at 120 MHz because nextpnr times those registers as rising-edge ones. The USB
  domain is held in reset while the PLL is out of lock.
- RGMII: every RXD and RX_CTL input passes a DELAYG of 81 taps before its IDDRX1F.
- tools/io_timing.py reads the routed design, nextpnr's report, the database and the
  specification's table of assumed figures, checks where every interface register sits, and
  computes each margin. tools/check_constraints.py reads the specification's table of clock
  constraints, which allows a clock to be constrained only above its frequency.

## First run: USB PLL feedback without a route

Seeds 1 and 2 were started together. Seed 1 met every clock with no hold violation, but the
routed design has no route on the net from the feedback DCCA to CLKFB, and the bitstream
configuration of the lower right PLL holds only its reference arc:

```
.tile MIB_R95C124:PLL0_LR
arc: N1_REFCLK0 N1_JREFCLK0_3
```

The PLL would not have locked, and nextpnr finished normally. Seed 2 was stopped during
routing. The feedback net then had no flop on it, and a small design with one showed the
feedback routed, so a five-bit counter on the feedback clock now holds the USB domain in
reset for 16 feedback cycles after the PLL locks.

## Second run: two clock networks without a route

Seeds 1 and 2 met every clock with no hold violation (seed 1: core_clk 58.5, mem_clk 123.0,
tx_clk 160.8, usb_clk 167.2 MHz), and still the feedback had no route. Neither had core_clk:

```
Info:     routing clock net $glbnet$tx_clk using global 6
Info:     routing clock net $glbnet$mem_clk using global 7
Info:     routing clock net usb_clk using global 8
```

nextpnr's global router gives every clock that drives a block RAM, a PLL input or logic one of
the first eight primary networks, in the order in which it meets the DCCAs, and silently
skips such a clock once all eight are taken (`if (fab_globals.empty()) continue;`). Clocks
that need none of the eight take the lowest free network too, so the SDRAM clock and the
oscillator took two of the eight, and core_clk and the USB feedback found none. No router
routes a net behind a DCCA after that, and the timing analysis gives the primary network zero
delay, so every Fmax still passed. tools/io_timing.py now fails a routed design in which a
DCCA drives a net without a route. It fails seed 1 of the first two runs, and it fails an
earlier routed image of 426f271's clock structure for core_clk and mem_clk (ten clocks
promoted, eight `routing clock net` lines in its log). The earlier images have the same ten
clocks and the allocation depends only on them, so core_clk and mem_clk are expected to be
without a route in every image placed and routed before this change. The logs of the sixth
run were not at hand to confirm it.

Fix: clock_reset instantiates the DCCAs of the oscillator logic, the SDRAM clock, usb_clk
and the USB PLL feedback. nextpnr meets its own buffers (the seven block RAM clocks) first
and the RTL's after them in reverse name order, so the feedback buffer, last by name, takes
the eighth network. The main PLL takes its reference from the oscillator pin instead of the
oscillator's network, which would have been a ninth clock that needs one of the eight.

## Third run

Seeds 1 and 2 of the same synthesized netlist, side by side. nextpnr now routes all eleven
clock networks, the seven block RAM clocks on networks 0 to 6 and the feedback on 7:

```
Info:     routing clock net $glbnet$core_clk using global 6
Info:     routing clock net clocks.usb_feedback using global 7
Info:     routing clock net usb_clk using global 8
Info:     routing clock net sdram_clk_shifted using global 9
Info:     routing clock net clocks.osc_logic_clk using global 10
```

and both PLL tiles hold their feedback and reference arcs (`arc: N1_CLKFB N1_JCLKFB3` in
`MIB_R95C124:PLL0_LR`, `arc: W1_CLKFB W1_JCLKFB3` in `MIB_R4C126:PLL0_UR`).

Fmax in MHz after routing (constraint after the slash), from `tools/pnr_summary.py`:

| seed | core_clk | mem_clk | rgmii0 | rgmii1 | rgmii2 | rgmii3 | tx_clk | usb_clk | osc | feedback | hold |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 61.0 / 50 | 124.2 / 100 | 172.8 | 184.2 | 168.8 | 177.9 | 160.2 | 156.1 / 120 | 304.2 / 25 | 336.6 / 60 | 0 |
| 2 | 58.3 / 50 | 116.1 / 100 | 157.7 | 184.7 | 179.2 | 161.7 | 160.1 | 155.5 / 120 | 273.8 / 25 | 304.7 / 60 | 0 |

The receive and transmit clocks are constrained at 125 MHz. Both seeds meet every clock with no
hold violation reported and place 33,557 LUT4, 22,520 FF, 181 of 208 DP16KD, 115 IOLOGIC,
2 EHXPLLL and 11 DCCA. Routing took 1,300 s on seed 1 and 2,830 s on seed 2.

`tools/crossings.py` passes both seeds. On seed 1 the longest pairs are the board reset
release from the oscillator into rgmii1_rxc (6.81 ns against 8), core_clk into rgmii0_rxc
(2.68 ns) and the USB domain's release from the feedback clock into usb_clk (2.26 ns against
8.33).

`tools/io_timing.py` passes both seeds with the same margins for USB, SDRAM and RGMII, whose
paths depend on no fabric route. The fabric paths differ slightly:

| Figure | Seed 1 | Seed 2 |
|---|---|---|
| core flop to the MDC pad | 5.45 to 5.61 ns | 5.51 to 5.67 ns |
| core flop to the MDIO pad, data | 5.66 to 5.83 ns | 6.23 to 6.39 ns |
| MDIO enable, bounded by the longest core_clk path to a pin | 10.52 ns | 11.39 ns |
| MDIO pad to the first synchronizer stage | 4.61 ns | 4.57 ns |
| usb_clk Fmax, bounding the half-period paths | 156.1 MHz | 155.5 MHz |
| MDIO setup, hold at the PHY | 223.23, 228.55 ns | 222.41, 229.05 ns |
| MDIO read sample setup, hold | 82.99, 93.50 ns | 82.98, 93.50 ns |

## Simulation

The PLL model now restarts its outputs at every reference edge, so that usb_clk keeps its
phase to a drifting CLKOUT. With the oscillator drifting too, 20 top-level cases then failed
on `sdram clock at the device lost an edge`: the testbench delayed every SDRAM signal by 5 ns,
the clock's high time fell a picosecond below that, and Verilator drops a delayed assignment
that a later change overtakes. The board delay is now 3.5 ns, the database's nominal
clock-to-pad plus the trace, in the top-level and the SDRAM unit testbenches. After that
`TEST_WORKERS=3 python3 tests/run.py tests/unit tests/top` ends with `165 passed, 0 failed`.

## Before and after

| Interface | Check | Before | After |
|---|---|---|---|
| SDRAM | read data setup, hold at the capture edge | not shown (fabric flops, 2.7 on assumed pin figures) | 2.37, 2.63 |
| SDRAM | first write word behind the enable | 0.49 (fabric enable, 3.49 ns of routing in an earlier routed image) | 3.08 |
| USB | outputs, setup at the chip | 0.17 (4.5 ns clock-to-pad and 3.0 ns clock network assumed) | 1.32 |
| USB | inputs, setup at the sample | 2.7 (1.5 ns pad-to-flop assumed) | 1.46 |
| RGMII | RXD, RX_CTL setup and hold | not shown (±0.9 window against an unknown clock delay) | 0.34, 0.33 |
| MDIO | read sample setup and hold | 81 and 85 on assumed paths | 82.99, 93.50 |

Before, the SDRAM and USB rows are those of the specification at 426f271. After, every row is
tools/io_timing.py on seed 1 of the third run.

## Not run or not shown

- Seeds 3 and 4 were not run.
- The clock network delay, the USB PLL's residual after compensation, the DELAYG tap step
  and every chip and board figure are assumed (the specification, Interface timing, Assumed
  figures). The RGMII margins of 0.34 and 0.33 ns hold only for the assumed tap step of
  25 ps, and the delay value must be derived again from the data sheet.
- The simulation model passes DELAYG through without delay, so no simulation checks the
  receive window. The PLL model follows its reference edge by edge and cannot model
  compensation, so the USB phase relation in simulation is the phase alone.
- The CI versions of the netlist smoke test, the four-state run and the equivalence replay
  pass on this RTL. Their full-length make targets, the long top-level runs and coverage
  were not run.
- nextpnr times the bridge's falling-edge input registers as rising-edge ones, and the
  120 MHz constraint on usb_clk covers them. The testbenches check the bridge's behaviour,
  not that placement.

## Pin buffer settings

The LPF set only the I/O standard (and a pull-up on MDIO and the button), so every output
left nextpnr with its drive bits clear and the slow edge. In the configuration of the routed seed 1
at hand, an image from before the clock buffers of this record, no PIO carries a DRIVE setting, and the Trellis tile database maps cleared
drive bits to none of its values (4, 8, 12, 16 mA), so the drive of the placed outputs was
not known. The database's buffer delays come from pins with only the I/O standard set
(Project Trellis, timing fuzzer of the I/O cells), which is taken to be 8 mA and the slow
edge (assumed).

tools/pinplan.py now sets drive, slew and pull for every class of pin from
constraints/io_settings.csv. A small design with the image's 129 ports, placed with the
generated LPF, packed and decoded again, showed what the tools do with them:

- nextpnr writes DRIVE for 3.3 V pins only and warns `Trellis limitation: DRIVE can only be
  set on 3V3 IO pins` for a 2.5 V one, so the RGMII, MDC, MDIO and PHY reset outputs have no
  drive setting;
- `TERMINATION` stops nextpnr on a 3.3 V pin, `OFF` included (`TERMINATION is not supported
  with Vcc = 3V3`);
- nextpnr writes `PULLMODE=KEEPER`, `SLEWRATE=MED` and `DRIVE=6` into the configuration
  without a word, and ecppack then stops (`EnumSettingBits::set_value: cannot set KEEPER`),
  so pinplan checks every value against the tile database;
- nextpnr turns the input hysteresis on for every input and bidirectional pin, and writes
  nothing for an unused ball, which ecpunpack decodes as the cleared state (no buffer,
  pull-down).

tools/io_timing.py takes each pin's standard, drive and slew from the routed design. A pin
at 8 mA with the slow edge gets the database figure, any other output the assumed spread
t_buffer_setting (−1.0 to 1.0 ns) on top. On the test design of tests/flow, with the
committed settings, the USB, SDRAM and RGMII margins are those of the third run, and the
MDIO write setup and hold lose 2.0 ns each against more than 220 ns.

| Interface | Pins | Before | After |
|---|---|---|---|
| USB, SDRAM | 3.3 V outputs | drive bits clear, slow | 8 mA, slow, as timed |
| RGMII transmit | 2.5 V | drive bits clear, slow | drive bits clear, fast |
| MDC, MDIO, PHY reset | 2.5 V | drive bits clear, slow | drive bits clear, slow, spread in the budget |

`make pack` accepts the new LPF with no error and the same two warnings as before. No routed
image of the new LPF exists yet, so its margins are not shown, and tools/io_timing.py fails
that older routed seed 1 for its unrouted core_clk and mem_clk networks before it reaches a
budget.
