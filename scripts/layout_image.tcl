# Layout picture from a DEF

source flow/lib/kit.tcl
set vt_flavours {L R SL}

# Read the views and the layout
set extra_lefs {}
if {[info exists ::env(BLOCK_LEFS)]} {
  set extra_lefs $::env(BLOCK_LEFS)
}
read_kit_lefs $extra_lefs
read_def $::env(DEF)

# Leave the supply grid out, since its straps would hide the cells
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# Save the picture
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
