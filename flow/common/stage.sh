#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# stage.sh   reruns a stage only when its inputs' content changes
# ------------------------------------------------------------------------------

# Usage: stage.sh check STAMP SETTINGS FILE... gives 0 when the stamp matches,
# 1 when the stage must run and 2 when an input is missing. stage.sh done STAMP
# records the sum that the check computed, once the stage has passed.
set -euo pipefail

action=$1
stamp=$2
shift 2

case $action in
check)
    settings=$1
    shift
    for file in "$@"; do
        if [[ ! -f $file ]]; then
            echo "stage.sh: input $file is missing" >&2
            exit 2
        fi
    done
    sum=$(
        {
            printf '%s\n' "$settings"
            for file in "$@"; do
                printf '%s ' "$file"
                sha256sum < "$file"
            done
        } | sha256sum
    )
    sum=${sum%% *}
    mkdir -p "$(dirname "$stamp")"
    if [[ -f $stamp && $(cat "$stamp") == "$sum" ]]; then
        echo "$(basename "$stamp" .stamp): inputs unchanged, nothing to do"
        exit 0
    fi
    rm -f "$stamp"
    echo "$sum" > "$stamp.new"
    exit 1
    ;;
done)
    mv "$stamp.new" "$stamp"
    ;;
*)
    echo "stage.sh: unknown action $action" >&2
    exit 2
    ;;
esac
