# Lookup unit out-of-context timing

The lookup unit (lookup_top with both tree walkers and the ECP5 version of tw_ram_sdp) is synthesized alone with yosys 0.69 (synth_ecp5 -nowidelut) and placed and routed with nextpnr-ecp5 0.11.1 for the LFE5U-85F-7 in CABGA554, out of context, with the static placer. The flow is syn/ooc/lookup/run.sh, and the only constraint is the core clock at 67 MHz (syn/ooc/lookup/lookup.py), a third above the 50 MHz core clock. The three seeds run side by side, one core each.

## Result

The unit meets 67 MHz on all three seeds of the final run (r5).

| Seed | Fmax (MHz) | Slack at 67 MHz (ns) |
|---|---|---|
| 1 | 73.37 | 1.30 |
| 2 | 76.41 | 1.84 |
| 3 | 78.33 | 2.16 |

Utilization, from the yosys statistics and the nextpnr report of seed 1 (both walkers included):

| Resource | Count |
|---|---|
| LUT4 (yosys) | 10,234 |
| CCU2C (yosys) | 254 |
| TRELLIS_COMB (nextpnr) | 10,950 |
| TRELLIS_FF | 8,982 |
| DP16KD | 76 (ring 4, flow 24, destination 24, action 8, walkers 16) |
| TRELLIS_DPR16X4 | 15 (the three engine-result FIFOs) |

## Critical path

On every seed of r5 the worst path lies inside a tree walker: the registered syndrome of the check stage, the corrected node, the leaf and fault decision, the start of the next walk and the read enable of the node memory. It is routing-bound, because the eight EBR of each node copy are spread among the 60 EBR of the lookup tables. Seed 1:

```
clk-to-q  0.46   0.46 Source walker[0].tree_walker.check_syndrome0
routing   0.65   1.11 Net walker[0].tree_walker.check_syndrome0[3] (63,85) -> (62,84)
logic     0.21   1.32 Source walker[0].tree_walker.corrected
...
setup     0.30  13.63 Source walker[0].tree_walker.nodes.mem.0.3.CEB
Info: 3.05 ns logic, 10.58 ns routing
```

The same walker path measures 10 to 11 ns when the walker is placed alone (walker out-of-context record). The walker RTL of r5 is the version of 14:57 (md5 2b3b4740), which changed during this work. No path of the lookup unit's own logic appears as the worst path in r2 to r5.

## Worst path of the lookup logic

To see the unit's own paths, one run in the build folder replaced each walker by a stub with registered ports only (not kept, seed 1, same flow and RTL as r5 otherwise). It reached 83.81 MHz. The worst path is the flow probe's correction stage: the registered raw codewords, the SECDED decoders, the count of corrected words and the choice of the first corrected word for the write-back register.

```
clk-to-q  0.46   0.46 Source flow_probe.raw5
routing   0.95   1.41 Net flow_probe.raw5[169] (55,88) -> (56,88)
logic     0.21   1.62 Source flow_probe.correct[0].word[1].decoder.corrected
...
setup     0.00  11.93 Source flow_probe.wb_word
Info: 3.24 ns logic, 8.69 ns routing
```

## First run and fix

The first run (r1) failed at 31 MHz on all three seeds. The worst path ran from the flow key register through 32 LUT levels to the CRC-32C register (32.06 ns, 6.72 ns of logic). Yosys kept the bit-serial shift-and-XOR loop of the CRC function as a chain and shared its partial sums between h0 and h1, and ABC did not rebalance it.

The fix computes both CRCs as parity matrices at elaboration (lookup_pkg crc_matrix), so each hash bit is one XOR reduction of a constant set of key bits. The next run (r2) reached 73 to 77 MHz with the walker as the worst path. The probe pipeline was also corrected between r1 and r2 (one stage was misaligned, found by the testbench), and r3 to r5 carry later changes: snooping of the ring write side by issue, 8 packets in flight instead of 16, and reset values on the write-back registers.

| Run | Change | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|---|
| r1 | first RTL | 31.19 FAIL | 31.83 FAIL | 31.67 FAIL | flow CRC chain |
| r2 | CRC as parity matrix | 73.47 | 73.02 | 76.83 | walker check stage to node read enable |
| r3 | ring snooping, 8 in flight | 77.51 | 76.93 | 68.74 | walker check stage, walker walk loop |
| r4 | tree readback word 0x3 | 77.51 | 76.93 | 68.74 | as r3 |
| r5 | write-back reset values, final | 73.37 | 76.41 | 78.33 | walker check stage to node read enable |

## Not checked

The run is out of context, so paths from and to the unit's ports are not timed against the neighbouring units. The full-device placement, where the lookup tables compete with the other units for EBR sites, has not been run. nextpnr reports one critical path per seed, so paths of the lookup logic other than the one found with the walker stub are not listed. The stub run used one seed only.
