from dataclasses import dataclass, field

from .compiler import (BASE_MASK, TABLE_ACTION, TABLE_DEST, TABLE_FLOW, TABLE_TREE, TABLE_WORDS,
                       TREE_ROWS, Image, dest_rows, diff, flow_rows, node_fields)

TRANSACTION_WORDS = 256
GROUPS = TREE_ROWS // 4
MAX_DEPTH = 12
MASK32 = 0xFFFFFFFF


class PlanError(Exception):
    pass


@dataclass
class Plan:
    """Writes that take the device from one image to another with one atomic switch.

    Every staged write lands where no lookup of the old tables can reach, and every cleanup
    write where no lookup of the new tables can reach. The switch is one transaction, or
    several of which all but the last hold lookups closed. A change that fits one
    transaction is its own switch."""
    staged: list = field(default_factory=list)
    switch: list = field(default_factory=list)
    cleanup: list = field(default_factory=list)
    image: Image = None
    relocated: dict = field(default_factory=dict)
    relocation_error: str = ""

    def transactions(self, size=TRANSACTION_WORDS) -> list:
        """(writes, hold) of every transaction in order: staged, switch, cleanup."""
        switch = _batches(self.switch, size) or [[]]
        return ([(batch, False) for batch in _batches(self.staged, size)]
                + [(batch, True) for batch in switch[:-1]] + [(switch[-1], False)]
                + [(batch, False) for batch in _batches(self.cleanup, size)])

    def switch_index(self, size=TRANSACTION_WORDS) -> int:
        """Index of the transaction that ends the switch and moves the generation."""
        return len(_batches(self.staged, size)) + max(len(_batches(self.switch, size)), 1) - 1

    def held(self, size=TRANSACTION_WORDS) -> int:
        return max(len(_batches(self.switch, size)) - 1, 0)

    def held_words(self, size=TRANSACTION_WORDS) -> int:
        """Words sent while lookups are stopped: every switch transaction after the first."""
        return sum(len(batch) for batch in _batches(self.switch, size)[1:])

    @property
    def words(self) -> int:
        return len(self.staged) + len(self.switch) + len(self.cleanup)


def _batches(writes, size):
    out, start = [], 0
    while start < len(writes):
        end = min(start + size, len(writes))
        table, address, _ = writes[end - 1]
        # never split a tree row
        if end < len(writes) and table == TABLE_TREE and address % 2 == 0:
            end -= 1
        out.append(writes[start:end])
        start = end
    return out


def copy_image(image) -> dict:
    return {table: dict(image.get(table, {})) for table in TABLE_WORDS}


# tree

