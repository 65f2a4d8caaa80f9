# Fails the epoch run, because the bank's epoch never steps (rtl/log_control.sv), so every record after the first commit names epoch 0.
s/epoch <= epoch + 16'd1;/epoch <= epoch + 16'd0;/
