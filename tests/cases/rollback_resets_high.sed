# Fails the new replay status check, because the bank's rollback flop resets to 1 (rtl/bank_input.sv), so the replay engine leaves reset as in a rollback and pulses sts_replay_done.
s/      rollback         <= 1'b0;/      rollback         <= 1'b1;/
