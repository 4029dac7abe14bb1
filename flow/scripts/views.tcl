# ============================================================================
# views.tcl  Hand-off views of the final database, one session a task
# ============================================================================
# FLOW_VIEW_TASK is either "timing", whose session holds one corner (CORNERS)
# and writes its SPEF, the raw timing model and the port timing from which
# liberty_patch.py writes the corner's max and min models, or a mode (func,
# shift), whose session reads the slow corner's SPEF and writes that mode's
# SDC (and, for func, the abstract and the netlists).

source $::env(SCRIPTS_DIR)/load.tcl

set task $::env(FLOW_VIEW_TASK)
set views $::env(FLOW_VIEWS_DIR)
set design $::env(DESIGN_NAME)
file mkdir $views

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The constraints are read as sign-off reads them: after the parasitics, clock
# tree built, with the drivers and loads that the port budgets assume, so that
# the budgets' reference pins are sign-off's.
set ::clock_tree_built 1
set sdc_dir $::env(FLOW_VIEW_SDC_DIR)
set corner $::env(CORNERS)
set name [dict get $::env(FLOW_SIGNOFF_CORNERS) $corner]

# ============================================================================
# Mode sessions: SDC, abstract and netlists
# ============================================================================
if { $task != "timing" } {
  read_spef $views/${design}_$name.spef
  source [file join $sdc_dir $task.sdc]
  write_sdc -no_timestamp $views/${design}_$task.sdc
  if { $task == "func" } {
    # The M7 channels stay open in the abstract for chip routes across the
    # block, so the reservation's blockages are left out of it. The raw
    # abstract gets its cover of M1 to M7 from abstract_cover.py.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set channels [open $views/${design}_channels.txt w]
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if { [[$box getTechLayer] getName] == "M7" } {
        puts $channels [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
          { expr { double($value) / $dbu } }]
        odb::dbObstruction_destroy $obstruction
      }
    }
    close $channels
    write_abstract_lef $views/${design}_raw.lef

    # Two netlists: the logical one for timing, without the cells that have
    # no logic (taps, fill, decap), and one with every cell and its supply
    # pins for layout-versus-schematic at the chip.
    write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
    write_verilog -include_pwr_gnd $views/${design}_pg.v
  }
  exit
}

# ============================================================================
# Timing sessions: one corner each
# ============================================================================
# The model session (FLOW_VIEW_DRIVERS = 0) extracts the parasitics, writes
# the SPEF and the raw model, and times the ports without the drivers that
# the port budgets assume outside the block, since a timing model would count
# them into every arc. The sign-off session (FLOW_VIEW_DRIVERS = 1) reads that
# SPEF and the constraints as they are, as sign-off does, and times the ports
# again: its slacks are sign-off's, and the difference between its figures
# and the model's is what the outside drivers add.
set drivers $::env(FLOW_VIEW_DRIVERS)
if { $drivers } {
  read_spef $views/${design}_$name.spef
  source [file join $sdc_dir func.sdc]
  set port_file $views/${design}_${name}_signoff_ports.tsv
} else {
  # The kit has one set of extraction rules, so every corner's SPEF carries
  # the same parasitics.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/${design}_$name.spef
  read_spef $views/${design}_$name.spef
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell { args } { }
  source [file join $sdc_dir func.sdc]
  rename set_driving_cell ""
  rename sdc_set_driving_cell set_driving_cell
  set port_file $views/${design}_${name}_ports.tsv

  # The raw model: OpenSTA's arcs at this corner, late only. Its constraints,
  # delays and clock insertion are replaced by the ports' own timing below,
  # the late clock-to-output in the max model and the early in the min model.
  write_timing_model -library_name ${design}_$name $views/${design}_${name}_raw.lib
}

# ----------------------------------------------------------------------------
# Port timing, as sign-off times each port
# ----------------------------------------------------------------------------
# Every figure is taken from the worst path of the port that the session
# judges (sign-off's constraints, loads and derates, with or without the
# drivers) and counted from the block's pins: the arrivals at the data port
# and at the clock port are subtracted.
#   input setup  = data delay (late) + setup time - capture clock delay (early)
#   input hold   = capture clock delay (late) + hold time - data delay (early)
#   clock to out = arrival at the output (late or early) - clock port arrival
proc ps { seconds } { format %.3f [expr { $seconds * 1e12 }] }

proc vertex_arrival { pin rf side } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $rf $side]
  if { $path == "NULL" || $path == "" } {
    return ""
  }
  return [$path arrival]
}

proc clock_name { clock } {
  if { $clock in { NULL "" } } {
    return ""
  }
  return [get_name $clock]
}

# Clock edge at the clock port, with the driver outside the block
proc clock_port_arrival { clock rf side } {
  set source [lindex [[sta::find_clock $clock] sources] 0]
  set time [vertex_arrival $source $rf $side]
  if { $time == "" } {
    utl::error FLW 990 "views: no arrival at the clock port of $clock"
  }
  return $time
}

# Worst same-clock check among the path ends, or "" when there is none
proc worst_end { ends kind } {
  set worst ""
  foreach end $ends {
    if { $kind == "input" && ![$end is_check] } {
      continue
    }
    if { $kind == "output" && ![$end is_output_delay] } {
      continue
    }
    set launch [clock_name [sta::get_property $end startpoint_clock]]
    set capture [clock_name [$end target_clk]]
    if { $launch == "" || $launch != $capture } {
      continue
    }
    if { $worst == "" || [$end slack] < [$worst slack] } {
      set worst $end
    }
  }
  return $worst
}

