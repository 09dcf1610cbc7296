read_db $::env(TEST_DB)

# Every RVT cell with an SLVT twin is swapped to it.
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} continue
  set master [[ord::get_db] findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "cells swapped to SLVT: $swapped"
if {!$swapped} {
  error "no cell was swapped"
}

write_db $::env(TEST_OUT)
