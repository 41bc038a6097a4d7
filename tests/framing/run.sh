#!/bin/sh
set -u

usage() {
  echo "usage: $0 BUILD RTL_DIR [plusarg ...]" >&2
  exit 2
}

fail() {
  echo "run.sh: $*" >&2
  echo "FAIL framing: $*"
  exit 1
}

[ $# -ge 2 ] || usage
build=$1
rtl=$2
shift 2

root=$(cd "$(dirname "$0")/../.." && pwd) || fail "cannot find the project root"
case $rtl in
  /*) ;;
  *) rtl=$(pwd)/$rtl ;;
esac
[ -d "$rtl" ] || fail "RTL folder $rtl not found"

# tools and kit models
for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for model in $models; do
  [ -f "$model" ] || fail "kit model $model not found"
done

# the top's file list, taken from the RTL folder given
files=$(cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("designs/fex_top.json"))["files"]))') \
  || fail "cannot read designs/fex_top.json"
[ -n "$files" ] || fail "designs/fex_top.json lists no files"
sources=""
for file in $files; do
  case $file in
    rtl/*) ;;
    *) fail "designs/fex_top.json lists $file outside rtl/" ;;
  esac
  [ -f "$rtl/${file#rtl/}" ] || fail "${file#rtl/} not found in $rtl"
  sources="$sources $rtl/${file#rtl/}"
done

# compile
mkdir -p "$build" || fail "cannot create $build"
rm -f "$build/framing.vvp" "$build"/run_*.log
if ! iverilog -g2012 -s framing_tb -o "$build/framing.vvp" \
    "$root/tests/framing/framing_tb.sv" $sources $models >"$build/compile.log" 2>&1; then
  grep -i 'error' "$build/compile.log" | head -n 20 >&2
  fail "compile failed with $(iverilog -V 2>&1 | head -n 1), log in $build/compile.log"
fi

# one run per test, each from the project root as sign-off runs it
failed=""
summaries=""
for test in throughput flush marker; do
  log=$build/run_$test.log
  (cd "$root" && vvp -n "$build/framing.vvp" "+test=$test" "$@") >"$log" 2>&1
  status=$?
  cat "$log"
  last=$(tail -n 1 "$log")
  summary=$(grep '^summary: ' "$log" | tail -n 1)
  if [ "$status" -ne 0 ]; then
    failed="$failed $test (status $status)"
  elif [ "$last" != "BENCH PASS" ]; then
    failed="$failed $test ('$last')"
  elif grep -q '^ERROR' "$log"; then
    failed="$failed $test (errors)"
  elif [ -z "$summary" ]; then
    failed="$failed $test (no summary)"
  fi
  summaries="$summaries; ${summary#summary: }"
done
[ -z "$failed" ] || fail "runs failed:$failed, logs in $build"
echo "PASS framing: ${summaries#; }"
