#!/usr/bin/env bash
# Sign-off script cases

set -u
cases=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$cases/../../.." && pwd)
scripts=$root/scripts/signoff
cd "$root"

# Output folder, CASES_OUT or build/tests/signoff
# The checks' own outputs go below it too, since by default they would
# replace those of the last run of the checks in build/own_checks.
work=${CASES_OUT:-build/tests/signoff}
mkdir -p "$work"
work=$(cd "$work" && pwd)
export OWN_CHECKS_OUT=$work/checks
echo "Sign-off script cases, outputs in $work"

# Good inputs: the final databases and the last sign-off runs, unless named
qe_results=$root/build/flow/goral_qe/results/ihp-sg13g2/goral_qe/${QE_VARIANT:-base}
chip_results=$root/build/flow/goral_chip/results/ihp-sg13g2/goral_chip/${CHIP_VARIANT:-base}
chip_odb=${CHIP_ODB:-$chip_results/6_final.odb}
qe_odb=${QE_ODB:-$qe_results/6_final.odb}
chip_placed_odb=${CHIP_PLACED_ODB:-$chip_results/3_3_place_gp.odb}
qe_placed_odb=${QE_PLACED_ODB:-$qe_results/3_3_place_gp.odb}
chip_spef=${CHIP_SPEF_DIR:-$root/build/signoff/goral_chip/parasitics}
qe_spef=${QE_SPEF_DIR:-$root/build/signoff/goral_qe/parasitics}
chip_report=${CHIP_REPORT:-$root/build/signoff/goral_chip/report.json}
parasitics=${PARASITICS:-extracted}
levels=(--chip-odb "$chip_odb" --qe-odb "$qe_odb")
failed=0

# Refuse netlists, which flat timing now writes from the databases
if [ -n "${CHIP_NETLIST:-}" ] || [ -n "${QE_NETLIST:-}" ]; then
  echo "CHIP_NETLIST and QE_NETLIST are no longer read, name the databases with CHIP_ODB and QE_ODB"
  echo "Sign-off script cases: FAIL"
  exit 1
fi

# Judge one case from its two logs
# The case counts only when the good input passes the item that the bad
# input must fail, since otherwise the failure need not be the bad input's.
# Item names hold brackets and dots, so they are matched as plain text.
judge() {
  local name=$1 good_log=$2 bad_log=$3
  local expected
  expected=$(sed -n 's/^# Expected failure: //p' "$cases/$name")
  if [ -z "$expected" ] || [ "$(wc -l <<< "$expected")" -ne 1 ]; then
    echo "Case $name: FAILED, the case file names no single expected failure"
    failed=1
  elif [ -z "$(item "$good_log" "$expected" pass)" ]; then
    item "$good_log" "$expected" ""
    echo "Case $name: NOT CONCLUSIVE, the good input does not pass '$expected' ($good_log)"
    failed=1
  elif [ -n "$(item "$bad_log" "$expected" FAIL)" ]; then
    item "$bad_log" "$expected" FAIL
    echo "Case $name: failed as expected"
  else
    echo "Case $name: FAILED, no failure of '$expected' in $bad_log"
    failed=1
  fi
}

# Print a log's lines for one item and result
item() {
  local prefix="CHECK $2:"
  [ -n "$3" ] && prefix="$prefix $3,"
  awk -v prefix="$prefix" 'index($0, prefix) == 1' "$1"
}

# Make a bad input, and say so if the edit made nothing
made() {
  if [ ! -s "$1" ]; then
    echo "Case $2: FAILED, the bad input $1 was not made"
    failed=1
    return 1
  fi
}

# Flat timing with a constraint that no design meets
name=setup_uncertainty.sdc
echo "Case $name: flat timing, scan mode, slow corner"
flat=(python3 "$scripts/flat_timing.py" "${levels[@]}" --chip-spef-dir "$chip_spef" --qe-spef-dir "$qe_spef"
      --mode scan --corner slow_1p08V_125C)
"${flat[@]}" > "$work/flat_good.log" 2>&1
"${flat[@]}" --extra-sdc "$cases/$name" > "$work/flat_bad.log" 2>&1
judge $name "$work/flat_good.log" "$work/flat_bad.log"

# Clock report with one SRAM behind a chain of delay cells
# Parasitics are estimated for both runs, since the new nets have no SPEF.
name=late_sram_clock.tcl
echo "Case $name: clock report, fast corner"
rm -f "$work/late_sram_clock.odb"
CASE_GOOD=$chip_odb CASE_BAD=$work/late_sram_clock.odb \
  openroad -no_init -no_splash -exit "$cases/$name" > "$work/clock_edit.log" 2>&1
if made "$work/late_sram_clock.odb" $name; then
  clock=(python3 "$scripts/clock_report.py" --qe-odb "$qe_odb" --parasitics placement --corner fast_1p32V_m40C)
  "${clock[@]}" --chip-odb "$chip_odb" > "$work/clock_good.log" 2>&1
  "${clock[@]}" --chip-odb "$work/late_sram_clock.odb" > "$work/clock_bad.log" 2>&1
  judge $name "$work/clock_good.log" "$work/clock_bad.log"
fi

# Clock report with the out_clk pad input behind an inverter
name=inverted_out_clk.tcl
echo "Case $name: clock report, fast corner"
rm -f "$work/inverted_out_clk.odb"
CASE_GOOD=$chip_odb CASE_BAD=$work/inverted_out_clk.odb \
  openroad -no_init -no_splash -exit "$cases/$name" > "$work/divider_edit.log" 2>&1
