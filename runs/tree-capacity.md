# Tree capacity

The capacity of the tree was measured by rule-set class with `python3 tools/tree_capacity.py` (three processes, seeds 1 to 5, 20,000 keys against the linear matcher at each class's least capacity). The definition and the classes are in the specification (Lookup unit, Tree capacity). "Before" is the compiler of 426f271, with 1,024 rows and range tests only, run by the tool of that commit extracted with `git archive`. "After" is the work tree on top of 426f271, which compiles to the node format of the interface (Tree node): one image of 2,048 rows for both walkers, a 9-bit child base, and a length per test that makes it a range test or a prefix test.

## Result

| Class | Before, least of five seeds | Before, median | After, least | After, median | Limit reached after |
|---|---|---|---|---|---|
| ipv6-dst | 219 | 219 | 568 | 625 | rows |
| acl-ipv4 | 24 | 33 | 93 | 150 | rows |
| acl-ipv6 | 0 | 20 | 63 | 102 | rows |
| random | 24 | 27 | 52 | 58 | rows or depth |

No key of any check gave a rule other than the linear matcher's (20,000 keys a class, both runs). Lines of the after run:

```
| ipv6-dst | 1 | 568 | 2016 | 11 | 613 | 727 | 284 | 385 | 15.12 s | 625, tree needs more than 1020 inner nodes before sharing, 160.84 s |
| acl-ipv4 | 5 | 93 | 2036 | 12 | 892 | 782 | 255 | 100 | 113.65 s | 102, tree needs more than 1020 inner nodes before sharing, 201.59 s |
| acl-ipv6 | 4 | 63 | 2016 | 12 | 909 | 525 | 502 | 73 | 37.83 s | 70, tree needs more than 2048 rows, 129.01 s |
| acl-ipv6 | 5 | 1961 | 96 | 8 | 29 | 48 | 7 | 5 | 0.22 s | none |
| random | 3 | 52 | 1928 | 12 | 922 | 798 | 88 | 113 | 52.68 s | 58, tree deeper than 12 node reads, 103.41 s |
| random | 4 | 52 | 1788 | 12 | 886 | 703 | 100 | 92 | 17.1 s | 58, tree deeper than 12 node reads, 83.31 s |
```

After class, seed and capacity come the rows used, the depth, the rows that parsed keys reach as inner nodes, as matching leaves and as no-match leaves, the rows inside the used extent that no parsed key reaches, the compile time, and the first refused count with the reason given by the first of the compiler's builds and the time to refuse it.

| Bar | Figure after | Met |
|---|---|---|
| acl-ipv6 at least the acl-ipv4 figure of 426f271 (24) | 63 | yes |
| acl-ipv6 at least the acl-ipv4 figure after the change | 63 against 93 | no |
| acl-ipv4 at least 48 | 93 | yes |
| random at least 48 | 52 | yes |
| ipv6-dst not below 219 | 568 | yes |
| at most 12 node reads after the header, the leaf included | every image | yes |

The acl-ipv6 bar can be read against either acl-ipv4 figure, and both are listed.

## Causes and fixes

A prefix test keeps the first bits of a slot and compares them with the threshold, so one test settles an address word, a single port or protocol, or a port block such as 0 to 1023, where range tests need two. A /128 pair of addresses takes 8 tests instead of 16, which took the IPv6 ACL off its depth limit. The keys that fail a prefix test are everything but a block, which is not an interval, so the compiler now keeps the region of a node as a set of values per slot with holes, exact after every test. A rule covers a region only if it covers all of it, and a rule is left out only if it matches no key of it, so the leaves stay right. Prefix tests use the blocks of the region's own rules, so nodes whose clipped rules are equal still share one child group. With that and the doubled rows, the first version gave 470, 84, 48 and 43 (least, in the order of the table).

Random multi-field rules stayed at 43, refused for depth. The parent chooses the kind of test for all four children, so a child without a rule block of that length passes through on a fixed test and loses a level. On the deepest walk of random seed 3 at 48 rules, 5 of the 24 tests were fixed. Three changes followed, each measured:

1. Prefix tests of a given length on blocks that hold rule edges of the child without being a rule's block, kept between the least and the greatest rule edge inside the region so that sharing stays sound. The capacities did not change (random 43, acl-ipv6 48).
2. A weight on the largest child that rises with depth, in three strengths as further builds. It fitted random seeds 1, 2 and 3 at counts the first version refused (63, 52 and 48 rules), but the compiler still stopped after any build that it judged far past the image. With that stop kept to lean builds, seed 4 rose from 43 to 52 and the least of the seeds to 48 (seed 3).
3. A cost for every child row, so that a split which leaves few rule edges but many leaves scores worse. In a matrix of 96 builds on 12 sets just past the limits, it fitted acl-ipv4 seeds 2, 4 and 5 at 136, 102 and 93 rules and acl-ipv6 seed 4 at 63, which no build without it did. The 40 builds of the compiler were chosen from that matrix, and every set that one of the 96 fitted is fitted by one of the 40. Dropping implied tests fitted no set that other builds did not, and it stays for the four lean builds only.

A last change lets the search stop early only when a lean build needs four times the image's groups before sharing (or twice after it), instead of a bar that the ipv6-dst sets at 568 rules crossed although another build fits them. It moved ipv6-dst from 517 to 568.

| Step, same ladder and seeds, least (median) | ipv6-dst | acl-ipv4 | acl-ipv6 | random |
|---|---|---|---|---|
| 426f271 | 219 (219) | 24 (33) | 0 (20) | 24 (27) |
| prefix tests, 2,048 rows, exact regions | 470 (517) | 84 (124) | 48 (102) | 43 (48) |
| and enclosing blocks and the depth weight | not run | not run | 48 (102) | 43 (52) |
| and the early stop kept to lean builds | not run | not run | not run | 48, seeds 1 and 4 run again |
| and the row cost, 40 builds | 517 (517) | 93 (150) | 63 (102) | 52 (58) |
| and the relaxed early stop (after) | 568 (625) | 93 (150) | 63 (102) | 52 (58) |

The first two steps checked 3,000 keys a class against the linear matcher, the third none, and the last two 20,000, with no mismatch.

## Trees that can be replaced without a hold

A tree replaced by an unrelated one must share the 511 row groups with it at the switch, and two trees of at most 1,024 rows always do. A run of the tool with `--rows 1024` gave the capacity at that size, which the host library reaches with `compile(ruleset, rows=1024)`:

| Class | Least in 1,024 rows | Median | Before, 1,024 rows, least |
|---|---|---|---|
| ipv6-dst | 321 | 321 | 219 |
| acl-ipv4 | 58 | 77 | 24 |
| acl-ipv6 | 36 | 52 | 0 |
| random | 43 | 43 | 24 |

The 20,000 keys of each class gave no mismatch. `Plan.held_words()` reports the words that a change sends while lookups are stopped, and test_trees_of_half_the_rows_replace_without_hold plans an unrelated pair of 1,024-row trees with `hold=False`. Where two trees do not fit, the planner writes the new tree in place rather than moving the part that fits, so the hold can be longer than the overflow alone needs.

## Planted faults

Each new check was seen to fail once on a planted fault, restored afterwards: the model's prefix test comparing the masked threshold (6 cases of test_prefix_threshold_with_stray_bits_never_matches failed), the region's hole taken one value wider (9 of the region and not-equal tests failed), a rule taken as missing a region when it only touches a hole (test_not_equal_branch_keeps_wider_rules failed), the builder without prefix tests (test_ipv6_host_pair_takes_eight_tests failed), the EtherType of an IPv6 rule dropped for any prefix in words 1 to 3 (test_kind_and_absent_hazards with implied tests dropped failed), the destination port slot without the absent value (both cases of test_kind_and_absent_hazards failed), the planner given 100 row groups fewer (test_trees_of_half_the_rows_replace_without_hold failed), and the compiled sets of the walker testbench left from an earlier compiler (test_walker_cases_are_current failed).

## Walker testbench sets

`tests/cases/walker/generate.py` writes one compiled set of each class at its least capacity, at the seed that gave it, as `rows.hex` (2,048 rows with check bits) and `keys.hex` (2,300 keys with the linear matcher's rule), and checks each key through the model's walk first. 2,000 keys come from `nphost.gen.random_slots`, and 300 from `nphost.gen.hazard_slots` on 50 rules of the set: IPv4 keys that carry word 0 of the rule's addresses, the same as non-first fragments without ports, non-IP keys, malformed IPv4 and IPv6 keys, and IPv6 keys without ports. With `--full` it also checks that the whole compile picks the same build as the files. The sets are ipv6-dst seed 1 at 568 rules (2,016 rows, depth 11), acl-ipv4 seed 5 at 93 (2,036 rows, depth 12), acl-ipv6 seed 1 at 63 (1,924 rows, depth 12) and random seed 4 at 52 (1,788 rows, depth 12). The RTL testbench run of these sets is not part of this record.

## Not met or not checked

- The acl-ipv6 figure is below the acl-ipv4 figure after the change. Both ACL classes run out of rows, and an IPv6 rule needs about twice the tests of an IPv4 rule, two to four address words for each prefix.
- The early stop is a guess. A build weighted for depth or rows can fit a set on which a lean build fails badly, so only a lean build four times past the image stops the search. A refused set took up to 219 s (ipv6-dst seed 4 at 687 rules) and a set that fitted up to 117 s (ipv6-dst seed 3 at 625 rules).
- Two seeds of each ACL class never reach a limit on the ladder, because an early rule of their sequence (a rule on the IP version alone) hides every later rule.
- Fit is not monotonic in the rule count, and the ladder steps are about 10% apart, so counts between steps were not tried.
- The classes are generated by the tool. Their prefix lengths, port choices and shares are assumptions, and no outside rule set was used.
- The random rules of the Python tests (tests/python/traffic.py) reach twelve levels at 18 to 22 rules for seeds 1, 2, 3, 5 and 8, and seed 2 is refused from 26 to 40 rules. The compiler of 426f271 was not run on them for comparison.
- Sharing of child groups rests on the argument that equal clipped rules and equal holes give the same splits. It is checked by the key checks against the linear matcher, not proved.
- The keys come from `nphost.gen.random_slots`, which aims most keys at rule edges, so keys far from every rule are seen less often than in random traffic.
