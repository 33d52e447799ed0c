#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/flow/results/ihp-sg13g2

usage() {
  cat <<EOF
usage: scripts/netlist_sim.sh shift|bist|xcheck [options]

  --part-netlist FILE   partition netlist (default: the partition's 6_final.v)
  --part-chains FILE    partition chain description (default: prml_part.chains beside it)
  --top-netlist FILE    top netlist, or 'rtl' for the RTL top (default: the top's 6_final.v)
  --top-chains FILE     top chain description (default: prml_top.chains beside it)
  --work DIR            build and log folder (default: build/netlist_sim)
  --cpus LIST           run every tool under taskset -c LIST
  --jobs N              compile jobs (default: 2)
  --timeout SECONDS     limit for each build and each run (default: 1800)
  --inject FAULT        a bad input that the check must reject:
                        shift: gate (every domain gate open), chain (one flop
                        missing from chain 0 of the partition's description);
                        bist: table, survivor or deskew (a stuck bit in that
                        memory's model); xcheck: reset (no reset applied)
EOF
}

fail() {
  echo "NETLIST SIM FAIL: $*"
  exit 1
}

# OPTIONS
check=${1:-}
case $check in
  shift|bist|xcheck) shift ;;
  -h|--help) usage; exit 0 ;;
  *) usage; fail "unknown check '$check'" ;;
esac

part_netlist=$results/prml_part/base/6_final.v
part_chains=$results/prml_part/base/prml_part.chains
top_netlist=$results/prml_top/base/6_final.v
top_chains=$results/prml_top/base/prml_top.chains
work=$root/build/netlist_sim
cpus=
jobs=2
limit=1800
inject=
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "option $1 needs a value"
  case $1 in
    --part-netlist) part_netlist=$2 ;;
    --part-chains) part_chains=$2 ;;
    --top-netlist) top_netlist=$2 ;;
    --top-chains) top_chains=$2 ;;
    --work) work=$2 ;;
    --cpus) cpus=$2 ;;
    --jobs) jobs=$2 ;;
    --timeout) limit=$2 ;;
    --inject) inject=$2 ;;
    *) usage; fail "unknown option $1" ;;
  esac
  shift 2
done

case "$check:$inject" in
  *: | shift:gate | shift:chain | bist:table | bist:survivor | bist:deskew | xcheck:reset) ;;
  *) fail "no fault '$inject' for the $check check" ;;
esac

pin=()
if [ -n "$cpus" ]; then
  pin=(taskset -c "$cpus")
fi

# TOOLS AND INPUTS
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
for tool in yosys verilator iverilog vvp timeout sha256sum awk; do
  command -v $tool > /dev/null || fail "$tool not found"
done
if [ -n "$cpus" ]; then
  command -v taskset > /dev/null || fail "taskset not found"
fi

liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$kit/sg13g2_sram/verilog
sram_models=(
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
)
gate_models=$root/scripts/netlist_sim/clock_gates.v
for file in "$liberty" "${sram_models[@]}" "$gate_models" "$part_netlist" \
    $root/tb/netlist/prml_gate_pulses.v $root/tb/netlist/prml_${check}_tb.v; do
  [ -f "$file" ] || fail "missing $file"
done

