# Fails the view comparison in the fast corner, because the late cell_rise table of rsp_data[59] is 2 ps slower.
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

/^ *pin\("/ { pin = $0 }
pin ~ /"rsp_data\[59\]"/ && /cell_rise\(/ { tables++ }
pin ~ /"rsp_data\[59\]"/ && tables == 2 && /cell_rise\(/ { inside = 1; print; next }
inside && /^ *}/ { inside = 0; tables++ }
inside { $0 = shift($0, 2) }

{ print }
