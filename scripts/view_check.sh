#!/bin/bash
set -u

inject=0
inject_path=0
if [ "${1:-}" = "--inject" ]; then
  inject=1
  shift
elif [ "${1:-}" = "--inject-path" ]; then
  inject_path=1
  shift
fi
if [ $# -ne 1 ]; then
  echo "usage: $0 [--inject | --inject-path] OUTPUT_DIR" >&2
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
rm -f "$output"/*.log "$output"/*.v "$output"/*.lib "$output"/arcs.txt "$output"/clocks.txt

# INPUTS
# The sign-off runs' netlists and extractions, and the flow's views.
# VIEW_SIGNOFF and VIEW_RESULTS name other folders, such as an earlier
# release's. The arcs are checked at slow and fast, and the top's clock
# tree paths at every corner that it has a view for.
corners=${VIEW_CORNERS:-slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
signoff_dir=${VIEW_SIGNOFF:-build/signoff}
results=${VIEW_RESULTS:-build/flow/results}
[[ "$signoff_dir" == /* ]] || signoff_dir=$root/$signoff_dir
[[ "$results" == /* ]] || results=$root/$results
part=$signoff_dir/prml_part
top=$signoff_dir/prml_top
views=$results/ihp-sg13g2
for path in $part/layout/final.v $top/layout/final.v; do
  [ -f "$path" ] || fail "no netlist $path"
done

# CHECKED PORTS
declare -A inputs=([prml_part]=smp_sample[0] [prml_top]=fe_sample[0])
declare -A outputs=([prml_part]=dec_valid [prml_top]=fmt_valid)

# SESSIONS
# BAD INPUTS: with --inject each corner is checked against the other
# corner's view. With --inject-path the top's slow view is checked in a copy
# whose clk_sample max_clock_tree_path for the rising edge is 0.10 ns later.
: > "$output/arcs.txt"
: > "$output/clocks.txt"
failed=0
arc_sessions=0
clock_sessions=0
levels=${VIEW_LEVELS:-prml_part prml_top}
for level in $levels; do
  for corner in $corners; do
    view_corner=${corner%%_*}
    if [ $inject -eq 1 ]; then
      view_corner=$([ "$view_corner" = slow ] && echo fast || echo slow)
    fi
    liberty=$views/$level/base/${level}_$view_corner.lib
    if [ $inject_path -eq 1 ] && [ "$level $view_corner" = "prml_top slow" ]; then
      [ -f "$liberty" ] || fail "no view $liberty"
      awk '
        /pin\("clk_sample"\)/ { pin = 1 }
        pin && /timing_type : max_clock_tree_path;/ { type = 1 }
        pin && type && /cell_rise\(scalar\)/ { edge = 1 }
        pin && type && edge && !done && match($0, /values\("[0-9.]+"\)/) {
          value = substr($0, RSTART + 8, RLENGTH - 10)
          sub(/values\("[0-9.]+"\)/, sprintf("values(\"%.5f\")", value + 0.10))
          done = 1
        }
        { print }
        END { exit !done }' "$liberty" > "$output/${level}_$view_corner.lib" || fail "no clk_sample max_clock_tree_path in $liberty"
      liberty=$output/${level}_$view_corner.lib
      echo "Injected: $liberty, clk_sample max_clock_tree_path rise 0.10 ns later"
    fi
    kinds=
    [[ "$corner" == typ_* ]] || kinds="flat view"
    [ "$level" = prml_top ] && kinds="$kinds clock"
    for kind in $kinds; do
      log=$output/${level}_${corner}_$kind.log
      VIEW_LEVEL=$level VIEW_CORNER=$corner VIEW_KIND=$kind VIEW_OUT=$output \
        VIEW_LIBERTY=$liberty \
        VIEW_PART_NETLIST=$part/layout/final.v VIEW_TOP_NETLIST=$top/layout/final.v \
        VIEW_prml_part_SPEF=$part/parasitics/$corner.spef VIEW_prml_top_SPEF=$top/parasitics/$corner.spef \
        VIEW_INPUT=${inputs[$level]} VIEW_OUTPUT=${outputs[$level]} \
        timeout 1800 sta -no_init -no_splash -threads 1 -exit "$root/scripts/view_check.tcl" > "$log" 2>&1
      status=$?
      if [ $kind = clock ]; then
        clock_sessions=$((clock_sessions + 1))
        if [ ! -f "$liberty" ]; then
          echo "VIEW CHECK FAIL: no view $liberty"
          failed=$((failed + 1))
          continue
        fi
        found=$(grep -c -E '^VIEW (CLOCK|SLEW) prml_top ' "$log")
        if [ $status -ne 0 ] || [ "$found" -ne 12 ]; then
          echo "VIEW CHECK FAIL: $level $corner $kind (exit $status): $(grep -m1 -E '^Error|error' "$log")"
          failed=$((failed + 1))
          continue
        fi
        grep -E '^VIEW (CLOCK|SLEW) prml_top ' "$log" >> "$output/clocks.txt"
        grep '^VIEW CLOCK SINKS ' "$log"
        awk -v corner=$corner '
          /pin\("[^"]+"\)/ { match($0, /"[^"]+"/); pin = substr($0, RSTART + 1, RLENGTH - 2); type = "" }
          /timing_type : / { type = $3; sub(/;$/, "", type) }
          /cell_(rise|fall)\(scalar\)/ { edge = ($0 ~ /cell_rise/) ? "rise" : "fall" }
          /values\(/ && type ~ /^(min|max)_clock_tree_path$/ && (pin == "clk_sample" || pin == "clk_fabric") {
            match($0, /"[^"]*"/)
            printf "VIEW CLOCK prml_top %s view %s %s %s %s\n", corner, pin, type, edge, substr($0, RSTART + 1, RLENGTH - 2)
          }
          /transitions \(ns\):/ {
            text = $0
            sub(/.*transitions \(ns\): */, "", text)
            sub(/\.? *\*\/ *$/, "", text)
            count = split(text, items, /, */)
            for (i = 1; i <= count; i++) {
              if (split(items[i], words, " ") != 3 || words[3] !~ /^[0-9]+\.[0-9]+$/) { printf "VIEW UNPARSED %s\n", items[i]; continue }
              printf "VIEW SLEW prml_top %s view %s %s %s\n", corner, words[1], words[2], words[3]
            }
          }' "$liberty" >> "$output/clocks.txt"
        continue
      fi
      arc_sessions=$((arc_sessions + 1))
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
[ "$(grep -c '^VIEW ARC ' "$output/arcs.txt")" -eq $((4 * arc_sessions)) ] || failed=$((failed + 1))

