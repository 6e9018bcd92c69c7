# ORFS synthesis of the tile, with a delay margin for the ABC mapper

# ORFS hands ABC_CLOCK_PERIOD_IN_PS to ABC as -D, which only Yosys's built-in scripts read, so its speed
# script maps every path against the best delay that the mapper (&nf) finds for the slowest one. That
# best delay drifts over the script's five rounds and can settle a unit or two apart after a small RTL
# change, and the area of every column follows it. Each &nf here gets -R, the margin over that best
# delay in percent, from the block's settings.
set file [open $::env(SCRIPTS_DIR)/abc_speed.script]
set abc_script [read $file]
close $file
set abc_file $::env(OBJECTS_DIR)/abc_speed_relaxed.script
set file [open $abc_file w]
set count [regsub -all -line {^&nf$} $abc_script "\\&nf -R $::env(TILE_ABC_RELAX)" abc_script]
if {$count == 0} {
  error "ORFS abc_speed.script has no line '&nf' to give the margin to"
}
puts -nonewline $file $abc_script
close $file

# ORFS's script runs unchanged except that its abc command gets a second -script, which takes precedence
set file [open $::env(SCRIPTS_DIR)/synth.tcl]
set orfs_script [read $file]
close $file
set abc_call {log_cmd abc {*}$abc_args}
if {[string first $abc_call $orfs_script] < 0} {
  error "ORFS synth.tcl no longer calls '$abc_call'"
}
eval [string map [list $abc_call "$abc_call -script $abc_file"] $orfs_script]
