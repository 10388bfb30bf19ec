# Tree walker out-of-context timing

Both tree walkers and their one node memory (tw_ram_dp, ECP5 version) are synthesized together with yosys 0.69 (`synth_ecp5 -nowidelut`) and placed and routed with nextpnr-ecp5 0.11.1 for the LFE5U-85F-7 in CABGA554 in out-of-context mode. The flow is syn/ooc/walker/run.sh with the wrapper syn/ooc/walker/walker_ooc.sv, which connects the walkers to the two ports as lookup_top does. The only constraint is the core clock at 67 MHz (syn/ooc/walker/walker.py), a third above the 50 MHz core clock. Every seed runs on one core, three side by side, with the static placer. After synthesis the flow asserts that the memory is 16 DP16KD in the 2048 x 9 mode on both ports, and it exits with 1 otherwise.

## Result

The walkers meet 67 MHz on every seed (run r8, work tree on top of 426f271).

| Seed | Fmax (MHz) | Slack at 67 MHz (ns) |
|---|---|---|
| 1 | 78.59 | 2.20 |
| 2 | 77.35 | 2.00 |
| 3 | 75.92 | 1.75 |

Utilization before the change (one walker with its own 1,024-row copy, 426f271, the flow of that commit) and after it (both walkers and the shared 2,048 rows, r8), from the yosys statistics and the nextpnr report of seed 1:

| Resource | Before, one walker | After, two walkers |
|---|---|---|
| LUT4 (yosys) | 2,264 | 5,115 |
| CCU2C (yosys) | 70 | 208 |
| TRELLIS_COMB (nextpnr) | 2,430 | 5,597 |
| TRELLIS_FF | 1,555 | 3,513 |
| DP16KD | 8 (1024 x 18) | 16 (2048 x 9) |

The tree takes 16 EBR before and after, 8 per private copy before and 16 shared now. Each walker gains two 32-bit carry chains, for the reverse compares of the prefix tests, and about 200 flip-flops, for the prefix masks and the slot values of a replayed step.

## Walk loop

The walk loop is the EBR clock-to-output time, a carry chain per test, one LUT that joins the compare, the reverse compare, the kind of test and the header flag, and the LUT of the address multiplexer. In r8 it is the worst path on every seed, 12.73 ns, 12.93 ns and 13.17 ns. Seed 3:

```
clk-to-q  4.85   4.85 Source nodes.mem.0.3.DOA5
routing   1.85   6.70 Net node_row[32] (107,46) -> (117,53)
logic     0.40   7.10 Source walker[0].tree_walker.prefix_b_LUT4_B_D_CCU2C_S0_CIN_..._CCU2C_COUT_CIN_C
logic     0.38   8.43 Source walker[0].tree_walker.prefix_b_LUT4_B_D_CCU2C_S0$CCU2_COMB0.F
routing   0.83   9.26 Net walker[0].tree_walker.prefix_b_LUT4_B_D[2] (121,53) -> (123,54)
logic     0.21   9.47 Source walker[0].tree_walker.prefix_b_LUT4_B.F
routing   1.69  11.16 Net walker[0].tree_walker.prefix_b_LUT4_B_Z[2] (123,54) -> (107,47)
logic     0.21  11.37 Source nodes.a_addr_LUT4_Z_3.F
routing   1.57  12.95 Net node_addr[1] (107,47) -> (87,46)
setup     0.23  13.17 Source nodes.mem.0.15.ADA4
```

The loop of one walker with its own copy measured 11.36 ns on seed 1 of the flow of 426f271, where it was the worst path. The new loop holds the same logic levels. The 1.4 to 1.8 ns more are routing, because each address now fans out to 16 blocks instead of 8 and both walkers' logic crowds around the same blocks. The third full-device run timed the old loop at 16.35 ns, 5 to 6 ns above its out-of-context figure. The same margin on the new loop gives about 18 to 19 ns against the 20 ns period, which is the estimate for the full device until the full place and route is run.

## Runs of this change

| Run | RTL | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|---|
| base | 426f271, one walker, own copy | 88.01 | 91.37 | 91.69 | seed 1 the loop (11.36 ns), seeds 2 and 3 the operand |
| r1 | two walkers, one memory; equality as `==`, mask from length compares | 73.51 | 72.22 | 73.04 | the loop through a 5-level LUT equality (13.60 ns), seed 2 the operand through carry chains |
| r2 | equality as a compare the other way round, mask from a shift | 74.98 | 69.73 | 70.76 | the loop, 8 LUT levels after the EBR |
| r3 | the reverse compare on inverted operands | 72.66 | 74.91 | 75.52 | the loop with an inverter LUT after the EBR (13.76 ns) |
| r4 | inverted operand in a register of its own | 70.90 | 71.67 | 67.07 | the operand, 10 LUT levels (14.91 ns) |
| r5 | inverted operand as a kept net | 75.25 | 73.55 | 74.27 | the operand (13.29 to 13.60 ns) |
| r6 | replayed operands through registers | 77.87 | 74.77 | 76.73 | the operand (12.84 to 13.38 ns) |
| loop | r6 with operands and syndromes from the registered node (experiment) | 77.04 | 82.87 | 81.38 | the loop (12.07 to 12.98 ns) |
| r7 | slot value and length registered, mask after the registers | 81.21 | 82.10 | 79.40 | the loop (12.31, 12.60 ns), seed 2 the slot value (12.18 ns) |
| r8 | prefix mask registered instead of the length (committed) | 78.59 | 77.35 | 75.92 | the loop (12.73 to 13.17 ns) |

