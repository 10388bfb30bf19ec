"""Stimulus from the order test cases and checks of the reorder testbench log."""
import os
import subprocess
from collections import Counter, defaultdict

import yaml

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
CASES = os.path.join(ROOT, "tests", "cases", "order")
BUILD = os.path.join(ROOT, "build", "unitbench", "reorder")

PATHS = {"bypass": 0, "cpu": 1, "drop": 2}
ORDER_COUNTERS = ["timeout", "late_return", "late_return_drop", "late_discard", "host_discard",
                  "hold_overflow", "cpu_queue_drop", "egress_drop", "policy_drop"]
# descriptor kinds of the egress queues
DIRECT, HELD, RETURNED = 0, 1, 2
# memories the testbench can flip bits in
MEMORIES = {"domain": 0, "entry": 1, "link": 2, "timeout": 3}


def variant(config):
    return config.get("hold_slots", 1024), config.get("return_cells", 256)


def build(hold_slots, return_cells, source=None, name=None):
    name = name or f"s{hold_slots}r{return_cells}"
    binary = os.path.join(BUILD, name, "obj", "reorder_tb")
    result = subprocess.run(["sh", os.path.join(HERE, "run.sh"), name, str(hold_slots),
                             str(return_cells)] + ([source] if source else []),
                            capture_output=True, text=True, timeout=900)
    if result.returncode:
        raise RuntimeError(result.stdout + result.stderr)
    return binary


def stimulus(case):
    """Lines for the testbench and the packet names by id."""
    config = case.get("config", {})
    lines = [f"timeout {config.get('timeout_cycles', 50000)}"]
    if any(k in config for k in ("domain_hold_limit", "total_hold_limit", "egress_cap")):
        lines.append(f"limits {config.get('domain_hold_limit', 128)} "
                     f"{config.get('total_hold_limit', 192)} {config.get('egress_cap', 64)}")
    ids, packets, seq = {}, {}, defaultdict(int)
    timed, flips = [], []
    for event in case["events"]:
        at = event["at"]
        if "ingress" in event:
            body = event["ingress"]
            name = body["packet"]
            ids[name] = len(ids)
            packets[name] = dict(body, seq=seq[body["domain"]])
            seq[body["domain"]] = (seq[body["domain"]] + 1) & 0xFFFF
        elif "dispatch" in event:
            body = event["dispatch"]
            p = packets[body["packet"]]
            timed.append((at, f"{at} arrive {ids[body['packet']]} {p['domain']} {p['seq']} "
                              f"{PATHS[body['path']]} {p['cells']} {p['port']} 0"))
        elif "return" in event or "discard" in event:
            kind = "return" if "return" in event else "discard"
            body = event[kind]
            stale = int(body.get("tag") == "stale")
            timed.append((at, f"{at} {kind} {ids[body['packet']]} 0 0 0 0 0 {stale}"))
        elif "expire" in event:
            lines.append(f"expire {ids[event['expire']['packet']]} {at}")
        elif "flip" in event:
            body = event["flip"]
            bits = list(body["bits"]) + [-1]
            flips.append((at, f"flip {at} {MEMORIES[body['memory']]} {body['index']} "
                              f"{bits[0]} {bits[1]}"))
        else:
            raise ValueError(f"unknown event {event}")
    timed.sort(key=lambda t: t[0])
    flips.sort(key=lambda t: t[0])
    return (lines + [text for _, text in flips] + [text for _, text in timed],
            {v: k for k, v in ids.items()})


def run(binary, lines, out_dir, plusargs=()):
    os.makedirs(out_dir, exist_ok=True)
    stim = os.path.join(out_dir, "stim.txt")
    log = os.path.join(out_dir, "log.txt")
    with open(stim, "w") as f:
        f.write("\n".join(lines) + "\n")
    result = subprocess.run([binary, f"+stim={stim}", f"+out={log}", *plusargs],
                            capture_output=True, text=True, timeout=900)
    if result.returncode or "reorder_tb: done" not in result.stdout:
        raise RuntimeError(result.stdout + result.stderr)
    return parse(log)


def parse(path):
    records = []
    for line in open(path):
        words = line.split()
        records.append((int(words[0]), words[1],
                        [int(w) if w.lstrip("-").isdigit() else w for w in words[2:]]))
    return records


