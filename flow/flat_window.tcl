source $::env(FLAT_SESSION_SCRIPT)

# ends within the margin, each with the top's cells on its worst path. setup paths from the
# credit inputs are left out: their window belongs to the credit swaps, which judge it as
# sign-off does
set check $::env(FLAT_WINDOW_CHECK)
set margin $::env(FLAT_WINDOW_MARGIN)
set side [dict get {setup max hold min} $check]
set paths {}
foreach path [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 1000000 \
        -endpoint_path_count 1] {
    if {$check eq "setup" && [string match credit_* [get_full_name [get_property $path startpoint]]]} continue
    lappend paths $path
}

set handle [open $::env(FLAT_WINDOW_OUT) w]
puts $handle "# flat $check $mode $corner: [llength $paths] ends within $margin ps"
foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        set name [get_full_name $cell]
        if {$name eq "" || [lindex [split $name /] 0] in $tiles || $name in $cells} continue
        lappend cells $name
    }
    puts $handle [format "end\t%s\t%.2f\t%s" [get_full_name [get_property $path endpoint]] \
        [get_property $path slack] [join $cells " "]]
}
close $handle
puts "flat window: $check in $mode at $corner, [llength $paths] ends within $margin ps"
