# ============================================================================
# handoff_manifest.tcl : size, hash and run of every hand-off file
# ============================================================================

set ::check_name handoff_manifest
source [file join [file dirname [info script]] check_rules.tcl]

require_settings {MANIFEST_DIR MANIFEST_RECORDS MANIFEST_FILES MANIFEST_OUT}

set folder  $::env(MANIFEST_DIR)
set records $::env(MANIFEST_RECORDS)
set names   $::env(MANIFEST_FILES)
set out     $::env(MANIFEST_OUT)

# ============================================================================
# Files and their run records
# ============================================================================

set rows {}
foreach name $names {
  set path   [file join $folder $name]
  set record [file join $records $name.run]
  if {![file isfile $path]} {
    rule "file $name" 0 "missing: $path"
    continue
  }
  if {![file readable $record]} {
    rule "record $name" 0 "no run record: $record"
    continue
  }
  set channel [open $record]
  set fields  [split [string trimright [read $channel] \n] \t]
  close $channel
  if {[llength $fields] != 6 || [lindex $fields 0] ne $name} {
    rule "record $name" 0 "malformed: $record"
    continue
  }
  lassign $fields -> stage commit corner mode detail
  if {[file mtime $record] < [file mtime $path]} {
    rule "record $name" 0 "older than the file"
    continue
  }
  set hash [lindex [exec sha256sum $path] 0]
  lappend rows [list $name [file size $path] $hash $stage $commit $corner $mode $detail]
}

# Every hand-off SDC was timed against sign-off after it was written.
if {[info exists ::env(MANIFEST_TIMING)]} {
  set checked [expr {[file exists $::env(MANIFEST_TIMING)] ? [file mtime $::env(MANIFEST_TIMING)] : -1}]
  foreach name [lsearch -all -inline -glob $names *.sdc] {
    set path [file join $folder $name]
    if {[file exists $path] && $checked < [file mtime $path]} {
      rule "timing $name" 0 "not timed against sign-off since it was written ($::env(MANIFEST_TIMING))"
    }
  }
}

# The folder holds the listed files and nothing else.
foreach path [lsort [glob -nocomplain -types f -directory $folder *]] {
  set name [file tail $path]
  if {$name ni $names && $name ne [file tail $out]} {
    rule "file $name" 0 "in $folder but not a hand-off file"
  }
}

if {$::failures} {
  verdict
}

# ============================================================================
# Manifest
# ============================================================================

set channel [open $out.new w]
puts $channel [join {file bytes sha256 stage commit corner mode note} \t]
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel
file rename -force $out.new $out

set estimates [llength [lsearch -all -glob [lmap row $rows {lindex $row 7}] estimate*]]
set sdcs      [llength [lsearch -all -glob [lmap row $rows {lindex $row 0}] *.sdc]]
note "[llength $rows] files in [file tail $out], $estimates marked as estimates, $sdcs SDC files timed against sign-off"
verdict
