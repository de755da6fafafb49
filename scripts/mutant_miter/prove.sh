#!/usr/bin/env bash
# usage: scripts/mutant_miter/prove.sh MUTANTS_DIR OUT_DIR [SECONDS]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: prove.sh MUTANTS_DIR OUT_DIR [SECONDS]"
  echo "FAIL mutant_proof: wrong arguments"
  exit 1
fi
mutants_dir=$1
out=$2
seconds=${3:-600}
parallel=4
parts=87

fail() {
  echo "FAIL mutant_proof: $*"
  exit 1
}

# tools and inputs
for tool in yosys yosys-abc python3 timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
yosys -q -p "help read_slang" >/dev/null 2>&1 || fail "yosys has no read_slang"
csv=$mutants_dir/mutants.csv
mutated=$mutants_dir/mutated.v
netlist=$mutants_dir/rtl.json
package=$here/../../rtl/fec_code_pkg.sv
for file in "$csv" "$mutated" "$netlist" "$package"; do
  [ -f "$file" ] || fail "no file $file"
done
head -n 1 "$csv" | grep -q '^number,draw,verdict,' || fail "$csv does not start with number,draw,verdict"
[[ $seconds =~ ^[0-9]+$ ]] && [ "$seconds" -ge 1 ] || fail "SECONDS $seconds is not a number of seconds"

# survivors of both draws, or MUTANTS
if [ -n "${MUTANTS+set}" ]; then
  kind=mutants
  selected=$MUTANTS
else
  kind=survivors
  selected=$(awk -F, '$3 == "survived" {print $1}' "$csv")
fi
[ -n "$selected" ] || fail "no $kind to check in $csv"
for mutant in $selected; do
  [[ $mutant =~ ^[0-9]+$ ]] || fail "mutant $mutant is not a number"
  grep -q "^$mutant," "$csv" || fail "mutant $mutant is not in $csv"
done
count=$(echo $selected | wc -w)

mkdir -p "$out"
if ! python3 "$here/make_step.py" "$mutated" "$netlist" step_gold none "$out/step_gold.v" "$out/fields" \
    >"$out/step_gold.log" 2>&1; then
  fail "no unmutated copy of the tile, see $out/step_gold.log"
fi
state_bits=$(awk '{bits += $2} END {print bits}' "$out/fields.map")
sources="$out/fields.sv $here/invariant.sv $here/relation.sv $here/step.sv"

part_name() {
  local top=$1 part=$2
  if [ "$part" -eq 86 ]; then
    [ "$top" = invariant_step ] && echo "the start of zeros" || echo "an output"
  elif [ "$top" = invariant_step ] && [ "$part" -eq 0 ]; then
    echo "the window control"
  elif [ "$top" = invariant_step ] && [ "$part" -le 5 ]; then
    echo "slot $((part - 1))"
  elif [ "$top" = step_miter ] && [ "$part" -le 4 ]; then
    echo "the bits of slot $part"
  elif [ "$top" = step_miter ] && [ "$part" -eq 85 ]; then
    echo "the other flops"
  else
    local check=$((part - 5))
    [ "$top" = invariant_step ] && check=$((part - 6))
    echo "row $((check / 16)) check $((check % 16))"
  fi
}

# Writes NAME.aig of module TOP with step_mutant from MUTANT_V, then proves each output on its own cone, in
# order, and stops at the first one not proved. yosys-abc exits 0 even when a command fails, so each verdict
# comes from its log. The verdict goes to NAME.result.
prove() {
  local top=$1 name=$2 mutant_v=$3
  local started=$SECONDS
  local result=""
  rm -f "$name.result" "$name.abc.log" "$name.cex" "$name.cex.txt"
  if ! YOSYS_MAX_THREADS=1 yosys -q -l "$name.yosys.log" -p "
      read_slang --top $top -G STATE_BITS=$state_bits -I $out $package $out/step_gold.v $mutant_v $sources
      hierarchy -top $top
      proc
      flatten
      opt_clean
      opt -fast
      techmap
      opt -fast
      aigmap
      opt_clean
      write_aiger -map $name.aim $name.aig" >/dev/null 2>&1; then
    echo "yosys failed, see $name.yosys.log, $((SECONDS - started)) s" >"$name.result"
    return
  fi
  local outputs
  outputs=$(yosys-abc -c "read $name.aig; print_stats" 2>&1 | sed -n 's/.*i\/o = *[0-9]*\/ *\([0-9]*\) .*/\1/p')
  if [ "$outputs" != $parts ]; then
    echo "the miter has ${outputs:-no} outputs, $parts expected, $((SECONDS - started)) s" >"$name.result"
    return
  fi
  local part status verdict
  for part in $(seq 0 $((parts - 1))); do
    timeout "$seconds" yosys-abc -c "read $name.aig; strash; cone -O $part; dsat" >"$name.part.log" 2>&1
    status=$?
    cat "$name.part.log" >>"$name.abc.log"
    verdict=$(grep -E -o '^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)' "$name.part.log")
    if [ "$verdict" = UNSATISFIABLE ] && [ $status -eq 0 ]; then
      continue
    fi
    if [ "$verdict" = SATISFIABLE ]; then
      result="fails in $(part_name "$top" "$part") after one edge"
      yosys-abc -c "read $name.aig; strash; cone -O $part -a; dsat; write_cex -n $name.cex" >/dev/null 2>&1
      python3 "$here/counterexample.py" "$name.aim" "$name.cex" "$out/fields.map" >"$name.cex.txt" 2>&1
    elif [ $status -eq 124 ]; then
      result="undecided in $(part_name "$top" "$part") after $seconds s (time limit)"
    else
      result="no verdict for $(part_name "$top" "$part"), status $status, see $name.abc.log"
    fi
    break
  done
  rm -f "$name.part.log"
  echo "${result:-proved, $parts of $parts parts}, $((SECONDS - started)) s" >"$name.result"
}

started=$SECONDS

# The invariant's own proof runs beside the mutants', at most four at a time.
for job in invariant $selected; do
  while [ "$(jobs -rp | wc -l)" -ge $parallel ]; do
    wait -n
  done
  if [ $job = invariant ]; then
    prove invariant_step "$out/invariant" "" &
    continue
  fi
  (
    name=$out/mutant_$job
    if python3 "$here/make_step.py" "$mutated" "$netlist" step_mutant "$job" "$name.v" >"$name.copy.log" 2>&1; then
      prove step_miter "$name" "$name.v"
    else
      echo "no mutated copy, see $name.copy.log" >"$name.result"
    fi
  ) &
done
wait

# summary
proved=0
for job in invariant $selected; do
  [ $job = invariant ] && name=$out/invariant || name=$out/mutant_$job
  line=$(cat "$name.result" 2>/dev/null || echo "no result")
  [ $job = invariant ] && echo "invariant: $line" || echo "mutant $job: $line"
  [ -f "$name.cex.txt" ] && sed 's/^/  /' "$name.cex.txt"
  case $job:$line in
    invariant:"proved, "*) invariant=proved ;;
    invariant:*) invariant=open ;;
    *:"proved, "*) proved=$((proved + 1)) ;;
  esac
done
echo "mutant_proof: $count $kind in $((SECONDS - started)) s"
if [ $invariant != proved ]; then
  fail "the invariant is not proved, so no mutant is"
elif [ $proved -eq "$count" ]; then
  echo "PASS mutant_proof: $count $kind equivalent to the unmutated tile, by induction from the start of zeros" \
    "or from two cycles of reset"
  exit 0
fi
echo "FAIL mutant_proof: $((count - proved)) of $count $kind not proved"
exit 1
