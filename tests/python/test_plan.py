import os
import random
import sys

import pytest

from npmodel import ecc
from npmodel.engines import MAX_DEPTH, dest_probe, flow_probe, walk
from npmodel.merge import merge
from npmodel.packet import parse
from npmodel.tables import ACTION, DEST, FLOW, Tables, dest_rows, flow_rows, row_word
from nphost import compiler, plan
from nphost.compiler import diff
from nphost.gen import Generator
from nphost.rules import Rule, RuleSet
from nphost.device import CommitError, Host
from nphost.framing import Commit, CommitStatus
from test_host_device import ModelLink
from traffic import make_ruleset, tree_rule


def data(codeword):
    return ecc.decode(codeword)[0]


class View:
    """What every packet can see in a table state: the tree as a walk reads it, the hash
    lookup of every key stored anywhere, and the action word of every rule a lookup returns.

    Two states with equal views give every packet the same engine results and action."""

    def __init__(self):
        self.forms = {}

    def intern(self, form):
        return self.forms.setdefault(form, len(self.forms))

    def tree(self, tables, rules):
        rows = tables.tree
        base, kinds, leaf, _, _ = compiler.node_fields(data(row_word(rows[0], 1)))
        if leaf:
            return self.intern(("empty",))
        memo = {}

        def node(row, depth):
            if (row, depth) in memo:
                return memo[row, depth]
            word0, word1 = data(row_word(rows[row], 0)), data(row_word(rows[row], 1))
            base, child_kinds, leaf, match, rule = compiler.node_fields(word1)
            if leaf:
                form = ("leaf", match, rule if match else 0)
                if match:
                    rules.add(rule)
            elif depth == MAX_DEPTH:
                form = ("error",)
            else:
                form = ("node", word0, child_kinds,
                        tuple(node(4 * base + index, depth + 1) for index in range(4)))
            memo[row, depth] = self.intern(form)
            return memo[row, depth]

        return self.intern(("root", kinds, node(4 * base, 1)))

    @staticmethod
    def flow_keys(tables):
        keys = set()
        for row in tables.flow:
            word1 = data(row_word(row, 1))
            if word1 >> 40 & 1:
                keys.add(data(row_word(row, 0)) << 40 | word1 & (1 << 40) - 1)
        return keys

    @staticmethod
    def dest_keys(tables):
        return {data(word) & 0xFFFFFFFF for word in tables.dest if data(word) >> 32 & 1}

    @staticmethod
    def flow(tables, key):
        for row in flow_rows(key):
            word0, word1 = data(row_word(tables.flow[row], 0)), data(row_word(tables.flow[row], 1))
            low = (1 << 40) - 1
            if word1 >> 40 & 1 and word0 == key >> 40 and word1 & low == key & low:
                return word1 >> 41 & 0xFFF
        return None

    @staticmethod
    def dest(tables, address):
        for row in dest_rows(address):
            word = data(tables.dest[row])
            if word >> 32 & 1 and word & 0xFFFFFFFF == address:
                return word >> 33 & 0xFFF
        return None

    def of(self, tables, flow_keys, dest_keys):
        rules = set()
        trees = self.tree(tables, rules)
        flows = {key: self.flow(tables, key) for key in flow_keys}
        dests = {address: self.dest(tables, address) for address in dest_keys}
        rules |= {rule for rule in flows.values() if rule is not None}
        rules |= {rule for rule in dests.values() if rule is not None}
        actions = {rule: data(tables.action[rule]) for rule in rules}
        return trees, flows, dests, actions


def decide(tables, frame, port):
    ctx = parse(frame, port)
    tree, _ = walk(tables, 0, ctx.slots)
    decision = merge(tables, ctx, tree, flow_probe(tables, ctx), dest_probe(tables, ctx))
    engines = tuple(None if r is None else (r.valid, r.error, r.rule if r.valid else 0)
                    for r in decision.engines)
    return decision.path, decision.port, decision.rule, decision.error, engines


def frames_for(rulesets, count, seed):
    generator = Generator(seed)
    rng = random.Random(seed)
    rules = [rule for ruleset in rulesets for rule in ruleset]
    out = []
    for index in range(count):
        frame = generator.frame_for_rule(rng.choice(rules)) if index % 4 else generator.frame()
        out.append((frame, rng.randrange(4)))
    return out


