# laypnr's own commands at the layout stages; the flow calls layout_hook with
# the name of the point that it has reached
proc layout_hook {point} {
  set layout_dir $::env(LAYOUT_DIR)
  switch $point {
    resized {
      report_failing_paths -format tsv -max_count 300 -file $layout_dir/5_resize_failing.tsv
    }
  }
}
