#!/usr/bin/env bash
# ============================================================================
# ci.sh : continuous-integration steps with a pass and fail count
# ============================================================================

set -u
cd "$(dirname "$0")/.."
logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.result

# One step: its name and command; the log and the verdict go under build/ci
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "PASS $name $((SECONDS - start)) s" | tee "$logs/$name.result"
    else
        echo "FAIL $name $((SECONDS - start)) s, see $logs/$name.log" | tee "$logs/$name.result"
    fi
}

# Benches with their mutants, the model, generated files and the cluster netlist
checks() {
    step lane-bench     signoff run signoff/qev_lane.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci/lane
    step cluster-bench  signoff run signoff/qev_cluster.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci/cluster
    step model-cios     python3 model/cios.py
    step model-quotient python3 model/constraints.py
    step gen-cases      python3 model/gen_cases.py --check
    step schedule       python3 model/schedule.py --check
    step executor       python3 model/executor.py
    step tap-sequences  python3 tb/gate/tap_sequences.py --check
    step chains-bad     make check-chains-bad
    step scan-input-bad make check-scan-inputs-bad
    step reset-x        bash tb/reset_x/run.sh
    step lane-width16   bash tb/lane/run_width.sh
    step unit-benches   bash tb/unit/run.sh
    step cluster-synth  make cluster-synth
    step cluster-early  signoff run signoff/qev_cluster.toml --early build/qev_cluster/1_synth.v
}

# Lane flow through placement, its floorplan check and its early sign-off
lane() {
    step lane-place     make lane-place
    step lane-floorplan make check-floorplan-qev_lane
    step lane-early     signoff run signoff/qev_lane.toml --early build/qev_lane/5_detail_place.odb
}

make kit > "$logs/kit.log" 2>&1 || echo "FAIL kit, see $logs/kit.log"
checks &
lane &
wait

passed=$(cat "$logs"/*.result | grep -c "^PASS")
failed=$(cat "$logs"/*.result | grep -c "^FAIL")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 18 ]
