# nphost

`nphost` is the host library of the slice. It speaks the host port protocol, compiles rule
sets into the four table images and checks compiled images against a brute-force matcher.
It needs Python 3.11 and its standard library. The checks import the bit-exact model
`npmodel` from `model/` beside `host/`, which `nphost.check` adds to the path when it is not
installed. Formats follow the interface document (sections Host port, Table images, CPU tag and
Trace record).

## Modules

| Module | Contents |
|---|---|
| `nphost.framing` | one dataclass per host message, `encode`, `decode`, streaming `Decoder`, `CpuTag` |
| `nphost.trace` | `TraceRecord` pack and unpack, readout decoding, gap and trigger selection |
| `nphost.device` | `Host` over a byte link, `SocketLink`, `PipeLink` |
| `nphost.rules` | `Rule`, `RuleSet`, the JSON and text rule formats, the engine of a rule |
| `nphost.linear` | `LinearMatcher`, the reference semantics of a rule set |
| `nphost.compiler` | `compile(ruleset) -> Image`, `diff`, hash rows and entry packing |
| `nphost.plan` | `plan(current, target) -> Plan`, the atomic order of an image change, tree relocation |
| `nphost.check` | image lookups through the model's engines and merge, `compare` |
| `nphost.gen` | frame builders, random frames of every parser case, random rule sets and keys |
| `nphost.bringup` | `sweep_delay(host, port, step)`: the receive delay sweep of one port under traffic and the middle of its widest good window |

## Framing

Every message class has `TYPE`, its fields in payload order and `encode()`. `framing.decode(data)`
takes one whole message. `Decoder(direction, strict=False).feed(chunk)` takes chunks of any size
and returns the whole messages seen so far. `direction` is `"to_host"`, `"to_device"` or `None`.
The decoder reads a stream as the device does. An idle byte (0x00) where a type byte is due is
skipped and counted in `Decoder.idle`. A message with an unknown type or an impossible length is
returned as `Discarded(type, payload, reason, length, header_only)`. Its payload is skipped with
it when the length is at most the longest payload of the direction (`LONGEST_TO_DEVICE`, 1,531,
or `LONGEST_TO_HOST`, 32,772), and otherwise only its three header bytes are, with
`header_only` set. With `strict=True` the decoder raises `FramingError` instead.

| Type | Class | Fields |
|---|---|---|
| 0x01 | `RegisterWrite` | address, data |
| 0x02 | `RegisterRead` | address, tag |
| 0x03 | `Sync` | tag |
| 0x10 | `Begin` | transaction |
| 0x11 | `TableWrite` | table, address, data |
| 0x12 | `Commit` | transaction, count |
| 0x13 | `Abort` | transaction |
| 0x14 | `TableReadback` | table, address, tag |
| 0x20 | `CpuReturn` | tag, port, frame |
| 0x21 | `CpuDiscard` | tag |
| 0x30 | `TraceRead` | first, count |
| 0x81 | `RegisterData` | tag, data |
| 0x83 | `SyncReply` | tag |
| 0x90 | `CommitStatus` | transaction, status, generation |
| 0x94 | `TableData` | tag, data, check, status (`codeword` property) |
| 0xA0 | `CpuFrame` | tag, rule, frame |
| 0xB0 | `TraceData` | first, records (bytes, 32 per record) |
| 0xC0 | `Event` | code, argument |

CPU tags are carried as 64-bit integers. `CpuTag(slot, epoch, domain, sequence, generation,
port, error, no_match)` has `pack()`, `to_bytes()` and `CpuTag.unpack(int or 8 bytes)`, which
rejects bits [63:58] set. `TraceRecord` has the fields of the trace record under the same names
(`sequence`, `slot`, `flags`, `dest_rule` and so on), `to_bytes()` giving bytes 0 to 31 and
`TraceRecord.from_bytes(data, index)`.

## Trace readout