if [ "$top_netlist" = rtl ]; then
  top_files=($root/rtl/top/*.v $root/rtl/lib/*.v)
  top_label="RTL top (rtl/top, rtl/lib)"
else
  [ -f "$top_netlist" ] || fail "missing $top_netlist"
  top_files=("$top_netlist")
  top_label=$top_netlist
fi

mkdir -p "$work"
work=$(cd "$work" && pwd)
run_dir=$work/$check${inject:+-$inject}
models=$run_dir/models
mkdir -p "$models" "$run_dir/inject"
echo "check: $check${inject:+, injected fault: $inject}"
echo "partition netlist: $part_netlist"
echo "top: $top_label"

# CELL MODELS
# Every cell with a Liberty function is modelled from the typical library,
# without delays. The clock gates, which have none, are modelled by hand.
"${pin[@]}" timeout "$limit" yosys -q -l "$models/yosys.log" \
  -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $models/cells.v" \
  > /dev/null || fail "cell models: yosys failed, see $models/yosys.log"
grep -q '^module sg13g2_sdfrbpq_1' "$models/cells.v" || fail "cell models: no scan flop in $models/cells.v"

# FAULTS
# The memory faults are stuck-at-1 read bits, chosen at run time, so that the
# three share one build.
fault_arguments=()
case $inject in
  gate)
    sed '/^module sg13g2_lgcp_1/,/^endmodule/ s/assign GCLK = CLK & enable;/assign GCLK = CLK;/' \
      "$gate_models" > "$run_dir/inject/clock_gates.v"
    cmp -s "$gate_models" "$run_dir/inject/clock_gates.v" && fail "inject: no gate output found to open"
    gate_models=$run_dir/inject/clock_gates.v
    ;;
  chain)
    awk '$1 == 0 { if (!dropped) { dropped = 1; next } $2 = $2 - 1 } { print }' "$part_chains" \
      > "$run_dir/inject/prml_part.chains"
    part_chains=$run_dir/inject/prml_part.chains
    ;;
  table|survivor|deskew)
    sed 's/dr_r<=memory\[ADDR_MUX\];/dr_r<=memory[ADDR_MUX] | (($test$plusargs("stuck_table") \&\& ADDR_MUX == 37) ? 32'"'"'h0000_0800 : 0);/' \
      "${sram_models[0]}" > "$run_dir/inject/core_1p.v"
    cmp -s "${sram_models[0]}" "$run_dir/inject/core_1p.v" && fail "inject: no read found in the 1P model"
    sed 's/dr_b_r<=mem_arr\[B_ADDR_MUX\];/dr_b_r<=mem_arr[B_ADDR_MUX] | ((($test$plusargs("stuck_survivor") \&\& P_ADDR_WIDTH == 8 \&\& B_ADDR_MUX == 200) || ($test$plusargs("stuck_deskew") \&\& P_ADDR_WIDTH == 9 \&\& B_ADDR_MUX == 300)) ? 32'"'"'h0002_0000 : 0);/' \
      "${sram_models[1]}" > "$run_dir/inject/core_2p.v"
    cmp -s "${sram_models[1]}" "$run_dir/inject/core_2p.v" && fail "inject: no read found in the 2P model"
    sram_models[0]=$run_dir/inject/core_1p.v
    sram_models[1]=$run_dir/inject/core_2p.v
    fault_arguments=(+stuck_$inject)
    ;;
  reset)
    fault_arguments=(+skip_reset=1)
    ;;
esac

# CHAIN DESCRIPTIONS
# Lines are "chain position instance", positions counting from 0 in order.
# Every instance must be a scan flop of the netlist that the file belongs to.
chain_lengths() {
  local chains=$1 netlist=$2
  awk -v chains="$chains" '
    FNR == NR {
      if ($1 ~ /^sg13g2_sdf/ && NF >= 2) {
        name = $2
        sub(/^\\/, "", name)
        flop[name] = 1
      }
      next
    }
    NF == 0 { next }
    NF != 3 || $1 !~ /^[0-3]$/ || $2 !~ /^[0-9]+$/ {
      print "bad line " FNR " in " chains ": " $0 > "/dev/stderr"
      bad = 1
      exit
    }
    $2 != count[$1] + 0 {
      print "chain " $1 " position " $2 " out of order in " chains > "/dev/stderr"
      bad = 1
      exit
    }
    !($3 in flop) {
      print "chain " $1 ": " $3 " is not a scan flop of the netlist" > "/dev/stderr"
      bad = 1
      exit
    }
    { count[$1]++ }
    END {
      if (bad) {
        exit 1
      }
      print count[0] + 0, count[1] + 0, count[2] + 0, count[3] + 0
    }' "$netlist" "$chains"
}

[ -f "$part_chains" ] || fail "missing $part_chains"
part_lengths=($(chain_lengths "$part_chains" "$part_netlist")) || fail "partition chain description $part_chains"
[ ${#part_lengths[@]} -eq 4 ] || fail "partition chain description $part_chains"
for length in "${part_lengths[@]}"; do
  [ "$length" -gt 0 ] || fail "an empty chain in $part_chains"
done
echo "partition chains (${part_chains}): ${part_lengths[*]}"
if [ "$top_netlist" = rtl ]; then
  top_lengths=(0 0 0 0)
  echo "top chains: none, the RTL top has no scan flops of its own"
else
  [ -f "$top_chains" ] || fail "missing $top_chains"
  top_lengths=($(chain_lengths "$top_chains" "$top_netlist")) || fail "top chain description $top_chains"
  [ ${#top_lengths[@]} -eq 4 ] || fail "top chain description $top_chains"
  echo "top chains ($top_chains): ${top_lengths[*]}"
fi

# NETLIST NAMES
# Verilog allows no instance to share its name with a net, which the scan tie
# cell of the flow does (scan_tie_low). Such an instance is renamed in a copy
# for the simulators, and the run says so.
# A database net that keeps the name of a port bit after the port has moved to
# another net is written as that port bit, so its pins join the port, which an
# assign drives too. The simulation then runs on the short, as any reader of
# the netlist would, and the check fails.
netlist_names() {
  local netlist=$1 copy=$2
  awk '
    FNR == NR {
      if ($1 == "wire" || $1 == "input" || $1 == "output") {
        name = $NF
        if (name == ";") {
          name = $(NF - 1)
        }
        sub(/;$/, "", name)
        net[name] = 1
        if ($1 != "wire") {
          port[name] = 1
        }
      }
      if ($1 == "assign") {
        assigned[$2] = 1
      }
      next
    }
    $1 ~ /^(sg13g2_|RM_IHPSG13_|prml_part$)/ && ($2 in net) && $3 ~ /^\(/ {
      print "rename: instance " $2 " to " $2 "_cell, it shares its name with a net" > "/dev/stderr"
      at = index($0, " " $2 " ")
      $0 = substr($0, 1, at + length($2)) "_cell" substr($0, at + length($2) + 1)
    }
    $1 != "assign" {
      rest = $0
      while (match(rest, /\.[A-Za-z0-9_]+\([A-Za-z_][A-Za-z0-9_]*(\[[0-9]+\])?\)/)) {
        pin = substr(rest, RSTART, RLENGTH)
        rest = substr(rest, RSTART + RLENGTH)
        sub(/^[^(]*\(/, "", pin)
        sub(/\)$/, "", pin)
        base = pin
        sub(/\[.*/, "", base)
        if ((base in port) && (pin in assigned) && !(pin in shorted)) {
          shorted[pin] = 1
          print "short: port " pin " is driven by an assign and also named on cell pins" > "/dev/stderr"
        }
      }
    }
    { print }' "$netlist" "$netlist" > "$copy"
}

