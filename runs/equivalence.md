# Cycle equivalence of the core

The core RTL with the behavioural wrappers and the core's netlist as the image holds it are
compared on every output bit in every core cycle of the top-level cases and the long runs. The
netlist is the `napier_core` module of the image's synthesis, the one that nextpnr places (The
core kept as a module of the image). On the work tree on top of 426f271, whose RTL is that of
c6d2335, every one of 92 recordings (5,137,515 cycles) was equivalent, and the planted
differences on either side were caught.

Until this change the netlist was the core synthesized alone as top with `keep` on the nets that
the top-level testbench probes. The runs on it are kept below under their commits: 58 recordings
on 93d6387 and 92 on the work tree on top of it, where every difference was the host port's
usb_tx_data while usb_tx_valid was low (fixed in c6d2335), and 96 recordings on c6d2335, all
equivalent but the two planted-fault runs.

## Method

`tb/top/core_recorder.sv`, bound to `napier_core` in the top-level testbench, writes every
input and output on every rising core_clk edge (`TBTOP_RECORD=1`). `tb/equiv/equiv.py` builds a
Verilator model that holds `napier_core` from the RTL and `napier_core_mapped` from the netlist,
drives both with the recorded inputs, and compares the outputs before each edge with each other
and with the recording. Only the core's ports are compared, so no net inside the core needs to
survive synthesis.

The netlist is `make netlist-mapped`. The image's synthesis (`make synth`) keeps the core as the
module `napier_core$napier_top.core` of build/synth/napier.json, and yosys reads that JSON, takes
the core module as top, renames it `napier_core` and writes it out. Its cells are simulated with
yosys's own models, read in place from `yosys-config --datdir` (ecp5/common_sim.vh and
ecp5/ccu2c_sim.vh), and the block RAM models of sim/ecp5_ram_models.sv.

| Cells of the image's core | Count |
|---|---|
| LUT4 | 22,834 |
| PFUMX, L6MUX21 | 3,085, 85 |
| CCU2C | 1,675 |
| TRELLIS_FF | 17,409 |
| TRELLIS_DPR16X4 | 138 |
| DP16KD | 151 (34 in the 36-bit mode, 50 at 18 bits, 63 at 9 bits, 4 at 4 bits) |

yosys 0.69 emits no PDPW16KD. It maps the 36-bit pseudo dual port mode to a DP16KD with both
data widths set to 36.

The comparison starts after the first edge that takes rst_n and por_n low together (cycle 0 in
every recording), because the RTL starts its flip-flops at zero and yosys's TRELLIS_FF model at
the reset value. Two copies of the bench run side by side, one with every uninitialized variable
at zero (as the top-level testbench) and one at all ones. The zero copy of the RTL must equal the
recording on every bit. Each mapped copy must equal its RTL copy on every bit on which the two
RTL copies agree. A bit on which they differ depends on state that no reset sets.

## Results on the image's core

`make sim-equiv` records every case that `EQUIV_CASES` (a pytest `-k` expression) selects, or
every case, then replays every recording with `tb/equiv/equiv.py --optimize --mapped
build/netlist/napier_core_mapped.v`, three replays side by side. The target and the CI check
record into build/equiv/runs (`TBTOP_RUNS`, which tests/top/conftest.py honours), so that they
never share a case folder with a run of tests/top on another CI worker.

`make sim-equiv EQUIV_CASES="not full_ring_wrap"` ran on the work tree on top of 426f271 (RTL of
c6d2335) from 02:18 to 03:03 UTC, in 2,705 s: 474 s to record the 83 short cases (83 passed),
503 s to record the long runs (11 passed), and 1,722 s to replay, with the optimized bench
already built beside the recording (496 s on three cores). The simulators built with files laid
over the RTL are not recorded, so the three long runs of test_planted_fault_caught have no
recording, and test_overflow_gap leaves a second recording of its reference run.

| Recordings | Cycles compared | Result |
|---|---|---|
| 83 short cases and the reference run of test_overflow_gap | 3,078,533 | equivalent |
| 8 long runs, test_mission (728,254 cycles) among them | 2,058,982 | equivalent |

    test_mission: pass, 728254 cycles, 696.5 s
    92 recordings, 5137515 cycles compared, 0 not equivalent, 1722 s

trace_data depended on uninitialized state in every recording (648,254 of 728,254 cycles in
test_mission), as in the earlier runs below, and was compared only where both initial values
agree. No other output depended on it, and no recording reported a block RAM collision. The full
ring wrap (about 9 million core cycles) was neither recorded nor replayed.

