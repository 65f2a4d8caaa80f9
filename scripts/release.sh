#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# release.sh   the release steps of a clean checkout, each once
# ------------------------------------------------------------------------------

# Runs in a clean checkout of the release commit with an empty build folder:
# make signoff, the release runs (signoff run --release) of all six
# configurations, and make handoff with make test-check-handoff for both
# products. Each step's log, exit status and minutes go to build/release.
# Exits 1 if any step failed.
#
# The release runs overlap make signoff where the machine's memory allows.
# A top-level run held 6 to 8 GB in the sign-off process and as much again
# in each of its timing sessions, and a build that ran five top-level runs
# and three bank runs at once on 47 GB lost two processes to the kernel's
# out-of-memory killer. So the bank release runs start beside make
# signoff's top runs, the top release runs one at a time once those have
# ended, each only when MemAvailable is at least RELEASE_MEMORY_GB and
# RELEASE_STAGGER_MIN minutes after the previous start, when the earlier
# run's timing sessions have ended.

set -uo pipefail

cd "$(dirname "$0")/.."

logs=build/release
runs=build/signoff
memory_gb=${RELEASE_MEMORY_GB:-24}
stagger_min=${RELEASE_STAGGER_MIN:-15}
poll=${RELEASE_POLL_S:-60}
banks=(dir_bank dir_bank_1200 dir_bank4)
tops=(gerfalcon_ha gerfalcon_ha_1200 gerfalcon_ha4)

rm -rf "$logs"
mkdir -p "$logs" "$runs"
status=$logs/status.txt
: > "$status"
git log -1 --format='%H %s' > "$logs/commit.txt"
if [[ -n $(git status --porcelain --untracked-files=no) ]]; then
    echo "release.sh: the checkout has changes to committed files" | tee -a "$status"
    exit 1
fi

# step NAME COMMAND... runs a step, and records its status and minutes.
step() {
    local name=$1 start=$SECONDS rc=0
    shift
    "$@" > "$logs/$name.log" 2>&1 || rc=$?
    echo "$name rc=$rc $(( (SECONDS - start) / 60 )) min" >> "$status"
    return $rc
}

available_gb() { awk '/^MemAvailable:/ { print int($2 / 1048576) }' /proc/meminfo; }

# wait_memory waits until MemAvailable reaches the floor.
wait_memory() {
    until (( $(available_gb) >= memory_gb )); do sleep "$poll"; done
}

# verdict CONFIG: make signoff's run of CONFIG has ended, whatever it gave.
verdict() { grep -qE '^(SIGNOFF|Traceback)' "$runs/$1.log" 2>/dev/null; }

# ended PID...: none of those processes is running.
ended() {
    local pid
    for pid in "$@"; do kill -0 "$pid" 2>/dev/null && return 1; done
    return 0
}

release_run() {
    local config=$1 cores=$2
    step "release_$config" signoff run "signoff/$config.toml" --release \
        --out "$runs/release_$config" -j "$cores"
}

lock_rc=0
step lock signoff lock || lock_rc=1

step make_signoff make signoff &
signoff_pid=$!

# Bank release runs beside make signoff's top runs
bank_pids=()
until verdict dir_bank && verdict dir_bank_1200 && verdict dir_bank4; do
    ended "$signoff_pid" && break
    sleep "$poll"
done
for config in "${banks[@]}"; do
    wait_memory
    release_run "$config" 2 &
    bank_pids+=($!)
done

# Top release runs once make signoff's top runs and the bank release runs
# have ended, one at a time as memory allows
until verdict gerfalcon_ha && verdict gerfalcon_ha_1200 && verdict gerfalcon_ha4 && ended "${bank_pids[@]}"; do
    ended "$signoff_pid" && ended "${bank_pids[@]}" && break
    sleep "$poll"
done
top_pids=()
for config in "${tops[@]}"; do
    wait_memory
    release_run "$config" 4 &
    top_pids+=($!)
    sleep $(( stagger_min * 60 ))
done

# Hand-off of both products once make signoff has ended
wait "$signoff_pid"
for product in eight four; do
    wait_memory
    step "handoff_$product" make handoff PRODUCT=$product
    step "test_check_handoff_$product" make test-check-handoff PRODUCT=$product
done

wait "${bank_pids[@]}" "${top_pids[@]}"

echo
cat "$status"
grep -h '^SIGNOFF ' "$logs"/release_*.log "$runs"/{dir_bank,dir_bank_1200,dir_bank4,gerfalcon_ha,gerfalcon_ha_1200,gerfalcon_ha4}.log 2>/dev/null
if (( lock_rc )) || grep -qv ' rc=0 ' "$status"; then
    echo "release.sh: a step failed"
    exit 1
fi
echo "release.sh: every step passed"
