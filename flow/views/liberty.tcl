# ============================================================================
# liberty.tcl   timing model of the routed block at one corner
# ============================================================================

set_thread_count 2

set corner  $::env(VIEW_CORNER)
set views   $::env(VIEWS_DIR)

# With a second corner loaded, every corner's model takes the slow
# clock-to-output, so each corner has a session of its own.
source flow/views/corner_libs.tcl
read_corner_libs $corner

# ----------------------------------------------------------------------------
# Routed block and parasitics
# ----------------------------------------------------------------------------

read_db   $::env(DESIGN_DIR)/final.odb
read_spef $::env(DESIGN_DIR)/final.spef

# ----------------------------------------------------------------------------
# Functional constraints without input drivers
# ----------------------------------------------------------------------------

# write_timing_model counts an input's driving cell into every arc from that
# input (about 25 ps here), and the integrator's own driver takes its place
# at the top, so the model is written from a copy without set_driving_cell.
file mkdir $views/run
set constraints [expr {[info exists ::env(VIEW_CONSTRAINTS)] ? $::env(VIEW_CONSTRAINTS) : "constraints"}]
set sdc_copy    $views/run/wpq_slice_func_$corner.sdc
set source      [open $constraints/wpq_slice_func.sdc]
set copy        [open $sdc_copy w]
foreach line [split [read -nonewline $source] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $copy $line
  }
}
close $source
close $copy

set clock_tree_built 1
source $sdc_copy

# The SDC's loads are set after the parasitics were read, and a load takes
# effect only when they are read again.
read_spef $::env(DESIGN_DIR)/final.spef

# The resets are bounded only by set_max_delay -ignore_clock_latency, which
# a model can't hold: arcs written from it count from the clock latency and
# read about 150 ps short at SS. They are left out of the model.
set_false_path -from [get_ports {rst_core_n rst_media_n rst_ring_n}]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name wpq_slice_$corner -cell_name wpq_slice $views/wpq_slice_$corner.lib

# The comment names the generator, and marks the SRAM figures as estimates.
set source [open $views/wpq_slice_$corner.lib]
set text   [read $source]
close $source
set note "written by flow/views/liberty.tcl from the final database at $corner; the SRAM macros have typical views only, so arcs through them are estimates"
if {![regsub {comment\s+: "";} $text "comment                        : \"$note\";" text]} {
  error "the model has no comment attribute to name its generator"
}
set model [open $views/wpq_slice_$corner.lib w]
puts -nonewline $model $text
close $model
