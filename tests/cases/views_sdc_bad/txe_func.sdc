# ------------------------------------------------------------------
#  txe_func.sdc   Mode constraints that are not plain SDC
# ------------------------------------------------------------------

create_clock -name core_clk -period 677.9 [get_ports core_clk]

source /opt/signoff/sdc.tcl

proc port_list {pattern} {
    return [get_ports $pattern]
}

foreach port {desc_valid rtx_valid} {
    set_input_delay 305 -clock core_clk [get_ports $port]
}

for {set bit 0} {$bit < 4} {incr bit} {
    set_output_delay 270 -clock core_clk [get_ports "seg_tuser\[$bit\]"]
}

while {0} {
    set_load 4 [all_outputs]
}
