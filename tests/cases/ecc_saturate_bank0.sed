# Fails the ecc run, because bit 13 of bank 0's uncorrectable count is inverted in the saturation compare (rtl/csr_block.sv), so the count stops at 0xDFFF.
s/if (bank_ecc_uncorrectable\[b\] && uncorrectable_count\[b\] != '1) begin/if (bank_ecc_uncorrectable[b] \&\& (uncorrectable_count[b] ^ ((b == 0) ? 16'h2000 : 16'h0)) != '1) begin/
