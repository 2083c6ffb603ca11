# Engine hand-off parasitics

source flow/top/setup.tcl
set view $::env(VIEW)
if {$view ni {ss tt ff}} {
  error "views: no corner named $view"
}
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
puts "views: $design, parasitics at $view"

# Read the finished layout
read_db $build_dir/final.odb

# Extract the corner
# The kit ships one set of extraction rules, so every corner gets the same
# extraction under its own name, as at the slice.
define_process_corner -ext_model_index 0 $view
set start [clock seconds]
extract_parasitics -ext_model_file $rcx_rules
write_spef $view_dir/fcm_engine_$view.spef
puts "views: wrote $view_dir/fcm_engine_$view.spef, extraction took [expr {[clock seconds] - $start}] s"
