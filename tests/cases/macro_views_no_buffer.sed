# Fails the macro views, because the typical buffer library loses the reference cell BUFx4_ASAP7_75t_R.
s/cell (BUFx4_ASAP7_75t_R)/cell (BUFx4_ASAP7_75t_X)/
