read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

save_image -resolution 0.1 $::env(PICTURE_OUT)
