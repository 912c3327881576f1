source flow/lib/platform.tcl

# The layer values are fitted on the routed stage and its nominal extraction unless
# FIT_RC_STAGE names another stage.
set stage route
if {[info exists ::env(FIT_RC_STAGE)]} {
  set stage $::env(FIT_RC_STAGE)
}
set run $::env(BLOCK_BUILD)
if {[info exists ::env(FIT_RC_RUN)]} {
  set run $::env(FIT_RC_RUN)
}
set output flow/lib/layer_rc.tcl
if {[info exists ::env(FIT_RC_OUTPUT)]} {
  set output $::env(FIT_RC_OUTPUT)
}
read_db $::env(BLOCK_BUILD)/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The router reaches the Metal1 pins by vias alone, so Metal1 carries no wire to fit and
# keeps the platform's values.
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set vias {Via1 Via2 Via3 Via4}

# ROUTED WIRE BY LAYER
# Wire length is taken between the points of each path on one layer, and every via
# (a generated one too) counts once at its cut layer, whatever its number of cuts.
proc via_cut_layer {via} {
  return [[[$via getBottomLayer] getUpperLayer] getName]
}

set decoder [odb::dbWireDecoder]
proc routed_wire {decoder wire} {
  set usage {}
  $decoder begin $wire
  set previous {}
  set layer {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        set previous {}
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [$decoder getPoint]
        if {[llength $previous]} {
          set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
          dict incr usage $layer $length
        }
        set previous [lrange $point 0 1]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        dict incr usage [via_cut_layer [$decoder getTechVia]]
        set layer [[$decoder getLayer] getName]
      } \
      $odb::dbWireDecoder_VIA {
        dict incr usage [via_cut_layer [$decoder getVia]]
        set layer [[$decoder getLayer] getName]
      }
  }
  return $usage
}

set routed {}
set kinds {}
foreach net [$block getNets] {
  set kind [$net getSigType]
  if {$kind ni {SIGNAL CLOCK} || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set usage {}
  dict for {layer length} [routed_wire $decoder [$net getWire]] {
    if {$layer in $vias} {
      dict set usage $layer $length
    } else {
      dict set usage $layer [expr {double($length) / $dbu}]
    }
  }
  set name [string map {\\ {}} [$net getName]]
  dict set routed $name $usage
  dict set kinds $name $kind
}
puts "fit: [dict size $routed] routed signal and clock nets in $stage.odb"

# EXTRACTED NET RC
# Names are matched without their escapes, since the database and the SPEF escape
# different characters. The extraction writes no pin capacitance, so a net's total is its
# wire and coupling capacitance. The resistance of a net is the sum of its resistors, which
# is what the estimate builds from its segments and vias.
set spef_file $::env(BLOCK_BUILD)/$stage.spef
set handle [open $spef_file r]
set names {}
set extracted {}
set cap_unit 1.0
set res_unit 1.0
set section {}
while {[gets $handle line] >= 0} {
  if {[string index $line 0] eq "*"} {
    set fields [regexp -inline -all {\S+} $line]
    switch -- [lindex $fields 0] {
      *DESIGN_FLOW {
        if {![string match {*PIN_CAP NONE*} $line]} {
          error "fit: $spef_file counts pin capacitance in its nets"
        }
      }
      *C_UNIT {
        set cap_unit [expr {[lindex $fields 1] * ([lindex $fields 2] eq "FF" ? 1e-3 : 1.0)}]
      }
      *R_UNIT {
        set res_unit [expr {[lindex $fields 1] * ([lindex $fields 2] eq "KOHM" ? 1e3 : 1.0)}]
      }
      *NAME_MAP - *PORTS {
        set section [lindex $fields 0]
      }
      *D_NET {
        set name [lindex $fields 1]
        if {[dict exists $names $name]} {
          set name [dict get $names $name]
        }
        set name [string map {\\ {}} $name]
        set capacitance [expr {[lindex $fields 2] * $cap_unit}]
        set resistance 0.0
        set section {}
      }
      *RES {
        set section *RES
      }
      *END {
        dict set extracted $name [list $capacitance $resistance]
        set section {}
      }
      default {
        if {$section eq "*NAME_MAP"} {
          dict set names [lindex $fields 0] [lindex $fields 1]
        }
      }
    }
  } elseif {$section eq "*RES"} {
    set fields [regexp -inline -all {\S+} $line]
    if {[llength $fields] >= 4} {
      set resistance [expr {$resistance + [lindex $fields 3] * $res_unit}]
    }
  }
}
close $handle
puts "fit: [dict size $extracted] nets in [file tail $spef_file]"

# LEAST SQUARES
# Normal equations, solved by Gaussian elimination. A term that comes out negative is
# dropped and the rest fitted again, since a layer that a few nets touch can otherwise
# take a value of the wrong sign.
proc solve {matrix vector} {
  set size [llength $vector]
  for {set column 0} {$column < $size} {incr column} {
    set pivot $column
    for {set row [expr {$column + 1}]} {$row < $size} {incr row} {
      if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} {
        set pivot $row
      }
    }
    if {abs([lindex $matrix $pivot $column]) < 1e-30} {
      error "fit: singular normal equations at column $column"
    }
    set swap [lindex $matrix $column]
    lset matrix $column [lindex $matrix $pivot]
    lset matrix $pivot $swap
    set swap [lindex $vector $column]
    lset vector $column [lindex $vector $pivot]
    lset vector $pivot $swap
    for {set row [expr {$column + 1}]} {$row < $size} {incr row} {
      set factor [expr {[lindex $matrix $row $column] / [lindex $matrix $column $column]}]
      for {set k $column} {$k < $size} {incr k} {
        lset matrix $row $k [expr {[lindex $matrix $row $k] - $factor * [lindex $matrix $column $k]}]
      }
      lset vector $row [expr {[lindex $vector $row] - $factor * [lindex $vector $column]}]
    }
  }
  set result [lrepeat $size 0.0]
  for {set row [expr {$size - 1}]} {$row >= 0} {incr row -1} {
    set sum [lindex $vector $row]
    for {set k [expr {$row + 1}]} {$k < $size} {incr k} {
      set sum [expr {$sum - [lindex $matrix $row $k] * [lindex $result $k]}]
    }
    lset result $row [expr {$sum / [lindex $matrix $row $row]}]
  }
  return $result
}

