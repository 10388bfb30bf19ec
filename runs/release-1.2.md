# Release 1.2

`make release` ran on commit ddbae8a from a new clone with an empty build folder and
`RELEASE_JOBS=11`, on a 15-core machine on which `.ci/install` had installed rumur, pytest and
pytest-xdist first, and the release's own install check found every tool. The run started at
02:08:02 and passed every target in 2 h 0 min of wall time. For its first 40 minutes it shared
the machine with the last targets of the stopped run on 7ff1efa (below), a CI run of four
workers and the statistics unit's out-of-context flow. The summary below is the one that
tools/release.py wrote to build/release/summary.md, with the crossings, the interface budgets
and the placement of seed 1 from the same run.

| Target | Result | Wall | Figures |
|---|---|---|---|
| model | pass | 5 min | order_messages 3,456,319 states in 237.02 s; order_pipeline 3,603,964 states in 96.05 s |
| synth | pass | 3 min | 30,362 LUT4, 24,054 TRELLIS_FF, 188 DP16KD |
| netlist | pass | 9 s | the image's core 26,117 LUT4, 18,486 FF, 156 DP16KD |
| sim-equiv | pass | 1 h 50 min | 126 passed and 19 passed; 140 recordings, 9,571,637 cycles, 0 not equivalent; the full ring wrap and the planted trace copies not recorded |
| pnr | pass | 26 min | 4 of 4 seeds meet every clock with no hold violation; crossings 23 met, 0 failed, tightest clocks.osc_logic_clk to rgmii2_rxc, 7.05 of 8.00 ns |
| sim-long | pass | 1 h 26 min | 23 passed; mission 79,864 of 80,000 frames delivered, 806,450 checks, 1,397 CPU frames, 157 commits, 80,176 trace records, 0 lost |
| sim-netlist | pass | 1 h 19 min | 126 passed |
| sim-coverage | pass | 30 min | 126 passed; 96.8% of lines (3,618 of 3,739) |
| sim-fourstate | pass | 4 min | 157,406 checks over 40 us, 0 failures; planted X caught (2 failures) |
| lint | pass | 4 s | 0 warnings |
| bitstream | pass | 8 s | 1,376,849 bytes (--compress --freq 38.8 --usercode $((0x4E500102))), 13,294 frames decoded again, USERCODE 0x4E500102 |

## The changes in this release

Release 1.2 mends four faults of release 1.1. Each has a check that failed on commit c58a975
(the last commit before the mends) and passes on the release commit.

| Fault | Check | Before | After |
|---|---|---|---|
| A receive clock that stopped in mid-frame was not held as a receive reset, so the frame ended with a wrong CRC when the clock returned | tests/top/test_clock_loss.py; tests/unit/clock_reset | status 0x1EE in the gap (no domain in reset), port counters 2 and 5 rose by 1 and 0 | 0x3EE (receive 0 in reset), 0 and 1, the next frame taken |
| Two drops of one port in one cycle, one by the reorder and one by egress, counted once in port counter 11 or 12 | tests/top/test_drop_counts.py | 1,997 frames ended at egress for 2,000 bypass dispatches; 262 link-down drops against the model's 270 | all counted |
| The receive delay hold crossed into the receive clock through a gate over two state flops | tools/sync_inputs.py in make synth, tests/flow/test_sync_inputs.py | 104 synchronizers checked, 4 failed (LUT4 over 2 flops) | 108 checked, 0 failed |
| The USB data enable was a fabric flop, outside every interface budget | tools/io_timing.py, tests/flow/test_io_timing.py | no enable register in usb_d[0]; the enable reached the pads 2.69 ns or more after the flop in a seed 1 route, at most -0.61 ns of setup | enable in each pin's tristate register, 1.18 ns |

The first mend of the drop counts summed both drops into one source with a wide pending sum.
ABC9's &mfs step then aborted on the core (an Abc_LitIsCompl assertion), and yosys kept the
mapping from before that step with one warning in its log. A release run on that commit
(7ff1efa) had passed model, lint, synth, netlist, pnr (core_clk 54.1 to 56.7 MHz),
bitstream, sim-fourstate, sim-coverage, sim-netlist and sim-long, because nothing read the
warning, and its equivalence replay found 137 of 140 recordings equal to the RTL when it was
stopped; the other three were cut off by the stop. The drops of egress are
now sources of their own on the same counters, the synthesis has no warning, and make
synth fails on any warning in the yosys log, which it did on the synthesis of 7ff1efa.

## Place and route

Fmax after routing in MHz, constraint after the slash. Seed 1 is the committed seed.

