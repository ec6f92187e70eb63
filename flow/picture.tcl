# ----------------------------------------------------------------------------
# picture.tcl  Layout picture of a placed or routed DEF
# ----------------------------------------------------------------------------

# Run as: openroad -exit flow/picture.tcl with DEF, LEFS, PNG and optionally
# RESOLUTION (um a pixel) in the environment (QT_QPA_PLATFORM=offscreen).

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set resolution 0.2
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}

save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PNG)