def replay(old_image, new_image, transactions, switch_index, frames):
    """Applies the transactions in order and compares what packets see after each one that
    reopens lookups: the old image's view up to the switch, the new one's from it on.
    Returns the failures and the final tables."""
    tables = Tables.from_image(old_image)
    states = [(tables.copy(), "old")]
    for index, (writes, hold) in enumerate(transactions):
        for table, address, value in writes:
            tables.write_word(table, address, value)
        if not hold:
            states.append((tables.copy(), "old" if index < switch_index else "new"))
    reference = {"old": Tables.from_image(old_image), "new": Tables.from_image(new_image)}
    flow_keys, dest_keys = set(), set()
    for state in [state for state, _ in states] + list(reference.values()):
        flow_keys |= View.flow_keys(state)
        dest_keys |= View.dest_keys(state)
    view = View()
    want = {name: view.of(state, flow_keys, dest_keys) for name, state in reference.items()}
    decisions = {name: [decide(state, *frame) for frame in frames]
                 for name, state in reference.items()}
    failures = []
    for number, (state, name) in enumerate(states):
        got = view.of(state, flow_keys, dest_keys)
        for part, label in enumerate(("tree", "flow", "destination", "action")):
            if got[part] != want[name][part]:
                failures.append(f"state {number}: {label} lookups differ from the {name} image")
        for frame, expected in zip(frames, decisions[name]):
            if decide(state, *frame) != expected:
                failures.append(f"state {number}: a frame sees neither the {name} image")
                break
    return failures, tables


def matches(old_image, new_image, states, frames):
    """For each table state, "old" or "new" if every packet sees that image in it, else
    "mix"."""
    reference = {"old": Tables.from_image(old_image), "new": Tables.from_image(new_image)}
    flow_keys, dest_keys = set(), set()
    for state in list(states) + list(reference.values()):
        flow_keys |= View.flow_keys(state)
        dest_keys |= View.dest_keys(state)
    view = View()
    want = {name: (view.of(state, flow_keys, dest_keys), [decide(state, *f) for f in frames])
            for name, state in reference.items()}
    out = []
    for state in states:
        got = (view.of(state, flow_keys, dest_keys), [decide(state, *f) for f in frames])
        out.append(next((name for name, seen in want.items() if seen == got), "mix"))
    return out


class HoldDevice(ModelLink):
    """The model behind the host port, with the held commit of the update engine, keeping
    every table state that lookups can see: one after each commit that leaves the window
    open. Commit number refuse (counted from 1) is refused as a word count mismatch."""

    def __init__(self, image, refuse=None):
        super().__init__()
        self.model.tables = Tables.from_image(image)
        self.visible = [self.model.tables.copy()]
        self.commits = 0
        self.refuse = refuse
        self.holding = False

    def send(self, data):
        for message in self.decoder.feed(data):
            if not isinstance(message, Commit):
                super().send(message.encode())
                continue
            self.commits += 1
            count = message.count
            if self.commits == self.refuse:
                count += 1
            status, generation = self.model.commit(message.transaction, count)
            if status == 0:
                self.holding = self.model.holding
            if status == 0 and not self.holding:
                self.visible.append(self.model.tables.copy())
            self.out += CommitStatus(message.transaction, status, generation).encode()


def change(seed, old, pools, removed=40, flows=60, dests=40, trees=2, actions=30):
    """A random change of a rule set: rules removed and added, actions changed, tree rules
    swapped."""
    rng = random.Random(seed)
    new = RuleSet(list(old))
    numbers = [rule.number for rule in old]
    for number in rng.sample(numbers, removed):
        new.remove(number)
    tree_numbers = [rule.number for rule in new if rule.engine == "tree"]
    for number in rng.sample(tree_numbers, min(trees, len(tree_numbers))):
        new.remove(number)
    for number in rng.sample([rule.number for rule in new], actions):
        fields = new[number].to_dict()
        fields.update(action=rng.choice(("bypass", "cpu", "drop")), port=rng.randrange(4))
        new.remove(number)
        new.add(Rule.from_dict(fields))
    # new rules take free numbers, some of them just given up by removed rules
    free = [number for number in range(1, 2048) if number not in new]
    rng.shuffle(free)
    extra, _ = make_ruleset(seed + 100, flows, dests, 0)
    for rule in extra:
        fields = rule.to_dict()
        fields["number"] = free.pop()
        new.add(Rule.from_dict(fields))
    for _ in range(trees):
        new.add(tree_rule(rng, pools, free.pop(), dict(priority=rng.randrange(256),
                                                        action="drop", port=0)))
    return new


def compiled_pair(seed, flows=600, dests=400, trees=7, changes=None):
    old, pools = make_ruleset(seed, flows, dests, trees)
    new = change(seed, old, pools, **(changes or {}))
    return (old, compiler.compile(old)), (new, compiler.compile(new))


