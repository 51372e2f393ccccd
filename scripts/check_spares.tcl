# ============================================================================
# check_spares.tcl : spare cell inventory, ties and reach
# ============================================================================
# Run in openroad with env DEF and PLATFORM_DIR, from the project's root.
source flow/settings.tcl

set passed 0
set failed 0

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc stop {message} {
  puts "FAIL setup: $message"
  puts "0 passed, 1 failed"
  exit 1
}

if {![info exists ::env(DEF)] || ![file exists $::env(DEF)]} {
  stop "no layout given in DEF, or it is missing"
}
read_lefs
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc plain {name} {
  string map {\\ ""} $name
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc register_region {name} {
  global spare_regions
  foreach {region patterns} $spare_regions {
    foreach pattern $patterns {
      if {[string match $pattern [plain $name]]} {
        return $region
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Spares and function cells
# ----------------------------------------------------------------------------
set kinds   [dict create]
set planned [dict create]
foreach {kind cell count} $spare_group {
  dict set kinds   $kind $cell
  dict set planned $kind $count
}
set regions [dict keys $spare_regions]
set pattern "^[string map {_ \\_} $spare_prefix]([join $regions |])_(\[0-9\]+)_([join [dict keys $kinds] |])(\[0-9\]+)\$"

set groups     [dict create]
set misnamed   {}
set spares     {}
set functional {}
set registers  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set name [$inst getName]
  if {![string match $spare_prefix* $name]} {
    lappend functional $inst
    if {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
      lappend registers $inst
    }
    continue
  }
  if {![regexp $pattern $name -> region number kind copy]} {
    lappend misnamed $name
    continue
  }
  lappend spares $inst
  dict lappend groups "$region $number" [list $kind [$master getName] $inst]
}

verdict spares/found [expr {[llength $spares] > 0 && [llength $misnamed] == 0}] \
  [string trim "[llength $spares] spare cells in [dict size $groups] groups beside [llength $functional] function cells,\
                [llength $misnamed] named outside the plan's form [lrange $misnamed 0 2]"]
if {[llength $spares] == 0} {
  puts "$passed passed, $failed failed"
  exit 1
}

# ----------------------------------------------------------------------------
# Kinds and thresholds
# ----------------------------------------------------------------------------
set incomplete {}
set wrong_cell {}
set slvt       {}
set inventory  [dict create]
dict for {key members} $groups {
  set region [lindex $key 0]
  set found  [dict create]
  foreach member $members {
    lassign $member kind cell inst
    dict incr found $kind
    dict incr inventory "$region $kind"
    if {$cell ne [dict get $kinds $kind]} {
      lappend wrong_cell "[$inst getName] ($cell)"
    }
    if {[string match *_SL $cell]} {
      lappend slvt [$inst getName]
    }
  }
  dict for {kind count} $planned {
    if {![dict exists $found $kind] || [dict get $found $kind] != $count} {
      lappend incomplete "$key $kind"
    }
  }
}
verdict spares/kinds [expr {[llength $incomplete] == 0 && [llength $wrong_cell] == 0}] \
  [string trim "[llength $incomplete] groups short of a kind, [llength $wrong_cell] cells of another master\
                [lrange [concat $incomplete $wrong_cell] 0 2]"]
verdict spares/vt [expr {[llength $slvt] == 0}] [string trim "[llength $slvt] SLVT spare cells [lrange $slvt 0 2]"]

# ----------------------------------------------------------------------------
# Inputs tied, outputs open
# ----------------------------------------------------------------------------
# An input is tied when its net is driven by a tie cell and nothing but
# spare inputs reads that net. A spare's output stays open, except for the
# tie cell that does the tying.
proc is_spare {inst} {
  string match $::spare_prefix* [$inst getName]
}

proc tie_net_ok {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
        return 0
      }
      incr drivers
    } elseif {![is_spare $inst]} {
      return 0
    }
  }
  expr {$drivers == 1}
}

set untied    {}
set connected {}
set tie_nets  [dict create]
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {![tie_net_ok $net]} {
        lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
      } else {
        dict set tie_nets [$net getName] 1
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      set others [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      if {$others > 0 && ![tie_net_ok $net]} {
        lappend connected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
verdict spares/tied [expr {[llength $untied] == 0}] \
  [string trim "[dict size $tie_nets] tie nets, [llength $untied] spare inputs on none [lrange $untied 0 2]"]
verdict spares/open [expr {[llength $connected] == 0}] \
  [string trim "[llength $connected] spare outputs that drive a net [lrange $connected 0 2]"]

# A spare flip-flop's clock, scan input and enable are inputs like any
# other, so spares/tied holds it off the chains and the clock tree.
set flops 0
foreach inst $spares {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr flops
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set unplaced {}
foreach inst $spares {
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    lappend unplaced [$inst getName]
  }
}
verdict spares/placed [expr {[llength $unplaced] == 0}] [string trim "[llength $unplaced] unplaced [lrange $unplaced 0 2]"]

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# A group stands at the mean centre of its cells. Each function cell is
# counted to the region of its nearest group, and each register must lie
# within spare_reach of some group.
set places {}
dict for {key members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign [centre [lindex $member 2]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend places [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] [lindex $key 0]]
}

proc nearest {inst} {
  lassign [centre $inst] x y
  set best ""
  foreach place $::places {
    lassign $place group_x group_y region
    set distance [expr {hypot($x - $group_x, $y - $group_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $region]
    }
  }
  return $best
}

set cells_near [dict create]
foreach inst $functional {
  dict incr cells_near [lindex [nearest $inst] 1]
}

set farthest       [dict create]
set register_count [dict create]
set far            {}
set worst    0.0
foreach inst $registers {
  set distance [lindex [nearest $inst] 0]
  set region   [register_region [$inst getName]]
  dict incr register_count $region
  if {![dict exists $farthest $region] || $distance > [dict get $farthest $region]} {
    dict set farthest $region $distance
  }
  set worst [expr {max($worst, $distance)}]
  if {$distance > $spare_reach} {
    lappend far [format "%s %.1f um" [$inst getName] $distance]
  }
}
verdict spares/reach [expr {[llength $registers] > 0 && [llength $far] == 0}] \
  [string trim [format "%d registers, farthest %.1f um from a group, limit %.1f um, %d beyond %s" \
                  [llength $registers] $worst $spare_reach [llength $far] [lrange $far 0 2]]]

# ----------------------------------------------------------------------------
# Inventory
# ----------------------------------------------------------------------------
puts ""
puts "Spare cells by kind and region"
set header [format "%-8s %-20s" kind cell]
foreach region $regions {
  append header [format " %6s" $region]
}
puts [append header [format " %6s" total]]
foreach kind [dict keys $kinds] {
  set line  [format "%-8s %-20s" $kind [dict get $kinds $kind]]
  set total 0
  foreach region $regions {
    set count [expr {[dict exists $inventory "$region $kind"] ? [dict get $inventory "$region $kind"] : 0}]
    append line [format " %6d" $count]
    incr total $count
  }
  puts [append line [format " %6d" $total]]
}
puts ""
puts [format "%-8s %7s %10s %10s %7s %12s %14s" region groups registers "cells near" "spares" "spare share" "farthest (um)"]
set group_size [tcl::mathop::+ {*}[dict values $planned]]
foreach region $regions {
  set count 0
  dict for {key -} $groups {
    if {[lindex $key 0] eq $region} {
      incr count
    }
  }
  set near   [expr {[dict exists $cells_near $region] ? [dict get $cells_near $region] : 0}]
  set served [expr {[dict exists $register_count $region] ? [dict get $register_count $region] : 0}]
  set reach  [expr {[dict exists $farthest $region] ? [dict get $farthest $region] : 0.0}]
  puts [format "%-8s %7d %10d %10d %7d %11.2f%% %14.1f" $region $count $served $near [expr {$count * $group_size}] \
          [expr {$near > 0 ? 100.0 * $count * $group_size / $near : 0.0}] $reach]
}
puts "$flops spare flip-flops, counted apart from the scan chains"
puts ""

puts "$passed passed, $failed failed"
exit [expr {$failed > 0 ? 1 : 0}]
