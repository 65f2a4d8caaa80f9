#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# ci.sh   continuous integration checks of both levels
# ------------------------------------------------------------------------------

set -uo pipefail

cd "$(dirname "$0")/.."

threads=${THREADS:-8}
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

passed=0
failed=0
failures=()

# record NAME STATUS SECONDS counts one check and shows a failing one's log
record() {
    local name=$1 status=$2 seconds=$3
    if [[ $status == 0 ]]; then
        passed=$((passed + 1))
        echo "PASS  $name ($seconds s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($seconds s), last lines of $logs/$name.log:"
        tail -n 30 "$logs/$name.log" | sed 's/^/    /'
    fi
}

# step NAME COMMAND... runs one check in the foreground
step() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" >"$logs/$name.log" 2>&1
    record "$name" $? $((SECONDS - start))
}

# ------------------------------------------------------------------------------
# Function at both levels, beside the flow
# ------------------------------------------------------------------------------

# The bench runs with the whole design at either level; the bank's mutants
# are drawn from its own RTL, the top's from all of it.
function_jobs=4
declare -A background
for level in dir_bank gerfalcon_ha; do
    (
        start=$SECONDS
        signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants \
            --out "build/signoff/ci_function_$level" -j $function_jobs \
            >"$logs/function_$level.log" 2>&1
        echo "$? $((SECONDS - start))" >"$logs/function_$level.status"
    ) &
    background[$level]=$!
done

# ------------------------------------------------------------------------------
# Flow at full size, as far as each level goes
# ------------------------------------------------------------------------------

step lock      signoff lock
step flow_bank make ci-flow-bank THREADS="$threads"
step flow_top  make ci-flow-top  THREADS="$threads"

# ------------------------------------------------------------------------------
# Constraints and taps on the placed layouts, and the floorplan targets
# ------------------------------------------------------------------------------

step early_bank signoff run signoff/dir_bank.toml --early build/dir_bank/results/3_place.def \
    --out build/signoff/ci_early_dir_bank -j "$threads"
step early_top  signoff run signoff/gerfalcon_ha.toml --early build/gerfalcon_ha/results/3_place.def \
    --out build/signoff/ci_early_gerfalcon_ha -j "$threads"
step early_bank_1200 signoff run signoff/dir_bank_1200.toml --early build/dir_bank/results/3_place.def \
    --out build/signoff/ci_early_dir_bank_1200 -j "$threads"
step early_top_1200  signoff run signoff/gerfalcon_ha_1200.toml --early build/gerfalcon_ha/results/3_place.def \
    --out build/signoff/ci_early_gerfalcon_ha_1200 -j "$threads"
step floorplan_targets      make check-floorplan
step floorplan_check_fails  make test-check-floorplan
step four_banks             make sim-r6
step four_banks_check_fails make test-sim-r6
step reset_xprop             make sim-xprop
step reset_xprop_check_fails make test-sim-xprop
step epoch_faults            make test-sim-epoch
step replay_status_fault     make test-sim-replay-status
step model_breaks_check_fails make test-model-breaks

# ------------------------------------------------------------------------------
# Scan shift and equivalence of the routed netlists
# ------------------------------------------------------------------------------

step scan_shift_bank             make scan-sim-bank
step scan_shift_top              make scan-sim-top
step scan_shift_check_fails_bank make test-scan-sim-bank
step scan_shift_check_fails_top  make test-scan-sim-top
step equivalence_bank            make equiv-bank
step equivalence_top             make equiv-top
step equivalence_check_fails     make test-equiv-bank

# ------------------------------------------------------------------------------
# Port clocks and utilization of the routed layouts
# ------------------------------------------------------------------------------

# CI makes no sign-off extraction, so the flat session reads the top's
# routed netlist and SPEF from the flow.
routed_top=(FLAT_TOP_NETLIST=build/gerfalcon_ha/results/6_final.v
            FLAT_TOP_SPEF=build/gerfalcon_ha/results/6_final.spef)
step port_clocks             make port-clocks "${routed_top[@]}"
step port_clocks_check_fails make test-port-clocks "${routed_top[@]}"
step utilization             make utilization
step utilization_check_fails make test-utilization

# ------------------------------------------------------------------------------
# Pin and spare cell tables and the rebuilt files of both levels
# ------------------------------------------------------------------------------

step pin_tables   make pin-tables
step spare_tables make spare-tables
step spare_table_check_fails make test-spare-table
step rebuilt_bank signoff run signoff/dir_bank.toml --only rebuilt \
    --out build/signoff/ci_rebuilt_dir_bank -j 1
step rebuilt_top  signoff run signoff/gerfalcon_ha.toml --only rebuilt \
    --out build/signoff/ci_rebuilt_gerfalcon_ha -j 1

# ------------------------------------------------------------------------------
# Hand-off views of both levels
# ------------------------------------------------------------------------------

# CI makes no complete sign-off run, so the hand-off of each grade takes the
# parasitics and slack of a slack-only run of each level at that grade.
slack_runs=(HANDOFF_SIGNOFF_BANK=build/signoff/ci_slack_dir_bank
            HANDOFF_SIGNOFF_TOP=build/signoff/ci_slack_gerfalcon_ha
            HANDOFF_SIGNOFF_BANK_1200=build/signoff/ci_slack_dir_bank_1200
            HANDOFF_SIGNOFF_TOP_1200=build/signoff/ci_slack_gerfalcon_ha_1200)
step slack_bank signoff run signoff/dir_bank.toml --only slack \
    --out build/signoff/ci_slack_dir_bank -j "$threads"
step slack_top  signoff run signoff/gerfalcon_ha.toml --only slack \
    --out build/signoff/ci_slack_gerfalcon_ha -j "$threads"
step slack_bank_1200 signoff run signoff/dir_bank_1200.toml --only slack \
    --out build/signoff/ci_slack_dir_bank_1200 -j "$threads"
step slack_top_1200  signoff run signoff/gerfalcon_ha_1200.toml --only slack \
    --out build/signoff/ci_slack_gerfalcon_ha_1200 -j "$threads"
step handoff             make handoff "${slack_runs[@]}"
step handoff_check_fails make test-check-handoff "${slack_runs[@]}"

# ------------------------------------------------------------------------------
# Function results
# ------------------------------------------------------------------------------

for level in dir_bank gerfalcon_ha; do
    wait "${background[$level]}"
    if [[ -f $logs/function_$level.status ]]; then
        read -r status seconds <"$logs/function_$level.status"
    else
        status=1
        seconds=0
    fi
    record "function_$level" "$status" "$seconds"
done

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

echo
if ((failed > 0)); then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
