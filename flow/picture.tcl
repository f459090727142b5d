# Layout picture of a placed DEF
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set width 1600
if {[info exists ::env(WIDTH)]} { set width $::env(WIDTH) }
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG)