# CLOCK TREE PATHS
# Each of the view's clock tree paths must lie within 0.05 ns of the flat
# reading, and the transition that the view states within 0.005 ns of the
# one that the driver gives the pin in the flat design. A value that the
# view lacks or that cannot be read fails.
if [ $clock_sessions -gt 0 ]; then
  awk -v sessions=$clock_sessions '
    $1 == "VIEW" && $2 == "UNPARSED" { print "VIEW CHECK FAIL: unparsed transition in a view: " substr($0, 15); bad++; next }
    $2 == "CLOCK" && $3 == "SINKS" { next }
    $2 == "CLOCK" { key = $4 " " $6 " " $7 " " $8; value[$5, key] = $9; keys[key] = 1; next }
    $2 == "SLEW" { key = $4 " " $6 " " $7; slew[$5, key] = $8; slews[key] = 1; next }
    END {
      for (key in keys) {
        if (!(("flat", key) in value)) { print "VIEW CHECK FAIL: no flat reading for " key; bad++; continue }
        if (!(("view", key) in value)) { print "VIEW CHECK FAIL: no view value for " key; bad++; continue }
        if (value["view", key] !~ /^-?[0-9]+\.[0-9]+$/) { print "VIEW CHECK FAIL: unparsed view value for " key; bad++; continue }
        difference = value["view", key] - value["flat", key]
        printf "VIEW CLOCK PATH %s: flat %.3f ns, view %.3f ns, %+.3f ns\n", key, value["flat", key], value["view", key], difference
        if (difference > 0.05 || difference < -0.05) { print "VIEW CHECK FAIL: " key " differs by more than 0.05 ns"; bad++ }
        checked++
      }
      for (key in slews) {
        if (!(("flat", key) in slew)) { print "VIEW CHECK FAIL: no flat transition for " key; bad++; continue }
        if (!(("view", key) in slew)) { print "VIEW CHECK FAIL: no stated transition in the view for " key; bad++; continue }
        difference = slew["view", key] - slew["flat", key]
        printf "VIEW CLOCK TRANSITION %s: flat %.4f ns, view %.4f ns\n", key, slew["flat", key], slew["view", key]
        if (difference > 0.005 || difference < -0.005) { print "VIEW CHECK FAIL: transition " key " differs by more than 0.005 ns"; bad++ }
      }
      if (checked != 8 * sessions) { print "VIEW CHECK FAIL: " checked " clock tree paths compared, not " 8 * sessions; bad++ }
      exit (bad > 0)
    }' "$output/clocks.txt" | sort
  [ ${PIPESTATUS[0]} -eq 0 ] || failed=$((failed + 1))
fi

if [ $failed -ne 0 ] || [ $status -ne 0 ]; then
  echo "VIEW CHECK FAIL"
  exit 1
fi
echo "VIEW CHECK PASS"
