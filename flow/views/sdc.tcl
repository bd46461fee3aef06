# ============================================================================
# sdc.tcl   delivered constraints of one mode, budgets resolved
# ============================================================================

set_thread_count 2

set mode  $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)
file mkdir $views

# ----------------------------------------------------------------------------
# Routed block at SS and FF
# ----------------------------------------------------------------------------

define_corners slow fast
source flow/views/corner_libs.tcl
read_corner_libs SS -corner slow
read_corner_libs FF -corner fast

read_db   $::env(DESIGN_DIR)/final.odb
read_spef -corner slow $::env(DESIGN_DIR)/final.spef
read_spef -corner fast $::env(DESIGN_DIR)/final.spef

set constraints [expr {[info exists ::env(VIEW_CONSTRAINTS)] ? $::env(VIEW_CONSTRAINTS) : "constraints"}]
set committed   $constraints/wpq_slice_$mode.sdc
set clock_tree_built 1
source $committed

# ----------------------------------------------------------------------------
# Delivered copy
# ----------------------------------------------------------------------------

# The budgets count from the register clock pin that at_mean_arrival picks
# nearest the mean arrival at both corners. The copy names that pin, so it
# reads without /opt/signoff/sdc.tcl and without a clock tree step.
set source [open $committed]
set text   [read $source]
close $source

set descriptions {
  func  "routed block's functional constraints as delivered"
  shift "routed block's scan shift constraints as delivered"
}
# A patched copy is named by the file that it was made from.
set source_name constraints/[file tail $committed]
if {$constraints ne "constraints"} {
  set source_name "$source_name with eco/patches"
}
set header [join [list \
  "# [file tail $committed]   [dict get $descriptions $mode]" \
  "# ============================================================================" \
  "" \
  "# Written by flow/views/sdc.tcl from $source_name and the final" \
  "# database. Port budgets count from the register clock pin named for each" \
  "# clock, the one nearest the mean clock arrival at SS and FF."] \n]

set edits [list \
  {# [^\n]*\n# =+\n} "$header\n" \
  {source /opt/signoff/sdc.tcl\n\n} "" \
  {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n  set_propagated_clock \[all_clocks\]\n\}} \
  "set_propagated_clock \[all_clocks\]"]
foreach {pattern replacement} $edits {
  if {![regsub $pattern $text [string map {\\ \\\\ & \\&} $replacement] text]} {
    error "$committed has nothing that matches $pattern"
  }
}

set pins {}
foreach entry [array names ::clock_arrival::chosen] {
  lassign [split $entry ,] clock label
  dict set pins $clock $label
}
dict for {clock label} $pins {
  set words "\[list -clock $clock -reference_pin \[get_pins {$label}\]\]"
  set count [regsub -all "\\\[at_mean_arrival $clock\\\]" $text [string map {\\ \\\\ & \\&} $words] text]
  if {$count == 0} {
    error "$committed asks for no mean arrival of $clock"
  }

  # The pin must read back as the one that was picked.
  if {[get_full_name [get_pins $label]] ne $label} {
    error "$label does not read back as the pin of $clock"
  }
}

foreach leftover {at_mean_arrival /opt/signoff clock_tree_built} {
  if {[string first $leftover $text] >= 0} {
    error "the delivered copy of $committed still holds $leftover"
  }
}

set copy [open $views/wpq_slice_$mode.sdc w]
puts -nonewline $copy $text
close $copy
