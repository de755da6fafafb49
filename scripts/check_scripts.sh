#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

root=$(pwd)
cases=$root/tests/cases/scripts
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
started=$(date +%s)
passed=0
failed=0
number=0

# A case passes only when the script exits with a plain failure status and prints every expected line. A
# crash, a missing tool or a time-out prints none of them, so it counts against the case.
expect_failure() {
  local script=$1 fed=$2
  shift 2
  local patterns=()
  while [ "$1" != "--" ]; do
    patterns+=("$1")
    shift
  done
  shift
  number=$((number + 1))
  local log=$scratch/logs/${number}_$(basename "$script").log
  mkdir -p "$scratch/logs"
  local tool=""
  for word in "$@"; do
    case $word in
      env | *=*) ;;
      *) tool=$word; break ;;
    esac
  done
  timeout 120 "$@" >"$log" 2>&1
  local status=$?
  local problem=""
  if [ $status -eq 0 ]; then
    problem="exited 0"
  elif [ $status -eq 124 ]; then
    problem="timed out after 120 s"
  elif [ $status -eq 126 ] || [ $status -eq 127 ]; then
    problem="could not run $tool (status $status)"
  elif [ $status -gt 128 ]; then
    problem="ended on signal $((status - 128))"
  else
    for pattern in "${patterns[@]}"; do
      if ! grep -E -q -- "$pattern" "$log"; then
        problem="status $status but no line matches '$pattern'"
        break
      fi
    done
  fi
  if [ -z "$problem" ]; then
    echo "PASS negative $script: $fed -> failed as expected"
    passed=$((passed + 1))
  else
    echo "FAIL negative $script: $fed -> $problem"
    tail -n 10 "$log" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
}

# small placed tile and its copy without bands
databases=$scratch/databases
mkdir -p "$databases"
if ! OUT=$databases timeout 60 openroad -no_splash -threads 2 -exit "$cases/database.tcl" \
    >"$scratch/databases.log" 2>&1 || [ ! -f "$databases/no_bands.odb" ]; then
  echo "FAIL negative tests/cases/scripts/database.tcl: tests/cases/scripts/tile.def -> no database written"
  tail -n 10 "$scratch/databases.log" | sed 's/^/  /'
  failed=$((failed + 1))
fi
tile=$databases/tile.odb
no_bands=$databases/no_bands.odb

# flat timing
expect_failure scripts/flat_timing.tcl "MODE=fast" \
  "^FAIL flat_timing fast SS MODE must be func or shift and CORNER SS or FF$" -- \
  env MODE=fast CORNER=SS sta -no_splash -threads 2 -exit scripts/flat_timing.tcl

expect_failure scripts/flat_timing.tcl "TOP_NETLIST that does not exist" \
  "^FAIL flat_timing func SS missing TOP_NETLIST $scratch/missing/6_final.v$" -- \
  env MODE=func CORNER=SS TOP_NETLIST=$scratch/missing/6_final.v TOP_SPEF=$cases/no_nets.spef \
    TILE_NETLIST=$cases/tile.v TILE_SPEF=$cases/no_nets.spef sta -no_splash -threads 2 -exit scripts/flat_timing.tcl

expect_failure scripts/flat_timing.tcl "a top with one fec_tile instance" \
  "^FAIL flat_timing func SS 1 fec_tile instances in the top, 8 expected$" -- \
  env MODE=func CORNER=SS TOP_NETLIST=$cases/one_tile.v TOP_SPEF=$cases/no_nets.spef \
    TILE_NETLIST=$cases/tile.v TILE_SPEF=$cases/no_nets.spef sta -no_splash -threads 2 -exit scripts/flat_timing.tcl

# measures
expect_failure scripts/measures.tcl "LEVEL=fec_top" \
  "^FAIL measure level fec_top fec_tile\|fec_decoder$" -- \
  env LEVEL=fec_top ODB=$tile openroad -no_splash -threads 2 -exit scripts/measures.tcl

expect_failure scripts/measures.tcl "ODB that does not exist" \
  "^FAIL measure database $scratch/missing/6_final.odb readable$" -- \
  env LEVEL=fec_tile ODB=$scratch/missing/6_final.odb openroad -no_splash -threads 2 -exit scripts/measures.tcl

expect_failure scripts/measures.tcl "small tile with 3 of 4 cells SLVT" \
  "^FAIL measure slvt_share 75.0% <=28%$" "^FAIL measures fec_tile: [0-9]+ failed$" -- \
  env LEVEL=fec_tile ODB=$tile SDC=$cases/tile.sdc openroad -no_splash -threads 2 -exit scripts/measures.tcl

expect_failure scripts/measures.tcl "small tile as the top, no tile view" \
  "^FAIL measure tiles 0 8$" "^FAIL measure tile_view missing $scratch/missing/fec_tile_slow.lib$" \
  "^FAIL measures fec_decoder: [0-9]+ failed$" -- \
  env LEVEL=fec_decoder ODB=$tile TILE_LIB=$scratch/missing/fec_tile_slow.lib \
    openroad -no_splash -threads 2 -exit scripts/measures.tcl

