read_db $::env(PICTURE_DB)
set ::env(QT_QPA_PLATFORM) offscreen
gui::show "source [file dirname [info script]]/layout_view.tcl" false
