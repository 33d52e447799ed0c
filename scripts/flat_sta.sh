#!/bin/bash
set -u

inject=none
case "${1:-}" in
  --inject) inject=derate; shift ;;
  --inject-endpoint) inject=endpoint; shift ;;
esac
if [ $# -ne 1 ]; then
  echo "usage: $0 [--inject | --inject-endpoint] REPORT_DIR" >&2
  exit 2
fi
reports=$1
root=$(pwd)
script=$root/scripts/flat_sta.tcl
allowed=$root/scripts/flat_unconstrained.tsv
jobs=${FLAT_JOBS:-1}

fail() {
  echo "FLAT TIMING FAIL: $*"
  exit 1
}
command -v sta > /dev/null || fail "no sta"
[ -f "$root/sdc/prml_top.sdc" ] || fail "no sdc/prml_top.sdc, run from the project root"
[ -f "$allowed" ] || fail "no list of unconstrained endpoints $allowed"
mkdir -p "$reports" || fail "cannot make $reports"
reports=$(cd "$reports" && pwd)
rm -f "$reports"/*.summary "$reports"/*.unconstrained "$reports"/*.entries

# INPUTS
# The sign-off run of a level holds its netlist and one SPEF per corner.
# Without it the flow's final netlist and its one extraction serve both
# corners.
corners="slow_1p08V_125C fast_1p32V_m40C"
cat > "$reports/export.tcl" << 'EOF'
read_db $::env(EXPORT_ODB)
set spacers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] eq "CORE_SPACER" } {
      lappend spacers [$master getName]
    }
  }
}
write_verilog -remove_cells $spacers $::env(EXPORT_NETLIST)
EOF
for level in prml_part prml_top; do
  signoff_dir=build/signoff/$level
  flow_dir=build/flow/results/ihp-sg13g2/$level/base
  if [ -f "$signoff_dir/layout/final.v" ]; then
    netlist=$signoff_dir/layout/final.v
    for corner in $corners; do
      kind=${corner%%_*}
      spefs=$(ls "$signoff_dir"/parasitics/*"$kind"*.spef 2> /dev/null)
      [ "$(echo "$spefs" | grep -c .)" -eq 1 ] ||
        fail "$signoff_dir/parasitics has no single $kind SPEF: $(ls "$signoff_dir/parasitics" 2> /dev/null | tr '\n' ' ')"
      printf -v "spef_${level}_$kind" %s "$root/$spefs"
    done
  else
    # The flow's netlist leaves out the antenna diodes, whose pins the SPEF
    # still names, and a dropped diode pin can cut a net's network in two.
    # The netlist is therefore written again from the final database, with
    # only filler and decap left out.
    [ -f "$flow_dir/6_final.odb" ] || fail "no database $flow_dir/6_final.odb"
    netlist=$reports/$level.v
    EXPORT_ODB=$flow_dir/6_final.odb EXPORT_NETLIST=$netlist timeout 1800 \
      openroad -no_init -threads 1 -exit "$reports/export.tcl" > "$reports/export_$level.log" 2>&1 ||
      fail "cannot write $netlist, see $reports/export_$level.log"
    for corner in $corners; do
      printf -v "spef_${level}_${corner%%_*}" %s "$root/$flow_dir/6_final.spef"
    done
  fi
  [ -f "$netlist" ] || fail "no netlist $netlist"
  [[ "$netlist" == /* ]] || netlist=$root/$netlist
  printf -v "netlist_$level" %s "$netlist"
  echo "$level: ${netlist#$root/}"
done
for variable in ${!spef_*}; do
  [ -f "${!variable}" ] || fail "no SPEF ${!variable}"
  echo "${variable#spef_}: ${!variable#$root/}"
done

# SESSIONS
# One session per mode and corner, since the SDC builds its clocks for one
# mode and the reference pins of the port budgets differ by corner.
run() {
  local mode=$1 corner=$2 kind=${2%%_*}
  local spef_part=spef_prml_part_$kind spef_top=spef_prml_top_$kind
  local log=$reports/${mode}_$corner.log
  PRML_MODE=$mode FLAT_CORNER=$corner FLAT_INJECT=$inject \
    FLAT_PART_NETLIST=$netlist_prml_part FLAT_TOP_NETLIST=$netlist_prml_top \
    FLAT_PART_SPEF=${!spef_part} FLAT_TOP_SPEF=${!spef_top} \
    FLAT_REPORT=$reports/${mode}_$corner.rpt FLAT_ALLOWED=$allowed \
    FLAT_UNCONSTRAINED=$reports/${mode}_$corner.unconstrained FLAT_ENTRIES=$reports/${mode}_$corner.entries \
    timeout 3600 sta -no_init -no_splash -threads 1 -exit "$script" > "$log" 2>&1
  local status=$?
  local summary
  summary=$(grep '^FLAT TIMING ' "$log" | tail -1)
  if [ -z "$summary" ]; then
    local reason
    reason=$(grep -m1 -E '^Error|error' "$log")
    [ $status -eq 124 ] && reason="timed out"
    summary="FLAT TIMING $mode $corner: ERROR (exit $status) ${reason:-no summary}"
  elif [ $status -ne 0 ] && [[ "$summary" == *": PASS" ]]; then
    summary="$summary, but sta exited with $status"
  fi

  # A SPEF name that the netlists lack drops its node, and may cut a net's
  # network in two, so the session fails whatever its slack.
  local unmatched
  unmatched=$(grep -cE '^Warning 16[0-9][0-9]: .*\.spef line' "$log")
  if [ "$unmatched" -gt 0 ]; then
    summary="${summary%: PASS}; ERROR $unmatched SPEF names not found in the netlists, first: $(grep -m1 -oE 'line [0-9]+, .* not found' "$log")"
  fi
  echo "$summary" > "$reports/${mode}_$corner.summary"
}
export -f run
export inject root script allowed reports netlist_prml_part netlist_prml_top ${!spef_*}

for corner in $corners; do
  for mode in func bist capture shift; do
    echo "$mode $corner"
  done
done | xargs -P "$jobs" -L 1 bash -c 'run "$0" "$1"'

failed=0
for corner in $corners; do
  for mode in func bist capture shift; do
    summary=$(cat "$reports/${mode}_$corner.summary" 2> /dev/null)
    summary=${summary:-"FLAT TIMING $mode $corner: ERROR no summary"}
    echo "$summary"
    grep -E '^(Not listed|Entry on line)' "$reports/${mode}_$corner.log" 2> /dev/null | head -5 | sed 's/^/  /'
    [[ "$summary" == *": PASS" ]] || failed=$((failed + 1))
  done
done

# STALE ENTRIES
# An entry that no session needs fails, so that the list names only what is
# unconstrained today.
stale=0
if [ "$(ls "$reports"/*.entries 2> /dev/null | wc -l)" -eq 8 ]; then
  for number in $(cat "$reports"/*.entries | awk '{ sum[$1] += $2 } END { for (n in sum) if (sum[n] == 0) print n }' | sort -n); do
    echo "Entry on line $number of ${allowed#$root/} matches no endpoint in any session"
    stale=$((stale + 1))
  done
fi

if [ $failed -ne 0 ] || [ $stale -ne 0 ]; then
  echo "FLAT TIMING FAIL: $failed of 8 sessions, $stale stale list entries"
  exit 1
fi
echo "FLAT TIMING PASS"