`tests/flow/test_equivalence.py` recorded its three cases (86,212 cycles) and passed on the
image's core, with both planted checks below.

## Earlier runs on the core synthesized as top

The runs below recorded into build/tbtop/runs, and the first two used the probed-net count of
their day (46 nets kept, 48 on c6d2335).

### Commit 93d6387 with this change

The target was run as its three steps: `TBTOP_RECORD=1 pytest tests/top` (56 passed in 191 s),
the same with `TBTOP_LONG=1 -m long` (2 passed in 92 s), then the replay (882 s).

| Recordings | Cycles compared | Result |
|---|---|---|
| 53 short cases | 1,813,320 | equivalent |
| test_line_rate_long (10,000 minimum frames a port) | 348,204 | equivalent |
| test_mixed_sizes_long (2,000 frames of mixed sizes a port) | 490,454 | equivalent |
| test_registers_and_messages | 19,743 | differs at cycle 19,743 |
| test_reset_in_transaction[host_port] | 10,593 | differs at cycle 10,593 |
| test_reset_in_transaction[usb] | 10,593 | differs at cycle 10,593 |

    test_reset_in_transaction[usb]: fail, 10593 cycles, 9.8 s
        EQUIV DIFF cycle 10593 time 215771000 signal usb_tx_data rtl 00 mapped 99 recorded 00
    58 recordings, 2692907 cycles compared, 3 not equivalent, 882 s

### Work tree on top of 93d6387

`make sim-equiv` recorded 83 short cases, of which 82 passed. test_mdio_registers failed on a
cycles.txt with NUL bytes in it and passed alone, with and without the recorder, so another run
in the same case folder is the likely cause. The long step recorded seven cases, and the eighth,
test_full_ring_wrap, was stopped after 1.06 GB of recording (over five million cycles) because
its replay would have taken more than an hour. Its partial recording was deleted and it was not
replayed. The target was stopped there, and the 92 recordings were replayed on the bench that
`equiv.py --optimize` had built, through the same replay function, three side by side, largest
first.

| Recordings | Cycles compared | Result |
|---|---|---|
| 85 | 4,939,065 | equivalent, test_mission (728,254 cycles) among them |
| test_reset_in_transaction[host_port], [usb] | 10,593 each | differ on usb_tx_data |
| test_registers_and_messages | 18,843 | differs on usb_tx_data |
| test_reset_behind_commit[core], [usb] | 14,843 each | differ on usb_tx_data |
| test_board_reset_in_held_commit, test_board_reset_in_commit_write_phase | 21,151 and 21,154 | differ on usb_tx_data |

    92 recordings, 5051085 cycles compared, 7 not equivalent, 1607 s

In all seven the first differing cycle is the first with usb_tx_valid low after a reply.

A replay of test_reset_in_transaction[usb] from the first run with `--all` found usb_tx_data alone different, in 8,688 of
23,004 cycles, and usb_tx_valid never. Each run of differing cycles starts when a 14-byte table
readback reply ends. The host port then rests with reply_index at 14 and shows
`reply[reply_index[3:0]]` on usb_tx_data (rtl/core/host/host_port.sv). `reply[14]` and
`reply[15]` are assigned only in the reset branch, so the RTL shows 0. `read_slang` writes such
registers as a constant `x` before any yosys pass runs (seen in a four-entry test module, whose
two reset-only entries came out as `assign r[15:0] = 16'hxxxx`), and synth_ecp5 then fills the
read with whatever is cheapest (here the byte of an earlier entry). The image is synthesized
with the same frontend, so it behaves the same. The byte is not valid, so no reader takes it,
but it is a real difference between the RTL and the netlist, and `make sim-equiv` fails on it.
Any register that only a reset assigns is open to the same loss. A search of the frontend's
output for the whole core (`read_slang` then `write_verilog`, no other pass) found no other
register assigned a constant `x`.

Every recording reported one output that depends on uninitialized state, trace_data. It did so
in every cycle where the trace was never started, and in most cycles where it was (648,254 of
728,254 in test_mission). The trace capture's packet, fault and ECC record registers (`pkt_q`, `fault_q`, `ecc_q` in
rtl/core/trace/trace_capture.sv) have no reset, and while no record is full the record port
shows `ecc_q`. In the mapped core bit 34 of that word is 1 from power-up, where the RTL shows 0,
and the first comparison without the two copies failed on it:

    EQUIV DIFF cycle 1 time 3931000 signal trace_data rtl 0000…0000 mapped 0000…000400000000 recorded 0000…0000

