# the kept registers lose dont_touch again, since it would stop the tree builder
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  foreach pattern $::env(KEPT_REGISTERS) {
    if {[string match $pattern $name] && [$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      incr released
    }
  }
}
puts "kept registers released: $released"
