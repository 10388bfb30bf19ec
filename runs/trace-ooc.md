# Trace unit out-of-context timing

The trace unit (trace_capture and trace_readout on core_clk, trace_mem with its FIFOs and the SDRAM controller on both clocks) is synthesized alone with yosys 0.69 (synth_ecp5) and placed and routed with nextpnr-ecp5 0.11.1 for the LFE5U-85F-7 in CABGA554 in out-of-context mode with the static placer. The flow is syn/ooc/trace/run.sh around the wrapper syn/ooc/trace/trace_ooc.sv, and the constraints are core_clk at 67 MHz and mem_clk at 133 MHz (syn/ooc/trace/trace.py), a third above the 50 and 100 MHz clocks. sdram_phy is not in the run, because its I/O cells need pins. Every seed runs on one core.

## Result

With the RTL as delivered and the ECP5 tw_async_fifo as it stands, core_clk meets 67 MHz on all three seeds and mem_clk misses 133 MHz on all three. On seed 3 it misses the 100 MHz operating frequency too.

| Seed | core_clk (MHz) | mem_clk (MHz) |
|---|---|---|
| 1 | 77.52 | 103.21 |
| 2 | 84.70 | 108.13 |
| 3 | 80.46 | 94.16 |

Every mem_clk path that limits these runs is inside tw_async_fifo, at the write port of the 32-word FIFO that returns record words to the core. The synchronized Gray read pointer is decoded, subtracted from the write pointer and compared in the same cycle that enables the LUT RAM write. Seed 3:

```
clk-to-q  0.46   0.46 Source memory.words.sync_rd_gray.stage_TRELLIS_FF_Q_7.Q
logic     0.21   1.21 Source memory.words.wr_push_LUT4_Z_D_LUT4_Z_B_CCU2C_S0_COUT_ ...
...       (Gray decode, the level subtraction in CCU2C, the full compare)
logic     0.21   8.40 Source memory.words.wr_push_LUT4_Z.F
routing   0.89   9.28 Net memory.words.wr_push (69,45) -> (73,44)
setup     0.33  10.62 Source memory.words.mem.0.7$DPRAM_COMB3.WRE
Info: 3.54 ns logic, 7.08 ns routing
```

The same run with a copy of tw_async_fifo that registers the decoded far pointer before the subtraction, on both sides (four lines, kept in the build folder and not in the repository), meets both clocks on every seed.

| Seed | core_clk (MHz) | mem_clk (MHz) |
|---|---|---|
| 1 | 86.99 | 134.79 |
| 2 | 78.65 | 141.44 |
| 3 | 81.78 | 136.04 |

The limiting path then lies in the controller, from the registered choice of the last slot through the command choice to the registered next address (seed 1, 2.12 ns logic and 5.30 ns routing). The changed wrapper passes the dual-clock FIFO testbench (tests/unit/async_fifo, four Icarus runs and one Verilator run) and the trace memory testbench. The registered pointer only makes each side see the other one cycle later, which can only make the FIFO look fuller or emptier.

Utilization of seed 1, from the yosys statistics and the nextpnr report:

| Resource | Count |
|---|---|
| LUT4 (yosys) | 1,336 |
| CCU2C (yosys) | 214 |
| TRELLIS_COMB (nextpnr) | 2,046 |
| TRELLIS_FF | 1,461 |
| TRELLIS_RAMW (LUT RAM of the request and word FIFOs) | 25 |
| DP16KD | 6 |

The record FIFO takes six DP16KD, not eight, because the 60 record bits that are always zero are removed.

## Cause and fix, run by run

| Run | Change | core_clk seed 1 | mem_clk seed 1 | Limiting path |
|---|---|---|---|---|
| 1 | first RTL | 70.32 | 71.20 | word FIFO level, read room, command choice, timer update |
| 2 | record staged in the controller, read room registered | 67.00 | 87.56 | request FIFO valid, command choice, read index update |
| 3 | commands every other cycle, chosen in one cycle and issued in the next | 64.94 | 99.24 | Gray decode of the record FIFO pointers in the fetch and push paths |
| 4 | decoded pointers and the FIFO ready flag registered in trace_fifo | 77.52 | 103.21 | tw_async_fifo write port (above) |
| 5 | run 4 with the changed tw_async_fifo (build copy) | 86.99 | 134.79 | controller choice to next address |

The slotted commands of run 3 cost nothing in bandwidth. A burst is eight cycles and tRP and tRCD two, so a write still follows the last one at once, and only the refresh loses a cycle to the slot. The trace memory testbench measured 97.1% write efficiency after the change against 97.5% before.

## Crossings

The longest core_clk to mem_clk path in the logs of runs 4 and 5 (all seeds) was 1.31 ns and the longest mem_clk to core_clk path 1.60 ns, both from a Gray pointer or level flop to the first tw_sync stage. Both are far below the 7.5 ns of the faster clock at its 133 MHz target.

## Not checked

These are out-of-context figures without the rest of the image, so placement pressure from the other units is absent. The phy was not placed, so the I/O register paths and the read capture window were not timed. nextpnr does not time the crossings, so their bounds above are read from the routed delays. The run 1 to 3 figures for seeds 2 and 3 were not kept.
