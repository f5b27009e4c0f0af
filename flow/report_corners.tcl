# Slack at each corner

# Print setup and hold WNS and TNS of each corner and keep them in OUT.summary
proc report_corners {stage corners} {
  set lines {}
  foreach corner $corners {
    set setup_wns [worst_slack -max -corner $corner]
    set setup_tns [total_negative_slack -max -corner $corner]
    set hold_wns [worst_slack -min -corner $corner]
    set hold_tns [total_negative_slack -min -corner $corner]
    lappend lines [format "%s at %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
      $stage $corner $setup_wns $setup_tns $hold_wns $hold_tns]
  }
  foreach line $lines {
    puts $line
  }
  set channel [open $::out.summary a]
  puts $channel [join $lines "\n"]
  close $channel
}
