# npmodel

npmodel is the bit-exact reference model of the napier-np slice in pure Python 3.11 (standard
library only). It reads the same table images as the hardware and gives, for every packet, its
context, its lookup results, its path and its place in the egress order of its port. The lookup
half (parser, hashes, ECC, tree walk, hash probes, merge) is exact to the bit. The dispatch half
(tagger, reorder, host returns, timeouts, egress queues, counters) is a transaction-level model in
which a frame is looked up and dispatched at the time it is given to the core. All times are in
core cycles (50 MHz).

Run the self-checks with `python3 model/tests_smoke.py` and the command line with
`PYTHONPATH=model python3 -m npmodel classify FRAMES [--tables IMAGE.json]`. FRAMES is a JSON list of
`{"port", "frame", "time"}` objects or a text file of `port hex-frame [time]` lines. The image is
the host compiler's JSON (`{"tables": {"0": {"address": "0x..."}}}`) or the same map keyed by table
name. Frames are given with their FCS.

## Modules

| Module | Contents |
|---|---|
| `ecc` | `encode(data) -> int` (72-bit codeword), `decode(word) -> (data, status)` with status `'clean'`, `'single'` (data corrected) or `'double'`, `syndrome(word) -> (s, p)`, `correct(word) -> (codeword, status)` |
| `crc` | `crc32(bits, nbits, poly)` (most significant bit first, init 0, no reflection, no final XOR), `crc32_bits` (the same one bit at a time), `h0`, `h1`, `bucket_row(h, k)`, `domain_key(ctx)`, `domain_of(ctx)` |
| `packet` | `Context(port, length, flags, slots, domain, dst_mac, src_mac)`, `parse(frame, port) -> Context`, slot and flag numbers |
| `tables` | `Tables` with `tree[row]` (2,048 rows of 144 bits, read by both walkers), `flow[row]` (144-bit), `dest[row]` and `action[rule]` (72-bit); `write_word(table, word_addr, data64, flip=0)`, `write_codeword`, `read_word(table, word_addr)`, `load_image`, `from_json`; `flow_rows(key104)`, `dest_rows(addr)`; word packers `node_words`, `flow_words`, `dest_word`, `action_word` |
| `engines` | `Result(valid, error, rule)`; `walk(tables, walker, key_slots) -> (Result, LookupInfo)`, where `walker` only labels the counts; `tree_test(value, threshold, length)`, the range or prefix test of a node; `flow_probe(tables, ctx, info=None)` and `dest_probe(tables, ctx, info=None)` return `None` when the packet is not probed |
| `merge` | `Decision(path, port, rule, error, no_match, engines, priority, source, remark, dscp)`; `merge(tables, ctx, tree, flow, dest, info=None)` |
| `remark` | the rewrite of remarked frames: `rewrite_kind(flags)`, `ip_offset(flags)`, `ones_sum(*words)`, `checksum_update(hc, old, new)`, `fcs(data)`, `rewrite(data, flags, dscp)`, `damage(frame, offset, bit)`, `remark_frame(frame, dscp, flags=None, flip=None)`, `egress_frame(frame, decision=None, flags=None, flip=None, returned=False)`, `unchanged(decision, flags)`, `ipv4_header_ok(data, flags)` |
| `order` | `Reorder`: dispatch, hold entries, drop tokens, host return and discard, timeout FIFO, egress queues; `CycleReorder`: the same decisions as the RTL schedules them, cycle by cycle |
| `slice` | `Slice`: `classify`, `ingress`, `host_return`, `host_discard`, `host_fetch`, `advance`, `set_link`, `egress`, transactions, readback, registers, counters, trace records, `pack_tag`, `unpack_tag`, `pack_trace`; `dispatch_counts(ctx, decision)` |
| `trace` | `Capture(control, rule, post, ring)`: the trace capture cycle by cycle (record registers, gap count, triggers, post count, ring index, status); `run(events, start, ready, stop)`, `readout()` |
| `cli` | `python3 -m npmodel classify` |

