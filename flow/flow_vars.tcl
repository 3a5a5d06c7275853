# ---------------------------------------------------------------------------
# flow_vars.tcl  Flow settings from the ORFS vars.tcl
# ---------------------------------------------------------------------------

# The generated file holds lines that Tcl cannot evaluate, so only the
# settings named are taken, with their references to other settings.
proc read_flow_vars { path names } {
  set source [open $path]
  foreach line [split [read $source] "\n"] {
    if { [regexp {^set env\((\w+)\) "(.*)"$} $line -> name value] && $name in $names } {
      set ::env($name) [subst -nocommands $value]
    }
  }
  close $source
}
