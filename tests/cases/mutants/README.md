# Planted faults

`table.csv` lists the faults that CI plants in copies of the design, the
constraints and the flow settings. `tests/flow/test_mutants.py` copies the
tree into `build/mutants/work/ID`, plants one row's fault in the copy, checks
that the copy still builds and runs the row's check there. The check must
fail. The tree itself is never edited.

Rows are drawn by `tools/mutants.py draw --seed S --rtl N --flow N`. A draw
picks a line uniformly from the lines of a pool to which at least one
operator applies, then an operator uniformly from those that apply to the
line, then one of its places on the line. The RTL pool is every committed
file under rtl/core, rtl/mac, rtl/top and rtl/mem. The flow pool is
constraints/napier.lpf, constraints/pins.csv, constraints/banks.csv,
constraints/clocks.csv and the Makefile. With `--since REV` a draw takes
only the lines of the pool that are new or changed since that revision, as
git's diff of the index against it gives them, so that a change of the
design gets rows of its own. The same seed gives the same rows from the same
tree and the same version of the script.

## Operators

| Operator | Pool | Fault |
|---|---|---|
| relation | RTL | one comparison inverted (`==` and `!=`, `<` and `>=`, `>` and `<=`) |
| if-not | RTL | the condition of an `if` inverted |
| swap | RTL | the simple operands of `-`, `/`, `%`, a shift or a comparison swapped |
| const-inc | RTL | an integer literal plus one, modulo its width when sized |
| const-dec | RTL | an integer literal minus one, modulo its width when sized |
| drop-term | RTL | one operand of `&&` or `\|\|` dropped with its operator |
| nba-not | RTL | the right side of a nonblocking assignment replaced by its negation |
| nba-zero | RTL | the right side of a nonblocking assignment replaced by `'0` |
| reset-delete | RTL | a nonblocking assignment under an `if` on a reset replaced by a null statement |
| freq-half | flow | a clock frequency halved (LPF `FREQUENCY`, clocks.csv, clock pins of pins.csv) |
| pin-bank | flow | a pin moved to a free pin of another bank (LPF `LOCATE`, pins.csv) |
| io-type | flow | `LVCMOS25` and `LVCMOS33` swapped (LPF `IOBUF`, pins.csv) |
| vccio | flow | 2.5 V and 3.3 V swapped on a bank (banks.csv) |
| device | flow | the size, package or speed of the Makefile's `DEVICE` changed |

Lines in comments, under conditional compilation (the simulation-only
checks), or holding a system task or an assertion are never drawn. Ranges of
declarations and the widths of casts are not mutated.

## Columns

| Column | Contents |
|---|---|
| id | row number, never reused |
| seed | seed of the draw that added the row |
| file, line | where the fault goes, as drawn |
| operator | one of the operators above |
| original, mutated | the whole line before and after |
| check | the check that must fail on the copy (named in `CHECKS` of tools/mutants.py) |
| status | `drawn`, `caught`, `survived`, `equivalent`, `no-build` or `gone` |
| reason | why a row is equivalent, does not build, is gone or survived |

If the file has changed since the draw, the fault goes on the one line that
still reads exactly as `original`. A row leaves the live set only when its
line is gone or its copy does not build, and it then stays in the table with
that status and its reason. A row shown to be equivalent also stays, with
the argument in its reason, and a further row is drawn. A row that survives
stays live, so CI fails until a check catches it. Later draws only append
rows.

## Checks

| Check | Command in the copy |
|---|---|
| unit-egress, unit-host, unit-stats, unit-lookup, unit-ingress | the first seed of the unit's pytest file |
| unit-trace, unit-sdram | the unit's pytest case on the committed RTL path |
| unit-mac | `test_mac_port[100]` |
| unit-clock_reset, unit-usb_bridge | the unit's `run.sh` |
| unit-walker | `make -C tests/unit/walker ecc walker` |
| unit-rewrite | the rewrite unit's three seeds, then the first seed of the egress unit |
| top-short | `tests/top/test_top.py::test_mix` |
| top-rx-delay | the receive delay cases `test_register_moves_one_port`, `test_delay_write_while_moving` and `test_delay_core_reset` |
| mac-rx-delay | `test_mac_port[100]`, then the cases of top-rx-delay |
| top-remark | `test_remark_kinds`, `test_remark_held_behind_cpu` and `test_remark_line_rate` |
| pinplan | `tools/pinplan.py --check` |
| constraints | `tools/check_constraints.py` |

The MAC unit bench holds its receive hold input low, so the MAC files that
carry the hold (mac_rx.sv, rgmii_mac_port.sv) also run the top-level cases
that move a receive delay. lookup_merge.sv goes to the remark cases, which
are the only ones to dispatch a remark action. Checks that run top-level
cases share the simulator cache and its run folders, so they run one at a
time.

## Running

`tools/mutants.py run [ID...]` runs the live rows, or the rows named, and
first runs each of their checks on an unplanted copy. A check that fails
there makes its catches worthless, so the run fails. `--record` writes each
outcome into the status column, and `--jobs N` (or `MUTANTS_JOBS`) runs N
copies side by side. A copy holds the tracked and new files of the work
tree. With `MUTANTS_FROM=REV` it holds that git revision instead, with the
files named in `MUTANTS_WITH` taken from the work tree, which keeps other
uncommitted work out of a run. The top-level simulator is built once per
content hash in `build/mutants/cache/tbtop` and shared by the copies.

`MUTANTS_TABLE` points the runner and the CI test at another table, which
is how the CI test is shown to fail on a row that its check cannot see.
