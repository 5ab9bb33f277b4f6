# Constraints of a mode with the port budgets' clock references resolved at one corner

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)

# The budgets are taken on the built tree, as sign-off reads the SDC after the routed wires.
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Each budget variable that at_mean_arrival set, and what it holds after the SDC
set text [split [string trimright [read [open $::env(SDC_FILE)]] "\n"] "\n"]
set resolved {}
set notes {}
foreach line $text {
  if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} continue
  set words [set ::$variable]
  if {[dict get $words -clock] ne $clock} {
    error "handoff_sdc: $variable names clock [dict get $words -clock], not $clock"
  }
  if {![dict exists $words -reference_pin]} {
    error "handoff_sdc: at_mean_arrival gave $clock no reference pin; the tree is not built in $::env(DB)"
  }
  set pin [get_full_name [dict get $words -reference_pin]]
  dict set resolved $variable "-clock $clock -reference_pin \[get_pins {$pin}\]"
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  lappend notes [format "# %s: reference pin %s, mean clock arrival %.4f ns, arrival at the pin %.4f ns" \
    $clock $pin [mean_clock_arrival $clock] $arrival]
}
if {![dict size $resolved]} {
  error "handoff_sdc: $::env(SDC_FILE) takes no budget from at_mean_arrival"
}

# The SDC again, without the helper: each use of a budget variable is written out.
set out [open $::env(OUTPUT) w]
foreach note $notes {
  puts $out $note
}
foreach line $text {
  if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} continue
  if {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s} $line]} continue
  dict for {variable words} $resolved {
    set line [string map [list "{*}\$$variable" $words] $line]
    if {[regexp "\\\$(::)?$variable\\M" $line]} {
      error "handoff_sdc: \$$variable is used otherwise than as {*}\$$variable: $line"
    }
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival} $line]} {
    error "handoff_sdc: the helper is still named in: $line"
  }
  puts $out $line
}
close $out
puts "handoff_sdc: [dict size $resolved] budget references resolved at $::env(CORNER)"
