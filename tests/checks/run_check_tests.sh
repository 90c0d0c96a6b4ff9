#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
cases=build/checks/cases
mkdir -p "$cases"
passed=0
failed=0

# run_case NAME pass|fail PATTERN COMMAND...: the outcome, and PATTERN in the output of a failure
run_case() {
  name=$1
  expect=$2
  pattern=$3
  shift 3
  log=$cases/$name.log
  "$@" > "$log" 2>&1
  status=$?
  if [ "$expect" = pass ] && [ "$status" -eq 0 ]; then
    verdict=pass
  elif [ "$expect" = fail ] && [ "$status" -ne 0 ] && grep -q -e "$pattern" "$log"; then
    verdict=pass
  else
    verdict=FAIL
  fi
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
    echo "pass $name (expected $expect, exit status $status)"
  else
    failed=$((failed + 1))
    echo "FAIL $name (expected $expect, exit status $status, see $log)"
    tail -n 3 "$log"
  fi
}

floorplan() {
  env CHECK_TILE_LEF="$cases/tile_abstract.lef" scripts/check_floorplan.sh "$@"
}

macro_slack() {
  env CHECK_LEVEL=check_macro_slack_tiny CHECK_NETLIST=tests/cases/check_macro_slack_tiny.v CHECK_SDC="$1" \
    "${OPENROAD:-openroad}" -no_init -no_splash -exit scripts/check_macro_slack.tcl
}

# SLVT share
run_case slvt_heavy fail 'SLVT 42.86%' python3 scripts/check_slvt.py tests/cases/check_slvt_heavy.v
run_case slvt_light pass '' python3 scripts/check_slvt.py tests/cases/check_slvt_light.v
run_case slvt_missing fail 'cannot read' python3 scripts/check_slvt.py "$cases/no_such_netlist.v"

# mutant proofs: a verdict other than the expected one, and a substitution that matches nothing
sed 's/\tdiffers$/\tequivalent/' tests/cases/mutant_proofs.tsv > "$cases/mutant_proofs_wrong.tsv"
run_case mutant_proofs_wrong fail 'differs, expected equivalent' \
  env MUTANT_PROOFS_OUT="$cases/mutant_proofs" scripts/mutant_proofs.sh "$cases/mutant_proofs_wrong.tsv"
sed 's/known) ? read_value/no such text/' tests/cases/mutant_proofs.tsv > "$cases/mutant_proofs_unmatched.tsv"
run_case mutant_proofs_unmatched fail 'not one' \
  env MUTANT_PROOFS_OUT="$cases/mutant_proofs" scripts/mutant_proofs.sh "$cases/mutant_proofs_unmatched.tsv"

# floorplan
python3 tests/cases/make_floorplan_cases.py "$cases" || failed=$((failed + 1))
run_case floorplan_tile_good pass '' floorplan pcs_tile "$cases/tile_good.def"
run_case floorplan_tile_macro_flipped fail 'FAIL  macro u_capture_bank_0.u_ram_low.u_macro pin edge' \
  floorplan pcs_tile "$cases/tile_macro_flipped.def"
run_case floorplan_tile_pin_north fail 'FAIL  every signal pin on the south' floorplan pcs_tile "$cases/tile_pin_north.def"
run_case floorplan_tile_no_keepout fail 'FAIL  macro u_capture_bank_1.u_ram_tag.u_macro keep-out' \
  floorplan pcs_tile "$cases/tile_no_keepout.def"
run_case floorplan_top_good pass '' floorplan quenda_pcs "$cases/top_good.def"
run_case floorplan_top_tile_flipped fail 'FAIL  u_tile_3 in the north row, R0' floorplan quenda_pcs "$cases/top_tile_flipped.def"
run_case floorplan_top_port_column fail 'port 5 not above column 2' floorplan quenda_pcs "$cases/top_port_column.def"
run_case floorplan_missing fail 'could not run' floorplan pcs_tile "$cases/no_such.def"

# macro slack
run_case macro_slack_good pass '' macro_slack tests/cases/check_macro_slack_tiny_good.sdc
run_case macro_slack_tight fail 'FAIL  u_macro: worst setup slack out of the macro 19' \
  macro_slack tests/cases/check_macro_slack_tiny_tight.sdc
run_case macro_slack_missing fail 'could not run' macro_slack "$cases/no_such.sdc"

# simulations
run_case drain_latency_late_port fail 'worst drain latency 5 cycles' scripts/check_drain_latency.sh +port_delay=1
run_case drain_latency pass '' scripts/check_drain_latency.sh
run_case reset_x_short fail 'control outputs unknown after a reset of 2 cycles' scripts/check_reset_x.sh 2
run_case reset_x pass '' scripts/check_reset_x.sh 32
run_case reset_x_no_simulator fail 'SIMULATOR does not name' env -u SIMULATOR scripts/check_reset_x.sh 32

