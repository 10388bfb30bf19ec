#!/bin/sh
# usage: run.sh [run_us] [plant_us]; the image with the core netlist in Icarus, four-state
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
run_us=${1:-40}
plant_us=${2:-0}
build=build/fourstate
netlist=build/netlist/napier_core_netlist.v

[ -f "$netlist" ] || { echo "fourstate: $netlist missing, run make netlist" >&2; exit 1; }

sources=$(make -s --no-print-directory -f syn/files.mk -f - print <<'MK'
print:
	@echo $(TECH_SIM) $(RTL_MEM) $(RTL_MAC) $(RTL_TOP) sim/ecp5_models.sv
MK
)

# the core rtl and its packages do not parse in Icarus 13, so the core is its yosys netlist


key=$( (iverilog -V 2>&1 | head -1; cat tb/fourstate/tb_fourstate.sv $sources $netlist) | sha256sum | cut -c1-16)
image=$build/image-$key.vvp
if [ ! -f "$image" ]; then
  iverilog -g2012 -o "$image.tmp" -s tb_fourstate tb/fourstate/tb_fourstate.sv $sources $netlist \
    > $build/compile.log 2>&1 || { tail -40 $build/compile.log >&2; exit 1; }
  mv "$image.tmp" "$image"
fi

log=$build/run-$run_us-$plant_us.log
vvp -n "$image" +run_us=$run_us +plant_us=$plant_us > "$log" 2>&1 || true
grep "^FOURSTATE" "$log"
grep -q "^FOURSTATE PASS" "$log"