@pytest.mark.parametrize("seed", [1, 2, 3, 4])
def test_staged_words_never_change_a_lookup(seed):
    """Interface, Transactions: every staged transaction leaves every packet's lookup as the
    old image gives it, the switch fits one transaction, and the device ends on the new
    image."""
    (old, old_image), (new, new_image) = compiled_pair(seed)
    result = plan.plan(old_image, new_image, hold=False)
    transactions = result.transactions()
    assert len(diff(old_image, new_image)) > 256
    assert result.staged and len(result.switch) <= 256
    assert result.held() == 0
    frames = frames_for([old, new], 1500, seed)
    failures, tables = replay(old_image, new_image, transactions, result.switch_index(), frames)
    assert not failures, failures[:10]

    # hash and action words equal the compiled image, the tree its relocated rows
    for table in (FLOW, DEST, ACTION):
        assert result.image[table] == new_image[table]
    assert tables.tree == Tables.from_image(result.image).tree
    assert tables.flow == Tables.from_image(new_image).flow
    assert tables.dest == Tables.from_image(new_image).dest
    assert tables.action == Tables.from_image(new_image).action


def test_changes_in_a_row():
    """Interface, Transactions: each change starts from the relocated tree of the one before."""
    old, pools = make_ruleset(11, 500, 300, 7)
    device, rules = compiler.compile(old), old
    for step in range(4):
        new = change(20 + step, rules, pools, removed=30, flows=40, dests=30, actions=20)
        new_image = compiler.compile(new)
        result = plan.plan(device, new_image, hold=False)
        frames = frames_for([rules, new], 600, step)
        failures, _ = replay(device, new_image, result.transactions(), result.switch_index(),
                             frames)
        assert not failures, (step, failures[:10])
        assert len(result.switch) <= 256
        device, rules = result.image, new


def test_small_change_is_one_transaction():
    """Lookup unit, Commit window: a change that fits one transaction is sent as it is."""
    old, _ = make_ruleset(5, 200, 100, 5)
    new = RuleSet(list(old))
    new.remove(3)
    new.add(Rule(900, priority=30, action="drop", dst="10.200.0.1/32"))
    old_image, new_image = compiler.compile(old), compiler.compile(new)
    result = plan.plan(old_image, new_image)
    assert result.transactions() == [(diff(old_image, new_image), False)]
    assert result.switch_index() == 0


def test_hash_entry_staged_only_where_no_probe_matches():
    """Interface, Flow entry and Destination entry: a probe hits a row only when its valid
    bit is set and its whole key equals the packet's, so a new key's first word can be
    staged in an empty row and its second word, which holds the valid bit, goes in the
    switch. A destination row is one word and goes in the switch whole."""
    empty = compiler.Image()
    key = (0x0A000001, 0x0A000002, 1000, 80, 6)
    row = compiler.flow_rows(key)[0]
    word0, word1 = compiler.flow_words(key, 7)
    address = 0x0A000009
    dest_row = compiler.dest_rows(address)[0]
    target = compiler.Image({1: {2 * row: word0, 2 * row + 1: word1},
                             2: {dest_row: compiler.dest_word(address, 8)},
                             3: {7: 0x40011, 8: 0x40012}})
    units_staged, units_switch, _ = plan._order(empty, target)
    assert (1, 2 * row, word0) in units_staged and (3, 7, 0x40011) in units_staged
    assert (1, 2 * row + 1, word1) in units_switch
    assert (2, dest_row, compiler.dest_word(address, 8)) in units_switch

    # an entry that moves to its other row with the same rule is staged whole, and its old
    # row is cleared after the switch
    other = compiler.flow_rows(key)[1]
    moved = compiler.Image({1: {2 * other: word0, 2 * other + 1: word1}, 3: {7: 0x40011}})
    staged, switch, cleanup = plan._order(target, moved)
    assert (1, 2 * other, word0) in staged and (1, 2 * other + 1, word1) in staged
    assert not [w for w in switch if w[0] == 1]
    assert (1, 2 * row + 1, 0) in staged + cleanup


def test_two_keys_that_swap_rows_switch_together():
    """Two keys that trade their rows of one bucket have no free row to pass through, so all
    four words go in the switch."""
    rng = random.Random(3)
    rows = {}
    while True:
        key = (rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(16), 80, 17)
        pair = frozenset(compiler.flow_rows(key))
        if pair in rows:
            first, second = rows[pair], key
            break
        rows[pair] = key
    low, high = sorted(pair)
    old = compiler.Image({1: {}})
    new = compiler.Image({1: {}})
    for image, (a, b) in ((old, (first, second)), (new, (second, first))):
        for row, key in ((low, a), (high, b)):
            word0, word1 = compiler.flow_words(key, 5 if key == first else 6)
            image[1][2 * row], image[1][2 * row + 1] = word0, word1
    staged, switch, cleanup = plan._order(old, new)
    assert not staged and not cleanup and len(switch) == 4


