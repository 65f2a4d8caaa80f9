# Passes the view comparison, because the slow corner is written in ns with every time divided by 1000.
function scale(line,    head, rest, out) {
    head = substr(line, 1, index(line, "("))
    rest = substr(line, length(head) + 1)
    out = ""
    while (match(rest, /-?[0-9][0-9.]*(e-?[0-9]+)?/)) {
        out = out substr(rest, 1, RSTART - 1) sprintf("%.9g", substr(rest, RSTART, RLENGTH) / 1000)
        rest = substr(rest, RSTART + RLENGTH)
    }
    return head out rest
}

/time_unit/ { sub(/"1ps"/, "\"1ns\"") }
/lu_table_template\(/ { variable[1] = variable[2] = "" }
/variable_[12] *:/ { variable[substr($1, 10, 1)] = $3 }
/index_[12] *\(/ && variable[substr($1, 7, 1)] ~ /transition/ { $0 = scale($0) }
/^ *values\(/ { values = 1 }
values { ending = /\);/; $0 = "" scale($0); if (ending) values = 0 }
/^ *(max|min)_transition *:/ { $3 = sprintf("%.9g;", $3 / 1000) }

{ print }
