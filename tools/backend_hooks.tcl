# laypnr's own commands at the clock tree and routing stages; the flow calls
# layout_hook with the name of the point that it has reached
proc layout_hook {point} {
  set layout_dir $::env(LAYOUT_DIR)
  switch $point {
    cts_repair {
      set_effort high
      set_opt_config -close_reachable 1
    }
    cts_done {
      report_failing_paths -format tsv -max_count 300 -file $layout_dir/6_cts_failing.tsv
    }
  }
}