# scan shift simulation
expect_failure scripts/scan_sim.py "database that does not exist" \
  "^scan_sim fec_tile: FAIL, no file $scratch/missing/3_place.odb$" -- \
  python3 scripts/scan_sim.py $scratch/missing/3_place.odb fec_tile --work $scratch/scan_sim/missing --threads 2

expect_failure scripts/scan_sim.py "netlist whose second chain stops at its flop" \
  "^scan_sim fec_tile: FAIL scan_in\[1\]: chain broken at u_flop1: net q1 reaches no SI pin or scan output$" \
  "^scan_sim fec_tile: FAIL, 1 of 2 chains do not trace through$" -- \
  python3 scripts/scan_sim.py $cases/broken_chain.v fec_tile --work $scratch/scan_sim/netlist --threads 2

expect_failure scripts/scan_sim.py "small tile database with four empty chains" \
  "^scan_sim fec_tile: FAIL tx_scan_in: the chain holds no scan flop$" \
  "^scan_sim fec_tile: FAIL, 4 of 5 chains do not trace through$" -- \
  python3 scripts/scan_sim.py $tile fec_tile --work $scratch/scan_sim/database --threads 2

# sign-off excerpt
expect_failure scripts/report_excerpt.py "report.json without a drc section" \
  "^report_excerpt: FAIL, $cases/report_no_drc.json has no items for drc$" -- \
  python3 scripts/report_excerpt.py $cases/report_no_drc.json check-scripts 0000000