Fmax is in MHz after routing. In r1 the prefix equality was mapped as a LUT tree 5 levels deep, and the mask decode (`length >= 32 - i` for each bit) became 32 small carry chains (652 CCU2C in all). The mask was rewritten as a shift of all ones, which took the carry chains out, and the equality as `threshold >= operand` beside `operand >= threshold`. Yosys then merged the two compares of one pair into one subtraction with a zero test (140 CCU2C, r2), so the LUT tree was back. Inverting both operands of the second compare kept it apart, but the inverter on the threshold sat between the EBR and the chain (r3). The reverse compare is now `threshold + ~operand + 1` with a carry out, where `~operand` is a kept net on the register side (r5). An inverted copy of the operand in its own register (r4) also kept the chains apart, but ABC then built operand and inverse from one multiplexer and put an inverter level on the operand path.

Step r6 loads the operands of a replayed step from registers filled by the check stage, one cycle before they are needed, so the multiplexer between the corrected and the raw node no longer sits on the paths from the EBR. In the lookup unit the operand path of r6 still took 9 LUT levels and 14.5 ns, because ABC built the prefix mask as a chain. Step r7 registers the slot value and the test length and applies the mask after the registers, so the path from the EBR to the registers is the slot multiplexer alone and the mask feeds the carry chains from the register side, which starts 4 to 5 ns earlier than the threshold side. In the lookup unit, though, ABC decoded the length after its register in 5 LUT levels in front of the reverse compare (13.24 ns on seed 3). The last step (r8) registers the 32-bit mask itself, decoded from the EBR in parallel with the slot multiplexer, and leaves one AND and the inverter on the register side. The unit testbench passes on every run from r1.

## Earlier runs, one node copy per walker

These runs timed one walker (tree_walker with its own tw_ram_sdp) of the first format.

| Run | RTL | Synthesis | Placer | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|---|---|---|
| r1 | first | synth_ecp5 -abc9 | static | 86.21 | 88.24 | 86.93 | EBR to operand_b through PFUMX and L6MUX21 |
| r2 | first | synth_ecp5 | static | 86.21 | | | same netlist as r1 |
| r3 | first | synth_ecp5 -abc9 -nowidelut | static | 92.93 | | | |
| r4 | first | synth_ecp5 -nowidelut | static | 92.93 | 94.89 | 92.61 | seed 2: the walk loop |
| r5 | first, write-back drop added | synth_ecp5 -nowidelut | heap | 90.16 | 88.52 | | |
| r6 | loop only (experiment) | synth_ecp5 -abc9 | static | 96.05 | | | syndrome of word 1 |
| r7 | loop only (experiment) | synth_ecp5 -nowidelut | static | 96.89 | | | the walk loop, 10.32 ns |
| r8 | result registers not reset, old flow script | synth_ecp5 -nowidelut | static | 91.78 | 92.24 | 97.48 | operand_b, syndrome of word 1 |
| final2 | result registers reset | synth_ecp5 -nowidelut | static | 92.49 | 91.11 | 92.83 | operand_a, operand_b |
| final3 | node fields from np_pkg | synth_ecp5 -nowidelut | static | 92.49 | 91.11 | 92.83 | operand_a, operand_b |
| check | final3, clock set to 150 MHz | synth_ecp5 -nowidelut | static | 92.49 (FAIL) | | | flow exits 1 as intended |

synth_ecp5 in this yosys always maps with abc9 and accepts -abc9 without effect. With wide LUTs the 16:1 slot multiplexers were built from PFUMX and L6MUX21 chains and set Fmax at 86 to 88 MHz, so -nowidelut is the committed setting. The heap placer gave 2 to 6 MHz less than the static placer.

## Checks of the flow

The assertion after synthesis, run on a copy of the ECP5 wrapper whose default depth was changed to 1,024 rows, failed ("selection contains 0 elements instead of the asserted 16") and yosys exited with an error. The 150 MHz run above checked that a missed clock makes the flow exit with 1.

## Not checked

The walkers are timed out of context only, so the full-device figure above is an estimate. The routing from the 16 node blocks to the carry chains and back to the address pins will be longer in the full device, and the loop must be read again in the full-device timing report. nextpnr reports one critical path per seed, so the paths of r8 below the loop (the slot multiplexer, the check stage) are not listed. The nextpnr logs of these runs contain no hold analysis, so hold was not checked.
