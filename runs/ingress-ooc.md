# Ingress unit out of context

The ingress unit (ingress_top with the ECP5 tw_ram_sdp) was synthesized and
placed alone on the LFE5U-85F-7 in CABGA554 against the 67 MHz target of the
core clock:

    yosys: read_slang -DSYNTHESIS ...; synth_ecp5 -nowidelut -top ingress_top
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 67 --seed N

The flow is `syn/ooc/ingress/run.sh 1 2 3`, with its output in
build/ingress/ooc.

## Runs

| Run | Change | Seed | Fmax (MHz) | Worst path |
|---|---|---|---|---|
| 1 | first version | 1 | 84.15 | parser vlan_1 to l4_2, 11.88 ns |
| 2 | header limits found in parse stage one | 1 | 88.25 | parser l3_1[0] to l4_2, 11.33 ns |
| 3 | IPv4 and IPv6 fits checked side by side | 1 | 108.38 | sequence table output to its write data, 9.23 ns |
| 3 | | 2 | 107.16 | parser vlan_1 to l4_2, 9.33 ns |
| 3 | | 3 | 107.77 | sequence table output to its write data, 9.28 ns |
| 4 | abort head and cell count as ports | 1 | 105.31 | parser vlan_1 to l4_2, 9.50 ns |
| 4 | | 2 | 101.53 | sequence table output to its write data, 9.85 ns |
| 4 | | 3 | 107.30 | sequence table output to its write data, 9.32 ns |

Run 1 met the target, but its worst path ran through three carry chains in
parse stage two: the header end (offset plus 4 x IHL), the end of the ports
after it and the compare with the frame length, 5.07 ns of logic and 6.82 ns
of routing. Run 2 moved the frame-length arithmetic into stage one, which
now registers the largest header end that fits, so stage two compares five
bits. The IPv4 check and the port test were still in series. Run 3 tests the
ports and the TCP flags byte for both header kinds in parallel and selects
the result with the IPv4 check.

Run 4 is the version in the repository. It adds fs_abort_head and
fs_abort_cells, which the frame store uses to free an abandoned frame. Its
worst path (seed 2) starts at the block RAM of the sequence table:

    Info:   clk-to-q  5.05  5.05 Source tagger.sequence_table.mem.0.0.DOB0
    Info:      setup  0.20  9.85 Source tagger.sequence_table.mem.0.3.DIA1
    Info: 6.58 ns logic, 3.27 ns routing
    Info: Max frequency for clock 'clk': 101.53 MHz (PASS at 67.00 MHz)

It is the read value plus one, written back in the next cycle, and the EBR
clock-to-output time is 5.05 ns of it. On seed 1 the parse stage two path
(802.1Q flag to the L4 test) is worst at 9.50 ns, 3.07 ns of it logic.

## Utilisation (run 4)

| Resource | Used |
|---|---|
| LUT4 (yosys) | 2,180 |
| CCU2C | 57 |
| TRELLIS_COMB (nextpnr) | 2,950 |
| TRELLIS_FF | 2,991 |
| TRELLIS_RAMW (context queue) | 99 |
| DP16KD (sequence table) | 4 |

The four-entry context queue is mapped to distributed RAM by yosys.

## Not covered

Out of context, nextpnr times no path that starts or ends at a port of the
unit, and the receive arbiter reaches rx_rd and the beat register from the
receive flags through several levels of logic. To bound these paths, a
harness that puts one register on every input and output of the unit was
placed the same way (build/ingress/harness, seed 1, not kept in the
repository). On the run 3 version it reached 100.64 MHz with its worst path
from the rx_link_up register to the arbiter's beat_length register (9.94 ns,
2.12 ns logic, 7.81 ns routing, eight LUT levels). On run 4 it reached
102.55 MHz with an internal parser path as the worst (9.75 ns), so no path
through a port register was longer. The paths in the full image depend on
where the bridges and the lookup unit are placed and are not checked here.
Hold was not reported by these runs.
