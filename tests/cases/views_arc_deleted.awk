# Fails the view comparison in the slow corner, because the setup arc of ctl_commit is dropped.
/^ *pin\("/ { pin = $0 }
pin ~ /"ctl_commit"/ && /^ *timing\(\) *\{/ { held = $0 "\n"; depth = 1; next }
depth > 0 {
    held = held $0 "\n"
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (depth == 0 && held !~ /setup_rising/) printf "%s", held
    next
}
{ print }
