# larger cells of a master's own function and threshold flavour, smallest first, leaving out the cells that the flow
# does not use
proc larger_masters {master} {
  global dont_use
  if {![regexp {^([A-Za-z0-9]+?)x([0-9p]+f?)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base drive flavour]} {
    return {}
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set found {}
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      set name [$candidate getName]
      if {![regexp "^${base}x\[0-9p\]+f?_ASAP7_75t_${flavour}\$" $name]} continue
      if {[$candidate getWidth] <= [$master getWidth]} continue
      if {[lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $pins} continue
      set barred 0
      foreach pattern $dont_use {
        if {$pattern ne "SDF*" && [string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred} {
        lappend found [list [$candidate getWidth] $name]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}
