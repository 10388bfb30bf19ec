# Dispatch path out-of-context timing

The dispatch path (dispatch with the reorder, cpu_path with the packet buffer, egress and the
frame store, wired as in napier_core by syn/ooc/dispatch/dispatch_ooc.sv) is synthesized alone
with yosys 0.69 (synth_ecp5 -nowidelut) and placed and routed with nextpnr-ecp5 0.11.1 for the
LFE5U-85F-7 in CABGA554, out of context, with the static placer. The flow is
syn/ooc/dispatch/run.sh and the only constraint is the core clock at 67 MHz
(syn/ooc/dispatch/dispatch.py). The three seeds run side by side, one core each. The host port
and the trace unit are not in the run.

## Result

The path meets 67 MHz on all three seeds of the final run (r7), which includes the DSCP remark
rewrite stage in egress and the rewrite fields carried through the reorder.

| Run | Change | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|---|---|---|---|---|
| r1 | three-stage pipeline as in the order chapter | 50.42 | 51.17 | 49.11 |
| r2 | latch stage after the memory read, limits less the cells computed ahead | 60.24 | 57.68 | 57.89 |
| r3 | copy reads on registered egress state, pop-independent FIFO refill, registered expiry compare, per-source address compares | 58.69 | 56.32 | 58.08 |
| r4 | conditions computed in the latch stage with registered forward selects, one-hot egress grant | 75.71 | 77.50 | 71.09 |
| r5 | remark: rewrite fields in the arrival, hold entry and descriptor, egress rewrite stage | 62.00 | 67.60 | 64.92 |
| r6 | cells of the enqueued direct frame taken from the arrival, frame cut by a transmit reset not resumed | 71.57 | 70.28 | 70.24 |
| r7 | smaller FCS step unit in the rewrite stage | 72.81 | 70.94 | 68.90 |

Utilization from the yosys statistics and the nextpnr report of seed 1:

| Resource | r4 | r6 | r7 |
|---|---|---|---|
| LUT4 (yosys) | 5,106 | 8,175 | 7,862 |
| CCU2C (yosys) | 578 | 632 | 630 |
| TRELLIS_COMB (nextpnr) | 6,718 | 9,955 | 9,638 |
| TRELLIS_FF | 3,754 | 4,590 | 4,592 |
| DP16KD | 61 | 62 | 62 |

The rewrite stage alone synthesizes to 1,653 LUT4, 55 CCU2C and 606 flip-flops in r7
(synth_ecp5 -nowidelut on egress_rewrite), against 1,991 LUT4 in r5 and r6. About 850 LUT4 of
it is the FCS step unit, constant 32 x 32 matrices over GF(2). r7 replaced the four difference
matrices and four advances of r5 by one difference matrix followed by conditional advances of
one, two and four bytes, and an advance of eight or sixteen bytes.

| Memory | DP16KD |
|---|---|
| packet buffer rows, 2,048 x 128 | 15 |
| returned-frame links (two) and free list | 3 |
| domain state, 4,096 x 46 | 12 |
| hold entries, 1,024 x 90 | 5 |
| links, 1,024 x 27 (the drop count is never read and is removed) | 1 |
| free list of slots, 1,024 x 18 | 1 |
| timeout FIFO, 1,024 x 45 | 3 |
| descriptor queues, 2,048 x 30 (22 before the rewrite field) | 4 (3 before) |
| frame store (data 15, links 2, free list 1) | 18 |

The reorder takes 22 DP16KD, against about 10 planned beside the tagger's 4. The domain state
alone takes 12, because 4,096 words of 46 bits fill twelve 4,096 x 4 blocks.

## Causes and fixes

r1 failed in the modify stage. The path ran from the domain-state block RAM output (5.05 ns
clock to output) through the hold-limit adder and compare, the decision and the new domain
state into the write-stage register, 19.8 ns on seed 1:

```
clk-to-q  5.05   5.05 Source dispatcher.order.domain_ram.mem.0.0.DOB0
...
setup     0.00  19.83 Source dispatcher.order.s2_domain_TRELLIS_FF_Q_37.DI
Info: 8.18 ns logic, 11.65 ns routing
```

The block RAM output time alone is a third of the 14.9 ns period, so the memory words are now
registered in a latch stage before the modify stage. That needs a third forwarding path, which
the order chapter now states with its reason. In r2 and r3 the worst paths moved to the egress
beat pick driving the frame-store read enable through the new copy arbitration, to the issue
logic (timeout FIFO age compare into the memory addresses) and to the modify stage through the
free-list refill. The fixes in r3 took each of those off the critical path but left the modify
stage at 17.8 ns, because it still compared the forwarded hold entry with the tag and the domain
head with the slot before deciding. In r4 the latch stage computes those conditions on the
latched words, and whether the operation one ahead writes the same address is decided a cycle
early and registered, so the modify stage only selects. Egress builds a one-hot grant and
and-or selects of the read inputs. The worst paths of r4:

```
seed 1: domain_ram.mem.0.0.DOB0 -> s1_domain_fit   13.21 ns (6.92 logic, 6.29 routing)
seed 2: s1_fwd_entry -> enq_cells                   12.90 ns (3.29 logic, 9.61 routing)
seed 3: sweeping -> domain_ram.mem.0.1.CEB          14.07 ns (2.42 logic, 11.64 routing)
```

Seed 3's worst path is the read enable fanned out to the twelve domain-state blocks, and is
routing-bound.

## Remark rewrite (r5, r6)

r5 added the 8-bit rewrite (kind and DSCP) to the arrival and the descriptor, carried a held
frame's rewrite in the hold entry's generation field, and placed the rewrite stage between the
memory reads and the transmit bridges. The stage itself did not appear among the worst paths,
but the unit grew by about 3,100 LUT4 and the reorder's modify stage, already the worst in r4,
lost its margin. All three seeds ended in the descriptor's cell count:

```
seed 1: s1_fix_entry -> s1_matched -> do_retire -> n_desc -> enq_cells   16.13 ns
Info: 3.79 ns logic, 12.34 ns routing
```

enq_cells was computed from the selected descriptor's length with an adder, although only a
direct frame's count is ever read and that count is the arrival's, registered a stage earlier.
r6 registers the arrival's cells instead, which takes the length select and the adder off the
path. The worst paths of r6 are again routing in the reorder:

```
seed 1: s2_entry -> n_entry -> s2_entry                      13.97 ns (3.16 logic, 10.81 routing)
seed 2: s2_entry -> domain_ram read address enable           14.23 ns (3.16 logic, 11.06 routing)
seed 3: entry_ram.mem.0.1.DOB6 -> l_en_fixed -> s1 entry     14.24 ns (6.92 logic, 7.32 routing)
```

r6 also contains the egress change that never resumes a frame cut by a transmit reset, one
register per port on the grant, which is not on these paths. In r7 the worst paths are the
memory reads into the reorder's latch stage, as in r4:

```
seed 1: domain_ram.mem.0.7.DOB6 -> s1_domain   13.73 ns (6.71 logic, 7.02 routing)
seed 2: entry_ram.mem.0.1.DOB13 -> s1_entry    14.10 ns (6.92 logic, 7.18 routing)
seed 3: entry_ram.mem.0.1.DOB7 -> s1 entry     14.51 ns (6.92 logic, 7.59 routing)
```

## Not checked

The run times setup only, out of context. The dispatch path has not been placed in the whole
image (make pnr was not run), so its paths to the lookup unit, the host port and the transmit
bridges are not timed here. Hold is not checked by this flow. The r4 figures of the
before-and-after comparison are those recorded for r4 and were not run again beside r5 to r7.
