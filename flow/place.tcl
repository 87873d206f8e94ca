# Before global placement

# The clock muxes and clock gates are kit cells chosen in the RTL, and
# resizing them would change the clock's insertion delay.
foreach inst [get_cells -quiet {*u_core_clk_mux?u_mux *u_ring_clk_mux?u_mux *u_icg}] {
    set_dont_touch $inst
}

# Constant SRAM pins
# Synthesis gives one tie cell to every constant pin of a polarity, so an
# SRAM's mask and test pins shared a net with flops a millimetre away, and
# their slew broke the SRAM's 0.6 ns limit. Each SRAM gets ties of its own,
# which placement puts beside its pins.
# Plain names, because an escaped instance path as a net name broke the
# reading of the final netlist at sign-off.
set block [ord::get_db_block]
set sram_index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr sram_index
    set ties {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal]} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set master [[$driver getInst] getMaster]
            if {[string match sg13g2_tie* [$master getName]]} {
                set port [[$driver getMTerm] getName]
                if {![dict exists $ties $port]} {
                    set tie [odb::dbInst_create $block $master "sram_tie_${sram_index}_$port"]
                    set tie_net [odb::dbNet_create $block "sram_tie_${sram_index}_${port}_net"]
                    [$tie findITerm $port] connect $tie_net
                    dict set ties $port $tie_net
                }
                $iterm disconnect
                $iterm connect [dict get $ties $port]
                break
            }
        }
    }
}

# scan_clk port buffer
# The scan clock meets both clock muxes from this buffer, a buf_16 like
# core_clk's root. It is kept from repair, which sized it down to buf_1
# because scan_clk is no clock in the func constraints, and that took
# scan_clk 0.05 ns past core_clk at slow (run r38).
insert_buffer -net scan_clk -buffer_cell sg13g2_buf_16 -buffer_name scan_clk_input -net_name scan_clk_buffered
set_dont_touch [get_cells scan_clk_input*]

source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] capture_regions.tcl]