| Seed | core_clk | mem_clk | tx_clk | rgmii0 to 3 rxc | usb_clk | usb feedback | osc logic | Hold | Routing |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 60.5 / 50 | 134.4 / 100 | 157.0 / 125 | 191.2, 188.2, 166.1, 179.4 | 155.2 / 120 | 320.9 / 60 | 311.5 / 25 | 0 | 819 s |
| 2 | 57.2 / 50 | 137.9 / 100 | 144.6 / 125 | 154.2, 190.8, 143.8, 175.1 | 156.2 / 120 | 320.2 / 60 | 291.2 / 25 | 0 | 782 s |
| 3 | 62.0 / 50 | 136.3 / 100 | 141.3 / 125 | 182.4, 181.5, 176.6, 185.7 | 162.9 / 120 | 310.1 / 60 | 316.5 / 25 | 0 | 740 s |
| 4 | 58.0 / 50 | 131.6 / 100 | 149.9 / 125 | 176.1, 194.1, 166.7, 167.3 | 160.9 / 120 | 306.3 / 60 | 311.5 / 25 | 0 | 1,020 s |

Every seed places 37,836 LUT4, 23,904 flip-flops and 188 block RAMs. The worst core_clk path
is 16.52 ns on seed 1 and 17.47 ns on seed 2, from port 0's transmit bridge (its write-busy
flag and its flush request) to the frame store's read address, 16.13 ns on seed 3 from the
staging RAM of the update engine to the address of the destination table, and 17.23 ns on
seed 4 from a receive link flag to port 1's receive bridge address. The walk loop is shorter
on every seed. Routing took 12 to 17 minutes a seed, and the target 26 minutes.

```
| seed1 | 311.5 / 25 | 320.9 / 60 | 60.5 / 50 | 134.4 / 100 | 191.2 / 125 | 188.2 / 125 | 166.1 / 125 | 179.4 / 125 | 157.0 / 125 | 155.2 / 120 | 0 | 37836 | 23904 | 188 |
4 of 4 seeds meet every clock with no hold violation
| clocks.osc_logic_clk | rgmii2_rxc | 7.05 | 8.00 | met |
| core_clk | rgmii1_rxc | 5.23 | 8.00 | met |
| USB | RD#, WR#, OE#, SIWU#, D setup at the chip | 1.32 | met |
| USB | first write byte setup behind the enable | 1.18 | met |
| SDRAM | read data setup at the second mem_clk edge | 2.37 | met |
| RGMII 0 | RXD, RX_CTL setup | 0.34 | met |
| RGMII 0 | RXD, RX_CTL hold | 0.33 | met |
| MDIO | read bit in the first stage before the sample | 81.60 | met |
```

The longest core_clk to receive clock path of every port is a DIRECTION or MOVE net of its
receive delay cells (4.47 to 5.23 ns), which bounds from above the receive hold's crossing and
the clock monitor's hold of the receive reset (the specification, Clock crossings). The
synthesis has no warning, and tools/sync_inputs.py found 108 synchronizers, each first stage
fed from a flip-flop, a constant or a pin. The placement of seed 1 is drawn in
runs/placement.png, with its legend in the specification (Floorplan).

## Against release 1.1

| Figure | Release 1.1 (2d61046) | Release 1.2 (ddbae8a) |
|---|---|---|
| core_clk, four seeds | 56.8 to 59.1 MHz | 57.2 to 62.0 MHz |
| tx_clk | 142.6 to 158.5 | 141.3 to 157.0 |
| mem_clk | 130.8 to 149.6 | 131.6 to 137.9 |
| usb_clk | 137.9 to 168.1 | 155.2 to 162.9 |
| LUT4, flip-flops, block RAM placed | 37,523, 23,837, 188 | 37,836, 23,904, 188 |
| tightest crossing | 6.65 of 8 ns | 7.05 of 8 ns |
| USB output margins | 1.32 ns, the enable not checked | 1.32 ns, the enable 1.18 ns |
| place and route | 1 h 53 min (seed 3) | 26 min |
| short cases, line coverage | 122, 96.8% | 126, 96.8% |
| equivalence replay | 136 recordings, 9,399,727 cycles | 140 recordings, 9,571,637 cycles |
| sim-long | 23 passed in 2 h 35 min | 23 passed in 1 h 26 min |
| release run | 3 h 25 min | 2 h 0 min |
| bitstream | 1,372,793 bytes, USERCODE 0x4E500101 | 1,376,849 bytes, USERCODE 0x4E500102 |

The image grew by 313 LUT4 and 67 flip-flops with the clock monitors' reset synchronizers, the
eight drop sources of the statistics unit and the USB enable registers. The mission run gave
the same figures as in release 1.1. The runs were faster on this machine, and seed 3 did not
congest, so the release took 2 h 0 min against 3 h 25 min.

## Not run or not covered

The full ring wrap (about 9 million cycles) ran in sim-long but was not recorded for the
equivalence replay. The netlist smoke test reads the testbench's internal probes from an RTL
copy of the core. No device was configured with the bitstream, and no board ran the receive
delay sweep or stopped a receive clock. The documents and run records changed after the
release commit were not run through the release.
