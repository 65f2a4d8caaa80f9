# Fails the hand-off check "liberty ports", because the pin group of req_valid is dropped from the typical view.
/^ *pin\("req_valid"\) *\{/ { skip = 1 }
skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth <= 0) skip = 0; next }
{ print }
