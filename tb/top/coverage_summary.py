import os
import re
import sys

# verilator_coverage --annotate marks each line with coverage points by its count,
# with a leading % where the count is below the minimum
MARK = re.compile(r"^([ %~+-])(\d+)\s")
TESTBENCH = {"tb_top.sv", "ecp5_models.sv", "sdram_model.sv", "mdio_phy.sv", "core_recorder.sv", "core_bind.sv",
             "core_backdoor.sv"}


def summarize(folder):
    rows = []
    for path, _, names in os.walk(folder):
        for name in names:
            full = os.path.join(path, name)
            relative = os.path.relpath(full, folder)
            if name in TESTBENCH:
                continue
            hit = total = 0
            with open(full, errors="replace") as file:
                for line in file:
                    match = MARK.match(line)
                    if match:
                        total += 1
                        hit += match.group(1) != "%"
            if total:
                rows.append((relative, hit, total))
    if not rows:
        print(f"no annotated RTL files under {folder}")
        sys.exit(1)
    for relative, hit, total in sorted(rows):
        print(f"{100 * hit / total:6.1f}%  {hit:5d} of {total:5d}  {relative}")
    hit = sum(row[1] for row in rows)
    total = sum(row[2] for row in rows)
    print(f"{100 * hit / total:6.1f}%  {hit:5d} of {total:5d}  all RTL lines with coverage points")


if __name__ == "__main__":
    summarize(sys.argv[1])
