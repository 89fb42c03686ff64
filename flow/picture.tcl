# Usage: PICTURE_DB=... PICTURE_PNG=... [PICTURE_HIDE="M8 M9"] openroad -exit flow/picture.tcl
read_db $env(PICTURE_DB)

# Supply straps above the signal layers hide the routing under them
set options {}
if {[info exists env(PICTURE_HIDE)]} {
    foreach layer $env(PICTURE_HIDE) {
        lappend options -display_option [list Layers/$layer false]
    }
}
save_image -width 800 {*}$options $env(PICTURE_PNG)
