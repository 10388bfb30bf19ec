# The core kept as a module of the image

The image's synthesis keeps `napier_core` as a module of its own, so that the equivalence
replay, the netlist smoke test and the four-state run simulate the core exactly as it is placed.
`read_slang --keep-hierarchy` elaborates every instance as a module named after its path (the core
becomes `napier_core$napier_top.core`), `setattr` gives the core the keep_hierarchy attribute, and
synth_ecp5 flattens every other module into napier_top. The synthesis stops if the core module is
gone after synth_ecp5 (`select -assert-mod-count 1`).

nextpnr-ecp5 reads the hierarchical JSON and flattens it on import. Its count before packing is
the sum of both modules (26,587 logic LUTs and 22,747 flip-flops), and the core's cells appear in
its timing report under the instance name, as in `core.ingress.arbiter.start_LUT4_Z_C_LUT4_Z`.
constraints/placement.py found all eight transmit FIFO blocks under their old names.

All figures below were taken on the work tree on top of commit 426f271 with the flow files of
this change. Its RTL is that of c6d2335, which the sixth place and route used.

## Cost in synthesis

Three syntheses of the same RTL with yosys 0.69 were compared. The first is `make synth` as it
was before this change, with the frontend flattening the design. The second keeps every instance
in the frontend and lets synth_ecp5 flatten all of them, and was made only for this comparison.
The third is `make synth` with the core kept.

| Cells of the image (yosys `stat`) | Flat | Flattened by synth_ecp5 | Core kept |
|---|---|---|---|
| LUT4 | 26,199 | 26,381 | 26,587 |
| PFUMX | 2,927 | 3,237 | 3,238 |
| L6MUX21 | 51 | 68 | 99 |
| CCU2C | 2,088 | 2,102 | 2,081 |
| TRELLIS_FF | 22,626 | 22,626 | 22,747 |
| TRELLIS_DPR16X4 | 175 | 175 | 175 |
| DP16KD | 181 | 181 | 183 |
| Wall time, one core on a shared machine | 221 s | 191 s | 215 s |

Of the 388 LUT4 added, 182 come from flattening in synth_ecp5 in place of the frontend and 206
from the kept boundary. The two blocks added are in the trace memory, which holds 8 blocks
against 6. The core drives 62 of its 256 trace_data bits with a constant zero. In the flat image
synthesis sees these constants and stores only the 194 other bits, which fit in six 36-bit
blocks, while with the boundary kept the trace memory stores all 256. The core also reads none
of the 16 rx_bytes bits of the receive bridges. The 121 flip-flops added were not traced one by
one, and these two boundaries are the likeliest cause.

The core module itself holds 22,834 LUT4, 17,409 flip-flops and 151 DP16KD, the same flip-flop
and block counts as the core synthesized alone as top without `keep` (Netlist smoke test and
four-state reset run, the mapped netlist).

## Cost in place and route

One seed of the image with the core kept was placed and routed with `make pnr-seed1`, the pnr
rule's own command: nextpnr-ecp5 0.11.1, `--placer static`, `--pre-place
constraints/placement.py`, seed 1, no allow-fail or allow-unconstrained option. It ran from
01:18 to 01:59 UTC (2,416 s, router 1,806 s) on one core, beside other synthesis and simulation
jobs. The flat figures are the committed seed of the sixth run (Transmit FIFO blocks located: fifth
and sixth full-device runs), whose flow and RTL are the same.

| Seed 1, from `tools/pnr_summary.py` | Flat (sixth run) | Core kept |
|---|---|---|
| LUT4 placed | 32,963 | 33,335 |
| FF placed | 22,558 | 22,679 |
| DP16KD | 181 of 208 | 183 of 208 |
| core_clk (50 MHz) | 64.6 | 55.5 |
| mem_clk (100 MHz) | 128.3 | 152.8 |
| rgmii0 to rgmii3 (125 MHz) | 178.2, 175.7, 154.8, 190.3 | 168.7, 185.1, 172.2, 188.6 |
| tx_clk (125 MHz) | 134.6 | 144.2 |
| usb (60 MHz) | 109.4 | 105.0 |
| hold violations | 0 | 0 |

Every clock is met with no hold violation reported. core_clk is 9.1 MHz below the flat run's
seed 1 and 1.0 MHz below the slowest of its four seeds (56.5 to 64.6 MHz). With one seed the
boundary's share of that cannot be told from the seed's.

The worst core path now runs from the read pointer of port 2's receive bridge through rx_avail
into the core's receive arbiter and back out on rx_rd into the read pointer and block RAM address
of port 3's receive bridge, 18.02 ns with 13.45 ns of routing. It crosses the kept boundary
twice, so the logic on each side was mapped apart. The flat run's worst core path was 15.47 ns,
from the update engine's staging RAM into the destination table's address.

```
Info:   clk-to-q  0.46  0.46 Source port[2].mac.rx_bridge.read_TRELLIS_FF_Q_5.Q
Info:      logic  0.21  5.72 Source core.ingress.arbiter.read_LUT4_Z_C_LUT4_Z_C_LUT4_Z.F
Info:      logic  0.21 12.29 Source core.rx_rd_LUT4_Z_1.F
Info:      setup  0.19 18.02 Source port[3].mac.rx_bridge.ram.inferred.mem.0.1.ADB13
Info: 4.57 ns logic, 13.45 ns routing
```

`tools/crossings.py` on this seed finds every pair of clocks under one period of the faster
clock, the longest 6.62 ns (board reset release into rgmii1_rxc) against 8 ns.

## Not run

Seeds 2 to 4 were not run with the core kept, so the spread of core_clk on the new netlist is
not known. No bitstream was made from it.
