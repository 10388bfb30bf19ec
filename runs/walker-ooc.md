# Tree walker out-of-context timing

The tree walker (tree_walker with the ECP5 version of tw_ram_sdp) is synthesized alone with yosys 0.69 (synth_ecp5) and placed and routed with nextpnr-ecp5 0.11.1 for the LFE5U-85F-7 in CABGA554 in out-of-context mode. The flow is syn/ooc/walker/run.sh, and the only constraint is the core clock at 67 MHz (syn/ooc/walker/walker.py), a third above the 50 MHz core clock. Every seed runs on one core, three side by side.

## Result

The walker meets 67 MHz on every seed of the committed flow (-nowidelut, static placer, run final3 below).

| Seed | Fmax (MHz) | Slack at 67 MHz (ns) |
|---|---|---|
| 1 | 92.49 | 4.11 |
| 2 | 91.11 | 3.95 |
| 3 | 92.83 | 4.15 |

Utilization of the committed flow, from the yosys statistics and the nextpnr report of seed 1:

| Resource | Count |
|---|---|
| LUT4 (yosys) | 2,232 |
| CCU2C (yosys) | 70 |
| TRELLIS_COMB (nextpnr) | 2,398 |
| TRELLIS_FF | 1,555 |
| DP16KD | 8 |

The node memory maps to eight DP16KD in the 1,024 x 18 configuration with REGMODE NOREG, so the loop has no output register and no read multiplexer. The flip-flops are mostly the two 512-bit keys (the walk in progress and the next request), the registered node and the write-back row.

## Critical paths

Every path that limits the walker starts at the EBR clock-to-output time of 5.05 ns, which is about half the period at 92 MHz. In run final3 all three seeds end in the 16:1 slot multiplexer that loads an operand register. The first LUT after the EBR takes slot number bits and feeds the multiplexers of many key bits, so its output net (1.9 ns) is the longest one. Seed 2:

```
clk-to-q  5.05   5.05 Source nodes.mem.0.4.DOB11
routing   1.20   6.25 Net ... (102,46) ->
logic     0.21   6.46 Source operand_a_TRELLIS_FF_Q_DI_LUT4_Z_12_D_LUT4_Z_2_D_LUT4_Z_1_B_
routing   1.88   8.34 Net ... (103,49) ->
logic     0.21   8.55 Source operand_a_TRELLIS_FF_Q_DI_LUT4_Z_5_D_LUT4_Z_2_D_LUT4_Z_D_LUT
...
logic     0.21  10.85 Source operand_a_TRELLIS_FF_Q_DI_LUT4_Z_5.F
routing   0.12  10.98 Net operand_a_TRELLIS_FF_Q_DI[28] (100,57) ->
Info: 6.09 ns logic, 4.89 ns routing
```

The walk loop itself (node read, 32-bit compare, child select, address back into the EBR) was the critical path on seed 2 of the -nowidelut run of the first RTL, at 10.54 ns:

```
clk-to-q  5.05   5.05 Source nodes.mem.0.0.DOB0
routing   1.09   6.13 Net ... (107,46) -> (107,47)
logic     0.40   6.53 Source nodes.raddr_LUT4_Z_4_C_<carry>$CCU2_COMB0.FCO
...       (the rest of the carry chain, 0.06 ns a CCU2C)
logic     0.38   7.86 Source $nextpnr_CCU2C_1$CCU2_COMB0.F
routing   0.89   8.75 Net nodes.raddr_LUT4_Z_4_B[2] (111,47) ->
logic     0.21   8.96 Source nodes.raddr_LUT4_Z_4.F
routing   1.39  10.35 Net read_addr[0] (107,45) ->
setup     0.19  10.54 Source nodes.mem.0.6.ADB4
```

To time the loop without the other paths, a copy of the RTL in the build folder took the operand multiplexer and the syndromes from the registered node instead of the EBR output. It is not functional and is not kept. Its worst path was the loop at 10.32 ns (96.89 MHz, seed 1). The loop holds one carry chain per threshold and one LUT for the address multiplexer, whose other input is a register (the replay address or the header row), so there is no logic left in it to remove. The margin that is left at 67 MHz (about 4.4 ns) is for the longer routing of the full device.

## Runs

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
| final3 | committed (node fields from np_pkg) | synth_ecp5 -nowidelut | static | 92.49 | 91.11 | 92.83 | operand_a, operand_b |
| check | committed, clock set to 150 MHz | synth_ecp5 -nowidelut | static | 92.49 (FAIL) | | | flow exits 1 as intended |

Fmax is in MHz after routing. The first RTL differs from the committed one in the write-back request being dropped by a table write to its row (a 10-bit compare outside the loop), in the reset of the result registers and in the simulation checks. The last row checks the flow itself: with a 150 MHz clock in a constraints file in the build folder, nextpnr reports FAIL, exits with 1 and run.sh exits with 1.

Runs r1 and r2 gave the same netlist (2,390 LUT4, 410 PFUMX, 118 L6MUX21), because synth_ecp5 in this yosys always maps with abc9 and accepts -abc9 without effect. With wide LUTs, the 16:1 slot multiplexers were built from PFUMX and L6MUX21 chains, and the path from the EBR through them to operand_b set Fmax at 86 to 88 MHz. With -nowidelut the same multiplexers become trees of LUT4, the LUT count falls by 179 and Fmax rises by about 6 MHz on every seed, so -nowidelut is the committed setting. The heap placer (r5) gave 2 to 6 MHz less than the static placer (r4) on a netlist that differs only by the write-back drop, so the static placer is kept.

## Not checked

The walker is timed out of context only. The routing from the EBR column to the carry chains and back to the EBR address pins will be longer in the full device, and the loop must be read again in the full-design timing report. The nextpnr logs of these runs contain no hold analysis, so hold was not checked.
