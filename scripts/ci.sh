#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# ci.sh   continuous integration checks of both products
# ------------------------------------------------------------------------------

set -uo pipefail

cd "$(dirname "$0")/.."

threads=${THREADS:-8}
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# The checks share the machine's cores. Each job states how many it keeps
# busy, and a job starts only when its prerequisites have ended and its
# cores are free. Jobs start in the order they are listed.
slots=${CI_SLOTS:-$(nproc)}

# Thread counts of the simulator's and the equivalence checker's jobs, which
# the weights below count.
export SIM_THREADS=2 SCAN_SIM_THREADS=2 EQUIV_THREADS=2

declare -a order=()
declare -A weight=() needs=() command=() state=() started=() pid_of=()

# job NAME WEIGHT "PREREQUISITES" COMMAND... lists one check
job() {
    local name=$1
    order+=("$name")
    weight[$name]=$2
    needs[$name]=$3
    shift 3
    command[$name]=$(printf '%q ' "$@")
    state[$name]=waiting
}

# ------------------------------------------------------------------------------
# Checks of each product
# ------------------------------------------------------------------------------

job lock 1 "" signoff lock

# function_job LEVEL runs lock, design, bench, coverage and mutants of a level.
# The tops' mutant runs are the longest jobs, so they start first, and the
# banks' once the banks' flows have ended.
function_job() {
    job "function_$1" 3 "" signoff run "signoff/$1.toml" \
        --only lock,design,bench,coverage,mutants --out "build/signoff/ci_function_$1" -j 3
}
function_job gerfalcon_ha
function_job gerfalcon_ha4

# Flow at full size, as far as each level goes
job flow_dir_bank      4 ""              make ci-flow-bank PRODUCT=eight THREADS="$threads"
job flow_dir_bank4     4 ""              make ci-flow-bank PRODUCT=four THREADS="$threads"
job flow_gerfalcon_ha  3 flow_dir_bank   make ci-flow-top PRODUCT=eight
job flow_gerfalcon_ha4 3 flow_dir_bank4  make ci-flow-top PRODUCT=four
function_job dir_bank
function_job dir_bank4

for product in eight four; do
    if [[ $product == eight ]]; then
        bank=dir_bank
        top=gerfalcon_ha
        grades=("" _1200)
    else
        bank=dir_bank4
        top=gerfalcon_ha4
        grades=("")
    fi
    p="PRODUCT=$product"

    # Constraints and taps on the placed layouts, and the floorplan targets
    for grade in "${grades[@]}"; do
        job "early_$bank$grade" 3 "flow_$bank" signoff run "signoff/$bank$grade.toml" \
            --early "build/$bank/results/3_place.def" --out "build/signoff/ci_early_$bank$grade" -j 3
        job "early_$top$grade" 3 "flow_$top" signoff run "signoff/$top$grade.toml" \
            --early "build/$top/results/3_place.def" --out "build/signoff/ci_early_$top$grade" -j 3
    done
    job "floorplan_targets_$top"     1 "flow_$top" make check-floorplan "$p"
    job "floorplan_check_fails_$top" 1 "flow_$top" make test-check-floorplan "$p"
    job "reset_xprop_$top"           2 "" make sim-xprop "$p"

    # Scan shift and equivalence of the routed netlists
    job "scan_shift_$bank"             2 "flow_$bank" make scan-sim-bank "$p"
    job "scan_shift_$top"              2 "flow_$top"  make scan-sim-top "$p"
    job "scan_shift_check_fails_$bank" 2 "flow_$bank" make test-scan-sim-bank "$p"
    job "scan_shift_check_fails_$top"  2 "flow_$top"  make test-scan-sim-top "$p"
    job "equivalence_$bank"            2 "flow_$bank" make equiv-bank "$p"
    job "equivalence_$top"             2 "flow_$top"  make equiv-top "$p"

    # Port clocks and utilization of the routed layouts. CI makes no
    # sign-off extraction, so the flat session reads the top's routed
    # netlist and SPEF from the flow.
    routed_top=(FLAT_TOP_NETLIST="build/$top/results/6_final.v"
                FLAT_TOP_SPEF="build/$top/results/6_final.spef")
    job "port_clocks_$top"             2 "flow_$top" make port-clocks "$p" "${routed_top[@]}"
    job "port_clocks_check_fails_$top" 2 "flow_$top" make test-port-clocks "$p" "${routed_top[@]}"
    job "utilization_$top"             1 "flow_$top" make utilization "$p"
    job "utilization_check_fails_$top" 1 "flow_$top" make test-utilization "$p"

    # Pin and spare cell tables and the rebuilt files of every level
    job "tables_$top" 1 "flow_$top" make pin-tables spare-tables "$p"
    job "spare_table_check_fails_$top" 1 "tables_$top" make test-spare-table "$p"
    for grade in "${grades[@]}"; do
        for level in "$bank" "$top"; do
            job "rebuilt_$level$grade" 1 "tables_$top" signoff run "signoff/$level$grade.toml" \
                --only rebuilt --out "build/signoff/ci_rebuilt_$level$grade" -j 1
        done
    done

    # Hand-off views. CI makes no complete sign-off run, so the hand-off of
    # each grade takes the parasitics and slack of a slack-only run of each
    # level at that grade.
    slack_runs=()
    slack_jobs=""
    for grade in "${grades[@]}"; do
        for level in "$bank" "$top"; do
            job "slack_$level$grade" 3 "flow_$top" signoff run "signoff/$level$grade.toml" \
                --only slack --out "build/signoff/ci_slack_$level$grade" -j 3
            slack_jobs+=" slack_$level$grade"
        done
        suffix=${grade:+_1200}
        slack_runs+=(HANDOFF_SIGNOFF_BANK$suffix="build/signoff/ci_slack_$bank$grade"
                     HANDOFF_SIGNOFF_TOP$suffix="build/signoff/ci_slack_$top$grade")
    done
    job "handoff_$top"             3 "$slack_jobs" make handoff "$p" "${slack_runs[@]}"
    job "handoff_check_fails_$top" 3 "handoff_$top" make test-check-handoff "$p" "${slack_runs[@]}"
