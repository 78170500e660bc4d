source flow/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

read_views
read_db $::env(ECO_START_DB)
set_mode func
set ::clock_tree_built 1
read_constraints
set_wire_values
read_spef $::env(ECO_START_SPEF)

# the base's paths through the nets that a metal-only edit joins, on the
# base's extracted wires, to set beside the edited layout's
set block [ord::get_db_block]
set joined {}
set handle [open $::env(ECO_EDIT)]
foreach word [regexp -all -inline {\S+} [read $handle]] {
  if {[regexp {^(?:\w+=)?([^=/#]+)/(\w+)$} $word -> cell pin] && ![string match spare_c* $cell]} {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      error "no cell $cell in the base"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend joined [get_nets [$net getName]]
    }
  }
}
close $handle
if {$joined eq {}} {
  error "the edit joins no net of the base"
}
file delete $reports/eco_paths_before.txt
foreach scene {slow fast} {
  set delay [expr {$scene eq "slow" ? "max" : "min"}]
  tee -append -file $reports/eco_paths_before.txt \
    [list report_checks -corner $scene -path_delay $delay -through $joined -group_path_count 30 -format end]
}
