# napier-np

A pre-silicon prototype of a network processor's classification and
path-dispatch slice on an ECP5 LFE5U-85F-7 in the CABGA554 package. Four
gigabit RGMII ports feed a core that parses each frame, looks it up in two
tree walkers and two hash probes, and sends it down exactly one path: bypass
to an egress port, to the CPU (a host behind a USB FIFO bridge), or drop.
Order within a flow is restored at egress. The core is written in ASIC style
behind technology wrappers and runs on one 50 MHz clock.

The specification is doc/spec.rst, the pins, messages, registers and table
formats are in doc/interface.rst, and the review table is
doc/design_review.rst.

## Test command

    make test

This runs `tests/run.py`, which runs pytest over `tests/` and `host/tests/`
and closes with a line `N passed, N failed`. A skipped test counts as failed.
`.ci/run` installs what the tests need and calls the same command.

## Layout

| Folder | Contents |
|---|---|
| rtl/core | the slice core: ingress, lookup, tree walker, dispatch and egress, host port, statistics |
| rtl/mac | RGMII MAC with receive and transmit speed bridges |
| rtl/top | FPGA top level, clocks and resets, RGMII I/O cells, USB FIFO bridge |
| rtl/tech | technology wrappers, behavioural (`behav`) and ECP5 (`ecp5`) |
| sim | simulation models of the ECP5 primitives used by the top level |
| constraints | pin plan inputs and the generated LPF |
| model | the bit-exact Python reference model (`npmodel`) |
| host | the host library, rule compiler and linear matcher (`nphost`) |
| formal | the Rumur models of the order protocol (`make model`, outside CI) |
| syn | synthesis file lists and out-of-context flows |
| tools | pin plan generator and checker, flow stage runner, place-and-route summary |
| tests | pytest suites, unit testbenches, top-level testbench driver, test inputs in tests/cases |
| runs | records of runs that decided something |

## Flows

| Target | What it does |
|---|---|
| `make test` | the CI suite |
| `make lint` | Verilator lint of the whole image with the simulation models |
| `make synth` | Yosys synthesis of the image (`synth_ecp5`) |
| `make pack` | nextpnr-ecp5 packing for the device |
| `make pnr` | place and route on four seeds side by side, then a summary |
| `make model` | the Rumur order-protocol models |

Stages are redone when the content of their inputs changes. `build/` holds
every result and is not committed.

## Status

Figures come from commit STATUS_COMMIT unless a row names another run.

### Met

### Open

## Known issues
