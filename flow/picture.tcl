source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

save_image -width 1800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Layers/V8 false} \
  $::env(PICTURE)
