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
rm -f "$output"/*.tsv "$output"/*.log "$output"/*.failed "$output"/clock_tree.txt "$output"/clock_network.txt "$output"/network_*.tsv

# INPUTS
# The sign-off runs' netlists, their SPEF for each corner and the top's
# power table. CLOCK_SIGNOFF names another sign-off folder, such as an
# earlier release's, to compare with.
corners="slow_1p08V_125C fast_1p32V_m40C"
signoff_dir=${CLOCK_SIGNOFF:-build/signoff}
part=$signoff_dir/prml_part
top=$signoff_dir/prml_top
[[ "$part" == /* ]] || part=$root/$part
[[ "$top" == /* ]] || top=$root/$top
for path in $part/layout/final.v $top/layout/final.v $top/power/instances.tsv; do
  [ -f "$path" ] || fail "no netlist $path"
done
for corner in $corners; do
  for level in $part $top; do
    [ -f "$level/parasitics/$corner.spef" ] || fail "no SPEF $level/parasitics/$corner.spef"
  done
done

# BAD INPUT
# The partition's SPEF is read from a folder that does not exist.
part_spef_dir=$part/parasitics
if [ $inject -eq 1 ]; then
  part_spef_dir=$output/missing
  echo "Injected: partition SPEF read from $part_spef_dir"
fi

# SESSIONS
run() {
  local level=$1 mode=$2 corner=$3
  local name=${level}_${mode}_$corner
  local network=()
  if [ "$level $corner" = "flat slow_1p08V_125C" ] && [ "$mode" = func -o "$mode" = capture ]; then
    network=(CLOCK_NETWORK=$output/network_$mode.tsv CLOCK_POWER_TABLE=$top/power/instances.tsv)
  fi
  env CLOCK_LEVEL=$level PRML_MODE=$mode CLOCK_CORNER=$corner \
    CLOCK_PART_NETLIST=$part/layout/final.v CLOCK_TOP_NETLIST=$top/layout/final.v \
    CLOCK_PART_SPEF=$part_spef_dir/$corner.spef CLOCK_TOP_SPEF=$top/parasitics/$corner.spef \
    CLOCK_TABLE=$output/$name.tsv "${network[@]}" \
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

# CLOCK NETWORK
# The functional clocks are walked in func and the test clocks in capture.
# A cell below a clock mux is on both walks and counts once in the total.
if [ -s "$output/network_func.tsv" ] && [ -s "$output/network_capture.tsv" ]; then
  {
    printf "clock\tbuffers\tinverters\tdelay_cells\tgates\tmuxes\tsinks\tpower_mw\n"
    cat "$output/network_func.tsv" "$output/network_capture.tsv" | awk -F '\t' '$1 == "clock"' | cut -f 2-
    cat "$output/network_func.tsv" "$output/network_capture.tsv" | awk -F '\t' '
      $1 == "cell" && !($2 in seen) { seen[$2] = 1; cells++; watts += $3 }
      END { printf "all\t%d cells\t\t\t\t\t\t%.3f\n", cells, watts * 1e3 }'
  } > "$output/clock_network.txt"
  echo "Clock network of the top (cells on each clock's walk, power in mW at the typical corner):"
  cat "$output/clock_network.txt"
else
  echo "CLOCK TREE FAIL: no clock network table"
  failed=$((failed + 1))
fi
# BOUNDS
# At the slow corner in func: the top's own registers within 0.25 ns of
# their mean and 0.50 ns of skew, 0.90 ns over the whole block; scan_top
# likewise over the top's registers in capture. At both corners the four
# partitions' register means within 0.10 ns of each other and the top's
# within 0.05 ns of each; in capture, each domain clock's partition
# register mean within 0.25 ns of scan_top's top register mean. clk_fabric
# over its registers as clk_sample over the top's, and in capture at the
# slow corner the fabric's register mean within 0.10 ns of the top's other
# registers' mean on scan_top. The fast figures of clk_fabric, scan_top and
# the fabric's offset are reported.
bounds=$(awk -F '\t' '
  function check(name, value, limit,   mark) {
    mark = ""
    if (value > limit + 1e-9) { mark = " MISSED"; missed++ }
    printf "CLOCK TREE BOUND %s: %.3f ns (at most %.2f)%s\n", name, value, limit, mark
  }
  function report(name, value) {
    printf "CLOCK TREE FIGURE %s: %.3f ns\n", name, value
  }
  function farthest(key,   far) {
    far = high[key] - mean[key]
    if (mean[key] - low[key] > far) far = mean[key] - low[key]
    return far
  }
  function need(key) {
    if (key in seen) return 1
    printf "CLOCK TREE BOUND %s: no figure MISSED\n", key
    missed++
    return 0
  }
  $1 == "flat" {
    key = $2 " " $3 " " $4 " " $5
    low[key] = $7; mean[key] = $8; high[key] = $9; skew[key] = $10; count[key] = $6; seen[key] = 1
  }
  END {
    slow = "slow_1p08V_125C"
    clocks["func"] = "clk_sample"
    clocks["capture"] = "scan_top"
    for (mode in clocks) {
      key = mode " " slow " " clocks[mode] " top"
      if (!need(key)) continue
      far = high[key] - mean[key]
      if (mean[key] - low[key] > far) far = mean[key] - low[key]
      check(clocks[mode] " skew over the top registers, slow", skew[key], 0.50)
      check(clocks[mode] " top register farthest from the mean, slow", far, 0.25)
    }
    key = "func " slow " clk_sample all"
    if (need(key)) check("clk_sample skew over all registers, slow", skew[key], 0.90)
    key = "func " slow " clk_fabric top"
    if (need(key)) {
      check("clk_fabric skew over its registers, slow", skew[key], 0.50)
      check("clk_fabric register farthest from the mean, slow", farthest(key), 0.25)
    }
    fast = "fast_1p32V_m40C"
    key = "func " fast " clk_fabric top"
    if (need(key)) {
      report("clk_fabric skew over its registers, fast", skew[key])
      report("clk_fabric register farthest from the mean, fast", farthest(key))
    }
    key = "capture " fast " scan_top top"
    if (need(key)) {
      report("scan_top skew over the top registers, fast", skew[key])
      report("scan_top top register farthest from the mean, fast", farthest(key))
    }
    corners[1] = slow
    corners[2] = "fast_1p32V_m40C"
    for (c = 1; c <= 2; c++) {
      top = "func " corners[c] " clk_sample top"
      if (!need(top)) continue
      lo = 1e9; hi = -1e9; far = 0
      for (p = 0; p < 4; p++) {
        key = "func " corners[c] " clk_sample part" p
        if (!need(key)) continue
        if (mean[key] < lo) lo = mean[key]
        if (mean[key] > hi) hi = mean[key]
        d = mean[top] - mean[key]
        if (d < 0) d = -d
        if (d > far) far = d
      }
      check("spread of the partition register means, " corners[c], hi - lo, 0.10)
      check("top register mean from a partition register mean, " corners[c], far, 0.05)
      top = "capture " corners[c] " scan_top top"
      if (!need(top)) continue
      far = 0
      for (p = 0; p < 4; p++) {
        key = "capture " corners[c] " scan_part" p " part" p
        if (!need(key)) continue
        d = mean[top] - mean[key]
        if (d < 0) d = -d
        if (d > far) far = d
      }
      check("capture: domain clock partition register mean from the scan_top top register mean, " corners[c], far, 0.25)
      fabric = "capture " corners[c] " scan_top fabric"
      if (!need(fabric)) continue
      if (count[top] <= count[fabric]) {
        printf "CLOCK TREE BOUND scan_top: no top register outside the fabric MISSED\n"
        missed++
        continue
      }
      others = (count[top] * mean[top] - count[fabric] * mean[fabric]) / (count[top] - count[fabric])
      d = mean[fabric] - others
      if (d < 0) d = -d
      if (c == 1) check("capture: fabric register mean from the mean of the other top registers on scan_top, " corners[c], d, 0.10)
      else report("capture: fabric register mean from the mean of the other top registers on scan_top, " corners[c], d)
    }
    exit (missed > 0)
  }' "$table")
bound_status=$?
echo "$bounds"
if [ $bound_status -ne 0 ]; then
  echo "CLOCK TREE FAIL: a bound is missed"
  failed=$((failed + 1))
fi
echo "Table: $table"
if [ $failed -ne 0 ]; then
  echo "CLOCK TREE FAIL: $failed failures"
  exit 1
fi
echo "CLOCK TREE PASS"
