# Statistics unit out-of-context timing

The statistics unit (stats with its port and global counter memory, the rule packet counters
and the rule byte counters) is synthesized alone with yosys 0.69 (synth_ecp5 -nowidelut) and
placed and routed with nextpnr-ecp5 0.11.1 for the LFE5U-85F-7 in CABGA554, out of context,
with the static placer. The flow is syn/ooc/stats/run.sh. It elaborates napier_core from the
image's sources and synthesizes the core's own `counters` instance as the top, so the unit
carries the core's counter map and no copy of it. The only constraint is the core clock at
67 MHz (syn/ooc/stats/stats.py), a third above 50 MHz. The three seeds ran side by side, one
core each. The RTL is that of release 1.1 (rtl/ unchanged since 27e06bb).

## Result

| Seed | Fmax (MHz) | Constraint (MHz) |
|---|---|---|
| 1 | 88.69 | 67 |
| 2 | 92.17 | 67 |
| 3 | 87.62 | 67 |

Every seed meets 67 MHz. The worst path of seed 1 is the rule byte counter's read-modify-write,
from the byte memory's output through the forwarding select and the length adder's carry chain
back into its write data, 11.27 ns, 7.10 ns of it logic:

```
Info:   clk-to-q  5.05  5.05 Source byte_ram.mem.0.1.DOB0
Info:    routing  1.43  6.47 Net b_rdata[9] (75,46) -> (86,45)
Info:      setup  0.20  11.27 Source byte_ram.mem.0.3.DIA4
Info: 7.10 ns logic, 4.17 ns routing
Info: Max frequency for clock 'clk': 88.69 MHz (PASS at 67.00 MHz)
```

| Resource | Count |
|---|---|
| LUT4 (yosys) | 3,244 |
| CCU2C (yosys) | 556 |
| LUT4 after packing (nextpnr, seed 1) | 4,356 |
| flip-flops | 1,096 |
| DP16KD | 9 |

An earlier form of the flow instantiated stats in a wrapper that repeated the core's counter
map. It gave 88.22 to 91.91 MHz and 3,246 LUT4 on the same seeds, with the rule packet
counter's read-modify-write as the worst path of seed 1 (10.88 ns).

The flow fails when a seed misses its clock. With the constraint in stats.py raised to 150 MHz
for one run (`SEEDS=1`, not committed), it printed `seed 1: Max frequency for clock 'clk':
88.69 MHz (FAIL, exit 1` and exited with status 1.

## Rerun on the RTL of release 1.2

Egress's link-down and flush drops are now eight sources of their own on port counters 11
and 12, so the unit scans 102 sources instead of 94. The same flow on commit ddbae8a gave
89.94, 89.54 and 90.34 MHz on seeds 1 to 3 against 67, with 3,444 LUT4, 588 CCU2C, 1,152
flip-flops and 9 DP16KD from yosys. The worst path of seed 1 is still the rule byte
counter's read-modify-write, 11.12 ns, 7.48 ns of it logic:

```
Info:   clk-to-q  5.05  5.05 Source byte_ram.mem.0.0.DOB1
Info:      setup  0.20  11.12 Source byte_ram.mem.0.3.DIA8
Info: 7.48 ns logic, 3.64 ns routing
Info: Max frequency for clock 'clk': 89.94 MHz (PASS at 67.00 MHz)
```

An earlier form of the change, on commit 7ff1efa, added both drops to one source with a
16-bit pending sum. It gave 90.94, 88.90 and 89.67 MHz in this flow, but in the image's
synthesis it made ABC9 abort (release 1.2 record).

## Not covered

The unit's inputs come straight from the ports of the wrapper, so the paths from the
dispatcher's rule and length and from the host port's read request into the unit are timed
only in the full image.
