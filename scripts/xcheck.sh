#!/usr/bin/env bash
# four-state reset check of dsc_chip in Icarus
set -u

cd "$(dirname "$0")/.."

# RTL_ROOT may name another tree that holds rtl/, and XCHECK_NETLIST a
# synthesized netlist to check in place of the RTL
rtl_root=$(cd "${RTL_ROOT:-.}" && pwd)
netlist=${XCHECK_NETLIST:-}
out=${XCHECK_OUT:-build/xcheck}
mkdir -p "$out"

fail() {
  echo "xcheck: $1"
  echo "XCHECK FAIL"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# kit cell models, read in place
stdcell=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
io=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog
models="$stdcell/sg13g2_udp.v $stdcell/sg13g2_stdcell.v $io/sg13g2_io.v"
for model in $models tb/sram/*.v; do
  test -f "$model" || fail "missing $model"
done

# netlist, or the RTL with its package first
if [ -n "$netlist" ]; then
  design=$netlist
  defines=-DXCHECK_NETLIST
  time_limit=${XCHECK_TIMEOUT:-3600}
else
  design=$(python3 - "$rtl_root" << 'EOF'
import json, os, sys
files = json.load(open("design.json"))["files"]
files.sort(key=lambda name: not name.endswith("_pkg.sv"))
print(" ".join(os.path.join(sys.argv[1], name) for name in files))
EOF
) || fail "cannot read the file list from design.json"
  defines=
  time_limit=${XCHECK_TIMEOUT:-1200}
fi
for file in $design; do
  test -f "$file" || fail "missing $file"
done
echo "xcheck: ${netlist:-RTL in $rtl_root}"

# compile
start=$SECONDS
iverilog -g2012 $defines -s xcheck_tb -o "$out/xcheck.vvp" tb/xcheck_tb.sv $design tb/sram/*.v $models > "$out/compile.log" 2>&1
status=$?
echo "xcheck: compiled in $((SECONDS - start)) s"

# two kinds of Icarus notice are harmless here. The kit's specify blocks are
# not simulated, and a constant select in an always_* block only widens its
# sensitivity. Any other notice may change behaviour and fails the check
unexpected=$(grep -v -e "sorry: ifnone with an edge-sensitive path" \
                     -e "sorry: constant selects in always_\* processes" "$out/compile.log")
if [ $status -ne 0 ] || [ -n "$unexpected" ]; then
  echo "$unexpected" | head -40
  fail "compile failed (exit $status), log in $out/compile.log"
fi

# simulate
start=$SECONDS
timeout "$time_limit" vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
status=$?
echo "xcheck: simulated in $((SECONDS - start)) s"
grep "^XCHECK" "$out/run.log"
if [ $status -eq 124 ]; then
  fail "simulation timed out after $time_limit s"
fi
if [ $status -ne 0 ]; then
  fail "vvp exited with $status, log in $out/run.log"
fi
if grep -q -i -e "^ERROR" -e "^FATAL" "$out/run.log"; then
  grep -i -e "^ERROR" -e "^FATAL" "$out/run.log" | head -10
  fail "simulation reported errors"
fi
if ! grep -q "^XCHECK checking from" "$out/run.log" || [ "$(tail -n 2 "$out/run.log" | grep -c '^XCHECK PASS')" -ne 1 ] \
   || grep -q "^XCHECK FAIL" "$out/run.log"; then
  echo "xcheck: log in $out/run.log"
  exit 1
fi
exit 0
