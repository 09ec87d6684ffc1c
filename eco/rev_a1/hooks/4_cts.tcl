source [file join tools hooks [file tail [info script]]]