if made "$work/inverted_out_clk.odb" $name; then
  clock=(python3 "$scripts/clock_report.py" --qe-odb "$qe_odb" --parasitics placement --corner fast_1p32V_m40C)
  "${clock[@]}" --chip-odb "$work/inverted_out_clk.odb" > "$work/divider_bad.log" 2>&1
  judge $name "$work/clock_good.log" "$work/divider_bad.log"
fi

# Hold buffers over their share of goral_qe
name=extra_hold_cells.py
echo "Case $name: hold-buffer area"
rm -f "$work/extra_hold_cells.odb"
CASE_GOOD=$qe_odb CASE_BAD=$work/extra_hold_cells.odb \
  openroad -python -no_init -no_splash "$cases/$name" > "$work/hold_edit.log" 2>&1
if made "$work/extra_hold_cells.odb" $name; then
  hold=(openroad -python -no_init -no_splash "$scripts/hold_buffers.py" --chip-odb "$chip_odb")
  "${hold[@]}" --qe-odb "$qe_odb" > "$work/hold_good.log" 2>&1
  "${hold[@]}" --qe-odb "$work/extra_hold_cells.odb" > "$work/hold_bad.log" 2>&1
  judge $name "$work/hold_good.log" "$work/hold_bad.log"
fi

# Latency with in_clk reaching the chip late
name=late_in_clk.sdc
echo "Case $name: latency, slow corner"
latency=(python3 "$scripts/latency.py" --chip-odb "$chip_odb" --chip-spef-dir "$chip_spef" --report "$chip_report"
         --parasitics "$parasitics" --corner slow_1p08V_125C)
"${latency[@]}" > "$work/latency_good.log" 2>&1
"${latency[@]}" --extra-sdc "$cases/$name" > "$work/latency_bad.log" 2>&1
judge $name "$work/latency_good.log" "$work/latency_bad.log"

# Utilization of a placed chip whose core was widened
name=large_core.py
echo "Case $name: utilization"
rm -f "$work/large_core.odb"
CASE_GOOD=$chip_placed_odb CASE_BAD=$work/large_core.odb \
  openroad -python -no_init -no_splash "$cases/$name" > "$work/utilization_edit.log" 2>&1
if made "$work/large_core.odb" $name; then
  utilization=(python3 "$scripts/utilization.py" "${levels[@]}" --qe-placed-odb "$qe_placed_odb")
  "${utilization[@]}" --chip-placed-odb "$chip_placed_odb" > "$work/utilization_good.log" 2>&1
  "${utilization[@]}" --chip-placed-odb "$work/large_core.odb" > "$work/utilization_bad.log" 2>&1
  judge $name "$work/utilization_good.log" "$work/utilization_bad.log"
fi

# Four-state run of an RTL copy in which out_valid has lost its reset
name=unreset_out_valid.sed
echo "Case $name: four-state run"
rm -rf "$work/rtl"
cp -r "$root/rtl" "$work/rtl"
sed -i -f "$cases/$name" "$work/rtl/chip/egress.sv"
if cmp -s "$root/rtl/chip/egress.sv" "$work/rtl/chip/egress.sv"; then
  echo "Case $name: FAILED, the edit changed nothing in egress.sv"
  failed=1
else
  python3 "$scripts/four_state.py" > "$work/four_state_good.log" 2>&1
  python3 "$scripts/four_state.py" --rtl "$work/rtl" > "$work/four_state_bad.log" 2>&1
  judge $name "$work/four_state_good.log" "$work/four_state_bad.log"
fi

# Gate-level run of a chip netlist with one cell swapped
name=swapped_cell.sed
echo "Case $name: gate-level run, test=latency"
rm -rf "$work/swapped"
mkdir -p "$work/swapped"
sed -f "$cases/$name" "$chip_results/1_2_yosys.v" > "$work/swapped/1_2_yosys.v"
if cmp -s "$chip_results/1_2_yosys.v" "$work/swapped/1_2_yosys.v"; then
  echo "Case $name: FAILED, the edit changed nothing in the netlist"
  failed=1
else
  gate=(python3 "$scripts/gate_sim.py" --stage synth --runs "+test=latency" --jobs 2)
  "${gate[@]}" --out "$work/gate_good" > "$work/gate_good.log" 2>&1
  "${gate[@]}" --chip-results "$work/swapped" --out "$work/gate_bad" > "$work/gate_bad.log" 2>&1
  judge $name "$work/gate_good.log" "$work/gate_bad.log"
fi

# Antenna ratios per layer on goral_qe's GDS without its diodes
# The chip's GDS takes half an hour, so goral_qe's own GDS stands for both.
name=unguarded_inputs.py
echo "Case $name: antenna ratios per layer"
rm -f "$work/unguarded_inputs.gds"
CASE_GOOD=$qe_results/6_final.gds CASE_BAD=$work/unguarded_inputs.gds \
  "${PYTHON_EXE:-python3}" "$cases/$name" > "$work/antenna_edit.log" 2>&1
if made "$work/unguarded_inputs.gds" $name; then
  antenna=(python3 "$scripts/antenna_strict.py" --level goral_qe)
  "${antenna[@]}" --gds "$qe_results/6_final.gds" --out "$work/antenna_good" > "$work/antenna_good.log" 2>&1
  "${antenna[@]}" --gds "$work/unguarded_inputs.gds" --out "$work/antenna_bad" > "$work/antenna_bad.log" 2>&1
  judge $name "$work/antenna_good.log" "$work/antenna_bad.log"
fi

if [ "$failed" -ne 0 ]; then
  echo "Sign-off script cases: FAIL"
  exit 1
fi
echo "Sign-off script cases: pass"
