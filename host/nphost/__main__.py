import argparse
import random
import sys
import time

from . import check, compiler, gen, linear
from .rules import RuleError, RuleSet


def _compile(path):
    ruleset = RuleSet.load(path)
    return ruleset, compiler.compile(ruleset)


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(prog="nphost")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("compile", help="compile a rule set into table images")
    command.add_argument("rules")
    command.add_argument("-o", "--output", required=True)
    command = commands.add_parser("check", help="compile and compare with the linear matcher")
    command.add_argument("rules")
    command.add_argument("--packets", type=int, default=20000)
    command.add_argument("--keys", type=int, default=20000,
                         help="random key vectors checked without the parser")
    command.add_argument("--seed", type=int, default=1)
    command = commands.add_parser("generate", help="write a random rule set")
    command.add_argument("output")
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--flows", type=int, default=1000)
    command.add_argument("--dests", type=int, default=700)
    command.add_argument("--trees", type=int, default=20)
    command.add_argument("--ipv6", type=float, default=0.2)
    args = parser.parse_args(argv)

    try:
        if args.command == "generate":
            gen.random_ruleset(args.seed, args.flows, args.dests, args.trees, args.ipv6).dump(
                args.output)
            return 0
        ruleset, image = _compile(args.rules)
    except (OSError, RuleError, compiler.CompileError) as error:
        print(f"nphost: {error}", file=sys.stderr)
        return 1
    for warning in image.warnings:
        print(f"nphost: warning: {warning}", file=sys.stderr)
    print(" ".join(f"{key}={value}" for key, value in image.stats.items()))

    if args.command == "compile":
        with open(args.output, "w") as handle:
            handle.write(image.to_json())
        return 0

    # key vectors straight into the engines, then parsed frames through the model
    started = time.perf_counter()
    failures = 0
    lookup = check.ImageLookup(image)
    model = lookup.model
    matcher = linear.LinearMatcher(ruleset)
    rng = random.Random(args.seed)
    rules = list(ruleset)
    for _ in range(args.keys):
        slots = gen.random_slots(rng, rules)
        context = model.packet.Context(port=slots[0], length=64, flags=_flags(slots), slots=slots)
        expected, got = matcher.match(slots), lookup.rule(context)
        if expected != got:
            failures += 1
            if failures <= 10:
                print(f"key mismatch: slots {[hex(value) for value in slots]} linear {expected} "
                      f"image {got}")
    count, mismatches = check.compare(ruleset, image, args.packets, args.seed)
    for frame, port, expected, got in mismatches:
        print(f"frame mismatch: port {port} frame {frame.hex()} linear {expected} image {got}")
    failures += len(mismatches)
    print(f"keys {args.keys} frames {count} mismatches {failures} "
          f"seconds {time.perf_counter() - started:.1f}")
    return 1 if failures else 0


def _flags(slots):
    from .rules import ABSENT
    flags = 0
    if slots[2] == 0x0800 and slots[3] != ABSENT:
        flags |= 1 << 1
    if slots[2] == 0x86DD and slots[3] != ABSENT:
        flags |= 1 << 2
    if slots[5] != ABSENT:
        flags |= 1 << 3
    return flags


if __name__ == "__main__":
    sys.exit(main())
