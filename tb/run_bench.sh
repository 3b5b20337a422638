#!/bin/sh
# Build the testbench in Verilator and run every bench run as sign-off does.
# Usage: tb/run_bench.sh [NAME ...]   (NAME as in +test=NAME; default: all)
# BENCH_DIR names the build folder (default build/tb/verilator).
set -eu
cd "$(dirname "$0")/.."

: "${PDK_ROOT:?PDK_ROOT must name the PDK}"
command -v verilator >/dev/null || { echo "verilator not found" >&2; exit 1; }
command -v python3 >/dev/null || { echo "python3 not found" >&2; exit 1; }

out=${BENCH_DIR:-build/tb/verilator}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
bench="tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v model/eoc_model.sv tb/eoc_stimulus.sv
       tb/eoc_matrix_model.sv tb/eoc_tb.sv"
runs="+test=workload
+test=fifo_depth +seed=2
+test=reorder +seed=3
+test=handover +seed=4
+test=reset_bx +seed=5
+test=reset_ro +seed=6
+test=reset_link +seed=7
+test=backlog +seed=8
+test=mask +seed=9
+test=clear +seed=10
+test=late_quiet +seed=11
+test=commands +seed=12"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
for file in $rtl $bench $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v; do
  [ -f "$file" ] || { echo "missing $file" >&2; exit 1; }
done

# build; the kit's cell models stand in for the clock gate and clock mux
mkdir -p "$out"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$(nproc)" \
    --top-module eoc_tb -Mdir "$out/obj" \
    $rtl $bench "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$out/build.log" 2>&1; then
  tail -40 "$out/build.log" >&2
  echo "build failed" >&2
  exit 1
fi

# runs
now() { date +%s%N; }
seconds() { awk -v a="$1" -v b="$2" 'BEGIN { printf "%.2f", (b - a) / 1e9 }'; }
failed=""
total_start=$(now)
newline='
'
old_ifs=$IFS
IFS=$newline
for args in $runs; do
  IFS=$old_ifs
  name=$(echo "$args" | sed 's/^+test=//; s/ .*//')
  if [ $# -gt 0 ]; then
    case " $* " in *" $name "*) ;; *) continue ;; esac
  fi
  start=$(now)
  # shellcheck disable=SC2086
  "$out/obj/Veoc_tb" $args "+period_ns=$period" > "$out/$name.log" 2>&1 || true
  took=$(seconds "$start" "$(now)")
  last=$(grep -v '^- ' "$out/$name.log" | grep -v '^$' | tail -1 || true)
  printf '%-12s %6s s  %s\n' "$name" "$took" "$last"
  grep '^FIGURE' "$out/$name.log" || true
  [ "$last" = "BENCH PASS" ] || failed="$failed $name"
done
IFS=$old_ifs
echo "all runs: $(seconds "$total_start" "$(now)") s"
if [ -n "$failed" ]; then
  echo "failing runs:$failed"
  exit 1
fi