shorts=0
mkdir -p "$run_dir/netlists"
netlist_names "$part_netlist" "$run_dir/netlists/prml_part.v" 2> "$run_dir/netlists/prml_part.log" ||
  fail "partition netlist: names not read from $part_netlist"
sed 's/^/partition netlist: /' "$run_dir/netlists/prml_part.log"
shorts=$((shorts + $(grep -c '^short' "$run_dir/netlists/prml_part.log" || true)))
part_files=("$run_dir/netlists/prml_part.v")
if [ "$top_netlist" != rtl ]; then
  netlist_names "$top_netlist" "$run_dir/netlists/prml_top.v" 2> "$run_dir/netlists/prml_top.log" ||
    fail "top netlist: names not read from $top_netlist"
  sed 's/^/top netlist: /' "$run_dir/netlists/prml_top.log"
  shorts=$((shorts + $(grep -c '^short' "$run_dir/netlists/prml_top.log" || true)))
  top_files=("$run_dir/netlists/prml_top.v")
fi

# SOURCES
sources=(
  $root/tb/netlist/prml_gate_pulses.v
  $models/cells.v
  "$gate_models"
  "${sram_models[@]}"
  "${part_files[@]}"
  "${top_files[@]}"
  $root/tb/netlist/prml_${check}_tb.v
)
bench=prml_${check}_tb

# BUILD
# Builds are kept by the content of their sources and options, so a fault
# that changes no source reuses the clean build.
if [ $check = xcheck ]; then
  options=(-g2012 -DFUNCTIONAL -s $bench)
