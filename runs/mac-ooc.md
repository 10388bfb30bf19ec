# MAC port out-of-context timing

`rgmii_mac_port` alone, yosys `synth_ecp5` and `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static`, with `rx_clk` and `tx_clk` constrained to 167 MHz and `core_clk` to 67 MHz (a third above 125 MHz and 50 MHz). `make -C tests/unit/mac ooc` runs it. nextpnr exits with an error while any clock misses, so the make target fails in run 11 as it stands.

## Runs

Post-route figures in MHz. Each row changed only the RTL named.

| Run | Change | rx_clk | tx_clk | core_clk | Limiting path |
|---|---|---|---|---|---|
| 1 | first RTL | 144.7 | 144.4 | 146.1 | rx: flush request, frame check, 144-bit write mux, EBR data; tx: EBR output, row eop, read enable |
| 2 | receive write port registered; transmit row registered after the EBR | 135.6 | 162.5 | 139.1 | rx: Gray decode, free-row subtract, overflow, write enable; tx: EBR output to row register |
| 3 | read pointer decode and free rows registered | 126.9 | 157.3 | 153.3 | rx: commit plus rows, then two subtracts |
| 4 | free rows from the registered commit, one settling cycle; transmit read enable from a flop | 166.5 | 165.9 | 157.2 | rx: row index compare to overflow enable; tx: EBR output |
| 5 | row check made a cycle ahead | 168.0 | 162.9 | 146.7 | tx: EBR output |
| 6 | clock watch counter widened (no timing change intended) | 156.8 | 166.8 | 145.7 | rx: frame check fans out to the 144-bit write data mux |
| 7 | frame check kept off the data mux | 171.5 | 163.6 | 133.6 | tx: EBR output |
| 8 | free rows from one adder | 169.5 | 166.4 | 152.1 | tx: EBR output |
| 9 | last row address taken from the row register | 183.7 | 165.0 | 154.7 | tx: EBR output |
| 10 | commit publish from a flag instead of a compare | 169.6 | 166.7 | 146.6 | tx: EBR output |
| 11 | plain synchronizers moved to `tw_sync`, event count update rewritten | 176.0 | 163.7 | 150.7 | tx: EBR output |

Run 11 is the tree as delivered: 686 LUT4, 58 CCU2C, 1 TRELLIS_DPR16X4, 1,013 flip-flops, 6 DP16KD (808 LUT4 in nextpnr's count with carry and RAM LUTs).

## Receive clock

The first runs failed on logic that ran from the flush and frame checks straight into the memory's write port, and later on the free-row arithmetic (three carry chains in one cycle). The write port was registered, the row check was moved one cycle ahead (bytes arrive every cycle, so the next row's check is known a cycle early), and the free-row count was reduced to one adder, with the stale cycle after a commit covered by refusing a frame that starts in it. Runs 6 to 11 show the receive clock moving between 157 and 184 MHz with placement alone, so its margin over 167 MHz is small.

## Transmit clock

From run 2 on, the only failing transmit path is the EBR output to the row register:

```
Info:   clk-to-q  5.05  5.05 Source tx_bridge.ram.mem.0.0.DOB8
Info:    routing  1.06  6.11 Net tx_bridge.ram_rdata[26] (73,46) -> (72,48)
Info:      setup  0.00  6.11 Source tx_bridge.row_data_TRELLIS_FF_Q_25.M
ERROR: Max frequency for clock   'tx_clk': 163.67 MHz (FAIL at 167.00 MHz)
```

The EBR is used without its output register, which is how `tw_ram_2c` is defined, so 5.05 ns of the 5.99 ns period is spent in the block and the result depends on one route. Three attempts inside the MAC (register the row after the block in run 2, fetch enable from a flop in run 4, data mux and publish clean-up in runs 7 to 10) leave it between 162.9 and 166.8 MHz. A trial outside the tree instantiated PDPW16KD with `REGMODE = "OUTREG"` for the transmit FIFO and took the row one cycle later. It reached 177.5, 183.7, 188.0 and 191.3 MHz on the transmit clock in four trial runs (the last with the run 10 RTL, rx_clk 172.5 MHz and core_clk 158.4 MHz). The target therefore needs a memory wrapper with the output register. That is a change to the `tw_ram_2c` definition, and it was not made. The trial's DO bit order follows nextpnr's PDPW16KD lowering and was not checked in simulation, because the vendor cell has no model here.

At the operating 125 MHz the path has 1.9 ns of slack.

## Not checked

Only the static placer and the default seed were run. Hold was not checked, because these runs print no hold analysis. The RGMII pin timing is outside an out-of-context run.
