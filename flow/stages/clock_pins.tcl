# Clock pin queries of the clock steps

# Mean of the early and late rising arrival at a clock pin in one scene
proc clock_pin_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin in scene $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock input of a tree cell: a gate's CLK, or a buffer's one signal input
proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm CLK] }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { return $iterm }
  }
  return NULL
}
