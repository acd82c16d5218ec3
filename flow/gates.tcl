# Checks that stop a stage

# Constraints, read so that an object that matches nothing stops the stage
proc read_constraints {file} {
  with_output_to_variable messages [list read_sdc $file]
  puts -nonewline $messages
  set unmatched [lsearch -all -inline -regexp [split $messages \n] {WARNING.*(not found|empty)}]
  if {[llength $unmatched]} {
    error "[llength $unmatched] objects or lists in $file match nothing"
  }
}

# Endpoints that no constraint times. The timer's own check also lists pins reached only from
# inputs without an input delay, such as the reset synchronizers, although a set_max_delay times
# them, so a pin counts only if no late path to it is timed.
proc check_endpoints {} {
  with_output_to_variable report {check_setup -unconstrained_endpoints -verbose}
  set unconstrained {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "*unconstrained endpoint*" $line]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || ![llength [find_timing_paths -to $pin -path_delay max]]} {
      lappend unconstrained $name
    }
  }
  puts "Unconstrained endpoints: [llength $unconstrained]"
  if {[llength $unconstrained]} {
    error "unconstrained endpoints: [lrange $unconstrained 0 9]"
  }
}

# A row of the pending list, NAME:CHECK or NAME:CHECK:ITEM with * in NAME and ITEM, lets a miss
# through. The list is tb/pending unless PENDING_FILE names another. A missing list stops the
# gate: read as empty, a list that moved would pass nothing that it should, and say nothing.
proc pending {check item} {
  set file tb/pending
  if {[info exists ::env(PENDING_FILE)]} {
    set file $::env(PENDING_FILE)
  }
  if {![file exists $file]} {
    error "pending list $file not found"
  }
  set channel [open $file]
  set rows [split [read $channel] \n]
  close $channel
  foreach row $rows {
    set key [lindex [regexp -inline {^\S+} [string trim $row]] 0]
    lassign [split $key :] name row_check row_item
    if {$row_check ne $check || ![string match $name $::env(DESIGN_NAME)]} {
      continue
    }
    if {$row_item eq "" || [string match $row_item $item]} {
      puts "Allowed by $file: $row"
      return 1
    }
  }
  return 0
}
