# Top-level simulation

Runs of the top-level testbench (tb/top, tests/top) in Verilator 5.046 on the whole image with
behavioural memories. A fresh build takes 19 s of wall time on three cores (45 s of CPU time).
The short cases together take 25 to 30 s after it (`python3 -m pytest tests/top`, 21 passed and
3 known failures).

## Short cases

Figures from the last run of the work tree. Checks are the individual comparisons of the checker
(packet fields, frames, counters). Every case also checks that the frame store holds all its
cells again at the end.

| Case | Frames sent | Packets | Frames out | Checks | Simulated | Wall | Result |
|---|---|---|---|---|---|---|---|
| minimal, one port, one bypass rule | 8 | 8 | 8 | 153 | 246 us | 0.6 s | pass |
| line rate, four ports, 300 each | 1,200 | 1,200 | 1,200 | 8,500 | 478 us | 1.5 s | pass |
| line rate, four ports in phase, 1,500 each | 6,000 | 5,871 | 5,871 | 39,267 | 1,363 us | 3.5 s | known failure |
| mixed sizes 64 to 1,522 bytes at line rate | 480 | 480 | 480 | 3,460 | 968 us | 2.7 s | pass |
| VLAN, IPv4, IPv6, TCP and UDP mix | 480 | 480 | 288 | 3,089 | 913 us | 2.6 s | pass |
| bad FCS, runts, RX_ER, oversize | 240 | 120 | 120 | 940 | 347 us | 1.1 s | pass |
| two ports into one at line rate | 1,000 | 1,000 | 876 | 6,474 | 498 us | 1.7 s | pass, 124 egress drops counted |
| updates committed during traffic | 1,600 | 1,600 | 1,446 | 10,993 | 519 us | 2.3 s | pass |
| twenty updates with USB stalls | 1,600 | 1,600 | 266 | 8,665 | 1,725 us | 6.8 s | pass |
| empty transaction | 20 | 20 | 20 | 240 | 255 us | 0.8 s | pass |
| registers, refused commits, readback, bad messages | 4 | 4 | 0 | 133 | 501 us | 1.6 s | pass |
| USB reset inside a transaction, in traffic | 600 | 600 | 600 | 4,316 | 463 us | 1.5 s | pass |
| host-port reset inside a transaction, in traffic | 600 | 600 | 600 | 4,316 | 463 us | 1.5 s | pass |
| single ECC error, both walker copies | 600 | 600 | 600 | 4,302 | 421 us | 1.6 s | pass |
| single ECC error, walker copy 0 | 160 | 160 | 158 | 1,218 | 316 us | 0.9 s | pass |
| double ECC error on the path of a drop rule | 60 | 60 | 0 | 398 | 291 us | 0.7 s | pass |
| single errors in flow, destination and action words, double in an action word | 164 | 164 | 160 | 1,253 | 525 us | 1.7 s | pass |
| link loss and clock stop in mid-frame | 600 | 598 | 598 | 4,286 | 462 us | 1.8 s | pass |
| receive domain reset at line rate | 800 | 798 | 598 | 5,285 | 383 us | 1.3 s | pass, 2 frames lost on the reset port |
| five receive resets with long frames | 324 | 316 | 316 | 2,309 | 518 us | 1.7 s | pass, 6 lost, one ingress abort |
| transmit domain reset at line rate | 800 | 800 | 792 | 4,887 | 382 us | 1.5 s | pass, 3 cut on the wire, 3 dropped |
| core reset at line rate | 1,600 | | | | | | known failure |
| core reset at 80% load | 1,600 | | | | | | known failure |

The mix case sent 288 packets to bypass, 43 to a drop rule and 149 to the CPU path (148 without a
match), and the CPU-queue drop counter read 149. In the update case the generation changed at
packets 123, 382 and 640 of 1,600, and in the storm case at 20 packets. The ECC table case
counted one corrected flow word, one destination word, two action words, four double errors
in action words and three write-backs. A checker test plants six faults in the results of a
short run (a flipped bit in a frame, two frames swapped, a lost packet, a counter one off, a
model rule with another port, a testbench error line) and passes only if each one is reported.

Line coverage of the short cases (`make sim-coverage`): verilator_coverage counts 1,980 of 2,093
line points (94.0%, testbench wrapper and primitive models included), and the RTL files alone
have 1,945 of 2,010 (96.8%). Most of the lines not reached are constant functions evaluated at
elaboration, the trace registers of the host port and the unsupported message types.

## Long runs

