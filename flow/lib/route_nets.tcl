proc routed_net {net} {
  return [expr {[$net getSigType] in {SIGNAL CLOCK}}]
}

# Nets named by the router: the sources of each violation in its report
# ("srcs: net:NAME iterm:INST/PIN inst:NAME ..."), and the pin of a stop on a
# pin without access (DRT-1231). Supply nets are left out. A report that
# cannot be read, or violations without a signal net among their sources,
# stop the stage.
proc pin_net {name} {
  set iterm [$::block findITerm $name]
  if {$iterm eq "NULL"} {
    error "router names pin $name, which the database does not hold"
  }
  return [$iterm getNet]
}

proc marker_nets {report} {
  if {![file exists $report]} {
    error "router report $report is missing"
  }
  set nets [dict create]
  set markers 0
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
      incr markers
      continue
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach token [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $token -> name]} {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
          error "router report names net $name, which the database does not hold"
        }
      } elseif {[regexp {^iterm:(.+)$} $token -> name]} {
        set net [pin_net $name]
      } else {
        continue
      }
      if {$net ne "NULL" && [routed_net $net]} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $stream
  if {$markers && ![dict size $nets]} {
    error "$markers violations in $report name no signal or clock net"
  }
  puts "$markers violations in $report name [dict size $nets] signal and clock nets"
  return $nets
}
