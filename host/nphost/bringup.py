"""Receive delay of a port found by a sweep under traffic (Specification, Receive delay)."""
import time
from dataclasses import dataclass

REG_STATUS = 0x0001
REG_RX_DELAY = 0x001C
PORT_COUNTERS = 0x0100
MAX_TAPS = 127

# port counters read at each setting
COUNTERS = {"frames": 0, "fcs_errors": 2, "runts": 3, "oversize": 4, "cut": 5, "rx_er": 7,
            "link_losses": 13, "wrong_mode": 14}
ERRORS = ("fcs_errors", "runts", "oversize", "cut", "rx_er", "link_losses", "wrong_mode")


class BringupError(Exception):
    pass


@dataclass
class Setting:
    taps: int
    link: bool
    counts: dict
    good: bool


def delay_state(host, port):
    """(value written, taps the cells hold, moving) of the port's receive delay register."""
    value = host.read_register(REG_RX_DELAY + port)
    return value & 0x7F, value >> 8 & 0x7F, bool(value >> 16 & 1)


def set_delay(host, port, taps, polls=2000):
    """Write the delay and wait until the cells hold it and the link is up again. Returns
    False when the link stays down."""
    host.write_register(REG_RX_DELAY + port, taps)
    for _ in range(polls):
        written, held, moving = delay_state(host, port)
        if not moving:
            break
    else:
        raise BringupError(f"port {port}: delay still moving after {polls} reads")
    if written != taps or held != taps:
        raise BringupError(f"port {port}: delay reads {written} written, {held} held, not {taps}")
    for _ in range(polls):
        if host.read_register(REG_STATUS) >> port & 1:
            return True
    return False


def read_counts(host, port):
    base = PORT_COUNTERS + 32 * port
    return {name: host.read_counter(base + number) for name, number in COUNTERS.items()}


def settings(step):
    if not 1 <= step <= MAX_TAPS:
        raise ValueError(f"step {step} outside 1 to {MAX_TAPS}")
    taps = list(range(0, MAX_TAPS + 1, step))
    if taps[-1] != MAX_TAPS:
        taps.append(MAX_TAPS)
    return taps


def widest_window(table):
    """First and last taps of the longest run of good settings, the lower one on a tie."""
    best, start = None, None
    for index, setting in enumerate(table + [None]):
        if setting is not None and setting.good:
            if start is None:
                start = index
            continue
        if start is not None:
            if best is None or index - start > best[1] - best[0] + 1:
                best = (start, index - 1)
            start = None
    if best is None:
        return None
    return table[best[0]].taps, table[best[1]].taps


def sweep_delay(host, port, step=8, dwell=20e-6, wait=time.sleep, minimum_frames=1):
    """Sweep the receive delay of one port in steps of `step` taps while its link partner
    sends frames, set the middle of the widest good window and return (taps, table).

    `wait(seconds)` lets the dwell pass, on a board by sleeping and in a simulation by
    advancing it. A setting is good when its link comes up, at least `minimum_frames` good
    frames arrive in the dwell and no error counter moves."""
    table = []
    for taps in settings(step):
        link = set_delay(host, port, taps)
        before = read_counts(host, port)
        wait(dwell)
        after = read_counts(host, port)
        counts = {name: (after[name] - before[name]) % (1 << 36) for name in COUNTERS}
        good = (link and counts["frames"] >= minimum_frames
                and not any(counts[name] for name in ERRORS))
        table.append(Setting(taps, link, counts, good))
    window = widest_window(table)
    if window is None:
        raise BringupError(f"port {port}: no delay setting received frames without errors")
    chosen = (window[0] + window[1]) // 2
    if not set_delay(host, port, chosen):
        raise BringupError(f"port {port}: link down at the chosen delay of {chosen} taps")
    return chosen, table


def format_table(table):
    names = list(COUNTERS)
    lines = ["| Taps | Link | " + " | ".join(names) + " | Good |",
             "|---" * (len(names) + 3) + "|"]
    for setting in table:
        values = " | ".join(str(setting.counts[name]) for name in names)
        lines.append(f"| {setting.taps} | {'up' if setting.link else 'down'} | {values} | "
                     f"{'yes' if setting.good else 'no'} |")
    return "\n".join(lines)
