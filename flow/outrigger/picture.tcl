# Top layout picture

source flow/common/platform.tcl
read_physical {fakeram_256x128 fakeregfile_128x64}
read_lef $::env(ENGINE_LEF)
read_def $::env(LAYOUT_DEF)

# Draw at 0.25 um a pixel unless the caller asks for a smaller picture
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution $::env(PICTURE)
