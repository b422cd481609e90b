#!/bin/bash
# usage: miter.sh [-k MACRO_INSTANCE]... [-m MODEL.v]... GOLDEN MUTANT OUT_DIR SECONDS
# GOLDEN and MUTANT are flat references of the block, and the exit is 0 only on a proof
set -u
keep=() models=()
while getopts "k:m:" option; do
  case $option in
    k) keep+=(--keep "$OPTARG") ;;
    m) models+=("$OPTARG") ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
golden=$1 mutant=$2 out=$3 seconds=$4
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"
start=$(date +%s)

# clocks as enables of one step clock, and the macros cut out but for those kept
for side in golden mutant; do
  source=$golden
  [ $side = mutant ] && source=$mutant
  python3 "$here/clock_enables.py" "$source" "$out/$side.steps.v" || exit 1
  python3 "$here/cut_macros.py" "$out/$side.steps.v" "$out/$side.cut.v" "${keep[@]}" || exit 1
done

# miter with scan held off, the logic that both designs share merged, and every register at 0 before the first step
{ [ ${#models[@]} -gt 0 ] && echo "read_verilog ${models[*]}"; cat <<SCRIPT
read_verilog -icells $out/golden.cut.v
rename arnica_doa gold
read_verilog -icells $out/mutant.cut.v
rename arnica_doa gate
hierarchy -check
proc
memory
flatten
setundef -zero
miter -equiv -flatten gold gate miter
hierarchy -top miter
delete -port miter/in_scan_en miter/in_scan_mode
connect -set in_scan_en 1'b0
connect -set in_scan_mode 1'b0
opt_clean
opt -fast -full
opt_merge -share_all
opt_clean
setundef -zero -init
async2sync
dffunmap
techmap
setundef -undriven -zero
aigmap
opt_clean
stat
write_aiger -map $out/miter.aim $out/miter.aig
SCRIPT
} > "$out/miter.ys"
yosys -q -l "$out/yosys.log" "$out/miter.ys" > /dev/null 2>&1 || { tail -5 "$out/yosys.log"; exit 1; }

# signal correspondence first, then the sequential proof of what is left, which ends in reachability
timeout $(( seconds + 600 )) yosys-abc -c "read_aiger $out/miter.aig; print_stats; &get; &scorr; &put; print_stats; dprove -v -T $seconds" \
  > "$out/dprove.log" 2>&1
status=$?
echo "wall $(( $(date +%s) - start )) s, exit $status" >> "$out/dprove.log"
grep -h "i/o =\|^UNSATISFIABLE\|^Networks are\|was asserted\|^wall" "$out/dprove.log"
[ $status -eq 0 ] && grep -q "^UNSATISFIABLE\|^Networks are equivalent" "$out/dprove.log"
