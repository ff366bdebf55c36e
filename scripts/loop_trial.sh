#!/usr/bin/env bash
# usage: scripts/loop_trial.sh [OUTPUT_FOLDER]
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/loop_trial}

for tool in yosys openroad; do
  command -v $tool >/dev/null || { echo "loop trial: $tool not found" >&2; exit 2; }
done
for name in FLOW_HOME PDK_ROOT; do
  [ -n "${!name:-}" ] || { echo "loop trial: $name is not set" >&2; exit 2; }
done

mkdir -p "$out"
rm -f "$out"/{loop.v,synth.log,timing.log,synth_stat.txt,abc.constr}
out=$(cd "$out" && pwd)
cd "$root"

export LOOP_TRIAL_DIR=$out
export LOOP_TRIAL_FILES="rtl/dsc_pkg.sv rtl/dsc_quant.sv rtl/dsc_quantizer.sv rtl/dsc_round.sv
  rtl/dsc_midpoint.sv rtl/dsc_mode_budget.sv rtl/dsc_mode_decision.sv
  rtl/dsc_mode_select.sv rtl/dsc_fallback_select.sv rtl/dsc_history_select.sv
  rtl/dsc_color_error.sv rtl/dsc_mmap_setup.sv rtl/dsc_mmap_start.sv rtl/dsc_mmap_step.sv
  rtl/dsc_mmap_last.sv rtl/dsc_rate_control.sv rtl/dsc_ich.sv rtl/dsc_best_entry.sv
  rtl/dsc_best_merge.sv scripts/loop_trial.sv"

yosys -m slang -c scripts/loop_trial_synth.tcl > "$out/synth.log" 2>&1 \
  || { echo "loop trial: synthesis failed, see $out/synth.log" >&2; exit 1; }
OMP_NUM_THREADS=1 openroad -exit -no_init -threads 1 scripts/loop_trial_timing.tcl > "$out/timing.log" 2>&1
status=$?

grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$" "$out/synth_stat.txt" | tail -1
grep -E "^loop trial: " "$out/timing.log" \
  || { echo "loop trial: no result in $out/timing.log" >&2; exit 1; }
exit $status
