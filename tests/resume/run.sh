#!/bin/sh
set -u

usage() {
  echo "usage: $0 BUILD [--bound N]" >&2
  exit 2
}

fail() {
  echo "run.sh: $*" >&2
  exit 1
}

[ $# -ge 1 ] || usage
build=$1
shift
plusargs=""
if [ $# -gt 0 ]; then
  [ $# -eq 2 ] && [ "$1" = "--bound" ] || usage
  case $2 in
    ''|*[!0-9]*) usage ;;
  esac
  plusargs="+bound=$2"
fi

root=$(cd "$(dirname "$0")/../.." && pwd) || fail "cannot find the project root"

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

# the top's file list
files=$(cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("designs/fex_top.json"))["files"]))') \
  || fail "cannot read designs/fex_top.json"
[ -n "$files" ] || fail "designs/fex_top.json lists no files"
sources=""
for file in $files; do
  [ -f "$root/$file" ] || fail "$file not found"
  sources="$sources $root/$file"
done

# compile
mkdir -p "$build" || fail "cannot create $build"
rm -f "$build/ofifo_resume.vvp" "$build/run.log"
if ! iverilog -g2012 -s ofifo_resume_tb -o "$build/ofifo_resume.vvp" \
    "$root/tests/resume/ofifo_resume_tb.sv" $sources $models >"$build/compile.log" 2>&1; then
  grep -i 'error' "$build/compile.log" | head -n 20 >&2
  fail "compile failed with $(iverilog -V 2>&1 | head -n 1), log in $build/compile.log"
fi

# run
vvp -n "$build/ofifo_resume.vvp" $plusargs >"$build/run.log" 2>&1
status=$?
cat "$build/run.log"
[ "$status" -eq 0 ] || fail "simulation exited with status $status"
tail -n 1 "$build/run.log" | grep -q '^PASS core reset resume: ' || fail "no PASS line at the end of $build/run.log"