trace_valid is low in those cycles, so no reader takes the word. No other output depended on
initial state in any recording.

### Every case on c6d2335

`make sim-equiv EQUIV_CASES="not full_ring_wrap"` on commit c6d2335 (the host port's reply
index fixed) recorded the 83 short cases and the eleven long runs other than the full ring
wrap, and replayed them with the optimized bench, three side by side, in 2,196 s: 96
recordings, 5,214,080 cycles, 94 equivalent. The two others were recordings of
test_planted_fault_caught[post] and [refusal] in test_trace.py, which run a deliberately
changed copy of trace_capture.sv, so their replay on the unchanged core differs as it should
(first differences at cycles 10,016 and 25,110, on trace_valid and trace_data). The harness
now records no simulator built with files laid over the RTL. usb_tx_data no longer differs in
any recording. trace_data depended on uninitialized state in every recording, as above, and
was compared only where both initial values agree. The full ring wrap (about 9 million core
cycles) was run without a recording.

## Planted differences

On the image's core (work tree on top of 426f271):

| Plant | Where | Result |
|---|---|---|
| the behavioural tw_ram_sdp with its read data registered once more (`test_longer_read_latency_is_caught`, every CI run) | RTL side, test_line_rate_short | fail at cycle 7,883 on tx_wr and tx_data |
| DP16KD in its 36-bit mode with the output halves swapped (`--define ECP5_PDP_HALVES_SWAPPED`) | netlist side, test_line_rate_short | fail at cycle 7,883 on tx_wr and tx_data (netlist 0, RTL and recording 2) |
| the flip-flop that drives tx_sop[0] with its D input inverted, in a copy of the netlist | netlist side, test_minimal and test_line_rate_short | fail at cycle 3 of each on tx_sop (netlist 0, RTL and recording f) |

    plants: fail, 3 cycles, 0.1 s
        EQUIV DIFF cycle 3 time 3971000 signal tx_sop rtl f mapped 0 recorded f

`test_unusable_input_fails` runs the replay on a netlist that is not there, a recording that is
not there, a recording cut inside a record and one with an input renamed in its header, and
each must fail with its own message. It passed on the image's core.

On the core synthesized as top, earlier:

| Plant | Where | Result |
|---|---|---|
| the behavioural tw_ram_sdp with its read data registered once more (`tests/flow/test_equivalence.py`, every CI run) | RTL side, test_line_rate_short | fail at cycle 7,883 on tx_wr and tx_data, where the recording writes its first frame to a transmit bridge |
| the ECP5 tw_ram_sdp with its read data registered once more, synthesized again | mapped side, test_minimal | fail at cycle 7,733 on tx_wr and tx_data, where the RTL writes its first frame to a transmit bridge (mapped 0, RTL and recording 2) |
| DP16KD in its 36-bit mode with the output halves swapped (`--define ECP5_PDP_HALVES_SWAPPED`) | mapped side, test_minimal and test_line_rate_short | fail at cycles 7,733 and 7,883 on tx_wr and tx_data, where the RTL writes its first frame to a transmit bridge |

The planted ECP5 netlist held 19,832 flip-flops against 18,039, so the extra stage stayed in the
fabric and was not taken into the block RAM output register.

## Run times

On the work tree on top of 426f271, on a machine shared with other jobs:

| Step | Wall |
|---|---|
| `make synth` (the image, one core) | 215 to 257 s |
| the core's netlist out of napier.json, with its check | 10 s |
| recording the 83 short cases, one at a time | 474 s |
| recording the 11 long runs | 503 s |
| bench build with the image's core, unoptimized C++, three cores | 214 to 228 s (Verilator's conversion 149 to 161 s of it) |
| bench build with the image's core, `-O2`, three cores | 496 s |
| replay, both copies, unoptimized | about 450 cycles/s |
| replay, both copies, `-O2`, three side by side | about 1,000 cycles/s each |

`tests/flow/test_equivalence.py` starts the image's synthesis, records test_line_rate_short,
test_update_during_traffic and test_r1_two_cpu_packets_one_flow (86,212 cycles) while it runs,
and runs the planted RTL wrapper, which needs no netlist, in the same time. It then builds the
bench, replays the three recordings on both cores, and checks the refusals of unusable input.
From cold, with only the top-level testbench already built, it passed in 561 s and in 580 s
(the synthesis 230 and 257 s, the bench 219 and 228 s, the replay about 85 s). The same check on
the core synthesized alone took 481 to 544 s, so the check is 17 to 99 s longer, because the
image's synthesis takes longer than the core's alone. In CI that synthesis is the one that
tests/flow/test_image.py needs anyway, which the lock on the synth stage shares between the two
workers, so the suite as a whole runs one synthesis fewer.

