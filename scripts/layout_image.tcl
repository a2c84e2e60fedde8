# Run as: ODB=... IMAGE=... QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_image.tcl
read_db $::env(ODB)

set script [file join [file dirname [info script]] layout_view.tcl]
gui::show "source $script" false
