# Fails the epoch run, because the record decoder never flags a double-bit error (rtl/secded_32_26_decode.sv), so a rollback through a damaged set field completes.
s/assign uncorrectable = (syndrome != '0) & ~(^syndrome);/assign uncorrectable = 1'b0 \& ~(^syndrome);/
