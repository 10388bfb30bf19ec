#!/usr/bin/env python3
"""Random table images, contexts and commits for the lookup unit testbench.

Writes plain hex files into the output folder; expected results come from npmodel.
"""
import argparse
import os
import random
import struct
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(root, 'model'))

from npmodel import ecc, remark  # noqa: E402
from npmodel.engines import LookupInfo, dest_probe, flow_probe, walk  # noqa: E402
from npmodel.merge import ActionInfo, PATH_CODES, merge  # noqa: E402
from npmodel.packet import parse  # noqa: E402
from npmodel.tables import (ACTION, DEST, DEST_HALF, FLOW, FLOW_HALF, TREE, TREE_ROWS, Tables,  # noqa: E402
                            action_word, dest_rows, dest_word, flow_rows, flow_words, node_words)


REWRITE_KINDS = {remark.IPV4: 1, remark.IPV6: 2, None: 0}


# frames

def ipv4_frame(rng, src, dst, proto, sport=0, dport=0, fragment=0, vlan=None, length=64):
    payload = b''
    if proto in (6, 17):
        payload = struct.pack('>HH', sport, dport)
        payload += bytes(rng.randrange(256) for _ in range(16 if proto == 6 else 4))
    header = struct.pack('>BBHHHBBH4s4s', 0x45, rng.randrange(256), 20 + len(payload), 0, fragment,
                         64, proto, 0, src.to_bytes(4, 'big'), dst.to_bytes(4, 'big'))
    return ethernet(rng, 0x0800, header + payload, vlan, length)


def ethernet(rng, ethertype, body, vlan, length):
    head = bytes(rng.randrange(256) for _ in range(12))
    if vlan is not None:
        head += struct.pack('>HH', 0x8100, vlan)
    frame = head + struct.pack('>H', ethertype) + body
    frame += bytes(max(0, length - 4 - len(frame)))
    return frame + bytes(4)


def ipv6_frame(rng, length=96):
    body = bytes([0x60 | rng.randrange(16)]) + bytes(rng.randrange(256) for _ in range(3))
    body += struct.pack('>HBB', 8, rng.choice([6, 17, 58]), 64)
    body += bytes(rng.randrange(256) for _ in range(32)) + bytes(8)
    return ethernet(rng, 0x86DD, body, None, length)


def prefix_mask(length):
    return 0xFFFFFFFF if length == 0 else 0xFFFFFFFF << 32 - min(length, 32) & 0xFFFFFFFF


def test_length(rng):
    return rng.choice([0, 0, 0, 0, 1, 8, 16, 24, 31, 32, 33, 63, rng.randint(1, 63)])


def threshold(rng, pool, length):
    """A pool value cut to the test's prefix, and now and then left whole, so that
    bits below the prefix make the test fail for every key."""
    value = rng.choice(pool)
    return value if rng.random() < 0.1 else value & prefix_mask(length)


