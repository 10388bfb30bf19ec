import argparse
import json
import sys

from . import remark
from .slice import Slice
from .tables import Tables


def read_frames(path: str) -> list[dict]:
    """Frames from JSON (a list of {"port", "frame", "time"}) or text lines "port hex [time]"."""
    with open(path) as handle:
        text = handle.read()
    if text.lstrip().startswith('['):
        items = json.loads(text)
    else:
        items = []
        for line in text.splitlines():
            line = line.split('#', 1)[0].split()
            if not line:
                continue
            item = {'port': int(line[0], 0), 'frame': line[1]}
            if len(line) > 2:
                item['time'] = float(line[2])
            items.append(item)
    frames = []
    for number, item in enumerate(items):
        frames.append({'port': int(item.get('port', 0)),
                       'frame': bytes.fromhex(item['frame'].replace(':', '').replace(' ', '')),
                       'time': item.get('time', 100 * number)})
    return frames


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(prog='npmodel')
    commands = parser.add_subparsers(dest='command', required=True)
    classify = commands.add_parser('classify', help='path, rule and domain of each frame')
    classify.add_argument('frames')
    classify.add_argument('--tables', help='table image (JSON)')
    args = parser.parse_args(argv)

    tables = Tables.from_json(args.tables) if args.tables else Tables()
    model = Slice(tables)
    for item in read_frames(args.frames):
        packet = model.ingress(item['frame'], item['port'], item['time'])
        decision = packet.decision
        notes = ' error' if decision.error else ' no-match' if decision.no_match else ''
        if decision.remark:
            kind = remark.rewrite_kind(packet.ctx.flags)
            notes += f' remark {kind} dscp {decision.dscp}' if kind else ' remark unchanged'
        port = f' port {decision.port}' if packet.path == 'bypass' else ''
        print(f'{packet.index} {packet.path}{port} rule {decision.rule} domain {packet.domain:#05x} '
              f'seq {packet.seq}{notes}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
