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

## Draw over the remark, byte counter and receive delay change

The change that added the DSCP remark action, the rule byte counters and
the receive delay registers starts after commit 60a9815. Its lines were
drawn on their own, after the checks of the new files were set.

### Checks of the new files

Before the draw, egress_rewrite.sv and rx_delay.sv fell to the top-short
check, whose mixed traffic neither remarks a frame nor writes a delay
register. Four checks were added to tools/mutants.py.

| File | Check | Cases |
|---|---|---|
| rtl/core/egress/egress_rewrite.sv | unit-rewrite | rewrite unit seeds 1 to 3, then egress unit seed 1 |
| rtl/top/rx_delay.sv, rtl/top/rgmii_io.sv | top-rx-delay | one port moved under traffic, a target changed mid-move, a core reset with two ports moved |
| rtl/mac/mac_rx.sv, rtl/mac/rgmii_mac_port.sv | mac-rx-delay | `test_mac_port[100]`, then the cases of top-rx-delay |
| rtl/core/lookup/lookup_merge.sv | top-remark | `test_remark_kinds`, `test_remark_held_behind_cpu`, `test_remark_line_rate` |

rtl/core/stats/stats.sv stays with unit-stats, whose bench covers the byte
counters, the clear and a core reset. The MAC unit bench ties its receive
hold low, so the hold logic of the MAC is seen only by the top-level cases.
The lookup unit bench does not build on this commit (its testbench lacks
the new `disp_rewrite` and `disp_remark_plain` ports), so lookup_merge.sv
goes to the remark cases. Checks that run top-level cases now share the
top lock, because they share the simulator cache and its run folders.

Each new check was seen to fail on a planted copy. mac-rx-delay and
top-remark, which no draw reached, were run from a scratch table with
`MUTANTS_TABLE` and `MUTANTS_FROM=HEAD`.

| Fault | Check | Outcome |
|---|---|---|
| mac_rx.sv:83 `link <= ~(1'b0)` under the hold | mac-rx-delay | caught: `assert 0 in [1, 1, 1, 1, 1]` (the link bit never read down during the move) |
| the same | unit-mac | survived, 1 passed in 40.6 s |
| lookup_merge.sv:310 `disp_rewrite.dscp <= '0` | top-remark | caught: `tx port 0: 7 frames, model 7, first difference at frame 0` |

### Draws

    tools/mutants.py draw --seed 2 --rtl 4 --flow 1 --since 60a9815
    tools/mutants.py draw --seed 3 --rtl 2 --since 60a9815
    tools/mutants.py draw --seed 4 --rtl 1 --since 60a9815

The pool since 60a9815 held 259 RTL lines in 12 files (egress_rewrite.sv
86, stats.sv 60, rx_delay.sv 45) and 4 flow lines in napier.lpf and
pins.csv. Each draw was committed before any of its rows ran: seed 2 at
10:59:12 UTC (SHA-256 e336eab7ba6e6bb3…), seed 3 at 11:04:14 and seed 4 at
11:05:50. Seeds 3 and 4 replace the three rows found equivalent.

| Row | Line | Operator | Fault | Check | Status |
|---|---|---|---|---|---|
| M005 | rx_delay.sv:90 | reset-delete | hold counter keeps its value through reset | top-rx-delay | equivalent |
| M006 | egress_rewrite.sv:249 | const-inc | tx_eop resets to 1 | unit-rewrite | equivalent |
| M007 | rx_delay.sv:22 | const-dec | a tap step 11 core cycles long instead of 12 | top-rx-delay | caught |
| M008 | stats.sv:39 | reset-delete | sweep address keeps its value through reset | unit-stats | caught |
| M009 | napier.lpf:404 | io-type | button_n set to LVCMOS25 | pinplan | caught |
| M010 | stats.sv:97 | reset-delete | pair read flag keeps its value through reset | unit-stats | equivalent |
| M011 | egress_rewrite.sv:51 | if-not | FCS difference matrix takes the term of byte 25 at every other offset | unit-rewrite | caught |
| M012 | stats.sv:78 | const-inc | global and port counter reads decoded as misses | unit-stats | caught |

### Runs

All rows ran with `MUTANTS_FROM=HEAD tools/mutants.py run --record --jobs 2`.
The clean copies passed: top-rx-delay in 87.9 s, unit-rewrite in 54.9 s,
unit-stats in 25.2 s and pinplan in 0.1 s.

| Row | Outcome | Seconds | What the check reported |
|---|---|---|---|
| M005 | survived | 90.3 | 3 passed |
| M006 | survived | 58.0 | 4 passed |
| M007 | caught | 95.6 | `assert 220000 >= ((12 * 20000) - 1000)`, steps 11 core cycles apart |
| M008 | caught | 29.2 | `ERROR 128594: read during the sweep: 0xffffffffffffffff` after the bench's core reset |
| M009 | caught | 0.1 | `napier.lpf is not what the pin plan generates` |
| M010 | survived | 19.3 | 1 passed |
| M011 | caught | 9.2 | `ERROR frame 8 (byte 75 flipped, tag 0, kind 2, dscp 47, length 89): byte 85 differs` |
| M012 | caught | 24.5 | `ERROR 2262: read of 0x002c gave 0x000000000, outside 0x000000001 to 0x00000000e` |

The three survivors are equivalent, and their arguments are in the table.
Each deletes or changes the reset value of a register that is always
written before it is read. The hold counter of rx_delay.sv is loaded with
zero in IDLE, the reset state, and read only in states entered through a
state that also zeroes it. tx_eop of the rewrite stage is read only with
tx_wr, which stays low until the edge that loads tx_eop from the stage. The
pair flag of stats.sv is read only with read_pending, which a read request
sets on the edge that loads the flag. No row failed to build and no line
was gone.

The CI test passed with the new rows:

    MUTANTS_JOBS=2 python3 -m pytest -q tests/flow/test_mutants.py
    19 passed in 227.57s (0:03:47)
    python3 -m pytest -q tests/flow/test_mutants.py
    19 passed in 410.17s (0:06:50)

The second run is the one CI makes, with one copy at a time on one worker.
The nine live rows and six unplanted checks take 410 s, against 185 s for
the first four rows. About half of the increase is the two builds of the
top-level simulator for top-rx-delay (about 65 s each on three cores).

### Not covered

The new constraint settings in constraints/io_settings.csv are outside the
flow pool, so no draw reaches them, and the flow lines new since 60a9815
are only two LPF and two pin plan lines. Rows on lookup files other than
lookup_merge.sv name unit-lookup, which failed on an unplanted copy when this
draw was made and passes since its testbench takes the new ports (full
`make test` on 2d61046, test_lookup_unit passed). reorder.sv, np_pkg.sv and
napier_core.sv stay with top-short, whose traffic remarks no frame, so a
row on their remark lines would survive there.
