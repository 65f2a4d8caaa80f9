# Fails the view comparison in the typical corner, because ctl_commit gains a hold arc from ctl_rollback.
/^ *pin\("/ { pin = $0 }
pin ~ /"ctl_commit"/ && /^ *timing\(\) *\{/ { held = $0 "\n"; depth = 1; next }
depth > 0 {
    held = held $0 "\n"
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (depth == 0) {
        printf "%s", held
        if (held ~ /hold_rising/) { sub(/"clk_core"/, "\"ctl_rollback\"", held); printf "%s", held }
    }
    next
}
{ print }
