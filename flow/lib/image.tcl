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
save_image -width $::env(IMAGE_PIXELS) $::env(IMAGE_PNG)