# The bench takes its RTL from RTL_DIR, so the tile is built from the project's files with the pass-through
# stage swapped for one whose valid flop has no reset.
rtl=$scratch/rtl
mkdir -p "$rtl"
ln -s "$root"/rtl/*.sv "$rtl"/
ln -sf "$cases/pass_stage_no_reset.sv" "$rtl/fec_pass_stage.sv"
expect_failure scripts/reset_xsim.sh "fec_tile with a pass-through stage whose valid has no reset" \
  "^XSIM FAIL at [0-9.]+ ns: tx_out_valid 1, expected 0 \(tx_rst_n 0\)$" "^reset_xsim fec_tile: FAIL$" -- \
  env RTL_DIR=$rtl XSIM_WORK=$scratch/xsim XSIM_SECONDS=100 scripts/reset_xsim.sh fec_tile

# The mutant miter and proof read the mutants of a sign-off run, by default those of the tile's CI run, so
# these cases fail when that run has not been made.
mutants=${CI_TILE_MUTANTS:-$root/build/ci_tile/mutants}
expect_failure scripts/mutant_miter/run.sh "mutant 98, tx_out_valid stuck at 1, to frame 4" \
  "^mutant 98: difference at frame 3, [0-9]+ s$" "^FAIL mutant_miter: of 1 mutants to frame 4, 1 differ," -- \
  env MUTANTS=98 scripts/mutant_miter/run.sh "$mutants" $scratch/mutant_miter 4 60

expect_failure scripts/mutant_miter/prove.sh "mutant 95, a slot's bit gate open only for the write" \
  "^invariant: proved, 87 of 87 parts, [0-9]+ s$" "^mutant 95: fails in the bits of slot [0-4] after one edge, [0-9]+ s$" \
  "^FAIL mutant_proof: 1 of 1 mutants not proved$" -- \
  env MUTANTS=95 scripts/mutant_miter/prove.sh "$mutants" $scratch/mutant_proof 60

# database checks
expect_failure scripts/vt_share.tcl "small tile with 3 of 4 cells SLVT" \
  "^FAIL vt_share: SLVT 75.0% of cells, limit 28.0%$" -- \
  env ODB=$tile openroad -no_splash -threads 2 -exit scripts/vt_share.tcl

expect_failure scripts/check_placed.tcl "small tile whose cells have open supply pins" \
  "^FAIL supply:pins: 8 supply pins of cells on no supply net of their kind$" "^[0-9]+ passed, [1-9][0-9]* failed$" -- \
  env MODE=func ODB=$tile SDC=$cases/tile.sdc REPORT=$scratch/check_setup_func.rpt \
    openroad -no_splash -threads 2 -exit scripts/check_placed.tcl

expect_failure scripts/check_floorplan.tcl "small tile with a flop without scan" \
  "^FAIL scan:flops: 1 flops without scan$" "^[0-9]+ passed, [1-9][0-9]* failed$" -- \
  env ODB=$tile CONFIG=flow/fec_tile/config.mk openroad -no_splash -threads 2 -exit scripts/check_floorplan.tcl

expect_failure scripts/cut_congestion.tcl "small tile without bands" \
  "cut_congestion: the database keeps no band regions" -- \
  env ODB=$no_bands openroad -no_splash -threads 2 -exit scripts/cut_congestion.tcl

expect_failure scripts/bump_map.tcl "small tile without M9 straps" \
  "FLW-0931\] 0 points on VDD straps of M9 under the bump" -- \
  env BUMP_PITCH=45 BUMP_MAP=$scratch/bump_map.toml openroad -no_splash -threads 2 -exit -db $tile scripts/bump_map.tcl

expect_failure scripts/layout_picture.tcl "ODB that does not exist" \
  "ORD-0007\] $scratch/missing/6_final.odb does not exist" -- \
  env ODB=$scratch/missing/6_final.odb PNG=$scratch/layout.png openroad -no_splash -threads 2 -exit \
    scripts/layout_picture.tcl

# Every clock gate open: four flops behind a gate at the far end of a narrow rail pair pass on the workload's
# activity, with the gate closed, and fail once the gate is opened.
if ! OUT=$databases timeout 60 openroad -no_splash -threads 2 -exit "$cases/gated_database.tcl" \
    >"$scratch/gated_database.log" 2>&1 || [ ! -f "$databases/gated.odb" ]; then
  echo "FAIL negative tests/cases/scripts/gated_database.tcl: tests/cases/scripts/gated.def -> no database written"
  tail -n 10 "$scratch/gated_database.log" | sed 's/^/  /'
  failed=$((failed + 1))
fi
expect_failure scripts/gate_open_ir.tcl "small gated row on a long rail, its gate closed in the activity" \
  "^ir workload VDD [0-9.]+ mV 0\.[0-3][0-9]*% worst " "^FAIL measure gate_open_ir_VDD [0-9.]+% <=0.4%$" \
  "^FAIL measure gate_open_ir_VSS [0-9.]+% <=0.4%$" "^FAIL gate_open_ir fec_tile: 2 failed$" -- \
  env LEVEL=fec_tile ODB=$databases/gated.odb SDC=$cases/gated.sdc ACTIVITY=$cases/gated_activity.tcl \
    OUT=$scratch/gate_open openroad -no_splash -threads 2 -exit scripts/gate_open_ir.tcl

expect_failure scripts/gate_open_ir.tcl "the top without the tile's results" \
  "^FAIL measure input_TILE_RESULT $scratch/missing/result.txt readable$" "^FAIL gate_open_ir fec_decoder: 1 failed$" -- \
  env LEVEL=fec_decoder ODB=$databases/gated.odb SDC=$cases/gated.sdc ACTIVITY=$cases/gated_activity.tcl \
    TILE_LIB=$cases/gated.sdc TILE_RESULT=$scratch/missing/result.txt OUT=$scratch/gate_open_top \
    openroad -no_splash -threads 2 -exit scripts/gate_open_ir.tcl

# scan enable at the shift period
expect_failure scripts/scan_enable.tcl "small tile whose constraints hold scan_en by case analysis" \
  "^FAIL scan_enable fec_tile SS scan_en times no path$" -- \
  env LEVEL=fec_tile CORNER=SS ODB=$tile SPEF=$cases/tile.spef SDC=$cases/scan_en_held.sdc \
    openroad -no_splash -threads 2 -exit scripts/scan_enable.tcl

# IR maps
expect_failure scripts/ir_maps.py "a sign-off folder without pin voltages" \
  "^ir_maps: FAIL, $scratch/missing/VDD.voltage.csv: " -- \
  python3 scripts/ir_maps.py fec_tile --ir $scratch/missing --bound $cases/ir_bound.txt --lef $scratch/missing.lef \
    --run check-scripts --out $scratch/ir_map

# make signoff's steps: one step that fails fails the whole, after every other step has run
expect_failure scripts/signoff.sh "a make whose xsim step fails" \
  "^FAIL signoff step xsim start .* exit 1$" "^PASS signoff step views start .* exit 0$" \
  "^PASS signoff step top_signoff start .* exit 0$" -- \
  env MAKE=$cases/signoff_make.sh SIGNOFF=true bash scripts/signoff.sh $scratch/signoff_build $scratch/missing.odb 1.0

# the power breakdown stops on a missing input rather than report a level without its activity
expect_failure scripts/power_breakdown.tcl "a level without its workload activity" \
  "^FAIL power_breakdown: ACTIVITY is not set or not readable$" -- \
  env LEVEL=fec_tile ODB=$databases/gated.odb SPEF=$cases/gated.sdc ACTIVITY=$scratch/missing/activity.tcl \
    PORTS=$cases/gated.sdc REPORT=$scratch/breakdown.txt openroad -no_splash -threads 2 -exit scripts/power_breakdown.tcl

# make signoff's first check: a tool that is not on the path stops it before any step
expect_failure scripts/signoff.sh "a path without the flow's tools" \
  "^FAIL signoff: openroad is not installed$" -- \
  env PATH=/usr/bin:/bin bash scripts/signoff.sh $scratch/signoff_tools $scratch/missing.odb

echo "check_scripts: $passed passed, $failed failed in $(($(date +%s) - started)) s"
[ $failed -eq 0 ]
