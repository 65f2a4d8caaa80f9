# Fails the hand-off check "manifest", because the base grade's manifest names the 1.2 GHz grade.
s/^\(grade\t\).*/\11200/