else
  # The C++ is compiled without optimization, which builds these netlists in
  # a third of the time and still shifts a whole chain in under a minute.
  options=(--binary --timing --top-module $bench -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -DFUNCTIONAL
    --x-assign unique --x-initial unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0")
fi
digest=$( { echo "${options[*]}"; cat "${sources[@]}"; } | sha256sum | cut -c1-64)
build=$work/builds/$bench-${digest:0:16}
mkdir -p "$build"
printf '%s\n' "${sources[@]}" > "$build/sources.f"
if [ $check = xcheck ]; then
  build_command=(iverilog "${options[@]}" -o "$build/$bench.vvp" -f "$build/sources.f")
  run_command=(vvp -n "$build/$bench.vvp")
else
  build_command=(verilator "${options[@]}" -j "$jobs" -Mdir "$build/obj" -o $bench -f "$build/sources.f")
  run_command=("$build/obj/$bench" +verilator+quiet +verilator+rand+reset+2)
fi
if [ -f "$build/digest" ] && [ "$(cat "$build/digest")" = "$digest" ]; then
  echo "build: sources unchanged, reusing $build"
else
  rm -f "$build/digest"
  start=$SECONDS
  if ! "${pin[@]}" timeout "$limit" "${build_command[@]}" > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    fail "build failed or timed out, see $build/build.log"
  fi
  echo "$digest" > "$build/digest"
  echo "build: $((SECONDS - start)) s"
fi

# RUNS
case $check in
  shift)
    lengths=(+part_length0=${part_lengths[0]} +part_length1=${part_lengths[1]} +part_length2=${part_lengths[2]}
      +part_length3=${part_lengths[3]} +top_length0=${top_lengths[0]} +top_length1=${top_lengths[1]}
      +top_length2=${top_lengths[2]} +top_length3=${top_lengths[3]})
    runs=(
      "+bypass=0 +seed=1 +reset_held=1 +capture=1"
      "+bypass=f +seed=2 +reset_held=0 +capture=1"
      "+bypass=5 +seed=3 +reset_held=1 +capture=1"
    )
    ;;
  bist)
    runs=("+seed=1" "+seed=2")
    ;;
  xcheck)
    runs=("+scan_clock=1" "+scan_clock=0")
    ;;
esac

failed=0
index=0
for run in "${runs[@]}"; do
  index=$((index + 1))
  log=$run_dir/run$index.log
  arguments=($run)
  case $check in
    shift) arguments+=("${lengths[@]}" +verilator+seed+$index) ;;
    bist) arguments+=(+verilator+seed+$index) ;;
  esac
  arguments+=("${fault_arguments[@]}")
  # The RTL top's assertions are not held off before reset, so the random
  # power-up state and a chain shifted from it would trip them.
  if [ $check != xcheck ] && [ "$top_netlist" = rtl ]; then
    arguments+=(+verilator+noassert)
  fi
  start=$SECONDS
  status=0
  "${pin[@]}" timeout "$limit" "${run_command[@]}" "${arguments[@]}" > "$log" 2>&1 || status=$?
  seconds=$((SECONDS - start))
  # The simulators' own lines about \$finish follow the bench's last line.
  last=$(grep -v -e '^[[:space:]]*$' -e '^- .*: Verilog \$finish$' -e ': \$finish called at ' "$log" | tail -1 || true)
  verdict=PASS
  if [ $status -eq 124 ]; then
    verdict="FAIL (timed out after $limit s)"
  elif [ $status -ne 0 ]; then
    verdict="FAIL (exit status $status)"
  elif grep -q -E 'BENCH FAIL|\$error|%Error|[Aa]ssertion failed|ERROR:' "$log"; then
    verdict="FAIL (error in the log)"
  elif [ "$last" != "BENCH PASS" ]; then
    verdict="FAIL (last line is not BENCH PASS)"
  fi
  echo "run $index ($run): $verdict, $seconds s, log $log"
  grep -E 'flops long|scan_en changes|BENCH FAIL|bist_done|ended on|after [0-9]+ cycles|%Error' "$log" | sed 's/^/    /' | head -20 || true
  if [ "$verdict" != PASS ]; then
    failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ] || [ $shorts -ne 0 ]; then
  summary="$failed of ${#runs[@]} runs failed"
  if [ $shorts -ne 0 ]; then
    summary="$summary, and $shorts port bits are shorted in the netlists"
  fi
  fail "$check: $summary"
fi
echo "NETLIST SIM PASS: $check, ${#runs[@]} runs"
