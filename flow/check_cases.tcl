source flow/settings.tcl
set build $::env(BUILD_DIR)

read_views
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc memory_named {pattern} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no memory matches $pattern"
}

# each case breaks one rule of the checks
switch $::env(CHECK_CASE) {
  memory_overlap {
    set first [memory_named *kernel*0*]
    set second [memory_named *kernel*1*]
    $second setPlacementStatus PLACED
    $second setLocation {*}[$first getLocation]
    $second setPlacementStatus FIRM
  }
  memory_turned {
    set strip [memory_named *level0*]
    $strip setPlacementStatus PLACED
    $strip setOrient MX
    $strip setPlacementStatus FIRM
  }
  supply_open {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER"} {
          $iterm disconnect
          break
        }
      }
      break
    }
  }
  default {
    error "no check case $::env(CHECK_CASE)"
  }
}

write_db $::env(CASE_DB)
