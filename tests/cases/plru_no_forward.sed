# Fails the directory run, because S4 never takes the new pseudo-LRU bits of the slot one ahead in the same set (rtl/bank_update.sv), so a miss right behind a hit picks its victim from the bits as they were before the hit.
s/assign plru_ahead = s3_same_set_ahead & s4_plru_update;/assign plru_ahead = 1'b0;/
