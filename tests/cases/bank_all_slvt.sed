# Fails the SLVT share check, because every RVT cell of the bank becomes its SLVT twin.
s/_ASAP7_75t_R\b/_ASAP7_75t_SL/g
