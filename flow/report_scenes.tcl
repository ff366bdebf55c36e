# worst setup and hold in each scene (corner) that the session has loaded,
# for the stage records
proc report_grt_timing {stage} {
  foreach scene [get_scenes] {
    puts [format "%s, %s: setup %.3f ns, hold %.3f ns" $stage $scene \
      [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
}
