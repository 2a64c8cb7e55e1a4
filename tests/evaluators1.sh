#!/usr/bin/env bash
# ============================================================================
# evaluators1.sh
# Every testbench run on the EVALUATORS = 1 build
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."
PYTHON=${PYTHON:-python3}
JOBS=${JOBS:-4}
work=${1:-build/verification/ev1}
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "evaluators1: $*"
  echo "0 passed, 1 failed"
  exit 1
}

for tool in verilator "$PYTHON"; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -d "$sram_models" ] || fail "missing SRAM models in $sram_models"

# ----------------------------------------------------------------------------
# RTL copy with one evaluator a tile
# ----------------------------------------------------------------------------

rm -rf "$work"
mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"
sed -i -E 's/^(\s*localparam int EVALUATORS\s*=\s*)2;/\11;/' "$work/rtl/mvpp_pkg.sv"
grep -Eq '^\s*localparam int EVALUATORS\s*=\s*1;' "$work/rtl/mvpp_pkg.sv" \
  || fail "EVALUATORS = 2 not found in rtl/mvpp_pkg.sv"

mapfile -t design < <("$PYTHON" - <<'PY'
import json
design = json.load(open("design.json"))
bench = design["bench"]
print(bench["top"])
print(" ".join(design["files"]))
print(" ".join(bench["files"]))
print(" ".join(design["macros"]))
print(design["clocks"][0]["period_ns"])
for plusargs in bench["plusargs"]:
    print(plusargs)
PY
)
bench_top=${design[0]}
read -r -a rtl_files <<< "${design[1]}"
read -r -a bench_files <<< "${design[2]}"
read -r -a macros <<< "${design[3]}"
period_ns=${design[4]}
runs=("${design[@]:5}")
[ "${#runs[@]}" -gt 0 ] || fail "no bench runs in design.json"

sources=()
for file in "${rtl_files[@]}"; do
  [ -f "$file" ] || fail "missing RTL file $file"
  sources+=("$work/$file")
done
for macro in "${macros[@]}"; do
  # Hardened blocks of the project are simulated from their RTL
  [ -f "rtl/$macro.sv" ] && continue
  [ -f "$sram_models/$macro.v" ] || fail "missing SRAM model $macro"
  sources+=("$sram_models/$macro.v")
done
sources+=("$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

# ----------------------------------------------------------------------------
# Zero-delay stand-ins for the kit cells that the RTL instantiates
# ----------------------------------------------------------------------------

# The kit's own cell models need timing checks to drive their inputs, which
# Verilator does not run, so each cell used is modelled here.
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
# Build and run
# ----------------------------------------------------------------------------

verilator --binary --timing -j "$JOBS" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL --top-module "$bench_top" -Mdir "$work/obj" -o "$bench_top" \
  "$cells" "${sources[@]}" "${bench_files[@]}" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "build failed, see $work/build.log"; }

# Each run as sign-off runs it, from the project's root with the first
# clock's period last. A run passes on a last line of BENCH PASS with no
# BENCH FAIL, $error or failed assertion.
run_one() {
  local plusargs=$1
  local name log
  name=$(echo "$plusargs" | sed -E 's/^\+//; s/ \+/,/g')
  log=$work/$name.log
  # shellcheck disable=SC2086
  timeout 900 "$work/obj/$bench_top" $plusargs +period_ns="$period_ns" > "$log" 2>&1 || true
  if [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] \
     && ! grep -Eq 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "pass $name: $(grep -E '^run ' "$log" | tail -1)"
  else
    echo "FAIL $name: $(grep -E 'ERROR|%Error' "$log" | head -1), see $log"
  fi
}

export -f run_one
export work bench_top period_ns
printf '%s\n' "${runs[@]}" | xargs -P "$JOBS" -I{} bash -c 'run_one "$1"' _ {} > "$work/results.txt"

sort -k2 "$work/results.txt"
grep -h '^FIGURE' "$work/test=workload.log" 2>/dev/null || true
passed=$(grep -c '^pass ' "$work/results.txt" || true)
failed=$(( ${#runs[@]} - passed ))
echo "evaluators1: $passed of ${#runs[@]} runs passed with EVALUATORS = 1"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
