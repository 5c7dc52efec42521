#!/usr/bin/env bash
# Chip testbench runs

set -u
shopt -s nullglob
cd "$(dirname "$0")/../.."

build=${TB_BUILD:-build/tb/sim}
mkdir -p "$build/logs"

# Take each argument as the plusargs of one run, or make every run
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(
    "+test=workload"
    "+test=latency"
    "+test=reset_chip"
    "+test=reset_soft"
    "+test=commands"
    "+test=pools"
    "+test=purge"
    "+test=errors"
    "+test=priority"
    "+test=order"
    "+test=ring"
    "+test=random +seed=1 +rounds=2"
  )
fi

# Sources, or the file list named by TB_DESIGN
packages=()
if [ -n "${TB_DESIGN:-}" ]; then
  design=($(cat "$TB_DESIGN"))
else
  kit=$PDK_ROOT/ihp-sg13g2/libs.ref
  packages=(rtl/lib/*_pkg.sv rtl/qe/*_pkg.sv rtl/chip/*_pkg.sv)
  design=(
    $(ls rtl/lib/*.sv rtl/qe/*.sv rtl/chip/*.sv | grep -v '_pkg\.sv$')
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  )
fi

# Build
echo "building the testbench with Verilator"
start=$(date +%s)
if ! verilator --binary --timing -j 4 --top-module goral_chip_tb \
     -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
     +define+FUNCTIONAL -Itb --Mdir "$build/obj" -o goral_chip_tb \
     "${packages[@]}" "${design[@]}" tb/goral_chip_tb.sv > "$build/logs/build.log" 2>&1; then
  tail -n 30 "$build/logs/build.log"
  echo "build failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Runs
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  run_start=$(date +%s.%N)
  timeout 600 "$build/obj/goral_chip_tb" $run +period_ns=9.645 > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v -E '^(FIGURE |- .*: Verilog \$finish|- S i m u l a t i o n|- Verilator)' "$log" | grep -v '^\s*$' | tail -n 1)
  grep '^FIGURE' "$log" | sed 's/^/    /'
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
    printf '%-28s pass  %6.2f s\n' "$name" "$seconds"
  else
    printf '%-28s FAIL  %6.2f s  (%s)\n' "$name" "$seconds" "$log"
    grep -m 5 'ERROR' "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done
echo "total run time $(echo "$(date +%s.%N) - $total_start" | bc | cut -c1-6) s, $failed of ${#runs[@]} runs failed"
[ $failed -eq 0 ]
