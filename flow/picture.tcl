# Layout picture of a placed DEF
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG)
