# Timing figures of a stage at both corners

proc timing_summary {stage report_dir} {
  set figures {}
  foreach scene {slow fast} {
    lappend figures [format "%s setup %.1f tns %.0f hold %.1f tns %.0f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    report_checks -path_delay max -scene $scene -group_path_count 20 -fields {slew cap fanout} -digits 1 \
      > $report_dir/${stage}_${scene}_setup.rpt
    report_checks -path_delay min -scene $scene -group_path_count 20 -digits 1 \
      > $report_dir/${stage}_${scene}_hold.rpt
    report_clock_latency -scenes $scene -digits 1 > $report_dir/${stage}_${scene}_latency.rpt
  }
  report_clock_skew -digits 1 > $report_dir/${stage}_skew.rpt

  # Clock slew at the registers
  set worst_slew 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  lappend figures [format "clock slew %.1f at %s" $worst_slew $worst_pin]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_drv.rpt
  puts "$stage: [join $figures {, }]"
}