# Samples are {target {term amount ...}}. The fit returns a value for every term, and zero
# for a term that no sample uses.
proc fit_terms {samples terms} {
  set used {}
  foreach sample $samples {
    dict for {term amount} [lindex $sample 1] {
      if {$amount > 0} {
        dict set used $term 1
      }
    }
  }
  set active {}
  foreach term $terms {
    if {[dict exists $used $term]} {
      lappend active $term
    }
  }
  while {1} {
    set size [llength $active]
    set matrix [lrepeat $size [lrepeat $size 0.0]]
    set vector [lrepeat $size 0.0]
    foreach sample $samples {
      lassign $sample target amounts
      set row {}
      foreach term $active {
        lappend row [expr {[dict exists $amounts $term] ? double([dict get $amounts $term]) : 0.0}]
      }
      for {set i 0} {$i < $size} {incr i} {
        set a [lindex $row $i]
        if {$a == 0.0} {
          continue
        }
        lset vector $i [expr {[lindex $vector $i] + $a * $target}]
        for {set j 0} {$j < $size} {incr j} {
          lset matrix $i $j [expr {[lindex $matrix $i $j] + $a * [lindex $row $j]}]
        }
      }
    }
    set values [solve $matrix $vector]
    set negative {}
    foreach term $active value $values {
      if {$value < 0} {
        lappend negative $term
      }
    }
    if {![llength $negative]} {
      break
    }
    puts "fit: [join $negative {, }] fitted below zero, dropped"
    set kept {}
    foreach term $active {
      if {$term ni $negative} {
        lappend kept $term
      }
    }
    set active $kept
  }
  set fitted {}
  foreach term $terms {
    dict set fitted $term 0.0
  }
  foreach term $active value $values {
    dict set fitted $term $value
  }
  return $fitted
}

set cap_samples {}
set res_samples {}
set missing 0
dict for {name usage} $routed {
  if {![dict exists $extracted $name]} {
    incr missing
    continue
  }
  lassign [dict get $extracted $name] capacitance resistance
  lappend cap_samples [list $capacitance $usage]
  lappend res_samples [list $resistance $usage]
}
if {$missing} {
  puts "fit: $missing routed nets not in the extraction, left out"
}
set capacitance [fit_terms $cap_samples $layers]
set resistance [fit_terms $res_samples [concat $layers $vias]]

# PLATFORM VALUES
set platform {}
set handle [open $::env(PLATFORM_DIR)/setRC.tcl r]
foreach line [split [read $handle] \n] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> term res cap]} {
    dict set platform $term [list $res $cap]
  } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> term res]} {
    dict set platform $term [list $res]
  }
}
close $handle
foreach term [concat $layers $vias] {
  if {![dict exists $platform $term]} {
    error "fit: no platform value for $term in setRC.tcl"
  }
}

# Routed length and vias by wire type
set totals {}
dict for {name usage} $routed {
  set kind [dict get $kinds $name]
  dict for {term amount} $usage {
    if {![dict exists $totals $kind $term]} {
      dict set totals $kind $term 0
    }
    dict set totals $kind $term [expr {[dict get $totals $kind $term] + $amount}]
  }
}

