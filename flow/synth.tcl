# ----------------------------------------------------------------------------
# synth.tcl: Yosys synthesis to the slow corner
# ----------------------------------------------------------------------------

yosys -import
source flow/settings.tcl

set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set source_root [file dirname $design_json]
set sources [exec python3 -c {
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(design["files"]))
print(" ".join(design.get("inc") or []))
} $design_json]
lassign [split $sources "\n"] files includes

# Kit cells and the SRAM as black boxes
foreach lib $slow_libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set slang_args [list -D SYNTHESIS --top $design --compat=vcs --ignore-assertions]
foreach dir $includes {
    lappend slang_args -I [file join $source_root $dir]
}
foreach file $files {
    lappend slang_args [file join $source_root $file]
}
read_slang {*}$slang_args
setattr -unset init

hierarchy -check -top $design
synth -flatten -top $design -run :fine
synth -top $design -run fine:

# Register names
chformal -remove
delete t:\$print
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Cell mapping
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
set stdcell_lib [lindex $slow_libs 0]
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt
setundef -zero

set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
# Yosys fills in {D} only in its own script, so the target is written into
# a copy of ours
set handle [open flow/abc.script r]
set abc_script [string map [list "{D}" $abc_delay_ps] [read $handle]]
close $handle
set handle [open $out_dir/abc.script w]
puts -nonewline $handle $abc_script
close $handle
abc -script $out_dir/abc.script -liberty $stdcell_lib {*}$dont_use_args \
    -constr $constraints -D $abc_delay_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Reports and netlist
tee -o $report_dir/synth_check.txt check
tee -o $report_dir/synth_stat.txt stat -liberty $stdcell_lib -liberty [lindex $slow_libs 1]
tee -o $report_dir/synth_cells_without_buffers.txt select -count t:* t:sg13g2_buf_* %d
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
