# cells added since the grid was built join the supplies; global_connect
# passes over dont_touch cells, so their mark is lifted around it
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
