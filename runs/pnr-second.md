# Second full-device place and route

The second run placed and routed the RTL of commit 55b8be8 (the CPU path
and reorder just built, with the dispatcher's registered outcome) with
`make -j4 pnr`: nextpnr-ecp5 0.11.1, `--placer static`, seeds 1 to 4 side
by side, every clock constrained.

| | LUT4 (comb) | FF | DP16KD |
|---|---|---|---|
| placed | 31,713 of 83,640 | 22,057 | 181 of 208 |

Fmax in MHz after routing (constraint after the slash), from
`tools/pnr_summary.py`:

| seed | core_clk | mem_clk | rgmii0 | rgmii1 | rgmii2 | rgmii3 | tx_clk | usb | hold |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 60.4 / 50 | 132.4 / 100 | 144.6 / 125 | 144.8 / 125 | 178.9 / 125 | 148.9 / 125 | 137.5 / 125 | 97.7 / 60 | 0 |
| 3 | 59.7 / 50 | 129.3 / 100 | 140.1 / 125 | 171.8 / 125 | 176.3 / 125 | 147.8 / 125 | 86.3 / 125 | 110.2 / 60 | 0 |
| 4 | 61.6 / 50 | 133.2 / 100 | 149.9 / 125 | 161.9 / 125 | 162.9 / 125 | 178.9 / 125 | 147.5 / 125 | 108.7 / 60 | 0 |

Seeds 1 and 4 met every clock with no hold violation. Seed 2 was stopped
after 1,730 s of routing with 39,679 arcs still to route; its router was
slowing down, not failing, and no figure is reported for it.

## Cause and fix

The registered dispatcher removed the first run's limit (core_clk from
42.8-49.5 to 59.7-61.6 MHz). The worst core path on seeds 1 and 4 now runs
from the CPU path's to-host reader into the USB bridge's FIFO write, with
12.5 ns of routing in 16.3 ns, because the bridge sits by the USB pins on
the right edge. Seed 3's tx_clk path runs 10.1 ns from a MAC register to
port 0's output DDR cells on the left edge.

```
Info: Critical path report for clock '$glbnet$core_clk' (posedge -> posedge):
  Source core.cpu.row_offset ... Sink usb.from_core.wr_data
Info: 3.77 ns logic, 12.48 ns routing
ERROR: Max frequency for clock '$glbnet$tx_clk': 86.27 MHz (FAIL at 125.00 MHz)
```

Commit d1e60f3 adds register slices between the core and the USB bridge
and a register stage next to the RGMII transmit pads; the third run checks
them.

runs/placement.png shows seed 1's placement: orange ingress, dark orange
walkers, pink lookup, blues dispatch, CPU path and egress, green host port
and USB bridge, yellow counters, purples trace and SDRAM, red MACs.
