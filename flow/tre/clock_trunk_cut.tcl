# Partition clock pins off the build

# Take the partitions' clk pins off the clock net, so that the builder
# balances the top's registers alone and does not wait for the latest
# register inside a partition. Their own feed follows the build.
set block [ord::get_db_block]
set partition_clock_pins {}
foreach name $clock_partitions {
  set iterm [[$block findInst $name] findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "$name/clk has no net" }
  lappend partition_clock_pins [list $name [$net getName]]
  $iterm disconnect
}
flow_note "took [llength $partition_clock_pins] partition clock pins off the tree"
