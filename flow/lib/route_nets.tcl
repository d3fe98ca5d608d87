proc routed_net {net} {
  return [expr {[$net getSigType] in {SIGNAL CLOCK}}]
}

proc pin_net {name} {
  set iterm [$::block findITerm $name]
  if {$iterm eq "NULL"} {
    error "router names pin $name, which the database does not hold"
  }
  return [$iterm getNet]
}