set handle [open $port_file w]
puts $handle "# port timing at $name, drivers $drivers: kind port clock transition side slack_ps value_ps"
sta::worst_slack_cmd max
set port_arrival [dict create]
foreach clock { clk ring_clk } {
  foreach rf { rise fall } {
    foreach side { min max } {
      dict set port_arrival $clock $rf $side [clock_port_arrival $clock $rf $side]
    }
  }
  puts $handle [join [list clockport $clock $clock rise - \
    [ps [dict get $port_arrival $clock rise min]] [ps [dict get $port_arrival $clock rise max]]] \t]
}

set measured 0
set iterator [[sta::top_instance] pin_iterator]
set port_pins {}
while { [$iterator has_next] } {
  lappend port_pins [$iterator next]
}
$iterator finish
foreach pin $port_pins {
  set port_name [sta::get_full_name $pin]
  set direction [sta::pin_direction $pin]
  if { $direction ni { input output } || $port_name in { clk ring_clk } } {
    continue
  }
  set port [get_ports $port_name]
  foreach rf { rise fall } {
    foreach side { max min } {
      if { $direction == "input" } {
        set ends [find_timing_paths -${rf}_from $port -path_delay $side \
          -group_path_count 100 -endpoint_path_count 1]
        set end [worst_end $ends input]
        if { $end == "" } {
          continue
        }
        set clock [clock_name [$end target_clk]]
        set start [vertex_arrival $pin $rf $side]
        set data [expr { [$end data_arrival_time] - $start }]
        if { $side == "max" } {
          set capture [expr { [$end target_clk_delay] - [dict get $port_arrival $clock rise min] }]
          set value [expr { $data + [$end margin] - $capture }]
          set kind setup
        } else {
          set capture [expr { [$end target_clk_delay] - [dict get $port_arrival $clock rise max] }]
          set value [expr { $capture + [$end margin] - $data }]
          set kind hold
        }
      } else {
        set ends [find_timing_paths -${rf}_to $port -path_delay $side \
          -group_path_count 100 -endpoint_path_count 1]
        set end [worst_end $ends output]
        if { $end == "" } {
          continue
        }
        set clock [clock_name [$end target_clk]]
        set value [expr { [$end data_arrival_time] - [dict get $port_arrival $clock rise $side] }]
        set kind [expr { $side == "max" ? "output_late" : "output_early" }]
      }
      puts $handle [join [list $kind $port_name $clock $rf $side [ps [$end slack]] [ps $value]] \t]
      incr measured
    }
  }
}

# Delay from each input and clock port through the cells that it drives, to
# their outputs: the difference between the two sessions is what the outside
# driver that the budgets assume adds, its own delay and that of its slew on
# the first cells
foreach pin $port_pins {
  set port_name [sta::get_full_name $pin]
  if { [sta::pin_direction $pin] != "input" } {
    continue
  }
  set outputs {}
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while { [$edges has_next] } {
    set load [[$edges next] to_pin]
    if { [$load is_top_level_port] } {
      continue
    }
    set pins [[$load instance] pin_iterator]
    while { [$pins has_next] } {
      set other [$pins next]
      if { [sta::pin_direction $other] == "output" } {
        lappend outputs $other
      }
    }
    $pins finish
  }
  $edges finish
  foreach rf { rise fall } {
    foreach side { min max } {
      set start [vertex_arrival $pin $rf $side]
      if { $start == "" } {
        continue
      }
      set worst ""
      foreach output $outputs {
        foreach out_rf { rise fall } {
          set time [vertex_arrival $output $out_rf $side]
          if { $time == "" } {
            continue
          }
          if { $worst == "" || ($side == "max" && $time > $worst) || ($side == "min" && $time < $worst) } {
            set worst $time
          }
        }
      }
      if { $worst != "" } {
        puts $handle [join [list load $port_name - $rf $side - [ps [expr { $worst - $start }]]] \t]
      }
    }
  }
}

# Clock insertion from the clock port to the register and macro clock pins,
# for each clock edge; clock gates are no sinks
set clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if { ![string match "ICG*" [sta::get_full_name [[$pin instance] cell]]] } {
    lappend clock_pins $pin
  }
}
foreach clock { clk ring_clk } {
  foreach rf { rise fall } {
    set edge [expr { $rf == "rise" ? "^" : "v" }]
    set low ""
    set high ""
    foreach pin $clock_pins {
      set vertex [lindex [$pin vertices] 0]
      foreach side { min max } {
        set paths [$vertex path_iterator $rf $side]
        while { [$paths has_next] } {
          set path [$paths next]
          if { ![regexp {^\S+ \S+ \S+ (\S+) (\S) \(clock prop\)} [$path tag] -> name_of edge_of] ||
               $name_of != $clock || $edge_of != $edge } {
            continue
          }
          set time [expr { [$path arrival] - [dict get $port_arrival $clock $rf $side] }]
          if { $side == "min" && ($low == "" || $time < $low) } {
            set low $time
          }
          if { $side == "max" && ($high == "" || $time > $high) } {
            set high $time
          }
        }
        $paths finish
      }
    }
    if { $low == "" } {
      utl::error FLW 991 "views: no register clock pin of $clock"
    }
    puts $handle [join [list insertion $clock $clock $rf - - [ps $low] [ps $high]] \t]
  }
}
close $handle
utl::info FLW 992 "views: $measured port arcs timed at $name"
