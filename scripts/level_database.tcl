# LEVEL DATABASE
# The latest stage of the level whose database is no older than the stage before it, so
# that a stale later stage is passed over, or the database that MEASURE_DB names. The
# top's last stage is its timing ECO, whose database the GDS is made from. Stages before
# the clock tree have ideal clocks and no hold repair, and only routed stages are
# extracted.
set stages {5_place 6_cts 7_route 8_final 9_eco}
if {[info exists ::env(MEASURE_DB)] && $::env(MEASURE_DB) ne ""} {
  set database $::env(MEASURE_DB)
} else {
  set database ""
  foreach stage $stages {
    set file $::env(RESULTS)/$stage.odb
    if {[file exists $file] && ($database eq "" || [file mtime $file] >= [file mtime $database])} {
      set database $file
    }
  }
}
set stage [file rootname [file tail $database]]
if {![file exists $database] || $stage ni $stages} {
  puts "FAIL $::env(DESIGN): no database of the stages $stages in $::env(RESULTS) (given '$database')"
  exit 1
}
read_db $database
set routed [expr {$stage in {9_eco 8_final 7_route}}]
set clock_tree [expr {$stage ne "5_place"}]
