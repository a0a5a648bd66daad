# =============================================================================
# power_windows.tcl    Power at SS from a window's net activity
# =============================================================================

proc stop {message} {
  puts "power_windows: $message"
  exit 1
}

proc readable {path} {
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
    stop "cannot read $path"
  }
  return $path
}

set netlist  [readable $::env(LL_POWER_NETLIST)]
set spef     [readable $::env(LL_POWER_SPEF)]
set sdc      [readable $::env(LL_POWER_SDC)]
set activity [readable $::env(LL_POWER_ACTIVITY)]
set out      $::env(LL_POWER_OUT)
set root     $::env(LL_PORT_ROOT)

if {[catch {

# -----------------------------------------------------------------------------
# Libraries of the netlist's threshold voltages
# -----------------------------------------------------------------------------

set file [open $netlist]
set text [read $file]
close $file
set vts [lsort -unique [regexp -all -inline {_ASAP7_75t_(?:SL|L|R)\M} $text]]
unset text

set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach suffix $vts {
  set vt [string map {_ASAP7_75t_ {}} $suffix]VT
  foreach file [glob -nocomplain $lib/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $file
  }
}
read_liberty [readable $lib/fakeregfile_128x64.lib]
puts "threshold voltages: [string map {_ASAP7_75t_ {}} $vts]"

# -----------------------------------------------------------------------------
# Netlist, mode and wires
# -----------------------------------------------------------------------------

read_verilog $netlist
link_design $::env(LL_POWER_TOP)

# The timer links a cell that no library holds as an empty box, which has
# no power
set boxes {}
foreach instance [get_cells *] {
  if {![llength [get_lib_cells -quiet -of_objects $instance]]} {
    lappend boxes "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if {[llength $boxes]} {
  stop "no Liberty cell for [llength $boxes] instances, first [lindex $boxes 0]"
}

# The mode files source their parts from the project's root
set ::clock_tree_built 1
set here [pwd]
cd $root
read_sdc $sdc
cd $here
set_propagated_clock [all_clocks]

# Read after the constraints, so that their loads reach the reduced wires
read_spef $spef

# -----------------------------------------------------------------------------
# Activity of the window
# -----------------------------------------------------------------------------

set_cmd_units -time ns
set file [open $activity]
set table [dict create]
while {[gets $file line] >= 0} {
  if {[llength $line] != 3} {
    stop "unparsed line in $activity: $line"
  }
  dict set table [lindex $line 0] [lrange $line 1 2]
}
close $file

foreach net [get_nets *] {
  set key [string map {\\ {}} [get_full_name $net]]
  if {![dict exists $table $key]} {
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins]} {
    lassign [dict get $table $key] density duty
    set_power_activity -pins $pins -density $density -duty $duty
  }
}
# A clock's port keeps its clock's activity, whatever is set on it
foreach port [get_ports -quiet * -filter "direction == input"] {
  set key [string map {\\ {}} [get_full_name $port]]
  if {[dict exists $table $key] && ![llength [get_property $port clocks]]} {
    lassign [dict get $table $key] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------

set pins 0
set annotated 0
set macros 0
foreach instance [get_cells *] {
  if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
    incr macros
  }
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {![llength [get_nets -quiet -of_objects $pin]]} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    }
  }
}

with_output_to_variable wires {
  report_parasitic_annotation
}
if {![regexp {Found (\d+) unannotated drivers} $wires -> wireless]} {
  stop "no count of drivers without parasitics"
}
set drivers [llength [get_pins -quiet -hierarchical * -filter "direction == output"]]
incr drivers [llength [get_ports -quiet * -filter "direction == input"]]

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

set file [open $out w]
puts $file "pins $pins $annotated"
puts $file "macros $macros"
puts $file "drivers $drivers $wireless"
close $file
report_power -digits 6 >> $out

} message]} {
  stop "timer error: $message"
}
puts "power_windows: figures in $out"
