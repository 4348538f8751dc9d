# The headless renderer ignores display controls, so the supply straps and pins are removed from
# the loaded copy to show the placement beneath them. The database is not written.
read_db $::env(IMAGE_DB)
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}
# IMAGE_PIXELS is the longer side.
set die [[ord::get_db_block] getDieArea]
set width [expr {round($::env(IMAGE_PIXELS) * min(1.0, double([$die dx]) / [$die dy]))}]
save_image -width $width $::env(IMAGE_PNG)
