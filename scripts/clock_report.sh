#!/usr/bin/env bash
# usage: scripts/clock_report.sh DATABASE [OUTPUT_FOLDER]
# SPEF_DIR holds one SPEF a corner (slow*.spef, typ*.spef, fast*.spef); a
# routed database is timed only with these
# CLOCK_CORNERS narrows the corners (default: slow typ fast)
# CLOCK_TRIAL_EDITS names a clock edits file of the change stage
# (flow/eco_clock.tcl): the report then reads a trial of those edits
# on the database, the changed nets on the placement estimate
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:?usage: scripts/clock_report.sh DATABASE [OUTPUT_FOLDER]}
out=${2:-$root/build/clock_report}
corners=${CLOCK_CORNERS:-slow typ fast}

for tool in openroad make; do
  command -v $tool >/dev/null || { echo "clock report: $tool not found" >&2; exit 2; }
done
for name in FLOW_HOME PDK_ROOT; do
  [ -n "${!name:-}" ] || { echo "clock report: $name is not set" >&2; exit 2; }
done
[ -r "$database" ] || { echo "clock report: cannot read $database" >&2; exit 2; }
database=$(cd "$(dirname "$database")" && pwd)/$(basename "$database")

# the macro views come from the flow's own configuration
flow_value() {
  make --no-print-directory -s -f - print DESIGN_CONFIG="$root/flow/config.mk" <<EOF
include $root/flow/config.mk
print:
	@echo \$($1)
EOF
}
macro_lefs=$(flow_value ADDITIONAL_LEFS) || exit 2
[ -n "$macro_lefs" ] || { echo "clock report: flow/config.mk names no macro LEF" >&2; exit 2; }

mkdir -p "$out"
rm -f "$out"/summary.tsv "$out"/{slow,typ,fast}.{log,tsv,sinks.tsv,spef}
cd "$root"

# one session a corner, because a generated clock's latency mixes the
# corners when several are loaded
status=0
for corner in $corners; do
  case $corner in
    slow) libs=$(flow_value ADDITIONAL_SLOW_LIBS) ;;
    typ) libs=$(flow_value ADDITIONAL_TYP_LIBS) ;;
    fast) libs=$(flow_value ADDITIONAL_FAST_LIBS) ;;
    *) echo "clock report: unknown corner $corner" >&2; exit 2 ;;
  esac
  if [ -z "$libs" ]; then
    echo "clock report: flow/config.mk names no $corner macro Liberty" >&2
    exit 2
  fi

  spef=
  if [ -n "${SPEF_DIR:-}" ]; then
    matches=("$SPEF_DIR"/$corner*.spef)
    if [ ${#matches[@]} -ne 1 ] || [ ! -r "${matches[0]}" ]; then
      echo "clock report: expected one $corner*.spef in $SPEF_DIR" >&2
      exit 2
    fi
    spef=${matches[0]}
  fi

  CLOCK_CORNER=$corner CLOCK_OUT=$out CLOCK_ODB=$database CLOCK_SPEF=$spef \
    CLOCK_MACRO_LEFS="$macro_lefs" CLOCK_MACRO_LIBS="$libs" \
    CLOCK_SDC=$root/flow/constraints/dsc_chip.sdc CONSTRAINTS_DIR=$root/flow/constraints \
    SIGNOFF_MODE=func \
    openroad -threads 2 -exit -no_init "$root/scripts/clock_report.tcl" >"$out/$corner.log" 2>&1
  result=$?
  sed -n '/^clock report: corner/,$p' "$out/$corner.log"
  # a timer warning means some Liberty, constraint or parasitic input was not taken
  if grep -q '^\[WARNING STA-' "$out/$corner.log"; then
    grep '^\[WARNING STA-' "$out/$corner.log" | head -n 5
    echo "clock report $corner: the timer warned while reading its inputs"
    status=1
  fi
  if [ $result -ne 0 ]; then
    grep -E '^(Error|\[ERROR)' "$out/$corner.log" | tail -n 3
    echo "clock report $corner: openroad exited with $result, see $out/$corner.log"
    status=1
  elif ! grep -q 'PASS$' "$out/$corner.tsv" 2>/dev/null; then
    echo "clock report $corner: no passing summary in $out/$corner.tsv"
    status=1
  fi
done

# summary over the corners
first=1
for corner in $corners; do
  [ -s "$out/$corner.tsv" ] || continue
  if [ $first -eq 1 ]; then
    cat "$out/$corner.tsv"
    first=0
  else
    tail -n +2 "$out/$corner.tsv"
  fi
done >"$out/summary.tsv"

echo
column -t -s $'\t' "$out/summary.tsv" 2>/dev/null || cat "$out/summary.tsv"
name="CLOCK REPORT"
if [ -n "${CLOCK_TRIAL_EDITS:-}" ]; then
  # a trial of the change stage's clock edits, not a measurement
  name="CLOCK TRIAL of $CLOCK_TRIAL_EDITS (changed nets on the placement estimate):"
fi
if [ $status -ne 0 ]; then
  echo "$name FAIL"
else
  echo "$name PASS"
fi
exit $status