`LookupInfo` holds `rows` (also `nodes`, the rows read in order, the tree header first),
`singles` (row and corrected row for each row with a corrected word), `single_words` and
`double_words`. `ActionInfo` holds the action words read by the merge.

## Slice

| Call | Effect |
|---|---|
| `Slice(tables=None, cycles_per_byte=Fraction(2, 5), auto_fetch=True)` | a slice after reset; `cycles_per_byte=None` gives an egress that reads every frame at once |
| `classify(frame, port, walker)` | `(ctx, decision, infos)` against the current tables, with no change of state |
| `ingress(frame, port, time)` | looks up and dispatches one committed frame; returns a `Packet` with `seq`, `walker`, `generation`, `path` (after the queue checks), `drop_reason`, `slot` and `tag` |
| `host_fetch()` | the CPU frame messages not yet fetched; with `auto_fetch` their to-host rows are freed at dispatch, otherwise here |
| `host_return(tag, port, frame, time)` | `'matched'`, `'late'`, `'dropped'` (matched, no return cells for a longer frame) or `'late-dropped'` |
| `host_discard(tag, time)` | `'matched'` or `'late'` |
| `advance(time)` | timeouts and egress reads up to time |
| `egress[port]` | `EgressRecord(time, frame, kind, domain, seq, packet)` in egress order, kind `direct`, `held`, `returned` or `late`; `frame` holds the bytes on the wire, rewritten for a remark packet |
| `begin(n)`, `write(table, addr, data)`, `commit(n, count) -> (status, generation)`, `abort(n)`, `reset_host()` | transactions with the commit status codes of the interface |
| `readback(table, addr) -> (codeword, status)` | table readback of the codeword as stored, with status 0 clean, 1 single or 2 double error |
| `read_register(addr)`, `write_register(addr, value, time=None)` | control registers, inject registers and every counter, with the counter high latch and the paired byte count; bit 9 of the domain reset register is the statistics reset |
| `counter(name)`, `port_counter(port, name)`, `rule_counter(rule)`, `rule_byte_counter(rule)` | counter values as they stand |
| `clear_statistics(time=None)` | the statistics reset |
| `trace` | one dict per trace record (`pack_trace` gives the 256-bit word) |
| `reset_core(time=0)` | core domain reset: registers, counters, generation, domain and hold state; tables and staging are kept |

A `Packet` also holds `wire`, the bytes that egress sends for it unless the host returns it.

## Remarked frames

A remark decision has path `bypass`, the port of its action word, `remark` set and the word's
`dscp`, so every part of the model that follows the path treats it as a bypass packet.
`CycleReorder` also takes an arrival with path `remark` as a bypass arrival.

`remark_frame(frame, dscp, flags)` gives the wire bytes of a remark packet, with `frame` as
received (FCS included) and `flags` its parse flags. A frame that is neither well-formed IPv4
(flag 1) nor well-formed IPv6 (flag 2) leaves unchanged, and `unchanged(decision, flags)` says
when counter 0x0041 counts it. `flip=(offset, bit)` inverts one bit of the stored copy (bit 0 is
the least significant bit of the byte, offsets count from the destination address and may fall
in the FCS). The parse flags stay those of the frame as received, and the rewrite reads the
damaged copy: the ECN bits, the old word m and the checksum HC are taken from it, and its FCS is
the stored one XOR FCS(D) XOR FCS(D'). The stored frame then keeps its FCS error, which is the
same as it would be without the rewrite. `egress_frame` gives the wire bytes of any frame,
returned frames as the host wrote them.

`checksum_update(hc, old, new)` is HC' = ~(~HC + ~m + m') with end-around carry. It turns a
checksum of 0xFFFF into 0x0000 when the DSCP does not change, and keeps 0x0000.

## Counters