def test_switch_too_large_is_refused_without_a_message():
    """Interface, Transactions: a change whose switch exceeds one transaction is refused
    before any message when holding is not allowed."""
    (old, old_image), (new, new_image) = compiled_pair(8, changes=dict(removed=10, flows=300,
                                                                       dests=50))
    with pytest.raises(plan.PlanError, match="switch of"):
        plan.plan(old_image, new_image, hold=False)
    link = ModelLink()
    host = Host(link, timeout=1.0)
    host.image = old_image
    with pytest.raises(plan.PlanError):
        host.load_image(new_image, hold=False)
    assert link.log == []


def test_large_switch_is_held():
    """Lookup unit, Commit window: a switch over one transaction is split into held
    transactions, and lookups see only the states before the first and after the last."""
    (old, old_image), (new, new_image) = compiled_pair(8, changes=dict(removed=10, flows=300,
                                                                       dests=50))
    result = plan.plan(old_image, new_image)
    transactions = result.transactions()
    assert result.held() >= 1 and len(result.switch) > 256
    held = [hold for _, hold in transactions]
    index = result.switch_index()
    assert held[index - result.held():index] == [True] * result.held()
    assert not held[index] and sum(held) == result.held()
    frames = frames_for([old, new], 800, 8)
    failures, tables = replay(old_image, new_image, transactions, index, frames)
    assert not failures, failures[:10]


def wide_tree(groups, seed, rule):
    """A tree image of exactly the given number of row groups, filled breadth first, with
    random thresholds on the address and port slots and leaves on rules rule to rule + 3."""
    rng = random.Random(seed)
    rows = {0: (0, compiler.node_word1(1, ((12, 0), (5, 0)))), 4: None}
    open_rows, used = [4], 2
    while open_rows:
        row = open_rows.pop(0)
        if used < groups + 1:
            base, used = used, used + 1
            kinds = ((rng.choice((8, 12)), rng.choice((0, 24))), (rng.choice((5, 6)), 0))
            rows[row] = (rng.getrandbits(32) | rng.getrandbits(16) << 32,
                         compiler.node_word1(base, kinds))
            for index in range(4):
                rows[4 * base + index] = None
                open_rows.append(4 * base + index)
        else:
            leaf = rule + rng.randrange(4)
            rows[row] = (rng.getrandbits(32), compiler.node_word1(leaf=True, match=True, rule=leaf))
    words = {}
    for row, (word0, word1) in rows.items():
        words[2 * row], words[2 * row + 1] = word0, word1
    actions = {rule + index: 1 << 18 | index << 4 | 2 for index in range(4)}
    return compiler.Image({0: words, 3: actions})


def test_tree_without_room_is_rewritten_under_hold():
    """A new tree that cannot be placed beside the old one is written in place inside the
    held switch, or refused when holding is not allowed."""
    old_image, new_image = wide_tree(400, 1, 10), wide_tree(400, 2, 20)
    with pytest.raises(plan.PlanError, match="row groups"):
        plan.plan(old_image, new_image, hold=False)
    result = plan.plan(old_image, new_image)
    assert result.held() >= 1 and result.relocated == {} and result.relocation_error
    batches = [writes for writes, _ in result.transactions()]
    switch = batches[result.switch_index() - result.held():result.switch_index() + 1]
    assert result.held_words() == sum(len(writes) for writes in switch[1:]) > 256
    frames = frames_for([make_ruleset(4, 20, 20, 6)[0]], 800, 12)
    failures, _ = replay(old_image, new_image, result.transactions(), result.switch_index(),
                         frames)
    assert not failures, failures[:10]

    # with room for both, the same kind of change is staged and switched in one transaction
    small_old, small_new = wide_tree(250, 1, 10), wide_tree(250, 2, 20)
    result = plan.plan(small_old, small_new)
    assert result.held() == 0 and len(result.switch) == 2 and len(result.relocated) == 250
    assert result.held_words() == 0
    failures, _ = replay(small_old, small_new, result.transactions(), result.switch_index(),
                         frames)
    assert not failures, failures[:10]


