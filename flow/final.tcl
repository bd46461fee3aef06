# ============================================================================
# final.tcl   fill, final database, parasitics and reports
# ============================================================================

read_db $::env(FINAL_DB)
source [file join [file dirname [info script]] platform.tcl]

set reports $::env(DESIGN_DIR)/reports
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Fill and supply connections
# ----------------------------------------------------------------------------

# Each threshold flavour has its own implant, so each has its own fillers.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $::env(DESIGN_DIR)/final.odb
write_def $::env(DESIGN_DIR)/final.def
write_verilog $::env(DESIGN_DIR)/final.v

# ----------------------------------------------------------------------------
# Parasitics and timing at SS and FF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] constraints.tcl]

# The kit has one set of extraction rules, so both corners read one SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(DESIGN_DIR)/final.spef

report_tns > $reports/final_summary.rpt
report_wns >> $reports/final_summary.rpt
report_worst_slack -max >> $reports/final_summary.rpt
report_worst_slack -min >> $reports/final_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/final_summary.rpt
report_clock_skew >> $reports/final_summary.rpt
report_design_area >> $reports/final_summary.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/final_hold.rpt

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]
set resolution [expr {$die_height / 1000}]

gui::show [subst -nocommands {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $resolution $reports/final_layout.png
}] false
