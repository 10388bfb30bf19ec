#!/bin/sh
# usage: build.sh [overlay folder]; prints the path of the simulator
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
overlay=${1:-${TBTOP_OVERLAY:-}}

sources=$(make -s --no-print-directory -f syn/files.mk -f - print <<'MK'
print:
	@echo $(RTL_SIM)
MK
)

tb_sources="tests/unit/sdram/sdram_model.sv tb/top/mdio_phy.sv tb/top/tb_top.sv tb/top/tb_main.cpp"
tb_sources="$tb_sources tb/top/core_recorder.sv tb/top/core_backdoor.sv"

# files of the overlay folder stand in for the RTL and testbench files of the same name
overlaid() {
  for file in "$@"; do
    name=$(basename "$file")
    if [ -n "$overlay" ] && [ -f "$overlay/$name" ]; then
      echo "overlay: $overlay/$name replaces $file" >&2
      echo "$overlay/$name"
    else
      echo "$file"
    fi
  done
}
sources=$(overlaid $sources)
tb_sources=$(overlaid $tb_sources)

# line coverage goes into a build of its own
coverage=""
[ -n "${TBTOP_COVERAGE:-}" ] && coverage="--coverage-line -CFLAGS -DTB_COVERAGE"

tb="$tb_sources tb/top/build.sh"
tb="$tb tb/equiv/core_ports.py"
# one build at a time, since test workers ask for the same simulator together
mkdir -p "$root/build/tbtop"
exec 9>"$root/build/tbtop/build.lock"
flock 9

key=$( (verilator --version; echo "$coverage"; cat $sources $tb) | sha256sum | cut -c1-16)
build=$root/build/tbtop/obj-$key

if [ ! -x "$build/Vtb_top" ]; then
  mkdir -p "$build"
  # the recorder is bound to the core ports of this build
  core=$(for file in $sources; do case $file in */napier_core.sv) echo "$file";; esac; done)
  ${PYTHON:-python3} tb/equiv/core_ports.py --rtl "$core" --bind "$build/core_bind.sv"
  tb_sources="$tb_sources $build/core_bind.sv"
  verilator --cc --exe --build --timing -O3 -j 3 --top-module tb_top --timescale 1ns/1ps $coverage \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -CFLAGS "-O2 -std=c++17" -Mdir "$build" -o Vtb_top \
    $sources $tb_sources > "$build/verilate.log" 2>&1 \
    || { tail -40 "$build/verilate.log" >&2; exit 1; }
fi
echo "$build/Vtb_top"
