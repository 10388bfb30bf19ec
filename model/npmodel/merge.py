from dataclasses import dataclass, field

from . import ecc
from .engines import Result
from .tables import Tables

ACT_BYPASS = 0
ACT_CPU = 1
ACT_DROP = 2
ACT_REMARK = 3

# a remark packet takes the bypass path and is told apart by Decision.remark
PATHS = {ACT_BYPASS: 'bypass', ACT_CPU: 'cpu', ACT_DROP: 'drop', ACT_REMARK: 'bypass'}
PATH_CODES = {'bypass': 0, 'cpu': 1, 'drop': 2}


@dataclass
class Decision:
    """Merge outcome; engines holds the (tree, flow, destination) results, None if not probed."""
    path: str
    port: int = 0
    rule: int = 0
    error: bool = False
    no_match: bool = False
    engines: tuple = (None, None, None)
    priority: int = 0
    source: str = ''
    remark: bool = False
    dscp: int = 0


@dataclass
class ActionInfo:
    """Action words read by the merge: (rule, status, corrected codeword) each."""
    reads: list[tuple[int, str, int]] = field(default_factory=list)

    @property
    def single_words(self) -> int:
        return sum(status == 'single' for _, status, _ in self.reads)

    @property
    def double_words(self) -> int:
        return sum(status == 'double' for _, status, _ in self.reads)

    @property
    def singles(self) -> list[tuple[int, int]]:
        return [(rule, word) for rule, status, word in self.reads if status == 'single']


def action_fields(word: int) -> dict:
    return {'action': word & 3, 'port': word >> 2 & 3, 'priority': word >> 4 & 0xFF,
            'dscp': word >> 12 & 0x3F, 'valid': bool(word >> 18 & 1)}


def merge(tables: Tables, ctx, tree: Result | None, flow: Result | None, dest: Result | None,
          info: ActionInfo | None = None) -> Decision:
    """Combine the engine results of one packet into its path."""
    engines = (tree, flow, dest)
    info = info if info is not None else ActionInfo()
    if any(result is not None and result.error for result in engines):
        return Decision('cpu', error=True, engines=engines)

    # action words of every valid result, in tie order
    candidates = []
    error = False
    for name, result in (('flow', flow), ('tree', tree), ('destination', dest)):
        if result is None or not result.valid:
            continue
        if result.rule == 0:
            error = True
            continue
        codeword = tables.action[result.rule]
        data, status = ecc.decode(codeword)
        info.reads.append((result.rule, status, ecc.encode(data) if status == 'single' else codeword))
        fields = action_fields(data)
        if status == 'double' or not fields['valid']:
            error = True
            continue
        candidates.append((name, result.rule, fields))

    if error:
        return Decision('cpu', error=True, engines=engines)
    if not candidates:
        return Decision('cpu', no_match=True, engines=engines)

    name, rule, fields = candidates[0]
    for candidate in candidates[1:]:
        if candidate[2]['priority'] > fields['priority']:
            name, rule, fields = candidate
    path = PATHS[fields['action']]
    port = fields['port'] if path == 'bypass' else 0
    remark = fields['action'] == ACT_REMARK
    return Decision(path, port=port, rule=rule, engines=engines, priority=fields['priority'], source=name,
                    remark=remark, dscp=fields['dscp'] if remark else 0)
