read_db $::env(TEST_DB)

# The scan input of one flop in the middle of a chain is left open.
set names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SI] getNet]
    if {$net ne "NULL" && ![llength [$net getBTerms]]} {
      lappend names [$inst getName]
    }
  }
}
set victim [[ord::get_db_block] findInst [lindex [lsort $names] [expr {[llength $names] / 2}]]]
[$victim findITerm SI] disconnect
puts "scan input of [$victim getName] left open"

write_db $::env(TEST_OUT)