`trace.decode(messages)` turns trace data messages into records, each with its ring `index`.
`trace.gaps(records)` and `trace.triggers(records)` select gap records and the trigger record,
and `trace.lost(records)` sums the gap counts. `trace.readout_range(write_index, wrapped)` gives
the first record and count of a stopped capture, and `trace.chunks(first, count)` splits a
readout into requests of at most 2,047 records, since a reply payload is limited to 65,535
bytes. The ring size defaults to 2^20 records (`trace.RING_RECORDS`).

## Device access

`Host(link, timeout=5.0)` works over any object with `send(bytes)` and `recv(timeout) -> bytes`,
where `recv` returns an empty string when nothing arrived. A testbench that runs the RTL in
the same process implements `recv` by stepping the simulation. One that delivers bytes from a
callback calls `Host.feed(data)`. Every call that expects an answer raises `DeviceError` after
`timeout` seconds.

| Method | Action |
|---|---|
| `write_register(address, data)` | register write |
| `read_register(address)` | register read, matched by tag |
| `read_counter(address)` | counter read, then counter high for bits [35:32] |
| `begin(transaction=None)` | opens a transaction, numbering them from 1 when not given |
| `table_write(table, address, data)` | one staged word |
| `commit(transaction, count, check=True, hold=False)` | waits for the commit status, raises `CommitError` unless applied |
| `abort(transaction)` | abort message |
| `write_words(words, hold=False)` | one transaction of up to 256 `(table, address, data)` writes |
| `load_image(image, previous=None, hold=True)` | changes the tables to `image` atomically (below) |
| `read_table(table, address)` | table readback, returns `TableData` |
| `receive_cpu(timeout=None)` | next CPU frame as `(CpuTag, rule, frame)`, or `None` |
| `return_frame(tag, port, frame)`, `discard_frame(tag)` | CPU return and discard |
| `read_trace(first, count)`, `read_capture()` | trace readout as `TraceRecord` lists |
| `sync(tag=None, timeout=None)` | restores alignment in both directions: 1,534 idle bytes and a sync with a fresh tag, then reads until the sync reply with that tag; returns the tag |

Events and discarded messages collect in `Host.events` and `Host.discarded`, and the tags of sync
replies in `Host.sync_replies`. Messages decoded before a sync reply stay in their queues,
although bytes read out of alignment can form one.

## Receive delay bring-up

`bringup.sweep_delay(host, port, step=8, dwell=20e-6, wait=time.sleep, minimum_frames=1)`
finds the receive delay of one port while its link partner sends frames. It writes each setting
from 0 to 127 taps in steps of `step` (127 always included), waits until the delay register's
moving bit clears and the port's link is up again, and reads the port counters before and after
a dwell that `wait` lets pass. A setting is good when the link came up, at least
`minimum_frames` good frames arrived and none of the FCS error, runt, oversize, cut, RX_ER,
loss-of-link and wrong-mode counters moved. The middle of the longest run of good settings, the
lower run on a tie, is then set. It returns the taps chosen and one `Setting(taps, link, counts,
good)` per setting, which `format_table` prints, and raises `BringupError` when no setting is
good or a move does not end. A frame whose preamble is misread is counted nowhere, so a setting
far outside the window can show no error and no frame, which is why frames are required.

## Updates

`load_image` makes every change atomic, whatever its size: each packet sees the whole old
tables or the whole new ones, and its generation tells which. A change whose writes fit one
transaction is sent as one. A larger one is planned by `plan.plan(current, image)` from
`Host.image`, the tables as this host last wrote them (empty after power-up), or from
`previous` when given:

| Part | Writes | Sent as |
|---|---|---|
| staged | words that no lookup of the old tables reads: new tree rows in row groups the old tree does not use, word 0 of new flow entries in rows whose valid bit is clear, keys moving to their other row with the same rule, action words of rules the old tables never return | ordinary transactions |
| switch | the tree header, word 1 of every flow key added, removed or given another rule, every changed destination word, changed action words of rules in use before and after | one transaction, or several of which all but the last hold lookups closed |
| cleanup | words that no lookup of the new tables reads: the old tree rows, rows that keys left, action words of rules the new tables never return | ordinary transactions |

