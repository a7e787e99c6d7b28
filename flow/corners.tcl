# Timing by corner

# Report setup and hold at each loaded corner
proc report_corner_timing {stage} {
    set metrics [open $::reports/$stage.metrics a]
    set figures {}
    foreach corner $::corners {
        foreach {key value} [list \
            setup_wns_${corner}_ps [sta::worst_slack -max -corner $corner] \
            setup_tns_${corner}_ps [sta::total_negative_slack -max -corner $corner] \
            hold_wns_${corner}_ps [sta::worst_slack -min -corner $corner] \
            hold_tns_${corner}_ps [sta::total_negative_slack -min -corner $corner]] {
            puts $metrics "$key [format %.1f $value]"
            lappend figures "$key [format %.1f $value]"
        }
    }
    close $metrics
    puts "$stage: [join $figures {, }]"
}
