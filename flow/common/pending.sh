#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# pending.sh   flow findings against the pending list
# ------------------------------------------------------------------------------

# Usage: pending.sh FINDINGS [PENDING]. A finding is a key and a detail,
# separated by a tab. A pending row covers it when the row's key, with * as a
# wildcard, matches the finding's key; a row NAME:CHECK covers every item of
# that check. Exits 1 when a finding is not covered.
set -euo pipefail

findings=$1
pending=${2:-}

patterns=()
if [[ -n $pending && -f $pending ]]; then
    while read -r key _; do
        [[ -z $key || $key == \#* ]] && continue
        [[ $key == *:*:* ]] || key="$key:*"
        patterns+=("$key")
    done < "$pending"
fi

failed=0
while IFS=$'\t' read -r key detail; do
    verdict=FAIL
    for pattern in "${patterns[@]}"; do
        # The pattern is left unquoted so that its * matches.
        if [[ $key == $pattern ]]; then
            verdict=pending
            break
        fi
    done
    printf '%-8s %s  %s\n' "$verdict" "$key" "$detail"
    [[ $verdict == pending ]] || failed=1
done < "$findings"

exit $failed
