# Fails the view comparison in the typical corner, because the late clock tree latency rises by 3 ps.
function shift(line, amount,    head, rest, out) {
    head = substr(line, 1, index(line, "("))
    rest = substr(line, length(head) + 1)
    out = ""
    while (match(rest, /-?[0-9][0-9.]*/)) {
        out = out substr(rest, 1, RSTART - 1) (substr(rest, RSTART, RLENGTH) + amount)
        rest = substr(rest, RSTART + RLENGTH)
    }
    return head out rest
}

/timing_type/ { type = $0 }
type ~ /max_clock_tree_path/ && /cell_rise\(/ { inside = 1; print; next }
inside && /^ *}/ { inside = 0 }
inside { $0 = shift($0, 3) }

{ print }
