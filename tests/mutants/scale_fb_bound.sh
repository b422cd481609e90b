#!/bin/bash
# usage: scale_fb_bound.sh OUT_DIR SLACK EXPECT
# Proves or refutes tests/mutants/scale_fb_bound.sv with Yosys's SAT solver; EXPECT is proof or
# counterexample, and the exit is 0 only if the solver gives that verdict.
set -u
out=$1 slack=$2 expect=$3
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
mkdir -p "$out"
pattern="else if (wide < -50'sd131072)"
sed -e 's/^module doa_scale_fb /module doa_scale_fb_mutant /' \
    -e "s/else if (wide < -50'sd131072)/else if ((wide | (50'sd1 <<< 42)) < -50'sd131072)/" \
    "$root/rtl/doa_scale_fb.sv" > "$out/doa_scale_fb_mutant.sv"
if ! grep -q "wide | (50'sd1 <<< 42)" "$out/doa_scale_fb_mutant.sv" || ! grep -qF "$pattern" "$root/rtl/doa_scale_fb.sv"; then
  echo "scale_fb_bound: the compare of survivor 17 is not in rtl/doa_scale_fb.sv"
  exit 1
fi
yosys -q -l "$out/sat.log" -p "read_slang $root/rtl/doa_scale_fb.sv $out/doa_scale_fb_mutant.sv $here/scale_fb_bound.sv \
  -G SLACK=$slack --top scale_fb_bound; prep -top scale_fb_bound; flatten; \
  tee -o $out/sat.txt sat -prove ok 1 -show-inputs -timeout 600 scale_fb_bound" > "$out/yosys.out" 2>&1
status=$?
if grep -q "no model found: SUCCESS!" "$out/sat.txt" 2>/dev/null; then
  verdict=proof
elif grep -q "FAIL!" "$out/sat.txt" 2>/dev/null; then
  verdict=counterexample
else
  echo "scale_fb_bound: no verdict at SLACK $slack (exit $status, see $out)"
  exit 1
fi
echo "scale_fb_bound: SLACK $slack gives a $verdict"
[ $verdict = counterexample ] && grep -E '\\(value|length) ' "$out/sat.txt" | head -2
[ $verdict = "$expect" ]
