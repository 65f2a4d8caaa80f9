# Fails the hand-off check "manifest", because the manifest names another database.
s/^\(database\t\).*/\10000000000000000000000000000000000000000000000000000000000000000/
