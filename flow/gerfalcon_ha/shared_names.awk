# ------------------------------------------------------------------------------
# shared_names.awk   instances of a DEF named like one of its nets
# ------------------------------------------------------------------------------

# Prints each instance name that a net or special net of the same DEF also
# carries, one a line.

/^COMPONENTS /                 { section = "components"; next }
/^(NETS|SPECIALNETS) /         { section = "nets"; next }
/^END (COMPONENTS|NETS|SPECIALNETS)/ { section = ""; next }

section == "components" && $1 == "-" { instances[$2] = 1 }
section == "nets"       && $1 == "-" { nets[$2] = 1 }

END {
    for (name in instances) {
        if (name in nets) print name
    }
}
