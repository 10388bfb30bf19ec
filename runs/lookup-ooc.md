# Lookup unit out-of-context timing

The lookup unit (lookup_top with both tree walkers, their node memory and the ECP5 versions of tw_ram_sdp and tw_ram_dp) is synthesized alone with yosys 0.69 (synth_ecp5 -nowidelut) and placed and routed with nextpnr-ecp5 0.11.1 for the LFE5U-85F-7 in CABGA554, out of context, with the static placer. The flow is syn/ooc/lookup/run.sh, and the only constraint is the core clock at 67 MHz (syn/ooc/lookup/lookup.py), a third above the 50 MHz core clock. The three seeds run side by side, one core each. After synthesis the flow asserts that the node memory is 16 DP16KD in the 2048 x 9 mode on both ports.

## Result

The unit meets 67 MHz on all three seeds with both walkers reading one tree image (run r8, work tree on top of 426f271).

| Seed | Fmax (MHz) | Slack at 67 MHz (ns) |
|---|---|---|
| 1 | 73.89 | 1.39 |
| 2 | 74.28 | 1.46 |
| 3 | 70.65 | 0.77 |

Before and after the change, from the yosys statistics and the nextpnr report of seed 1. The figures before are of 426f271, where each walker kept its own copy of 1,024 rows, run today with the flow of that commit.

| | Before (426f271) | After (r8) |
|---|---|---|
| Fmax, seeds 1 to 3 (MHz) | 76.64, 80.06, 72.32 | 73.89, 74.28, 70.65 |
| LUT4 (yosys) | 10,599 | 11,135 |
| CCU2C (yosys) | 257 | 325 |
| TRELLIS_COMB (nextpnr) | 11,325 | 12,013 |
| TRELLIS_FF | 9,302 | 9,412 |
| DP16KD | 80 | 80 |
| of which the tree | 16, two copies of 1024 x 144 | 16, one 2048 x 144 |

The other 64 blocks are the two context rings (8), the flow table (24), the destination table (24) and the action table (8).

## Critical paths

On seeds 1 and 2 the worst path runs from the check stage of a walker (registered syndromes, corrected leaf bit, fault and finish) through the start of the next walk to the read enable of the node memory, 13.53 ns and 13.46 ns. It is routing-bound (10.2 to 10.5 ns of routing) because the read enable of each port now reaches 16 blocks. The same class of path was the worst on seed 3 before the change (13.83 ns, 8 blocks). Seed 1:

```
clk-to-q  0.46   0.46 Source walker[1].tree_walker.check_syndrome0_TRELLIS_FF_Q_7.Q
routing   1.00   1.46 Net walker[1].tree_walker.check_syndrome0[0] (53,90) -> (50,90)
...
logic     0.21   7.23 Source walker[1].tree_walker.finish_LUT4_Z.F
routing   2.20   9.43 Net walker[1].tree_walker.finish (42,87) -> (77,86)
logic     0.21   9.64 Source walker[1].tree_walker.start_LUT4_Z.F
routing   1.92  11.56 Net walker[1].tree_walker.start (77,86) -> (44,86)
logic     0.21  11.77 Source walker[1].tree_walker.node_enable_LUT4_Z.F
routing   1.47  13.24 Net node_enable[1] (44,86) -> (64,82)
setup     0.30  13.53 Source nodes.mem.0.9.CEB
Info: 3.33 ns logic, 10.20 ns routing
```

On seed 3 the worst path is the walk loop of walker 1, 14.15 ns, with 2.80 ns of routing from the EBR to the carry chain, where the walker OOC run gives 12.73 to 13.17 ns for the same logic (walker out-of-context record).

## Runs of this change