def test_relocation_keeps_a_tree_with_loops():
    """A child pointer back to a group above it is legal, since a walk ends after 12 node
    reads; the moved tree reads the same as the original, loops included."""
    old = wide_tree(60, 3, 10)
    words = dict(wide_tree(20, 4, 20)[0])
    # inner rows of the last groups point back at the first group below the root and at
    # their own group
    inner = sorted(row for row in range(8, compiler.TREE_ROWS)
                   if not compiler.node_fields(words.get(2 * row + 1, 0))[2] and 2 * row + 1 in words)
    for row, target in ((inner[-1], 2), (inner[-2], inner[-2] // 4)):
        words[2 * row + 1] = words[2 * row + 1] & ~compiler.BASE_MASK | target
    new = compiler.Image({0: words, 3: wide_tree(20, 4, 20)[3]})
    moved, placed = plan.relocate_tree(old[0], new[0])
    occupied = {row // 4 for row in plan.walk_rows(plan._rows(old[0]))[0]}
    assert placed and not set(placed.values()) & occupied
    view = View()
    rules = set()
    want = view.tree(Tables.from_image(new), rules)
    got = view.tree(Tables.from_image(compiler.Image({0: moved, 3: new[3]})), set())
    assert got == want
    assert ("error",) in view.forms


def test_replay_catches_a_switch_sent_first():
    """The replay check is seen to fail: the same plan with its switch sent before the staged
    words lets packets see the new tree header over rows not yet written."""
    (old, old_image), (new, new_image) = compiled_pair(2)
    result = plan.plan(old_image, new_image, hold=False)
    transactions = result.transactions()
    index = result.switch_index()
    broken = [transactions[index]] + transactions[:index] + transactions[index + 1:]
    frames = frames_for([old, new], 800, 2)
    failures, _ = replay(old_image, new_image, broken, 0, frames)
    assert any("tree lookups differ from the new image" in failure for failure in failures)


def test_replay_catches_plain_batches():
    """The replay check is seen to fail on the image diff sent in plain batches of 256."""
    (old, old_image), (new, new_image) = compiled_pair(3)
    writes = diff(old_image, new_image)
    batches = [(writes[start:start + 256], False) for start in range(0, len(writes), 256)]
    frames = frames_for([old, new], 800, 3)
    failures, _ = replay(old_image, new_image, batches, len(batches) - 1, frames)
    assert failures


def test_host_applies_a_held_change():
    """Host.load_image over the model with held commits: lookups see the old tables, then
    the new ones, and the switch status carries the first new generation."""
    (old, old_image), (new, new_image) = compiled_pair(8, changes=dict(removed=10, flows=300,
                                                                       dests=50))
    link = HoldDevice(old_image)
    host = Host(link, timeout=1.0)
    host.image = old_image
    statuses = host.load_image(new_image)
    assert host.plan.held() == 1 and not host.holding
    frames = frames_for([old, new], 500, 8)
    seen = matches(old_image, new_image, link.visible, frames)
    switch = host.switch_index
    before = 1 + sum(not held for _, held in host.plan.transactions()[:switch])
    assert seen == ["old"] * before + ["new"] * (len(seen) - before), seen
    assert statuses[switch].generation == (statuses[switch - 1].generation + 1) & 0xFF
    assert Tables.from_image(host.image).flow == link.model.tables.flow


def test_host_finishes_a_change_cut_short_in_a_hold():
    """A held switch whose next commit is refused leaves lookups closed; the next load_image
    finishes the change under the same hold, so no packet sees the part-written tables."""
    (old, old_image), (new, new_image) = compiled_pair(8, changes=dict(removed=10, flows=450,
                                                                       dests=50))
    result = plan.plan(old_image, new_image)
    assert result.held() >= 2
    link = HoldDevice(old_image, refuse=result.switch_index())
    host = Host(link, timeout=1.0)
    host.image = old_image
    with pytest.raises(CommitError):
        host.load_image(new_image)
    assert host.holding and link.holding
    host.load_image(new_image)
    assert not host.holding
    seen = matches(old_image, new_image, link.visible, frames_for([old, new], 500, 9))
    assert "mix" not in seen and seen[-1] == "new", seen
    assert seen == sorted(seen, key=lambda name: name == "new"), seen


def test_trees_of_half_the_rows_replace_without_hold():
    """Lookup unit, Tree capacity: two unrelated trees compiled within 1,024 rows fit the 511
    row groups together, so one replaces the other without a held switch."""
    sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "tools"))
    import tree_capacity
    old = compiler.compile(tree_capacity.make_rules("acl-ipv6", 2, 93), rows=1024)
    new = compiler.compile(tree_capacity.make_rules("random", 3, 43), rows=1024)
    assert min(old.stats["tree_rows"], new.stats["tree_rows"]) > 768
    result = plan.plan(old, new, hold=False)
    assert result.held() == 0 and result.held_words() == 0 and result.relocated
