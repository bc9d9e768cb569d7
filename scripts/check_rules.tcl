# ============================================================================
# check_rules.tcl : pass and fail lines of the project's checks
# ============================================================================

# Each check sets ::check_name, which heads its notes and its verdict.

set ::failures 0

proc rule {name ok detail} {
  puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc give_up {name detail} {
  rule $name 0 $detail
  puts "$::check_name: stopped, $::failures rule(s) failed"
  exit 1
}

proc note {text} {
  puts "$::check_name: $text"
}

# Environment variables that must be set
proc require_settings {names} {
  foreach name $names {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      give_up "input $name" "not set"
    }
  }
}

# Environment variables that name readable files, each a list of one or more
proc require_files {names} {
  require_settings $names
  foreach name $names {
    foreach path $::env($name) {
      if {![file readable $path]} {
        give_up "input $name" "missing or unreadable: $path"
      }
    }
  }
}

proc verdict {} {
  if {$::failures} {
    puts "$::check_name: $::failures rule(s) failed"
    exit 1
  }
  puts "$::check_name: all rules pass"
}
