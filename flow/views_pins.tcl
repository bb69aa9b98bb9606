# Pins of two abstract LEFs compared by name, layer and shape: tclsh flow/views_pins.tcl FIRST.lef SECOND.lef

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh flow/views_pins.tcl FIRST.lef SECOND.lef"
  exit 2
}

# {size {X Y} pins {NAME {LAYER X1 Y1 X2 Y2 ...}}}, each pin's shapes sorted
proc read_lef {file} {
  if {![file readable $file]} {
    puts "PINS DIFFER: $file cannot be read"
    exit 1
  }
  set channel [open $file]
  set size {}
  set pins {}
  set pin ""
  set layer ""
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
      PIN { set pin [lindex $words 1]; dict set pins $pin {} }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$pin ne ""} {
          dict lappend pins $pin [list $layer {*}[lmap value [lrange $words 1 4] {format %.3f $value}]]
        }
      }
      END {
        if {[lindex $words 1] eq $pin} {
          set pin ""
        }
      }
    }
  }
  close $channel
  dict for {name shapes} $pins {
    dict set pins $name [lsort $shapes]
  }
  return [dict create size $size pins $pins]
}

lassign $argv first_file second_file
set first [read_lef $first_file]
set second [read_lef $second_file]
set differences 0

proc differ {text} {
  global differences
  incr differences
  puts $text
}

if {[dict get $first size] ne [dict get $second size]} {
  differ "size: [dict get $first size] against [dict get $second size]"
}

set first_pins [dict get $first pins]
set second_pins [dict get $second pins]
foreach name [lsort -dictionary [dict keys $first_pins]] {
  if {![dict exists $second_pins $name]} {
    differ "$name: only in $first_file"
  } elseif {[dict get $first_pins $name] ne [dict get $second_pins $name]} {
    set old [dict get $first_pins $name]
    set new [dict get $second_pins $name]
    set index 0
    while {[lindex $old $index] eq [lindex $new $index]} {
      incr index
    }
    differ "$name: [llength $old] shapes against [llength $new], first difference {[lindex $old $index]} against {[lindex $new $index]}"
  }
}
foreach name [lsort -dictionary [dict keys $second_pins]] {
  if {![dict exists $first_pins $name]} {
    differ "$name: only in $second_file"
  }
}

if {![dict size $first_pins]} {
  differ "no pins in $first_file"
}
if {$differences} {
  puts "PINS DIFFER: $differences differences between $first_file and $second_file"
  exit 1
}
puts "PINS MATCH: [dict size $first_pins] pins and the size [dict get $first size] in $first_file and $second_file"
