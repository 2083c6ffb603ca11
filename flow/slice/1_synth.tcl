# Slice synthesis

yosys -import
source flow/common/platform.tcl
source flow/slice/settings.tcl
file mkdir $report_dir
puts "synth: $design into $build_dir"

# Read cell and macro libraries at SS
set liberty_args {}
foreach vt $vt_flavours {
    foreach lib [cell_libs ss $vt] {
        read_liberty -lib $lib
        lappend liberty_args -liberty $lib
    }
}
read_liberty -lib $macro_lib

# Keep cells without a scan twin out
set dont_use_args {}
foreach pattern $synth_dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}

# Read the RTL
set rtl_files [concat [lsort [glob rtl/common/*.sv]] [lsort [glob rtl/slice/*.sv]]]
puts "synth: reading [llength $rtl_files] RTL files"
read_slang -D SYNTHESIS --top $design {*}$rtl_files
hierarchy -check -top $design

# Elaborate and flatten
# Kogge-Stone carry trees serve the 64-bit counter adds and the bucket sums.
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Name flip-flops after their registers
yosys rename -wire t:\$_*DFF*

# Map flip-flops
# Flops map to DFFHQN so that the swap to SDFH keeps the QN polarity.
set flop_lib [lindex [cell_libs ss [lindex $vt_flavours 0]] end]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Give ABC the drive and load of a typical net
set constraint_file $build_dir/1_synth.abc.constr
set constraint_channel [open $constraint_file w]
puts $constraint_channel "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraint_channel "set_load 3.898"
close $constraint_channel

# Map logic for delay at SS
# ABC sees only the logic between flops, so its target is the 1176 ps period
# less uncertainty, clock-to-output, setup and an allowance for wires and
# fanout buffers. At the full period it left the 64-bit packet increment as a
# serial AND chain.
set abc_target 850
puts "synth: abc for $abc_target ps"
abc -D $abc_target -constr $constraint_file {*}$liberty_args {*}$dont_use_args

# Tie constants and clean up
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge
check -assert -mapped

# Report cells and area
tee -o $report_dir/1_synth.stat.rpt stat {*}$liberty_args -liberty $macro_lib
tee -q -o $build_dir/1_synth.json stat -json {*}$liberty_args -liberty $macro_lib
set all_cells [lindex [tee -q -s result.string select -count t:*] 0]
set buffers_and_ties [lindex [tee -q -s result.string select -count t:BUF* t:HB* t:TIE*] 0]
set flops [lindex [tee -q -s result.string select -count t:DFF*] 0]
set macros [lindex [tee -q -s result.string select -count t:$macro_master] 0]
set cell_stat [tee -q -s result.string stat {*}$liberty_args t:* t:$macro_master %d]
regexp {Chip area for module '\\[^']*': ([0-9.]+)} $cell_stat -> cell_area
set count_channel [open $report_dir/1_synth.cells.rpt w]
puts $count_channel "standard cells       [expr {$all_cells - $macros}]"
puts $count_channel "logic cells          [expr {$all_cells - $buffers_and_ties - $macros}]"
puts $count_channel "buffers and ties     $buffers_and_ties"
puts $count_channel "flip-flops           $flops"
puts $count_channel "macros               $macros"
puts $count_channel "cell area            $cell_area um2"
close $count_channel
puts "synth: [expr {$all_cells - $macros}] cells ($cell_area um2), $flops flip-flops, $macros macros"

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
puts "synth: wrote $build_dir/1_synth.v"
