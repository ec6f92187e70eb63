# ----------------------------------------------------------------------------
# picture.tcl  Layout picture of a placed or routed DEF
# ----------------------------------------------------------------------------

# Run as: openroad -exit flow/picture.tcl with DEF, LEFS and PNG in the
# environment (QT_QPA_PLATFORM=offscreen).

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

save_image -resolution 0.2 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PNG)
