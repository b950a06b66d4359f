# HOLD ECO ROUND
# Reads the SRAM input slack of one round's layout in every mode and corner, adds the round to the
# record, and names the inputs that get a delay cell in the next round. When none does, it decides
# the stage: every input that is still under the margin must be listed in flow/eco.mk.
set margin $::env(ECO_HOLD_MARGIN)
set setup_room $::env(ECO_SETUP_ROOM)
set round $::env(ECO_ROUND)
set rounds $::env(ECO_ROUNDS)
set folder $::env(ECO_DIR)

proc fail {message} {
  puts stderr "FLW-0989 $message"
  exit 1
}

# Worst hold of each input and of each mode and corner, over the slack files of one round.
proc read_round {number} {
  global folder
  set inputs {}
  set scenes {}
  foreach corner $::env(ECO_CORNERS) {
    foreach mode $::env(ECO_MODES) {
      set file $folder/round_${number}_${corner}_$mode.tsv
      if {![file exists $file]} { fail "no slack file $file" }
      set channel [open $file r]
      set lines 0
      while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        lassign $fields pin pin_corner pin_mode hold setup
        if {[llength $fields] != 5 || $pin_corner ne $corner || $pin_mode ne $mode
            || ![string is double -strict $hold] || ![string is double -strict $setup]} {
          fail "unreadable line in $file: $line"
        }
        incr lines
        if {![dict exists $scenes $mode/$corner] || $hold < [dict get $scenes $mode/$corner]} {
          dict set scenes $mode/$corner $hold
        }
        if {![dict exists $inputs $pin]} {
          dict set inputs $pin [list $hold $corner $mode $setup]
          continue
        }
        lassign [dict get $inputs $pin] worst_hold worst_corner worst_mode worst_setup
        if {$hold < $worst_hold} {
          lassign [list $hold $corner $mode] worst_hold worst_corner worst_mode
        }
        dict set inputs $pin [list $worst_hold $worst_corner $worst_mode [expr {min($setup, $worst_setup)}]]
      }
      close $channel
      if {$lines == 0} { fail "$file times no SRAM input" }
    }
  }
  return [list $inputs $scenes]
}

proc read_lines {file} {
  set channel [open $file r]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

lassign [read_round $round] inputs scenes

# INPUTS UNDER THE MARGIN
set ranked {}
dict for {pin values} $inputs {
  if {[lindex $values 0] < $margin} { lappend ranked [list [lindex $values 0] $pin] }
}
set under [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]

set buffered {}
set table [open $folder/round_$round.under w]
foreach pin $under {
  lassign [dict get $inputs $pin] hold corner mode setup
  if {$setup < $setup_room} {
    set action "no setup room"
  } elseif {$round >= $rounds} {
    set action "round limit"
  } else {
    set action "delay cell"
    lappend buffered $pin
  }
  puts $table [join [list $pin [format %.4f $hold] $corner $mode [format %.3f $setup] $action] \t]
}
close $table
set channel [open $folder/round_$round.buffer w]
if {[llength $buffered] > 0} { puts $channel [join $buffered \n] }
close $channel

# RECORD
set scene_names {}
foreach mode $::env(ECO_MODES) {
  foreach corner $::env(ECO_CORNERS) { lappend scene_names $mode/$corner }
}
if {$round == 0} {
  set added -
  set record [open $folder/rounds.rpt w]
  puts $record "SRAM input hold by ECO round, margin $margin ns, worst slack in ns. Under: inputs under\
    the margin. Added: delay cells that the round put in. Next: inputs that get one in the next round.\
    Setup: worst setup slack at an SRAM input."
  puts $record [format "%-5s %-8s %6s %6s %6s %6s %s" round layout under added next setup \
    [join [lmap name $scene_names {format %-11s $name}]]]
} else {
  set cells $folder/round_$round.cells
  if {![file exists $cells]} { fail "no list of the cells that round $round added" }
  set added [llength [read_lines $cells]]
  set record [open $folder/rounds.rpt a]
}
set worst_setup [tcl::mathfunc::min {*}[lmap value [dict values $inputs] {lindex $value 3}]]
set line [format "%-5s %-8s %6d %6s %6d %6.3f %s" $round $::env(ECO_LAYOUT) [llength $under] $added \
  [llength $buffered] $worst_setup [join [lmap name $scene_names {format %-11.3f [dict get $scenes $name]}]]]
set line [string trimright $line]
puts $record $line
puts "FLW-0980 $line"

if {[llength $buffered] > 0} {
  close $record
  exit 0
}

# VERDICT
# An input still under the margin is reported with its hold in every round and the number of delay
# cells put in front of it.
set earlier {}
set earlier_cells {}
for {set number 0} {$number < $round} {incr number} {
  lappend earlier [lindex [read_round $number] 0]
  lappend earlier_cells [read_lines $folder/round_$number.buffer]
}
set unlisted 0
foreach pin $under {
  lassign [dict get $inputs $pin] hold corner mode setup
  set history [lmap timed $earlier {
    if {[dict exists $timed $pin]} { format %.4f [lindex [dict get $timed $pin] 0] } else { string cat - }
  }]
  set cells [llength [lsearch -all -exact [concat {*}$earlier_cells] $pin]]
  lappend history [format %.4f $hold]
  if {$setup < $setup_room} {
    set reason "its [format %.3f $setup] ns of setup slack is under the $setup_room ns that a delay cell needs"
  } elseif {$rounds == 0} {
    set reason "the round limit is 0"
  } else {
    set standing [dict get {0 "no delay cell stands" 1 "one delay cell stands"} [expr {min($cells, 1)}]]
    if {$cells > 1} { set standing "$cells delay cells stand" }
    set reason "round $round was the last allowed, and $standing in front of it"
  }
  set listed [expr {$pin in $::env(ECO_HOLD_LISTED) ? "listed" : "not listed"}]
  if {$listed eq "not listed"} { incr unlisted }
  set message "$pin: hold [format %.4f $hold] ns ($mode, $corner),\
    [format %.3f [expr {($margin - $hold) * 1000}]] ps under $margin ns, $listed, because $reason\
    (hold by round [join $history {, }])"
  puts $record $message
  puts "FLW-0981 $message"
}

if {[llength $under] == 0} {
  set message "every SRAM input meets $margin ns of hold in every mode at every corner after round $round"
} elseif {$unlisted == 0} {
  set message "the [llength $under] SRAM inputs under $margin ns after round $round are listed"
} else {
  set message "SRAM inputs under $margin ns of hold after round $round that are not listed: $unlisted"
}
puts $record $message
close $record
if {$unlisted > 0} { fail $message }
puts "FLW-0982 $message"
