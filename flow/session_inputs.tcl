# Inputs of a standalone OpenROAD session, from its environment. A missing
# setting or file stops the session with the script's name.
proc fail {message} {
  puts "$::session: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return [string trim $::env($name)]
}

proc input {name} {
  set path [setting $name]
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$name: $path is missing or empty"
  }
  return $path
}

proc read_libraries {} {
  foreach lib [setting SGM_LIBS] {
    if {![file isfile $lib]} {
      fail "Liberty file $lib is missing"
    }
    read_liberty $lib
  }
}
