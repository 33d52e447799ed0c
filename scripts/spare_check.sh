#!/bin/bash
set -u

# PLAN FIGURES
# Groups and the farthest register from a spare of each kind (um), from the
# plan's "Spare cells"
declare -A plan_groups=([prml_part]=30 [prml_top]=27)
declare -A plan_reach=([prml_part]=155 [prml_top]=210)

usage() {
  echo "usage: $0 prml_part|prml_top OUTPUT_DIR [--inject floating|group]" >&2
  exit 2
}
[ $# -eq 2 -o $# -eq 4 ] || usage
level=$1
output=$2
inject=
if [ $# -eq 4 ]; then
  [ "$3" = "--inject" ] || usage
  inject=$4
fi
[ "$level" = prml_part -o "$level" = prml_top ] || usage
root=$(pwd)

fail() {
  echo "SPARE CHECK FAIL $level: $*"
  exit 1
}
case "$inject" in
  ""|floating|group) ;;
  *) fail "unknown bad input $inject" ;;
esac
[ -f "$root/flow/$level/config.mk" ] || fail "no flow/$level/config.mk, run from the project root"
command -v openroad > /dev/null || fail "no openroad"
mkdir -p "$output" || fail "cannot make $output"

# INPUTS
# The hand-off netlist, since the flow's own drops the antenna diodes.
results=$root/build/flow/results/ihp-sg13g2/$level/base
odb=${SPARE_ODB:-$results/6_final.odb}
netlist=${SPARE_NETLIST:-$root/build/handoff/$level/$level.v}
chains=${SPARE_CHAINS:-$results/$level.chains}
for path in "$odb" "$netlist" "$chains"; do
  [ -f "$path" ] || fail "missing file $path"
done
groups=${SPARE_GROUPS:-${plan_groups[$level]}}
reach=${SPARE_REACH:-${plan_reach[$level]}}

# Grid and snap from the level's config
config_value() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/$level/config.mk" "print-$1" 2> /dev/null \
    | sed -n "s/^$1: *//p"
}
grid=${SPARE_GRID:-$(config_value SPARE_GRID)}
snap=${SPARE_SNAP:-$(config_value SPARE_SNAP)}
echo "Inputs: $odb, $netlist, $chains; $groups groups, reach at most $reach um, grid \"$grid\", snap \"$snap\""

# CHECK
log=$output/spare_$level${inject:+_$inject}.log
env SPARE_LEVEL=$level SPARE_ODB="$odb" SPARE_NETLIST="$netlist" SPARE_CHAINS="$chains" \
  SPARE_GROUPS="$groups" SPARE_REACH="$reach" SPARE_GRID="$grid" SPARE_SNAP="$snap" SPARE_INJECT="$inject" \
  SPARE_TABLE="$output/spare_$level${inject:+_$inject}.tsv" \
  timeout 1800 openroad -no_init -threads 1 -exit "$root/scripts/spare_check.tcl" > "$log" 2>&1
status=$?
grep -v -E '^(OpenROAD |Features included|This program is licensed|Components of this program|\[INFO ORD-0030\])' "$log"
if [ $status -eq 0 ] && grep -q "^SPARE CHECK PASS $level$" "$log"; then
  exit 0
fi
grep -q "^SPARE CHECK FAIL $level: " "$log" && exit 1
[ $status -eq 124 ] && fail "timed out"
fail "no verdict (exit $status), see $log"