done

# ------------------------------------------------------------------------------
# Checks that serve both products once
# ------------------------------------------------------------------------------

job four_banks               2 "" make sim-r6
job four_banks_check_fails   2 "" make test-sim-r6
job reset_xprop_check_fails  2 "" make test-sim-xprop
job missing_bank_check_fails 2 "" make test-sim-missing-bank PRODUCT=four
job epoch_faults             2 "" make test-sim-epoch
job replay_status_fault      2 "" make test-sim-replay-status
job plru_forward_fault       2 "" make test-sim-plru-forward
job bench_faults             2 "" make test-sim-bench-faults
job model_breaks_check_fails 1 "" make test-model-breaks
job equivalence_check_fails  2 "equivalence_dir_bank" make test-equiv-bank
job macro_views_check_fails  1 "" make test-macro-views
job eco_check_fails          1 flow_gerfalcon_ha make test-eco PRODUCT=eight

# ------------------------------------------------------------------------------
# Scheduler
# ------------------------------------------------------------------------------

passed=0
failed=0
failures=()
busy=0
running=0

# ready NAME succeeds when every prerequisite of NAME has ended
ready() {
    local need
    for need in ${needs[$1]}; do
        [[ ${state[$need]} == done ]] || return 1
    done
}

start() {
    local name=$1
    (eval "${command[$name]}" >"$logs/$name.log" 2>&1) &
    pid_of[$!]=$name
    started[$name]=$SECONDS
    state[$name]=running
    busy=$((busy + weight[$name]))
    running=$((running + 1))
}

# finish PID STATUS counts one ended check and shows a failing one's log
finish() {
    local name=${pid_of[$1]} status=$2
    local seconds=$((SECONDS - started[$name]))
    state[$name]=done
    busy=$((busy - weight[$name]))
    running=$((running - 1))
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

# Once a ready job of three cores or more waits for cores, only jobs of one
# or two cores may start ahead of it, so that short checks fill the gaps
# but no long job overtakes it.
while :; do
    waiting=0
    blocked=0
    for name in "${order[@]}"; do
        [[ ${state[$name]} == waiting ]] || continue
        waiting=$((waiting + 1))
        ready "$name" || continue
        if ((blocked && weight[$name] > 2)); then
            continue
        elif ((busy + weight[$name] <= slots)) || ((running == 0)); then
            start "$name"
            waiting=$((waiting - 1))
        elif ((weight[$name] > 2)); then
            blocked=1
        fi
    done
    ((running > 0)) || break
    wait -n -p ended
    status=$?
    finish "$ended" "$status"
done

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

for name in "${order[@]}"; do
    [[ ${state[$name]} == done ]] || { failed=$((failed + 1)); failures+=("$name"); echo "FAIL  $name (never started)"; }
done
echo
if ((failed > 0)); then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed in $SECONDS s"
((failed == 0))
