#!/usr/bin/env bash
set -u
build=${1:?usage: scripts/signoff.sh BUILD TILE_ECO_ODB [RELEASE]}
tile_odb=${2:?usage: scripts/signoff.sh BUILD TILE_ECO_ODB [RELEASE]}
release=${3:-1.2}
make_cmd=${MAKE:-make}
# The script's own negative cases in scripts/check_scripts.sh set MAKE to a stand-in that fails one step and
# SIGNOFF to true; a sign-off build sets neither.
signoff_cmd=${SIGNOFF:-signoff}

# every tool that a step calls, before hours of work depend on it
missing=0
for tool in make git patch python3 yosys yosys-abc openroad sta klayout iverilog vvp verilator timeout convert; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL signoff: $tool is not installed"
    missing=1
  fi
done
if ! command -v "${signoff_cmd%% *}" >/dev/null; then
  echo "FAIL signoff: $signoff_cmd is not installed"
  missing=1
fi
if ! python3 -c 'import matplotlib' 2>/dev/null; then
  echo "FAIL signoff: the python3 module matplotlib is not installed (make ir-maps)"
  missing=1
fi
if [ "$missing" -ne 0 ]; then
  exit 1
fi
case $release in
  1.0|1.1|1.2) ;;
  *) echo "FAIL signoff: no release $release"; exit 1 ;;
esac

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
  return $status
}

mk() {
  "$make_cmd" --no-print-directory RELEASE="$release" "$@"
}

# releases 1.1 and 1.2 are signed off from the root of the patched copy, where build is a link to this build
# folder
eco_src=$build/eco/src
top_signoff() {
  case $release in
    1.0) $signoff_cmd run signoff/fec_decoder.toml -j 8 ;;
    1.1) (cd "$eco_src" && $signoff_cmd run signoff/fec_decoder_eco.toml -j 8) ;;
    1.2) (cd "$eco_src" && $signoff_cmd run signoff/fec_decoder_power.toml -j 8) ;;
  esac
}
tile_signoff() {
  if [ "$release" = 1.2 ]; then
    $signoff_cmd run signoff/fec_tile_power.toml -j 6
  else
    $signoff_cmd run signoff/fec_tile.toml -j 6
  fi
}
xsim() {
  if [ "$release" = 1.0 ]; then
    mk xsim
  else
    RTL_DIR=$(cd "$eco_src" && pwd)/rtl mk xsim
  fi
}

began=$(date +%s)

# phase 1: the top's flow, then the change on its routed database, beside the tile's checks; for release 1.2
# the tile's recovery and views come first beside the top's flow, and the top's recovery waits for both
top_chain() {
  step top_flow mk top-trim TILE_PLACED="$tile_odb" || return 1
  if [ "$release" != 1.0 ]; then
    step eco_source mk eco-source && step eco_synth mk eco-synth && step top_eco mk top-readback TILE_PLACED="$tile_odb" &&
      step top_eco_hold mk top-readback-hold TILE_PLACED="$tile_odb" &&
      step top_eco_trim mk top-readback-trim TILE_PLACED="$tile_odb" &&
      step top_eco_setup mk top-readback-setup TILE_PLACED="$tile_odb"
  fi
}
tile_checks() {
  step tile_signoff tile_signoff
  step mutant_miter mk mutant-miter
}
if [ "$release" = 1.2 ]; then
  { step tile_power mk tile-power && step tile_views mk top-power-views; } &
  tile_pid=$!
  top_chain &
  top_pid=$!
  wait $tile_pid
  tile_status=$?
  wait $top_pid
  top_status=$?
  tile_checks &
  if [ "$tile_status" -eq 0 ] && [ "$top_status" -eq 0 ]; then
    step top_power mk top-power
  fi
  wait
else
  top_chain &
  tile_checks &
  wait
fi
step xsim xsim

# phase 2: the top's checks
{
  step top_signoff top_signoff
  step measures mk measures
  step ir_maps mk ir-maps
  if [ "$release" = 1.2 ]; then
    step power_breakdown mk power-breakdown
  fi
} &
step scan_sim mk scan-sim &
{
  step flat_timing mk flat-timing
  step views mk views
} &
wait

ended=$(date +%s)
expected="top_flow tile_signoff mutant_miter xsim top_signoff measures ir_maps scan_sim flat_timing views"
if [ "$release" != 1.0 ]; then
  expected="$expected eco_source eco_synth top_eco top_eco_hold top_eco_trim top_eco_setup"
fi
if [ "$release" = 1.2 ]; then
  expected="$expected tile_power tile_views top_power power_breakdown"
fi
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
echo "signoff steps: release $release, wall $((ended - began)) s after the tile's flow"
exit $failed
