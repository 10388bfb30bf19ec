# Netlist smoke test and four-state reset run

Both checks run on the core's netlist as the image holds it: the `napier_core` module of
build/synth/napier.json, which the image's synthesis keeps as a module of its own and nextpnr
places (The core kept as a module of the image). `make netlist-mapped` writes it out as
`build/netlist/napier_core_mapped.v`, `make sim-netlist` runs every short case of the top-level
testbench in Verilator with it in place of the core RTL (`NETLIST_CASES` narrows it with a pytest
`-k` expression), and `make sim-fourstate` runs the whole image in Icarus 13 with it as its core.
The targets live in syn/netlist/netlist.mk and tb/fourstate/fourstate.mk, and the extraction is a
content-keyed stage (tools/stage.py) on napier.json.

The figures below were taken on the work tree on top of commit 426f271, whose RTL is that of
c6d2335, with the files of this change. The last section names the netlists of earlier runs.

## The core's netlist

yosys reads napier.json, takes `napier_core$napier_top.core` as top (which drops napier_top),
renames it `napier_core` and writes it with `write_verilog -noattr`. The cells are simulated with
yosys's own models, read in place from `yosys-config --datdir` (ecp5/common_sim.vh and
ecp5/ccu2c_sim.vh, with `NO_INCLUDES` so that its I/O and flip-flop wrappers stay out), and the
block RAM models of sim/ecp5_ram_models.sv. `syn/netlist/check_netlist.py` fails the build on a
cell type without a model, more than one module, behavioural code, a unit of the core without
flip-flops, or a flip-flop count that differs from yosys's statistics. It refused a copy of the
statistics with two MULT18X18D cells added (`test_check_refuses_cells_without_model`). Given
the napier.json of the flat synthesis, which holds no core module, the extraction stopped
(`ERROR: Module 'napier_core$napier_top.core' not found!`), and so did the synthesis's own check
(`Assertion failed: selection contains 0 modules instead of the asserted 1`).

| Cells (yosys `stat`) | The image's core | The core as top, probed nets kept (earlier) |
|---|---|---|
| LUT4 | 22,834 | 23,057 |
| PFUMX, L6MUX21 | 3,085, 85 | 3,219, 162 |
| CCU2C | 1,675 | 1,681 |
| TRELLIS_FF | 17,409 | 18,461 |
| TRELLIS_DPR16X4 | 138 | 138 |
| DP16KD | 151 | 153 |

The module also holds 74 `$scopeinfo` records of the flattened units, which carry no logic and
which write_verilog leaves out.

## Probes from an RTL copy

The top-level testbench reads 74 names below `dut.core` that are not ports of the core: the
dispatch decision and context, the update and write-back strobes, the host message at the CPU
path, the reorder's arrival, issue, operation and cycle count, the egress bus's completions, the
outcomes and faults, the host port's reset, the trace control register and the frame store's
counts. They lie on 48 nets, and 23 of these are gone from the image's netlist, because
synth_ecp5 names most nets after the cells that drive them. The 25 others are still declared at
full width, but synthesis may have removed the logic behind any bit that reaches no output, which
is why the earlier flow kept these nets. Of the 31 core-level handshake nets that the four-state
bench used to check, 6 are left under their own name.

