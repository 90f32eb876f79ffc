#!/bin/sh
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan_shift
database=${1:-$root/build/uppingham/6_final.odb}
work=${BUILD_DIR:-$(dirname "$database")}/scan_shift
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$work"

fail() {
  echo "$1"
  echo "FAIL"
  exit 1
}

# INPUTS AND TOOLS
[ -f "$database" ] || fail "no database $database"
[ -d "$liberty" ] || fail "no Liberty folder $liberty"
for tool in openroad verilator python3 make timeout; do
  command -v $tool > /dev/null 2>&1 || fail "no $tool on the path"
done
for file in chains.py cells.py netlist.tcl scan_shift_tb.sv; do
  [ -f "$here/$file" ] || fail "no $here/$file"
done
rm -f "$work/netlist.v" "$work/chains.txt" "$work/cells.v" "$work/sim.log"

# NETLIST
SCAN_DATABASE=$database SCAN_NETLIST=$work/netlist.v \
  timeout 300 openroad -no_init -exit "$here/netlist.tcl" > "$work/netlist.log" 2>&1
[ -s "$work/netlist.v" ] || fail "write_verilog failed, see $work/netlist.log"

# CHAINS IN THE DATABASE
timeout 300 openroad -no_init -exit -python "$here/chains.py" "$database" "$work/chains.txt" \
  > "$work/chains.log" 2>&1
trace=$?
grep '^chains:' "$work/chains.log"
[ -s "$work/chains.txt" ] || fail "chain trace failed, see $work/chains.log"

# CELL MODELS
python3 "$here/cells.py" "$work/netlist.v" "$liberty" "$work/cells.v" \
  "$root/sim/macros" "$root/sim/cells" || fail "cell models incomplete"

# BUILD
# The C++ is compiled without optimization because the flat netlist gives about 50 MB of it,
# and the shift itself takes a few seconds even so.
rm -rf "$work/obj"
timeout 900 verilator --binary --timing -j 4 --threads 1 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_shift_tb --Mdir "$work/obj" -o scan_shift \
  "$here/scan_shift_tb.sv" "$work/cells.v" \
  "$root"/sim/macros/*.sv "$root"/sim/cells/*.sv \
  "$work/netlist.v" > "$work/verilate.log" 2>&1
[ -x "$work/obj/scan_shift" ] || fail "Verilator build failed, see $work/verilate.log"

# SHIFT
timeout 300 "$work/obj/scan_shift" +chains="$work/chains.txt" > "$work/sim.log" 2>&1
grep -v '^- \|^ *-' "$work/sim.log" | grep -v '^PASS$\|^FAIL$'
if [ $trace -eq 0 ] && tail -n 20 "$work/sim.log" | grep -q '^PASS$'; then
  echo "PASS"
  exit 0
fi
[ $trace -eq 0 ] || echo "the chains in the database are broken"
echo "FAIL"
exit 1
