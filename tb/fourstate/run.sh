#!/bin/sh
# usage: run.sh [run_us] [plant_us]; the image with the core netlist in Icarus, four-state
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
run_us=${1:-40}
plant_us=${2:-0}
build=build/fourstate
netlist=build/netlist/napier_core_mapped.v

[ -f "$netlist" ] || { echo "fourstate: $netlist missing, run make netlist-mapped" >&2; exit 1; }
mkdir -p $build

sources=$(make -s --no-print-directory -f syn/files.mk -f - print <<'MK'
print:
	@echo $(TECH_SIM) $(RTL_MEM) $(RTL_MAC) $(RTL_TOP) sim/ecp5_models.sv
MK
)

# the core rtl and its packages do not parse in Icarus 13, so the core is the image's netlist of
# it, with yosys's cell models read in place
datdir=$(yosys-config --datdir)
models="$datdir/ecp5/common_sim.vh $datdir/ecp5/ccu2c_sim.vh sim/ecp5_ram_models.sv"
${PYTHON:-python3} tb/fourstate/unknown_start.py $netlist $build/unknown_start.v

key=$( (iverilog -V 2>&1 | head -1; cat tb/fourstate/tb_fourstate.sv $sources $models $netlist $build/unknown_start.v) | sha256sum | cut -c1-16)
image=$build/image-$key.vvp
if [ ! -f "$image" ]; then
  iverilog -g2012 -DNO_INCLUDES -o "$image.tmp" -s tb_fourstate -s fourstate_unknown_start \
    tb/fourstate/tb_fourstate.sv $sources $models $netlist $build/unknown_start.v \
    > $build/compile.log 2>&1 || { tail -40 $build/compile.log >&2; exit 1; }
  mv "$image.tmp" "$image"
fi

log=$build/run-$run_us-$plant_us.log
vvp -n "$image" +run_us=$run_us +plant_us=$plant_us > "$log" 2>&1 || true
grep "^FOURSTATE" "$log"
grep -q "^FOURSTATE PASS" "$log"
