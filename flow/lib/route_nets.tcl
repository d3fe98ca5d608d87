proc routed_net {net} {
  return [expr {[$net getSigType] in {SIGNAL CLOCK}}]
}
