# Arrival and slack at the partition pins, for the timing model comparison

# One row per probe: an input is probed at its loads inside the partition, an
# output at its loads outside. A load inside another partition is keyed by
# that partition's pin, so that the flat and the Liberty sessions name it
# alike. In the Liberty session the macro pin is itself the load.
proc write_partition_pins {partitions path} {
  set table [open $path w]
  puts $table [join {pin direction key probe a_max_rise a_max_fall a_min_rise a_min_fall s_max_rise s_max_fall s_min_rise s_min_fall} \t]
  set count 0
  foreach instance $partitions {
    foreach pin [get_pins $instance/*] {
      set name [get_full_name $pin]
      set port [string range $name [string length $instance/] end]
      if {![regexp {^(clk|pix_|cfg_|nbr_|fwd_|sts_)} $port]} {
        continue
      }
      set direction [get_property $pin direction]
      set leaves {}
      set boundary [dict create]
      set iterator [[get_nets -of_objects $pin] connected_pin_iterator]
      while {[$iterator has_next]} {
        set other [$iterator next]
        set other_name [get_full_name $other]
        if {[regexp {^(u_ink\d)/[^/]+$} $other_name -> owner]} {
          dict set boundary $owner $other_name
        }
        if {![$other is_hierarchical] && [$other is_load]} {
          lappend leaves $other
        }
      }
      $iterator finish
      foreach leaf $leaves {
        set leaf_name [get_full_name $leaf]
        set inside [expr {[string first $instance/ $leaf_name] == 0}]
        if {$inside != ($direction eq "input")} {
          continue
        }
        set key $leaf_name
        if {[regexp {^(u_ink\d)/} $leaf_name -> owner] && [dict exists $boundary $owner]} {
          set key [dict get $boundary $owner]
        }
        set row [list $name $direction $key $leaf_name]
        foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
          slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
          lappend row [get_property $leaf $property]
        }
        puts $table [join $row \t]
        incr count
      }
    }
  }
  close $table
  return $count
}
