# Hand-off views in a plain timer

set design $::env(DESIGN)
set view_dir $::env(VIEW_DIR)
set corner [string toupper $::env(VIEW_CORNER)]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the kit's cells at the corner, then the SRAMs' typical view, which
# serves every corner. At FF the kit has two SIMPLE RVT files, and only
# the earlier one, of the other groups' release, is read, as sign-off
# reads it. The sequential cells come from the copies without the clock
# gates' conditional fall arc.
foreach tag {R L SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set folder [expr {$group eq "SEQ" ? $::env(HANDOFF_LIBERTY_DIR) : $library_dir}]
    set files [lsort [glob $folder/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_*.lib*]]
    read_liberty [lindex $files 0]
  }
}
foreach master {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_liberty $library_dir/$master.lib
}

# Read the partitions' views at the same corner
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty [regsub {_ss\.lib$} $lib "_[string tolower $corner].lib"]
  }
}

# Read the physical views too where the timer keeps a layout database. The
# helper then knows the SRAMs and partitions as macros and leaves their
# clock pins out of the mean register arrival, as sign-off does.
if {[info commands read_lef] ne ""} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach tag {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
    read_lef $lef_dir/$master.lef
  }
  if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
  }
}

read_verilog $view_dir/$design.v
link_design $design
read_spef $::env(HANDOFF_SPEF)
puts "handoff: read $view_dir/$design.v and [file tail $::env(HANDOFF_SPEF)] at $corner"
