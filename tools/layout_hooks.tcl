# laypnr's own commands at the layout stages; the flow calls layout_hook with
# the name of the point that it has reached
proc layout_hook {point} {
  set layout_dir $::env(LAYOUT_DIR)
  switch $point {
    resize {
      # setup repair also closes the ends that can meet when the worst cannot
      set_effort high
      set_opt_config -close_reachable 1
    }
    resized {
      report_failing_paths -format tsv -max_count 300 -file $layout_dir/5_resize_failing.tsv
    }
  }
}
