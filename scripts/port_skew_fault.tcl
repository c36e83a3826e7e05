read_db $::env(IN_DB)
set block [ord::get_db_block]

# the register behind vtx_ready, through its output buffer and any inverters
set net [[$block findBTerm vtx_ready] getNet]
set register ""
for {set depth 0} {$depth < 6 && $register eq ""} {incr depth} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "[$net getName] has no driver"
  }
  set master [[$driver getMaster] getName]
  if {[string match SDF* $master]} {
    set register $driver
  } elseif {[string match BUF* $master] || [string match INV* $master]} {
    set net [[$driver findITerm A] getNet]
  } else {
    error "vtx_ready is driven through $master"
  }
}
if {$register eq ""} {
  error "no register found behind vtx_ready"
}

set clock_pin [$register findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm clk_core] getNet]
puts "[$register getName] now clocked from the clk_core port"
write_db $::env(OUT_DB)
