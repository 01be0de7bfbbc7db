# ============================================================================
# abstract.tcl : bank LEF abstract of the routed database
# ============================================================================

source flow/open.tcl
read_db $build_dir/final.odb

file mkdir $build_dir/views
set lef_file $build_dir/views/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# The bank routes signals on M2 to M5 and has only its supply straps on M6,
# which the abstract keeps as pin shapes. Its blanket M6 obstruction is
# dropped, so that the top routes on M6 between those straps as planned.
set handle [open $lef_file]
set text [read $handle]
close $handle
set dropped [regsub {\n    LAYER M6 ;\n     RECT[^\n]*;} $text "" text]
if {$dropped != 1} {
  error "abstract: expected one M6 obstruction in $lef_file, found $dropped"
}
set handle [open $lef_file w]
puts -nonewline $handle $text
close $handle
