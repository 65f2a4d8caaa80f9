# Fails the epoch run, because bit 13 of the bank's epoch is stuck at 1 (rtl/log_control.sv), so every record names another epoch.
s/      epoch <= '0;/      epoch <= 16'h2000;/
s/epoch <= epoch + 16'd1;/epoch <= (epoch + 16'd1) | 16'h2000;/
