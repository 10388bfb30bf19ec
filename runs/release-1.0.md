# Release 1.0

`make release` ran on commit 23bcf33 from a new clone with an empty build folder and
`RELEASE_JOBS=12`, on the 15-core machine while other work shared it. It started at 05:17:36
and passed every target in 65 minutes of wall time (3,903 s). The summary below is the one
that tools/release.py wrote to build/release/summary.md, with the bitstream and the interface
budgets of seed 1 from the same run.

| Target | Result | Wall | Figures |
|---|---|---|---|
| model | pass | 5 min | order_messages 3,456,319 states in 230.54 s; order_pipeline 3,603,964 states in 101.51 s |
| synth | pass | 3 min | image 27,456 LUT4, 22,986 TRELLIS_FF, 183 DP16KD (design hierarchy of stat.txt) |
| netlist | pass | 7 s | the image's core 23,567 LUT4, 17,580 FF, 151 DP16KD |
| sim-equiv | pass | 55 min | 99 and 9 cases passed; 108 recordings, 6,218,560 cycles, 0 not equivalent; the full ring wrap and the planted trace copies not recorded |
| pnr | pass | 46 min | 4 of 4 seeds meet every clock with no hold violation; 23 crossings met, tightest the board reset release into rgmii2_rxc, 5.70 of 8.00 ns; interface budgets met |
| sim-long | pass | 35 min | 13 passed; mission 80,000 of 80,000 frames delivered, 806,105 checks, 1,405 CPU frames, 134 commits, 80,000 trace records, 0 lost |
| sim-netlist | pass | 52 min | 99 passed |
| sim-coverage | pass | 14 min | 99 passed; 97.3% of lines (3,376 of 3,469) |
| sim-fourstate | pass | 7 min | 157,472 checks over 40 us, 0 failures; planted X caught (2 failures) |
| lint | pass | 4 s | 0 warnings |
| bitstream | pass | 10 s | 1,325,375 bytes (--compress --freq 38.8), 13,294 frames decoded again |

The summary's synthesis row printed the first module's counts (the core alone), because the
core became a module of its own in this change; the row above gives the design hierarchy's
totals from the same stat.txt, and the driver reads those since 5dbc5c0.

## Place and route

Fmax after routing in MHz, constraint after the slash. Seed 1 is the committed seed.

| Seed | core_clk | mem_clk | tx_clk | rgmii0 to 3 rxc | usb_clk | usb feedback | osc logic | Hold |
|---|---|---|---|---|---|---|---|---|
| 1 | 55.6 / 50 | 145.9 / 100 | 165.2 / 125 | 166.7, 189.7, 192.2, 177.1 | 159.5 / 120 | 310.1 / 60 | 311.5 / 25 | 0 |
| 2 | 57.1 / 50 | 146.7 / 100 | 167.0 / 125 | 168.9, 191.6, 189.8, 165.4 | 169.6 / 120 | 329.1 / 60 | 316.9 / 25 | 0 |
| 3 | 54.6 / 50 | 147.8 / 100 | 156.8 / 125 | 170.4, 191.0, 186.8, 180.6 | 153.5 / 120 | 323.5 / 60 | 276.6 / 25 | 0 |
| 4 | 52.7 / 50 | 137.1 / 100 | 161.6 / 125 | 173.7, 189.1, 183.7, 169.3 | 155.2 / 120 | 331.0 / 60 | 304.2 / 25 | 0 |

Every seed places 34,522 LUT4, 22,844 flip-flops and 183 block RAMs, and all eleven clock
networks are routed. The place-and-route target took 46 minutes with the four seeds side by
side. The worst core_clk paths are 17.99 ns on seed 1 (staging RAM output to the destination table's
address) and 17.5 to 18.98 ns on seeds 2 to 4 (a receive bridge's read pointer through the
core's arbiter into another bridge's address, across the core boundary). The walk loop is
shorter on every seed, so it completes in one 50 MHz cycle on the full device. The
placement of seed 1 is drawn in runs/placement.png.

```
| USB | RD#, WR#, OE#, SIWU#, D setup at the chip | 1.32 | met |
| SDRAM | read data setup at the second mem_clk edge | 2.37 | met |
| SDRAM | read data hold at the second mem_clk edge | 2.63 | met |
| RGMII 0 | RXD, RX_CTL setup | 0.34 | met |
| RGMII 0 | RXD, RX_CTL hold | 0.33 | met |
| MDIO | read bit in the first stage before the sample | 83.03 | met |
```

## Against the previous closure

| Figure | Sixth run (c6d2335, flat) | Release (23bcf33, core kept) |
|---|---|---|
| core_clk, four seeds | 56.5 to 64.6 MHz | 52.7 to 57.1 MHz |
| tx_clk | 134.6 to 158.5 | 156.8 to 167.0 |
| mem_clk | 119.1 to 131.1 | 137.1 to 147.8 |
| clock networks routed | core_clk and mem_clk had none (shown on two images of that RTL) | all eleven |
| tightest crossing | 6.54 of 8 ns | 5.70 of 8 ns |
| block RAM | 181 | 183 |

The sixth run's core_clk and mem_clk figures were taken with those clock networks unrouted,
which nextpnr does not report (known issue 6 of the README), so they are not comparable with
these. The core boundary kept for the equivalence runs costs core_clk margin as well
(runs/core-hierarchy.md).

## Not run or not covered

The full ring wrap (about 9 million cycles) ran in sim-long but was not recorded for the
equivalence replay. The netlist smoke test reads the testbench's internal probes from an RTL
copy of the core. No device was configured with the bitstream. The compiler commit that
followed the release (the search's stopping rule, no RTL change) was not run through the
release; CI covers it.
