# Before the global placement with pins: screens of the merge corners
source $::env(TOP_SCRIPTS)/merge_screen.tcl
add_merge_screens
