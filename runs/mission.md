# Mission run

The mission run (`test_mission` in tests/top/test_mission.py, mark `long`, part of `make
sim-long`) drives the whole image with everything the slice must do at once. Each of the four
ports receives 20,000 frames back to back, each at the least size its headers allow, with the
receive clocks drifting between +100 and -100 ppm, the oscillator at +15 ppm and the USB clock at
-40 ppm.

## Traffic

A port carries 50 flows, drawn with a generator seed of its own (31 to 34 for ports 0 to 3, in
tests/top/mission_traffic.py). Each flow is IPv4 or IPv6, TCP or UDP, with or without an 802.1Q
tag, and every one of the eight kinds appears on every port. The flows of a port take turns in
an order drawn from its seed, so each sends a fiftieth of the port's frames. A frame is numbered
in its IPv4 identification and TCP sequence, UDP payload or IPv6 flow label and UDP checksum, so
no two frames are equal.

| Kind | Length | Frames |
|---|---|---|
| IPv4 TCP or UDP, untagged or tagged | 64 | 44,000 |
| IPv6 UDP | 66 | 10,800 |
| IPv6 UDP, tagged | 70 | 7,600 |
| IPv6 TCP | 78 | 8,800 |
| IPv6 TCP, tagged | 82 | 8,800 |

## Rules and updates

Every IPv4 flow is matched by an exact five-tuple rule of the flow table. The IPv6 flows of a
port share one tree rule on the port's destination /64, and the IPv6 flows that are switched or
remarked have a tree rule of their own on their destination. Each rule sends its flow to the port
after its ingress port. Ten flows a port take turns on the CPU path, one at a time, and four
flows a port have the remark action with a DSCP other than the one they carry.

A plain commit every 100 us of traffic moves one flow between the CPU and bypass and replaces one
of sixteen flow-table rules for UDP flows that are never sent. Three times in the run (at 30, 60
and 85% of the traffic) the commit also changes the shape of the IPv6 flows' own rules, from the
destination alone to the destination, protocol and destination port under other rule numbers, and
back. The compiler then builds another tree, and `nphost.plan` places it in free rows, so the
change is sent as staged transactions and one switch (hold off). Its cleanup transactions follow
one after each later plain commit, because they write only rows and action words that the new
tables never reach. The commits go through `nphost.device.Host` on the same USB port as the CPU
frames, and the host waits for each status before the next.

After each plain commit the host reads one rule's packet counter and paired byte count (packet
counter, counter high, 0x000F, counter high), a different rule each time.

## CPU path and the USB chip

The CPU hold timeout is set to 12,500 core cycles (250 us). The host software returns most CPU
frames to the flow's egress port 30 to 90 us after reading them, longer than a flow's 34 to 40 us
between frames, so returns overtake one another and later frames of a flow are held. One CPU
frame in sixteen is kept 290 to 330 us and returned after its packet has timed out, and another
one in sixteen is discarded.

