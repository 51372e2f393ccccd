#!/usr/bin/env bash
# ============================================================================
# scan_shift_sim.sh : scan shift simulation of the stitched layout netlist
# ============================================================================
# Usage: DEF=LAYOUT LEFS="TECH CELLS.." PLATFORM_DIR=KIT SPARE_PREFIX=NAME \
#        scripts/scan_shift_sim.sh [WORK_DIR]
set -u
cd "$(dirname "$0")/.."

work=${1:-build/ntd/scan_sim}
mkdir -p "$work"

fail_setup() {
  echo "FAIL setup: $1"
  echo "0 passed, 1 failed"
  exit 1
}

for name in DEF LEFS PLATFORM_DIR SPARE_PREFIX; do
  [ -n "${!name:-}" ] || fail_setup "environment variable $name is not set"
done
[ -f "$DEF" ] || fail_setup "$DEF is missing"

# ----------------------------------------------------------------------------
# Chains and netlist from the layout
# ----------------------------------------------------------------------------
# Each chain is followed from scan_in[i] through scan inputs, buffers and
# inverters to scan_out[i]. Its length and polarity become the bench's
# expectation, and the netlist is written without physical-only cells.
cat > "$work/trace.tcl" <<'TCL'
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

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set work  $::env(WORK)

proc is_scan_flop {master} {
  expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Buffers and inverters that may sit between two stages
proc stage_kind {master} {
  set name [$master getName]
  if {[regexp {^(INV|CKINV)} $name]} {
    return invert
  }
  if {[regexp {^(BUF|HB)} $name]} {
    return buffer
  }
  return other
}

# Scan inputs and scan output ports that a net reaches through buffers and
# inverters, each with the inversions on the way
proc reached {start polarity} {
  set found {}
  set queue [list [list $start $polarity]]
  set seen  [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net polarity
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1

    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend found [list port [$bterm getName] $polarity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[is_scan_flop $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst $polarity]
        }
        continue
      }
      set kind [stage_kind $master]
      set out  [output_iterm $inst]
      if {$kind ne "other" && $out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend queue [list [$out getNet] [expr {$kind eq "invert" ? !$polarity : $polarity}]]
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Scan flip-flops and chain ports
# ----------------------------------------------------------------------------
# Spare flip-flops have their scan pins tied and are counted apart.
set scan_flops  0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![is_scan_flop [$inst getMaster]]} continue
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
verdict chains/ports [expr {$chains > 0 && $scan_flops > 0}] \
  "$chains scan inputs, $scan_flops scan flip-flops"

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set on_chains 0
set visited   [dict create]
set expect    [open $work/chains.txt w]

for {set chain 0} {$chain < $chains} {incr chain} {
  set net      [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set polarity 0
  set length   0
  set problem  ""

  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem "stage $length drives no net"
      break
    }
    set found [reached $net $polarity]
    set flops [lsearch -all -inline -index 0 $found flop]
    set ports [lsearch -all -inline -index 0 $found port]

    if {[llength $flops] == 1 && [llength $ports] == 0} {
      lassign [lindex $flops 0] kind inst polarity
      if {[dict exists $visited [$inst getName]]} {
        set problem "[$inst getName] is on a chain twice"
        break
      }
      dict set visited [$inst getName] 1
      incr length
      set out [output_iterm $inst]
      if {[[$out getMTerm] getName] eq "QN"} {
        set polarity [expr {!$polarity}]
      }
      set net [$out getNet]
    } elseif {[llength $flops] == 0 && [llength $ports] == 1 \
                && [lindex $ports 0 1] eq "scan_out\[$chain\]"} {
      set polarity [lindex $ports 0 2]
      break
    } else {
      set problem "after stage $length it reaches [llength $flops] scan inputs and [llength $ports] scan outputs [lmap port $ports {lindex $port 1}]"
    }
  }

  if {$problem eq ""} {
    puts $expect "$chain $length $polarity"
    incr on_chains $length
  }
  verdict chain/$chain [expr {$problem eq ""}] \
    [expr {$problem eq "" ? "$length scan flip-flops, [expr {$polarity ? {inverted} : {not inverted}}] at scan_out" : $problem}]
}
close $expect

verdict chains/cover [expr {$on_chains == $scan_flops}] \
  "$on_chains of $scan_flops scan flip-flops on chains, $spare_flops spare flip-flops apart"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Taps, fill and decap cells have no signal pins and no model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set mterm
    }]
    if {[llength $signals] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $work/netlist.v

puts "$passed passed, $failed failed"
exit [expr {$failed > 0 ? 1 : 0}]
TCL

WORK=$work openroad -no_splash -threads 1 -exit "$work/trace.tcl" > "$work/trace.log" 2>&1
trace_status=$?
grep -E '^(PASS|FAIL) ' "$work/trace.log"
passed=$(grep -c '^PASS ' "$work/trace.log")
failed=$(grep -c '^FAIL ' "$work/trace.log")
if [ $trace_status -ne 0 ] && [ $failed -eq 0 ]; then
  echo "FAIL trace: the layout could not be read, see $work/trace.log"
  failed=$((failed + 1))
fi

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit models the RVT cells only, and the other thresholds have the same
# functions, so renamed copies stand in for them. Flip-flop outputs get
# 10 ps of delay, because with zero delays a flip-flop behind a deeper clock
# branch would sample its neighbour's new value.
models=$work/models
mkdir -p "$models"
for file in "$PLATFORM_DIR"/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do
  base=$(basename "$file" .v)
  sed -e 's/^\([[:space:]]*\)buf (\(QN\|Q\), /\1buf #0.01 (\2, /' "$file" > "$models/$base.v"
  for flavour in L SL; do
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      "$models/$base.v" > "$models/${base}_$flavour.v"
  done
done

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
chains=$(wc -l < "$work/chains.txt" 2>/dev/null || echo 0)
if [ $failed -gt 0 ] || [ "$chains" -eq 0 ]; then
  echo "FAIL shift: not simulated, since the chains could not be traced"
  failed=$((failed + 1))
else
  {
    ls "$models"/*.v
    ls tb/macros/*.sv
    echo "$work/netlist.v"
    echo tb/scan/ntd_scan_tb.sv
  } > "$work/files.f"

  plusargs=$(awk '{ printf "+length%d=%d +invert%d=%d ", $1, $2, $1, $3 }' "$work/chains.txt")
  tools/simulate_netlist.sh "$work/files.f" ntd_scan_tb "$work/cache" $plusargs > "$work/shift.log" 2>&1
  status=$?

  grep -E '^(PASS|FAIL) ' "$work/shift.log"
  passed=$((passed + $(grep -c '^PASS ' "$work/shift.log")))
  failed=$((failed + $(grep -c '^FAIL ' "$work/shift.log")))
  if [ $status -ne 0 ] || ! grep -q -E '^[0-9]+ passed, [0-9]+ failed$' "$work/shift.log"; then
    echo "FAIL shift: simulation ended with status $status, see $work/shift.log"
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
