# Layout picture

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
save_image -width 1200 $::env(IMAGE)
