# Planted faults

The first draw put three RTL faults and one constraint fault into
tests/cases/mutants/table.csv, and all four were caught by the checks the
table names. No row survived, none was equivalent, and none was retired.

## Draw

    tools/mutants.py draw --seed 1 --rtl 3 --flow 1

The table was written at 15:55:23 UTC (SHA-256 3abc903c2940bc77…) and no row
had been run before it. The RTL pool then held 2,493 lines with at least one
operator in 44 files, and the flow pool 407 lines in 5 files.

| Row | Line | Operator | Fault | Check |
|---|---|---|---|---|
| M001 | rtl/core/egress/fstore.sv:200 | reset-delete | free-list tail pointer keeps its value through reset | unit-egress |
| M002 | rtl/core/egress/egress.sv:315 | if-not | next descriptor of a port dropped except when that port is flushed | unit-egress |
| M003 | rtl/core/tree_walker.sv:266 | if-not | write-back row and data captured when no write-back is requested | unit-walker |
| M004 | constraints/napier.lpf:263 | io-type | sdram_dq[26] set to LVCMOS25 in a 3.3 V bank | pinplan |

This draw read its lines from the work tree, which then held uncommitted
edits to rtl/core/egress/egress.sv. M002's line number is therefore that of
the edited file. The committed file holds the same line at 270, and the
runner finds it there by its text. The drawing script was then changed to
read the files as staged in the index, and seed 1 now draws a different set
from the committed tree (host_port.sv:179, fstore.sv:94, mac_rx.sv:81,
napier.lpf:263). The table keeps the rows as first drawn.

## Runs

| Time (UTC) | Run | Result |
|---|---|---|
| 15:55:23 | table written | 4 rows, status drawn |
| 15:57:54 | `tools/mutants.py run --record`, copies of the work tree | unit-egress failed on the unplanted copy, so M001 and M002 were not counted; M003 and M004 caught |
| 16:00:22 | the same with `MUTANTS_FROM=HEAD MUTANTS_WITH=tools/check_constraints.py` | all four caught, 150 s |
| 16:03:33 | `pytest tests/flow/test_mutants.py`, same copies | 9 passed in 172 s |
| 16:06:25 | the same with M004 pointed at the constraints check | 1 failed, 8 passed in 185 s |
| 16:13:59 | tests/flow/test_mutants.py and test_check_constraints.py after the last script changes | 22 passed in 183 s |

The first run failed for a reason outside the faults. The uncommitted
dispatch.sv imports a new dispatch_pkg that tests/unit/egress/run.sh does not
compile yet:

    %Error: rtl/core/egress/dispatch.sv:3:10: Import package not found: 'dispatch_pkg'

Every check now runs once on an unplanted copy before its rows count, and
this is the case it exists for. The second run took its copies from the
last commit.

| Row | Outcome | Seconds | What the check reported |
|---|---|---|---|
| M001 | caught | 14.4 | `ERROR 169374: cell 81 allocated while owned by frame 5474`, in the bench's phase after a core reset |
| M002 | caught | 19.1 | `traffic did not drain (0 to ingress, 0 to dispatch, 20 20 20 20 queued)` |
| M003 | caught | 50.8 | `reset in traffic done ... 11552 failures`, `$stop` at tree_walker_tb.sv:646 |
| M004 | caught | 0.1 | `napier.lpf is not what the pin plan generates` |

The three unplanted checks passed: unit-egress in 16.3 s, unit-walker in
41.5 s and pinplan in 0.1 s.

## The CI test fails on a survivor

A copy of the table with M004's check changed from pinplan to constraints
was given to the CI test through MUTANTS_TABLE. The constraints check
compares clocks and the device and does not read I/O standards, so the
fault passed it:

    E   AssertionError: M004 constraints/napier.lpf:263 io-type: constraints passes with the fault planted, see /work/main/build/mutants/work/M004/check.log
    1 failed, 8 passed in 185.22s (0:03:05)

The other outcomes of a row were run from a second scratch table through
`tools/mutants.py run`:

| Fault | Outcome |
|---|---|
| `FREQUENCY NET "tx_clk"` 125 to 62.5 MHz | caught by the constraints check: `napier.lpf:10: tx_clk at 62.5 MHz, the specification gives tx_clk 125 MHz` |
| Makefile `--speed 7` to `--speed 6` | caught by the constraints check: `DEVICE speed is 6, the specification names 7` |
| semicolon removed from fstore.sv:200 | no-build: `fstore.sv:201:7: syntax error, unexpected IDENTIFIER` |
| original text not in the file | gone |

## Constraints check

tools/check_constraints.py was written for the frequency and device faults.
It reads the clock table of the specification (Clocks and resets, Clocks)
and the device named in its opening section. It then requires every clock of
that table to carry exactly one frequency at the table's value, both in the
LPF and in the clock plan (clocks.csv and the clock pins of pins.csv), no
frequency on anything else, and the Makefile's DEVICE to name the same size,
package and speed. tests/flow/test_check_constraints.py passes the committed
tree and fails each of ten broken copies listed in
tests/cases/check_constraints/bad_inputs.csv, as well as a copy with the
specification's clock chapter missing (12 passed).

## Not done, and weaknesses

The pack test does not serve as the check for a device fault. It needs a
synthesis of the whole image, which does not fit in the four minutes of this
test, so the device setting is compared with the specification instead.

A fault in the LPF is caught by pinplan only because the LPF must equal
what the pin plan generates. The same fault made in pins.csv and carried
into a regenerated LPF meets the bank and standard rules of pinplan itself.

By default Verilator starts every register at zero, so a deleted reset to
zero is seen only by a testbench that resets the unit after it has run. The
egress and walker benches both do, and M001 was caught after the egress
bench's core reset.

The CI test runs its rows one at a time by default (MUTANTS_JOBS) to stay
within three cores. The walker Makefile compiles on one core and takes about
45 s for each of its two runs, about half of the 172 s. The four rows and
their three unplanted checks leave about one minute of the four-minute
budget on a shared machine.

The walker and MAC Makefiles under tests/unit do not create their build
folders, and Verilator cannot write into a missing parent folder. The copies
therefore get build/walker and build/mac made for them.

## M001 survived once

A clean CI run on commit 7668b71 found M001 (the reset of the free list's
tail deleted) no longer caught by the egress bench, after the bench was
reworked for the CPU path. The mutant is not equivalent: after a core reset
the sweep writes cells 0 to 511 at addresses 0 to 511 while the tail wraps
back to its old value, so the ring's tail no longer lies count entries past
its head, and after about 512 allocations a cell is handed out twice. The
post-reset traffic of the bench no longer ran long enough to see that. The
frame store now checks the ring invariant (tail = head + count) in
simulation on every cycle, and `tools/mutants.py run M001` reports it
caught by the egress bench again (20.3 s; the clean copy passes in 18.1 s).
