#!/bin/bash
set -uo pipefail

inject=0
if [ "${1:-}" = "--inject" ]; then
  inject=1
  shift
fi
if [ $# -ne 4 ]; then
  echo "usage: $0 [--inject] LEVEL MODE HANDOFF_DIR LOG_DIR" >&2
  exit 2
fi
level=$1
mode=$2
handoff=$3
logs=$4
views=$handoff/$level
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
  echo "HANDOFF SDC FAIL $level $mode: $*"
  exit 1
}
command -v sta > /dev/null || fail "no sta"
mkdir -p "$logs" || fail "cannot make $logs"
sdc=$views/${level}_$mode.sdc
[ -f "$sdc" ] || fail "no $sdc"
[ -f "$views/$level.v" ] || fail "no netlist $views/$level.v"

# A bad copy names a port that the block does not have.
name=${level}_$mode
if [ $inject = 1 ]; then
  name=${level}_${mode}_bad
  cp "$sdc" "$logs/$name.sdc" || fail "cannot copy $sdc"
  echo "set_load 0.020 [get_ports no_such_port]" >> "$logs/$name.sdc"
  sdc=$logs/$name.sdc
fi

# TIMER VIEWS
case $level in
  prml_part) macros="RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist" ;;
  prml_top) macros="RM_IHPSG13_2P_512x32_c2_bm_bist" ;;
  *) fail "level $level is neither prml_part nor prml_top" ;;
esac
declare -A cell_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
declare -A sram_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m55C)

# SESSIONS
# Each corner is timed in a session of its own, as the sign-off does. A
# session with all three corners timed the capture clocks of the generated
# scan clocks at another corner. Every session reads the hand-off views and
# the kit's Liberty only, and any warning or error fails the check.
figures=""
for corner in slow typ fast; do
  libs="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${cell_corner[$corner]}.lib"
  for macro in $macros; do
    libs="$libs $kit/sg13g2_sram/lib/${macro}_${sram_corner[$corner]}.lib"
  done
  if [ $level = prml_top ]; then
    libs="$libs $handoff/prml_part/prml_part_$corner.lib"
  fi
  spef=$views/${level}_$corner.spef
  for file in $libs $spef; do
    [ -f "$file" ] || fail "no $file"
  done

  log=$logs/${name}_$corner.log
  sta -no_splash -no_init -exit /dev/stdin > "$log" 2>&1 <<SESSION
foreach lib {$libs} {
  read_liberty \$lib
}
read_verilog $views/$level.v
link_design $level
read_spef $spef
read_sdc $sdc
puts [format "SLACK setup %.3f hold %.3f" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "CHECK DONE"
SESSION
  status=$?
  grep -q "^CHECK DONE" "$log" || fail "sta stopped at $corner (exit $status), see $log"
  if grep -E -q -i "^(warning|error)" "$log"; then
    fail "$(grep -E -c -i '^(warning|error)' "$log") warnings or errors at $corner, the first: $(grep -E -m1 -i '^(warning|error)' "$log")"
  fi
  figures="$figures${figures:+; }$corner $(sed -n 's/^SLACK //p' "$log")"
done
echo "HANDOFF SDC PASS $level $mode: $figures"