The status at `statuses[Host.switch_index]` carries the first generation of the new tables.
The device then holds the hash and action words of `image` exactly and the same tree in other
rows, which `Host.image` records. `Host.image` knows only what `load_image` wrote, so after
other table writes the caller must pass `previous`, or the plan may stage words where lookups
still read. A group of four tree rows whose content equals one of the old
tree is shared, so a small tree change needs few new rows. Where the old and the new tree
together need more than the 511 row groups, the new tree is written in place, and its rows that
the old tree reads go into a held switch. Two trees compiled with `compile(ruleset, rows=1024)`
(255 groups besides the header's) always fit together, so such a tree can be replaced by any
other without a hold.

A held switch stops lookups while its transactions cross the bridge, about 90 us for each full
one, and frames are lost at the receive bridges only past about 97 us at line rate (the
specification, lookup unit, Held changes). The register `REG_HOLD_CYCLES` (0x000E) counts the
core cycles that holds have stopped lookups. `load_image(image, hold=False)` raises
`plan.PlanError` instead, before any message is sent. A change cut short inside a hold (a
refused commit, a link failure) leaves lookups closed; the next `load_image` finishes it with
every transaction held but the last. Small changes (up to 256 words, or a switch that fits one
transaction) never hold, so thousands of updates a second cost what the commit windows cost.

`Plan` has `staged`, `switch` and `cleanup` lists of `(table, address, data)`, `image` (the
device after the change), `relocated` (`{target group: device group}`), `transactions()` as
`(writes, hold)` pairs, `switch_index()`, `held()` (the held transactions) and `held_words()`
(the words sent while lookups are stopped, every switch transaction after the first). A tree
word pair is never split between transactions.

## Rules

A `Rule` has a `number` (1 to 2,047), a `priority` (0 to 255, higher wins), an `action`
(`bypass`, `cpu`, `drop` or `remark`), an egress `port` for bypass and remark, `set_dscp` (0 to
63, given with remark and only then), and match fields. `Rule.action_word()` packs the action
table word, with `set_dscp` in bits [17:12]. The match field `dscp` tests the packet's DSCP and
is unrelated to `set_dscp`. The fields
`in_port`, `vlan`, `ethertype`, `proto`, `dscp`, `sport`, `dport` and `tcp_flags` take an
exact value or an inclusive `(lo, hi)` range, or `None` for any value. `src` and `dst` take an
IPv4 or IPv6 prefix (a string or an `ipaddress` network, host bits zero). `kind` (`ipv4` or
`ipv6`) follows from the addresses, and can be given alone. A kind matches on the EtherType
(0x0800 or 0x86DD). An IPv4 prefix is tested on slot 8 or 12 alone, because slots 9 to 11 and
13 to 15 are zero for every IPv4 packet.

A rule matches a key when every given field matches. A field that the packet does not carry
holds the absent value 0x0001_0000 and never matches a given field. The result is the matching
rule of highest priority. Ties go to the flow table, then the tree, then the destination table,
and within an engine to the lowest rule number. `LinearMatcher(ruleset).match(slots)` returns
the winning number or 0.

The engine of a rule (`Rule.engine`) follows from its shape:

| Engine | Shape |
|---|---|
| `flow` | IPv4, /32 source and destination, exact source and destination port, protocol exactly 6 or 17, nothing else |
| `dest` | IPv4, /32 destination other than 0.0.0.0, nothing else |
| `tree` | every other rule |

A destination rule on 0.0.0.0 goes to the tree, because the destination table is not probed
for malformed IPv4, whose destination slot reads zero.

Rule sets are stored as JSON or as text. `RuleSet.load(path)` accepts both and
`RuleSet.dump(path)` writes text for a `.txt` name and JSON otherwise. In JSON every rule is an
object whose keys are the field names, with a range as a two-element list.

```
{"rules": [
  {"number": 1, "priority": 20, "action": "bypass", "port": 2, "src": "10.1.0.7/32",
   "dst": "10.2.0.9/32", "proto": 6, "sport": 40000, "dport": 443},
  {"number": 2, "priority": 5, "action": "drop", "dst": "192.168.0.0/16", "dport": [0, 1023]}
]}
```

In text every line holds one rule as key and value pairs, with ranges written `lo-hi`, numbers
in decimal or with `0x`, and `#` starting a comment.

```
number 2 priority 5 action drop dst 192.168.0.0/16 dport 0-1023
number 3 priority 9 action cpu ethertype 0x88CC in_port 2-3
number 4 priority 12 action remark port 1 set_dscp 46 kind ipv4 proto 17 dport 5004
```

## Compiler

`compile(ruleset, rows=2048)` returns an `Image`, a dictionary `{table: {word address: data}}` of the
non-zero 64-bit words, with `stats` and `warnings`. `Image.to_json()` writes it as
`{"tables": {"0": {"1": "0x..."}}, "stats": {...}}`, which `npmodel.tables.Tables.from_image`
reads. The action table holds one word per rule with the valid bit set.

Flow and destination rules go to their two-choice tables. A key whose two rows are full is
placed by the shortest chain of moves found by a breadth-first search over at most 2,000 rows,
or the compile fails with `CompileError` naming the rule. Of several rules with one key only the
best is placed, and the others are listed in `warnings`. At one entry a row the tables hold
about half their rows (1,536 flow and 3,072 destination keys) before insertions start to fail.

Tree rules are built into a decision tree of 4-ary nodes. A group of four siblings shares the
two tests chosen by its parent, a slot and a length for each, and each sibling holds its own two
thresholds. A test of length 0 is a range test at a rule edge. A prefix test settles a field in
one test where the field's values form one aligned block, such as an address prefix, one word of
an IPv6 prefix, a single port or protocol, or the ports 0 to 1023. The builder also tries blocks
of the same length that hold several rule edges. The keys that fail a prefix test leave a hole
in the values of the slot, so the builder keeps the region of a node as a set of values per slot
and remains exact: a rule covers a region only if it covers every value of it, and a rule is
left out of a region only if it meets none of it.

The builder works level by level. For each group it scores the candidate test pairs by the rule
edges left in the children, summed and weighted toward the largest child. A child without a
test of the chosen kind passes through on a test of fixed outcome (a range test against 0, or a
prefix test with a bit set below the prefix, which never holds). A region becomes a leaf when
its best rule covers it, so every leaf gives the best tree rule for every key in it. A rule that
one better rule hides everywhere in a region is dropped there, nodes whose rules are equal once
clipped to their region share one child group, and a group that reaches only some of its rows
is packed into the free rows of another by tests of fixed outcome. The compiler tries 40 builds
in turn and stops at the first that fits, or early when a lean build needs three times the
groups of the image. The builds differ in weighing shared edges up, cutting IPv6 address words in
order, a weight on the largest child that rises with depth, a cost for every child row, and
dropping protocol and EtherType tests that other fields imply. A tree that needs more than 12
node reads after the header, the leaf included, or more rows than `rows` (rows 8 to 2,047 by
default) fails with `CompileError`. The header is row 0, the
root is row 4, and rows 1 to 3 and 5 to 7 stay zero. `tools/tree_capacity.py` measures the
capacity of four generated rule-set classes (run record Tree capacity), and
`tests/cases/walker/generate.py` writes one compiled set of each class for the walker testbench.

The tree is exact over every key that the parser can produce. The builder takes the port slot
as 0 to 3 and the other header fields as their width or absent, and lets a range that ends at
the top of a narrow field (VLAN, protocol, DSCP, TCP flags) run up to 0xFFFF, so that only the
absent value needs a cut of its own.

## Frame builders

`nphost.gen` builds frames with their FCS. `ethernet(payload, ethertype, vlan=None, minimum=64)`
takes a TCI or a list of (TPID, TCI) for `vlan`. `ipv4(...)` takes `dscp`, `ecn`, `options`
(bytes, padded to whole words, which set the IHL), `ident` and `header_checksum`, a value written
into the checksum field instead of the computed one. `ipv4_with_checksum(target, src, dst,
proto, payload, ...)` gives a correct header whose checksum is `target` by its identification
field (any value but 0xFFFF). `ipv6(...)` takes `dscp`, `ecn` and `flow_label`.

`ip_frame(version=4, src, dst, proto=17, sport, dport, dscp, ecn, vlan, options,
header_checksum, correct_checksum, flow_label, payload, minimum=64)` is a whole UDP or TCP
frame over IPv4 or IPv6 with those fields. `with_fcs(data)` appends the FCS to a frame given
without one, and `flip_bit(frame, offset, bit)` inverts one bit. `random_ruleset(...,
actions=("bypass", "cpu", "drop"))` draws each rule's action from `actions`, a remark with a
random DSCP, and gives the same rule set for a seed as before when remark is not among them.

## Command line

```
python3 -m nphost compile RULES.json -o IMAGE.json
python3 -m nphost check RULES.json [--packets N] [--keys N] [--seed S]
python3 -m nphost generate RULES.json [--seed S] [--flows N] [--dests N] [--trees N] [--ipv6 SHARE]
```

`check` compiles the rule set and compares the image with the linear matcher, first on random
key vectors fed straight to the model's engines and merge, then on random frames parsed by
`npmodel.packet.parse`. Most keys and frames are aimed inside or at the edge of a rule. The
exit status is 1 on any mismatch or compile error. `generate` writes a random rule set of
exact flow rules, destination rules and ACL-like tree rules.

The unit tests run with `python3 -m unittest discover host/tests`.

## Figures

Full-size sets, each of 1,200 flow, 800 destination and 12 tree rules (2,012 rules), made with
`python3 -m nphost generate R.json --seed S --flows 1200 --dests 800 --trees 12` and
`python3 -m nphost check R.json --seed S` (20,000 keys and 20,000 frames each):

| Seed | Tree rows | Depth | Inner nodes | Flow moves | Compile | Mismatches |
|---|---|---|---|---|---|---|
| 1 | 152 | 8 | 65 | 66 | 0.13 s | 0 |
| 2 | 224 | 9 | 131 | 70 | 0.16 s | 0 |
| 3 | 120 | 7 | 44 | 42 | 0.10 s | 0 |

Tree size against the number of random ACL-like tree rules (20% IPv6), made with
`python3 -m nphost generate T.json --seed S --flows 0 --dests 0 --trees N` and
`python3 -m nphost compile T.json -o I.json` for seeds 1 to 5:

| Tree rules | Fit | Rows | Depth | Compile of those that fit |
|---|---|---|---|---|
| 10 | 5 of 5 | 60 to 152 | 6 to 7 | 0.05 to 0.08 s |
| 20 | 5 of 5 | 164 to 336 | 6 to 9 | 0.12 to 0.31 s |
| 30 | 5 of 5 | 268 to 620 | 8 to 11 | 0.35 to 0.81 s |
| 50 | 5 of 5 | 648 to 1,764 | 11 to 12 | 0.85 to 13.7 s |
| 75 | 1 of 5 | 1,900 | 12 | 10.3 s |
| 100 | 0 of 5 | | | |

Both tables were made on the work tree on top of 426f271, with the node format of 2,048 rows and
prefix tests. A set that does not fit is refused only after all 40 builds, which took up to 219 s
in the capacity run (the specification, lookup unit, Tree capacity).

These rules are random boxes over two to five fields with random priorities, so most of them
overlap in several slots, and the tree holds about 50 to 60 of them. Rule sets whose tree rules
differ in one or two fields fit far more.
