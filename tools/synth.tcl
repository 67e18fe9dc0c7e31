proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEF) {
    read_lef $lef
}
set_dont_use {sg13g2_IOPad* sg13g2_sighold}
set_thread_count [env_or SYNTH_THREADS 8]

# SOURCES
set sources {}
set list_file [open $::env(SYNTH_FILES)]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources $line
    }
}
close $list_file

set read_options [list -top $top]
foreach param [env_or SYNTH_PARAMS ""] {
    lappend read_options -parameter $param
}
foreach dir [env_or SYNTH_INCLUDES ""] {
    lappend read_options -include $dir
}
read_rtl {*}$read_options {*}$sources

# HIERARCHY IN NAMES
# Logic is optimised across module borders, but every cell is grouped back into
# its module, so the flat netlist names it by path (u_trl.u_corr._123_) and the
# layout can fence the trailer domain by name.
set_keep_hierarchy -all -across

# REGISTERS AND POLARITY
# Registers stay one for one with the RTL, so that the register check of
# sign-off and the equivalence check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
set sdc [env_or SYNTH_SDC ""]
if {$sdc ne ""} {
    read_sdc -read_dir [env_or SYNTH_SDC_DIR [file dirname $sdc]] $sdc
}

# BUILD
# The stages and hints guide the equivalence check; the netlist is the same without them.
synthesize -stages $out_dir/stages

# RESULTS
write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_memories > $out_dir/memories.rpt
