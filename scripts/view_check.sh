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

fail() {
  echo "VIEW CHECK FAIL: $*"
  exit 1
}
command -v sta > /dev/null || fail "no sta"
mkdir -p "$output" || fail "cannot make $output"
output=$(cd "$output" && pwd)
rm -f "$output"/*.log "$output"/*.v "$output"/arcs.txt

# INPUTS
# The sign-off runs' netlists and extractions, and the flow's views.
corners="slow_1p08V_125C fast_1p32V_m40C"
part=$root/build/signoff/prml_part
top=$root/build/signoff/prml_top
views=$root/build/flow/results/ihp-sg13g2
for path in $part/layout/final.v $top/layout/final.v; do
  [ -f "$path" ] || fail "no netlist $path"
done

# CHECKED PORTS
declare -A inputs=([prml_part]=smp_sample[0] [prml_top]=fe_sample[0])
declare -A outputs=([prml_part]=dec_valid [prml_top]=fmt_valid)

# SESSIONS
# BAD INPUT: each corner is checked against the other corner's view.
: > "$output/arcs.txt"
failed=0
levels=${VIEW_LEVELS:-prml_part prml_top}
for level in $levels; do
  for corner in $corners; do
    view_corner=${corner%%_*}
    if [ $inject -eq 1 ]; then
      view_corner=$([ "$view_corner" = slow ] && echo fast || echo slow)
    fi
    for kind in flat view; do
      log=$output/${level}_${corner}_$kind.log
      VIEW_LEVEL=$level VIEW_CORNER=$corner VIEW_KIND=$kind VIEW_OUT=$output \
        VIEW_LIBERTY=$views/$level/base/${level}_$view_corner.lib \
        VIEW_PART_NETLIST=$part/layout/final.v VIEW_TOP_NETLIST=$top/layout/final.v \
        VIEW_prml_part_SPEF=$part/parasitics/$corner.spef VIEW_prml_top_SPEF=$top/parasitics/$corner.spef \
        VIEW_INPUT=${inputs[$level]} VIEW_OUTPUT=${outputs[$level]} \
        timeout 1800 sta -no_init -no_splash -threads 1 -exit "$root/scripts/view_check.tcl" > "$log" 2>&1
      status=$?
      found=$(grep -c '^VIEW ARC ' "$log")
      if [ $status -ne 0 ] || [ "$found" -ne 4 ]; then
        echo "VIEW CHECK FAIL: $level $corner $kind (exit $status): $(grep -m1 -E '^Error|error' "$log")"
        failed=$((failed + 1))
        continue
      fi
      grep '^VIEW ARC ' "$log" >> "$output/arcs.txt"
    done
  done
done

# COMPARISON
# The view's arc against the flat timer's, in ns and as a share of the
# flat figure. Without derates every arc must agree within 2%, and with
# them the output's. The input's setup arc with derates is reported only,
# because a view's setup arc carries no derate on the paths behind it.
awk '
  { key = $3 " " $4 " " $6 " " $7 " " $8 }
  $5 == "flat" { flat[key] = $9 }
  $5 == "view" { view[key] = $9 }
  END {
    bad = 0
    for (key in flat) {
      if (!(key in view)) { print "VIEW CHECK FAIL: no view arc for " key; bad++; continue }
      share = 100 * (view[key] - flat[key]) / flat[key]
      split(key, part, " ")
      bounded = part[3] == "none" || part[4] == "output"
      printf "VIEW ARC %s: flat %.3f ns, view %.3f ns, %+.2f%%%s\n", key, flat[key], view[key], share, (bounded ? "" : " (reported)")
      if (bounded && (share > 2 || share < -2)) { print "VIEW CHECK FAIL: " key " differs by more than 2%"; bad++ }
    }
    exit (bad > 0)
  }' "$output/arcs.txt" | sort
status=${PIPESTATUS[0]}
[ "$(grep -c '^VIEW ARC ' "$output/arcs.txt")" -eq $((16 * $(echo $levels | wc -w))) ] || failed=$((failed + 1))
if [ $failed -ne 0 ] || [ $status -ne 0 ]; then
  echo "VIEW CHECK FAIL"
  exit 1
fi
echo "VIEW CHECK PASS"