def end_state(records, failures):
    ends = [r for r in records if r[1] == "end"]
    if not ends:
        failures.append("no end record")
        return None
    _, _, (in_use, peak, total, returned, rows, timeouts, left) = ends[-1]
    for name, value in (("hold slots in use", in_use), ("held cells", total),
                        ("return cells", returned), ("to-host rows", rows),
                        ("timeout fifo entries", timeouts), ("events not sent", left)):
        if value:
            failures.append(f"at the end: {name} {value}")
    return peak


def rewrite_failures(records):
    """A direct or held frame reaches egress with its packet's rewrite, a returned one with none."""
    return [f"packet {words[0]} reached egress with another rewrite" for _, kind, words in records
            if kind == "rewrite" and words[1] == 0]


def check_case(case, records, names):
    """The expectations of one test case; returns a list of failures."""
    failures = rewrite_failures(records)
    expect = case.get("expect", {})
    egress = defaultdict(list)
    for _, kind, words in records:
        if kind == "egress":
            port, ident, _, late = words
            egress[port].append(names[ident] + ("-late" if late else ""))
    want = {int(k): v for k, v in expect.get("egress", {}).items()}
    for port in range(4):
        if egress.get(port, []) != want.get(port, []):
            failures.append(f"egress port {port}: {egress.get(port, [])}, expected {want.get(port, [])}")

    counts = Counter(words[0] for _, kind, words in records if kind == "count")
    for name in ORDER_COUNTERS:
        got, wanted = counts.get(name, 0), expect.get("counters", {}).get(name, 0)
        if got != wanted:
            failures.append(f"counter {name}: {got}, expected {wanted}")

    for name in ("single", "double"):
        got, wanted = counts.get("ecc_" + name, 0), expect.get("ecc", {}).get(name, 0)
        if got != wanted:
            failures.append(f"{name} ECC errors: {got}, expected {wanted}")

    faults = sum(1 for _, kind, words in records if kind == "fault" and words[0] == 0)
    if "trace" in expect and faults != expect["trace"].get("sequence_fault", 0):
        failures.append(f"sequence-fault records: {faults}, expected "
                        f"{expect['trace'].get('sequence_fault', 0)}")

    # every expire event: the packet's timeout entry is due at its cycle
    cpu = {words[0]: (words[1], words[2]) for _, kind, words in records if kind == "cpu"}
    expiries = [(cycle, tuple(words)) for cycle, kind, words in records if kind == "expiry"]
    ids = {v: k for k, v in names.items()}
    for event in case["events"]:
        if "expire" not in event:
            continue
        ident = ids[event["expire"]["packet"]]
        at = event["at"]
        hits = [cycle for cycle, tag in expiries if tag == cpu.get(ident)]
        if hits[:1] != [at]:
            failures.append(f"expiry of {event['expire']['packet']} at {hits[:1]}, expected {at}")

    peak = end_state(records, failures)
    if "hold_slots_peak" in expect and peak != expect["hold_slots_peak"]:
        failures.append(f"hold slots peak {peak}, expected {expect['hold_slots_peak']}")
    return failures


def load_case(path):
    with open(path) as f:
        return yaml.safe_load(f)


