# ----------------------------------------------------------------------------
# setup_eco.tcl  Threshold and size changes on ends short of setup
# ----------------------------------------------------------------------------

# Every cell at the regular threshold on the worst paths of each end short of
# the margin takes its low-threshold twin, which has the same footprint and
# pins. Sign-off's worst path into an end need not be this timing's, so
# several paths of each end count.
proc lower_threshold { margin paths } {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
                  -endpoint_path_count $paths -slack_max $margin] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if { $cell == "" || [catch { get_property $cell ref_name } master] } {
        continue
      }
      if { [regexp {^(.*_ASAP7_75t_)R$} $master match stem] && [get_lib_cells -quiet */${stem}L] != "" } {
        replace_cell $cell ${stem}L
        incr swapped
      }
    }
  }
  return $swapped
}

# Cells of the same function and a drive at least as strong, at either
# allowed threshold, for example BUFx3_ASAP7_75t_R to BUFx4f_ASAP7_75t_L
proc size_choices { master } {
  if { [info exists ::size_choices($master)] } {
    return $::size_choices($master)
  }
  set choices {}
  if { [regexp {^([A-Za-z0-9]+?)x([0-9]+)([a-z]*)(_ASAP7_75t_)[RL]$} $master match function drive suffix kit] } {
    foreach lib_cell [get_lib_cells -quiet */${function}x*${kit}*] {
      set name [get_property $lib_cell name]
      if { ![regexp "^${function}x(\[0-9\]+)f?${kit}\[RL\]\$" $name match other] || $other < $drive } {
        continue
      }
      set allowed 1
      foreach pattern $::env(DONT_USE_CELLS) {
        if { [string match $pattern $name] } {
          set allowed 0
        }
      }
      if { $allowed && $name != $master } {
        lappend choices $name
      }
    }
  }
  set ::size_choices($master) [lsort -unique $choices]
  return $::size_choices($master)
}

# Worst setup slack through a cell and through the drivers of its inputs,
# which a larger cell loads more
proc local_slack { cell } {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if { $slack != "" && $slack < $worst } {
      set worst $slack
    }
    if { [get_property $pin direction] != "input" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set slack [get_property $driver slack_max]
      if { $slack != "" && $slack < $worst } {
        set worst $slack
      }
    }
  }
  return $worst
}

# Walks the worst path of each end back from the end, tries every choice of
# each cell that drives it, and keeps the one that gains most through the
# cell and its drivers, so that no other end pays for it. The repair had left
# such choices unused: on the dec*_data paths from the broadcast slots, an
# AND3x4 in place of an AND3x2 gains 23 ps. An end gets up to three rounds,
# since its worst path can change.
proc resize_setup_ends { margin count } {
  set resized 0
  set ends [lmap path [find_timing_paths -path_delay max -corner slow -group_path_count $count \
                         -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    get_property $path endpoint
  }]
  foreach end $ends {
    for { set round 0 } { $round < 3 && [get_property $end slack_max] < $margin } { incr round } {
      set path [lindex [find_timing_paths -path_delay max -corner slow -to $end -sort_by_slack] 0]
      set gained 0
      foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if { [get_property $pin direction] != "output" } {
          continue
        }
        # Ports have no cell
        set cell [get_cells -quiet -of_objects $pin]
        if { $cell == "" || [catch { get_property $cell ref_name } master] } {
          continue
        }
        set best $master
        set best_slack [local_slack $cell]
        foreach choice [size_choices $master] {
          replace_cell $cell $choice
          set slack [local_slack $cell]
          if { $slack > $best_slack + 0.5 } {
            set best $choice
            set best_slack $slack
          }
        }
        if { [get_property $cell ref_name] != $best } {
          replace_cell $cell $best
        }
        if { $best != $master } {
          incr resized
          set gained 1
        }
        if { [get_property $end slack_max] >= $margin } {
          break
        }
      }
      if { !$gained } {
        break
      }
    }
  }
  return $resized
}
