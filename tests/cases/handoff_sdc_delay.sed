# Fails the hand-off check "slack", because the test inputs' late input delay of the standalone func SDC rises by 50 ps.
s/-max \[expr {550 + \$outside_late}\] \$test_inputs/-max [expr {600 + $outside_late}] $test_inputs/
