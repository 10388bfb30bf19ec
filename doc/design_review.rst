Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it. Every finding below was shown
by a failing case. Each fix is in the
specification, and the last column names the test or run that covers it.
"Not yet covered" means that the test does not exist yet. The second set of
rows comes from a later review of the plan and the specification, and the
third from the review of the changed tree node format and the shared tree
image, made from the requirements and the changed chapters alone. The fourth
set comes from the review of the remark action, the rule byte counters, the
statistics reset and the receive delay, made in the same way from the
interface and specification text before their implementation was read.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A single timeout entry per blocked domain, armed by its first held
       packet, fires 501 us after a later CPU packet of the same domain was
       dispatched, so a held packet overtakes it inside the timeout.
     - high
     - One timeout entry per outstanding CPU packet, pushed at dispatch.
       Expiry skips exactly that slot.
     - Order-protocol message model; test_r1_two_cpu_packets_one_flow on the
       model and on the image.
   * - R2
     - A line-rate flow switching from CPU to bypass with a 1 ms round trip
       needs 1,488 held cells against a 256-cell limit, and a forced release
       reordered about 119 other flows.
     - high
     - Holds counted in cells with limits of 128 per domain and 192 in all.
       A packet that would pass either is a counted hold-overflow drop. No
       forced release.
     - Order-protocol message model; test_r2_flow_switches_cpu_to_bypass at 50
       and 200 us round trips, on the model and on the image.
   * - R3
     - A released backlog on a line-rate port drains only at the clock
       difference, and two backlogs fill the frame store so every port
       stops.
     - high
     - Fixed frame-store shares (holds 192, egress queues 4 x 64, in flight
       64 cells) and a counted egress-queue drop.
     - test_r3_hold_on_a_line_rate_port on the model and on the image (54
       egress drops on port 1, equal to the cycle-by-cycle replay of the
       reorder, runs/top-sim.md); the egress
       unit bench covers the per-port cap.
   * - R4
     - An unmatched line-rate flow sends 119 MB/s to a host port that carries
       40 MB/s, and large CPU frames exceed the byte budget.
     - high
     - CPU path budget of 16 MB/s each way with tags, 16 KB to-host queue,
       counted CPU-queue drop, a quarter of the bridge turns kept for
       host-to-device traffic.
     - test_r4_unmatched_line_rate_flow and test_cpu_budget on the image;
       test_r4_unmatched_line_rate_flow on the model.
   * - R5
     - A single ECC error in the root node is replayed by reading the same
       word again, forever, and ingress stops on every port.
     - high
     - The walker computes the step from the registered, corrected node as a
       third next-address source and requests a write-back.
     - Walker unit bench (single errors on walked rows, replay cycles,
       write-back row). Top level: test_ecc_single, test_ecc_single_threshold,
       test_ecc_tables.
   * - R6
     - A double error in a tree node made the walker result invalid, so a
       packet that policy drops was bypassed without an error flag.
     - medium
     - Each engine returns an error bit, and the merge sends any packet with
       an error bit to the CPU with the error flag.
     - Python tests test_r6_double_error_goes_to_cpu. Top level:
       test_ecc_double.
   * - R7
     - A core reset clears one side of a Gray-coded bridge FIFO, and stale
       frames and fragments are delivered again.
     - high
     - FIFO pointers stay out of the domain resets and are cleared by a
       two-sided flush handshake.
     - Dual-clock FIFO bench (each side reset about 100 times a run) and the
       MAC bench's three reset phases. Top level: test_receive_reset_in_traffic,
       test_transmit_reset_in_traffic, test_core_reset_in_traffic.
   * - R8
     - A USB reset in the middle of a transaction left staged words that the
       next commit applied with its own.
     - medium
     - Begin and commit carry a transaction number, the commit a word count.
       A mismatch, an abort or a reset of the USB domain or host port clears
       the staging.
     - Host unit bench (USB and host-port reset in a transaction). Top level:
       test_reset_in_transaction.
   * - R9
     - A 144-bit flow row had room for one bit of priority and no DSCP field.
     - medium
     - Table entries carry the rule number only, and an action table of
       2,048 words holds priority, action, port and DSCP.
     - Python tests test_priority_wins and test_ties; lookup unit bench (ties
       across engines against npmodel).
   * - R10
     - 4,096 rule counters filled the statistics RAM and left no room for
       port counters.
     - medium
     - 2,048 rule counters and one EBR of port counters, four EBR left for
       byte counters.
     - Top level: every case reads every port, global and rule counter at the
       end and compares it with npmodel.
   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Behind one CPU packet that times out, a line-rate flow leaves 1,360
       hold-overflow drop tokens, each in its own hold entry, and the 1,024
       entries run out in 0.69 ms.
     - high
     - A run of drop tokens is kept as a count on the held entry or CPU slot
       before it. A packet that finds no free entry is a counted drop.
     - Order-protocol message model (drop-run-behind-cpu case);
       test_s1_drop_tokens_behind_a_timeout on the model and on the image.
   * - S2
     - Non-first IPv4 fragments carry no ports, hash into another order
       domain than the first fragment and overtake it uncounted.
     - high
     - The order domain of an IP packet is chosen by its address pair alone.
       Non-first fragments have their ports absent and skip the flow table.
     - Python tests test_fragments_share_domain and the non-first fragment
       cases; ingress unit bench against npmodel.
   * - S3
     - Returned CPU frames waiting for an earlier return fill the 256
       returned-frame cells, so the earlier return cannot be stored and
       commits wait behind it.
     - high
     - Return cells are reserved at CPU dispatch and freed when the frame
       leaves, is discarded or is abandoned. No room is a counted CPU-queue
       drop.
     - Order-protocol message model; test_s3_returns_never_blocked on the model
       and on the image.
   * - S4
     - Five held 1,518-byte frames (120 cells, within the hold limit) are
       released at once into a 64-cell egress queue, and three are dropped
       on a lightly loaded port.
     - medium
     - Released frames stay charged to the hold budget until egress reads
       them. The egress cap applies only to frames never held.
     - Order-protocol message model; test_s4_long_frames_released_on_an_idle_port
       on the model and on the image.
   * - S5
     - A reset during the write phase of a commit leaves part of a
       transaction in the tables.
     - high
     - An accepted commit is completed whatever the USB or host port reset
       does. The staging RAM and a commit-in-progress flag are cleared only
       by configuration, not by a core or board reset, and either reset
       during the write phase writes the whole transaction again before
       lookups reopen.
     - Host unit bench (USB reset in the write phase, and a core reset in the
       write phase with the power-on reset held). At the top level a USB or
       core reset cannot reach the window, because the host port parses no
       message while a commit waits for it. A reset requested directly behind
       the commit lands after its last word, and test_reset_behind_commit
       shows that and the whole transaction. A board reset reaches the window.
       The engine's state is cleared only by configuration, so
       test_board_reset_in_commit_write_phase and
       test_board_reset_in_held_commit find all 220 words written again after
       the reset, and test_board_reset_discards_open_transaction finds an
       uncommitted transaction discarded.
   * - S6
     - The drain before a commit ended when the walkers were idle, before the
       merge had read the action words, so a packet combined an old tree
       result with a new action.
     - high
     - The write phase starts only after every issued packet has passed the
       merge's action-table reads. The drain bound includes those reads and
       the walker's ECC replays.
     - Lookup unit bench (commits during traffic; no packet sees a mix of
       generations or takes an action word inside a window). Top level:
       test_commit_reuses_rule_numbers, which a copy with the old drain fails.
   * - S7
     - A change of 1,458 words (tree rebuilt, 77 hash entries moved) written
       as six transactions of up to 256 words lets packets between them see
       the new tree with the old hash tables, and the tree rows rewritten in
       place give walks that end in error.
     - high
     - Staged words that no old lookup reads, one switch and cleanup words
       that no new lookup reads, with the tree moved to free row groups. A
       switch over 256 words is held: the engine keeps the window granted
       across its transactions and moves the generation once.
     - Python tests test_plan.py (every state between transactions against
       both images, and two planted orders). Host unit bench (held changes,
       interruptions, core reset in a hold). Top level: test_atomic_update,
       test_atomic_update_held, and test_atomic_update_catches_plain_batches
       for the plain order; test_atomic_updates_long and
       test_atomic_update_interrupted in make sim-long.

