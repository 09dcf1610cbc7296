read_db $::env(TEST_DB)

# The D input of the flop behind noc_rvalid is left open, so the flop is never cleared by reset.
set block [ord::get_db_block]
set net [[$block findBTerm noc_rvalid] getNet]
while {1} {
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {}} {
    error "no cell drives [$net getName]"
  }
  set master [$driver getMaster]
  if {[$master isSequential]} {
    break
  }

  # Output buffers and inverters are passed through.
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    error "noc_rvalid is driven by [$master getName] [$driver getName], not by a flop"
  }
  set net [[lindex $inputs 0] getNet]
}

[$driver findITerm D] disconnect
puts "D input of [$driver getName] ([$master getName]) left open"

write_db $::env(TEST_OUT)