The USB chip model stalls RXF# and TXE# at random, with a chance of 0.01 per cycle for each, for
1 to 8 cycles. Once every 1,000 us of traffic it also holds its FIFO for 2,400 cycles of its
60 MHz clock (40 us), by the testbench command `usbhold`: full toward the host (TXE# high), empty
toward the device (RXF# high), and both, in turn.

## Checks

The trace capture runs from before the first frame to the end, into the full ring of 2^20 records
in the SDRAM model, which checks every command timing and every refresh interval. The checker
compares every packet's lookup, path, hold and egress order with the model and the cycle replay
of the reorder, every frame on the wire with the model's bytes (remarked frames rewritten), every
frame at the host bit for bit, and every counter: global, port, rule packet and rule byte
counters over the host port with their pairs, and all 2,048 rule counters of both memories
through the testbench backdoor. The trace records are taken from the SDRAM model's memory file
and compared with the trace model, and the first and last 256 records are also read over the
host port.

The run also fails if:

- a trace record is lost, or the records written are not one for each packet and each fault;
- fewer than 1% or more than 2% of packets take the CPU path;
- the run has no timeout with a late return, or no discard;
- a rule pair read while the ports run is not the rule's packet count with the bytes of exactly
  those packets in dispatch order;
- any 1 ms of traffic holds fewer than three commits;
- a rebuild's switch generation is not seen by a packet, or no IPv6 packet is decided by each
  shape of rules;
- packets of any of the eight kinds, or remarked packets over IPv4 and over IPv6, are missing;
- no flow goes to the CPU and back while it sends, or no frame is held behind a CPU packet;
- the frames delivered and the drops the replay predicts do not add up to the frames sent;
- the chip did not see every `usbhold`, or the core sees no pause of the bytes from the host as
  long as the hold.

## Result

Run on commit e5a2060 (this branch with main at db86f2e merged in, later main commits change
documents only; Verilator 5.046, simulator build `obj-8bd2ecf041e6d155`):
`TBTOP_LONG=1 python3 -m pytest -v -p no:cacheprovider -n 1 tests/top/test_mission.py -k "test_mission
and not planted and not short"`. It passed in 449 s of wall time, 405 s of it in the simulation,
with a peak of 0.93 GB. The six planted runs shared the machine for its first 3.5 minutes, and
the same run took 254 s alone on the branch before the remark RTL was merged.

The release 1.1 run repeated it on 2d61046, whose RTL differs only in the receive bridge's
registered pointer compare, as part of `make sim-long`. It gave the same figures (806,450 checks, 79,864 of 80,000 frames delivered, 1,397
CPU packets, 157 commits, 80,176 trace records, none lost) in 719 s of wall time, 663 s of it
in the simulation, on a machine shared with the other release targets. The release 1.2 run
repeated it on ddbae8a, with the receive clock monitor's reset hold, the drop counters' own
sources and the USB enable registers, and gave the same figures again in 381 s of wall time,
358 s of it in the simulation.

```
1 passed, 7 deselected in 449.25s (0:07:29)
"checks": 806450, "packets": 80000, "cycle_entries": 245892, "backdoor_rules": 2048, "failures": 0
"trace": {"status": 4, "index": 80176, "written": 80176, "lost": 0, "gaps": 0, "faults": 176, "host_read": 512}
"sdram": {"checked_refreshes": 2134, "max_checked_gap_ns": 7599.9, "refresh_limit_ns": 7812.5, "errors": 0}
```

| Figure | Value |
|---|---|
| frames sent, delivered | 80,000, 79,864 |
| dropped at a full egress queue (port 3), as the replay predicts | 49 |
| CPU packets, share | 1,397, 1.75% |
| CPU packets returned in time, timed out and returned late, discarded | 1,222, 88, 87 |
| frames held behind a CPU packet of their flow | 349 |
| returns sent ahead of an earlier CPU packet of their flow | 265 |
| remarked packets over IPv4, over IPv6, left unchanged (0x0041) | 3,596, 2,799, 0 |
| flows sent to the CPU and back in mid-life, path changes | 60, 239 |
| updates, commits, table words | 142, 157, 4,231 |
| tree rebuilds, tree words staged or switched | 3, 580, 452 and 580 |
| transactions up to each rebuild's switch, switch generations | 4, 3 and 4, generations 50, 97 and 139 |
| IPv6 packets decided by destination rules, by narrowed rules | 5,595, 4,005 |
| commits a second over 14.32 ms of traffic, fewest in any 1 ms | 10,966, 8 |
| update round trip at the host, with the pair read after it | 6 to 290 us (the longest a rebuild) |
| rule pairs read in traffic, of them inside their rule's traffic | 139, 136 |
| bytes counted in rule counters | 5,468,800 |
| USB holds of 40 us: full, empty, both | 5, 5, 4 |
| longest pause of the bytes from the host at the core | 57.8 us |
| generation changes seen by the packets | 158 |
| trace records written (packets and faults), lost, gap records | 80,176 (80,000 and 176), 0, 0 |
| simulated time | 16.16 ms (traffic from 0.447 to 14.764 ms) |

Every packet's lookup and path, every hold and release, the order of every port's frames, every
frame on the wire with its remark rewrite and every counter equal the model's, and so does each
of the 80,176 trace records. The record FIFO never refused a record.

The bridge figures count whole messages at the core's USB port between the first and the last
frame taken from a receive bridge (14,317 us). The bus of the 245 FIFO carries both directions,
so the shares are of its 60 MB/s in all.

| Direction | CPU path | Updates and counter reads | Total | Rate | Share of 60 MB/s |
|---|---|---|---|---|---|
| to the device | 105,429 bytes of returns and discards | 64,454 bytes | 169,883 bytes | 11.87 MB/s | 19.8% |
| to the host | 113,127 bytes of CPU frames | 5,547 bytes | 118,674 bytes | 8.29 MB/s | 13.8% |
| both | 218,556 bytes | 70,001 bytes | 288,557 bytes | 20.16 MB/s | 33.6% |

The 49 drops are all on port 3, whose frames come from port 2. That port's receive clock runs
30 to 100 ppm above the oscillator's +15 ppm, so port 3 never has a spare frame time. Each CPU
packet taken out of the stream leaves a frame time unused, and its return and the frames held
behind it come back later as extra frames, so port 3's queue of never-held frames grows until it
reaches the egress cap of 64 cells. The other ports' receive clocks fall below the transmit clock
for part of the run, which drains their queues. The model and the image agree on every one of
these drops, and none is caused by an update.

## Changes from the first mission run

| | First mission run | This run |
|---|---|---|
| traffic | one seed, 64-byte IPv4 TCP | four seeds, 64 to 82 bytes, eight kinds |
| CPU answers | returned 30 to 90 us after arrival | the same, and one in sixteen late, one in sixteen discarded |
| timeout | 1 ms | 250 us |
| USB chip | no stalls | random stalls and 40 us holds every 1 ms |
| commits | plain, 7 words | plain, and three tree rebuilds |
| remark, byte counters | none | four remark flows a port, pairs read in traffic, every byte counter at the end |
| checks | 806,099 | 806,450 |
| frames delivered | 80,000 of 80,000 | 79,864 of 80,000 (87 discarded, 49 egress full) |
| CPU share, frames held | 1.76%, 97 | 1.75%, 349 |
| commits a second, fewest in 1 ms | 9,970, 9 | 10,966, 8 |
| bridge load, both directions | 17.11 MB/s (28.5%) | 20.16 MB/s (33.6%) |
| wall time | 153 s | 449 s (254 s alone) |

Three faults of the test itself were found on the way. The first long run counted the 49
egress-full drops twice, as dispatch drops and as egress drops, because the replay gives them a
drop outcome, so the count now goes by the replay's drop reason. The same run required a pause
of the bytes to the host as long as a TXE# hold, but the USB bridge's FIFO keeps taking bytes from
the core through the hold (the longest pause was 36.9 us against 40 us), so only the RXF# hold
is measured at the core and the TXE# holds are counted by the chip model. The `usbhold` event
was first numbered 45, which the receive delay cells took on the same day, so it is now 46.

## Planted faults

`test_mission_planted` (mark `long`) makes the short run of 1,000 frames a port with one bad
input each, and passes only if the run fails with the given report. All six were caught on the
final test file.

| Run | Bad input | First reports |
|---|---|---|
| slow_updates | a commit every 400 us, no rebuild | no flow changed between bypass and the CPU, `0 commits in the sparsest 358 us of traffic`, one shape of IPv6 rules, no frame held |
| trace_stall | SDRAM controller held in refresh from 480 to 600 us | `trace lost 171 records, model 171, 2 gap records` |
| cpu_share | two CPU flows a port | `CPU share 0.0387` |
| no_late_return | every CPU frame answered in time | `CPU path without a timeout and a late return` |
| no_rebuild | no rebuild | `packets on the IPv6 rules of one shape only: {'destination': 480}` |
| unpaired_reads | the rule's packet counter and then its byte counter read on their own | `2 of 33 rule pairs read in traffic are not the counts of one moment` |

`test_mission_short` makes the run in CI with 1,000 frames a port, a commit every 20 us, one
rebuild, USB holds of 600 cycles every 150 us and the same CPU answers.

## Not checked

The generation is 8 bits in the image and the model, and the checker requires it never to
decrease, so one run takes at most 255 commits after reset. The run takes 158, and a longer run
at this rate needs a checker that follows the wrap. The rebuilds switch in one transaction
without a hold. Held switches and changes over 1,000 words are left to the atomic update cases.

Every frame is well-formed and of the least size its headers allow, so the run has no
fragment, malformed header, non-IP or double-tagged frame, and the remark-unchanged counter
stays at zero. The destination table holds no rule. There is one drift profile. The CPU path
has no late discard, hold overflow, CPU-queue drop or returned-frame drop, and the counters
stay far from their 36-bit wrap. The statistics reset and the receive delay registers are not
used. A TXE# hold is counted by the chip model but not measured at the core. Only 512 of the
80,176 trace records were read over the host port, and the trace model takes the cycle of every
outcome and the record FIFO's ready from the run.
