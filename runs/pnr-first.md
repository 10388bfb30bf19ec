# First full-device place and route

The first place and route of the whole image ran on the RTL of commit 25abcd5
(synthesis started from the tree of that commit, before the CPU path and the
reorder were built), with `make -j4 pnr`: nextpnr-ecp5 0.11.1, `--placer
static`, seeds 1 to 4 side by side, every clock constrained in the LPF, no
allow-fail or allow-unconstrained option.

| | LUT4 (comb) | FF | DP16KD | I/O |
|---|---|---|---|---|
| placed | 26,620 of 83,640 | 18,889 | 142 of 208 | 129 pins |

Fmax in MHz after routing (constraint after the slash), from
`tools/pnr_summary.py`:

| seed | core_clk | mem_clk | rgmii0 | rgmii1 | rgmii2 | rgmii3 | tx_clk | usb | hold |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 42.8 / 50 | 126.2 / 100 | 111.9 / 125 | 135.6 / 125 | 150.6 / 125 | 163.9 / 125 | 130.3 / 125 | 107.3 / 60 | 0 |
| 2 | 49.5 / 50 | 124.2 / 100 | 178.9 / 125 | 170.1 / 125 | 183.3 / 125 | 169.6 / 125 | 169.5 / 125 | 120.3 / 60 | 0 |
| 4 | 48.2 / 50 | 124.8 / 100 | 182.3 / 125 | 184.0 / 125 | 181.5 / 125 | 170.5 / 125 | 170.8 / 125 | 117.4 / 60 | 0 |

Seed 3 was still routing after 1,300 s of router time when the record was
written and is not reported. Routing took 390 to 700 s on the other seeds.
No hold violation was reported on seeds 1, 2 and 4.

## Cause

core_clk misses on every seed through the same path: the merge's dispatch
register, through the bypass decision (the queue-cell lookup by port, the
add and compare against the egress cap), into `disp_ready` and on to the
trace capture and the rule-counter queue. Seed 4's path is 20.75 ns, of
which 14.4 ns is routing (6.4 ns logic); seed 1's ends at the rule counter's
block RAM address (18.4 ns routing). The dispatcher was written as pure
combinational logic between the merge register and four consumers, and on
the full device those consumers are far apart.

```
Info: Critical path report for clock '$glbnet$core_clk' (posedge -> posedge):
  Source core.lookup.merge.disp_port ... Sink core.trace.chosen
Info: 6.33 ns logic, 13.87 ns routing
ERROR: Max frequency for clock '$glbnet$core_clk': 48.19 MHz (FAIL at 50.00 MHz)
```

seed 1's rgmii0_rxc (111.9 MHz) is a placement outlier: the same logic met
178.9 and 182.3 MHz on seeds 2 and 4.

## Fix

Register the dispatcher's input and its outcome, so that the decision, the
trace record and the counter increments each start from a register. The
dispatcher is being rewritten for the CPU path and the reorder; the rewrite
carries this rule, and the next run checks it.
