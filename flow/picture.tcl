# Usage: PICTURE_DB=... PICTURE_PNG=... openroad -exit flow/picture.tcl
read_db $env(PICTURE_DB)
save_image -resolution 0.25 $env(PICTURE_PNG)
