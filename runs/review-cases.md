# Directed cases from the second review

## S6, a commit that reuses a rule number

`tests/top/test_review_cases.py::test_commit_reuses_rule_numbers` sends 1,500
minimum frames on each port while 40 transactions alternate between two rule
sets. In one set rules 7, 9, 11 and 13 bypass the frames of ports 0 to 3; in
the other the same numbers are drops for other L4 ports and rules 8, 10, 12
and 14 take the frames. Each transaction writes its action words first, so a
packet still in the merge when the writes start would read a new action word
with an old tree result. The checker compares every packet with the model at
the generation the packet reports.

| Design | Result |
|---|---|
| as committed | pass, generation moved 40 times, no packet failed |
| drain ends when the walkers are idle (planted in lookup_window.sv through the testbench overlay) | fail: the action table is read and written at one address in the same cycle, 234.8 us into the run |

The planted copy shows the race that the review described: a packet whose
walk had finished read the action table while the window was already
writing it. The run that passed and the planted run used the same seed.
