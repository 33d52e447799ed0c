#!/bin/bash
set -uo pipefail

inject=0
if [ "${1:-}" = "--inject" ]; then
  inject=1
  shift
fi
if [ $# -lt 4 ] || [ $# -gt 5 ]; then
  echo "usage: $0 [--inject] LEVEL MODE ODB OUT [POWER_TSV]" >&2
  exit 2
fi
level=$1
mode=$2
odb=$3
out=$4
tsv=${5:-}
root=$(pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
  echo "IR DROP FAIL: $*"
  exit 1
}
[ -f "signoff/$level.limits.toml" ] || fail "no signoff/$level.limits.toml, run from the project root"
[ -f "$odb" ] || fail "no database $odb"
[ -z "$tsv" ] || [ -f "$tsv" ] || fail "no power table $tsv"
command -v openroad > /dev/null || fail "no openroad"

# BUDGET
# Drop is linear in current, so the level's share at 1.25 times the power is
# 1.25 times its sign-off limit.
limit=$(sed -n 's/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' "signoff/$level.limits.toml")
[ -n "$limit" ] || fail "signoff/$level.limits.toml has no ir_drop_pct"
export IR_SCALE=1.25
export IR_BUDGET_PCT=$(awk -v limit="$limit" -v scale="$IR_SCALE" 'BEGIN { print scale * limit }')
export IR_INJECT=$inject

# TIMER VIEWS
libs="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
case $level in
  prml_part)
    macros="RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"
    export IR_MACRO_MW=""
    ;;
  prml_top)
    macros="RM_IHPSG13_2P_512x32_c2_bm_bist"
    partition_dir=${PARTITION_DIR:-$root/build/flow/results/ihp-sg13g2/prml_part/base}
    libs="$libs $partition_dir/prml_part_typ.lib"
    partition_total=$out/prml_part/total_$mode.txt
    [ -f "$partition_total" ] || fail "no partition power in $partition_total, run the partition first"
    export IR_MACRO_MW="prml_part $(cat "$partition_total")"
    ;;
  *)
    fail "level $level is neither prml_part nor prml_top"
    ;;
esac
for macro in $macros; do
  libs="$libs $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib"
done
for lib in $libs; do
  [ -f "$lib" ] || fail "no Liberty $lib"
done

export IR_LIBS=$libs
export IR_MODE=$mode
export IR_ODB=$odb
export IR_OUT=$out/$level
export IR_SDC=$root/sdc/$level.sdc
export PRML_MODE=$mode
mkdir -p "$IR_OUT" || fail "cannot make $IR_OUT"

# POWER
# The sign-off power table holds the functional workload. Without it the
# timer gives each instance's power, with extracted parasitics where they
# can be found.
if [ -n "$tsv" ]; then
  [ "$mode" = func ] || fail "the sign-off power table holds the functional workload, not $mode"
  export IR_POWER_TSV=$tsv
  export IR_ACTIVITY="sign-off functional workload"
else
  # The flow writes its SPEF beside the database, and a sign-off run keeps
  # one per corner beside its layout folder.
  for spef in "${odb%.odb}.spef" "$(dirname "$odb")/../parasitics/typ_1p20V_25C.spef"; do
    if [ -f "$spef" ]; then
      export IR_SPEF=$spef
      break
    fi
  done
  log=$IR_OUT/power_$mode.log
  if ! IR_STEP=power timeout 3600 openroad -no_init -threads 3 -exit "$root/scripts/ir_drop.tcl" > "$log" 2>&1 \
    || ! grep -q '^IR POWER ' "$log"; then
    grep -m 3 -E '^\[ERROR|^Error' "$log"
    fail "$level $mode power, see $log"
  fi
  export IR_POWER_TSV=$IR_OUT/power_$mode.tsv
  export IR_ACTIVITY=$(cat "$IR_OUT/activity_$mode.txt")
fi

# DROP
log=$IR_OUT/ir_$mode.log
status=0
IR_STEP=drop timeout 3600 openroad -no_init -threads 3 -exit "$root/scripts/ir_drop.tcl" > "$log" 2>&1 || status=$?
sed -n '/^IR DROP /,$p' "$log"

# The solver only warns where it makes up sources of its own or leaves
# shapes unconnected, so any warning of its fails the run.
if grep -m 3 -E '^\[WARNING PSM' "$log"; then
  fail "the solver warned, see $log"
fi
if [ $status -ne 0 ] || [ "$(tail -n 1 "$log")" != "IR DROP PASS" ]; then
  grep -m 3 -E '^\[ERROR|^Error' "$log"
  fail "$level $mode, see $log"
fi
