#!/usr/bin/env bash
# usage: scripts/signoff.sh BUILD TILE_ECO_ODB
# The steps of 'make signoff' after the tile's flow, in two phases of branches that run side by side:
#   phase 1: the top's flow | the tile's sign-off, then the bounded mutant stand-in and the reset simulation
#   phase 2: the top's sign-off, then the measures and the IR maps | the scan shift simulation |
#            flat timing, then the hand-off views
# Every step runs, whatever the one before it gave. Each step's start, end, wall time and exit status go to
# BUILD/signoff_steps/steps.txt and its output to BUILD/signoff_steps/NAME.log; the script fails at the end
# if any step failed. Thread counts are pinned: the top's flow 8 (its config), the sign-off runs 6 and 8.
set -u
build=${1:?usage: scripts/signoff.sh BUILD TILE_ECO_ODB}
tile_odb=${2:?usage: scripts/signoff.sh BUILD TILE_ECO_ODB}
make_cmd=${MAKE:-make}
# The script's own negative case in scripts/check_scripts.sh sets MAKE to a stand-in that fails one step and
# SIGNOFF to true; a sign-off build sets neither.
signoff_cmd=${SIGNOFF:-signoff}
steps=$build/signoff_steps
rm -rf "$steps"
mkdir -p "$steps"
: > "$steps/steps.txt"

step() {
  local name=$1
  shift
  local start end status
  start=$(date +%s)
  echo "signoff step $name: $*"
  "$@" > "$steps/$name.log" 2>&1
  status=$?
  end=$(date +%s)
  printf '%s start %s end %s wall %d s exit %d\n' "$name" "$(date -u -d @"$start" +%FT%TZ)" \
    "$(date -u -d @"$end" +%FT%TZ)" $((end - start)) "$status" >> "$steps/steps.txt"
  [ "$status" -eq 0 ] || echo "signoff step failed: $name (exit $status, $steps/$name.log)"
  return 0
}

mk() {
  "$make_cmd" --no-print-directory "$@"
}

began=$(date +%s)

# phase 1
step top_flow mk top-trim TILE_PLACED="$tile_odb" &
{
  step tile_signoff $signoff_cmd run signoff/fec_tile.toml -j 6
  step mutant_miter mk mutant-miter
  step xsim mk xsim
} &
wait

# phase 2
{
  step top_signoff $signoff_cmd run signoff/fec_decoder.toml -j 8
  step measures mk measures
  step ir_maps mk ir-maps
} &
step scan_sim mk scan-sim &
{
  step flat_timing mk flat-timing
  step views mk views
} &
wait

ended=$(date +%s)
expected="top_flow tile_signoff mutant_miter xsim top_signoff measures ir_maps scan_sim flat_timing views"
failed=0
for name in $expected; do
  line=$(grep "^$name " "$steps/steps.txt")
  if [ -z "$line" ]; then
    echo "FAIL signoff step $name: no record"
    failed=1
  elif ! grep -q " exit 0$" <<< "$line"; then
    echo "FAIL signoff step $line"
    failed=1
  else
    echo "PASS signoff step $line"
  fi
done
echo "signoff steps: wall $((ended - began)) s after the tile's flow"
exit $failed