def check_random(records, timeout, slack=200):
    """Invariants of a random run: one outcome per packet, order within each domain, every
    host message matched exactly when its packet is outstanding, bounded holds."""
    failures = rewrite_failures(records)[:40]

    def fail(text):
        if len(failures) < 40:
            failures.append(text)

    arrivals = [(c, w) for c, k, w in records if k == "arrive"]
    outcomes = [(c, w) for c, k, w in records if k == "outcome"]
    if len(arrivals) != len(outcomes):
        fail(f"{len(arrivals)} arrivals, {len(outcomes)} outcomes")

    # packets by id incarnation; the k-th outcome belongs to the k-th arrival
    packets = []
    for (at, (ident, domain, seq, path, cells, port)), (_, (head, got_path, reason, slot)) in \
            zip(arrivals, outcomes):
        if head != ident:
            fail(f"outcome for {head} where {ident} was next")
        allowed = {0: {(0, 0), (2, 3), (2, 4), (2, 5), (2, 7)}, 1: {(1, 0), (2, 2)},
                   2: {(2, 1)}}[path]
        if (got_path, reason) not in allowed:
            fail(f"packet {ident} ({'bypass cpu drop'.split()[path]}): path {got_path} reason {reason}")
        packets.append(dict(id=ident, domain=domain, seq=seq, path=got_path, arrived=at,
                            state="new", late_ok=False))

    # replay the reorder's results in cycle order
    # within a cycle the decision comes before the frame it sends
    stage3 = sorted((r for r in records if r[1] in ("outcome", "egress", "fault", "count", "cpu")),
                    key=lambda r: (r[0], r[1] == "egress"))
    hosts = [(c, k, w) for c, k, w in records if k in ("return", "discard")]
    dropped_returns = {c for c, k, w in records if k == "count" and w[0] == "late_return_drop"}
    current = {}
    by_tag = {}
    resolved = defaultdict(set)
    arrived = defaultdict(list)
    outcome_index = 0
    host_index = 0
    pending_egress = defaultdict(list)

    def resolve(packet, cycle):
        resolved[packet["domain"]].add(packet["seq"])
        packet["resolved"] = cycle

    for cycle, kind, words in stage3:
        if kind == "outcome":
            packet = packets[outcome_index] if outcome_index < len(packets) else None
            outcome_index += 1
            if packet is None:
                continue
            current[packet["id"]] = packet
            arrived[packet["domain"]].append(packet["seq"])
            if packet["path"] == 2:
                resolve(packet, cycle)
                packet["state"] = "dropped"
            elif packet["path"] == 1:
                packet["state"] = "out"
            else:
                packet["state"] = "bypass"
        elif kind == "cpu":
            ident, slot, epoch = words
            packet = current.get(ident)
            if packet is None or packet["path"] != 1:
                fail(f"cycle {cycle}: copy job for {ident}, which is no CPU packet")
                continue
            by_tag[(slot, epoch)] = packet
        elif kind == "egress":
            port, ident, desc, late = words
            if late:
                # the frame of a skipped packet, sent at once
                continue
            if desc == RETURNED:
                packet = pending_egress[ident].pop(0) if pending_egress[ident] else None
            else:
                packet = current.get(ident)
            if packet is None:
                fail(f"cycle {cycle}: egress of {ident} ({desc}) with no packet")
                continue
            earlier = [s for s in arrived[packet["domain"]] if s < packet["seq"]
                       and s not in resolved[packet["domain"]]]
            if earlier:
                fail(f"cycle {cycle}: domain {packet['domain']} seq {packet['seq']} left before "
                     f"{earlier[:4]}")
            if desc == HELD and cycle - packet["arrived"] > timeout + 64 + slack:
                fail(f"cycle {cycle}: packet {ident} held {cycle - packet['arrived']} cycles")
            resolve(packet, cycle)
            packet["state"] = "left"
        elif kind == "fault" and words[0] == 0:
            _, domain, seq, slot, = words[0], words[1], words[2], words[3]
            match = [p for p in current.values() if p["domain"] == domain and p["seq"] == seq
                     and p["state"] == "out"]
            if len(match) != 1:
                fail(f"cycle {cycle}: timeout of domain {domain} seq {seq}, not outstanding")
                continue
            match[0]["state"] = "skipped"
            resolve(match[0], cycle)
        elif kind == "count" and words[0] in ("returned", "late_return", "late_discard",
                                               "host_discard"):
            if host_index >= len(hosts):
                fail(f"cycle {cycle}: host result {words[0]} without a host message")
                continue
            _, hkind, (ident, slot, epoch) = hosts[host_index]
            host_index += 1
            packet = by_tag.get((slot, epoch))
            outstanding = packet is not None and packet["state"] == "out"
            matched = words[0] in ("returned", "host_discard")
            if matched != outstanding:
                fail(f"cycle {cycle}: {hkind} of {ident} gave {words[0]}, packet "
                     f"{packet['state'] if packet else 'unknown'}")
                continue
            if matched and hkind == "discard":
                packet["state"] = "discarded"
                resolve(packet, cycle)
            elif matched and cycle in dropped_returns:
                # a matched return without room for its larger frame
                packet["state"] = "discarded"
                resolve(packet, cycle)
            elif matched:
                packet["state"] = "returned"
                pending_egress[packet["id"]].append(packet)

    left = [p for p in packets if p["state"] not in ("left", "dropped", "skipped", "discarded")]
    for p in left[:5]:
        fail(f"packet {p['id']} (domain {p['domain']} seq {p['seq']}) ends {p['state']}")
    if host_index != len(hosts):
        fail(f"{len(hosts)} host messages, {host_index} results")
    end_state(records, failures)
    return failures