Earlier, on the core synthesized as top:

| Step | Wall |
|---|---|
| `make netlist-mapped` (synthesis of the core, one core) | 167 s |
| recording every short case (`TBTOP_RECORD=1`, 56 cases) | 191 s |
| test_line_rate_short, three runs each, simulation only | 1.9 to 2.0 s without the recorder, 2.0 to 2.1 s with it off, 1.7 to 2.1 s recording |
| recording the two long runs | 92 s |
| bench build with the mapped core, unoptimized C++, three cores | 186 to 210 s (Verilator itself 142 s of it) |
| bench build with the mapped core, `-O2` | 466 s on two cores, 700 s on two cores beside other builds, about 480 s on three |
| replay, both copies, unoptimized | 570 cycles/s |
| replay, both copies, `-O2` | 1,280 cycles/s alone, about 1,000 each with three side by side |
| bench build of the RTL alone | 14 to 16 s |

The CI check then passed in 481 s on the export and in 544 s on the work tree with the netlist
and the bench to be made, and in 76 s with both already made. The cases were cut to these three
to keep the replay near one minute.

## Block RAM models and the 36-bit output order

sim/ecp5_ram_models.sv models DP16KD and PDPW16KD in the modes that the mapping emits (equal port
widths of 1, 2, 4, 9, 18 and 36 bits, byte enables on the low address pins at 18 and 36 bits,
NOREG and OUTREG, SYNC and ASYNC reset, the three write modes, chip select decode 0b000, zero
initial contents) and stops the simulation on any other. The Lattice documents that the model
cites (the ECP5 and ECP5-5G family data sheet and memory usage guide) are not stored on this
machine and were not read. The modes were taken from yosys's ECP5 memory library
(lattice/brams_16kd.txt and brams_map_16kd.v, read in place) and cross-checked against a
public third-party summary of those documents. Nothing was checked against a vendor model or a
board. A read of a row that the other port writes on the same edge is undefined in the device.
The model returns the old word and prints `EBR COLLISION`, and no recording printed one. The
mapped core writes on port A and reads on port B of every block, with NOREG and the resets tied
low, so the write modes, the output register and the resets of the model were not exercised,
and neither was the PDPW16KD model, which no netlist here contains.

The order of the two 18-bit halves of a 36-bit read is not settled by anything on this machine.

| Source | Bits 17:0 of the word | Bits 35:18 |
|---|---|---|
| yosys's mapping (brams_map_16kd.v, `$__PDPW16KD_` to DP16KD) | written on DIA, read on DOA | written on DIB, read on DOB |
| nextpnr-ecp5's lowering of a PDPW16KD (ecp5/pack.cc, `DI0..17` to DIA, `DO0..17` to DOB) | written on DIA, read on DOB | written on DIB, read on DOA |

If a PDPW16KD returns on DO*n* what was written on DI*n*, as the primitive is documented, the two
cannot both describe the block. The models assume yosys's order: the half written through DIA is
read on DOA. Built with the other order (`--define ECP5_PDP_HALVES_SWAPPED`), the mapped core
fails at the first frame (table above). The image holds only yosys's DP16KD cells, and
nextpnr's pack code renames the pins of PDPW16KD only, so the image is right if the assumption
holds and every 36-bit memory of the core
(flow table, context ring, statistics, staging RAM) reads its halves swapped if it does not. A
PDPW16KD instantiated by hand would then be the one placed wrongly. The third-party study reports
a board measurement that agrees with yosys's order, but it is not a vendor document and was not
repeated here. The known issue stays.

## Not covered

The bridges and the other clock domains enter only as recorded inputs. Cycles before the first
reset edge and output bits that depend on unreset registers are not compared. Both sides are
simulated in two states, so an X in the RTL is not seen. The netlist is the core module that
nextpnr reads, but what nextpnr does with it (packing, placement, routing) and its timing are not
simulated. The block RAM order above is an assumption, and the model's write modes, output
register, resets and PDPW16KD were not exercised. A recording whose reset is asserted and
released between two core edges would not be replayed as it happened, and the bench has no check
for that. test_full_ring_wrap was neither recorded whole nor replayed, and `make sim-equiv` on
the work tree as it stands will take well over an hour for it alone.
