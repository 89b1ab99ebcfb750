yosys -import

source flow/lib/kit.tcl
source flow/$::env(LEVEL)/setup.tcl
set out build/$::env(LEVEL)

# LIBRARIES
set libs [cell_libs SS]
foreach lib $libs {
    read_liberty -lib $lib
}
foreach master $macro_masters {
    if {$master ni $hardened_blocks} {
        read_liberty -lib [macro_lib $master SS]
    }
}

# RTL
# A hardened block is elaborated alone and kept as a black box with its
# ports, so that the top is synthesized around it.
foreach block $hardened_blocks {
    read_slang --top $block {*}$::env(BLOCK_FILES)
    blackbox $block
}
set files {}
foreach file $::env(RTL_FILES) {
    if {[file rootname [file tail $file]] ni $hardened_blocks} {
        lappend files $file
    }
}
read_slang --top $top {*}$files
hierarchy -check -top $top

# A level may name registers that synthesis must not merge
# (synth_keep_registers in its setup, a selection that must match). Two
# kept cells are never merged, but opt_merge still merges a cell that is
# not kept into a kept one with the same inputs. So the kept registers and
# their reset muxes sit in a module of their own until synthesis ends, and
# every other register is optimised as before.
if {[info exists synth_keep_registers]} {
    opt_clean
    select -assert-any {*}$synth_keep_registers
    select -set kept {*}$synth_keep_registers
    setattr -set keep 1 @kept
    select -set kept_muxes @kept %ci1:+\[D\] %ci1:+\[Y\] t:\$mux %i
    submod -hidden -name kept_registers @kept @kept_muxes
    setattr -mod -set keep_hierarchy 1 kept_registers
}

# GENERIC SYNTHESIS
# State machines keep the RTL's encoding: sign-off matches each register's
# next state to the RTL's, and found the promotion buffer's 187 re-encoded
# state registers differing (run R28).
# A level may name techmap files of its own for the arithmetic
# (synth_extra_maps in its setup).
set synth_args {}
if {[info exists synth_extra_maps]} {
    foreach map $synth_extra_maps {
        lappend synth_args -extra-map $map
    }
}
synth -top $top -flatten -noabc -nofsm {*}$synth_args
if {[info exists synth_keep_registers]} {
    setattr -mod -unset keep_hierarchy kept_registers
    flatten
}
opt_clean -purge

# Name every flop after the register bit it holds, so that equivalence and
# ECO scripts find the RTL's registers in the netlist. A flop that drives an
# output port takes a suffix instead: named like the port's net, it would
# make a parasitics reader take that net's nodes for the flop's pins.
splitnets
yosys rename -wire -suffix _reg o:* {%ci1:+[Q]} t:*DFF* %i
yosys rename -wire -move-to-cell t:*DFF*

# MAPPING
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
set seq_lib [lindex $libs 0]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt -purge

set constr $out/abc.constr
set file [open $constr w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load_ff"
close $file

set liberty_args {}
foreach lib $libs {
    lappend liberty_args -liberty $lib
}
# Logic behind an SRAM's read data or a hardened block's outputs starts its
# cycle late, so a level may have those cones mapped first, alone, for the
# time left (abc_read_delay_ps in its setup).
if {$abc_read_delay_ps ne ""} {
    set read_data {}
    foreach master $macro_masters {
        lappend read_data t:$master %co1
    }
    select -set read_data {*}$read_data
    select -set read_cones @read_data w:* %i %coe*
    abc -D $abc_read_delay_ps -constr $constr {*}$liberty_args {*}$dont_use_args @read_cones
}
abc -D $abc_delay_ps -constr $constr {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# NETLIST CLEAN-UP
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
setundef -zero
insbuf -buf $abc_driver A Y
opt_clean -purge
check -assert

# REPORTS
set stat_args {}
foreach lib $libs {
    lappend stat_args -liberty $lib
}
tee -o $out/reports/synth_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
