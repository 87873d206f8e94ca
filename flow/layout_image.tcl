# Picture of the final layout for the README

source [file join [file dirname [info script]] read_layout.tcl]

# Supply straps cover the cells at this scale, so they are left out.
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
