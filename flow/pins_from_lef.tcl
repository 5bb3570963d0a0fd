# Pins from an earlier release's abstract

# Place every pin exactly where the abstract has it, so that the layout is a
# drop-in for that release. Pins placed here are fixed, and the pin placer
# leaves them alone.
set file [open $::env(PIN_LEF)]
set lef [read $file]
close $file
set block [ord::get_db_block]
set placed 0
foreach {match name body} [regexp -all -inline {\n  PIN (\S+)\n(.*?)\n  END \1} $lef] {
  if {[regexp {USE (POWER|GROUND) ;} $body]} continue
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 981 "pin $name of $::env(PIN_LEF) is no port of the design"
  }
  if {![regexp {LAYER (\S+) ;\s+RECT (\S+) (\S+) (\S+) (\S+) ;} $body -> layer x1 y1 x2 y2]} {
    utl::error FLW 982 "pin $name of $::env(PIN_LEF) has no shape"
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  incr placed
}

# Leave no port of the design without its pin
set ports 0
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND}} { incr ports }
}
if {$placed != $ports} {
  utl::error FLW 983 "$::env(PIN_LEF) places $placed pins for $ports ports"
}
utl::info FLW 984 "placed $placed pins from $::env(PIN_LEF)"
