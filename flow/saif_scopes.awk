# OpenSTA's SAIF reader takes a single top scope, and stops at the scopes that
# Verilator names after unnamed primitives ($unnamedudp1). Both the package scope
# beside the bench and those scopes are dropped, since they hold no cell pin.
skip > 0 {
  skip += gsub(/\(/, "(") - gsub(/\)/, ")")
  next
}

/^ *\(INSTANCE \$/ || (/^ \(INSTANCE / && $2 != "tsi24_tb") {
  skip = gsub(/\(/, "(") - gsub(/\)/, ")")
  next
}

{
  print
}
