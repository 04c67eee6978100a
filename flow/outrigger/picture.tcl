# Top layout picture

source flow/common/platform.tcl
read_physical {fakeram_256x128 fakeregfile_128x64}
read_lef $::env(ENGINE_LEF)
read_def $::env(LAYOUT_DEF)
save_image -resolution 0.25 $::env(PICTURE)
