#!/usr/bin/env bash
# ============================================================================
# shift_entry.sh
# Shift mode entry trials on one EVALUATORS build
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."
PYTHON=${PYTHON:-python3}
JOBS=${JOBS:-4}
SEEDS=${SEEDS:-"1 2 3 4"}
evaluators=${1:?usage: shift_entry.sh EVALUATORS WORK [RTL_DIR]}
work=${2:?usage: shift_entry.sh EVALUATORS WORK [RTL_DIR]}
rtl_dir=${3:-rtl}
bench=tests/shift_entry_tb.sv
bench_top=shift_entry_tb
sram_models=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "shift-entry: $*"
  echo "0 passed, 1 failed"
  exit 1
}

for tool in verilator timeout "$PYTHON"; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -d "$sram_models" ] || fail "missing SRAM models in $sram_models"
[ -f "$bench" ] || fail "missing $bench"
[ -f "$rtl_dir/mvpp_pkg.sv" ] || fail "missing $rtl_dir/mvpp_pkg.sv"
case "$evaluators" in
  1|2) ;;
  *) fail "EVALUATORS must be 1 or 2, not $evaluators" ;;
esac

# ----------------------------------------------------------------------------
# RTL copy at the requested EVALUATORS
# ----------------------------------------------------------------------------

rm -rf "$work"
mkdir -p "$work/rtl"
cp "$rtl_dir"/*.sv "$work/rtl/"
sed -i -E "s/^(\s*localparam int EVALUATORS\s*=\s*)[12];/\1$evaluators;/" "$work/rtl/mvpp_pkg.sv"
grep -Eq "^\s*localparam int EVALUATORS\s*=\s*$evaluators;" "$work/rtl/mvpp_pkg.sv" \
  || fail "no EVALUATORS parameter in $rtl_dir/mvpp_pkg.sv"

mapfile -t design < <("$PYTHON" - <<'PY'
import json
design = json.load(open("design.json"))
print(" ".join(design["files"]))
print(" ".join(design["macros"]))
PY
)
read -r -a rtl_files <<< "${design[0]}"
read -r -a macros <<< "${design[1]}"
[ "${#rtl_files[@]}" -gt 0 ] || fail "no RTL files in design.json"

sources=()
for file in "${rtl_files[@]}"; do
  [ -f "$work/$file" ] || fail "missing RTL file $file in $rtl_dir"
  sources+=("$work/$file")
done
for macro in "${macros[@]}"; do
  [ -f "$work/rtl/$macro.sv" ] && continue
  [ -f "$sram_models/$macro.v" ] || fail "missing SRAM model $macro"
  sources+=("$sram_models/$macro.v")
done
[ -f "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" ] || fail "missing SRAM core model"
sources+=("$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

# ----------------------------------------------------------------------------
# Zero-delay stand-ins for the kit cells that the RTL instantiates
# ----------------------------------------------------------------------------

# Verilator does not run the timing checks that drive the kit's own cell
# models, so each cell in use is modelled here as in tests/evaluators1.sh.
cells=$work/cells.v
: > "$cells"
for cell in $(grep -ohE '\bsg13g2_[a-z0-9_]+' "$work"/rtl/*.sv | sort -u); do
  case "$cell" in
    sg13g2_buf_*|sg13g2_dlygate*)
      echo "module $cell (output X, input A); assign X = A; endmodule" >> "$cells" ;;
    sg13g2_inv_*)
      echo "module $cell (output Y, input A); assign Y = ~A; endmodule" >> "$cells" ;;
    sg13g2_tiehi)
      echo "module $cell (output L_HI); assign L_HI = 1'b1; endmodule" >> "$cells" ;;
    sg13g2_tielo)
      echo "module $cell (output L_LO); assign L_LO = 1'b0; endmodule" >> "$cells" ;;
    sg13g2_slgcp_*)
      cat >> "$cells" <<CELL
module $cell (output GCLK, input GATE, input CLK, input SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
CELL
      ;;
    sg13g2_lgcp_*)
      cat >> "$cells" <<CELL
module $cell (output GCLK, input GATE, input CLK);
  logic enable;
  always_latch if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
CELL
      ;;
    *)
      fail "no stand-in for kit cell $cell" ;;
  esac
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

build_start=$SECONDS
verilator --binary --timing -j "$JOBS" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL --top-module "$bench_top" -Mdir "$work/obj" -o "$bench_top" \
  "$cells" "${sources[@]}" "$bench" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "build failed, see $work/build.log"; }
echo "shift-entry: EVALUATORS = $evaluators built from $rtl_dir in $((SECONDS - build_start)) s"

# ----------------------------------------------------------------------------
# Trials
# ----------------------------------------------------------------------------

# A trial passes on a last line of BENCH PASS, ahead of Verilator's own
# lines that start with "- ", with no BENCH FAIL, $error or failed assertion.
# Verilator stops at the first $error, so a trial that an assertion ends has
# no BENCH line, and its first %Error line is quoted.
run_seed() {
  local seed=$1
  local log=$work/seed$seed.log
  local start=$SECONDS
  local reason
  timeout 300 "$work/obj/$bench_top" +seed="$seed" > "$log" 2>&1 || true
  if [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -Eq 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "pass seed $seed ($((SECONDS - start)) s): $(grep -E '^SWEEPS ' "$log")"
  else
    reason=$(grep -E -m1 'BENCH FAIL|%Error' "$log" || echo "no verdict, last line: $(grep -v '^- ' "$log" | tail -1)")
    echo "FAIL seed $seed ($((SECONDS - start)) s): $reason, see $log"
  fi
}

export -f run_seed
export work bench_top
# shellcheck disable=SC2086
printf '%s\n' $SEEDS | xargs -P "$JOBS" -I{} bash -c 'run_seed "$1"' _ {} > "$work/results.txt"

sort -k3 -n "$work/results.txt"
runs=$(printf '%s\n' $SEEDS | grep -c .)
passed=$(grep -c '^pass ' "$work/results.txt" || true)
failed=$((runs - passed))
echo "shift-entry: EVALUATORS = $evaluators, $passed of $runs trials passed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