Tree node format and shared image
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A single error in a threshold or a test length of an inner node is
       replayed with the operands already loaded for its child, so the walk
       takes a wrong child without an error flag.
     - high
     - The check stage keeps the masked operand and the kind of test of the
       step under check, and the replay reloads the child's slot values,
       masks and kinds from the corrected word 1.
     - Walker unit bench (320 single errors at random bits of walked rows,
       thresholds and word 1 included, each result equal to the error-free
       walk and two cycles longer; prefix and range tests of every length).
   * - T2
     - A path of 12 test levels puts its leaf at the 13th node read, so the
       packet ends with the error bit although a rule covers it.
     - high
     - The limit is 12 node reads after the header with the leaf included,
       so at most 11 test levels on a path, and the compiler refuses deeper
       trees (Lookup unit, Tree capacity).
     - Walker unit bench (depth limit), the compiled set of every class at
       its capacity on both walkers with no error result.
   * - T3
     - Replacing a tree of 306 row groups by an unrelated one of the same
       size leaves 101 groups to a held switch of about 285 us, and about
       1,100 frames are lost at line rate.
     - high
     - The specification (Lookup unit, Changes of any size) states that two
       trees of at most 1,024 rows always fit together, so such a tree is
       replaced by any other without a hold; the host library compiles to
       that size on request, reports the words of a held switch
       (Plan.held_words) and refuses a held change when asked for none.
       Capacity at 1,024 rows is in runs/tree-capacity.md.
     - Python test test_trees_of_half_the_rows_replace_without_hold (an
       unrelated pair of 1,024-row trees planned without a hold); known
       issue 1 of the README for larger trees.
   * - T4
     - An IPv6 rule on 2001:db8::/48 matches an IPv4 packet to 32.1.13.184,
       and an IPv4 rule on 0.0.0.0/8 matches ARP, if the EtherType test is
       dropped as implied.
     - low
     - No change: the compiler drops the EtherType test of an IPv6 rule only
       when the rule excludes zero in one of the address words 1 to 3.
     - tests/python/test_tree_review_cases.py on every build attempt of the
       compiler; a copy that drops the test for any IPv6 rule fails it.
   * - T5
     - A rule on destination ports 1024 to 65535 compiled as one range test
       matches a non-first fragment, whose ports hold the absent value.
     - low
     - No change: the compiler's domain of a port slot includes the absent
       value, so a range at the field's top value is cut below it.
     - tests/python/test_tree_review_cases.py; a copy that lets the range
       reach the absent value fails it.
   * - T6
     - Single errors in the header and the root, read by every walk of both
       walkers, give 18 cycles a walk and 9.0 a packet against 8.4, and the
       ring fills if the write-back waits for a host commit.
     - low
     - No change: the update engine asks for a window as soon as it holds a
       write-back, so the corrected rows are written within the drain bound
       and not at the next host commit.
     - Top level: test_ecc_single (single errors injected into committed
       tree words under traffic, the corrected rows written back without a
       host commit).

