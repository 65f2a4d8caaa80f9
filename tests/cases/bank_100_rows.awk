# Fails the utilization check of dir_bank, because only the first 100 rows are kept and the cells no longer fit the core.
/^ROW / && ++rows > 100 { next }

{ print }