`dispatch_counts(ctx, decision)` lists the global counters that the dispatcher counts for one
packet (`packets_read`, `engine_errors`, `no_match`, `remark_unchanged`). A packet without an
engine error also counts one packet and its length with FCS in the counters of
`decision.rule`. Rule byte counters wrap at 2^36 like every other counter.

A read of a rule packet counter (0x1000 + r) latches the rule's byte counter into the paired
byte count (0x000F). Reading 0x000F returns its bits [31:0] and latches bits [35:32] into the
counter high register, as every counter read does. The statistics reset clears every counter,
the counter high register and the paired byte count, and increments that fall in the 2,048
cycles after the write (in model time) are lost. Model time is the time given to `ingress`,
not the cycle at which the core counts, so tests must keep traffic clear of the sweep. A core
reset clears the counters without a sweep, because the core reads no frame during its own
4,096-cycle tag sweep.

Packets alternate between walker 0 and walker 1 in ingress order, starting with walker 0 after
a core reset. Calls must come in time order, and an ingress before the model time is refused.

## Decisions

The interface leaves the following open. The model takes the choice given here. The parser
and lookup points agree with the ingress and lookup chapters of the specification.

### Parser

- "The frame" in the bounds checks is the frame without its FCS, and only the first 96 bytes are
  read.
- Only TPID 0x8100 is a tag. The tag flag and VLAN slot need the whole tag and the EtherType after
  it within the frame. A frame too short for an EtherType has slot 2 absent.
- The TCP flags slot is absent when the flags byte lies past the frame, even with the ports present.
- Parse flag 4 (TCP) is set for well-formed IPv4 or IPv6 with protocol 6, fragments included, with or
  without ports.
- The domain key of a non-IP or malformed IP packet takes bits [15:0] of slot 2 as its EtherType.

### Lookups

- The tree header (row 0) is read on every walk and its ECC is checked, but it does not count
  toward the 12 node reads. The 12th node read after the header must be a leaf.
- A double error in either word of any row read is an engine error, also when the other candidate
  row of a hash probe matches. A result with the error bit has valid and rule zero.
- Both candidate rows of a probe are always read and counted for ECC.
- The walker counters count nodes. A node with a corrected word counts one single error, and a
  node with an uncorrectable word counts one double error and no single error. The probe and
  action-table counters count codewords.
- Corrected words are written back before the next packet is looked up: every corrected tree
  node (to the one image), the first corrected codeword of each probe and the first corrected
  action word. Each is one write-back applied. The RTL writes back in its next window, so packets
  already in flight can count the same error again, and tests of the single-error counters must
  allow for it. Write-backs are never lost in the model.

### Merge

- An action word is read for every valid result. An action word that is not valid or has a double
  error makes the packet an error, also when its result would not have won.
- A valid result on rule 0 is an error (its action word is never read).
- An error packet goes to the CPU with rule 0. The decision port is zero except for a bypass.
- Rule counters count the winning rule, and rule 0 counts packets without a match. Error packets
  are counted in the engine-error counter only.

### Order

The order logic follows the order-protocol message model: hold entries and CPU slots share the
1,024 hold slots, a drop token is a count on the last entry of its domain, and a timeout turns its
slot into a skipped entry that leaves in order. In addition:

- Free hold slots are taken from a FIFO that starts as 0 to 1,023. A slot's epoch starts at 0 and
  is incremented each time the slot is freed.
- A CPU packet expires when it has been out longer than the timeout register, so a return at exactly
  dispatch time plus timeout is still matched.
- A CPU dispatch needs a free slot, room in the timeout FIFO (1,024), room in the to-host queue
  for its message and return cells (256) for the frame's own cells. Without any of them it is a
  CPU-queue drop. The to-host queue is counted in 16-byte rows as the RTL counts it, 1,024 rows, and
  a message takes a header row and the frame's rows (`to_host_rows`, five for a 64-byte frame). Its
  rows are freed when the host reads the frame.
