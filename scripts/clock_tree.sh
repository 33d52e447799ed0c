#!/bin/bash
set -u

inject=0
if [ "${1:-}" = "--inject" ]; then
  inject=1
  shift
fi
if [ $# -ne 1 ]; then
  echo "usage: $0 [--inject] OUTPUT_DIR" >&2
  exit 2
fi
output=$1
root=$(pwd)
jobs=${CLOCK_JOBS:-1}

fail() {
  echo "CLOCK TREE FAIL: $*"
  exit 1
}
command -v sta > /dev/null || fail "no sta"
[ -f "$root/sdc/prml_top.sdc" ] || fail "no sdc/prml_top.sdc, run from the project root"
mkdir -p "$output" || fail "cannot make $output"
output=$(cd "$output" && pwd)
rm -f "$output"/*.tsv "$output"/*.log "$output"/*.failed "$output"/clock_tree.txt

# INPUTS
# The sign-off runs' netlists and their SPEF for each corner.
corners="slow_1p08V_125C fast_1p32V_m40C"
part=build/signoff/prml_part
top=build/signoff/prml_top
for path in $part/layout/final.v $top/layout/final.v; do
  [ -f "$path" ] || fail "no netlist $path"
done
for corner in $corners; do
  for level in $part $top; do
    [ -f "$level/parasitics/$corner.spef" ] || fail "no SPEF $level/parasitics/$corner.spef"
  done
done

# BAD INPUT
# The partition's SPEF is read from a folder that does not exist.
part_spef_dir=$root/$part/parasitics
if [ $inject -eq 1 ]; then
  part_spef_dir=$output/missing
  echo "Injected: partition SPEF read from $part_spef_dir"
fi

# SESSIONS
run() {
  local level=$1 mode=$2 corner=$3
  local name=${level}_${mode}_$corner
  CLOCK_LEVEL=$level PRML_MODE=$mode CLOCK_CORNER=$corner \
    CLOCK_PART_NETLIST=$root/$part/layout/final.v CLOCK_TOP_NETLIST=$root/$top/layout/final.v \
    CLOCK_PART_SPEF=$part_spef_dir/$corner.spef CLOCK_TOP_SPEF=$root/$top/parasitics/$corner.spef \
    CLOCK_TABLE=$output/$name.tsv \
    timeout 3600 sta -no_init -no_splash -threads 1 -exit "$root/scripts/clock_tree.tcl" > "$output/$name.log" 2>&1
  local status=$?
  if ! grep -q "^CLOCK TREE DONE $level $mode $corner$" "$output/$name.log" || [ $status -ne 0 ]; then
    local reason
    reason=$(grep -m1 -E '^Clocks that reach no register|^Error|error' "$output/$name.log")
    [ $status -eq 124 ] && reason="timed out"
    echo "CLOCK TREE FAIL: $level $mode $corner (exit $status): ${reason:-no result}" > "$output/$name.failed"
    rm -f "$output/$name.tsv"
  fi
}
export -f run
export root part top part_spef_dir output

for level in prml_part flat; do
  for corner in $corners; do
    for mode in func bist capture shift; do
      echo "$level $mode $corner"
    done
  done
done | xargs -P "$jobs" -L 1 bash -c 'run "$0" "$1" "$2"'

# TABLE
table=$output/clock_tree.txt
printf "level\tmode\tcorner\tclock\tgroup\tsinks\tmin_ns\tmean_ns\tmax_ns\tskew_ns\n" > "$table"
failed=0
for level in prml_part flat; do
  for corner in $corners; do
    for mode in func bist capture shift; do
      name=${level}_${mode}_$corner
      if [ -f "$output/$name.failed" ]; then
        cat "$output/$name.failed"
        failed=$((failed + 1))
        continue
      fi
      if [ ! -s "$output/$name.tsv" ]; then
        echo "CLOCK TREE FAIL: $level $mode $corner: no table"
        failed=$((failed + 1))
        continue
      fi
      cat "$output/$name.tsv" >> "$table"
      awk -F '\t' '$5 == "all" {
        printf "CLOCK TREE %s %s %s %s: %d registers, insertion %s / %s / %s ns (min / mean / max), skew %s ns\n", $1, $2, $3, $4, $6, $7, $8, $9, $10
      }' "$output/$name.tsv"
    done
  done
done

echo "Table: $table"
if [ $failed -ne 0 ]; then
  echo "CLOCK TREE FAIL: $failed of 16 sessions"
  exit 1
fi
echo "CLOCK TREE PASS"
