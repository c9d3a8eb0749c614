# The spliced DEF becomes the stage's database, which the flow's final report and GDS merge take.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# DONT_TOUCH
# The flag lives only in the database. Every spare keeps it but the used ones, every tie cell and tie net too.
set used {}
set table [open $::env(ECO_TABLE)]
foreach line [split [read $table] "\n"] {
  set name [lindex [split $line "\t"] 1]
  if {[string match spare_* $name]} { dict set used $name 1 }
}
close $table
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [dict exists $used $name]} continue
  $inst setDoNotTouch 1
  incr kept
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
  }
}
puts "eco2_final: [dict size $used] spares used, $kept spare and tie cells kept dont_touch"
write_db $::env(ECO_OUT)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(ECO_OUT)/6_1_fill.sdc
