# Release 1.1

`make release` ran on commit 2d61046 from a new clone with an empty build folder and
`RELEASE_JOBS=12`, on a new 15-core machine. `.ci/install` had installed rumur, pytest and
pytest-xdist on it first, and the release's own install check found every tool. The run
started at 12:39:55 and passed every target in 3 h 25 min (12,297 s) of wall time. Three
out-of-context runs of the statistics unit shared the machine for about three minutes while
the model target ran, and two CI runs of eight workers from 13:47 to 14:30. The summary below
is the one that tools/release.py wrote to build/release/summary.md, with the crossings, the
interface budgets and the placement of seed 1 from the same run.

| Target | Result | Wall | Figures |
|---|---|---|---|
| model | pass | 6 min | order_messages 3,456,319 states in 275.83 s; order_pipeline 3,603,964 states in 97.42 s |
| synth | pass | 6 min | 30,131 LUT4, 23,979 TRELLIS_FF, 188 DP16KD |
| netlist | pass | 14 s | the image's core 26,002 LUT4, 18,430 FF, 156 DP16KD |
| sim-equiv | pass | 3 h 11 min | 122 passed and 19 passed; 136 recordings, 9,399,727 cycles, 0 not equivalent; the full ring wrap and the planted trace copies not recorded |
| pnr | pass | 1 h 53 min | 4 of 4 seeds meet every clock with no hold violation; crossings 23 met, 0 failed, tightest clocks.osc_logic_clk to rgmii1_rxc, 6.65 of 8.00 ns |
| sim-long | pass | 2 h 35 min | 23 passed; mission 79,864 of 80,000 frames delivered, 806,450 checks, 1,397 CPU frames, 157 commits, 80,176 trace records, 0 lost |
| sim-netlist | pass | 2 h 9 min | 122 passed |
| sim-coverage | pass | 48 min | 122 passed; 96.8% of lines (3,612 of 3,732) |
| sim-fourstate | pass | 11 min | 157,472 checks over 40 us, 0 failures; planted X caught (2 failures) |
| lint | pass | 5 s | 0 warnings |
| bitstream | pass | 14 s | 1,372,793 bytes (--compress --freq 38.8 --usercode $((0x4E500101))), 13,294 frames decoded again, USERCODE 0x4E500101 |

## Place and route

Fmax after routing in MHz, constraint after the slash. Seed 1 is the committed seed.

| Seed | core_clk | mem_clk | tx_clk | rgmii0 to 3 rxc | usb_clk | usb feedback | osc logic | Hold | Routing |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 59.1 / 50 | 143.3 / 100 | 153.1 / 125 | 177.9, 155.0, 175.7, 175.2 | 168.1 / 120 | 323.5 / 60 | 277.0 / 25 | 0 | 1,461 s |
| 2 | 56.8 / 50 | 130.8 / 100 | 149.2 / 125 | 168.6, 181.2, 173.5, 176.3 | 158.3 / 120 | 350.0 / 60 | 284.8 / 25 | 0 | 1,076 s |
| 3 | 56.8 / 50 | 149.6 / 100 | 158.5 / 125 | 170.4, 157.5, 168.6, 187.5 | 151.1 / 120 | 323.5 / 60 | 299.8 / 25 | 0 | 6,200 s |
| 4 | 58.0 / 50 | 135.2 / 100 | 142.6 / 125 | 177.5, 160.5, 186.8, 185.1 | 137.9 / 120 | 312.5 / 60 | 316.5 / 25 | 0 | 1,938 s |

Every seed places 37,523 LUT4, 23,837 flip-flops and 188 block RAMs. The worst core_clk path is
16.91 ns on seed 1 and 17.24 ns on seed 4, from the staging RAM of the update engine to the
address of the destination table, and 17.60 ns on seeds 2 and 3, from a receive port's link
flag through the core's arbiter into another port's receive bridge, the path next in line
after the registered pointer compare of 27e06bb, which now leaves 2.4 ns. The walk loop is
shorter on every seed.

Seed 3 routed in 103 minutes, against 18 to 32 for the others, and stretched the place-and-route
target to 1 h 53 min. Its placement has the most wire of the four in the placer's final
estimate (353,125 against 304,702 to 323,791), and the router spent its last hour on the
final 7,500 arcs. An earlier run of the same RTL and seed was stopped after more than an hour
in the same state. This one met every clock when it finished.

```
| seed1 | 277.0 / 25 | 323.5 / 60 | 59.1 / 50 | 143.3 / 100 | 177.9 / 125 | 155.0 / 125 | 175.7 / 125 | 175.2 / 125 | 153.1 / 125 | 168.1 / 120 | 0 | 37523 | 23837 | 188 |
4 of 4 seeds meet every clock with no hold violation
| clocks.osc_logic_clk | rgmii1_rxc | 6.65 | 8.00 | met |
| core_clk | rgmii1_rxc | 5.06 | 8.00 | met |
| USB | RD#, WR#, OE#, SIWU#, D setup at the chip | 1.32 | met |
| SDRAM | read data setup at the second mem_clk edge | 2.37 | met |
| RGMII 0 | RXD, RX_CTL setup | 0.34 | met |
| RGMII 0 | RXD, RX_CTL hold | 0.33 | met |
| MDIO | read bit in the first stage before the sample | 82.05 | met |
```

The longest core_clk to receive clock path of every port is a DIRECTION or MOVE net of its
receive delay cells (4.32 to 5.06 ns), which bounds the receive hold's crossing from above
(the specification, Clock crossings). The placement of seed 1 is drawn in runs/placement.png,
with its legend in the specification (Floorplan).

## Against release 1.0

| Figure | Release 1.0 (23bcf33) | Release 1.1 (2d61046) |
|---|---|---|
| core_clk, four seeds | 52.7 to 57.1 MHz | 56.8 to 59.1 MHz |
| tx_clk | 156.8 to 167.0 | 142.6 to 158.5 |
| mem_clk | 137.1 to 147.8 | 130.8 to 149.6 |
| usb_clk | 153.5 to 169.6 | 137.9 to 168.1 |
| LUT4, flip-flops, block RAM placed | 34,522, 22,844, 183 | 37,523, 23,837, 188 |
| tightest crossing | 5.70 of 8 ns | 6.65 of 8 ns |
| place and route | 46 min | 1 h 53 min (seed 3) |
| short cases, line coverage | 99, 97.3% | 122, 96.8% |
| equivalence replay | 108 recordings, 6,218,560 cycles | 136 recordings, 9,399,727 cycles |
| mission run | 80,000 64-byte IPv4 TCP frames of one seed, 134 commits | 80,000 minimum frames of eight kinds from four seeds, with USB stalls, timeouts, rebuilds and remark, 157 commits |
| sim-long | 13 passed in 35 min | 23 passed in 2 h 35 min |
| bitstream | 1,325,375 bytes, USERCODE not set | 1,372,793 bytes, USERCODE 0x4E500101 |

core_clk rose with the receive bridge's registered pointer compare, although the image grew by
3,000 LUT4 with the byte counters, the remark rewrite and the receive delay controller. The
simulations took longer. The long cases grew (the widened mission run, the remark and byte
counter cases), the short cases from 99 to 122, and every receive input now passes a DELAYF
model with a timed delay, whose cost was not measured apart.

## Not run or not covered

The full ring wrap (about 9 million cycles) ran in sim-long but was not recorded for the
equivalence replay. The netlist smoke test reads the testbench's internal probes from an RTL
copy of the core. No device was configured with the bitstream, and no board ran the receive
delay sweep. The statistics unit's out-of-context flow and the documents changed after the
release commit were not run through the release.
