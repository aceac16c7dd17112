# ----------------------------------------------------------------------
# liberty_check_port_removed.awk   Port core_commit left out of the model
# ----------------------------------------------------------------------
# expect: ^FAIL liberty slow: core_commit: port missing from the model

/pin\("core_commit"\) \{/ { skipping = 1; depth = 0 }
skipping {
  depth += gsub(/\{/, "{") - gsub(/\}/, "}")
  if (depth == 0)
    skipping = 0
  next
}
{ print }
