# ----------------------------------------------------------------------
# synth.tcl
# Flat Yosys synthesis to ASAP7 at SS
# ----------------------------------------------------------------------

yosys -import
package require json

source $::env(TECH_DIR)/platform.tcl
set out_dir $::env(SYNTH_DIR)

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set channel [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]

set include_args {}
if {[dict exists $design inc] && [dict get $design inc] ne "null"} {
    foreach folder [dict get $design inc] {
        lappend include_args -I $folder
    }
}

# Cells and macros as black boxes
foreach lib $libs_ss {
    read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# Top parameters of the block's settings, NAME=VALUE each
set parameter_args {}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameter_args -G $parameter
}

read_slang -D SYNTHESIS --top $top {*}$parameter_args \
    --threads $::env(SYNTH_THREADS) --keep-hierarchy --ignore-assertions \
    {*}$include_args {*}[dict get $design files]
hierarchy -check -top $top
yosys proc

# Macros and clock gates stay even where an output is unread. A bare
# select lists the whole design, so a block without macros counts none.
proc macro_count {} {
    if {![llength $::macros]} {
        return 0
    }
    llength [tee -q -s result.string select -list {*}[lmap macro $::macros {string cat t: $macro}]]
}
setattr -mod -set keep 1 {*}[lmap macro $macros {string cat = $macro}] =ICG*
set macro_count [macro_count]

# Registers that always hold equal values stay apart, so that every RTL
# register keeps its namesake for the sign-off rtl check. A bank pair's two
# address sets then sit each beside its own bank's pins across the channel,
# and an engine's phase register drives its own engine only.
setattr -set keep 1 t:\$dff t:\$dffe t:\$sdff t:\$sdffe t:\$sdffce t:\$adff t:\$adffe

# Asynchronous reset is allowed only in the block's reset synchronizer,
# because no scan flop has one.
set reset_synchronizer $::env(RESET_SYNCHRONIZER)
set async_types {t:$adff t:$adffe t:$dffsr t:$dffsre t:$aldff t:$aldffe t:$dlatch t:$adlatch t:$dlatchsr}
foreach module [tee -q -s result.string select -list-mod =*] {
    if {$reset_synchronizer ne "" && [string match $reset_synchronizer $module]} {
        continue
    }
    set found [tee -q -s result.string select -list {*}[lmap type $async_types {string cat "=$module/" $type}]]
    if {$found ne ""} {
        error "asynchronous reset or latch outside $reset_synchronizer: $found"
    }
}

# ----------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------

# The steps of Yosys's synth script, with don't-care bits kept, no state
# machine recoding and no registers drawn into memory read ports. Otherwise
# a register bit whose next state is a constant becomes that constant, equal
# bits of one register are merged and a read address register is rebuilt
# under a new name, which changes the power-up state or leaves the RTL's
# registers without a namesake. The adder map stays empty: FAx1 chains were slow at SS, and the
# Kogge-Stone carry unit maps faster through ABC.
set extra_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
flatten
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
booth
alumacc
share
opt -keepdc
memory -nomap -nordff
opt_clean

opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map $extra_map
opt -fast -keepdc
hierarchy -check
check

chformal -remove
delete t:\$print
opt -purge -keepdc

set instantiated [tee -q -s result.string select -list t:*_ASAP7_75t_*]

# Register names
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
select -assert-none t:\$_*DLATCH* t:\$_SR_*

# Every register is clocked on the rising edge
set falling [tee -q -s result.string select -list t:\$_*DFF*_N*]
if {$falling ne ""} {
    error "falling-edge registers: [lrange $falling 0 9]"
}

# ----------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------

set lib_args {}
foreach lib $synth_libs {
    lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use_synth {
    lappend dont_use_args -dont_use $cell
}

# Flops map to scan-twinned cells, and the reset synchronizer's to the
# asynchronous flop, which is then named only there.
set flop_dont_use_args {}
foreach cell $dont_use_synth {
    if {$cell ni $async_flops} {
        lappend flop_dont_use_args -dont_use $cell
    }
}
set async_bits [llength [tee -q -s result.string select -list t:\$_DFF_???_ t:\$_DFFE_????_ t:\$_DFFSR* t:\$_ALDFF*]]
dfflibmap {*}$lib_args {*}$flop_dont_use_args
opt -keepdc

# No merge follows, so the registers' keep goes. Registers that nothing
# reads are then removed with their input logic.
setattr -unset keep t:*DFF*
opt_clean
setundef -zero

# Logic, mapped for delay by default
set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell [lindex $buffer_cell 0]"
puts $channel "set_load 3.898"
close $channel

set abc_scripts [dict create \
    delay "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
    area  "+&get -n;&st;&dch;&nf;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c" \
]
abc -script [dict get $abc_scripts $::env(ABC_SCRIPT)] {*}$lib_args {*}$dont_use_args \
    -constr $constraints
splitnets
opt_clean -purge

# Kept-out cells only where the RTL instantiates them
foreach cell $dont_use_synth {
    if {$cell in $async_flops} {
        continue
    }
    foreach name [tee -q -s result.string select -list t:$cell] {
        if {$name ni $instantiated} {
            error "mapping used $cell for $name"
        }
    }
}

# Ties and feed-through buffers
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell

# ----------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------

tee -o $out_dir/check.txt check -assert -mapped

if {[macro_count] != $macro_count} {
    error "synthesis lost a macro"
}
set mapped [llength [tee -q -s result.string select -list {*}[lmap cell $async_flops {string cat t: $cell}]]]
if {$mapped != $async_bits} {
    error "$mapped asynchronous flops mapped for $async_bits in the reset synchronizer"
}

set stat_args {}
foreach lib $libs_ss {
    lappend stat_args -liberty $lib
}
tee -o $out_dir/stat_yosys.txt stat {*}$stat_args
write_verilog -noexpr -noattr -nohex -nodec $out_dir/$top.v
