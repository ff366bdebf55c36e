#!/usr/bin/env bash
# power of every bench run on the synthesized netlist against the virus run
set -u

cd "$(dirname "$0")/.."
netlist=${POWER_NETLIST:-build/flow/results/ihp-sg13g2/dsc_chip/base/1_2_yosys.v}
out=${POWER_OUT:-build/xcheck/power}
run_limit=${POWER_RUN_TIMEOUT:-7200}
jobs=2
mkdir -p "$out"

fail() {
  echo "power_compare: $1"
  echo "POWER COMPARE FAIL"
  exit 1
}

for tool in verilator yosys sta python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
test -f "$netlist" || fail "missing netlist $netlist"
spef=${POWER_SPEF:-}
if [ -n "$spef" ]; then
  test -f "$spef" || fail "missing parasitics $spef"
fi
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

# bench runs, named as sign-off names them
python3 scripts/power_compare.py runs > "$out/runs.txt" || fail "cannot read the bench runs from design.json"
run_count=$(wc -l < "$out/runs.txt")
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# the memory models need the bench's package ahead of them
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
bench_packages=$(echo $bench_files | tr ' ' '\n' | grep "_pkg\.sv$" | tr '\n' ' ')
bench=$(echo $bench_files | tr ' ' '\n' | grep -v "_pkg\.sv$" | tr '\n' ' ')
rtl=$(python3 -c '
import json
files = json.load(open("design.json"))["files"]
files.sort(key=lambda name: not name.endswith("_pkg.sv"))
print(" ".join(files))')

# POWER_REUSE=1 keeps the activity and power of the last run and only
# compares again; POWER_REUSE=activity keeps the activity and runs the
# power analysis again
reuse=${POWER_REUSE:-0}
case "$reuse" in
  0|1|activity) ;;
  *) fail "POWER_REUSE is 0, 1 or activity, not $reuse" ;;
esac
if [ "$reuse" = 0 ]; then
  rm -rf "$out/rtl" "$out/netlist" "$out/saif" "$out/sta"
  mkdir -p "$out/saif" "$out/sta"

  # the simulation and the power analysis read one copy, in case the flow
  # writes a new netlist meanwhile
  cp "$netlist" "$out/netlist.v" || fail "cannot copy $netlist"
  netlist=$out/netlist.v

  # cell models from the typical Liberty, except the clock gate, whose cell
  # has no function there and is modelled in power_compare.sv
  yosys -q -l "$out/models.log" -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; write_verilog -noattr $out/cells.v" \
    > /dev/null || fail "yosys could not write the cell models"
  for cell in $(grep -h -o "^ *sg13g2_[A-Za-z0-9_]*" "$netlist" $rtl | tr -d ' ' | sort -u); do
    if ! grep -q "^module $cell(" "$out/cells.v" && ! grep -q "^module $cell " scripts/power_compare.sv; then
      fail "no model for $cell"
    fi
  done

  verilate() {
    local name=$1
    shift
    timeout 5400 verilator --binary --timing --timescale 1ns/1ps -j $jobs --threads 1 -Wno-fatal -Wno-lint -Wno-style \
      --top-module power_compare_top -Mdir "$out/$name" -o sim "$@" > "$out/$name.build.log" 2>&1 \
      || fail "Verilator build of the $name model failed, log in $out/$name.build.log"
  }

  # run on the RTL for the windows and the bench verdict
  verilate rtl $bench_packages $rtl tb/sram/*.v "$out/cells.v" scripts/power_compare.sv $bench
  while IFS=$'\t' read -r name plusargs; do
    log=$out/rtl.$name.log
    timeout "$run_limit" "$out/rtl/sim" $plusargs +period_ns=$period < /dev/null > "$log" 2>&1
    status=$?
    [ $status -eq 0 ] || fail "RTL run $name exited with $status, log in $log"
    python3 scripts/power_compare.py window "$log" > "$out/window.$name" || fail "RTL run $name gave no window"
  done < "$out/runs.txt"

  # netlist runs, traced over the window alone, two at a time
  # a flat netlist (the flow's final one) has no module hierarchy
  flat=""
  [ "${POWER_FLAT:-0}" = 1 ] && flat=+define+POWER_FLAT_NETLIST
  verilate netlist --trace-saif --trace-underscore $flat $bench_packages tb/sram/*.v "$out/cells.v" "$netlist" \
    scripts/power_compare.sv $bench
  while IFS=$'\t' read -r name plusargs; do
    read -r from_ns to_ns < "$out/window.$name"
    timeout "$run_limit" "$out/netlist/sim" $plusargs +period_ns=$period +power_from_ns=$from_ns \
      +power_to_ns=$to_ns +power_saif=$out/saif/$name.raw.saif < /dev/null > "$out/netlist.$name.log" 2>&1 &
    while [ "$(jobs -r | wc -l)" -ge $jobs ]; do
      sleep 5
    done
  done < "$out/runs.txt"
  wait

  while IFS=$'\t' read -r name plusargs; do
    log=$out/netlist.$name.log
    read -r from_ns to_ns < "$out/window.$name"
    grep -q "^POWER trace to" "$log" || fail "netlist run $name did not reach the end of its window, log in $log"
    start=$(sed -n 's/^POWER window \([^ ]*\) .*/\1/p' "$log")
    [ -n "$start" ] || fail "netlist run $name was never busy, log in $log"
    python3 -c "import sys; sys.exit(abs($start - $from_ns) > 0.01)" \
      || fail "netlist run $name became busy at $start, the RTL at $from_ns"
    if grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
      fail "netlist run $name failed inside its window, log in $log"
    fi
    python3 scripts/power_compare.py trim "$out/saif/$name.raw.saif" "$out/saif/$name.saif" "$from_ns" "$to_ns" \
      || fail "cannot trim the activity of $name"
    rm -f "$out/saif/$name.raw.saif"
  done < "$out/runs.txt"
