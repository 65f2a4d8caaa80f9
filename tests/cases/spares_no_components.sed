# Fails the spare table, because the COMPONENTS section is removed.
/^COMPONENTS /,/^END COMPONENTS/d
