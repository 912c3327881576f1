#!/bin/sh
# Usage: scripts/power_groups.tcl DATABASE OUTPUT.tsv \
exec env POWER_DB="$1" POWER_OUT="$2" openroad -no_init -exit "$0"

# Every cell of the clock networks by kind, and every register with the clock gate above it,
# for the power tables of scripts/power_table.py.
proc fail {message} {
  puts "power groups: $message"
  exit 1
}
foreach name {POWER_DB POWER_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
read_db $::env(POWER_DB)
set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# WALK FROM EACH CLOCK PORT
# A cell is a clock cell when it passes the clock on. Registers and macros end the walk.
set kinds {}
set gate_of {}
set clock_of {}
foreach port {clk reg_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "no port $port"
  }
  set front [list [list [$bterm getNet] ""]]
  while {[llength $front]} {
    set front [lassign $front item]
    lassign $item net gate
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[dict exists $kinds $name]} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        dict set kinds $name sram
        dict set gate_of $name $gate
        dict set clock_of $name $port
        continue
      }
      # A clock gate holds a latch, so it is found before the registers.
      set next [output_net $inst]
      if {$master eq "sg13g2_slgcp_1"} {
        dict set kinds $name gate
        dict set gate_of $name $gate
        dict set clock_of $name $port
        lappend front [list $next $name]
        continue
      }
      if {[[$inst getMaster] isSequential] || $next eq ""} {
        dict set kinds $name register
        dict set gate_of $name $gate
        dict set clock_of $name $port
        continue
      }
      dict set kinds $name buffer
      dict set gate_of $name $gate
      dict set clock_of $name $port
      lappend front [list $next $gate]
    }
  }
}

# BUFFER KINDS
# Balancing delay cells and the trunk (with its taps, gate feeds and fanout splits) by their
# names from the clock stage, and among them the SRAM taps by their loads. Of the tree
# builder's buffers, those that drive only registers are leaves and the rest branches.
dict for {name kind} $kinds {
  if {$kind ne "buffer"} {
    continue
  }
  set inst [$block findInst $name]
  set loads [lmap iterm [[output_net $inst] getITerms] {
    if {[$iterm isOutputSignal]} continue
    dict get $kinds [[$iterm getInst] getName]
  }]
  if {[string match core_clk_delay_* $name]} {
    set kind delay
  } elseif {"sram" in $loads} {
    set kind sram_tap
  } elseif {[string match core_clk_tree_* $name]} {
    set kind trunk
  } elseif {[llength [lsearch -all -inline -not -exact $loads register]] == 0} {
    set kind leaf
  } else {
    set kind branch
  }
  dict set kinds $name $kind
}

set out [open $::env(POWER_OUT) w]
puts $out "instance\tclock\tkind\tgate"
dict for {name kind} $kinds {
  puts $out "$name\t[dict get $clock_of $name]\t$kind\t[dict get $gate_of $name]"
}
close $out
puts "power groups: [dict size $kinds] clock cells, registers and macros"