| Run | Walker RTL | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|---|
| base | 426f271, a copy per walker | 76.64 | 80.06 | 72.32 | seeds 1 and 2 upd_req to the destination table address (13.05 ns), seed 3 walker check stage to read enable |
| r6 | one image, operands masked before their registers | 68.95 | 69.15 | 74.45 | seeds 1 and 2 the operand path in 9 LUT levels (14.50 ns), seed 3 the loop |
| r7 | slot value and length registered | 71.81 | 75.22 | 75.52 | seed 1 check stage to read enable, seed 2 the loop, seed 3 the length decode in front of the reverse compare (13.24 ns) |
| r8 | prefix mask registered (committed) | 73.89 | 74.28 | 70.65 | seeds 1 and 2 check stage to read enable, seed 3 the loop |

The walker runs r6 to r8 are described in the walker out-of-context record. The lookup logic outside the walkers changed only in the window (one row pairing, tree writes and readback on port A) and the write-back unit (11-bit rows, no walker-copy field). The first r6 run stopped after synthesis because the assertion's selection pattern matched no cell ("selection contains 0 elements instead of the asserted 16"), which also showed that the check fails the flow. The pattern was corrected to c:nodes.mem.* and the run repeated.

## Not checked

The run is out of context, so paths from and to the unit's ports are not timed against the neighbouring units, and the full-device placement, where the lookup tables compete with the other units for EBR sites, has not been run with the new tree. nextpnr reports one critical path per seed, so the other paths are not listed. The check-stage path to the read enable now fans out to 16 blocks a port and has 1.4 to 1.5 ns of slack on seeds 1 and 2. It must be read again in the full-device report.

## Earlier runs, one node copy per walker

### Result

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

### Critical path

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

### Worst path of the lookup logic

To see the unit's own paths, one run in the build folder replaced each walker by a stub with registered ports only (not kept, seed 1, same flow and RTL as r5 otherwise). It reached 83.81 MHz. The worst path is the flow probe's correction stage: the registered raw codewords, the SECDED decoders, the count of corrected words and the choice of the first corrected word for the write-back register.

```
clk-to-q  0.46   0.46 Source flow_probe.raw5
routing   0.95   1.41 Net flow_probe.raw5[169] (55,88) -> (56,88)
logic     0.21   1.62 Source flow_probe.correct[0].word[1].decoder.corrected
...
setup     0.00  11.93 Source flow_probe.wb_word
Info: 3.24 ns logic, 8.69 ns routing
```

### First run and fix

The first run (r1) failed at 31 MHz on all three seeds. The worst path ran from the flow key register through 32 LUT levels to the CRC-32C register (32.06 ns, 6.72 ns of logic). Yosys kept the bit-serial shift-and-XOR loop of the CRC function as a chain and shared its partial sums between h0 and h1, and ABC did not rebalance it.

The fix computes both CRCs as parity matrices at elaboration (lookup_pkg crc_matrix), so each hash bit is one XOR reduction of a constant set of key bits. The next run (r2) reached 73 to 77 MHz with the walker as the worst path. The probe pipeline was also corrected between r1 and r2 (one stage was misaligned, found by the testbench), and r3 to r5 carry later changes: snooping of the ring write side by issue, 8 packets in flight instead of 16, and reset values on the write-back registers.

| Run | Change | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|---|
| r1 | first RTL | 31.19 FAIL | 31.83 FAIL | 31.67 FAIL | flow CRC chain |
| r2 | CRC as parity matrix | 73.47 | 73.02 | 76.83 | walker check stage to node read enable |
| r3 | ring snooping, 8 in flight | 77.51 | 76.93 | 68.74 | walker check stage, walker walk loop |
| r4 | tree readback word 0x3 | 77.51 | 76.93 | 68.74 | as r3 |
| r5 | write-back reset values, final | 73.37 | 76.41 | 78.33 | walker check stage to node read enable |

### Not checked then

The run is out of context, so paths from and to the unit's ports are not timed against the neighbouring units. The full-device placement, where the lookup tables compete with the other units for EBR sites, has not been run. nextpnr reports one critical path per seed, so paths of the lookup logic other than the one found with the walker stub are not listed. The stub run used one seed only.
