from npmodel.slice import Slice
from npmodel.tables import Tables
from nphost import compiler, framing
from nphost.device import Host
from nphost.framing import Begin, Commit, CommitStatus, RegisterData, RegisterRead, TableData, TableReadback, TableWrite
from traffic import make_ruleset


class ModelLink:
    """A byte link to the reference model: host messages in, replies out."""

    def __init__(self):
        self.model = Slice()
        self.decoder = framing.Decoder("to_device", strict=True)
        self.out = b""
        self.log = []

    def send(self, data):
        for message in self.decoder.feed(data):
            self.log.append(message)
            if isinstance(message, Begin):
                self.model.begin(message.transaction)
            elif isinstance(message, TableWrite):
                self.model.write(message.table, message.address, message.data)
            elif isinstance(message, Commit):
                status, generation = self.model.commit(message.transaction, message.count)
                self.out += CommitStatus(message.transaction, status, generation).encode()
            elif isinstance(message, RegisterRead):
                self.out += RegisterData(message.tag, self.model.read_register(message.address)).encode()
            elif isinstance(message, TableReadback):
                codeword, status = self.model.readback(message.table, message.address)
                self.out += TableData(message.tag, codeword & (1 << 64) - 1, codeword >> 64, status).encode()

    def recv(self, timeout):
        data, self.out = self.out, b""
        return data


def transactions(log):
    groups, current = [], None
    for message in log:
        if isinstance(message, Begin):
            current = []
        elif isinstance(message, TableWrite):
            current.append((message.table, message.address, message.data))
        elif isinstance(message, Commit):
            groups.append(current)
    return groups


def lone_tree_words(writes):
    """Tree writes whose partner word is not the next write of the same transaction."""
    lone, index = [], 0
    while index < len(writes):
        table, address, _ = writes[index]
        if table == 0:
            following = writes[index + 1] if index + 1 < len(writes) else None
            if following is not None and following[0] == 0 and following[1] == address ^ 1:
                index += 2
                continue
            lone.append(address)
        index += 1
    return lone


def test_host_register_and_readback():
    """Interface, Host port: register read and table readback answered by tag."""
    link = ModelLink()
    host = Host(link, timeout=1.0)
    assert host.read_register(0x0000) == 0x4E500102
    host.write_words([(2, 40, 0x1234)])
    data = host.read_table(2, 40)
    assert (data.data, data.status) == (0x1234, 0)


def test_load_image_reaches_tables():
    """Interface, Transactions: a compiled image loaded by the host library equals the image."""
    ruleset, _ = make_ruleset(7, 300, 200, 6)
    image = compiler.compile(ruleset)
    link = ModelLink()
    statuses = Host(link, timeout=1.0).load_image(image)
    assert all(status.status == 0 for status in statuses)
    expected = Tables.from_image(image)
    assert link.model.tables.tree == expected.tree
    assert link.model.tables.flow == expected.flow and link.model.tables.dest == expected.dest
    assert link.model.tables.action == expected.action


def test_diff_writes_whole_tree_rows():
    """Lookup unit, Commit window: word 0 and word 1 of a tree row are written in consecutive
    writes, and a lone tree word is dropped, so an image diff must write whole rows."""
    ruleset, _ = make_ruleset(7, 0, 0, 8)
    writes = compiler.diff({}, compiler.compile(ruleset))
    assert lone_tree_words(writes) == []


def test_diff_of_one_changed_tree_word():
    """Lookup unit, Commit window: a change of one word of a tree row writes the whole row."""
    ruleset, _ = make_ruleset(8, 0, 0, 8)
    old = compiler.compile(ruleset)
    new = compiler.Image({table: dict(words) for table, words in old.items()})
    new[0][1] = old[0][1] ^ 0x3  # header child base changed, word 0 of row 0 unchanged
    writes = compiler.diff(old, new)
    assert sorted(address for table, address, _ in writes if table == 0) == [0, 1]
    assert lone_tree_words(writes) == []


def test_load_image_never_splits_tree_rows():
    """Lookup unit, Commit window: no transaction of a full-size image load holds a lone tree word."""
    ruleset, _ = make_ruleset(3, 1200, 780, 12)
    image = compiler.compile(ruleset)
    link = ModelLink()
    Host(link, timeout=1.0).load_image(image)
    groups = transactions(link.log)
    assert len(groups) > 1
    assert [lone_tree_words(group) for group in groups if lone_tree_words(group)] == []
