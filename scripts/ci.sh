#!/usr/bin/env bash
# Landing checks: function at both levels beside the flow at full size, then the checks on its databases.
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

record() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: FAIL $name (log $LOGS/$name.log)"
    tail -15 "$LOGS/$name.log" | sed 's/^/    /'
  fi
}

step() {
  local name=$1
  shift
  echo "ci: start $name"
  "$@" > "$LOGS/$name.log" 2>&1
  record "$name" $?
}

# An own check whose miss stands in signoff/pending under its key is reported, and does not fail the landing.
listed=0
record_listed() {
  local name=$1 key=$2 status=$3
  if [ "$status" -ne 0 ] && grep -q "^$key " signoff/pending; then
    listed=$((listed + 1))
    echo "ci: LISTED $name, open as $key in signoff/pending"
  else
    record "$name" "$status"
  fi
}

step_listed() {
  local name=$1 key=$2
  shift 2
  echo "ci: start $name"
  "$@" > "$LOGS/$name.log" 2>&1
  record_listed "$name" "$key" $?
}

# FUNCTION
# The generated cases must be what the committed generator writes.
step cases bash -c 'python3 tests/gen_cases.py && git diff --exit-code --stat -- tests/cases'

# Bench, coverage and mutants run beside the flow; each level writes its own folder.
signoff run signoff/spc_top.toml -j 4 --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_top > "$LOGS/function_top.log" 2>&1 &
function_top=$!
signoff run signoff/spc_slice.toml -j 4 --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_slice > "$LOGS/function_slice.log" 2>&1 &
function_slice=$!

# Release 1.7's patched copy: its bench and coverage, and the mutant draw held to the changed modules.
step eco3_sources make eco3-sources
signoff run signoff/spc_top_eco3.toml -j 2 --only design,bench,coverage \
  --out build/signoff/ci_eco3 > "$LOGS/function_eco3.log" 2>&1 &
function_eco3=$!
make eco3-mutants ECO3_MUTANT_SEEDS=1 > "$LOGS/eco3_mutants.log" 2>&1 &
eco3_mutants=$!

# The proof that the count's surviving mutant kind changes no output, and its failure on a caught mutant. They run
# before the draw starts, since the draw runs the proof again in the same folders.
step count_proof make count-proof
step count_proof_fails make count-proof-fails

# The event count's own bench and mutant draw, one seed and without the long runs, beside the flow as well.
make count-mutants COUNT_SEEDS=1 COUNT_RUNS=short > "$LOGS/count_mutants.log" 2>&1 &
count_mutants=$!

# FLOW
# Both levels at full size through detailed routing, each held to the flow check.
step slice_flow make slice
step slice_flow_check make check-flow-slice
step slice_flow_check_fails make check-flow-fails-slice
step slice_views make slice-abstract
step top_flow make top
step top_flow_check make check-flow-top
# Release 1.5's ECO on release 1.4's routed and filled top and release 1.6's on it, which must give release 1.5's
# and release 1.6's routed tops, then release 1.7's on that through detailed routing, its equivalence with the
# patched RTL (and the same proof failing on release 1.6's top), its spares and the mutants of its changed lines.
step top_finish make top-finish
step eco_metal make eco-metal
step eco2_start make eco2-start
step eco2_metal make eco2-metal
step eco3_start make eco3-start
step eco3_metal make eco3-metal
step eco3_equiv make eco3-equiv
step eco3_equiv_fails make eco3-equiv-fails
step eco3_spares make eco3-spares
step eco3_spares_fails make eco3-spares-fails
step eco3_mutants_fails make eco3-mutants-fails
step eco3_line_mutants make eco3-line-mutants
# The trunk rule on both routed levels, and the trunk check and the route stage's widening on faulty inputs.
step trunk_check make trunk-check TOP_FINAL_DEF=build/spc_top/9_route.def
step trunk_check_fails make trunk-check-fails trunk-widen-fails
# The flow's routed timing beside sign-off's slack check, at sign-off's 50 worst setup and hold endpoints.
step_listed timing_compare_slice timing_compare_slice make timing-compare-slice
step_listed timing_compare_top timing_compare_top make timing-compare-top
step timing_compare_fails make timing-compare-fails
step early_slice make early-slice
step early_top make early-top
step floorplan_slice make check-floorplan-slice
step floorplan_fails make check-floorplan-fails
step floorplan_top make check-floorplan-top
step floorplan_fails_top make check-floorplan-fails-top
step lockup_fails make check-lockup-fails
step_listed notch_channel notch_channel make notch-channel
step l_area make l-area TOP_FINAL_DEF=build/spc_top/9_route.def
step l_area_fails make l-area-fails TOP_FINAL_DEF=build/spc_top/9_route.def
# The spare groups of both levels, and the check on a faulty copy.
step spares_slice make check-spares-slice
step spares_top make check-spares-top
step spares_fails make check-spares-fails
# Both levels' GDS and the digests of their base layers, and the compare on a copy with one base layer changed.
step base_layers make slice-gds top-gds base-layers
step base_layers_fails make base-layers-fails
# Release 1.7's GDS against release 1.4's recorded base layers, and the masks that it changes from release 1.6's.
step eco3_base_layers make eco3-base-layers eco3-masks
step eco_masks_fails make eco-masks-fails
# Every driver's load within the grade's share of its Liberty limit at each corner, on both levels and the
# changed top, and the check on faulty Liberty.
step capacitance_slice make check-capacitance-slice
step capacitance_top make check-capacitance-top
step capacitance_eco3 make eco3-capacitance
step capacitance_fails make check-capacitance-fails

# The benches of each level beside the locked ones, on the RTL and on the surviving mutants' patches.
step intent_benches make intent-benches
step intent_benches_fails make intent-benches-fails
step eco3_intent_benches make eco3-intent-benches
step eco3_intent_benches_fails make eco3-intent-benches-fails

# OWN CHECKS ON THE LAST NETLISTS
step netlist_checks make checks
step netlist_checks_fail make checks-fail
step layout_checks_fail make ir-sum-fails tm2-spacing-fails

wait $function_top
record function_top $?
wait $function_slice
record function_slice $?
wait $count_mutants
record_listed count_mutants count_mutants $?
wait $function_eco3
record function_eco3 $?
wait $eco3_mutants
record_listed eco3_mutants eco3_mutants $?

[ "$listed" -eq 0 ] || echo "ci: $listed listed misses, each open in signoff/pending"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