Remark, byte counters and receive delay
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - A frame of a remark rule (DSCP 46) is held behind an outstanding CPU
       packet of its domain, and a commit sets the rule's DSCP to 10 before
       the CPU packet returns or times out. Nothing in the text carries the
       rewrite from the lookup to egress, and the merge still takes action 3
       as an error.
     - high
     - The merge dispatches a remark as a bypass with its rewrite kind and
       DSCP, which travel in the arrival, in the hold entry's generation
       field while the frame is held and in the egress descriptor (dispatch
       chapter, Egress).
     - test_remark_held_behind_cpu; test_remark_commit_while_held (released
       by a return and by a timeout); the reorder unit bench's rewrite check
       of every descriptor.
   * - X2
     - The data path text says frames leave unmodified, and no chapter says
       where the rewrite is made, although the FCS of a 65-byte frame spans
       beats 3 and 4 and four frames interleave.
     - low
     - The data path text and the egress rewrite stage of the dispatch
       chapter give the place, the per-port state and the FCS correction.
     - Rewrite unit bench (frames of 64 to 1,522 bytes on four interleaved
       ports, RTL and yosys netlist); test_remark_line_rate.
   * - X3
     - A delay write 100 bytes into a 1,522-byte frame holds the port for
       5.7 us, less than the frame, so the frame is not cut.
     - medium
     - The receive MAC cuts any frame that overlaps the hold in any part.
     - MAC unit bench (receive hold phase: a hold from byte 100 of a
       1,522-byte frame to byte 810), and its planted copy without the
       sticky cut.
   * - X4
     - A core reset while MOVE is high leaves the cells one tap away from
       the count that the register reads back.
     - medium
     - The controller resets with the board reset only, so a step always
       completes, and the core reset moves the port back to 81 through the
       register.
     - test_delay_core_reset; test_delay_core_reset_in_step (a core reset
       at every cycle offset of a step, both directions).
   * - X5
     - The held port's transmit side also reads link down, so a delay write
       drops the frames queued for that port, which the text did not say.
     - low
     - Stated in the specification (Receive delay): egress drops them and
       counts them in port counter 11.
     - test_delay_move_line_rate.
   * - X6
     - With three frames in one hold, or none, the count of loss-of-link
       events is not stated.
     - low
     - One count of port counter 13 a hold, one of counter 5 a cut frame.
     - MAC unit bench (receive hold phase: holds with zero, one and three
       frames, one loss of link each).
   * - X7
     - A clear that the host library did not make (a board or core reset)
       makes its next difference modulo 2^36 a huge increment.
     - medium
     - No change in the device. The library restarts its totals at the
       clears it makes and on request after a reset, and a clear it did not
       see is listed in the known issues of the README.
     - host/tests/test_counters.py.
   * - X8
     - A statistics reset that starts while a counter's read-modify-write is
       in flight lets the old count survive the sweep.
     - low
     - Increments pending, merged or in flight when the clear arrives are
       dropped with those of the sweep.
     - Stats unit bench, clears in traffic and a second clear in a sweep;
       test_statistics_reset_at_frame_end (15 offsets around a frame end,
       every cycle in the long variant).
   * - X9
     - Whether counter 0x0041 counts a non-IP remark packet that is later
       dropped is not stated.
     - low
     - Counted when the dispatcher takes the packet, whatever its path.
     - test_remark_kinds.
   * - X10
     - A hit on a rule whose action word is not valid: is it counted in the
       rule's counters?
     - low
     - A packet with the error flag is counted in no rule counter (interface,
       Rule counters).
     - test_ecc_tables (a double error in a winning action word, every
       counter compared with the model).
   * - X11
     - Bytes 30 to 34 changed by the CRC generator pattern leave FCS(D)
       unchanged, so the claim that any other change leaves a wrong FCS is
       false as worded.
     - low
     - Reworded: the frame leaves with a wrong FCS exactly when it would
       have without the rewrite.
     - tests/python/test_remark_spec.py (damaged frames against the
       reference).
