read_db $::env(TEST_DB)

# The first twenty core_clk flops by name are taken off their leaves and tied to the port's net.
set block [ord::get_db_block]
set port_net [[$block findBTerm core_clk] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}

proc root_net {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "NULL"
    }
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return "NULL"
    }
    set net [$input getNet]
  }
  return $net
}

set moved 0
foreach name [lsort $flops] {
  set clock_pin [[$block findInst $name] findITerm CLK]
  if {[$clock_pin getNet] eq $port_net || [root_net [$clock_pin getNet]] ne $port_net} continue
  $clock_pin disconnect
  $clock_pin connect $port_net
  incr moved
  if {$moved == 20} break
}
puts "flops clocked straight from core_clk: $moved"
if {$moved != 20} {
  error "found only $moved core_clk flops"
}

write_db $::env(TEST_OUT)
