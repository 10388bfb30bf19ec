# MAC port out-of-context timing

`rgmii_mac_port` alone, yosys `synth_ecp5` and `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static`, with `rx_clk` and `tx_clk` constrained to 167 MHz and `core_clk` to 67 MHz (a third above 125 MHz and 50 MHz). `make -C tests/unit/mac ooc SEED=n` runs one seed, and the three seeds of run 12 ran side by side with `--threads 1` after the netlist was made once. nextpnr exits with an error while any clock misses, so the make target failed in run 11 and passes in run 12.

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

Runs 1 to 11 used the default seed. Run 11 is the tree before the output register was added: 686 LUT4, 58 CCU2C, 1 TRELLIS_DPR16X4, 1,013 flip-flops, 6 DP16KD (808 LUT4 in nextpnr's count with carry and RAM LUTs).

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

## Run 12: output register in the memory wrapper

`tw_ram_2c` has an `OUTREG` parameter, zero by default so that the receive FIFO and the trace FIFO keep their one-cycle read. With `OUTREG = 1` the read takes two cycles, and each row is held from the second cycle after its read until the second cycle after the next one. The behavioral wrapper adds a register loaded every cycle from the read latch. yosys 0.69 maps no EBR output register (its ECP5 block RAM library sets `REGMODE` to `NOREG`), so the ECP5 wrapper places one DP16KD per 36 bits in its 512 x 36 mode with `REGMODE_A` and `REGMODE_B` set to `OUTREG` and `OCEA`, `OCEB` tied high. The pins follow the yosys 512 x 36 mapping that the inferred blocks use.

The transmit bridge sets `OUTREG = 1` and drops the fabric row register that run 2 had put after the block. That register took the row in the second cycle after the read, exactly as the block's own register now does, so the transmit MAC sees the same timing and needed no change. The netlist has the two transmit blocks at `REGMODE_A = REGMODE_B = "OUTREG"`, the four receive blocks at `NOREG`, and 69 fewer flip-flops (944 against 1,013: the 68 row bits and the fetch flag). The LUT count is unchanged.

The same netlist flow, run 11 RTL and run 12 RTL, seeds 1 to 3 side by side (MHz):

| RTL | Seed | rx_clk | tx_clk | core_clk | Result |
|---|---|---|---|---|---|
| run 11 | 1 | 165.4 | 165.8 | 152.0 | fail, tx and rx |
| run 11 | 2 | 179.1 | 167.1 | 145.2 | pass |
| run 11 | 3 | 180.5 | 162.9 | 152.5 | fail, tx |
| run 12 | 1 | 192.0 | 193.0 | 160.2 | pass |
| run 12 | 2 | 185.0 | 177.8 | 159.4 | pass |
| run 12 | 3 | 179.3 | 194.8 | 157.4 | pass |

```
Info: Max frequency for clock   'tx_clk': 177.75 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'core_clk': 159.39 MHz (PASS at 67.00 MHz)
Info: Max frequency for clock   'rx_clk': 184.98 MHz (PASS at 167.00 MHz)
```

No EBR output starts a worst path any more. The transmit clock is now limited by fabric logic in the transmit MAC: the state and byte count through the end-of-row decode into the enable of the row shift register (5.13 and 5.18 ns in seeds 3 and 1), and the read pointer through the `frame_ready` compare into the start of a frame (5.63 ns in seed 2).

The receive clock has no path of this kind. Its FIFO write port is registered and its read side runs on `core_clk`, where the worst path (read pointer, `rx_avail` and the next-address adder into the receive block's read address, 6.2 to 6.4 ns) has more than twice the margin needed. The rx_clk worst paths are fabric logic, with routing 3.3 to 3.7 ns of 5.2 to 5.6 ns: the receive MAC's byte index through the row compare carry chain into the enables of the bridge's frame state (seeds 1 and 3), and the commit pointer through the free-row adder into `room_empty` (seed 2). Its spread over the seeds (179 to 192 MHz here, 157 to 184 MHz over runs 6 to 11) is placement. Taking a registered first-byte flag from the receive MAC would remove the index compare from the first of these paths, and it was not tried.

## Run 13: in-band speed and duplex check

The receive MAC now takes the link as up only for an in-band status of 0xD (link, 1000 Mb/s, full duplex) and raises receive event 7 when the status changes to a wrong speed or duplex. Its first form put the event beside the frame reports at the queue's write enable. The same flow on seeds 1 to 3 then missed on seed 1 (MHz):

| RTL | Seed | rx_clk | tx_clk | core_clk | Result |
|---|---|---|---|---|---|
| 426f271, before the check | 1 | 175.0 | 193.2 | 139.8 | pass |
| 426f271, before the check | 2 | 178.1 | 177.3 | 151.2 | pass |
| 426f271, before the check | 3 | 188.4 | 181.7 | 142.1 | pass |
| check, event at the write enable | 1 | 170.4 | 166.1 | 156.3 | fail, tx |
| check, event at the write enable | 2 | 168.2 | 172.4 | 150.9 | pass |
| check, event at the write enable | 3 | 177.3 | 188.3 | 148.4 | pass |
| events registered before the queue | 1 | 177.2 | 174.4 | 153.4 | pass |
| events registered before the queue | 2 | 167.1 | 187.9 | 154.5 | pass |
| events registered before the queue | 3 | 164.7 | 183.5 | 145.1 | fail, rx |
| first-byte flag from the MAC | 1 | 173.7 | 177.9 | 133.1 | pass |
| first-byte flag from the MAC | 2 | 193.5 | 176.8 | 137.8 | pass |
| first-byte flag from the MAC | 3 | 189.1 | 189.4 | 135.5 | pass |

The rows of 426f271 were made from that commit's `rtl/mac` and ECP5 wrappers exported to a scratch folder, with the same yosys and nextpnr commands and without the `bram_pins.py` step. The seed 1 miss of the first form was on the unchanged transmit MAC, and its receive worst path ran through the new write enable of the event queue into the queue's distributed RAM. Registering each event for one cycle before the queue took it off that path. The seed 3 miss that followed was the receive path named under run 12, the byte index through the zero compare into the enables of the bridge's frame state, at 164.7 MHz. The receive MAC now registers `byte_first` (`count == 0`) beside `byte_index`, and the bridge uses it in place of the 11-bit compare. With both changes all three seeds pass:

```
Info: Max frequency for clock   'tx_clk': 177.87 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'core_clk': 133.12 MHz (PASS at 67.00 MHz)
Info: Max frequency for clock   'rx_clk': 173.70 MHz (PASS at 167.00 MHz)
```

The receive clock is now limited by the commit pointer through the free-row adder into `room_empty` (seeds 1 and 2) and by the byte index into the enables of the assembly register (seed 3). yosys reports 696 LUT4, 58 CCU2C, 1 TRELLIS_DPR16X4 and 954 flip-flops, against 690 LUT4 and 946 flip-flops for 426f271 in the same flow. The MAC unit testbench passes on the final RTL at both clock offsets. Hold was not checked, and the top level was not placed and routed with this change.

## Checks of the hand-placed blocks

No simulation model of DP16KD is installed: the yosys ECP5 cell library declares it as a blackbox. `tests/unit/mac/dp16kd_model.sv` therefore models the 512 x 36 mode from the yosys mapping and the documented output register, and is read as a blackbox for synthesis. `tb_ram_outreg` writes all 512 rows and makes 4,000 reads with idle cycles between them, and checks every row in the second cycle after its read and while it is held. It passes on the behavioral wrapper and on the ECP5 wrapper with the model. It fails with `+plant` (one bit of one expected row flipped), and fails on the behavioral wrapper built with `OUTREG = 0`. `bram_pins.py` synthesizes the ECP5 wrapper both ways at 144 and 72 bits and compares the data and address pins of every block. It passes, and fails with DOA0 and DOA1 swapped in a copy of the wrapper. The MAC unit testbench also passes with the ECP5 wrapper and the model in place of the behavioral wrapper (both clock offsets, Verilator).

These checks show that the placed blocks are wired as yosys wires its own blocks and behave as the model says. They do not show what the silicon does. nextpnr's own lowering of PDPW16KD puts DO[17:0] on DOB rather than DOA, so the two tools disagree about which output pins carry the low half of a 36-bit read, and neither was checked against the device. Every inferred block in the design depends on the yosys order too, so a fault there would show in every memory.

## Not checked

Hold was not checked, because these runs print no hold analysis. The RGMII pin timing is outside an out-of-context run. The full-design flow reads `syn/ecp5_cells.sv`, which does not declare DP16KD yet. An elaboration of `napier_top` with read_slang stops at the unknown DP16KD, and gets past it when a declaration is supplied, so the top-level synthesis needs that declaration. The top level was not synthesized or placed with this change.