def build_tree(rng, rules, pools, depth_limit=12):
    """Rows of a random tree, row -> (word0, word1), and the header's child base.

    Breadth first, in groups spread over all 2,048 rows, with one chain of range
    tests that runs down to the depth limit and past it, so that some walks read
    all twelve nodes.
    """
    rows = {}
    free = list(range(1, TREE_ROWS // 4))
    rng.shuffle(free)
    slots = list(pools)
    reserve = depth_limit

    def leaf_words():
        match = rng.random() < 0.8
        rule = rng.choice(rules) if match else 0
        if match and rng.random() < 0.01:
            rule = 0
        return node_words(leaf=True, match=match, rule=rule)

    header_base = free.pop(0)
    slot_a, slot_b = rng.choice(slots), rng.choice(slots)
    rows[0] = node_words(child_base=header_base, slot_a=slot_a, slot_b=slot_b)
    queue = [(4 * header_base, 1, slot_a, slot_b, 0, 0, True)]
    while queue:
        row, depth, slot_a, slot_b, length_a, length_b, chain = queue.pop(0)
        if chain:
            internal = depth <= depth_limit
        else:
            internal = depth < depth_limit and rng.random() > (0.0 if depth <= 2 else 0.3)
            internal = internal and len(free) > reserve
        if not internal:
            rows[row] = leaf_words()
            continue
        base = free.pop(0)
        if chain:
            reserve -= 1
        child_a, child_b = rng.choice(slots), rng.choice(slots)
        child_length_a, child_length_b = (0, 0) if chain else (test_length(rng), test_length(rng))
        threshold_a = threshold(rng, pools[slot_a], length_a)
        threshold_b = threshold(rng, pools[slot_b], length_b)
        if chain:
            # walks that enter the chain below the root stay in it; at depth 11 some of
            # them leave for a leaf at the depth limit
            threshold_b = 0xFFFFFFFF
            if 2 <= depth != depth_limit - 1:
                threshold_a = 0xFFFFFFFF
        rows[row] = node_words(threshold_a=threshold_a, threshold_b=threshold_b,
                               child_base=base, slot_a=child_a, slot_b=child_b,
                               length_a=child_length_a, length_b=child_length_b)
        for child in range(4):
            queue.append((4 * base + child, depth + 1, child_a, child_b, child_length_a,
                          child_length_b, chain and child == 0))
    return header_base, rows


def make_contexts(rng, flows, addresses, count):
    contexts = []
    for _ in range(count):
        kind = rng.random()
        if kind < 0.45:
            src, dst, proto, sport, dport = rng.choice(flows)
            frame = ipv4_frame(rng, src, dst, proto, sport, dport,
                               vlan=rng.choice([None, None, rng.randrange(4096)]))
        elif kind < 0.6:
            frame = ipv4_frame(rng, rng.getrandbits(32), rng.choice(addresses), rng.choice([6, 17, 1]),
                               rng.randrange(65536), rng.randrange(65536))
        elif kind < 0.68:
            src, dst, proto, sport, dport = rng.choice(flows)
            fragment = rng.choice([0x2000, 0x0010, 0x2020])
            frame = ipv4_frame(rng, src, dst, proto, sport, dport, fragment=fragment)
        elif kind < 0.8:
            frame = ipv6_frame(rng)
        elif kind < 0.9:
            frame = ethernet(rng, rng.choice([0x0806, 0x88CC]), bytes(40), None, 64)
        else:
            frame = ipv4_frame(rng, rng.getrandbits(32), rng.getrandbits(32), 6, 1, 2)
            frame = frame[:14] + bytes([0x43]) + frame[15:]
        contexts.append(parse(frame, rng.randrange(4)))
    return contexts


def flip(rng, bits):
    value = 0
    for bit in rng.sample(range(72), bits):
        value |= 1 << bit
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--packets', type=int, default=3000)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    # addresses and flows
    addresses = [rng.getrandbits(32) for _ in range(120)]
    flows = [(rng.choice(addresses), rng.choice(addresses), rng.choice([6, 17]),
              rng.randrange(65536), rng.randrange(65536)) for _ in range(200)]
    rules = list(range(1, 2048))

    # first commit: the whole image
    commits = []
    words = []
    for rule in range(1, 2048):
        valid = rng.random() > 0.02
        action = rng.choice([0, 0, 1, 2, 3])
        data = action_word(action, port=rng.randrange(4), priority=rng.randrange(6),
                           dscp=rng.randrange(64), valid=valid)
        words.append((ACTION, rule, ecc.encode(data)))

    pools = {0: [1, 2, 3], 2: [0x0800, 0x0806, 0x86DD, 0x8000], 3: [2, 7, 17, 18, 0x10000],
             5: [f[3] for f in flows[:30]] + [0x10000], 6: [f[4] for f in flows[:30]],
             8: addresses[:40], 12: addresses[:40], 4: [1, 20, 40, 0x10000]}
    header_base, tree = build_tree(rng, rules, pools)
    for row, (word0, word1) in sorted(tree.items()):
        words.append((TREE, 2 * row, ecc.encode(word0)))
        words.append((TREE, 2 * row + 1, ecc.encode(word1)))

    flow_rows_used = {}
    hot_rules = []
    for src, dst, proto, sport, dport in flows[:160]:
        key = src << 72 | dst << 40 | sport << 24 | dport << 8 | proto
        rows = flow_rows(key)
        choice = [r for r in rows if r not in flow_rows_used]
        if not choice or rows[0] == rows[1]:
            continue
        row = choice[0] if rng.random() < 0.6 else choice[-1]
        flow_rows_used[row] = key
        rule = rng.choice(rules)
        hot_rules.append(rule)
        word0, word1 = flow_words(src, dst, sport, dport, proto, rule)
        words.append((FLOW, 2 * row, ecc.encode(word0)))
        words.append((FLOW, 2 * row + 1, ecc.encode(word1)))

    dest_rows_used = {}
    for address in addresses[:100]:
        rows = dest_rows(address)
        choice = [r for r in rows if r not in dest_rows_used]
        if not choice:
            continue
        row = rng.choice(choice)
        dest_rows_used[row] = address
        words.append((DEST, row, ecc.encode(dest_word(address, rng.choice(rules)))))
    commits.append(words)

    contexts = make_contexts(rng, flows, addresses, args.packets)

    # later commits, each a small change with ecc faults
    staged_image = Tables()
    for table, addr, codeword in words:
        staged_image.write_codeword(table, addr, codeword)

    for number in range(6):
        words = []
        for _ in range(rng.randrange(4, 12)):
            rule = rng.choice(rules)
            data = action_word(rng.choice([0, 1, 2, 3]), port=rng.randrange(4), priority=rng.randrange(6),
                               dscp=rng.randrange(64))
            words.append((ACTION, rule, ecc.encode(data)))
        # the winning rules of a few IPv4, IPv6 and other packets turned into remarks, so that
        # every rewrite kind is seen whatever the random actions gave
        for kind in (remark.IPV4, remark.IPV6, None):
            picks = [i for i, ctx in enumerate(contexts) if remark.rewrite_kind(ctx.flags) == kind]
            for index in rng.sample(picks, 3):
                ctx = contexts[index]
                walked, _ = walk(staged_image, index % 2, ctx)
                decision = merge(staged_image, ctx, walked, flow_probe(staged_image, ctx),
                                 dest_probe(staged_image, ctx))
                if decision.rule == 0:
                    continue
                data, _ = ecc.decode(staged_image.action[decision.rule])
                data = data & ~0x3F003 | rng.randrange(64) << 12 | 3
                words.append((ACTION, decision.rule, ecc.encode(data)))
        flow_list = list(flow_rows_used)
        for row in rng.sample(flow_list, 3):
            data1, _ = ecc.decode(staged_image.read_word(FLOW, 2 * row + 1))
            data1 = data1 & ~(0xFFF << 41) | rng.choice(rules) << 41
            words.append((FLOW, 2 * row + 1, ecc.encode(data1)))
        # one single and one double fault in every table, cycling over the commits
        faults = [(FLOW, 2 * rng.choice(flow_list) + rng.randrange(2)),
                  (DEST, rng.choice(list(dest_rows_used))),
                  (ACTION, rng.choice(hot_rules))]
        for table, addr in faults:
            bits = 1 if (number + table) % 2 else 2
            words.append((table, addr, staged_image.read_word(table, addr) ^ flip(rng, bits)))
        # tree fault on a row near the top so walks of both walkers cross it
        near_top = [row for ctx in rng.sample(contexts, 3) for row in walk(staged_image, 0, ctx)[1].rows[1:4]]
        row = rng.choice([0, 4 * header_base] + near_top)
        bits = 1 if number < 4 else 2
        word = rng.randrange(2)
        pair = [staged_image.read_word(TREE, 2 * row), staged_image.read_word(TREE, 2 * row + 1)]
        pair[word] ^= flip(rng, bits)
        words.append((TREE, 2 * row, pair[0]))
        words.append((TREE, 2 * row + 1, pair[1]))
        if number == 5:
            # the row repaired in the same commit, so the later write stands
            for w in (0, 1):
                data, _ = ecc.decode(pair[w])
                words.append((TREE, 2 * row + w, ecc.encode(data)))
        for table, addr, codeword in words:
            staged_image.write_codeword(table, addr, codeword)
        commits.append(words)

    # images per generation
    images = [Tables()]
    for words in commits:
        image = images[-1].copy()
        for table, addr, codeword in words:
            image.write_codeword(table, addr, codeword)
        images.append(image)

    with open(os.path.join(args.out, 'contexts.hex'), 'w') as handle:
        for ctx in contexts:
            head_cell = rng.randrange(512)
            seq = rng.randrange(65536)
            value = (ctx.key() | ctx.port << 512 | ctx.length << 514 | ctx.flags << 525
                     | ctx.domain << 533 | seq << 545 | head_cell << 561)
            handle.write(f'{value:0144x}\n')

    # expected results per packet and generation
    with open(os.path.join(args.out, 'expected.hex'), 'w') as handle:
        for index, ctx in enumerate(contexts):
            walker = index % 2
            for gen, tables in enumerate(images):
                tree, tree_info = walk(tables, walker, ctx)
                flow_info = LookupInfo(table=FLOW)
                dest_info = LookupInfo(table=DEST)
                flow = flow_probe(tables, ctx, flow_info)
                dest = dest_probe(tables, ctx, dest_info)
                action_info = ActionInfo()
                decision = merge(tables, ctx, tree, flow, dest, action_info)
                engines = 0
                for position, result in enumerate((tree, flow, dest)):
                    if result is not None:
                        engines |= (result.valid << 13 | result.error << 12 | result.rule) << 14 * position
                tree_single = len(tree_info.singles)
                tree_double = int(tree_info.double_words > 0)
                rewrite = REWRITE_KINDS[remark.rewrite_kind(ctx.flags)] if decision.remark else 0
                dscp = decision.dscp if decision.remark else 0
                fields = [PATH_CODES[decision.path], decision.port, decision.rule, int(decision.error),
                          int(decision.no_match), engines, tree_single, tree_double,
                          flow_info.single_words, flow_info.double_words, dest_info.single_words,
                          dest_info.double_words, action_info.single_words, action_info.double_words,
                          rewrite, dscp, int(remark.unchanged(decision, ctx.flags))]
                handle.write(' '.join(f'{value:x}' for value in fields) + '\n')

    # commits: table, address, codeword, last flag
    with open(os.path.join(args.out, 'commits.hex'), 'w') as handle:
        for words in commits:
            for position, (table, addr, codeword) in enumerate(words):
                handle.write(f'{table:x} {addr:x} {codeword:018x} {int(position == len(words) - 1):x}\n')
    with open(os.path.join(args.out, 'commit_sizes.hex'), 'w') as handle:
        for words in commits:
            handle.write(f'{len(words):x}\n')

    # readbacks after each commit: a few written words of the flow, destination and action
    # tables, the root's word 0 and a tree word of the commit
    with open(os.path.join(args.out, 'readback.hex'), 'w') as handle:
        for number, words in enumerate(commits):
            picks = [w for w in words if w[0] != TREE]
            picks = rng.sample(picks, min(4, len(picks)))
            picks.append((TREE, 8 * header_base, None))
            picks.append(rng.choice([w for w in words if w[0] == TREE]))
            for table, addr, _ in picks:
                expect = images[number + 1].read_word(table, addr)
                handle.write(f'{number:x} {table:x} {addr:x} {expect:018x}\n')

    # write-back words: every word of a row that holds a corrected word, per generation
    with open(os.path.join(args.out, 'writeback.hex'), 'w') as handle:
        for gen, tables in enumerate(images):
            for table, count, words_per_row in ((TREE, TREE_ROWS, 2), (FLOW, 2 * FLOW_HALF, 2),
                                                (DEST, 2 * DEST_HALF, 1), (ACTION, 2048, 1)):
                for row in range(count):
                    statuses = []
                    for w in range(words_per_row):
                        codeword = tables.read_word(table, words_per_row * row + w)
                        data, status = ecc.decode(codeword)
                        statuses.append((codeword, data, status))
                    if not any(s == 'single' for _, _, s in statuses):
                        continue
                    for w, (codeword, data, status) in enumerate(statuses):
                        clean = ecc.encode(data) if status == 'single' else codeword
                        handle.write(f'{gen:x} {table:x} {words_per_row * row + w:x} {clean:018x}\n')

    # packets of the first loaded generation whose winner was chosen by the tie order
    ties = 0
    for ctx_index, ctx in enumerate(contexts):
        tables = images[1]
        results = (flow_probe(tables, ctx), walk(tables, ctx_index % 2, ctx)[0], dest_probe(tables, ctx))
        priorities = []
        for result in results:
            if result is not None and result.valid and not result.error and result.rule:
                data, status = ecc.decode(tables.action[result.rule])
                if status != 'double' and data >> 18 & 1:
                    priorities.append(data >> 4 & 0xFF)
        if len(priorities) > 1 and priorities.count(max(priorities)) > 1:
            ties += 1
    print(f'{len(contexts)} packets, {len(commits)} commits, {len(images)} generations, '
          f'{ties} ties decided by engine order in generation 1')


if __name__ == '__main__':
    main()