`make sim-long` sends 10,000 minimum frames on each port back to back, with the receive clocks
drifting between +100 and -100 ppm and the oscillator at +15 ppm, and 2,000 frames of mixed sizes
on each port.

| Case | Ring | Delivered | Lost to receive FIFO overflow | Cycles a packet, worst 400 | Simulated | Wall |
|---|---|---|---|---|---|---|
| minimum frames | as written, one read port | 37,601 of 40,000 | 599 or 600 per port | 9.50 | 7.07 ms | 27.5 s |
| minimum frames | two read ports (trial in the build folder) | 40,000 of 40,000 | none | 8.41 | 6.97 ms | 30.6 s |
| two read ports, in the tree (commit 95e3cb2) | 40,000 of 40,000 | none | | 6.97 ms | 30.1 s |
| mixed sizes | as written | 8,000 of 8,000 | none | | 9.81 ms | 32.7 s |

With one read port the dispatch rate stayed at 8.40 core cycles a packet until 2.51 ms and was
9.50 from 2.58 ms to the end of the run. The trace showed the ingress unit waiting for frame-store
cells, the in-flight share full at 64 cells and a context backlog in the lookup ring. Once a
backlog forms, issue can no longer take its context from the write side, so issue and merge share
the ring's read port in bursts of four rows with gaps between them, which is slower than line
rate, and the backlog never drains. The receive bridges filled from 2.58 ms and overflowed from
3.40 ms. Four ports on one clock phase bring the same collapse within 1.3 ms, which is the
known failure above. The trial gave issue and merge a copy of the ring each (4 more EBR), and
every short case but the core resets passed with it too.

A core reset at line rate leaves about 122 frames in each receive bridge, because the tagger's
sweep holds ingress for 4,096 cycles (82 us). With one ring read port the core cannot drain them,
and one frame per port overflowed at the end of traffic (ports 1 to 3). At 80% load the run
stops at the first walker result after the sweep, because the order assertion in lookup_top keeps
the tags of requests that the reset discarded. With that assertion cleared in reset both core
reset cases passed, and the line-rate one needed the two-port ring as well.

`make sim-long` on commit 95e3cb2, from a clean worktree, passed both long
cases: 10,000 minimum frames on each port with 280,100 checks and no failure,
every packet's path, rule and order equal to the model and every frame bit
for bit, and 2,000 mixed-size frames on each port with 56,100 checks and no
failure.

## Faults found and their fixes

| Fault | Run that showed it | Fix |
|---|---|---|
| the host library's image diff wrote only non-zero words, and the walker copies drop a tree word whose partner does not follow | minimal run: all 8 packets took the CPU path with an engine error | nphost.compiler.diff writes every changed tree row whole |
| the lookup window incremented the generation only when upd_bump_gen came with a word, while the update engine raised it alone after the last word | empty transaction case: generation unchanged after an applied commit | the window takes upd_bump_gen alone, and the update engine also raises it with the last word as the unit interface states |
| ingress_top lacked fs_abort_head and fs_abort_cells | build of the image | the arbiter gives the head cell and cell count of an abandoned frame |
| ECC write-backs were taken only inside a window, and the lookup unit clears its requests when the window opens | single ECC case: 0 write-backs applied | update engine takes write-backs outside windows into a 4-word buffer and writes them first in its next window, a tree row counted once |
| a tree word injected into one walker copy was split into words with different copy masks, which the walker copies drop | one-copy case: 0 corrected nodes | update engine writes the row twice, flipped to the chosen copy and clean to the other |
| packets with an engine error were counted in rule counter 0 | double ECC case: rule 0 read 40, model 0 | napier_core counts rules only for packets without an error |
| a bypass dropped at the egress queue was not counted as bypass, against the identity packets read = bypass + CPU + dispatch drops | transmit reset case: bypass 798, model 800 | napier_core counts the egress-queue drops of bypass packets in the bypass counter |
| lookup ring throughput with a backlog | long run and the in-phase case | open, in the lookup unit |
| lookup_top order assertion kept across a core reset | core reset at 80% load | open, in the lookup unit |

## Not covered

The CPU path, host returns, timeouts and hold limits (reviews R1 to R4) are not built in this
release, so CPU decisions are checked only as CPU-queue drops. The trace unit and the SDRAM are
not exercised. Resets of the memory domain are not run, and no case places a transfer in the
exact first cycle after a reset ends. MDIO is not used. Flow-table choice 1 entries and hash
collisions are exercised only as far as the rule sets of the cases place them.
