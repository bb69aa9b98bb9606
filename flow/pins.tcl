# Pin placement

# Column of data bit i of a beat. Each group of 35 columns holds 32 data bits with a
# slot after data bits 10 and 21 and one at its end.
proc data_column {i} {
  set group [expr {$i / 32}]
  set offset [expr {$i % 32}]
  if {$offset < 11} {
    return [expr {35 * $group + $offset}]
  } elseif {$offset < 22} {
    return [expr {35 * $group + $offset + 1}]
  }
  return [expr {35 * $group + $offset + 2}]
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Pins stand on M5 tracks, each at the track nearest its share of the span.
# Hooks are sourced inside a procedure, so shared settings live in the global namespace.
set ::pin_layer M5
set ::track_offset 0.012
set ::track_pitch 0.048
set ::pin_size {0.024 0.192}

proc place_row {names x_low x_high y} {
  global pin_layer track_offset track_pitch pin_size
  set count [llength $names]
  set step [expr {($x_high - $x_low) / $count}]
  set index 0
  foreach name $names {
    set x [expr {$x_low + ($index + 0.5) * $step}]
    set track [expr {round(($x - $track_offset) / $track_pitch)}]
    set x [expr {$track_offset + $track * $track_pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size $pin_size -force_to_die_boundary
    incr index
  }
}

lassign [ord::get_die_area] die_left die_bottom die_right die_top
# The pins span the die less 2.16 um at each end, the width of the first core, so
# they stay where they are when the rows change.
set pin_left [expr {$die_left + 2.16}]
set pin_right [expr {$die_right - 2.16}]

# south edge
set ::bit_of_column [dict create]
for {set i 0} {$i < 256} {incr i} {
  dict set ::bit_of_column [data_column $i] $i
}

proc column_pins {first last} {
  global bit_of_column
  set names {}
  for {set column $first} {$column <= $last} {incr column} {
    lappend names "edram_rd_data\[$column\]" "edram_wr_data\[$column\]"
    if {[dict exists $bit_of_column $column]} {
      set bit [dict get $bit_of_column $column]
      lappend names "req_data\[$bit\]" "rsp_data\[$bit\]"
    }
  }
  return $names
}

set request_control [port_names {req_valid req_opcode* req_id* req_addr* req_last req_ready}]
set edram_control [concat [port_names {edram_cmd_*}] [port_names edram_rd_valid]]
set response_control [port_names {rsp_valid rsp_opcode* rsp_id* rsp_addr* rsp_err rsp_last rsp_ready}]

set south [concat [column_pins 0 139] $request_control $edram_control $response_control [column_pins 140 279]]
if {[llength $south] != [llength [lsort -unique $south]] || [llength $south] != 1197} {
  error "south edge: [llength $south] pins listed, 1197 expected"
}
place_row $south $pin_left $pin_right $die_bottom

# north edge
# clk takes the middle, with the core's reset and test pins to its west and the
# fabric's pins to its east. Each core chain's ends stand above its share of the
# width, since chains are stitched in vertical strips, and step aside from that group.
set middle [expr {($pin_left + $pin_right) / 2}]
place_row {clk} [expr {$middle - 0.5}] [expr {$middle + 0.5}] $die_top
place_row {test_mode scan_en rst_n} [expr {$middle - 6}] [expr {$middle - 1}] $die_top

set fabric [concat {hclk hresetn} [port_names {ahb_*}] {scan_in[15] scan_out[15]}]
set fabric_end [expr {$middle + 1 + 0.48 * [llength $fabric]}]
place_row $fabric [expr {$middle + 1}] $fabric_end $die_top

set chains 15
set strip [expr {($pin_right - $pin_left) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set x [expr {$pin_left + ($chain + 0.5) * $strip}]
  if {$x > $middle - 8 && $x <= $middle} {
    set x [expr {$middle - 8}]
  } elseif {$x > $middle && $x < $fabric_end + 2} {
    set x [expr {$fabric_end + 2 + 3 * ($chain - 8)}]
  }
  place_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] [expr {$x - 1}] [expr {$x + 1}] $die_top
}

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins left unplaced: $unplaced"
}
