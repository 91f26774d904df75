proc module_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^g_engine\[\d+\]\.u_engine/g_lane\[\d+\]\.u_add_step/} $name]} {
    return "engine add-step lanes"
  }
  if {[regexp {^g_engine\[\d+\]\.u_engine/} $name]} {
    return "engine rows, message and control"
  }
  if {[regexp {^(u_[a-z_]+)/} $name -> module]} {
    return $module
  }
  if {[regexp {^(hold|clkbuf|clkload|cts|delay)} $name]} {
    return "clock and hold buffers"
  }
  return "other top-level cells"
}
