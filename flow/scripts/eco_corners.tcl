# ==========================================================================
# eco_corners.tcl
# Extraction at sign-off's corners and timing figures
# ==========================================================================

# Sign-off extracts the slow corner with 12% more and the fast corner with
# 12% less capacitance than the kit's nominal rules. Extraction rewrites
# every wire in its own order, in which the detailed router's reader finds
# diagonal segments (DRT-1010), so no database is written after it.
proc eco_extract {stem} {
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
  write_spef $::env(RESULTS_DIR)/${stem}_slow.spef
  adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
  write_spef $::env(RESULTS_DIR)/${stem}_fast.spef
}

# Nets that a repair makes keep the placement estimate.
proc eco_read_spef {stem} {
  estimate_parasitics -placement
  read_spef -corner slow $::env(RESULTS_DIR)/${stem}_slow.spef
  read_spef -corner fast $::env(RESULTS_DIR)/${stem}_fast.spef
}

# As eco_read_spef, but the named nets keep the placement estimate. Their
# pins changed after the extraction, which has no wire to a new pin: the
# closure stage read a moved clock leaf's new input through its feed's old
# extraction on run 19, and routing then made that leaf later than the
# repair had seen. The extraction is copied without those nets.
proc eco_read_spef_except {stem nets} {
  set drop [dict create]
  foreach net $nets {
    dict set drop [string map {\\ {}} [$net getName]] 1
  }
  estimate_parasitics -placement
  foreach corner {slow fast} {
    set kept $::env(RESULTS_DIR)/${stem}_${corner}_kept.spef
    set in  [open $::env(RESULTS_DIR)/${stem}_${corner}.spef]
    set out [open $kept w]
    set ids [dict create]
    set in_map 0
    set skip 0
    set dropped 0
    while {[gets $in line] >= 0} {
      if {$line eq "*NAME_MAP"} {
        set in_map 1
      } elseif {$in_map} {
        if {[regexp {^\*([0-9]+) (\S+)$} $line -> id name]} {
          if {[dict exists $drop [string map {\\ {}} $name]]} {
            dict set ids "*$id" 1
          }
        } elseif {$line ne ""} {
          set in_map 0
        }
      }
      if {[string match {\*D_NET *} $line]} {
        set key [lindex [split $line " "] 1]
        if {[dict exists $ids $key] || [dict exists $drop [string map {\\ {}} $key]]} {
          set skip 1
          incr dropped
        }
      }
      if {!$skip} {
        puts $out $line
      } elseif {[string match {\*END*} $line]} {
        set skip 0
      }
    }
    close $in
    close $out
    utl::info FLW 268 [format "%s extraction: %d of %d changed nets keep the placement estimate." \
      $corner $dropped [dict size $drop]]
    if {$dropped != [dict size $drop]} {
      utl::warn FLW 269 [format "%d changed nets were not in the %s extraction." \
        [expr {[dict size $drop] - $dropped}] $corner]
    }
    read_spef -corner $corner $kept
  }
}

# worst and total negative slack of both sides at both corners, and the
# slew and capacitance misses
proc eco_figures {title} {
  puts "$title"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts [format "  %-4s %-3s worst slack %8.3f ns   total negative slack %10.3f ns" \
        $corner $side $worst $total]
    }
  }
  puts [format "  slew misses %d   capacitance misses %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
