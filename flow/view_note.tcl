# The first line of a written view says what made it, in the view's own comment syntax.
proc note_view {file target} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set note "Written by 'make $target' from the routed database."
    if {[string match *.lib $file]} {
        set note "/* $note */"
    } else {
        set note "# $note"
    }
    set handle [open $file w]
    puts -nonewline $handle "$note\n$text"
    close $handle
}