# scan chains
scan_check() {
  python3 scripts/check_scan_chains.py "$@"
}
scan_shift() {
  name=$1
  shift
  env SCAN_SIM_DIR="$cases/$name" scripts/scan_shift_sim.sh "$@"
}
run_case scan_good pass '' scan_check tests/cases/scan_case_good.v --top scan_case --chains 4
run_case scan_broken fail 'chain 2: broken after chain2_flop2' scan_check tests/cases/scan_case_broken.v --top scan_case --chains 4
run_case scan_unbalanced fail 'chain lengths 4 to 8 differ' scan_check tests/cases/scan_case_unbalanced.v --top scan_case --chains 4
run_case scan_sync_end fail 'chain 1 ends on the synchronizer first stage' scan_check tests/cases/scan_case_sync_end.v --top scan_case --chains 4
run_case scan_orphan fail '1 scan flops on no chain' scan_check tests/cases/scan_case_orphan.v --top scan_case --chains 4
run_case scan_top_good pass '' scan_check tests/cases/scan_case_top_good.v --top scan_case_top --chains 5 --block scan_case=tests/cases/scan_case_good.v:4
run_case scan_top_no_latch fail 'chain 1: no lockup latch' scan_check tests/cases/scan_case_top_no_latch.v --top scan_case_top --chains 5 --block scan_case=tests/cases/scan_case_good.v:4
run_case scan_missing fail 'cannot read' scan_check "$cases/no_such_netlist.v" --top scan_case --chains 4
run_case scan_shift_good pass '' scan_shift scan_shift_good scan_case 4 tests/cases/scan_case_lengths.tsv tests/cases/scan_case_good.v
run_case scan_shift_broken fail 'chain 2: length 6, 65 of 65 bits wrong' scan_shift scan_shift_broken scan_case 4 tests/cases/scan_case_lengths.tsv tests/cases/scan_case_broken.v
run_case scan_shift_top_good pass '' scan_shift scan_shift_top_good scan_case_top 5 tests/cases/scan_case_top_lengths.tsv tests/cases/scan_case_top_good.v tests/cases/scan_case_good.v
run_case scan_shift_missing fail 'missing input' scan_shift scan_shift_missing scan_case 4 tests/cases/scan_case_lengths.tsv "$cases/no_such_netlist.v"
run_case scan_shift_no_simulator fail 'SIMULATOR is not set' env -u SIMULATOR SCAN_SIM_DIR="$cases/scan_shift_nosim" \
  scripts/scan_shift_sim.sh scan_case 4 tests/cases/scan_case_lengths.tsv tests/cases/scan_case_good.v

# bump feed points: the committed list against a grid whose first VDD bump moved, and a list
# with no sources at all
printf 'sources.VDD = [["M9", 28.300, 27.500], ["M9", 138.300, 27.500]]\nsources.VSS = [["M9", 80.100, 27.500]]\n' \
  > "$cases/power_sources_built.toml"
printf '[power]\nsources.VDD = [["M9", 28.300, 27.500], ["M9", 138.300, 27.500]]\nsources.VSS = [["M9", 80.100, 27.500]]\n' \
  > "$cases/power_sources_good.toml"
sed 's/28.300, 27.500/28.400, 27.500/' "$cases/power_sources_good.toml" > "$cases/power_sources_moved.toml"
printf '[power]\nmode = "func"\n' > "$cases/power_sources_none.toml"
run_case power_sources_good pass '' python3 scripts/check_power_sources.py "$cases/power_sources_good.toml" "$cases/power_sources_built.toml"
run_case power_sources_moved fail 'FAIL VDD: 2 committed, 2 built, 1 missing' \
  python3 scripts/check_power_sources.py "$cases/power_sources_moved.toml" "$cases/power_sources_built.toml"
run_case power_sources_none fail 'has no sources' \
  python3 scripts/check_power_sources.py "$cases/power_sources_none.toml" "$cases/power_sources_built.toml"

# router DRC: a level folder with the route stage's report and the ECO stage's record, read
# against a pending list of its own
router_drc() {
  name=$1
  report=$2
  record=$3
  pending=$4
  folder=$cases/$name
  rm -rf "$folder"
  mkdir -p "$folder/pcs_tile"
  [ -n "$report" ] && cp "$report" "$folder/pcs_tile/route_drc.rpt"
  printf "$record" > "$folder/pcs_tile/eco_routes.txt"
  printf "$pending" > "$folder/pending"
  python3 scripts/check_router_drc.py pcs_tile --build "$folder" --pending "$folder/pending"
}
empty_report=$cases/router_drc_empty.rpt
: > "$empty_report"
run_case router_drc_clean pass '' router_drc router_drc_clean "$empty_report" 'skipped eco_drc.rpt\nskipped eco_clock_drc.rpt\n' ''
run_case router_drc_one_violation fail 'FAIL check_router_drc pcs_tile: 1 violations in 1 reports' \
  router_drc router_drc_one_violation tests/cases/router_drc_one_violation.rpt 'skipped eco_drc.rpt\nskipped eco_clock_drc.rpt\n' ''
run_case router_drc_listed pass '' router_drc router_drc_listed tests/cases/router_drc_one_violation.rpt \
  'skipped eco_drc.rpt\nskipped eco_clock_drc.rpt\n' 'router_drc_pcs_tile  memory obstructions\n'
run_case router_drc_unparsable fail 'line 3 not understood' \
  router_drc router_drc_unparsable tests/cases/router_drc_unparsable.rpt 'skipped eco_drc.rpt\nskipped eco_clock_drc.rpt\n' ''
run_case router_drc_missing fail 'eco_drc.rpt is missing, and its pass ran' \
  router_drc router_drc_missing "$empty_report" 'routed eco_drc.rpt\nskipped eco_clock_drc.rpt\n' ''
run_case router_drc_no_record fail 'does not say whether the pass of eco_drc.rpt ran' \
  router_drc router_drc_no_record "$empty_report" '' ''

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