`syn/netlist/core_shell.py shell` therefore writes `build/netlist/overlay/napier_core.sv` with
three modules: the netlist renamed `napier_core_gates`, the RTL core renamed
`napier_core_shadow`, and a `napier_core` shell with the RTL's port list. The netlist drives
every output port. The RTL copy runs on the same inputs, its outputs go nowhere, and named
generate blocks rebuild each probed name from it as a plain vector, so
`dut.core.outcome.arrival.domain` is bits 135:124 of `shadow.outcome`. `core_shell.py probes`
collects the names from tb/top/tb_top.sv and resolves them on the elaborated core (an instance
path down to a net, then fields of its packed type with slang's bit offsets). A name that
resolves to nothing stops the build with the name (`test_unknown_probe_is_refused` plants
`egress_bus.done_taken`).

This costs the smoke test its view into the netlist. The probe-based checks (the dispatch
decisions, the reorder replayed cycle by cycle, the completions, outcomes and faults) now observe
the RTL copy. The netlist is checked through what reaches its ports: frames, counters, host
replies and trace records at the image's pins and bridges, against the model. The equivalence
replay compares the same ports bit by bit in every cycle (Cycle equivalence of the core). The
planted probe fault of the earlier runs (a field read from the wrong bits) no longer applies.

## Smoke test on the netlist

Every short case of tests/top passed on the image's core, 83 of 83, in three parts run side by
side with `make sim-netlist NETLIST_CASES=...` after one Verilator build of the image with the
overlay (926 s on three cores, from 01:48 UTC, on a shared machine).

| Part (`NETLIST_CASES`) | Cases | Result | Wall after the build |
|---|---|---|---|
| `test_cpu_path` | 31 | 31 passed | 674 s |
| `(test_top or test_checker or test_mission or test_review_cases) and not test_cpu_path` | 27 | 27 passed | 577 s |
| `(test_resets or test_atomic_update or test_mdio or test_trace) and not test_cpu_path` | 25 | 25 passed | 728 s |

Two planted netlist faults were run on test_minimal and test_line_rate_short, each in a copy of
the netlist turned into an overlay by `core_shell.py shell` and built into a testbench of its own
(803 and 807 s). Inverting the D input of the flip-flop that drives `lookup.merge.disp_port[0]`,
the first bit of the dispatch port, failed both cases, with every frame on the wrong port:

    port 0 counter tx_frames (0x0108) reads 8, model 0
    tx port 0: 300 frames, model 300, first difference at frame 0

Inverting the D input of the flip-flop that drives tx_sop[0] passed both cases. The transmit
bridge writes tx_sop into its FIFO's sideband (rtl/mac/mac_tx_bridge.sv 72) and nothing reads
that bit back, so a wrong tx_sop reaches no pin. The equivalence replay caught the same copy at
cycle 3 (Cycle equivalence of the core, planted differences).

## Four-state reset run

The core RTL does not parse in Icarus 13 (listed below), so the four-state run uses the core's
netlist above, and everything else is RTL: `napier_top`, the clocks and resets, the four MACs
with their bridges, the USB bridge, the trace memory and SDRAM controller, the behavioural
wrappers and the ECP5 models of sim/ecp5_models.sv. Icarus 13 compiles the netlist with yosys's
common_sim.vh and ccu2c_sim.vh (read in place, `NO_INCLUDES` defined) and sim/ecp5_ram_models.sv
without an error. The compile log holds only the three notes on mac_crc32.sv and
mac_tx_bridge.sv listed below. yosys's cells_sim.v is those two files, a black-box DP16KD
and the I/O and flip-flop wrappers, and it is not read as a whole. Without `NO_INCLUDES`
Icarus stops on it alone, because common_sim.vh and cells_sim.v both include cells_ff.vh
(`error: 'FD1P3AX' has already been declared in this scope`). With `NO_INCLUDES` it compiles,
but its black-box DP16KD clashes with the block RAM model (`sim/ecp5_ram_models.sv:10: error:
'DP16KD' has already been declared in this scope`).

yosys's TRELLIS_FF model starts every flip-flop at its reset value (`initial Q = srval`), as the
device's configuration does, which would hide a flip-flop that no reset reaches.
tb/fourstate/unknown_start.py writes the module `fourstate_unknown_start`, which sets each of
the 17,409 flip-flops of the netlist unknown 1 ps after time zero, so that every one of them
must be set by a reset. It stops unless it finds a name for every TRELLIS_FF cell, and it
stopped on a netlist without one (`0 flip-flop names read of 0 TRELLIS_FF cells`). A trial
compile with a probe showed rx_rd, tx_wr, usb_tx_valid, trace_valid and domain_reset_req unknown
at 0.5 ns with that module and at their reset values without it, and known at 1 us in both.

`tb/fourstate/tb_fourstate.sv` drives the 25 MHz oscillator, four receive clocks at 125 MHz
with different phases and small offsets, idle receive lines with the in-band status of a link
up, and the 60 MHz USB clock with RXF# high and TXE# low. The FIFO chip drives the data bus only
while OE# is low, and the SDRAM data bus is left undriven. The button is held for 2 us, and the
2^16-cycle board hold is cut short by forcing the hold counter once it reaches 32, as the
Verilator bench does. A signal is checked at every falling edge of its domain clock once its
domain reset has been low and then high for eight cycles. Every domain must reach that point,
and any X or Z on a checked signal is a failure that names it.

| Domain | Checked signals |
|---|---|
| oscillator | osc_rst_n, board_ready, phy_reset_n, mdc |
| receive, each port | rx_rst_n |
| transmit | tx_rst_n, TX_CTL and TXC of every port |
| USB | usb_rst_n, RD#, WR#, OE#, SIWU# |
| memory | mem_rst_n, SDRAM CLK, CKE, CS#, RAS#, CAS#, WE# |
| core | core_rst_n, core_por_n, core_config_rst_n, pll_locked, domain_in_reset, domain_reset_req, the LEDs, every bridge handshake and in-reset flag at the core's ports, the trace and readout handshakes |

The 31 handshake and abort nets between the core's units that the earlier runs checked are no
longer checked, because the image's netlist does not hold them under their names.

Every domain left reset between 2.9 and 4.2 us of simulated time, and from then on no checked
signal was unknown. The planted fault forces TX_CTL of port 2 to X for two transmit cycles (at
30 us in the 40 us run, at 15 us in the 20 us run), and both runs failed on it and named it.

| Run | Checks | Failures | Result | Wall |
|---|---|---|---|---|
| `tb/fourstate/run.sh 40` | 157,299 | 0 | pass | 338 s with the Icarus compile, 90 s of it the run |
| `tb/fourstate/run.sh 40 30` | 157,299 | 2 | fail, as it must | 90 s |
| `test_fourstate.py`, 20 us, and the same with the planted X at 15 us | 69,799 each | 0 and 2 | pass, and fail as it must | 103 s for both, the Icarus image already compiled |

    FOURSTATE 17409 flip-flops of the core start unknown
    FOURSTATE core (domain 6) checked from 4150 ns
    FOURSTATE X at 30008 ns: rgmii2_tx_ctl
    FOURSTATE X at 30016 ns: rgmii2_tx_ctl
    FOURSTATE 157299 checks, 2 failures, 40 us
    FOURSTATE FAIL

## Icarus 13 and the RTL

`iverilog -g2012` stops on these lines of rtl/core. Each has a rewrite that does not change
behaviour, and each rewritten form was compiled by Icarus in a small test file, but the last
three groups are more than a line each. No rewrite was made in the RTL, and because Icarus
reports these errors before it elaborates, a core rewritten this way may still meet others. The
line numbers are those of 93d6387 and were not read again on c6d2335.

| Construct | Where | Rewrite |
|---|---|---|
| `inside` in an expression | egress/cpu_path.sv 315, 328; egress/reorder.sv 279; host/host_port.sv 161, 179, 184, 434; trace/trace_capture.sv 154, 156 | equality compares joined with `\|\|` |
| assignment pattern with member names (`'{name: value}`, `'{default: ...}`) | egress/dispatch.sv 83; egress/egress.sv 311; egress/reorder.sv 488, 553, 564, 586, 621, 641, 702, 706, 849, 855, 860, 862; host/update_engine.sv 113; ingress/ingress_tagger.sv 95; lookup/lookup_probe.sv 290, 292 | one assignment per member |
| `automatic` variable declared inside a procedural block | egress/egress.sv 158, 326, 327, 378, 380; lookup/lookup_probe.sv 192, 208, 209, 210; lookup/lookup_writeback.sv 107; napier_core.sv 402; stats/stats.sv 126 | a plain declaration at the top of the block and a separate assignment, since a static initializer would run once only |
| packed two-dimensional parameter | stats/stats.sv 6 (`INDEX`, and `WIDE` from napier_core.sv); lookup/lookup_probe.sv 61, 62 (`crc_matrix_t` localparams, where Icarus fails an internal assertion) | a one-dimensional vector with indexed part-selects, in the module and in the functions that build it |
| part-select assignment to a member of a struct, with a loop index | ingress/ingress_pkg.sv 37 to 51 | build the key in a local vector and assign the member once |
| loop index in a constant context, in a function that fills a two-dimensional packed matrix | lookup/lookup_pkg.sv 32 | fill a one-dimensional vector row by row |

Outside the core, Icarus asked for an explicit cast on the `command_e` assignment of
rtl/mem/sdram_ctrl.sv 222, which the RTL now has. Icarus also warns that the `always_comb`
blocks of mac_crc32.sv 11 and mac_tx_bridge.sv 67 and 72 are sensitive to whole vectors, which
does not change their results.

## Run times and CI

| Step | Wall |
|---|---|
| the image's synthesis (`make synth`) | 215 s, one core |
| the core's netlist out of napier.json, with its check | 10 s |
| probe table (`core_shell.py probes`, one elaboration) | about 1 s |
| Verilator build of the image with the overlay | 926 s, three cores beside other jobs |
| the 83 short cases on it, three parts side by side | 728 s for the longest part |
| Icarus compile with the core's netlist | about 4 min, one core |
| 40 us in Icarus | 90 s |

A changed core costs the smoke test about fifteen minutes before its first case (the image's
synthesis and the Verilator build), so the cases of `tests/flow/test_netlist_smoke.py` that need
the netlist are defined only when `NETLIST_CHECKS` is set. They build the netlist and check its
report, run the netlist check on a copy of the statistics with MULT18X18D cells, run the shell on
a copy of the netlist without a module napier_core, and run test_minimal on the netlist. Two
cases run in CI without a netlist and take about a second each: every probe of tb/top/tb_top.sv
must resolve (with the offsets of a nested field and of a field of the reorder's local type
checked by name), and a planted unknown probe must stop the probe table. With
`NETLIST_CHECKS=1` all six passed in 31 s with the netlist and the testbench already built.
`tests/flow/test_fourstate.py` runs a 20 us four-state run and the same run with the planted X,
also only with `NETLIST_CHECKS` set, and both passed in 103 s with the Icarus image already
compiled.

## Not done

The probed nets inside the core come from the RTL copy, so the smoke test checks the netlist at
its ports only (above). Its timing is not simulated. The long cases of tests/top (`make
sim-long`) were not run on the netlist.

The core RTL itself has had no four-state run, only its netlist. Gate-level X propagation
differs from the RTL's (a mux with an unknown select gives X where an `if` takes the else
branch). The block RAM and LUT RAM models start from their initial contents, as the device does,
and were not made unknown. The four-state run checks control signals at the core's ports and
outside the core only, with idle ports, no frame and no host message, so the data paths and the
reset of one domain alone are not exercised in four states.

## Earlier netlists

Until this change the smoke test and the equivalence replay used the core synthesized alone as
top (`synth_ecp5 -top napier_core`) with `keep` on the 48 nets that the testbench probes, which
held 1,052 flip-flops and two block RAMs more than synth_ecp5 leaves without `keep`. On it every
short case passed (83 of 83 on c6d2335), and a shell that read the reorder's `op.kind` from the
wrong bits failed test_minimal and test_r1_two_cpu_packets_one_flow at their first issue. The
four-state run used a generic yosys netlist of the core (gates, flip-flops without an initial
value, memories as arrays) with 31 core-level handshake nets kept. It passed 212,882 checks over
40 us on the work tree on top of c6d2335 and 211,089 on 93d6387, and caught the planted X in
both. Before that, a generic netlist of 690e054 with a hand-written probe list passed 56 short
cases, and a flip-flop of the result merge with its D input inverted failed test_minimal and
test_line_rate_short.