fi

if [ "$reuse" != 1 ]; then
  netlist=$out/netlist.v
  test -f "$netlist" || fail "no netlist copy in $out; run without POWER_REUSE"
  rm -rf "$out/sta"
  mkdir -p "$out/sta"
  sta_netlist=$netlist
  sta_spef=$spef
  sta_sdc=flow/constraints/dsc_chip.sdc
  saif_dir=$out/saif
  # OpenSTA's SAIF reader takes no '/' or backslash in a name, and a flat
  # netlist names its cells by their paths: the analysis reads plain names
  if [ "${POWER_FLAT:-0}" = 1 ]; then
    rm -rf "$out/plain"
    mkdir -p "$out/plain/saif"
    python3 scripts/power_names.py netlist "$netlist" "$out/plain/netlist.v" "$out/plain/names.tsv" \
      || fail "cannot make the netlist's names plain"
    sta_netlist=$out/plain/netlist.v
    sta_sdc=scripts/power_compare_flat.sdc
    saif_dir=$out/plain/saif
    while IFS=$'\t' read -r name plusargs; do
      python3 scripts/power_names.py saif "$out/saif/$name.saif" "$saif_dir/$name.saif" "$out/plain/names.tsv" \
        || fail "cannot make the names of $name's activity plain"
    done < "$out/runs.txt"
    if [ -n "$spef" ]; then
      python3 scripts/power_names.py spef "$spef" "$out/plain/parasitics.spef" "$out/plain/names.tsv" \
        || fail "cannot make the names of $spef plain"
      sta_spef=$out/plain/parasitics.spef
    fi
  fi

  # power at the typical corner, every run in one session
  POWER_NETLIST=$sta_netlist POWER_SPEF=$sta_spef POWER_SDC=$sta_sdc POWER_SAIF_DIR=$saif_dir \
    POWER_RUNS="$(cut -f1 "$out/runs.txt" | tr '\n' ' ')" POWER_DIR=$out \
    POWER_SCOPE=power_compare_top/bench/dut SIGNOFF_MODE=func \
    timeout 7200 sta -no_init -no_splash -exit scripts/power_compare.tcl > "$out/sta.log" 2>&1 \
    || fail "OpenSTA failed, log in $out/sta.log"
  if [ -n "$spef" ]; then
    grep -q "^parasitics: $sta_spef" "$out/sta.log" || fail "OpenSTA did not read $sta_spef, log in $out/sta.log"
    # the netlist without physical cells lacks the antenna diodes that the
    # extraction names; any other warning on it, or an error, stops the comparison
    grep "^Error\|^Warning.* $sta_spef line " "$out/sta.log" | grep -v "^Warning 16[45][08]: .* \(instance\|net\) ANTENNA_[0-9]*\(:A\)\? not found\.$" \
      > "$out/sta.warnings"
    [ -s "$out/sta.warnings" ] && fail "OpenSTA warned on more than the missing antenna cells, see $out/sta.warnings"
  fi
fi

# table against the run that must draw the most
virus=${POWER_VIRUS:-test=workload}
rm -f "$out/results.txt"
while IFS=$'\t' read -r name plusargs; do
  test -f "$out/window.$name" || fail "no window for $name"
  read -r from_ns to_ns < "$out/window.$name"
  result=$(python3 scripts/power_compare.py power "$out/sta/$name.log") || fail "no power for $name"
  echo "$name $(python3 -c "print(($to_ns - $from_ns) / 1000.0)") $result" >> "$out/results.txt"
done < "$out/runs.txt"
python3 scripts/power_compare.py compare "$out/results.txt" "$virus" "$run_count"
