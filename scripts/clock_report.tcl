# skew and insertion delay of every clock at every corner of the session. source it in a
# session with the design, its constraints and its parasitics loaded, then call
# clock_report FILE. the insertion delay is the mean register arrival that the port budgets use
proc clock_report {file} {
    set out [open $file w]
    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        foreach scene [sta::scenes] {
            set corner [$scene name]
            foreach {title command} [list \
                    "setup skew" [list report_clock_skew -setup -clocks $name -scenes $corner -digits 1] \
                    "hold skew" [list report_clock_skew -hold -clocks $name -scenes $corner -digits 1] \
                    "latency" [list report_clock_latency -clocks $name -scenes $corner -digits 1]] {
                with_output_to_variable text $command
                puts $out "== $name $corner $title"
                puts $out [string trim $text]
            }
            puts $out [format "== %s %s mean register insertion delay %.1f" $name $corner [mean_clock_arrival $name $corner]]
            puts $out "== $name $corner clock pins of memories and blocks (early:late)"
            foreach inst [[ord::get_db_block] getInsts] {
                if {![[$inst getMaster] isBlock]} continue
                foreach term [$inst getITerms] {
                    if {![string match *clk [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} continue
                    set pin [$inst getName]/[[$term getMTerm] getName]
                    with_output_to_variable text [list report_arrival -scene $corner -digits 1 $pin]
                    if {[regexp {\(\S+ \^\) r (\S+)} $text -> times]} {
                        puts $out "$pin $times"
                    }
                }
            }
        }
    }
    close $out
}