# QUALITY OF THE FIT
# Relative error of each net's wire capacitance and resistance, for nets of 20 um or more.
proc net_error {samples values} {
  set count 0
  set sum 0.0
  set worst 0.0
  foreach sample $samples {
    lassign $sample target amounts
    set estimate 0.0
    set wire 0.0
    dict for {term amount} $amounts {
      if {[dict exists $values $term]} {
        set estimate [expr {$estimate + [dict get $values $term] * $amount}]
      }
      if {[string match Metal* $term]} {
        set wire [expr {$wire + $amount}]
      }
    }
    if {$wire < 20.0 || $target <= 0} {
      continue
    }
    set error [expr {($estimate - $target) / $target}]
    set sum [expr {$sum + $error * $error}]
    set worst [expr {max($worst, abs($error))}]
    incr count
  }
  return [format "rms %.1f%%, worst %.0f%% over %d nets" [expr {100 * sqrt($sum / $count)}] [expr {100 * $worst}] $count]
}

# SPEF units are pF and ohm, and the layer values are pF and kohm per um.
set platform_cap {}
set platform_res {}
foreach term [concat $layers $vias] {
  set values [dict get $platform $term]
  dict set platform_res $term [expr {1e3 * [lindex $values 0]}]
  if {$term in $layers} {
    dict set platform_cap $term [lindex $values 1]
  }
}
puts "fit: capacitance, platform [net_error $cap_samples $platform_cap], fitted [net_error $cap_samples $capacitance]"
puts "fit: resistance, platform [net_error $res_samples $platform_res], fitted [net_error $res_samples $resistance]"

puts [format "%-8s %12s %12s %12s %12s %12s" layer "um or vias" "R platform" "R fitted" "C platform" "C fitted"]
foreach term [concat $layers $vias] {
  set wire 0
  foreach kind {SIGNAL CLOCK} {
    if {[dict exists $totals $kind $term]} {
      set wire [expr {$wire + [dict get $totals $kind $term]}]
    }
  }
  set values [dict get $platform $term]
  if {$term in $layers} {
    puts [format "%-8s %12.0f %12.4e %12.4e %12.4e %12.4e" $term $wire [lindex $values 0] [expr {1e-3 * [dict get $resistance $term]}] [lindex $values 1] [dict get $capacitance $term]]
  } else {
    puts [format "%-8s %12d %12.4e %12.4e" $term $wire [lindex $values 0] [expr {1e-3 * [dict get $resistance $term]}]]
  }
}

# LAYER VALUES
# The corners take the extraction's spread of capacitance (slow 1.12, fast 0.88), and the
# resistance is nominal at both, as in the corner SPEF files. A layer or via that carries
# too little to fit keeps the platform's value.
set values {}
foreach term [concat $layers $vias] {
  set fallback [dict get $platform $term]
  set res [expr {1e-3 * [dict get $resistance $term]}]
  if {$res <= 0} {
    set res [lindex $fallback 0]
  }
  dict set values $term resistance $res
  if {$term in $layers} {
    set cap [dict get $capacitance $term]
    if {$cap <= 0} {
      set cap [lindex $fallback 1]
    }
    dict set values $term capacitance $cap
  }
}

# The Steiner estimate has no layers and no vias, so each wire type gets the mean of the
# layers weighted by its own routed length, with its vias spread over that length.
proc mean_wire_rc {values usage} {
  set length 0.0
  set res 0.0
  set cap 0.0
  dict for {term amount} $usage {
    if {![dict exists $values $term]} {
      continue
    }
    set res [expr {$res + [dict get $values $term resistance] * $amount}]
    if {[dict exists $values $term capacitance]} {
      set cap [expr {$cap + [dict get $values $term capacitance] * $amount}]
      set length [expr {$length + $amount}]
    }
  }
  return [list [expr {$res / $length}] [expr {$cap / $length}]]
}

set handle [open $output.partial w]
puts $handle "# Generated by flow/lib/fit_rc.tcl from $stage.odb and $stage.spef of run $run. Do not edit."
foreach {corner scale} {slow 1.12 fast 0.88} {
  puts $handle ""
  foreach term $layers {
    puts $handle [format "set_layer_rc -corner %s -layer %s -resistance %.5e -capacitance %.5e" $corner $term \
      [dict get $values $term resistance] [expr {$scale * [dict get $values $term capacitance]}]]
  }
  foreach term $vias {
    puts $handle [format "set_layer_rc -corner %s -via %s -resistance %.5e" $corner $term [dict get $values $term resistance]]
  }
  foreach {kind option} {SIGNAL -signal CLOCK -clock} {
    lassign [mean_wire_rc $values [dict get $totals $kind]] res cap
    puts $handle [format "set_wire_rc -corner %s %s -resistance %.5e -capacitance %.5e" $corner $option $res [expr {$scale * $cap}]]
  }
}
close $handle
file rename -force $output.partial $output
puts "fit: wrote $output"
