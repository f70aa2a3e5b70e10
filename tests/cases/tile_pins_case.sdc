set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

create_clock -name clk -period 833.3 [get_ports clk]

if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

set inputs [get_ports {rst_n scan_en scan_in[*] hv_in_* result_valid[*] cfg_commit[*]}]
set_input_transition 20 [concat [get_ports clk] $inputs]
set_input_delay -clock clk 300 $inputs
set_output_delay -clock clk 300 [all_outputs]

# the next block's inputs
set_load 3 [all_outputs]
