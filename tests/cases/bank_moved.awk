# Fails the floorplan check "pair 1" of the top, because u_bank_3 is moved 3 um up out of level with u_bank_2.
$2 == "u_bank_3" && $5 == "FIXED" { $8 += 3000 }

{ print }
