# Third full-device place and route

The third run placed and routed the RTL of commit 7668b71 with `make -j4
pnr`: nextpnr-ecp5 0.11.1, `--placer static`, seeds 1 to 4 side by side,
every clock constrained in the LPF, no allow-fail or allow-unconstrained
option. Seed 1 is the committed seed. Later commits change the RTL only in
simulation-only code, which synthesis leaves out, and by one enum cast on the
SDRAM controller's command, which adds no logic.

| | LUT4 (comb) | FF | DP16KD | I/O |
|---|---|---|---|---|
| placed | 32,093 of 83,640 (38%) | 22,133 | 181 of 208 (87%) | 129 pins |

Fmax in MHz after routing (constraint after the slash), from
`tools/pnr_summary.py`:

| seed | core_clk | mem_clk | rgmii0 | rgmii1 | rgmii2 | rgmii3 | tx_clk | usb | hold | router |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 61.1 / 50 | 137.2 / 100 | 180.1 / 125 | 166.6 / 125 | 146.3 / 125 | 146.5 / 125 | 155.7 / 125 | 103.2 / 60 | 0 | 1,445 s |
| 2 | 58.6 / 50 | 125.9 / 100 | 139.0 / 125 | 148.6 / 125 | 153.1 / 125 | **122.6** / 125 | 157.5 / 125 | 104.3 / 60 | 0 | 1,424 s |
| 3 | 54.8 / 50 | 120.8 / 100 | 140.2 / 125 | 166.1 / 125 | 180.2 / 125 | 160.7 / 125 | 153.9 / 125 | 109.0 / 60 | 0 | 810 s |
| 4 | 62.1 / 50 | 129.4 / 100 | 165.3 / 125 | 169.8 / 125 | 169.2 / 125 | 177.0 / 125 | 142.9 / 125 | 114.5 / 60 | 0 | 669 s |

Seeds 1, 3 and 4 meet every clock with no hold violation reported. Seed 2
misses rgmii3_rxc by 2.4 MHz on a path from port 3's receive MAC to its
bridge's row assembly with 6.5 ns of routing in 8.2 ns; the same logic
meets 146.5 to 177.0 MHz on the other seeds.

On the committed seed the worst core path is the tree walk loop itself,
from the node memory of walker 1 through the two compares and the child
select back into its address, 16.35 ns against the 20 ns period:

```
Info: Critical path report for clock '$glbnet$core_clk' (posedge -> posedge):
  Source core.lookup.walker[1].tree_walker.nodes.mem.0.0 ... Sink ....nodes.raddr
Info: 7.19 ns logic, 9.16 ns routing
Info: Max frequency for clock '$glbnet$core_clk': 61.13 MHz (PASS at 50.00 MHz)
```

## Clock crossings, committed seed

`tools/crossings.py` on seed 1: every pair's longest path is under one period
of the faster clock. Paths to and from pins and asynchronous resets are listed
and not judged.

| From | To | Longest (ns) | Bound (ns) | Result |
|---|---|---|---|---|
| <async> | mem_clk | 1.75 | | not judged |
| <async> | osc_25m | 2.56 | | not judged |
| <async> | usb_clkout | 1.44 | | not judged |
| core_clk | <async> | 10.64 | | not judged |
| core_clk | mem_clk | 3.40 | 10.00 | met |
| core_clk | rgmii0_rxc | 1.91 | 8.00 | met |
| core_clk | rgmii1_rxc | 1.66 | 8.00 | met |
| core_clk | rgmii2_rxc | 1.76 | 8.00 | met |
| core_clk | rgmii3_rxc | 1.71 | 8.00 | met |
| core_clk | tx_clk | 1.95 | 8.00 | met |
| core_clk | usb_clkout | 1.77 | 16.67 | met |
| mem_clk | <async> | 3.49 | | not judged |
| mem_clk | core_clk | 1.36 | 10.00 | met |
| osc_25m | <async> | 8.75 | | not judged |
| osc_25m | core_clk | 4.57 | 20.00 | met |
| osc_25m | mem_clk | 4.76 | 10.00 | met |
| osc_25m | rgmii0_rxc | 5.16 | 8.00 | met |
| osc_25m | rgmii1_rxc | 5.74 | 8.00 | met |
| osc_25m | rgmii2_rxc | 6.65 | 8.00 | met |
| osc_25m | rgmii3_rxc | 7.04 | 8.00 | met |
| osc_25m | tx_clk | 6.03 | 8.00 | met |
| osc_25m | usb_clkout | 4.44 | 16.67 | met |
| rgmii0_rxc | core_clk | 1.56 | 8.00 | met |
| rgmii1_rxc | core_clk | 1.55 | 8.00 | met |
| rgmii2_rxc | core_clk | 1.63 | 8.00 | met |
| rgmii3_rxc | core_clk | 1.59 | 8.00 | met |
| tx_clk | core_clk | 1.47 | 8.00 | met |
| usb_clkout | <async> | 2.50 | | not judged |
| usb_clkout | core_clk | 1.46 | 16.67 | met |

## Before and after

| Run | RTL | core_clk, seeds 1 to 4 | Every clock met |
|---|---|---|---|
| first (runs/pnr-first.md) | 25abcd5, bypass only | 42.8, 49.5, not finished, 48.2 | none |
| second (runs/pnr-second.md) | 55b8be8, CPU path | 60.4, stopped, 59.7, 61.6 | seeds 1 and 4 |
| third | 7668b71, register slices | 61.1, 58.6, 54.8, 62.1 | seeds 1, 3 and 4 |

runs/placement.png shows seed 1's placement (colours as in the second run's
record).