- A matched return longer than its reservation takes the difference from the return cells, and
  without room it is a returned-frame drop that leaves its slot as a discard.
- A late return needs return cells for its frame, or it is a returned-frame drop. A discard that
  does not match is counted as a late return and traced, with nothing forwarded.
- A held frame is charged to its domain until it is released and to the total hold until egress reads
  it. Returned and late frames hold return cells until egress reads them.
- The egress cap applies only to frames that were never held. A frame released to a port without
  link is dropped and counted whatever its kind.
- Egress reads a frame when its transmission starts, at 1 Gb/s with 20 bytes of preamble and gap
  per frame.
- The bypass counter counts every bypass decision that is not a hold-overflow drop, including frames
  dropped by the egress queue, so packets read equal bypass plus CPU plus the three dispatch drop
  counters.
- The trace drop reason is 1 rule, 2 CPU queue, 3 hold overflow, 4 egress queue full, 5 link down,
  6 returned frame.

### Host port

- An abort needs the open transaction's number, otherwise it is ignored. A table write with no open
  transaction or an address outside its table is a discarded host message.
- A refused commit is counted only as refused. A begin over an open transaction and a reset of the
  host side count one aborted transaction.
- The inject registers flip the first word applied by the next commit, in any table. Inject
  control holds the arm bit alone.
- Register writes above a field's range are clamped to its maximum, and a timeout of 0 to 1.
- Tree words are applied as whole rows. A tree word whose partner (the other word of its row) is
  not the next staged write is dropped and counted in `tree_lone`, which has no register.

### Reorder by cycle

`CycleReorder(timeout, domain_hold_limit, total_hold_limit, egress_cap, now_offset)` makes the
order decisions of `Reorder` on the RTL's schedule, so that a top-level run can be checked
decision by decision. `run(arrivals, messages, charges, states, end)` takes `Arrival` records at
the cycles the reorder issues them, `Message` records (returns and discards) at the cycles they
are offered, charges ended by egress or the host port (`(cycle, 'direct' | 'held' | 'returned' |
'rows', amount, port)`) and transmit port states (`(cycle, port, link up, in reset)`). It leaves
`issues`, `outcomes`, `enqueues`, `faults`, `counts` and `port_counts`. The top-level checker
feeds it from the testbench's cycle probe (tb/top/README.md, Checks). Unlike `Reorder` it keeps
no egress of its own, and it makes these RTL choices:

- One operation is issued per cycle: an arrival, else a release step, else an expiry, else a host
  message. Expiries and host messages wait while a release step is queued or an operation that can
  request one (return, discard, expiry, release step) is one or two cycles ahead.
- An operation is decided two cycles after its issue, in issue order, and its egress queue write,
  outcome and fault appear one cycle later. Charges that egress or the host port end in a cycle are
  seen by decisions from the next cycle on.
- A retired head requests one release step for the next entry of its list. A step retires the head
  if it is not outstanding and requests the next, so a walk takes three cycles an entry and arrivals
  of any domain can come between its steps. An arrival to a domain whose walk has not reached its
  tail is appended behind it.
- The dispatch time is kept in units of 64 cycles of the reorder's time count (`now_offset` is the
  cycle at which the count was zero). An entry is due once the count less 64 times its unit plus one
  reaches the timeout, and the registered compare requests the expiry one cycle later, except in
  the cycle after an expiry issue.
- Slots are handed out by a counter first and then from the free list, where a freed slot can be
  taken by the second decision after the one that freed it, with its epoch plus one.
- A direct bypass to a port in transmit reset or without link is dropped at dispatch (reasons 7 and
  5). Held and returned frames are always queued.

## Not modelled

The frame store's in-flight share and the ingress arbiter, receive errors and link-loss counters,
resets of single domains, trace triggers, the trace ring and gap records, ECC-event trace records,
and the cycle timing of the statistics reset sweep. Cycle timing is modelled for the reorder alone, and the cycles of its
inputs come from a run.