def _rows(words) -> dict:
    rows = {}
    for address, data in words.items():
        row = rows.get(address // 2, (0, 0))
        rows[address // 2] = (data, row[1]) if address % 2 == 0 else (row[0], data)
    return rows


def _row(rows, row):
    return rows.get(row, (0, 0))


def walk_rows(rows) -> tuple:
    """Rows that a walk can read as nodes, each with its least depth (the root is 1), and
    the rules of the matching leaves among them. A row at depth 12 that is not a leaf ends
    the walk in error, so its children are never read."""
    base, _, leaf, _, _ = node_fields(_row(rows, 0)[1])
    depth, rules = {}, set()
    if leaf:
        return depth, rules
    stack = [(4 * base, 1)]
    while stack:
        row, level = stack.pop()
        if depth.get(row, MAX_DEPTH + 1) <= level:
            continue
        depth[row] = level
        base, _, leaf, match, rule = node_fields(_row(rows, row)[1])
        if leaf:
            if match:
                rules.add(rule)
        elif level < MAX_DEPTH:
            stack += [(4 * base + index, level + 1) for index in range(4)]
    return depth, rules


def relocate_tree(current, target) -> tuple:
    """Target tree rows moved into row groups that no walk of the current tree reads.

    A target group whose content, child pointers included, equals a group of the current
    tree is shared with it. Returns (tree words, {target group: device group})."""
    current_rows, target_rows = _rows(current), _rows(target)
    header = _row(target_rows, 0)
    if node_fields(header[1])[2] or header[1] & BASE_MASK == 0:
        # an empty tree, or one whose walks all end in error, has nothing to move
        return {a: d for a, d in target.items() if a < 8}, {}

    depth, _ = walk_rows(target_rows)
    followed = {row for row, level in depth.items()
                if level < MAX_DEPTH and not node_fields(_row(target_rows, row)[1])[2]}
    groups = {row // 4 for row in depth}
    if 0 in groups:
        raise PlanError("the new tree points into the header group (rows 0 to 3)")

    def children(group):
        return sorted({_row(target_rows, row)[1] & BASE_MASK
                       for row in range(4 * group, 4 * group + 4) if row in followed})

    # strongly connected groups, children before parents; the compiler may point a child
    # back at a group above it, since a walk ends after 12 node reads whatever the graph
    components = _components(sorted(groups), children)

    def content(rows, group, placed=None):
        out = []
        for row in range(4 * group, 4 * group + 4):
            word0, word1 = _row(rows, row)
            if placed is not None and row in followed:
                word1 = word1 & ~BASE_MASK | placed[word1 & BASE_MASK]
            out.append((word0, word1))
        return tuple(out)

    # groups of the old tree first, so that a shared group is one that walks still read
    current_depth, _ = walk_rows(current_rows)
    occupied = {row // 4 for row in current_depth} | {0}
    stored = {group: content(current_rows, group) for group in range(1, GROUPS)}
    home_of = {}
    for group in sorted(range(1, GROUPS), key=lambda g: g not in occupied):
        home_of.setdefault(stored[group], group)
    free = [group for group in range(1, GROUPS) if group not in occupied]
    # a group keeps its own number where that is free, so a load into an empty tree keeps
    # the compiler's layout
    keep = groups - occupied
    spares = [group for group in free if group not in keep] + sorted(keep)
    assigned, placed = set(), {}

    def take(group):
        home = group if group in keep and group not in assigned else \
            next((g for g in spares if g not in assigned), None)
        if home is None:
            shared = len(set(placed.values()) & occupied)
            raise PlanError(f"the new tree needs {len(groups)} row groups, {shared} of "
                            f"them shared with the old tree, and only {len(free)} groups "
                            f"lie outside the old tree")
        if home_of.get(stored[home]) == home:
            del home_of[stored[home]]
        assigned.add(home)
        return home

    for component in components:
        if len(component) > 1 or component[0] in children(component[0]):
            # a loop cannot be matched by content, so its groups are placed afresh
            for group in component:
                placed[group] = take(group)
            for group in component:
                home_of[content(target_rows, group, placed)] = placed[group]
            continue
        group = component[0]
        wanted = content(target_rows, group, placed)
        home = home_of.get(wanted)
        if home is None:
            home = take(group)
            home_of[wanted] = home
        elif home not in occupied:
            assigned.add(home)
        placed[group] = home

    rows = {0: (header[0], header[1] & ~BASE_MASK | placed[header[1] & BASE_MASK])}
    for group, home in placed.items():
        for index, row in enumerate(content(target_rows, group, placed)):
            rows[4 * home + index] = row
    words = {}
    for row, (word0, word1) in rows.items():
        if word0:
            words[2 * row] = word0
        if word1:
            words[2 * row + 1] = word1
    return words, placed


def _components(nodes, children) -> list:
    """Strongly connected components, each after every component it points to."""
    index, low, stack, on_stack, out = {}, {}, [], set(), []

    def visit(node):
        index[node] = low[node] = len(index)
        stack.append(node)
        on_stack.add(node)
        for child in children(node):
            if child not in index:
                visit(child)
                low[node] = min(low[node], low[child])
            elif child in on_stack:
                low[node] = min(low[node], index[child])
        if low[node] == index[node]:
            component = []
            while True:
                member = stack.pop()
                on_stack.discard(member)
                component.append(member)
                if member == node:
                    break
            out.append(sorted(component))

    for node in nodes:
        if node not in index:
            visit(node)
    return out


# hash tables

def _flow_entry(state, row):
    word0 = state[TABLE_FLOW].get(2 * row, 0)
    word1 = state[TABLE_FLOW].get(2 * row + 1, 0)
    if not word1 >> 40 & 1:
        return None
    key = (word0 >> 32 & MASK32, word0 & MASK32, word1 >> 24 & 0xFFFF, word1 >> 8 & 0xFFFF,
           word1 & 0xFF)
    return key, word1 >> 41 & 0xFFF


def _dest_entry(state, row):
    word = state[TABLE_DEST].get(row, 0)
    if not word >> 32 & 1:
        return None
    return word & MASK32, word >> 33 & 0xFFF


class _Tables:
    """A table state with the lookups that a write can change."""

    def __init__(self, image):
        self.state = copy_image(image)
        self.rows_cache = {}

    def flow(self, key):
        rows = self.rows_cache.get(("flow", key))
        if rows is None:
            rows = self.rows_cache[("flow", key)] = flow_rows(key)
        for row in rows:
            entry = _flow_entry(self.state, row)
            if entry is not None and entry[0] == key:
                return entry[1]
        return None

    def dest(self, address):
        rows = self.rows_cache.get(("dest", address))
        if rows is None:
            rows = self.rows_cache[("dest", address)] = dest_rows(address)
        for row in rows:
            entry = _dest_entry(self.state, row)
            if entry is not None and entry[0] == address:
                return entry[1]
        return None

    def rules(self) -> set:
        """Every rule number a lookup can return (a superset: every valid hash entry)."""
        _, rules = walk_rows(_rows(self.state[TABLE_TREE]))
        for address, word in self.state[TABLE_FLOW].items():
            if address % 2 and word >> 40 & 1:
                rules.add(word >> 41 & 0xFFF)
        for word in self.state[TABLE_DEST].values():
            if word >> 32 & 1:
                rules.add(word >> 33 & 0xFFF)
        return rules


class _Writer:
    """Applies units of writes to a table state while a reference state's lookups stay."""

    def __init__(self, state: _Tables, reference: _Tables):
        self.tables = state
        self.reference = reference
        self.reach = set(walk_rows(_rows(reference.state[TABLE_TREE]))[0]) | {0}
        self.rules = reference.rules()

    def try_apply(self, unit, values) -> bool:
        table, index = unit
        state = self.tables.state
        if table == TABLE_TREE:
            if index in self.reach:
                return False
            self._set(table, 2 * index, values[0])
            self._set(table, 2 * index + 1, values[1])
            return True
        if table == TABLE_ACTION:
            if index in self.rules:
                return False
            self._set(table, index, values[0])
            return True
        if table == TABLE_FLOW:
            row, entry = index // 2, _flow_entry
            lookup, reference = self.tables.flow, self.reference.flow
        else:
            row, entry = index, _dest_entry
            lookup, reference = self.tables.dest, self.reference.dest
        before = entry(state, row)
        old = state[table].get(index, 0)
        self._set(table, index, values[0])
        after = entry(state, row)
        keys = {found[0] for found in (before, after) if found is not None}
        if all(lookup(key) == reference(key) for key in keys):
            return True
        self._set(table, index, old)
        return False

    def _set(self, table, address, data):
        if data:
            self.tables.state[table][address] = data
        else:
            self.tables.state[table].pop(address, None)


def _units(before, after) -> set:
    """(table, index) of every write unit that differs: a tree row, or one word of the
    other tables."""
    units = set()
    for table in TABLE_WORDS:
        old, new = before.get(table, {}), after.get(table, {})
        for address in set(old) | set(new):
            if old.get(address, 0) != new.get(address, 0):
                units.add((table, address // 2 if table == TABLE_TREE else address))
    return units


def _values(image, unit):
    table, index = unit
    if table == TABLE_TREE:
        return (image[table].get(2 * index, 0), image[table].get(2 * index + 1, 0))
    return (image[table].get(index, 0),)


def _writes(unit, values):
    table, index = unit
    if table == TABLE_TREE:
        return [(table, 2 * index, values[0]), (table, 2 * index + 1, values[1])]
    return [(table, index, values[0])]


def plan(current, target, hold=True, limit=TRANSACTION_WORDS) -> Plan:
    """Writes that turn the device image current into target atomically.

    The device keeps the hash and action words of target exactly and its tree rows moved
    to free row groups; Plan.image is what the device holds afterwards. A switch of more
    than limit words holds lookups closed across its transactions, or raises PlanError
    when hold is false."""
    current = copy_image(current or {})
    target = copy_image(target or {})
    single = diff(current, target)
    if len(single) <= limit:
        return Plan(switch=single, image=Image(target))

    try:
        tree, placed = relocate_tree(current[TABLE_TREE], target[TABLE_TREE])
    except PlanError as error:
        if not hold:
            raise
        # rewritten in place, so most tree rows join the held switch
        tree, placed, relocation = dict(target[TABLE_TREE]), {}, str(error)
    else:
        relocation = ""
    final = dict(target)
    final[TABLE_TREE] = tree
    staged, switch, cleanup = _order(current, final)
    if len(switch) > limit and not hold:
        tables = sorted({table for table, _, _ in switch})
        raise PlanError(f"the change needs a switch of {len(switch)} words (tables "
                        f"{', '.join(map(str, tables))}), more than one transaction of {limit}")
    return Plan(staged=staged, switch=switch, cleanup=cleanup, image=Image(final),
                relocated=placed, relocation_error=relocation)


def _order(current, final) -> tuple:
    """(staged, switch, cleanup) writes from current to final."""
    units = sorted(_units(current, final))

    # staging: every write the old lookups cannot see, repeated until none is left, because
    # one move can free the row that another needs
    staged_tables = _Tables(current)
    writer = _Writer(staged_tables, _Tables(current))
    staged, pending = [], list(units)
    progress = True
    while progress:
        progress, left = False, []
        for unit in pending:
            values = _values(final, unit)
            if writer.try_apply(unit, values):
                staged += _writes(unit, values)
                progress = True
            else:
                left.append(unit)
        pending = left

    # cleanup: undo, from the final image, every remaining write the new lookups cannot
    # see; the cleanup redoes them in reverse order after the switch
    middle = staged_tables.state
    reverter = _Writer(_Tables(final), _Tables(final))
    deferred = []
    progress = True
    while progress:
        progress, left = False, []
        for unit in pending:
            if reverter.try_apply(unit, _values(middle, unit)):
                deferred.append(unit)
                progress = True
            else:
                left.append(unit)
        pending = left

    switch = [write for unit in pending for write in _writes(unit, _values(final, unit))]
    cleanup = [write for unit in reversed(deferred)
               for write in _writes(unit, _values(final, unit))]
    return staged, switch, cleanup
