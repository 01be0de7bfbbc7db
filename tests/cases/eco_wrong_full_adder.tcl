# ============================================================================
# eco_wrong_full_adder.tcl : full-adder recipe with a plain sum (bad input)
# ============================================================================

# SN of FAx1 is the inverted sum, so an XOR in the last place is wrong
dict set replacements FAx1 {
  {XOR2x2  {A A  B B  Y n1}}
  {XOR2x2  {A n1 B CI Y SN}}
  {AO222x2 {A1 A A2 B B1 A B2 CI C1 B C2 CI Y n2}}
  {INVx2   {A n2 Y CON}}
}
