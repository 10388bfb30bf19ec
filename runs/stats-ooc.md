# Statistics unit out-of-context timing

The statistics unit (stats with its port and global counter memory, the rule packet counters
and the rule byte counters, and the counter map of napier_core, wired by
syn/ooc/stats/stats_ooc.sv) is synthesized alone with yosys 0.69 (synth_ecp5 -nowidelut) and
placed and routed with nextpnr-ecp5 0.11.1 for the LFE5U-85F-7 in CABGA554, out of context,
with the static placer. The flow is syn/ooc/stats/run.sh and the only constraint is the core
clock at 67 MHz (syn/ooc/stats/stats.py), a third above 50 MHz. The three seeds ran side by
side, one core each, while the release run used the other cores. The RTL is that of the
release 1.1 candidate (rtl/ unchanged since 27e06bb).

## Result

| Seed | Fmax (MHz) | Constraint (MHz) |
|---|---|---|
| 1 | 91.91 | 67 |
| 2 | 90.41 | 67 |
| 3 | 88.22 | 67 |

Every seed meets 67 MHz. The worst path of seed 1 is the rule packet counter's read-modify-write,
from the rule memory's output through the 36-bit increment carry chain back into its write
data, 10.88 ns, 7.10 ns of it logic:

```
Info:   clk-to-q  5.05  5.05 Source counters.rule_ram.mem.0.1.DOB1
Info:    routing  0.85  10.68 Net counters.r_wdata[33] (78,48) -> (78,46)
Info:      setup  0.20  10.88 Source counters.rule_ram.mem.0.3.DIA6
Info: 7.10 ns logic, 3.78 ns routing
Info: Max frequency for clock 'clk': 91.91 MHz (PASS at 67.00 MHz)
```

| Resource | Count |
|---|---|
| LUT4 (yosys) | 3,246 |
| CCU2C (yosys) | 556 |
| LUT4 after packing (nextpnr, seed 1) | 4,358 |
| flip-flops | 1,096 |
| DP16KD | 9 |

The flow fails when a seed misses its clock. With the constraint in stats.py raised to 150 MHz
for one run (`SEEDS=1`, not committed), it printed `seed 1: Max frequency for clock 'clk':
91.91 MHz (FAIL, exit 1` and exited with status 1.

## Not covered

The unit's inputs come straight from the ports of the wrapper, so the paths from the
dispatcher's rule and length and from the host port's read request into the unit are timed
only in the full image.
