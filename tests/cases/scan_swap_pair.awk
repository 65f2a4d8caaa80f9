# Fails the scan flush, because the first two scan flops of the netlist trade their SI nets.

# The netlist must be given twice, because the first pass collects the two SI connections.
NR == FNR {
    if (match($0, /\.SI\([^)]*\)/) && found < 2) pin[++found] = substr($0, RSTART, RLENGTH)
    next
}

match($0, /\.SI\([^)]*\)/) && seen < 2 {
    seen++
    $0 = substr($0, 1, RSTART - 1) pin[3 - seen] substr($0, RSTART + RLENGTH)
}

{ print }
