# Cells that the late kit update bans: the two smallest inverters and buffers in every Vt,
# and SLVT and-or-invert cells with more than four inputs, counted from the masters' own pins.
proc banned_masters {db} {
  set banned {}
  foreach library [$db getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      if {![regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $name -> base vt]} {
        continue
      }
      if {$base in {INVxp33 INVxp67 BUFx2 BUFx3}} {
        lappend banned $name
        continue
      }
      if {$vt ne "SL" || ![regexp {^(?:(?:AOI|OAI)[0-9]+|[AO][0-9](?:[AO][0-9])+I)(?:x|xp)} $base]} {
        continue
      }
      set inputs 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          incr inputs
        }
      }
      if {$inputs > 4} {
        lappend banned $name
      }
    }
  }
  return $banned
}
